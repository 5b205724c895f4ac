#!/bin/sh
# -----------------------------------------------------------------------------
# run_cases.sh: shows the stand-alone SDC check failing on bad inputs
# -----------------------------------------------------------------------------

# Usage: run_cases.sh STA_COMMAND SDC NETLIST OUT_DIR, with SDC the good
# func-mode view. Each case must make the check fail for its own reason.
sta=$1
sdc=$2
netlist=$3
out=$4
status=0
mkdir -p "$out"

expect_failure() {
    name=$1
    pattern=$2
    case_sdc=$3
    SDC_VIEW=$case_sdc SDC_NETLIST=$netlist $sta scripts/check_sdc_views.tcl > "$out/$name.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
        echo "case $name: fails as expected ($pattern)"
    else
        echo "case $name: exit $code without '$pattern' (see $out/$name.log)"
        status=1
    fi
}

if [ ! -f "$sdc" ]; then
    echo "cases: missing good view $sdc"
    exit 1
fi

# a budget on a port that the block does not have
cp "$sdc" "$out/unknown_port.sdc"
echo 'set_input_delay 100.0 -clock clk_core [get_ports host_h2d_req_spare]' >> "$out/unknown_port.sdc"
expect_failure unknown_port "warnings" "$out/unknown_port.sdc"

# a clock on a pin that the netlist lacks
sed 's/create_clock -name clk_core/create_clock -name clk_core [get_pins no_such_cell\/Y]; #/' "$sdc" > "$out/unknown_pin.sdc"
expect_failure unknown_pin "FAIL" "$out/unknown_pin.sdc"

expect_failure missing_sdc "missing input" "$out/missing.sdc"

exit $status
