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
# it at the clock port, so the view is written without set_driving_cell. The
# top applies its own 5% derate to the slice's arcs, so only the SRAM derate
# for its typical-only Liberty stays.
set sdc_file $out_dir/tbu_slice_$corner.sdc
set source [open $::env(ABSTRACT_SDC)]
set target [open $sdc_file w]
while {[gets $source line] >= 0} {
  if {[string match set_driving_cell* $line]} {
    continue
  }
  if {[regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
    continue
  }
  puts $target $line
}
close $source
close $target
read_sdc $sdc_file

# The routed slice brings its extracted parasitics. The placed one, which
# CI uses, has estimates and ideal clocks.
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
}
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
