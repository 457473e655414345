# ============================================================================
# slice_abstract.tcl    Slice LEF, Liberty, netlist and insertion delay
# ============================================================================

# One corner a session: with several corners loaded, write_timing_model
# gives the fast view the slow clock-to-output and hides hold at the top.
set corner  $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
set kit     $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, 25 ps of
# it at the clock port, so the view is written without set_driving_cell. It
# sets port delays and derates aside, and the boundary arcs are measured
# again below with port delays and derates of their own, so those lines are
# left out too.
set sdc_file $out_dir/tbu_slice_$corner.sdc
set source [open $::env(ABSTRACT_SDC)]
set target [open $sdc_file w]
while {[gets $source line] >= 0} {
  if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay|set_timing_derate) } $line]} {
    continue
  }
  puts $target $line
}
close $source
close $target
read_sdc $sdc_file

# The routed slice brings its extracted parasitics. The placed one, which
# CI uses, has estimates and ideal clocks.
proc annotate_parasitics {} {
  if {$::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
  } else {
    source $::kit/setRC.tcl
    estimate_parasitics -placement
  }
}
annotate_parasitics
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tbu_slice_$corner -cell_name tbu_slice $out_dir/tbu_slice_$corner.lib

# ----------------------------------------------------------------------------
# Insertion delay at the boundary registers
# ----------------------------------------------------------------------------
# Boundary registers take a D input from a data port through logic, or
# drive an output port. Scan ports are left out, because every flop is on
# a chain. The top delays its band branches by the mean.
source flow/tbu_slice/slice_timing.tcl

set data_inputs {}
foreach port [all_inputs] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}

set boundary {}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set boundary [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach cell [get_fanin -to $data_outputs -flat -startpoints_only -only_cells] {
  if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] ne "" && \
      ![string match ICG* [get_property $cell ref_name]]} {
    dict set boundary [get_full_name $cell] 1
  }
}

set arrivals {}
foreach name [dict keys $boundary] {
  set arrival [clock_arrival $name/CLK ""]
  if {$arrival eq ""} {
    set arrival 0.0
  }
  lappend arrivals $arrival
}
if {[llength $arrivals] == 0} {
  utl::error FLW 944 "no boundary registers found"
}
lassign [summary $arrivals] mean low high count
set target [open $out_dir/insertion_$corner.txt w]
puts $target [format "%s %.1f %.1f %.1f %d" $corner $mean $low $high $count]
close $target
utl::info FLW 945 [format "Insertion at %s: mean %.1f ps, %.1f to %.1f, %d boundary registers" \
  $corner $mean $low $high $count]

# ----------------------------------------------------------------------------
# Boundary arcs measured at the pins
# ----------------------------------------------------------------------------
# write_timing_model times the slice with ideal edges at its pins and without
# derates, and it adds the top's load at the output driver, ahead of the wire
# to the pin (1.7 kohm on res_data[7]). The top then read up to 53 ps better
# than flat timing. The clock-to-output and check tables are measured here
# and written over the tool's values. Outputs are measured by clock slew and
# by load at the pin, without derates, since the top derates the whole arc.
# Checks are measured by clock slew and data slew with the slice's derates,
# since the top derates no check. A load lumped at the pin leaves out the
# shielding of the top's own wire, so such an output reads a little worse
# than flat timing. Hold at an output uses the same late table, as before.
set clock_slews {5 20 40 80 160}
set data_slews  {5 20 40 80 160 320 640}
set loads       {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set period      [get_property [get_clocks clk] period]

set clock_port [get_ports clk]
set outputs    [all_outputs]
set inputs     {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}

set_clock_uncertainty 0 [get_clocks clk]
set_input_delay  0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set measured {}

# Slack of a port in ps, empty where no path is timed
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# A load set after the parasitics were reduced is timed only in part, so
# the parasitics are read again after each set_load.
set points {}
foreach load $loads {
  set_load $load $outputs
  annotate_parasitics
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set slack [port_slack $port slack_max_$edge]
        if {$slack ne ""} {
          dict lappend points "$name cell_$edge $clock_slew" [format %.3f [expr {$period - $slack}]]
          dict lappend points "$name ${edge}_transition $clock_slew" [format %.3f [get_property $port slew_max_$edge]]
        }
      }
    }
  }
}
dict for {key values} $points {
  lassign $key name group
  dict lappend measured "$name $group" $values
}
set_load 0 $outputs
annotate_parasitics

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set sram_cells [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  set row {}
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [port_slack $port slack_max_$edge]
        set hold  [port_slack $port slack_min_$edge]
        if {$setup ne ""} {
          dict lappend row "$name setup_rising $edge" [format %.3f [expr {$period - $setup}]]
        }
        if {$hold ne ""} {
          dict lappend row "$name hold_rising $edge" [format %.3f [expr {-$hold}]]
        }
      }
    }
  }
  dict for {key values} $row {
    dict lappend measured $key $values
  }
}

