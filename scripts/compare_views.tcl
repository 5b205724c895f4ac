# -----------------------------------------------------------------------------
# compare_views.tcl: timing model arcs against the final netlist
# -----------------------------------------------------------------------------

# Runs in OpenSTA for one corner. COMPARE_CORNER names it, COMPARE_MODEL the
# timing model, COMPARE_NETLIST and COMPARE_SPEF the final netlist and its
# parasitics, COMPARE_PORTS the ports to compare and FLOW_LIB_DIR the Liberty
# copies. The netlist figures come from slacks with zero uncertainty, so they
# share no arithmetic with the model's writer.

source flow/settings.tcl
source flow/libs.tcl

set corner    $::env(COMPARE_CORNER)
set model     $::env(COMPARE_MODEL)
set netlist   $::env(COMPARE_NETLIST)
set spef      $::env(COMPARE_SPEF)
set ports     $::env(COMPARE_PORTS)
set platform  $::env(FLOW_HOME)/platforms/asap7
set load      4.0
set tolerance 2.0

proc fail_check {message} {
    puts "compare_views: FAIL: $message"
    exit 1
}

foreach input [list $model $netlist $spef] {
    if {![file exists $input]} {
        fail_check "missing input $input"
    }
}

# =============================================================================
# Model arcs
# =============================================================================

# {pin {type {rise value fall value}}} for check arcs, and for clock to output
# {pin {rising_edge {rise {loads delays} fall {loads delays}}}}
proc model_arcs {file} {
    set arcs [dict create]
    set handle [open $file]
    set pin {}
    set type {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {[regexp {timing_type : (\w+);} $line -> type]} continue
        if {[regexp {(rise|fall)_constraint\(scalar\) \{ values\("([^"]+)"\)} $line -> rf value]} {
            dict set arcs $pin $type $rf $value
        } elseif {[regexp {cell_(rise|fall)\(load_template\)} $line -> rf]} {
            gets $handle axis
            gets $handle values
            regexp {index_1\("([^"]+)"\)} $axis -> loads
            regexp {values\("([^"]+)"\)} $values -> delays
            dict set arcs $pin $type $rf [list [split [string map {" " ""} $loads] ,] \
                [split [string map {" " ""} $delays] ,]]
        }
    }
    close $handle
    return $arcs
}

proc interpolate {table load} {
    lassign $table loads delays
    for {set index 1} {$index < [llength $loads] - 1} {incr index} {
        if {$load <= [lindex $loads $index]} break
    }
    set x0 [lindex $loads [expr {$index - 1}]]
    set x1 [lindex $loads $index]
    set y0 [lindex $delays [expr {$index - 1}]]
    set y1 [lindex $delays $index]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set arcs [model_arcs $model]

# =============================================================================
# Netlist with the func SDC
# =============================================================================

foreach lib [cell_libraries $::env(FLOW_LIB_DIR) $libs(vt) $corner] {
    read_liberty $lib
}
foreach macro $libs(macros) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design $design(top)
read_spef $spef

# Ideal inputs and no port budgets, as for the model
set boundary {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $boundary {
    rename $command sdc_$command
    proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc constraints/$design(top)_func.sdc
foreach command $boundary {
    rename $command ""
    rename sdc_$command $command
}
set_clock_uncertainty 0 [all_clocks]

# Launching clock of the register behind an output
proc launch_clock {port} {
    set_output_delay 0 -clock [get_clocks clk_core] $port
    set end [lindex [find_timing_paths -to $port -sort_by_slack] 0]
    unset_output_delay -clock [get_clocks clk_core] $port
    regexp {^\S+ \S+ \S+ (\S+) } [[$end path] tag] -> clock
    return $clock
}

proc slack_ps {end} {
    return [sta::time_sta_ui [$end slack]]
}

# =============================================================================
# Comparison
# =============================================================================

set rows {}
set largest 0.0
proc compare {port arc rf model netlist} {
    global rows largest corner
    set difference [expr {$model - $netlist}]
    set largest [expr {max($largest, abs($difference))}]
    lappend rows [format "%-22s %-6s %-12s %-4s %9.1f %9.1f %6.1f" \
        $port $corner $arc $rf $model $netlist $difference]
}

# Every input is launched from clk_core at the pin with no delay, which is
# what the model's arcs refer to. An input delay on clk_half or clk_fab would
# count from the divided clock's source inside the block. Every divided edge
# falls on a clk_core edge, so setup is one clk_core period less the slack,
# and hold is the negated hold slack.
set inputs  [lmap name $ports {expr {[get_property [get_ports $name] direction] eq "input" ? $name : [continue]}}]
set outputs [lmap name $ports {expr {[get_property [get_ports $name] direction] eq "output" ? $name : [continue]}}]
set period  [sta::time_sta_ui [[sta::find_clock clk_core] period]]
foreach name $inputs {
    set port [get_ports $name]
    set_input_delay 0 -clock [get_clocks clk_core] $port
    foreach rf {rise fall} {
        set setup [expr {$period - [slack_ps [lindex [find_timing_paths -${rf}_from $port -path_delay max -sort_by_slack] 0]]}]
        set hold  [expr {-[slack_ps [lindex [find_timing_paths -${rf}_from $port -path_delay min -sort_by_slack] 0]]}]
        foreach {type figure} [list setup_rising $setup hold_rising $hold] {
            if {![dict exists $arcs $name $type $rf]} {
                fail_check "$name has no $type arc for $rf in the model"
            }
            compare $name [regsub {_rising} $type ""] $rf [dict get $arcs $name $type $rf] $figure
        }
    }
    unset_input_delay -clock [get_clocks clk_core] $port
}

# Clock to output is the late arrival at the pin under the project's load,
# without derates, as the model gives it.
unset_timing_derate
foreach name $outputs {
    set port  [get_ports $name]
    set clock [launch_clock $port]
    set_output_delay 0 -clock [get_clocks $clock] $port
    set_load $load $port
    foreach rf {rise fall} {
        if {![dict exists $arcs $name rising_edge $rf]} {
            fail_check "$name has no clock to output arc for $rf in the model"
        }
        set model_delay [interpolate [dict get $arcs $name rising_edge $rf] $load]
        set end [lindex [find_timing_paths -${rf}_to $port -path_delay max] 0]
        compare $name clock-to-out $rf $model_delay [sta::time_sta_ui [$end data_arrival_time]]
    }
}

puts [format "%-22s %-6s %-12s %-4s %9s %9s %6s" port corner arc edge model netlist diff]
puts [join $rows \n]
if {$largest > $tolerance} {
    fail_check [format "model and netlist differ by up to %.1f ps at %s" $largest $corner]
}
puts [format "compare_views: PASS: model and netlist agree within %.1f ps at %s" $largest $corner]
