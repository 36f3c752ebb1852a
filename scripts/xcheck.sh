#!/bin/sh
# Four-state reset check with Icarus Verilog
#
# Usage: scripts/xcheck.sh [rtl|NETLIST.v] [extra iverilog options]
# With rtl, the design's RTL files from design.json are simulated; with a netlist, the
# kit's cell models are read beside it. The script exits non-zero unless the bench prints
# XCHECK PASS.
set -eu
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell"
OUT=build/xcheck
SOURCE="${1:-rtl}"
[ $# -gt 0 ] && shift
mkdir -p "$OUT"

# Collect the design files
if [ "$SOURCE" = rtl ]; then
  FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  CELL_FILES="$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v"
else
  FILES="$SOURCE"
  CELL_FILES=$(ls "$CELLS"/*.v)
fi

# Compile and run
echo "xcheck: compiling $SOURCE"
iverilog -g2012 -gno-assertions -o "$OUT/xcheck.vvp" -s ashlar_xcheck_tb "$@" \
  $FILES tests/models/fakeram_256x64.sv tests/models/fakeram7_2048x39.sv $CELL_FILES \
  tests/xcheck/ashlar_xcheck_tb.sv
echo "xcheck: running"
vvp -n "$OUT/xcheck.vvp" | tee "$OUT/xcheck.log"
grep -q "^XCHECK PASS" "$OUT/xcheck.log"
