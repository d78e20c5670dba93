include = "signoff/evd.limits.toml"
design = "build/eco/design.json"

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
synth = "build/eco/synth/evd.v"
def = "build/eco/layout/results/sky130hd/evd/base/6_final.def"
gds = "build/eco/layout/results/sky130hd/evd/base/6_final.gds"

# The rotation limit bounds every matrix to 12,000 cycles with one lane
[[goal]]
figure = "bench_capped_cycles_per_matrix"
max = 12000

# What the change must leave as the frozen layout has it
[frozen]
start = "build/flow/layout/results/sky130hd/evd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5"]
except = [
  # new flops of the rotation limit, each joined to the clock tree at a leaf near registers of its own clock
  # (each opening bracket is written as *, so that the names match as patterns)
  "u_config_sync.configuration*33]$_DFF_PP0_", "u_config_sync.configuration*34]$_DFF_PP0_", "u_config_sync.configuration*35]$_DFF_PP0_", "u_config_sync.configuration*36]$_DFF_PP0_",
  "u_config_sync.configuration*37]$_DFF_PP0_", "u_config_sync.configuration*38]$_DFF_PP0_", "u_config_sync.configuration*39]$_DFF_PP0_", "u_config_sync.configuration*40]$_DFF_PP0_",
  "u_config_sync.configuration*41]$_DFF_PP0_", "u_config_sync.configuration*42]$_DFF_PP1_", "u_config_sync.configuration*43]$_DFF_PP0_", "u_config_sync.configuration*44]$_DFF_PP0_",
  "u_config_sync.configuration*45]$_DFF_PP0_", "u_config_sync.configuration*46]$_DFF_PP0_", "u_config_sync.configuration*47]$_DFF_PP0_", "u_config_sync.configuration*48]$_DFF_PP0_",
  "u_config_sync.held*33]$_DFF_P_", "u_config_sync.held*34]$_DFF_P_", "u_config_sync.held*35]$_DFF_P_", "u_config_sync.held*36]$_DFF_P_",
  "u_config_sync.held*37]$_DFF_P_", "u_config_sync.held*38]$_DFF_P_", "u_config_sync.held*39]$_DFF_P_", "u_config_sync.held*40]$_DFF_P_",
  "u_config_sync.held*41]$_DFF_P_", "u_config_sync.held*42]$_DFF_P_", "u_config_sync.held*43]$_DFF_P_", "u_config_sync.held*44]$_DFF_P_",
  "u_config_sync.held*45]$_DFF_P_", "u_config_sync.held*46]$_DFF_P_", "u_config_sync.held*47]$_DFF_P_", "u_config_sync.held*48]$_DFF_P_",
  "u_job_sequencer.rotation_limit*0]$_DFF_P_", "u_job_sequencer.rotation_limit*10]$_DFF_P_", "u_job_sequencer.rotation_limit*11]$_DFF_P_", "u_job_sequencer.rotation_limit*12]$_DFF_P_",
  "u_job_sequencer.rotation_limit*13]$_DFF_P_", "u_job_sequencer.rotation_limit*14]$_DFF_P_", "u_job_sequencer.rotation_limit*15]$_DFF_P_", "u_job_sequencer.rotation_limit*1]$_DFF_P_",
  "u_job_sequencer.rotation_limit*2]$_DFF_P_", "u_job_sequencer.rotation_limit*3]$_DFF_P_", "u_job_sequencer.rotation_limit*4]$_DFF_P_", "u_job_sequencer.rotation_limit*5]$_DFF_P_",
  "u_job_sequencer.rotation_limit*6]$_DFF_P_", "u_job_sequencer.rotation_limit*7]$_DFF_P_", "u_job_sequencer.rotation_limit*8]$_DFF_P_", "u_job_sequencer.rotation_limit*9]$_DFF_P_",
  "u_ring_node.rotation_limit*0]$_DFFE_PP0P_", "u_ring_node.rotation_limit*10]$_DFFE_PP0P_", "u_ring_node.rotation_limit*11]$_DFFE_PP0P_", "u_ring_node.rotation_limit*12]$_DFFE_PP0P_",
  "u_ring_node.rotation_limit*13]$_DFFE_PP0P_", "u_ring_node.rotation_limit*14]$_DFFE_PP0P_", "u_ring_node.rotation_limit*15]$_DFFE_PP0P_", "u_ring_node.rotation_limit*1]$_DFFE_PP0P_",
  "u_ring_node.rotation_limit*2]$_DFFE_PP0P_", "u_ring_node.rotation_limit*3]$_DFFE_PP0P_", "u_ring_node.rotation_limit*4]$_DFFE_PP0P_", "u_ring_node.rotation_limit*5]$_DFFE_PP0P_",
  "u_ring_node.rotation_limit*6]$_DFFE_PP0P_", "u_ring_node.rotation_limit*7]$_DFFE_PP0P_", "u_ring_node.rotation_limit*8]$_DFFE_PP0P_", "u_ring_node.rotation_limit*9]$_DFFE_PP1P_",
  # new leaf buffers of the gated clock trees, which drive new flops beside the existing leaves
  "eco_clock_*",
  # the gates of the old cones that drive nothing after the change, as the ECO's sweep lists them
  "_054768_", "_054769_", "_058006_", "_058007_", "_058008_", "_058009_", "_058016_", "_058017_",
  "_058118_", "_061550_", "_063776_", "_063777_", "_064164_", "_064403_", "_064404_", "_064405_",
  "_064406_", "_064407_", "_064408_", "_064409_", "_064410_", "_064861_", "_064877_", "_065016_",
  "_065017_", "_065019_", "_065020_", "_065021_", "_065022_", "_065023_", "_065024_", "_065025_",
  "_065026_", "_065027_", "_065028_", "_065029_", "_065030_", "_065031_", "_065032_", "_065033_",
  "_065034_", "_065035_", "_065036_", "_065037_", "_065038_", "_065039_", "_065040_", "_065041_",
  "_065042_", "_065043_", "_065044_", "_065045_", "_065046_", "_065047_", "_065048_", "_065049_",
  "_065050_", "_065051_", "_065052_", "_065053_", "_065054_", "_065055_", "_065056_", "_065057_",
  "_065114_", "_065185_", "_071597_", "_071665_", "_071666_", "_071729_", "_071730_", "_071839_",
  "_071942_", "_071944_", "_072213_", "_072214_", "_074239_", "_074240_", "_074630_", "_074631_",
  "_074632_", "_074771_", "_074772_", "_074773_", "_074774_", "_074775_", "_074776_", "_074777_",
  "_074778_", "_074779_", "_074780_", "_074781_", "_074782_", "_074783_", "_074784_", "_074785_",
  "_074786_", "_074787_", "_074788_", "_074789_", "_074790_", "_074791_", "_074792_", "_079387_",
  "_079436_", "_079655_", "_081481_", "_081496_", "_081607_", "_081647_", "_081648_", "_081649_",
  "_081653_", "_081906_", "_081907_", "_081908_", "_081914_", "_081953_", "_086055_", "_087401_",
  "_087402_", "_087403_", "_087404_", "_087405_", "_087449_", "_087450_", "_087451_", "_087452_",
  "_087453_", "_087454_", "_087455_", "_087456_", "_087457_", "_087458_", "_087574_", "_087578_",
  "_087579_", "_087580_", "_087581_", "_087582_", "_087583_", "_087584_", "_087585_", "_087586_",
  "_087614_", "_087615_", "_087642_", "_087661_", "_087662_", "_087716_", "_091008_", "_091009_",
  "_091069_", "_091070_", "_091071_", "_091072_", "_091073_", "_091074_", "_091075_", "_091076_",
  "_091077_", "_091078_", "_091079_", "_091080_", "_091081_", "_091082_", "_091083_", "_091084_",
  "_092273_", "_092276_", "_092348_", "_092349_", "_092520_", "_092577_", "_095980_", "_095981_",
  "_095982_", "_095983_", "_095984_", "_095985_", "_095986_", "_095987_", "_095988_", "_095989_",
  "_095990_", "_095991_", "_095992_", "_095993_", "_095994_", "_095995_", "_095996_", "_097775_",
  "_097776_", "_097777_", "_097778_", "_097779_", "_097780_", "_097781_", "_097782_", "_097783_",
  "_097784_", "_097785_", "_097786_", "_097787_", "_097788_", "_097789_", "_097790_", "_097791_",
  "_097792_", "_097793_", "_097794_", "_097795_", "_097796_", "_097797_", "_097798_", "_097799_",
  "_097800_", "_097801_", "_097835_", "_097836_", "load_slew2030", "load_slew2031", "load_slew3942", "load_slew4131",
  "load_slew4132", "load_slew4161", "load_slew4162", "load_slew4226", "load_slew4276", "load_slew4292", "load_slew4327", "load_slew4328",
  "rebuffer8729", "rebuffer8991", "rebuffer9011", "rebuffer9647", "rebuffer9648", "rebuffer9649", "rebuffer9650", "rebuffer10034",
  "rebuffer10664", "rebuffer11064", "remap17397", "remap17398",
]
reason = "The ECO removes the gates of the old cones that no longer drive anything, and hangs 64 new flops on the existing clock trees, on their leaves or on new leaf buffers beside them."

# Hand-off views of release 1.1: the abstract is release 1.0's, the timing models are the ECO layout's own
[[rebuilt]]
committed = "views/evd.lef"
built = "build/eco/views/out/evd.lef"

[[rebuilt]]
committed = "views/1.1/evd_ss_100C_1v60.lib"
built = "build/eco/views/out/evd_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/1.1/evd_tt_025C_1v80.lib"
built = "build/eco/views/out/evd_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/1.1/evd_ff_n40C_1v95.lib"
built = "build/eco/views/out/evd_ff_n40C_1v95.lib"
