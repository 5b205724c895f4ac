# -----------------------------------------------------------------------------
# libs.tcl: kit library file names for a corner
# -----------------------------------------------------------------------------

# Unzipped Liberty copies of the standard cells in each flavour
proc cell_libraries {lib_dir vts corner} {
    set files {}
    foreach vt $vts {
        foreach group $::libs(groups) {
            lassign [split $group _] name date
            lappend files $lib_dir/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib
        }
    }
    return $files
}

# Standard-cell LEF of each flavour
proc cell_lefs {platform vts} {
    set files {}
    foreach vt $vts {
        lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $files
}
