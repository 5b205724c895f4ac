# -----------------------------------------------------------------------------
# data_pin_wrong_slice.tcl: host data bit 0 above the last data slice
# -----------------------------------------------------------------------------
# expect: FAIL data_slices

set die [$block getDieArea]
set x [expr {([$die xMax] - round(2.0 * $units)) / double($units)}]
set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
set y [expr {[$die yMax] / double($units) - 0.12}]
place_pin -pin_name {host_h2d_data_data[0]} -layer M5 -location [list $x $y] -pin_size {0.024 0.24}
