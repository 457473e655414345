=============================================================
 Run T25: the clock stages set on the routing stage's routes
=============================================================

1  What was run
===============

Run T25 starts from T24's placement (same RTL, same slice views of S12)
and runs the top's tree stage, routing stages and sign-off again with the
changes of section 2. Every stage ran on eight threads, detailed routing
on twelve.

=========================  ==========  ========================================
stage                      time (min)  result
=========================  ==========  ========================================
clock tree, balancing      9.5         worst group 9.8 ps on placement wires
global route, stages,      55          1,228 wire overflow, setup -98.1 ps,
repair                                 hold +5.5 ps (flow figures)
detailed route             71          0 violations (12 threads)
fill, GDS, final report    14          flow setup -35.7 ps, TNS -3.41 ns
top sign-off               83          ``SIGNOFF FAIL``, 25 passed
=========================  ==========  ========================================

2  Changes
==========

2.1  Feed buffers
-----------------

Each tap now drives three BUFx12f feed buffers that no later step changes:
one for the slice clock pin, one in front of the south column root and one
in front of the north column root, above the slice row. The delay stages
go in between a feed and what it drives. Adding or removing a stage on
global routes therefore reroutes a short net beside a feed, and the tap
net that crosses the slice row keeps the route that CUGR gave it.

2.2  Clock layers
-----------------

Clock nets route on M5 to M7, so that their only horizontal layer is M6.
In T24 CUGR put the eastern trunk spans on M4 and the western ones on M6
and M7, and every eastern group came about 55 ps later.

2.3  Stages in rounds, set again on the routes
----------------------------------------------

The stages of every chain are now set in the same round, with one wire
estimate a round. The tree stage took 9.5 minutes, against 94 in T24. The
tree stage sets them on placement wires only. The routing stage sets them
again right after its CUGR route, on that route, with FastRoute's
incremental router for the short nets that change. The drift measured on a
separate route in the tree stage is gone, since it did not hold in T24.

On the routing stage's route, before and after the stages were set again
(``worst_group`` is the largest error of a column group against its own
slice's boundary registers)::

    Band clock skew, on global routes, stages from the tree stage (ps)
    corner slice_pin insertion      band band_skew worst_group      aclk aclk_skew
    slow       403.7     245.2     648.7      -0.2        20.6     656.1       7.5
    fast       236.0     146.7     384.7       2.1        10.5     385.4       0.7
    Band clock skew, on global routes, stages set again (ps)
    slow       439.1     245.2     680.7      -3.5       -20.6     686.4       5.7
    fast       256.0     146.7     404.0       1.3         9.1     403.6      -0.4

On the same kind of route T24 had read a worst group of 116.5 ps. The
common target rose 31 ps at SS, to 679.3 ps, since slice 0's boundary came
latest. The stages ended within 7 ps of it, except single stages in front
of slice clock pins 0 and 1, which overshoot by 12 to 13 ps at SS.

2.4  Repair on CUGR routes
--------------------------

``repair_design`` now works on placement wires, which need no route, and
the router is told of its new nets (without that, the flow's detailed
placement crashed with signal 11 in ``GlobalRouter::addDirtyNet`` on the
one buffer it added). ``repair_timing`` stopped once on RSZ-0074::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_port1/u_frag_buffer/head_data\[280\]$_DFFE_PP_/QN' and net 'u_port1/u_frag_buffer/_0285_' at grid (315495, 142785): found route to 2 pins, expected 3
    [WARNING FLW-0976] repair_timing stopped on net u_port1/u_frag_buffer/_0285_, kept out of repair (attempt 1)

and then ran to its end. The routing stage also no longer repairs setup on
paths from ``scan_en`` and ``test_mode``, which sign-off holds constant in
both modes. Its first attempt spent its first iterations on them.

3  Global route
===============

The stage's final report on global routes, at SS and FF::

    Band clock skew, after global route (ps)
    slow       439.1     245.2     680.2      -4.1       -21.2     686.3       6.2
    fast       256.0     146.7     403.5       0.8        -8.7     403.6       0.2
    tns max -15673.42
    u_port3/u_frag_buffer/ready_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  874.22  972.35  -98.12 (VIOLATED)
    frag3_ready (output)                  549.00  632.24  -83.24 (VIOLATED)
    u_port0/u_frag_buffer/skid_data[48]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1522.72 1546.67  -23.95 (VIOLATED)
    u_port1_reset_sync/stage2$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R)  460.64  466.09    5.45 (MET)

Hold is met at both corners. The worst setup paths are in the path delay
group: the reset's assertion from ``rst_n`` at the south centre through the
port 3 reset synchronizer's output gate, 630 ps to ``frag3_ready`` against
549 ps. Its wire runs about 400 um to the north band in three long spans
with 230 to 250 ps of slew at their ends (78 ps of wire delay each), which
the repair, working on the worst tenth of the failing endpoints, did not
buffer. CUGR left 1,228 of wire overflow and 67 nets whose guides miss a
pin (GRT-0304), which detailed routing must clear.

4  Routing and sign-off
=======================

Detailed routing cleared the overflow and ended with no violations after
71 minutes on twelve threads. The flow's final report read a worst setup
slack of -35.7 ps and TNS of -3.41 ns on the extracted wires, and the
top's drop in the flow was 1.30%. The sign-off run on the frozen build
(``signoff run signoff/tbu_top.toml -j 8``) ends::

    figures: bench_quad_writes_per_cycle=4 bench_subpass_latency_cycles=6 bench_resolve_cycles=256 synth_cells=32660 die_area_um2=1.4921e+05 core_area_um2=1.469e+05 cell_area_um2=5988 wire_length_um=7.3543e+05 power_mw=254.02 period_ns=0.909 setup_slack_ns=-0.035693 hold_slack_ns=-0.009115 timed_endpoints=35087 exceptions=8 excepted_endpoints=5652 max_delays_ns=12.727
    SIGNOFF FAIL tbu_top (not signed off): 25 passed; failed: ir, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The ir and clocks checks passed every item and failed only on their
