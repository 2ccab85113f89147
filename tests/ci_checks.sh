#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : continuous-integration steps and their tally
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Function on the RTL
step function signoff run signoff/maar_dc.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}" \
  --out "$out/function"

# Flow at full size
step flow make all THREADS="$threads"

# Partition layout as far as it goes, against the open items
step views make views-dc_aperture THREADS="$threads"
step layout_dc_aperture signoff run signoff/dc_aperture.toml \
  --only placement,macros,grid,routing,antenna,slack,clocks,electrical --out "$out/layout_dc_aperture"

# Own checks
step latency make latency PROBES="$out/probes"
step reset_x make reset_x PROBES="$out/probes"

# Early sign-off on each placed level
step early_dc_aperture signoff run signoff/dc_aperture.toml --early build/dc_aperture/3_place.def \
  --out "$out/early_dc_aperture"
step early_maar_dc signoff run signoff/maar_dc.toml --early build/maar_dc/3_place.def \
  --out "$out/early_maar_dc"

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
