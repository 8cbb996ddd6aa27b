include = "signoff/glasseye_ldc.limits.toml"
design = "rev/repair/design.json"
patience = 2                           # a 2.6 mm2 core with six RAMs

# A trial layout can be judged with -D layout_dir=FOLDER, and an earlier
# stage's netlist with -D stage=7_detail (no GDS then: --only the logic and
# timing checks).
[vars]
layout_dir = "build/repair/flow"
stage = "final"

[files]
synth = "$layout_dir/1_synth.v"
def = "$layout_dir/$stage.def"
gds = "$layout_dir/final.gds"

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
from = ["u_ring_node.u_request_fifo.storage", "u_ring_node.u_answer_fifo.storage"]
reason = "FIFO words, held in the write domain with no reset and read only once the synchronized write pointer shows them; a reset of the write side clears its pointer, and the read side's two-flop copy of that reset arrives no later than the cleared pointer can pass the three-stage synchronizer"


# WAKE-UP RUNS
# Directed runs of the gated units' wake-up, closing and reset, on the same
# top as the block's bench. They count for coverage and mutants.
[[extra_bench]]
top = "wakeup_tb"
files = ["build/repair/src/tb/ring_agent.sv", "rev/low_power/tb/wakeup_tb.sv"]
plusargs = [
    "+test=idle +cases=build/repair/src/tests/cases",
    "+test=segment_phase +cases=build/repair/src/tests/cases",
    "+test=closed_access +cases=build/repair/src/tests/cases",
    "+test=reset_closed,reset_streaming +cases=build/repair/src/tests/cases",
    "+test=bist_closed,bist_streaming +cases=build/repair/src/tests/cases",
    "+test=ready_rise +cases=build/repair/src/tests/cases",
    "+test=sof_wait +cases=build/repair/src/tests/cases",
    "+test=closed_access,sof_wait +seed=4 +cases=build/repair/src/tests/cases"
]

# POWER
# The core clock is gated by activity (release 2.0). The workload figure
# must come out at least 1.5 mW under release 1.3's 35.52 mW on the same
# run, corner and mode; the run record "Power on 1.3" derives the bound.
[[goal]]
figure = "power_mw"
max = 34.0

# The spread of clock arrivals at the registers of clk at the slow corner
# must not exceed release 1.3's.
[[goal]]
figure = "clock_skew_ns"
max = 0.22
