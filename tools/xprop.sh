#!/bin/bash
# Four-state start check of the top level
#
# Runs the testbench's xprop test in Poppy, which simulates in four states from an unknown start.
# The test fails when res_valid, res_pred, apb_pready or apb_pslverr is X or Z in any cycle after both
# resets have ended. Usage: tools/xprop.sh [SOURCE_ROOT], where SOURCE_ROOT holds rtl/, models/ and tb/
# (the repository by default).

set -u

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
repository=$(cd "$(dirname "$0")/.." && pwd)
work=${XPROP_WORK:-$repository/build/tb/xprop}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! command -v poppy > /dev/null; then
  echo "xprop: FAIL (poppy not found)"
  exit 1
fi
if [ ! -f "$cells" ]; then
  echo "xprop: FAIL (ASAP7 sequential cell models not found at $cells)"
  exit 1
fi
for file in rtl/salu_pkg.sv tb/salu_model.sv tb/salu_tb.sv; do
  if [ ! -f "$root/$file" ]; then
    echo "xprop: FAIL ($root/$file missing)"
    exit 1
  fi
done

mkdir -p "$work"
list=$work/files.f
log=$work/xprop.log

# list the sources, package first
{
  echo "$root/rtl/salu_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/salu_pkg\.sv$'
  ls "$root"/models/*.v
  echo "$cells"
  echo "$root/tb/salu_model.sv"
  echo "$root/tb/salu_tb.sv"
} > "$list"
echo "xprop: $(wc -l < "$list") source files from $root"

# take the core clock period from the design file
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$root/designs/salu.json") || { echo "xprop: no clock period in designs/salu.json"; echo "xprop: FAIL"; exit 1; }

# simulate in four states
echo "xprop: simulating +test=xprop, log in $log"
cd "$root"
poppy sim -f "$list" --top salu_tb --seed 1 +test=xprop +period_ns="$period" > "$log" 2>&1
status=$?
grep -E '^\[|FIGURE|BENCH' "$log" | tail -n 12

last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  echo "xprop: FAIL (exit status $status)"
  exit 1
fi
echo "xprop: PASS"
