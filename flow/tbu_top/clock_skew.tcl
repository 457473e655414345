# ============================================================================
# clock_skew.tcl    Band and slice clock arrivals by corner
# ============================================================================

# Paths exist at a vertex only once timing is up to date.
proc update_arrivals {} {
  sta::worst_slack_cmd max
}

# The arrival of a corner is taken midway between its early and late paths,
# which cancels the OCV derates and gives the nominal latency.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock] && $scene eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 971 "no propagated clock arrival at [get_full_name $pin] in corner $corner"
  }
  set early [tcl::mathfunc::min {*}$times]
  set late  [tcl::mathfunc::max {*}$times]
  return [expr {($early + $late) / 2 * 1e12}]
}

proc mean_arrival {pins corner} {
  update_arrivals
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers of one clock, slices apart
proc clock_sinks {clock kind} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set is_slice [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "tbu_slice"}]
    if {($kind eq "slices") == $is_slice} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    utl::error FLW 972 "no $kind clock pins on $clock"
  }
  return $found
}

# Mean insertion delay of the slice's boundary registers, from its views
proc slice_insertion {corner} {
  set name $::env(TOP_INSERTION_DIR)/insertion_$corner.txt
  if {![file readable $name]} {
    utl::error FLW 973 "no slice insertion delay for $corner: $name"
  }
  set file [open $name]
  set fields [split [string trim [read $file]]]
  close $file
  if {[llength $fields] != 5 || [lindex $fields 0] ne $corner || ![string is double -strict [lindex $fields 1]]} {
    utl::error FLW 974 "$name does not hold '<corner> <mean_ps> <min_ps> <max_ps> <register_count>'"
  }
  return [lindex $fields 1]
}

# Clock pins of the band registers by column group (0_south to 7_north):
# each register goes to the group whose root net its tree climbs to
proc column_sinks {} {
  set groups {}
  foreach pin [clock_sinks clk band] {
    set net [[pin_iterm $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[regexp {^clk_column_([0-7]_(north|south))$} [$net getName] -> group]} {
        dict lappend groups $group $pin
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input "NULL"
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
          break
        }
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  set block [ord::get_db_block]
  for {set column 0} {$column < 8} {incr column} {
    foreach side {south north} {
      set group ${column}_$side
      if {[$block findNet clk_column_$group] ne "NULL" && ![dict exists $groups $group]} {
        utl::error FLW 975 "no band clock pins under clk_column_$group"
      }
    }
  }
  return $groups
}

proc pin_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

# Band skew: band registers against slice pins plus insertion delay, for
# the row's mean and for the worst single column group
proc report_band_skew {title} {
  set slices [clock_sinks clk slices]
  set band   [clock_sinks clk band]
  set axi    [clock_sinks aclk band]
  set columns [column_sinks]
  utl::report "Band clock skew, $title (ps)"
  utl::report [format "%-6s %9s %9s %9s %9s %11s %9s %9s" \
    corner slice_pin insertion band band_skew worst_group aclk aclk_skew]
  set worst 0.0
  foreach corner {slow fast} {
    set pin_mean  [mean_arrival $slices $corner]
    set delay     [slice_insertion $corner]
    set band_mean [mean_arrival $band $corner]
    set axi_mean  [mean_arrival $axi $corner]
    set skew      [expr {$band_mean - $pin_mean - $delay}]
    set axi_skew  [expr {$axi_mean - $band_mean}]
    set single    0.0
    dict for {group pins} $columns {
      set pin [get_pins u_slice[string index $group 0]/clk]
      set error [expr {[mean_arrival $pins $corner] - [clock_arrival $pin $corner] - $delay}]
      if {abs($error) > abs($single)} {
        set single $error
      }
    }
    set worst [expr {max($worst, abs($single), abs($axi_skew))}]
    utl::report [format "%-6s %9.1f %9.1f %9.1f %9.1f %11.1f %9.1f %9.1f" \
      $corner $pin_mean $delay $band_mean $skew $single $axi_mean $axi_skew]
  }
  utl::metric_float "clock__band_skew__worst" $worst
  return $worst
}
