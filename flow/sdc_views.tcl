# -----------------------------------------------------------------------------
# sdc_views.tcl: stand-alone SDC of one mode for the integrator
# -----------------------------------------------------------------------------

source flow/backend_common.tcl

set mode   $::env(FLOW_MODE)
set source constraints/$design(top)_$mode.sdc
set target $build/views/$design(top)_$mode.sdc
file mkdir $build/views

# Every corner is loaded with its parasitics, so that each port budget names
# the register nearest the mean clock arrival at all three corners.
read_corner_views $backend(check_corners)
read_db $build/final.odb
foreach corner $backend(check_corners) {
    read_spef -corner $corner $build/final.spef
}

# =============================================================================
# Recording the SDC's commands
# =============================================================================

# Each SDC command is wrapped, so that it runs as usual and is also recorded
# with its evaluated arguments and the SDC line that read_sdc had reached.
# The wrapper passes its arguments on without {*}, because OpenSTA reads the
# calling commands' text as lists to name the SDC line in its messages.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
    set_max_delay set_false_path set_timing_derate
}
set recorded {}

foreach command $sdc_commands {
    rename $command recorded_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::recorded [list $::sta::include_line COMMAND $args]
        uplevel 1 [linsert $args 0 recorded_COMMAND]
    }]
}

set ::clock_tree_built 1
read_checked_sdc $source

foreach command $sdc_commands {
    rename $command ""
    rename recorded_$command $command
}

# =============================================================================
# Resolving arguments
# =============================================================================

set all_inputs  [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]]
set all_outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
set all_clocks  [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]]

# Port names with every whole bus written as name[*]
proc port_patterns {names} {
    set widths [dict create]
    foreach name [concat $::all_inputs $::all_outputs] {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict incr widths $bus }
    }
    set given [dict create]
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict incr given $bus }
    }
    set patterns {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $given $bus] == [dict get $widths $bus]} {
            if {[lsearch -exact $patterns "$bus\[*\]"] < 0} { lappend patterns "$bus\[*\]" }
        } else {
            lappend patterns $name
        }
    }
    return $patterns
}

# An argument as SDC text: objects by name, numbers in plain form
proc sdc_text {value} {
    if {[string is double -strict $value]} {
        return [format %.6g $value]
    }
    set types [lsort -unique [lmap item $value {
        expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] ? $type : "text"}
    }]]
    if {![llength $value] || $types eq "text" || [llength $types] != 1} {
        return [expr {[llength $value] > 1 ? "{$value}" : $value}]
    }
    switch $types {
        Port {
            set names [lsort -dictionary [lmap item $value {get_full_name $item}]]
            if {$names eq $::all_inputs}  { return {[all_inputs]} }
            if {$names eq $::all_outputs} { return {[all_outputs]} }
            return "\[get_ports {[join [port_patterns $names]]}\]"
        }
        Pin {
            return "\[get_pins {[join [lsort -dictionary [lmap item $value {get_full_name $item}]]]}\]"
        }
        Clock {
            set names [lsort -dictionary [lmap item $value {get_name $item}]]
            if {$names eq $::all_clocks && [llength $names] > 1} { return {[all_clocks]} }
            return "\[get_clocks {[join $names]}\]"
        }
        LibertyCell {
            return "\[get_lib_cells {[join [lsort -dictionary [lmap item $value {get_full_name $item}]]]}\]"
        }
        default {
            error "sdc_views: no SDC form for $types objects"
        }
    }
}

# A division is written as the master's edges, which state the phase too.
# clk_half rises on every second rising edge of clk_core and clk_fab on every
# fourth, the first at time zero.
proc command_text {command arguments} {
    set words [list $command]
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$command eq "create_generated_clock" && $argument eq "-divide_by"} {
            set ratio [lindex $arguments [incr index]]
            lappend words -edges [format "{1 %d %d}" [expr {$ratio + 1}] [expr {2 * $ratio + 1}]]
            continue
        }
        lappend words [sdc_text $argument]
    }
    return [join $words " "]
}

# =============================================================================
# Comments of the SDC
# =============================================================================

set handle [open $source]
set source_lines [split [read $handle] \n]
close $handle

# The comment block that explains the command on a line: the one above it,
# past blank lines and variable settings. A command right below another
# command shares that one's comment.
proc comment_above {line} {
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $::source_lines $index]]
        if {$text eq "" || [string match "set *" $text]} {
            incr index -1
            continue
        }
        break
    }
    set block {}
    while {$index >= 0 && [string match "#*" [string trim [lindex $::source_lines $index]]]} {
        set text [string trim [lindex $::source_lines $index]]
        if {[string match "# ===*" $text]} { return {} }
        set block [linsert $block 0 $text]
        incr index -1
    }
    return [list [expr {$index + 2}] $block]
}

# First line of a command that read_sdc finished on a later line, as after
# continued lines or inside an if block
proc command_line {command last} {
    for {set line $last} {$line > 0} {incr line -1} {
        if {[regexp "^\\s*$command\\s" "[lindex $::source_lines [expr {$line - 1}]] "]} {
            return $line
        }
    }
    error "sdc_views: $command not found above line $last of $::source"
}

# Section title in force at a line
proc section_at {line} {
    set title {}
    for {set index 0} {$index < $line - 1} {incr index} {
        set text [string trim [lindex $::source_lines $index]]
        if {[string match "# ===*" $text] && [string match "# *" [lindex $::source_lines [expr {$index + 1}]]]} {
            set next [string trim [lindex $::source_lines [expr {$index + 1}]]]
            if {![string match "# ===*" $next]} { set title [string range $next 2 end] }
        }
    }
    return $title
}

# =============================================================================
# Stand-alone SDC
# =============================================================================

# Header
set rule "# [string repeat = 77]"
set lines [list \
    "# $design(top)_$mode.sdc: written by flow/sdc_views.tcl from $source and final.odb" \
    "#" \
    "# Constraints of the routed block in $mode mode, with every number and object" \
    "# resolved. Units are ps and fF. Port budgets count from the clock arrival" \
    "# at the named reference register, which is the register of the port's" \
    "# clock nearest that clock's mean arrival over SS, TT and FF."]
if {[llength [lsearch -all -index 1 $recorded create_generated_clock]]} {
    lappend lines \
        "#" \
        "# The edges of each generated clock give its phase to clk_core, which the" \
        "# align input sets (Goldfinch-LBA port and register guide, section 6.1)."
}
# Commands under their sections and comments
set section  {}
set comments [dict create]
foreach entry $recorded {
    lassign $entry last command arguments
    set line  [command_line $command $last]
    set title [section_at $line]
    if {$title ne $section} {
        lappend lines "" $rule "# $title" $rule
        set section $title
    }
    lassign [comment_above $line] start block
    if {[llength $block] && ![dict exists $comments $start]} {
        dict set comments $start 1
        lappend lines "" {*}$block
    } elseif {![llength $block] && [string trim [lindex $source_lines [expr {$line - 2}]]] eq ""} {
        lappend lines ""
    }
    lappend lines [command_text $command $arguments]
}

set handle [open $target w]
puts $handle [join $lines \n]
close $handle
puts "views: [file tail $target] with [llength $recorded] commands"
