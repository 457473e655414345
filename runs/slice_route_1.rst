=====================================
 Run S9: slice from placement to GDS
=====================================

1  What was run
===============

The run takes the placed slice of run S8 through ``make slice-cts``,
``make slice-grt``, ``make slice-route`` and ``make slice-final`` at eight
threads, then writes the views for the top with ``make slice-abstract``.
Timing in the flow is at SS and FF with 5% OCV, 27 ps of setup and 8 ps of
hold uncertainty and a hold margin of 10 ps. After the tree it uses
placement parasitics, after global routing the router's estimates, and at
the end the extracted SPEF, read into each corner.

2  Cause and fix
================

2.1  SRAM clocks
----------------

The tree builder puts each SRAM clock gate on a macro tree of its own. On
that tree the SRAM clock pins arrived 45 to 57 ps (SS) after the flops that
feed them. ``clock_prepare.tcl`` now holds the SRAM clock pins off the tree,
and ``clock_repair.tcl`` hangs each SRAM clock gate from the node of the
register tree that best matches those flops at SS and FF together.

A first attempt also let the gates hang from the root gate's own net. Eight
more loads on that ICGx1 net moved every gated flop from about 340 to 541 ps
(SS), so the root net is no longer a candidate. The ICGx1 gates took about
125 ps at SS to drive an SRAM clock pin, which no tap of the tree could
absorb. Every clock gate is now swapped to ``ICGx4_ASAP7_75t_L`` before the
tree is built, and the SRAM clock pins then land within one tree level of
their flops:

::

    g_bank[1].u_bank/g_sram[0].u_sram/u_ram  slow  371.4  343.5  335.6  346.1  +27.9  174
    g_bank[2].u_bank/g_sram[0].u_sram/u_ram  slow  320.6  345.5  335.6  348.1  -25.0  174

The taps are one buffer level (about 50 ps at SS) apart, so an SRAM lands
either about 25 ps early or about 26 ps late. Six of the eight are late.

2.2  Test enable of the clock gates
-----------------------------------

After the tree, the worst setup paths ran from ``scan_en`` to the test
enables of the clock gates (-441 ps at SS), which sit at the root of the
tree, about 400 ps ahead of the registers whose mean arrival the input
budget counts from::

    u_root_gate/u_icg/SE (ICGx1_ASAP7_75t_R)  906.53 1347.92 -441.39 (VIOLATED)

Sign-off never times this check, because ``func`` holds ``scan_en`` at 0 and
``shift`` runs at 10 ns. The flow's own constraints after the tree set it
false for setup, with the reason above it, and keep its hold check.

2.3  Hold repair on the merge loop
----------------------------------

The nets from the SRAM read data to the SRAM write pins (711 nets) are
``dont_touch`` during repair after the tree and at global route, so hold
buffers for the write pins go on the flop side of the forwarding mux.
``check_merge_loop.tcl`` counts the hold buffers on those nets in the
routed slice.

2.4  Clock root spacing on M6
-----------------------------

The first detailed route fell from 8,158 markers to 4 by the eighth
iteration, and then stayed at 4, all on M6 between ``clk`` and the
obstructions over the reserved tracks::

    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer          M6
    Metal Spacing        4

The tree builder gives its root nets (10 nets, ``clk`` among them) a rule of
double spacing, which a wire on the track next to a reserved track can't
meet. The run was stopped in its eleventh iteration.
``route_prepare.tcl`` now takes the rule off before detailed routing, and
detailed routing was run again from the same global route.

The second detailed route reached 0 markers, but the count of M6 shapes on
reserved tracks, then a hook after detailed routing, stopped the stage on a
call that this OpenROAD no longer has (``dbWire getShapes``) before the
database was written. The count now walks the wires with
``dbWirePathItr`` and runs on the saved ``5_route.odb`` from
``make slice-route``, and detailed routing was run a third time.

3  Figures
==========

The stages compare as follows. Slack is the worst at SS for setup and the
worst at either corner for hold, in ps, with the flow's own constraints.

===========================  ========  =========  =========  ========  ===  ======  =======  ==========
stage                        WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC  cells   buffers  area (um2)
===========================  ========  =========  =========  ========  ===  ======  =======  ==========
placement (S8), ideal clock  -1.98     -6.2       +19.7      n/a       n/a  22,481  0        n/a
tree, before repair          -43.46    -35,220    -26.22     n/a       n/a  n/a     0        5,749
tree, after repair           -2.89     -9.37      +10.11     n/a       n/a  n/a     549      n/a
global route, after repair   -8.22     -33.34     +9.92      0         n/a  n/a     558      n/a
final, extracted SPEF        -1.50     -2.21      +7.27      0         0    23,812  558      5,813
===========================  ========  =========  =========  ========  ===  ======  =======  ==========

The buffers column counts hold buffers. The final cell count leaves out
32,854 fill cells, 2,176 taps and the eight SRAMs, and the area is the
flow's design area (54% of the core). Each corner on its own reads as
follows (ps):

