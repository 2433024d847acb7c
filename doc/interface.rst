Sokcho-DM interface
===================

Sokcho-DM sits between the compositor and the panel color-management block.
It takes R'G'B' pixels in 12-bit PQ over an AXI4-Stream video input, maps them
and sends L'M'S' in 12-bit PQ over an AXI4-Stream video output. A register
port on its own clock sets the frame geometry, the target display range and
the gains, and reads back the statistics and the tone curve. This document
gives everything that can be seen at the ports and registers. The internal
design is in the plan.

Ports
-----

``LANES`` is 1 in releases 1.0 and 1.1, chosen at the first synthesis (see
the plan). A lane carries one pixel a cycle, so the block takes 1.125
Gpixel/s, which carries 3840 x 2160 at 120 Hz. Release 2.0, the derivative
``sokcho_dm_x2``, has two lanes; its differences are listed at the end of
this document.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``pclk``
     - in
     - 1
     - Pixel clock, 1.125 GHz (0.889 ns).
   * - ``prst_n``
     - in
     - 1
     - Reset of the pixel clock domain, active low. Asserted and released
       asynchronously to ``pclk``.
   * - ``cfg_clk``
     - in
     - 1
     - Register clock, 200 MHz, asynchronous to ``pclk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - Reset of the register clock domain, active low, asynchronous.
   * - ``s_axis_tdata``
     - in
     - 36 x LANES
     - Input pixels. Pixel 0 in bits [35:0], pixel 1 (with two lanes) in
       [71:36]. Each pixel
       holds R' in [11:0], G' in [23:12] and B' in [35:24].
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid.
   * - ``s_axis_tuser``
     - in
     - 1
     - Start of frame, on the first beat of a frame.
   * - ``s_axis_tlast``
     - in
     - 1
     - End of line, on the last beat of each line.
   * - ``s_axis_tready``
     - out
     - 1
     - Low while the pixel clock domain is in reset, high otherwise.
   * - ``m_axis_tdata``
     - out
     - 36 x LANES
     - Output pixels, same packing as the input, with L' in [11:0], M' in
       [23:12] and S' in [35:24]. Zero while ``m_axis_tvalid`` is low.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid.
   * - ``m_axis_tuser``
     - out
     - 1
     - Start of frame, copied from the input beat.
   * - ``m_axis_tlast``
     - out
     - 1
     - End of line, copied from the input beat.
   * - ``m_axis_tready``
     - in
     - 1
     - Read only to set the ``OUTPUT_STALL`` status bit.
   * - ``cfg_req``
     - in
     - 1
     - Register transfer request.
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 12
     - Register word address.
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - Transfer done, high for one ``cfg_clk`` cycle.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high, zero otherwise. For a
       write, it carries the register's value from before the write.
   * - ``stat_irq``
     - out
     - 1
     - Status interrupt, a level on ``cfg_clk``. High while a ``STATUS``
       bit that ``IRQ_ENABLE`` enables is set (see Interrupt).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 17
     - Scan chain inputs. Bits 15:0 feed the pixel clock chains, bit 16 the
       register clock chain.
   * - ``scan_out``
     - out
     - 17
     - Scan chain outputs.

Pixel input and output
----------------------

Both pixel interfaces follow AXI4-Stream video. A beat carries ``LANES``
pixels in raster order. The first beat of a frame has ``tuser`` high, and the
last beat of each line has ``tlast`` high. The input is ready at every cycle
once the pixel clock domain is out of reset, and the block never stalls.
Every accepted input beat gives exactly one output beat, with the same
``tuser`` and ``tlast``, a fixed number of cycles later. The latency from the
input port register to the output port register is 15 cycles, so an input
beat sampled at a rising edge of ``pclk`` appears at the output 15 edges
later. Gaps between input beats (``s_axis_tvalid`` low) are allowed in any
cycle and give the same gaps at the output.

