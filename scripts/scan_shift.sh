#!/bin/bash
# Scan shift simulation
#
# Usage: scripts/scan_shift.sh port PORT_NETLIST PORT_STITCH_LOG
#        scripts/scan_shift.sh top TOP_NETLIST PORT_NETLIST TOP_STITCH_LOG PORT_STITCH_LOG
set -euo pipefail
cd "$(dirname "$0")/.."
export LC_ALL=C

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
LIBRARY="$FLOW_HOME/platforms/asap7/lib/NLDM"
THREADS="${THREADS:-2}"

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

need() {
  [ -n "$1" ] && [ -r "$1" ] || fail "no $2 ('$1')"
}

# Read the arguments
LEVEL="${1:-}"
case "$LEVEL" in
  port)
    [ $# -eq 3 ] || fail "usage: $0 port PORT_NETLIST PORT_STITCH_LOG"
    PORT_NETLIST="$2"
    PORT_LOG="$3"
    NETLISTS="$PORT_NETLIST"
    CHAINS=4
    ;;
  top)
    [ $# -eq 5 ] || fail "usage: $0 top TOP_NETLIST PORT_NETLIST TOP_STITCH_LOG PORT_STITCH_LOG"
    TOP_NETLIST="$2"
    PORT_NETLIST="$3"
    TOP_LOG="$4"
    PORT_LOG="$5"
    need "$TOP_NETLIST" "top netlist"
    need "$TOP_LOG" "top stitch log"
    NETLISTS="$PORT_NETLIST $TOP_NETLIST"
    CHAINS=40
    ;;
  *)
    fail "the first argument must be port or top, not '$LEVEL'"
    ;;
esac
need "$PORT_NETLIST" "partition netlist"
need "$PORT_LOG" "partition stitch log"
OUT="${SCAN_OUT:-build/scan_shift}/$LEVEL"
rm -rf "$OUT"
mkdir -p "$OUT"
echo "scan_shift: $LEVEL level, $CHAINS chains, work in $OUT"

# Take the stitched chain lengths from the placement logs
stitched() {
  sed -n 's/^scan: chain \([0-9]*\) has \([0-9]*\) flops.*/\1 \2/p' "$1"
}
stitched "$PORT_LOG" > "$OUT/port_stitched.txt"
[ "$(wc -l < "$OUT/port_stitched.txt")" -eq 4 ] || fail "$PORT_LOG does not report exactly 4 stitched chains"
if [ "$LEVEL" = top ]; then
  stitched "$TOP_LOG" > "$OUT/top_stitched.txt"
  [ "$(wc -l < "$OUT/top_stitched.txt")" -eq 8 ] || fail "$TOP_LOG does not report exactly 8 stitched chains"
  awk '{ print $1, $2 }' "$OUT/top_stitched.txt" > "$OUT/expected.txt"
  for port in 0 1 2 3 4 5 6 7; do
    awk -v port="$port" '{ print 8 + 4 * port + $1, $2 }' "$OUT/port_stitched.txt" >> "$OUT/expected.txt"
  done
else
  cp "$OUT/port_stitched.txt" "$OUT/expected.txt"
fi
LONGEST=$(awk 'BEGIN { longest = 0 } $2 > longest { longest = $2 } END { print 2 * longest + 64 }' "$OUT/expected.txt")

# Derive the cell models from the kit's typical Liberty
echo "scan_shift: deriving cell models from $LIBRARY"
READS=""
for vt in LVT RVT SLVT; do
  for family in AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib; do
    source_file="$LIBRARY/asap7sc7p5t_${family/\%/${vt}_TT_nldm}"
    need "$source_file" "kit Liberty"
    plain="$OUT/$(basename "${source_file%.gz}")"
    case "$source_file" in
      *.gz) gzip -dc "$source_file" > "$plain" ;;
      *) cp "$source_file" "$plain" ;;
    esac
    READS="$READS read_liberty -ignore_miss_func $plain;"
  done
done
yosys -q -p "$READS write_verilog -noattr $OUT/cells.v" > "$OUT/yosys.log" 2>&1 || { cat "$OUT/yosys.log"; fail "yosys could not read the Liberty"; }

# Model each clock gate by its state table, which the Liberty reader leaves out
for cell in $(awk '/^ *cell *\(/ { gsub(/[()]/, " "); name = $2 } /clock_gating_integrated_cell *: *latch_posedge_precontrol/ { print name }' "$OUT"/asap7sc7p5t_SEQ_*.lib); do
  echo "module $cell (input CLK, input ENA, input SE, output GCLK);"
  echo "  scan_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  echo "endmodule"
