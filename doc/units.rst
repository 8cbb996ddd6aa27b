Glasseye-LDC units
==================

The top level ``glasseye_ldc`` holds the reset synchronizers, the six RAM
wrappers and five units. This note gives the signals between the units and
their timing. Every signal is in the ``clk`` domain unless said otherwise, and
every unit is reset by the synchronized core reset.

====================  =========================================================
unit                  content
====================  =========================================================
``point_path``        P0 to P5, ray interpolator and column engine, point
                      converter, projector, line start checks, grid access
``window_unit``       splat engine S0 to S4, slot states and release, drain
                      with hole fill, clear queue, post-reset sweep, rectified
                      output
``ring_node``         ring side (framing, delay line), both asynchronous FIFOs,
                      reset copies between the domains
``register_file``     registers, status and drop count, grid address and data
``mbist_controller``  March C- sequencer, comparators at each RAM, traffic
                      halt
====================  =========================================================

Halt
----

``traffic_halt`` rises one cycle after the synchronized ``mbist_en`` is first
seen high and stays high until a core reset. While it is high ``point_path``
and ``window_unit`` drive ``depth_ready``, ``point_valid`` and ``rect_valid``
low, drive every functional RAM enable low, and discard what they hold.

Tokens
------

``point_path`` sends at most one token a cycle. The ``token_*`` signals are
registers and are read in the cycle where ``token_valid`` is high.

=========================  ====================================================
signal                     meaning
=========================  ====================================================
``token_valid``            a token this cycle
``token_close``            close token of an early ``sof``; carries no point
``token_sof``              the pixel carried ``sof``
``token_eol``              the pixel carried ``eol``
``token_line``             line L of the pixel, 0 to 239; for a close token,
                           Lmax of the frame it closes
``token_displacement``     D of the token's frame
``token_in_range``         pixel column 319 or less
``token_projected``        in range and Z > 0
``token_u``, ``token_v``   u' and v', 12 bits signed, valid when projected
``token_z``                Z[14:0], valid when projected
=========================  ====================================================

Tokens are sent for every accepted pixel of lines 0 to 239 of an open frame,
in acceptance order, and for close tokens. Pixels of lines 240 and beyond, and
words dropped while waiting for ``sof``, send none. A token leaves the
projector a fixed number of cycles after its pixel left P4; ``window_unit``
relies only on the order.

``window_unit`` counts a drop (``event_point_dropped``) for a token that is in
range and is not projected, lands off the grid, or lands outside L - D to
L + D. A token out of range is neither written nor counted.

Window slots
------------

``slot_free`` is a register: bit s is high while slot s is free.
``point_path`` raises ``slot_open_valid`` for one cycle, with
``slot_open_mask``, in the cycle where it accepts the first pixel of a line
into P0: the slot of row v + D, or for a ``sof`` pixel the slots of rows 0 to
D. It opens only free slots. The slots are open from the next edge, so
``slot_free`` shows them busy in the following cycle. ``window_ready`` rises
when the post-reset sweep ends and stays high.

Register access
---------------

``ring_node`` raises ``reg_request_valid`` for one cycle with write, address
and data. ``register_file`` answers with ``reg_answer_valid`` on the next
cycle, with the read data (0 for a write). A write takes effect on the edge
that ends the request cycle. Requests are at least four cycles apart.

Grid access
-----------

``register_file`` raises ``grid_request_valid`` for one cycle with write, row,
column and data ({z, y, x}). ``point_path`` writes the entry, or reads it and
returns it with ``grid_answer_valid`` for one cycle, within four cycles.
Requests are at least four cycles apart. Row r goes to ray RAM r mod 2 at
address 21 * (r / 2) + column.

Status events
-------------

``event_*`` are one-cycle pulses that set the sticky bits of ``status``;
``event_point_dropped`` also counts in ``drop_count``. They may be high on
consecutive cycles.
From release 1.2 P0 also registers ``event_near_range`` with its other
events, on the free clock, and the register file keeps status bit 6 on the
free clock with the other status bits. ``min_range`` sits with the other
configuration registers on the register file's gated clock, and its working
copy in P0 on the free clock.

RAM ports
---------

Functional ports follow the RAM datasheet: an access on the edge where the
memory enable is high, read data on the output after that edge. Port A of a
bank is read by the splat engine and the drain, port B is written by the
splat engine and the clear queue, and the sweep writes zeros on both.
``mbist_controller`` owns every BIST pin, BIST_EN included, and registers the
read data of each RAM in its own comparator beside the RAM.
