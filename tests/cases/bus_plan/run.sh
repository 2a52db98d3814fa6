#!/bin/sh
# every case must stop the bus plan with its own message
set -u
build=$1
out=$build/cases
mkdir -p "$out"
plan="openroad -no_splash -exit scripts/bus_plan.tcl"
status=0

# NAME, the error expected (a grep pattern), settings for the run
expect_failure() {
  name=$1
  failure=$2
  shift 2
  if env BUILD_DIR="$out/$name" "$@" $plan > "$out/$name.log" 2>&1; then
    echo "$name: the bus plan passed"
    status=1
  elif grep -q "^error: $failure" "$out/$name.log"; then
    echo "$name: $(grep -m 1 "^error: $failure" "$out/$name.log")"
  else
    echo "$name: no error '$failure', see $out/$name.log"
    status=1
  fi
}

# the crossbar's output is found through the synthesis netlist of the build
export SYNTH_NETLIST="$build/1_synth.v"

# the bus names are checked before the routing, so the placed database will do
expect_failure missing_bus "bus missing source, segment .* no net matches" ROUTED_ODB="$build/3_place.odb" \
  EXTRA_BUSES=tests/cases/bus_plan/missing_bus.tcl
expect_failure unrouted "$build/3_place.odb has neither routed wires nor global-route guides" \
  ROUTED_ODB="$build/3_place.odb"
expect_failure no_database "cannot read" ROUTED_ODB="$out/no_such.odb"
expect_failure no_netlist "cannot read the synthesis netlist" ROUTED_ODB="$build/3_place.odb" \
  SYNTH_NETLIST="$out/no_such.v"

exit $status
