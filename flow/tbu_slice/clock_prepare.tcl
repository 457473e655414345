# ============================================================================
# clock_prepare.tcl    Clock gates sized, SRAM clock pins held off the tree
# ============================================================================

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4
# and M5, and M5 has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
  utl::error FLW 878 "ICGx4_ASAP7_75t_L is not in the libraries"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis maps every clock gate to ICGx1. The root gate drives the whole
# gated tree, and each SRAM gate drives a 25 fF clock pin from a tap of
# that tree, so all of them are swapped to the x4 LVT gate. Its delay at SS
# is about half that of the x1.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 871 "$gates clock gates swapped to [$gate_master getName]"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macro sinks on a tree of their own, clocked apart
# from the flops that feed them. Each SRAM clock pin is taken off its clock
# gate here, and clock_repair.tcl puts it back once the register tree is
# built.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 877 "[$inst getName]/clk is not connected"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $iterm disconnect
}
utl::info FLW 872 "[dict size $::sram_clock_nets] SRAM clock pins held off the tree"
