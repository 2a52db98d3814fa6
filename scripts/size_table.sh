#!/bin/bash
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 1 ] || [ -z "${DONT_USE_CELLS:-}" ]; then
  echo "usage: DONT_USE_CELLS='...' scripts/size_table.sh FLAT_NETLIST"
  exit 1
fi
if [ ! -f "$1" ]; then
  echo "size_table: $1 not found"
  exit 1
fi
flat=$(realpath "$1")
work=$(realpath -m "${SIZE_OUT:-build/size}")
threads=${THREADS:-4}
mkdir -p "$work"

# the flow's own synthesis, with the units kept as modules
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
  WORK_HOME="$work/orfs" NUM_CORES="$threads" "DONT_USE_CELLS=$DONT_USE_CELLS" \
  SYNTH_CANONICALIZE_TCL="$PWD/scripts/size_keep.tcl" \
  do-yosys-canonicalize do-yosys > "$work/synth.log" 2>&1 \
  || { echo "size_table: synthesis failed, see $work/synth.log"; exit 1; }
units=$work/orfs/results/asap7/scampi_lsc/base/1_2_yosys.v

# cell areas from the Liberty files of the flow
libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,SL}VT_SS_*.lib* \
  "$FLOW_HOME"/platforms/asap7/lib/NLDM/fake{ram7_64x256,ram7_128x64,regfile_64x64}.lib)
for lib in $libs; do
  zcat -f "$lib"
done | awk '/^[ \t]*cell *\(/ {gsub(/.*\( *| *\).*/, ""); cell = $0; next}
  cell != "" && /^[ \t]*area *:/ {gsub(/.*: *| *;.*/, ""); print cell, $0; cell = ""}' > "$work/areas.txt"

# One row per unit, then the totals of both netlists. Macros are left out of
# cells and area. Multiplexer-like cells are AND-OR and OR-AND cells with two
# or more groups of at least two inputs (AO22, AO221, OA222 and the like).
awk -v flat="$flat" -v detail="$work/size_detail.txt" '
  FILENAME ~ /areas.txt$/ {area[$1] = $2; next}
  /^module / {module = $2; sub(/\(.*/, "", module); next}
  $NF != "(" || !($1 in area) {next}
  {
    unit = (FILENAME == flat) ? "flat" : module
    sub(/\$.*/, "", unit)
    sub(/^\\/, "", unit)
    if ($1 ~ /^fake/) {macros[unit]++; next}
    cells[unit]++
    sum[unit] += area[$1]
    if ($1 ~ /^(DFF|SDF)/) flops[unit]++
    if ($1 ~ /^ICG/) gates[unit]++
    if ($1 ~ /^(BUF|INV)/) buffers[unit]++
    if ($1 ~ /^(AO|OA)I?[0-9]+x/) {
      digits = $1
      sub(/^[A-Z]+/, "", digits)
      sub(/x.*/, "", digits)
      if (gsub(/[2-9]/, "", digits) >= 2) muxes[unit]++
    }
  }
  function grouped(value,    text) {
    text = sprintf("%.0f", value)
    while (text ~ /[0-9][0-9][0-9][0-9]/) sub(/[0-9][0-9][0-9]($|,)/, ",&", text)
    return text
  }
  function row(name, key) {
    printf "   * - %s\n     - %s\n     - %s\n     - %s\n", name, grouped(cells[key]), grouped(flops[key]), grouped(sum[key])
    printf "%s %d %d %d %d %d %.1f %d\n", key, cells[key], flops[key], gates[key], muxes[key], buffers[key], sum[key], macros[key] > detail
  }
  END {
    print "   * - Unit\n     - Cells\n     - Flops\n     - Cell area (um2)"
    print "unit cells flops clock_gates mux_like buffers_inverters area macros" > detail
    row("``ray_bank`` x16", "ray_bank")
    split("ray_crossbar warp_scheduler compaction_planner compaction_buffer issue_port return_port launch_port retire_port lane_map_store phase_table", order)
    for (i = 1; i in order; i++) row("``" order[i] "``", order[i])
    row("``scampi_lsc`` (top and reset synchronizer)", "scampi_lsc")
    for (u in cells) if (u != "flat") kept[++units] = u
    for (i = 1; i <= units; i++) {
      u = kept[i]
      cells["total"] += cells[u]; flops["total"] += flops[u]; gates["total"] += gates[u]
      muxes["total"] += muxes[u]; buffers["total"] += buffers[u]; sum["total"] += sum[u]
      macros["total"] += macros[u]
    }
    row("sum of the units", "total")
    row("flat netlist", "flat")
  }
' "$work/areas.txt" "$units" "$flat" > "$work/size_table.rst"

# inverters on a flop's D or QN pin in the flat netlist
awk '$NF == "(" {type = $1; name = $2; next}
  /^ *\.[A-Z]+\(/ {
    pin = $0; sub(/^ *\./, "", pin); sub(/\(.*/, "", pin)
    net = $0; sub(/^ *\.[A-Z]+\(/, "", net); sub(/ *\).*/, "", net)
    if (type ~ /^(DFF|SDF)/ && pin == "D") data[net] = 1
    if (type ~ /^(DFF|SDF)/ && pin == "QN") inverted[net] = 1
    if (type ~ /^INV/ && pin == "A") input[name] = net
    if (type ~ /^INV/ && pin == "Y") output[name] = net
  }
  END {
    for (i in input) if ((input[i] in inverted) || (output[i] in data)) count++
    print "flat inverters on a flop pin:", count + 0
  }
' "$flat" > "$work/size_inverters.txt"

cat "$work/size_table.rst"
echo
column -t "$work/size_detail.txt"
cat "$work/size_inverters.txt"
