==========================================================
 Run T24: the top from synthesis on the short resolve loop
==========================================================

1  What was run
===============

The build machine was replaced, and the build folder was empty. Every
result of this record was built again from the committed files.

=====  ============================================  ==========================
run    command and inputs                            reached
=====  ============================================  ==========================
S12    ``make slice-abstract`` from an empty build,  GDS, views, sign-off
       then ``signoff run signoff/tbu_slice.toml``
U3     ``make slice-unorm-eco slice-unorm-abstract``  ECO GDS, views, sign-off
       on S12
T24    ``make top-final`` on S12's views: fenced     see section 4
       resolve stations, 7 credits, CUGR routes
=====  ============================================  ==========================

2  The slice again (S12)
========================

The rebuilt slice is the database of C4 and S11 figure for figure. The
flow's final report reads a worst setup slack of +2.24 ps, as in S10, and
the whole sign-off run ends::

    figures: ... synth_cells=22674 die_area_um2=11310 ... power_mw=28.482 period_ns=0.909 setup_slack_ns=0.006132 hold_slack_ns=0.006088 ...
    SIGNOFF PASS tbu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The slice's views give an insertion delay of 245.2 ps at SS, as before.
The slice and its views took about 55 minutes on 8 threads, beside a CI run.

3  The rounding ECO again (U3)
==============================

The late change on S12 repeats U2 exactly::

    [INFO FLW-0922] unorm stage, routed, extracted, slow: setup 4.6 ps, hold 161.4 ps
    unmoved_share: 25906 of 25996 frozen cells in place (99.65%), 0 moved, 90 removed, 9 resized in place, 2427 added

The changed slice's views are written by ``make slice-unorm-abstract``
(``flow/top_unorm.mk``). Their first version had no insertion delay at all
(0.0 ps), because the ECO's final SDC is the project's own, which
propagates the clock only once ``::clock_tree_built`` is set. With the flag
the changed slice reads 247.0 ps at SS, 1.8 ps more than the frozen one.
``make top-unorm`` then copies the routed top, checks that the changed
slice's LEF has the frozen pins, and merges the changed slice's GDS. The
sign-off of that build (``signoff/tbu_top_eco.toml``, ``[frozen]`` on the
top build) has not run, because no routed top of this RTL exists yet.

