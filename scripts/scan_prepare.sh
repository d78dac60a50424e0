#!/bin/bash
# Writes the shift testbench and file list for the scan chains of a level's placed netlist.
#   scripts/scan_prepare.sh LEVEL OUTDIR [FAULT.sed]
# The top's chains run through its blocks, so the blocks' placed netlists come along.
# FAULT.sed edits a copy of the level's netlist, for the check's own fault case.
set -euo pipefail
cd "$(dirname "$0")/.."

LEVEL=$1
OUT=$2
FAULT=${3:-}
CELL_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
KIT_CELLS=($CELL_MODELS/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_*.v)

declare -A BLOCKS=([mcf_slice]="mcf_quadrant mcf_frontend" [mcf_quadrant]="" [mcf_frontend]="")
NETLISTS=(build/$LEVEL/place/place.v)
LOGS=(--log $LEVEL=build/$LEVEL/place/place.log)
ADDED=()

# An ECO's routed netlist takes the place of the level's own, with the stitching log of the layout
# it started from (SCAN_LAYOUT) and the patch summary that names the flops it added.
if [ -n "${ECO_NETLIST:-}" ]; then
  NETLISTS=($ECO_NETLIST)
  LOGS=(--log $LEVEL=build/$SCAN_LAYOUT/place/place.log)
  ADDED=(--added $ECO_SUMMARY)
fi
for block in ${BLOCKS[$LEVEL]}; do
  NETLISTS+=(build/$block/place/place.v)
  LOGS+=(--log $block=build/$block/place/place.log)
done
for file in "${NETLISTS[@]}" build/${SCAN_LAYOUT:-$LEVEL}/place/place.log ${ECO_SUMMARY:-} "${KIT_CELLS[@]}"; do
  [ -f "$file" ] || { echo "scan: $file is missing (make place)"; exit 1; }
done

rm -rf $OUT
mkdir -p $OUT

# FAULT CASE
if [ -n "$FAULT" ]; then
  sed -f "$FAULT" ${NETLISTS[0]} > $OUT/faulty.v
  if cmp -s $OUT/faulty.v ${NETLISTS[0]}; then
    echo "scan: $FAULT changed nothing in ${NETLISTS[0]}"
    exit 1
  fi
  NETLISTS[0]=$OUT/faulty.v
fi

# CHAINS, BENCH AND FILES
python3 scripts/scan_chains.py $LEVEL "${NETLISTS[@]}" "${LOGS[@]}" "${ADDED[@]}" --out $OUT --cells "${KIT_CELLS[@]}" \
  | tee $OUT/chains.log
printf '%s\n' $OUT/scan_shift_tb.sv "${NETLISTS[@]}" model/macros/*.sv $OUT/threshold_cells.v "${KIT_CELLS[@]}" \
  > $OUT/files.f
