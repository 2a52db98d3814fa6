source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings_eco.tcl

# A pin next to the changes can lose its access point (DRT-1231) although its
# net was not touched. That net's wire is destroyed as well and the route run
# again. The error carries only its number, so the pin is read from the output.
# A router started again in the same session keeps the stopped start's state:
# on route 26's ECO the second start counted 30,773 markers at 30% of its
# first pass where the first had none at 10% (route 27), and it had grown to
# 40.5 GB. So each start is a process of its own, which loads the ECO's
# database, destroys the wires of the nets that earlier starts named, and
# writes the nets of a DRT-1231 to a file and stops with status 3. This
# process holds no database while a start runs, and the ECO's timer stays out
# of the router's 40 GB at 14 threads.
set again_file $build/5_3_eco_route_again.txt
if {![info exists ::env(ECO_ROUTE_START)]} {
  file delete -force $again_file
  set start 0
  while 1 {
    if {[catch {exec env ECO_ROUTE_START=$start openroad -no_splash -threads [thread_count] -exit \
                  [info script] >@ stdout 2>@ stderr}]} {
      lassign $::errorCode kind pid status
      if {$kind ne "CHILDSTATUS" || $status != 3 || [incr start] > 4} {
        error "eco route: router start $start failed ($::errorCode)"
      }
      continue
    }
    break
  }
  load_stage 5_3_eco_route.odb
  # extracted timing of the routed ECO
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_eco_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_route.spef
  }
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  report_corners "eco route"
  exit
}

load_stage 5_2_eco.odb

proc pin_net {inst_name term_name} {
  set block [ord::get_db_block]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return [[$inst findITerm $term_name] getNet]
    }
  }
  error "DRT-1231: no instance $inst_name"
}

# nets that earlier starts named lose their wires and keep their guides
set again {}
if {[file exists $again_file]} {
  set file [open $again_file]
  set again [split [string trim [read $file]] \n]
  close $file
}
foreach name $again {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco route: start $::env(ECO_ROUTE_START), [llength $again] nets of earlier starts routed again"

# The router runs only when some net has lost its wires, since its first pass
# visits every window (route 25).
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
}
puts "eco route: $unrouted nets without wires"

# When the router runs, it lays every net again from its guides. On route
# 26's ECO an incremental route, with the guides of the nets that kept their
# wires held out of track assignment, counted 96,310 markers after its first
# pass, as many as a first route, in every layer, and 17,686 after pass 1,
# which like pass 2 rips up only the nets without wires; its starts stopped
# three times on DRT-1231, the last at pass 2, at pins of nets that had kept
# their wires (route 27). Laid again from the guides, every pin gets its access points,
# and the first passes rip up every net, as on the detailed route.
set destroyed 0
foreach net [expr {$unrouted > 0 ? [[ord::get_db_block] getNets] : {}}] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getGuides]] == 0} {
    error "eco route: net [$net getName] has wires but no guides"
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco route: wires of $destroyed more nets destroyed, every net laid from its guides"

file delete -force $build/reports/5_3_eco_route_drc.rpt

if {$unrouted > 0} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $eco_droute_end_iteration \
                       -output_drc $build/reports/5_3_eco_route_drc.rpt -drc_report_iter_step 8 \
                       -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline -line {Pin (\S+)/([^/\s]+) does not have access point} $output]
    if {$message ne "DRT-1231" || $pins eq {}} {
      error $message
    }
    set file [open $again_file a]
    foreach {line inst_name term_name} $pins {
      set net [pin_net $inst_name $term_name]
      puts "eco route: no access point at $inst_name/$term_name, net [$net getName] routed again"
      puts $file [$net getName]
    }
    close $file
    exit 3
  }
}

set markers 0
if {[file exists $build/reports/5_3_eco_route_drc.rpt]} {
  set file [open $build/reports/5_3_eco_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$unrouted > 0} {
  puts "eco route: $markers DRC markers"
} else {
  puts "eco route: router not run, the wires are the detailed route's"
}

save_stage 5_3_eco_route.odb

