#!/bin/bash
# Commit sweep of the top level

set -u

repository=$(cd "$(dirname "$0")/.." && pwd)
work=${COMMIT_SWEEP_WORK:-$repository/build/tb/commit_sweep}
threads=${COMMIT_SWEEP_THREADS:-3}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the runs of the extra bench in signoff/salu.toml
runs=(
  "+phase_ps=100"
  "+phase_ps=50 +reset_cycles=15"
)

stop() {
  echo "commit sweep: $1"
  echo "COMMIT SWEEP FAIL"
  exit 1
}

# check the tool and the sources
command -v poppy > /dev/null || stop "poppy not found"
[ -f "$cells" ] || stop "ASAP7 sequential cell models not found at $cells"
for file in rtl/salu_pkg.sv tb/salu_commit_tb.sv designs/salu.json; do
  [ -f "$repository/$file" ] || stop "$file missing"
done

# take the core clock period from the design file
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$repository/designs/salu.json") || stop "no clock period in designs/salu.json"

# list the sources, package first
mkdir -p "$work" || stop "cannot create $work"
list=$work/files.f
{
  echo "$repository/rtl/salu_pkg.sv"
  ls "$repository"/rtl/*.sv | grep -v '/salu_pkg\.sv$'
  ls "$repository"/models/*.v
  echo "$cells"
  echo "$repository/tb/salu_commit_tb.sv"
} > "$list"
echo "commit sweep: $(wc -l < "$list") source files, ${#runs[@]} runs at $period ns on $threads threads, logs in $work"

cd "$repository"
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  echo "commit sweep: $name running"
  poppy sim -f "$list" --top salu_commit_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    $run +period_ns="$period" > "$log" 2>&1
  status=$?

  # judge the run
  grep -E '^commit sweep: [0-9]+ writes|^widest gap' "$log"
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "commit sweep: $name PASS"
  else
    echo "commit sweep: $name FAIL, exit status $status, log in $log"
    grep -E 'ERROR|rror:' "$log" | head -n 5
    failed=$((failed + 1))
  fi
done

echo "commit sweep: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
if [ "$failed" -ne 0 ]; then
  echo "COMMIT SWEEP FAIL"
  exit 1
fi
echo "COMMIT SWEEP PASS"
