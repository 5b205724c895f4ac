# -----------------------------------------------------------------------------
# finish.tcl: fill, final database, netlist, parasitics and GDS
# -----------------------------------------------------------------------------

source flow/backend_common.tcl

read_stage 5_4_eco_hold

# =============================================================================
# Fill
# =============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires beside them. Each threshold flavour has its own implant, and the
# filler placer fills a gap only with cells of its neighbours' implant
# (DPL-0050 names a flavour without fillers), so the fill cells are taken in
# every flavour that the design uses.
set fill_cells {}
foreach cell $finish(fill_cells) {
    foreach vt $libs(vt) {
        lappend fill_cells [regsub {_[A-Z]+$} $cell _$vt]
    }
}
filler_placement [lsort -unique $fill_cells]
check_placement -verbose
global_connect
check_supplies

# =============================================================================
# Final database, DEF and netlist
# =============================================================================

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_stage 6_final
file copy -force $build/6_final.odb $build/final.odb
write_def $build/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/final.v

# =============================================================================
# Parasitics and final timing at SS
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/$finish(rcx_rules)
write_spef $build/final.spef
read_spef $build/final.spef

set ::clock_tree_built 1
read_checked_sdc constraints/$design(top)_func.sdc
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $reports/6_final_hold.rpt
report_design_area
stage_status final "spef SS"

# =============================================================================
# GDS
# =============================================================================

# KLayout reads the DEF with every LEF named by its full path, because the
# platform's technology file finds them relative to the DEF otherwise, and
# then a GDS streamed from another folder loses its vias with a warning only.
set lefs [concat $platform/lef/asap7_tech_1x_201209.lef [cell_lefs $platform $libs(vt)] \
    [lmap macro $libs(macros) {string cat $platform/lef/$macro.lef}]]
set gds_files [lmap vt $libs(vt) {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]

exec klayout -zz -r flow/stream_gds.py \
    -rd design=$design(top) \
    -rd tech_file=$platform/KLayout/asap7.lyt \
    -rd def_file=$build/final.def \
    -rd lef_files=[join $lefs ,] \
    -rd gds_files=[join $gds_files ,] \
    -rd empty_cells=[join $finish(empty_gds_cells) ,] \
    -rd out_file=$build/final.gds \
    > $reports/6_final_gds.log 2>@1
puts [read [open $reports/6_final_gds.log]]
