# -----------------------------------------------------------------------------
# host_pin_west.tcl: a host request pin moved to the west edge
# -----------------------------------------------------------------------------
# expect: FAIL pin_sides

place_pin -pin_name host_h2d_req_valid -layer M4 -location {0.12 40.044} -pin_size {0.24 0.024}
