proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# the scan input that a net reaches, through buffers only
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match hold* [[$iterm getInst] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [scan_next $output]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# buffers that drove only a moved scan input, and their own drivers in turn
proc remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

proc reorder_scan_chains {chains} {
  set block [ord::get_db_block]
  set moved 0
  set vacated {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [$block findNet "scan_in_${chain}_buffered"]
    if {$start eq "NULL"} {
      utl::error FLW 33 "scan chain $chain has no buffered input net"
    }
    set flops {}
    set net $start
    while {[set iterm [scan_next $net]] ne ""} {
      set flop [$iterm getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    set count [llength $flops]

    # flops under one gate follow each other, groups in the order the chain first met them
    set groups {}
    foreach flop $flops {
      dict lappend groups [scan_leaf $flop] $flop
    }
    set order [concat {*}[dict values $groups]]
    if {[llength $order] != $count} {
      utl::error FLW 34 "scan chain $chain lost flops in reordering"
    }

    # the last flop's output still feeds the scan-out buffer
    set scan_out_buffer [$block findInst "scan_out_buffer_$chain"]
    set previous $start
    foreach flop $order {
      set scan_in [$flop findITerm SI]
      if {[$scan_in getNet] ne $previous} {
        lappend vacated [$scan_in getNet]
        $scan_in disconnect
        $scan_in connect $previous
        incr moved
      }
      set previous [[$flop findITerm QN] getNet]
    }
    set out_pin [$scan_out_buffer findITerm A]
    if {[$out_pin getNet] ne $previous} {
      lappend vacated [$out_pin getNet]
      $out_pin disconnect
      $out_pin connect $previous
    }
    puts "scan chain $chain: $count flops in [dict size $groups] clock groups"
  }
  set removed [remove_dead_buffers [lsort -unique $vacated]]
  puts "scan reorder: $moved scan inputs moved, $removed buffers left unloaded and removed"
}
