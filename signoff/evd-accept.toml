include = "signoff/evd-fast.limits.toml"
design = "build/accept/design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# Scan ports, 40% of their clock's period each way in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "cov_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "feed_in*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "feed_out*"
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Memory banks, with antenna areas on their inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/accept/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*"]
reason = "The macro's typical-only view limits its address pins to 0.04 ns, which no cell of the kit meets at the slow corner (a buf_16 gives 49 ps into the pin alone). Each pin is driven from a register placed beside it and held to the constraints' 0.75 ns."

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in after the floorplan and stitched by place after global placement; the ports stand in the RTL with the outputs tied low."

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset pin is sampled by its own two-stage reset synchronizer, which releases and asserts the domain's reset on its own clock."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In test mode the tester drives both resets straight from their pins and holds them still while it shifts."

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "Each request and acknowledge is a level held until the far side answers, and is sampled by a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held", "u_status_sync.held"]
reason = "The held word stays still from before its request rises until the acknowledge returns, and the far side captures it through a clock gate opened by its synchronized request or acknowledge."

# Supply feeds at the west and east ends of every met5 strap, where the chip's grid joins the block
[power]
sources.VDD = [
  ["met5", 11.0, 51.68], ["met5", 3051.5, 51.68], ["met5", 11.0, 92.48], ["met5", 3051.5, 92.48],
  ["met5", 11.0, 133.28], ["met5", 3051.5, 133.28], ["met5", 11.0, 174.08], ["met5", 3051.5, 174.08],
  ["met5", 11.0, 214.88], ["met5", 3051.5, 214.88], ["met5", 11.0, 255.68], ["met5", 3051.5, 255.68],
  ["met5", 11.0, 296.48], ["met5", 3051.5, 296.48], ["met5", 11.0, 337.28], ["met5", 3051.5, 337.28],
  ["met5", 11.0, 378.08], ["met5", 3051.5, 378.08], ["met5", 11.0, 418.88], ["met5", 3051.5, 418.88],
  ["met5", 11.0, 459.68], ["met5", 3051.5, 459.68], ["met5", 11.0, 500.48], ["met5", 3051.5, 500.48],
  ["met5", 11.0, 541.28], ["met5", 3051.5, 541.28], ["met5", 11.0, 582.08], ["met5", 3051.5, 582.08],
  ["met5", 11.0, 622.88], ["met5", 3051.5, 622.88], ["met5", 11.0, 663.68], ["met5", 3051.5, 663.68],
  ["met5", 11.0, 704.48], ["met5", 3051.5, 704.48], ["met5", 11.0, 745.28], ["met5", 3051.5, 745.28],
  ["met5", 11.0, 786.08], ["met5", 3051.5, 786.08], ["met5", 11.0, 826.88], ["met5", 3051.5, 826.88],
  ["met5", 11.0, 867.68], ["met5", 3051.5, 867.68], ["met5", 11.0, 908.48], ["met5", 3051.5, 908.48],
  ["met5", 11.0, 949.28], ["met5", 3051.5, 949.28], ["met5", 11.0, 990.08], ["met5", 3051.5, 990.08],
  ["met5", 11.0, 1030.88], ["met5", 3051.5, 1030.88], ["met5", 11.0, 1071.68], ["met5", 3051.5, 1071.68],
  ["met5", 11.0, 1112.48], ["met5", 3051.5, 1112.48], ["met5", 11.0, 1153.28], ["met5", 3051.5, 1153.28],
  ["met5", 11.0, 1194.08], ["met5", 3051.5, 1194.08], ["met5", 11.0, 1234.88], ["met5", 3051.5, 1234.88],
  ["met5", 11.0, 1275.68], ["met5", 3051.5, 1275.68], ["met5", 11.0, 1316.48], ["met5", 3051.5, 1316.48],
  ["met5", 11.0, 1357.28], ["met5", 3051.5, 1357.28], ["met5", 11.0, 1398.08], ["met5", 3051.5, 1398.08],
  ["met5", 11.0, 1438.88], ["met5", 3051.5, 1438.88], ["met5", 11.0, 1479.68], ["met5", 3051.5, 1479.68],
  ["met5", 11.0, 1520.48], ["met5", 3051.5, 1520.48]
]
sources.VSS = [
  ["met5", 11.0, 31.28], ["met5", 3051.5, 31.28], ["met5", 11.0, 72.08], ["met5", 3051.5, 72.08],
  ["met5", 11.0, 112.88], ["met5", 3051.5, 112.88], ["met5", 11.0, 153.68], ["met5", 3051.5, 153.68],
  ["met5", 11.0, 194.48], ["met5", 3051.5, 194.48], ["met5", 11.0, 235.28], ["met5", 3051.5, 235.28],
  ["met5", 11.0, 276.08], ["met5", 3051.5, 276.08], ["met5", 11.0, 316.88], ["met5", 3051.5, 316.88],
  ["met5", 11.0, 357.68], ["met5", 3051.5, 357.68], ["met5", 11.0, 398.48], ["met5", 3051.5, 398.48],
  ["met5", 11.0, 439.28], ["met5", 3051.5, 439.28], ["met5", 11.0, 480.08], ["met5", 3051.5, 480.08],
  ["met5", 11.0, 520.88], ["met5", 3051.5, 520.88], ["met5", 11.0, 561.68], ["met5", 3051.5, 561.68],
  ["met5", 11.0, 602.48], ["met5", 3051.5, 602.48], ["met5", 11.0, 643.28], ["met5", 3051.5, 643.28],
  ["met5", 11.0, 684.08], ["met5", 3051.5, 684.08], ["met5", 11.0, 724.88], ["met5", 3051.5, 724.88],
  ["met5", 11.0, 765.68], ["met5", 3051.5, 765.68], ["met5", 11.0, 806.48], ["met5", 3051.5, 806.48],
  ["met5", 11.0, 847.28], ["met5", 3051.5, 847.28], ["met5", 11.0, 888.08], ["met5", 3051.5, 888.08],
  ["met5", 11.0, 928.88], ["met5", 3051.5, 928.88], ["met5", 11.0, 969.68], ["met5", 3051.5, 969.68],
  ["met5", 11.0, 1010.48], ["met5", 3051.5, 1010.48], ["met5", 11.0, 1051.28], ["met5", 3051.5, 1051.28],
  ["met5", 11.0, 1092.08], ["met5", 3051.5, 1092.08], ["met5", 11.0, 1132.88], ["met5", 3051.5, 1132.88],
  ["met5", 11.0, 1173.68], ["met5", 3051.5, 1173.68], ["met5", 11.0, 1214.48], ["met5", 3051.5, 1214.48],
  ["met5", 11.0, 1255.28], ["met5", 3051.5, 1255.28], ["met5", 11.0, 1296.08], ["met5", 3051.5, 1296.08],
  ["met5", 11.0, 1336.88], ["met5", 3051.5, 1336.88], ["met5", 11.0, 1377.68], ["met5", 3051.5, 1377.68],
  ["met5", 11.0, 1418.48], ["met5", 3051.5, 1418.48], ["met5", 11.0, 1459.28], ["met5", 3051.5, 1459.28],
  ["met5", 11.0, 1500.08], ["met5", 3051.5, 1500.08]
]

[files]
synth = "build/accept/synth/evd.v"
def = "build/accept/layout/results/sky130hd/evd/base/6_final.def"
gds = "build/accept/layout/results/sky130hd/evd/base/6_final.gds"

# From reset, with no write to ROTATION_LIMIT, every matrix ends within 12,000 cycles with one lane
[[goal]]
figure = "bench_capped_cycles_per_matrix"
max = 12000

# Hand-off views of release 4.1: release 1.0's pins and obstructions (make accept-abstract), with the antenna
# figures of its own wires, and timing models of its own
[[rebuilt]]
committed = "views/4.1/evd.lef"
built = "build/accept/views/out/evd.lef"

[[rebuilt]]
committed = "views/4.1/evd_ss_100C_1v60.lib"
built = "build/accept/views/out/evd_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/4.1/evd_tt_025C_1v80.lib"
built = "build/accept/views/out/evd_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/4.1/evd_ff_n40C_1v95.lib"
built = "build/accept/views/out/evd_ff_n40C_1v95.lib"
