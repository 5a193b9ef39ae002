# STATUS.QUALITY_SEEN IN METAL ONLY
# The fix takes eight spares of cluster 52, the nearer of the two beside ctrl_regs, and joins them to nets of
# release 1.3 whose functions the dmr_top specification, section Release 1.4 in metal only, derives from the
# routed netlist. Each line is one pin: spare_pin INSTANCE PIN NET.

# HELD COPY
# quality_held <= quality_mute | (quality_held & ~clear_counters), on a copy of the counter gate.
spare_pin spare_52_icg0 CLK clknet_leaf_14_clk
spare_pin spare_52_icg0 GATE eco_net_340
spare_pin spare_52_icg0 SCE net14501
spare_pin spare_52_icg0 GCLK seen_clk

spare_pin spare_52_aoi1 A1 u_ctrl_regs.quality_held
spare_pin spare_52_aoi1 A2 _01202_
spare_pin spare_52_aoi1 B1 u_ctrl_regs.quality_mute
spare_pin spare_52_aoi1 B2 u_ctrl_regs.quality_mute
spare_pin spare_52_aoi1 Y seen_held_next_n
spare_pin spare_52_inv1 A seen_held_next_n
spare_pin spare_52_inv1 Y seen_held_next

spare_pin spare_52_sff0 D seen_held_next
spare_pin spare_52_sff0 CLK seen_clk
spare_pin spare_52_sff0 RESET_B net9356
spare_pin spare_52_sff0 SCE net14501
spare_pin spare_52_sff0 Q u_ctrl_regs.quality_held

# SCAN
# The new flop enters its neighbours' chain ahead of u_ctrl_regs.lock_loss[16], on the same gate. Its clock
# skips the gate's leaf buffer, so the link to the next flop takes the delay cell for hold.
spare_pin spare_52_sff0 SCD u_ctrl_regs.lock_loss[17]
spare_pin spare_52_delay0 A u_ctrl_regs.quality_held
spare_pin spare_52_delay0 X seen_scan
move_pin {u_ctrl_regs.lock_loss[16]$_DFFE_PP0P_} SCD seen_scan

# STATUS BIT 9
# The o21ai ahead of rd_data[9] takes the inverted read value on A2. Its new A2 is also low when STATUS is
# read (eco_net_160 low) while the mute holds or has held.
spare_pin spare_52_nor0 A u_ctrl_regs.quality_held
spare_pin spare_52_nor0 B u_ctrl_regs.quality_mute
spare_pin spare_52_nor0 Y seen_any_n
spare_pin spare_52_oai0 A1 eco_net_160
spare_pin spare_52_oai0 A2 seen_any_n
spare_pin spare_52_oai0 B1 _04057_
spare_pin spare_52_oai0 Y seen_read_n
spare_pin spare_52_inv0 A seen_read_n
spare_pin spare_52_inv0 Y seen_read
move_pin _34828_ A2 seen_read
