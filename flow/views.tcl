# -----------------------------------------------------------------------------
# views.tcl: abstract LEF or one corner's timing model
# -----------------------------------------------------------------------------

source flow/backend_common.tcl

set view  $::env(FLOW_VIEW)
set views $build/views
file mkdir $views

proc write_text {file lines} {
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
}

# =============================================================================
# Abstract LEF
# =============================================================================

# The obstructions are widened to the whole outline on every layer, so that
# the chip routes nothing on M1 to M7 inside the block, not even beside the
# east edge, where the block has no metal.
if {$view eq "lef"} {
    read_db $build/final.odb
    set raw $views/$design(top).lef.raw
    write_abstract_lef -bloat_occupied_layers $raw

    lassign [die_box] x0 y0 x1 y1
    set outline [format "RECT %g %g %g %g ;" $x0 $y0 $x1 $y1]
    set lines [list "# $design(top).lef: abstract written by flow/views.tcl from final.odb"]
    set in_obstruction 0
    set handle [open $raw]
    foreach line [split [string trimright [read $handle] \n] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^(\s*)RECT } $line -> indent]} {
            set line "$indent$outline"
        }
        lappend lines $line
    }
    close $handle
    file delete $raw
    write_text $views/$design(top).lef $lines
    exit
}

# =============================================================================
# Timing model session
# =============================================================================

set corner $view
read_corner_views [list $corner]
read_db $build/final.odb
read_spef $build/final.spef

# The arcs count from ideal pins, so the SDC is read without its boundary. A
# driving cell would be counted into every arc from the clock port (set_drive
# is not enough, because OpenSTA prefers a driving cell to it), and the port
# budgets give way to the zero delays set below.
set boundary {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $boundary {
    rename $command sdc_$command
    proc $command {args} {}
}
set ::clock_tree_built 1
read_checked_sdc constraints/$design(top)_func.sdc
foreach command $boundary {
    rename $command ""
    rename sdc_$command $command
}

proc port_pin {port} {
    return [sta::get_port_pin_error port $port]
}

proc picoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Ports and the clock port
set inputs  [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]]
set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
set scene   [sta::cmd_scene]

set clock_ports [lmap name $inputs {
    expr {[sta::is_clock_src [port_pin [get_ports $name]]] ? $name : [continue]}
}]
if {[llength $clock_ports] != 1} {
    flow_fail "timing model needs one clock port in func mode" $clock_ports
}
set clock_port [lindex $clock_ports 0]
set data_inputs [lsearch -all -inline -not -exact $inputs $clock_port]

# =============================================================================
# Setup and hold at the inputs (derated)
# =============================================================================

# Every input is launched from the clock port with no delay, and each arc is
# the worst over the checks that the input reaches, with the SDC's derates
# in, as sign-off times them. The checks at clk_half and clk_fab registers
# relate to the clock port too, since those clocks are divided behind it.
# Paths bounded only by a set_max_delay (the resets) get no arc.
set_input_delay 0 -clock [get_clocks $clock_port] [get_ports $data_inputs]

# Register and output pins in a pin's fan-out cone
proc fanout_ends {pin} {
    set seen [dict create]
    set ends {}
    set waiting [list [lindex [$pin vertices] 0]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting vertex]
        set edges [$vertex out_edge_iterator]
        set leaf 1
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {wire combinational}} continue
            set leaf 0
            set to [$edge to_pin]
            if {![dict exists $seen $to]} {
                dict set seen $to 1
                lappend waiting [lindex [$to vertices] 0]
            }
        }
        $edges finish
        if {$leaf} { lappend ends [get_full_name [$vertex pin]] }
    }
    return $ends
}

