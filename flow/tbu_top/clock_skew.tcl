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

# Band skew: band registers against slice pins plus insertion delay, for
# the slices' mean and for the worst single slice
proc report_band_skew {title} {
  set slices [clock_sinks clk slices]
  set band   [clock_sinks clk band]
  set axi    [clock_sinks aclk band]
  utl::report "Band clock skew, $title (ps)"
  utl::report [format "%-6s %9s %9s %9s %9s %11s %9s %9s" \
    corner slice_pin insertion band band_skew worst_slice aclk aclk_skew]
  set worst 0.0
  foreach corner {slow fast} {
    set pin_mean  [mean_arrival $slices $corner]
    set delay     [slice_insertion $corner]
    set band_mean [mean_arrival $band $corner]
    set axi_mean  [mean_arrival $axi $corner]
    set skew      [expr {$band_mean - $pin_mean - $delay}]
    set axi_skew  [expr {$axi_mean - $band_mean}]
    set single    0.0
    foreach pin $slices {
      set error [expr {$band_mean - [clock_arrival $pin $corner] - $delay}]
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
