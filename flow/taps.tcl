# -----------------------------------------------------------------------------
# taps.tcl: well taps, end caps and the SRAM keep-outs
# -----------------------------------------------------------------------------

source flow/common.tcl

read_stage 2_3_pins

# The macro halo cuts the rows around each SRAM, which is the keep-out that
# the placer sees, and end caps close every row segment that remains.
tapcell \
    -distance $taps(distance) \
    -tapcell_master $taps(cell) \
    -endcap_master $taps(cell) \
    -halo_width_x $macros(halo) \
    -halo_width_y $macros(halo)

check_macro_placement
write_stage 2_4_taps