``m_axis_tready`` is not used for flow control. When it is low in a cycle in
which ``m_axis_tvalid`` is high, the ``OUTPUT_STALL`` status bit is set and
the beat is sent anyway.

Frame geometry
~~~~~~~~~~~~~~

The frame width and height are programmed in ``GEOMETRY``. The width is a
multiple of 32 pixels, from 128 to 7680, and the height is a multiple of 8
lines, from 8 to 4320. The block follows the programmed geometry, not
``tlast``: a line always has ``width / LANES`` beats, and a frame always has
``height`` lines. The input's ``tuser`` and ``tlast`` are checked against the
geometry and copied to the output unchanged.

A beat is *in a frame* from a beat with ``tuser`` high up to the last beat of
the programmed height (the *frame end*). Beats after frame end and before the
next ``tuser``, and all beats after a pixel clock reset before the first
``tuser``, are *outside a frame*. They are mapped like other pixels but with
no local detail (the blurred value equals I), and they add nothing to the
statistics or the block sums.

.. list-table:: Geometry errors
   :header-rows: 1
   :widths: 30 70

   * - Status bit
     - Set when
   * - ``EOL_EARLY``
     - A beat in a frame has ``tlast`` high but is not the last beat of its
       line.
   * - ``EOL_MISSING``
     - The last beat of a line in a frame has ``tlast`` low.
   * - ``SOF_EARLY``
     - A beat with ``tuser`` high arrives before frame end. The frame is
       dropped (no statistics, no fit, and the curve in use stays) and a
       new frame starts at that beat.
   * - ``OUTSIDE_BEAT``
     - A beat outside a frame arrives (``tuser`` low after frame end, or any
       beat after a pixel clock reset before the first ``tuser``).

Vertical blanking
~~~~~~~~~~~~~~~~~

The tone fit runs after frame end and needs at most 4,096 cycles. The first
beat of the next frame must therefore come at least 4,200 cycles after the
last beat of the previous frame. With less, the fit may still be running when
the next frame starts: it is then abandoned, the previous curve stays in use
and ``FIT_OVERRUN`` is set. There is no horizontal blanking requirement.

Register port
-------------

The register port is a request and acknowledge handshake on ``cfg_clk``. The
host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and
holds all four stable until it sees ``cfg_ack`` high. ``cfg_ack`` is high
for exactly one cycle, and for a read ``cfg_rdata`` holds the data in that
cycle. In the cycle after ``cfg_ack`` the host either drops ``cfg_req`` or
presents the next transfer with ``cfg_req`` still high. Away from resets,
``cfg_ack`` rises three to five ``cfg_clk`` edges after the edge that first
samples the request, because the transfer crosses into the pixel clock domain
and back.

Addresses are word addresses. A read of an address that is not listed
returns zero, and a write to it is ignored. Both are acknowledged.

No ``cfg_ack`` is given while either clock domain is in reset. A request
that is held during a reset of either domain is acknowledged once both
domains are out of reset. A request still held when a register clock reset
ends is a new transfer (see Resets).

Register map
~~~~~~~~~~~~

