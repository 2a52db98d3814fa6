#!/bin/bash
# usage: scripts/bench_lanes.sh LANES BUILD_DIR [RTL_DIR]
# The testbench and the model take LANES from a define. The RTL is used as it
# stands, except for a copy of its top in BUILD_DIR with only the default of
# LANES changed.
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: $0 LANES BUILD_DIR [RTL_DIR]"
  exit 1
fi
lanes=$1
out=$2
rtl=${3:-rtl}

case $lanes in
  12)
    runs=(
      "+test=launch +seed=21"
      "+test=launch +seed=22 +warps=16 +rays=8 +latency=1:2:3:4"
      "+test=launch +seed=23 +warps=56 +latency=20:100"
      "+test=rate +seed=24 +latency=20 +leaf=50"
      "+test=rate +seed=25 +latency=1:60"
      "+test=lockstep +seed=26"
      "+test=starve +seed=27 +whole=2 +delay=5"
      "+test=flood +seed=30 +lanes_min=1 +lanes_max=4"
    )
    ;;
  *)
    echo "bench_lanes: no runs for LANES=$lanes"
    exit 1
    ;;
esac

for tool in verilator make g++ timeout; do
  command -v "$tool" >/dev/null 2>&1 || { echo "bench_lanes: missing tool: $tool"; exit 1; }
done
seq=${FLOW_HOME:-/missing}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -s "$seq" ]; then
  echo "bench_lanes: $seq is missing, FLOW_HOME must point at the OpenROAD flow scripts"
  exit 1
fi
if [ ! -s "$rtl/scampi_lsc.sv" ]; then
  echo "bench_lanes: no RTL in $rtl"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# the clock gates are kit cells, and the kit has Verilog for its RVT ones only
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$seq" > "$out/seq_lvt.v"

sed -E "s/^(\s*parameter\s+int\s+LANES\s*=\s*)16\b/\1$lanes/" "$rtl/scampi_lsc.sv" > "$out/scampi_lsc.sv"
if ! grep -Eq "^\s*parameter\s+int\s+LANES\s*=\s*$lanes\b" "$out/scampi_lsc.sv"; then
  echo "bench_lanes: the LANES default of $rtl/scampi_lsc.sv was not found"
  exit 1
fi
design=("$out/scampi_lsc.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = scampi_lsc.sv ] || design+=("$file")
done

# -O1 and four output groups keep the C++ build short
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
     -DSCAMPI_LSC_LANES="$lanes" --top-module scampi_lsc_tb --Mdir "$out/obj" -o bench \
     -j 4 --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     sim/*.sv "$out/seq_lvt.v" "${design[@]}" model/scampi_lsc_model.sv tb/scampi_lsc_tb.sv \
     > "$out/build.log" 2>&1 || [ ! -x "$out/obj/bench" ]; then
  grep -E '%Error' "$out/build.log" | head -20
  tail -5 "$out/build.log"
  echo "bench_lanes: the LANES=$lanes bench did not build"
  exit 1
fi
echo "bench_lanes: LANES=$lanes bench built in $(( $(date +%s) - start )) s"

failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $args +period_ns=0.8888 > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  # Verilator's own lines begin with a dash
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
  grep -E '^(test|wide warp|return latency) ' "$log"
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "FAIL  $name ($seconds s, exit $status): $last"
    failed=1
  else
    echo "PASS  $name ($seconds s)"
  fi
done

if [ $failed -ne 0 ]; then
  echo "bench_lanes: LANES=$lanes FAIL"
  exit 1
fi
echo "bench_lanes: LANES=$lanes PASS"
