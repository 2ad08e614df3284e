#!/usr/bin/env bash
set -uo pipefail

if [[ $# -ne 5 ]]; then
  echo "usage: tests/cases/flat/run_bad_cases.sh WORK_DIR TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF" >&2
  exit 2
fi
work=$1
top_netlist=$2
part_netlist=$3
top_spef=$4
part_spef=$5
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/flat
sta=${STA:-sta}
mkdir -p "$work"
cd "$root"
[[ -n ${FLOW_HOME:-} ]] || { echo "bad cases: FLOW_HOME is not set" >&2; exit 2; }
for file in "$top_netlist" "$part_netlist" "$top_spef" "$part_spef"; do
  [[ -s $file ]] || { echo "bad cases: $file is missing or empty" >&2; exit 2; }
done

# Each case must end with the exit status given and print every line listed after it.
misses=0
expect() {
  local name=$1 wanted=$2 lines=$3
  shift 3
  env FLAT_CORNER=SS FLAT_MODE=func FLAT_SDC=constraints/prp_top.func.sdc FLAT_OUT="$work/$name" \
    FLAT_TOP_NETLIST="$top_netlist" FLAT_PART_NETLIST="$part_netlist" \
    FLAT_TOP_SPEF="$top_spef" FLAT_PART_SPEF="$part_spef" "$@" \
    "$sta" -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl > "$work/$name.log" 2>&1
  local status=$? missing=0 pattern
  while IFS= read -r pattern; do
    [[ -z $pattern ]] && continue
    grep -Eq "$pattern" "$work/$name.log" || { echo "bad case $name: no line matches '$pattern'"; missing=1; }
  done <<< "$lines"
  grep "^flat_timing: \(ERROR\|  \)" "$work/$name.log"
  if [[ $status -eq $wanted && $missing -eq 0 ]]; then
    echo "bad case $name: exit $status as expected"
  else
    echo "bad case $name: exit $status, expected $wanted (log $work/$name.log)"
    misses=$((misses + 1))
  fi
}

# CASES
# The partition netlist is replaced by a file without the module, so prp_part links as a black box.
echo "// prp_part left out" > "$work/no_partition.v"
expect partition_not_linked 2 "ERROR cells without a Liberty view or netlist: prp_part" \
  FLAT_PART_NETLIST="$work/no_partition.v"

# The top's SPEF read under each partition path leaves the partition nets unannotated.
expect part_spef_wrong_path 2 "ERROR [0-9]+ drivers lack parasitics" \
  FLAT_PART_SPEF="$top_spef"

# The kit's own sequential Liberty keeps the gate condition on the ICG arcs, so shift mode leaves
# every gated register without a clock.
mkdir -p "$work/seq_kept"
for vt in RVT LVT SLVT; do
  zcat -f "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib* \
    > "$work/seq_kept/asap7sc7p5t_SEQ_${vt}_SS.lib"
done
expect gate_condition_kept 1 "unclocked +[1-9][0-9.]* pins .*FAIL
^flat_timing: FAIL" \
  FLAT_MODE=shift FLAT_SDC=constraints/prp_top.shift.sdc FLAT_SEQ_LIBERTY="$work/seq_kept"

limits=$(grep -v '^#' "$cases/tight_limits.env")
expect tight_limits_and_uncertainty 1 "setup .* FAIL
hold .* FAIL
latency .* FAIL
skew .* FAIL
^flat_timing: FAIL" \
  FLAT_SDC="$cases/prp_top.func.tight.sdc" $limits

if [[ $misses -ne 0 ]]; then
  echo "bad cases: $misses did not fail as expected"
  exit 1
fi
echo "bad cases: all failed as expected"
