# -----------------------------------------------------------------------------
# tile_pin_m4.tcl: a south-edge tile pin on a horizontal layer
# -----------------------------------------------------------------------------
# expect: FAIL pin_layers

place_pin -pin_name tile_req_valid -layer M4 -location {40.0 0.036} -pin_size {0.24 0.072}
