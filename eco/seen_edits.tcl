# STATUS.QUALITY_SEEN IN METAL ONLY
# The fix takes seven spares of cluster 52, the nearer of the two beside ctrl_regs, and joins them to nets of
# release 1.3 whose functions the dmr_top specification, section Release 1.4 in metal only, derives from the
# routed netlist. Each line is one pin: spare_pin INSTANCE PIN NET.

# HELD COPY
# quality_held <= quality_mute | (quality_held & ~clear_counters), clocked behind the counter gate. The gate
# drives its flops through two levels of buffers and a leaf, so the flop takes the cluster's buf_4 as its
# own leaf on the level above the leaves, at the depth of its neighbours.
spare_pin spare_52_clkbuf0 A clknet_2_0__f__00376_
spare_pin spare_52_clkbuf0 X seen_clk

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
# The new flop enters its neighbours' chain ahead of u_ctrl_regs.lock_loss[16], on the same gate.
spare_pin spare_52_sff0 SCD u_ctrl_regs.lock_loss[17]
move_pin {u_ctrl_regs.lock_loss[16]$_DFFE_PP0P_} SCD u_ctrl_regs.quality_held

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
