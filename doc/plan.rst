Sokcho-DM design plan
=====================

Sokcho-DM is the PQ display mapping engine of the 8K TV SoC. It takes
R'G'B' pixels from the compositor, one a cycle on each of its ``LANES``
lanes, converts them to ICtCp, maps I with a per-frame tone curve plus local
detail, trims the saturation and sends L'M'S' to the panel color-management
block. It is one flat ASAP7 block on a 1.125 GHz pixel clock with a fixed
latency of 15 cycles, about 50,000 placed cells and five SRAMs. This build
has one lane (see Lane count below), so it carries 1.125 Gpixel/s, enough
for 3840 x 2160 at 120 Hz. The ports and registers are specified in the interface
document, and this plan is the specification of everything behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - Pixel lane (x LANES)
     - PQ decode, RGB to LMS, PQ encode, L'M'S' to ICtCp, tone and detail,
       saturation trim, ICtCp to L'M'S'. A fixed pipeline, no stall, no
       bypass.
   * - Frame position
     - Follows the programmed geometry beat by beat, checks ``tuser`` and
       ``tlast``, and gives each beat its column, line and block row.
   * - Frame statistics
     - Minimum, maximum and 37-bit sum of I over all lanes, taken at
       stage 9.
   * - Tone fit
     - A sequential engine with one multiplier and one restoring divider.
       After frame end it turns the statistics and the target range into 64
       curve entries in the back bank.
   * - Tone curve banks
     - Two banks of 64 x 24 flops, swapped when a frame's first beat reaches
       stage 10, read by every lane through a 64-to-1 multiplexer.
   * - Local detail
     - Block sums, block means, the 5 x 4 blur and linear upsampling, with
       the five SRAMs. Gives Ib to stage 10.
   * - Register file
     - Shadow and active registers, commit, status, statistics and curve
       readback, all on ``pclk``.
   * - Register port
     - The ``cfg_clk`` side of the port, the toggle handshake and the reset
       handshake between the domains, and ``stat_irq``.

Lane count
----------

``LANES`` is set from the first synthesis to the value whose placed cell
count comes nearest 50,000. The throughput goal is one pixel a lane a cycle,
so either value runs at full rate. Both were synthesized and placed from the
same RTL (commit db247e8) with the project's flow at 0.889 ns:

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Registers
     - Cell area with SRAMs (um2)
     - Placed cells, taps aside
     - Placed WNS at SS (ps)
   * - 1
     - 40,921
     - 8,563
     - 9,977
     - 42,885
     - +56
   * - 2
     - 56,794
     - 9,943
     - 11,959
     - 59,249
     - +43

One lane comes 7,115 cells from 50,000 and two lanes 9,249, so ``LANES`` is 1.
The clock tree and hold buffers will add to both, which moves two lanes
further away. The one-lane count is larger than the first estimate of 37,000
because the two curve banks and the readback copy (4,608 flops) and the
local detail do not shrink with the lanes. The runs folder keeps the record
of both runs.

Formats and rounding
--------------------

Every narrowing rounds half up and then saturates. For a value ``x`` with
``n`` fraction bits to be dropped this is ``(x + 2**(n-1)) >> n`` with an
arithmetic shift, so negative halves round towards plus infinity. The result
is then clamped to the range of the narrower format. The reference model
(``model/``) is the bit-exact definition of the arithmetic below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Format
     - Meaning
   * - R', G', B', L', M', S'
     - u12
     - PQ codes, 0 to 4095.
   * - R, G, B, L, M, S
     - u24
     - Linear light, 2**24 - 1 is 10,000 cd/m2.
   * - I, Ib, I'
     - u12
     - Intensity.
   * - Ct, Cp
     - s12
     - Chroma, -2048 to 2047.
   * - Block sum
     - u18
     - Sum of I over 8 x 8 pixels.
   * - Block mean
     - u16
     - Block sum / 64 with 4 fraction bits.

Pixel lane arithmetic
~~~~~~~~~~~~~~~~~~~~~

PQ decode, for each of R', G' and B' (code ``c``)::

    (base, rise) = DECODE[c >> 5]
    linear = min(base + ((rise * (c & 31) + 16) >> 5), 2**24 - 1)

RGB to LMS, with the BT.2100 coefficients over 4096::

    L = sat24((1688 R + 2146 G +  262 B + 2048) >> 12)
    M = sat24(( 683 R + 2951 G +  462 B + 2048) >> 12)
    S = sat24((  99 R +  309 G + 3688 B + 2048) >> 12)

PQ encode, for each of L, M and S (value ``v``). A zero gives code 0.
Otherwise ``e`` is the position of the leading one (0 to 23), the 23 bits
below it are the mantissa, its top 4 bits the index and the next 8 bits the
fraction::

    (base, rise) = ENCODE[e * 16 + index]          # in 1/16 code
    code = min((base * 256 + rise * fraction + 2048) >> 12, 4095)

The table has 384 entries and the index ``e * 16 + index`` is at most
23 * 16 + 15 = 383, because ``v`` has 24 bits. The index register has no
reset, so only its first value after power-up can be larger. The RTL reads
past the table's end as an unknown value, and the equivalence check may take
any value there. A checker bound to the encode unit asserts in every bench
run of ``make bench-checks`` that the index stays below 384 once the register
has been loaded. CI runs it, but sign-off's bench cannot carry it, since
sign-off refuses a bench that binds into the design.

L'M'S' to ICtCp::

    I  = sat_u12(( 2048 L' +  2048 M'          + 2048) >> 12)
    Ct = sat_s12(( 6610 L' - 13613 M' + 7003 S' + 2048) >> 12)
    Cp = sat_s12((17933 L' - 17390 M' -  543 S' + 2048) >> 12)

Tone and detail, with the curve entry ``(base, slope)`` at index
``Ib >> 6``::

    curve  = base + ((slope * (Ib & 63) + 32) >> 6)          # up to 13 bits
    detail = (DETAIL_GAIN * (I - Ib) + 32) >> 6              # signed
    I'     = sat_u12(curve + detail)

Saturation trim, with ``g = SAT_GAIN[I >> 8]`` taken from I before tone
mapping::

    Ct' = sat_s12((g * Ct + 512) >> 10)
    Cp' = sat_s12((g * Cp + 512) >> 10)

ICtCp to L'M'S', the inverse of the matrix above rounded to integers over
4096::

    L' = sat_u12((4096 I' +   35 Ct' +  455 Cp' + 2048) >> 12)
    M' = sat_u12((4096 I' -   35 Ct' -  455 Cp' + 2048) >> 12)
    S' = sat_u12((4096 I' + 2294 Ct' - 1313 Cp' + 2048) >> 12)

PQ tables
~~~~~~~~~

Both tables are constants made from the ST 2084 curve by
``model/pq_tables.py``, which also writes them as ``rtl/pq_decode_rom.v`` and
``rtl/pq_encode_rom.v``. Its ``--measure`` option prints the error of each
candidate spacing against the exact curve, in PQ codes after a round trip
through the table:

.. list-table:: Decode, uniform knots
   :header-rows: 1

   * - Spacing
     - Entries
     - Max error, codes 512 and up
     - Max error, codes below 512
   * - 16
     - 256
     - 0.24
     - 1.92
   * - 32
     - 128
     - 0.62
     - 2.92
   * - 64
     - 64
     - 2.08
     - 7.03

.. list-table:: Encode, segments of an octave of linear light
   :header-rows: 1

   * - Segments per octave
     - Entries
     - Max error
   * - 4
     - 96
     - 3.54
   * - 8
     - 192
     - 1.47
   * - 16
     - 384
     - 0.77

We use knots every 32 codes for decode and 16 segments an octave for encode.
The decode error below code 512 is mostly the 24-bit linear format itself:
codes below 19 all decode to zero, and a spacing of 16 would halve the error
only there, at twice the table. The encode error of 0.77 includes the final
rounding to a whole code, so the interpolation itself adds about 0.3 code.
The decode table holds a 24-bit base and a 21-bit rise per segment, the
encode table a 16-bit base and a 9-bit rise, both in 1/16 code. The encode
table is segmented by the leading one because the curve is close to
logarithmic, so each segment covers a similar number of output codes.

Pipeline
--------

Stage 0 is the input port register and stage 15 the output port register, so
the latency is 15 cycles. Stage k is the logic that ends at the stage-k
registers, whose names contain ``_sNN_``. The cut is at equal logic depth:
each stage gets 550 to 650 ps of logic at the slow corner, which is the
889 ps period less 27 ps of uncertainty, about 24 ps of setup, about 90 ps
of clock to output and the 5% derate. The depth below is counted in gate
levels of two-input-equivalent cells and is an estimate, to be replaced by
the per-stage slack table of the first placement.

