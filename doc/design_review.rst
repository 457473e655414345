=========================
 Lempa-TBU Design Review
=========================

1  Scope
========

The architecture plan of Lempa-TBU was reviewed by reading, before any design
work, by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through the plan step by step, recomputed its
budgets and reported only faults that they could show with a failing case. The
plan was then fixed, and the Lempa-TBU Specification describes the result. A
finding is serious where the plan as written would break a requirement or lose
data, and minor where it left a point undefined or a figure incomplete.

2  Findings
===========

The findings, their fixes and the tests or runs that cover them are:

===  ========  ==============================  ==============================  ===========================
id   severity  failing case in the plan        fix or reason for none          covered by
===  ========  ==============================  ==============================  ===========================
R1   serious   The quad field ``{qy, qx[4:3],  Quad field ``{qx[0], qy[3:0],   ``+test=resolve``
               qx[0]}`` put qy[3] outside the  qx[4:3]}``, with bit 6
               word address and the slice bit  selecting the slice.
               inside it, so quad (1, 10) of
               port 0 overwrote quad (1, 2)
               and half of every odd slice's
               SRAM went unused.
R2   serious   Partial, full, partial writes   Every write replaces the kept   ``+test=ordering``, slice
               to one word: the second         word, which is matched on       testbench
               partial merged into the first   buffer and address. The bank    ``+test=merges``,
               partial's kept word and lost    model added that the match is   ``tbu_bank`` model
               the full write. A kept word of  against the word in W.
               one buffer could merge into
               the other.
R3   serious   At ``LANES`` = 2 the write      ``LANES`` stays at 4, the only  ``+test=workload_lighting``
               path grew to 8 cycles, 8        value built, where the write
               tracker entries covered 8       path is 6 cycles against a
               writes in 9 cycles, and the     budget of 7. ``LANES`` = 3 is
               block took 3.56 writes a        not used.
               cycle.
R4   serious   A read waiting on a write       Every access carries its        ``+test=tiles``,
               outlived ``tile_done`` and      buffer, drain waits for its     ``tbu_messages`` model
               ``tile_start`` and reached the  writes and reads, and a beat
               banks after the render buffer   with no buffer in render waits
               had changed. Beats accepted     in its port.
               just after ``tile_done`` had
               no buffer.
R5   serious   Write, read, write to one       Later writes of the quad wait   ``+test=ordering``,
               quad: the second write reached  behind a waiting read, here by  ``tbu_messages`` model
               the bank before the read,       issue in acceptance order.
               which returned its data. A
               write every 7 cycles kept the
               count above zero and stalled
               reads for ever.
R6   serious   ``rst_n`` fell 200 ps before    Every ready and outgoing valid  ``+test=reset_core``,
               an edge with a request valid.   is gated by the synchronizer    ``+test=reset_axi``
               The registered ready was still  output, which asserts without
               high, the core counted the      a clock edge.
               transfer, and the reset
               cleared it.
R7   serious   A slice's root gate closed      Gate enables forced on during   ``+test=reset_core``,
               before the reset reached the    reset, and one station for      four-state reset simulation
               slice, which kept writes in     every slice, port, tile
               flight, and a later retire      control and the collector.
               took a cleared tracker count
               to all ones.
R8   serious   Rounding to nearest even after  The unorm stage keeps at least  slice placement run
               truncation adds 173 to 207 ps   250 ps of slack at SS.
               at SS (200 to 230 ps with
               derate) against 100 ps of
               reserve.
R9   serious   Reserved M6 tracks are 0.192    No slice power on M6, supply    floorplan check, ir check
               um apart and an M6 wire wider   pins on M5, top via stacks on   at both levels
               than 0.032 um needs 0.072 um    reserved tracks, slice IR fed
               spacing, so a slice M6 strap    at the stacks.
               covers a reserved track.
