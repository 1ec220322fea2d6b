module cme_engine #(
  parameter int THREADS     = 32,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          host_clk,
  input  logic          host_rst_n,
  input  logic          dut_clk,
  input  logic          dut_rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,

  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  input  logic          cs0_valid,
  output logic          cs0_ready,
  input  logic [63:0]   cs0_data,
  input  logic [15:0]   cs0_header,
  input  logic          cs0_last,
  input  logic          cs1_valid,
  output logic          cs1_ready,
  input  logic [63:0]   cs1_data,
  input  logic [15:0]   cs1_header,
  input  logic          cs1_last,
  input  logic          cs2_valid,
  output logic          cs2_ready,
  input  logic [63:0]   cs2_data,
  input  logic [15:0]   cs2_header,
  input  logic          cs2_last,
  input  logic          cs3_valid,
  output logic          cs3_ready,
  input  logic [63:0]   cs3_data,
  input  logic [15:0]   cs3_header,
  input  logic          cs3_last,

  output logic          rp0_valid,
  input  logic          rp0_ready,
  output logic [63:0]   rp0_data,
  output logic [15:0]   rp0_header,
  output logic          rp0_error,
  output logic          rp1_valid,
  input  logic          rp1_ready,
  output logic [63:0]   rp1_data,
  output logic [15:0]   rp1_header,
  output logic          rp1_error,
  output logic          rp2_valid,
  input  logic          rp2_ready,
  output logic [63:0]   rp2_data,
  output logic [15:0]   rp2_header,
  output logic          rp2_error,
  output logic          rp3_valid,
  input  logic          rp3_ready,
  output logic [63:0]   rp3_data,
  output logic [15:0]   rp3_header,
  output logic          rp3_error,

  output logic          m_axis_call_tvalid,
  input  logic          m_axis_call_tready,
  output logic [127:0]  m_axis_call_tdata,
  output logic          m_axis_call_tlast,

  input  logic          s_axis_ret_tvalid,
  output logic          s_axis_ret_tready,
  input  logic [127:0]  s_axis_ret_tdata,
  input  logic          s_axis_ret_tlast,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  output logic          stop_req,
  input  logic          stop_ack
);

  // clock roots
  logic core_root;
  logic host_root;
  logic dut_root;
  logic apb_root;

  cme_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root)
  );

  cme_clock_mux u_host_clock_mux (
    .clk       (host_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (host_root)
  );

  cme_clock_mux u_dut_clock_mux (
    .clk       (dut_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dut_root)
  );

  cme_clock_mux u_apb_clock_mux (
    .clk       (apb_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_root)
  );

  // raw reset terms
  // The power-on term is asserted only while all four resets are, so that the core copy of CONFIG and the
  // event counts survive a reset of one domain. The crossing terms reset both ends of a crossing when
  // either domain is reset.
  logic power_on_raw_n;
  logic dut_crossing_raw_n;
  logic apb_dut_raw_n;

  assign power_on_raw_n = core_rst_n | dut_rst_n | host_rst_n | apb_rst_n;
  assign dut_crossing_raw_n = dut_rst_n & core_rst_n;
  assign apb_dut_raw_n = apb_rst_n & dut_rst_n;

  // core_clk resets
  logic core_rst_sync_n;
  logic dut_in_core_rst_n;
  logic host_in_core_rst_n;
  logic por_rst_n;

  cme_reset_sync u_core_reset (
    .clk        (core_root),
    .raw_rst_n  (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  cme_reset_sync u_core_dut_reset (
    .clk        (core_root),
    .raw_rst_n  (dut_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (dut_in_core_rst_n)
  );

  cme_reset_sync u_core_host_reset (
    .clk        (core_root),
    .raw_rst_n  (host_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (host_in_core_rst_n)
  );

  cme_reset_sync u_core_power_on_reset (
    .clk        (core_root),
    .raw_rst_n  (power_on_raw_n),
    .test_mode  (test_mode),
    .sync_rst_n (por_rst_n)
  );

  // dut_clk resets
  logic dut_crossing_rst_n;
  logic dut_apb_rst_n;
  logic por_dut_rst_n;

  cme_reset_sync u_dut_reset (
    .clk        (dut_root),
    .raw_rst_n  (dut_crossing_raw_n),
    .test_mode  (test_mode),
    .sync_rst_n (dut_crossing_rst_n)
  );

  cme_reset_sync u_dut_apb_reset (
    .clk        (dut_root),
    .raw_rst_n  (apb_dut_raw_n),
    .test_mode  (test_mode),
    .sync_rst_n (dut_apb_rst_n)
  );

  cme_reset_sync u_dut_power_on_reset (
    .clk        (dut_root),
    .raw_rst_n  (power_on_raw_n),
    .test_mode  (test_mode),
    .sync_rst_n (por_dut_rst_n)
  );

  // host_clk resets
  logic host_rst_sync_n;
  logic core_in_host_rst_n;

  cme_reset_sync u_host_reset (
    .clk        (host_root),
    .raw_rst_n  (host_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (host_rst_sync_n)
  );

  cme_reset_sync u_host_core_reset (
    .clk        (host_root),
    .raw_rst_n  (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_in_host_rst_n)
  );

  // apb_clk resets
  logic apb_rst_sync_n;
  logic apb_dut_rst_sync_n;

  cme_reset_sync u_apb_reset (
    .clk        (apb_root),
    .raw_rst_n  (apb_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (apb_rst_sync_n)
  );

  cme_reset_sync u_apb_dut_reset (
    .clk        (apb_root),
    .raw_rst_n  (apb_dut_raw_n),
    .test_mode  (test_mode),
    .sync_rst_n (apb_dut_rst_sync_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // port bundles
  logic [3:0]       cs_valid;
  logic [3:0][63:0] cs_data;
  logic [3:0][15:0] cs_header;
  logic [3:0]       cs_last;
  logic [3:0]       cs_ready;
  logic [3:0]       rp_valid;
  logic [3:0]       rp_ready;
  logic [3:0][63:0] rp_data;
  logic [3:0][15:0] rp_header;
  logic [3:0]       rp_error;

  assign cs_valid = {cs3_valid, cs2_valid, cs1_valid, cs0_valid};
  assign cs_data = {cs3_data, cs2_data, cs1_data, cs0_data};
  assign cs_header = {cs3_header, cs2_header, cs1_header, cs0_header};
  assign cs_last = {cs3_last, cs2_last, cs1_last, cs0_last};
  assign cs0_ready = cs_ready[0];
  assign cs1_ready = cs_ready[1];
  assign cs2_ready = cs_ready[2];
  assign cs3_ready = cs_ready[3];

  assign rp_ready = {rp3_ready, rp2_ready, rp1_ready, rp0_ready};
  assign rp0_valid = rp_valid[0];
  assign rp1_valid = rp_valid[1];
  assign rp2_valid = rp_valid[2];
  assign rp3_valid = rp_valid[3];
  assign rp0_data = rp_data[0];
  assign rp1_data = rp_data[1];
  assign rp2_data = rp_data[2];
  assign rp3_data = rp_data[3];
  assign rp0_header = rp_header[0];
  assign rp1_header = rp_header[1];
  assign rp2_header = rp_header[2];
  assign rp3_header = rp_header[3];
  assign rp0_error = rp_error[0];
  assign rp1_error = rp_error[1];
  assign rp2_error = rp_error[2];
  assign rp3_error = rp_error[3];

  // dut and core link
  logic             dut_link_up;
  logic             dut_link_run;
  logic             dut_in_reset;
  logic             stop_set;
  logic             stop_clear;
  logic             ingress_valid;
  logic [363:0]     ingress_entry;
  logic             ingress_pop;
  logic             blocking_waiting;
  logic [31:0]      attr_blocking;
  logic [31:0]      attr_result;
  logic [3:0][5:0]  return_read_ptr;
  logic [3:0]       record_write;
  logic [3:0][4:0]  record_slot;
  logic [3:0][11:0] record_data;
  logic [3:0]       event_call_dropped;
  logic             event_stop;

  cme_ingress #(
    .THREADS (THREADS)
  ) u_ingress (
    .dut_clk            (dut_root),
    .dut_rst_n          (dut_crossing_rst_n),
    .test_enable        (scan_en),
    .cs_valid           (cs_valid),
    .cs_data            (cs_data),
    .cs_header          (cs_header),
    .cs_last            (cs_last),
    .cs_ready           (cs_ready),
    .attr_blocking      (attr_blocking),
    .attr_result        (attr_result),
    .dut_link_run       (dut_link_run),
    .return_read_ptr    (return_read_ptr),
    .stop_clear         (stop_clear),
    .stop_set           (stop_set),
    .dut_in_reset       (dut_in_reset),
    .record_write       (record_write),
    .record_slot        (record_slot),
    .record_data        (record_data),
    .event_call_dropped (event_call_dropped),
    .event_stop         (event_stop),
    .core_clk           (core_root),
    .dut_link_up        (dut_link_up),
    .ingress_pop        (ingress_pop),
    .ingress_valid      (ingress_valid),
    .ingress_entry      (ingress_entry)
  );

  cme_stop u_stop (
    .core_clk          (core_root),
    .core_rst_n        (core_rst_sync_n),
    .dut_in_core_rst_n (dut_in_core_rst_n),
    .dut_clk           (dut_root),
    .dut_rst_n         (dut_crossing_rst_n),
    .dut_in_reset      (dut_in_reset),
    .stop_set          (stop_set),
    .ingress_valid     (ingress_valid),
    .blocking_waiting  (blocking_waiting),
    .stop_ack          (stop_ack),
    .dut_link_up       (dut_link_up),
    .dut_link_run      (dut_link_run),
    .stop_clear        (stop_clear),
    .stop_req          (stop_req)
  );

  // host link
  logic         host_link_up;
  logic         outbound_valid;
  logic [127:0] outbound_data;
  logic         outbound_last;
  logic         outbound_ready;
  logic         return_valid;
  logic [104:0] return_entry;
  logic         return_pop;

  cme_host_if u_host_if (
    .host_clk           (host_root),
    .host_rst_n         (host_rst_sync_n),
    .core_in_host_rst_n (core_in_host_rst_n),
    .test_enable        (scan_en),
    .m_axis_call_tvalid (m_axis_call_tvalid),
    .m_axis_call_tready (m_axis_call_tready),
    .m_axis_call_tdata  (m_axis_call_tdata),
    .m_axis_call_tlast  (m_axis_call_tlast),
    .s_axis_ret_tvalid  (s_axis_ret_tvalid),
    .s_axis_ret_tready  (s_axis_ret_tready),
    .s_axis_ret_tdata   (s_axis_ret_tdata),
    .core_clk           (core_root),
    .core_rst_n         (core_rst_sync_n),
    .host_in_core_rst_n (host_in_core_rst_n),
    .host_link_up       (host_link_up),
    .outbound_valid     (outbound_valid),
    .outbound_data      (outbound_data),
    .outbound_last      (outbound_last),
    .outbound_ready     (outbound_ready),
    .return_valid       (return_valid),
    .return_entry       (return_entry),
    .return_pop         (return_pop)
  );

  // core datapath
  logic [7:0]       config_outstanding_limit;
  logic [3:0][6:0]  lane_thread;
  logic [3:0]       lane_room;
  logic             reserve_valid;
  logic [6:0]       reserve_thread;
  logic [4:0]       reserve_function;
  logic [3:0]       reserve_words;
  logic [1:0]       reserve_site;
  logic [6:0]       reserve_staging_slot;
  logic             reserve_blocking;
  logic             reserve_result;
  logic [4:0]       reserve_return_slot;
  logic             reserve_has_slot;
  logic [7:0]       bank_write_valid;
  logic [7:0][7:0]  bank_write_row;
  logic [7:0][63:0] bank_write_data;
  logic [3:0]       pair_busy;
  logic             slot_release_valid;
  logic [6:0]       slot_release;
  logic             entry_blocking;
  logic             blocking_pop_valid;
  logic [1:0]       blocking_pop_site;
  logic [5:0]       blocking_pop_slot;
  logic             drain_room;
  logic             release_valid;
  logic [6:0]       release_thread;
  logic [4:0]       release_function;
  logic [3:0]       release_words;
  logic [1:0]       release_site;
  logic [7:0]       release_sequence;
  logic [7:0]       release_tag;
  logic             release_blocking;
  logic             release_result;
  logic [6:0]       release_staging_slot;
  logic             context_read_valid;
  logic [7:0]       context_read_tag;
  logic [21:0]      context_read_data;
  logic [6:0]       sequence_thread;
  logic [7:0]       sequence_expected;
  logic [7:0]       check_tag;
  logic             check_busy;
  logic             check_has_slot;
  logic             return_commit;
  logic [6:0]       return_commit_thread;
  logic [7:0]       return_commit_tag;
  logic [1:0]       return_buffer_write;
  logic [1:0][5:0]  return_buffer_addr;
  logic [1:0][63:0] return_buffer_data;
  logic [3:0][5:0]  commit_gray;
  logic [127:0]     slot_error;
  logic             flush_busy;
  logic [31:0]      epoch;
  logic             event_return_dropped;
  logic             event_sequence_error;
  logic             event_call_sent;
  logic             event_return_taken;

  cme_packer u_packer (
    .clk                  (core_root),
    .core_rst_n           (core_rst_sync_n),
    .test_enable          (scan_en),
    .dut_link_up          (dut_link_up),
    .ingress_valid        (ingress_valid),
    .ingress_entry        (ingress_entry),
    .ingress_pop          (ingress_pop),
    .lane_thread          (lane_thread),
    .lane_room            (lane_room),
    .reserve_valid        (reserve_valid),
    .reserve_thread       (reserve_thread),
    .reserve_function     (reserve_function),
    .reserve_words        (reserve_words),
    .reserve_site         (reserve_site),
    .reserve_staging_slot (reserve_staging_slot),
    .reserve_blocking     (reserve_blocking),
    .reserve_result       (reserve_result),
    .reserve_return_slot  (reserve_return_slot),
    .reserve_has_slot     (reserve_has_slot),
    .bank_write_valid     (bank_write_valid),
    .bank_write_row       (bank_write_row),
    .bank_write_data      (bank_write_data),
    .pair_busy            (pair_busy),
    .slot_release_valid   (slot_release_valid),
    .slot_release         (slot_release),
    .entry_blocking       (entry_blocking),
    .blocking_pop_valid   (blocking_pop_valid),
    .blocking_pop_site    (blocking_pop_site),
    .blocking_pop_slot    (blocking_pop_slot)
  );

  cme_tracker #(
    .THREADS     (THREADS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_tracker (
    .clk                      (core_root),
    .core_rst_n               (core_rst_sync_n),
    .test_enable              (scan_en),
    .dut_link_up              (dut_link_up),
    .host_link_up             (host_link_up),
    .flush_busy               (flush_busy),
    .config_outstanding_limit (config_outstanding_limit),
    .lane_thread              (lane_thread),
    .lane_room                (lane_room),
    .reserve_valid            (reserve_valid),
    .reserve_thread           (reserve_thread),
    .reserve_function         (reserve_function),
    .reserve_words            (reserve_words),
    .reserve_site             (reserve_site),
    .reserve_staging_slot     (reserve_staging_slot),
    .reserve_blocking         (reserve_blocking),
    .reserve_result           (reserve_result),
    .reserve_return_slot      (reserve_return_slot),
    .reserve_has_slot         (reserve_has_slot),
    .drain_room               (drain_room),
    .release_valid            (release_valid),
    .release_thread           (release_thread),
    .release_function         (release_function),
    .release_words            (release_words),
    .release_site             (release_site),
    .release_sequence         (release_sequence),
    .release_tag              (release_tag),
    .release_blocking         (release_blocking),
    .release_result           (release_result),
    .release_staging_slot     (release_staging_slot),
    .context_read_valid       (context_read_valid),
    .context_read_tag         (context_read_tag),
    .context_read_data        (context_read_data),
    .sequence_thread          (sequence_thread),
    .sequence_expected        (sequence_expected),
    .check_tag                (check_tag),
    .check_busy               (check_busy),
    .check_has_slot           (check_has_slot),
    .return_commit            (return_commit),
    .return_commit_thread     (return_commit_thread),
    .return_commit_tag        (return_commit_tag)
  );

  cme_bank_ctrl u_bank_ctrl (
    .clk                  (core_root),
    .core_rst_n           (core_rst_sync_n),
    .test_enable          (scan_en),
    .host_link_up         (host_link_up),
    .flush_busy           (flush_busy),
    .epoch                (epoch),
    .bank_write_valid     (bank_write_valid),
    .bank_write_row       (bank_write_row),
    .bank_write_data      (bank_write_data),
    .pair_busy            (pair_busy),
    .release_valid        (release_valid),
    .release_thread       (release_thread),
    .release_function     (release_function),
    .release_words        (release_words),
    .release_site         (release_site),
    .release_sequence     (release_sequence),
    .release_tag          (release_tag),
    .release_blocking     (release_blocking),
    .release_result       (release_result),
    .release_staging_slot (release_staging_slot),
    .drain_room           (drain_room),
    .slot_release_valid   (slot_release_valid),
    .slot_release         (slot_release),
    .outbound_ready       (outbound_ready),
    .outbound_valid       (outbound_valid),
    .outbound_data        (outbound_data),
    .outbound_last        (outbound_last),
    .event_call_sent      (event_call_sent)
  );

  cme_scatter u_scatter (
    .clk                  (core_root),
    .core_rst_n           (core_rst_sync_n),
    .dut_link_up          (dut_link_up),
    .host_link_up         (host_link_up),
    .host_in_core_rst_n   (host_in_core_rst_n),
    .return_valid         (return_valid),
    .return_entry         (return_entry),
    .return_pop           (return_pop),
    .context_read_valid   (context_read_valid),
    .context_read_tag     (context_read_tag),
    .context_read_data    (context_read_data),
    .sequence_thread      (sequence_thread),
    .sequence_expected    (sequence_expected),
    .check_tag            (check_tag),
    .check_busy           (check_busy),
    .check_has_slot       (check_has_slot),
    .return_commit        (return_commit),
    .return_commit_thread (return_commit_thread),
    .return_commit_tag    (return_commit_tag),
    .entry_blocking       (entry_blocking),
    .blocking_pop_valid   (blocking_pop_valid),
    .blocking_pop_site    (blocking_pop_site),
    .blocking_pop_slot    (blocking_pop_slot),
    .return_buffer_write  (return_buffer_write),
    .return_buffer_addr   (return_buffer_addr),
    .return_buffer_data   (return_buffer_data),
    .commit_gray          (commit_gray),
    .slot_error           (slot_error),
    .blocking_waiting     (blocking_waiting),
    .flush_busy           (flush_busy),
    .epoch                (epoch),
    .event_return_dropped (event_return_dropped),
    .event_sequence_error (event_sequence_error),
    .event_return_taken   (event_return_taken)
  );

  // return ports
  cme_return_port u_return_port (
    .dut_clk             (dut_root),
    .dut_rst_n           (dut_crossing_rst_n),
    .test_enable         (scan_en),
    .core_clk            (core_root),
    .return_buffer_write (return_buffer_write),
    .return_buffer_addr  (return_buffer_addr),
    .return_buffer_data  (return_buffer_data),
    .commit_gray         (commit_gray),
    .slot_error          (slot_error),
    .record_write        (record_write),
    .record_slot         (record_slot),
    .record_data         (record_data),
    .rp_valid            (rp_valid),
    .rp_ready            (rp_ready),
    .rp_data             (rp_data),
    .rp_header           (rp_header),
    .rp_error            (rp_error),
    .return_read_ptr     (return_read_ptr)
  );

  // configuration and counters
  cme_apb_regs u_apb_regs (
    .apb_clk                  (apb_root),
    .apb_rst_n                (apb_rst_sync_n),
    .apb_dut_rst_n            (apb_dut_rst_sync_n),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_paddr                (apb_paddr),
    .apb_pwdata               (apb_pwdata),
    .apb_pstrb                (apb_pstrb),
    .apb_prdata               (apb_prdata),
    .apb_pready               (apb_pready),
    .apb_pslverr              (apb_pslverr),
    .stop_req                 (stop_req),
    .stop_ack                 (stop_ack),
    .flush_busy               (flush_busy),
    .dut_clk                  (dut_root),
    .dut_apb_rst_n            (dut_apb_rst_n),
    .por_dut_rst_n            (por_dut_rst_n),
    .attr_blocking            (attr_blocking),
    .attr_result              (attr_result),
    .event_call_dropped       (event_call_dropped),
    .event_stop               (event_stop),
    .core_clk                 (core_root),
    .core_rst_n               (core_rst_sync_n),
    .por_rst_n                (por_rst_n),
    .config_outstanding_limit (config_outstanding_limit),
    .event_return_dropped     (event_return_dropped),
    .event_sequence_error     (event_sequence_error),
    .event_call_sent          (event_call_sent),
    .event_return_taken       (event_return_taken)
  );

endmodule
