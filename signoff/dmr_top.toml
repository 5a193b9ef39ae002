include = "signoff/dmr_top.limits.toml"
design = "build/dmr_top/src/design.json"
related_clocks = [["clk", "aclk"]]

# The design is the RTL in rtl/ with the copy of the testbench that adds the quality mute's runs and
# checks, in build/dmr_top/src. The layout carries the spare clusters.
[files]
synth = "build/dmr_top/base/synth/synth.v"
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
reason = "outside resets, each taken through its own two-stage synchronizer on both edges (reset_sync); rst_n also resets the two flops of the SRAM power-up hold (sync_bit), whose second stage alone holds the macro clock gates shut"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so the resets drive the flops directly; the tester holds them inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "an outside pin that can rise or fall while the clocks run, from idle or during traffic; it passes one two-flop synchronizer on the free-running clk (sync_bit), whose second stage alone feeds the BIST sequencer and the gate enables"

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
# The first three break the state check or the mute of tcm_enc, which only the unit bench reaches.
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

# A state export that never comes shows only after the lock field's end has reached the output, about
# 3.4 million cycles after the lock, which only the state_export unit bench runs to.
[[fault]]
patch = "tests/faults/export_never_armed.patch"
command = "make units"
says = "BENCH FAIL"

# A clear of the counters that wins over a holding mute differs only at the edge at which the mute clears,
# which only the ctrl_regs unit bench can place.
[[fault]]
patch = "tests/faults/quality_seen_clear_wins.patch"
command = "make units"
says = "BENCH FAIL"
