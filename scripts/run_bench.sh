#!/bin/bash
# Builds the top-level testbench under the simulator and runs every test.
#   scripts/run_bench.sh              all runs
#   scripts/run_bench.sh hold_min     runs whose plusargs contain the word
#   RUN_SET=review scripts/run_bench.sh   the directed runs of the review cases
#   RTL_DIR=DIR BENCH_BUILD=DIR scripts/run_bench.sh   another copy of the RTL, built apart
#   TB_DIR=DIR MODEL_DIR=DIR          another copy of the testbench and the reference model
#   EXTRA_RUNS="+test=a;+test=b"      more runs after those of the set, separated by semicolons
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-build/tb}
THREADS=2
PERIOD_NS=1.205
ICG_MODEL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RUNS=(
  "+test=workload"
  "+test=wide_masks"
  "+test=hold_min"
  "+test=credit_drop"
  "+test=edge_masks"
  "+test=table_traffic"
  "+test=core_reset"
  "+test=csr_reset"
  "+test=entry_reuse"
  "+test=registers"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

# Directed runs of the review cases, kept apart from the sign-off bench's twelve runs
REVIEW_RUNS=(
  "+test=flow_order"
  "+test=credit_partial"
  "+test=window_full_rate"
  "+test=dispatch_order"
  "+test=flow_reuse"
  "+test=flow_wait"
  "+test=flow_out_of_range"
)
if [ "${RUN_SET:-bench}" = review ]; then
  RUNS=("${REVIEW_RUNS[@]}")
fi
if [ -n "${EXTRA_RUNS:-}" ]; then
  IFS=';' read -r -a EXTRA <<< "$EXTRA_RUNS"
  RUNS+=("${EXTRA[@]}")
fi

RTL_DIR=${RTL_DIR:-rtl}
TB_DIR=${TB_DIR:-tb}
MODEL_DIR=${MODEL_DIR:-model}
RTL=($RTL_DIR/mcf_pkg.sv $(ls $RTL_DIR/*.sv | grep -v "^$RTL_DIR/mcf_pkg.sv\$"))
FILES=("${RTL[@]}" $MODEL_DIR/macros/*.sv "$ICG_MODEL" $MODEL_DIR/mcf_ref_model.sv $TB_DIR/mcf_slice_tb.sv)

# BENCH_QUICK=1 builds without optimization, for editing the bench
MAKE_OPTIONS=()
if [ "${BENCH_QUICK:-0}" = 1 ]; then
  MAKE_OPTIONS=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
fi

mkdir -p $BUILD
verilator "${MAKE_OPTIONS[@]}" --binary --timing -j $THREADS --top-module mcf_slice_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $BUILD/obj "${FILES[@]}" > $BUILD/build.log 2>&1 || { tail -40 $BUILD/build.log; exit 1; }

failed=0
ran=0
start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  if [ $# -gt 0 ] && [[ "$run" != *"$1"* ]]; then
    continue
  fi
  ran=$((ran + 1))
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$BUILD/$name.log
  t0=$(date +%s.%N)
  $BUILD/obj/Vmcf_slice_tb $run +period_ns=$PERIOD_NS > "$log" 2>&1 || true
  t1=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -1 || true)
  [ -n "$verdict" ] || verdict="NO-VERDICT"
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
  printf '%-28s %-11s %6.2f s  %s\n' "$name" "$verdict" "$(echo "$t1 - $t0" | bc)" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
end=$(date +%s.%N)
printf 'all runs: %d in %.2f s, %d failed\n' $ran "$(echo "$end - $start" | bc)" $failed
[ $ran -gt 0 ] || { echo "no run matched"; exit 1; }
[ $failed -eq 0 ]
