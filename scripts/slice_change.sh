#!/bin/bash
# Builds the directed SLICE_ID bench (tests/cases/slice_change_tb.sv) on a copy of the RTL and runs it.
#   scripts/slice_change.sh RTL_DIR OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/.."
RTL_DIR=$1
OUT=$2
ICG=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $OUT
RTL=($RTL_DIR/mcf_pkg.sv $(ls $RTL_DIR/*.sv | grep -v "/mcf_pkg.sv$"))
verilator -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --binary --timing --assert -j 2 --top-module slice_change_tb \
  -Wno-fatal -Wno-lint -Wno-style --Mdir $OUT/obj "${RTL[@]}" model/macros/*.sv $ICG tests/cases/slice_change_tb.sv \
  > $OUT/build.log 2>&1 || { tail -30 $OUT/build.log; exit 2; }
$OUT/obj/Vslice_change_tb > $OUT/run.log 2>&1
status=$?
grep -E "held_across|split_across|sweep|SLICE CHANGE" $OUT/run.log
grep -q "^SLICE CHANGE PASS$" $OUT/run.log && [ $status -eq 0 ]
