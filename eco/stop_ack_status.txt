# Release 1.2: STATUS bit 3 shows stop_ack through a two-flop apb_clk synchronizer, and the revision becomes
# 0x02. Built from the spare cluster spare_centre2_y015, which stands among the APB register cells, and the
# two revision twins. Each spare flop holds the inverse of its RTL register and gives it back on QN.

# revision byte, cme_apb_regs.sv:39 REVISION = 8'h02
disconnect u_apb_regs.g_revision\[0\].u_tie/_1_ H
connect revision_twin_0 L revision_0
disconnect u_apb_regs.g_revision\[1\].u_tie/_1_ L
connect revision_twin_1 H revision_1

# stop_ack to the synchronizer, cme_apb_regs.sv:308 .data_in (stop_ack)
# net5918 is stop_ack behind its input buffer. In shift and capture the tester drives it at the mean scan_clk
# arrival, and the APB tree reaches the first stage about 30 ps later, so three spare buffers along the way
# (one a cluster on the row at y 15) hold the path: without them it missed hold by 13.1 ps at FF.
disconnect spare_west_y015_buffer_0 A
connect spare_west_y015_buffer_0 A net5918
create_net stop_ack_apb_0
connect spare_west_y015_buffer_0 Y stop_ack_apb_0
disconnect spare_buffers_y015_buffer_0 A
connect spare_buffers_y015_buffer_0 A stop_ack_apb_0
create_net stop_ack_apb_1
connect spare_buffers_y015_buffer_0 Y stop_ack_apb_1
disconnect spare_centre1_y015_buffer_0 A
connect spare_centre1_y015_buffer_0 A stop_ack_apb_1
create_net stop_ack_apb_2
connect spare_centre1_y015_buffer_0 Y stop_ack_apb_2

# first stage, cme_sync.sv:14-18 capture <= rst_n ? data_in : 0
# net4087 is the APB register file's reset (apb_rst_n)
disconnect spare_centre2_y015_nand2_0 A
connect spare_centre2_y015_nand2_0 A stop_ack_apb_2
disconnect spare_centre2_y015_nand2_0 B
connect spare_centre2_y015_nand2_0 B net4087
create_net stop_ack_capture_n
connect spare_centre2_y015_nand2_0 Y stop_ack_capture_n
disconnect spare_centre2_y015_flop_0 D
connect spare_centre2_y015_flop_0 D stop_ack_capture_n
disconnect spare_centre2_y015_flop_0 CLK
connect spare_centre2_y015_flop_0 CLK clknet_leaf_16__23150_
create_net stop_ack_capture
connect spare_centre2_y015_flop_0 QN stop_ack_capture

# second stage, cme_sync.sv:14-19 settle <= rst_n ? capture : 0
disconnect spare_centre2_y015_nand2_1 A
connect spare_centre2_y015_nand2_1 A stop_ack_capture
disconnect spare_centre2_y015_nand2_1 B
connect spare_centre2_y015_nand2_1 B net4087
create_net stop_ack_settle_n
connect spare_centre2_y015_nand2_1 Y stop_ack_settle_n
disconnect spare_centre2_y015_scanflop_0 D
connect spare_centre2_y015_scanflop_0 D stop_ack_settle_n
disconnect spare_centre2_y015_scanflop_0 CLK
connect spare_centre2_y015_scanflop_0 CLK clknet_leaf_16__23150_
create_net stop_ack_seen
connect spare_centre2_y015_scanflop_0 QN stop_ack_seen

# read term, cme_apb_regs.sv:129 select_status: read_value[3] = stop_ack_seen, loaded at cme_apb_regs.sv:147-148
# _23140_ is low for word 0x002 (select_status) and net3057 low in a setup phase out of reset, so their NOR
# is the status load
disconnect spare_centre2_y015_nor2_0 A
connect spare_centre2_y015_nor2_0 A _23140_
disconnect spare_centre2_y015_nor2_0 B
connect spare_centre2_y015_nor2_0 B net3057
create_net status_load
connect spare_centre2_y015_nor2_0 Y status_load

# The apb_prdata[3] register holds its RTL value, so its old D (_23177_) is the next read data bit. The new D
# ors the status term in: not (status load and stop_ack_seen, or old D), inverted.
disconnect spare_centre2_y015_aoi21_0 A1
connect spare_centre2_y015_aoi21_0 A1 status_load
disconnect spare_centre2_y015_aoi21_0 A2
connect spare_centre2_y015_aoi21_0 A2 stop_ack_seen
disconnect spare_centre2_y015_aoi21_0 B
connect spare_centre2_y015_aoi21_0 B _23177_
create_net prdata3_next_n
connect spare_centre2_y015_aoi21_0 Y prdata3_next_n
disconnect spare_centre2_y015_inv_0 A
connect spare_centre2_y015_inv_0 A prdata3_next_n
create_net prdata3_next
connect spare_centre2_y015_inv_0 Y prdata3_next
disconnect u_apb_regs.apb_prdata\[3\]$_SDFFE_PP0P_ D
connect u_apb_regs.apb_prdata\[3\]$_SDFFE_PP0P_ D prdata3_next
