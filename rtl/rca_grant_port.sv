// Two-beat grant output queue and grant counter.
module rca_grant_port (
  input  logic             clk,
  input  logic             rst,

  // MERGE
  input  logic [3:0]       beat_valid,
  input  logic [3:0][31:0] beat_grant,
  output logic             space,

  // GRANT PORT
  output logic [3:0]       gnt_valid,      // head register, before the reset gate
  output logic [127:0]     gnt_grant,
  input  logic             gnt_ready,

  // COUNTER
  input  logic             grants_clear,
  output logic [31:0]      grants
);

  logic [3:0]   second_valid;
  logic [127:0] second_grant;
  logic         head_full;
  logic         second_full;
  logic         leave;

  assign head_full = gnt_valid[0];
  assign second_full = second_valid[0];
  assign space = ~second_full;

  // gnt_ready only drives the selects below, to keep its input path short.
  assign leave = gnt_ready & head_full;

  // HEAD AND SECOND BEAT
  logic [3:0]   refill_valid;
  logic [127:0] refill_grant;
  logic [3:0]   hold_valid;
  logic [127:0] hold_grant;

  assign refill_valid = second_full ? second_valid : beat_valid;
  assign refill_grant = second_full ? second_grant : beat_grant;
  assign hold_valid = head_full ? gnt_valid : beat_valid;
  assign hold_grant = head_full ? gnt_grant : beat_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= '0;
      second_valid <= '0;
    end else begin
      gnt_valid <= leave ? refill_valid : hold_valid;
      second_valid <= leave ? 4'd0 : second_full ? second_valid : head_full ? beat_valid : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    gnt_grant <= leave ? refill_grant : hold_grant;
    if (!second_full) begin
      second_grant <= beat_grant;
    end
  end

  // GRANT COUNTER
  // The beat that left is counted one edge later, so that gnt_ready, which
  // arrives late, only loads a register here and never reaches the adder.
  logic [31:0] grants_base;
  logic [2:0]  beat_size;
  logic [2:0]  left_size;

  assign grants_base = grants_clear ? 32'd0 : grants;
  assign beat_size = 3'(gnt_valid[0]) + 3'(gnt_valid[1]) + 3'(gnt_valid[2]) + 3'(gnt_valid[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      left_size <= '0;
      grants <= '0;
    end else begin
      left_size <= leave ? beat_size : 3'd0;
      grants <= grants_base + 32'(left_size);
    end
  end

endmodule
