#!/bin/bash
# ECO 2 compare change on a tree of its own

set -u

repository=$(cd "$(dirname "$0")/.." && pwd)
root=${COMPARE_ROOT:?COMPARE_ROOT names the patched tree}
work=${COMPARE_WORK:-$root/../runs}
threads=${COMPARE_THREADS:-2}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

runs=(
  "+test=compare_bounds"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=random +seed=4 +cycles=40000"
)

stop() {
  echo "eco2 compare: $1"
  echo "ECO2 COMPARE FAIL"
  exit 1
}

# check the tool and the sources
command -v poppy > /dev/null || stop "poppy not found"
[ -f "$cells" ] || stop "ASAP7 sequential cell models not found at $cells"
for file in rtl/salu_pkg.sv rtl/salu_unit_decode.sv rtl/salu_control.sv tb/salu_model.sv tb/salu_tb.sv; do
  [ -r "$root/$file" ] || stop "$root/$file missing"
done

# list the sources, package first
mkdir -p "$work" || stop "cannot create $work"
list=$work/files.f
{
  echo "$root/rtl/salu_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/salu_pkg\.sv$'
  ls "$root"/models/*.v
  echo "$cells"
  echo "$root/tb/salu_model.sv"
  echo "$root/tb/salu_tb.sv"
} > "$list"
echo "eco2 compare: $(wc -l < "$list") source files from $root, ${#runs[@]} runs, logs in $work"

# take the core clock period from the design file
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$repository/designs/salu_eco.json") || stop "no clock period in designs/salu_eco.json"

cd "$repository"
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  echo "eco2 compare: $name running"
  poppy sim -f "$list" --top salu_tb --seed 1 --threads "$threads" --build-threads 4 --cache "$work/cache" \
    $run +period_ns="$period" > "$log" 2>&1
  status=$?

  # judge the run: it must pass and must have run compares with operator 6 or 7
  summary=$(grep -E '^[a-z_]+: [0-9]+ cycles checked' "$log" | tail -n 1)
  greater=$(grep -E '[0-9]+ compares with operator 6 or 7, [0-9]+ of them held' "$log" | tail -n 1 \
    | sed -E 's/.*[^0-9]([0-9]+) compares with operator 6 or 7, ([0-9]+) of them held.*/\1 \2/')
  reason=""
  if [ "$status" -ne 0 ]; then
    reason="simulator exit status $status"
  elif ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    reason="no BENCH PASS"
  elif [ -z "$summary" ]; then
    reason="no summary line"
  elif [ -z "$greater" ] || [ "${greater%% *}" -eq 0 ] || [ "${greater##* }" -eq 0 ]; then
    reason="no compare with operator 6 or 7 held"
  fi

  if [ -z "$reason" ]; then
    echo "eco2 compare: $name PASS, ${greater%% *} compares with operator 6 or 7, ${greater##* } held"
  else
    echo "eco2 compare: $name FAIL, $reason"
    grep -E 'ERROR|BENCH FAIL|rror:' "$log" | head -n 4
    failed=$((failed + 1))
  fi
  [ -n "$summary" ] && echo "  $summary"
done

echo "eco2 compare: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
if [ "$failed" -ne 0 ]; then
  echo "ECO2 COMPARE FAIL"
  exit 1
fi
echo "ECO2 COMPARE PASS"
