# -----------------------------------------------------------------------------
# strap_on_m8.tcl: a supply strap above the top routing layer
# -----------------------------------------------------------------------------
# expect: FAIL routing_layers

set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
set layer [[[ord::get_db] getTech] findLayer M8]
odb::dbSBox_create $swire $layer [expr {10 * $units}] [expr {10 * $units}] [expr {60 * $units}] [expr {11 * $units}] STRIPE