Access types: RO read only, RW read and write, W1C write 1 to clear, WC any
write clears. Registers marked *shadow* take effect only through a commit.
A read of a shadow register returns the shadow.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 20 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5344_4D02
     - Block identifier and version.
   * - 0x001
     - ``STATUS``
     - W1C, RO
     - 0
     - Status bits, see below.
   * - 0x002
     - ``COMMIT``
     - RW
     - 0
     - [0] ``PENDING``. Write 1 to commit the shadow registers, write 0 to
       withdraw a commit that has not been taken. Reads 1 until the commit
       is taken.
   * - 0x003
     - ``MISSED_FRAMES``
     - RO, WC
     - 0
     - [15:0] frame ends that found ``STAT_READY`` set, saturating at
       65535.
   * - 0x004
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0001
     - [7:0] bit i enables ``STATUS`` bit i onto ``stat_irq``. Takes effect
       without a commit.
   * - 0x010
     - ``GEOMETRY``
     - RW shadow
     - 0x021C_00F0
     - [7:0] width in 32-pixel words, 4 to 240. [25:16] height in 8-line
       block rows, 1 to 540. A written value outside the range is stored as
       the nearest limit.
   * - 0x011
     - ``TARGET_RANGE``
     - RW shadow
     - 0x0FFF_0000
     - [11:0] target minimum, [27:16] target maximum, as PQ codes. A
       maximum below the minimum is stored as written, and the fit takes
       it as equal to the minimum.
   * - 0x012
     - ``DETAIL_GAIN``
     - RW shadow
     - 0x0000_0040
     - [7:0] detail gain, unsigned with 6 fraction bits (0x40 is 1.0).
   * - 0x020 to 0x02F
     - ``SAT_GAIN[i]``
     - RW shadow
     - 0x0000_0400
     - [11:0] saturation gain for I[11:8] = i, unsigned with 10 fraction
       bits (0x400 is 1.0).
   * - 0x040
     - ``STAT_MIN``
     - RO
     - 0
     - [11:0] minimum I of the latched frame.
   * - 0x041
     - ``STAT_MAX``
     - RO
     - 0
     - [11:0] maximum I of the latched frame.
   * - 0x042
     - ``STAT_SUM_LO``
     - RO
     - 0
     - [31:0] low word of the sum of I over the latched frame.
   * - 0x043
     - ``STAT_SUM_HI``
     - RO
     - 0
     - [4:0] high bits of the 37-bit sum.
   * - 0x100 to 0x13F
     - ``CURVE[k]``
     - RO
     - 0
     - [11:0] base and [27:16] slope of tone curve entry k, as used by the
       latched frame.

Unlisted bits read as zero.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 22 10 60

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``STAT_READY``
     - W1C
     - Statistics and curve of a frame are latched.
   * - 1
     - ``FIT_OVERRUN``
     - W1C
     - A fit was abandoned because the next frame started.
   * - 2
     - ``EOL_EARLY``
     - W1C
     - See Geometry errors.
   * - 3
     - ``EOL_MISSING``
     - W1C
     - See Geometry errors.
   * - 4
     - ``SOF_EARLY``
     - W1C
     - See Geometry errors.
   * - 5
     - ``OUTSIDE_BEAT``
     - W1C
     - See Geometry errors.
   * - 6
     - ``OUTPUT_STALL``
     - W1C
     - ``m_axis_tready`` was low with ``m_axis_tvalid`` high. The bit is
       set two ``pclk`` cycles after that cycle.
   * - 7
     - ``WRITE_LOCKED``
     - W1C
     - A shadow register write was ignored because a commit was busy.
   * - 8
     - ``COMMIT_BUSY``
     - RO
     - A commit is pending or its frame is still loading the active
       registers.

Commit
~~~~~~

Host writes to shadow registers change nothing that is in use. To apply
them, the host writes 1 to ``COMMIT``, which sets ``PENDING``. The pending
commit is taken by the next beat with ``tuser`` high, in the cycle in which
that beat enters the input port register, and ``PENDING`` then reads 0. That
frame is the first to use the new values, in all its pixels, its statistics
and the fit made from them. Each active register loads from its shadow when
the frame's first beat reaches the pipeline stage that uses it, so one frame
never sees part of an update.

``COMMIT_BUSY`` is set from the commit write until the last active register
has loaded, at most 16 cycles after the commit is taken. While it is set,
writes to shadow registers are ignored and set ``WRITE_LOCKED``. Writing 0 to
``COMMIT`` while ``PENDING`` is set withdraws the commit and clears
``COMMIT_BUSY``. Writing 1 while the commit is already pending has no
further effect.

Statistics and readback
~~~~~~~~~~~~~~~~~~~~~~~

