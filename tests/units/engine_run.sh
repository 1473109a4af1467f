#!/bin/sh
# ----------------------------------------------------------------------------
# engine_run.sh: unit benches of the SISO engines
# ----------------------------------------------------------------------------

# Run from the top of the repository. OUT holds the builds and the traces.
set -e
OUT=${OUT:-build/units}
JOBS=${JOBS:-4}
mkdir -p "$OUT"
failures=0

build() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" \
    -CFLAGS -O1 --Mdir "$OUT/$name" --top-module "$name" -o bench "$@" \
    > "$OUT/$name.build.log" 2>&1
}

run() {
  name=$1
  shift
  if "$OUT/$name/bench" "$@" > "$OUT/$name.log" 2>&1 && grep -q PASSED "$OUT/$name.log"; then
    grep -h "PASSED" "$OUT/$name.log"
    grep -h "^ASSERTION" "$OUT/$name.log" || true
  else
    echo "$name FAILED, see $OUT/$name.log"
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# Benches against their own reference
# ----------------------------------------------------------------------------

build acs_tb -f tests/units/acs.f tests/units/acs_tb.sv
build inner_engine_tb -f tests/units/inner_engine.f tests/units/inner_engine_tb.sv
build outer_engine_tb -f tests/units/outer_engine.f tests/units/outer_engine_tb.sv
run acs_tb
run inner_engine_tb
run outer_engine_tb

# ----------------------------------------------------------------------------
# Model traces
# ----------------------------------------------------------------------------

# Each entry: case, burst, iteration, kind, window. A trace that directly
# follows the previous iteration of the same window is run chained.
TRACES="
basic 0 1 inner 0
basic 0 2 inner 0
basic 0 5 inner 1
basic 0 8 inner 3
phase 1 4 inner 2
config 2 3 inner 1
noisy 0 8 inner 0
basic 0 1 outer 0
basic 0 2 outer 0
basic 0 5 outer 1
basic 0 8 outer 3
basic 0 8 outer 0
saturated 0 3 outer 2
saturated 1 8 outer 1
config 4 6 outer 3
noisy 0 8 outer 3
"

echo "$TRACES" | while read -r case burst iteration kind window; do
  [ -n "$case" ] || continue
  python3 model/sccc_model.py trace "tests/cases/$case" --burst "$burst" \
    --iteration "$iteration" --kind "$kind" --window "$window" \
    --out "$OUT/trace" > /dev/null
done

build inner_trace_tb -f tests/units/inner_engine.f tests/units/inner_trace_tb.sv
build outer_trace_tb -f tests/units/outer_engine.f tests/units/outer_trace_tb.sv

for kind in inner outer; do
  arguments=""
  index=0
  previous=""
  for entry in $(echo "$TRACES" | awk -v kind="$kind" '$4 == kind { print $1 "," $2 "," $3 "," $5 }'); do
    case=${entry%%,*}
    rest=${entry#*,}
    burst=${rest%%,*}
    rest=${rest#*,}
    iteration=${rest%%,*}
    window=${rest#*,}
    arguments="$arguments +trace$index=$OUT/trace/${case}_b${burst}_i${iteration}_${kind}_w${window}"
    if [ "$previous" = "$case,$burst,$((iteration - 1)),$window" ]; then
      arguments="$arguments +chain$index"
    fi
    previous="$case,$burst,$iteration,$window"
    index=$((index + 1))
  done
  run "${kind}_trace_tb" $arguments
done

if [ "$failures" -ne 0 ]; then
  echo "$failures unit benches FAILED"
  exit 1
fi
echo "all unit benches PASSED"
