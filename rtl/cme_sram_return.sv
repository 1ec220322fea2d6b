module cme_sram_return (
  input  logic        test_enable,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // Each clock pin of the macro is clocked only in cycles that use its port: the write port changes
  // nothing while write_enable is low, the read port holds its output while read_enable is low, and
  // the macro takes its clock energy on every edge that reaches either pin.
  logic ram_write_clk;
  logic ram_read_clk;

  cme_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_write_clk)
  );

  cme_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_read_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk      (ram_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (ram_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
