# ============================================================================
# clock_roots.tcl    Core clock trunk with one tap per slice
# ============================================================================

# The trunk is built here, before the tree builder runs, as a balanced
# binary tree along the south side of the slice row. Each slice has a tap
# under its clock pin, and the tap also drives the root of that slice
# column's band registers. The slice and its band registers therefore share
# every buffer down to the tap, so OCV only acts on what lies below it. The
# tree builder then builds the column trees alone (CTS_ARGS -clk_nets).
# Hooks are sourced inside a procedure, so what the procedures below share
# is global.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::trunk_master [$db findMaster $::env(TOP_CLOCK_ROOT_CELL)]
if {$::trunk_master eq "NULL"} {
  utl::error FLW 961 "no master $::env(TOP_CLOCK_ROOT_CELL) for the clock trunk"
}

set clk_port [$block findBTerm clk]
set clk_net  [$clk_port getNet]
set pin_box  [$clk_port getBBox]
set core     [$block getCoreArea]

# ----------------------------------------------------------------------------
# Slice clock pins and the tap row
# ----------------------------------------------------------------------------

set taps {}
set row_bottom {}
set row_top {}
for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice$index]
  if {$slice eq "NULL"} {
    utl::error FLW 962 "no instance u_slice$index"
  }
  set box [[$slice findITerm clk] getBBox]
  lappend taps [list $index [expr {([$box xMin] + [$box xMax]) / 2}]]
  set slice_box [$slice getBBox]
  if {$row_bottom eq "" || [$slice_box yMin] < $row_bottom} {
    set row_bottom [$slice_box yMin]
  }
  if {$row_top eq "" || [$slice_box yMax] > $row_top} {
    set row_top [$slice_box yMax]
  }
}
set ::tap_y   [expr {$row_bottom - round($::env(TOP_CLOCK_TAP_OFFSET_UM) * $dbu)}]
set ::segment [expr {round($::env(TOP_CLOCK_TRUNK_SEGMENT_UM) * $dbu)}]
set north_y   [expr {$row_top + round(($::env(TOP_CLOCK_TAP_OFFSET_UM) + 1.0) * $dbu)}]

# The trunk cells are put on a legal site of the row at or below y and
# fixed, so that neither the tree builder nor detailed placement moves them.
# Left PLACED, every column root ended up in the north band, over 100 um
# from its tap, and the columns' latency rose by up to 130 ps. A cell goes
# one row lower where an earlier trunk cell or a fixed cell already stands.
# Taps were left out of that list in run T24, and two trunk cells then
# overlapped tap cells, which stopped the routing stage's placement check
# (DPL-0033).
set ::trunk_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::trunk_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  }
}

