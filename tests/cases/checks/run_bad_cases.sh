#!/usr/bin/env bash
set -uo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: tests/cases/checks/run_bad_cases.sh WORK_DIR" >&2
  exit 2
fi
work=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/checks
openroad=${OPENROAD:-openroad}
mkdir -p "$work"
cd "$root"

# Each case must end with the exit status given, 1 for FAIL and 2 for a check that cannot run.
misses=0
expect() {
  local name=$1 wanted=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  tail -n 1 "$work/$name.log"
  if [[ $status -eq $wanted ]]; then
    echo "bad case $name: exit $status as expected"
  else
    echo "bad case $name: exit $status, expected $wanted (log $work/$name.log)"
    misses=$((misses + 1))
  fi
}

build_db() {
  local netlist=$1 top=$2 database=$3
  shift 3
  env CASE_NETLIST="$cases/$netlist.v" CASE_TOP="$top" CASE_DB="$database" "$@" \
    "$openroad" -exit -no_init -no_splash "$cases/case_db.tcl" > "$database.log" 2>&1 \
    || { echo "bad case database $database did not build (log $database.log)"; exit 2; }
}

# DATABASES
build_db clock_gates_ungated cg_ungated "$work/clock_gates_ungated.odb"
build_db clock_gates_unknown_cell cg_unknown_cell "$work/clock_gates_unknown_cell.odb"
build_db clock_gates_block_ungated cg_block_ungated "$work/clock_gates_block_ungated.odb"
build_db vt_slvt_heavy vt_slvt_heavy "$work/vt_slvt_heavy.odb"
build_db utilization_sparse util_sparse "$work/utilization_sparse.odb" CASE_CORE_UM=20
build_db utilization_sparse util_sparse "$work/utilization_unplaced.odb" CASE_CORE_UM=20 CASE_UNPLACED=1

# CHECKS
run_tcl() {
  local script=$1 database=$2
  shift 2
  env CHECK_DB="$database" "$@" "$openroad" -exit -no_init -no_splash "$root/scripts/$script"
}
expect clock_gates_ungated 1 run_tcl check_clock_gates.tcl "$work/clock_gates_ungated.odb"
expect clock_gates_unknown_cell 2 run_tcl check_clock_gates.tcl "$work/clock_gates_unknown_cell.odb"
expect clock_gates_block_ungated 1 run_tcl check_clock_gates.tcl "$work/clock_gates_block_ungated.odb" \
  CHECK_GATED_BLOCKS=fakeram7_64x256
expect clock_gates_bad_counts 2 run_tcl check_clock_gates.tcl "$work/clock_gates_block_ungated.odb" \
  CHECK_BLOCK_COUNTS="$cases/clock_gates_counts_short.txt"
expect clock_gates_block_counts 1 run_tcl check_clock_gates.tcl "$work/clock_gates_block_ungated.odb" \
  CHECK_BLOCK_COUNTS="$cases/clock_gates_counts_ungated.txt"
expect vt_slvt_heavy 1 run_tcl check_vt_share.tcl "$work/vt_slvt_heavy.odb"
expect utilization_sparse 1 run_tcl check_utilization.tcl "$work/utilization_sparse.odb"
expect utilization_unplaced 2 run_tcl check_utilization.tcl "$work/utilization_unplaced.odb"

# The stand-in top replaces the real one, and the partition netlist is a placeholder.
mkdir -p "$work/reset_x"
echo "// no partition in this case" > "$work/reset_x/no_part.v"
expect reset_x_unreset 1 "$root/scripts/sim_reset_x.sh" "$cases/reset_x_unreset.v" \
  "$work/reset_x/no_part.v" "$work/reset_x"

# Power tables in which idle draws half of full load, and one with a table missing.
power=$cases/power_idle_high
power_args=()
for level in top part; do
  for load in full idle partial; do
    power_args+=("--$level-$load" "$power/${level}_$load")
  done
done
expect power_idle_high 1 python3 "$root/scripts/check_power_ratio.py" "${power_args[@]}"
expect power_missing 2 python3 "$root/scripts/check_power_ratio.py" "${power_args[@]/top_idle/missing}"

# Drops whose sum is over the budget at 1.25 times load, and a missing report.
expect ir_high 1 python3 "$root/scripts/check_ir_combined.py" --top "$cases/ir_high/top" \
  --part "$cases/ir_high/part"
expect ir_missing 2 python3 "$root/scripts/check_ir_combined.py" --top "$cases/ir_high/missing" \
  --part "$cases/ir_high/part"

if [[ $misses -ne 0 ]]; then
  echo "bad cases: $misses did not fail as expected"
  exit 1
fi
echo "bad cases: all failed as expected"
