==================================================================
 Run T26: the skid entry off the pop, and the timing ECO on T26
==================================================================

1  What was run
===============

The build folder was empty on a new machine, so every level was built again
from the committed files. The slice (S13) and its rounding ECO (U4) came
out with the figures of S12 and U3. The top (T26) was built from synthesis
with the pin buffer change of section 2.1, and its routed database went
through the timing ECO stage (T26E) of section 2.2. Every top stage ran on
eight threads, detailed routing and the ECO stage on twelve.

The slice figures of this session:

=====================  ==============================  ===============================
figure                 S13 (frozen slice)              U4 (rounding ECO)
=====================  ==============================  ===============================
sign-off               ``SIGNOFF PASS``, 30 passed     ``SIGNOFF OPEN``, 29 passed,
                                                       open: record
setup func SS, TT, FF  +6.1, +89.8, +134.0 ps          +4.6, +90.2, +134.2 ps
hold func SS, TT, FF   +24.5, +12.3, +6.1 ps           +25.3, +12.7, +7.3 ps
IR drop                0.233%                          0.233%
=====================  ==============================  ===============================

The slice's flow reads +2.24 ps of setup at its final report, as in S10.
The slice ECO took 61 minutes on three threads and kept 99.65% of the
frozen cells in place (0 moved, 90 removed, 2,427 added), as in U3.

2  Changes
==========

2.1  Skid entry of the pin buffer
---------------------------------

In T25 the worst setup path at sign-off ran from ``u_slice0/wr_ready``
through the port's issue logic into the load enables of the fragment
buffer's skid entry (``skid_data``, 280 bits a port). That enable was
``accept & !head_load``, and ``head_load`` waits for the pop, which the
slices' ready outputs decide late in the cycle. The repair could not fix
it: the ECO stage's own repair on T19 stopped at -34.0 ps on the same 301
endpoints (record top_route_5).

The skid entry now takes every accepted beat while it is empty
(``accept & !skid_valid``). Its data is read only while ``skid_valid`` is
set, and ``skid_valid`` is set only in a cycle in which the entry was
empty and a beat was accepted, so what the buffer hands on is unchanged.
The enable now depends on the pin and two registers only. The top's
testbench passes 16 of 16 runs on the change, with coverage and mutants
(30 of 30, 20 of 20) as before.

2.2  Timing ECO, routed incrementally
-------------------------------------

The ECO stage (``make top-eco``) used to take the wires off every signal
net after its repair and route the whole top again. Its global router is
FastRoute, which never routes a net over the slices on M7, so that full
route could not match the routing stage's CUGR routes. The stage now runs
in two sessions. The repair session reads the finished top with the final
report's SPEF, repairs slew, setup and hold at SS, TT and FF, legalizes
the new cells with every other cell locked, and writes its database and
the list of changed nets. The routing session takes the wires off those
nets only, marks them for FastRoute's incremental router, and runs the
detailed router, which keeps every other wire.

On T26 the repair session read, before and after its repair::

    [INFO FLW-0761] before slow    setup    -7.8 ps TNS      -7.8 ps    1 ends, hold    7.7 ps TNS      0.0 ps    0 ends, slew   6 cap   0 fanout   0
    [INFO FLW-0761] before typical setup   102.3 ps TNS       0.0 ps    0 ends, hold   -1.0 ps TNS     -1.3 ps    2 ends, slew   0 cap   0 fanout   0
    [INFO FLW-0761] before fast    setup   152.6 ps TNS       0.0 ps    0 ends, hold   -9.1 ps TNS   -229.8 ps   80 ends, slew   0 cap   0 fanout   0
    [INFO FLW-0761] repair slow    setup     8.4 ps TNS       0.0 ps    0 ends, hold   21.3 ps TNS      0.0 ps    0 ends, slew   0 cap   0 fanout   0
    [INFO FLW-0761] repair typical setup   106.9 ps TNS       0.0 ps    0 ends, hold   12.0 ps TNS      0.0 ps    0 ends, slew   0 cap   0 fanout   0
    [INFO FLW-0761] repair fast    setup   155.2 ps TNS       0.0 ps    0 ends, hold    5.0 ps TNS      0.0 ps    0 ends, slew   0 cap   0 fanout   0
    [INFO FLW-0764] 161 cells added, 1 resized, 1 swapped in place, 0 removed, 0 others moved
    [INFO FLW-0773] 325 changed nets of the 46473 that were wired

The first two attempts extracted the routed top in the repair session
itself. In both, the detailed router then met the kept wires of every net
as violations: 203,111 a fifth of the way into its first pass when it ran
in the same session (501,364 a third of the way in), and 203,128 when it
ran in a session of its own on the written database. Both were stopped.
The same incremental sequence with 33 buffers on a fresh load of T26's
routed database, and with 24 on the slice S13, had read 15 and 0
violations at that point (the slice's route ended with 0 in 23 minutes on
four threads). The third attempt read the final report's SPEF instead of
extracting and had 3 violations a fifth of the way into its first pass.
Why the extraction disturbs the router was not traced.

2.3  Port register skew measured without derate
-----------------------------------------------

