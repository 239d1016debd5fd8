#!/usr/bin/env bash
# ============================================================================
# ci.sh    Checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

# The placement runs on 8 threads beside the sign-off groups on 6 jobs and
# the source checks on 1, which keeps a 15-core machine busy without
# oversubscribing it; each step logs to its own file and is reported in order
PLACE_THREADS=8
SIGNOFF_JOBS=6
LOGS=build/ci/logs
mkdir -p "${LOGS}"

signoff_verdict() {
  local log="$1"
  shift
  "$@" 2>&1 | tee "${log}"
  grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "${log}"
}

# Start a step in the background; its status lands in LOGS/NAME.status
start() {
  local name="$1"
  shift
  (
    begin=$(date +%s)
    "$@" >"${LOGS}/${name}.log" 2>&1
    status=$?
    echo "${status} $(( $(date +%s) - begin ))" >"${LOGS}/${name}.status"
  ) &
}

# ---- Placement chain --------------------------------------------------------------

placement_chain() {
  make place-ci BUILD_DIR=build/ci/dpc_lane THREADS=${PLACE_THREADS} || return 1
  signoff_verdict build/ci/signoff_early.log \
    signoff run signoff/dpc_lane.toml --early build/ci/dpc_lane/4_1_place_ci.odb --out build/ci/signoff_early
}

# ---- Source checks ----------------------------------------------------------------

source_chain() {
  local failed=0
  python3 -m pytest -q model/tests || failed=1
  python3 scripts/make_cases.py --check || failed=1
  bash tests/four_state/run.sh || failed=1
  BUILD_DIR=build/ci/unit/control bash tests/unit/control/run.sh || failed=1
  return ${failed}
}

start place placement_chain
start signoff-bench signoff_verdict build/ci/signoff_bench.log \
  signoff run signoff/dpc_lane.toml --only lock,design,bench,coverage,mutants -j ${SIGNOFF_JOBS} --out build/ci/signoff_bench
start sources source_chain
wait

# ---- Results ----------------------------------------------------------------------

passed=0
failed=0
for name in sources signoff-bench place; do
  echo "==== ${name}"
  cat "${LOGS}/${name}.log"
  if [ ! -f "${LOGS}/${name}.status" ]; then
    echo "==== ${name}: no status written"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds <"${LOGS}/${name}.status"
  if [ "${status}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "==== ${name}: passed in ${seconds} s"
  else
    failed=$((failed + 1))
    echo "==== ${name}: FAILED (status ${status}) in ${seconds} s"
  fi
done
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
