=====================================================================
 Runs T26H and T26HU: the top's timing ECO with a wider setup margin
=====================================================================

1  What was run
===============

The build folder of T26, S13 and U4 was still on the machine. Run T26H is
the top's timing ECO stage (``make top-eco``) on the routed T26 again, with
one setting changed, and T26HU is the same routed top with the slice of the
late change (``make top-unorm``). The stage ran on twelve threads, in about
70 minutes from repair to GDS.

2  Cause and change
===================

T26GU (record top_route_9) missed setup at SS by 1.7 ps on 5 endpoints,
all from ``u_slice7/wr_ready`` into port 3's fragment buffer. The repair
had left that path at +5.7 ps with the changed slice's views, and the
reroute of the changed nets took 7.4 ps of it. The repair estimates a net
that it changes from its placement, so a net that the router takes round
other wires comes out slower than the repair saw. The setup margin of the
repair (``TOP_ECO_SETUP_MARGIN`` in ``flow/top_eco.mk``) went from 5 to 12
ps, which covers the loss measured on T26G. Hold, slew and load keep their
margins of 5 ps and 5%.

3  Repair and routing
=====================

The repair met the 12 ps margin at every corner. It added 161 cells,
resized 3, swapped 15 in place and moved no other cell, and 333 nets
changed. The detailed router ended with 0 violations. The stage's own
report before and after the routing:

==========================  ==============  ==============  ==============
corner                      T26G routed     T26H repair     T26H routed
==========================  ==============  ==============  ==============
SS setup, frozen slice      +4.5 ps         +13.5 ps        +9.1 ps
SS setup, changed slice     -1.7 ps         +12.9 ps        +4.3 ps
FF hold, both slices        +4.9 ps         +5.0 ps         +4.9 ps
==========================  ==============  ==============  ==============

The reroute took 8.6 ps from the changed slice's worst path this time,
close to the 7.4 ps of T26G, and 4.4 ps from the frozen slice's.

4  Sign-off of T26HU
====================

``signoff run signoff/tbu_top_eco.toml -j 6 --out
build/signoff/tbu_top-unorm`` on T26HU ended::

    SIGNOFF OPEN tbu_top-unorm (not signed off): 29 passed; open: levels, record; not applicable: antenna, rebuilt, faults

The ``levels`` item is open because the changed slice's own sign-off (U4)
is open on its record row, and ``record`` because no release run has
written the row. Every other check passed, routing, DRC and LVS among
them. The run took 69 minutes beside another sign-off run.

=====================  ==========================  ==========================
figure                 T26GU                       T26HU
=====================  ==========================  ==========================
setup func SS          -1.7 ps (5 endpoints)       +4.3 ps
setup func TT, FF      +101.6, +152.0 ps           +104.5, +153.7 ps
hold func SS, TT, FF   +21.2, +12.5, +5.1 ps       +21.2, +12.5, +5.1 ps
setup shift SS         +7.09 ns                    +7.09 ns
clock slew at TT       not run                     54.7 ps (limit 60)
port skew ``clk`` SS   not run                     37.3 ps (limit 45.45)
IR drop, top           not run                     1.88% VDD, 1.93% VSS
placed cells           43,058                      43,058
=====================  ==========================  ==========================

The worst setup path at SS is still ``u_slice7/wr_ready`` into
``u_port3/u_frag_buffer/head_data[13]``.

5  Flat timing and design figures of T26HU
==========================================

``make flat-timing`` and ``make design-figures`` with ``CHECK_RUN=unorm``,
on the netlists, SPEF and databases of the two sign-off runs (U4's
``build/signoff/tbu_slice-base`` and T26HU's), both pass:

==========  ===========  ===========  ======================
corner      setup        hold         worst port skew pair
==========  ===========  ===========  ======================
SS          +7.6 ps      +21.2 ps     47.7 ps (limit 50)
FF          +153.7 ps    +5.1 ps      25.1 ps (limit 30)
==========  ===========  ===========  ======================

Across the boundary at SS, top to slice reads +10.8 ps setup and +86.9 ps
hold, and slice to top +11.2 ps setup and +101.9 ps hold. Flat timing is
3.3 ps kinder than the slice's views at SS on the ``wr_ready`` path. IR
drop summed with the changed slice is 2.115% on VDD and 2.164% on VSS
(limit 3%), and the top's share 1.882% and 1.931% (limit 2%). SLVT is 1.8%
of the top's cells. On the same two netlists, ``make scan-shift`` passes
through all 20 chains and ``make reset-four-state`` passes for each reset
alone and both.

6  Sign-off of T26H
===================

The first sign-off run of T26H stopped after 16 minutes without a verdict:
the kernel's out-of-memory killer ended the command's own process (12 GB)
while both top sign-off runs, the release run's slice routing and the
changed slice's routing shared the machine's 47 GB. Started again with the
other top run finished, ``signoff run signoff/tbu_top.toml -j 10`` took 64
minutes and ended::

    SIGNOFF OPEN tbu_top (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults

Every check passed but the record, whose row in ``runs/signoff.csv`` is
still that of T19 (setup -73.2 ps, hold -27.8 ps) until a release run
writes it again.

=====================  ==========================  ==========================
figure                 T26G                        T26H
=====================  ==========================  ==========================
setup func SS          +4.9 ps                     +9.5 ps
setup func TT, FF      +101.6, +152.0 ps           +104.5, +153.7 ps
hold func SS, TT, FF   +21.2, +12.5, +5.1 ps       +21.2, +12.5, +5.1 ps
setup shift SS         +7.09 ns                    +7.09 ns
slew over 320 ps       0 (worst 302.2 ps)          0 (worst 302.2 ps)
clock slew at TT       54.7 ps                     54.7 ps (limit 60)
port skew ``clk`` SS   37.3 ps                     37.3 ps (limit 45.45)
IR drop, top           1.83% VDD, 1.88% VSS        1.83% VDD, 1.88% VSS
placed cells           43,058                      43,058
=====================  ==========================  ==========================

The worst setup path at SS runs from ``resolve_ready`` into the collector's
``resolve_data[35]``. Flat timing on T26H's netlist and SPEF with S13
(``make flat-timing``) passes: SS setup +7.9 ps and hold +21.2 ps, FF
setup +153.7 ps and hold +5.1 ps. Across the boundary at SS, top to slice
reads +10.3 ps setup and +87.9 ps hold, slice to top +23.2 ps setup and
+100.8 ps hold. The worst port register pair is 46.5 ps at SS (limit 50)
and 24.5 ps at FF (limit 30). ``make scan-shift`` passes through all 20
chains and ``make reset-four-state`` passes for each reset alone and both
on T26H's netlist with S13.

``make top-handoff`` (6 minutes) and ``make top-unorm-handoff`` (7
minutes) then wrote the hand-off sets of T26H and T26HU into
``build/views/tbu_top/`` and ``build/views/tbu_top_unorm/``: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, and the
sign-off, flat timing and design-figure reports. The unorm set is built
for the first time.

7  What stays open
==================

* The record item at both levels and in both builds, which only a release
  run from an empty build folder writes (run C5, record release_1, is under
  way).
* The levels item of T26HU, which follows the changed slice's record.
