#!/usr/bin/env bash
# The CI suite: function checks of both levels beside the lane's flow to global placement.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

THREADS=${THREADS:-8}
CHECK_JOBS=${CHECK_JOBS:-5}
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# run NAME COMMAND...: log to build/ci/NAME.log, status to build/ci/NAME.status
run() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "build/ci/$name.status"
}

# FUNCTION CHECKS
# Bench, coverage, mutants and the top's faults need only the sources, so
# they run beside the flow.
run lane_function signoff run signoff/fdt_lane.toml --only "$FUNCTION_CHECKS" \
  --out build/ci/signoff_lane_function -j "$CHECK_JOBS" &
lane_function=$!
run top_function signoff run signoff/fdt_top.toml --only "$FUNCTION_CHECKS,faults" \
  --out build/ci/signoff_top_function -j "$CHECK_JOBS" &
top_function=$!

# MODEL AND CASES
run model_self_check python3 model/self_check.py
run cases_reproduced sh -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases > build/ci/cases_gen.log 2>&1 \
  && python3 model/gen_lane_cases.py --out build/ci/cases >> build/ci/cases_gen.log 2>&1 && diff -r tests/cases build/ci/cases'
run power_up_xcheck make sim-xcheck THREADS=2
run enable_duty make check-duty THREADS=2
run reset_edges make check-reset-edges THREADS=2
run enable_duty_mutants make check-duty-mutants THREADS=2
run lane_bench_four_state make sim-lane THREADS=2

# LANE FLOW TO GLOBAL PLACEMENT
run lane_ci_place make BLOCK=fdt_lane ci-place THREADS="$THREADS"
run lane_early make BLOCK=fdt_lane early EARLY_INPUT=build/fdt_lane/ci_place/ci_place.def \
  EARLY_OUT=build/ci/signoff_lane_early
run lane_equiv_placed make BLOCK=fdt_lane equiv-layout EQUIV_STAGE=ci_place THREADS="$THREADS"

# TOP SYNTHESIS
run top_synth make BLOCK=fdt_top synth-fdt_top THREADS="$THREADS"
run top_early make BLOCK=fdt_top early EARLY_OUT=build/ci/signoff_top_early
run top_equiv make BLOCK=fdt_top equiv THREADS="$THREADS"

wait "$lane_function" "$top_function"

# SUMMARY
passed=0
failed=0
for file in build/ci/*.status; do
  name=$(basename "$file" .status)
  read -r status seconds < "$file"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    printf '%-20s pass  %5d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-20s FAIL  %5d s  (build/ci/%s.log)\n' "$name" "$seconds" "$name"
    tail -15 "build/ci/$name.log" | sed 's/^/    /'
  fi
done
for name in lane_function top_function lane_early top_early; do
  grep -h "^SIGNOFF" "build/ci/$name.log" 2>/dev/null | sed "s/^/$name: /"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
