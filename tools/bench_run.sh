#!/bin/bash
# one run of the top testbench in the simulator, on one thread, from the folder that holds tests/cases
# usage: bench_run.sh LOG FILE_LIST PLUSARGS...
# The exit status is the simulator's; the bench's verdict is the log's last line.
set -uo pipefail

log=$1
files=$2
shift 2

${SIMULATOR:-poppy} sim -f "$files" --top cpnc_tb --seed 1 -nospecify --threads 1 "$@" > "$log" 2>&1