The project's own pair check across the slice boundary read OpenSTA's
``clk_skew`` of every crossing path, which carries the 5% OCV of both
clock paths, late on one side and early on the other. With about 600 ps
of latency on each side that alone moves a pair by tens of picoseconds.
The specification's 30 ps is a spread of clock arrivals, which the port
budgets add to wire and logic delay, while the OCV is counted inside each
timing check. The check now removes every derate once the slacks are
taken and compares the clock arrivals of each pair. The derated figure is
still printed. On a planted fault (slice 0's clock feed given 100 ps in
``tests/cases/slice_clock_late.sdc``) it failed as it must, with 4,391
pairs over 30 ps at SS.

3  Run T26
==========

The stages of T26, with the flow's own figures at the slow corner:

=========================  ==========  ============================================
stage                      time (min)  result
=========================  ==========  ============================================
synthesis to placement     37
clock tree, balancing      10          every group within 9 ps on placement wires
global route, stages,      61          CUGR wire overflow 1,168; setup -16.7 ps, TNS
repair                                 -0.46 ns after repair (T25: -98.1 ps,
                                       -15.67 ns); 5,325 hold buffers, 50 minutes
detailed route             61          0 violations (12 threads)
fill, GDS, final report    20          setup -7.8 ps on one endpoint (T25: -35.7 ps)
top sign-off               68          ``SIGNOFF FAIL``, 26 passed; failed: clocks;
                                       open: slack, electrical, record (12 cores)
=========================  ==========  ============================================

The sign-off of the routed T26 (``signoff run signoff/tbu_top.toml -j 12``)
read, against T25:

==========================  ==============================  ==============================
item                        T25                             T26
==========================  ==============================  ==============================
setup func SS               -35.7 ps, 313 endpoints         -7.8 ps, 1 endpoint
                                                            (``u_slice7/wr_ready`` into
                                                            ``u_port3`` ``head_data[281]``)
hold func TT                -0.6 ps, 2 endpoints            -1.0 ps, 2 endpoints
hold func FF                -9.1 ps, 114 endpoints          -9.1 ps, 77 endpoints
slew, SS                    52 pins (worst 371 ps)          6 pins (worst 340 ps)
clocks                      pass                            clock slew 62.9 ps at TT on
                                                            one pin (limit 60),
                                                            ``u_port0_reset_sync``
IR drop (VDD, VSS)          1.83%, 1.88%                    1.83%, 1.88%
DRC, LVS, routing           pass                            pass
cells                       32,660 synthesized, 44,034      31,116 synthesized, 42,897
                            routed                          placed
==========================  ==============================  ==============================

The shift mode gives the same slack figures as func. The one setup miss
is the head register of the same buffer, whose enable still waits for the
pop. The clock slew miss is new: one leaf of the reset synchronizer of
port 0 at the typical corner. The ECO stage holds every clock net, so it
does not repair that pin.

4  Flat timing and port register skew
=====================================

Flat timing of T26 with the S13 slice (``make flat-timing``, sign-off
netlists and SPEF) at SS: setup -0.9 ps on one endpoint
(``u_slice7/rst_n_q`` into ``u_port3/u_frag_buffer/head_data[281]``,
the path of section 3), hold +7.7 ps. Across the slice boundary at SS:

==============  ======  ==========  =================
direction       check   endpoints   worst slack (ps)
==============  ======  ==========  =================
top to slice    setup   4,968       +9.4
top to slice    hold    4,968       +87.9
slice to top    setup   3,184       -0.9
slice to top    hold    3,184       +100.8
==============  ======  ==========  =================

Measured on clock arrivals without derate, 2,867 of the 16,304 register
pairs across the boundary are more than 30 ps apart at SS, and the worst
is 46.6 ps, a slice 1 unpacker register launching 46.6 ps after the
``u_port0`` subpass response register that captures it. At FF no pair is
over (worst 24.6 ps), and flat hold misses by 9.1 ps on the top's own
worst FF hold path, ``u_port3/outstanding[10]`` into the scan input of
``u_port2/subpass_rsp_data[165]``. With the OCV
left in, the same pairs read up to -183.7 ps, which is what the old count
of 18,359 pairs measured. Which clock groups the pairs over 30 ps fall
in was not traced. Sign-off's own port skew check (45.45 ps) passes.

The design figures (``make design-figures``) pass on T26: SLVT 1.8% of
the top's cells and 0.3% of the whole design, IR drop summed with the
slice 2.066% on VDD and 2.114% on VSS against 3%. Scan shift through the
20 chains and the four-state reset simulation pass.

5  What stays open
==================

Every miss stands in ``signoff/pending`` with its T26 figure:

* Setup (-7.8 ps, one endpoint), hold (-1.0 ps TT, -9.1 ps FF) and slew
  (6 pins) of the routed top. The ECO stage's repair met all of them on
  T26. Its routing session was still running when this record was
  written, so T26E has no routed figure and no sign-off.
* The clock slew of one pin at TT (62.9 ps), which the ECO stage does not
  touch because it holds every clock net.
* Flat timing (SS setup -0.9 ps, FF hold -9.1 ps), on the same paths as
  the top's own misses.
* The own port register pair target at SS (2,867 pairs over 30 ps).
* The top with the changed slice, which was not built on T26, and the
  release record.
