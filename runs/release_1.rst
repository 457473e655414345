================================================
 Run C1: make signoff from an empty build folder
================================================

1  What was run
===============

``make signoff SIGNOFF_RECORD=--record`` was started at 00:43 on a fresh
clone of commit ``bdbaeb3`` with an empty ``build/`` folder. It builds the
slice to GDS with its timing ECO, runs ``signoff run`` on the slice, builds
the top, writes the views, runs ``signoff run`` on the top and then ``make
checks``.

2  Result
=========

The slice was rebuilt from synthesis to GDS in 54 minutes (eight threads)
and its whole sign-off run passed in 14 minutes::

    SIGNOFF PASS tbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The 15 figures written to ``runs/signoff.csv`` were the same as those of
run S10, so the committed file did not change. The top then went through
synthesis and placement, and its ``3_place.odb`` was byte for byte the same
as that of the working build (T14 and T15).

3  Not finished
===============

The run was stopped in the top's clock tree stage, because the top's clock
tree scripts were changed after the clone (runs T14 and T15, record
top_route_2), and the clone would have built the superseded tree. The top's
routing, the views, the top's sign-off run and ``make checks`` were
therefore not reached. ``make signoff`` has not yet completed from an empty
folder.

4  Runs C2 and C3
=================

Run C2 was ``make signoff`` on a fresh clone of commit ``65678d9`` with an
empty ``build/``. It rebuilt the slice and its whole sign-off run passed
again (28 passed). It was stopped by hand in the top's placement, so it
reached neither the top's routing nor its sign-off run.

Run C3 rebuilt the slice from an empty build folder on a replaced machine
(``make slice-final slice-abstract``, 46 minutes on eight threads). Its
insertion delays (245.2, 182.5 and 146.7 ps) and its sign-off slack
(+6.1 ps setup, +6.1 ps hold) are those of run S10. The slice's IR feed
points were then generated again from the floorplan of top run T18, whose
grid has four stacks on each crossing, and the whole slice sign-off run
passed::

    PASS  ir           2 of 2 items passed, 693 s
    SIGNOFF PASS tbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

Its IR drop is 0.239% on VDD (1.67 mV) and 0.227% on VSS, from 1,920 and
1,824 feed points. C3 was not a recording run, and the top was not part of
it.

5  Run C4
=========

Run C4 was ``make signoff SIGNOFF_RECORD=--record`` on commit ``3526c1b``
after the machine had been replaced, so ``build/`` started empty. The slice
stages had been built in the same folder shortly before by ``make
slice-final slice-abstract`` on commit ``fb88332``, whose slice inputs are
the same, and ``make signoff`` found them current by their content stamps.
It is the first such run to complete: the slice's sign-off passed (28
passed), the top was built to GDS (run T19), its views were written, its
sign-off ran in full and ``make checks`` ran. Both levels' figures were
written to ``runs/signoff.csv``. Its results are in record top_route_4.

6  Run C5
=========

Run C5 is ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of
commit ``5158345`` with an empty ``build/`` folder, started at 14:44. The
slice was rebuilt from synthesis to GDS in about 90 minutes beside the
top's ECO routing, and its routed database and netlist are byte for byte
those of run S13. Its whole sign-off run passed::

    SIGNOFF PASS tbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The top's build then stopped at once:

.. code-block:: text

   mv: cannot stat 'build/tbu_slice/stamps/synth.sha256.new': No such file or directory
   make[1]: *** [flow/slice.mk:77: build/tbu_slice/stamps/synth.sha256] Error 1

The whole sign-off runs the top's build and the slice's rounding ECO as two
makes side by side, and both check the slice's stage stamps first. Both
wrote the stamp's temporary file under one name, one make found the stamp
unchanged and removed that file, and the other then failed to move it.
Each make now writes a temporary file of its own (commit ``c2ec617``). Two
makes checking the same stamp five times over gave no error and left the
stamp unchanged.

The make was stopped while the slice's rounding ECO went on to its end. The
clone was brought to ``c2ec617``, whose stage inputs are those of
``5158345``, and ``make top-final`` was started in the same folder to build
the top. ``make signoff SIGNOFF_RECORD=--record`` is to be started again in
that folder once the top is built; it finds the built stages current by
their content stamps, as in run C4, and runs the rest: the top's timing
ECO, every sign-off run, the project's checks and the views. The run takes
longer than one working session on this machine, so it is not finished
here.

7  Run C5, continued: the top's build and the record rows
==========================================================

``make signoff`` now runs the steps that do not depend on each other side
by side (commit ``d1b1f77``): the changed slice's sign-off beside the
top's timing ECO, the top's and the unorm top's sign-offs together, and
the checks of both builds together. Run one after another, the steps took
longer than one working session.

