[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan and the chains are stitched after placement, so scan_in and scan_out are joined only in the layout"

[[crossing]]
scheme = "synchroniser"
from = ["stop_ack"]
reason = "an outside pin that rises only while dut_clk is stopped, taken by a core_clk synchronizer for the stop and by an apb_clk synchronizer for STATUS bit 3"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n", "dut_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each raw reset is asserted asynchronously and released through reset synchronizers of every clock that uses it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n", "dut_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives the resets as data timed to scan_clk"

[[crossing]]
scheme = "other"
from = ["u_ingress.stop_set", "u_stop.stop_clear", "u_stop.u_dut_link.link_up", "u_dut_reset.settle"]
to = ["stop_req", "u_apb_regs.u_status_sync.capture"]
reason = "stop_req is the exclusive-OR of the set and clear toggles, gated by the link state and the dut crossing reset in cme_stop_merge; one input moves at a time, so neither the pin nor the STATUS synchronizer sees a glitch"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.rd_gray", "u_host_if.u_return.rd_gray", "u_scatter.commit_gray", "u_apb_regs.g_dropped[*].u_count.gray", "u_apb_regs.u_calls_sent.gray", "u_apb_regs.u_returns_dropped.gray", "u_apb_regs.u_returns_taken.gray", "u_apb_regs.u_sequence_errors.gray", "u_apb_regs.u_stops.gray", "u_apb_regs.attr_request", "u_apb_regs.attr_ack", "u_apb_regs.config_toggle", "u_stop.stop_clear", "u_stop.u_dut_link.link_up", "u_ingress.dut_in_reset", "u_host_if.call_in_reset", "u_scatter.flush_busy"]
reason = "Gray-coded FIFO and commit pointers, Gray event counts, handshake toggles, link flags and the flush flag, each bit into a two-flop synchronizer of the far clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_dut_apb_reset.settle", "u_dut_power_on_reset.settle"]
reason = "the dut_clk resets of the attribute copy's dut end and of the dut-side event counts, each into a two-flop apb_clk synchronizer; these registers reset only on dut_clk edges, so the apb end waits until it sees the reset released"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_outbound.publish_gray"]
gated_by = ["u_host_if.call_valid", "u_host_if.owed"]
reason = "the packet-commit pointer of the outbound FIFO; the host end, its synchronizer included, leaves reset only once a started packet is finished, so the synchronizer's clear takes the packet state"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_outbound.rd_gray", "u_host_if.u_return.publish_gray"]
gated_by = ["u_host_if.u_host_link.link_up"]
reason = "the pointers that reach the core end of the two host FIFOs; that end, its synchronizers included, stays in reset until the host end reports its own reset, so their clear takes the link state"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.publish_gray", "u_ingress.stop_set"]
gated_by = ["u_stop.u_dut_link.link_up"]
reason = "the write pointer of the input FIFO and the set toggle of the clock stop reach the core end of the dut crossings, which stays in reset until the dut end reports its own reset, so their synchronizers' clear takes the link state"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_entry[*].value", "u_host_if.u_outbound.g_entry[*].value", "u_host_if.u_return.g_entry[*].value", "u_scatter.error_q", "u_apb_regs.config_value", "u_apb_regs.attr_transfer"]
reason = "FIFO words are read behind the synchronized write pointer, error flags up to the synchronized commit pointer, and configuration is held while a synchronized toggle announces it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain's tree to another's; transparent while the launching clock is low, they hold the bit through its high phase"

[[allow]]
what = "constant_output"
names = ["rp*_header[0]", "rp*_header[1]", "rp*_header[2]", "rp*_header[3]"]
reason = "rpN_header is {thread, function, 4'b0000} of the answered call; its low four bits are zero by the interface"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "s_axis_ret_tlast", "s_axis_ret_tdata[73]", "s_axis_ret_tdata[74]", "s_axis_ret_tdata[75]", "s_axis_ret_tdata[76]", "s_axis_ret_tdata[77]", "s_axis_ret_tdata[78]", "s_axis_ret_tdata[79]", "s_axis_ret_tdata[80]", "s_axis_ret_tdata[81]", "s_axis_ret_tdata[82]", "s_axis_ret_tdata[83]", "s_axis_ret_tdata[84]", "s_axis_ret_tdata[85]", "s_axis_ret_tdata[86]", "s_axis_ret_tdata[87]", "s_axis_ret_tdata[88]", "s_axis_ret_tdata[89]", "s_axis_ret_tdata[90]", "s_axis_ret_tdata[91]", "s_axis_ret_tdata[92]", "s_axis_ret_tdata[93]", "s_axis_ret_tdata[94]", "s_axis_ret_tdata[95]"]
reason = "apb_pprot is ignored, every return is one beat so s_axis_ret_tlast is not used, and bits 95:73 of a return beat are zero by the interface and not read"