done >> "$OUT/cells.v"
rm -f "$OUT"/asap7sc7p5t_*.lib

# Give fill, decap and tap cells, which have no pins, empty models
grep -o '^module [A-Za-z0-9_]*' "$OUT/cells.v" | awk '{ print $2 }' | sort -u > "$OUT/modeled.txt"
awk '$NF == "();" { print $1 }' $NETLISTS | sort -u | comm -23 - "$OUT/modeled.txt" > "$OUT/physical.txt"
while read -r cell; do
  echo "module $cell (); endmodule"
done < "$OUT/physical.txt" >> "$OUT/cells.v"

# Check that every cell of the netlists has a model
grep -ho '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]* ' $NETLISTS | awk '{ print $1 }' | sort -u > "$OUT/used.txt"
grep -o '^module [A-Za-z0-9_]*' "$OUT/cells.v" | awk '{ print $2 }' | sort -u | comm -23 "$OUT/used.txt" - > "$OUT/missing.txt"
[ ! -s "$OUT/missing.txt" ] || fail "no model for $(tr '\n' ' ' < "$OUT/missing.txt")"
echo "scan_shift: $(wc -l < "$OUT/used.txt") cell types, $(wc -l < "$OUT/physical.txt") of them without pins"

# Build the simulation
# Verilate the partition once as a hierarchical block for its eight instances, and compile
# without optimization. Inlining all eight at the default optimization took 12 minutes to
# build, and this takes under 5.
SOURCES="$OUT/cells.v tests/scan/scan_clock_gate.v $PORT_NETLIST"
DEFINES="-DSCAN_LONGEST=$LONGEST"
HIERARCHY=""
if [ "$LEVEL" = top ]; then
  SOURCES="$SOURCES $TOP_NETLIST tests/models/fakeram_256x64.sv tests/models/fakeram7_2048x39.sv"
  DEFINES="$DEFINES -DSCAN_TOP"
  HIERARCHY="--hierarchical tests/scan/hierarchy.vlt"
fi
echo "scan_shift: verilating $NETLISTS"
STARTED=$(date +%s)
verilator --binary --timing -j "$THREADS" --threads 1 $HIERARCHY \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb $DEFINES -Mdir "$OUT/obj" -o scan_shift \
  $SOURCES tests/scan/scan_shift_tb.sv > "$OUT/verilator.log" 2>&1 || { tail -30 "$OUT/verilator.log"; fail "verilator failed"; }
echo "scan_shift: built in $(( $(date +%s) - STARTED )) s"

# Shift
"$OUT/obj/scan_shift" | tee "$OUT/simulation.log"

# Compare every chain with the stitcher
sed -n 's/^SCAN CHAIN \([0-9]*\) LENGTH \([0-9a-z]*\) *\([a-z]*\).*/\1 \2 \3/p' "$OUT/simulation.log" > "$OUT/simulated.txt"
[ "$(wc -l < "$OUT/simulated.txt")" -eq "$CHAINS" ] || fail "the simulation reports $(wc -l < "$OUT/simulated.txt") of $CHAINS chains"
join <(sort -k1,1 "$OUT/expected.txt") <(sort -k1,1 "$OUT/simulated.txt") | sort -n > "$OUT/compared.txt"
[ "$(wc -l < "$OUT/compared.txt")" -eq "$CHAINS" ] || fail "chains of the simulation and the stitch logs differ"
awk -v level="$LEVEL" '
  {
    chain = $1; stitched = $2; simulated = $3; polarity = $4
    # Every SDFH flop inverts and lockup latches do not, so an odd chain arrives inverted
    wanted = stitched % 2 ? "inverted" : "true"
    good = simulated == stitched && polarity == wanted
    if (!good) failed++
    if (simulated == "none") {
      printf "FAIL scan_shift.%s.chain%d never repeats its input, stitched %d flops\n", level, chain, stitched
    } else {
      printf "%s scan_shift.%s.chain%d shifts through %s flops, stitched %d, %s (expected %s)\n", \
        good ? "PASS" : "FAIL", level, chain, simulated, stitched, polarity, wanted
    }
    if (simulated != "none") {
      if (n == 0 || simulated > longest) longest = simulated
      if (n == 0 || simulated < shortest) shortest = simulated
      n++
    }
  }
  END {
    if (n) printf "INFO scan_shift.%s %d chains of %d to %d flops, spread %.1f%%\n", level, NR, shortest, longest, 100 * (longest - shortest) / longest
    printf "scan_shift: %d chains, %d failed\n", NR, failed
    exit (failed > 0 ? 1 : 0)
  }' "$OUT/compared.txt"
