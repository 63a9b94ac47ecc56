#!/bin/bash
# Pin monitor check of the top level

set -u

repository=$(cd "$(dirname "$0")/.." && pwd)
# MONITORS_ROOT names another tree of rtl/, models/ and tb/, such as a patched copy
root=${MONITORS_ROOT:-$repository}
work=${MONITORS_WORK:-$repository/build/tb/monitors}
threads=${MONITORS_THREADS:-3}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

runs=(
  "+test=hazards"
  "+test=control"
  "+test=configuration"
  "+test=resets"
  "+test=random +seed=1"
)

stop() {
  echo "monitors: $1"
  echo "MONITORS FAIL"
  exit 1
}

# check the tool and the sources
command -v poppy > /dev/null || stop "poppy not found"
[ -f "$cells" ] || stop "ASAP7 sequential cell models not found at $cells"
for file in rtl/salu_pkg.sv rtl/salu_regfile.sv rtl/salu_clock_gate.sv tb/salu_model.sv tb/salu_tb.sv \
    tb/salu_monitors.sv; do
  [ -f "$root/$file" ] || stop "$file missing"
done

# list the sources, package first and monitors last
mkdir -p "$work" || stop "cannot create $work"
list=$work/files.f
{
  echo "$root/rtl/salu_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/salu_pkg\.sv$'
  ls "$root"/models/*.v
  echo "$cells"
  echo "$root/tb/salu_model.sv"
  echo "$root/tb/salu_tb.sv"
  echo "$root/tb/salu_monitors.sv"
} > "$list"
echo "monitors: $(wc -l < "$list") source files, ${#runs[@]} runs on $threads threads, logs in $work"

cd "$repository"
started=$EPOCHREALTIME

# elaborate once, so a build error stops the check before the runs
if ! poppy sim -f "$list" --top salu_tb --lint-only > "$work/build.log" 2>&1; then
  grep -E 'rror' "$work/build.log" | head -n 8
  stop "build error, log in $work/build.log"
fi

# take the core clock period from the design file
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$root/designs/salu.json") || stop "no clock period in designs/salu.json"

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  run_start=$EPOCHREALTIME
  echo "monitors: $name running"
  poppy sim -f "$list" --top salu_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    $run +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$EPOCHREALTIME $run_start" | awk '{ printf "%.1f", $1 - $2 }')

  # judge the run
  banks=$(grep -E '^pin monitor on unit [0-9]+ bank [0-9]+$' "$log" | sort -u | wc -l)
  gates=$(grep -c '^pin monitor on the action-word clock gate$' "$log")
  summaries=$(grep -c '^pin monitor, ' "$log")
  read -r reads writes loads failures < <(awk '
    /^pin monitor, unit/ { reads += $7; writes += $10; failures += $13 }
    /^pin monitor, action-word/ { loads += $6; failures += $9 }
    END { print reads + 0, writes + 0, loads + 0, failures + 0 }' "$log")
  reason=""
  if [ "$status" -ne 0 ]; then
    reason="simulator exit status $status"
  elif ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    reason="no BENCH PASS"
  elif [ "$banks" -ne 16 ] || [ "$gates" -ne 1 ]; then
    reason="$banks of 16 register-array monitors and $gates of 1 clock gate monitor bound"
  elif [ "$summaries" -ne 17 ]; then
    reason="$summaries of 17 monitor summaries printed"
  elif grep -q 'PIN FAIL' "$log" || [ "$failures" -ne 0 ]; then
    reason="$failures pin failures"
  elif [ "$reads" -eq 0 ] || [ "$writes" -eq 0 ] || [ "$loads" -eq 0 ]; then
    reason="a rule was never exercised ($reads reads, $writes writes, $loads loads)"
  fi

  if [ -z "$reason" ]; then
    echo "monitors: $name PASS, $reads reads, $writes writes and $loads loads judged (${seconds} s)"
  else
    echo "monitors: $name FAIL, $reason (${seconds} s)"
    grep -E 'PIN FAIL|ERROR|BENCH FAIL|rror:' "$log" | head -n 8
    failed=$((failed + 1))
  fi
done

total=$(echo "$EPOCHREALTIME $started" | awk '{ printf "%.1f", $1 - $2 }')
echo "monitors: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed in $total s"
if [ "$failed" -ne 0 ]; then
  echo "MONITORS FAIL"
  exit 1
fi
echo "MONITORS PASS"
