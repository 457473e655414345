===============================================
 Runs T11 to T13: top clock tree stage
===============================================

1  What was run
===============

T11 developed the top's clock tree stage (``clock_roots.tcl``,
``post_cts.tcl``) on the T10 placement in a scratch folder, with four
threads. Its slice views were copies of the placed slice's abstract with
stand-in figures, because the slice's own tree did not exist yet: an
insertion delay of 200 ps (SS), 150 ps (TT) and 110 ps (FF), a clock pin of
1.5 fF, and arcs moved by the insertion delay. T11's timing therefore rests
on an estimated slice model.

T12 is the build from synthesis on the routed slice's views (``make
top-grt``), whose insertion delay is 245.2 ps (SS), 182.5 ps (TT) and
146.7 ps (FF) over 947 boundary registers. It stopped at the end of the
clock tree stage (section 3). Timing is with 5% OCV, 27 ps of setup
uncertainty and placement parasitics.

2  Clock tree
=============

The core clock is split at its pin into a slice root and a band root, each
built as its own tree. Delay stages (HB4 and BUFx2, SLVT) are then added in
front of the band root up to the latest slice pin plus the insertion delay,
and in front of each slice pin up to the band registers' mean less the
insertion delay. The aclk root gets stages up to the band registers'
latency. The stages are measured as they go in, because a stage's delay
depends on what it drives.

3  Cause and fix
================

The stock tree builder read the placed slice view's
``max_clock_tree_path`` of 5.5 ns (an ideal clock net) as the slices'
insertion delay and delayed the register tree to match::

    [INFO CTS-0036]  inserted 166 delay buffers
    6487.52 source latency u_port1/u_frag_buffer/head_data[54]$_DFFE_PP_/CLK ^

With ``-no_insertion_delay`` the slices became ordinary leaves balanced to
the band registers, not one insertion delay ahead of them, which led to the
split roots of section 2.

With the platform's clock wire estimate of 51 ohm/um the band tree was
mostly wire delay. It changed 1.57 times from SS to FF, against 2.1 times
for an RVT delay cell, so no count of stages matched both corners within
80 ps on aclk. Clock wires are now estimated as M5 (19 ohm/um), and the
stage cells are SLVT, which change 1.9 times.

After the tree, the reset pins' input delays had taken the registers' mean
arrival as their reference, and the 909 ps bound on ``rst_n``, which ignores
clock latency, counted the whole tree on the launch side::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: resolve_valid (output port clocked by clk)
    -774.4   slack (VIOLATED)

The resets now take the plain clock. A trial stage is taken out by
reconnecting its loads, since ``remove_buffers`` with an argument that
matched nothing removed all 6,609 buffers. Repair after the tree ran for
over 30 minutes at a TNS end of 100% with the worst slack unchanged, so it
now works on the worst 10% of failing endpoints.

T12 failed the placement check after repair, because repair had upsized a
port reset synchronizer cell that is fixed in the top row::

    [WARNING DPL-0005] Overlap check failed (1).
     u_port3_reset_sync/_5_ (AO21x2_ASAP7_75t_SL) overlaps u_port3_reset_sync/_4_ (NOR2x2_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The fixed cells are now released for that legalization and fixed again after
it. This was not rerun.

4  Figures
==========

The clock arrivals after the tree are given below (ps, nominal, mean of
each group). The band skew is the band registers' mean less the slice pins'
mean and the insertion delay. The worst slice is the largest such
difference for a single slice, in magnitude.

==========================  ========  ========  ========  ========
figure                      T11 SS    T11 FF    T12 SS    T12 FF
==========================  ========  ========  ========  ========
slice clock pins            594.5     363.5     624.5     383.4
slice insertion delay       200.0     110.0     245.2     146.7
band registers              806.3     491.6     900.7     547.3
band skew                   +11.8     +18.1     +31.0     +17.2
worst slice                 13.5      25.3      77.9      41.8
aclk registers              822.7     482.9     931.3     548.3
aclk against band           +16.5     -8.7      +30.6     +1.0
==========================  ========  ========  ========  ========

T12 placed 39,177 instances, of which 8 are slices, with a setup WNS of
-4.0 ps on ideal clocks. Repair after the tree gave the following, over both
corners in one session (setup from SS, hold from FF).

=====================  ==============  ==============
figure                 before repair   after repair
=====================  ==============  ==============
setup WNS (ps)         -112.6          -97.6
setup endpoints        5,124           2,791
hold WNS (ps)          -174.6          -52.6
hold TNS (ns)          -170.1          -3.44
=====================  ==============  ==============

The worst setup paths end at the resolve collector's data registers
(``u_resolve_collector/resolve_data[46]``), from the slices' resolve data,
and the worst hold paths before repair at the fragment skid registers of
port 1. The stage took 44 minutes, 27 of them in repair.

5  Not checked
==============

No global or detailed route, fill, GDS or sign-off run has been made on
either build, so overflow, DRC count, routed timing and IR drop are not
known. T11 was stopped before global routing to free the threads for T12.

The 30 ps skew target is missed by T12 for single slices (77.9 ps at SS,
slice 7, and 41.8 ps at FF), and by the band mean at SS (31.0 ps). The
insertion delay of the routed slice changes 1.67 times from SS to FF, less
than any delay cell, so a chain fitted at SS is short at FF. For slice 7 the
first stage in front of its clock pin did not lower the worst error, and the
search stopped with none. Why that stage did not help was not examined.
The band registers' latency is about 900 ps at SS, and the slice and band
trees share only the clock pin's net, so 5% OCV takes about 45 ps from each
side of every path between a slice and the band.

6  Run T13
==========

T13 repeated the clock tree stage of T12 with the synchronizer cells
released for legalization, which then passed. The tree came out as in T12
(band skew +30.7 ps at SS and +17.1 ps at FF, worst slice 79.1 ps at SS on
slice 7, for which no delay stage helped). Global routing ended with no
overflow and 13.5% of the resources used::

    Total          8803828       1192100           13.54%             0 /  0 /  0

With the router's parasitics, setup at SS read -189.4 ps and TNS -102.5 ns,
worst at ``u_slice7/res_attachment[0]``. Repair at global route made no
progress in 900 iterations and the run was stopped there. The cause lies in
the clock structure of section 5: about 900 ps of band latency with no
common path to the slices, and slice 7's clock pin 79 ps off its target.
The next run must tap the slices and the band from one tree, so that most
of the latency is common, before timing repair can close the top.
