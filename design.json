{
 "top": "cme_engine",
 "files": [
  "rtl/cme_apb_regs.sv",
  "rtl/cme_async_fifo.sv",
  "rtl/cme_bank_ctrl.sv",
  "rtl/cme_clock_gate.sv",
  "rtl/cme_clock_mux.sv",
  "rtl/cme_decode.sv",
  "rtl/cme_epoch.sv",
  "rtl/cme_event_gray.sv",
  "rtl/cme_find_first.sv",
  "rtl/cme_host_if.sv",
  "rtl/cme_ingress.sv",
  "rtl/cme_link_reset.sv",
  "rtl/cme_packer.sv",
  "rtl/cme_reset_sync.sv",
  "rtl/cme_return_port.sv",
  "rtl/cme_round_robin.sv",
  "rtl/cme_scatter.sv",
  "rtl/cme_sram_bank.sv",
  "rtl/cme_sram_context.sv",
  "rtl/cme_sram_return.sv",
  "rtl/cme_stop.sv",
  "rtl/cme_stop_merge.sv",
  "rtl/cme_sync.sv",
  "rtl/cme_tie.sv",
  "rtl/cme_tracker.sv",
  "rtl/cme_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9411,
   "target_ns": 0.9411
  },
  {
   "port": "host_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "dut_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "host_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "dut_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cme_engine_tb",
  "files": [
   "tb/tb_pkg.sv",
   "tb/tb_stop_clock.sv",
   "tb/tb_call_site.sv",
   "tb/tb_return_consumer.sv",
   "tb/tb_host_model.sv",
   "tb/tb_apb_master.sv",
   "tb/tb_scoreboard.sv",
   "tb/cme_engine_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=stop +seed=2",
   "+test=reset_dut +seed=3",
   "+test=reset_core +seed=4",
   "+test=reset_host +seed=5",
   "+test=reset_apb +seed=6",
   "+test=errors +seed=7",
   "+test=same_edge +seed=8",
   "+test=zero_word +seed=9",
   "+test=shared_buffer +seed=10",
   "+test=one_thread +seed=11",
   "+test=random +seed=12"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/cme_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/cme_engine_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_outbound_beats_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