The block measures the minimum, maximum and sum of I over all pixels of each
frame. At frame end, if ``STAT_READY`` is clear, it latches these and a copy
of the tone curve used for that frame into ``STAT_*`` and ``CURVE[k]``, and
sets ``STAT_READY``. If ``STAT_READY`` is still set, the latched values are
kept and ``MISSED_FRAMES`` counts up. The host reads the values and then
clears ``STAT_READY``, which also lowers ``stat_irq``. So a host that reads
slowly always gets the values of one frame, and learns from
``MISSED_FRAMES`` how many frames it skipped.

Interrupt
~~~~~~~~~

``stat_irq`` is high while any ``STATUS`` bit from 0 to 7 is set with its
bit of ``IRQ_ENABLE`` set. The OR of these bits is made in one flop on
``pclk`` and passed to ``cfg_clk`` through a two-flop synchronizer and one
more flop, so ``stat_irq`` follows a change of ``STATUS`` or ``IRQ_ENABLE``
one ``pclk`` cycle plus two to three ``cfg_clk`` cycles later, and never
glitches. A source that stays set for less than a ``cfg_clk`` cycle may not
be seen at ``stat_irq``. The ``STATUS`` bits hold until they are cleared, so
this happens only when the host clears a bit or its enable that quickly, or
when a pixel clock reset clears ``STATUS`` just after an event.

The acknowledge of a register write crosses back to ``cfg_clk`` on its own
synchronizer, so ``stat_irq`` is not ordered with ``cfg_ack``. After the
``cfg_ack`` of a write that clears the last enabled bit, or its enable,
``stat_irq`` can stay high for up to two more ``cfg_clk`` cycles. An event
followed by such a write can also give a pulse of one ``cfg_clk`` cycle
while ``STATUS`` already reads no enabled bit. A handler that finds no
enabled bit set simply returns.

``IRQ_ENABLE`` is not a shadow register: a write takes effect in the
``pclk`` cycle in which the register port carries it out. A disabled bit is
still set and cleared in ``STATUS`` as before, and raises ``stat_irq`` as
soon as it is enabled. With the reset value 0x01, ``stat_irq`` follows
``STAT_READY`` alone. The host handler reads ``STATUS``, clears the bits it
has handled by a W1C write, and ``stat_irq`` falls once no enabled bit is
left.

Release 1.0 (``ID`` 0x5344_4D01) has no ``IRQ_ENABLE``: address 0x004 reads
zero there, and its ``stat_irq`` follows ``STAT_READY`` one ``pclk`` cycle
earlier than the reset value gives here.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Commit write in the cycle in which a ``tuser`` beat enters the input
       register
     - The commit is pending for the following frame.
   * - Withdraw (write 0 to ``COMMIT``) in that cycle
     - Too late: the commit is taken by this frame.
   * - Shadow write while ``COMMIT_BUSY`` is set
     - Ignored, ``WRITE_LOCKED`` set.
   * - Read of ``STAT_*`` or ``CURVE[k]`` in the cycle of a frame-end latch
     - Returns the value from before the latch. A latch happens only while
       ``STAT_READY`` is clear.
   * - Write 1 to ``STAT_READY`` in the cycle of a frame end that finds it
       set
     - ``MISSED_FRAMES`` counts up and ``STAT_READY`` is cleared; the next
       frame end latches.
   * - Fit still running when the next frame's first beat reaches the tone
       stage
     - The fit is abandoned, the old curve stays, ``FIT_OVERRUN`` is set.
       The interface requires enough blanking to avoid this.
   * - Two status events in one cycle, or an event with a W1C write of
       the same bit
     - The event wins: the bit is set.
   * - ``MISSED_FRAMES`` write in the cycle of a count
     - The counter is cleared; that count is lost.
   * - ``IRQ_ENABLE`` write in the cycle in which an event sets a
       ``STATUS`` bit, enabled or disabled
     - Both take effect in that cycle, so the order is free. The bit is
       set, and ``stat_irq`` follows the new enable with the bit set: it
       rises only if the new value enables a set bit, with no pulse from
       the old value.
   * - W1C write that clears the last set bit that is enabled
     - ``stat_irq`` falls. If an event sets that bit in the same cycle, the
       event wins and ``stat_irq`` stays high.
   * - ``IRQ_ENABLE`` bit cleared while its ``STATUS`` bit is set
     - The ``STATUS`` bit stays set. ``stat_irq`` falls unless another
       enabled bit is set, and rises again when the bit is enabled again.
   * - Register transfer and a reset of either domain
     - See Resets.

