include = "signoff/ulva_fec.limits.toml"
design = "design.json"
# About 120,000 cells after the tree and hold repair, so every tool gets four
# times its usual time-out.
patience = 4

# The flow variant whose database is judged: -D variant=timing for another.
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/ulva_fec/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/ulva_fec/$variant/6_final.odb"
gds = "build/flow/results/asap7/ulva_fec/$variant/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# PORT BUDGETS NOT IN THE LOCKED LIMITS
# The reverse handshakes take their bus's budget, and every port is driven by a
# BUFx4 and loads 4 fF, as the plan's port section states. In shift mode every
# port has 40% of the 10 ns scan period.
[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["job_ready"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.410]

# The scan ports keep a budget in functional mode too, where the last flop
# of each chain drives scan_out: chain 7 runs on pclk and takes the APB's
# budget, the others the LLR port's.
[[timing.port]]
name = ["scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-flop reset synchronizer in each clock domain that uses them"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode routes the reset pins around their synchronizers so that the tester owns reset; both pins are held inactive while the chains shift"

# CONFIGURATION, PCLK TO CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_toggle"]
reason = "toggle that flips on every CONFIG write and once after an APB reset, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.job_enable", "u_apb.early_stop", "u_apb.iteration_limit"]
reason = "CONFIG values held in pclk and copied into clk only when the synchronized toggle differs from the core reference; the copy is reset with the APB side to the CONFIG reset values and never loaded otherwise"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.done_reference"]
reason = "acknowledge toggle of the block-done event, taken back into clk by a two-flop synchronizer; the next status beat waits for it"

# BLOCK DONE, CLK TO PCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_done_event.done_toggle"]
reason = "block-done toggle, flipped when a status beat is taken, held until acknowledged and cleared by the APB reset, taken into pclk by a two-flop synchronizer whose input the APB reset gates to empty it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_done_event.done_converged", "u_apb.u_done_event.done_at_cap", "u_apb.u_done_event.done_error"]
reason = "last block's result bits, held with the block-done toggle and sampled in pclk only on an edge of the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_done_event.core_reset_level"]
reason = "core reset level for STATUS bit 0, taken into pclk by a two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are inserted and stitched in layout; the RTL declares the ports and ties the outputs low"
