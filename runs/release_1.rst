===============================================
 Run C1: make signoff from an empty build folder
===============================================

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