# A search from a batch of inputs keeps only the worst path at each
# register, so the inputs are batched such that no two of a batch reach the
# same register. A search from every input at once, keeping several paths a
# register, lost some inputs' setup paths.
sta::worst_slack_cmd max
set batches {}
set taken   {}
foreach name $data_inputs {
    set pin [port_pin [get_ports $name]]
    if {[sta::pin_sim_logic_value $pin] ne "X"} continue
    set ends [fanout_ends $pin]
    set index 0
    foreach used $taken {
        if {![llength [lmap end $ends {expr {[dict exists $used $end] ? 1 : [continue]}}]]} break
        incr index
    }
    if {$index == [llength $taken]} {
        lappend batches {}
        lappend taken [dict create]
    }
    lset batches $index [concat [lindex $batches $index] [list $name]]
    set used [lindex $taken $index]
    foreach end $ends { dict set used $end 1 }
    lset taken $index $used
}

# Worst check of each input
set checks [dict create]
foreach batch $batches {
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from [get_ports $batch] -path_delay min_max \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            if {![$end is_check] && ![$end is_gated_clock]} continue
            set path  [$end path]
            set start [$path start_path]
            set name  [get_full_name [$start pin]]
            set data  [expr {[$path arrival] - [$start arrival]}]
            set clock [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set type  setup
                set value [expr {$data - $clock + [$end margin]}]
            } else {
                set type  hold
                set value [expr {$clock - $data + [$end margin]}]
            }
            set type [expr {[[$end target_clk_edge] transition] eq "^" ? "${type}_rising" : "${type}_falling"}]
            set key [list $name $type $rf]
            if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
                dict set checks $key $value
            }
        }
    }
}
unset_input_delay -clock [get_clocks $clock_port] [get_ports $data_inputs]

# =============================================================================
# Clock to output and clock tree (nominal)
# =============================================================================

# These arcs are delays, which the chip derates like those of any cell, so
# they are taken without the SDC's derates.
unset_timing_derate
set_output_delay 0 -clock [get_clocks $clock_port] [get_ports $outputs]

# Late arrival of each clock's edge at a pin, from the clock port's edge at
# time zero, where all three clocks rise
proc arrivals {pin rf} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^])} [$path tag] -> clock mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

# Load axis of the output tables, in fF
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Clock to output under each load
set delays [dict create]
set slews  [dict create]
foreach load $loads {
    set_load $load [get_ports $outputs]
    sta::worst_slack_cmd max
    foreach name $outputs {
        set pin [port_pin [get_ports $name]]
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            set late [arrivals $pin $rf]
            if {![dict size $late]} continue
            dict lappend delays [list $name $rf] [tcl::mathfunc::max {*}[dict values $late]]
            dict lappend slews  [list $name $rf] [$vertex slew $rf max]
        }
    }
}

# The divider registers are clocked at the root, ahead of the tree, and are
# no sinks of it.
set tree {}
foreach pin [sta::all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {[llength [lmap pattern $cts(dividers) {expr {[string match $pattern $instance] ? 1 : [continue]}}]]} continue
    foreach rf {rise fall} {
        set late [arrivals $pin $rf]
        if {[dict exists $late $clock_port]} {
            dict lappend tree $rf [dict get $late $clock_port]
        }
    }
}

# =============================================================================
# Liberty
# =============================================================================

# Library header from the kit's buffer library of this corner, without its
# date and revision
set kit_library [lsearch -inline [cell_libraries $lib_dir $libs(vt) $corner] *INVBUF*]
set header {}
set handle [open $kit_library]
set copying 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*delay_model} $line]} { set copying 1 }
    if {[regexp {^\s*lu_table_template} $line]} break
    if {!$copying || [regexp {date|revision|comment|GND|in_place_swap|default_(cell_leakage|fanout|output_pin)} $line]} continue
    lappend header $line
}
close $handle

proc table {name axis values} {
    return [list \
        "        $name\(load_template) \{" \
        "          index_1(\"[join $axis {, }]\");" \
        "          values(\"[join $values {, }]\");" \
        "        \}"]
}

