# Registers and clock-gate enables of release 1.1 whose next state now reads the quality mute, QUALITY
# or the decoded flag. The new registers are found by name and need no line.

# STATUS.MUTED, STATUS.QUALITY_MUTE and QUALITY.RUN_LIMIT in the read data
u_ctrl_regs\.rd_data\[[0-8]\]\$.*  D

# the output mute at the port registers and at the symbol's mute flag
u_rrc\.uc_sample\[\d+\]\$.*  D
u_rrc\.symbol_mute\$.*  D

# the counter gate also opens for the quality mute's run
u_ctrl_regs\.u_gate_counter\.u_cell  GATE
