# -----------------------------------------------------------------------------
# eco.tcl: threshold-flavour ECO on the routed database
# -----------------------------------------------------------------------------

source flow/backend_common.tcl

set step $::env(FLOW_ECO_STEP)

# =============================================================================
# Parasitics of the routed wires
# =============================================================================

# Extraction orders every net's wire again and drops the detailed router's
# patches, so this session writes the SPEF and nothing else. The kit has one
# extraction model, and one SPEF serves both corners, as in the final stage.
if {$step eq "extract"} {
    read_stage 5_2_eco_route
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/$finish(rcx_rules)
    write_spef $build/5_3_eco_in.spef
    puts "eco: parasitics of 5_2_eco_route written in [expr {[clock seconds] - $session_start}] s"
    exit
}

if {$step ni {func shift check}} {
    error "FLOW_ECO_STEP must be extract, func, shift or check, not $step"
}

# Each later session reads the untouched routed database and the SPEF, and
# replays the swaps of the sessions before it from the swap list. Each mode
# has a session of its own, in place of a timer cleared between modes. The
# routing layers and the cell padding of the other backend stages are left
# unset, as nothing here is placed or routed.
read_corner_stage 5_2_eco_route $backend(repair_corners)
set ::clock_tree_built 1
source $platform/setRC.tcl
source flow/parasitics.tcl
set_repair_cells

# =============================================================================
# Threshold flavours
# =============================================================================

# Fastest last. The three flavours of a cell share its footprint and pins,
# which check_layout proves for every swap before the database is written.
set eco(flavours)      {R L SL}
set eco(registers)     {DFF* SDF* DHL* DLL*}
set eco(fixed_cells)   {ICG* TIE* FILL* TAP* DECAP*}

