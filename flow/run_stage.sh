#!/usr/bin/env bash
# usage: flow/run_stage.sh STAGE [VARIABLE=value ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
stage=$1
shift
script=flow/$stage.tcl
if [[ $stage == *.tcl ]]; then
  script=$stage
  stage=$(basename "$stage" .tcl)
fi
export FLOW_BUILD=$(realpath -m "${FLOW_BUILD:-$root/build/flow}")
threads=${FLOW_THREADS:-8}

# settings come from config.mk, so that synthesis and the later stages agree
settings="PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE
  DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION_TARGET CORE_MARGIN RX_LEF NUM_HYP"
while IFS= read -r line; do
  export "${line%%: *}=${line#*: }"
done < <(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$FLOW_BUILD/orfs" $(printf 'print-%s ' $settings) "$@")

mkdir -p "$FLOW_BUILD/logs" "$FLOW_BUILD/reports" "$FLOW_BUILD/results"
cd "$root"

# OpenROAD reads its script as it runs, so it runs a copy that later edits
# of the checkout cannot change.
copy="$FLOW_BUILD/logs/$stage.tcl"
cp "$script" "$copy"
set +e
openroad -threads "$threads" -exit -no_init -no_splash "$copy" 2>&1 | tee "$FLOW_BUILD/logs/$stage.log"
status=${PIPESTATUS[0]}
exit "$status"
