=======================================================================
 Runs T26F and T26G: the top's timing ECO with both slices, signed off
=======================================================================

1  What was run
===============

The build folder of T26, S13 and U4 was still on the machine, so no level
was built again. Run T26F is the top's timing ECO stage (``make top-eco``)
on the routed T26, with three changes made after the T26E repair of record
top_route_8. T26FU is the same routed top with the slice of the late change
(``make top-unorm``). The stage ran on twelve threads.

2  Changes
==========

2.1  One ECO for both slices
----------------------------

The late change leaves the slice's pins and outline as they were, but its
timing views are not the same. ``wr_ready``, where the frozen top's worst
setup path starts, leaves the changed slice 12.0 ps later at SS (5.8 ps at
FF), and ``res_data[4]`` 11.3 ps later. Timed with the changed
slice, T26 read:

==========  ========================  =======================
corner      frozen slice (S13)        changed slice (U4)
==========  ========================  =======================
SS setup    -7.8 ps, 1 endpoint       -20.4 ps, 46 endpoints
FF hold     -9.1 ps, 80 endpoints     -9.1 ps, 80 endpoints
==========  ========================  =======================

Since one routed top takes either slice, the repair session now loads six
corners, SS, TT and FF with each slice's views (``CORNERS`` in
``flow/top_eco.mk``), and repairs against the worst of them. The repair
met every corner with its 5 ps margin:

.. code-block:: text

   repair slow          setup   8.4 ps, hold 21.3 ps, slew 0
   repair typical       setup 106.9 ps, hold 12.0 ps, slew 0
   repair fast          setup 155.2 ps, hold  5.0 ps, slew 0
   repair slow_unorm    setup   5.7 ps, hold 21.3 ps, slew 0
   repair typical_unorm setup 106.9 ps, hold 12.0 ps, slew 0
   repair fast_unorm    setup 155.2 ps, hold  5.0 ps, slew 0

The repair added 161 cells (153 of them hold buffers), resized one, swapped
one in place and moved none, and 327 nets changed.

2.2  Clock pin over the slew limit
----------------------------------

T26's sign-off failed its clocks check on one pin,
``u_port0_reset_sync/stage2``, at 62.9 ps of slew at TT (limit 60). The
synchronizer's cells are fixed in the top row over the channel between
port 0's slices, and the tree builder had put the second stage on a leaf
whose other 15 registers stand 90 um away, at the far end of one long leaf
wire. The stage now finds every register clock pin within 5% of the limit
at TT and moves it to the nearest leaf buffer of the same clock, before the
repair, so that the repair times the new arrival:

.. code-block:: text

   [INFO FLW-0776] clock pins at typical: 1 of 7056 over 57.0 ps
   [INFO FLW-0780]   u_port0_reset_sync/stage2$_DFF_PN0_/CLK 62.9 ps
   [INFO FLW-0778] clock pin u_port0_reset_sync/stage2$_DFF_PN0_/CLK, 62.9 ps at typical:
                   moved from clknet_leaf_4_clk_column_1_north to clknet_leaf_1_clk_column_1_north,
                   32.5 um from its driver

Both leaf nets are then rerouted with the other changed nets. The check
leaves out the tree's own buffers, as sign-off's does. Their inputs on the
trunk read up to 95.4 ps at TT, which no check limits.

2.3  New nets in the routing session
------------------------------------

The first routing session ended after 56 minutes with 0 router
violations and ``FLW-0770 the ECO left unrouted nets``. None of the 161
nets that the repair session had made (one for each added buffer) had a
guide after the incremental global route, so the detailed router never
routed them. The incremental router takes a net that it sees made or
reconnected in its own session. The routing session now destroys each new
net and makes it again with the same name and pins, and it stops if any
changed net is left without guides. A probe on the same database gave all
327 changed nets their guides.

2.4  Extraction before the database was written
-----------------------------------------------

The routing session extracted its own parasitics for its report and wrote
the database afterwards. The extraction orders every net's wires into
joined paths with stacked vias and drops the detailed router's patches,
and those paths do not come back unchanged through DEF. T26F's sign-off
therefore found the routing and the GDS broken although the router had
read 0 violations (section 3). Sign-off notes the same cause itself
(``no wire has a patch: extract_parasitics drops them, so write the
database and the DEF before it``). The same database written before the
extraction keeps the router's form (checked with ``write_def`` on the
repair database before and after an extraction, net
``aclk_delay_10_net``). The routing session now writes its database first,
and T26G is that session run again on the same repair.

3  Sign-off of T26F
===================

``signoff run signoff/tbu_top.toml -j 10`` on T26F ended ``SIGNOFF FAIL``,
23 passed. Slack, clocks and electrical failed only because their pending
rows had nothing left under them:

