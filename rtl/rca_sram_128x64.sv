// Wrapper of one 128x64 two-port register file macro.
module rca_sram_128x64 (
  input  logic        clk,
  input  logic        read_clock_enable,   // superset of read_enable, from flops
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clock_enable,  // superset of write_enable, from flops
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // CLOCK GATES
  // The test pins are tied low here. The scan stage moves them onto scan_en
  // with every other clock gate, so the macros see every edge in shift.
  logic read_clock;
  logic write_clock;

  rca_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (1'b0),
    .gated_clock (read_clock)
  );

  rca_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (1'b0),
    .gated_clock (write_clock)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // ASSERTIONS
  a_read_clock: assert property (@(posedge clk) read_enable |-> read_clock_enable);
  a_write_clock: assert property (@(posedge clk) write_enable |-> write_clock_enable);

endmodule
