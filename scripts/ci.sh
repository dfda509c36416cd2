#!/usr/bin/env bash
# the checks of every landing; each step's log is in build/ci, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $(( $(date +%s) - start )) s, last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/   /'
  fi
}

# a sign-off run passes on SIGNOFF PARTIAL or PASS only
signoff_partial() {
  signoff run "$@" && tail -1 "$out/$current.log" | grep -qE '^SIGNOFF (PARTIAL|PASS)'
}

current=model; step model python3 -m pytest -q tests
current=unit_mutants; step unit_mutants python3 tests/unit/mutants.py
current=unit_formal; step unit_formal python3 tests/formal/unit_formal.py
current=mutant_proofs; step mutant_proofs make mutant-proofs
current=reset_word; step reset_word make reset-word
current=reset_eco2; step reset_eco2 make -k reset-word-eco2 gate-release gate-release-eco2
current=bank_pulse; step bank_pulse make -k bank-pulse bank-pulse-eco3 bank-pulse-demo bank-pulse-delays bank-pulse-delays-demo
current=realign; step realign make -k realign realign-eco4 realign-demo
current=signoff_cpnc; step signoff_cpnc signoff_partial signoff/cpnc.toml --only lock,design,bench,mutants,coverage --out "$out/signoff_cpnc"
current=signoff_cpnc_bank; step signoff_cpnc_bank signoff_partial signoff/cpnc_bank.toml --only lock,design,bench,mutants,coverage --out "$out/signoff_cpnc_bank"
current=flow_cpnc_bank; step flow_cpnc_bank make flow-ci
current=equiv_cpnc_bank; step equiv_cpnc_bank make equiv-cpnc_bank
current=early_cpnc_bank; step early_cpnc_bank signoff_partial signoff/cpnc_bank.toml --early build/cpnc_bank/3_global_place.def --out "$out/early_cpnc_bank"
current=views_cpnc_bank; step views_cpnc_bank make views
current=synth_cpnc; step synth_cpnc make synth-cpnc
current=early_cpnc; step early_cpnc signoff_partial signoff/cpnc.toml --early build/cpnc/synth.v --out "$out/early_cpnc"
current=checks; step checks make check-ci

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
