=========================
 Lempa-TBU Specification
=========================

1  Function
===========

Lempa-TBU is the tile buffer unit of a phone GPU. It holds the G-buffer of one
64x32-pixel tile on chip, double-buffered, with up to four 32-bit attachments
a pixel. Four shader cores write fragments into it and read them back as
subpass inputs during lighting, and a resolve stream sends one attachment, the
lit target, to L2. The GPU has four units, each serving four shader cores. The
unit is built in ASAP7 for a core clock of 1.1 GHz (909 ps).

Eight identical slices, ``u_slice0`` to ``u_slice7``, are hardened once and
placed in a row under the top level. They are written out one by one, so that
scripts and reports name them plainly. The levels and their units count as
follows at the first synthesis:

=====  =============  ======================================================  =======
level  module         unit                                                    cells
=====  =============  ======================================================  =======
slice  ``tbu_slice``  packer, four lanes of two stages                        4,600
                      unpacker, four lanes of two stages                      3,300
                      input stage (write input and skid, read and resolve)    1,800
                      four bank controllers, each with two SRAMs              4 x 670
                      write rotator                                           930
                      read rotator                                            450
                      resolve reader                                          580
                      whole slice, flattened, with 1,983 flops                13,200
top    ``tbu_top``    four core ports with tracker segments, resolve          24,000
                      collector, tile control, AXI4-Lite registers, reset
                      synchronizers and stations, about 5,800 flops
=====  =============  ======================================================  =======

At the first synthesis yosys and ABC map each level to ASAP7 RVT cells before
scan insertion and repair. The unit counts come from the same script run with
the hierarchy kept, where nothing is optimized across unit boundaries, so they
add up to about 15,000. Of the top's flops about 4,000 are in the four ports and
about 1,600 in the resolve collector. The counts replace the planning
estimates of 22,000 cells a slice and 17,000 for the top. No function was
added or removed to move them, and the cell ceilings of the sign-off limits
are unchanged.

The flow maps with scan flops, whose single inverted output costs an inverter
on many bits, and adds repair buffers and taps. Its placed counts, without
taps and SRAMs, are these:

=====  ===  ==========================================================  ======  =====
level  run  units                                                       cells   flops
=====  ===  ==========================================================  ======  =====
slice  S8   packer 7,217, unpacker 5,059, banks 3,350, input 2,451,     22,481  2,217
            rotators 1,990, resolve reader 702, other 1,712
top    T7   ports 20,751, resolve collector 8,861, tile control 589,    35,024  5,883
            AXI registers 387, stations and buffers 4,436
=====  ===  ==========================================================  ======  =====

The slice is at its estimate. The top is about twice its estimate, mostly in
the ports' 256-bit pin, skid and return registers and in the collector's
five-entry FIFO of 256-bit beats. The estimate is corrected to 35,000 placed
cells, which stays within the size ceiling of the sign-off limits.

The slice parameter ``LANES`` is the number of packer lanes, each converting
one 32-bit word a cycle. The accepted range is 2 to 4. It stays at 4, the
largest value, because the placed slice of 22,481 cells is nearest the
22,000-cell estimate at 4, while 2 would take about half the converter cells
away. Only 4 is built. The packer has no
word select to spread a beat over several cycles, so a smaller value would
leave words unconverted. The unpacker always has four lanes.

The unit is rated for the following performance (measured figures are in
section 12.1):

================  ================================  ===========================================
figure            value                             condition
================  ================================  ===========================================
write throughput  4 quad-attachment writes a cycle  block-wide, full masks, quads spread evenly
write latency     6 cycles (budget 7)               capture to retire counted (section 3.1)
read latency      6 cycles (limit 8)                uncontended (section 3.3)
resolve           256 beats in 256 cycles           ``resolve_ready`` held high
================  ================================  ===========================================

2  Data organisation
====================

2.1  Tile, quads and slices
---------------------------

A tile is 64x32 pixels, or 32x16 quads (``qx`` 0..31, ``qy`` 0..15). Pixel
(``x``, ``y``) lies in quad (``x[5:1]``, ``y[4:1]``) at position
``p = {y[0], x[0]}``, so pixel 0 is top left, 1 top right, 2 bottom left and 3
bottom right.

A quad belongs to slice ``qx[2:0]``, and core port I serves slices 2I and 2I+1
(``qx[2:1] = I``). Each slice therefore holds 64 quads, which it indexes as
``{qy[3:0], qx[4:3]}``. The 7-bit position field of a port beat is
``quad = {qx[0], qy[3:0], qx[4:3]}``. Bit 6 selects the slice of the pair (0
for slice 2I, 1 for slice 2I+1) and bits 5..0 are the quad index in that
slice. Every encoding is a legal quad of the port, and no quad belongs to two
ports.

2.2  Beats and groups
---------------------

Every fragment beat and subpass request names four 32-bit words of one quad.
In a quad group (group 0) word w is pixel ``p = w`` of attachment ``index``,
and in a pixel group (group 1) word w is attachment ``k = w`` of pixel
``index``. On the ports a word is four FP16 channels (R, G, B, A), laid out
as given in the Lempa-TBU Interface, section 2.

2.3  Banks and word addresses
-----------------------------

Each slice has eight ``fakeram7_256x32`` SRAMs, one for each bank n (0..3) of
each tile buffer b (0, 1). Attachment k of pixel p is stored in bank
``(p + k) mod 4`` at word address ``{quad_index[5:0], p[1:0]}``. The rotator
places the words of a beat by this table of banks:

=======  =====  =====  =====  =====
pixel p  k = 0  k = 1  k = 2  k = 3
=======  =====  =====  =====  =====
0        0      1      2      3
1        1      2      3      0
2        2      3      0      1
3        3      0      1      2
=======  =====  =====  =====  =====

Every row and every column is a permutation of the banks, so either group kind
touches each bank exactly once and a beat needs one cycle of each bank. Writes
and subpass reads go to the buffer with which they were tagged at the port.
The resolve reader reads only the buffer in resolve, which no write or read in
flight uses (section 4).

2.4  Formats and masks
----------------------

Each attachment has a 3-bit format code. The codes and the layout of the
stored 32-bit word (bit 0 is the least significant) are:

======  ==========  ===========================================================  ===============
code    format      stored word                                                  stored channels
======  ==========  ===========================================================  ===============
0       RGBA8       R[7:0], G[15:8], B[23:16], A[31:24], all unorm8              R, G, B, A
1       RGB10A2     R[9:0], G[19:10], B[29:20] unorm10, A[31:30] unorm2          R, G, B, A
2       R11G11B10F  R[10:0], G[21:11] float11 (e5 m6), B[31:22] float10 (e5 m5)  R, G, B
3       RG16F       R[15:0], G[31:16] FP16                                       R, G
4       R32F        R[31:0] FP32                                                 R
5 to 7  reserved    never held by the FORMAT register                            none
======  ==========  ===========================================================  ===============

The effective mask of a word is its four mask bits ANDed with the channels
that its format stores. It decides the access:

===================  ===============================================================================
effective mask       access
===================  ===============================================================================
zero                 The word is not accessed. The beat still counts as a write for ordering and
                     retires (section 3.5).