Resets
------

Each reset passes a two-flop synchronizer and a two-stage reset tree in its
own domain, and acts at the fifth edge of its clock after the port falls, so a
reset pulse shorter than two cycles of its clock may be missed altogether. A
transfer that completes before the reset acts is acknowledged normally, even
if ``cfg_ack`` comes after the port fell: up to about 5 ``cfg_clk`` cycles for
``cfg_rst_n``, and up to about 16 ns for ``prst_n``. A write acknowledged so
around a pixel clock reset was carried out and then undone by the reset. The
register port takes no new request from the third ``cfg_clk`` edge after
``cfg_rst_n`` falls until that reset acts.

A reset of the pixel clock domain (``prst_n``) sets every register of the
register map to its reset value, clears ``STAT_READY`` and the statistics,
makes the tone curve the identity, stops a running fit and drops all beats
in the pipeline: ``m_axis_tvalid`` is low from the reset until the first
beat accepted after it has passed through. ``s_axis_tready`` is low while
the domain is in reset and rises when it is out. The first accepted beat is
outside a frame unless it has ``tuser`` high.

A pixel clock reset also returns ``IRQ_ENABLE`` to 0x01 and, since it
clears ``STATUS``, lowers ``stat_irq``. It does so only through ``STATUS``:
the handshake's hold does not touch ``stat_irq``.

A reset of the register clock domain (``cfg_rst_n``) resets only the
register port and ``stat_irq``. The registers, ``IRQ_ENABLE`` among them,
the pixel path and the statistics carry on. The ``stat_irq`` output flop is
cleared by that domain's reset once it has passed its synchronizer, not by
the handshake's hold, and the two synchronizer flops in front of it are not
reset. So ``stat_irq`` is low while the register clock domain is in reset
and follows the enabled ``STATUS`` bits again from the first ``cfg_clk``
edge after that reset ends.

The two halves of the register handshake are reset together by either
reset. No transfer is acknowledged while either domain is in reset.

- A request held by the host while the pixel clock domain is reset is
  carried out once, after both domains are out of reset, on the reset
  register values. A write is never lost and never applied twice.
- A request in flight when the register clock domain is reset is dropped and
  not acknowledged. It is carried out at most once: if it had already
  reached the pixel clock domain it has taken effect, otherwise not. The
  host repeats it after the reset. A request that the host still holds when
  the reset ends is a new transfer and is carried out again, even if it had
  taken effect before the reset.
- A reset pulse seen by one domain only is stretched until both halves of
  the handshake have entered reset, so the other half is reset as well.

A request raised in the first ``cfg_clk`` cycle after either reset ends is
held by the host until its ``cfg_ack``, which comes once both domains are
out of reset. This holds for a reset pulse of any length that acts. For
``IRQ_ENABLE`` this means that a read after a pixel clock reset returns 0x01
and a read after a register clock reset returns the value from before it,
and that a write in that cycle is carried out once and holds.

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 10 ns. There are 16
chains on ``pclk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) of 529 or 530
flops, and one on ``cfg_clk`` (``scan_in[16]`` to ``scan_out[16]``) of 91.
In release 1.1 chain 11 has 538 flops and chain 10 has 530, since the
interrupt enable ECO put the eight enable flops into chain 11 and the
interrupt flop into chain 10; in release 1.0 they have 530 and 529. Both
chains of release 1.1 pass their data uninverted.
The scan flops have an inverting output, so a chain may invert its data.
Clock gates are transparent while ``scan_en`` is high.

