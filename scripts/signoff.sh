#!/usr/bin/env bash
# rebuild both levels to GDS, sign each off whole, then run the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
# further options of every sign-off run, such as --release or --record
flags=${SIGNOFF_FLAGS:-}
status=0

make gds-cpnc_bank views gds-cpnc || exit 1

for level in cpnc_bank cpnc; do
  signoff run signoff/$level.toml -j "$jobs" $flags --out build/signoff/$level
  code=$?
  if [ $code -ne 0 ]; then
    status=1
  fi
done

if ! make checks; then
  status=1
fi

# release 1.3.1: the metal-only ECO on the top just built, which stops unless that top is release 1.3's
if make eco-status; then
  signoff run signoff/cpnc_eco.toml -j "$jobs" $flags --out build/signoff/cpnc_eco || status=1
  make eco-checks || status=1
  make checks-eco || status=1
else
  status=1
fi

# release 1.3.2: the second metal-only ECO, which stops unless release 1.3.1's layout is the recorded one
make reset-word || status=1
make gate-release || status=1
if make eco-reset; then
  signoff run signoff/cpnc_eco2.toml -j "$jobs" $flags --out build/signoff/cpnc_eco2 || status=1
  make -k eco2-checks reset-word-eco2 reset-word-eco2-demo gate-release-eco2 gate-release-demo gate-release-demo-hold \
    gate-release-eco2-netlist reset-word-eco2-netlist || status=1
  make checks-eco2 || status=1
else
  status=1
fi

# release 1.3.3: the partition's metal-only ECO under release 1.3.2's top, which stops unless release
# 1.3's partition and release 1.3.2's top are the recorded ones
make bank-pulse || status=1
if make eco-bank-reset; then
  for level in cpnc_bank_eco3 cpnc_eco3; do
    signoff run signoff/$level.toml -j "$jobs" $flags --out build/signoff/$level || status=1
  done
  make -k eco3-checks bank-pulse-eco3-netlist || status=1
  make checks-eco3 || status=1
  make handoff-eco3 || status=1
else
  status=1
fi

exit $status
