# ============================================================================
# flat_timing.tcl    Flat timing of the top with its eight slices
# ============================================================================
# Run with sta from the project root, one corner a session:
#   FLAT_CORNER=SS sta -no_init -no_splash -threads 2 -exit checks/flat_timing.tcl
# Every input can be named by an environment variable of the same name.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing $::corner: FAIL, $message"
  exit 1
}

set corner [setting FLAT_CORNER SS]
if {$corner ni {SS FF}} {
  set corner "?"
  fail "FLAT_CORNER must be SS or FF"
}
set role [dict get {SS slow FF fast} $corner]

set top_netlist   [setting FLAT_TOP_NETLIST   build/signoff/tbu_top/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/signoff/tbu_slice/layout/final.v]
set top_spef      [setting FLAT_TOP_SPEF      build/signoff/tbu_top/parasitics/$corner.spef]
set slice_spef    [setting FLAT_SLICE_SPEF    build/signoff/tbu_slice/parasitics/$corner.spef]
set sdc_file      [setting FLAT_SDC           constraints/tbu_top.sdc]
set report_dir    [setting FLAT_REPORTS       build/checks/flat/$corner]
set skew_limit    [dict get {SS 50.0 FF 30.0} $corner]
set core_period   909.0
set slices        {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc_file] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}
file mkdir $report_dir

if {[catch {

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
set library_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $library_dir/asap7sc7p5t_$name
  }
}
lappend libraries $library_dir/fakeram7_256x32.lib
foreach library $libraries {
  if {![file readable $library]} {
    fail "$library can't be read"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design tbu_top

foreach instance $slices {
  if {[llength [get_cells -quiet $instance]] != 1} {
    fail "the top has no instance $instance"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Read ahead of the constraints, because the port budgets take the mean
# clock arrival, which needs the parasitics.
foreach spef [list $top_spef $slice_spef] {
  set channel [open $spef]
  set header [read $channel 4000]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+[./:|]\s*$} $header]} {
    fail "$spef has no *DIVIDER line"
  }
}
read_spef $top_spef
foreach instance $slices {
  read_spef -path $instance $slice_spef
}

# ----------------------------------------------------------------------------
# Constraints, mode func
# ----------------------------------------------------------------------------
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival at the top's own
# registers, as at sign-off, where the slices are macros. The slice
# registers are kept out of that mean while the constraints are read,
# because they would move it by about 10 ps at FF.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {[lsearch -exact $::slices [lindex [split [get_full_name $object] /] 0]] < 0} {
      lappend found $object
    }
  }
  return $found
}
source $sdc_file
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SRAM Liberty is a typical view only, so its delays carry 10% either
# way and its checks 10% more, as at the slice level.
set sram_cells [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Annotation and clocked registers
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation can't be read"
}

# A driver without loads, such as an unused input, a full adder's spare
# output or a dummy clock load, has no wire to extract. A name that is
# neither a pin nor a net counts as loaded.
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
  } else {
    set net [get_nets -quiet $name]
    set loads [expr {[llength $net] == 0}]
  }
  if {[llength $net] && $net ne "NULL"} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    incr bare
    if {$bare <= 5} {
      puts "  no parasitics on the loaded driver $name"
    }
  }
}

set clock_pins [all_registers -clock_pins]
set unclocked 0
foreach pin $clock_pins {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "  no clock at [get_full_name $pin]"
    }
  }
}
set sram_count [llength [get_cells -hierarchical -quiet -filter "ref_name == fakeram7_256x32" *]]

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    fail "slack '$value' is not a number"
  }
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/hold.rpt

puts "Flat timing, mode func, corner $corner"
puts [format "  %-28s %8.1f ps (target %.0f)" "clk period" [get_property [get_clocks clk] period] $core_period]
puts [format "  %-28s %8d" "unannotated drivers" $unannotated]
puts [format "  %-28s %8d" "  of them with loads" $bare]
puts [format "  %-28s %8d" "partly annotated drivers" $partial]
puts [format "  %-28s %8d" "registers" [llength $clock_pins]]
puts [format "  %-28s %8d" "registers without a clock" $unclocked]
puts [format "  %-28s %8d" "SRAMs" $sram_count]
puts [format "  %-28s %8.1f ps" "setup WNS" $setup_wns]
puts [format "  %-28s %8.1f ps" "setup TNS" $setup_tns]
puts [format "  %-28s %8.1f ps" "hold WNS" $hold_wns]
puts [format "  %-28s %8.1f ps" "hold TNS" $hold_tns]

# ----------------------------------------------------------------------------
# Paths across the slice boundary
# ----------------------------------------------------------------------------
set into_slices {}
set out_of_slices {}
foreach instance $slices {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk scan_en}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into_slices $pin
    } else {
      lappend out_of_slices $pin
    }
  }
}
if {[llength $into_slices] == 0 || [llength $out_of_slices] == 0} {
  fail "no pins found on the slice instances"
}

# Register to register paths only: scan ports and the resets enter from pins.
proc crossing_paths {pins side} {
  set found {}
  foreach path_end [find_timing_paths -through $pins -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port] || ![$path_end is_check]} {
      continue
    }
    lappend found $path_end
  }
  return $found
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Clock pin of the register that owns a data pin
proc register_clock_pin {data_pin} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $data_pin]] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  fail "no clock pin beside [get_full_name $data_pin]"
}

# Latest clock arrival at a register's clock pin, in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*clock prop*" [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    fail "no propagated clock at [get_full_name $pin]"
  }
  return $arrival
}

