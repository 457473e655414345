# ============================================================================
# top_views.tcl    Hand-off views of the routed top, one corner
# ============================================================================

# One corner a session: with several corners loaded, write_timing_model
# gives the fast view the slow clock-to-output.
set corner  $::env(VIEWS_CORNER)
set items   $::env(VIEWS_ITEMS)
set out_dir $::env(VIEWS_DIR)
set kit     $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]
set suffix  [dict get {slow ss typical tt fast ff} $corner]

foreach name {VIEWS_DB VIEWS_SPEF VIEWS_SLICE_LIBS} {
  if {![file exists $::env($name)]} {
    utl::error FLW 961 "$name: $::env($name) does not exist"
  }
}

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
read_liberty $::env(VIEWS_SLICE_LIBS)/tbu_slice_$corner.lib

read_db $::env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The mode files handed over keep the driving cells and derates, as
# sign-off reads them, and are written flat by the tool. The port budgets
# count from the mean arrival at the built tree, so the parasitics are in
# before the constraints are read.
if {$items eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_spef $::env(VIEWS_SPEF)
  read_sdc constraints/tbu_top.sdc
  write_sdc $out_dir/tbu_top.$mode.sdc
  exit
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The Liberty view is written without set_driving_cell, which
# write_timing_model would count into every arc, and without the derates,
# which the integrating level applies itself. Both are global lines here.
set ::SIGNOFF_MODE func
set sdc_file $out_dir/tbu_top_func_$suffix.sdc
set source [open constraints/tbu_top.sdc]
set target [open $sdc_file w]
while {[gets $source line] >= 0} {
  if {[string match set_driving_cell* $line] || [regexp {^set_timing_derate -(early|late) +[0-9.]+ -(cell|net)_delay$} $line]} {
    continue
  }
  puts $target $line
}
close $source
close $target
read_sdc $sdc_file
file delete $sdc_file

read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {"lib" in $items} {
  write_timing_model -library_name tbu_top_$suffix -cell_name tbu_top $out_dir/tbu_top_$suffix.lib
}

if {"lef" in $items} {
  write_abstract_lef -bloat_occupied_layers $out_dir/tbu_top.lef
}
