Glasseye-LDC interface
======================

This is what is seen at the ports and registers of ``glasseye_ldc``. The
formats and rules behind the values are in the specification (Glasseye-LDC
specification). Every output is driven from a register.

Ports
-----

=====================  ===  =====  ========  ==========================================
port                   dir  width  clock     function
=====================  ===  =====  ========  ==========================================
``clk``                in   1      --        core clock, 8.70 ns
``rst_n``              in   1      async     core reset, active low
``depth_data``         in   16     clk       range, unsigned, 0.25 mm per LSB
``depth_valid``        in   1      clk       word valid
``depth_sof``          in   1      clk       pixel (0, 0) of a frame
``depth_eol``          in   1      clk       last pixel of a line
``depth_ready``        out  1      clk       word accepted where valid and ready
``point_data``         out  48     clk       {Z, Y, X}, signed, 0.5 mm per LSB
``point_valid``        out  1      clk       point valid
``point_sof``          out  1      clk       point of a ``sof`` pixel
``point_eol``          out  1      clk       point of an ``eol`` pixel
``point_ready``        in   1      clk       point taken where valid and ready
``rect_data``          out  16     clk       {filled, Z}, or 0 for a hole
``rect_valid``         out  1      clk       rectified pixel valid
``rect_sof``           out  1      clk       row 0, column 0
``rect_eol``           out  1      clk       column 319 of a row
``rect_ready``         in   1      clk       pixel taken where valid and ready
``ring_clk``           in   1      --        ring clock, 20 ns
``ring_rst_n``         in   1      async     ring reset, active low
``ring_in_data``       in   16     ring_clk  ring word in
``ring_in_valid``      in   1      ring_clk  ring word valid
``ring_out_data``      out  16     ring_clk  ring word out, 16 ring cycles later
``ring_out_valid``     out  1      ring_clk  ring word valid
``scan_en``            in   1      --        scan shift enable
``scan_mode``          in   1      --        scan mode, bypasses reset synchronizers
``scan_in``            in   8      --        chain inputs
``scan_out``           out  8      --        chain outputs, low until stitched
``mbist_en``           in   1      async     run memory BIST
``mbist_done``         out  1      clk       BIST finished
``mbist_fail``         out  1      clk       some RAM failed
=====================  ===  =====  ========  ==========================================

The valid/ready ports follow the usual rules. A source may not withdraw a
word it has offered (``depth_valid``, ``point_valid``, ``rect_valid`` stay
high with the data unchanged until taken). ``point_sof``, ``point_eol``,
``rect_sof`` and ``rect_eol`` are meaningful only while their valid is high.
A point is output for every accepted pixel of an open frame and for every
pixel of lines 240 and beyond; none is output for words dropped while waiting
for ``sof``.

Registers
---------

Registers are in the core domain and reached through the ring (command word
address 7:0). Unlisted addresses read 0 and ignore writes. Bits that a row
does not list read 0 and ignore writes. All registers are 16 bits.

=======  ===================  ======  ========  ==============================================
address  name                 access  reset     content
=======  ===================  ======  ========  ==============================================
0x00     ``block_id``         R       0x4C44    constant
0x01     ``displacement``     RW      0x0004    D in 2:0; writes of 5 to 7 read back as 4;
                                                taken by the next ``sof``
0x02     ``fill_threshold``   RW      0x0020    14:0, largest Z difference for a hole fill;
                                                15 ``fill_disable`` (release 2.3, reset 0):
                                                1 fills no hole; earlier releases ignore
                                                it and read 0
0x03     ``fx``               RW      0x7D00    UQ9.7, horizontal focal length in pixels
0x04     ``fy``               RW      0x7D00    UQ9.7, vertical focal length in pixels
0x05     ``cx``               RW      0x5000    UQ9.7, principal point column
0x06     ``cy``               RW      0x3C00    UQ9.7, principal point row
0x08     ``grid_address``     RW      0x0000    row 8:5 (0 to 15), column 4:0 (0 to 20);
                                                a write reads that grid entry into
                                                ``grid_x``, ``grid_y`` and ``grid_z``
0x09     ``grid_x``           RW      0x0000    x of the entry, Q1.15
0x0A     ``grid_y``           RW      0x0000    y of the entry, Q1.15
0x0B     ``grid_z``           RW      0x0000    z of the entry, Q1.15; a write stores
                                                {z, y, x} and moves the address on, and
                                                leaves ``grid_x``, ``grid_y`` and
                                                ``grid_z`` as written; a read returns z,
                                                moves the address on and reads the next
                                                entry
