=============================
 Lempa-TBU Integration Notes
=============================

1  Block
========

Lempa-TBU is delivered as the hardened level ``tbu_top`` with its eight slices
inside. Four shader cores connect on its north edge, the L2 write-back path
and the tile scheduler on its south edge, and the AXI4-Lite master on its west
edge. The ports and registers are given in the Lempa-TBU Interface. The slice
``tbu_slice`` is handed over as a hardened block of its own as well, with its
port budgets (section 5).

The pins of ``tbu_top`` are placed by edge as follows, where I is the core
port (0 to 3) and j the slice (0 to 7, west to east):

==========  ==================================================  ==================================
edge        pins                                                position
==========  ==================================================  ==================================
north       ``fragI_*``, ``subpassI_*``                         above slices 2I and 2I+1
south       ``clk``, ``rst_n``, ``test_mode``, ``scan_en``      within 2 um of the centre
south       ``resolve_*``                                       under slices 2 to 5
south       ``tile_*``                                          under slice 4
south       ``aclk``, ``aresetn``, ``scan_in[19]``,             under slice 0
            ``scan_out[19]``
south       ``scan_in``, ``scan_out`` bits 2j and 2j+1          under slice j
south       ``scan_in``, ``scan_out`` bits 16, 17 and 18        under slices 1, 4 and 6
west        ``s_axi_*``                                         beside the south band, below
                                                                slice 0
==========  ==================================================  ==================================

The flow's pin placer puts the north and south pins on M5 and the west pins
on M4. The abstract ``tbu_top.lef`` gives the exact shapes. The slice's pins
are on M5 on its north and south edges, as listed in the Lempa-TBU
Specification, section 6.2.

2  Clocks
=========

The block takes two clocks from the chip's clock controller:

========  ==================  =======  ======  ============================================
clock     pin                 func     shift   relation
========  ==================  =======  ======  ============================================
``clk``   south, centre       909 ps   10 ns   reference
``aclk``  south, at slice 0   1818 ps  10 ns   ``clk`` divided by 2, from the same source
========  ==================  =======  ======  ============================================

The two clocks must arrive edge aligned, with every rising edge of ``aclk`` on
a rising edge of ``clk``, as at the outputs of one divider. The block times
the paths between them as synchronous one-cycle paths of 909 ps and has no
synchronizer on them, so the chip must balance the two pins as it balances any
pair of related clocks and must not treat them as asynchronous. Setup
uncertainty is 27 ps and hold uncertainty 8 ps.

``clk`` drives a trunk along the south side of the slice row, which ends in
one tap under each slice clock pin. The port registers of the bands are
delayed to the slices' boundary registers, so the whole block has one
insertion delay from its ``clk`` pin. ``aclk`` has its own small tree at the
west end, delayed to the same latency. The Liberty views of ``tbu_top``
include these delays. The figures below are those of run T25 on its global
routes (record top_route_7) and of the slice of run S9, from its ``clk`` pin
to its boundary registers:

==========================================  ========  ========  ========
clock pins                                  SS (ps)   TT (ps)   FF (ps)
==========================================  ========  ========  ========
``tbu_top`` band registers, from ``clk``    680.2     n/a       403.5
``tbu_top`` ``aclk`` registers              686.3     n/a       403.6
``tbu_slice`` boundary registers, mean      245.2     182.5     146.7
==========================================  ========  ========  ========

3  Resets
=========

``rst_n`` and ``aresetn`` are active low. They may be asserted asynchronously
and are released through synchronizers inside the block. Each must stay low
for at least 8 ``clk`` cycles (``rst_n``) or 4 ``aclk`` cycles (``aresetn``)
with its clock running, because the functional flops clear on clock edges.

The two resets are independent, and either may be used alone (the Lempa-TBU
Interface, section 8). At power-up both are asserted with the clocks running
and may be released in either order. FORMAT and RESOLVE must be written before
the first ``tile_start``, because a tile captures them in its ``tile_start``
transfer cycle. A write whose response has been received by then is always
captured. A core reset drops the tiles in progress. The shader cores must then
drop their outstanding subpass reads, the tile scheduler must start again from
a new tile, and the L2 side must discard a resolve that ended without
``resolve_last``. An AXI reset drops a transaction in progress, so the
AXI4-Lite master must be reset with it.

The slice's ``rst_n`` is synchronous to ``clk``. Inside ``tbu_top`` it comes
from a register station fed by the core reset synchronizer, and a level that
integrates the slice on its own must drive it the same way, within the
command budget of section 5.

4  Scan and modes
=================

The block has two modes, set by two pins:

=========  ===========  =============  ==================================
mode       ``scan_en``  ``test_mode``  clocks
=========  ===========  =============  ==================================
``func``   0            0              ``clk`` 909 ps, ``aclk`` 1818 ps
``shift``  1            1              both from the 100 MHz scan clock
=========  ===========  =============  ==================================