.. list-table::
   :header-rows: 1
   :widths: 8 22 55 15

   * - Stage
     - Unit
     - Logic
     - Levels (est.)
   * - 0
     - input register
     - none (input budget)
     - 0
   * - 1
     - PQ decode
     - table read (7-bit index), Booth recode of the 5-bit fraction
     - 12
   * - 2
     - PQ decode
     - partial products and the shifted base in one tree, 30-bit add, round, saturate
     - 14
   * - 3
     - RGB to LMS
     - nine constant products as signed-digit rows, one compressor tree
       per output
     - 12
   * - 4
     - RGB to LMS
     - 38-bit parallel-prefix add, round, saturate
     - 12
   * - 5
     - PQ encode
     - leading-one position, normalize
     - 12
   * - 6
     - PQ encode
     - table read (9-bit index), recode of the fraction
     - 12
   * - 7
     - PQ encode
     - products and base, add, round, saturate to 12 bits
     - 14
   * - 8
     - L'M'S' to ICtCp
     - compressor tree of three constant products per output
     - 11
   * - 9
     - L'M'S' to ICtCp
     - add, round, saturate (I is ``(L' + M' + 1) >> 1``); Ib from the
       blur
     - 12
   * - 10
     - tone
     - I - Ib, curve read (64 to 1), saturation gain read (16 to 1)
     - 12
   * - 11
     - tone
     - four products as carry-save rows
     - 13
   * - 12
     - tone
     - adds, round, saturate of curve, detail, Ct' and Cp'
     - 12
   * - 13
     - tone
     - I' = curve plus detail, saturate; the chroma rows of the inverse
       matrix (``c1 Ct' + c2 Cp'``) reduced to two
     - 12
   * - 14
     - ICtCp to L'M'S'
     - chroma add, round and shift (the I' coefficient is exactly 4096, so
       I' joins after the shift)
     - 11
   * - 15
     - ICtCp to L'M'S'
     - I' plus the chroma term, saturate into the output register
     - 8

The sidebands (valid, start of frame, end of line) travel with the data in
every stage. Only the valid bits have a reset. The reserve up to the bound of
28 cycles is used only to split a stage that placed timing shows cannot fit.

Frame position
--------------

A position counter follows the beats at stage 8 and gives each beat its word
``w`` (32 pixels), its phase ``p`` within the word (``0`` to
``32 / LANES - 1``), its line ``y`` and its block row ``R = y >> 3``, and
whether it is in a frame. A beat with ``tuser`` starts a frame at
``(0, 0)``. The counter then steps through the programmed geometry whatever
``tlast`` says, and the beat at the last column of line ``height - 1`` is
frame end. The geometry and error rules are in the interface document. The
active ``GEOMETRY`` loads when a committed frame's first beat reaches this
stage.

Local detail
------------

Block sums
~~~~~~~~~~

The I values of a word's 32 pixels (stage 9) are added into four 8-pixel
partial sums, one for each block of the word. At the last phase of the word
the block sums SRAM is updated: on the first line of a block row the word is
written with the partial sums alone, on lines 1 to 6 the word read at phase
0 is added and written back. On line 7 the completed sums become means::

    mean = (sum + 2) >> 2          # sum / 64 with 4 fraction bits, 16 bits

and the four means of the word are written to the mean SRAM that holds the
oldest block row (ring slot ``R mod 4``). The block sums word is not written
on line 7.

Blur and upsampling
~~~~~~~~~~~~~~~~~~~

For a pixel in block row ``R >= 1`` the blur uses the four block rows
``R-1`` to ``R-4``. A row below 0 is replaced by row 0, the nearest row
written in this frame. In block row 0 no row is written yet and Ib equals I.
With ``nb = width / 8`` block columns and ``clamp(j) = min(max(j, 0), nb-1)``
(edges replicated)::

    col[j] = sum over k = 1..4 of mean[max(R - k, 0)][j]                 # u18
    S[j]   = col[j-2] + 2 col[j-1] + 2 col[j] + 2 col[j+1] + col[j+2]    # u21, clamped j
    o = x & 7, j = x >> 3
    if o >= 4:  j0 = j,     wn = 2 o - 7
    else:       j0 = j - 1, wn = 2 o + 9
    Ib = ((16 - wn) S[clamp(j0)] + wn S[clamp(j0 + 1)] + 4096) >> 13

The weights put each block mean at the block centre (column ``8 j + 4``) and
interpolate linearly between centres at the pixel centre ``x + 0.5``. The
blur weights are [1 2 2 2 1] over the columns and equal over the four rows,
32 in total, so ``S`` carries the mean with 9 extra bits and Ib is rounded
once at the end. A pixel outside a frame has Ib = I.

SRAM words
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word ``w``
   * - block sums, fakeram_256x128
     - bits [18 i + 17 : 18 i] hold the sum of block ``4 w + i``, i = 0..3;
       bits [127:72] are zero. Words 0 to 239.
   * - mean row slot 0 to 3, fakeram_256x64
     - bits [16 i + 15 : 16 i] hold the mean of block ``4 w + i``. Words 0 to
       239.

Slot schedule
~~~~~~~~~~~~~

Every access of a macro is started by a beat at one pipeline stage (stage 9),
at a fixed phase of its word, with ``P = 32 / LANES`` beats a word. Since at
most one beat is in a stage in any cycle, two accesses of one macro never
fall into one cycle, with or without gaps in the input. The block sums SRAM
sits in the far corner, so its address, controls and write data pass one
more register and its read data one more capture register: all its accesses
move by the same cycle, which keeps the rule.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Macro
     - Phase
     - Access
   * - block sums
     - 0
     - read word ``w`` (lines 1 to 7)
   * - block sums
     - P - 1
     - write word ``w`` (lines 0 to 6)
   * - mean slots
     - 0
     - read word ``w + 2`` of every slot that holds a row written in this
       frame, if ``w + 2 < width / 32``
   * - mean slots
     - P / 4
     - in the last word of a line, read word 0 for the next line
   * - mean slots
     - P / 2
     - in the last word of a line, read word 1 for the next line
   * - mean slot ``R mod 4``
     - P - 1
     - write word ``w`` (line 7)

A read returns its word in the next cycle, where it is captured at once,
because the macro's output is unknown after a cycle without ``ce_in``. The
reads ahead keep the three words that the blur of word ``w`` needs (``w-1``
to ``w+1``) in registers before its first beat reaches stage 8. A word is
always read before it is written in the same block row, because the read of
word ``w + 2`` (or of words 0 and 1 for the next line) comes before the write
of that word, and the block sums read at phase 0 comes before the write at
phase P - 1. The reads for the next line are only made when the next line is
in this frame and in a block row of 1 or more, and only from slots that hold
a row of this frame, so no word is read that was not written in the current
frame. The minimum width of four words keeps the writes of words 0 and 1 on
line 7 ahead of their reads for the next line.

Tone fit
--------

At frame end the statistics ``a`` (minimum), ``sum`` and ``c`` (maximum),
the frame's pixel count ``n = width x height`` and the fit's copy of the
target range ``lo`` and ``hi`` (``hi`` raised to ``lo`` if below it) are
taken, and the engine computes::

    b  = clamp((sum + n / 2) / n, a, c)                      # mean, integer division
    A  = clamp(a, lo, hi)
    B  = clamp(b, lo, hi)
    C  = clamp(c, lo, hi)
    g1 = ((B - A) << 12) / (b - a)   if b > a else 0         # integer division
    g2 = ((C - B) << 12) / (c - b)   if c > b else 0

    f(x) = max(lo, min(x, A))                 for x <= a
         = A + ((g1 (x - a) + 2048) >> 12)    for a < x <= b
         = B + ((g2 (x - b) + 2048) >> 12)    for b < x <= c
         = min(hi, max(x, C))                 for x > c

    base[k]  = f(64 k)
    slope[k] = f(64 k + 64) - f(64 k)         for k = 0..63

The curve keeps the source range where it fits the target range and
compresses the part that does not, on each side of the mean. ``f`` never
falls, so each slope lies in 0 to 4095. The divider is restoring, one
quotient bit a cycle: 12 cycles for the mean and 13 for each gain (``B - A``
is never above ``b - a``, so a gain is at most 4096). The multiplier takes
one product a cycle, and the 65 values of ``f`` pass a six-stage pipeline
into the back bank. The fit starts in the cycle in which the frame-end beat
is in stage 9 and takes the next 117 cycles, so the new curve is ready in the
118th cycle after that one and is used when the next frame's first beat comes
at least 119 cycles after the last beat (118 idle cycles), well inside the
4,200 that the interface requires. A first beat in the frame-end cycle
itself (no blanking at all) counts as an overrun. The fit's copy of the
target range loads when a committed frame's first beat reaches stage 9, so
a frame is fitted with its own range.

The banks swap when the first beat of the next frame enters stage 9 and finds
a finished fit waiting, so its stage-10 logic is the first to use the new
curve. A fit still running then is abandoned, the old curve stays and
``FIT_OVERRUN`` is set. After a reset both banks hold the identity curve
(``base[k] = 64 k``, ``slope[k] = 64``) and no fit runs, so the first frame is
no overrun.

Register file and commit
------------------------

All registers of the register map live in the pixel clock domain. A host write
goes to the shadow copy. The commit flag is sampled in the cycle in which a
``tuser`` beat enters stage 0 and then travels down the pipeline with that
beat. Each active set loads from its shadow at the clock edge that moves the
flagged beat into the registers of the stage whose logic reads it next, so
that beat's logic is the first to see it: ``GEOMETRY`` as the beat enters
stage 8 (the position counter works on the beat entering stage 8), and the
fit's target range, ``SAT_GAIN`` and ``DETAIL_GAIN`` as it enters stage 9
(they are read by the stage-10 logic). The curve banks swap at that edge for a
first beat that finds a finished fit waiting. Otherwise the front bank stays.
``COMMIT_BUSY`` covers the flag from the commit write until the flagged beat
has entered stage 9, and shadow writes are refused for that time.

Frame end latches the statistics and a copy of the active curve into the
readback registers, only while ``STAT_READY`` is clear. The curve is copied
in the frame-end cycle, before a swap at that edge could change it, and the
statistics one cycle later, when ``STAT_READY`` is set. The missed-frame
decision uses ``STAT_READY`` as it is in the frame-end cycle. The commit flag
travels only to stage 8, the last stage that loads from it directly.

Clocks, resets and scan
-----------------------

Register port
~~~~~~~~~~~~~

The ``cfg_clk`` side latches a request and its address and data, and flips a
request toggle. The toggle passes a two-flop synchronizer into the pixel
clock domain, which carries out the access when the toggle differs from its
last-seen copy, holds the read data and flips the acknowledge toggle. That
passes a two-flop synchronizer back, and the ``cfg_clk`` side then registers
the read data, which has been stable since before the toggle, and pulses
``cfg_ack``.

Reset handshake
~~~~~~~~~~~~~~~

Each reset port passes a two-flop synchronizer in its own domain and is then
used as a synchronous reset through a two-stage tree (a root flop and its leaf
copies). Each domain also has a hold flag, set by its own reset. A half is in
reset while its own reset, its own hold flag or the other domain's hold flag
(synchronized) is active, so a reset pulse that only one domain sees still
resets both halves.

A hold ends in three steps. It first lasts at least one round trip through
both synchronizers (24 pixel clock or 4 register clock cycles), so that a
confirmation left from an earlier reset has drained. It then waits until the
other half confirms, through a synchronizer, that it is in reset, and clears
its own toggles. Last it waits until the other half has synchronized the
cleared toggles (16 pixel clock or 3 register clock cycles) before it lets
go. A plain confirmation without these waits is not safe: the other half
could leave reset before the toggles were cleared, or act on a stale
confirmation. Neither half sees a toggle move while it is out of reset.

A request that the ``cfg_clk`` side holds during a pixel clock reset keeps
its latch and is sent with a fresh toggle after the release. A register
clock reset clears the latch. While a register clock reset is on its way
through its synchronizer and tree, from the third ``cfg_clk`` edge after the
port falls until the reset acts at the fifth, the request latch takes no new
request. Without that, a request raised just after a pulse of two or three
cycles would be latched and carried out before the reset acts, dropped by the
reset, and latched again when the hold ends, so it would be carried out
twice. A transfer that the pixel clock side carried
out before its own reset acted can still be acknowledged after ``prst_n``
fell (by up to about 16 ns in simulation), because the acknowledge toggle and
the hold flag cross in separate synchronizers. The reset then returns the
register to its reset value. Both resets must be asserted together at power
up.

Clock gating
~~~~~~~~~~~~

Clock gates are ASAP7 ICG cells behind the ``clock_gate`` wrapper, with the
test enable tied to ``scan_en``. They gate the shadow registers (host write),
the active registers (commit load), each curve bank (fit write), the
readback registers (frame-end latch), the fit engine (fit running), and the
request latch on ``cfg_clk``. In functional mode no gate may pass a clock
edge when its enable was low as the edge came. Each register behind a gate
also has its own enable, so a gate that passes every edge changes no value
and costs only power. That is why the bench's ports cannot see it, and a
checker bound to each gate counts its edges instead (``make bench-gates``).

Scan
~~~~

Mux-D scan flops, 16 chains on ``pclk`` of 529 or 530 flops and 1 on
``cfg_clk`` of 91, stitched by location after the first global placement.
The pixel clock chains are balanced among themselves, and the register clock
chain holds all 91 flops of its domain. Release 1.1 adds eight flops to
chain 11, which then has 538, and one to chain 10, which then has 530 and no
longer inverts (see Release 1.1); its longest shift grows by 8 cycles.
No chain mixes the clocks, and none ends on a synchronizer's first stage.
Once the clock tree stands, each chain is put in leaf order: its flops are
visited leaf net by leaf net, so that almost every link joins two flops of
one leaf and needs no hold cell (455 of 8,546 links cross leaves in release 1.0).
``scan_en`` reaches the flops through a buffer tree and every clock gate's
test enable.

At-speed test launches off capture. The tester shifts on a 10 ns clock with
``scan_en`` high, lowers it, and after at least one shift period gives the
launch and capture pulses at the pixel clock's rate. So ``scan_en`` never has
to change within one pixel clock period. Shift mode times it against the
shift period with a 3 ns input delay. The specification bounds every
asynchronous input by one pixel clock period, so the functional constraint
still holds ``scan_en`` to 889 ps, which is more than the test method needs.
In functional use the SoC holds ``scan_en`` low.

Timing margins
~~~~~~~~~~~~~~

The specification gives both clocks 27 ps of setup and 8 ps of hold
uncertainty, and the constraints derate cells and wires by 5% early and late
(10% on the SRAMs, whose views are typical only). On top of that the flow
keeps one hold margin of 6 ps, applied at global routing and again on the
extracted wires. That is about what flat timing at the top takes from hold
inside a block, so the block keeps it for the top. The clock tree stage
repairs only real misses, since the placement estimate reads hold at FF up to
14 ps away from global routing. Setup has no margin beyond the uncertainty.

Timing exceptions
~~~~~~~~~~~~~~~~~

The functional constraints hold eight exceptions and the shift constraints
seven, counting the case value that holds ``scan_en`` high. Sign-off records
26,056 excepted endpoints of 43,757 timed ones for release 1.0, which reads
as if most of the block went untimed. It does not. Most of that figure is
the 8,570 scan enable pins, counted once for each of three exceptions, and
no pixel-path endpoint is covered by any exception but the scan input bound.

The table below gives every exception with the endpoints that it covers on
release 1.0's first layout (routed DEF sha256 ``893a7c7cdb35...``), as
``make exception-table`` printed them on that layout in a clone of commit
28a54a1 to which the script had been added. An endpoint is a pin with a
setup or hold check (register D, SI and SE pins, clock gate enables, SRAM
inputs) or an output port with a delay. An exception covers an endpoint
when it is the exception that governs at least one path into it. The script
walks forward from the startpoints that the ``-from`` names (registers and
input ports, each with the clocks that launch there), over the arcs that the
timer uses, and keeps the endpoints that the ``-to`` names. Where several
exceptions match a path, the one of highest SDC precedence takes it, which
puts a false path before a path delay, and ``-from`` pins before ``-to``
pins before clocks. For each exception the timer's own path search on the
same ``-from`` and ``-to`` finds exactly the endpoints that the walk finds.
A case value covers the endpoints that it holds constant, and the timer
times none of them.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 30 27

   * - Mode
     - Exception
     - Endpoints
     - Which
     - Reason
   * - func
     - ``set_max_delay 889`` from ``scan_en`` and ``scan_in[*]``
     - 8,587
     - 8,570 scan enable pins (8,563 flops, 7 clock gates), the SI pins of
       the 17 first flops of the chains
     - The scan ports have no functional budget, and the specification
       bounds every asynchronous input by one pclk period.
   * - func
     - ``set_false_path`` to ``scan_out[*]``
     - 17
     - the 17 scan outputs
     - Nothing reads the last flop of a chain in functional mode. Shift mode
       times these ports.
   * - func
     - ``set_max_delay 889`` from ``prst_n`` and ``cfg_rst_n``
     - 2
     - D pins of the first stages of the two reset synchronizers
     - The resets reach only these synchronizers, so one pclk period bounds
       them in place of a budget.
   * - func
     - ``set_false_path -hold`` from ``prst_n`` and ``cfg_rst_n``
     - 2
     - the same two D pins
     - A synchronizer resolves a reset edge at any time.
   * - func
     - ``set_max_delay 889`` from ``cfg_clk`` to ``pclk``
     - 40
     - the register port's 37 pclk registers that take the held address,
       write data and write flag, and 3 synchronizer first stages
     - The handshake waits two synchronizer stages, so one pclk period is
       enough.
   * - func
     - ``set_max_delay 889`` from ``pclk`` to ``cfg_clk``
     - 36
     - the 32 read data registers on ``cfg_clk`` and 4 synchronizer first
       stages
     - As above, for the acknowledge, read data and interrupt.
   * - func
     - ``set_false_path -hold`` from ``cfg_clk`` to ``pclk``
     - 8,518
     - the 40 above, and 8,478 scan enable pins on ``pclk``, which
       ``scan_en`` reaches with its ``cfg_clk`` input delay
     - The clocks are asynchronous and the receiver is a synchronizer or
       held data.
   * - func
     - ``set_false_path -hold`` from ``pclk`` to ``cfg_clk``
     - 128
     - the 36 above, and the 92 scan enable pins on ``cfg_clk``, which
       ``scan_en`` reaches with its ``pclk`` input delay
     - As above.
   * - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - 8,570
     - every scan enable pin
     - Shift mode holds ``scan_en`` high, which also opens every clock
       gate.
   * - shift
     - ``set_max_delay 889`` from ``prst_n`` and ``cfg_rst_n``
     - 2
     - as in func
     - as in func
   * - shift
     - ``set_false_path -hold`` from ``prst_n`` and ``cfg_rst_n``
     - 2
     - as in func
     - as in func
   * - shift
     - ``set_max_delay 889`` from ``cfg_clk`` to ``pclk``
     - 40
     - as in func
     - No chain mixes the clocks, so the only crossings are the functional
       ones.
   * - shift
     - ``set_max_delay 889`` from ``pclk`` to ``cfg_clk``
     - 36
     - as in func
     - as above
   * - shift
     - ``set_false_path -hold`` from ``cfg_clk`` to ``pclk``
     - 40
     - the 40 of the path delay, since ``scan_en`` is constant
     - as in func
   * - shift
     - ``set_false_path -hold`` from ``pclk`` to ``cfg_clk``
     - 36
     - the 36 of the path delay
     - as in func

In functional mode ``scan_en`` carries an input delay on both clocks, so its
paths into the other clock's registers match the crossing exceptions as well
as the scan input bound. For setup the bound from the port takes them, which
is why the two functional path delays between the clocks cover 40 and 36
endpoints although their ``-from`` and ``-to`` name 8,518 and 128. For hold
the bound does not apply, and the crossing false paths take them.

A pixel-path register is a flop on a register-to-register path from the
pixel inputs to the pixel outputs through D pins. The layout has 6,379 of
them among its 8,563 flops, all on ``pclk``. Their D pins, the 378 SRAM
inputs that the timer checks and the 39 ``m_axis`` outputs are the
pixel-path endpoints, and the script fails if an exception other than the
scan input bound covers one of them. On release 1.0 none is covered, and the
bound itself reaches only scan pins. Neither the pclk registers under the
crossing bound (the register port's capture registers and synchronizers) nor
the reset synchronizers are on a pixel path. ``make exception-table-fails``
adds a false path to the D pin of one tone map stage 12 register to a copy
of the functional constraints, and the script then stops with a ``MISS``
that names that pin.

Sign-off's documentation does not give its counting rule, but both of its
figures come out exactly from this run. The 15 covered counts add up to
26,056, which fits a count of pins, not registers, taken once for every
exception that covers them in every mode, after precedence. Without
precedence the same sum would be 34,626, and counted once per pin over both
modes the exceptions cover 8,682 endpoints in 8,587 cells and ports. The
43,757 timed endpoints are the pins with a check or an output delay that
have a slack, 26,155 in functional mode and 17,602 in shift mode. That
leaves out the 86 full-adder carry pins in each mode that the timer also
lists as endpoints.

Floorplan
---------

The core is a 2:1 rectangle whose area is the standard-cell area with scan
flops plus the SRAM area, over 0.53. At RTL freeze the one-lane netlist has
6,473 um2 of standard cells with its 8,563 flops counted as scan flops
(624 um2 more than the plain flops) and 4,213 um2 of SRAM, so the core needs
20,164 um2. With 0.27 um rows whose count is 4 modulo 8 (so that the north
edge and the SRAM pins lie on the M4 track grid), that gives 372 rows of
3,720 sites, a core of 200.88 x 100.44 um (20,176 um2) inside a die of
203.04 x 102.60 um. This outline is fixed from RTL freeze on, and the
specification's sign-off limits hold the die area to it (20,831 to
20,832 um2).

The block sums SRAM sits in the north-west corner, flush with the north edge
and mirrored so that its pins face east into a 10 um pin channel. The four
mean SRAMs sit in one row flush with the north edge as two facing pairs that
share a 10 um pin channel, the middle two back to back, about 87 um wide.
Pixel inputs are on the west edge below the block sums SRAM, outputs on the
east edge, and the register port, interrupt, resets, scan and ``cfg_clk`` on
the south edge, with ``pclk`` at its centre.

The pin placer orders the pins on each edge by the netlist, so a later
netlist would move them, and the abstract with them. Once released, the pins
stay where they were first placed: the floorplan moves every signal pin onto
its shape in the list ``flow/pins.txt``, written from release 1.0's first
layout, and stops if a pin is off its shape. Release 2.0 does the same with
``x2/pins.txt``.

The placer is given no regions. Pixels enter near the south-west corner, and
PQ decode, RGB to LMS and PQ encode (stages 1 to 7) climb north through the
west third of the core, each colour channel in a cluster of its own. LMS to
ICtCp (stages 8 and 9) sits beside the encode, and the tone map's stages 11
and 12 east of it. The curve banks fill the centre and the south, and the
stage 10 curve read spreads over them. ICtCp to L'M'S' (stages 13 to 15) sits
at the east edge by the outputs. The mean SRAM row lies above the east half of
the curve banks, with the local detail's blur window and upsample under its
east end. The run record of the stage picture shows this, and no region or
guide would gain timing, since the worst path stays inside one cluster.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. M8 and M9 belong to the SoC grid. The M5 straps cross
the SRAMs' M4 supply pins. The SoC's M8 straps are assumed at a pitch of
24 um for each net, and the IR drop is judged with the crossings of those
straps with our M7 straps as the only feed points. SRAMs count 2 mW each.

Release 1.1: interrupt enable ECO
---------------------------------

Release 1.1 adds ``IRQ_ENABLE`` (see the interface) as a functional ECO on
release 1.0's routed database. Release 1.0's RTL, flow scripts and sign-off
configuration stay as they are, so the flow still rebuilds release 1.0, and
the ECO is one more stage on its last database.

RTL change
~~~~~~~~~~

The register file gains eight enable flops (reset 0x01, loaded on a write to
0x004) and one flop ``irq_q`` that ORs the enabled ``STATUS`` bits. ``irq_q``
replaces ``stat_ready_q`` at the input of the ``stat_irq`` synchronizer, so
the crossing still has a glitch-free source, and the read mux gains one
address. The synchronizer keeps its instance name, so its flops keep theirs
and pair with release 1.0's. The patches in ``eco/irq_enable`` change the RTL,
the model, the bench and the case generator; make applies them to a copy under
``build/eco_irq_enable/src`` and generates the cases there.

How the change goes in
~~~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized as release 1.0 was. The ECO script then reads
release 1.0's routed database and works in these steps:

#. It reads the scan chains out of the database (each flop's scan source and
   each chain's end) and writes them into a copy of the patched netlist, so
   that the two differ only in function.
#. The database takes on that netlist. Registers pair by name, nets are
   proved equal, and only gates whose signals change come in: 57 gates and
   the nine new flops. No gate of release 1.0 is left without a load, so
   none is removed.
#. The new flops become scan flops on the clock leaves that the netlist
   update chose: the eight enable flops on ``clknet_leaf_19_pclk``, the
   register file's, and ``irq_q`` on ``clknet_leaf_16_pclk``, a leaf of the
   lane. Each is stitched into its chain ahead of the nearest flop on the
   same leaf. The link into that flop then ends on the new flop instead, so
   a link that already crossed leaves still does and no other link does.
   Every link that a new flop took came from its own leaf, so no new link
   crosses a leaf and the count of crossing links stays as in release 1.0.
   The enable flops join chain 11, which grows from 530 to 538 and still
   does not invert, and ``irq_q`` joins chain 10, which grows from 529 to
   530 and, with an even count of inverting links, no longer inverts.
#. The new cells are legalized with every cell of release 1.0 locked, filler
   making room where needed, and only the changed nets are routed.
#. Repair on extracted wires runs with release 1.0's 6 ps hold margin, then
   filler closes the rows again.

Release 1.0 has no spare cells, so the ECO adds cells and changes the base
layers. A metal-only change would need spares near the logic it touches. The
change that came here needed nine flops and 59 gates next to the register
file, so a later base should carry a spare group beside the register file (16
scan flops and about 64 gates of the common kinds), plus a thin scatter of
spare gates for logic fixes elsewhere.

Size of the change
~~~~~~~~~~~~~~~~~~

The bounds are taken from the synthesized netlists before any layout run
(``make eco-difference``). The registers that the patch changes or adds are
the eight enable flops, ``irq_q``, bits 7 to 0 of the first read stage (the
new address and the new ``ID`` value) and the synchronizer's first stage.
Their fan-in cones hold 211 cells and 441 nets in the patched netlist, and
the cones of the changed ones hold 177 cells and 387 nets in release 1.0's.
Stitching adds to each new flop a clock pin, a scan enable pin and a scan
link, which lie outside the cones.

* Cells added: the patched cones (211), one hold buffer for each of the 18
  register inputs and one for each of the 9 new scan links, 238 in all.
* Cells removed: the release cones, 177.
* Nets rerouted: the nets of both cones (828), and for each new flop its
  clock leaf, scan enable net and scan link (27), 855 in all.

Neighbours that the router moves are not in this count, and filler is not
counted at all. The sign-off configuration of release 1.1 holds these bounds
as goals, with the latency of 15 cycles.

Release 2.0: two-lane derivative
--------------------------------

The 8K60 products need two pixels a cycle, so release 2.0 is the same design
at two lanes, ``sokcho_dm_x2``, laid out as a block of its own. It is a new
base: synthesis, floorplan, scan, placement, clock tree, routing, repair,
filler and GDS all run from its source, and releases 1.0 and 1.1 keep
rebuilding to their own routed DEFs. The interface's last section lists
what software and the SoC see differently.

Source
~~~~~~

The derivative's RTL is release 1.0's ``rtl/`` with release 1.1's patch and
its own (``x2/``), applied to a copy under ``build/x2/src``. Its top has no
lane parameter: ``LANES`` is a local constant of 2, the pixel ports are
72 bits wide and ``ID`` reads 0x5344_4D12. The bench, the reference model and
the case generator of the copy know two lanes only, the design description
names the derivative's top and bench, and the make rules (``x2/x2.mk``) run
every step on the derivative's build folder with its settings. A step that
fell back to one lane would not build, since nothing in the copy takes a
lane count.

The stage cut of each lane is release 1.0's, so the latency stays 15 cycles.
The shared units take both lanes as the RTL always allowed: the statistics
over both pixels of a beat, one curve read and gain read for each lane, and
block sums and means over pixel pairs. SRAM sizes and slot schedules are
unchanged, since at 16 beats a 32-pixel word the slots still never meet on
one SRAM.

Outline
~~~~~~~

The outline follows release 1.0's rule, from the derivative's synthesized
netlist:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Standard cells, 9,952 flops counted as scan flops
     - 8,538.3 um2 (725.5 um2 of it for scan)
   * - SRAMs
     - 4,213.4 um2
   * - Core at 53%
     - 24,059.9 um2
   * - Rows (count 4 modulo 8) and sites at 2:1
     - 404 rows, 4,040 sites
   * - Core, die
     - 218.16 x 109.08 um (23,796.9 um2), 220.32 x 111.24 um (24,508.4 um2)

The outline is fixed from the first floorplan on, and the derivative's
sign-off configuration holds the die area to it (24,508 to 24,509 um2).
Utilization at the floorplan is 53.6%.

Floorplan
~~~~~~~~~

The SRAMs keep release 1.0's arrangement: block sums in the north-west
corner with its pins facing east, and the four mean SRAMs as two facing
pairs flush with the north edge from 54% of the width. The row ends 14 um
from the east edge, which keeps the east rows long enough for taps. The
south edge keeps the register port, interrupt, resets, scan ports and
``cfg_clk``, with ``pclk`` at its centre.

The 76 pixel input pins lie on the west edge below the block sums SRAM
(23.1 um of edge for the 10.9 um that 76 pins need at the M4 pitch), and the
76 output pins on the east edge. Each edge is cut in three: lane 0's data in
the south part, the stream's control pins in the middle 12%, and lane 1's
data in the north part. From its pins, each lane's stages 1 to 9 form one
cluster, lane 0 in the south-west and lane 1 in the north-west.

Release 1.0 gave the placer no regions. At two lanes that did not hold:

* Both lanes read the whole active curve and the active saturation and
  detail gains every cycle. Left free, the placer put the curve banks in the
  south half beside lane 0 and the gain tables at the register port, and
  lane 1's reads among them, across lane 0.
* East of the curve, the two lanes' stages 11 to 15 took either side from one
  placement to the next, and crossed.

So the floorplan sets three fences for global placement. The curve banks
and the active gain tables (3,307 registers) go into a band across the
middle of the core, from 45% to 94% of the width and 26% to 43% of the
height, under the mean SRAM row. Each lane's stages 10 to 15 (its registers,
and the logic that only its own registers read) go into a 14 um strip on its
own side of the band: lane 0's to the south, lane 1's to the north and on
through the column east of the mean SRAM row to its output pins. The
register file, port, fit and statistics keep the rest. A fence also keeps
every other cell out, repair buffers and the clock tree's cells included, so
the placement stage removes the fences before repair. With them left in, the
clock tree could not put buffers among the 3,107 bank flops, and the banks'
gated branches came 145 ps later than the rest of the tree.

