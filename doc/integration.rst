Integration notes
=================

These notes are for the chip team that places ``glasseye_ldc``. The block is
one flat hard macro with its own six SRAMs. The ports, registers and their
behaviour are in the interface description, and the formats in the
specification.

Views
-----

``make views`` builds the hand-off views under ``build/views/`` from a clean
checkout: GDS, LEF, Liberty at the slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) corners, the netlist, SPEF per corner and the SDC. Each Liberty view is
written in a session of its own with only its corner loaded, from the SDC
without its driving-cell lines, so the fast view carries the fast
clock-to-output.

Physical
--------

- The outline is a rectangle of about 1.6:1, long east-west. The south-east
  corner, a fifth of the width by a quarter of the height, holds no cells,
  signal wires or straps and shows free in the LEF, for the temperature sensor
  and process monitor.
- Signals use Metal1 to Metal5. The supply pins (VDD, VSS) are TopMetal1
  straps running north-south. TopMetal2 is left to the chip, which joins the
  block's straps from there.
- ``depth_*`` pins are on the west edge; ``point_*`` and ``rect_*`` on the
  east edge north of the keep-out; ``ring_*``, ``scan_*``, ``mbist_*``,
  ``clk`` and ``rst_n`` on the north edge over the west column.

Timing
------

==================  ======================================================
interface           budget outside the block
==================  ======================================================
``depth_*``         3.5 ns in and out of the 8.70 ns ``clk`` period
``point_*``         4.35 ns in and out, the host interface across the die
``rect_*``          4.35 ns in and out
``ring_*``          8.0 ns in and out of the 20 ns ``ring_clk`` period
==================  ======================================================

Budgets count from the mean clock arrival at the block's port registers.
``clk`` and ``ring_clk`` are asynchronous; ``rst_n``, ``ring_rst_n`` and
``mbist_en`` are asynchronous inputs behind synchronizers. Each reset must be
held low for at least 100 ns. Every output is driven from a register.

Test
----

- Scan: ``scan_mode`` high bypasses the reset synchronizers, ``scan_en`` high
  shifts and opens every clock gate. Eight chains run from ``scan_in[i]`` to
  ``scan_out[i]``, seven on ``clk`` and one on ``ring_clk``. Shift runs at
  25 MHz.
- Memory BIST: raise ``mbist_en`` and wait for ``mbist_done`` (about 20,500
  core cycles); ``mbist_fail`` is the OR of one sticky fail bit per RAM,
  which the ring can read. Leave BIST by lowering ``mbist_en`` and then
  resetting the core, and load the ray grid again.

Power
-----

The static IR-drop limit of 3% per rail is the block's share. The chip's own
drop to the block's TopMetal1 pins adds to it, so the chip grid must be sized
for its own share on top.
