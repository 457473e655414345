=====================
 Lempa-TBU Interface
=====================

1  Ports
========

``tbu_top`` connects to four shader cores on its north edge, to the L2
write-back path and the tile scheduler on its south edge, and to an AXI4-Lite
master on its west edge. Every port is registered next to its pin. All ports
are synchronous to ``clk`` except the AXI4-Lite ports, which are synchronous
to ``aclk``, and the two resets. In the port names, I is the core port number,
0 to 3. The timing budgets of the ports are given in the Lempa-TBU Integration
Notes, section 5.

1.1  Clocks, resets and test
----------------------------

The clock, reset and test ports are:

=============  ===  =====  =======================================================
port           dir  width  description
=============  ===  =====  =======================================================
``clk``        in   1      core clock, 909 ps
``rst_n``      in   1      core reset, active low, asserted asynchronously
``aclk``       in   1      AXI4-Lite clock, ``clk`` divided by 2, edge aligned
``aresetn``    in   1      AXI reset, active low, asserted asynchronously
``scan_en``    in   1      scan shift enable, also the clock-gate test enable
``test_mode``  in   1      bypasses every reset synchronizer
``scan_in``    in   20     scan chain inputs (section 11)
``scan_out``   out  20     scan chain outputs (section 11)
=============  ===  =====  =======================================================

1.2  Core ports
---------------

Each core port I has a fragment channel and a subpass read channel:

======================  ===  =====  =====================================================
port                    dir  width  description
======================  ===  =====  =====================================================
``fragI_valid``         in   1      write beat valid
``fragI_ready``         out  1      write beat ready, registered
``fragI_data``          in   256    four words of four FP16 channels (section 2)
``fragI_mask``          in   16     channel enables, bit ``4w+c`` for channel c of word w
``fragI_quad``          in   7      quad position ``{qx[0], qy[3:0], qx[4:3]}``
``fragI_index``         in   2      attachment (quad group) or pixel (pixel group)
``fragI_group``         in   1      0 quad group, 1 pixel group
``subpassI_req_valid``  in   1      read request valid
``subpassI_req_ready``  out  1      read request ready, registered
``subpassI_req_quad``   in   7      as ``fragI_quad``
``subpassI_req_index``  in   2      as ``fragI_index``
``subpassI_req_group``  in   1      as ``fragI_group``
``subpassI_rsp_valid``  out  1      response valid, one cycle a response, no ready
``subpassI_rsp_data``   out  256    four words of four FP16 channels (section 2)
======================  ===  =====  =====================================================

1.3  Resolve stream and tile control
------------------------------------

The south edge carries the resolve stream and the two tile handshakes:

====================  ===  =====  ==================================================
port                  dir  width  description
====================  ===  =====  ==================================================
``resolve_valid``     out  1      beat valid
``resolve_ready``     in   1      beat ready
``resolve_data``      out  256    eight stored 32-bit words (section 6)
``resolve_last``      out  1      high with the 256th beat of a tile
``tile_start_valid``  in   1      start a tile
``tile_start_ready``  out  1      a buffer can take a tile
``tile_done_valid``   in   1      end the tile in render
``tile_done_ready``   out  1      the ports have closed, or no tile is in render
====================  ===  =====  ==================================================

1.4  AXI4-Lite
--------------

The west edge carries a 32-bit AXI4-Lite slave with a 12-bit byte address. It
has no ``AWPROT`` or ``ARPROT`` pins and treats every access alike.

==============  ================================================================================
channel         ports (dir, width)
==============  ================================================================================
write address   ``s_axi_awvalid`` (in, 1), ``s_axi_awready`` (out, 1), ``s_axi_awaddr`` (in, 12)
write data      ``s_axi_wvalid`` (in, 1), ``s_axi_wready`` (out, 1), ``s_axi_wdata`` (in, 32),
                ``s_axi_wstrb`` (in, 4)
