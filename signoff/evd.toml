include = "signoff/evd.limits.toml"
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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

[files]
synth = "build/flow/synth/evd.v"
