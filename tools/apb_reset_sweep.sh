#!/bin/bash
# APB reset sweep of the top level

set -u

repository=$(cd "$(dirname "$0")/.." && pwd)
# APB_RESET_ROOT names another tree of rtl/, models/ and designs/, such as a release's sources
root=${APB_RESET_ROOT:-$repository}
work=${APB_RESET_WORK:-$repository/build/tb/apb_reset_sweep}
threads=${APB_RESET_THREADS:-4}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=$repository/tb/salu_apb_reset_tb.sv

# A run without +period_ns takes the core clock period of designs/salu.json.
runs=(
  "+seed=1 +phase_ps=100 +fall_first_ps=250"
  "+seed=2 +phase_ps=470 +fall_first_ps=500 +low_ps=23700 +recover_edges=1"
  "+seed=3 +period_ns=1.0 +phase_ps=290 +phase_step_ps=70 +fall_first_ps=130 +fall_step_ps=370"
)

stop() {
  echo "apb reset sweep: $1"
  echo "APB RESET SWEEP FAIL"
  exit 1
}

# check the tool and the sources
command -v poppy > /dev/null || stop "poppy not found"
[ -f "$cells" ] || stop "ASAP7 sequential cell models not found at $cells"
[ -f "$bench" ] || stop "tb/salu_apb_reset_tb.sv missing"
for file in rtl/salu_pkg.sv designs/salu.json; do
  [ -f "$root/$file" ] || stop "$file missing in $root"
done

# take the core clock period from the design file
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$root/designs/salu.json") || stop "no clock period in designs/salu.json"

# list the sources, package first
mkdir -p "$work" || stop "cannot create $work"
list=$work/files.f
{
  echo "$root/rtl/salu_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/salu_pkg\.sv$'
  ls "$root"/models/*.v
  echo "$cells"
  echo "$bench"
} > "$list"
echo "apb reset sweep: $(wc -l < "$list") source files from $root, ${#runs[@]} runs on $threads threads, clk $period ns unless a run sets it, logs in $work"

cd "$repository"
started=$EPOCHREALTIME
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  run_start=$EPOCHREALTIME
  echo "apb reset sweep: $name running"
  settings=$run
  case "$run" in
    *+period_ns=*) ;;
    *) settings="$run +period_ns=$period" ;;
  esac
  poppy sim -f "$list" --top salu_apb_reset_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    $settings > "$log" 2>&1
  status=$?
  seconds=$(echo "$EPOCHREALTIME $run_start" | awk '{ printf "%.1f", $1 - $2 }')

  # judge the run
  grep -E '^apb reset sweep: [0-9]+ tries(,| with) ' "$log"
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "apb reset sweep: $name PASS (${seconds} s)"
  else
    echo "apb reset sweep: $name FAIL, exit status $status, log in $log (${seconds} s)"
    grep -E 'ERROR|rror:' "$log" | head -n 5
    failed=$((failed + 1))
  fi
done

total=$(echo "$EPOCHREALTIME $started" | awk '{ printf "%.1f", $1 - $2 }')
echo "apb reset sweep: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed in $total s"
if [ "$failed" -ne 0 ]; then
  echo "APB RESET SWEEP FAIL"
  exit 1
fi
echo "APB RESET SWEEP PASS"
