#!/usr/bin/env bash
# Landing checks: bench, coverage and mutants at every level, and the partitions through placement.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads="${CI_THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# TOOLS
need_tools() {
  local missing=0
  for tool in signoff yosys openroad verilator iverilog vvp python3 make; do
    if ! command -v "$tool" >/dev/null; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  [ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "missing platform: FLOW_HOME/platforms/asap7"; missing=1; }
  return $missing
}
step tools need_tools

mkdir -p build

# MODEL AND FOUR-STATE RUN
step model python3 -m unittest discover -s tests -p 'test_*.py'
step xcheck bash scripts/xcheck.sh
# A wrong ID value in the package must show at the ports (tests/cases/mutants/pkg_id.patch).
step xcheck-pkg-id bash scripts/xcheck_mutant.sh tests/cases/mutants/pkg_id.patch "register read gave rvalid 1 rdata 50534500"

# BENCH, COVERAGE AND MUTANTS
for level in pse_tile pse_engine pse_table; do
  step "signoff-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants
done

# FLOW THROUGH PLACEMENT
step synth make synth-all
step gate-engine make gate-engine THREADS="$threads"
step place-partitions make views-engine views-table THREADS="$threads"
step scan-engine make scan-engine
step floorplan-check openroad -python scripts/check_floorplan.py pse_engine --odb build/pse_engine/3_scan.odb

# CONSTRAINTS BEFORE ROUTING
step early-pse_engine signoff run signoff/pse_engine.toml --early build/pse_engine/3_scan.odb
step early-pse_table signoff run signoff/pse_table.toml --early build/pse_table/3_place.odb
step early-pse_tile signoff run signoff/pse_tile.toml --early build/pse_tile/1_synth.v

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
