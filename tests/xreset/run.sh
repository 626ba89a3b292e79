#!/bin/bash
# Four-state reset run of the RTL in Icarus. RTL_DIR points it at another copy of rtl/, and
# XRESET_WORK at another work folder.
set -o pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${RTL_DIR:-rtl}
work=${XRESET_WORK:-build/xreset}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p $work

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "xreset: FAIL, $tool not found"; exit 1; }
done

# Icarus 12 and older leave the delayed signals of the kit models' timing checks undriven.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || { echo "xreset: FAIL, Icarus ${version:-?} found, 13 or later needed"; exit 1; }

# Icarus cannot parse the edge path in the fakeram specify blocks, so they are dropped.
for macro in fakeram_256x128 fakeram7_256x32; do
  [ -f $kit/$macro.v ] || { echo "xreset: FAIL, $kit/$macro.v not found"; exit 1; }
  sed '/^ *specify/,/^ *endspecify/d' $kit/$macro.v > $work/$macro.v
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl_dir/#g")
[ -n "$files" ] || { echo "xreset: FAIL, no RTL files in design.json"; exit 1; }
cells="$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# Compile
# The kit cell models trip Icarus warnings on edge-sensitive ifnone paths, and the framer
# on part-selects in always_comb. Both are harmless and filtered.
iverilog -g2012 -o $work/xreset.vvp -s xreset_tb tests/xreset/xreset_tb.sv $files \
  tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v $work/fakeram_256x128.v $work/fakeram7_256x32.v $cells \
  2> >(grep -v "sorry: ifnone\|sorry: constant selects" >&2) || { echo "xreset: FAIL, compile error"; exit 1; }

# Run
timeout 600 vvp -n $work/xreset.vvp | tee $work/xreset.log
status=$?
if [ $status -eq 124 ]; then
  echo "xreset: FAIL, simulation timed out after 600 s"
  exit 1
elif [ $status -ne 0 ]; then
  echo "xreset: FAIL, vvp exit status $status"
  exit 1
fi
grep -q "^xreset: PASS" $work/xreset.log || exit 1