``test_mode`` bypasses both reset synchronizers, so in test the resets act
straight from their pins. ``scan_en`` also opens every clock gate. There are
20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``: bits ``2j`` and
``2j+1`` are the chains of slice j, bits 16 to 18 the top's ``clk`` chains and
bit 19 its ``aclk`` chain. The ``aclk`` chain is shifted by ``aclk``, and the
SRAMs are not in the chains.

5  Port timing budgets
======================

Every port is registered next to its pin. The budgets count from the mean
clock arrival at the port registers, and the same figure is the input delay
and the output delay given to the block, so it is the time left to the logic
outside:

===========================  ========  ===================  =======  ============================
ports                        clock     input, output delay  minimum  driver, load
===========================  ========  ===================  =======  ============================
``fragI_*``, ``subpassI_*``  ``clk``   360 ps               0 ps     ``BUFx2_ASAP7_75t_R``, 5 fF
``resolve_*``                ``clk``   500 ps               0 ps     ``BUFx2_ASAP7_75t_R``, 10 fF
``tile_*``                   ``clk``   410 ps               0 ps     ``BUFx2_ASAP7_75t_R``, 5 fF
``s_axi_*``                  ``aclk``  900 ps               0 ps     ``BUFx2_ASAP7_75t_R``, 5 fF
===========================  ========  ===================  =======  ============================

The fragment and subpass budgets suit adjacent cores, and the resolve budget
suits a path to L2 across the GPU. The Liberty views include the clock delay
from the pins to the port registers.

The slice's budgets count in the same way from the mean clock arrival at its
boundary registers. Its commands (``wr_*``, ``rd_*``, ``res_*``, ``format0``,
``format1``, ``rst_n``) arrive by 520 ps, ``wr_ready`` is due by 420 ps and
the other outputs by 300 ps, which the slice's constraints give as output
delays of 489 and 609 ps (the Lempa-TBU Specification, section 10). The file
``tbu_slice.budgets.txt`` of each slice view folder lists every port with the
figures of its written constraints and the limits of its sign-off
configuration.

6  Views
========

The hand-off views come from the routed databases, and the reports from the
sign-off runs and the project's own checks of the same builds. Each design is
handed over twice, as frozen and with the late change (the rounding unorm
ECO), in four folders under ``build/views/``:

=====================  ==========================================================
folder                 database
=====================  ==========================================================
``tbu_slice/``         frozen slice (``make slice-final``)
``tbu_slice_unorm/``   slice with the late change (``make slice-unorm-eco``)
``tbu_top/``           routed top after its timing ECO (``make top-eco``), frozen
                       slices
``tbu_top_unorm/``     the same top with the changed slice (``make top-unorm``)
=====================  ==========================================================

The changed slice keeps the frozen outline and pins, so its LEF matches the
frozen one pin for pin and ``tbu_top_unorm/`` is the design to integrate. A
slice folder holds:

=========================================  =========================================================
file                                       contents
=========================================  =========================================================
``tbu_slice.gds``                          layout with the SRAMs
``tbu_slice.lef``                          abstract, reserved M6 tracks open (section 7)
``tbu_slice_ss.lib``, ``_tt``, ``_ff``     timing model, boundary arcs measured at the pins
``tbu_slice.v``                            netlist without fill and tap cells
``tbu_slice_ss.spef``, ``_tt``, ``_ff``    parasitics
``tbu_slice.func.sdc``, ``.shift.sdc``     constraints of each mode, port delays against the
                                           register nearest the mean clock arrival
``tbu_slice.budgets.txt``                  port budgets (section 5) and insertion delays
``reports/signoff/``                       sign-off report, timing paths by mode and corner, IR
                                           drop by net
=========================================  =========================================================

A top folder holds:

=========================================  =========================================================
file                                       contents
=========================================  =========================================================
``tbu_top.gds``                            full layout, slices and SRAMs merged in
``tbu_top.lef``                            outline, pins, obstructions on M1 to M7, supply pins on
                                           M9
``tbu_top_ss.lib``, ``_tt``, ``_ff``       SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
``tbu_top.v``                              top and slice netlists, scan stitched
``tbu_top_ss.spef``, ``_tt``, ``_ff``      parasitics of the top
``tbu_slice_ss.spef``, ``_tt``, ``_ff``    parasitics of the slice, one file for all eight instances
``tbu_top.func.sdc``, ``.shift.sdc``       constraints of each mode
``reports/signoff/``                       as for the slice
``reports/flat/``                          flat timing and port register skew at SS and FF, both
                                           levels with their extracted parasitics
``reports/design_figures.log``             IR drop of both levels summed, SLVT share
=========================================  =========================================================

