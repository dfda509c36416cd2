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

# The defects of the frozen releases, each open through its row in signoff/pending: the reset word
# of releases 1.3 and 1.3.1, the root gate release of release 1.3.1, the bank reset pulse of
# releases 1.3 to 1.3.2, and the stale training flags of releases 1.3 to 1.3.3.
make reset-word || status=1
make gate-release || status=1
make bank-pulse || status=1
make realign || status=1

# Release 1.3.4: release 1.3.3's partition, the metal-only ECO on release 1.3's partition, which
# stops unless that partition is the recorded one, under the top laid out again from the patched
# RTL. The metal-only changes of the top in releases 1.3.1 to 1.3.3 (make eco-status, eco-reset and
# the top of eco-bank-reset) are not needed by this layout and are not run here.
if make eco-deskew; then
  for level in cpnc_bank_eco4 cpnc_eco4; do
    signoff run signoff/$level.toml -j "$jobs" $flags --out build/signoff/$level || status=1
  done
  make -k eco4-checks eco4-netlists || status=1
  make checks-eco4 || status=1
  make handoff-eco4 || status=1
else
  status=1
fi

exit $status
