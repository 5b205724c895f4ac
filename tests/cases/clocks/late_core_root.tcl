# -----------------------------------------------------------------------------
# late_core_root.tcl: the whole clk_core tree behind ten more buffers
# -----------------------------------------------------------------------------
# expect: func SS: clk_core +clk_core +[0-9]+ +[0-9.]+ +[0-9.]+ +350 +FAIL

set root [[[$block findInst u_clock_reset.u_mux_core.u_mux] findITerm Y] getNet]
set loads {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
    }
}
delay_chain $root $loads 10 case_late_core
