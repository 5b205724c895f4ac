# -----------------------------------------------------------------------------
# parasitics.tcl: wire and via values fitted to sign-off extraction
# -----------------------------------------------------------------------------

# Sourced right after the kit's setRC.tcl, whose values it replaces. Units
# are the Liberty's: kohm and fF per um of wire, kohm per cut. The figures
# were fitted on the routed nets of runs 13 and 16 against sign-off's SS
# extraction (r14a_estimate.rst, r17b_estimate.rst).

# =============================================================================
# Routing layers (global-route estimate)
# =============================================================================

# Coupling makes up about two thirds of a long net's capacitance. Long M6
# runs across the data banks are packed side by side, so M6 reads 30% above
# the kit's figure, and M4 14%.
#
# M2 and M3 carry more resistance than extraction shows per um of wire. The
# estimate reads wire delay about 20% short on the worst paths and leaves out
# the via stacks to the pins, which sit on these layers. M4 and M5 sit 10%
# below run 14's values, towards the clock nets' own fit, because the clock
# trunks run on them and the tree otherwise reads late.
set_layer_rc -layer M2 -resistance 4.830E-02 -capacitance 1.845E-01
set_layer_rc -layer M3 -resistance 5.680E-02 -capacitance 1.663E-01
set_layer_rc -layer M4 -resistance 1.828E-02 -capacitance 2.190E-01
set_layer_rc -layer M5 -resistance 1.611E-02 -capacitance 1.819E-01
set_layer_rc -layer M6 -resistance 1.140E-02 -capacitance 2.400E-01
set_layer_rc -layer M7 -resistance 1.190E-02 -capacitance 1.617E-01

# =============================================================================
# Cuts
# =============================================================================

# Sign-off's resistance per cut, the kit's values as well
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# =============================================================================
# Placement estimate
# =============================================================================

# The clock value replaces M5's, which the flow used before. Clock nets end
# on M2 and M3 at their sinks, so they read 40% more resistance than M5.
set_wire_rc -signal -resistance 3.496E-02 -capacitance 2.235E-01
set_wire_rc -clock  -resistance 2.740E-02 -capacitance 1.905E-01
