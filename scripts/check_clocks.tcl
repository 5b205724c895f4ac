# -----------------------------------------------------------------------------
# check_clocks.tcl: insertion, skew, crossings and clock slew per corner
# -----------------------------------------------------------------------------

# CLOCKS_ODB, CLOCKS_SPEF and CLOCKS_OUT name the layout, its parasitics and
# the report folder, and FLOW_LIB_DIR holds the Liberty copies. The script
# runs itself once for each mode and corner (CLOCKS_MODES and CLOCKS_CORNERS
# may narrow them), because a session with several corners mixes a generated
# clock's latency between them. It then judges every report.

source flow/settings.tcl
source flow/libs.tcl
source flow/backend_settings.tcl

set odb      $::env(CLOCKS_ODB)
set spef     $::env(CLOCKS_SPEF)
set out      $::env(CLOCKS_OUT)
set lib_dir  $::env(FLOW_LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set sections {insertion skew crossings slew}
set modes    [expr {[info exists ::env(CLOCKS_MODES)] ? $::env(CLOCKS_MODES) : $backend(modes)}]
set corners  [expr {[info exists ::env(CLOCKS_CORNERS)] ? $::env(CLOCKS_CORNERS) : $backend(check_corners)}]

# Specification targets, in ps
set insertion_limit {clk_core 350 clk_half 420 clk_fab 420}
set skew_limit      80
set crossing_limit  80

# Each tree's clock in each mode. Shift runs every tree from scan_clk.
set tree_clock(func)  {clk_core clk_core clk_half clk_half clk_fab clk_fab}
set tree_clock(shift) {clk_core scan_clk clk_half scan_clk clk_fab scan_clk}

# Func pairs whose every crossing register pair is held to the skew target
set crossing_trees {{clk_core clk_half} {clk_core clk_fab}}

proc fail_check {message} {
    puts "check_clocks: FAIL: $message"
    exit 1
}

# =============================================================================
# Every mode and corner, each in a session of its own
# =============================================================================

if {![info exists ::env(CLOCKS_MODE)]} {
    foreach input [list $odb $spef] {
        if {![file exists $input]} {
            fail_check "missing input $input"
        }
    }
    file mkdir $out
    set failures {}
    set summary [open $out/summary.txt w]
    foreach mode $modes {
        foreach corner $corners {
            set report $out/${mode}_$corner.txt
            file delete $report
            set status [catch {
                exec env CLOCKS_MODE=$mode CLOCKS_CORNER=$corner timeout 1800 \
                    openroad -no_init -no_splash -exit -threads 4 \
                    -log $out/${mode}_$corner.log [info script] >@ stdout 2>@ stderr
            } message]
            if {$status} {
                lappend failures "$mode $corner: session failed ($message)"
            }
            if {![file exists $report]} {
                lappend failures "$mode $corner: no report"
                continue
            }
            set text [read [open $report]]
            puts -nonewline $summary $text
            foreach section [concat $sections end] {
                if {![regexp -line "^== $section\$" $text]} {
                    lappend failures "$mode $corner: section $section missing"
                }
            }
            foreach line [split $text \n] {
                if {[regexp {\mFAIL$} $line]} {
                    lappend failures "$mode $corner: $line"
                }
            }
        }
    }
    close $summary
    if {[llength $failures]} {
        foreach failure $failures {
            puts "  $failure"
        }
        fail_check "[llength $failures] findings, see $out/summary.txt"
    }
    puts "check_clocks: PASS (modes $modes, corners $corners, see $out/summary.txt)"
    exit 0
}

# =============================================================================
# One mode and corner
# =============================================================================

set mode   $::env(CLOCKS_MODE)
set corner $::env(CLOCKS_CORNER)

foreach lib [cell_libraries $lib_dir $libs(vt) $corner] {
    read_liberty $lib
}
foreach macro $libs(macros) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb
read_spef $spef

# A clock-path slew limit in the SDC is recorded as it is read.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        foreach word $args {
            if {[string is double -strict $word]} {
                set ::clock_slew_limit $word
                break
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc constraints/$design(top)_$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, although the gate is then transparent. Shift figures are read
# with scan_en free, so that the gated subtrees keep their arrivals.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

set block [ord::get_db_block]
set report [open $out/${mode}_$corner.txt w]
puts $report "# mode $mode, corner $corner: late rising arrivals from the clock pin, in ps"

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc ps {value} {
    return [format %.1f $value]
}

proc arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {abs($value) > 1e6} {
        error "no clock arrives at $pin_name"
    }
    return $value
}

proc pin_slew {pin_name} {
    set pin [get_pins $pin_name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The database escapes the brackets in flat names, the timer does not.
proc timer_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc verdict {value limit} {
    return [expr {$limit eq "" || $value <= $limit ? "PASS" : "FAIL"}]
}

# =============================================================================
# Clock trees
# =============================================================================

# Each tree is walked from its mux output through buffers, inverters and
# clock gates. Every pin on the way is a tree pin, and every register or SRAM
# clock pin at the end a sink. The tree builder's dummy loads are no sinks.
set tree_pins {}
set sinks {}
set tree_of {}
set clock_pin {}
foreach {tree prefix} $scan(trees) {
    set mux [$block findInst $prefix.u_mux]
    if {$mux eq "NULL"} {
        error "no clock mux $prefix.u_mux"
    }
    set walked [lmap pin {A1 B1 Y} {string cat [$mux getName] / $pin}]
    set members {}
    set waiting [list [[$mux findITerm Y] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            lappend walked $pin
            if {[matches_any [[$inst getMaster] getName] $scan(tree_cells)]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend walked [$inst getName]/[[$output getMTerm] getName]
                        lappend waiting [$output getNet]
                    }
                }
            } elseif {[get_property [get_pins $pin] is_register_clock]} {
                lappend members $pin
                dict set tree_of [timer_name [$inst getName]] $tree
                dict set clock_pin [timer_name [$inst getName]] $pin
            }
        }
    }
    if {![llength $members]} {
        error "tree $tree has no sinks"
    }
    dict set tree_pins $tree $walked
    dict set sinks $tree $members
}

# The divider registers hang on the clk_core root ahead of its tree, so they
# are left out of the clk_core figures and counted in their own line.
set dividers {}
set core_sinks {}
foreach pin [dict get $sinks clk_core] {
    if {[matches_any [lindex [split $pin /] 0] $cts(dividers)]} {
        lappend dividers $pin
    } else {
        lappend core_sinks $pin
    }
}
dict set sinks clk_core $core_sinks

set arrivals {}
dict for {tree members} $sinks {
    foreach pin $members {
        dict set arrivals $pin [arrival $pin]
    }
}

# =============================================================================
# Insertion delay and skew
# =============================================================================

puts $report "== insertion"
puts $report [format "%-10s %-10s %7s %9s %9s %9s  %s" clock tree sinks min_ps max_ps limit_ps result]
set spread {}
foreach {tree clock} $tree_clock($mode) {
    if {![llength [get_clocks -quiet $clock]]} {
        error "mode $mode has no clock $clock"
    }
    set ordered [lsort -real -index 1 [lmap pin [dict get $sinks $tree] {list $pin [dict get $arrivals $pin]}]]
    lassign [lindex $ordered 0] earliest low
    lassign [lindex $ordered end] latest high
    dict set spread $tree [list $clock [llength $ordered] $low $high $earliest $latest]
    set limit [expr {$mode eq "func" ? [dict get $insertion_limit $clock] : ""}]
    puts $report [format "%-10s %-10s %7d %9s %9s %9s  %s" $clock $tree [llength $ordered] \
        [ps $low] [ps $high] [expr {$limit eq "" ? "none" : $limit}] \
        [verdict [ps $high] $limit]]
}
foreach pin $dividers {
    puts $report [format "%-10s %-10s %7s %9s %9s %9s  %s" divider [lindex [split $pin /] 0] 1 \
        [ps [arrival $pin]] [ps [arrival $pin]] none "root register"]
}

puts $report "== skew"
puts $report [format "%-10s %-10s %7s %9s %9s  %s" clock tree sinks skew_ps limit_ps result]
dict for {tree figures} $spread {
    lassign $figures clock count low high earliest latest
    set skew [ps [expr {$high - $low}]]
    puts $report [format "%-10s %-10s %7d %9s %9s  %s" $clock $tree $count $skew $skew_limit \
        [verdict $skew $skew_limit]]
    puts $report "  earliest $earliest, latest $latest"
}

# =============================================================================
# Crossing register pairs
# =============================================================================

# Every register of a divided tree is followed forward to the clk_core sinks
# it launches to, and back to the clk_core sinks that launch into it.
# Shift runs the same crossings from one clock. Their skew is reported there
# without a limit, since scan flops capture only along their own tree.
puts $report "== crossings"
set limit [expr {$mode eq "func" ? $crossing_limit : ""}]
puts $report [format "%-10s %-10s %7s %9s %9s  %s" launch capture pairs worst_ps limit_ps result]
foreach pair $crossing_trees {
    lassign $pair core_tree divided_tree
    set forward {}
    set backward {}
    foreach sink_pin [dict get $sinks $divided_tree] {
        set cell [get_cells [lindex [split $sink_pin /] 0]]
        set inst [get_full_name $cell]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            foreach end [get_fanout -from $output -endpoints_only -flat] {
                if {[get_property $end is_port]} continue
                set far [get_full_name [get_cells -of_objects $end]]
                if {[dict exists $tree_of $far] && [dict get $tree_of $far] eq $core_tree} {
                    dict set forward [list $inst $far] 1
                }
            }
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $input] eq [timer_name $sink_pin]} continue
            foreach start [get_fanin -to $input -startpoints_only -flat] {
                if {[get_property $start is_port]} continue
                set far [get_full_name [get_cells -of_objects $start]]
                if {[dict exists $tree_of $far] && [dict get $tree_of $far] eq $core_tree} {
                    dict set backward [list $far $inst] 1
                }
            }
        }
    }
    foreach {launch_tree capture_tree pairs} [list $core_tree $divided_tree $backward $divided_tree $core_tree $forward] {
        if {![dict size $pairs]} {
            puts $report [format "%-10s %-10s %7d %9s %9s  %s" $launch_tree $capture_tree 0 - [expr {$limit eq "" ? "none" : $limit}] FAIL]
            continue
        }
        set worst 0.0
        set worst_pair ""
        foreach key [dict keys $pairs] {
            lassign $key launch capture
            set launch_pin [dict get $clock_pin $launch]
            set capture_pin [dict get $clock_pin $capture]
            set skew [expr {[dict get $arrivals $capture_pin] - [dict get $arrivals $launch_pin]}]
            if {abs($skew) >= abs($worst)} {
                set worst $skew
                set worst_pair $key
            }
        }
        puts $report [format "%-10s %-10s %7d %9s %9s  %s" $launch_tree $capture_tree [dict size $pairs] \
            [ps $worst] [expr {$limit eq "" ? "none" : $limit}] [verdict [expr {abs([ps $worst])}] $limit]]
        puts $report "  worst pair: $worst_pair"
    }
}

# =============================================================================
# Clock-tree pin slew
# =============================================================================

puts $report "== slew"
if {$clock_slew_limit eq ""} {
    puts $report "limit: none, the SDC sets no clock-path slew limit"
    set limit ""
} else {
    set limit [ps $clock_slew_limit]
    puts $report "limit: $limit ps from the SDC's clock-path max transition"
}
puts $report [format "%-10s %7s %9s %9s  %-44s %s" tree pins worst_ps limit_ps worst_pin result]
dict for {tree walked} $tree_pins {
    set worst 0.0
    set worst_pin ""
    foreach pin $walked {
        set slew [pin_slew $pin]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    puts $report [format "%-10s %7d %9s %9s  %-44s %s" $tree [llength $walked] [ps $worst] \
        [expr {$limit eq "" ? "none" : $limit}] $worst_pin [verdict [ps $worst] $limit]]
}

puts $report "== end"
close $report
puts [read [open $out/${mode}_$corner.txt]]
