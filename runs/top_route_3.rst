=====================================================
 Run T15 routed: first GDS and sign-off run of the top
=====================================================

1  What was run
===============

The global-routed database of run T15 (record top_route_2) was taken
through detailed routing, fill and GDS on eight threads, and the whole
``signoff run signoff/tbu_top.toml -j 8`` was run on it in both modes. The
flat timing check, the port register skew check, the scan shift check and
the four-state reset check then ran on the routed top netlist with the
signed-off slice (run S10). The hand-off views (``make views``) and the
design figures check were not run on it.

The machine that held this build was later replaced, and the build folder
went with it before the DRC and levels reports had been read. The figures
below are those read from the reports while they existed. The causes of the
DRC and levels failures are therefore not known.

2  Routing and final
====================

Detailed routing ended with no violations after five optimization
iterations, in 1 h 33 min::

    [INFO DRT-0199]   Number of violations = 0.

The flow's final report on the extracted SPEF read setup WNS -111.05 ps and
TNS -81.9 ns at SS, and its own IR estimate 1.94% (default activity, no
SRAM power). M7 carries 716 um of wire over the whole die.

3  Sign-off run
===============

The run ended ``SIGNOFF FAIL``. Thirteen checks failed only because their
pending rows were still in place (gatesim, equiv, rtl, crossings,
placement, macros, grid, routing, antenna, power, corners, parasitics and
lvs), and those rows have been removed. The checks that failed on their own
figures are given in the next table.

=============  ============================================================
check          result
=============  ============================================================
slack          func setup SS -86.75 ps, TNS -64.11 ns, 2,198 of 14,434
               endpoints (port 2 subpass buffer ``head_data[4]`` into
               ``u_slice5`` ``rd_valid``); output -2.3 ps (core reset
               synchronizer to ``resolve_valid``); hold TT -18.1 ps, FF
               -33.5 ps, TNS -10.62 ns on 715 endpoints (``frag2_valid``
               into the port 2 fragment buffer); the same in ``shift``
electrical     slew over 320 ps on 60 pins at SS (worst
               ``u_config_station/_18_/A``, 398 ps), 48 at TT, 93 at FF
ir             VDD 4.42% (31 mV, at ``u_slice3``), VSS 3.53%, against the
               top's 2% share
clocks         port register skew 53.0 ps at SS against 45.45 ps (65 of
               3,720 port registers); clock slew 102.5 ps at TT on the
               clock pin of ``u_port0_reset_sync`` stage 2
structure      constant outputs ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``,
               26 unread AXI4-Lite inputs
drc            failed; the report was not read before it was lost
levels         failed; the report was not read before it was lost
record         no row in ``runs/signoff.csv``, since this was not a
               recording run from a clean checkout
=============  ============================================================

The structure findings are the design's intent. The registers answer only
OKAY or SLVERR, and they ignore the address bits below the word and the
data bits outside the writable fields. Both are now ``[[allow]]`` entries in
``signoff/tbu_top.toml`` with that reason.

The checks lock, size, design, bench, coverage, exceptions, constrained,
sdc (21 of 21) and mutants passed. The run measured 31,296 synthesized
cells, a die of 149,210 um2 (core 146,900 um2), 681,430 um of wire and
251.56 mW.

4  Flat timing and own checks
=============================

The flat check first failed on the SPEF header, since it demanded ``/`` as
the hierarchy divider and the sign-off extraction writes ``|``. It now
accepts any legal divider and still fails on a driver with loads and no
parasitics (2,306 drivers unannotated, none of them with loads). Its
result, on the routed top linked flat with every slice's SPEF:

======  ==========  ==========  =========  ==========
corner  setup (ps)  TNS (ns)    hold (ps)  hold TNS
======  ==========  ==========  =========  ==========
SS      -147.6      -72.7       -7.3       n/a
FF      +106.0      0.0         -53.5      -35.1 ns
======  ==========  ==========  =========  ==========