The ECO slice's own sign-off on U3 ends as U2 did::

    figures: ... synth_cells=24112 die_area_um2=11310 ... power_mw=29.243 period_ns=0.909 setup_slack_ns=0.004604 hold_slack_ns=0.007314 ... frozen_cells_displaced_pct=0.37796
    SIGNOFF OPEN tbu_slice-base (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults

The open record is the row that a release run from a clean checkout
writes into ``runs/signoff.csv``.

4  Run T24
==========

Synthesis gave 32,668 cells (32,660 without the slices), and placement
41,250 instances with a worst setup slack of -8.87 ps on ideal clocks, the
figures of trial T23. The station fences held 152 cells under each slice.

4.1  Clock drift
----------------

The tree stage balanced the groups on placement wires, measured their
drift on one CUGR route, and balanced again on placement wires against
the common target less each drift. The drift at SS:

======  ========  ========  ==========
column  north     south     slice pin
======  ========  ========  ==========
0       1.0       24.6      15.7
1       1.5       n/a       15.9
2       -10.1     23.1      6.9
3       -8.4      23.7      7.4
4       133.7     81.3      70.5
5       50.7      77.3      65.9
6       129.1     76.7      59.5
7       43.6      68.9      59.6
======  ========  ========  ==========

Every group of columns 4 to 7 drifts about 55 ps more than its neighbour
in columns 0 to 3, the slice pins too, so the cause lies in the trunk
above the taps. The trunk's global routes on T24's tree database, routed
again by CUGR in a session of their own, show it::

    clk_trunk_2_net   guides M1 2 M2 2 M3 2 M4 2 M5 2 M6 5 M7 2  x 228.0-342.0 y 9.1-22.2
    clk_trunk_3_net   guides M1 3 M2 3 M3 3 M4 3 M5 2 M6 1      x 115.1-342.0 y 21.7-22.2
    clk_trunk_6_net   guides M1 2 M2 2 M3 2 M4 5 M5 2           x 568.9-681.7 y 8.0-22.2
    clk_trunk_7_net   guides M1 3 M2 3 M3 3 M4 8 M5 3           x 567.7-794.6 y 4.6-22.2

The western trunk runs its long spans on M6 and M7. The eastern trunk runs
its 113 um and 227 um spans on M4, the thinnest horizontal layer that
clocks may use, with a detour of up to 17 um south. CUGR picks the layer
per net, so the two halves of a balanced trunk differ by about 55 ps. The
tap nets themselves cross the slice row straight on M7 (``clk_tap_4_net``
x 510.7 to 512.4 um, y 21.7 to 135.7 um). The extra 60 to 80 ps of the
4_north and 6_north groups lie below their column roots and were not
traced.

Since the largest drift sets the common target, the second balancing
raised it from 608.2 ps to 735.2 ps at SS and put 3 to 16 stages in front
of every group, which then ended about 15 to 27 ps late at SS and 15 to
28 ps early at FF. The fix that follows is a trunk routed on M6 and M7
only, so that its latency no longer depends on the router's choice of
layer.

4.2  Routing stage
------------------

The tree stage no longer repairs timing on placement wires (T22's repair
there made no progress in 1,100 iterations). Its own timing after the
second balancing shows why: on placement wires every group is early by
its drift, and the report read -493.5 ps of setup and -587.5 ps of hold.
The routing stage repairs on its CUGR routes, where the drift is in the
clock arrivals.

Its first attempt stopped in repair::

    [INFO FLW-0971] 0 nets with uncovered pins routed again after CUGR
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_axi_regs/read_offset_q\[9\]$_DFF_P_/QN' and net 'u_axi_regs/_083_' at grid (2565, 21945): found route to 1 pins, expected 2

CUGR had reported every pin covered (FLW-0971 counts the GRT-0304 nets),
and a second CUGR route of the same database in a session of its own
covered every pin of this net. A first wrapper routed such a net again by
the incremental router and ran repair again. The same nets failed again
after that reroute, so the wrapper now keeps a net that fails twice out of
repair with dont_touch and leaves it to the timing ECO stage
(``flow/tbu_top/pre_global_route.tcl``). Each retry starts
``repair_design`` over. The third attempt of the stage was stopped after
21 minutes at net 21,000 of 42,110, with 44 retries on 27 nets::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_resolve_collector/fifo_data\[1040\]$_DFFE_PP_/QN' and net 'u_resolve_collector/_00553_' ...
    [WARNING FLW-0973] repair_design stopped on net u_resolve_collector/_00553_, routed again (attempt 43)

24 of the 27 nets are driven from a scan flop's QN pin. Since every flop
of the design drives from QN (SDFHx1 has no Q), the pin alone does not
explain it, and the cause inside the tree builder was not found. A retry
per net costs a whole pass of ``repair_design``, so this wrapper cannot
finish on the top. The next attempt must find the failing nets in one
pass, or repair on placement wires with the drift given as clock latency.

4.3  Measurement on global routes without repair
------------------------------------------------

To see where T24 stands on the routes, its tree database was routed once
more in a scratch folder with the stage's repair and antenna repair off
(``SKIP_INCREMENTAL_REPAIR=1``, ``SKIP_ANTENNA_REPAIR=1``). With antenna
repair on, that stage had first stopped on its placement check::

    clk_column_root_5_north (BUFx12f_ASAP7_75t_R) overlaps TAP_TAPCELL_ROW_494_2156 (TAPCELL_ASAP7_75t_R)
    clk_tap_5 (BUFx12f_ASAP7_75t_R) overlaps TAP_TAPCELL_ROW_78_1832 (TAPCELL_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

The trunk cells were placed clear of each other but not of the tap cells.
``clock_roots.tcl`` now keeps them clear of every fixed cell; on T24's
placement the two overlaps are gone (checked with the script alone, not
with a new tree stage). On the routes, without repair::

    Band clock skew, after global route (ps)
    corner slice_pin insertion      band band_skew worst_group      aclk aclk_skew
    slow       571.7     245.2     787.9     -29.0      -116.5     747.3     -40.5
    fast       357.7     146.7     490.5     -13.9       -66.0     441.4     -49.1

The worst group is 116.5 ps early at SS, so the drift correction did not
hold on this route, which CUGR made afresh with the new stages in. The
worst setup paths end at scan enable pins (-226.4 ps, ``u_port3``
subpass data), which the flow leaves free and sign-off holds in func
mode, and worst hold is -94.0 ps in the AXI registers. TNS read
-339.5 ns. No repaired figure exists for T24.

5  What stays open
==================

T24 is not routed. Three causes stand in its way, each with its fix
written or named: the repair on CUGR routes that stops on nets it cannot
follow (section 4.2), the eastern trunk on M4 (section 4.1, not fixed),
and the trunk cells on tap cells (section 4.3, fixed in the script, not
yet run through a tree stage). Every top item stays in
``signoff/pending`` with its T19 figure.
