# Release 1.2: STATUS bit 3 shows stop_ack through a two-flop apb_clk synchronizer, and the revision becomes
# 0x02. Every net that the list touches is routed on M1 to M3 in release 1.1, so that the ECO, whose changed
# nets are routed on M2 and M3 alone, leaves the masks above M3 as they are. The synchronizer stands in the
# spare cluster spare_centre2_y038, the read term in spare_centre2_y015 among the APB register cells, and
# the revision moves to the two revision twins.

# revision byte, cme_apb_regs.sv:39 REVISION = 8'h02
disconnect u_apb_regs.g_revision\[0\].u_tie/_1_ H
connect revision_twin_0 L revision_0
disconnect u_apb_regs.g_revision\[1\].u_tie/_1_ L
connect revision_twin_1 H revision_1

# first stage, cme_sync.sv:14-18 capture <= rst_n ? data_in : 0, with data_in = stop_ack (cme_apb_regs.sv:308)
# net9545 is stop_ack behind its input and hold buffers, on the way to the core_clk synchronizer, and net4096
# the inverse of the APB register file's reset (apb_rst_n). A spare buffer halfway splits the 65 um wire to
# the first stage: without it the router made way by moving two other nets' wires on V3 and M4, with it no
# other net moves and the change keeps to four masks. Hold needs no buffer here (17.5 ps worst at FF either
# way).
disconnect spare_centre1_y038_buffer_0 A
connect spare_centre1_y038_buffer_0 A net9545
create_net stop_ack_apb
connect spare_centre1_y038_buffer_0 Y stop_ack_apb
disconnect spare_centre2_y038_inv_0 A
connect spare_centre2_y038_inv_0 A stop_ack_apb
create_net stop_ack_n
connect spare_centre2_y038_inv_0 Y stop_ack_n
disconnect spare_centre2_y038_nor2_0 A
connect spare_centre2_y038_nor2_0 A stop_ack_n
disconnect spare_centre2_y038_nor2_0 B
connect spare_centre2_y038_nor2_0 B net4096
create_net stop_ack_capture_d
connect spare_centre2_y038_nor2_0 Y stop_ack_capture_d

# The flops take the apb_clk leaf clknet_leaf_21__23150_: the nearest leaf of the APB tree that release 1.1
# routes on M1 to M3 alone, and the one with the fewest sinks (13), so that two more sinks and the wire to
# them move the arrival at its other registers least.
disconnect spare_centre2_y038_flop_0 D
connect spare_centre2_y038_flop_0 D stop_ack_capture_d
disconnect spare_centre2_y038_flop_0 CLK
connect spare_centre2_y038_flop_0 CLK clknet_leaf_21__23150_
create_net stop_ack_capture_n
connect spare_centre2_y038_flop_0 QN stop_ack_capture_n

# second stage, cme_sync.sv:14-19 settle <= rst_n ? capture : 0
disconnect spare_centre2_y038_nor2_1 A
connect spare_centre2_y038_nor2_1 A stop_ack_capture_n
disconnect spare_centre2_y038_nor2_1 B
connect spare_centre2_y038_nor2_1 B net4096
create_net stop_ack_settle_d
connect spare_centre2_y038_nor2_1 Y stop_ack_settle_d
disconnect spare_centre2_y038_scanflop_0 D
connect spare_centre2_y038_scanflop_0 D stop_ack_settle_d
disconnect spare_centre2_y038_scanflop_0 CLK
connect spare_centre2_y038_scanflop_0 CLK clknet_leaf_21__23150_
create_net stop_ack_seen_n
connect spare_centre2_y038_scanflop_0 QN stop_ack_seen_n

# read term, cme_apb_regs.sv:129 select_status: read_value[3] = stop_ack_seen, loaded at cme_apb_regs.sv:147-148
# _23141_ is select_status (word 0x002) and _23018_ the setup phase out of reset, the load of apb_prdata.
disconnect spare_centre2_y015_nand2_0 A
connect spare_centre2_y015_nand2_0 A _23141_
disconnect spare_centre2_y015_nand2_0 B
connect spare_centre2_y015_nand2_0 B _23018_
create_net status_load_n
connect spare_centre2_y015_nand2_0 Y status_load_n
disconnect spare_centre2_y015_nor2_0 A
connect spare_centre2_y015_nor2_0 A status_load_n
disconnect spare_centre2_y015_nor2_0 B
connect spare_centre2_y015_nor2_0 B stop_ack_seen_n
create_net status_stop_ack
connect spare_centre2_y015_nor2_0 Y status_stop_ack

# The apb_prdata[3] register holds its RTL value, so its old D (_23177_) is the next read data bit, and the
# new D ors the status term in. The AND-OR-invert gate takes the term on both AND inputs, as a NOR gate.
disconnect spare_centre2_y015_aoi21_0 A1
connect spare_centre2_y015_aoi21_0 A1 status_stop_ack
disconnect spare_centre2_y015_aoi21_0 A2
connect spare_centre2_y015_aoi21_0 A2 status_stop_ack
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
