==============================================================
 Runs T21 and T22: clock feeds across the slices, resolve path
==============================================================

1  What was run
===============

Record top_route_4 left two causes under most of the top's misses: the
north column feeds ran round the slices through a channel, and the resolve
data crossed half the row in one cycle. Run T21 tried a new global router
on T19's placement, and run T22 built the top again from synthesis with
every change of this record.

=====  ===========================================  =============================
run    inputs                                       reached
=====  ===========================================  =============================
T21    T19's placement, CUGR in the tree stage      second balancing of the tree
                                                    stage (stopped, see below)
T22    resolve stations, south reset synchronizer,  see section 6
       CUGR, bump-fed grid, measured slice views
=====  ===========================================  =============================

Run S11 is the slice's whole sign-off again, on the routed slice of C4,
with the IR sources moved to the new stacks (section 5), the slice's own
testbench and two bank controller faults added to its configuration. It
ended ``SIGNOFF PASS tbu_slice: 30 passed``, with setup and hold +6.1 ps.

T21 was not finished. Its make process was killed by a mistyped process
pattern while a second build was started, and the tree stage's database and
log were lost. The figures below for T21 are from its log as read while it
ran.

2  Why the north feeds went round the slices
============================================

In T19 every tap net that feeds a north column root left the tap, ran about
54 um along the south band to the nearest channel, 113 um up the channel on
M5, and 54 um back, about 220 um against 113 um straight. The global route
report shows that no net used M7 at all::

    Layer         Resource        Demand        Usage (%)
    M5             1473995        103177            7.00%
    M7             1055953            96            0.01%

The cause was traced on T19's clock tree database with a probe net, a
buffer 20 um under slice 3 driving one 137 um above it:

=====================================================  ========================
global route                                           probe net
=====================================================  ========================
FastRoute, all layers                                  round through a channel
FastRoute, M3, M5 and M7 blocked in every channel      straight, on M3 over the
                                                       slice (5,563 overflow)
FastRoute, the top's stacks taken off M7               round through a channel
CUGR (``global_route -use_cugr``)                      straight, on M7
=====================================================  ========================

FastRoute never routes over a slice on M7 in this design, even when it has
to cross the slice. The reason inside the router was not found. CUGR takes
the straight path on M7 and routed the whole top in 15 seconds, with 849 of
wire overflow left, which detailed routing must clear. Its guides leave a
few congested nets with a pin uncovered, and the incremental router, which
is FastRoute, can't restore them (GRT-0304 on 113 nets in T21's first
attempt, then RSZ-0074 in repair). Every full CUGR route is now followed by
an incremental pass that routes those nets again (``route_layers.tcl``).

3  Clock drift with CUGR
========================

The drift is each column group's latency on global routes less its latency
on placement wires, at SS, after the first balancing:

============  ==============  ===============  ===============
group         T19 FastRoute   T21 CUGR         T22 CUGR
============  ==============  ===============  ===============
north         56 to 156 ps    -1 to 37 ps      17 to 139 ps
south         31 to 54 ps     19 to 58 ps      44 to 73 ps
slice pins    20 to 42 ps     14 to 51 ps      33 to 62 ps
============  ==============  ===============  ===============

In T21 the second balancing then needed 0 to 2 stages in front of a slice
clock pin (T19: 8 to 10) and 5 to 11 in front of a south group (T19: 14 to
20), and every group landed within 10 ps of its target at both corners (T19:
up to 36 ps). In T22 two north groups still drifted by 120 ps (3_north) and
139 ps (6_north). The largest drift sets the common target, so every group
again took 5 to 17 stages with errors of about +25 ps at SS and -25 ps at
FF. Why CUGR took those two feeds round was not traced.

T22's tree stage first stopped at its second CUGR route, made in the same
session after the second balancing::

    Total wire overflow:   17921
    Min resource:          -313.017543859649
    [ERROR GRT-0076] Net aclk_delay_12_net does not have route guides.

The first route's usage was counted again. The tree is now reported and
repaired on placement wires after the second balancing, and the routing
stage makes the only other full route.

