# ============================================================================
# slice_timing.tcl    Clock balance and merge loop procedures
# ============================================================================
# Sourced by the clock, route and report hooks of the slice.

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Latest rising arrival of the clock at a pin in one corner (any corner
# where none is named), in ps. Empty with ideal clocks.
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths  [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {($corner ne "" && [lindex [$path tag] 1] ne $corner) || ![string match "*clock prop*" [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / max(1, [llength $values])}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# ----------------------------------------------------------------------------
# Bank flops
# ----------------------------------------------------------------------------
# Clock pins of the flops that drive an SRAM's address, enable and write
# data.
proc bank_flop_clocks {sram} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set clocks {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set master [get_property $cell ref_name]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend clocks [get_full_name $cell]/CLK
    }
  }
  return $clocks
}

# ----------------------------------------------------------------------------
# Merge loop
# ----------------------------------------------------------------------------
# Nets on a combinational path from an SRAM's read data to an SRAM's write
# data or write enable.
proc merge_loop_nets {} {
  set read_pins  [get_pins -hierarchical */u_ram/rd_out*]
  set write_pins [concat [get_pins -hierarchical */u_ram/wd_in*] [get_pins -hierarchical */u_ram/we_in]]
  set forward {}
  foreach pin [get_fanout -from $read_pins -flat] {
    dict set forward [get_full_name $pin] 1
  }
  set nets {}
  foreach pin [get_fanin -to $write_pins -flat] {
    if {[dict exists $forward [get_full_name $pin]]} {
      set net [get_nets -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [dict keys $nets]
}

# Cells driving a merge loop net, with their masters.
proc merge_loop_drivers {nets} {
  set drivers {}
  foreach name $nets {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      dict set drivers [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  return $drivers
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_slice_timing {title} {
  puts "slice timing: $title"
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
  }
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}

proc report_sram_clocks {} {
  puts "SRAM clock pins against their bank flops (ps)"
  puts [format "  %-44s %-4s %7s %7s %7s %7s %7s %4s" sram corner pin mean min max skew flops]
  set srams {}
  foreach cell [get_cells -hierarchical */u_ram] {
    lappend srams [get_full_name $cell]
  }
  foreach sram [lsort $srams] {
    set flops [bank_flop_clocks $sram]
    foreach corner {slow fast} {
      set pin_arrival [clock_arrival $sram/clk $corner]
      set arrivals {}
      foreach clock $flops {
        lappend arrivals [clock_arrival $clock $corner]
      }
      lassign [summary $arrivals] mean low high count
      puts [format "  %-44s %-4s %7.1f %7.1f %7.1f %7.1f %+7.1f %4d" $sram $corner \
        $pin_arrival $mean $low $high [expr {$pin_arrival - $mean}] $count]
    }
  }
}

# Hold buffers in the whole slice and on the merge loop. A hold buffer on
# the loop stops the run.
proc report_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
      incr count
    }
  }
  set drivers [merge_loop_drivers [merge_loop_nets]]
  set held 0
  set buffers 0
  dict for {cell master} $drivers {
    if {[string match hold* [lindex [split $cell /] end]]} {
      utl::warn FLW 886 "hold buffer $cell ($master) on the merge loop"
      incr held
    } elseif {[string match BUF* $master]} {
      incr buffers
    }
  }
  utl::info FLW 887 "hold buffers: $count in the slice, $held on the merge loop ([dict size $drivers] driving cells, $buffers other buffers)"
  if {$held > 0} {
    utl::error FLW 888 "merge loop: $held hold buffers between SRAM read data and SRAM write pins"
  }
}
