#!/bin/sh
# Prove the crossbar and the skid queue cycle-equivalent to an earlier commit's RTL
#
# usage: scripts/rtl_equiv.sh COMMIT [OUT]
#
# The crossbar's start arbiter chose among requests already cut by the hop requests of the
# same destination. It now chooses among the starts alone, and the hops withhold its grant and
# its turn at the last gate. The skid queue gained a registered valid flag, equal to count != 0.
# Both are meant to change no output in any cycle. Yosys proves that here: equiv_make pairs
# the two versions' ports and registers by name (the round-robin masks among them), and
# equiv_simple and equiv_induct prove every pair. The start arbiter's request wires and the
# new hop flag are left unpaired, since they differ by design. The skid queue's older version
# has no valid port, so a wrapper gives it count != 0.
#
# The script fails on any unproven pair, and on a crossbar whose start arbiter keeps its turn
# while a hop withholds its grant (the expected failure, checked first).
set -e
commit=${1:?usage: scripts/rtl_equiv.sh COMMIT [OUT]}
out=${2:-build/rtl_equiv}
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out"
mkdir -p "$out/old" "$out/bad"
out=$(cd "$out" && pwd)
for file in ashlar_core_pkg ashlar_crossbar ashlar_round_robin ashlar_skid_queue; do
  git -C "$root" show "$commit:rtl/core/$file.sv" > "$out/old/$file.sv"
done
new="$root/rtl/core"

# A round-robin arbiter that moves its mask on a withheld grant, for the expected failure
sed 's/end else if (enable && (request != .0)) begin/end else if (request != '"'"'0) begin/' \
  "$new/ashlar_round_robin.sv" > "$out/bad/ashlar_round_robin.sv"
if cmp -s "$new/ashlar_round_robin.sv" "$out/bad/ashlar_round_robin.sv"; then
  echo "rtl_equiv: the mask update to break was not found" >&2
  exit 1
fi

# Write the proof of one module between two versions
# $1 script, $2 top, $3 gold files, $4 gate files, $5 wires hidden in gold, $6 in gate
write_proof() {
  cat > "$1" <<EOF
read_slang -D SYNTHESIS $3 --top $2
proc; flatten; opt_clean
$5
rename $2 gold
design -stash gold
read_slang -D SYNTHESIS $4 --top $2
proc; flatten; opt_clean
$6
rename $2 gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct
equiv_status -assert
EOF
}

hide_gold='rename -hide w:*u_start_arbiter.* w:*u_start_arbiter.mask %d
rename -hide w:start_request'
hide_gate='rename -hide w:*u_start_arbiter.* w:*u_start_arbiter.mask %d
rename -hide w:start_request w:no_hop'
write_proof "$out/crossbar.ys" ashlar_crossbar \
  "$out/old/ashlar_core_pkg.sv $out/old/ashlar_crossbar.sv $out/old/ashlar_round_robin.sv" \
  "$new/ashlar_core_pkg.sv $new/ashlar_crossbar.sv $new/ashlar_round_robin.sv" "$hide_gold" "$hide_gate"
write_proof "$out/crossbar_bad.ys" ashlar_crossbar \
  "$out/old/ashlar_core_pkg.sv $out/old/ashlar_crossbar.sv $out/old/ashlar_round_robin.sv" \
  "$new/ashlar_core_pkg.sv $new/ashlar_crossbar.sv $out/bad/ashlar_round_robin.sv" "$hide_gold" "$hide_gate"

cat > "$out/skid_old.sv" <<'EOF'
module skid_wrap #(parameter int WIDTH = 8) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,
  output logic [1:0]       count
);
  ashlar_skid_queue #(.WIDTH(WIDTH)) u_queue (.clk, .rst_n, .push, .push_data, .pop, .head, .count);
  assign valid = (count != 2'd0);
endmodule
EOF
cat > "$out/skid_new.sv" <<'EOF'
module skid_wrap #(parameter int WIDTH = 8) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,
  output logic [1:0]       count
);
  ashlar_skid_queue #(.WIDTH(WIDTH)) u_queue (.clk, .rst_n, .push, .push_data, .pop, .head, .valid, .count);
endmodule
EOF
write_proof "$out/skid.ys" skid_wrap "$out/old/ashlar_skid_queue.sv $out/skid_old.sv" \
  "$new/ashlar_skid_queue.sv $out/skid_new.sv" "" ""

# The expected failure first, then the two proofs
if yosys -q -l "$out/crossbar_bad.log" "$out/crossbar_bad.ys" > /dev/null 2>&1; then
  echo "rtl_equiv: FAIL, a crossbar that keeps the start arbiter's turn on a withheld grant was proven equivalent" >&2
  exit 1
fi
if ! grep -q "ERROR: Found [0-9]* unproven" "$out/crossbar_bad.log"; then
  echo "rtl_equiv: FAIL, the expected failure stopped for another reason, see $out/crossbar_bad.log" >&2
  exit 1
fi
echo "rtl_equiv: expected failure seen: $(grep -o 'ERROR: Found [0-9]* unproven' "$out/crossbar_bad.log" | sed 's/ERROR: //')"
status=0
for proof in crossbar skid; do
  if yosys -q -l "$out/$proof.log" "$out/$proof.ys" > /dev/null 2>&1; then
    echo "rtl_equiv: $proof: $(grep -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' "$out/$proof.log")"
  else
    echo "rtl_equiv: FAIL $proof, see $out/$proof.log" >&2
    status=1
  fi
done
exit $status