proc flavour {master_name} {
    if {[regexp {_(SL|L|R)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

proc flavour_master {master_name vt} {
    return [regsub {_(SL|L|R)$} $master_name _$vt]
}

# The next flavour in the given direction, or nothing at the end of the
# order or where the kit lacks the cell.
proc next_flavour {inst direction} {
    set name [[$inst getMaster] getName]
    set index [lsearch $::eco(flavours) [flavour $name]]
    if {$index < 0} {
        return ""
    }
    set vt [lindex $::eco(flavours) [expr {$direction eq "faster" ? $index + 1 : $index - 1}]]
    if {$vt eq "" || [[ord::get_db] findMaster [flavour_master $name $vt]] eq "NULL"} {
        return ""
    }
    return $vt
}

# Clock gates, ties and physical cells keep their flavour, as do the cells
# that drive a clock net and the divider registers. Registers change only
# where asked.
proc swappable {inst {registers 0}} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [flavour [$master getName]] eq ""} {
        return 0
    }
    set fixed $::eco(fixed_cells)
    if {!$registers} {
        lappend fixed {*}$::eco(registers)
    }
    foreach pattern $fixed {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    foreach pattern $::cts(dividers) {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return 1
}

set swaps {}

proc swap_flavour {inst vt reason} {
    set old [[$inst getMaster] getName]
    set new [flavour_master $old $vt]
    if {![$inst swapMaster [[ord::get_db] findMaster $new]]} {
        error "[$inst getName] did not take $new"
    }
    lappend ::swaps [list [$inst getName] $old $new $reason]
}

proc pin_instance {pin} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# =============================================================================
# Layout checks
# =============================================================================

proc layout_snapshot {} {
    set insts [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        dict set insts [$inst getName] [list [$master getName] {*}[$inst getLocation] \
            [$inst getOrient] [$master getWidth] [$master getHeight] [$inst getPlacementStatus]]
    }
    set nets [dict create]
    foreach net [[block] getNets] {
        set pins [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}

# The flavours differ in the name of their implant layers alone (LVTN,
# RVTN, SLVTN and the P twins), whose obstructions are compared by shape.
proc box_shape {box} {
    if {[$box isVia]} {
        set layer [[$box getTechVia] getName]
    } else {
        set layer [regsub {^(SL|L|R)VT([NP])$} [[$box getTechLayer] getName] {VT\2}]
    }
    return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Size, site, pins with their shapes, and obstructions of a LEF master
proc master_shape {name} {
    set master [[ord::get_db] findMaster $name]
    set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
        [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]
    set terms {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [box_shape $box]
            }
        }
        lappend terms [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    lappend shape [lsort -index 0 $terms]
    lappend shape [lsort [lmap box [$master getObstructions] {box_shape $box}]]
    return $shape
}

# No instance or net may come or go, no instance may move, turn or change
# its size, no pin may change its net, and every changed master must be
# another flavour of the same cell with the same LEF geometry.
proc check_layout {before} {
    lassign $before insts_before nets_before
    lassign [layout_snapshot] insts_after nets_after
    set faults {}
    set swapped 0
    dict for {name entry} $insts_before {
        if {![dict exists $insts_after $name]} {
            lappend faults "instance $name removed"
            continue
        }
        set after [dict get $insts_after $name]
        if {[lrange $entry 1 end] ne [lrange $after 1 end]} {
            lappend faults "instance $name placed as [lrange $after 1 end], was [lrange $entry 1 end]"
        }
        set old [lindex $entry 0]
        set new [lindex $after 0]
        if {$old eq $new} continue
        incr swapped
        if {[flavour $old] eq "" || [flavour_master $old [flavour $new]] ne $new} {
            lappend faults "instance $name changed from $old to $new, not a flavour swap"
        } elseif {[master_shape $old] ne [master_shape $new]} {
            lappend faults "instance $name changed from $old to $new, whose LEF geometry differs"
        }
    }
    dict for {name entry} $insts_after {
        if {![dict exists $insts_before $name]} {
            lappend faults "instance $name added"
        }
    }
    dict for {name pins} $nets_before {
        if {![dict exists $nets_after $name]} {
            lappend faults "net $name removed"
        } elseif {[dict get $nets_after $name] ne $pins} {
            lappend faults "net $name connects [dict get $nets_after $name], was $pins"
        }
    }
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name]} {
            lappend faults "net $name added"
        }
    }
    if {[llength $faults]} {
        flow_fail "the ECO changed more than threshold flavours" $faults
    }
    puts "check: layout unchanged but for $swapped flavour swaps"
}

# =============================================================================
# Modes
# =============================================================================

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so the shift SDC's case on scan_en is put on the scan flops' SE
# pins while the file is read. The gates then pass scan_clk, as sign-off's
# gate models do, and the port budgets' reference registers are picked from
# all of scan_clk's registers, as sign-off picks them.
proc read_shift_constraints {} {
    set ::scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] \
        -filter "lib_pin_name == SE"]
    rename ::set_case_analysis ::sdc_set_case_analysis
    proc ::set_case_analysis {value objects} {
        if {[llength $objects] == 1 && [get_full_name $objects] eq $::scan(enable_port)} {
            set objects $::scan_enables
        }
        sdc_set_case_analysis $value $objects
    }
    read_checked_sdc constraints/$::design(top)_shift.sdc
    rename ::set_case_analysis {}
    rename ::sdc_set_case_analysis ::set_case_analysis
}

# The SPEF is read before the SDC, whose port budgets measure the clock
# arrival. Each mode's SDC is read as sign-off reads it, so in func mode
# scan_en stays at 0.
proc read_mode {mode} {
    foreach corner $::backend(repair_corners) {
        read_spef -corner $corner $::build/5_3_eco_in.spef
    }
    if {$mode eq "shift"} {
        read_shift_constraints
    } else {
        read_checked_sdc constraints/$::design(top)_$mode.sdc
    }
    set ::mode $mode
    puts "eco: mode $mode read, [expr {[clock seconds] - $::session_start}] s into the session"
}

# =============================================================================
# Figures
# =============================================================================

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Each search frees the path ends of the one before, so a caller takes what
# it needs from them before it searches again or changes a cell.
proc failing_ends {delay scene margin} {
    return [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
}

# Pins whose slew comes within the margin of their limit at one corner,
# with the slew, from the worst thousand slew checks
proc slew_pins {scene margin} {
    sta::redirect_string_begin
    report_check_types -scenes $scene -max_slew -max_count 1000 -digits 1 -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line 3]] &&
            [lindex $line 3] < $margin} {
            lappend pins [lindex $line 0] [lindex $line 2]
        }
    }
    return $pins
}