Spares
~~~~~~

The derivative carries the spare cells that release 1.1's ECO called for.
They are placed by the layout after the clock tree, as taps and filler are,
and never appear in the RTL:

* A group beside the register file's control registers: 16 scan flops
  (``SDFHx1``) and 64 gates (16 ``INVx2``, 8 each of ``BUFx2``, ``NAND2x1``
  and ``NOR2x1``, 4 each of ``AND2x2``, ``OR2x2``, ``AOI22x1``,
  ``OAI22x1``, ``AO22x1`` and ``OA22x2``).
* A scatter of four gates (``INVx2``, ``NAND2x1``, ``NOR2x1``, ``BUFx2``)
  every 36 um, skipping points over the SRAMs: 13 clusters.

Each cluster of up to eight cells has its own ``TIELOx1``, which holds every
input low, the spare flops' clocks included. Outputs are open. Spares are in
no scan chain and no function, and are legalized with every other cell
locked, then fixed. The flow writes their names and places to
``build/x2/spares.txt``, and the integration notes list them. They are
counted apart from the design's cells (155 with their tie cells).

Scan, clocks and power
~~~~~~~~~~~~~~~~~~~~~~

Scan keeps 16 chains on ``pclk`` and one on ``cfg_clk``, stitched by place
and reordered by clock leaf as in release 1.0: 616 or 617 flops a ``pclk``
chain and 91 on ``cfg_clk``. The clock tree is built as release 1.0's, with
the SRAM clock pins hung on the register tree. The power grid is release
1.0's, and the IR drop is judged the same way, at the crossings of the SoC's
24 um M8 straps with the derivative's own M7 straps. These 189 feed points
are made from its routed grid into a file of its own
(``signoff/sokcho_dm_x2.power_sources.toml``), which only its configuration
includes.

