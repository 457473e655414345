=================================
 Run S10: slice timing ECO
=================================

1  What was run
===============

The routed slice of run S9 missed setup at SS in sign-off by 4.5 ps on four
resolve data outputs and by 0.7 ps inside lane 0 of the unpacker. The new
stage ``slice-eco`` (``flow/slice_eco.mk``, ``flow/tbu_slice/timing_eco.tcl``
and ``timing_eco_apply.tcl``) repairs the routed database before the final
stage. It extracts the routed slice, reads the SPEF into both corners and
the constraints with the built tree, holds the 711 merge-loop nets, their
cells and the 324 clock nets, and runs ``repair_timing`` with Vt swap as
its only move. The swaps are made in a second session on a clean read of
the routed database, which checks that the routing is unchanged::

    [INFO FLW-0892] held: 711 merge loop nets, 324 clock nets, 1231 merge loop cells
    [INFO FLW-0893] 8 Vt swaps, setup 2.24 ps, hold 6.07 ps
    [INFO FLW-0902] 8 Vt swaps made, routing unchanged (24188 nets)

The stage was developed in a scratch copy and then run on the slice's own
build with ``make slice-final``.

2  Cause and fix
================

The flow's own timing at the end of S9 read the miss a few ps short of
sign-off, because the technology LEF gives the via layers no resistance.
The ECO session sets the platform's via resistances for its extraction
only, and its figure before the ECO then matched sign-off's (-4.48 ps
against -4.535 ps)::

    res_data[19] (output)                 577.13  581.61   -4.48 (VIOLATED)

Sizing and hold buffers with an incremental route were tried first in the
scratch copy. Without ``global_route -start_incremental`` the resizer
stopped inside the router's dirty-net update, and with it the saved
database had lost part of its wiring, so the next detailed route started
from 285,000 markers. Both attempts were stopped. A Vt swap keeps every
footprint and pin, so the stage is limited to it and stops with an error
when a miss is left, a cell moves or a net changes.

3  Figures
==========

The scratch run's partial sign-off (``--only timing,routing,drc,lvs,antenna``)
compares with S9 as follows.

===========================  =========  =========
figure                       S9         S10
===========================  =========  =========
setup, func SS (ps)          -4.535     +6.132
hold, func FF (ps)           +6.088     +6.088
flow setup at SS (ps)        -4.48      +2.24
DRC markers (judged)         0          0
wire length (um)             135,150    135,150
Vt swaps                     0          8
===========================  =========  =========

The flow's remaining +2.24 ps lies on the flow-only 600 ps bound that keeps
the unorm stage's reserve, which sign-off does not time.

4  Not checked
==============

Hold is checked by the stage and not repaired. The swaps go from RVT to LVT
only, since the slice's flow loads no SLVT views. The checks inside the
stage (a moved or resized held cell, a miss left) were seen to fail on
edited copies of the script in the scratch folder, which are not kept.

5  Sign-off
===========

The stage was then run on the slice's own build (``make slice-final``, 8
Vt swaps as in the scratch run), and the whole sign-off run was repeated
from a clean clone of the committed tree with ``--record`` (19 minutes at
seven cores)::

    SIGNOFF PASS tbu_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, record

Its slack by mode and corner is as follows (ps).

=====  ======  ======  =======
mode   corner  setup   hold
=====  ======  ======  =======
func   SS      +6.1    +24.5
func   TT      +89.8   +12.3
func   FF      +134.0  +6.1
shift  SS      +9,097  +24.5
shift  FF      +9,225  +6.1
=====  ======  ======  =======

DRC has 0 judged markers, LVS and equivalence pass, IR drop is 0.376%
(2.63 mV) against the slice's 1% share, the clock skew is 19.3 ps and the
port skew 9.8 ps, and the slice's mutants are caught 27 of 30 (90%) and 15
of 20 in control. The utilization is 53.5% routed, with 23,812 placed cells.
