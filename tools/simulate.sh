#!/bin/bash
# one run of a check's bench in the simulator, for mk/checks.mk
# usage: simulate.sh WORK_DIR TOP FILE_LIST [PLUSARGS...]
# The log goes to WORK_DIR/sim.log; the exit status is the simulator's.
set -uo pipefail

work=$1
top=$2
files=$3
shift 3

mkdir -p "$work"
# cell models carry specify blocks, so they run with zero delay
poppy sim -f "$files" --top "$top" --seed 1 -nospecify --threads 4 "$@" > "$work/sim.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$work/sim.log"
fi
exit $status