Release 2.1: commit done
------------------------

Release 2.1 adds ``COMMIT_DONE`` (``STATUS[9]``) and its enable
``IRQ_ENABLE[9]`` to the derivative (see the interface). It was first made as
a change of the metal and via layers of release 2.0 alone, on spare cells
that release 2.0 carries. It is now laid out from its own source with
release 2.0's flow, floorplan, pins and spares, and takes release 2.0's place
in the SoC with the same ports, pins, pin order and outline.

RTL change
~~~~~~~~~~

The register file gains two flops. ``commit_done_q`` is set by ``commit_s08``,
the flag of the stage in which the last active registers load, and cleared by
a W1C write of bit 9 unless the flag is set in the same cycle.
``irq_enable_done_q`` loads bit 9 of an ``IRQ_ENABLE`` write. Both are cleared
by the pixel clock reset. ``irq_q`` takes their AND into its OR, the read mux
shows them at bit 9 of ``STATUS`` and ``IRQ_ENABLE``, and ``ID`` becomes
0x5344_4D13. The patches in ``eco/commit_done`` go onto the derivative's copy
(``build/x2_commit_done/src``).

Layout from source
~~~~~~~~~~~~~~~~~~

``eco/commit_done/commit_done.mk`` runs the derivative's flow on the patched
copy in a build folder of its own, with release 2.0's floorplan script, pin
list (``x2/pins.txt``) and spare cells, which release 2.1 leaves unused. The
sign-off configuration keeps release 2.0's ports, pins, pin order and outline
by a frozen table against release 2.0's routed DEF. Scan is stitched as on
release 2.0: 16 pixel clock chains of 616 or 617 flops and 91 on ``cfg_clk``.
Its ``pclk`` tree has one level less than release 2.0's, so its registers see
the clock earlier (197.9 ps at SS on the mean, against 212.9 ps).