pending rows from T19 (``nothing fails under the pending row
tbu_top:clocks: remove the row``), which are now removed. The record
check fails because the figures differ from T19's row in
``runs/signoff.csv``, which only a release run writes. Against run T19:

==========================  ===================  =========================
check                       T19 (older RTL)      T25
==========================  ===================  =========================
setup SS, func              -73.2 ps, -12.27 ns  -35.7 ps, -3.42 ns
                                                 (313 endpoints)
setup TT, FF                met                  met
hold SS                     -24.3 ps             met
hold TT                     -18.9 ps             -0.6 ps (2 endpoints)
hold FF                     -27.8 ps             -9.1 ps (114 endpoints)
slew over 320 ps, SS        37 pins (484 ps)     52 pins (371 ps)
clocks (port skew, slew)    72.9 ps against      pass
                            45.45 ps
IR drop VDD, VSS            2.79%, 1.64%         1.83%, 1.88% (pass)
LVS                         pass                 pass
DRC                         pass                 pass (313 windows)
==========================  ===================  =========================

The worst setup paths run from the slices' ``wr_ready`` outputs (slices 0
and 2) into the skid registers of the port fragment buffers, and the hold
misses are a few picoseconds on resolve station and FIFO registers and on
``frag2_data[30]``. The slew misses sit on port 1's logic (worst
``u_port1/_2773_/A1``). These are what the timing ECO stage on the routed
database is for (``make top-eco``), and it has not run on T25.

The clocks check passes at every corner for the first time: with the
stages set on the routes that detailed routing follows, the port
registers of the top and the slices' boundary registers lie within the
45.45 ps that sign-off allows. The IR check passes on both rails with the
bump-fed grid, so the top's share of 2% holds and, with the slice's
0.233% and 0.232%, so does the 3% sum.

5  Own checks
=============

``make scan-shift reset-four-state`` passed on the sign-off netlists (20
chains, each reset alone and both). ``make design-figures`` passed on T25
with its sign-off report: 1.7% SLVT among the top's 44,034 cells, and IR
drop of 1.833% (VDD) and 1.881% (VSS) at the top, 2.066% and 2.114% summed
with the slice, against 2% and 3%. ``make flat-timing`` on the sign-off
netlists and SPEF of both levels:

==========================  ==================  ==================
figure                      SS                  FF
==========================  ==================  ==================
setup WNS, TNS              -29.0 ps, -1.79 ns  +142.2 ps
hold WNS, TNS               +9.6 ps             -9.1 ps, -0.25 ns
slice to top setup          -29.0 ps            +386.0 ps
top to slice hold           +88.6 ps            +36.4 ps
port register pairs over    18,359 (worst       18,564 (worst
30 ps                       -186.0 ps)          -107.1 ps)
==========================  ==================  ==================

The worst flat path is the sign-off path of section 4, ``u_slice0`` into
``u_port0/u_frag_buffer/skid_data[33]``. Flat timing now reads it 6.7 ps
better than the top on the slice's views, where T19's views had read
44 ps kinder than flat. The project's own pair count across the slice
boundary still fails its 30 ps target at both corners, while sign-off's
port skew check passes. Why nearly every pair is over was not traced.

6  The top with the rounding ECO slice (run T25U)
=================================================

``make top-unorm`` copied T25's routed top, checked that the changed
slice's LEF has the frozen pins, and merged the changed slice's GDS. Its
first run stopped at the GDS merge because the variant had no log folder;
``flow/top_unorm.mk`` now makes it. The sign-off configuration
``signoff/tbu_top_eco.toml`` then gave its ``[frozen]`` check the frozen
top's DEF as the start, since sign-off refuses a start database identical
to the final layout (``error run: frozen.start is the final layout
itself``), and the top's own database is that copy.

The sign-off of T25U (``signoff run signoff/tbu_top_eco.toml -j 6 --out
build/signoff/tbu_top-unorm``) passed frozen (7 of 7: ports, netlist,
clock tree, placement, pins, pin order and outline unchanged), clocks, IR,
LVS and every function check. Setup at SS is 12.6 ps worse than in the
frozen build, through the changed slice's view of ``wr_ready``::

    fail setup/func/SS: -0.048292 ns (at least 0), u_slice0/wr_ready to u_port0/u_frag_buffer/skid_data[33]$_DFFE_PP_/D; 525 of 16178 endpoints miss, by 8.569 ns in all

Hold (-9.1 ps at FF) and slew (52 pins) are those of the frozen build,
whose layout it is. DRC passed on 313 windows. The run ended::

    SIGNOFF FAIL tbu_top-unorm (not signed off): 27 passed; failed: slack, electrical, record; open: levels; not applicable: antenna, rebuilt, faults

Slack and electrical failed since their pending rows for this variant did
not exist yet (they are now listed), the record has no row for the
variant, and levels stays open because the changed slice's own sign-off
(U3) is open on its record. Its own checks on the ECO netlists
(``CHECK_RUN=unorm``): scan shift through 20 chains and the four-state
reset pass; flat timing reads SS setup -41.6 ps (TNS -5.63 ns, the same
slice 0 path) and FF hold -9.1 ps, and the own port register pair check
fails as in the frozen build.

7  What stays open
==================

The timing ECO stage on T25 (setup -35.7 ps, hold -9.1 ps at FF, slew on
52 pins), the own port register pair check and flat timing, and the
release run. Every open item stands in ``signoff/pending`` with its T25
figure.
