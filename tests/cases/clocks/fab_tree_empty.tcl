# -----------------------------------------------------------------------------
# fab_tree_empty.tcl: every clk_fab register taken off its tree
# -----------------------------------------------------------------------------
# expect: func SS: no report

foreach sink [tree_sinks u_clock_reset.u_mux_fab] {
    $sink disconnect
}
