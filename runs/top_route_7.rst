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
detailed route             ROUTE_MIN   ROUTE_RESULT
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
