#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($log_dir/$name.log)"
    tail -25 "$log_dir/$name.log"
  fi
}

step() {
  local name=$1
  shift
  "$@" > "$log_dir/$name.log" 2>&1
  record "$name" $?
}

# function checks of every level, beside the placement of the slice
function_checks="lock,design,bench,mutants,coverage"
declare -A pids
for level in lfe_top lfe_slice lfe_route_map; do
  signoff run "signoff/$level.toml" -j 3 --only "$function_checks" --out "build/signoff_${level}_ci" \
    > "$log_dir/function_$level.log" 2>&1 &
  pids[$level]=$!
done

step lint make lint
step link_state make link-state
step link_state_bad_case make link-state-bad
step gpl_slice make gpl-slice
step floorplan_slice make check-floorplan-gpl
step floorplan_bad_case make check-floorplan-bad
step eco_nets_bad_case make check-eco-nets-bad
gpl_netlist=build/flow/lfe_slice/results/asap7/lfe_slice/base/3_3_place_gp.v
step equivalence_slice make "$gpl_netlist" eq-slice NETLIST="$gpl_netlist"
step early_slice make early-def-lfe_slice
step synth_route_map make synth-route-map
step synth_top make synth-top
step early_route_map make early-lfe_route_map
step early_top make early-lfe_top

# the ECO revision's sources, patched into a copy, and its function checks
step eco_sources make eco eco-lint
for level in lfe_slice_eco lfe_top_eco; do
  step "function_$level" signoff run "signoff/$level.toml" -j 3 --only lock,design,bench --out "build/signoff_${level}_ci"
done

for level in lfe_top lfe_slice lfe_route_map; do
  wait "${pids[$level]}"
  record "function_$level" $?
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
