# -----------------------------------------------------------------------------
# late_half_sink.tcl: one clk_half register clocked six buffers late
# -----------------------------------------------------------------------------
# expect: func SS: clk_half +clk_half +[0-9]+ +[0-9.]+ +80 +FAIL

set sink [lindex [tree_sinks u_clock_reset.u_mux_half] 0]
delay_chain [$sink getNet] [list $sink] 6 case_late_half