write response  ``s_axi_bvalid`` (out, 1), ``s_axi_bready`` (in, 1), ``s_axi_bresp`` (out, 2)
read address    ``s_axi_arvalid`` (in, 1), ``s_axi_arready`` (out, 1), ``s_axi_araddr`` (in, 12)
read data       ``s_axi_rvalid`` (out, 1), ``s_axi_rready`` (in, 1), ``s_axi_rdata`` (out, 32),
                ``s_axi_rresp`` (out, 2)
==============  ================================================================================

2  Transfers and data layout
============================

A transfer takes place at a rising edge of the port's clock at which valid and
ready are both high. On the core, tile and resolve ports the unit takes what is
on the pins at that edge and places no rule on a source that changes or
withdraws a request before it. On the AXI4-Lite ports the master keeps each
valid high, with its payload unchanged, until the transfer, as AXI4-Lite
requires. Once the unit raises ``resolve_valid``, ``s_axi_bvalid`` or
``s_axi_rvalid``, it holds the valid and its payload until the transfer, except
when the domain is reset.

The words of a beat or response and their channels lie on the 256-bit buses as
follows, for word w (0 to 3) and channel c (0 R, 1 G, 2 B, 3 A):

==============================  ==============================
field                           bits
==============================  ==============================
word w                          ``[64w+63:64w]``
channel c of word w, FP16       ``[64w+16c+15:64w+16c]``
enable of channel c of word w   ``fragI_mask[4w+c]``
==============================  ==============================

The quad field ``{qx[0], qy[3:0], qx[4:3]}`` and the port number give the quad
in the tile as ``qx = {quad[1:0], I[1:0], quad[6]}`` and ``qy = quad[5:2]``.
Every value is legal. The group and index give the words:

=====  ============  ========================================
group  index         word w
=====  ============  ========================================
0      attachment k  pixel ``p = w`` of attachment k
1      pixel p       attachment ``k = w`` of pixel p
=====  ============  ========================================

Pixel p of quad (``qx``, ``qy``) is pixel ``x = {qx, p[0]}``,
``y = {qy, p[1]}`` of the tile. The attachment formats, stored layouts and
conversions are those of the Lempa-TBU Specification, section 2.

3  Fragment channel
===================

