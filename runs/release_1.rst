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
