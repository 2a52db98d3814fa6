#!/bin/bash
# with --broken one chain is crossed by tests/cases/scan_shift/cross_chain.tcl and the check must fail on it
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: scripts/scan_shift.sh DB_OR_NETLIST [--broken]"
  exit 1
fi
if [ ! -f "$1" ]; then
  echo "scan_shift: $1 not found"
  exit 1
fi
design=$(realpath "$1")
mode=design
case_script=""
if [ "${2:-}" = "--broken" ]; then
  mode=broken
  case_script=tests/cases/scan_shift/cross_chain.tcl
fi
threads=${THREADS:-4}
out=${SCAN_OUT:-build/scan_shift}
work=$out/$mode
mkdir -p "$work"

fail() {
  echo "scan_shift: $mode $1"
  exit 1
}

# chains traced from the design, then the netlist without physical-only cells
cat > "$work/chains.tcl" <<'EOF'
source flow/settings.tcl
set source $::env(SCAN_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  source flow/setup.tcl
  read_physical_views
  read_verilog $source
  link_design $design_name
}
set block [ord::get_db_block]

proc scan_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

set lengths [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set last "scan_in\[$chain\]"
  set flops {}
  set visited [dict create]
  set inversions 0
  set problem ""
  while {$problem eq ""} {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net 0]}]
    if {[llength $loads] != 1} {
      set problem "forks or stops after $last ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind load through
    incr inversions $through
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [$load getName]"
      }
      break
    }
    set last [$load getName]
    if {[dict exists $visited $last]} {
      set problem "loops back to $last"
      break
    }
    dict set visited $last 1
    lappend flops $load
    incr inversions
    set net [[$load findITerm QN] getNet]
  }
  set chain_flops($chain) $flops
  if {$problem eq ""} {
    puts $lengths "$chain [llength $flops] [expr {$inversions % 2}]"
    puts "chain $chain: [llength $flops] flops, $inversions inversions"
  } else {
    puts $lengths "$chain none"
    puts "chain $chain: $problem"
  }
}
close $lengths

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
foreach chain [array names chain_flops] {
  incr chained [llength $chain_flops($chain)]
}
puts "scan flops: $scan_flops, on chains: $chained"

if {$::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    if {$pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF

SECONDS=0
env SCAN_SOURCE="$design" SCAN_CHAINS="$work/chains.txt" SCAN_NETLIST="$work/netlist.v" SCAN_CASE="$case_script" \
  openroad -no_splash -threads "$threads" -exit "$work/chains.tcl" > "$work/chains.log" 2>&1 \
  || { tail -n 20 "$work/chains.log"; fail "could not trace the chains"; }
echo "scan_shift: $mode netlist written and chains traced in $SECONDS s"
grep "^scan flops" "$work/chains.log"

missing=$(awk '$2 == "none" {print $1}' "$work/chains.txt")
if [ -n "$missing" ] || [ ! -s "$work/chains.txt" ]; then
  grep "^chain" "$work/chains.log"
  fail "has chains without a length: ${missing:-all}"
fi
if ! grep -q "^scan flops: \([0-9]*\), on chains: \1$" "$work/chains.log"; then
  fail "has scan flops on no chain"
fi
read -r -a plusargs <<< "$(awk '{printf "+length_%d=%d +inverted_%d=%d ", $1, $2, $1, $3}' "$work/chains.txt")"
chains=$(wc -l < "$work/chains.txt")

# cell functions from the kit's Liberty, typical corner
platform=$FLOW_HOME/platforms/asap7
liberty=""
for vt in LVT SLVT; do
  for group in AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz \
               SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz; do
    liberty="$liberty read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$(printf "$group" $vt);"
  done
done
yosys -q -p "$liberty write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || { tail -n 20 "$work/cells.log"; fail "could not write the cell models"; }

# every clock gate master in the netlist maps onto the project's gate model
grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$work/netlist.v" | sort -u | while read -r master; do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  scan_shift_icg gate (.*);\nendmodule\n' "$master"
done > "$work/clock_gates.v"

# the C++ is compiled without optimization, which saves over a minute of build for a second more of run
SECONDS=0
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/cells.v" "$work/clock_gates.v" sim/*.sv "$work/netlist.v" tb/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || { grep -m 20 -E "%Error|error" "$work/build.log"; fail "did not build"; }
echo "scan_shift: $mode simulation built in $SECONDS s"

SECONDS=0
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" > "$work/run.log" 2>&1
echo "scan_shift: $mode flush of $chains chains ran in $SECONDS s"
grep -E "^SCAN_SHIFT (chain|ERROR)" "$work/run.log"
grep -E "^SCAN_SHIFT (PASS|FAIL)" "$work/run.log" || fail "gave no verdict"

passed=$(grep -c "^SCAN_SHIFT chain .* PASS" "$work/run.log")
failed=$(grep "^SCAN_SHIFT chain .* FAIL" "$work/run.log" | awk '{print $3}' | tr '\n' ' ')
if [ $mode = design ]; then
  if [ "$passed" -eq "$chains" ] && [ -z "$failed" ] && grep -q "^SCAN_SHIFT PASS" "$work/run.log"; then
    echo "scan_shift: PASS, $passed chains"
    exit 0
  fi
  fail "failed on chains $failed"
fi

crossed=$(sed -n 's/^crossed chain \([0-9]*\) .*/\1/p' "$work/chains.log")
if [ -n "$crossed" ] && [ "$failed" = "$crossed " ] && [ "$passed" -eq $((chains - 1)) ]; then
  echo "scan_shift: the crossed chain $crossed fails as expected"
  exit 0
fi
fail "crossed chain ${crossed:-unknown} but failed chains are '$failed'"