proc pin_group {name direction} {
    global checks delays slews loads tree clock_port scene
    set lines [list "    pin(\"$name\") \{" "      direction : $direction;"]
    if {$direction eq "input"} {
        set net [get_nets $name]
        lappend lines "      capacitance : [format %.4f [expr {[$net capacitance $scene max] * 1e15}]];"
    }
    if {$name eq $clock_port} {
        lappend lines "      clock : true;"
        foreach {type pick} {min_clock_tree_path min max_clock_tree_path max} {
            lappend lines "      timing() \{" "        timing_sense : positive_unate;" \
                "        timing_type : $type;"
            foreach rf {rise fall} {
                set value [tcl::mathfunc::$pick {*}[dict get $tree $rf]]
                lappend lines "        cell_$rf\(scalar) \{ values(\"[picoseconds $value]\"); \}"
            }
            lappend lines "      \}"
        }
    }
    foreach type {setup_rising hold_rising setup_falling hold_falling} {
        if {![dict exists $checks [list $name $type rise]] && ![dict exists $checks [list $name $type fall]]} continue
        lappend lines "      timing() \{" "        related_pin : \"$clock_port\";" "        timing_type : $type;"
        foreach rf {rise fall} {
            if {![dict exists $checks [list $name $type $rf]]} continue
            set value [dict get $checks [list $name $type $rf]]
            lappend lines "        ${rf}_constraint(scalar) \{ values(\"[picoseconds $value]\"); \}"
        }
        lappend lines "      \}"
    }
    if {$direction eq "output" && [dict exists $delays [list $name rise]]} {
        lappend lines "      timing() \{" "        related_pin : \"$clock_port\";" "        timing_type : rising_edge;"
        foreach rf {rise fall} {
            set values [lmap value [dict get $delays [list $name $rf]] {picoseconds $value}]
            lappend lines {*}[table cell_$rf $loads $values]
            set values [lmap value [dict get $slews [list $name $rf]] {picoseconds $value}]
            lappend lines {*}[table ${rf}_transition $loads $values]
        }
        lappend lines "      \}"
    }
    lappend lines "    \}"
    return $lines
}

# Bus widths and directions from the bit names
set bus_direction [dict create]
set bus_bits      [dict create]
foreach {direction names} [list input $inputs output $outputs] {
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict set bus_direction $bus $direction
            dict lappend bus_bits $bus $bit
        }
    }
}

# Supply pins
set supplies {}
foreach bterm [[block] getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER"} { dict set supplies [$bterm getName] primary_power }
    if {$type eq "GROUND"} { dict set supplies [$bterm getName] primary_ground }
}

# Library, bus types and cell
set library $design(top)_$corner
set lines [list \
    "/* $library.lib: timing model written by flow/views.tcl from final.odb and final.spef */" \
    "library ($library) \{" {*}$header \
    "  lu_table_template(load_template) \{" \
    "    variable_1 : total_output_net_capacitance;" \
    "    index_1(\"[join $loads {, }]\");" \
    "  \}"]
dict for {bus bits} $bus_bits {
    set from [tcl::mathfunc::max {*}$bits]
    set to   [tcl::mathfunc::min {*}$bits]
    lappend lines "  type ($bus) \{" "    base_type : array;" "    data_type : bit;" \
        "    bit_width : [llength $bits];" "    bit_from : $from;" "    bit_to : $to;" "  \}"
}

lassign [die_box] x0 y0 x1 y1
lappend lines "  cell ($design(top)) \{" \
    "    area : [format %.3f [expr {($x1 - $x0) * ($y1 - $y0)}]];" \
    "    is_macro_cell : true;" \
    "    dont_use : true;" \
    "    dont_touch : true;"
dict for {name type} $supplies {
    lappend lines "    pg_pin ($name) \{" "      voltage_name : $name;" "      pg_type : $type;" "    \}"
}
foreach {direction names} [list input $inputs output $outputs] {
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} continue
        lappend lines {*}[pin_group $name $direction]
    }
}
dict for {bus bits} $bus_bits {
    set direction [dict get $bus_direction $bus]
    lappend lines "    bus ($bus) \{" "      bus_type : $bus;" "      direction : $direction;"
    foreach bit [lsort -integer -decreasing $bits] {
        lappend lines {*}[pin_group "$bus\[$bit\]" $direction]
    }
    lappend lines "    \}"
}
lappend lines "  \}" "\}"

write_text $views/$library.lib $lines
puts "views: $library.lib with [dict size $checks] check arcs and [expr {[dict size $delays] / 2}] clocked outputs"