A metal-only change on the re-laid release 2.0 went in, but sign-off's
``equiv`` failed on it. The check compares the layout, which carries release
2.0's synthesis, with the patched RTL's own synthesis, register by register.
The PQ encode segment table has 512 rows of which only 384 can be read,
since the exponent stays below 24, and the two syntheses fill the unread
rows of lane 1's ``u_encode_s`` unalike. With the exponent registers taken as
free, 17 table output registers differ. The first release 2.1 passed only
because both syntheses happened to fill the rows alike. Laid out from its
source, the layout and the compared netlist come from one synthesis.

The first metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage that made the first release 2.1 is kept in
``eco/commit_done/metal_eco.mk`` and ``eco/commit_done/layout.tcl``, outside
the build; it runs at commit 05125e1. Release 2.0's source, scripts and
routed database stayed as they were, the change was one more stage on its
last database, and no cell was added, removed, moved or resized. The rest of
this section describes that stage, with the figures of its first run.

Logic on spares
^^^^^^^^^^^^^^^

A metal-only change can use only nets that exist, so the new logic is written
by hand in the kinds of the spare list, with its inputs taken from nets that
already carry what it needs. ``eco/commit_done/find_nets.py`` finds those nets
by function in release 2.0's routed netlist: it simulates every gate on 16,384
patterns that run through every value of the register port's address, valid
and write flops, keeps each net whose pattern equals a wanted signal or its
complement, and drops any whose fan-in reaches a register that the signal is
not made of. A kept net is therefore exactly the signal. Before that rule was
added, a net that is the register file's reset ORed with the decode of
address 0x02B matched the reset on random patterns, and sign-off's ``equiv``
found the difference.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Role
     - Kind
     - Function
   * - ``done_clear``
     - AND2
     - status W1C write decode and write data bit 9
   * - ``done_hold``
     - OA22
     - (``done_n`` or ``done_clear``) and not ``commit_s08``
   * - ``done_next``
     - NOR2
     - ``commit_done_q``'s D: not reset and not ``done_hold``
   * - ``enable_keep``
     - AO22
     - the inverse of the next ``IRQ_ENABLE[9]``: write decode with not
       bit 9, or no write with ``enable_n``
   * - ``enable_next``
     - NOR2
     - ``irq_enable_done_q``'s D: not reset and not ``enable_keep``
   * - ``irq_term_n``
     - OR2
     - ``done_n`` or ``enable_n``
   * - ``irq_term``
     - NOR2
     - not reset and not ``irq_term_n``
   * - ``irq_next``
     - OR2
     - ``irq_q``'s old D or ``irq_term``
   * - ``read9_term_n``
     - OA22
     - (not status read or ``done_n``) and (not enable read or
       ``enable_n``)
   * - ``read9_old_n``, ``read9_next``
     - INV, NAND2
     - bit 9 of the first read stage: its old D or the new term
   * - ``read0_old_n``, ``read0_next``
     - INV, NAND2
     - bit 0 of the first read stage: its old D or the ``ID`` read decode
       (``ID`` 0x...12 becomes 0x...13)

