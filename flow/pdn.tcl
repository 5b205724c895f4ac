# -----------------------------------------------------------------------------
# pdn.tcl: power grid from M1 rails to M7 top straps
# -----------------------------------------------------------------------------

source flow/common.tcl

read_stage 2_4_taps

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard-cell grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)

add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
    -pitch $pdn(m7_pitch) -offset $pdn(m7_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the deck's cut spacing, so the M6 to M7
# vias get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $pdn(v6_cut_pitch) $pdn(v6_cut_pitch)]

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAMs' M4 supply rails join the M5 straps that cross them.
#
# The keep-out below an SRAM stops half a row short of the halo. pdngen
# drops every stack whose M3 or M4 touches the keep-out, and at the full
# halo the tags' ground rail along the row cut lost all of its M2 to M5
# stacks (run 13). The rows are cut by the tapcell halo, not by this one.
set sram_halo_south [expr {$macros(halo) - $floorplan(row_height) / 2.0}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $libs(macros) \
    -orient $macros(orientations) \
    -halo [list $macros(halo) $sram_halo_south $macros(halo) $macros(halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies
check_rail_vias M2 $pdn(m5_pitch)
write_stage 2_5_pdn