# One line for each corner: setup and hold, output-port hold and slew
proc record_figures {label} {
    foreach scene $::backend(repair_corners) {
        set setup [failing_ends max $scene 0]
        set tns 0.0
        foreach end $setup {
            set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
        }
        set setup_ends [llength $setup]
        set hold [failing_ends min $scene 0]
        set port_hold 0
        set port_wns "-"
        foreach end $hold {
            if {[[$end pin] is_top_level_port]} {
                if {!$port_hold} {
                    set port_wns [ps [$end slack]]
                }
                incr port_hold
            }
        }
        set slews [slew_pins $scene 0]
        set line [format "%-14s %-6s %-3s setup_wns %7s setup_tns %9.1f setup_ends %4d hold_wns %6s hold_ends %4d port_hold_wns %6s port_hold_ends %3d slew_pins %2d worst_slew %s" \
            $label $::mode $scene \
            [ps [sta::worst_slack_scene [sta::find_scene $scene] max]] $tns $setup_ends \
            [ps [sta::worst_slack_scene [sta::find_scene $scene] min]] [llength $hold] \
            $port_wns $port_hold \
            [expr {[llength $slews] / 2}] [expr {[llength $slews] ? [lindex $slews 1] : "-"}]]
        set handle [open $::build/5_3_eco_figures.txt a]
        puts $handle $line
        close $handle
        puts "eco: $line"
    }
}

# =============================================================================
# Path cells
# =============================================================================

# The swappable cells of a path's data part, from the endpoint back to the
# launching register or input port, with the launching register if asked.
proc path_cells {path_end {registers 0}} {
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[$pin is_top_level_port]} break
        set inst [pin_instance $pin]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} break
        if {[get_property $pin direction] ne "output"} continue
        if {[swappable $inst]} {
            lappend cells $inst
        } else {
            if {$registers && [swappable $inst 1]} {
                lappend cells $inst
            }
            break
        }
    }
    return $cells
}

# =============================================================================
# Swap list
# =============================================================================

proc write_swaps {} {
    set handle [open $::build/5_3_eco_swaps.txt w]
    foreach swap $::swaps {
        puts $handle $swap
    }
    close $handle
}

proc replay_swaps {} {
    foreach line [split [string trim [read [open $::build/5_3_eco_swaps.txt]]] \n] {
        lassign $line name old new reason
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
            error "the swap list does not match the routed database: $line"
        }
        swap_flavour $inst [flavour $new] $reason
    }
    puts "eco: [llength $::swaps] swaps replayed"
}

# =============================================================================
# Hold repair by slower flavours
# =============================================================================

# A cell on a path that misses hold, the launching register included, goes
# one flavour slower if its setup slack in func mode at SS, less what earlier
# swaps are taken to cost it, stays above the guard. The cost of a step is
# an allowance, not a figure read from the tables, and the check session
# times setup again. The budget is read in func mode and kept, so that
# shift-mode hold can be repaired without the func SDC.
set eco(hold_margin)   3
set eco(setup_guard)   30
set eco(step_cost)     15
set eco(hold_swaps)    8

proc record_setup_budget {} {
    set ::setup_budget [dict create]
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        if {![swappable $inst 1]} continue
        set worst ""
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne "" && abs($worst) < 1e6} {
            dict set ::setup_budget [$inst getName] [expr {$worst - $::eco(setup_guard)}]
        }
    }
    puts "eco: setup budget read for [dict size $::setup_budget] cells"
}

