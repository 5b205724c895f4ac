#!/bin/sh
# -----------------------------------------------------------------------------
# scan_shift_sim.sh: shift patterns through every chain of the netlist
# -----------------------------------------------------------------------------

# Usage: scan_shift_sim.sh NETLIST CHAIN_FILE OUT_DIR
# CHAIN_FILE has one line per chain: index, clock tree, flop count.
set -u
netlist=$1
chains=$2
out=$3
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
expected=$(sed -n 's/^set scan(chains) *//p' flow/settings.tcl)

fail() {
    echo "scan_shift_sim: FAIL: $*"
    exit 1
}

for input in "$netlist" "$chains" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    [ -f "$input" ] || fail "missing input $input"
done
[ -n "$expected" ] || fail "no scan(chains) in flow/settings.tcl"
mkdir -p "$out"

# =============================================================================
# Chains
# =============================================================================

# Every index from 0 to the chain count must appear exactly once.
lengths=""
index=0
while [ "$index" -lt "$expected" ]; do
    length=$(awk -v index_="$index" '$1 == index_ { print $3; found++ } END { if (found != 1) print "" }' "$chains")
    [ -n "$length" ] || fail "chain $index missing from $chains"
    lengths="$lengths $length"
    index=$((index + 1))
done
extra=$(grep -v '^#' "$chains" | awk -v count="$expected" '$1 >= count || $1 < 0' | wc -l)
[ "$extra" -eq 0 ] || fail "$chains lists chains beyond $expected"

# =============================================================================
# Models
# =============================================================================

# The flops' outputs get 20 ps, so that no flop sees its neighbour's new
# value through a zero-delay clock tree. LVT and SLVT cells share the RVT
# models.
sed -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.02 (QN, int_fwire_IQN);/' \
    -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.02 (Q, int_fwire_IQ);/' \
    "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_models.v"
grep -q 'buf #0.02 (QN, int_fwire_IQN)' "$out/seq_models.v" || fail "flop models changed form, no output delay set"
sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# =============================================================================
# Testbench
# =============================================================================

# All chains shift together for twice the longest chain. A chain of N flops
# returns each bit N cycles later, inverted N times by the QN outputs.
longest=0
for length in $lengths; do
    [ "$length" -gt "$longest" ] && longest=$length
done
cycles=$((2 * longest))

{
    echo '`timescale 1ns/1ps'
    echo 'module scan_shift_tb;'
    echo "  localparam CHAINS = $expected;"
    echo "  localparam CYCLES = $cycles;"
    echo '  integer length [0:CHAINS-1];'
    echo '  integer wrong [0:CHAINS-1];'
    echo '  reg scan_clk = 1'"'"'b0;'
    echo '  reg [CHAINS-1:0] scan_in = 0;'
    echo '  wire [CHAINS-1:0] scan_out;'
    echo '  reg stream [0:CHAINS-1][0:CYCLES-1];'
    echo '  integer chain, cycle, checked, errors, seed;'
    echo
    echo '  goldfinch_lba dut ('
    echo '    .clk_core   (1'"'"'b0),'
    echo '    .scan_clk   (scan_clk),'
    echo '    .rst_core_n (1'"'"'b1),'
    echo '    .rst_half_n (1'"'"'b1),'
    echo '    .rst_fab_n  (1'"'"'b1),'
    echo '    .test_mode  (1'"'"'b1),'
    echo '    .scan_en    (1'"'"'b1),'
    echo '    .scan_in    (scan_in),'
    echo '    .scan_out   (scan_out)'
    echo '  );'
    echo
    echo '  initial begin'
    index=0
    for length in $lengths; do
        echo "    length[$index] = $length;"
        index=$((index + 1))
    done
    cat <<'EOF'
    seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      wrong[chain] = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
        stream[chain][cycle] = $random(seed) & 1;
    errors = 0;
    checked = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream[chain][cycle];
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          checked = checked + 1;
          if (scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ (length[chain] % 2 == 1))) begin
            errors = errors + 1;
            wrong[chain] = wrong[chain] + 1;
            if (errors <= 20)
              $display("scan_shift_tb: chain %0d cycle %0d: out %b, expected %b", chain, cycle,
                       scan_out[chain], stream[chain][cycle - length[chain]] ^ (length[chain] % 2 == 1));
          end
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_shift_tb: chain %0d, %0d flops, %0d bits out, %0d wrong", chain, length[chain],
               CYCLES - length[chain], wrong[chain]);
    end
    if (errors == 0 && checked > 0)
      $display("scan_shift_tb: PASS, %0d bits checked", checked);
    else
      $display("scan_shift_tb: FAIL, %0d of %0d bits wrong", errors, checked);
    $finish;
  end
endmodule
EOF
} > "$out/scan_shift_tb.sv"

# =============================================================================
# Simulation
# =============================================================================

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    "$out/scan_shift_tb.sv" "$out/netlist.v" "$out/seq_models.v" \
    "$models/asap7sc7p5t_AO_RVT_TT_201020.v" "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$models/asap7sc7p5t_OA_RVT_TT_201020.v" "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    models/*.v > "$out/compile.log" 2>&1 || fail "netlist does not compile, see $out/compile.log"

timeout 3600 vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^scan_shift_tb:' "$out/sim.log" | tail -20
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $out/sim.log"
grep -q '^scan_shift_tb: PASS' "$out/sim.log" || fail "bits lost in the chains, see $out/sim.log"
echo "scan_shift_sim: PASS ($expected chains, longest $longest flops)"
