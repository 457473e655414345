=========================================
 Runs U1 and U2: slice rounding unorm ECO
=========================================

1  What was run
===============

The late change of the Lempa-TBU Specification, section 11, is taken into
the frozen routed slice by the stage ``slice-unorm-eco``
(``flow/slice_unorm_eco.mk``). It synthesizes ``tbu_unorm`` for the two
parameter sets of the packer lanes (10/8 and 8/2) from a patched copy of the
RTL, finds the 16 packer instances of ``tbu_unorm`` in a copy of the frozen
database by their module, patches their cells, places the new cells with
every frozen cell locked, routes the changed nets and finishes with the
flow's own final report and GDS merge. Both runs started from the frozen
slice of run C4, copied into the build folder and named with
``SLICE_FROZEN``, with three threads.

U1 is the dry run: no patch, and ``UNORM_ECO_REUSE=0``, so that all 3,600
cells of the instances were replaced by a fresh synthesis of the same logic.
U2 applies the RTL and testbench patches of the change with the default
``UNORM_ECO_REUSE=1``.

2  Cause and fix
================

U1 went through the whole stage with 0 routing markers, and the unmoved
share check failed on it as it should, since the specification lets at most
3% of the frozen cells move::

    unmoved_share: 22396 of 25996 frozen cells in place (86.15%), 0 moved, 3600 removed, 0 resized in place, 3440 added
    unmoved_share: FAIL, 86.15% is below 97.0%

Replacing whole instances can therefore never meet the limit, so U2 keeps
the frozen cells wherever the new logic can use them. Every net is a
function of the 16 bits of ``half``, so ``unorm_patch.py`` compares nets on
all 65,536 inputs. Going back from the outputs, each net of the patched
generic gates is replaced by a frozen net (or its complement) that equals it
wherever the net can change an output. The rounded conversion's quotient is
the frozen truncated result wherever it is used, so the frozen conversion
stays and only the rounding is added. The remaining gates are mapped by the
same ABC script, and the kept and new cells are proved on all inputs before
any edit::

    u_packer/g_lane\[0\].u_lane/u_red_unorm      tbu_unorm_w10_n8      247       6    132   241      18    14
    total                                                             3600      90   2412  3510     256   189

Two tool faults were met on the way. ``global_route -end_incremental``
crashed (signal 11 in ``updateDirtyRoutes``) on a database read from disk,
so the changed nets' wires are destroyed and a plain ``global_route`` routes
just those nets. The resizer stopped with ODB-0370 on nets with a held cell,
and with RSZ-0074 on global-route parasitics of frozen nets, so repair holds
those nets too and works on placement parasitics with a 35 ps margin.

After placement the stage missed by 19.6 ps. Repair on the new cells (14
buffers, 1 clone) and then Vt swaps on the kept cells (9 frozen cells, RVT
to LVT in place) left +4.6 ps after extraction::

    [INFO FLW-0922] unorm stage, placed, estimated, slow: setup -19.6 ps, hold 158.6 ps
    [INFO FLW-0922] unorm stage, repaired, placed, estimated, slow: setup 29.4 ps, hold 158.6 ps
    [INFO FLW-0922] unorm stage, routed, extracted, slow: setup 4.6 ps, hold 161.4 ps

The worst path runs from the input register through the frozen exponent
decode and the new round bit and increment to ``stage1_blue[5]`` of lane 1.

3  Figures
==========

The stage's slack is taken through the output nets of the 16 instances, in
the ``func`` mode with the stage's own extraction. Sign-off figures are those
of the U2 run of ``signoff/tbu_slice_eco.toml``.

===================================  ========  ========  ========
figure                               C4        U1        U2
===================================  ========  ========  ========
unorm stage setup, SS (ps)           +311.2    +148.5    +4.6
unorm stage setup, FF (ps)           +584.8    +516.6    +423.8
unorm stage hold, SS (ps)            +137.1    +122.2    +161.4
unorm stage hold, FF (ps)            +58.5     +53.8     +72.1
cells removed                        n/a       3,600     90
cells added                          n/a       3,440     2,427
frozen cells moved                   n/a       0         0
frozen cells resized in place        n/a       0         9
frozen cells in place (%)            100       86.15     99.65
routing markers                      0         0         0
M6 shapes on reserved tracks         0         0         0
slice setup WNS, func SS (ps)        +6.1      n/a       +4.60
slice hold WNS (ps)                  +6.1      n/a       +7.31
wire length (um)                     n/a       n/a       149,080
stage time (min)                     n/a       43        33
===================================  ========  ========  ========

The stage time covers the ECO session (detailed route 23 minutes of it in
U2), the final report, the GDS and the checks. Synthesis of the conversion
takes under a minute. The 37,441 supply boxes and vias of the frozen grid
were compared with U2's database outside the stage and are unchanged.

4  Sign-off
===========

The ECO has its own configuration, ``signoff/tbu_slice_eco.toml``, with the
slice's locked limits, the variant's files and ``[frozen]`` table in
``signoff/tbu_slice_eco/base.toml``, and its goals on moved cells. U2 was
signed off with ``-D frozen=FOLDER`` naming the copy of C4::

    PASS  frozen       7 of 7 items passed, 75 s
            note: placement: frozen.except allows 90 changes
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tbu_slice-base (not signed off): 28 passed; failed: record; not applicable: antenna, rebuilt, levels, faults; not run: drc

The only failure is ``record``, since ``runs/signoff.csv`` has no row for
the ECO yet. DRC was run last, on its own, and passed::

    PASS  drc          3 of 3 items passed, 468 s
            note: the deck ran on 36 of the die's 121 windows; --seed draws others
            note: 19159 markers lie in 16 rules that stock blocks break too, and are not judged

5  Not checked
==============

``[frozen]`` does not hold the power grid. Its ``layers`` item compares
every wire on a layer, and the grid shares M1, M2, M3 and M5 with signal
wires that the router moves, so a trial with M5 and V5 failed on 331 and 98
shapes of signal and clock nets. DRC covered 36 of the 121 windows. The top
level, flat timing and the project's scan, reset and IR split checks were
not run on the ECO slice. The testbench patch is the one that the RTL patch
came with and was taken as given.