=======================  ========  ========  =======  =======
stage                    setup SS  setup FF  hold SS  hold FF
=======================  ========  ========  =======  =======
tree, after repair       -2.89     +134.26   +27.28   +10.11
global route             -8.22     +131.38   +27.75   +9.92
final, extracted SPEF    -1.50     +135.25   +27.22   +7.27
=======================  ========  ========  =======  =======

Global routing used 30% of M2, 37% of M3, 14% of M4, 13% of M5 and 3% of M6, and
detailed routing took 29 minutes to 0 markers. No M6 shape of the slice
touches a reserved track::

    [INFO FLW-0885] reserved M6 tracks: 0 of 699 M6 shapes touch one of 550 tracks

At the end the worst setup path is a resolve output against its budget
(``res_data[19]``, -1.50 ps), and the worst hold path a write input register
at FF (+7.27 ps). The merge loop keeps +382.4 to +438.7 ps at SS with the
extracted SPEF (``g_bank[3]``, buffer 0, is the worst), and the unorm stage
+311.2 ps. No hold buffer is on the merge loop:

::

    [INFO FLW-0887] hold buffers: 558 in the slice, 0 on the merge loop (463 driving cells, 71 other buffers)

The SRAM clock pins against the mean of the flops that feed them are, from
the extracted SPEF:

=========  ========  ============  ============
bank       buffer    skew SS (ps)  skew FF (ps)
=========  ========  ============  ============
0          0         -24.4         -17.8
0          1         +26.4         +11.3
1          0         +28.7         +13.7
1          1         +24.0         +9.9
2          0         -25.0         -17.4
2          1         +27.3         +12.3
3          0         +21.6         +5.6
3          1         +25.5         +9.5
=========  ========  ============  ============

The views for the top measure the clock insertion delay from the slice's
clock pin, with an ideal edge there, to its 947 boundary registers:

=======  =========  ========  ========
corner   mean (ps)  min (ps)  max (ps)
=======  =========  ========  ========
SS       245.2      236.0     253.2
TT       182.5      174.5     187.5
FF       146.7      139.3     151.1
=======  =========  ========  ========

4  Sign-off
===========

The whole sign-off run (``signoff run signoff/tbu_slice.toml -j 8``, 13
minutes) ends in ``SIGNOFF FAIL``. Every layout, logic and deck check passes
on its items: routing (0 router markers), DRC (0 judged markers, 17,107 in
rules that stock blocks break too), LVS by tracing, antenna, IR drop,
placement, macros, grid, equivalence, RTL match, structure, crossings,
gate-level simulation, clocks and electrical. They report FAIL only because
the pending list still holds a row for each of them from before routing,
and a row under which nothing fails must go. The checks that fail on their
own figures are these:

=======  ==================================================  ================
check    item                                                figure
=======  ==================================================  ================
slack    output_setup/func/SS at ``res_data[19]``            -4.5 ps, 4 ends
slack    setup/func/SS at lane 0 unpacker ``data[16]``       -0.7 ps, 1 end
mutants  all                                                 83.3% (25 of 30)
record   no row in ``runs/signoff.csv``                      not recorded
=======  ==================================================  ================

Its main figures are:

=====================  ==========
figure                 value
=====================  ==========
setup slack (SS)       -4.535 ps
hold slack (FF)        +6.088 ps
clock latency (SS)     283.7 ps
clock skew             19.3 ps
port skew              9.8 ps
clock slew (TT)        17.5 ps
power                  28.49 mW
IR drop                0.376% (2.63 mV)
utilization            53.5%
placed cells           23,812
wire length            135,151 um
=====================  ==========

The IR drop is fed at the 456 VDD and 432 VSS stack positions over the M5
straps, and stays under the slice's 1% share.

With the pending list brought up to date, the run was repeated from a clean
clone of the committed tree with ``--record`` (21 minutes at five cores),
which wrote ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN tbu_slice (not signed off): 26 passed; open: mutants, slack;
    not applicable: frozen, antenna, rebuilt, levels, goals, record

5  Not checked
==============

No fix of the two setup misses was run. Both are within 5 ps, and a
repair needs a new global and detailed route. A global route from the same
tree with ``SETUP_SLACK_MARGIN = 10`` (scratch folder) ended at -8.76 ps
against -8.22 ps, with TNS -25.6 ps against -33.3 ps, so a margin alone does
not close the packer stage 1 paths that bind there. The skew of the SRAM clock
pins is one tree level, not zero. The flow's own checks (the reserved M6
tracks and the merge loop) were each seen to fail on a bad input in
``tests/cases/``, and run as faults in sign-off. The views were written
from this database, but the top has not yet been built on them. ``make ci``
was not run after these changes, because it writes the placed views over
the final ones. All SRAM figures rest on its typical-only Liberty with a
10% derate and are estimates.
