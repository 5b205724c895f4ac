# -----------------------------------------------------------------------------
# settings.tcl: goldfinch_lba implementation settings by flow stage
# -----------------------------------------------------------------------------

# Plain Tcl only: Yosys, OpenROAD and the floorplan check all source it.

# =============================================================================
# Design
# =============================================================================

set design(top)              goldfinch_lba
set design(tracker_entries)  8
set design(core_period_ps)   1176

# =============================================================================
# Libraries
# =============================================================================

# The first threshold flavour gives the flops and the clock cells. Synthesis
# maps to LVT alone, and placement and repair may also take RVT and SLVT.
# With RVT alone the logic missed clk_core by 460 ps after placement.
set libs(vt)                 {L R SL}
set libs(synth_vt)           {L}
set libs(corners)            {SS FF TT}
set libs(timing_corner)      SS
set libs(macros)             {fakeram7_128x64 fakeram_256x128 fakeram7_256x34 fakeram7_256x32}
set libs(groups)             {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123}

# =============================================================================
# Synthesis
# =============================================================================

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to a QN flop.
set synth(dont_use)          {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set synth(tie_high)          {TIEHIx1_ASAP7_75t_R H}
set synth(tie_low)           {TIELOx1_ASAP7_75t_R L}
set synth(abc_driver)        BUFx2_ASAP7_75t_R
set synth(abc_load_ff)       4.0
set synth(prefix_file)       atomic_unit.v
set synth(prefix_function)   sparse_add
set synth(prefix_script)     {+strash;dch;map,-D,50}

# =============================================================================
# Floorplan
# =============================================================================

set floorplan(utilization)   53.0
# The outline is sized from release 1.0's standard-cell area, so that a
# later netlist keeps the die within the outline goal. A larger netlist
# raises the starting utilization instead.
set floorplan(std_area)      8799.9
set floorplan(aspect)        4.0
set floorplan(min_rows)      312
set floorplan(row_height)    0.270
set floorplan(site_width)    0.054
set floorplan(core_margin)   2.160
# Shares of the core width. West to east: zone W, data slices 0 and 1,
# zone C, data slices 2 and 3 (zone_edges and slice_edges in common.tcl).
set floorplan(zone_w)        0.08
set floorplan(zone_c)        0.37
set floorplan(zone_d)        0.55

# =============================================================================
# Macro placement
# =============================================================================

# Halo is the keep-out on every side that is not a core edge; channel is the
# free width kept in front of each zone C pin edge for SRAM hold buffers, and
# bank_channel the width between the two banks of a pair, in front of the
# outer bank's pin edge.
set macros(halo)             2.160
set macros(channel)          6.480
set macros(bank_channel)     8.640
set macros(orientations)     {R0 MY}
set macros(tag)              fakeram7_128x64
set macros(data)             fakeram_256x128
set macros(queue)            fakeram7_256x34
set macros(pool)             fakeram7_256x32

# =============================================================================
# Pin placement
# =============================================================================

set pins(north_layers)       {M5 M7}
set pins(south_layers)       {M5 M7}
set pins(west_layers)        {M4 M6}
set pins(length)             0.240
set pins(north)              {host_*}
set pins(south)              {tile_*}
set pins(west)               {clk_core scan_clk rst_core_n rst_half_n rst_fab_n align test_mode scan_en scan_in* scan_out* ahb_*}
set pins(data_slices)        4
set pins(data_slice_bits)    128
set pins(data_buses)         {host_h2d_data_data host_d2h_data_data}

# =============================================================================
# Power grid
# =============================================================================

set pdn(rail_width)          0.018
set pdn(m5_width)            0.120
set pdn(m5_spacing)          0.072
set pdn(m5_pitch)            5.400
set pdn(m5_offset)           0.300
set pdn(m6_width)            0.288
set pdn(m6_spacing)          0.096
set pdn(m6_pitch)            5.400
set pdn(m6_offset)           0.513
set pdn(m7_width)            0.544
set pdn(m7_spacing)          0.544
set pdn(m7_pitch)            10.800
set pdn(m7_offset)           2.000
set pdn(v6_cut_pitch)        0.078
set pdn(pin_layer)           M7
set pdn(top_layer)           M7

# =============================================================================
# Tap cells
# =============================================================================

set taps(cell)               TAPCELL_ASAP7_75t_R
set taps(distance)           25

# =============================================================================
# Placement
# =============================================================================

# A target density of 0.7 keeps more of zone C's logic in zone C than 0.6,
# whose spread carried it past the data banks, where only M6 runs east and
# west. At 0.8 the clock tree's hold repair, which adds about a quarter to
# the cell area, found no legal place near slice 2 (DPL-0036, run 7).
set place(density)           0.70
set place(reweight_overflow) 30
set place(repair_tns_pct)    0
set place(pad_left)          1
set place(pad_right)         1
# Run 8 left 208 of its 222 routing violations on M2 and M3 in one spot of
# zone C, where 282 XOR2x2 and many AO222, OA222 and AO221 cells of the
# address comparators stood side by side. Those cells keep one free site on
# each side through every legalization.
set place(padded_cells)      {XOR2x2* XNOR2x2* XOR2x1* XNOR2x1* AO221x* AO222x* OA222x* OA221x* OR5x* OR4x* AND5x* AND4x*}
set place(cell_pad)          1
# Spots where the global placer's density is capped, each as a box in um and
# the cap in percent of the free area. The first is the spot of zone C where
# the comparators crowd the router. The second lies below the east tag
# macro's corner: that macro is mirrored, so its 137 signal pins face east at
# x = 190.5 um, and their nets turn round its south-east corner into zone C
# through the channel between the tag macros and the waiter queue macro. Run
# 14 left 81 of the 89 violations of its tenth detailed-routing pass in
# x = 186 to 200 um, y = 50 to 66 um, where its global route held 1.8 times
# the M2 and 3.8 times the M4 guides per area of a zone C reference box, and
# from its eleventh pass on one worker there took 10 to 20 minutes a pass.
set place(spots) {
    {120 25 160 75 65}
    {184 48 204 66 45}
}
set place(min_layer)         M2
set place(max_layer)         M7
set place(clock_min_layer)   M4
set place(signal_layers)     {M1 M2 M3 M4 M5 M6 M7}

# =============================================================================
# Scan
# =============================================================================

set scan(chains)             16
set scan(in_port)            scan_in
set scan(out_port)           scan_out
set scan(enable_port)        scan_en