ASAP7 has one set of extraction rules, so the SPEF of a level is the same
file at each corner. ``SHA256SUMS`` in each folder lists every file. The SRAM
Liberty is a typical view derated by 10% at the slow corner, so timing
through the SRAMs is an estimate.

``make views`` writes all four folders. Each can be written alone with
``make slice-handoff``, ``slice-unorm-handoff``, ``top-handoff`` or
``top-unorm-handoff``, whose halves ``*-views`` and ``*-reports`` can also be
run alone. The targets build no database and run no check. They need the
routed builds with their abstracts (``make slice-abstract`` and ``make
slice-unorm-abstract``), the sign-off runs and ``make checks`` of both
builds, all of which ``make signoff`` runs before it writes the views. A
missing input stops the folder's target with an error. Nothing built is
committed.

7  Routing layers
=================

The block routes signals on M1 to M7 over its whole area and carries its power
grid on M8 and M9. The chip must route its own signals around the block.

The slice routes signals on M1 to M6 and leaves every third M6 track (pitch
0.192 um) free for the level above. Its abstract shows those tracks open and
blocks M6 between them, so a level that places the slice may route across it
on those tracks and on M7. Run S9 left none of the slice's 699 M6 shapes on
the 550 reserved tracks, and the ECO slice of run U2 none either. The top's
via stacks from M8 to the slice's M5 straps pass M6 on reserved tracks too.

8  Power
========

The block has one supply, VDD and VSS. Its grid has straps on M8 and M9, and
the chip feeds it through flip-chip bumps on the M9 straps. The IR runs assume
a square bump array of 40 um pitch with 16 um square pads, VDD and VSS
alternating as on a checkerboard, and the south-west pad (VDD) centred at
(9.28, 21.08) um from the block origin. That gives 23 columns and 4 rows, with
46 bumps on each rail. The M9 straps are 2 um wide at a pitch of 5 um for each
net, so three whole straps of a bump's net lie under its pad. Those strap
pieces, 2 by 16 um, are the feed points. They are the block's M9 supply pins
and the sources of the top level's sign-off configuration. The chip may place
more bumps on the block, never fewer.

The static IR drop limit of 3% a rail (21 mV at 0.7 V) is shared inside the
block as follows, and the drop of the chip's grid down to the feed points adds
to it and lies outside the block:

==========================================  ======  ==============
part                                        share   drop at 0.7 V
==========================================  ======  ==============
feed points to slice pins and top cells     2%      14 mV
slice pins to slice cells and SRAMs         1%      7 mV
==========================================  ======  ==============

The IR runs count 1.5 mW for each of the 64 SRAMs with all active (96 mW) and
take cell power from the workload run at the typical corner. Sign-off of run
T25 read 1.83% on VDD and 1.88% on VSS at the top, and that of run S11 0.233%
and 0.232% in the slice, 2.06% and 2.11% summed.

9  Bus notes
============

* The AXI4-Lite slave has no ``AWPROT`` or ``ARPROT`` pins and treats every
  access alike. The chip's interconnect must filter accesses if protection is
  needed.
* The slave raises ``s_axi_awready`` and ``s_axi_wready`` together, for one
  cycle, only after it has seen both valids.
* A ``tile_done`` with a tile in render is accepted 8 ``clk`` cycles after
  ``tile_done_valid`` rises, once the shader-core ports have closed. If the
  valid is withdrawn earlier, the ports stay closed until the next
  ``tile_done`` transfer.
* Subpass responses have no ready, so each shader core must take a response in
  any cycle.
* Tiles leave on the resolve stream in the order of their ``tile_start``
  handshakes, 256 beats each, the last marked by ``resolve_last``.

10  Sign-off status
===================

Every level gives ``SIGNOFF PASS`` with the release bars on the build of
run C6, made from an empty build folder, and the project's own checks pass
on both builds. The results are summed up in this table:

====================  ====================================  ====
level                 verdict                               run
====================  ====================================  ====
``tbu_slice``         ``SIGNOFF PASS``, 30 checks passed    C6
``tbu_slice-base``    ``SIGNOFF PASS``, 30 checks passed    C6
``tbu_top``           ``SIGNOFF PASS``, 30 checks passed    C6
``tbu_top-unorm``     ``SIGNOFF PASS``, 31 checks passed    C6
====================  ====================================  ====

One item is still open. A single ``make signoff SIGNOFF_RECORD=--release``
from a clean checkout of the current commit has not been run. In C6 the
rounding slice's sign-off and the rounding benches stopped on two faults of
the build scripts, and after their fixes those steps and the four release
sign-offs were run on the same build by hand.

Flat timing passes at SS and FF with both builds. The top's views come from
the database after its timing ECO. The top's IR drop is 1.833% on VDD and
1.881% on VSS with the frozen slice, and 1.882% and 1.931% with the changed
slice, each counting the slices at the power of their own sign-off runs.
