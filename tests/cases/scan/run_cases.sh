#!/bin/sh
# -----------------------------------------------------------------------------
# run_cases.sh: shows the scan shift simulation failing on bad inputs
# -----------------------------------------------------------------------------

# Usage: run_cases.sh NETLIST CHAIN_FILE OUT_DIR, with the good inputs. Each
# case must make scan_shift_sim.sh fail for its own reason.
netlist=$1
chains=$2
out=$3
status=0
mkdir -p "$out"

expect_failure() {
    name=$1
    pattern=$2
    shift 2
    sh scripts/scan_shift_sim.sh "$@" > "$out/$name.log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
        echo "case $name: fails as expected ($pattern)"
    else
        echo "case $name: exit $code without '$pattern' (see $out/$name.log)"
        status=1
    fi
}

# Inputs missing
expect_failure missing_netlist "missing input" "$out/none.v" "$chains" "$out/missing_netlist"
grep -v '^9 ' "$chains" > "$out/no_chain_9.txt"
expect_failure missing_chain "chain 9 missing" "$netlist" "$out/no_chain_9.txt" "$out/missing_chain"

# Chain 3 cut at its scan output buffer, and chain 5 listed one flop long.
# Both must lose bits in one simulation while every other chain comes through.
sed '/ scan_out_buffer_3 (/,/;/ s/\.A([^)]*)/.A(1'"'"'b0)/' "$netlist" > "$out/cut_chain_3.v"
grep -q "\.A(1'b0)" "$out/cut_chain_3.v" || { echo "case bad_chains: chain 3 could not be cut"; exit 1; }
awk '$1 == 5 { $3 = $3 + 1 } { print }' "$chains" > "$out/long_chain_5.txt"
expect_failure bad_chains "bits lost in the chains" "$out/cut_chain_3.v" "$out/long_chain_5.txt" "$out/bad_chains"
for chain in 3 5; do
    if ! grep -q "chain $chain, .* [1-9][0-9]* wrong" "$out/bad_chains.log" "$out/bad_chains/sim.log"; then
        echo "case bad_chains: chain $chain lost no bit"
        status=1
    fi
done
if grep "wrong" "$out/bad_chains/sim.log" | grep -v "chain [35]," | grep -qv " 0 wrong"; then
    echo "case bad_chains: a good chain lost bits"
    status=1
fi

exit $status