# One Liberty table group, rows by clock slew
proc table_group {indent group template columns key} {
  set rows {}
  foreach row [dict get $::measured $key] {
    lappend rows "\"[join $row {, }]\""
  }
  return [list "$indent$group\($template) \{" \
    "$indent  index_1(\"[join $::clock_slews {, }]\");" \
    "$indent  index_2(\"[join $columns {, }]\");" \
    "$indent  values([join $rows {, }]);" \
    "$indent\}"]
}

set lib_file $out_dir/tbu_slice_$corner.lib
set source [open $lib_file]
set lines [split [read $source] \n]
close $source

set text      {}
set templates 0
set pin       ""
set type      ""
set skip      0
set replaced  0
foreach line $lines {
  if {$skip} {
    if {[string trim $line] eq "\}"} {
      set skip 0
    }
    continue
  }
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    lappend text "${indent}lu_table_template(boundary_delay) \{" \
      "$indent  variable_1 : input_net_transition;" \
      "$indent  variable_2 : total_output_net_capacitance;" \
      "$indent  index_1(\"[join $clock_slews {, }]\");" \
      "$indent  index_2(\"[join $loads {, }]\");" \
      "$indent\}" \
      "${indent}lu_table_template(boundary_check) \{" \
      "$indent  variable_1 : related_pin_transition;" \
      "$indent  variable_2 : constrained_pin_transition;" \
      "$indent  index_1(\"[join $clock_slews {, }]\");" \
      "$indent  index_2(\"[join $data_slews {, }]\");" \
      "$indent\}"
    incr templates
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (\w+);} $line -> type
  if {$type eq "rising_edge" && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_\d+\)} $line -> indent group]} {
    if {![dict exists $measured "$pin $group"]} {
      utl::error FLW 946 "no clocked path measured to $pin"
    }
    lappend text {*}[table_group $indent $group boundary_delay $loads "$pin $group"]
    set skip 1
    incr replaced
    continue
  }
  if {$type in {setup_rising hold_rising} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    if {![dict exists $measured "$pin $type $edge"]} {
      utl::error FLW 947 "no $type check measured from $pin"
    }
    lappend text {*}[table_group $indent ${edge}_constraint boundary_check $data_slews "$pin $type $edge"]
    set skip 1
    incr replaced
    continue
  }
  lappend text $line
}

if {$templates != 1} {
  utl::error FLW 949 "$lib_file: no table template to place the measured tables after"
}
set target [open $lib_file w]
puts -nonewline $target [join $text \n]
close $target
utl::info FLW 948 "Boundary arcs: $replaced tables measured at the pins"

if {$corner ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/tbu_slice.v

# ----------------------------------------------------------------------------
# LEF with the reserved M6 tracks open
# ----------------------------------------------------------------------------

# The slice keeps every third M6 track free by an obstruction on it, which
# the bloated abstract turns into a full M6 blockage. Those tracks are
# opened again, and the tracks between them stay blocked.
set tech [ord::get_db_tech]
set m6   [$tech findLayer M6]
set die  [$block getDieArea]
set keep [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]

set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] < 2} {
  utl::error FLW 941 "the slice database shows no reserved M6 tracks"
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set width  [um [$die dx]]
set blocked "    LAYER M6 ;\n"
set bottom 0
foreach track $reserved {
  set top [expr {$track - $keep}]
  if {$top > $bottom} {
    append blocked "     RECT  0 [um $bottom] $width [um $top] ;\n"
  }
  set bottom [expr {$track + $keep}]
}
if {$bottom < [$die dy]} {
  append blocked "     RECT  0 [um $bottom] $width [um [$die dy]] ;\n"
}

set lef_file $out_dir/tbu_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_file.full
set source [open $lef_file.full]
set text [read $source]
close $source
if {![regsub {    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text $blocked text]} {
  utl::error FLW 942 "no M6 obstruction in the abstract to replace"
}
set target [open $lef_file w]
puts -nonewline $target $text
close $target
file delete $lef_file.full

utl::info FLW 943 "Abstract: [llength $reserved] reserved M6 tracks open, [um [$die dx]] x [um [$die dy]] um"