proc place_trunk_cell {inst x y} {
  set block  [ord::get_db_block]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && [$box xMin] <= $x && $x < [$box xMax]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $rows] {
    lassign $entry row_y row
    set site    [[$row getSite] getWidth]
    set origin  [lindex [$row getOrigin] 0]
    set site_x  [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
    set free 1
    foreach box $::trunk_boxes {
      lassign $box x0 y0 x1
      if {$y0 == $row_y && $site_x < $x1 && $x0 < $site_x + $width} {
        set free 0
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $site_x $row_y
      $inst setPlacementStatus FIRM
      lappend ::trunk_boxes [list $site_x $row_y [expr {$site_x + $width}]]
      return
    }
  }
  utl::error FLW 967 "no row for [$inst getName] at or below y [expr {double($y) / [$block getDbUnitsPerMicron]}] um"
}

proc trunk_buffer {name input_net x y {net_name ""}} {
  if {$net_name eq ""} {
    set net_name ${name}_net
  }
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $::trunk_master $name]
  set net   [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_trunk_cell $inst $x $y
  return $net
}

# A branch runs along the tap row to the centre of its taps, with repeaters
# at equal steps no longer than one segment. Both halves of every branch
# then see the same wire and the same stages, so the taps arrive together.
proc trunk_branch {input_net from_x taps} {
  set first [lindex $taps 0 1]
  set last  [lindex $taps end 1]
  set x     [expr {($first + $last) / 2}]
  set steps [expr {max(1, int(ceil(double(abs($x - $from_x)) / $::segment)))}]
  set net   $input_net
  for {set step 1} {$step < $steps} {incr step} {
    set repeater_x [expr {$from_x + ($x - $from_x) * $step / $steps}]
    set net [trunk_buffer clk_trunk_[incr ::trunk_count] $net $repeater_x $::tap_y]
  }
  if {[llength $taps] == 1} {
    return [trunk_buffer clk_tap_[lindex $taps 0 0] $net $x $::tap_y]
  }
  set net  [trunk_buffer clk_trunk_[incr ::trunk_count] $net $x $::tap_y]
  set half [expr {[llength $taps] / 2}]
  trunk_branch $net $x [lrange $taps 0 [expr {$half - 1}]]
  trunk_branch $net $x [lrange $taps $half end]
  return $net
}

# ----------------------------------------------------------------------------
# Band registers by slice column
# ----------------------------------------------------------------------------

# A band register belongs to the slice whose column holds its centre. The
# columns meet midway between the clock pins, and the row's ends belong to
# slices 0 and 7. Each column has a north and a south group, on either side
# of the slice row. One tree over both groups put its branch points over the
# slice, where no cell can stand, and its registers spread over 130 ps.
set slice_middle [expr {($row_bottom + $row_top) / 2}]
set band_sinks {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column 0
  for {set index 1} {$index < 8} {incr index} {
    if {$x >= ([lindex $taps $index-1 1] + [lindex $taps $index 1]) / 2} {
      set column $index
    }
  }
  set side [expr {[$box yMin] > $slice_middle ? "north" : "south"}]
  dict lappend band_sinks ${column}_$side $iterm
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {max([$pin_box yMin], [$core yMin])}]
set ::trunk_count 0
set root_net [trunk_buffer clk_root $clk_net $root_x $root_y]
trunk_branch $root_net $root_x $taps

# ----------------------------------------------------------------------------
# Taps: slice clock pin and column root
# ----------------------------------------------------------------------------

# Each tap drives three feed buffers that no later step changes: one for
# the slice clock pin and one in front of each column root. The south feed
# and root stand under the tap, and the north ones just above the slice
# row, so that each group's tree starts inside its own band. The delay
# stages go in between a feed and what it drives, so adding or removing a
# stage on global routes reroutes only a short net beside the feed, never
# the tap net that crosses the slice row.
foreach tap $taps {
  lassign $tap index x
  set tap_net [$block findNet clk_tap_${index}_net]
  set slice_pin [[$block findInst u_slice$index] findITerm clk]
  set slice_net [trunk_buffer clk_slice_feed_$index $tap_net $x $::tap_y]
  $slice_pin disconnect
  $slice_pin connect $slice_net

  foreach side {south north} root_y [list [expr {$::tap_y - [$::trunk_master getHeight]}] $north_y] {
    set group ${index}_$side
    if {![dict exists $band_sinks $group]} {
      dict set band_sinks $group {}
      continue
    }
    set feed_net   [trunk_buffer clk_column_feed_$group $tap_net $x $root_y]
    set column_net [trunk_buffer clk_column_root_$group $feed_net $x $root_y clk_column_$group]
    foreach iterm [dict get $band_sinks $group] {
      $iterm disconnect
      $iterm connect $column_net
    }
  }
  utl::info FLW 963 [format "tap %d at x %.2f um: slice clock pin, %d south and %d north band sinks" \
    $index [expr {double($x) / $dbu}] [llength [dict get $band_sinks ${index}_south]] \
    [llength [dict get $band_sinks ${index}_north]]]
}

foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] ne "NULL" && [[$iterm getInst] getName] ne "clk_root"} {
    utl::error FLW 965 "clk still drives [[$iterm getInst] getName]"
  }
}
utl::info FLW 966 "clk trunk: $::trunk_count trunk buffers, 8 taps"

# The tree builder builds only the column trees and aclk.
set tree_nets {}
dict for {group sinks} $band_sinks {
  if {[llength $sinks]} {
    lappend tree_nets clk_column_$group
  }
}
lappend tree_nets aclk
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
