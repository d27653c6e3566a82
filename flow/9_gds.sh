#!/usr/bin/env bash
# usage: FLOW_BUILD=build/flow [FLOW_THREADS=N] [DENSITY=0] flow/9_gds.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export FLOW_BUILD=$(realpath -m "${FLOW_BUILD:-build/flow}")
threads=${FLOW_THREADS:-8}
results=$FLOW_BUILD/results
work=$FLOW_BUILD/gds
log=$FLOW_BUILD/logs/9_gds.log
report=$FLOW_BUILD/reports/9_gds.rpt
mkdir -p "$work" "$FLOW_BUILD/logs" "$FLOW_BUILD/reports"
rm -f "$results/final.gds" "$report"

# libraries, as the other stages see them
settings="PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_GDS GDS_ALLOW_EMPTY"
while IFS= read -r line; do
  export "${line%%: *}=${line#*: }"
done < <(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$FLOW_BUILD/orfs" $(printf 'print-%s ' $settings))
kit=$PDK_ROOT/ihp-sg13g2

# die
read -r units die_x0 die_y0 die_x1 die_y1 < <(awk '
  /^UNITS DISTANCE MICRONS/ { units = $4 }
  /^DIEAREA/ { print units, $3, $4, $7, $8; exit }' "$results/final.def")
if [[ $die_x0 != 0 || $die_y0 != 0 ]]; then
  echo "Error: die origin is not 0 0" | tee "$log"
  exit 1
fi
die_width=$(echo "scale=3; $die_x1 / $units" | bc)
die_height=$(echo "scale=3; $die_y1 / $units" | bc)

# seal ring
# The kit's script takes the width as the ring's height and the height as its
# width, so they are given swapped. stream_fill.py checks the result.
PDK=ihp-sg13g2 KLAYOUT_PATH=$kit/libs.tech/klayout klayout -n sg13g2 -zz \
  -r "$kit/libs.tech/klayout/tech/scripts/sealring.py" \
  -rd width="$die_height" -rd height="$die_width" -rd output="$work/sealring.gds" \
  > "$log" 2>&1

# stream, seal ring and fill
klayout -zz -r flow/stream_fill.py -rd def="$results/final.def" \
  -rd lefs="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS" \
  -rd gds="$kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $ADDITIONAL_GDS" \
  -rd allow_empty="$GDS_ALLOW_EMPTY" -rd seal="$work/sealring.gds" \
  -rd out="$results/final.gds" -rd report="$report" -rd threads="$threads" 2>&1 \
  | grep -v "^Warning: No mapping for" | tee -a "$log"

if [[ ${DENSITY:-1} == 0 ]]; then
  echo "density not checked" | tee -a "$report"
  exit 0
fi

# density
rm -rf "$work/density"
set +e
python3 "$kit/libs.tech/klayout/tech/drc/run_drc.py" --path="$results/final.gds" --topcell=fogbank \
  --density_only --density_thr="$threads" --run_dir="$work/density" >> "$log" 2>&1
status=$?
set -e
if ! grep -q "Density % =" "$log"; then
  echo "Error: the density check did not finish, see $log"
  exit 1
fi
{
  echo
  grep -h "for chip area" "$log" | sed 's/.*) : //'
  grep -h "Density % =" "$log" | sed 's/.*) : //; s/ Density % = / /'
  { grep -ho "<category>'[^<]*'</category>" "$work"/density/*.lyrdb || true; } | sort | uniq -c \
    | sed "s/<category>'\(.*\)'<\/category>/\1/; s/^ *\([0-9]*\) \(.*\)/violated \2, markers \1/"
} | tee -a "$report"
# The violations stay in the report, and sign-off's DRC judges them. Failing
# here would leave no GDS for the rest of sign-off to read.
if [[ $status != 0 ]]; then
  echo "Warning: density rules violated, see $report" | tee -a "$report"
fi