A release run cannot write its own record. ``signoff run --record
--release`` stops at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The rows of ``runs/signoff.csv`` are therefore written by ``--record`` runs
on the working build, whose databases are the ones that the clean clone
rebuilds. The clean clone then runs ``make signoff
SIGNOFF_RECORD=--release`` and compares its figures with those rows (commit
``2bf6cc8``).

7.1  Record runs on the working build
-------------------------------------

``tbu_slice-base`` (U4), ``signoff run signoff/tbu_slice_eco.toml -j 3
--record``, 62 minutes::

    SIGNOFF PASS tbu_slice-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +4.6 ps and hold +7.3 ps (worst of SS and FF). 0.378% of the frozen
slice's cells were displaced. The rows are in commit ``748fc9f``.

``tbu_top`` (T26H), ``signoff run signoff/tbu_top.toml -j 3 --record``, 202
minutes beside the clone's routing:

.. code-block:: text

   SIGNOFF FAIL tbu_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail tbu_slice: no run of its own has judged this GDS

The levels check failed because the working build's slice sign-off folder
had been emptied: a slice sign-off started there by mistake was stopped
part way. The slice's sign-off was run again on the working build
(``SIGNOFF PASS tbu_slice: 30 passed``, compared with the S13 rows), and
``signoff run signoff/tbu_top.toml --only levels`` then passed (1 of 1
items). Every other check of the record run passed with the figures of
T26H:

===============================  ===========  ===========  ===========
check                            SS           TT           FF
===============================  ===========  ===========  ===========
func setup                       +9.5 ps      +104.5 ps    +153.7 ps
func hold                        +21.2 ps     +12.5 ps     +5.1 ps
shift setup                      +7.09 ns     +7.21 ns     +7.26 ns
port skew, clk (limit 45.45 ps)  37.3 ps      29.9 ps      25.9 ps
===============================  ===========  ===========  ===========

Clock pin slew 54.7 ps (limit 60 ps), 0 pins over the slew limit (worst
302.2 ps), DRC 0 on 313 windows, LVS pass. The 16 figures were written to
``runs/signoff.csv``, among them 31,116 synthesized cells and 718,581 um of
wire.

The power and IR figures of this run leave out the slices. The sign-off
command takes a hardened block's power from that block's own sign-off run,
and the slice's run was missing when this run started, which is also why
its levels check failed. The run therefore counted the eight slices, and
their SRAMs, at 0 mW. Its power (27.324 mW) is the top's cells alone, and
its IR drop (0.697% VDD, 0.562% VSS) is the drop with no slice current, so
neither is a result of the design. The figures agree with that:

==========================================  ============
figure                                      value
==========================================  ============
``tbu_slice`` power, its own sign-off       28.48 mW
eight slices                                227.9 mW
eight slices plus this run's 27.3 mW        255.2 mW
``tbu_top`` power in T19's sign-off         251.9 mW
==========================================  ============

T26H's sign-off, run with the slice's report present, gave 1.83% on VDD
and 1.88% on VSS on the same layout and feed points. Because the rows of
``tbu_top`` hold the power without the slices, a correct run fails the
record comparison of ``power_mw``. The rows are listed open and are
written again by a run whose levels check passes (section 8).

``tbu_top-unorm`` (T26HU), ``signoff run signoff/tbu_top_eco.toml -j 6
--record``, was started at 01:23, after the clone's ECO routing. It was
stopped at 02:20 to end the working day, with 26 checks passed and none
failed and 84 of the 313 DRC windows done, so ``runs/signoff.csv`` still
has no ``tbu_top-unorm`` row.

7.2  The clean clone
--------------------

- The slice's sign-off with ``--release`` compared its figures with the S13
  rows and passed::

    SIGNOFF PASS tbu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

- The top's detailed route ran again from the global route. At the
  session's start, 5_route.odb was missing, so the last session's run had
  not finished. The first new attempt (75 minutes, 22.6 GB peak) was
  killed by the kernel's out-of-memory killer as it wrote its database.
  Two top record runs of about 12 GB each were running beside it. The
  second attempt ran beside one top sign-off and finished in 69 minutes.
  The routed top's DEF is byte for byte that of T26. The databases differ
  in 4,848 bytes that the DEF does not carry.
- ``make top-eco`` then ran the top's timing ECO in 93 minutes. Its
  ``6_final.def`` and ``6_final.v`` are byte for byte those of T26H.
- ``make top-unorm`` built the unorm top in the clone.

Not run yet in the clone:

- the sign-offs of ``tbu_slice-base``, ``tbu_top`` and ``tbu_top-unorm``
  with ``--release``;
- the project's checks;
- the views.

``make signoff SIGNOFF_RECORD=--release`` in the clone finds every stage
current and runs only these, after the ``tbu_top-unorm`` row is committed.

The machine was replaced before these ran, and the clone went with it.

8  Run C6: the record from an empty build folder
================================================

