#!/bin/bash
# a unit testbench in the simulator, from the repository's root
# usage: unit_bench.sh build DIR TOP FILE_LIST     Verilator mode, into DIR
#        unit_bench.sh run DIR TOP [PLUSARGS...]   the binary that build made
#        unit_bench.sh sim TOP FILE_LIST [PLUSARGS...]   four-state, compiled and run at once
# The clock gate wrapper needs the ASAP7 sequential cells, which come from the platform.
set -uo pipefail

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "unit_bench.sh: no cell model at $cells" >&2
  exit 2
fi
threads=${THREADS:-1}

mode=$1
shift
case $mode in
  build)
    dir=$1
    top=$2
    files=$3
    mkdir -p "$dir"
    poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      --top-module "$top" -Mdir "$dir" "$cells" -f "$files"
    ;;
  run)
    dir=$1
    top=$2
    shift 2
    # a Verilator binary stops at the first $error; the benches count their own errors and give a verdict
    "$dir/V$top" +verilator+error+limit+1000000 "$@"
    ;;
  sim)
    top=$1
    files=$2
    shift 2
    poppy sim -f "$files" "$cells" --top "$top" --seed 1 -nospecify --threads "$threads" "$@"
    ;;
  *)
    echo "unit_bench.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac
