Glasseye-LDC specification
==========================

Glasseye-LDC takes the range image of a 320x240 iToF sensor, one 16-bit range
word per pixel in raster order, and produces two streams. The point stream
gives the X, Y and Z of every pixel in the camera frame. The rectified depth
stream gives the same scene resampled onto an undistorted 320x240 pinhole
grid, nearest surface first, with single-pixel holes filled. Both run at one
pixel per cycle of the 115 MHz core clock. The block is one flat hard macro in
IHP SG13G2 with six SRAMs, signed off as one level, ``glasseye_ldc``.

We keep the projection simple by noting that X/Z and Y/Z depend only on the
ray, not on the range. The splat pattern is therefore a fixed remap of the
sensor grid, and only the quantization of X, Y and Z moves a point by a pixel
at short range. Consecutive pixels land on the same or the next output pixel,
except where the lens compresses the image.

Every number and rule that verification needs is given once, here or in the
interface description (ports, registers, and the outcome where requests meet).
The reference model in ``model/`` follows this text bit for bit.

Notation
--------

- ``>>`` is an arithmetic shift right, which rounds towards minus infinity.
- Qm.n is a two's complement number with n fraction bits. Unsigned formats are
  called UQm.n.
- A row or line number ``v`` counts from 0 at the top, a column ``u`` from 0
  at the left.

Pixel stream
------------

A range word is accepted on the rising edge of ``clk`` where ``depth_valid``
and ``depth_ready`` are both high. Range is unsigned, 0.25 mm per LSB. The
pixel position (u, v) comes from counters:

- a word with ``depth_sof`` is pixel (0, 0) of a new frame;
- the word after one with ``depth_eol`` is column 0 of the next line;
- any other word is the next column of the same line.

``depth_sof`` and ``depth_eol`` may come on the same word (a line of one
pixel). After a core reset, words are accepted and dropped until one carries
``depth_sof``. Dropped words give no point and no rectified output, and set
the status bit ``wait_sof``.

A frame is *open* from its ``sof`` word until the ``eol`` word of line 239.
Words that arrive while no frame is open, other than after a reset, are lines
240 and beyond (see Frame and marker errors).

Near pixels (release 1.2). A pixel of an open frame inside the grid (column 0
to 319, line 0 to 239) whose range is below the frame's working copy of the
``min_range`` register (unsigned, compared as 16-bit words) is a *near*
pixel. Its point is 0 (X, Y and Z) with its ``sof`` and ``eol`` markers, at
the usual latency. Its token flows as every other token does, so markers,
release and frame end are unchanged. It writes nothing to the window, adds
nothing to ``drop_count``, leaves ``point_dropped`` alone and sets the status
bit ``near_range``. Pixels beyond column 319, pixels of lines 240 and beyond,
and words dropped while waiting for ``sof`` keep their outcome and never set
``near_range``. With ``min_range`` at 0 no pixel is near, and every output
stream and register read equals that of release 1.1.

The working copy is taken from ``min_range`` as each ``sof`` pixel leaves P0,
as D is, and the ``sof`` pixel itself is judged by the value it takes. A
write therefore acts from a frame boundary and never within a frame, whatever
the back-pressure; Configuration changes states which frame a write reaches.

Pipeline
--------

=====  ==============================================================
stage  work
=====  ==============================================================
P0     input register, pixel position (u, v), line start checks
P1     horizontal ray interpolation, rounded half up
P2     range times x, y and z, first multiplier stage
P3     second multiplier stage
P4     rounding half away from zero to 0.5 mm
P5     point output register at the east edge, a two-entry skid buffer
=====  ==============================================================

The accepting edge loads P0. P5 is loaded five edges later and the receiver
takes the point on the sixth edge, so the point latency is 6 cycles against a
limit of 7. Back-pressure from ``point_ready`` stalls P0 to P4. P5 sends its
stall west from its own fill state, a register, so no path runs from
``point_ready`` across the die. ``depth_ready`` is itself a register, and P0
holds a two-entry skid buffer so that it can be.

The projector and splat engine never stall. They take each point from P4 on
the cycle it moves into P5, and a bubble on every other cycle.

Ray interpolator
----------------

The lens is described by a grid of 21 x 16 unit ray vectors P(c, r), one at
pixel (16c, 16r) for c = 0..20 and r = 0..15. Each component is Q1.15. A grid
entry is stored as one 48-bit word {z, y, x} (x in bits 15:0).

Grid rows are split by parity. Even rows live in ray RAM 0 and odd rows in ray
RAM 1, each at word address 21 * (r / 2) + c. Both RAMs are 256x48.

For pixel (u, v) with u <= 319 and v <= 239, let c = u / 16, fu = u mod 16,
r = v / 16 and fv = v mod 16. For each component:

- vertical, exact: V(c) = (16 - fv) * P(c, r) + fv * P(c, r + 1), 21 bits
- horizontal, exact: S = (16 - fu) * V(c) + fu * V(c + 1), 26 bits
- result: ray = (S + 128) >> 8, Q1.15

This equals the four-term bilinear sum rounded half up, and it cannot leave
the Q1.15 range.

A column engine computes V(c) one column ahead of the pixel stream, from one
word of each RAM. At the start of every 16-pixel segment the right column
register moves to the left one. During the last segment of a line the engine
fetches columns 0 and 1 of the next line (line 0 after line 239). The RAMs are
idle in 14 of every 16 cycles, and grid writes from the register ring use that
time (see Register ring).

The first pixel of every line waits in P0 until the column registers hold
columns 0 and 1 *for that line and for the grid as it now stands*. In a normal
stream they were fetched during the line before, and no wait occurs. After a
short line, a ``sof`` that does not follow line 239, or a grid write since the
prefetch began, the engine fetches them again and P0 waits, for at most 8
cycles. Pixels of lines 240 and beyond, and pixels beyond column 319, are not
interpolated.

Point converter
---------------

For each component q (Q1.15) and range d (unsigned 16 bits), the product
p = d * q is exact (33 bits signed), in units of 2^-15 * 0.25 mm. The result
at 0.5 mm per LSB is p / 2^16 rounded half away from zero:

- p >= 0: (p + 2^15) >> 16
- p < 0: -((-p + 2^15) >> 16)

The result always fits a signed 16-bit word. The point is {Z, Y, X} with X in
bits 15:0. A pixel beyond column 319 or row 239 gives the point 0, and so
does a near pixel (release 1.2).

Projector
---------

A point with Z <= 0 is not projected. For 1 <= Z <= 32767:

1. Normalize: e in 0..14 is the shift that puts Zn = Z * 2^e in
   [2^14, 2^15).
2. Reciprocal, W = ``RECIP_WIDTH`` bits: R = floor(2^(W+14) / Zn), and the
   ratio shift k = W - 1 - e. Only Zn = 2^14 gives R = 2^W, one bit too many;
   that case is held as R = 2^(W-1) with k = W - 2 - e, so a power of two stays
   exact. k >= 0 for every W from 16 to 20.
3. Ratios, Q.15: rx = (X * R) >> k and ry = (Y * R) >> k. Each is saturated to
   18 bits signed, [-2^17, 2^17 - 1], which is a ratio in [-4, 4).
4. Projection: u' = (fx * rx + cx * 2^15 + 2^21) >> 22, and v' likewise with
   fy, ry and cy. fx, fy, cx and cy are registers in UQ9.7. The sum is exact,
   so u' is rounded to the nearest pixel with ties up.

u' and v' are held as 12-bit signed values, clamped to [-2048, 2047], which
keeps every point off the grid that is off it. The point lands on the output
grid when 0 <= u' <= 319 and 0 <= v' <= 239.
The projector takes one point per cycle whatever W is, and its latency is a
fixed number of cycles.

``RECIP_WIDTH`` was planned at 18, with 16 to 20 allowed, and is set to 20,
the width whose first synthesis came nearest the planned 31,000 cells (run
record "Reciprocal width"). The output streams depend on it only through R,
and the model and the cases are generated at the same width.

