#!/bin/bash
# Reset-crossing check of the RTL: every multi-bit register whose data or enable input
# follows a reset_sync output must also be cleared by that reset. RTL_DIR points it at another
# copy of rtl/, and RESET_CROSSING_WORK at another work folder.
set -o pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${RTL_DIR:-rtl}
work=${RESET_CROSSING_WORK:-build/reset_crossing}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p $work || { echo "reset_crossing: FAIL, cannot make $work"; exit 1; }

for tool in yosys python3; do
  command -v $tool > /dev/null || { echo "reset_crossing: FAIL, $tool not found"; exit 1; }
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#^rtl/#$rtl_dir/#; s# rtl/# $rtl_dir/#g")
[ -n "$files" ] || { echo "reset_crossing: FAIL, no RTL files in design.json"; exit 1; }

# Macros and kit cells
models="tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v $kit/fakeram_256x128.v $kit/fakeram7_256x32.v"
for file in $files $models; do
  [ -f $file ] || { echo "reset_crossing: FAIL, $file not found"; exit 1; }
done

# The kit's cell models do not parse in Yosys or slang, so the three cells the wrappers name
# are declared here as black boxes. Any other kit cell stops the elaboration.
cat > $work/kit_cells.v <<'CELLS'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
module INVx1_ASAP7_75t_R (input A, output Y); endmodule
module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y); endmodule
CELLS

# reset_sync stays a black box, so that its output is where the trace starts.
black_boxes=""
for module in reset_sync fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46; do
  black_boxes="$black_boxes --blackboxed-module $module"
done

# Elaborate
yosys -q -l $work/yosys.log -p "
  read_verilog -lib $work/kit_cells.v
  read_slang --top loess_h2s $black_boxes $files $models
  hierarchy -check -top loess_h2s
  proc
  opt
  memory
  opt
  write_json $work/netlist.json
" > /dev/null 2>&1 || { echo "reset_crossing: FAIL, Yosys stopped, see $work/yosys.log"; grep -m 5 "rror" $work/yosys.log; exit 1; }

# Trace
python3 tests/reset_crossing/trace.py $work/netlist.json loess_h2s | tee $work/result.txt
