#!/usr/bin/env bash
# ============================================================================
# signoff.sh    Sign-off command and the project's own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

# The lane (release 1.4 was an ECO with its own configuration; it is rebuilt
# from its own commit, see the README)
name="${1:-dpc_lane}"
case "${name}" in
  dpc_lane)
    final=build/dpc_lane/final
    four_state=tests/four_state/run.sh ;;
  *)
    echo "signoff.sh: unknown design ${name} (dpc_lane)"
    exit 2 ;;
esac
out="${2:-build/signoff/${name}}"
checks="build/checks/${name}"
mkdir -p "${checks}"

passed=0
failed=0
failures=()

step() {
  local step_name="$1"
  shift
  echo "==== ${step_name}: $*"
  if "$@" 2>&1 | tee "${checks}/${step_name}.log"; then
    passed=$((passed + 1))
    echo "==== ${step_name}: passed"
  else
    failed=$((failed + 1))
    failures+=("${step_name}")
    echo "==== ${step_name}: FAILED"
  fi
}

# SIGNOFF OPEN passes here: every miss then stands in signoff/pending
signoff_verdict() {
  signoff run "signoff/${name}.toml" -j 8 --record --out "${out}" | tee "${checks}/signoff_run.log"
  grep -qE '^SIGNOFF (PASS|OPEN)' "${checks}/signoff_run.log"
}

# Feed points follow the routed grid
step sources python3 scripts/bump_sources.py --database "${final}/6_final.odb" \
  --output signoff/dpc_lane.sources.toml --check

# The sign-off command, recorded in runs/signoff.csv
step signoff signoff_verdict

# Own checks
step scan_shift python3 scripts/scan_shift.py --netlist "${final}/6_final.v" --build "build/scan_shift/${name}"
step four_state bash "${four_state}" --build "build/four_state/${name}"
step layout python3 scripts/check_layout.py --database "${final}/6_final.odb" \
  --spef "${final}/6_final.spef" --power "${out}/power/instances.tsv" --out "${checks}/check_layout"

for step_name in "${failures[@]}"; do
  echo "failed: ${step_name}"
done
echo "signoff ${name}: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
