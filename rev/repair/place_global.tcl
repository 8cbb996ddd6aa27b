# At 0.60 the 2.4 netlist's clear queues, port address registers and drain
# entries (about 500 cells) went below the lower banks, 250 um from the RAM
# pins that they serve, and their wires overflowed the gap between the lower
# banks at global route. So did the 2.3 netlist's. At 0.65 they stay in the
# channel between the bank rows.
set placement_density 0.65
source flow/place_global.tcl