R10  serious   A gate on the SRAM clock lags   SRAM clock pins balanced with   slice clock tree report
               50 to 80 ps at FF, giving -67   the flops that drive them.
               to -97 ps of hold slack on 336
               SRAM inputs a slice (1,700 to
               2,700 buffers).
R11  serious   With the trunk balanced to the  Band branches delayed by the    flat timing run
               slice clock pins, the boundary  slice insertion delay, budgets
               registers sit 150 to 250 ps     derived from the measured
               later, and top-to-slice paths   skew.
               miss flat hold by 40 to 80 ps.
m1   minor     A word with a zero mask took a  The word is not accessed.       ``+test=ordering``
               read-modify-write.
m2   minor     Two ``tile_start`` handshakes   ``tile_start_ready`` is low     ``+test=tiles``
               could put both buffers in       while a buffer renders.
               render.
m3   minor     A ``tile_done`` with no buffer  Accepted, ignored and counted.  ``+test=tiles``,
               in render was undefined.                                        ``+test=reset_core``
m4   minor     The merge-loop budget left out  About 559 ps of delay before    slice placement run
               the 5% derate.                  derate.
m5   minor     The utilization that binds the  Scan-inserted cell area plus    floorplan check
               outline was not named.          SRAMs at 52%, routed figure
                                               reported beside it.
m6   minor     The 9.5 um pair channels get    Taps placed by script.          slice placement run
               no taps from the stock flow.
m7   minor     The top estimate of 17,000      None in the design. The first   first synthesis, run T7
               cells is likely nearer 20,000.  synthesis counted about
                                               24,000 and the placed top
                                               35,024. The Specification,
                                               section 1, gives both.
===  ========  ==============================  ==============================  ===========================

3  Cases of the second review
=============================

The plan as fixed was read again in the same way, and four further cases held
against it. Their fixes are rules of the Lempa-TBU Specification, sections
3.2, 3.5, 3.6 and 4.

===  ================================  ==============================  ==============================
id   failing case in the plan          fix in this design              covered by
===  ================================  ==============================  ==============================
S1   Writes were counted at            Writes count at issue, and the  ``+test=ordering``,
     acceptance. A read waiting on a   port issues in acceptance       ``tbu_messages`` model and its
     write marked the entry, a later   order, so a waiting read waits  variant
     write to the quad was counted     only for writes already         ``messages_count_at_accept``
     and then held behind the mark,    issued.
     and the read waited for a count
     that included it. Neither could
     move.
S2   ``tile_done`` moved the buffer    ``tile_done_ready`` waits for   ``+test=tiles``,
     to drain at once, while ports a   every port to acknowledge that  ``tbu_messages`` model and its
     band away still accepted and      it has closed. The idle flags   variant ``messages_no_close``
     tagged beats with it for a cycle  travel with the acknowledge
     or two. Drain could end before    and are read only in drain,
     those writes counted, and the     because the message model
     tile resolved without them.       showed that status older than
                                       the acknowledge ends drain
                                       early.
S3   A read of a quad with nothing in  Issue in acceptance order, and  ``+test=ordering``,
     flight went straight on, but      a read takes its SRAM one       ``tbu_messages`` and
     held for its slice's read slot    cycle after entering the slice  ``tbu_bank`` models
     it could be passed by a later     with top priority, so a bank
     write to the same word and        write waits while the read
     return that write's data.         lane holds a read.
S4   A short tile ended after a long   A buffer enters resolve only    ``+test=tiles``,
     one drained first and resolved    when no older tile is in drain  ``tbu_messages`` model
     first, so tiles reached L2 out    or resolve, and the interface
     of order.                         states that tiles resolve in
                                       ``tile_start`` order.
===  ================================  ==============================  ==============================

The Murphi models run with ``make model``, which also checks that each of
their variants, with one fix removed, fails (the Lempa-TBU Specification,
section 12.2). Runs named by ``+test`` are testbench runs, and the others are
flow and sign-off reports recorded in the run table.