proc repair_hold {scene} {
    set repaired 0
    set left {}
    set pins [lmap end [failing_ends min $scene $::eco(hold_margin)] {$end pin}]
    foreach pin $pins {
        set count 0
        while 1 {
            set worst [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1] 0]
            set slack [expr {$worst eq "" ? 1e9 : [sta::time_sta_ui [$worst slack]]}]
            if {$slack >= $::eco(hold_margin) || $count >= $::eco(hold_swaps)} break
            set best ""
            set best_budget 0
            foreach inst [path_cells $worst 1] {
                set name [$inst getName]
                if {![dict exists $::setup_budget $name] || [next_flavour $inst slower] eq ""} continue
                set budget [dict get $::setup_budget $name]
                if {$budget >= $::eco(step_cost) && ($best eq "" || $budget > $best_budget)} {
                    set best $inst
                    set best_budget $budget
                }
            }
            if {$best eq ""} break
            swap_flavour $best [next_flavour $best slower] "hold $::mode $scene"
            dict set ::setup_budget [$best getName] [expr {$best_budget - $::eco(step_cost)}]
            incr count
            incr repaired
        }
        if {$slack < 0} {
            lappend left "[get_full_name $pin] [format %.1f $slack]"
        }
    }
    puts "eco: $repaired hold swaps in mode $::mode at $scene on [llength $pins] endpoints,\
        [llength $left] left under 0"
    foreach line [lrange $left 0 9] {
        puts "  $line"
    }
}

# =============================================================================
# Func session
# =============================================================================

if {$step eq "func"} {

file delete -force $build/5_3_eco_figures.txt
read_mode func
record_figures before
set layout_before [layout_snapshot]

# =============================================================================
# Setup at SS, func mode
# =============================================================================

# Every cell on the worst path to each endpoint under the margin goes one
# flavour faster, round after round, its launching and capturing registers
# too: run 9's worst endpoints were RVT scan flops behind paths that the
# global-route repair had already made SLVT. repair_timing -sequence vt_swap limits
# the resizer to threshold swaps (RSZ-0100 reads "Repair move sequence:
# VTSwapSpeed"), but its first swap stopped OpenROAD with a segmentation
# fault in the global router's callback on dbInst swapMaster, in this
# session, which holds no global route.
set eco(setup_margin) 5
set eco(setup_rounds) 6
for {set round 1} {$round <= $eco(setup_rounds)} {incr round} {
    set ends [failing_ends max SS $eco(setup_margin)]
    set count [llength $ends]
    set cells [dict create]
    foreach end $ends {
        foreach inst [path_cells $end 1] {
            dict set cells [$inst getName] $inst
        }
        if {![[$end pin] is_top_level_port]} {
            set capture [pin_instance [$end pin]]
            if {[swappable $capture 1]} {
                dict set cells [$capture getName] $capture
            }
        }
    }
    set swapped 0
    foreach inst [dict values $cells] {
        set vt [next_flavour $inst faster]
        if {$vt eq ""} continue
        swap_flavour $inst $vt "setup func SS"
        incr swapped
    }
    puts "eco: setup round $round, $count endpoints under $eco(setup_margin) ps, $swapped cells faster,\
        worst now [ps [sta::worst_slack_scene [sta::find_scene SS] max]] ps"
    if {!$swapped} break
}
check_layout $layout_before
record_figures setup

# =============================================================================
# Slew
# =============================================================================

# A driver whose net comes within 16 ps (5%) of the limit at SS or FF goes
# one flavour faster, and again where the first step is not enough. A driver
# that is already SLVT gets a sharper input instead, from its own drivers.
set eco(slew_margin)  16
set eco(slew_rounds)  2
set slew_left {}
for {set round 1} {$round <= $eco(slew_rounds)} {incr round} {
    set drivers [dict create]
    foreach scene $backend(repair_corners) {
        foreach {name slew} [slew_pins $scene $eco(slew_margin)] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                if {[$driver is_top_level_port]} continue
                set inst [pin_instance $driver]
                dict set drivers [$inst getName] $inst
            }
        }
    }
    set slew_left {}
    foreach inst [dict values $drivers] {
        set vt [next_flavour $inst faster]
        if {[swappable $inst 1] && $vt ne ""} {
            swap_flavour $inst $vt "slew"
            continue
        }
        set sharpened 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            foreach source [$net getITerms] {
                set upstream [$source getInst]
                set vt [next_flavour $upstream faster]
                if {[$source isOutputSignal] && [swappable $upstream 1] && $vt ne ""} {
                    swap_flavour $upstream $vt "slew input"
                    incr sharpened
                }
            }
        }
        if {!$sharpened} {
            lappend slew_left "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    puts "eco: slew round $round, [dict size $drivers] drivers, [llength $slew_left] with no faster flavour"
    foreach line $slew_left {
        puts "  $line"
    }
}
record_figures slew

