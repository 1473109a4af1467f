#!/bin/sh
# ----------------------------------------------------------------------------
# ring_run.sh: build and run the ring unit benches
# ----------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="${RTL:-$root/rtl}"
work="${WORK:-$root/build/ring}"
seed="${SEED:-1}"
benches="${*:-ring_chain ring_handover ring_cells}"

# Each bench is built from its file list, with rtl/ taken from RTL when set.
# The list holds the design files, the bench is NAME_tb.sv beside it.
status=0
for bench in $benches; do
  mkdir -p "$work/$bench"
  sed -e "s|^rtl/|$rtl/|" "$root/tests/units/$bench.f" > "$work/$bench/files.f"
  verilator --binary --timing -j 4 --timescale 1ps/1ps \
    --x-assign unique --x-initial unique -Wno-fatal \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -I"$root/tests/units" --top-module "${bench}_tb" --Mdir "$work/$bench" -o "$bench" \
    -f "$work/$bench/files.f" "$root/tests/units/${bench}_tb.sv" > "$work/$bench/build.log" 2>&1 \
    || { cat "$work/$bench/build.log"; exit 1; }
  "$work/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$work/$bench/run.log" 2>&1 || status=1
  grep -E "^(PASS|FAIL)|ERROR" "$work/$bench/run.log" | head -20
done
exit $status