A fragment transfer is a write of the four words of its beat to the tile
buffer in render. For each word, the effective mask (its four enables ANDed
with the channels that the word's format stores) decides the write:

* zero: the word is not written and keeps its value
* all stored channels: the word becomes the packed value
* any other: the fields of the enabled channels take the packed value and the
  rest of the word keeps its value

Writes to one word take effect in the order in which they were accepted.
Nothing is returned for a write. ``fragI_ready`` is low while the core domain
is in reset, while no buffer is in render, while the port is closed for a
``tile_done`` and while the port's queue is full. At other times the port may
still hold it low to pace itself. With full masks and quads spread evenly over
its two slices, a port accepts a beat every cycle.

4  Subpass read channel
=======================

A request transfer is a read of the four words that its quad, index and group
name, in the buffer in render. ``subpassI_req_ready`` follows the same rules
as ``fragI_ready``. Each request gets exactly one response, a single cycle of
``subpassI_rsp_valid`` with ``subpassI_rsp_data``, and a port's responses come
in request order. The channel has no ready, so the core must take every
response.

Each word of the response is the FP16 conversion of the stored word (the
Lempa-TBU Specification, section 2.6). It holds every write to that word that
was accepted on the same port before the request or in the same cycle, and no
write accepted after it. Channels that the format does not store read G = B =
0x0000 and A = 0x3C00.

An uncontended request gets its response 6 cycles after the transfer cycle: a
transfer in cycle a gives ``subpassI_rsp_valid`` in cycle a+6. A request is
uncontended when no earlier beat of its port is waiting, no write to its quad
is in flight and its slice received no read in the cycle before. A beat is
waiting when it has been accepted and not yet sent to its slice in the cycle
after the request's transfer. The limit for an uncontended request is 8 cycles.
A contended request waits for the writes ahead of it to retire and is always
answered.

5  Tile control
===============

The tile scheduler starts and ends tiles with two handshakes. The two tile
buffers step through free, render, drain and resolve (the Lempa-TBU
Specification, section 4). The handshakes follow these rules:

====================  ==========================================================================
signal                rule
====================  ==========================================================================
``tile_start_ready``  High while no buffer is in render, a buffer is free, no ``tile_done`` is
                      being closed and the core is out of reset. It rises within 8 ``clk``
                      cycles after these hold and stays high until the transfer or a reset.
``tile_start``        The free buffer (buffer 0 when both are free) enters render and captures
                      the values that FORMAT and RESOLVE held in the transfer cycle. A buffer
                      whose 256th resolve beat was transferred in the cycle before the
                      ``tile_start`` transfer is not yet free. Within 8 cycles, a port with
                      nothing queued raises both readies.
``tile_done_ready``   With a buffer in render, low until every port has stopped accepting. With
                      ``tile_done_valid`` first high in cycle t it rises in cycle t+7, so the
                      transfer takes place at the eighth edge. If ``tile_done_valid`` is
                      already high when a ``tile_start`` transfer starts the render, t is the
                      cycle after that transfer. With no buffer in render and no ``tile_done``
                      being closed, high.
``tile_done``         With a buffer in render, the buffer enters drain, and ``tile_done_ready``,
                      and ``tile_start_ready`` if a buffer is free, are high again in the
                      sixth cycle after the transfer cycle. With none, the transfer is ignored
                      and DONE_IGNORED increments.
====================  ==========================================================================

Once ``tile_done_valid`` has been high at an edge with a buffer in render,
withdrawing it before the transfer leaves the ports closed until the next
``tile_done`` transfer, and ``tile_done_ready`` rises as above.

A beat belongs to the tile whose ``tile_start`` transfer came before it and
whose ``tile_done`` transfer comes after it. No beat is accepted in the cycle
of a ``tile_done`` transfer or after it until the next ``tile_start``
transfer. A drained buffer enters resolve only when no older tile is in drain
or resolve, so tiles leave on the resolve stream in ``tile_start`` order.

A buffer leaves drain once every write of its tile has retired and every
subpass read of the tile has returned its response. When no beat of a tile
was accepted in the 64 cycles before the later of its ``tile_done`` transfer
and the last-beat transfer of the tile before it, the tile's first
``resolve_valid`` rises at most 12 cycles after the latest of three events:
that ``tile_done`` transfer, that last-beat transfer, and the tile's last
subpass response at the pins. In the testbench runs ``tiles`` and ``random``
the RTL takes 10 cycles, the last 7 of them from the buffer's entry into
resolve to the first beat (Lempa-TBU Specification, section 3.4).

6  Resolve stream
=================

A tile in resolve sends 256 beats on the resolve stream in raster order, each
holding eight pixels of one row of the attachment that RESOLVE named at the
tile's start. The beats carry stored words, not converted ones:

============================  =================================================================
item                          value
============================  =================================================================
beat n (0 to 255)             row ``y = n[7:3]``, pixels ``x = 8k .. 8k+7`` with ``k = n[2:0]``
``resolve_data[32m+31:32m]``  stored word of pixel ``x = 8k+m`` of row y
``resolve_last``              high with beat 255 only
============================  =================================================================

With ``resolve_ready`` held high, a tile's 256 beats take 256 consecutive
cycles, counted from the cycle of the first beat's transfer to that of the
last, both included. The first beat of the next tile may follow the last beat
directly. ``resolve_ready`` may be low in any cycle and no beat is lost.
Every beat holds the stored word after every write of its tile accepted
before the tile's ``tile_done`` transfer.

7  Registers
============

The registers lie on the AXI4-Lite slave at these byte offsets. Bits not named
read 0 and ignore writes.

======  ============  ======  ===============  =================================================
offset  name          access  reset            fields
======  ============  ======  ===============  =================================================
0x000   FORMAT        RW      0 (``aresetn``)  ``[2:0]`` attachment 0, ``[6:4]`` attachment 1,
                                               ``[10:8]`` attachment 2, ``[14:12]`` attachment 3
                                               format codes
0x004   RESOLVE       RW      0 (``aresetn``)  ``[1:0]`` attachment sent on the resolve stream
0x008   STATUS        RO      core state       ``[1:0]`` buffer 0 state, ``[5:4]`` buffer 1
                                               state, ``[8]`` core in reset
0x00C   TILES         RO      0 (``rst_n``)    ``[31:0]`` tiles whose resolve completed,
                                               wrapping
0x010   DONE_IGNORED  RO      0 (``rst_n``)    ``[31:0]`` ``tile_done`` transfers with no buffer
                                               in render, wrapping
======  ============  ======  ===============  =================================================

The format codes are 0 RGBA8, 1 RGB10A2, 2 R11G11B10F, 3 RG16F and 4 R32F.
Codes 5 to 7 are reserved and can never be stored. The buffer states in STATUS
are 0 free, 1 render, 2 drain and 3 resolve, and bit 8 is set while tile
control is held in reset (section 8). STATUS, TILES and DONE_IGNORED are
sampled from the core at the edge that ends the read address transfer. They
change at the ``clk`` edge after the handshake that causes them, so a read
whose address transfer ends at that handshake's edge, or at the next one,
returns the old value. A tile uses the FORMAT and RESOLVE values captured at
its ``tile_start``.

The slave handles one write and one read at a time, independently:

==============  ================================================================================
channel         rule
==============  ================================================================================
write           ``s_axi_awready`` and ``s_axi_wready`` are high together, for one ``aclk``
                cycle, in the cycle after ``s_axi_awvalid`` and ``s_axi_wvalid`` are seen
                both high with ``s_axi_bvalid`` low. The transfer takes place in that cycle,
                and the write takes effect at its edge.
write response  ``s_axi_bvalid`` rises in the next ``aclk`` cycle and stays high until
                ``s_axi_bready``.
read            ``s_axi_arready`` is high for one ``aclk`` cycle, in the cycle after
                ``s_axi_arvalid`` is seen high with ``s_axi_rvalid`` low, and the transfer
                takes place in that cycle.
read data       ``s_axi_rvalid`` rises in the next ``aclk`` cycle with the value before any
                write taking effect at the same edge, and stays high until ``s_axi_rready``.
address         bits ``[1:0]`` are ignored, offsets 0x014 to 0xFFC are unmapped
strobes         ``s_axi_wstrb`` enables bytes of FORMAT and RESOLVE, and disabled bytes keep
                their value
==============  ================================================================================

The responses are OKAY (``2'b00``) or SLVERR (``2'b10``). A write answered
SLVERR changes nothing. SLVERR is given for:

* a write to STATUS, TILES, DONE_IGNORED or an unmapped offset
* a write to FORMAT with a reserved code in any field whose byte is enabled
* a read of an unmapped offset, which returns 0

8  Resets
=========

Each reset must stay low for at least its minimum width, with its clock
running:

===========  ============  ========
reset        minimum low   clock
===========  ============  ========
``rst_n``    8 cycles      ``clk``
``aresetn``  4 cycles      ``aclk``
===========  ============  ========

When a reset is asserted, every ready and outgoing valid of its domain goes
low at once, without a clock edge, and no transfer takes place at any edge
while the reset is low, the first one included. The reset is released two
clock edges after the pin rises. With ``test_mode`` high the pin acts
directly, which is for scan only.

A core reset alone, in mid-traffic, has these outcomes at the ports:

* ``fragI_ready``, ``subpassI_req_ready``, ``tile_start_ready``,
  ``tile_done_ready``, ``subpassI_rsp_valid`` and ``resolve_valid`` are low.
* Requests accepted before the reset are lost. Reads are not answered, a tile
  being resolved stops without ``resolve_last``, and words addressed by writes
  in flight are undefined.
* Both buffers become free and TILES and DONE_IGNORED are cleared. STATUS bit
  8 reads 1 from the first ``clk`` edge after ``rst_n`` falls to the third
  ``clk`` edge after it rises, the edge at which the core logic leaves reset.
  A read whose address transfer ends at the first edge after the fall still
  returns 0, and one that ends at the third edge after the rise still returns
  1.
* The AXI4-Lite slave keeps working, FORMAT and RESOLVE keep their values and
  can be written, and a value written during the reset is captured by the
  first tile after it.
* After the release ``tile_start_ready`` rises within 8 cycles. A
  ``tile_start`` offered in the first cycle of ``tile_start_ready`` is
  accepted, and so is a beat offered in the first cycle of its port's ready.
  Both behave as in normal operation.

An AXI reset alone, in mid-traffic, has these outcomes:

* The five AXI4-Lite readies and valids are low. A transaction in progress is
  dropped without a response, so the master must be reset with the slave.
* FORMAT and RESOLVE read 0. Tiles in render, drain or resolve keep the
  settings they captured. A tile started during the reset or after it captures
  the values then held.
* The core ports, tile control and resolve stream are unaffected.
* After the release, a request offered in the first cycle is accepted by the
  rules of section 7 and completes as in normal operation.

9  Requests that meet
=====================

Where two requests meet on one address or resource, the outcome, or the
freedom left to the design, is:

======================================  ========================================================
case                                    outcome
======================================  ========================================================
write and read of a quad, one cycle     The write counts as earlier, and the read returns its
                                        data.
write, read, write to one quad          The read returns the first write's data and not the
                                        second's. The second write and every later beat of the
                                        port wait until the read has issued.
two writes to one word                  Applied in acceptance order, back-to-back partial writes
                                        included.
partial after full write, one word      The word holds the full write's value with the partial
                                        write's enabled fields replaced.
zero-mask word                          The word is not written. The beat still orders later
                                        reads of its quad behind it.
beats on two core ports                 Independent. The ports share no quad, and their order is
                                        free.
``tile_done`` while a read waits        ``tile_done_ready`` does not wait for the read. The read
                                        returns its own tile's data, and the buffer leaves drain
                                        after the response.
``tile_start`` while a buffer renders   ``tile_start_ready`` stays low until the ``tile_done``
                                        transfer has taken place and a buffer is free.
``tile_done``, no buffer in render      Accepted at once, ignored and counted in DONE_IGNORED.
``tile_start`` with ``tile_done``       In one cycle with no buffer in render, the ``tile_done``
                                        is judged first, so it is ignored and counted, and the
                                        new tile renders.
beat, no buffer in render               Ready stays low. The beat is accepted after the next
                                        ``tile_start`` and belongs to that tile.
two tiles drained                       Resolved in ``tile_start`` order.
one reset alone in mid-traffic          Section 8.
AXI access during a core reset          Served normally, with STATUS bit 8 reading 1.
AXI read and write, one register        In one cycle, the read returns the value before the
                                        write.
register write and ``tile_start``       A write that takes effect at an edge before the
                                        ``tile_start`` transfer edge is captured by the tile,
                                        and so is every write whose response transfer comes
                                        before the ``tile_start`` transfer. A write at that
                                        edge or later is not.
reserved format code                    SLVERR, and every field of FORMAT is unchanged.
======================================  ========================================================

10  Memory contents
===================

The SRAMs are not cleared by either reset or at ``tile_start``. A word holds
an undefined value until it has been fully written, in the current tile or an
earlier one, and a partial write merges into whatever the word holds. A read
or resolve of a word that was never fully written returns an undefined value,
and the testbench must not check it.

11  Scan and test
=================

In operation ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in`` is
ignored. The RTL drives ``scan_out`` to 0, and the chains exist in the netlist
only. The chains are numbered as follows:

==============================  ========  ========
bits                            chains    clock
==============================  ========  ========
``2j``, ``2j+1`` (j = 0 to 7)   slice j   ``clk``
16, 17, 18                      top       ``clk``
19                              top       ``aclk``
==============================  ========  ========

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10
ns.
