`timescale 1ns/1ps

module tb_apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import tb_pkg::*;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_SETUP = 1;
  localparam int PHASE_ACCESS = 2;

  // transfers wait here; completed counts those finished or cut short by a reset
  apb_command_t commands [$];
  int completed = 0;
  logic [31:0] last_read_data = '0;
  bit last_error = 1'b0;
  bit last_done = 1'b0;

  // a queued transfer follows the last one with psel held high, with no idle cycle between them
  bit back_to_back = 1'b0;

  // apb_clk cycles of the setup phase, psel high and penable low
  int setup_cycles = 1;
  int setup_left = 0;

  longint unsigned random_state = 1;
  int phase = PHASE_IDLE;
  apb_command_t current = '0;

  function automatic void reseed(int seed);
    random_state = seed_state(seed, 401);
  endfunction

  function automatic void push(apb_command_t command);
    commands.push_back(command);
  endfunction

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  task automatic start_transfer(longint unsigned noise);
    current = commands.pop_front();
    psel <= #DRIVE_DELAY 1'b1;
    penable <= #DRIVE_DELAY 1'b0;
    pwrite <= #DRIVE_DELAY current.write;
    paddr <= #DRIVE_DELAY current.address;
    pwdata <= #DRIVE_DELAY current.write ? current.data : noise[31:0];
    pstrb <= #DRIVE_DELAY current.write ? current.strobe : 4'b0000;
    pprot <= #DRIVE_DELAY noise[34:32];
    phase = PHASE_SETUP;
    setup_left = setup_cycles;
  endtask

  always @(posedge apb_clk) begin
    longint unsigned noise;
    noise = next_random(random_state);
    case (phase)
      PHASE_IDLE: begin
        if (commands.size() > 0)
          start_transfer(noise);
      end
      PHASE_SETUP: begin
        setup_left = setup_left - 1;
        if (setup_left <= 0) begin
          penable <= #DRIVE_DELAY 1'b1;
          phase = PHASE_ACCESS;
        end
      end
      default: begin
        if (!apb_rst_n || pready) begin
          last_done = apb_rst_n;
          last_read_data = prdata;
          last_error = pslverr;
          completed = completed + 1;
          if (back_to_back && apb_rst_n && commands.size() > 0) begin
            start_transfer(noise);
          end else begin
            psel <= #DRIVE_DELAY 1'b0;
            penable <= #DRIVE_DELAY 1'b0;
            pwrite <= #DRIVE_DELAY noise[40];
            paddr <= #DRIVE_DELAY noise[63:52];
            pwdata <= #DRIVE_DELAY noise[31:0];
            phase = PHASE_IDLE;
          end
        end
      end
    endcase
  end

endmodule