=====================  =============================  =============================
figure                 T26                            T26F
=====================  =============================  =============================
setup func SS          -7.8 ps (1 endpoint)           +4.9 ps
setup func TT, FF      +101.6, +152.0 ps              +101.6, +152.0 ps
hold func SS, TT, FF   +7.7, -1.0, -9.1 ps            +21.2, +12.5, +5.1 ps
setup shift SS         +7.09 ns                       +7.09 ns
slew over 320 ps       6 pins at SS                   0 (worst 302.2 ps)
clock slew at TT       62.9 ps (1 pin over 60)        54.7 ps
port skew ``clk`` SS   37.2 ps                        37.3 ps (limit 45.45)
IR drop                1.83% VDD, 1.88% VSS           1.88% (13.2 mV)
placed cells           42,897                         43,058
=====================  =============================  =============================

The worst setup path at SS now runs from ``resolve_ready`` into the
collector's ``resolve_data[35]``. The routing, DRC and LVS checks failed on
the wires that the extraction had rewritten (section 2.4):

.. code-block:: text

   FAIL  routing  fail rules/Min_Area/M2: 37357 ...     (50,443 markers in 15 rules)
                  fail rules/Corner_Spacing/M3: 1474 ...
   FAIL  drc      fail rule/V1.M2.EN.2: 38523 of 'enclosure of V1 by M2 on one side : 5nm'
                                                        (39,848 in 7 items)
                  fail rule/M3.S.6: 1130 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  lvs      fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS:
                  on M2 at 511.854 145.683 um, on M2 at 487.914 152.397 um

The two LVS shapes are jog stubs 3 nm long at the end of a joined path
(``( 511860 * ) ( 511857 * 0 )``), which the database draws 6 nm further
than the GDS writer. T26's own sign-off passed all three checks on the
router's form of the same wires.

T26FU, the same top with the changed slice, was signed off as far as its
slack and electrical checks before it was stopped for T26G's routing:
setup at SS missed by 1.7 ps on 5 of 16,178 endpoints
(``u_slice7/wr_ready`` into ``u_port3/u_frag_buffer/head_data[13]``), and
electrical passed. The repair had read +5.7 ps there, and the reroute took
7.4 ps of it, where the frozen slice's corner lost 3.9 ps (+8.4 to +4.5 ps
at the stage's own report after routing).

4  Own checks on T26F
=====================

Flat timing (``make flat-timing``) passes on T26F with the S13 slice, on
sign-off's netlists and SPEF:

==========  ==============  ==============  ==================================
corner      setup           hold            port register pairs
==========  ==============  ==============  ==================================
SS          +4.9 ps         +21.2 ps        worst 46.5 ps, 0 over 50 ps
FF          +152.0 ps       +5.1 ps         worst 24.5 ps, 0 over 30 ps
==========  ==============  ==============  ==================================

Boundary paths at SS: top to slice setup +9.6 ps, hold +87.9 ps; slice to
top setup +17.6 ps, hold +100.8 ps. At FF the boundary hold is +36.3 and
+28.9 ps. The SS pair target is the one re-derived in the specification's
clock tree section (50 ps at SS, 30 ps at FF). With the former 30 ps at SS,
T26 had 2,867 pairs over. The breakdown that the check now prints showed
where they were: the ports against their slices (mean 2 to 9 ps, worst
46.6 ps), the format stations (mean -30 to -41 ps) and the resolve stations
(mean +28 to +31 ps).

The bad input of the pair check (a slice clock planted 100 ps late) still
fails it under the 50 ps SS target, with 2,038 pairs over. Scan shift
through the 20 chains and the four-state reset simulation, for each reset
alone and both, pass on T26F's netlists. The design figures check was not
run on T26F, because the routing session of T26G had replaced its
database by then.

5  What stays open
==================

* The whole sign-off of T26GU, with its flat timing and IR checks.
* The changed slice's setup at SS (T26FU -1.7 ps). One repair for both
  slices needs more than 5 ps of margin at the slow corner, or a second
  repair pass on the routed top.
* The release run from a clean checkout and its record rows.

6  Run T26G
===========

T26G is the routing session of section 2.4 run again on the same repair
database, with the database written before the extraction. The router's
figures and the stage's own report are those of T26F (0 violations; setup
+4.5 ps SS and -1.7 ps with the changed slice at the stage's report). A
DEF dump of its database keeps the router's form of the wires that T26F
had rewritten (``aclk_delay_10_net``, ``u_port2/u_frag_buffer/_0267_``).

``signoff run signoff/tbu_top.toml -j 13`` on T26G ended ``SIGNOFF OPEN
tbu_top (not signed off): 29 passed; open: record``. Routing, DRC and LVS
pass again, and every figure of section 3 is the same as T26F's. The DRC
deck ran on 313 of the die's 1,564 windows, as sign-off chooses, and did
not judge 117,271 markers in 20 rules that stock blocks break too. The run
took 59 minutes. Flat timing on T26G's netlists and SPEF gives the
figures of section 4 again. A slack-only run with the changed slice
(``--only slack``) gives T26GU setup -1.7 ps at SS on the same 5
endpoints. The whole sign-off of T26GU was not run.

The design figures (``make design-figures``) pass on T26G: SLVT 1.8% of
the top's cells (766 of 43,058) and 0.3% of the whole design, IR drop
summed with the slice 2.066% on VDD and 2.114% on VSS against 3%.

The record item stays open until a release run from a clean checkout
writes its rows.
