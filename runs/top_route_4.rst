==========================================================
 Run C4: make signoff from an empty build folder, top T19
==========================================================

1  What was run
===============

The machine had been replaced, so ``build/`` was empty. The slice was first
built from it by ``make slice-final slice-abstract`` on commit ``fb88332``
(29 minutes on eight threads). Its inputs are the same at commit
``3526c1b``, on which ``make signoff SIGNOFF_RECORD=--record`` was then
started at 20:23. That run found the slice current by its content stamps,
ran the slice's sign-off beside the top's build, built the top from
synthesis to GDS (run T19), wrote the top's views, ran the top's sign-off
and then ``make checks``. It ended at 23:33 with::

    make signoff: failed: tbu_top checks

The top was built on eight threads, with detailed routing on twelve. Run
T19 carries every change of record top_route_3, section 6, and one more.
The second balancing of the band delay stages no longer routes each stage
incrementally on the global routes. The drift of each group from placement
wires to global routes is measured once, and the stages are set again on
placement wires against the common target less that drift. The stage took
25 minutes where run T18 had taken 1.5 hours, and reached nearly the same
skews as T18.

===========================  ==========  =========================
stage                        time (min)  result
===========================  ==========  =========================
synthesis to placement       8           42,292 cells after placement
clock tree, balancing,       80          setup -68.5 ps, 4,783 hold
repair                                   buffers
global route, repair         20          0 overflow, 13.58% used
detailed route               23          0 violations
fill, GDS, final report      7
views                        5           LEF, Liberty at SS, TT, FF
top sign-off                 about 40    ``SIGNOFF FAIL``
own checks                   10          flat timing, skew, IR split fail
===========================  ==========  =========================

2  Clock tree
=============

