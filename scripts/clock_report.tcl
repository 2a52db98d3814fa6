# clock insertion delay and skew at register and memory clock pins, one corner a session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/scampi_lsc/4_cts.odb"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
source flow/settings_route.tcl

if {![dict exists {slow SS fast FF} $corner]} {
  puts "FAIL  corner $corner is neither slow nor fast"
  exit 1
}
set process [dict get {slow SS fast FF} $corner]
if {![file exists $odb]} {
  puts "FAIL  $odb is missing"
  exit 1
}

# libraries of the corner; a missing view stops the report
source $platform/liberty_suppressions.tcl
set views {}
foreach vt $cell_vts {
  set tag [dict get {L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts "FAIL  $corner: [llength $found] $group $tag views for $process"
      exit 1
    }
    lappend views {*}$found
  }
}
foreach master $macro_masters {
  lappend views $platform/lib/NLDM/$master.lib
}
foreach view $views {
  if {![file exists $view]} {
    puts "FAIL  $corner: $view is missing"
    exit 1
  }
  read_liberty $view
}

read_db $odb
set ::clock_tree_built 1
read_sdc $flow_sdc
# extracted parasitics of a routed database when CLOCK_SPEF names them
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    puts "FAIL  $::env(CLOCK_SPEF) is missing"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# latency is the mean of the early and late arrival of the rising edge
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set groups [dict create registers {} memories {}]
set missing {}
proc record {group pin} {
  set value [latency $pin]
  if {$value eq ""} {
    lappend ::missing [get_full_name $pin]
  } else {
    dict lappend ::groups $group [list $value [get_full_name $pin]]
  }
}

foreach pin [all_registers -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {![$master isBlock]} {
    record registers $pin
  }
}

# every memory clock pin, read clocks too, which have no timing check
set memory_pins 0
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $memory_clock_pins} {
        incr memory_pins
        record memories $pin
      }
    }
  }
}

# flops on the functional ports' paths, through buffers and inverters only, against
# the mean of all registers
proc port_flops_of {net direction} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {$direction eq "in" && ![$pin isInputSignal]} continue
      if {$direction eq "out" && ![$pin isOutputSignal]} continue
      if {[$master isSequential]} {
        lappend found [$pin getInst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [[$pin getInst] getITerms] {
          if {$other ne $pin && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"
              && (($direction eq "in") == [$other isOutputSignal])} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set port_flops {}
foreach port [[ord::get_db_block] getBTerms] {
  if {![regexp {^(issue|ret|launch|retire)_} [$port getName]] || [$port getNet] eq "NULL"} continue
  set direction [expr {[$port getIoType] eq "INPUT" ? "in" : "out"}]
  foreach inst [port_flops_of [$port getNet] $direction] {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {[llength $pin]} {
      dict set port_flops [get_full_name $pin] [latency $pin]
    }
  }
}

set failures 0
if {[dict size $port_flops] == 0} {
  puts "FAIL  $corner: no flop on a port path"
  incr failures
}
if {[llength [dict get $groups registers]] == 0} {
  puts "FAIL  $corner: no register clock pin with a clock arrival"
  incr failures
}
if {$memory_pins == 0} {
  puts "FAIL  $corner: no memory clock pin"
  incr failures
}
if {[llength $missing]} {
  puts "FAIL  $corner: [llength $missing] clock pins without arrival, first [lindex $missing 0]"
  incr failures
}

puts ""
puts "clock clk at the $corner corner, [file tail $odb], in ps"
puts [format "%-10s %6s %8s %8s %8s %8s  %s" group pins min mean max skew "latest pin"]
dict for {group entries} $groups {
  if {![llength $entries]} continue
  set sorted [lsort -real -index 0 $entries]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f  %s" $group [llength $sorted] $low \
    [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}] [lindex $sorted end 1]]
}

# register skew, and insertion at the slow corner
set sorted [lsort -real -index 0 [dict get $groups registers]]
set skew [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
puts [format "register skew %.1f ps against %.1f%s" $skew $register_skew_limit \
  [expr {$skew > $register_skew_limit ? "  MISS" : ""}]]
if {$corner eq "slow"} {
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set insertion [expr {$sum / [llength $sorted]}]
  puts [format "mean insertion %.1f ps against %.1f%s" $insertion $insertion_limit \
    [expr {$insertion > $insertion_limit ? "  MISS" : ""}]]
}

# port flops may stand at most port_skew_limit of the period from the register mean
set sum 0.0
foreach entry [dict get $groups registers] {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength [dict get $groups registers]]}]
set limit [expr {$port_skew_limit * $clock_period_ps}]
set early {}
set late {}
set outside 0
dict for {pin value} $port_flops {
  set offset [expr {$value - $mean}]
  if {$early eq "" || $offset < [lindex $early 0]} { set early [list $offset $pin] }
  if {$late eq "" || $offset > [lindex $late 0]} { set late [list $offset $pin] }
  if {abs($offset) > $limit} { incr outside }
}
puts [format "%-10s %6d %8.1f %8s %8.1f %8s  %s" ports [dict size $port_flops] [lindex $early 0] \
  "" [lindex $late 0] "" "offset from the register mean; latest [lindex $late 1]"]
puts [format "port flops beyond +-%.1f ps of the mean: %d%s" $limit $outside \
  [expr {$outside ? "  MISS" : ""}]]
if {$failures} {
  exit 1
}
