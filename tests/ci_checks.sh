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

# Function of the sources that the release delivers: rtl/, model/ and tb/
# as they stand, with the bench, coverage and mutant runs
step function signoff run signoff/maar_dc.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
  --out "$out/function"

# Flow at full size: both levels through detailed routing, ECO and GDS
step flow make all THREADS="$threads"

# Spare cells of both final layouts, and the check caught on a copy that
# lacks one group
step spare_check make spare_check PROBES="$out/probes"
step spare_check_bad make spare_check_bad PROBES="$out/probes"

# TopMetal2 space beside wide lines on both final layouts, and the check on
# drawn lines that break the rule
step wide_space make wide_space PROBES="$out/probes"
step wide_space_bad make wide_space_bad PROBES="$out/probes"

# Layout of each level against the open items: unconstrained endpoints,
# constraints that match nothing, illegal macros, unconnected supplies,
# unrouted nets, router violations and negative slack
layout_checks=placement,macros,grid,routing,antenna,slack,clocks,electrical,constrained,sdc,exceptions
step layout_dc_aperture signoff run signoff/dc_aperture.toml --only "$layout_checks" \
  --out "$out/layout_dc_aperture"
step layout_maar_dc signoff run signoff/maar_dc.toml --only "$layout_checks" \
  --out "$out/layout_maar_dc"

# Early sign-off of each level on its placed layout: constraints against
# the limits in every mode and corner, and the tap rule
step early_dc_aperture signoff run signoff/dc_aperture.toml --early build/dc_aperture/3_place.def \
  --out "$out/early_dc_aperture"
step early_maar_dc signoff run signoff/maar_dc.toml --early build/maar_dc/3_place.def \
  --out "$out/early_maar_dc"

# Last netlist of each level against the RTL
step equiv_dc_aperture make equiv-dc_aperture
step equiv_maar_dc make equiv-maar_dc

# Own checks on the RTL and on the final netlists
step latency make latency PROBES="$out/probes"
step reset_x make reset_x PROBES="$out/probes"
step slicer_slots make slicer_slots PROBES="$out/probes"
step scan_shift make scan_shift
step mbist_netlist make mbist_netlist
step reset_x_netlist make reset_x_netlist
step flat make flat THREADS="$threads"

# Status bits: the edge-by-edge probe and the forced third on-time lane
step status make status_runs PROBES="$out/probes"

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
