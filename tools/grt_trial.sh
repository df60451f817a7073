#!/bin/bash
# tools/grt_trial.sh NAME [VARIABLE=VALUE ...]
# Reruns the top's global route stage from a routed build's 4_cts in build/trials/NAME.
# TRIAL_TCL names the pre-route hook (tools/grt_trial.tcl unless given).
set -e
name=$1
shift
project=$(cd "$(dirname "$0")/.." && pwd)
source_build=${SOURCE_BUILD:-$project/build/flow}
work=$project/build/trials/$name
results=$work/results/asap7/lfe_top/base
mkdir -p "$results"
cp "$source_build/lfe_top/results/asap7/lfe_top/base/4_cts.odb" "$source_build/lfe_top/results/asap7/lfe_top/base/4_cts.sdc" "$results/"
cd "$project"
env "$@" make --no-print-directory -f /opt/orfs/flow/Makefile \
  DESIGN_CONFIG="$project/flow/lfe_top/config.mk" WORK_HOME="$work" FLOW_VARIANT=base \
  FLOW_BUILD="$source_build" NUM_CORES=3 OPENROAD_EXE="$(command -v laypnr)" \
  PRE_GLOBAL_ROUTE_TCL="${TRIAL_TCL:-$project/tools/grt_trial.tcl}" \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*DC* *_SL' do-5_1_grt > "$work/make.log" 2>&1