The size estimate is corrected from that synthesis. The whole RTL gave
26,798 cells at 16 bits, 27,367 at 18 and 28,096 at 20, so at 20 the block
is about 28,100 cells, and sign-off's cell limit is twice that, 56,200.

Splat engine
------------

The output window holds 12 rows of 320 entries. An entry is 16 bits: bit 15
valid, bits 14:0 Z. A 32-bit window word holds two neighbouring entries, the
even column in bits 15:0 and the odd column in bits 31:16.

For a point at (u', v'):

- slot s = v' mod 12 (240 is a multiple of 12, so slots run on across frames)
- word k = u' / 2, bank b = k mod 4, address a = 40 * s + k / 4 (0..479)
- half h = u' mod 2

Each bank is one two-port 512x32 RAM. Port A reads and port B writes.

=====  =====================================================================
stage  work
=====  =====================================================================
S0     bank, address and half from (u', v'); grid and displacement test
S1     read on port A of the point's bank, skipped when the word is in flight
S2     read data into that bank's own read register, placed at its pins
S3     bank select, bypass, half select, depth compare, new word into the
       write register
S4     write on port B
=====  =====================================================================

A point *writes* its entry {1, Z[14:0]} into its half when the stored entry is
invalid or the stored Z is greater than the point's Z. Ties and farther points
leave the word as it is. The whole word is written, so the other half is
carried through.

A point misses the results of up to three points ahead of it, since its read
issues one edge after the previous point's and a write lands three edges
after its read. The last of these lands on the edge of its read, where the RAM
gives no defined data. S3 therefore keeps the *result* of each of the last
three window accesses (bank, address and the word as S3 left it), whether or
not that access wrote. A point takes the youngest of these whose bank and
address match its own, and the bank's read register only when none matches.
The address compare runs one stage early. This loop, from the result
registers through the bypass and compare back to themselves, is the one
single-cycle loop in the block.

A point is dropped, keeps its token and loses its write when any of these
holds: Z <= 0; (u', v') is off the output grid; v' < L - D or v' > L + D,
where L is the point's own line and D the frame's displacement. Each drop adds
one to the saturating ``drop_count`` register and sets the status bit
``point_dropped``. Pixels beyond column 319 or row 239 write nothing and are
not counted. Near pixels (release 1.2) are treated as pixels beyond column
319 are: their tokens pass S0 to S4 with the ``point`` flag low, so they
write nothing, are not counted and leave a hole that the drain fills from
agreeing neighbours like any other.

Tokens, release and the window slots
------------------------------------

Every accepted pixel of an open frame sends a token through the projector and
S0 to S4, with its line L, its ``eol`` and ``sof`` markers and the frame's D,
whether its point writes or not. A slot is *free*, *open* or *released*.

- Opening. The first pixel of line v is accepted only when the slot of row
  v + D is free (rows beyond 239 need none); the slot is then open. The
  ``sof`` pixel needs the slots of rows 0 to D. Only line starts wait, so
  back-pressure from the window acts only there.
- Release. When the ``eol`` token of line L leaves S4, every row up to L - D is
  released. The ``eol`` token of line 239 releases every row of the frame
  still held, and ends the frame.
- Early start of frame. A ``sof`` while a frame is open closes the old frame.
  P0 sends a close token ahead of the ``sof`` pixel, which waits one cycle.
  When the close token leaves S4 it releases every row up to min(Lmax + D,
  239), where Lmax is the last line of the old frame that had an accepted
  pixel. These rows are output and cleared as usual, and the last of them is
  the last rectified row of the old frame.
- Drain order. Released rows go to the drain in the order in which they were
  released, across frames too.

D is the ``displacement`` register, 0 to 4. A working copy is taken with each
``sof`` and travels with the tokens, so a write takes effect at the next frame
and a normal ``sof`` never waits for the old frame's release. With D = 4, nine
slots take splats (rows L - 4 to L + 4) and three hold rows for the drain,
which gives the drain two lines of slack. D = 5 would leave the drain none, so
writes of 5 to 7 read back as 4.

Drain
-----

The drain takes released rows in order. For each it reads the row's 160 words
on port A at the lowest priority, with a lookahead of up to four words so that
it can read around the splat engine's bank, and sends 320 entries to the
rectified output in column order. A column goes out once the column to its
right has arrived, and a read takes four edges from its issue to the word
register, so the lookahead rides out three edges on which the splat engine
holds a bank.

The margin of 34 edges comes from the drain's timing. The releasing token
reads its bank in S0 17 edges after its word is accepted, the row is
queued 5 edges later and an idle allocator takes it on the next edge. The
previous row's word 156 enters the current-word register 10 edges before
that row's last pixel is offered and frees entry 0, and the new row's word
0 must be allocated by then to keep the lookahead's three edges of slack.
With no splat read near the boundary, 31 edges are enough.

Output rate. As long as the splat engine leaves every bank's port A free of
reads, and its port B free of writes, on at least one edge in every four:

- each pixel of a row is offered on the edge after the one before it is
  taken, whatever ``rect_ready`` did before, so while ``rect_ready`` is high
  a row's 320 pixels leave on consecutive edges;
- a row whose releasing word (the eol of line L + D, the eol of line 239,
  or the early ``sof`` that closes the frame) is accepted at least 34
  edges before the previous row's last pixel is first offered follows that
  pixel on the next edge, if ``rect_ready`` is high on the 16 edges up to
  that pixel. Each edge on which P0 to P4 stall the releasing word moves
  the release one edge later;
- a row that starts after the drain has been idle pauses, if at all, only
  before its first pixel. Release 1.3 loads such a row's first word only
  with its second word read as well; releases 1.1 and 1.2 could give a gap
  after the first pixel instead (see the integration notes).