all stored channels  Full write, one bank cycle, no read.
any other            Partial write. The bit fields of the enabled channels are replaced and the rest
                     of the stored word, disabled channels included, is kept (read-modify-write).
===================  ===============================================================================

Each tile buffer captures the FORMAT register at its ``tile_start`` handshake.
A quad-group beat uses the format of attachment ``index`` for all four words.
A pixel-group beat uses the format of attachment w for word w.

2.5  Packing
------------

The packer converts each enabled FP16 channel to its stored field by these
rules, where x is the FP16 value (``1.m x 2^(e-15)``, or ``m x 2^-24`` for a
denormal) and n is the unorm width (8, 10 or 2).

===========  ============================================  =========================================
target       input                                         stored field
===========  ============================================  =========================================
unorm n      sign 1 (any negative, -0, -Inf, negative      0
             NaN)
unorm n      +Inf, positive NaN, x >= 1.0                  2^n - 1
unorm n      0 <= x < 1.0                                  floor(x (2^n - 1)), exact (truncation)
float11, 10  sign 1 and not NaN (negative values, -0,      0
             -Inf)
float11, 10  any NaN                                       exponent 31, mantissa all ones
float11, 10  +Inf                                          exponent 31, mantissa 0
float11, 10  any other, denormals included                 same exponent field, mantissa truncated
                                                           to its top 6 (float11) or 5 (float10)
                                                           bits
FP16         any                                           unchanged
FP32         zero, Inf                                     same value and sign
FP32         denormal                                      normalized exactly
FP32         NaN                                           sign and payload kept, exponent 255,
                                                           mantissa = FP16 mantissa << 13
FP32         normal                                        exponent + 112, mantissa << 13
===========  ============================================  =========================================

The unorm rules above are those of the frozen design. The late change to
round-to-nearest-even is given in section 11.

2.6  Unpacking
--------------

A subpass read returns every channel as FP16. The channels that a format does
not store read 0x0000, and A reads 0x3C00 (1.0). A reserved code stores no
channel, so its words are never written and read back as R = G = B = 0x0000
and A = 0x3C00. The stored fields convert
by these rules, where v is an unorm field and, for FP32, ``E`` is the unbiased
exponent and ``m`` the 23-bit mantissa:

================  =======================  =========================================================
source            stored value             FP16 result
================  =======================  =========================================================
unorm n           v = 0, v = 2^n - 1       0x0000, 0x3C00
unorm n           other v                  v / (2^n - 1) rounded toward zero (always a normal)
float11, 10       any                      sign 0, same exponent field, mantissa padded with zeros
                                           at its low end
