#!/usr/bin/env bash
# usage: scripts/timing_report.sh REPORT [--db FILE] [--spef FILE | --spef-slow FILE --spef-fast FILE]
#          [--placement] [--ideal] [--sdc FILE] [--limit NAME=VALUE ...] [--out DIR]
# REPORT is rx_boundary, clock_latency or host_port_skew.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
report=${1:-}
case $report in
  rx_boundary | clock_latency | host_port_skew) shift ;;
  *) echo "usage: scripts/timing_report.sh rx_boundary|clock_latency|host_port_skew [options]" >&2; exit 2 ;;
esac

# paths on the command line are taken from the caller's folder
from_root() {
  realpath -m -s --relative-to="$root" "$1"
}

flow_build=${FLOW_BUILD:-build/flow}
database=$flow_build/results/final.odb
spef_slow=$flow_build/results/final_slow.spef
spef_fast=$flow_build/results/final_fast.spef
parasitics=spef
clocks=propagated
sdc=""
limits=""
out=build/$report
while (($#)); do
  case $1 in
    --db) database=$(from_root "$2"); shift ;;
    --spef) spef_slow=$(from_root "$2"); spef_fast=$spef_slow; shift ;;
    --spef-slow) spef_slow=$(from_root "$2"); shift ;;
    --spef-fast) spef_fast=$(from_root "$2"); shift ;;
    --placement) parasitics=placement ;;
    --ideal) clocks=ideal ;;
    --sdc) sdc=$(from_root "$2"); shift ;;
    --limit) limits+=" ${2%%=*} ${2#*=}"; shift ;;
    --out) out=$(from_root "$2"); shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done
cd "$root"

# settings come from config.mk, as for the flow stages
settings="PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE"
while IFS= read -r line; do
  export "${line%%: *}=${line#*: }"
done < <(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$root/$out/orfs" $(printf 'print-%s ' $settings))
if [[ -n $sdc ]]; then
  export SDC_FILE=$sdc
fi

mkdir -p "$out"
rm -f "$out"/*.rst "$out"/*.status "$out"/*.txt
export TIMING_DB=$database TIMING_CLOCKS=$clocks TIMING_OUT=$out TIMING_LIMITS=$limits
status=0
for corner in slow fast; do
  export TIMING_CORNER=$corner
  export TIMING_PARASITICS=placement
  if [[ $parasitics == spef ]]; then
    spef_variable=spef_$corner
    export TIMING_PARASITICS=${!spef_variable}
  fi
  openroad -exit -no_splash -threads 2 "scripts/$report.tcl" > "$out/$corner.log" 2>&1
  result=$?
  if [[ ! -f $out/$corner.status || ! -f $out/$corner.rst ]]; then
    echo "FAIL $corner: no result, see $out/$corner.log"
    tail -n 5 "$out/$corner.log"
    status=1
    continue
  fi
  cat "$out/$corner.status"
  if ((result)) || ! head -n 1 "$out/$corner.status" | grep -q '^PASS'; then
    status=1
  fi
done

cat "$out/head.rst" "$out/slow.rst" "$out/fast.rst" > "$out/$report.rst" 2>/dev/null
echo "report: $out/$report.rst"
if ((status)); then
  echo "$report: FAIL"
else
  echo "$report: PASS"
fi
exit $status