The splat engine reads bank b on consecutive edges only for points that
reach S0 on consecutive edges, each landing in bank b ((u' / 2) mod 4 = b)
on a window word other than those of the three points before it. Dropped
points, near pixels, pixels off the grid and points on a word still in
flight read nothing. With the block's remap, the points of one line move by
about one column a pixel, so the bank changes every two or three pixels and
repeats its word until then. Four reads of one bank in a row need four
consecutive pixels on four words of that bank: a step of eight columns or
more between neighbouring pixels, or each pixel in another row of one
column pair. Such a run can delay any pixel of a row, in every release.

Port B of a bank is taken by a point that writes it, one edge each, and the
drain's clears of that bank wait in a queue of four words meanwhile. A
point that writes nothing leaves port B free. Only a nearer point writes,
so a long run on port B needs consecutive points on one bank, each nearer
than the entry that it meets. The drain reads each bank once in eight edges
of a row, so the queue rides out about 32 edges of writes on one bank, and a
longer run pauses the row by about one edge for each edge beyond.

Hole fill. An entry at column u (1 <= u <= 318) that is invalid is filled when
the entries at u - 1 and u + 1 are both valid and their Z differ by no more
than ``fill_threshold`` (bits 14:0 of register 0x02). It then takes the
smaller of the two Z. Neighbours are always the stored entries, never filled
ones. Columns 0 and 319 are never filled.

Output word on ``rect_data``:

=====================  ===================
entry                  rect_data
=====================  ===================
valid, Z               {1'b0, Z}
filled from Z          {1'b1, Z}
hole                   16'h0000
=====================  ===================

Fill disable (release 2.3). Bit 15 of register 0x02, ``fill_disable``, is
read and written with the threshold and reset to 0 by the core reset. While
it is 1 the fill stage fills no hole, so every hole leaves as 0x0000.
Measured entries, the markers, releases, clears and the output timing do not
change. With the bit at 0 every output, ready and register read is that of
release 2.2, cycle for cycle.

The threshold is taken per row (see Configuration changes), but
``fill_disable`` acts directly: a pixel that the fill stage forms after the
edge on which the register file writes the bit follows the new value. At
the ports:

- a write carried out while no row drains reaches whole rows, from the next
  row that drains;
- a write carried out while a row drains switches that row once, at one
  column. The pixels before that column follow the old value and the rest
  of the row the new one;
- the column depends on where the write falls in the ring's crossing, so
  software writes the bit between frames.

Releases up to 2.2 ignore bit 15 of a write to 0x02 and read it as 0. A
driver that writes a threshold with bit 15 set turns the fill off from 2.3
on, so a driver written for 2.2 must keep bit 15 clear.

``rect_sof`` marks row 0 column 0 and ``rect_eol`` column 319 of every row.
The drain writes zero to each word it has read, on port B at the lowest
priority, from a queue. A slot is free once the last clear of its row is
written.

A released row never receives a splat, because every later token lands on a
higher row, so the drain and the splat engine never touch the same word.

Frame and marker errors
-----------------------

=============================  ============================================  ===============
case                           outcome                                       status bit
=============================  ============================================  ===============
``eol`` before column 319      the line ends short; the next line starts at  ``short_line``
                               column 0 after a column fetch
pixel beyond column 319        point 0, no splat                             ``long_line``
``sof`` while a frame is open  old frame closed as in Tokens; new frame      ``early_sof``
                               starts; column fetch if not after line 239
pixel of line 240 or beyond    point 0, no splat, no release                 ``extra_line``
words before the first         accepted and dropped, no point                ``wait_sof``
``sof`` after a core reset
point dropped from the window  see Splat engine, counted in ``drop_count``   ``point_dropped``
near pixel (release 1.2)       point 0, no splat, not counted, token and     ``near_range``
                               markers as usual
=============================  ============================================  ===============

Status bits are sticky and cleared by writing 1. Once a frame has ended,
every later pixel up to the next ``sof`` sets only ``extra_line``, whatever
its column or markers. A near pixel sets ``near_range`` and never
``point_dropped``. Its markers count as any pixel's do, so a near pixel that
ends a short line sets ``short_line`` too. A pixel beyond column 319 sets
``long_line`` even when its range is below ``min_range``.

Configuration changes
---------------------

fx, fy, cx, cy and ``fill_threshold`` are meant to be written between frames,
with no pixel in flight. The projector reads fx to cy as each point passes,
so a write while points are in flight reaches some of them. The drain takes
bits 14:0 of ``fill_threshold`` as it forms column 0 of each row, and its
bit 15 (``fill_disable``, release 2.3) at every pixel it forms (see Drain).
The fill stage forms a pixel after the edge that offers the pixel before it
and no later than the edge that offers it. The ray grid is likewise written
between frames: a line in progress may use old entries for some of its
remaining columns and new ones from one column on, and the next line start
fetches again. The ``displacement`` register is taken by the next ``sof`` and may be
written at any time.

``min_range`` (release 1.2) is taken like D, by each ``sof`` pixel as it
leaves P0, and may be written at any time. The register file carries a write
out on one core edge, after the command word has entered on ``ring_in`` and
before its answer leaves on ``ring_out``. The ``sof`` pixel leaves P0 on the
edge after its acceptance when nothing stalls it, and in any case at least
five edges before its point is taken on the point port. At the ports:

- a write whose answer has left on ``ring_out`` before the edge that accepts
  a ``sof`` word acts from that frame on;
- a write whose command word enters on ``ring_in`` after the edge that takes
  that frame's ``sof`` point leaves the frame on the old value and acts from
  the next ``sof`` on;
- for a write between the two, either frame may be the first. With
  ``point_ready`` high and no line-start wait this is only a write carried
  out on the accepting edge itself; back-pressure widens it up to the edge
  five before the ``sof`` point is taken.

Within a frame every pixel is judged by the same value.

Register ring
-------------

The ring runs on ``ring_clk`` at 50 MHz, 16 bits and a valid per word, with
no back-pressure. A word with ``ring_in_valid`` low is idle.

A packet is a command word followed on the next cycle by a data word, and at
least one idle word follows every packet.

=======  ==========================================================
bits     command word
=======  ==========================================================
15       answered
14       write (1) or read (0)
13:8     node number
7:0      register address
=======  ==========================================================

This node's number is 6'h0C. The node takes the first valid word after an idle
as a command and the next word as its data. A packet cut short by an idle is
passed on without effect. Further valid words after the data word pass on
unchanged, and the packet itself is still carried out.
After its own reset the node outputs idles and ignores its input until it has
seen an idle input word.

The node delays every word by exactly 16 ring cycles: a word sampled on
``ring_in_*`` at edge n is driven on ``ring_out_*`` from edge n + 16. Packets
with another node number, idles and malformed packets pass unchanged. For a
packet with its own number the node carries out the access in the core
domain:

- write: the register is written; the packet passes with the answered bit
  set.
- read: the data word is replaced by the register's value; the answered bit is
  set.

The answered bit is set only for an access that was carried out, and a bit
that arrives set is passed on set. While the
core is in reset, the ring side pushes nothing and passes its own packets on
as received.

Delay budget. The request crosses in an asynchronous FIFO with Gray-coded
pointers, three stages into the core domain, and the answer returns in a
second FIFO with three stages into the ring domain. From the capture of the
command word at edge n: decode and push by n + 2 (40 ns); pointer crossing and
skew, 4 core cycles (35 ns); register access and push, 3 core cycles (26 ns);
pointer crossing back, 4 ring cycles (80 ns); pop, 1 ring cycle (20 ns). The
answer is in the ring domain about 201 ns after edge n. It is needed when the
command word enters the output register at edge n + 15 (300 ns), which leaves
about 100 ns, five ring cycles, of margin. Answers carry a three-bit tag of
their request, and one whose packet has already left is dropped.

Resets of the crossing. Both FIFOs are emptied while either domain is in
reset: the pointers of both ends are cleared, and the stored words, which
take no reset, stay as they are. Each reset has a copy in the other domain
that asserts *and* releases through a two-flop synchronizer, and it clears
that domain's FIFO logic synchronously. The pointer synchronizers have three
stages, one more than the reset copy, so the clear reaches a side before the
other side's cleared pointer can, and a word that a side takes before its
clear arrives is one written whole. No register of the core is written, and
no ring word is corrupted, by a reset of the other domain. An access in
flight when either reset asserts may have been carried out although its
answer is lost.

Ray grid access. The grid is loaded through ``grid_address`` and the three
data registers ``grid_x``, ``grid_y`` and ``grid_z``. A write to ``grid_z``
writes {z, y, x} at the address and moves the address on. A write to
``grid_address`` reads the entry there into the three data registers. A read
of ``grid_z`` returns z, moves the address on and reads the next entry. A grid
write takes the RAM ahead of the column engine, which loses one cycle of its
slack, and marks the prefetched columns stale (see Ray interpolator).

Memory BIST
-----------

A controller runs March C- through the RAMs' BIST ports:

  {⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}

over addresses 0 to 511, with a solid background (0 is all zeros) and then an
alternating one (0 is 0101..., 5 in every nibble), because a solid background
leaves coupling between bits of one word untested (Chen et al., "Design for a
new Mbist algorithm March 3CL", section on intra-word coupling faults). The
first pass tests port A of all six RAMs in parallel, the second port B of the
four banks. The 256-word RAMs idle while the address is 256 or above. That is
2 * 2 * 10 * 512 = 20,480 cycles, about 178 us at 115 MHz.

A comparator at each RAM checks the registered read data. Each RAM has a
sticky fail bit. RAMs are numbered 0 and 1 (ray RAMs) and 2 to 5 (banks 0 to
3). ``bist_control`` can invert the expected data of one RAM, so that every
comparator can be seen to fail.

BIST starts when the synchronized ``mbist_en`` rises. ``depth_ready``,
``point_valid`` and ``rect_valid`` fall and what was in flight is lost. The
BIST_EN pin of every port stays high for the whole run, and the port not under
test keeps its BIST MEN low, so no splat, drain or grid access reaches a RAM.
Every MEN is held low for one cycle on each side of a BIST_EN change, as the
RAM datasheet requires. ``mbist_done`` rises when the run ends and
``mbist_fail`` shows the OR of the fail bits, during the run too.
``mbist_done`` and ``mbist_fail`` hold until the core reset, which clears
them. Every BIST_EN stays high after the run until the core reset. BIST is
left by ``mbist_en`` falling and then a core reset, after which the grid
must be loaded again. A core reset during a run abandons it.

Once started, a run goes on to ``mbist_done`` whatever ``mbist_en`` does.
Meanwhile grid accesses are answered: a grid write stores nothing, and a
grid read leaves the data registers as they stand. A ``bist_control`` write
acts at once.

Clocks, resets and modes
------------------------

==============  ========  ===============================================
clock           period    domain
==============  ========  ===============================================
``clk``         8.70 ns   everything but the ring side of the ring node
``ring_clk``    20.0 ns   ring capture, delay line, decode, FIFO ends
==============  ========  ===============================================

The clocks are asynchronous. The only crossings are the two FIFOs, the reset
copies (each reset into the other domain) and the synchronizer on
``mbist_en``. Each reset asserts asynchronously and releases through its own
two-flop synchronizer.

- Core reset (``rst_n``): ``depth_ready``, ``point_valid`` and ``rect_valid``
  are low. The ring node passes packets on and answers none of its own.
  Registers return to their reset values. After release a sweep clears all
  1,920 window words on both ports of all banks (240 cycles), and
  ``depth_ready`` stays low until it ends. The grid RAMs keep their contents.
  A grid write in progress when the reset asserts may be lost or carried
  out, and no other entry changes.
- Ring reset (``ring_rst_n``): ``ring_out_valid`` is low and ring input is
  ignored. The core keeps its registers and its traffic.

==============  ===================================  ===========================
mode            clocks                               held by case analysis
==============  ===================================  ===========================
``func``        ``clk`` 8.70 ns, ``ring_clk`` 20 ns  scan_en 0, scan_mode 0,
                                                     mbist_en 0
``mbist``       as ``func``                          scan_en 0, scan_mode 0,
                                                     mbist_en 1
``scan_shift``  both clocks 40 ns                    scan_en 1, scan_mode 1,
                                                     rst_n 1, ring_rst_n 1,
                                                     mbist_en 0
==============  ===================================  ===========================

Test structures
---------------

Scan replaces every flop after the floorplan and stitches eight chains by
location after a first global placement, seven on ``clk`` and one on
``ring_clk``, so no chain crosses a domain. ``scan_mode`` bypasses the reset
synchronizers and ``scan_en`` opens every clock gate through its test pin. No
chain ends on a synchronizer's first stage. Clock gates cover each pipeline
stage group, each bank port and the register file. RAMs, clock gates and
synchronizers each sit behind a wrapper module. The scan ports stand in the
RTL with ``scan_out`` tied low until the chains are stitched. The RTL has no
scan multiplexers, so in an RTL simulation of shift its functional state
runs free, and every assertion of the RTL is off while ``scan_en`` is high.

Clock gating
------------

Release 2.0 gates the core clock by activity, on two levels. The block's
function does not change: every output and ready port is driven exactly as
in release 1.3, on every edge, for the same inputs. Equality is claimed at
the ports and not for every register, because data registers that only
shift bubbles may hold other values than in 1.3.

A unit gate sits between the root of ``clk`` and the subtree of each
activity group. A unit's enable is the OR of work arriving from outside the
unit and work still inside it, formed from registers, and every unit gate is
open while the core is in reset, from the reset synchronizer's output. A
two-state simulation that holds reset from time zero has no reset edge, and
a gated flop takes its reset value only on an edge, so the reset term is
needed. ``rst_n`` itself stays off the enables: the first layout had it
there, and sign-off's crossing check failed it as an unsynchronized path
into the clock network. A unit is woken from outside itself and never by
one of its own gated registers.

==============  ====================================  =========================================
unit gate       unit                                  enable, besides reset
==============  ====================================  =========================================
``point``       P1 to P5, projector, reciprocal       item waiting in P0, any valid flag of
                                                      P1 to P5 or the projector
``column``      column engine and ray RAM port        the engine's 1.3 load conditions (fetch,
                registers                             redirect, column load, push, shift, grid
                                                      access), ``bist_running``
``splat``       S0 to S4 and the bypass               ``token_valid`` from P4, any stage or marker
                                                      valid flag
``drain``       lookahead, current word, fill, clear  a released row, any entry in the drain,
                queue, rectified output stage         fill or clear queue
``bist``        BIST controller, six comparators      synchronized ``mbist_en``, ``bist_running``
==============  ====================================  =========================================

The column engine is woken by its own load conditions rather than by a
valid flag, because a grid write starts a refetch with no valid flag set.
The BIST unit is woken by the synchronized ``mbist_en``, because its own
``bist_running`` leaves IDLE only on an edge.

Outside the unit gates, on the root clock, stay the reset and ``mbist_en``
synchronizers, P0 (input
register, position counters and its wait logic), the window slots with the
tokens and flags from which the unit enables are formed, the window sweep,
the four bank ports, the register file, the core side of the ring node and
the status event capture. Their load-enabled groups have leaf gates. The
bank ports serve the sweep, the splat engine and the drain, so they keep
their 1.3 leaf gates on the root clock. No RAM clock pin and no BIST clock
pin sits below a unit gate. On ``ring_clk`` nothing is gated: the capture,
the delay line and the FIFO ends must take every ring word, and an answer is
popped in idle ring cycles.

Below the unit gates, a leaf gate replaces the hold multiplexer of every
register group of eight bits or more that has a load enable, one gate per
distinct enable, with the 1.3 load enable as its own. The configuration
bank keeps its 1.3 gate (a request, ``grid_answer_valid`` or reset), and
its registers get leaf gates below it. Every gate is a ``clock_gate``
instance, and ``scan_en`` opens each one through its test pin. A running
BIST opens the BIST unit and every RAM port gate. The other units may stay
closed during BIST, since what was in flight is lost anyway.

Each unit gate is placed before the tree is built, halfway between the
centroid of the registers behind it and the clock pin, and each leaf gate
beside its registers. The tree builder balances the gated and free sinks to
one latency. Behind a unit gate it drives some leaf gates, and the subtrees
behind them, from cells of drive 1 or 2, which made P5 and the fill output
the last registers of ``clk`` in release 2.0. From release 2.1, each such
cell below a leaf gate that sits under a unit gate is given drive 4 once the
tree is built, and the routed tree is evened out on extracted wires before
the last ECO round, so that the registers of ``clk`` spread over at most
0.22 ns at the slow corner.

Power is judged at the typical corner in func mode, with the block's own
extracted wires, on two windows. The workload is the bench's ``workload``
run from power-on to its end (1.42 ms, about 95% streaming), where it must
stay at or under 34.0 mW, 4% below release 1.3's 35.52 mW. Idle is a window
of at least 10 us with both clocks running, the grid loaded and the
registers written, the last frame drained and its last row sent, no pixel
offered, no ring traffic and both outputs ready, where the block must take
at most 5.0 mW. Release 1.3 takes 13.7 mW there.

Sizes and margins
-----------------

Window slots. Rows L - D to L + D take splats (2D + 1 = 9 at D = 4). A row
released at the ``eol`` of line L + D still waits for the drain, which takes
one line time per row. Three more slots let the drain lag by two lines, so 12
slots of 320 entries, 480 words a bank, in 512-word RAMs.

Bypass depth. A read issues one edge after the previous point's read and its
write lands three edges after its read, so three results are in flight.

Latency. P0 to P5 gives 6 cycles from acceptance to the taking edge, one under
the limit. The spare cycle is left for the multipliers if placement asks.

Outline. The six RAMs take 2 x 70,850 um2 (ray) and 4 x 150,650 um2 (banks),
744,000 um2 in all. A core of 2,050 x 1,280 um less the keep-out (a fifth of
the width by a quarter of the height) is 2.49 mm2, and 53% of it is 1.32 mm2.
That left 0.58 mm2 for the first estimate of 31,000 cells, 18.6 um2 a cell.

At RTL freeze the placed netlist (scan flops in, before the clock tree and
repair) held 1.286 mm2 of cells and RAMs. For 53% the core less the keep-out
must be 2.43 mm2, so the core is 2,019.36 x 1,266.30 um (4,207 sites by 335
rows, 1.59:1) and the keep-out 403.87 x 316.57 um. The floorplan check
measures 52.9% on that outline. With a 10 um margin, and the die moved to
the origin, the die is 2,039.44 x 1,287.64 um, 2,626,065 um2.

Floorplan
---------

::

   north: ring in, ring out, clocks, scan, BIST   (over the west column)
  +--------------------------------------------------------------------+
  | ray  c ray | ring node, reg file,  |      north strip             |
  | RAM0 o RAM1| BIST controller       |  bank 2 (R0)     bank 3 (R0)  |
  | R90  l R270|                       |   pins down        pins down  |
  |      .     |                       |  splat S0..S4, drain, BIST    |-> point_*
  |------------+                       |  collars, P5, rect output     |-> rect_*
  |-> depth_*  P0..P4, projector  -------->  pins up          pins up   |
  |                                    |  bank 0 (MX)     bank 1 (MX)  |
  |                                    |--------------------+----------|
  |        south strip                                      | keep-out |
  +--------------------------------------------------------------------+

Metal1 to Metal4 cannot cross a RAM and Metal5 runs east-west, so no signal
crosses a RAM north-south. The west column is a corridor that reaches every
region without crossing a macro. The four banks form a 2x2 array in the east
whose pin edges face one horizontal channel of about 180 um. The splat engine,
drain, BIST collars and both east output stages sit in it, and the outputs
leave from its end. Each bank's read register sits against its own pins. The
ray RAMs stand rotated in the north-west corner, pins facing each other across
a vertical interpolator channel. The ring node, register file, BIST controller
and the north pins sit at the north end of the west column. The depth input,
converter and projector run west to east into the mouth of the bank channel.

The port registers stand beside their pins, each group in a placement region
that its cells must keep to and other cells may share. P0's skid buffer and
input register take a region 80 um deep that spans the depth pins and 16 um
more each way. P5 and the drain's fill stage, whose output register and skid
buffer drive the rectified pins, take a region 200 um deep at the east end of
the bank channel that spans both output groups. Without the regions the
placer left P0's port registers about 300 um and P5 about 870 um inside the die, balanced
between the pins and the logic that they serve. A region that held only the
fill's output registers split the fill stage across the channel, and global
routing then overflowed in the gap between banks 0 and 1.

The keep-out is the south-east corner, a fifth of the width by a quarter of
the height, with no cells, signal wires or grid straps. Its edges show free in
the LEF.

Utilization is the standard cells of the placed netlist (scan flops in,
before the clock tree and repair) plus the six RAMs, over the core less the
keep-out. Sign-off's ``utilisation_pct`` counts the keep-out as core, so it
reads about 2.5 points lower.

Pin assignment
~~~~~~~~~~~~~~

Every signal pin has a fixed place, so that the phase-unwrap engine can abut
the west edge pin for pin and the chip can plan the host buses into the east
edge. The floorplan script places each pin from this table and the floorplan
check holds the layout to it.

Positions count from the die's south-west corner, along the edge: y on the
west and east edges, x on the north edge. They lie on the technology's track
grid, which starts at that corner, with 0.42 um on Metal3 (horizontal) and
0.48 um on Metal4 (vertical). A pin is 0.20 um wide, the layer's width, and
0.72 um long into the die, which gives the least area of 0.144 um2. Pins
stand four tracks apart, 1.68 um on Metal3 and 1.92 um on Metal4, so a
neighbour's router meets each pin on its own track with three free tracks
between two pins for vias and jogs. Each row runs in the order given, a bus
from bit 0, with its valid, sof, eol and ready after its top bit.

Each group has an access band along the edge, as deep as the pins and half
a pitch longer than the group at each end. Routing obstructions keep the
block's own wires out of the band on Metal2 to Metal5, and on the pin's
layer they stop 0.21 um, the least spacing, short of each pin, so that only
the pin's own track stays open. The block's router therefore meets each pin
at its inner end, on the pin's layer, and the chip finds the whole pin with
nothing of the block beside it, to meet at the edge or from above. The
abstract obstructs every layer that the block uses over the whole die except
the access bands and the keep-out.

=====================  =====  ======  ========  ========  =======  ==============================================================
interface              edge   layer   first um  pitch um  last um  ports in order
=====================  =====  ======  ========  ========  =======  ==============================================================
depth in               west   Metal3  619.50    1.68      651.42   depth_data[0:15] depth_valid depth_sof depth_eol depth_ready
point out              east   Metal3  616.98    1.68      702.66   point_data[0:47] point_valid point_sof point_eol point_ready
rectified out          east   Metal3  712.74    1.68      744.66   rect_data[0:15] rect_valid rect_sof rect_eol rect_ready
ring in                north  Metal4  398.40    1.92      429.12   ring_in_data[0:15] ring_in_valid
ring out               north  Metal4  438.72    1.92      469.44   ring_out_data[0:15] ring_out_valid
clocks and resets      north  Metal4  479.04    1.92      484.80   ring_clk ring_rst_n rst_n clk
scan in                north  Metal4  494.40    1.92      507.84   scan_in[0:7]
scan out and controls  north  Metal4  517.44    1.92      534.72   scan_out[0:7] scan_en scan_mode
BIST                   north  Metal4  544.32    1.92      548.16   mbist_en mbist_done mbist_fail
=====================  =====  ======  ========  ========  =======  ==============================================================

The places follow the data flow.

- The depth pins face the P0 skid buffer. They lie between the floor of the
  bank channel (y 590.21) and the south edge of ray RAM 0 (y 680.40), centred
  within one track of the middle (635.31), so the converter and projector run
  straight east from P0 into the mouth of the bank channel.
- The two output buses leave from the mouth of the bank channel, where P5 and
  the drain's output register sit. The point bus, a gap of 10.08 um and the
  rectified bus take 127.68 um, centred within one track on the channel
  (590.21 to 771.12 um). That leaves 26.8 um to bank 1 and 26.5 um to bank 3.
- The north groups take 149.76 um with gaps of 9.60 um (five pitches), centred
  within one track over the corridor between ray RAM 1 (x 328.06) and bank 2
  (x 617.76). From west to east they are ring in and ring out over the ring
  node, the two clocks and their resets over the reset synchronizers and the
  roots of both clock trees, the scan ports, and the BIST pins at the east end
  toward the collars in the bank channel. The scan chains end at the north
  end of their columns and are routed to the scan group from there.

The contract file ``constraints/glasseye_ldc_pins.csv`` holds the same rows,
and the floorplan check fails when the two differ. The chip must place the
block unturned (R0), with its south-west corner on its own Metal3 and Metal4
track grids, so that the pins stay on the tracks of its neighbours. The die
is not a whole number of tracks wide or high (2,039.44 um is 4,248.83 Metal4
tracks and 1,287.64 um is 3,065.81 Metal3 tracks), so a mirrored block moves
its pins off the grid.

Power
-----

There is one VDD and one VSS. TopMetal1 straps, 4 um wide at a 75.6 um
pitch, run north-south and carry the block's supply pins. Metal5 straps run
east-west over the whole core, standard-cell rows and channels included, and
join the TopMetal1 straps at every crossing. The Metal1 rails rise to the
TopMetal1 straps through via stacks two cuts wide, and each Metal5 strap is
centred on a rail of its own net, so the stacks on that rail pass through
it. Over each bank, Metal5 straps (2.2 um at 20.16 um) cross the bank's
Metal4 supply pins in a macro grid and reach the TopMetal1 straps. The ray
RAMs stand turned, so their Metal4 pins run east-west and the TopMetal1
straps cross them directly. Nothing of the grid enters the keep-out.
Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.

The grid is sized for 3% static drop per rail (36 mV at 1.2 V) at the
workload's power, about 36 mW or 30 mA. Spread over the 2.56 mm2 core that
is 12 nA per um2. A Metal5 strap of one net serves a band one pitch high and
is fed by that net's TopMetal1 straps every 75.6 um, so with a 30.24 um pitch
a strap segment carries at most 14 uA at each end. Metal5 has 0.103 ohm per
square and a DC limit of 2 mA per um of width, so even a 0.62 um strap
drops well under 0.1 mV along a segment and runs at 1% of its current
limit. The current therefore sets no width. The width is the narrowest that
takes a row of TopMetal1 vias (a 0.42 um cut with 0.10 um of Metal5 round
it), 0.62 um.

The pitch is set by the bank channel, where Metal5 carries most of the
east-west wiring. On the routed layout at RTL freeze, signal wires filled
40% of the channel's Metal5 tracks, 49% in the busiest 100 um of its length,
and global routing keeps 15% of each Metal5 gcell in reserve. A 0.62 um
strap centred on a track blocks that track and one on each side. One strap
of each net every eight rows (30.24 um, 72 tracks) takes 6 tracks, or 8%,
which leaves the busiest part of the channel about a quarter of its tracks
free. The pitch is an even number of rows, so that every strap falls on a
rail of its own net, with the VSS strap three rows above the VDD strap. The
rails lie on Metal5
tracks, since both the first rail (11.34 um) and the row height (3.78 um)
are multiples of the 0.42 um track pitch. 1.6 um straps at the same pitch
(five tracks each, 14%) overflowed global routing by one track at the bank
gap (run record "Metal5 mesh over the core").

Via stacks two cuts wide carry a rail's few microamps between TopMetal1
straps and block two vertical tracks on Metal2 and Metal4 each, where stacks
as wide as the strap would block nine.

Spare cells
-----------

Release 2.2 is release 2.1 with groups of spare cells spread over the
standard-cell area, so that a later release can make a small functional
change in the metal layers alone. The RTL, function, floorplan, pins, power
grid, outline and locked limits are those of 2.1, and 2.2 changes no
function. Every spare gate has its inputs tied and its output open, so it
never switches.

The group
~~~~~~~~~

Every group holds the same cells in three lines, one row each, named from
west to east (all masters ``sg13g2_``):

================  ==============  ====
cells             master          line
================  ==============  ====
flop_0            sdfrbp_1        1
tiehi_0           tiehi           1
nand2_0, nand2_1  nand2_2         1
tielo_0           tielo           1
inv_0             inv_2           1
flop_1            sdfrbp_1        2
nor2_0, nor2_1    nor2_2          2
tielo_1           tielo           2
inv_1             inv_2           2
and2_0            and2_2          2
or2_0             or2_2           3
mux2_0            mux2_2          3
xor2_0            xor2_1          3
tielo_2           tielo           3
a21oi_0           a21oi_1         3
o21ai_0           o21ai_1         3
tielo_3           tielo           3
buf_0             buf_4           3
delay_0           dlygate4sd3_1   3
================  ==============  ====

The lines are 29.76, 30.72 and 28.80 um long, so a group of 21 cells takes
89.28 um of row and 337.5 um2, in a box of 30.72 by 11.34 um.

Every gate input is tied low, 27 inputs in all. The kit's fanout limit of 8
asks for at least four tielo cells, and each one drives only cells of its
own line, so a tie wire to cut is never longer than a line. The two flops'
RESET_B are held inactive by the tiehi, which makes five ties.

==============  =======  =====  ==================================
tie net         driver   loads  inputs
==============  =======  =====  ==================================
``..._hi``      tiehi_0  2      RESET_B of flop_0 and flop_1
``..._lo0``     tielo_0  5      nand2_0, nand2_1, inv_0
``..._lo1``     tielo_1  7      nor2_0, nor2_1, inv_1, and2_0
``..._lo2``     tielo_2  7      or2_0, mux2_0, xor2_0
``..._lo3``     tielo_3  8      a21oi_0, o21ai_0, buf_0, delay_0
==============  =======  =====  ==================================

A spare flop takes D from its own Q (net ``..._flop_N_q``), its scan enable
from ``scan_en`` and its clock from a gated net (see Clocks of the spare
flops). Its SCD and Q join a scan chain of ``clk`` like any register's, and
Q_N is open. In functional mode it only holds its value, so it switches only
in scan shift. A group with no eligible clock net near it has no flops and
no tiehi and holds 18 cells, which keep their places in the lines.

The fixes
~~~~~~~~~

We sized the group from the fixes that this block can plausibly need after
tape-out. Each of the four below is made from the cells of one group.

(a) A register bit. A new bit k is placed in an unused upper bit of a
register that ``bank_clk`` loads directly, such as ``displacement`` (0x01,
bits 15:3) or ``bist_control`` (0x11, bits 15:4). A bit at an address of its
own would need a full compare of the eight bits of ``reg_request_address``,
which is more than a group holds. The group must be one whose flops hang on
the net of ``u_registers.u_bank_clock_gate``.

- ``flop_0`` holds the bit. Its D is cut from its own Q and joined to the
  output of ``mux2_0``. Its RESET_B moves from the group's tiehi to the
  register file's reset (``core_rst_n``), so the bit resets to 0. A bit
  that must reset to 1 is stored inverted, through an inverter on the data
  input, and read from Q_N.
- ``mux2_0`` forms the load enable. A0 takes Q, A1 takes
  ``reg_request_data[k]`` and S takes the write decode of the address
  (``write_request`` and the compare of ``reg_request_address``). The
  netlist holds that decode as one net, the select of the register's hold
  gates. ``bank_clk`` runs on every request, so the mux must hold the bit
  on every other access.
- ``and2_0`` combines Q with the select that the read mux already uses for
  the address, and ``or2_0`` joins the result to bit k of the read mux ahead
  of the ``read_request`` term. The answer register (``reg_answer_data``)
  then carries the bit through the answer FIFO to the ring node on a read,
  and zero on a write, as the changed RTL does.
- ``buf_0`` drives Q toward its use. The groups with flops on the bank net
  stand near the register file, and the use may lie across the die.

The second flop takes a second bit of the same field. Its load enable is
made from ``nand2_0`` (S and the data), ``inv_0`` and ``nand2_1`` (S
inverted and Q), and ``o21ai_0`` with both A inputs on ``nand2_1``, which
closes the multiplexer as a NAND. Its read-back is ``a21oi_0`` (Q and the
select, or the read mux bit) followed by ``inv_1``. A two-bit field thus
takes 11 cells of one group.

A new bit must be one that changes only by ring writes. An event bit needs
the free clock, as status bit 6 did (design review, row E1), and no spare
flop sits on it.

(b) One more term in a valid or an enable. The net is cut at the pin of the
cell that takes it and the new term is joined there, with ``and2_0`` for a
term that qualifies the signal and ``or2_0`` for one that adds a source. A
nand2 or nor2 with an inverter gives the same for a term or a result of the
other polarity, because a nor2 of two inverted signals is their AND.
``a21oi_0`` and ``o21ai_0`` add a term of two signals in one inverting cell,
and an inverter restores the polarity where the taking pin needs it. A term
in a unit's enable joins ahead of the unit gate's enable pin, and a term
that wakes the unit must come from outside it (see Clock gating). A new
valid flag inside a unit must be added to its unit's enable in the same
way, so that the unit stays open while the flag is set.

(c) A changed polarity. ``inv_0`` goes into the net at the taking pin. The
second inverter lets one fix change both an input and the output of a
term. ``xor2_0`` gives a polarity that a register bit chooses, with the net
on A and the bit's Q on B.

(d) A hold repair on a rerouted path. A metal change lengthens some nets and
makes new short paths, and a short one can miss hold at the fast corner.
``delay_0`` goes in series at the capture pin. At light load it adds about
0.24 ns at the fast corner and 0.54 ns at the slow one, so it suits only a
path with that much setup slack. ``buf_0`` drives a net that now runs out
to the group and back, and keeps the old loads off a long new branch.

The fixes set the mix. Fix (a) uses the two flops for a two-bit field, or
for one bit and a one-edge stage, and its second bit takes both nand2 and
both inverters. The nor2 pair gives fix (b) its AND and OR in the other
polarity. Every other cell is used once by one fix, so a group holds one of
each.

Names
~~~~~

Every spare cell is named ``spare_XX_YY_CELL``, where XX is the tile column
(00 to 10 from the west), YY the tile row (00 to 06 from the south) and
CELL the name in the group table, as in ``spare_04_01_flop_0``,
``spare_04_01_mux2_0`` and ``spare_04_01_tielo_2``. The tie nets are
``spare_XX_YY_lo0`` to ``spare_XX_YY_lo3`` and ``spare_XX_YY_hi``, and a
flop's output net is ``spare_XX_YY_flop_N_q``.

Note that the fill stage has registers and a gate of its own whose names
contain "spare" (``u_window.u_fill.spare_valid``, ``spare_data``,
``spare_sof``, ``spare_eol`` and ``u_spare_gate``). They are not spare
cells. A pattern for the spare cells must match from the start of the name
(``spare_*``), and no other instance name starts with ``spare_``.

Grid and reach
~~~~~~~~~~~~~~

Every logic cell must lie within 200 um (Manhattan) of a group centre, so
that any fix reaches a group with short wires. The core (2,019.36 by
1,266.30 um, rows from y = 11.34 um) is cut into tiles with one group each.
The farthest point of a tile from its centre is half the tile's width plus
half its height:

=====  =====  ================  ==============  ======
grid   tiles  tile (um)         farthest point  margin
=====  =====  ================  ==============  ======
9x5    45     224.37 x 253.26   238.8 um        none
10x6   60     201.94 x 211.05   206.5 um        none
11x6   66     183.58 x 211.05   197.3 um        2.7 um
10x7   70     201.94 x 180.90   191.4 um        8.6 um
11x7   77     183.58 x 180.90   182.2 um        17.8 um
=====  =====  ================  ==============  ======

We take 11 by 7. It leaves 17.8 um for the distance between a group and its
tile's centre, where 10 by 7 leaves 8.6 um, which a group beside a fixed
cell or a blockage can use up. Every tile that holds rows gets one group,
69 of the 77. The other eight lie wholly in the keep-out or on RAMs.

A group goes to the free sites nearest the centroid of its tile's rows:
three adjacent rows, its origin on the site grid, and every site free of
fixed cells and blockages. For a tile that the rows fill, the centroid is
the tile's centre. Where RAMs take part of a tile, it moves toward the rows
that remain. With the tile's centre as the target, the cells in the gap
between the bank columns lay 203 um from a group.

Two kinds of free site are kept from the groups. The soft blockages over
the bank gap and the mouth of the interpolator channel count as taken, so
the groups leave those channels to the router. So does a strip of 20 um in
front of each RAM's pins. A group right below the pins of bank 3 overflowed
one global routing edge, and a strip of 40 um closed the 60 um channel
between the ray RAMs to the groups and left 392 cells there more than
200 um from one.

The rule does not follow from the grid where a group stands away from its
tile's centre, so it is measured on the placed and the routed layout by the
project's own distance check, over every standard cell but the spare cells,
ties, antenna diodes and fill. On the routed 2.2 layout the largest
distance is 185.7 um (run record "Spare cells").

Sizes
~~~~~

The 2.2 layout holds 69 groups, 14 of them with flops, in 1,284 spare cells
and 15,303 um2, 2.7% of release 2.1's cell area of 572,494 um2. If every
group held flops, they would take 1,449 cells and 23,288 um2 (4.1%). A group
without flops takes 192.3 um2.

The spare cells raise the utilization of the placed netlist, as Floorplan
defines it, from 52.8% to 53.4%. The outline stays 2.1's, so the 2.2
floorplan check holds the placed layout to 54.0% in place of the 53% that
sized the outline.

Clocks of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop hangs only on the net of a unit gate (``u_point_gate``,
``u_column_gate``, ``u_splat_gate``, ``u_drain_gate``, ``u_bist_gate``) or
of the register file's own gate (``u_registers.u_bank_clock_gate``), and
never below a leaf gate. A leaf gate opens only for its own register
group's load, so a flop below it could hold nothing with a load enable of
its own. On a unit or bank net the group's mux2 forms any load enable.

A group's flops go on the net whose nearest sink (a register or a leaf
gate) lies nearest the group, and only if that sink is within 50 um. The
tree builder can then serve the flop from the leaves that already drive
that neighbourhood, and not from a branch of its own. The registers of P5
(``u_point_path.u_point_output.*``) and of the fill
(``u_window.u_fill.*``) never count as the nearest sink. They are the last
registers of ``clk``, and 2.1 met the skew goal of 0.22 ns by 5.4 ps, so
no spare flop may load their branches. Every spare flop sits behind a unit
gate or the bank gate, so none is clocked in the idle window once the units
have closed, and no request reaches the bank there.

In the routed 2.2 layout:

===================================  =====================================  =====
gate of the net                      groups                                 flops
===================================  =====================================  =====
``u_point_gate``                     03_02                                  2
``u_column_gate``                    01_02                                  2
``u_splat_gate``                     04_01, 04_04, 06_03, 07_03, 07_04,     12
                                     07_05
``u_drain_gate``                     03_03, 04_03, 05_03, 05_04             8
``u_bist_gate``                      01_04                                  2
``u_registers.u_bank_clock_gate``    01_03                                  2
===================================  =====================================  =====

No spare flop sits on the root clock, on ``ring_clk``, below a leaf gate or
in P5 and the fill. A change that needs a register there, or in a unit
whose flop groups are out of reach, cannot be made with these spares.

In the flow
~~~~~~~~~~~

The groups are inserted after global placement and before scan stitching,
so the flops are stitched by location like any register and detailed
placement legalizes the other cells around the groups. Every spare cell is
fixed in place at insertion. The gates, the ties and the tie nets are also
kept from resizing, removal and buffering from then on. The flops are held
in the same way only at the end of the clock tree stage, after the tree, its
repair and the stitching, because the tree builder stops on a dont_touch
flop. The flops are left out of the centroid that places each unit gate
(see Clock gating), so the unit gates stand where they would without them.
Where no register shares a spare flop's cluster, the tree builder gives the
spare flops a branch of their own, and the first 2.2 run clocked such a pair
9 ps before every register of ``clk``. The clock tree stage therefore moves
the spare flops of a leaf net that drives spare flops alone onto the leaf
net below the same gate, with room for them, whose nearest register lies
nearest and within 100 um, and takes their branch out. In the 2.2 layout
the seven chains of ``clk`` hold 608 or 609 flops each, and ``scan_en``
reaches the spare flops through its buffer tree.

Every spare gate output is constant and unloaded, and the spare flops are
registers that the RTL lacks. Sign-off's structure, equivalence and RTL
checks accept both with no entry of the configuration, on the placed and on
the routed layout (run record "Spare cells").

A metal-only change
~~~~~~~~~~~~~~~~~~~

A change with the spares starts from the routed 2.2 layout and keeps every
base layer. No cell is added, removed, moved or resized, and the layout's
own repair steps are not run, since they would add or resize cells.

1. The change is written in the RTL, which is resynthesized as the
   reference for equivalence.
2. The groups within 200 um of the logic to change are chosen. A new
   register needs a group whose flops are on the right net (see Clocks of
   the spare flops).
3. For every spare input used, the wire from its tie is cut. The tie stays
   for the inputs still on it, and an unused input of a used cell stays
   tied.
4. Inputs and outputs are connected in metal. Where a spare cell goes into
   an existing net, the net is cut at the taking pin first.
5. A new register bit's flop stays on its clock net and keeps its scan
   connection (SCD, SCE and its Q to the next flop of the chain), so the
   clock tree and the chain list stay as built. Only its D and RESET_B
   move.
6. The change is judged by sign-off's frozen check against the routed 2.2
   layout, with ``base_layers``, ``pins`` and ``outline`` kept and the spare
   cells excepted by name (``spare_*``), by its equivalence check against
   the resynthesized RTL, and by every limit of the release.
7. Clock skew (``clock_skew_ns``) and hold at the fast corner are checked
   again. The new wires change the loads near the tree and the delays of
   the paths that they touch, and 2.2 leaves 2.5 ps of skew margin.

The first change: fill disable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 adds ``fill_disable`` (bit 15 of 0x02, see Drain) with the
spares alone. ``make fd`` builds its layout from release 2.2's routed
database with the change's scripts in ``eco/fill_disable``, and the RTL
reference from the 2.1 sources with that folder's patch. In the RTL the bit
is ``u_registers.cfg_fill_disable``, a register on the bank clock that
``write_fill_threshold`` loads from ``reg_request_data[15]``. It is read
back in bit 15 of 0x02, and ``drain_fill`` adds ``!cfg_fill_disable`` to
its fill condition.

The layout makes the bit with fix (a) from group 01_03, whose flops hang on
a leaf of ``u_registers.u_bank_clock_gate`` (``clknet_leaf_5__00381_``), and
the fill term with fix (b) from group 09_04, the group nearest the fill
gate (84.8 um from it).

- ``spare_01_03_flop_0`` holds the bit. ``spare_01_03_mux2_0`` forms its
  load enable. The select is ``_00534_``, the enable of
  ``u_registers.u_fill_threshold_gate``, which is the write decode ORed
  with reset. It serves as the select because the flop's asynchronous
  reset overrides a load during reset. RESET_B moves to ``net4956``, the
  reset net of the threshold's registers.
- ``spare_01_03_and2_0`` gates Q with ``_02295_``, the address decode of
  0x02 that the threshold's read mux uses, and ``spare_01_03_or2_0`` adds
  the result to bit 15 of the read mux (``_02582_``). The or2 then drives
  B_N of ``_24978_``, the ``nor2b`` that forms bit 15 of the answer
  register as ``read_request`` and the read data. The script checks this
  structure before it rewires.
- Q_N is the fill enable. ``spare_01_03_buf_0`` drives it across the die
  to ``spare_09_04_and2_0``, which gates the left neighbour's valid bit
  (``u_window.u_fill.left_value[15]``) on its way to ``_26364_``, the fill
  cone's only functional load. The register also feeds the scan input of
  the next flop (SCD of ``u_window.u_fill.rect_data[2]``), which stays on
  it, so the chain never passes through the AND.

The flop keeps its clock, SCD (``u_registers.cfg_min_range[15]``), SCE and
its place in the chain (chain 1, position 117). The pins that moved:

======================================  ==================================  ==================================
pin                                     2.2                                 2.3
======================================  ==================================  ==================================
``spare_01_03_flop_0`` D                ``spare_01_03_flop_0_q``            ``fill_disable_next``
``spare_01_03_flop_0`` RESET_B          ``spare_01_03_hi``                  ``net4956``
``spare_01_03_flop_0`` Q_N              open                                ``fill_enable``
``spare_01_03_mux2_0`` A0               ``spare_01_03_lo2``                 ``spare_01_03_flop_0_q``
``spare_01_03_mux2_0`` A1               ``spare_01_03_lo2``                 ``net7639`` (``reg_request_data[15]``)
``spare_01_03_mux2_0`` S                ``spare_01_03_lo2``                 ``_00534_``
``spare_01_03_mux2_0`` X                open                                ``fill_disable_next``
``spare_01_03_and2_0`` A                ``spare_01_03_lo1``                 ``spare_01_03_flop_0_q``
``spare_01_03_and2_0`` B                ``spare_01_03_lo1``                 ``_02295_``
``spare_01_03_and2_0`` X                open                                ``fill_disable_read``
``spare_01_03_or2_0`` A                 ``spare_01_03_lo2``                 ``_02582_``
``spare_01_03_or2_0`` B                 ``spare_01_03_lo2``                 ``fill_disable_read``
``spare_01_03_or2_0`` X                 open                                ``fill_disable_read_data``
``_24978_`` B_N                         ``_02582_``                         ``fill_disable_read_data``
``spare_01_03_buf_0`` A                 ``spare_01_03_lo3``                 ``fill_enable``
``spare_01_03_buf_0`` X                 open                                ``fill_enable_far``
``spare_09_04_and2_0`` A                ``spare_09_04_lo1``                 ``u_window.u_fill.left_value[15]``
``spare_09_04_and2_0`` B                ``spare_09_04_lo1``                 ``fill_enable_far``
``spare_09_04_and2_0`` X                open                                ``fill_left_valid``
``_26364_`` B                           ``u_window.u_fill.left_value[15]``  ``fill_left_valid``
======================================  ==================================  ==================================

Eighteen nets are routed again: the six new ones, the seven old nets that
gained or lost pins (``_00534_``, ``_02295_``, ``_02582_``, ``net4956``,
``net7639``, ``spare_01_03_flop_0_q`` and ``left_value[15]``) and the five
tie nets that lost inputs. The script refuses a net with more than eight
loads, and the largest is ``net7639`` with seven.

The router's incremental mode would also move neighbouring wires and clock
trunks, so the 18 nets are routed alone. A scratch DEF holds every other
net (34,565) as special wiring of its own shapes, which the router keeps
and avoids. The old nets among the 18 keep their wires: the router adds the
branches to their new pins and takes back what still reaches a pin that the
net lost, so the rest of each old route, and the coupling that 2.2's timing
views were made with, stay. The changed nets route under a scratch rule of
three times the layers' spacing, which the splice drops. Their wires are
spliced into the patched DEF and encoded into the patched database. The
DEF written from that database must equal the spliced DEF byte for byte,
and ``make`` checks this with ``cmp``. The database, and not a read of the
spliced DEF, is the final layout, because such a read lists the power pins
and blockages in another order, which the abstract would show. The run
record "Metal-only change: fill disable" gives the attempts behind this
method and the 12 arcs of the timing views that still differ from 2.2's by
more than 1 ps.

Sign-off's frozen check for 2.3 keeps ports, pins, pin order, outline,
placement, clock tree and base layers, and holds TopMetal1, TopMetal2,
TopVia1 and TopVia2, which the change leaves alone. Metal1 to Metal5 and
their vias are free to change.

The change leaves 988 of the 994 spare logic cells, 27 of the 28 flops
among them. Only two groups changed:

=====  ======================================  ===========
group  cells used                              logic cells
                                               left
=====  ======================================  ===========
01_03  ``flop_0``, ``mux2_0``, ``and2_0``,     11 of 16
       ``or2_0``, ``buf_0``
09_04  ``and2_0``                              13 of 14
=====  ======================================  ===========

Every other group is as in 2.2. Group 01_03 still holds ``flop_1`` on the
bank net and the cells of the second bit in fix (a) (both nand2, both
inverters, ``o21ai_0`` and ``a21oi_0``), so one more bit on the bank clock
can be made there.