``done_n`` and ``enable_n`` are the flops' inverted outputs, since the scan
flop has only QN. Where a flop's D input is widened, its old D net stays as
it was and feeds the new gate. The stage (``eco/commit_done/layout.tcl``)
takes for each cell the free spare of its kind nearest the drivers of its
inputs, in the order of the table, and prints which spare takes which role
and which nets. It uses 2 flops and 15 gates of the register file's group
(two of them scan buffers, below), well within the plan's two or three
flops and about 30 gates, and leaves 14 of its 16 flops and 49 of its 64
gates free.

Clock, scan and routing
^^^^^^^^^^^^^^^^^^^^^^^

The new flops must load in every cycle, so they join the ungated leaf of the
``STATUS`` flops. In release 2.0's tree, ``u_registers.irq_q`` is on
another leaf (``clknet_leaf_31_pclk``) than the ``STATUS`` flops
(``clknet_leaf_38_pclk``); both are ungated. The stage takes the leaf that
clocks most ``STATUS`` flops and prints its trace to ``pclk``: six
``BUFx12f`` cells and no gate.

Each new flop goes into its own pixel clock chain of 616 flops, ahead of the
nearest flop of such a chain, preferring one on its own leaf. The
``COMMIT_DONE`` flop goes into chain 5 ahead of ``u_pclk_reset.leaf_q[3]`` on
the same leaf, and the enable flop into chain 4 ahead of a shadow gain flop
on the shadow registers' gated leaf. Both links of the second cross leaves,
so each takes a spare ``BUFx2`` for hold. Chains 4 and 5 grow to 617, so the
sixteen pixel clock chains stay within one flop of each other.

Every cell is locked, and only the nets whose pins changed are routed again:
43 nets, of them 18 new, counting the tie nets that the used spares' inputs
left. The stage's change list must read zero cells added, removed, resized
and moved, or it stops.

Size of the change
^^^^^^^^^^^^^^^^^^

The bounds are taken from the synthesized netlists before the layout, as
release 1.1 did (``make cd-difference``). The registers that the patch changes
or adds are the two new flops, ``irq_q`` and bits 0 and 9 of the first read
stage. Their fan-in cones hold 136 cells and 217 nets in the patched netlist;
the cones of the three changed ones hold 119 cells and 194 nets in release
2.0's. Each new flop adds a clock pin, a scan enable pin and a scan link.

* Cells added, removed, resized and moved: zero, a metal-only change.
* Nets rerouted: the nets of both cones (411) and three for each new flop
  (6), 417 in all.
* Spares used: at most three flops and 30 gates, with at least half of the
  register file's group left free (``make cd-spares``).

Equivalence with spare names
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A spare keeps its instance name, so the two new registers are called
``spare_group_1_07`` and ``spare_group_1_06`` in the layout, while the RTL
and its netlist call them ``u_registers.commit_done_q`` and
``u_registers.irq_enable_done_q``. Both equivalence tools pair registers by
name: unpaired, they cannot prove ``irq_q`` and the read stage. So the
netlist that sign-off's ``equiv`` compares with is the patched netlist with
the two registers renamed after their spares, and the copy of the layout's
netlist that our own equivalence check reads has the spares renamed after
the registers. A renaming changes no function; each check is still a full
proof of the two netlists.

Release 3.0: the 1.25 GHz speed grade
-------------------------------------

One lane at 1.125 GHz carries 4K120 only with reduced blanking. The 4K120
products that use the CTA-861 timing (4400 x 2250 total, 1.188 Gpixel/s)
need the same block at 1.25 GHz. Release 3.0 is that grade,
``sokcho_dm`` with pclk at 800 ps: release 1.1's function, latency, ports,
``ID``, outline and pins, so that it drops into release 1.1's place in the
SoC. It is a new base, built from source through every step of the flow,
and its sign-off configuration is ``signoff/sokcho_dm_1g25.toml``.

Source and constraints
~~~~~~~~~~~~~~~~~~~~~~

The grade's source is release 1.0's ``rtl/`` with release 1.1's patches,
applied to a copy under ``build/1g25/src``. The folder ``1g25/`` holds its
make rules, its constraints, its floorplan script and pin list, and the
hook of its routed repair. Any RTL patch of the grade's own would go there
too; none was needed (below).

