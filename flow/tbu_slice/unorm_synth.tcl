# ============================================================================
# unorm_synth.tcl    Packer unorm conversion synthesized for the ECO
# ============================================================================
# Run by yosys -c in the slice flow's environment. With UNORM_RTL it
# synthesizes tbu_unorm for one parameter set and writes both the generic
# gates and the mapped netlist. With UNORM_BLIF it maps the generic gates
# of an ECO patch that unorm_patch.py has cut out, to UNORM_OUTPUT.

yosys -import

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}

if {[info exists ::env(UNORM_RTL)]} {
  set name   tbu_unorm_w$::env(UNORM_WIDE)_n$::env(UNORM_NARROW)
  set output $::env(UNORM_SYNTH_DIR)/$name

  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top tbu_unorm \
    -G WIDE=$::env(UNORM_WIDE) -G NARROW=$::env(UNORM_NARROW) $::env(UNORM_RTL)
  hierarchy -check -top tbu_unorm
  yosys rename tbu_unorm $name

  synth -flatten -top $name -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  opt -purge
  write_blif -impltf $output.generic.blif
} else {
  set output $::env(UNORM_OUTPUT)
  read_blif $::env(UNORM_BLIF)
  hierarchy -check -auto-top
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# The same adder map, ABC script, libraries (RVT first), don't-use list and
# period as the slice's own synthesis.
extract_fa
techmap -map $::env(ADDER_MAP_FILE)
techmap
opt -fast -purge

set constraints [open $output.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

set abc_args [list -script $::env(SCRIPTS_DIR)/abc_speed.script -constr $output.constr \
  -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
foreach lib $::env(LIB_FILES) {
  lappend abc_args -liberty $lib
}
foreach cell $::env(DONT_USE_CELLS) {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# Ports driven straight from an input or a constant get a buffer, so that
# every output net of the module has a driving cell in the layout.
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

check -assert -mapped
yosys tee -q -o $output.stat stat

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
write_verilog -noattr -nohex -nodec $output.v
write_blif -impltf $output.blif
