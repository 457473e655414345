===============================================
 Runs T14 and T15: top clock trunk and columns
===============================================

1  What was run
===============

T14 rebuilt the top from synthesis on the slice views of the signed-off
slice (run S10) and replaced the split clock roots of runs T11 to T13 with
one balanced trunk. The trunk is a binary tree of ``BUFx12f`` along the
south side of the slice row and ends in a tap under each slice clock pin.
Each tap drives its slice clock pin and the root of its column's band
registers. Delay stages (SLVT ``BUFx2``) then bring every column and every
slice boundary to one latency. T14 ran to global routing and was stopped
there.

T15 is the clock tree stage of T14 again on the same placement, with a north
and a south tree for each column (section 3). It was run in a scratch
folder from the committed scripts and its database was taken on into the
build. Both runs use four threads.

2  T14: one tree for each column
================================

The first tree stages showed two faults of the scripts, both fixed before
the result below:

- The tree builder and detailed placement moved every column root into the
  north band, over 100 um from its tap, because the roots were only
  ``PLACED``. The two resolve collector columns then came out 56 and 106 ps
  late at SS. The trunk cells are now put on row sites and fixed.
- A delay stage inserted in the database left its driving net with the old
  wire estimate, and the next measurement read 44 ps early. The wires are
  now estimated again before each measurement.

After the tree and the delay stages the column means met their targets
(ps, nominal, from the stage's own report)::

    Band clock skew, after the tree (ps)
    corner slice_pin insertion      band band_skew worst_column      aclk aclk_skew
    slow       414.6     245.2     650.7      -9.1       -16.1     652.0       1.3
    fast       249.2     146.7     402.4       6.4        11.5     386.7     -15.7

Timing repair after the tree left setup at -86.6 ps (TNS -118.7 ns) and hold
at -37.2 ps. The worst setup path shows the cause. It runs from
``resolve_ready`` into the resolve collector's output register, whose clock
arrives at 565 ps (SS), while the port budget's reference register of
column 2 sits at 698 ps::

    1474.1 ^ u_resolve_collector/resolve_data[50]$_DFFE_PP_/CLK
     -86.6   slack (VIOLATED)

The column means were on target, but inside a column the registers spread
over about 130 ps. A column's registers lie in both bands, on either side of
the slice, and the tree builder's branch points for them fell over the slice,
where no cell can stand.

At global routing (0 overflow, 13.8% of resources) setup read -488.6 ps
before repair and -257.3 ps (TNS -569.4 ns) after it, and hold -242.8 ps over
4,226 endpoints. The worst hold path, read again on the same global routes
in a session of its own, has a column clock net of 84 fF whose leaf buffer
takes 274 ps::

    485.4 ^ clkbuf_3_1_0_clk_column_3/Y (BUFx24_ASAP7_75t_R)
    759.5 ^ clkbuf_leaf_48_clk_column_3/Y (BUFx24_ASAP7_75t_R)
    -248.1   slack (VIOLATED)

The tree's nets between the bands carry the clock's double-spacing rule,
which does not fit the reserved M6 tracks over the slices, so the global
router takes them round the slice row. T14 was stopped during hold repair
at global routing.

3  T15: north and south trees
=============================

Each column now has a south root under its tap and a north root just above
the slice row, and the tree builder gets only the nets that have registers
(the south side of columns 5 to 7 has none). No clock net of the tree
builder crosses the slice row. The tap to north root wire is the project's
own net, without the double-spacing rule, and runs straight over the slice
on M7.

The target of every group and slice boundary came out at 608.2 ps (SS) and
365.8 ps (FF), 43 ps earlier than in T14. No slice needed a stage. The
column groups took 2 to 10 stages and ``aclk`` 29. The stage's own report::

    Band clock skew, after repair (ps)
    corner slice_pin insertion      band band_skew worst_group      aclk aclk_skew
    slow       360.5     245.2     607.1       1.5         8.1     613.9       6.8
    fast       217.3     146.7     368.6       4.6        11.0     362.8      -5.8

Repair after the tree, over both corners in one session with placement
parasitics (setup from SS, hold from FF), compares with T14 as follows:

=====================  =========  =========
figure                 T14        T15
=====================  =========  =========
setup WNS (ps)         -86.6      -43.3
setup TNS (ns)         -118.7     -9.2
hold WNS (ps)          -37.2      +10.1
hold buffers           96         5,438
stage time (min)       59         37
=====================  =========  =========

The worst setup paths of T15 still run from ``resolve_ready`` into the
resolve collector's 256 output data registers, under the 500 ps input
budget of the resolve port.

At global routing T15 ended with no overflow (13.45% of resources) and
with every hold path met at FF (+0.11 ps, 4,057 hold buffers from the
repair there). Setup at SS read -241.0 ps before repair, worst at the
slices' ``scan_en`` pins, and -137.6 ps after it (TNS -203.5 ns), worst at
the resolve collector's output data registers. With global-route
parasitics the band registers moved later than the slices' boundary
registers by about 60 ps::

    Band clock skew, after global route (ps)
    corner slice_pin insertion      band band_skew worst_group      aclk aclk_skew
    slow       400.8     245.2     709.0      63.1        94.5     633.4     -75.6
    fast       246.7     146.7     452.6      59.2        89.3     372.9     -79.7

The delay stages were set on placement parasitics, with clock wires taken
as M5. The column trees and the stage chains came out slower on their
global routes than the trunk to the slice pins, which the stages cannot
follow once they are in. A second balancing of the stages on global-route
parasitics, before timing repair there, is the next change to the flow. It
was not made in this pass.

4  Detailed routing
===================

Detailed routing of T15 started on eight threads. Its first pass ended
after 25 minutes with 12,440 violations, and the second pass was at 6,844
when this record was written::

    [INFO DRT-0199]   Number of violations = 12440.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 60% with 6844 violations.

The run had not ended, so the top has no routed database, GDS, extracted
timing or sign-off run from this pass, and the flat timing check has not
run.

5  Not checked
==============

T15's clock tree was judged on placement parasitics and its global route on
the router's estimate. Neither has been extracted. The scan shift check
(20 chains) and the four-state reset check pass on T15's netlist at global
routing with the signed-off slice netlist (``make scan-shift
reset-four-state`` with ``CHECK_TOP_NETLIST`` pointed at it)::

    scan_shift: PASS, 20 chains
    reset_four_state both: PASS

The ``aclk`` delay chain of 29 stages splits its corner error (+2.0 ps at
SS, -8.0 ps at FF after the tree).
