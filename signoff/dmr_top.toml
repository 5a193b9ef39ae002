include = "signoff/dmr_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/dmr_top/synth/synth.v"
def = "build/dmr_top/final.def"
gds = "build/dmr_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The specification's budgets stand in the limits. These give the rest: the test ports at half the period
# in every mode, the functional ports at their functional budgets during shift, and one driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "mbist_*"
output_pct = [0.0, 50.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "uc_*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.4]
output_ns = [0.0, 8.4]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# POWER
# Five feed points a rail at each of the north and south edges, on the TopMetal1 straps that reach the die
# edge there. They follow the outline, so the grid stage writes them again for each new one.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 80.08, 1495.88],
  ["TopMetal1", 80.08, 1.0],
  ["TopMetal1", 680.08, 1495.88],
  ["TopMetal1", 680.08, 1.0],
  ["TopMetal1", 1280.08, 1495.88],
  ["TopMetal1", 1280.08, 1.0],
  ["TopMetal1", 1780.08, 1495.88],
  ["TopMetal1", 1780.08, 1.0],
  ["TopMetal1", 2380.08, 1495.88],
  ["TopMetal1", 2380.08, 1.0],
]
sources.VSS = [
  ["TopMetal1", 30.08, 1495.88],
  ["TopMetal1", 30.08, 1.0],
  ["TopMetal1", 630.08, 1495.88],
  ["TopMetal1", 630.08, 1.0],
  ["TopMetal1", 1230.08, 1495.88],
  ["TopMetal1", 1230.08, 1.0],
  ["TopMetal1", 1730.08, 1495.88],
  ["TopMetal1", 1730.08, 1.0],
  ["TopMetal1", 2330.08, 1495.88],
  ["TopMetal1", 2330.08, 1.0],
]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after global placement; scan_en low gives the functional path"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "mbist"]
reason = "outside resets, each taken through its own two-stage synchronizer on both edges (reset_sync)"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so the resets drive the flops directly; the tester holds them inactive while it shifts"

[[crossing]]
scheme = "static"
from = ["mbist_en"]
reason = "a static test input: the tester sets it before the clocks start in memory BIST mode and holds it for the whole test; it is registered before use"