# =============================================================================
# Hold in func mode
# =============================================================================

record_setup_budget
foreach scene {FF SS} {
    repair_hold $scene
}
record_figures hold

set handle [open $build/5_3_eco_budget.txt w]
dict for {name budget} $setup_budget {
    puts $handle [list $name $budget]
}
close $handle
write_swaps
exit

}

# =============================================================================
# Shift session
# =============================================================================

if {$step eq "shift"} {

read_mode shift
record_figures before
replay_swaps
record_figures func_swaps

set setup_budget [dict create {*}[read [open $build/5_3_eco_budget.txt]]]
foreach scene {FF SS} {
    repair_hold $scene
}
record_figures after
write_swaps
exit

}

# =============================================================================
# Check session
# =============================================================================

set layout_before [layout_snapshot]
read_mode func
replay_swaps
record_figures shift_swaps

# A shift-mode hold swap on a func path that misses setup at SS goes back to
# its old flavour.
set shift_swaps [dict create]
foreach swap $swaps {
    if {[string match "hold shift*" [lindex $swap 3]]} {
        dict set shift_swaps [lindex $swap 0] $swap
    }
}
set on_failing [dict create]
foreach end [failing_ends max SS 0] {
    foreach inst [path_cells $end] {
        dict set on_failing [$inst getName] $inst
    }
}
set reverted 0
dict for {name inst} $on_failing {
    if {![dict exists $shift_swaps $name]} continue
    lassign [dict get $shift_swaps $name] name old new reason
    if {[[$inst getMaster] getName] ne $new} continue
    swap_flavour $inst [flavour $old] "setup check"
    incr reverted
}
puts "eco: $reverted shift-mode hold swaps reverted for setup"
record_figures after

# =============================================================================
# Layout check, report and database
# =============================================================================

check_layout $layout_before

set report [open $reports/5_3_eco.txt w]
puts $report "swaps by reason and direction"
set counts [dict create]
foreach swap $swaps {
    lassign $swap name old new reason
    dict incr counts [format "%-16s %-3s -> %-3s" $reason [flavour $old] [flavour $new]]
}
foreach key [lsort [dict keys $counts]] {
    puts $report [format "  %s %6d" $key [dict get $counts $key]]
}
puts $report "\nslack and slew in ps by step, mode and corner"
foreach line [split [string trim [read [open $build/5_3_eco_figures.txt]]] \n] {
    puts $report "  $line"
}
set cells [dict create]
set total 0
foreach inst [[block] getInsts] {
    set vt [flavour [[$inst getMaster] getName]]
    if {[[$inst getMaster] getType] ne "CORE" || $vt eq ""} continue
    dict incr cells $vt
    incr total
}
puts $report "\nflavour share of $total cells"
foreach vt $eco(flavours) {
    puts $report [format "  %-3s %6d %5.1f%%" $vt [dict get $cells $vt] [expr {100.0 * [dict get $cells $vt] / $total}]]
}
close $report
puts [read [open $reports/5_3_eco.txt]]

stage_status eco "swaps [llength $swaps] reverted $reverted"
write_stage 5_3_eco
