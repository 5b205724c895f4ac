# -----------------------------------------------------------------------------
# goldfinch_lba_func.sdc: functional mode constraints
# -----------------------------------------------------------------------------

# Units are those of the kit's Liberty: ps and fF.

# =============================================================================
# Clocks
# =============================================================================

set core_period 1176.0
set half_period [expr {2 * $core_period}]
set fab_period  [expr {4 * $core_period}]

# Output pin of a clock mux wrapper's AO22 cell
proc clock_mux_output {mux} {
    set cells [get_cells -hierarchical -filter "ref_name =~ AO22x2_ASAP7_75t_*" *${mux}*]
    return [get_pins -of_objects $cells -filter "direction == output"]
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

# The divided clocks start at their mux outputs, the first gate after each
# divider register, because a generated clock on a register output stops the
# clock tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [clock_mux_output u_mux_half]
create_generated_clock -name clk_fab -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 4 [clock_mux_output u_mux_fab]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $half_period}] [get_clocks clk_half]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}]  [get_clocks clk_fab]
set_clock_uncertainty -hold  8.0 [get_clocks {clk_core clk_half clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Functional mode holds the clock muxes on the functional clocks and every
# scan flop and clock gate out of shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Boundary
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Host port (clk_core)
# =============================================================================

set core_outside [at_mean_arrival clk_core]
set host_budget  [expr {0.45 * $core_period}]
set host_inputs  [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]

set_input_delay  {*}$core_outside -max $host_budget $host_inputs
set_input_delay  {*}$core_outside -min 0.0          $host_inputs
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0.0          $host_outputs

# =============================================================================
# Align (clk_core)
# =============================================================================

set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] [get_ports align]
set_input_delay {*}$core_outside -min 0.0                          [get_ports align]

# =============================================================================
# Tile port (clk_half)
# =============================================================================

set half_outside [at_mean_arrival clk_half]
set tile_budget  [expr {0.40 * $half_period}]
set tile_inputs  [get_ports -filter "direction == input" tile_*]
set tile_outputs [get_ports -filter "direction == output" tile_*]

set_input_delay  {*}$half_outside -max $tile_budget $tile_inputs
set_input_delay  {*}$half_outside -min 0.0          $tile_inputs
set_output_delay {*}$half_outside -max $tile_budget $tile_outputs
set_output_delay {*}$half_outside -min 0.0          $tile_outputs

# =============================================================================
# AHB-Lite slave (clk_fab)
# =============================================================================

set fab_outside [at_mean_arrival clk_fab]
set ahb_budget  [expr {0.50 * $fab_period}]
set ahb_inputs  [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$fab_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fab_outside -min 0.0         $ahb_inputs
set_output_delay {*}$fab_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0         $ahb_outputs

# =============================================================================
# Scan ports (clk_core)
# =============================================================================

# With scan_en held low the chains carry no data, but scan_out still shows the
# last flop of each chain, so both ends keep a clk_core budget.
set scan_budget [expr {0.50 * $core_period}]

set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0          [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0          [get_ports scan_out*]

# =============================================================================
# Resets
# =============================================================================

set resets [get_ports {rst_core_n rst_half_n rst_fab_n}]

# The resets are asserted asynchronously and released through a synchronizer
# in each domain, so the path to the first stages is bounded to half a core
# period from the pin, whatever the tree's latency.
set_max_delay [expr {0.50 * $core_period}] -ignore_clock_latency -from $resets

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
