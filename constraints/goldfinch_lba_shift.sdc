# -----------------------------------------------------------------------------
# goldfinch_lba_shift.sdc: scan shift mode constraints
# -----------------------------------------------------------------------------

# Units are those of the kit's Liberty: ps and fF.

# =============================================================================
# Clocks
# =============================================================================

set scan_period 5000.0

# scan_clk reaches all three trees through the clock muxes, and the dividers
# are bypassed, so shift has one clock and no generated clock.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Shift selects scan_clk at every clock mux and the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Boundary
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Scan ports (scan_clk)
# =============================================================================

set scan_outside [at_mean_arrival scan_clk]
set scan_budget  [expr {0.40 * $scan_period}]

set_input_delay  {*}$scan_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0.0          [get_ports scan_in*]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0          [get_ports scan_out*]

# =============================================================================
# Functional ports (scan_clk)
# =============================================================================

# The functional ports keep toggling while the chains shift, so they are timed
# against scan_clk with the scan ports' budget.
set data_inputs  [get_ports -filter "direction == input" {host_* tile_* ahb_* align}]
set data_outputs [get_ports -filter "direction == output" {host_* tile_* ahb_*}]

set_input_delay  {*}$scan_outside -max $scan_budget $data_inputs
set_input_delay  {*}$scan_outside -min 0.0          $data_inputs
set_output_delay {*}$scan_outside -max $scan_budget $data_outputs
set_output_delay {*}$scan_outside -min 0.0          $data_outputs

# =============================================================================
# Resets
# =============================================================================

set resets [get_ports {rst_core_n rst_half_n rst_fab_n}]

# The resets are asserted asynchronously and released through a synchronizer
# in each domain, so the path to the first stages is bounded to a tenth of
# the shift period from the pin, whatever the tree's latency.
set_max_delay [expr {0.10 * $scan_period}] -ignore_clock_latency -from $resets

# The synchronizers' first stages resolve a release in any cycle, so the
# asynchronous resets have no hold requirement.
set_false_path -hold -from $resets

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate, on
# their setup and hold checks too where it adds margin.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells
