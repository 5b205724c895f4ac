# -----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis of goldfinch_lba at the slow corner
# -----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
source flow/libs.tcl

set build     $::env(FLOW_BUILD)
set lib_dir   $::env(FLOW_LIB_DIR)
set kit_lib   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set reports   $build/reports
file mkdir $reports

# =============================================================================
# Libraries
# =============================================================================

set cell_libs [cell_libraries $lib_dir $libs(synth_vt) SS]
set seq_libs [lsearch -all -inline $cell_libs *_SEQ_*]

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth(dont_use) {
    lappend dont_use_args -dont_use $pattern
}

# Every kit cell, the other flavours and the SRAMs are black boxes, so that
# the clock muxes and gates instantiated in the RTL resolve.
foreach lib [cell_libraries $lib_dir $libs(vt) SS] {
    read_liberty -lib -overwrite $lib
}
foreach macro $libs(macros) {
    read_liberty -lib -overwrite $kit_lib/$macro.lib
}

# =============================================================================
# Elaboration
# =============================================================================

foreach file $::env(FLOW_RTL_FILES) {
    read_verilog -defer -I$::env(FLOW_RTL_INCLUDE) $file
}
chparam -set TRACKER_ENTRIES $design(tracker_entries) $design(top)
hierarchy -check -top $design(top)

# =============================================================================
# Generic synthesis
# =============================================================================

synth -top $design(top) -flatten -run :fine
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -purge

# Register cells take the name of their output so that equivalence and scan
# stitching see the RTL names.
splitnets
yosys rename -wire {t:$_*FF*}
opt_clean

# =============================================================================
# Flops and logic mapping
# =============================================================================

foreach lib $seq_libs {
    dfflibmap -liberty $lib {*}$dont_use_args
}
opt -purge

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth(abc_driver)"
puts $handle "set_load $synth(abc_load_ff)"
close $handle

# The default ABC script restructures the atomic unit's sparse adder into
# ripple chains, so its cells are selected by the function's source lines
# and mapped first by a script without the restructuring steps.
set rtl_file [lsearch -inline $::env(FLOW_RTL_FILES) *$synth(prefix_file)]
set handle [open $rtl_file]
set lines [split [read $handle] \n]
close $handle
set first [lsearch -regexp $lines "^\\s*function .*\\m$synth(prefix_function);"]
set last [lsearch -start [expr {$first + 1}] -regexp $lines {^\s*endfunction}]
if {$first < 0 || $last < 0} {
    error "no function $synth(prefix_function) in $rtl_file"
}
set patterns {}
for {set index $first} {$index <= $last} {incr index} {
    lappend patterns a:src=*$synth(prefix_file):[expr {$index + 1}].*
}
# The selection also holds wires, so the guard and the count take its cells.
select -set prefix {*}$patterns
select -assert-min 1 @prefix t:* %i
set prefix_count [llength [split [string trim [tee -q -s result.string select -list @prefix t:* %i]] \n]]
abc -script $synth(prefix_script) -constr $constraints {*}$liberty_args {*}$dont_use_args @prefix
opt_clean

abc -D $design(core_period_ps) -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
opt_clean -purge

# =============================================================================
# Reports and netlist
# =============================================================================

tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat {*}$liberty_args

# Standard-cell area excludes the SRAMs, which have no area in these libraries.
set stat_text [read [open $reports/synth_stat.txt]]
regexp {Chip area for (?:top )?module '\\?[^']*':\s+([0-9.]+)} $stat_text -> std_area
regexp {\n\s+([0-9]+)\s+\S+\s+cells\n} $stat_text -> cell_count
set macro_count 0
foreach macro $libs(macros) {
    set found [string trim [tee -q -s result.string select -list t:$macro]]
    incr macro_count [llength [split $found \n]]
}

set handle [open $reports/synth_summary.txt w]
puts $handle [format "%-24s %s" design $design(top)]
puts $handle [format "%-24s %s" tracker_entries $design(tracker_entries)]
puts $handle [format "%-24s %s" cells $cell_count]
puts $handle [format "%-24s %s" macros $macro_count]
puts $handle [format "%-24s %s" prefix_cells $prefix_count]
puts $handle [format "%-24s %.1f" std_cell_area_um2 $std_area]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
