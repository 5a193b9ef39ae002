include = "signoff/dmr_top.limits.toml"
design = "build/dmr_top_eco/src/design.json"
related_clocks = [["clk", "aclk"]]

# Release 1.2 is an ECO on the routed database of release 1.1 (design of 5b738f9): the quality mute of
# eco/quality_mute.patch, applied by make to a copy of the design and its benches in
# build/dmr_top_eco/src. The synthesized netlist is that of the patched copy, and the layout is the
# ECO's.
[files]
synth = "build/dmr_top_eco/synth/synth.v"
def = "build/dmr_top_eco/final.def"
gds = "build/dmr_top_eco/final.gds"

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
  ["TopMetal1", 80.08, 1431.62],
  ["TopMetal1", 80.08, 1.00],
  ["TopMetal1", 580.08, 1431.62],
  ["TopMetal1", 580.08, 1.00],
  ["TopMetal1", 1180.08, 1431.62],
  ["TopMetal1", 1180.08, 1.00],
  ["TopMetal1", 1680.08, 1431.62],
  ["TopMetal1", 1680.08, 1.00],
  ["TopMetal1", 2180.08, 1431.62],
  ["TopMetal1", 2180.08, 1.00],
]
sources.VSS = [
  ["TopMetal1", 30.08, 1431.62],
  ["TopMetal1", 30.08, 1.00],
  ["TopMetal1", 630.08, 1431.62],
  ["TopMetal1", 630.08, 1.00],
  ["TopMetal1", 1130.08, 1431.62],
  ["TopMetal1", 1130.08, 1.00],
  ["TopMetal1", 1730.08, 1431.62],
  ["TopMetal1", 1730.08, 1.00],
  ["TopMetal1", 2230.08, 1431.62],
  ["TopMetal1", 2230.08, 1.00],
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

# COVERAGE
[[coverage.exclude]]
module = "dmr_pkg"
text = ["function automatic bit [510:0] pn511_table();", "table_bits[i] = pn511_bit(i);", "function automatic bit [62:0] pn63_table();", "table_bits[i] = pn63_bit(i);"]
reason = "constant functions that build the PN tables at elaboration"

[[coverage.exclude]]
module = "ctrl_axi"
text = ["default: write_state_next = COLLECT;", "default: read_state_next = COLLECT;"]
reason = "the two-bit state has three codes and the fourth is never entered"

[[coverage.exclude]]
module = "ctrl_regs"
text = ["default: state <= IDLE;"]
reason = "the three-bit state has five codes and the others are never entered"

[[coverage.exclude]]
module = "ctrl_regs"
text = ["rd_data <= coef_rd_ack ? {{8{coef_rd_data[23]}}, coef_rd_data} : 32'd0;"]
reason = "the equalizer acknowledges a coefficient read within 12 cycles, so the 15-cycle time-out that reads 0 is never taken"

[[coverage.exclude]]
module = "mbist"
text = ["default: state <= IDLE;"]
reason = "the three-bit state has six codes and the others are never entered"

[[coverage.exclude]]
module = "rs_buffer_ctrl"
text = ["default: fix_state <= FIX_IDLE;"]
reason = "the three-bit state has five codes and the others are never entered"

[[coverage.exclude]]
module = "trellis_position"
text = ["default: stream = 4'd0;"]
reason = "the residue modulo 3 is never 3, so the twelve listed codes are all that occur"

[[coverage.exclude]]
module = "tcm_enc"
text = ["start_index <= (rounded_index > 10'(dmr_pkg::DATA_SEGMENTS - 1)) ? 9'd0 : rounded_index[8:0];"]
reason = "frame lock always rises in output segment 259, 54 segments behind the field sync, so the rounded start is data segment 260 and never wraps past 311"

# FAULTS
# Each breaks the state check or the mute of tcm_enc, which only the unit bench reaches.
[[fault]]
patch = "tests/faults/tcm_repair_lost.patch"
command = "make units"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/tcm_load_without_export.patch"
command = "make units"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/tcm_unmute_without_refill.patch"
command = "make units"
says = "BENCH FAIL"

# ECO
# The start is the routed database of release 1.1, as its DEF.
[frozen]
start = "build/dmr_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 changes only the cones of the quality mute on the routed database of release 1.1"
# BEGIN EXCEPTIONS
# Written by eco/frozen_except.py from the ECO's edits; make eco-frozen writes it again.
# The new flops of the quality mute, on leaves of their units' gates, and the leaf buffers added beside
# full leaves: 22 cells on the clock tree. The gates and antenna diodes of the changed registers' old
# cones, which drive nothing after the ECO and were removed: 138 cells.
except = [
  "u_ctrl_regs.decoded_last$_DFF_PP0_",
  "u_ctrl_regs.quality_mute$_DFFE_PP0P_",
  "u_ctrl_regs.run_count[0]$_DFFE_PP0P_",
  "u_ctrl_regs.run_count[1]$_DFFE_PP0P_",
  "u_ctrl_regs.run_count[2]$_DFFE_PP0P_",
  "u_ctrl_regs.run_count[3]$_DFFE_PP0P_",
  "u_ctrl_regs.run_count[4]$_DFFE_PP0P_",
  "u_ctrl_regs.run_count[5]$_DFFE_PP0P_",
  "u_ctrl_regs.run_count[6]$_DFFE_PP0P_",
  "u_ctrl_regs.run_count[7]$_DFFE_PP0P_",
  "u_ctrl_regs.run_limit[0]$_DFFE_PP0P_",
  "u_ctrl_regs.run_limit[1]$_DFFE_PP0P_",
  "u_ctrl_regs.run_limit[2]$_DFFE_PP0P_",
  "u_ctrl_regs.run_limit[3]$_DFFE_PP0P_",
  "u_ctrl_regs.run_limit[4]$_DFFE_PP0P_",
  "u_ctrl_regs.run_limit[5]$_DFFE_PP0P_",
  "u_ctrl_regs.run_limit[6]$_DFFE_PP0P_",
  "u_ctrl_regs.run_limit[7]$_DFFE_PP0P_",
  "u_rs.decoded$_DFF_PP0_",
  "eco_clkbuf_leaf_1",
  "eco_clkbuf_leaf_2",
  "eco_clkbuf_leaf_3",
  "_31989_",
  "_34741_",
  "_34760_",
  "_34770_",
  "_34782_",
  "_34791_",
  "_34801_",
  "_34809_",
  "_34818_",
  "_34825_",
  "_48965_",
  "_48968_",
  "_48971_",
  "_48974_",
  "_48976_",
  "_48982_",
  "_48985_",
  "_48988_",
  "_48991_",
  "_48994_",
  "_48997_",
  "_49000_",
  "rebuffer1958",
  "_32195_",
  "_34731_",
  "_34739_",
  "_34755_",
  "_34758_",
  "_34768_",
  "_34769_",
  "_34780_",
  "_34781_",
  "_34789_",
  "_34790_",
  "_34799_",
  "_34800_",
  "_34807_",
  "_34808_",
  "_34816_",
  "_34817_",
  "_34823_",
  "_34824_",
  "_48962_",
  "_48964_",
  "_48966_",
  "_48967_",
  "_48969_",
  "_48970_",
  "_48972_",
  "_48973_",
  "_48975_",
  "_48980_",
  "_48981_",
  "_48983_",
  "_48984_",
  "_48986_",
  "_48987_",
  "_48989_",
  "_48990_",
  "_48992_",
  "_48993_",
  "_48995_",
  "_48996_",
  "_48998_",
  "_48999_",
  "rebuffer3364",
  "_32191_",
  "_32194_",
  "_34716_",
  "_34724_",
  "_34730_",
  "_34751_",
  "_34752_",
  "_34754_",
  "_34765_",
  "_34766_",
  "_34767_",
  "_34774_",
  "_34775_",
  "_34778_",
  "_34779_",
  "_34784_",
  "_34785_",
  "_34786_",
  "_34788_",
  "_34794_",
  "_34795_",
  "_34797_",
  "_34798_",
  "_34803_",
  "_34804_",
  "_34805_",
  "_34806_",
  "_34811_",
  "_34813_",
  "_34814_",
  "_34815_",
  "_34819_",
  "_34820_",
  "_34821_",
  "_34822_",
  "_48961_",
  "_48963_",
  "_48977_",
  "rebuffer1036",
  "_32193_",
  "_34715_",
  "_34717_",
  "_34719_",
  "_34721_",
  "_34723_",
  "_34726_",
  "_34729_",
  "_34750_",
  "_34753_",
  "_34764_",
  "_34773_",
  "_34777_",
  "_34783_",
  "_34793_",
  "_34802_",
  "_34810_",
  "_48960_",
  "fanout14562",
  "rebuffer10922",
  "_32192_",
  "_34718_",
  "_34725_",
  "_34727_",
  "_34743_",
  "_34747_",
  "_34748_",
  "_34761_",
  "_34762_",
  "_34763_",
  "_34772_",
  "_32190_",
  "_32189_",
]
# END EXCEPTIONS

# GOALS
# The ECO's size, against the estimate in the dmr_top specification, section Release 1.2 as an ECO.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