The stage report gives the band skew (band registers against slice clock
pins plus the slice's insertion delay) in ps::

    Band clock skew, after the tree, placement wires (ps)
    slow       360.5     245.2     604.4      -1.2         8.4     608.1       3.7
    fast       217.3     146.7     366.5       2.6         9.3     360.0      -6.5
    Band clock skew, on global routes (ps)
    slow       394.3     245.2     697.5      58.0       118.0     635.7     -61.9
    fast       239.3     146.7     440.3      54.2       113.0     374.5     -65.7
    [INFO FLW-0986] clock drift on global routes 4_north   155.7 ps at slow,  132.4 ps at fast
    [INFO FLW-0986] clock drift on global routes slice4     39.7 ps at slow,   27.9 ps at fast
    Band clock skew, after the tree (ps)
    slow       549.6     245.2     756.4     -38.4      -117.1     775.1      18.7
    fast       329.3     146.7     468.8      -7.2       -49.0     458.1     -10.7

The north groups drift by 56 to 156 ps and set the common target. Every
other group and every slice clock pin then gets 6 to 20 stages, and since
the drift is wire while the stages scale with the corner, the groups split
to about 30 ps late at SS and 30 ps early at FF.

The global routes show why the north feeds drift. The route of the feed
from tap 4 to the north root of column 4 runs 54 um west on M4, up the
channel between slices 3 and 4 on M5 and back on M4, about 220 um against
112 um straight over the slice. No route crosses a slice on M7, whose
global routing demand is 150 of 1,055,953 resources, and the routed top has
113 um of M7 wire in all.

3  Sign-off run
===============

The run ended ``SIGNOFF FAIL``. The drc, levels and record checks failed
only because their pending rows were still in place, and those rows have
been removed. The deck ran on 313 of the die's 1,564 windows, and 110,589
markers in 20 rules that stock blocks also break were not judged. The
levels check read the slice's own passing run. The checks that failed on
their own figures are given in the next table.

==========  ==========================================================
check       result
==========  ==========================================================
slack       func setup SS -73.2 ps, TNS -12.27 ns, 613 of 14,964
            endpoints (``u_slice0`` ``res_data[31]`` into the resolve
            collector's ``resolve_data[31]``); output -19.6 ps (core reset
            synchronizer to ``resolve_valid``); setup met at TT (+61.6 ps)
            and FF (+107.3 ps); hold SS -24.3 ps, TT -18.9 ps
            (``resolve_ready`` into ``fifo_count[0]``), FF -27.8 ps, TNS
            -4.15 ns on 568 endpoints (``frag1_quad[5]`` into the port 1
            fragment buffer); ``shift`` the same for hold, setup +6.9 ns or more
electrical  slew over 320 ps on 37 pins at SS (worst
            ``u_resolve_collector/_12561_/B``, 484 ps), 21 at TT, 63 at FF
ir          VDD 2.79% (19.5 mV at ``u_slice6``) against 2%; VSS 1.64%
            passes
clocks      ``clk`` port register skew 72.9 ps at SS against 45.45 ps
            (1,716 of 3,720 port registers), 61.6 ps at TT, 56.7 ps at FF;
            clock slew 57.3 ps at TT passes
==========  ==========================================================

Against the routed T15, setup improved from -86.75 ps (TNS -64.11 ns) to
-73.2 ps (TNS -12.27 ns), the worst hold from -33.5 to -27.8 ps, the slew
misses from 60 to 37 pins at SS and the VDD drop from 4.42% to 2.79%. The
port register skew became worse, from 53.0 to 72.9 ps, through the split of
section 2. The other 23 checks passed, among them lvs, routing, grid,
structure, crossings, equiv and gatesim. The run measured 32,900
synthesized cells, a die of 149,212 um2, 687,011 um of wire and 251.9 mW.
The slice's sign-off run in C4 ended ``SIGNOFF PASS`` (28 passed) with the
figures of runs S10 and C3.

With the three rows removed, a second whole run of the top's sign-off on
the same build ended::

    SIGNOFF OPEN tbu_top (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

4  Flat timing and own checks
=============================

The routed top linked flat with every slice's SPEF gives:

======  ==========  ========  =========  ========
corner  setup (ps)  TNS (ns)  hold (ps)  hold TNS
======  ==========  ========  =========  ========
SS      -117.3      -31.96    +16.3      0.0 ns
FF      +97.8       0.0       -19.2      -1.07 ns
======  ==========  ========  =========  ========

The worst boundary paths at SS are slice to top at -117.3 ps and top to
slice at -79.4 ps. The port register skew check found 16,957 port register
pairs more than 30 ps apart at SS (worst 270.5 ps) and 18,814 at FF (worst
146.5 ps). Scan shift passed through all 20 chains, and the four-state
reset check passed for each reset alone and both. The design figures pass
except the IR split: the top's VDD drop is 2.791% against its 2% share,
3.030% with the slice's against 3%. The top has 3.2% SLVT cells (1,371 of
42,634) and the whole design 0.6%.

5  Trial T20: a north trunk
===========================

Run T20 tested a second trunk along the north side of the row, fed from the
clock root through the middle channel (the clock port lies in the channel
between slices 3 and 4), so that no north feed crosses the row. It started
from T19's placement in a build folder of its own and was judged at global
routing.

=============================  ==========  ==========
figure                         T19         T20
=============================  ==========  ==========
north group drift, SS (ps)     88 to 156   56 to 91
band skew after the tree, SS   -38.4       -9.4
worst group after the tree     -117.1      -24.6
band skew on global routes SS  -36.9       +5.6
worst group on global routes   -104.2      +52.4
setup WNS at global route      -59.6       -89.1
setup TNS at global route      -17.8 ns    -35.1 ns
hold buffers, clock tree       4,783       6,616
=============================  ==========  ==========

The setup figures are from the stage's report after repair. T19's worst
path there is the output ``resolve_valid`` (its worst register -46.4 ps),
and T20's is the collector's ``resolve_data[81]``. The skews came closer to
zero, but setup at global routing became worse. The likely reason, not
traced path by path, is that the paths in both directions across the
boundary have no slack to share, and that T19's band, early at SS by 38 ps,
had been lending it to the paths into the slices. T20 was not routed, and
its script was not kept.

6  What stays open
==================

Every miss above stands in ``signoff/pending`` with its figure. Two causes
lie under most of them. The path from the slices' ``res_data`` to the
resolve collector is long, since the collector sits at the middle of the
south band and collects from both ends of the row, and it misses at SS
with or without skew. The worst sign-off path shows the parts (SS, ps)::

    0.5886 ^ u_slice0/clk (tbu_slice)                       after 10 delay stages
    1.1009 v u_slice0/res_data[31] (tbu_slice)              512 ps in the slice
    1.4057 v u_resolve_collector/place13500/Y (BUFx3...)    three wire buffers, 305 ps
    1.6407 v u_resolve_collector/resolve_data[31]$_DFFE_PP_/D
    1.6032 ^ u_resolve_collector/resolve_data[31]$_DFFE_PP_/CLK   after 14 delay stages
    -0.0732   slack (VIOLATED)

Launch and capture share the clock only down to ``clk_trunk_1`` (11.6 ps of
reconvergence pessimism removed), so the 5% derate acts on about 510 ps of
launch and 620 ps of capture latency, most of it the delay stages that the
north drift called for. The groups' split by corner comes from balancing a
wire drift with cell stages, and it sets the port register skew. It is
also behind the hold misses at the ports, since the port budgets count
from the one register nearest the mean arrival. In the worst one at FF,
``frag1_quad[5]`` counts from ``u_port1/subpass_rsp_data[20]`` in group
2_north, clocked at 428 ps (early derate), and is captured in group 3_north
at 547 ps (late derate), so 106 ps of input path with hold buffers miss by
27.8 ps. Only this path was traced. No timing
ECO was run on the routed top.
