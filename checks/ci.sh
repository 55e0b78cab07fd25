#!/usr/bin/env bash
# Runs every check that CI holds a landing to, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf '%-22s pass  %4d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-22s FAIL  %4d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# MODEL AND EXPECTED CASES
step model-tests python3 -m pytest model/test_model.py -q
step cases-current python3 model/gen_cases.py --check

# FUNCTION, both levels, with the mutants on every core of the machine. The
# design's bench is a patched copy of the locked one.
cores=$(nproc)
step bench-src make bench-src
step signoff-top-function signoff run signoff/irc_top.toml --only lock,design,bench,coverage,mutants -j "$cores" \
  --out "$out/top_function"
step signoff-part-function signoff run signoff/irc_part.toml --only lock,design,bench,coverage,mutants -j "$cores" \
  --out "$out/part_function"

# SURVIVING MUTANTS told apart by their own bench, and the bench of the
# accumulator, applier and register crossing defects
step survivors make survivors
step survivors-bad make survivors-bad
step defects make defects
step defects-bad make defects-bad
step endpoints-bad make endpoints-bad

# SRAM MODELS against the kit's, and the bench on the kit's cores
step sram-model make sram-model-check
step sram-model-bad make sram-model-check-bad
step bench-kit-cores make bench-kit

# CORE RESET AGAINST A WAITING ACCESS
step reset-handshake make reset-handshake
step reset-handshake-bad make reset-handshake-bad

# THE TOPMETAL2 SPACING CHECK on its bad input
step topmetal2-bad make topmetal2-bad

# FLOW THROUGH PLACEMENT OF THE PARTITION, and its equivalence with the RTL
step flow-part make THREADS=4 synth-part place-part equivalence-part
step synth-top make THREADS=4 synth-top

# EARLY SIGN-OFF AND FLOORPLAN TARGETS
step signoff-part-early signoff run signoff/irc_part.toml --early build/irc_part/placed.def --out "$out/part_early"
step signoff-top-early signoff run signoff/irc_top.toml --early build/irc_top/synth.v --out "$out/top_early"
step floorplan-part-plan python3 checks/floorplan.py part build/irc_part/floorplan/floorplan.def --stage floorplan
step floorplan-part-placed python3 checks/floorplan.py part build/irc_part/placed.def

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
