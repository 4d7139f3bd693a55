# Sign-off settings of the four-channel derivative miastko_llrf_4ch that its configuration and its clock trunk ECO's
# configuration share: modes, macros, inserted scan, crossings and goals. Every register of miastko_llrf sits one
# instance deeper, under the wrapper's instance u_llrf, so the crossings name it. Each configuration includes this
# file beside the derivative's locked limits and power file, and names its own files.
design = "designs/miastko_llrf_4ch.json"
# some 70,000 cells and eight SRAMs: every tool gets three times its usual time
patience = 3

# The constraints read the derates and limits that the flow tightens (flow/tighten.py) from TIGHTEN_DIR, which is the
# derivative's own build folder here, wherever the sign-off is started from.
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]
vars = { AGING = "1", TIGHTEN_DIR = "build/4ch/flow/tighten" }

[[mode]]
name = "func_fresh"
sdc = ["sdc/func.sdc"]
vars = { AGING = "0", TIGHTEN_DIR = "build/4ch/flow/tighten" }

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]
vars = { AGING = "1", TIGHTEN_DIR = "build/4ch/flow/tighten" }

[[mode]]
name = "shift_fresh"
sdc = ["sdc/shift.sdc"]
vars = { AGING = "0", TIGHTEN_DIR = "build/4ch/flow/tighten" }

# The scan ports also carry their chain ends in functional mode, timed to a quarter of their clock's period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_fresh"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "muxed scan flip-flops replace the plain ones at the floorplan and are stitched into eight chains after global placement"

# crossings, as the specification gives them under Clocks and Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_llrf.u_core_reset_sync.capture", "u_llrf.u_core_reset_sync.release_n"]
modes = ["func", "func_fresh"]
reason = "the pin reset is asserted at once and released through two core_clk flip-flops"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_llrf.u_link_reset_sync.capture", "u_llrf.u_link_reset_sync.release_n"]
modes = ["func", "func_fresh"]
reason = "the pin reset is asserted at once and released through two link_clk flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_llrf.u_core_reset_sync.release_n", "u_llrf.u_link_reset_sync.release_n"]
reason = "each domain's reset is brought into the other by two flip-flops, on assertion and release, to stop and clear its FIFO side"

[[crossing]]
scheme = "synchroniser"
from = ["u_llrf.u_inbound_fifo.read_gray", "u_llrf.u_inbound_fifo.write_gray", "u_llrf.u_outbound_fifo.read_gray", "u_llrf.u_outbound_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a push or pop, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_llrf.u_inbound_fifo.gen_row[*].row_word", "u_llrf.u_outbound_fifo.gen_row[*].row_word"]
reason = "FIFO words are written a cycle before the write pointer moves and read only where the synchronized write pointer shows them"

# the block's share of the 2% IR limit per rail; the chip takes the rest, from its supply to the feed points
[[goal]]
figure = "ir_drop_pct"
max = 0.5

# no power goal: the workload power is recorded only (about 60 mW expected from release 1.2's 49.9 mW and a fourth
# channel), as the specification's section on the derivative sets