FP16              any                      as stored
FP32              exponent 255, m not 0    ``{s, 5'h1F, 10'h200}``, payload dropped
FP32              exponent 255, m = 0      ``{s, 5'h1F, 10'h000}``
FP32              E > 15                   ``{s, 5'h1E, 10'h3FF}``, the largest finite value
FP32              -14 <= E <= 15           ``{s, E + 15, m[22:13]}``
FP32              -24 <= E < -14           ``{s, 5'h00, ({1, m} >> (13 + (-14 - E)))[9:0]}``
FP32              E < -24, zero, denormal  ``{s, 15'h0000}``
================  =======================  =========================================================

The FP32 conversion rounds toward zero. For the unorm case, v / (2^n - 1) is
the bit pattern of v repeated after the binary point, so repeating v and
keeping 11 significant bits gives the rounded result exactly.

3  Pipelines
============

Cycle counts below use one convention. Cycle ``a`` is the cycle in which a
port's valid and ready are both high, and the port's pin register captures the
transfer at the rising edge that ends it. The figures hold with no stall.

3.1  Write path
---------------

A full-mask write passes these stages:

=====  ===========  ================================================================================
cycle  unit         work in the cycle
=====  ===========  ================================================================================
a      top pins     transfer
a+1    top port     pin register, order queue head, tracker match or allocate, ``wr_valid`` to the
                    slice
a+2    slice input  input register and skid, packer stage 1 (unorm and float conversion, module
                    ``tbu_unorm``)
a+3    packer 2     format select, packing, bit masks
a+4    bank (S3)    rotator, forwarding match, read of a partial write
a+5    write (W)    merge, SRAM write, retire register
a+6    top tracker  ``retire_valid`` from the slice, count decremented at the end of the cycle
=====  ===========  ================================================================================

The four bank controllers of a slice advance in lock step, because a beat is
one word in each bank. A beat stalls in S3 until every bank can take its word
into W, and the input register and both packer stages hold with it. The next
beat waits in the skid entry, and ``wr_ready``, a register ANDed with
``rst_n``, is low while that entry is full. ``retire_valid`` is registered in
the cycle in which all four banks have finished their W writes, 5 cycles after
the slice's transfer cycle when nothing stalls.

3.2  Bank controller
--------------------

Each bank controller owns bank n of both buffers, two SRAMs. Each SRAM gives
its single port to one request a cycle in this order:

========  ==============================================  ==========================================
priority  request                                         when it loses
========  ==============================================  ==========================================
1         subpass or resolve read, in the cycle after     never loses. The two never meet on one
          the request enters the slice                    SRAM, because a buffer in resolve has no
                                                          reads in flight.
2         W-stage write                                   keeps its merged word in its own register
                                                          and retries
3         S3 read of a partial write                      waits, and is not needed on a forwarding
                                                          hit
========  ==============================================  ==========================================

Each bank keeps the last word it wrote, full or partial. The kept word's tag
(buffer and address) is taken when a word enters W, and the word itself when
its write is done. A partial write in S3 whose buffer and address match the
tag merges into the kept word and skips the SRAM read. While W holds a word,
the match is therefore against W's word, and the merge takes that word as it
will be at the end of the cycle. A word that is not accessed leaves the kept
word as it is, and a core reset invalidates it.

A partial write that misses the kept word needs the SRAM port in S3, which W
takes first for the word before it, so such writes to different words advance
at one beat every two cycles. Full writes and forwarding hits advance every
cycle. At a port, with no other traffic, a stream of partial writes to the
same words of one quad is therefore accepted at one beat a cycle, and a
partial write that misses followed by three full writes to one slice takes
five cycles.

An SRAM's chip enable is high only in a cycle in which the SRAM is written,
or read for a merge, a subpass read or a resolve read of its own buffer. A
subpass read enables the four SRAMs of its buffer once, a resolve read the two
that hold its pixels, and a write one SRAM for each word that it writes. A
partial write that misses the kept word also reads its word in S3, and the
read repeats in every cycle in which another bank holds the beat. The SRAM's
clock gate takes the chip enable as its enable, so outside a reset an SRAM is
clocked only in a cycle in which its chip enable is high.

An SRAM's chip enable is low throughout a core reset, so a write caught in W
at the reset is dropped. Its clock gate is forced on during reset.

The merge loop runs from the SRAM's registered read data through the mask
merge and the forwarding mux to the write pins of the same SRAM, in one cycle.
The SRAM's Liberty is a typical view only, so its figures are derated by 10%
(read 218 ps to 240 ps, setup 50 ps to 55 ps) and the budget is an estimate:

::

    909 - 240 (read) - 55 (setup) - 27 (uncertainty) = 587 ps
    587 / 1.05 (OCV derate)                          = 559 ps of logic and wire

Hold repair on a bank's write data is inserted on the flop side of the
forwarding mux and never on the read-to-write path, to keep the loop intact.

3.3  Subpass read path
----------------------

An uncontended read passes these stages:

=====  ============  ======================================================
cycle  unit          work in the cycle
=====  ============  ======================================================
a      top pins      transfer
a+1    top port      pin register, tracker check, ``rd_valid`` to the slice
a+2    slice input   read register, bank select, SRAM read
a+3    unpack 1      SRAM read data, unpacker stage 1
a+4    unpack 2      unpacker stage 2
a+5    slice output  ``rsp_valid`` and ``rsp_data`` at the slice pins
a+6    top return    ``subpassI_rsp_valid`` at the pins
=====  ============  ======================================================

The response is at the pins 6 cycles after the transfer of an uncontended
read (the Lempa-TBU Interface, section 4), against a limit of 8. The slice's
read latency is fixed at 4 cycles and a port issues one beat a cycle at most,
so responses return in request order without colliding.

3.4  Resolve path
-----------------

A tile resolves as 256 beats of eight pixels in raster order. Beat n holds
pixels ``x = 8k .. 8k+7`` of row ``y``, with ``y = n[7:3]`` and
``k = n[2:0]``. Pixel ``8k + m`` lies in quad ``qx = 4k + m[2:1]`` of slice
``{k[0], m[2:1]}``, so beats alternate between slices 0..3 and slices 4..7,
and each slice reads two words every other cycle. The two words are pixels
``{y[0], 0}`` and ``{y[0], 1}`` of quad ``{y[4:1], k[2:1]}``, which lie in two
different banks of the buffer in resolve.

The slice's resolve latency is fixed at 3 cycles. The collector sends requests
to four slices at a time and holds one credit for each beat between request
and handshake. A request takes a credit, and the beat's handshake returns it
in the same cycle, so a request can be made in the cycle of a handshake with
no credit left. Requests and data pass a register station beside each slice
(section 6.1), one cycle each way. The stations' ``res_data_valid`` outputs
drive the FIFO write enables directly, and the FIFO takes the beat from the
stations' ``res_data`` in the same cycle. A request made in cycle r passes
these stages:

=====  ================  ==========================================================
cycle  unit              work in the cycle
=====  ================  ==========================================================
r      collector         credit taken, request register loaded
r+1    request station   request crosses the band to the slice
r+2    slice             ``res_valid`` at the slice pins, input register
r+3    slice             bank read
r+4    slice             read data, output register loaded
r+5    slice             ``res_data_valid`` and ``res_data`` at the slice pins
r+6    data station      beat crosses the band to the collector, FIFO write
r+7    collector         output register, handshake at the pins with
                         ``resolve_ready`` high, credit usable by a request
=====  ================  ==========================================================

The round trip is therefore 7 cycles, so 7 credits, a 6-entry FIFO and the
output register keep the stream at one beat a cycle while ``resolve_ready``
is high. Under backpressure, once the first beat is valid, every cycle with
``resolve_ready`` high transfers a beat until the tile ends.

Until the stations were added, the valids came straight from the slice pins
and were registered on arrival, because their OR from both ends of the row
did not fit in one cycle with the decode (run T15, -114.4 ps). The stations
launch them from registers beside the slices, at about 55 ps after the clock
where the slice pin gave them at 512 ps (run C4), so that register was taken
out (section 6.2). The path is an estimate until the top is placed and routed
again. ``resolve_ready`` arrives late from L2, so it reaches only the request
and output registers in the south band and never the wires to the stations.

The FIFO slots are written from a one-hot write slot and read through an
AND-OR with a one-hot read slot. Even slots take the data of slices 0 to 3
and odd slots that of slices 4 to 7. Because the beats alternate between
the two groups and the depth is even, the parity of the write slot always
matches the group of the arriving beat, and no slot needs a select of its
own. A beat that arrives at an empty FIFO is written to its slot and loaded
into the output register at the same edge.

The first request goes out in the first cycle of the buffer's resolve state,
in which ``resolve_start`` reaches the collector, so the first beat is valid
at the pins 7 cycles later. Every credit is back by then, because a buffer
enters resolve only after the tile before it has finished. Counted as in the
Lempa-TBU Interface, section 5, from the latest of the events that end
drain, the first beat comes 10 cycles later, against a bound of 12.

3.5  Order in a port
--------------------

Ports are independent, because a quad belongs to exactly one port. Inside a
port these rules hold:

#. Fragment beats and subpass requests are accepted into one queue in order.
   Each channel has its pin register and one skid entry, and a 4-entry order
   queue records the order of acceptance. A write and a read accepted in the
   same cycle count as write first.
#. Beats leave for the slices strictly in acceptance order, one a cycle, from
   the head of the order queue.
#. A write issues when its slice's write channel is ready and the tracker
   segment holds an entry of the same buffer and quad or has a free one. The
   entry's count increments at issue.
#. A read issues when no entry of its buffer and quad has a nonzero count and
   its slice received no read in the previous cycle.
#. A write retires when its SRAM write is done, or, when all its effective
   masks are zero, when it passes the bank stage. The slice returns
   ``retire_valid`` with the entry number, and the count decrements. An entry
   whose count reaches zero is free.
#. A write whose quad has no entry while no entry is free waits at the head.

A read therefore never waits for a later write, and a waiting read holds the
later beats of its port behind it.

A tracker segment has 8 entries of ``{valid, buffer, quad[6:0], count[3:0]}``,
32 in the block. An entry is held from issue to the retire that the tracker
counts, 5 cycles for an unstalled write and at most 6 within the write budget.
Eight entries therefore sustain a new quad every cycle with two to spare. The
4-bit count exceeds what the write pipeline of one slice can hold.

3.6  Rules for colliding requests
---------------------------------

The cases of the Lempa-TBU Design Review, section 3, are closed by the rules
above and in section 4: review case S1 by counting at issue, S2 by the close
handshake, S3 by the read's SRAM priority and S4 by resolving in start order.
Writing the models of section 12.2 settled four more points:

* Writes to one word reach the bank in acceptance order. The port issues in
  that order, the slice pipeline keeps it, and a port's two slices hold
  different quads.
* A bank write waits while the read lane holds a read. In the message model,
  which has no latencies, this keeps a later write from landing ahead of an
  earlier read (review case S3). In the RTL the read owns its SRAM in the
  cycle after it enters the slice.
* The port status that ends drain must be newer than the acknowledge. In the
  counterexample a tile starts, ``tile_done_valid`` rises, a write is
  accepted, the ports close and acknowledge, and drain ends on an idle status
  sent before the acknowledge while the write is still queued (section 4).
* S3 must match against W's word, not the kept register alone. In the
  counterexample a full write F1 to buffer 1 word a is followed by partial
  writes P2 to buffer 0 word a and P3 to buffer 1 word a. P3 matches F1 in the
  kept register while W writes P2, and so merges into buffer 0's word
  (section 3.2).

4  Tile control
===============

Tile control runs the two tile buffers. Each steps through four states,
reported in the STATUS register by the code given here with the event that
enters the state. Tile control registers the tile handshakes and the
collector registers the handshake of the 256th beat, so each state is entered
at the ``clk`` edge after its handshake:

====  =======  =====================================================================================
code  state    entered by
====  =======  =====================================================================================
0     free     handshake of the 256th resolve beat, after which TILES increments, or a core reset
1     render   ``tile_start`` handshake. Buffer 0 is taken when both are free. The buffer captures
               FORMAT and RESOLVE and becomes the youngest tile.
2     drain    ``tile_done`` handshake, after every port has closed
3     resolve  every write tagged with the buffer has retired, every read tagged with it has
               returned its response at the pins, and no older tile is in drain or resolve
====  =======  =====================================================================================

``tile_start_ready`` is high only while no buffer is in render, a buffer is
free and no close is in progress. FORMAT and RESOLVE reach ``clk`` through
one station, and the buffer captures them at the edge after the
``tile_start`` transfer, so it holds the values of the transfer cycle. The
formats reach the slices through a 24-bit station for each slice pair and the slice's
settings register, before the first beat of the tile.

A ``tile_done`` with a buffer in render closes the ports. Tile control raises
close in the cycle after it registers ``tile_done_valid``, and a station for
each port carries close to it with the render state and buffer. A port drops
both readies at the first edge at which it sees close and raises its
acknowledge at the next. At that edge a beat accepted just before the readies
fell enters the port's outstanding count. The acknowledge returns through a
second station with the port's two idle flags, each high when every beat of
its buffer that the port accepted has retired or been answered.
``tile_done_ready`` rises in the cycle after every acknowledge is seen and
holds until the transfer, at which the buffer enters drain and close drops. A
new close or ``tile_start`` waits until every acknowledge has dropped again.
Tile control reads the idle flags only once the buffer is in drain, so drain
is judged on status newer than the acknowledge.

With no buffer in render and no close in progress, ``tile_done_ready`` is
high, and so is ``tile_start_ready`` while a buffer is free. A ``tile_done``
transfer is then ignored and counted in DONE_IGNORED, also when a
``tile_start`` transfer in the same cycle starts a tile. The ports accept
beats only while a buffer is in render and they are open, and tag every beat
with that buffer. The Lempa-TBU Interface, section 5, gives the pin timing.

5  Clocks, modes and resets
===========================

5.1  Clocks and modes
---------------------

The unit has two clocks from one source. ``clk`` (909 ps) runs the slices,
ports, tracker, tile control and collector, and ``aclk`` (1818 ps, ``clk``
divided by 2) the AXI4-Lite slave and registers. The unit is timed in two
modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift``
both are 1 and both clocks are the 100 MHz scan clock (10 ns). The two clocks
are edge aligned and related, and every rising edge of ``aclk`` falls on a
rising edge of ``clk``. The configuration path to the core and the status path
back are therefore timed as ordinary paths of one ``clk`` period (909 ps), and
no clock is asynchronous. Setup uncertainty is 27 ps and hold uncertainty 8 ps
in every mode. Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with
5% OCV, at each level and flat.

5.2  Resets
-----------

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
active low, asserted asynchronously and released by a two-flop synchronizer
(``tbu_reset_sync``) in their own domain, whose output asserts without a clock
edge and releases after two edges. ``test_mode`` selects the raw pin instead.
Functional flops use synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. Every ready and every outgoing valid of a domain is ANDed
with the synchronizer output, not that of a later station, so no transfer is
accepted at the first edge of a reset. In the core the synchronizer output
passes one station for each slice, each port, tile control and the collector.
Each slice registers its reset once more, so the slices enter and leave a core
reset one ``clk`` edge after the ports, tile control and collector. This is
harmless, because a port sends nothing to a slice until several cycles after a
``tile_start``, the slice's own reset holds ``wr_ready`` low, and a retire
that comes late lands while the tracker is still in reset.

The core pins are spread over the whole die, so ``rst_n`` feeds six
synchronizers of the same design, and each AND gate takes the copy placed
next to its pins:

=========================  =============================================  ===========
synchronizer               drives                                         placed
=========================  =============================================  ===========
``u_core_reset_sync``      the stations of the slices, ports, tile        by placer
                           control and collector
``u_portI_reset_sync``     the readies and ``subpassI_rsp_valid`` of      top row
                           core port I
``u_south_reset_sync``     ``resolve_valid``, ``tile_start_ready`` and    bottom row
                           ``tile_done_ready``
=========================  =============================================  ===========

All copies assert at once, without a clock edge. Their releases can differ by
one edge when ``rst_n`` rises close to a clock edge. This is harmless, because
the registers behind the gates stay low until the stations release their
blocks, one edge after ``u_core_reset_sync``. The AXI block is reset
straight from its synchronizer. Every clock-gate enable is forced on while its
domain's reset is asserted, so gated logic sees the reset.

A reset of one domain alone leaves the other domain working, and neither
clears the SRAMs. No port accepts a transfer while the logic behind it is in
reset. The outcomes at the ports, the minimum pulse
widths and the first access after each reset are given in the Lempa-TBU
Interface, section 8.

6  Floorplan
============

6.1  Top
--------

The eight slices stand in one row, west to east in slice order, with channels
of at most 12 um between them. A band along the north edge holds the four core
ports, each directly above its two slices with its tracker segment and its
pins. A band along the south edge holds the resolve collector at its centre,
the tile control beside it and the reset stations. The AXI4-Lite slave and the
registers sit at the west end. Every wide bus runs straight between a port and
its own slices, and only narrow control (configuration, buffer state, retire)
runs along the bands.

The row of slices is at most ``8 x 104.9 + 7 x 12 = 923.2`` um long. Buffered
top-level wire is taken as about 80 ps for 120 um at the slow corner. The
longest paths then come out as follows (estimates):

================  ==============================  =====================================  ======  ======
path              from                            to                                     length  wire
================  ==============================  =====================================  ======  ======
write, read       port registers                  pins of the farther slice of the pair  120 um  80 ps
resolve requests  collector                       stations at slices 0 and 7             410 um  275 ps
resolve data      stations at slices 0 and 7      collector                              410 um  275 ps
settings          tile control                    format pins of slices 0 and 7          460 um  310 ps
configuration     registers at the west end       tile control                           460 um  310 ps
================  ==============================  =====================================  ======  ======

All of them fit one ``clk`` period or, where they end at a slice, the slice
budgets of section 10. The narrow control along the bands passes register
stations all the same (sections 4 and 5.2), which the placer puts along
these paths. The stations have no reset, because their sources stay in reset
for longer than a cycle. The resolve stations are the exception to the
placer's choice: left free, it put the western slices' data stations beside
the collector (run T22), so each slice's request and data stations are
fenced into a strip of the south band under that slice, between its halo and
the clock tap row (``flow/tbu_top/stations.tcl``).

The resolve requests and data first ran straight between the collector and
the slice pins, within the slice budgets on paper. In the routed top's
sign-off (run C4) the slice took 512 ps of the period to its ``res_data`` pin,
clock tree included, and the wire across the band to the collector 305 ps
more, for -73.2 ps of slack. In the flat timing run of the same build the
requests the other way, from the collector to slice 7, missed by 76.8 ps.
Each slice therefore has a station of its own for its requests (11 bits) and
one for its data (65 bits), and every resolve path ends at a station beside
its slice (section 3.4).

6.2  Slice
----------

A slice places its eight SRAMs in a row along its south edge as four facing
pairs. Pair n holds bank n of buffer 0, mirrored, on the west and bank n of
buffer 1 on the east, so the pins of both (left edge, M4) face a shared
channel of about 9.5 um. The channel holds the bank controller and its hold
buffers. The pairs stand in bank order from west to east. The packer, rotator
and unpacker sit between the SRAM row and the north pin edge. Rows under 14 um
beside a macro get no taps from the stock flow, so the channels get their taps
by script.

The width follows from the SRAM row (8.36 x 42 um each). The outline is fixed
at RTL freeze so that the cell area of the scan-inserted netlist (``A_cells``)
plus the SRAMs fills 52% of the core, with an aspect ratio of at most 1.5:

::

    W      = 4 x (2 x 8.36 + 9.5)              = 104.9 um
    A_core = (A_cells + 8 x 351.1 um2) / 0.52
    H      = A_core / W,                         69.9 um <= H <= 157.4 um

The RTL is frozen, and the outline with it. The scan netlist's 2,830 um2
and the SRAMs' 2,809 um2 fill 51.95% of a core of 104.976 x 103.410 um,
which gives the frozen outline:

=========  ======================  ==========
item       size                    area
=========  ======================  ==========
die        107.136 x 105.570 um    11,310 um2
core       104.976 x 103.410 um    10,856 um2
aspect     1.02
=========  ======================  ==========

The flow still derives the outline from the scan netlist, and the
floorplan check in CI holds it to these figures. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test. The changes
made since are listed below with the report line that called for each.

=====================  =========================================================  ==========================================================
unit                   change                                                     reason
=====================  =========================================================  ==========================================================
resolve collector      ``res_data_valid`` registered on arrival, one more         top at global routing, slow corner (run T15):
                       credit and FIFO entry (section 3.4)                        ``u_slice7/res_data_valid`` to ``fifo_last[1]``, -114.4 ps
top, resolve           a station for every slice's resolve requests and data,     setup at SS on the slices' ``res_data`` into the collector
collector              9 credits and an 8-entry FIFO, first request at            in the routed top's sign-off, run C4, -73.2 ps
                       ``resolve_start`` (sections 3.4 and 6.1)
top                    ``u_south_reset_sync`` for the resolve and tile pins       output budget of ``resolve_valid`` in the same sign-off
                       (section 5.2)                                              (run C4), -19.6 ps from ``u_core_reset_sync``
resolve collector      credit returned in the handshake cycle, arrival            synthesized cells 36,132 after the resolve stations, over
                       register of ``res_data_valid`` removed, one-hot FIFO       the 34,000 that the top's limits plan (``make
                       slots split by slice group, 7 credits and a 6-entry        top-synth``), 32,668 after the change
                       FIFO (section 3.4)
core port pin buffer   the skid entry takes each accepted beat while it is        setup at SS on ``u_slice0/wr_ready`` into
                       empty, so its load enable no longer depends on the         ``u_port0/u_frag_buffer/skid_data`` in the routed top's
                       head's pop                                                 sign-off, run T25, -35.7 ps on 313 endpoints
=====================  =========================================================  ==========================================================

Above about 5,770 um2 of cells the height would reach its limit and the pair channels
would have to widen. The 52% figure binds the outline. The routed utilization, with taps,
clock tree and repair, is reported beside it and will read several points
higher.

The pins face the data flow. They are on M5, at least two tracks (0.096 um)
apart, on these edges:

=====  ==================================================================  =====  ==================
edge   pins                                                                count  length at 0.096 um
=====  ==================================================================  =====  ==================
north  ``wr_*``, ``wr_ready``, ``rd_*``, ``rsp_*``, ``retire_*``           559    53.7 um
south  ``res_*``, ``res_data*``, ``format0``, ``format1``, ``rst_n``,      107    10.3 um
       ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ==================================================================  =====  ==================

M5 passes over the SRAMs, which block only M1 to M4, so the south pins need
not line up with the pair channels.

6.3  Routing layers
-------------------

The levels share the metal stack as follows:

=====  ========  ==============================  ===================================================
level  signals   power                           rule
=====  ========  ==============================  ===================================================
slice  M1 to M6  M1, M2 rails, M3, M5 straps,    every third M6 track (pitch 0.192 um) left free,
                 supply pins on M5               and shown free in the abstract
top    M1 to M7  M8, M9 grid, via stacks to the  stacks pass M6 on reserved tracks
                 slice M5 straps
=====  ========  ==============================  ===================================================

The slice has no power on M6, because any M6 wire wider than the minimum 0.032
um needs 0.072 um spacing and would cover a reserved track (0.160 um between
their edges). Over the slices the top has one reserved M6 track every 0.192 um
of height east-west and all of M7 north-south.

7  Clock tree
=============

The core clock enters at the south centre and a balanced trunk across the row
feeds the eight slice clock pins and the band registers. A slice's boundary
registers sit behind its own tree, after its clock pin by the insertion delay
that the slice's views measure at each corner. The band branches are delayed
by that measured insertion delay, so that the match holds at every corner.
``aclk`` has a small tree at the west end.

The trunk is a binary tree of ``BUFx12f`` cells along the south side of the
slice row, with repeaters at most 120 um apart, so that every branch sees the
same wire and the same cells. It ends in one tap 3 um under each slice clock
pin. The tap drives three feed buffers, one for the slice clock pin and one
for each root of its column, which is the set of band registers whose centre
lies nearer that slice's clock pin than any other. Each column has a south
root under the tap and a north root just above the slice row, one for the
registers on each side of the row, each behind its own feed. No later step
changes the tap nets, so the feed of a north root keeps the route that
crosses the slice row. The tree builder builds only the column trees and the
``aclk`` tree. Because a slice and its column share every buffer down to the
tap, the 5% OCV derate acts only on what lies below the tap. The trunk and
feed cells are fixed on row sites, since the tree builder and detailed
placement otherwise move the column roots away from their taps. Clock nets
route on M5 to M7, so that their only horizontal layer is M6 and the trunk's
delay does not depend on the router's choice of layer.

A single tree for both sides of a column puts its branch points over the
slice, where no cell can stand, and its clock nets must then cross the slice
row. Their double-spacing rule does not fit the reserved M6 tracks, so global
routing takes them round the row. In run T14 this gave a column tree 130 ps of
spread after the tree was built and over 400 ps after global routing.

After the trees are built, every column group's band registers and every
slice's boundary registers are brought to one common latency, the latest among
them at each corner. SLVT ``BUFx2`` delay stages go between a feed and its
column root or slice clock pin, each measured at SS and FF, until the worse of
the two corners stops improving. The ``aclk`` root gets stages in the same way
up to the mean latency of the band registers. A delay stage changes 1.9 times
from SS to FF and the slice's insertion delay 1.67 times, so an exact match at
both corners is not possible, and the stages split the error. Every chain
takes its stages in the same round, with one wire estimate a round.

The stages are set twice. The tree stage sets them on placement wires. The
routing stage sets them again on its own global routes, right after the full
route and before any repair, leaving a group alone when it is within 5 ps.
Since the stages hang below the feeds, each edit reroutes only a short net
beside a feed, and detailed routing then follows the routes that the stages
were set on. In run T25 the worst group read 20.6 ps from its slice on those
routes before the second setting and the routed sign-off's clocks check
passed at every corner (record top_route_7).

A north root's feed from its tap must cross the slice row. FastRoute, the
flow's stock global router, never routes over a slice on M7 and took every
such feed round the slice through a channel (M7 demand 96 of 1,055,953 in
run T19), which made the north groups drift by 64 to 156 ps at SS (record
top_route_4). The top's full global routes are therefore made by CUGR, which
takes the feed straight across the slice on M7. CUGR leaves a few congested
nets with guides that miss a pin, which the incremental router (FastRoute)
cannot restore, so every full route is followed by an incremental pass that
routes those nets again. The incremental router would also take a clock net
round the slices again, so every clock cell is fixed once its stages are set
and no later legalization moves it.

The routed slice of run S9 measures these insertion delays from its clock
pin to its 947 boundary registers, with its extracted SPEF:

======  =========  ========  ========
corner  mean (ps)  min (ps)  max (ps)
======  =========  ========  ========
SS      245.2      236.0     253.2
TT      182.5      174.5     187.5
FF      146.7      139.3     151.1
======  =========  ========  ========

The clock tree is built to these targets:

========  ==============================================================  ==========================
balance   clock pins                                                      target
========  ==============================================================  ==========================
ports     top port registers and slice boundary registers                 within 30 ps at FF, 50 ps at SS
SRAM      SRAM clock pin and the flops that drive its inputs              zero skew
crossing  ``aclk`` registers and the ``clk`` registers they exchange      within 30 ps at FF, 50 ps at SS
          data with
========  ==============================================================  ==========================

The targets are spreads of clock arrival at nominal delay, the figure that
the port budgets of section 10 add to wire and logic delay. The 5% OCV acts
on the unshared part of the two clock paths inside every timing check, so it
is not counted in these figures.

The SS target is the FF target scaled by the slice's insertion delay from FF
to SS (245.2 / 146.7 = 1.67). Every delay stage and clock wire of the top
grows at least that much between the corners, and the stages split their
error between SS and FF, so a tree that holds 30 ps at FF can't hold it at SS
as well. Hold, whose minimum delays are 0 ps, is decided at FF, where the 30
ps stands. At SS the port budgets of section 10 leave at least 77 ps of
margin (``wr_ready``), of which the larger spread takes 20 ps. In the routed
top T26 with the slice S13, the pairs reached 46.6 ps at SS (a slice's
unpacker register against its port's subpass response register) and 24.6 ps
at FF. The format and resolve stations beside each slice arrive on average
28 to 41 ps from the slice's boundary registers at SS (worst 44.7 ps), and
the port registers 2 to 9 ps.

Clock gates are the wrapper ``tbu_clock_gate`` on ``ICGx1_ASAP7_75t_R`` family
cells, with the test enable on ``scan_en``, at the root of each slice and on
the clock of each SRAM. The SRAM gate must not add lag, because a late SRAM
clock adds to the 50 ps hold requirement of all 42 SRAM inputs and comes off
the merge loop at SS. An ``ICGx1`` takes about 125 ps at SS to drive the SRAM
clock pin, so the flow sizes every slice clock gate to ``ICGx4_ASAP7_75t_L``
before the tree is built. The tree builder would put the SRAM gates on a
macro tree of their own, 45 to 57 ps (SS) after their flops, so the flow
builds the register tree without them and then hangs each SRAM gate from the
tree node that best matches the flops feeding its SRAM. Those nodes are one
buffer level (about 50 ps at SS) apart, so the SRAM clock pins of run S9 land
between 25.0 ps early and 28.7 ps late at SS (17.8 ps early to 13.7 ps late at
FF), not at zero skew. No hold buffer is on the merge loop, and the slice's
hold slack at FF is +6.1 ps in sign-off.

The slice's input registers (the write input register and skid entry, the
read and resolve request registers and the format settings) run on the free
clock. Everything after them is behind the root gate, the SRAM gates
included. Its enable is registered, so it looks one cycle ahead, and it is set
by the command valids and by every gated stage that holds data. The gate is
closed while the slice is idle. The edge at which the last of ``rsp_valid``,
``retire_valid`` and ``res_data_valid`` falls is the last edge that it passes,
and it opens again for the edge after the one at which ``wr_valid``,
``rd_valid`` or ``res_valid`` is next high.

8  Power grid and IR drop
=========================

The slice grid has M1 and M2 rails and M3 and M5 straps, with its supply pins
on the M5 straps. The top's grid is on M8 and M9, with via stacks down to the
slice M5 straps that pass M6 on reserved tracks. The top is fed at the chip's
flip-chip bumps, each one standing for the M9 straps of its net under its pad
(Lempa-TBU Integration Notes, section 8). The slice's own IR run is fed at the
positions of the top's via stacks, not over the whole pin.

Sign-off draws the whole current of a slice from the middle of its M5 pins,
so the top's grid is centred on that line. The gap between a VSS and a VDD
strap of M8 lies on it, and the stacks of each crossing take the reserved
tracks nearest to it. Both rails then reach a slice through equal paths.

The static IR drop is at most 3% per rail, shared between the levels because
their drops add. At the 0.7 V typical supply the shares are:

=====  =====  =====  ==============================  ========================
part   share  drop   from                            to
=====  =====  =====  ==============================  ========================
slice  1%     7 mV   stack positions on the M5 pins  slice cells and SRAMs
top    2%     14 mV  feed points on M9               slice pins and top cells
total  3%     21 mV  feed points                     every cell
=====  =====  =====  ==============================  ========================

Every SRAM counts 1.5 mW with all SRAMs active, which is 12 mW a slice (17 mA
at 0.7 V) and 96 mW in the block. Cell power is the workload run's, at the
typical corner. To hold standby leakage, at most 35% of the cells are SLVT.

9  Scan
=======

The unit is full scan. Flops are swapped to ``SDFH`` cells and chains are
stitched by placement, with ``clk`` and ``aclk`` flops in separate chains.
Each slice has two chains of its own and the top has three ``clk`` chains and
one ``aclk`` chain, numbered as given in the Lempa-TBU Interface, section 11.
Chains of one level are balanced in length, which is set at scan insertion. No
chain ends on the first stage of a synchronizer, so that this stage drives
only the second. The SRAMs are outside the chains. The RTL ties ``scan_out``
to 0, and the flow stitches the chains.

10  Slice port budgets
======================

The slice's ports are listed by group:

===========  =======================================================================================
group        ports
===========  =======================================================================================
write in     ``wr_valid``, ``wr_buffer``, ``wr_quad[5:0]``, ``wr_index[1:0]``, ``wr_group``,
             ``wr_mask[15:0]``, ``wr_data[255:0]``, ``wr_entry[2:0]``
write out    ``wr_ready``, registered inside the slice with a skid entry behind it
read in      ``rd_valid``, ``rd_buffer``, ``rd_quad[5:0]``, ``rd_index[1:0]``, ``rd_group``, no
             ready, never high in two cycles running
read out     ``rsp_valid``, ``rsp_data[255:0]``, 4 cycles after ``rd_valid``
retire out   ``retire_valid``, ``retire_entry[2:0]``, one pulse a write
resolve in   ``res_valid``, ``res_buffer``, ``res_row[4:0]``, ``res_column[1:0]``,
             ``res_attachment[1:0]``
resolve out  ``res_data_valid``, ``res_data[63:0]``, 3 cycles after ``res_valid``
settings in  ``format0[11:0]``, ``format1[11:0]``, attachment k at ``[3k+2:3k]``, registered at
             the boundary
other        ``clk``, ``rst_n`` (synchronous, from the slice's station), ``scan_en``,
             ``scan_in[1:0]``, ``scan_out[1:0]``
===========  =======================================================================================

``retire_entry`` holds its value between ``retire_valid`` pulses. It changes
only at the edge that raises ``retire_valid``, or at the first edge at which
the slice is in reset, where a write in W can load its entry without a pulse.

The budgets count from the mean clock arrival at the slice's boundary
registers. They are:

===========  ================================================  ======  ========  ===================
budget       slice pins                                        latest  earliest  slice constraint
===========  ================================================  ======  ========  ===================
commands     ``wr_*`` inputs, ``rd_*``, ``res_*``,             520 ps  0 ps      input delay 520 ps
             ``format0``, ``format1``, ``rst_n``
write ready  ``wr_ready``                                      420 ps  0 ps      output delay 489 ps
outputs      ``rsp_*``, ``retire_*``, ``res_data*``            300 ps  0 ps      output delay 609 ps
===========  ================================================  ======  ========  ===================

The input figure comes from the top's worst path into a slice. The port
register's clock-to-output is about 55 ps, the issue logic about 250 ps and
120 um of wire about 80 ps, and the port registers may be 30 ps from the
slice's boundary registers, which makes 415 ps and leaves about 105 ps of
margin under 520 ps. The slice keeps ``909 - 520 - 27 = 362`` ps for the path
from pin to input register, which holds only the skid select. The format
settings are registered at the boundary as well, so that the budget does not
reach packer stage 1.

``wr_ready`` enters the top's issue logic, so it is due earlier. From 420 ps,
80 ps of wire, 250 ps of issue logic, 30 ps of skew, 27 ps of uncertainty and
about 25 ps of setup reach 832 ps, about 77 ps inside the period. The other
outputs go to registers with little logic before them. From 300 ps, the
longest (resolve data over 410 um, about 275 ps), 30 ps of skew, 27 ps of
uncertainty and 25 ps of setup reach about 657 ps. In the routed top the
resolve wire took 305 ps and the collector's select more, so the resolve
outputs now end at a station beside the slice (section 6.1), and the longest
output wire is that of ``rsp_data`` to its port. The minimum delays are 0
ps, which the flat timing run checks against the measured skew. The slice's
constraints add its mean insertion delay to these figures once its clock tree
exists.

11  Late change
===============

After sign-off, the FP16 to unorm conversion changes from truncation to
round-to-nearest-even, with NaN packed as zero. The new rules replace the
unorm rows of section 2.5:

============================  ==============================================
input                         stored field after the change
============================  ==============================================
any NaN                       0
sign 1 (negative, -0, -Inf)   0
+Inf, x >= 1.0                2^n - 1
0 <= x < 1.0                  x (2^n - 1) rounded to nearest, ties to even
============================  ==============================================

The change is an ECO on the frozen slice. The outline, pins, SRAM placement
and power grid stay as they are, and at least 97% of the frozen slice
instances stay where they were. The RTL change is a patch that ``make``
applies to a copy, and the ECO is a script on the frozen database with its
own sign-off configuration and the same limits.

To make room, the unorm conversion is its own module (``tbu_unorm``) and its
own pipeline stage, packer stage 1, with at least 250 ps of slack at SS. The
carry prefix, the sum and the NaN gate of rounding add about 200 to 230 ps
with derate, so 20 to 50 ps remain and no register moves. At RTL freeze the
stage has +307.7 ps at SS on the placed slice (run S8) and +311.2 ps on the
routed slice with its extracted SPEF (run S9). The 52%
utilization leaves room near the stage for the new cells.

The change is kept as two patches in ``eco/`` that ``make eco-src`` applies to
a copy of the sources under ``build/eco/src``. The RTL patch replaces the body
of ``tbu_unorm`` only, with its ports and registers unchanged. It forms the
exact product x (2^n - 1), takes the quotient and the round bit at the
input's exponent, and takes the sticky bit from the significand, which has
the same trailing zeros as the product because 2^n - 1 is odd. The test
patch gives the reference model the new rule and moves the ``conversion``
run's step values to the rounding boundaries.

The only exact tie among FP16 inputs is 0.5 (0x3800), and its floor is odd
at every width (511.5, 127.5 and 1.5), so it rounds up. Round half up
therefore gives the same result as ties to even for every FP16 input, and
no directed tie with an even floor exists. Every NaN, quiet or signalling,
packs as zero, where the frozen design saturated a positive NaN.

``make eco-bench`` runs the ECO's checks, which are listed below.

=====================  =======================================================================
check                  contents
=====================  =======================================================================
``eco-unit``           unit testbench of ``tbu_unorm`` at both parameter sets of the packer lane,
                       every one of the 65,536 FP16 inputs at 10, 8 and 2 bits against the
                       patched model, and 31 named cases with typed-in results (zeros,
                       denormals, first steps, the tie and its neighbours, values just under
                       1.0, infinities, quiet and signalling NaN)
``eco-top-bench``      the twelve runs of the top testbench on the patched RTL and model
``eco-mutants``        the unit testbench against the frozen module and 11 mutants of the
                       rounding (``tests/cases/eco_unorm``), each of which must fail
=====================  =======================================================================

12  Verification
================

12.1  Testbench
---------------

A reference model, a SystemVerilog package at transaction level, is written
from this specification before the RTL. One self-checking testbench, written
by someone other than the RTL's author, drives ``tbu_top`` with the slices
where they stand and checks every response and resolve beat against the model.
Its runs, selected with ``+test=<name>``, are:

=====================  ==========================================================================
run                    contents
=====================  ==========================================================================
``workload``           partial writes to every slice, then four full-mask beats a quad on every
                       port, reads, resolve, power activity
``workload_lighting``  the same with one full-mask beat a quad (lighting pass)
``subpass``            uncontended reads, reads behind writes in flight, every word of two tiles,
                       bursts that fill every tracker entry of each port, then read them back
``resolve``            one tile with ``resolve_ready`` high, one with random backpressure
``registers``          fields, strobes, reserved codes, errors, same-cycle access, held responses
``reset_core``         ``rst_n`` alone in mid-traffic, slices gated, first access, then a reset
                       in mid-resolve with ``test_mode`` high, the first ``tile_start`` and beats
                       two edges earlier than after a synchronized release, and a tile resolved
                       before ``test_mode`` falls in a further reset
``reset_axi``          ``aresetn`` alone in mid-traffic, first access, then a write and a read
                       held through a synchronized and a bypassed (``test_mode``) release and
                       taken at the fourth and second ``aclk`` edge after it
``ordering``           write and read in one cycle, write-read-write, partial-full-partial merges
                       in every slice and both buffers, the same to one word of each bank accepted
                       in three consecutive cycles (the second partial write meets the full one in
                       W), zero-mask words, tile change behind a read, forwarding rate, forwarding
                       beside reads in every bank, partial then full writes, a partial write after
                       each buffer switch to the word last merged in the other buffer
``tiles``              beats held before a tile, ignored ``tile_done``, drain in mid-stream and with
                       both slices of a port retiring together, every slice drained in both
                       buffers with reads waiting at ``tile_done``, drain time, resolve order
``random``             constrained random traffic, run with ``+seed=1`` and with ``+seed=2``
``conversion``         every step boundary of the 2-, 8- and 10-bit unorm channels, with
                       mantissas 0, 1 and 0x3FF of every exponent in both signs, through every
                       word and channel position of both slices of every port, read back through
                       subpass and resolve
=====================  ==========================================================================

All twelve runs pass on the RTL. The runs that measure a figure of section 1
print it as follows:

==========================  ========  ===============================================
figure                      measured  run
==========================  ========  ===============================================
``quad_writes_per_cycle``   4.000     ``+test=workload``, ``+test=workload_lighting``
``subpass_latency_cycles``  6         ``+test=subpass``
``resolve_cycles``          256       ``+test=resolve``
==========================  ========  ===============================================

A second testbench, ``tbu_slice_tb``, drives one slice at its own pins and
checks it against the same model. It covers what the top never shows at the
slice's pins, and it counts in the slice's sign-off only. Its four runs, which
pass on the RTL from a start of zeros and from a random start, are:

============  ===============================================================================
run           contents
============  ===============================================================================
``merges``    partial, full and partial writes to one word in three consecutive cycles, in
              every bank of both buffers; a full write of one buffer, a partial write of the
              other and a partial write of the first to one word, back to back (section 3.6);
              a partial write to the word that the other buffer's partial write left in the
              kept register
``resolve``   resolve reads of buffer 0 every other cycle beside writes to buffer 1, then
              spaced reads, with ``res_data`` checked in its valid cycle and held until the
              next beat
``reset``     ``rst_n`` low for 8 to 10 cycles in a write stream, three times, with
              ``wr_ready`` low from the first edge with ``rst_n`` low until it rises, a beat
              offered through the reset, and reads of both buffers afterwards
``activity``  full writes of both groups, partial writes that miss and hit the kept word in
              every bank, subpass reads and resolve reads of every attachment, each alone,
              with its SRAM enables and writes counted against section 3.2 and no gated clock
              edge in the 16 cycles after its last output valid falls (section 7); then a
              reset in a stream of full writes
============  ===============================================================================

Every run also checks that ``retire_entry`` changes only as section 10
allows, and that no SRAM is clocked with its chip enable low outside a reset.
The SRAM and clock-gate pins are counted by small monitors that the testbench
binds to the SRAM macro and the clock-gate cell by module name. The mutant
flow simulates a flattened copy of the RTL without its assertions, and the
monitors find the same pins there. A run fails unless exactly eight SRAM
monitors and nine clock-gate monitors are bound.

The function checks of ``make bench`` catch all 30 of the slice's mutants and
all 20 in control with both testbenches, where the top's testbench alone
catches 27 and 15. At a release only the top's testbench counts, against bars
of 26 and 14. Slice line and branch coverage stay at 99.6% and 99.3%. The
slice's testbench catches these mutants, which the top's testbench misses:

==============================================  ==========================  =========================
change                                          check that fails            first failing run
==============================================  ==========================  =========================
``retire_entry`` loading without                ``retire_entry`` changed    ``+test=reset``
``retire_valid``                                without ``retire_valid``
SRAM clock gate held open, by its enable or     SRAM edge with the chip     ``+test=resolve``
by its reset term                               enable low
merge read held on for buffer 1 in one bank     SRAM enables of a full      ``+test=activity``
                                                write
root clock gate held open (``input_busy``       gated clock edges while     ``+test=activity``
held high)                                      idle
resolve read enabled in the other buffer        SRAM enables of a resolve   ``+test=activity``
                                                read
SRAM enable held on                             SRAM enables of a full      ``+test=activity``
                                                write
``wr_ready`` high in reset                      ``wr_ready`` in reset       ``+test=reset``
==============================================  ==========================  =========================

The top's mutants are all caught, 30 of 30 and 20 of 20. The mutant that
holds ``rst_n`` at 0 where ``test_mode`` selects it in ``u_south_reset_sync``
is caught by the reset with ``test_mode`` high in ``+test=reset_core``, in
which ``tile_done_ready`` then never rises.

The project's own scripts add a scan shift simulation through every chain, a
four-state reset simulation, and the flat timing run across both levels with
extracted parasitics at SS and FF.

12.2  Models
------------

The port ordering protocol and the bank pipeline were model-checked in Murphi
before their RTL was written, at the smallest size at which requests collide,
and ``make model`` runs them outside CI. ``tbu_messages`` models a port, its
tracker segment, one slice and tile control as messages, and a message that a
state does not expect is an error. It checks that beats enter only the buffer
in render, that no write lands before an earlier read or after a later one,
that responses and tiles keep their order, and that every run ends idle once
the environment stops. ``tbu_bank`` models one bank controller and its two
SRAMs cycle by cycle and checks every SRAM write and read against a reference,
and the waits in S3 and W. Deadlock is checked with the environment stopped.
Starvation under continuous traffic is not checked.

================  ===================================  ==================  ==================================
model             size                                 search, 2 threads   left out
================  ===================================  ==================  ==================================
``tbu_messages``  2 quads, 2 buffers, 2-entry          7.9 M states, 70 s  the port's second slice, the other
                  tracker, 2 beats a channel, write                        ports, core reset, latencies, the
                  pipe of 2                                                resolve beats (one step), data
                                                                           values (counted, not stored)
``tbu_bank``      2 buffers, 2 words, 2 one-bit        320 k states, 80 s  the other banks and their lock
                  channels                                                 step, packer, rotator, unpack
                                                                           stages, zero-mask words, resolve
                                                                           reader, reset
================  ===================================  ==================  ==================================

``make model`` also runs four variants, each with one rule removed, and passes
only when each fails with its expected error:

============================  =========================================  ===========================================
variant                       change                                     error
============================  =========================================  ===========================================
``messages_count_at_accept``  writes counted at acceptance               deadlock
``messages_no_close``         drain without close and acknowledge        write accepted into a buffer not in render
``bank_keep_partial``         kept word replaced only by partial writes  SRAM word differs from the reference
``bank_match_address``        match on address without buffer            SRAM word differs from the reference
============================  =========================================  ===========================================

``bank_keep_partial`` also lets a write wait three cycles in S3, because
without the fix it stalls behind every full write. The counterexamples are
cases of ``+test=ordering``, except that of ``messages_no_close``, which
``+test=tiles`` covers together with the early drain. The F1, P2, P3 sequence
of section 3.6 cannot arise at the top's pins, because a slice sees the beats
of one port in acceptance order, and buffer 1 cannot render again while a
write of the following buffer 0 tile is still in its bank stage. The slice's
testbench drives it at the slice's pins in ``+test=merges``. The two bank
variants are also made as patches of the bank controller's RTL, which the
slice's sign-off applies to a copy as faults, and ``+test=ordering`` must fail
on each.