The constraints are release 1.0's with pclk at 800 ps and every
one-period bound (resets, crossings, ``scan_en`` and ``scan_in``) at 800 ps.
Uncertainty, derates, drivers and loads are unchanged, and so are the pixel
budgets: 356 ps at the input and 445 ps at the output. The compositor's
output path and the channel to the panel block do not get faster with our
clock, so scaled budgets would leave the top short on both sides.
``make 1g25-sdc-check`` compares both of the grade's SDCs with release 1.0's
line by line and fails on any other difference, so a later fix to the base
constraints has to be made in ``1g25/`` too before CI passes.

Trial at 800 ps
~~~~~~~~~~~~~~~

Synthesis maps to LVT from the 800 ps constraints. With its flops counted as
scan flops it gives 6,512 um2 of standard cells, within the 6,682 um2 that
keeps utilization at the floorplan in the 53 +/- 1% band on the fixed
outline (0.54 x 20,176 um2 of core less 4,213 um2 of SRAM). Release 1.0's
netlist gives 6,478 um2 by the same count, so the shorter period cost about
34 um2 and 458 cells over release 1.1's synthesis.

Placed at SS with scan flops, clock gates, OCV and uncertainty in, the
worst setup slack is +45.5 ps, and every stage but stage 0 (which the input
budget holds) lies within 70 ps of it (``make 1g25-trial``). The SRAM reads
keep about 490 ps, the mean SRAM writes at least 70 ps, and the ``scan_en``
bound 237 ps (342 ps at stage 8). Stage 8 is the worst stage, at +45.5 ps,
with stage 2 within 2.6 ps of it. Since the layout closes in LVT with
repair alone, the grade takes no RTL change. The stage 8 candidate of
the review (a one-hot tap phase loaded a cycle earlier) is not built, and
the grade's RTL is release 1.1's.

Floorplan, pins and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is release 1.0's script: the same outline, SRAM places and
orientations, pin channels and power grid. The pin placer orders the south
and east pins by the netlist, so the grade's own netlist gave a different
order. ``1g25/floorplan.tcl`` therefore moves every signal pin onto its
shape in release 1.1's routed DEF, from the list ``1g25/pins.txt``
(generated by ``make 1g25-pin-places``, which also fails when the list no
longer equals release 1.1's pins). Sign-off's frozen check holds ports,
pins, pin order and outline to release 1.1's DEF.

Spares are placed as release 2.0 places them (``x2/spares.tcl``): 16 scan
flops and 64 gates beside the register file's control registers and a
scatter of four gates every 36 um, each cluster tied low by its own tie
cell, in no chain and no function.

Clock tree and port hold
~~~~~~~~~~~~~~~~~~~~~~~~

The top balances the compositor and the panel block to release 1.1's mean
pclk arrival at the registers, 184.1 ps at SS. The grade's tree is built as
release 1.0's, and the clock check reports the mean at SS and FF beside
release 1.1's as first released (173.7 ps and 102.3 ps) and holds it within
10 ps of that at SS.

The port budgets count from the register whose clock arrival is nearest the
mean. Sign-off picks that register with one corner loaded and the routed
parasitics read first. The flow read its SDC before any parasitics, with
both corners loaded, and so could count from another register than
sign-off. For the grade, the routed repair extracts the layout and reads
the SDC again before it repairs hold (``1g25/port_reference.tcl``). It then
finds, at each corner, the register that sign-off would take, and repairs
the input ports with the largest amount by which the flow's register is
clocked later than sign-off's as hold margin. This is the quantity that
``make 1g25-port-hold-reference`` reports as the hold difference, taken from
the layout itself instead of from an earlier run. That report also holds the
flow's reference registers within 0.5 ps of sign-off's at SS and FF, and
``make 1g25-port-hold-reference-fails`` shows the bound failing on a flow
session that reads the SDC before the parasitics (1.2 ps off at SS on the
release layout).

Release 4.0: the 8K block at reduced power
------------------------------------------

The 8K60 SoC's budget for this block is 35 mW on the workload, a quarter
below release 2.1's 46.7 mW. Release 4.0 is release 2.1's block (two lanes,
``COMMIT_DONE``, ``ID`` 0x5344_4D13) with that power recovered. Its ports,
function in ``func`` cycle for cycle, latency, budgets, outline and pins are
release 2.1's, so it drops into the same place. It is a new base, built from
source, and its sign-off configuration is ``signoff/sokcho_dm_x2_lp.toml``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power figure adds each SRAM's Liberty view and the
specification's fixed 2 mW for each SRAM to the standard cells. The SRAM
view charges 1.345 pJ on every rising edge of its clock pin, whatever
``ce_in`` is, so each of the five macros costs about 3.2 mW at 1.125 GHz
although the workload enables it in few cycles. ``make lp-load-shares``
counts, over release 2.1's workload run, the cycles in which each SRAM is
enabled and in which each candidate register group loads:

.. list-table::
   :header-rows: 1
   :widths: 46 12 16 26

   * - Group
     - Flops
     - Loads (%)
     - Release 4.0
   * - Block sums SRAM, ``ce_in``
     - 
     - 9.56
     - clock gated
   * - Mean row SRAMs 0 to 3, ``ce_in``
     - 
     - 4.78, 3.87, 2.85, 1.93
     - clock gated
   * - Block sums, completed blocks 0, 1 and 2
     - 3 x 15
     - 5.46 each
     - one gate each
   * - Block sums, read word
     - 72
     - 4.78
     - gated
   * - Blur window, first and second word ahead
     - 72, 72
     - 4.40, 0.15
     - one gate each
   * - Blur window, columns
     - 198
     - 5.46
     - gated
   * - Statistics, minimum and maximum
     - 12, 12
     - 0.02, 0.40
     - one gate each
   * - Block sums, running sum
     - 15
     - 87.41
     - ungated
   * - Statistics, sum
     - 37
     - 87.41
     - ungated
   * - Block sums, read capture and SRAM port
     - 72, 80
     - 100
     - ungated
   * - Mean ring, read capture
     - 256
     - 100
     - ungated
   * - Blur window, blurred sums; upsampler
     - 52, 24
     - 100
     - ungated

A group takes a gate when it loads in fewer than about half the cycles and
has about 8 flops or more. The running sum and the statistics sum load in
every beat of a frame, and the capture and port registers have no load
enable at all: they take their input in every cycle, and only some of those
values are used. Gating the mean ring's 256 capture flops on the cycle after
a read would change what they hold in the other cycles. That is a change of
function inside the block, not a load enable moved onto a gate, so it is
left out, as are the other registers without an enable.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper now clocks its macro through a clock gate whose enable is
the registered chip enable that also drives ``ce_in``, with the test enable
on ``scan_en`` like every gate. The cell latches its enable while the clock
is low, so the macro sees a rising edge in exactly the cycles in which it
samples ``ce_in`` high. A read result is held while the macro is idle, where
release 2.1's macro model returned an unknown word; no output reads the
capture registers in those cycles.

The pin channels hold buffers only, and the pairs' channels are 42 um deep
and closed at the north edge. ``x2lp/floorplan.tcl`` therefore places each
gate as a fixed cell under the mouth of its pair's channel, or east of the
block sums' channel level with its clock pin, and the gated net runs up the
channel. The floorplan check knows the five places and fails on a gate
moved into a channel (``make lp-check-gate-fails``). A macro's clock pin
loads 25 fF, and with the channel's wire the wrapper's ICGx1 gave it a
410 ps edge at SS, so the floorplan makes each SRAM gate the kit's ICGx8DC.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The nine register gates take the load enables of release 2.1 unchanged:
``read_captured_q`` for the read word, the block's last beat for each
completed block, ``load_first``, ``load_second`` and the line or word step
for the blur window, and the frame start or a new extreme for the minimum
and maximum. The registers keep their names and widths, and the stage
registers that load in every active cycle stay ungated.

Proof and checks
~~~~~~~~~~~~~~~~

The register groups are proved against release 2.1's RTL by the equivalence
checker, which reads each library clock gate as the enable of its flops
(``make lp-equivalence-release-2.1``). The SRAM gates cannot be proved this
way: the macros are black boxes, and their clock pins differ from release
2.1's in every cycle without ``ce_in``. The proof's copy of the netlist
therefore clocks each macro from ``pclk``, so that ``ce_in``, ``we_in``,
address and write data are compared and the gated clock pin is left to the
two checks below.

An enable a cycle late, or a test enable stuck at 1, leaves every port as
release 2.1 has it, so the locked bench cannot see it. Two checks of our
own do:

* ``x2lp/sram_clock_check.sv`` is bound into both macro models, so that it
  runs in sign-off's bench, netlist and mutant runs beside the locked files.
  In every ``func`` cycle after the pixel reset, each macro's clock pin
  must rise exactly once when ``ce_in`` is high and never when it is low.
* ``x2lp/lockstep.sv`` runs release 2.1's RTL beside the new RTL in every run
  of our own bench (``make lp-bench``). Release 2.1's copy is renamed with
  the prefix ``r21_`` before elaboration (``make lp-reference``), every
  output port is compared at every clock edge once both resets have acted,
  and each gated register group, the seven older gates included, must see
  a clock edge in exactly the cycles in which release 2.1's copy loads it.

``make lp-bench-fails`` shows both checks failing on damaged copies: an
output bit inverted in one cycle, an enable a cycle late and a test enable
stuck at 1, for an SRAM gate, a new register gate and curve bank 0's gate.

Clock tree
~~~~~~~~~~

The top balances the compositor and the panel block to the first release
2.1's mean pclk arrival at the registers, 212.7 ps at SS (release 2.0 now has
212.9 ps), and the clock check holds the base within 10 ps of it. As
tree sinks at the north edge, the five SRAM gates drew the tree's root
21 um north of where the registers put it. The
pclk port then drove a longer wire into the root, and every register came
15 ps later (+14.6 ps on the mean). The flow now takes the SRAM gates' clock
pins off the net while the tree is built, as it did with the macros' own
pins, and then joins each gate to the input of the leaf buffer nearest to
it. A gate so takes the place of a leaf buffer, and its macro is clocked
about with the registers.

