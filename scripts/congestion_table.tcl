# -----------------------------------------------------------------------------
# congestion_table.tcl: global-route usage and capacity per gcell
# -----------------------------------------------------------------------------

# Run as: CONGESTION_ODB=FILE.odb CONGESTION_OUT=FILE.txt openroad -exit scripts/congestion_table.tcl

# The global router stores, per gcell and layer, all the tracks of the gcell
# as its capacity and the tracks it holds as used, which are the tracks of
# its wires plus those that the layer adjustments and the blockages withhold.
# The table takes the adjustment's share off both, so that it lists the
# tracks left after the adjustment and how many of them the wires and the
# other blockages, such as power rails, take.

source flow/settings.tcl
source flow/backend_settings.tcl

set layers {M2 M3 M4}

proc fail_table {message} {
    puts "congestion_table: FAIL: $message"
    if {[info exists ::out]} {
        file delete $::out.partial
    }
    exit 1
}

foreach name {CONGESTION_ODB CONGESTION_OUT} {
    if {![info exists ::env($name)]} {
        fail_table "$name is not set"
    }
}
set odb $::env(CONGESTION_ODB)
set out $::env(CONGESTION_OUT)
if {![file exists $odb]} {
    fail_table "missing input $odb"
}

# =============================================================================
# Layer adjustments of the global route
# =============================================================================

# The stage sets the common adjustment per layer from the settings and then
# overrides single layers with literal values, which are read from its
# script and from the session setup that it calls.
set adjustment [dict create {*}$route(adjustment)]
set overrides 0
foreach script {flow/backend_common.tcl flow/route.tcl} {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
        if {[regexp {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)\s*$} $line -> layer value]} {
            if {[string index $layer 0] eq "\$"} continue
            if {![string is double -strict $value]} {
                fail_table "unparsed adjustment line in $script: $line"
            }
            dict set adjustment $layer $value
            incr overrides
        }
    }
}
if {!$overrides} {
    fail_table "no literal layer adjustment in flow/backend_common.tcl or flow/route.tcl, so their form has changed"
}

# The global-route stage also withholds more tracks of some layers over one
# box, written as a loop over literal layer and value pairs. Each such loop
# is read, and any other form of a region adjustment stops the table.
set handle [open flow/route.tcl]
set route_text [read $handle]
close $handle
set regions {}
set region_calls [regexp -all {set_global_routing_region_adjustment} $route_text]
foreach {match pairs box} [regexp -all -inline \
        {foreach \{layer adjustment\} \{([^\}]*)\} \{\s*set_global_routing_region_adjustment \{([^\}]*)\}\s*\\\s*-layer \$layer -adjustment \$adjustment\s*\}} \
        $route_text] {
    if {[llength $box] != 4 || [llength $pairs] % 2} {
        fail_table "unparsed region adjustment in flow/route.tcl: $match"
    }
    lappend regions [list $box $pairs]
}
if {[llength $regions] != $region_calls} {
    fail_table "$region_calls region adjustments in flow/route.tcl, [llength $regions] of them read"
}

foreach layer $layers {
    if {![dict exists $adjustment $layer]} {
        fail_table "no adjustment for $layer"
    }
}

# =============================================================================
# Global-route grid
# =============================================================================

if {[catch {read_db $odb} message]} {
    fail_table "cannot read $odb: $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail_table "$odb holds no global-route grid"
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::unit}]]
}

set die     [$block getDieArea]
set columns [$grid getGridX]
set rows    [$grid getGridY]
if {![llength $columns] || ![llength $rows]} {
    fail_table "the global-route grid of $odb is empty"
}
set last_column  [expr {[llength $columns] - 1}]
set last_row     [expr {[llength $rows] - 1}]
set column_edges [concat [lmap x $columns {um $x}] [um [$die xMax]]]
set row_edges    [concat [lmap y $rows {um $y}] [um [$die yMax]]]

# =============================================================================
# Table
# =============================================================================

set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}

# Whether a gcell touches a macro or its neighbour does
proc next_to_macro {column row} {
    set x0 [lindex $::columns [expr {max(0, $column - 1)}]]
    set y0 [lindex $::rows [expr {max(0, $row - 1)}]]
    set x1 [lindex $::columns [expr {min($::last_column, $column + 2)}]]
    set y1 [lindex $::rows [expr {min($::last_row, $row + 2)}]]
    foreach inst $::macro_insts {
        set box [$inst getBBox]
        if {$x1 >= [$box xMin] && $x0 <= [$box xMax] && $y1 >= [$box yMin] && $y0 <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# The share of a layer's tracks that the adjustments withhold in one gcell.
# A region adjustment takes its share of the tracks that the layer's own
# adjustment leaves, in every gcell that the region's box overlaps.
proc gcell_share {layer share column row} {
    set x0 [expr {double([lindex $::columns $column]) / $::unit}]
    set y0 [expr {double([lindex $::rows $row]) / $::unit}]
    set x1 [lindex $::column_edges [expr {$column + 1}]]
    set y1 [lindex $::row_edges [expr {$row + 1}]]
    foreach region $::regions {
        lassign $region box pairs
        lassign $box bx0 by0 bx1 by1
        if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} continue
        if {[dict exists $pairs $layer]} {
            set share [expr {1.0 - (1.0 - $share) * (1.0 - [dict get $pairs $layer])}]
        }
    }
    return $share
}

# The table is written under a temporary name, so that a failed session
# leaves no table that make would take for finished.
set handle [open $out.partial w]
puts $handle "# congestion_table.tcl on $odb"
puts $handle "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $handle "columns $column_edges"
puts $handle "rows $row_edges"
foreach inst $macro_insts {
    set box [$inst getBBox]
    puts $handle "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Each row line lists capacity/used for every gcell of one row, west to east.
foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set share [dict get $adjustment $layer]
    set direction [$tech_layer getDirection]
    puts $handle "adjustment $layer $share"
    set left_out 0
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set cells {}
        for {set column 0} {$column < [llength $columns]} {incr column} {
            set tracks [expr {int(round([$grid getCapacity $tech_layer $column $row]))}]
            set held   [expr {int(round([$grid getUsage $tech_layer $column $row]))}]
            set cell_share [gcell_share $layer $share $column $row]
            set left   [expr {int(floor($tracks * (1.0 - $cell_share) + 1e-6))}]
            set used   [expr {$held - ($tracks - $left)}]

            # The router keeps usage on the edges between gcells, so the last
            # gcell along the layer's direction has none and is left out.
            set last [expr {$direction eq "HORIZONTAL" ? $column == $last_column : $row == $last_row}]
            if {$used < 0 && $held == 0 && $last} {
                lappend cells -
                continue
            }

            # The router withholds less than the adjustment on some M4 gcells
            # beside the macros, which are left out. Elsewhere fewer held
            # tracks than the adjustment withholds mean that the database was
            # routed with other adjustments than the flow's.
            if {$used < 0 && [next_to_macro $column $row]} {
                lappend cells -
                incr left_out
                continue
            }
            if {$used < 0} {
                fail_table "$layer gcell $column $row holds $held of $tracks tracks, fewer than adjustment $share withholds"
            }
            lappend cells $left/$used
        }
        puts $handle "row $layer $row $cells"
    }
    puts "congestion_table: $layer adjustment $share, $left_out gcells beside the macros left out"
}
puts $handle "end"
close $handle
file rename -force $out.partial $out
puts "congestion_table: wrote $out ([llength $columns] by [llength $rows] gcells)"
