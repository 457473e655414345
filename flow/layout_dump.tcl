# ============================================================================
# layout_dump.tcl    Instance boxes of a database by unit
# ============================================================================
# Usage: openroad -no_init -exit flow/layout_dump.tcl, with LAYOUT_DB (a
# database) and LAYOUT_TSV (the output: unit, x0, y0, x1, y1 in nm).

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_TSV) w]

set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

# Units by the leading instance name of the hierarchy
set units {
  u_slice* slice   *u_ram sram     u_input* input  u_packer* packer
  u_write_rotator* rotator  u_read_rotator* rotator  g_bank* bank
  u_unpacker* unpacker  u_resolve_reader* resolve  u_port* port
  u_tile_control* control  u_resolve_collector* resolve  u_axi_regs* axi
}

# Fill says nothing about the floorplan and would cover every gap.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match *FILLER* [$master getName]] ||
      [string match *DECAP* [$master getName]]} {
    continue
  }
  set unit other
  if {[string match TAPCELL* [$master getName]]} {
    set unit tap
  } else {
    foreach {pattern name} $units {
      if {[string match $pattern [$inst getName]]} {
        set unit $name
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$unit\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
