# Failing setup endpoints at SS grouped by name, with bus and instance indices
# folded, so that a run's misses read as classes (count and worst slack, ps).
#   CLASS_ODB   database to read, in the build folder
#   PARASITICS  global_routing (from the route's guides), placement, or spef
#               (the stage's extracted parasitics, DATABASE.spef beside it)
source [file dirname [info script]]/../flow/corners.tcl
if {![info exists ::env(CLASS_ODB)] || ![file exists $build/$::env(CLASS_ODB)]} {
  utl::error FLW 60 "endpoint classes: no database $build/[expr {[info exists ::env(CLASS_ODB)] ? $::env(CLASS_ODB) : {(CLASS_ODB unset)}}]"
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "global_routing"}]
load_stage $::env(CLASS_ODB)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "spef"} {
  set spef $build/[file rootname $::env(CLASS_ODB)].spef
  if {![file exists $spef]} {
    utl::error FLW 61 "endpoint classes: no parasitics $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -$parasitics
}
report_corners classes

set classes [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
  set key [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]} $key {[*]} key
  regsub -all {[0-9]+} $key {N} key
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 0]
  }
  lassign [dict get $classes $key] count worst
  dict set classes $key [list [incr count] [expr {min($worst, [get_property $path slack])}]]
}
set rows {}
dict for {key value} $classes {
  lappend rows [list $key {*}$value]
}
puts [format "%-70s %6s %8s" class count worst]
foreach row [lsort -real -index 2 $rows] {
  puts [format "%-70s %6d %8.1f" {*}$row]
}