set pairs {}
set worst_derated 0.0
puts "Paths across the slice boundary"
foreach {direction pins} [list "top to slice" $into_slices "slice to top" $out_of_slices] {
  set tag [string map {" " _} $direction]
  foreach {side word} {max setup min hold} {
    set path_ends [crossing_paths $pins $side]
    if {[llength $path_ends] == 0} {
      fail "no $word path from $direction"
    }
    set worst ""
    foreach path_end $path_ends {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }

      # clk_skew carries the 5% OCV of both clock paths, so it is shown
      # only. The target is judged on the arrivals without derate below.
      set derated [ps [$path_end clk_skew]]
      if {abs($derated) > abs($worst_derated)} {
        set worst_derated $derated
      }
      lappend pairs [list [register_clock_pin [get_property $path_end startpoint]] [register_clock_pin [$path_end pin]]]
    }
    puts [format "  %-14s %-6s %6d endpoints, worst slack %8.1f ps" $direction $word [llength $path_ends] [ps [$worst slack]]]
    puts "      [get_full_name [get_property $worst startpoint]] -> [get_full_name [$worst pin]]"
    report_checks -through $pins -path_delay $side -group_path_count 10 \
      -format full_clock_expanded -digits 1 > $report_dir/${tag}_$word.rpt
  }
}

# The skew target of the clock tree is a spread of clock arrivals, which the
# port budgets add to the wire and logic delays. OCV is counted by the
# timing checks, so the pairs are measured with every derate removed.
unset_timing_derate
sta::worst_slack_cmd max
set arrivals {}
set worst_skew 0.0
set worst_skew_pair none
set skew_misses 0
set skew_groups {}
set pair_file [open $report_dir/skew_pairs.tsv w]
puts $pair_file "launch\tcapture\tlaunch_ps\tcapture_ps\tskew_ps"
foreach pair $pairs {
  set times {}
  foreach pin $pair {
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name]} {
      dict set arrivals $name [clock_arrival $pin]
    }
    lappend times [dict get $arrivals $name]
  }
  set skew [expr {[lindex $times 0] - [lindex $times 1]}]
  if {abs($skew) > abs($worst_skew)} {
    set worst_skew $skew
    set worst_skew_pair "[get_full_name [lindex $pair 0]] -> [get_full_name [lindex $pair 1]]"
  }
  if {abs($skew) > $skew_limit} {
    incr skew_misses
  }

  # Slice and top unit of each pair
  set units {}
  foreach pin $pair {
    set path [split [get_full_name $pin] /]
    if {[llength $path] > 2} {
      lappend units [lindex $path 0]
    } else {
      lappend units top
    }
  }
  set group [join [lsort $units] " "]
  if {![dict exists $skew_groups $group]} {
    dict set skew_groups $group {0 0 0.0 0.0}
  }
  lassign [dict get $skew_groups $group] count misses sum worst
  incr count
  if {abs($skew) > $skew_limit} {
    incr misses
  }
  set sum [expr {$sum + $skew}]
  if {abs($skew) > abs($worst)} {
    set worst $skew
  }
  dict set skew_groups $group [list $count $misses $sum $worst]
  puts $pair_file [format "%s\t%s\t%.1f\t%.1f\t%.1f" [get_full_name [lindex $pair 0]] \
    [get_full_name [lindex $pair 1]] [lindex $times 0] [lindex $times 1] $skew]
}
close $pair_file

puts "Clock skew across the slice boundary, launch less capture, no derate"
puts [format "  %-28s %8d" "register pairs" [llength $pairs]]
puts [format "  %-28s %8d" "clock pins" [dict size $arrivals]]
puts [format "  %-28s %8.1f ps (limit %.0f)" "worst skew" $worst_skew $skew_limit]
puts "      $worst_skew_pair"
puts [format "  %-28s %8d" "pairs over the limit" $skew_misses]
puts [format "  %-28s %8.1f ps" "worst skew with OCV" $worst_derated]
puts "  unit pairs with pairs over the limit, by count"
puts [format "    %-40s %6s %6s %8s %8s" "units" "pairs" "over" "mean" "worst"]
set rows {}
dict for {group figures} $skew_groups {
  lassign $figures count misses sum worst
  if {$misses > 0} {
    lappend rows [list $group $count $misses [expr {$sum / $count}] $worst]
  }
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts [format "    %-40s %6d %6d %8.1f %8.1f" {*}$row]
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set status 0
if {$skew_misses == 0} {
  puts "port_register_skew $corner: PASS"
} else {
  puts "port_register_skew $corner: FAIL, $skew_misses pairs more than $skew_limit ps apart"
  set status 1
}

set misses {}
if {[get_property [get_clocks clk] period] > $core_period} {
  lappend misses "clk period above $core_period ps"
}
if {$bare > 0 || $partial > 0} {
  lappend misses "[expr {$bare + $partial}] loaded drivers lack parasitics"
}
if {$unclocked > 0} {
  lappend misses "$unclocked registers have no clock"
}
if {$sram_count != 64} {
  lappend misses "$sram_count SRAMs linked, 64 expected"
}
if {$setup_wns < 0} {
  lappend misses [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend misses [format "hold WNS %.1f ps" $hold_wns]
}
if {[llength $misses] == 0} {
  puts "flat_timing $corner: PASS"
} else {
  puts "flat_timing $corner: FAIL, [join $misses {, }]"
  set status 1
}
exit $status

} message]} {
  fail "stopped: $message"
}
