include = ["signoff/glasseye_ldc_row_start.limits.toml", "eco/row_start/frozen.toml"]
design = "eco/row_start/design.json"
patience = 2                           # a 2.6 mm2 core with six RAMs

[files]
synth = "build/eco/row_start/flow/1_synth.v"
def = "build/eco/row_start/flow/final.def"
gds = "build/eco/row_start/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/glasseye_ldc.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/glasseye_ldc.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/glasseye_ldc.sdc"]

# TEST STRUCTURES
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

# CROSSINGS
# clk and ring_clk are asynchronous. Each reset asserts asynchronously and
# releases through its own two-flop synchronizer, which scan_mode bypasses.
# mbist_en has no entry: case analysis holds it in every mode that is
# searched, so no crossing starts there. In scan_shift case analysis holds
# the resets too, as the tester does while it shifts.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, released through u_core_reset and u_ring_reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_ring_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other through a two-flop reset copy"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "u_core_reset.stage2", "u_ring_reset.stage2"]
modes = ["mbist"]
reason = "BIST runs with scan_mode low, so the resets and their copies pass their synchronizers as in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request_fifo.write_gray", "u_ring_node.u_request_fifo.read_gray",
        "u_ring_node.u_answer_fifo.write_gray", "u_ring_node.u_answer_fifo.read_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, each into a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request_fifo.storage", "u_ring_node.u_request_fifo.written",
        "u_ring_node.u_answer_fifo.storage", "u_ring_node.u_answer_fifo.written"]
reason = "FIFO words, held in the write domain and read only once the synchronized write pointer shows them; the write side's reset clears them asynchronously, so a word read on the edge where that clear lands can be taken part-cleared, which release 2.4 mends"


# ECO
# The layout starts from the routed release 1.2 database and keeps its
# ports, pins, outline, placement and clock tree. The patch adds no flop and
# removes no gate, so eco/row_start/frozen.toml names no exception.
[frozen]
start = "build/eco/near_range/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 is a functional ECO on the routed 1.2 layout"

# The trial ECO added 9 cells (8 for the second word's state and the AND
# gate on the load condition) and removed none; its timing round added no
# buffer. The bounds leave room for a timing round of a few buffers. Old
# cells are locked while new ones are placed and held while the round
# sizes, so none may move or change size.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
