# -----------------------------------------------------------------------------
# common.tcl: session setup shared by the OpenROAD stages
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libs.tcl
source flow/checks.tcl

set build    $::env(FLOW_BUILD)
set lib_dir  $::env(FLOW_LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)

# =============================================================================
# Kit views
# =============================================================================

# Standard cells are read before the SRAMs, whose Liberty is in ns and pF,
# so that the session and the SDC work in ps and fF.
proc read_liberty_views {corner} {
    foreach lib [cell_libraries $::lib_dir $::libs(vt) $corner] {
        read_liberty $lib
    }
    foreach macro $::libs(macros) {
        read_liberty $::platform/lib/NLDM/$macro.lib
    }
}

proc read_lef_views {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach lef [cell_lefs $::platform $::libs(vt)] {
        read_lef $lef
    }
    foreach macro $::libs(macros) {
        read_lef $::platform/lef/$macro.lef
    }
}

# =============================================================================
# Stage databases
# =============================================================================

proc read_stage {name} {
    read_liberty_views $::libs(timing_corner)
    read_db $::build/$name.odb
}

proc write_stage {name} {
    write_db $::build/$name.odb
}

# =============================================================================
# Layout queries
# =============================================================================

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend sorted [dict get $found $name]
    }
    return $sorted
}

proc core_box {} {
    set core [[block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
    set die [[block] getDieArea]
    return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# West to east the strip holds zone W, data slices 0 and 1, zone C and data
# slices 2 and 3, so that no slice lies more than one data bank away from
# zone C. Returns the core's west edge, zone C's west and east edges, the
# core's east edge and the width of one data slice, in microns.
proc zone_edges {} {
    lassign [core_box] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set slice [expr {$::floorplan(zone_d) * $width / $::pins(data_slices)}]
    set west  [expr {$x0 + $::floorplan(zone_w) * $width + $::pins(data_slices) / 2 * $slice}]
    set east  [expr {$west + $::floorplan(zone_c) * $width}]
    return [list $x0 $west $east $x1 $slice]
}

# Width of one data bank pair with its channel and outer half halos, in
# microns: two banks side by side, pin edge to back, with the pin channel
# between them.
proc bank_pair_width {} {
    set master [[ord::get_db] findMaster $::macros(data)]
    return [expr {2 * [microns [$master getWidth]] + $::macros(bank_channel) + $::macros(halo)}]
}

# West and east edges of the logic of data slice k, in microns. The banks of
# slices 0 and 1 stand as a pair at the west end of the western half of the
# data slices, and those of slices 2 and 3 at the east end of the eastern
# half, so that the logic of each half lies between its bank pair and zone C.
# Slice k takes half of its side's logic span, in order west to east.
proc slice_edges {k} {
    lassign [zone_edges] x0 west east x1 slice
    set half [expr {$::pins(data_slices) / 2}]
    if {$k < $half} {
        set from [expr {$west - $half * $slice + [bank_pair_width]}]
        set to   $west
    } else {
        set from $east
        set to   [expr {$x1 - [bank_pair_width]}]
    }
    set step [expr {($to - $from) / $half}]
    set from [expr {$from + ($k % $half) * $step}]
    return [list $from [expr {$from + $step}]]
}

# Detailed placement padding of the pin-dense cells
proc set_cell_padding {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $::place(padded_cells) {
                if {[string match $pattern [$master getName]]} {
                    lappend masters [$master getName]
                    break
                }
            }
        }
    }
    set_placement_padding -masters $masters -left $::place(cell_pad) -right $::place(cell_pad)
}
