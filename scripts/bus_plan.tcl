set routed_odb $::env(ROUTED_ODB)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/scampi_lsc"}]
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build/1_synth.v"}]

# bus table
set buses {}
set segments {}
set stations {}

proc bus {name} {
  lappend ::buses $name
}

proc segment {bus name source sink} {
  lappend ::segments [list $bus $name $source $sink]
}

proc station {bus name pattern} {
  lappend ::stations [list $bus $name $pattern]
}

proc lanes_pattern {lanes} {
  return "^gen_lane\\\[([join $lanes |])\\\]\\.u_bank\\."
}

set bank_write {macro {^gen_lane\[[0-9]+\]\.u_bank\.} {^wd_in\[}}
set column_names {outer middle inner}

bus "bank read data"
foreach wing {west east} columns [list $west_columns $east_columns] {
  foreach lanes $columns column $column_names {
    segment "bank read data" "$wing $column column, lanes [join $lanes {, }]" \
      [list macro [lanes_pattern $lanes] {^rd_out\[}] {reg {^u_crossbar\.gen_(west|east)\[}}
  }
}

bus "bank write data"
foreach wing {west east} columns [list $west_columns $east_columns] {
  foreach lanes $columns column $column_names {
    segment "bank write data" "$wing $column column, lanes [join $lanes {, }]" \
      logic [list macro [lanes_pattern $lanes] {^wd_in\[}]
  }
}

bus "crossbar halves"
station "crossbar halves" "staging register" {^u_crossbar\.gen_(west|east)\[[0-9]+\]\.ray\[}
segment "crossbar halves" "west staging to multiplexers" {reg {^u_crossbar\.gen_west\[}} logic
segment "crossbar halves" "east staging to multiplexers" {reg {^u_crossbar\.gen_east\[}} logic
segment "crossbar halves" "select copies to multiplexers" {reg {^u_crossbar\.gen_slice\[}} logic

bus "planner to crossbar"
segment "planner to crossbar" "positions and threads" {net {^load_(position|thread)\[}} any

bus "issue"
station "issue" "issue register" {^u_issue\.out_entry\[}
station "issue" "issue skid" {^u_issue\.entry(_warp)?\[}
segment "issue" "crossbar to issue register and skid" {synthesis {^beat_ray\[}} {through {reg {^u_issue\.(out_entry|entry|entry_warp)\[}} 2}
segment "issue" "skid to issue register" {reg {^u_issue\.entry(_warp)?\[}} {through {reg {^u_issue\.out_entry\[}} 2}
segment "issue" "issue register to north pins" {reg {^u_issue\.out_entry\[}} {port {^issue_(ray|warp|group|lane_valid|phase)\[}}

bus "compaction write"
station "compaction write" "compaction buffer" {^u_compaction_buffer\.gen_slot\[}
segment "compaction write" "crossbar to compaction buffer" {synthesis {^beat_ray\[}} {reg {^u_compaction_buffer\.gen_slot\[}}
segment "compaction write" "crossbar to bank pins" {synthesis {^beat_ray\[}} [list through $bank_write 6]
segment "compaction write" "compaction buffer to bank pins" {reg {^u_compaction_buffer\.gen_slot\[}} \
  [list through $bank_write 6]

bus "return"
station "return" "return register" {^u_return\.register_ray\[}
segment "return" "south pins to return register" {port {^ret_ray\[}} {reg {^u_return\.register_ray\[}}

bus "return write"
station "return write" "return buffer" {^u_return\.gen_buffer\[[0-9]+\]\.ray\[}
segment "return write" "return register to return buffer" {reg {^u_return\.register_ray\[}} \
  {reg {^u_return\.gen_buffer\[[0-9]+\]\.ray\[}}
segment "return write" "return register to bank pins" {reg {^u_return\.register_ray\[}} [list through $bank_write 6]
segment "return write" "return buffer to bank pins" {reg {^u_return\.gen_buffer\[[0-9]+\]\.ray\[}} \
  [list through $bank_write 6]

bus "launch"
station "launch" "launch queue" {^u_launch\.entry_data\[}
segment "launch" "east pins to launch queue" {port {^launch_data\[}} any
segment "launch" "launch queue to bank pins" {reg {^u_launch\.entry_data\[}} [list through $bank_write 6]

bus "retire"
station "retire" "retire queue" {^u_retire\.queue_head\[}
station "retire" "retire output entries" {^u_retire\.out_entry\[}
segment "retire" "crossbar to retire queue" {net {^beat_hit\[}} {reg {^u_retire\.queue_head\[}}
segment "retire" "retire queue to output entries" {reg {^u_retire\.queue_head\[}} \
  {through {reg {^u_retire\.out_entry\[}} 4}
# the read pointer selects one of the two entries on the way to the pins
segment "retire" "output entries to east pins" {reg {^u_retire\.out_entry\[}} \
  {through {port {^retire_(hit|warp|thread)\[}} 2}

bus "phase table"
segment "phase table" "read data to planner" {macro {^u_phase_table\.} {^rdata_out\[}} any
segment "phase table" "write data and mask" logic {macro {^u_phase_table\.} {^(wdata_in|wmask_in)\[}}

bus "lane map"
segment "lane map" "read data to planner" {macro {^u_lane_map\.} {^rd_out\[}} any
segment "lane map" "write data" logic {macro {^u_lane_map\.} {^wd_in\[}}

# a test case adds its own buses here
if {[info exists ::env(EXTRA_BUSES)]} {
  source $::env(EXTRA_BUSES)
}

if {![file readable $routed_odb] || [catch {read_db $routed_odb} message]} {
  puts "error: cannot read $routed_odb"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# cell classes
set repeater_masters [dict create]
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeater_masters $master]} {
    dict set ::repeater_masters $master [regexp {^(BUF|INV|HB)[0-9x]} $master]
  }
  return [dict get $::repeater_masters $master]
}

proc register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc data_input {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 0
  }
  return [expr {![register [$iterm getInst]] || [$mterm getName] ni {SI SE CLK}}]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return {}
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return {}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return {}
}

# first driver that is not a repeater
proc source_of {net} {
  while {[set pin [driver $net]] ne {}} {
    if {[string match *dbBTerm* $pin] || ![repeater [$pin getInst]]} {
      return $pin
    }
    set input [repeater_input [$pin getInst]]
    if {$input eq {}} {
      return $pin
    }
    set net [$input getNet]
  }
  return {}
}

# sinks
proc matches_sink {pin spec} {
  set kind [lindex $spec 0]
  if {$kind eq "through"} {
    return [matches_sink $pin [lindex $spec 1]]
  }
  if {[string match *dbBTerm* $pin]} {
    if {[$pin getIoType] ne "OUTPUT"} {
      return 0
    }
    return [expr {$kind eq "any" || ($kind eq "port" && [regexp [lindex $spec 1] [$pin getName]])}]
  }
  if {![data_input $pin]} {
    return 0
  }
  set inst [$pin getInst]
  switch $kind {
    any {
      return 1
    }
    logic {
      return [expr {![register $inst] && ![[$inst getMaster] isBlock]}]
    }
    macro {
      return [expr {[[$inst getMaster] isBlock] && [regexp [lindex $spec 1] [plain [$inst getName]]]
        && [regexp [lindex $spec 2] [[$pin getMTerm] getName]]}]
    }
    reg {
      return [expr {[register $inst] && [regexp [lindex $spec 1] [plain [$inst getName]]]}]
    }
  }
  return 0
}

# a gate feeds a sink when its output reaches one through repeaters and at most depth gates
proc feeds {inst spec depth} {
  set key "[$inst getName] $depth"
  if {[dict exists $::feeds_memo $key]} {
    return [dict get $::feeds_memo $key]
  }
  dict set ::feeds_memo $key 0
  set result 0
  set output [repeater_output $inst]
  set pending [expr {$output eq {} ? {} : [list [$output getNet]]}]
  while {!$result && $pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[matches_sink $bterm $spec]} {
        set result 1
      }
    }
    foreach iterm [$net getITerms] {
      if {$result || ![data_input $iterm]} continue
      set load [$iterm getInst]
      if {[repeater $load]} {
        set output [repeater_output $load]
        if {$output ne {}} {
          lappend pending [$output getNet]
        }
      } elseif {[matches_sink $iterm $spec]} {
        set result 1
      } elseif {$depth > 1 && ![register $load] && ![[$load getMaster] isBlock]} {
        set result [feeds $load $spec [expr {$depth - 1}]]
      }
    }
  }
  dict set ::feeds_memo $key $result
  return $result
}

# tree of one bit, through repeaters and, for a sink reached through logic, through at most
# depth gates: stages {net driver targets input} and the sinks reached
proc grow {net from input spec depth} {
  set stages {}
  set sinks {}
  set targets {}
  set through [expr {[lindex $spec 0] eq "through"}]
  foreach iterm [$net getITerms] {
    if {![data_input $iterm]} continue
    set load [$iterm getInst]
    set next {}
    if {[repeater $load]} {
      set next [list [repeater_output $load] $depth]
    } elseif {[matches_sink $iterm $spec]} {
      lappend targets $iterm
      lappend sinks $iterm
    } elseif {$through && $depth > 0 && ![register $load] && ![[$load getMaster] isBlock]
              && [feeds $load [lindex $spec 1] $depth]} {
      set next [list [repeater_output $load] [expr {$depth - 1}]]
    }
    lassign $next output remaining
    if {$output eq {}} continue
    lassign [grow [$output getNet] $output $iterm $spec $remaining] more reached
    if {$reached ne {}} {
      lappend targets $iterm
      set stages [concat $stages $more]
      set sinks [concat $sinks $reached]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[matches_sink $bterm $spec]} {
      lappend targets $bterm
      lappend sinks $bterm
    }
  }
  if {$targets eq {}} {
    return {{} {}}
  }
  return [list [concat [list [list $net $from $targets $input]] $stages] $sinks]
}

# sink pins a logic source is found from
proc sink_candidates {spec} {
  set found {}
  switch [lindex $spec 0] {
    macro {
      foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp [lindex $spec 1] [plain [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [matches_sink $iterm $spec]} {
            lappend found $iterm
          }
        }
      }
    }
    reg {
      foreach inst [$::block getInsts] {
        if {![register $inst] || ![regexp [lindex $spec 1] [plain [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [matches_sink $iterm $spec]} {
            lappend found $iterm
          }
        }
      }
    }
    port {
      foreach bterm [$::block getBTerms] {
        if {[matches_sink $bterm $spec]} {
          lappend found $bterm
        }
      }
    }
  }
  return $found
}

# Synthesis drives the crossbar's output beat_ray through buffers, and the
# placement's remove_buffers keeps each buffer's input net, so the name is
# gone from the layout. A synthesis source is therefore found in the
# synthesis netlist: the gates whose outputs feed the buffers of the nets that
# match, which keep their names through the flow.
proc synthesis_gates {pattern} {
  if {[catch {open $::synth_netlist} file]} {
    if {"cannot read the synthesis netlist $::synth_netlist" ni $::failures} {
      lappend ::failures "cannot read the synthesis netlist $::synth_netlist"
    }
    return {}
  }
  # instances and connections: "  MASTER NAME (" then ".PIN(NET)," lines
  set buffered [dict create]
  set connections {}
  set inst {}
  set master {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master inst]} {
      set inst [plain $inst]
      continue
    }
    if {$inst eq {} || ![regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} continue
    set net [plain [string trim $net]]
    lappend connections $inst $pin $net
    if {$pin eq "Y" && [regexp {^BUF} $master] && [regexp $pattern $net]} {
      dict set buffered $inst 1
    }
  }
  close $file
  # the buffers' input nets, then the gates that drive them
  set inputs [dict create]
  foreach {inst pin net} $connections {
    if {$pin eq "A" && [dict exists $buffered $inst]} {
      dict set inputs $net 1
    }
  }
  set found {}
  foreach {inst pin net} $connections {
    if {![dict exists $inputs $net] || [dict exists $buffered $inst]} continue
    set db_inst [$::block findInst $inst]
    if {$db_inst eq "NULL"} continue
    set iterm [$db_inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc source_pins {spec sink} {
  set found {}
  switch [lindex $spec 0] {
    synthesis {
      set found [synthesis_gates [lindex $spec 1]]
    }
    macro {
      foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp [lindex $spec 1] [plain [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
              && [regexp [lindex $spec 2] [[$iterm getMTerm] getName]]} {
            lappend found $iterm
          }
        }
      }
    }
    reg {
      foreach inst [$::block getInsts] {
        if {![register $inst] || ![regexp [lindex $spec 1] [plain [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
          }
        }
      }
    }
    port {
      foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [regexp [lindex $spec 1] [$bterm getName]]} {
          lappend found $bterm
        }
      }
    }
    net {
      set seen [dict create]
      foreach net [$::block getNets] {
        if {![regexp [lindex $spec 1] [plain [$net getName]]]} continue
        set pin [source_of $net]
        if {$pin ne {} && ![dict exists $seen $pin]} {
          dict set seen $pin 1
          lappend found $pin
        }
      }
    }
    logic {
      set seen [dict create]
      foreach pin [sink_candidates $sink] {
        set root [source_of [$pin getNet]]
        if {$root eq {} || [dict exists $seen $root]} continue
        if {[string match *dbBTerm* $root]} continue
        set inst [$root getInst]
        if {[register $inst] || [[$inst getMaster] isBlock]} continue
        dict set seen $root 1
        lappend found $root
      }
    }
  }
  return $found
}

# bits of every segment, from the netlist
set failures {}
set bits [dict create]
foreach entry $segments {
  lassign $entry bus name source sink
  set feeds_memo [dict create]
  set trees {}
  foreach pin [source_pins $source $sink] {
    set depth [expr {[lindex $sink 0] eq "through" ? [lindex $sink 2] : 0}]
    lassign [grow [$pin getNet] $pin {} $sink $depth] stages reached
    if {$reached ne {}} {
      lappend trees [list $pin $stages $reached]
    }
  }
  if {$trees eq {}} {
    lappend failures "bus $bus, segment $name: no net matches $source to $sink"
  }
  dict set bits [list $bus $name] $trees
}
set station_flops [dict create]
foreach entry $stations {
  lassign $entry bus name pattern
  set count 0
  foreach inst [$block getInsts] {
    if {[register $inst] && [regexp $pattern [plain [$inst getName]]]} {
      incr count
    }
  }
  if {$count == 0} {
    lappend failures "bus $bus, station $name: no register matches $pattern"
  }
  dict set station_flops [list $bus $name] $count
}
if {$failures ne {}} {
  foreach failure $failures {
    puts "error: $failure"
  }
  exit 1
}

# routing source
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    incr wired
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}
if {$wired} {
  set mode wires
  puts "bus plan of $routed_odb, lengths from the detailed routing"
} elseif {$guided} {
  set mode guides
  puts "bus plan of $routed_odb, lengths from the global-route guides (no detailed routing in this database)"
} else {
  puts "error: $routed_odb has neither routed wires nor global-route guides"
  exit 1
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
    dict set layer_direction [$layer getName] [$layer getDirection]
  }
}
set signal_layers [lrange $routing_layers 0 [lsearch $routing_layers $max_routing_layer]]

# detailed routes: wire edges {x1 y1 x2 y2 layer}, with vias as zero-length edges between layers
set decoder [odb::dbWireDecoder]
proc decode {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder $::decoder
  $decoder begin $wire
  set edges {}
  set points [dict create]
  set current {}
  set layer {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set current {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
              || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set current {}
      set junction [$decoder getJunctionValue]
      if {[dict exists $points $junction]} {
        lassign [dict get $points $junction] x y was
        set current [list $x $y]
        if {$was ne $layer} {
          lappend edges [list $x $y $x $y $was $layer]
        }
      }
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$current ne {} && $current ne [list $x $y]} {
        lappend edges [list {*}$current $x $y $layer]
      }
      set current [list $x $y]
      dict set points [$decoder getJunctionId] [list $x $y $layer]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      lassign [$decoder getPoint] x y
      set below $layer
      set layer [[$decoder getLayer] getName]
      lappend edges [list $x $y $x $y $below $layer]
      set current [list $x $y]
      dict set points [$decoder getJunctionId] [list $x $y $layer]
    }
  }
  return $edges
}

# pin layers and boxes
set pin_layers_memo [dict create]
proc pin_layers {pin} {
  if {[string match *dbBTerm* $pin]} {
    set layers {}
    foreach bpin [$pin getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    return [lsort -unique $layers]
  }
  set mterm [$pin getMTerm]
  set key "[[$mterm getMaster] getName] [$mterm getName]"
  if {![dict exists $::pin_layers_memo $key]} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend layers [$layer getName]
        }
      }
    }
    dict set ::pin_layers_memo $key [lsort -unique $layers]
  }
  return [dict get $::pin_layers_memo $key]
}

proc pin_box {pin} {
  set box [$pin getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_centre {pin} {
  lassign [pin_box $pin] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# wires are cut where another wire or via of the net lands on them, which makes T-junctions nodes
proc split_edges {edges} {
  set rows [dict create]
  set columns [dict create]
  foreach edge $edges {
    if {[llength $edge] == 6} {
      lassign $edge x y - - below above
      set ends [list $x $y $below $x $y $above]
    } else {
      lassign $edge x1 y1 x2 y2 layer
      set ends [list $x1 $y1 $layer $x2 $y2 $layer]
    }
    foreach {x y layer} $ends {
      dict lappend rows "$layer $y" $x
      dict lappend columns "$layer $x" $y
    }
  }
  set result {}
  foreach edge $edges {
    if {[llength $edge] == 6} {
      lappend result $edge
      continue
    }
    lassign $edge x1 y1 x2 y2 layer
    set inner {}
    if {$y1 == $y2} {
      foreach x [lsort -integer -unique [dict get $rows "$layer $y1"]] {
        if {$x > min($x1, $x2) && $x < max($x1, $x2)} {
          lappend inner [list $x $y1 [expr {abs($x - $x1)}]]
        }
      }
    } else {
      foreach y [lsort -integer -unique [dict get $columns "$layer $x1"]] {
        if {$y > min($y1, $y2) && $y < max($y1, $y2)} {
          lappend inner [list $x1 $y [expr {abs($y - $y1)}]]
        }
      }
    }
    set start [list $x1 $y1]
    foreach point [lsort -integer -index 2 $inner] {
      lassign $point x y
      lappend result [list {*}$start $x $y $layer]
      set start [list $x $y]
    }
    lappend result [list {*}$start $x2 $y2 $layer]
  }
  return $result
}

# shortest routed paths from the driver over one net: distance to every target and
# the length by layer of the edges those paths use
set split_memo [dict create]
set paths_memo [dict create]
proc route_paths {net from targets} {
  set key "$net $from $targets"
  if {![dict exists $::paths_memo $key]} {
    dict set ::paths_memo $key [measure_paths $net $from $targets]
  }
  return [dict get $::paths_memo $key]
}

proc measure_paths {net from targets} {
  if {![dict exists $::split_memo $net]} {
    dict set ::split_memo $net [split_edges [decode $net]]
  }
  set edges [dict get $::split_memo $net]
  set adjacent [dict create]
  set index 0
  foreach edge $edges {
    if {[llength $edge] == 6} {
      lassign $edge x1 y1 x2 y2 layer1 layer2
      set length 0
    } else {
      lassign $edge x1 y1 x2 y2 layer1
      set layer2 $layer1
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set a "$x1 $y1 $layer1"
    set b "$x2 $y2 $layer2"
    dict lappend adjacent $a [list $b $length $index]
    dict lappend adjacent $b [list $a $length $index]
    incr index
  }
  set nodes [dict keys $adjacent]
  set near 0
  foreach pin [concat [list $from] $targets] {
    set layers [pin_layers $pin]
    lassign [pin_box $pin] px1 py1 px2 py2
    set touched 0
    foreach node $nodes {
      lassign $node x y layer
      if {$x >= $px1 && $x <= $px2 && $y >= $py1 && $y <= $py2 && $layer in $layers} {
        dict lappend adjacent "pin $pin" [list $node 0 -1]
        dict lappend adjacent $node [list "pin $pin" 0 -1]
        set touched 1
      }
    }
    # pins reached only through a patch or an off-grid access point take the nearest point
    if {!$touched && $nodes ne {}} {
      lassign [pin_centre $pin] cx cy
      set best {}
      foreach node $nodes {
        lassign $node x y
        set gap [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq {} || $gap < [lindex $best 1]} {
          set best [list $node $gap]
        }
      }
      dict lappend adjacent "pin $pin" [list [lindex $best 0] [lindex $best 1] -1]
      dict lappend adjacent [lindex $best 0] [list "pin $pin" [lindex $best 1] -1]
      incr near
    }
  }
  # routed nets are nearly trees, so a queue of improved nodes settles in about one pass
  set start "pin $from"
  set distance [dict create $start 0]
  set previous [dict create]
  set queue [list $start]
  while {$queue ne {}} {
    set node [lindex $queue end]
    set queue [lreplace $queue end end]
    if {![dict exists $adjacent $node]} continue
    set here [dict get $distance $node]
    foreach link [dict get $adjacent $node] {
      lassign $link other length edge
      set reach [expr {$here + $length}]
      if {![dict exists $distance $other] || $reach < [dict get $distance $other]} {
        dict set distance $other $reach
        dict set previous $other [list $node $edge $length]
        lappend queue $other
      }
    }
  }
  set result [dict create]
  set used [dict create]
  set layer_length [dict create]
  set lost 0
  foreach pin $targets {
    set node "pin $pin"
    if {![dict exists $distance $node]} {
      incr lost
      continue
    }
    dict set result $pin [dict get $distance $node]
    while {[dict exists $previous $node]} {
      lassign [dict get $previous $node] node edge length
      if {$edge >= 0 && ![dict exists $used $edge]} {
        dict set used $edge 1
        if {[llength [lindex $edges $edge]] == 5} {
          dict incr layer_length [lindex $edges $edge 4] [expr {int($length)}]
        }
      }
    }
  }
  return [list $result $layer_length $near $lost]
}

# guide length of a net: centre to centre of the end gcells of every guide, along its layer
proc guide_lengths {net} {
  set layer_length [dict create]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getType] ne "ROUTING"} continue
    set box [$guide getBox]
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    if {[dict get $::layer_direction [$layer getName]] eq "HORIZONTAL"} {
      set length [expr {$dx - $dy}]
    } else {
      set length [expr {$dy - $dx}]
    }
    if {$length > 0} {
      dict incr layer_length [$layer getName] $length
    }
  }
  return $layer_length
}

# measure every bit
set near_total 0
set lost_total 0
set rows {}
foreach entry $segments {
  lassign $entry bus name source sink
  set lengths {}
  set paths {}
  set reaches {}
  set layer_total [dict create]
  foreach tree [dict get $bits [list $bus $name]] {
    lassign $tree root stages reached
    set wire 0
    set arrival [dict create $root 0]
    set span [dict create $root 0]
    foreach stage $stages {
      lassign $stage net from targets input
      if {$input eq {}} {
        set base_path 0
        set base_span 0
      } else {
        set base_path [expr {[dict exists $arrival $input] ? [dict get $arrival $input] : 0}]
        set base_span [dict get $span $input]
      }
      lassign [pin_centre $from] fx fy
      foreach pin $targets {
        lassign [pin_centre $pin] tx ty
        dict set span $pin [expr {$base_span + abs($tx - $fx) + abs($ty - $fy)}]
      }
      if {$mode eq "wires"} {
        lassign [route_paths $net $from $targets] distances layer_length near lost
        incr near_total $near
        incr lost_total $lost
        dict for {pin value} $distances {
          dict set arrival $pin [expr {$base_path + $value}]
        }
      } else {
        set layer_length [guide_lengths $net]
      }
      dict for {layer value} $layer_length {
        dict incr layer_total $layer $value
        set wire [expr {$wire + $value}]
      }
    }
    set farthest 0
    set widest 0
    foreach pin $reached {
      if {[dict exists $arrival $pin]} {
        set farthest [expr {max($farthest, [dict get $arrival $pin])}]
      }
      set widest [expr {max($widest, [dict get $span $pin])}]
    }
    lappend lengths [microns $wire]
    lappend paths [microns $farthest]
    lappend reaches [microns $widest]
  }
  set count [llength $lengths]
  set total [tcl::mathop::+ {*}$lengths]
  lappend rows [list $bus $name $count [tcl::mathfunc::min {*}$lengths] [expr {$total / $count}] \
    [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::max {*}$paths] [tcl::mathfunc::max {*}$reaches] $layer_total]
}

proc share {layer_total layer} {
  set total [tcl::mathop::+ 0 {*}[dict values $layer_total]]
  if {$total == 0 || ![dict exists $layer_total $layer]} {
    return 0.0
  }
  return [expr {100.0 * [dict get $layer_total $layer] / $total}]
}

# bus table
puts ""
puts "stations"
puts [format "%-20s %-24s %6s" bus station flops]
foreach bus $buses {
  set names {}
  foreach entry $stations {
    lassign $entry owner name
    if {$owner ne $bus} continue
    puts [format "%-20s %-24s %6d" $bus $name [dict get $station_flops [list $bus $name]]]
  }
}

puts ""
puts "segments, lengths per bit in um"
if {$mode eq "wires"} {
  set path_heading "path max"
} else {
  set path_heading "path"
}
puts [format "%-18s %-42s %5s %7s %7s %7s %8s %9s  %s" bus segment bits "min" mean "max" $path_heading \
  "reach max" "layers (share of length)"]
foreach row $rows {
  lassign $row bus name count low mean high path reach layer_total
  set shares {}
  foreach layer $signal_layers {
    set value [share $layer_total $layer]
    if {$value >= 0.5} {
      lappend shares [format "%s %.0f%%" $layer $value]
    }
  }
  if {$mode eq "wires"} {
    set path [format %.1f $path]
  } else {
    set path -
  }
  puts [format "%-18s %-42s %5d %7.1f %7.1f %7.1f %8s %9.1f  %s" $bus $name $count $low $mean $high $path \
    $reach [join $shares {, }]]
}
if {$mode eq "wires"} {
  puts "pins reached through the nearest wire point: $near_total, pins not reached by any wire: $lost_total"
} else {
  puts "guide lengths count every guide of a net, including branches to loads outside the segment"
}

# cuts through the wings: column centres, pin channel centres and the spine edges
set columns [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  set wing [expr {[$inst getOrient] eq "MY" ? "west" : "east"}]
  dict lappend columns $wing [list [$box xMin] [$box xMax]]
}
set channel [expr {round($bank_channel * $dbu)}]
set cuts {}
foreach wing {west east} {
  set spans [lsort -integer -index 0 -unique [dict get $columns $wing]]
  if {$wing eq "east"} {
    set spans [lreverse $spans]
  }
  foreach span $spans column $column_names {
    lassign $span x1 x2
    lappend cuts [list "$wing $column column" [expr {($x1 + $x2) / 2}]]
    if {$wing eq "west"} {
      set x3 [expr {$x2 + $channel}]
      set middle [expr {$x2 + $channel / 2}]
    } else {
      set x3 [expr {$x1 - $channel}]
      set middle [expr {$x1 - $channel / 2}]
    }
    if {$column eq "inner"} {
      lappend cuts [list "$wing spine edge" $x3]
    } else {
      lappend cuts [list "$wing $column channel" $middle]
    }
  }
}

set cut_layers {M4 M6}
set track_y [dict create]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {$layer in $cut_layers} {
    dict set track_y $layer [lsort -integer -unique [$grid getGridY]]
  }
}

# blocking shapes per layer, {class x1 y1 x2 y2}
set blocking [dict create M4 {} M6 {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $cut_layers} continue
    # the macro obstructions cover the whole macro, so the placed box stands for them
    dict lappend blocking [$layer getName] [list banks [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni $cut_layers} continue
  dict lappend blocking [$layer getName] [list keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cut_x {}
foreach cut $cuts {
  lappend cut_x [lindex $cut 1]
}
proc on_a_cut {x1 x2} {
  foreach x $::cut_x {
    if {$x >= $x1 && $x <= $x2} {
      return 1
    }
  }
  return 0
}
set via_boxes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $cut_layers && [on_a_cut [$sbox xMin] [$sbox xMax]]} {
          dict lappend blocking $layer [list grid [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      if {![on_a_cut [$sbox xMin] [$sbox xMax]]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set key [$via getName]
      if {![dict exists $via_boxes $key]} {
        set boxes {}
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in $cut_layers} {
            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_boxes $key $boxes
      }
      lassign [$sbox getViaXY] vx vy
      foreach box [dict get $via_boxes $key] {
        lassign $box layer x1 y1 x2 y2
        dict lappend blocking $layer [list grid [expr {$vx + $x1}] [expr {$vy + $y1}] [expr {$vx + $x2}] [expr {$vy + $y2}]]
      }
    }
  }
}

# signal wires crossing each cut
set used [dict create]
foreach cut $cuts {
  foreach layer $cut_layers {
    dict set used [list [lindex $cut 0] $layer] 0
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {$mode eq "wires"} {
    foreach edge [decode $net] {
      if {[llength $edge] != 5} continue
      lassign $edge x1 y1 x2 y2 layer
      if {$y1 != $y2 || $layer ni $cut_layers} continue
      set left [expr {min($x1, $x2)}]
      set right [expr {max($x1, $x2)}]
      foreach cut $cuts {
        set x [lindex $cut 1]
        if {$left < $x && $x < $right} {
          dict incr used [list [lindex $cut 0] $layer]
        }
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $cut_layers} continue
      set box [$guide getBox]
      set cell [expr {[$box yMax] - [$box yMin]}]
      set left [expr {[$box xMin] + $cell / 2}]
      set right [expr {[$box xMax] - $cell / 2}]
      foreach cut $cuts {
        set x [lindex $cut 1]
        if {$left < $x && $x < $right} {
          dict incr used [list [lindex $cut 0] $layer]
        }
      }
    }
  }
}

# free tracks: a track is lost where a wire on it would come within spacing of a blocking shape
set cut_rows {}
foreach cut $cuts {
  lassign $cut name x
  foreach layer $cut_layers {
    set tech_layer [$tech findLayer $layer]
    set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    set tracks [dict get $track_y $layer]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    set count [llength $tracks]
    set lost [dict create]
    foreach class {banks keep-out grid} {
      dict set lost $class [dict create]
    }
    foreach shape [dict get $blocking $layer] {
      lassign $shape class x1 y1 x2 y2
      if {$x < $x1 || $x > $x2} continue
      set low [expr {max(0, int(ceil(double($y1 - $reach - $first) / $step)))}]
      set high [expr {min($count - 1, int(floor(double($y2 + $reach - $first) / $step)))}]
      for {set track $low} {$track <= $high} {incr track} {
        dict set lost $class $track 1
      }
    }
    set all [dict create]
    foreach class {banks keep-out grid} {
      set all [dict merge $all [dict get $lost $class]]
    }
    set available [expr {$count - [dict size $all]}]
    set wires [dict get $used [list $name $layer]]
    lappend cut_rows [list $name [microns $x] $layer $count [dict size [dict get $lost banks]] \
      [dict size [dict get $lost keep-out]] [dict size [dict get $lost grid]] $available $wires \
      [expr {$available > 0 ? 100.0 * $wires / $available : 0.0}]]
  }
}

puts ""
if {$mode eq "wires"} {
  puts "horizontal tracks per cut, used = routed segments crossing the cut"
} else {
  puts "horizontal tracks per cut, used = global-route guides crossing the cut (an estimate before detailed routing)"
}
puts [format "%-20s %8s %-5s %6s %6s %8s %5s %9s %6s %6s" cut "x (um)" layer tracks banks keep-out grid \
  available used use]
foreach row $cut_rows {
  puts [format "%-20s %8.3f %-5s %6d %6d %8d %5d %9d %6d %5.1f%%" {*}$row]
}

# figures for the reports
file mkdir $build/reports
set out [open $build/reports/bus_plan_segments.csv w]
puts $out "bus,segment,source,bits,length_min_um,length_mean_um,length_max_um,path_max_um,reach_max_um,[join $signal_layers ,]"
foreach row $rows {
  lassign $row bus name count low mean high path reach layer_total
  set shares {}
  foreach layer $signal_layers {
    lappend shares [format %.1f [share $layer_total $layer]]
  }
  if {$mode eq "wires"} {
    set path [format %.2f $path]
  } else {
    set path ""
  }
  puts $out [format "\"%s\",\"%s\",%s,%d,%.2f,%.2f,%.2f,%s,%.2f,%s" $bus $name $mode $count $low $mean $high \
    $path $reach [join $shares ,]]
}
close $out
set out [open $build/reports/bus_plan_cuts.csv w]
puts $out "cut,x_um,layer,source,tracks,banks,keep_out,grid,available,used,use_percent"
foreach row $cut_rows {
  lassign $row name x layer tracks banks keepout grid available wires percent
  puts $out [format "\"%s\",%.3f,%s,%s,%d,%d,%d,%d,%d,%d,%.1f" $name $x $layer $mode $tracks $banks $keepout \
    $grid $available $wires $percent]
}
close $out
puts ""
puts "written $build/reports/bus_plan_segments.csv and $build/reports/bus_plan_cuts.csv"