Two-lane derivative for 8K60 (``sokcho_dm_x2``)
-----------------------------------------------

Release 2.0 is a block of its own, ``sokcho_dm_x2``, for the 8K60 products. It
has the function of release 1.1 (with ``IRQ_ENABLE``) at two lanes: a beat
carries two pixels, so the block takes 2.25 Gpixel/s at the same 1.125 GHz.
An 8K frame (7680 x 4320) then takes 16.59 M of the 18.75 M ``pclk`` cycles of
a 60 Hz frame. Two lanes are its only setting. Everything above holds for it
with ``LANES`` = 2, and with these differences, which are all that software or
the SoC can see:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Releases 1.0 and 1.1 (``sokcho_dm``)
     - Release 2.0 (``sokcho_dm_x2``)
   * - ``s_axis_tdata``, ``m_axis_tdata``
     - [35:0], one pixel a beat
     - [71:0], two pixels a beat: pixel 0, the first in raster order, in
       [35:0] and pixel 1, the next, in [71:36], each laid out as above
   * - Beats per line
     - ``width``: 128 to 7680
     - ``width / 2``: 64 to 3840
   * - Throughput
     - 1.125 Gpixel/s (3840 x 2160 at 120 Hz)
     - 2.25 Gpixel/s (7680 x 4320 at 60 Hz)
   * - ``ID``
     - 0x5344_4D01 (release 1.0), 0x5344_4D02 (release 1.1)
     - 0x5344_4D12
   * - Scan chains
     - 16 on ``pclk`` of 529 or 530 flops (in release 1.1 chain 11 has
       538), one on ``cfg_clk`` of 91
     - 16 on ``pclk`` of 616 or 617 flops, one on ``cfg_clk`` of 91

The low byte of ``ID`` tells the releases apart: bits [3:0] are the register
map's revision (1 without ``IRQ_ENABLE``, 2 with it) and bits [7:4] are the
number of lanes less one. Software that looks for ``IRQ_ENABLE`` should test
``ID[3:0]`` >= 2 rather than one ``ID`` value; the derivative has
``IRQ_ENABLE`` with the reset value, access and behaviour given above.

What is the same: the register map and every register's reset value and
access (but ``ID``), the commit rules, the statistics (minimum, maximum and
sum over all pixels of a frame, of both lanes), the tone fit and its
deadline, the vertical blanking of at least 4,200 cycles, the latency of 15
cycles from the input port register to the output port register, the
interrupt, the resets and where requests meet, the clocks, the port timing
budgets and the pin edges. Each pixel is mapped as one lane maps it: local
detail, block sums and means are taken over the same pixels of the frame,
whichever lane carries them. The geometry's rules are unchanged, so a line
has an even number of beats and ``tlast`` falls on the beat that carries its
last two pixels.

The derivative also carries spare cells for later metal-only changes. They
are connected to nothing that software or a port can reach, and are in no
scan chain.

Commit done in release 2.1 (``sokcho_dm_x2``)
---------------------------------------------

Release 2.1 is release 2.0's block with one more interrupt source, so that a
driver learns without polling when a commit has been taken and has loaded.
It differs from release 2.0 only in the three items of this table and in the
scan chain lengths below; ports, pins, timing budgets and everything else
above are the same.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Register, bit
     - Access
     - Reset
     - Meaning
   * - ``STATUS[9]`` ``COMMIT_DONE``
     - W1C
     - 0
     - The last active register of a taken commit has loaded.
   * - ``IRQ_ENABLE[9]``
     - RW
     - 0
     - Enables ``COMMIT_DONE`` onto ``stat_irq``. ``IRQ_ENABLE`` thus
       resets to 0x0000_0001 as before. ``IRQ_ENABLE[8]`` is unused: it
       reads 0 and a write to it is ignored, since ``STATUS[8]``
       (``COMMIT_BUSY``) is a level, not an event.
   * - ``ID``
     - RO
     - 0x5344_4D13
     - Register map revision 3, two lanes.