Run C6 is ``make signoff SIGNOFF_RECORD=--record`` on the working build at
commit ``6f0e1b3``, started at 10:15 on a new machine with an empty build
folder. Its stage inputs are those of T26H. The steps ended at these times:

==========================================  ======  =========================
step                                        ended   threads
==========================================  ======  =========================
slice, synthesis to GDS and its views       10:53   8
slice sign-off                              11:25   3, beside the top
rounding ECO of the slice                   11:26   3, beside the top
top, synthesis to routed GDS                12:21   8, route 12
top timing ECO                              13:05   12
both top sign-offs, side by side            13:46   7 each
project checks of both builds               13:57   side by side
views                                       14:04   4
==========================================  ======  =========================

The top's global route left the same 1,168 of wire overflow as T26, and
every figure of both top sign-offs but the power equals T26H's and
T26HU's.

Two steps failed on faults of the build, not of the design:

- The rounding slice's sign-off stopped at size, equiv and gatesim with
  ``files.synth: there is no file
  build/tbu_slice_eco/results/asap7/tbu_slice/base/1_2_yosys.v``. The whole
  sign-off built the rounding slice's views but not its netlist, which the
  working build had always held from an earlier ``make slice-unorm-eco``.
  ``make signoff`` now builds both (commit ``d845ccc``). The netlist was
  made with that target and the sign-off run again with ``-j 10
  --record``, before the top sign-offs started::

      SIGNOFF PASS tbu_slice-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  The failed run had written its rows without ``synth_cells``. The file was
  restored from the commit before the second run, whose rows equal the
  committed ones.
- ``make eco-bench``, which now runs beside the slice's build, stopped with
  ``signoff/tbu_top/common.toml: No such file or directory``, since its
  patched copy lacked the files that the top's configuration includes. The
  copy now takes ``signoff/tbu_top/*.toml`` (commit ``6662418``), and the
  target passed when run again: unit bench, the top's bench, and 12 of 12
  rounding cases caught.

The slice's sign-off passed, and its rows did not change::

    SIGNOFF PASS tbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both top sign-offs passed every check but record, and record failed only
on the pending rows that listed the missing rows themselves:

.. code-block:: text

   fail pending/*: nothing fails under the pending row tbu_top:record: remove the row
   SIGNOFF FAIL tbu_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   fail pending/*: nothing fails under the pending row tbu_top-unorm:record: remove the row
   SIGNOFF FAIL tbu_top-unorm (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Each levels check passed on the slice's report of this run, and the power
check counted each slice with the power of its own run:

=====================  ==================  ==================
figure                 tbu_top             tbu_top-unorm
=====================  ==================  ==================
levels                 ``tbu_slice`` PASS  ``tbu_slice-base``
                                           PASS
slice power            28.48 mW each       29.24 mW each
power, workload, TT    255.2 mW            261.2 mW
IR drop, VDD           1.833% (12.8 mV)    1.882% (13.2 mV)
IR drop, VSS           1.881% (13.2 mV)    1.931% (13.5 mV)
func setup, SS         +9.5 ps             +4.3 ps
hold, FF               +5.1 ps             +5.1 ps
port skew, clk, SS     37.3 ps             37.3 ps
DRC, LVS               pass                pass
=====================  ==================  ==================

The 255.182 mW equals, to within 0.01%, eight times the slice's 28.482 mW
plus the 27.324 mW that the earlier record run gave for the top's cells
alone. The
rows of ``tbu_top`` were written again and those of ``tbu_top-unorm``
written for the first time, and the two pending rows were removed (commit
``4547ef5``). Only ``power_mw`` of ``tbu_top`` changed, from 27.324 to
255.182.

The project's checks passed on both builds: flat timing at SS (setup
+7.9 ps, hold +21.2 ps; +7.6 and +21.2 ps with the rounding slice) and FF
(setup +153.7 ps, hold +5.1 ps), port register skew (46.5 ps at SS against
50, 24.5 ps at FF against 30), scan shift through 20 chains, the
four-state reset for each reset alone and both, and the design figures
(IR by level summed 2.066% VDD and 2.114% VSS, with the rounding slice
2.115% and 2.164%; SLVT 0.3% of the whole design). The views of all four
sets were written.

8.1  Release sign-offs on the C6 build
--------------------------------------

With the rows committed and nothing pending, the four sign-offs were run
again on the same build with the release bars, the slices side by side
(7 threads each, 14:05 to 14:19) and then the two tops (7 threads each,
14:19 to 15:04). Each compared its figures with the committed rows:

.. code-block:: text

   SIGNOFF PASS tbu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS tbu_slice-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tbu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tbu_top-unorm: 31 passed; not applicable: antenna, rebuilt, faults

A single ``make signoff SIGNOFF_RECORD=--release`` from a clean checkout
of the current commit has not been run. C6 differs from one in the two
steps above that were run again by hand after the fixes of the build
scripts.
