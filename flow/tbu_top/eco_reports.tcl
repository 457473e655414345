# ============================================================================
# eco_reports.tcl    Extraction and corner figures of the top ECO
# ============================================================================

# The technology LEF gives the cuts no resistance, so the platform's via
# values (its setRC.tcl) are set for the extraction only, and the tech gets
# its own values back after it. ASAP7 has one rule set, so every
# corner reads the same SPEF.
proc extract_wires {spef} {
  set saved {}
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [[ord::get_db_tech] findLayer $layer]
    lappend saved $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {cut ohms} $saved {
    $cut setResistance $ohms
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Pins over the slew, capacitance and fanout limits at one corner, by kind
proc electrical_violations {corner report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $report
  set pins {slew {} capacitance {} fanout {}}
  set kind ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [string match "*VIOLATED*" $line]} {
      dict lappend pins $kind [lindex $line 0]
    }
  }
  close $file
  return $pins
}

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set setup_ends [llength [find_timing_paths -path_delay max -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.001]]
    set hold_ends [llength [find_timing_paths -path_delay min -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.001]]
    set pins [electrical_violations $corner $::env(REPORTS_DIR)/eco_${stage}_${corner}_electrical.rpt]
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end \
      > $::env(REPORTS_DIR)/eco_${stage}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end \
      > $::env(REPORTS_DIR)/eco_${stage}_${corner}_hold.rpt
    utl::info FLW 761 [format "%-6s %-7s setup %7.1f ps TNS %9.1f ps %4d ends, hold %6.1f ps TNS %8.1f ps %4d ends, slew %3d cap %3d fanout %3d" \
      $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] $setup_ends \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] $hold_ends \
      [llength [dict get $pins slew]] [llength [dict get $pins capacitance]] [llength [dict get $pins fanout]]]
  }
}

# Slew at one clock pin at one corner, the worse of rise and fall, in the
# library's time unit (ps)
proc pin_slew {pin scene} {
  sta::redirect_string_begin
  report_slews -scenes $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    utl::error FLW 774 "no slew read for [get_full_name $pin]: $text"
  }
  expr {max($rise, $fall)}
}

# The clock pins of the top's own registers whose slew at one corner is
# over a limit, as a dict of pin name to slew. Sign-off holds every such
# pin to 60 ps at the typical corner. The tree's own buffers and the slices
# are left out.
proc clock_pins_over {scene limit} {
  set nets {}
  set tree_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set tree_cells [[$iterm getInst] getName] 1
      }
    }
  }
  set over {}
  set checked 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
          || [dict exists $tree_cells [$inst getName]]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [pin_slew [get_pins $name] $scene]
      incr checked
      if {$slew > $limit} {
        dict set over $name $slew
      }
    }
  }
  if {$checked == 0} {
    utl::error FLW 775 "no clock pins found"
  }
  utl::info FLW 776 "clock pins at $scene: [dict size $over] of $checked over [format %.1f $limit] ps"
  dict for {name slew} $over {
    utl::info FLW 780 "  $name [format %.1f $slew] ps"
  }
  return $over
}