When the bit is set
~~~~~~~~~~~~~~~~~~~

A commit is *taken* by the beat with ``tuser`` high that finds ``PENDING``
set (see Commit). Its last active registers (target range and gains) load
when that beat enters stage 9, nine ``pclk`` cycles after the cycle in which
the beat entered the input port register. ``COMMIT_DONE`` is set at the
same ``pclk`` edge, so a ``STATUS`` read carried out in the next cycle sees
``COMMIT_DONE`` set and, unless the host has already written a further
commit, ``COMMIT_BUSY`` clear. Both bits change at that one edge, so no read
sees ``COMMIT_BUSY`` clear before ``COMMIT_DONE`` is set.

``COMMIT_DONE`` is not set:

- by a commit that is withdrawn (0 written to ``COMMIT``) before a beat with
  ``tuser`` high takes it. A withdrawal in the very cycle in which such a
  beat enters the input port register is too late (see Where requests
  meet): that commit is taken and sets ``COMMIT_DONE`` as above;
- by a commit still loading when the pixel clock domain is reset: the reset
  drops the beat that carries it, and the commit neither completes nor sets
  the bit;
- by any reset. A pixel clock reset clears ``COMMIT_DONE`` and
  ``IRQ_ENABLE[9]``; a register clock reset changes neither.

Each taken commit sets the bit once. If the host writes 1 to ``COMMIT``
while a taken commit is still loading, the first still sets ``COMMIT_DONE``
when it has loaded, while ``COMMIT_BUSY`` stays set for the pending one.
The bit holds until a W1C write clears it; it does not count commits.

``stat_irq`` is high while ``COMMIT_DONE`` and ``IRQ_ENABLE[9]`` are both
set, or any other source is, as given under Interrupt: the term joins the
same OR in the same flop, with the same synchronizer and latency.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - W1C write of ``COMMIT_DONE`` carried out in the cycle in which a
       commit's last active register loads
     - The event wins: the bit is set, as for the other ``STATUS`` bits.
   * - W1C write of ``COMMIT_DONE`` carried out earlier, while that commit
       still loads
     - Clears a ``COMMIT_DONE`` left from an earlier commit; the bit is set
       again when the commit has loaded.
   * - ``IRQ_ENABLE`` write in the cycle in which ``COMMIT_DONE`` is set
     - Both take effect in that cycle, as for the other bits: ``stat_irq``
       follows the new enable with the bit set.
   * - Write of 1 to ``COMMIT`` in the cycle in which a commit's last
       active register loads
     - ``COMMIT_DONE`` is set for the commit that loaded; the new commit
       is pending, so ``COMMIT_BUSY`` stays set.
   * - Withdrawal (0 to ``COMMIT``) in the cycle in which a beat with
       ``tuser`` high enters the input port register
     - Too late: the commit is taken and sets ``COMMIT_DONE`` when it has
       loaded.

The host's rule
~~~~~~~~~~~~~~~

A host clears ``COMMIT_DONE`` (W1C) before each commit, so that the bit
speaks of that commit alone. After a register clock reset it repeats a
commit write whose ``cfg_ack`` it lost only when ``COMMIT_BUSY`` and
``COMMIT_DONE`` both read clear. The lost write may have reached the pixel
clock domain before the reset (see Resets): the commit is then pending,
loading or done, and a repeated write would start a second commit that
ignores the host's next shadow writes (``WRITE_LOCKED``) until it too has
been taken. If ``COMMIT_DONE`` reads set, the commit has been carried out;
if ``COMMIT_BUSY`` reads set, it will be, and ``COMMIT_DONE`` follows.

Scan chains
~~~~~~~~~~~

