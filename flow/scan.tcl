# -----------------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching by placement
# -----------------------------------------------------------------------------

source flow/backend_common.tcl

read_stage 3_place
read_flow_constraints
set_backend_rc
set_dont_use $synth(dont_use)

set db [ord::get_db]

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# =============================================================================
# Clock tree of every flop
# =============================================================================

# The tree of a clock starts at the output of its mux wrapper, the one cell of
# the wrapper whose net leaves it. Buffers, inverters and clock gates are
# walked through, so flops behind a gate belong to the gate's tree.
proc tree_root_net {prefix} {
    foreach inst [[block] getInsts] {
        if {![string match $prefix.* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![string match $prefix.* [[$load getInst] getName]]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    error "no output net found for clock mux $prefix"
}

set tree_of {}
foreach {clock prefix} $scan(trees) {
    set waiting [list [tree_root_net $prefix]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[matches_any [[$inst getMaster] getName] $scan(tree_cells)]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend waiting [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set tree_of [$inst getName] $clock
            }
        }
    }
}

# =============================================================================
# Scan flop swap
# =============================================================================

# SDFH has the pins of DFFHQN plus SE and SI, and the same inverting output,
# so each flop is rebuilt under its own name with its nets reattached.
set candidates {}
set kept {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master -> size flavour]} continue
    set name [$inst getName]
    if {[matches_any $name $scan(non_scan)]} {
        lappend kept $name
        continue
    }
    if {![dict exists $tree_of $name]} {
        error "flop $name hangs on no clock tree"
    }
    if {![dict exists $scan(flop_map) $size]} {
        error "flop $name is $master, which has no scan twin in scan(flop_map)"
    }
    lappend candidates [list $inst [dict get $scan(flop_map) $size]_$flavour]
}

set scan_flops {}
foreach candidate $candidates {
    lassign $candidate inst twin
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create [block] [master_of $twin] $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    lappend scan_flops $flop
}
puts "scan: [llength $scan_flops] flops swapped, [llength $kept] kept plain: $kept"

# =============================================================================
# Chains per tree
# =============================================================================

# Every tree starts with one chain, and each further chain goes to the tree
# whose chains are longest. No chain crosses trees, so none needs a lockup
# latch.
set members {}
foreach flop $scan_flops {
    dict lappend members [dict get $tree_of [$flop getName]] $flop
}
set shares {}
foreach {clock prefix} $scan(trees) {
    if {[dict exists $members $clock]} {
        dict set shares $clock 1
    }
}
set given [dict size $shares]
while {$given < $scan(chains)} {
    set longest ""
    dict for {clock share} $shares {
        set length [expr {[llength [dict get $members $clock]] / double($share)}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr shares $longest
    incr given
}
if {$given != $scan(chains)} {
    error "[dict size $shares] clock trees need more than $scan(chains) chains"
}

proc flop_x {flop} { return [lindex [$flop getLocation] 0] }
proc flop_y {flop} { return [lindex [$flop getLocation] 1] }

proc by_x {a b} { return [expr {[flop_x $a] - [flop_x $b]}] }
proc by_y {a b} { return [expr {[flop_y $a] - [flop_y $b]}] }

# A tree's flops are cut into horizontal bands of equal count. Each chain runs
# east along the lower half of its band and back west along the upper half,
# so that it starts and ends at the west edge beside the scan ports.
set chains {}
dict for {clock share} $shares {
    set sorted [lsort -command by_y [dict get $members $clock]]
    set count [llength $sorted]
    for {set band 0} {$band < $share} {incr band} {
        set first [expr {$band * $count / $share}]
        set last  [expr {($band + 1) * $count / $share - 1}]
        set flops [lrange $sorted $first $last]
        set middle [expr {[llength $flops] / 2}]
        set outward [lsort -command by_x [lrange $flops 0 [expr {$middle - 1}]]]
        set inward  [lsort -decreasing -command by_x [lrange $flops $middle end]]
        set order [concat $outward $inward]
        set height 0.0
        foreach flop $order {
            set height [expr {$height + [flop_y $flop]}]
        }
        lappend chains [list [expr {$height / [llength $order]}] $clock $order]
    }
}

# Chains take the port pairs in order of height, so their ends do not cross.
set indices {}
for {set index 0} {$index < $scan(chains)} {incr index} {
    set bterm [[block] findBTerm "$scan(in_port)\[$index\]"]
    if {$bterm eq "NULL" || [[block] findBTerm "$scan(out_port)\[$index\]"] eq "NULL"} {
        error "scan port pair $index is missing"
    }
    lassign [$bterm getFirstPinLocation] placed pin_x pin_y
    lappend indices [list $pin_y $index]
}
set indices [lsort -integer -index 0 $indices]
set chains [lsort -real -index 0 $chains]

# =============================================================================
# Stitching
# =============================================================================

set buffer_master [master_of $scan(port_buffer)_ASAP7_75t_R]

proc place_near_pin {inst bterm} {
    lassign [core_box] x0 y0 x1 y1
    lassign [$bterm getFirstPinLocation] placed pin_x pin_y
    $inst setLocation [dbu [expr {$x0 + 1.0}] ] [expr {max([dbu $y0], min($pin_y, [dbu [expr {$y1 - 0.27}]]))}]
    $inst setPlacementStatus PLACED
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The enable port's buffer, when placement gave it one, drives every SE pin.
set enable_net [[[block] findBTerm $scan(enable_port)] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
    set port_buffer [[lindex $enable_loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
        set enable_net [[$port_buffer findITerm Y] getNet]
    }
}

set handle [open $reports/4_1_scan_chains.txt w]
puts $handle [format "%-6s %-9s %7s  %-48s %s" chain tree flops first last]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain tree flops"

foreach chain $chains position $indices {
    lassign $chain height clock order
    set index [lindex $position 1]
    set in_bterm  [[block] findBTerm "$scan(in_port)\[$index\]"]
    set out_bterm [[block] findBTerm "$scan(out_port)\[$index\]"]

    # scan input buffer
    set in_buffer [odb::dbInst_create [block] $buffer_master scan_in_buffer_$index]
    place_near_pin $in_buffer $in_bterm
    [$in_buffer findITerm A] connect [$in_bterm getNet]
    set previous [odb::dbNet_create [block] scan_chain_${index}_head]
    [$in_buffer findITerm Y] connect $previous

    foreach flop $order {
        if {[matches_any [$flop getName] $scan(first_stages)]} {
            error "chain $index holds synchronizer stage [$flop getName]"
        }
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $enable_net
        set previous [output_net $flop QN]
    }

    # scan output buffer, off the tie net that the RTL drives scan_out with
    $out_bterm disconnect
    set out_net [odb::dbNet_create [block] [$out_bterm getName]]
    $out_bterm connect $out_net
    set out_buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$index]
    place_near_pin $out_buffer $out_bterm
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    puts $handle [format "%-6d %-9s %7d  %-48s %s" $index $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $chain_file "$index $clock [llength $order]"
}
close $handle
close $chain_file
puts [read [open $reports/4_1_scan_chains.txt]]

# =============================================================================
# Electrical repair and legal placement
# =============================================================================

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect
check_supplies

stage_status scan "scan_flops [llength $scan_flops]"
write_stage 4_1_scan