4  Resolve path in the RTL
==========================

The worst sign-off path of T19 ran from ``u_slice0/res_data[31]`` across
about 410 um of the south band into the collector at the middle of the row.
The RTL now has a register station at every slice for the resolve requests
(11 bits) and the resolve data (65 bits), so that no resolve path crosses
more than about half the row in a cycle, and a reset synchronizer of its own
for the resolve and tile pins, so that the gate of ``resolve_valid`` no
longer waits for ``u_core_reset_sync`` (-19.6 ps in C4). The collector then
lost its arrival register, since the valids now come from registers, and
returns a credit in the handshake cycle. The bench's twelve runs pass with
``resolve_cycles`` 256 and the top's mutants are caught 30 of 30 (20 of 20
in control).

==============================  =========  ==========  ===========
figure                          T19 RTL    stations    stations,
                                                       short loop
==============================  =========  ==========  ===========
credit loop (cycles)            7          9           7
FIFO entries                    6          8           6
first beat after drain events   10         11          10
synthesized top cells           32,908     36,124      32,660
==============================  =========  ==========  ===========

T22 was built on the middle column (commit ``bfa6b51``). The short loop
came later and has not been placed. In T22's placement the placer put the
data stations of slices 0 to 2 near the collector (slice 0's at x 405 um),
not between slice and collector, so slice 0's data still crosses about
345 um before its station. Fixing the stations' places is left open.

5  Top IR drop
==============

Signoff's solver draws each slice's whole current into one node joined to
the middle of each of its M5 supply pins (y 77.944 um). T19's VSS had an M8
strap right over that line, while VDD's nearest straps were 1.75 and 3.24 um
away along a 0.12 um pin (3.86 ohm/um): at ``u_slice6`` that accounts for
about 6 of the 8.1 mV between the rails. The feed rows added about 2 mV more
(VSS's row 6.6 um from the loaded strap, VDD's 11 and 23.6 um).

The top is now fed as the chip would feed it: flip-chip bumps on a 40 um
array, 16 um square pads with VDD and VSS alternating, each bump modelled as
the M9 straps of its net under its pad. The candidates were judged by the ir
check alone on T19's routed database, regridded by script:

==========================================  ========  ========
grid (run folder of the ir check)           VDD       VSS
==========================================  ========  ========
T19 as routed, 2 x 2 um points              2.79%     1.64%
bump model only                             2.90%     1.91%
plus M8 gap on the slices' entry line       2.11%     2.13%
plus M9 at 5 um (kept)                      1.83%     1.88%
plus 8 stacks at the pin middle             1.62%     1.67%
==========================================  ========  ========

The last one was not kept, because it would take four more reserved M6
tracks a rail through each slice. With the slice's own drop (run S11,
0.233% and 0.232%, its sources regenerated at the moved stacks) the kept
grid sums to about 2.07% and 2.11% against 3%. No routed build has been
measured with it yet.

6  Slice views against flat timing
==================================

The top read 44 ps kinder on the slice's views (-73.2 ps) than flat timing
(-117.3 ps). Traced path by path on T19 with the C4 slice (``res_data[7]``,
SS, arrival at the first top buffer):

=================================  ======  ======
part                               flat    view
=================================  ======  ======
slice output wire to the pin       76.3    30.6
arrival at ``place13365/A``        1141.2  1105.1
``place13365`` delay               79.3    63.4
slack                              -117.3  -64.7
=================================  ======  ======