The sixteen ``pclk`` chains have 616 flops (chains 0, 1, 3, 5, 7, 8, 10, 12
and 14) or 617 (chains 2, 4, 6, 9, 11, 13 and 15), and the ``cfg_clk`` chain
has 91. The chains of 617 flops and the ``cfg_clk`` chain invert their data.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID[3:0]`` is the register map's revision: 1 without ``IRQ_ENABLE``
(release 1.0), 2 with it (releases 1.1 and 2.0) and 3 with ``COMMIT_DONE``
(release 2.1). ``ID[7:4]`` is the number of lanes less one. Software looks
for ``COMMIT_DONE`` by ``ID[3:0]`` >= 3; on an older release ``STATUS[9]``
and ``IRQ_ENABLE[9]`` read 0 and a write to them is ignored.

The 1.25 GHz grade (release 3.0)
--------------------------------

Release 3.0 is release 1.1 with ``pclk`` at up to 1.25 GHz. Every port,
register, rule and latency of this document holds as for release 1.1, and
``ID`` reads 0x5344_4D02, so software cannot tell the grade from release 1.1
and needs no change. Only the scan chains differ: the sixteen ``pclk`` chains have
530 flops (chain 15 has 531), the ``cfg_clk`` chain has 91, and only chains
15 and 16 invert their data.

The 8K block at reduced power (release 4.0)
-------------------------------------------

Release 4.0 is release 2.1 with the SRAM clocks and nine register groups
gated. Every port, register, rule and latency of this document holds as for
release 2.1, and ``ID`` reads 0x5344_4D13, so software cannot tell the two
apart and needs no change. Its scan chains have the lengths and inversions
of release 2.1's.

The 4K block with half-depth line memories (release 5.0)
--------------------------------------------------------

Release 5.0 is a block of its own, ``sokcho_dm_4k``, for the 4K products.
Its line memories hold 3840 pixels, half of release 1.1's, and it is otherwise
release 1.1: every port, clock, rule and latency of this document holds as for
release 1.1, and ``ID`` reads 0x5344_4D02. Two registers differ.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 20 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x005
     - ``LINE_WORDS``
     - RO
     - 0x0000_0078
     - [7:0] depth of the line memories in 32-pixel words: 120. A write is
       ignored and acknowledged.
   * - 0x010
     - ``GEOMETRY``
     - RW shadow
     - 0x021C_0078
     - [7:0] width in 32-pixel words, 4 to 120. [25:16] height in 8-line
       block rows, 1 to 540. A written value outside the range is stored as
       the nearest limit.

The width limit acts on the whole written field [7:0]: writes of 121, 128,
240 and 255 all read back as 120 (3840 pixels), and writes of 0 to 3 read
back as 4. A frame of 3840 pixels then runs with no geometry error. The
reset geometry is 3840 x 4320 (120 words, 540 block rows).

The scan ports are release 1.1's, but the chains are the derivative's own:
the sixteen ``pclk`` chains have 529 flops (chains 0, 2, 5, 8, 10 and 13)
or 530 (the others), the ``cfg_clk`` chain has 91, and chains 0, 2, 5, 8,
10, 13 and 16 invert their data.

Software tells the line depth of any release by reading ``LINE_WORDS``. It
reads 120 on release 5.0. Every earlier release has no register at 0x005 and
reads zero there, and zero means 240 words (7680 pixels). ``ID`` cannot
carry the depth, because ``ID[7:4]`` is the lane count less one and
``ID[3:0]`` the map's revision, so ``ID`` alone does not tell release 5.0
from release 1.1 or 3.0.

.. list-table:: Line depth by release
   :header-rows: 1
   :widths: 30 20 20 30

   * - Release
     - ``ID``
     - ``LINE_WORDS``
     - Widest line
   * - 1.0
     - 0x5344_4D01
     - 0 (240)
     - 7680 pixels
   * - 1.1, 3.0
     - 0x5344_4D02
     - 0 (240)
     - 7680 pixels
   * - 2.0
     - 0x5344_4D12
     - 0 (240)
     - 7680 pixels
   * - 2.1, 4.0
     - 0x5344_4D13
     - 0 (240)
     - 7680 pixels
   * - 5.0
     - 0x5344_4D02
     - 120
     - 3840 pixels