Routing over the west mean SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read words of the three eastern mean SRAMs run west to the capture
registers, and write logic of the curve banks sits beside the west SRAM of
the 256x64 row. Their wires cross that SRAM on M5 and M6, since M1 to M4 are
blocked over it, and the corner south-west of it is the most crowded place
of the base: global routing puts up to 136% of what detailed routing can fill
there. With the layer adjustments alone, detailed routing once ended with 21
shorts and spacing faults on M6 along that SRAM's west edge. Global routing
therefore holds back half the M5 and M6 tracks over the SRAM, from 6 um west
and south of it to the north edge (``x2lp/route_adjustments.tcl``), and sends
part of that traffic round it. The detailed route then closes.

Release 5.0: the 4K block with half-depth line memories
-------------------------------------------------------

The 4K TV SoC carries release 1.1, but its panels send lines of at most
3840 pixels, so half of every word range of release 1.1's SRAMs is never
used, and those SRAMs take 4,213 um2 of its 20,176 um2 core. Release 5.0,
``sokcho_dm_4k``, is release 1.1's block with line memories for 3840-pixel
lines: 480 blocks a row, 120 words of four means. Its ports, clocks,
budgets, latency and function are release 1.1's, but for the two registers
of the interface's release 5.0 section (``GEOMETRY``'s width stops at 120
words, and ``LINE_WORDS`` reads 120). It is a new base with a new and
smaller outline, built from source, and its sign-off configuration is
``signoff/sokcho_dm_4k.toml``.

Memories
~~~~~~~~

The kit's ``fakeram7_128x64`` (16.72 x 21.6 um, the pins and timing of
``fakeram_256x64`` with a 7-bit address) holds a mean row in 120 of its 128
words, so the four mean rows take four of them. The block sums of a word
are four 18-bit sums, 72 bits, which two of these macros hold side by side:
the low macro takes sums 0 and 1 and the high macro sums 2 and 3, each in
its bits [35:0], with the same address, chip enable and write enable. The
wrapper ``sram_128x72`` joins the two. The slot schedule is release 1.1's,
so each macro still sees at most one access a cycle, and the read ahead of
word w + 2 stays inside the 120 words that the frame writes.

Each view charges 1.345 pJ on every edge of its clock pin, so six ungated
macros would draw about 19 mW of view power against release 1.1's 15.8 mW.
Each wrapper therefore clocks its macro through a clock gate enabled by the
registered chip enable that drives ``ce_in``, with the test enable on
``scan_en``, as release 4.0 does. No register group gains a gate beyond
release 1.1's.

Source
~~~~~~

The source is release 1.0's ``rtl/`` with release 1.1's patches and
``4k/rtl.patch``, applied to a copy under ``build/4k/src``. The patch
narrows the word counters and SRAM addresses to 7 bits, adds the two
wrappers and ``LINE_WORDS``, changes ``GEOMETRY``'s reset to 120 words and
renames the top. The width limit acts on the whole written 8-bit field
before it is cut to 7 bits, so that a write of 240 or 128 is stored as 120
and not as its low bits (112 and 0). The tone fit still takes an 8-bit
width. The datapath, the slot schedule and the pipeline cut are release
1.1's, so the latency stays 15.

The bench, model and case generator take a patch of their own (``4k/``),
written from the interface section apart from the RTL patch. It changes the
cases that read ``GEOMETRY``'s reset or are wider than 3840 pixels, adds
``LINE_WORDS`` reads and ``GEOMETRY`` writes of 121, 128, 240 and 255 words
with a 3840-pixel frame after each, and adds the run ``full_width``: one
frame of 3840 x 48 pixels (184,320 beats, six block rows), so that word 119
of every macro is written and read and slot 0's overwrite in the fifth
block row is read in the sixth. Sign-off's bench takes at most 12 runs and
release 1.1 has 11, so the clamp cases run in ``geometry`` and the
full-width frame in a run of its own.

Constraints
~~~~~~~~~~~

The constraints are release 1.0's with the SRAM derate (10% each way, for a
view that is typical only) on ``fakeram7_128x64``. ``make 4k-sdc-check``
holds both SDCs to release 1.0's line by line but for that macro name.

Outline
~~~~~~~

The outline follows release 1.0's rule, with every flop counted at its scan
twin's area: (6,467.4 um2 of standard cells + 2,166.9 um2 of SRAM) / 0.53 =
16,291.2 um2 of core. At 2:1, with a row count of 4 modulo 8 so that the
north edge lies on the M4 track grid, that is 332 rows of 3,320 sites,
179.28 x 89.64 um (16,070.7 um2), in a die of 181.44 x 91.80 um. The
outline was fixed at that first floorplan and does not move.

Floorplan
~~~~~~~~~

Data flows west to east in stage columns, as in release 1.1. The two block
sums macros stand stacked in the north-west corner, mirrored so that their
pins face east into one 10 um channel, above the pixel input pins. They
stand 0.96 um apart (20 M4 tracks): abutted, the top pin of one and the
bottom pin of the other shared the tracks at the seam, and the router left
one spacing fault there. The four mean macros stand flush with the north
edge as two facing pairs, each pair sharing one 10 um channel, 86.9 um in
all. By release 1.0's rule the row would start at 55% of the width, but that
leaves less than 14 um to the east edge, so the row stands flush with it,
from x 93.5 um, above the local detail's blur window and upsampler in the
east and the tone map's curve in the middle.

Each macro puts 138 signal pins on its 21.6 um edge, twice release 1.1's
density. The channel width was set from the first global route's
congestion map: at 10 um, no gcell around the macros is over capacity, the
router's first routes overflowed by 602 tracks before rip-up and none after
it, and the tightest area (91%) lies at the west edge's pixel inputs. The
channels stay at 10 um.

Each SRAM gate is the kit's ICGx8DC, fixed inside its macro's channel on the
first free sites of the clock pin's row, 3.4 um from the pin. The floorplan
check knows the six macro places and orientations and the six gate places,
and ``make 4k-check-fails`` shows it failing on a mirrored block sums macro,
a pixel input moved beside it and a gate moved 10 um down its channel.

Pins keep release 1.1's sides and order. ``4k/pin_places.py`` moves each of
release 1.1's pins onto the derivative's edges, its place along the edge
scaled by the ratio of the edges, put on its layer's track, and never closer
than two tracks to its neighbour, which is the closest pitch of release
1.1's pins. ``pclk`` stays at the centre of the south edge.

Spares, scan and clock
~~~~~~~~~~~~~~~~~~~~~~

Spares are placed as release 3.0 places them (``x2/spares.tcl``). Scan
has 16 chains on ``pclk`` of 529 or 530 flops and one of 91 on ``cfg_clk``.
The clock tree is built as release 1.0's, with the SRAM gates' clock pins
joined to the tree after it is built, as release 4.0 does. The derivative
is a new hard macro in the 4K top, so the top balances the compositor and
the panel block to the derivative's own mean ``pclk`` arrival, which the
integration notes give.

Port hold
~~~~~~~~~

The routed repair counts the port budgets from sign-off's reference, as
release 3.0 does, and the port reference check holds the flow's reference
register within the routed repair's 6 ps hold margin of sign-off's. The
margin is the bound because the repair adds it at every endpoint, the input
ports' included, and sign-off's hold slack at an input port is the flow's
less the amount by which sign-off's reference arrives earlier. On the 4K
base the flow takes the same ``pclk`` register as sign-off at both corners.
