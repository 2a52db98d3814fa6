#!/bin/sh
# every bad case must fail the metal gap measurement with its own message, and the clean one pass
set -u
out=$1
mkdir -p "$out"
status=0

if ! klayout -b -r tests/cases/metal_gaps/make_cases.py -rd out="$out" > "$out/make.log" 2>&1; then
  echo "metal gap cases could not be made, see $out/make.log"
  exit 1
fi

# NAME, the line expected (a grep pattern)
expect_failure() {
  if klayout -b -r scripts/metal_gaps.py -rd gds="$out/$1.gds" -rd report="$out/$1.txt" > "$out/$1.log" 2>&1; then
    echo "$1: the measurement passed"
    status=1
  elif grep -q "$2" "$out/$1.log"; then
    echo "$1: $(grep -m 1 "$2" "$out/$1.log")"
  else
    echo "$1: no line '$2', see $out/$1.log"
    status=1
  fi
}

expect_failure m1_short_edge "M1 15.0 nm at (0.215, 0.026) um"
expect_failure m3_long_edges "M3 16.0 nm at"
expect_failure m7_across "M7 28.0 nm at"
expect_failure no_signal_metal "no signal metal"

if klayout -b -r scripts/metal_gaps.py -rd gds="$out/clean.gds" -rd report="$out/clean.txt" > "$out/clean.log" 2>&1; then
  echo "clean: $(tail -n 1 "$out/clean.log")"
else
  echo "clean: the measurement failed, see $out/clean.log"
  status=1
fi
exit $status