The worst boundary paths were top to slice at -147.6 ps (port 2 subpass
data into slice 5) and slice to top at -78.1 ps (slice resolve valid into
the collector's FIFO). The port register skew check found 19,385 of 20,648
port register pairs more than 30 ps apart at SS (worst 206.0 ps) and
16,581 at FF (worst 156.4 ps). Scan shift passed through all 20 chains, and
the four-state reset check passed for each reset alone and both.

5  Diagnosis
============

Every timing miss at the boundary comes from one skew. The band column
above slice 5 was clocked about 133 ps after slice 5's boundary registers
at SS. The north root of each column is fed from its tap under the row, and
its global route runs round the slice through an inter-slice channel on M2
and M3 (about 140 ps of wire), while the delay stages had been set on
placement wires, which take that feed as a straight line. The late north
band makes the data into the slice late (setup), and inputs such as
``frag2_valid``, whose budget counts from the mean arrival, meet a late
capture clock (hold). Closing the channels to M3, M5 and M7 in a trial
routed those feeds round the end of the row instead, which was worse, and
that trial was not kept.

The slice to top path was the OR of the eight slices' resolve valids, from
both ends of the row, decoded into the FIFO's write enables in one cycle.

6  Changes for the next run
===========================

The changes below go into run T18, from synthesis.

==============================  ===========================================
change                          answers
==============================  ===========================================
resolve collector registers     slice to top -78.1 ps flat and -114.4 ps
the slices' valids on arrival   at global routing (specification, section
(one more credit and FIFO       on post-freeze RTL changes); top bench,
entry)                          coverage and mutants pass on it
delay stages balanced again on  band skew +63.1 ps on global routes, setup
global routes in the tree stage and hold at the boundary
repair keeps 20% slew and load  60 pins over the slew limit after
margin                          extraction
M8 3.2 um and M9 4.0 um wide,   IR drop 4.42% and 3.53% against 2%
four stacks on each crossing
==============================  ===========================================

A test run of the second balancing (T17) showed that after it the groups
split by corner, about 21 to 30 ps late at SS and 22 to 33 ps early at FF,
because the north feeds' added delay is wire while the stages scale 1.9
times from SS to FF. That run was lost with the machine at its clock tree
stage, so it gave no routed figures.

7  Run T18, in progress
======================

T18 builds the top from synthesis with the changes of section 6 on the
rebuilt slice (run C3), on four threads. The first grid setting (3.2 um M8
straps) stopped the floorplan with ``PDN-0107`` (M8 and M9 allow at most
2 um), so the straps are 2 um wide at half the pitch, which gives 22,600
VDD and 21,992 VSS stacks. The first balancing met its targets within
10 ps, and the global routes again put the groups apart (ps)::

    Band clock skew, after the tree, placement wires (ps)
    slow       360.5     245.2     604.4      -1.2         8.4     608.1       3.7
    fast       217.3     146.7     366.5       2.6         9.3     360.0      -6.5
    Band clock skew, on global routes (ps)
    slow       394.3     245.2     697.5      58.0       118.0     635.7     -61.9
    fast       239.3     146.7     440.3      54.2       113.0     374.5     -65.7

The second balancing raised the common target to 761.4 ps (SS) and
503.4 ps (FF) and, as in T17, split each south group and slice by corner,
about 23 to 36 ps late at SS and 24 to 37 ps early at FF::

    clk_column_delay_0_south: 19 stages (10 new) on global_routing wires, error 31.1 ps at slow, -30.9 ps at fast
    u_slice0_clock_delay: 10 stages (10 new) on global_routing wires, error 36.2 ps at slow, -28.6 ps at fast

The north groups, whose feeds caused the spread, came within 1 to 21 ps.
The run was still in its clock tree stage when this record was written, so
it has no timing after repair, global route, routing or sign-off figures.

8  Not checked
==============

The DRC and levels failures of this run were not diagnosed. The hand-off
views of the top and the design figures check were not made on this
database. The grid change has been judged only by reasoning (the straps
were narrow against the 2% share), not by an IR run.