0x0C     ``status``           R/W1C   0x0000    sticky: 0 ``short_line``, 1 ``long_line``,
                                                2 ``early_sof``, 3 ``extra_line``,
                                                4 ``wait_sof``, 5 ``point_dropped``,
                                                6 ``near_range`` (release 1.2)
0x0D     ``drop_count``       R/W     0x0000    dropped points, saturates at 0xFFFF;
                                                any write clears it
0x0E     ``min_range``        RW      0x0000    release 1.2: near limit, in the range's
                                                units (0.25 mm per LSB); a pixel whose
                                                range is below it is near; taken by the
                                                next ``sof``
0x10     ``bist_status``      R       0x0000    5:0 fail bit of RAM 0 to 5, 8 done,
                                                9 running
0x11     ``bist_control``     RW      0x0000    2:0 RAM whose expected data is inverted,
                                                3 inversion enable
=======  ===================  ======  ========  ==============================================

Moving the grid address on means column + 1, and after column 20 column 0 of
the next row, and after row 15 row 0. Columns 21 to 31 address no grid entry
and must not be used. A status event in the cycle of a write-1-to-clear sets
its bit, and a drop in the cycle of a ``drop_count`` write leaves the count at
1.

Where requests meet
-------------------

=====================================  ================================================
requests                               outcome
=====================================  ================================================
a splat read and the writes of the     the point takes the youngest of the last three
three points ahead of it on one word   results on that bank and address, written or not
two points on one window word in       each sees the result of the one before; no stall
consecutive cycles
drain read and splat read, one bank    the splat read wins port A; the drain reads
                                       another word of its lookahead
splat reads of one bank on up to       release 1.3: no pause inside a row, nor before
three edges in a row, as a row is      a row released by the margin of the Drain
drained                                section; after an idle drain a row may pause
                                       before its first pixel only
splat reads of one bank on four or     any pixel of a row may be delayed, in every
more edges in a row                    release
drain clear and splat write, one bank  the splat write wins port B; the clear waits in
                                       its queue. A point that writes nothing leaves
                                       port B to the clear
drain and splat on one word            cannot happen: released rows take no splats
ring grid write and column fetch, one  the grid write wins; the fetch is one cycle later
ray RAM                                and the prefetched columns become stale
grid write during a frame              the columns in use keep their values; the line
                                       switches once, from old entries to new ones, at
                                       a column beyond them; the next line start
                                       fetches again and waits
ring access during a core reset        no request is pushed; the packet passes as
                                       received, unanswered
ring access during a ring reset        input ignored, ``ring_out_valid`` low
register write and a frame in flight   fx, fy, cx, cy and bits 14:0 of
                                       ``fill_threshold`` act from the next point or
                                       row; D from the next ``sof``
``fill_disable`` write with a row      release 2.3: the row switches once, at one
draining                               column; every pixel that the fill stage forms
                                       after the write's edge follows the new value,
                                       while bits 14:0 act from the next row
``min_range`` write and a frame in     release 1.2: the frame keeps the value it took
flight                                 at its ``sof``; the write acts from a later
                                       ``sof``, by the rule at the ports in the
                                       specification's Configuration changes
near event and a ``status`` write of   release 1.2: bit 6 stays set, as for the other
1 to bit 6 in one cycle                events
BIST and traffic                       traffic stops when the synchronized
                                       ``mbist_en`` rises; what was in flight is lost
``sof`` and ``eol`` on one word        pixel (0, 0) ends line 0; a short line
=====================================  ================================================

Resets alone
------------

Each reset must be held low for at least five cycles of ``ring_clk``
(100 ns), so that the other domain's copy is seen before the domain restarts.

=====================  ===========================================================
event                  outcome
=====================  ===========================================================
core reset alone       Outputs ``depth_ready``, ``point_valid`` and ``rect_valid``
                       fall; registers return to reset values; both ring FIFOs are
                       emptied at both ends; the ring node passes every packet and
                       answers none of its own; after release a 240-cycle sweep
                       clears the window, then words are dropped until a ``sof``.
                       The grid RAMs keep their contents.
ring reset alone       ``ring_out_valid`` falls and input is ignored; both ring
                       FIFOs are emptied at both ends; core registers and traffic
                       carry on. After release the node passes nothing until it
                       has seen an idle input word.
access cut by a reset  An access in flight when either reset asserts may have
                       been carried out although it passes unanswered. After a
                       core reset only a grid write can show it, in the entry
                       that it addressed.
either reset released  Every other access is carried out exactly when it is
                       answered. The ring side sees a core reset end two to
                       three ring cycles after ``rst_n`` rises; a packet
                       captured before that passes unanswered and is not carried
                       out, and every later one is answered. After a ring reset
                       the first packet that follows an idle is answered.
=====================  ===========================================================