About 41 ps came from 1.67 kohm of wire inside the slice between
``res_data[7]``'s output buffer (at y 84.5 um) and its pin (y 0), since
``write_timing_model`` puts the top's load at the buffer, ahead of that
wire, and about 11 ps from the view's ideal clock edge at the slice clock
pin against the 46 ps slew that the top delivers. On the worst top-to-slice
path the view's setup check was 45.8 ps kinder: it had no derate and no data
slew. The view script now measures the boundary tables itself (clock-to-output
by clock slew and load at the pin, checks by clock and data slew with the
slice's derates). On the same databases the views then read -134.4 ps for
``res_data[7]`` (flat -117.3 ps, the view now 17 ps harsher, because a load
lumped at the pin cannot show how the top's wire shields it) and -76.4 ps
top to slice (flat -79.4 ps). One output hold path at FF still reads 9.6 ps
kinder on the views, since an output's one table serves setup and hold.

The flat check itself counted the slices' 21,000 registers into the mean
clock arrival that the port budgets count from, where sign-off leaves the
slices out. With that fixed it reads SS hold -24.3 ps (was +16.3 ps) and FF
hold -27.8 ps (was -19.2 ps), equal to the views. These flat figures come
from the check run by hand on T19's files, not from ``make checks``.

7  Run T22 and the placement trial T23
======================================

T22 was built from synthesis on commit ``bfa6b51`` with the CUGR routes,
the bump-fed grid and the measured slice views (commit ``9e24146`` and
those before it). Its synthesis gave 36,124 cells and its placement 44,052
instances. The first attempt of its tree stage stopped on GRT-0076 (section
3). The second attempt was stopped in the tree stage's setup repair, which
made no progress for 1,100 iterations::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -200.570 |   -46384.0 |  -195958.0 |   2749 | u_port3/u_frag_buffer/h
    1120* |      13 |     172 |       28 |      6 |     8 |    +0.0% |  -71.174 |   -44904.5 |   -87...

That repair ran on placement wires after the second balancing, where every
group is early by the drift it will gain on the routes (up to 139 ps for
6_north), so it saw skews that the routes remove, and it could not meet
them. T22 reached no global route, so its skews, setup and IR on routes
were not measured. The repair after the tree must see the drift: either it
runs after one full CUGR route in a fresh session, or the drift is given to
it as clock latency. That is the next change, together with the cause of
the two north outliers.

The placement trial T23 (a build folder of its own, commit of this record)
fenced each slice's request and data stations into a 1.4 um strip of the
south band under that slice. The stations then sit at their slice's resolve
pins (slice 0's data station at x 24 to 110 um, where T22 had it at 405 um),
and the placement with ideal clocks reads a worst setup of -8.9 ps
(``subpass0_rsp_valid``), with 41,250 placed instances on the short
collector loop. It was judged at placement only.

8  Timing ECO stage on T19
=========================

The scripted timing ECO of the top (``make top-eco``, ``flow/top_eco.mk``)
reads the routed database, extracts it, loads slow, typical and fast in one
session, holds the clock network, and repairs slew, hold at every corner
and setup before it routes the changed nets again. On a copy of T19 its
own timing after repair, before routing, read::

    [INFO FLW-0761] repair slow    setup   -34.0 ps TNS   -3644.2 ps  301 ends, hold    6.2 ps TNS      0.0 ps    0 ends, slew   0 cap   0 fanout   0
    [INFO FLW-0761] repair typical setup    55.4 ps TNS       0.0 ps    0 ends, hold    7.2 ps TNS      0.0 ps    0 ends, slew   0 cap   0 fanout   0
    [INFO FLW-0761] repair fast    setup    95.8 ps TNS       0.0 ps    0 ends, hold    5.0 ps TNS      0.0 ps    0 ends, slew   0 cap   0 fanout   0
    [INFO FLW-0764] 727 cells added, 27 resized, 258 swapped in place, 0 removed, 0 others moved

T19's sign-off had read -73.2 ps of setup at SS. After the repair the
stage's own timing read -34.0 ps, with hold and slew met at every corner. The stage then took the wires of
45,613 of the 46,247 routed nets off (the clock wires were kept) and was
still routing them when this record was written, so no routed figure or
sign-off run exists for it.

9  What stays open
==================

Every miss stands in ``signoff/pending`` with its T19 figure. None of the
changes of this record has been routed together. The next build carries the
resolve stations with their fences, the short collector loop, the CUGR routes
with a repair that sees the drift, the bump-fed grid and the measured views.
