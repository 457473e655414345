=============================
 Lempa-TBU Integration Notes
=============================

1  Block
========

Lempa-TBU is delivered as the hardened level ``tbu_top`` with its eight slices
inside. Four shader cores connect on its north edge, the L2 write-back path
and the tile scheduler on its south edge, and the AXI4-Lite master on its west
edge. The ports and registers are given in the Lempa-TBU Interface.

2  Clocks
=========

The block takes two clocks from the chip's clock controller:

========  =============  =======  ======  ============================================
clock     pin edge       func     shift   relation
========  =============  =======  ======  ============================================
``clk``   south, centre  909 ps   10 ns   reference
``aclk``  west           1818 ps  10 ns   ``clk`` divided by 2, from the same source
========  =============  =======  ======  ============================================

The two clocks must arrive edge aligned, with every rising edge of ``aclk`` on
a rising edge of ``clk``, as at the outputs of one divider. The block times
the paths between them as synchronous one-cycle paths of 909 ps and has no
synchronizer on them, so the chip must balance the two pins as it balances any
pair of related clocks and must not treat them as asynchronous. Setup
uncertainty is 27 ps and hold uncertainty 8 ps.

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

6  Views
========

``make views`` writes the hand-off views of the routed top to
``build/views/tbu_top/``. The design with the late change will get its own
folder, ``build/views/tbu_top_eco/``, which is the one to integrate. Each
folder holds:

===========  ==============================================  ========================================
view         file                                            contents
===========  ==============================================  ========================================
layout       ``tbu_top.gds``                                 full layout, slices and SRAMs merged in
abstract     ``tbu_top.lef``                                 outline, pins, obstructions on M1 to M7,
                                                             supply pins on M9
timing       ``tbu_top_ss.lib``, ``tbu_top_tt.lib``,         SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77
             ``tbu_top_ff.lib``                              V 0 C
netlist      ``tbu_top.v``                                   top and slice netlists, scan stitched
parasitics   ``tbu_top.spef``, ``tbu_slice.spef``            extracted from the routed top and slice
constraints  ``tbu_top.func.sdc``, ``tbu_top.shift.sdc``     one file a mode
===========  ==============================================  ========================================

The SRAM Liberty is a typical view derated by 10% at the slow corner, so
timing through the SRAMs is an estimate. Nothing built is committed.

7  Routing layers
=================

The block routes signals on M1 to M7 over its whole area and carries its power
grid on M8 and M9. The chip must route its own signals around the block. Its
pins are on M7 on the north and south edges and on M6 on the west edge.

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
take cell power from the workload run at the typical corner.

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
