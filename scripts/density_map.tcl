# cell utilization and signal pins per bin of the placed database, row by row from the north
source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(DENSITY_ODB)
set bin [expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 20.0}]

set block [ord::get_db_block]
set die [$block getDieArea]
set columns [expr {int(ceil([ord::dbu_to_microns [$die xMax]] / $bin))}]
set rows [expr {int(ceil([ord::dbu_to_microns [$die yMax]] / $bin))}]
array set area {}
array set pins {}
array set free {}

# row area in each bin
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {int([ord::dbu_to_microns [$box yMin]] / $bin)}]
  set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
  for {set x [ord::dbu_to_microns [$box xMin]]} {$x < [ord::dbu_to_microns [$box xMax]]} {set x [expr {$x + 0.054}]} {
    set key [expr {int($x / $bin)}],$y
    set free($key) [expr {[info exists free($key)] ? $free($key) + 0.054 * $height : 0.054 * $height}]
  }
}

# cells, without fill and taps
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
  set count 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
      incr count
    }
  }
  set pins($key) [expr {[info exists pins($key)] ? $pins($key) + $count : $count}]
}

puts "utilization (%) per $bin um bin, north row first"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line [format "%6.0f" [expr {$y * $bin}]]
  for {set x 0} {$x < $columns} {incr x} {
    set key $x,$y
    if {![info exists free($key)] || $free($key) < 0.1 * $bin * $bin} {
      append line "    ."
    } else {
      set used [expr {[info exists area($key)] ? $area($key) : 0}]
      append line [format " %4.0f" [expr {100.0 * $used / $free($key)}]]
    }
  }
  puts $line
}
puts "signal pins per um2 of row area"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line [format "%6.0f" [expr {$y * $bin}]]
  for {set x 0} {$x < $columns} {incr x} {
    set key $x,$y
    if {![info exists free($key)] || $free($key) < 0.1 * $bin * $bin} {
      append line "    ."
    } else {
      set count [expr {[info exists pins($key)] ? $pins($key) : 0}]
      append line [format " %4.1f" [expr {$count / $free($key)}]]
    }
  }
  puts $line
}
