// Grant flags of one lane, one flip-flop for each flow.
module rca_lane_flags #(
  parameter int L = 512,
  parameter int LB = 9
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          set_valid,    // grant register valid this cycle
  input  logic [LB-1:0] set_local,
  input  logic [LB-1:0] read_local,   // flow of the data-stage operation
  input  logic          read_leave,   // data-stage operation leaves at this edge
  output logic          read_flag
);

  logic [L-1:0] flags;

  assign read_flag = flags[read_local];

  // An operation that leaves the data stage while the grant register names its
  // flow has already cleared its raised bit, so it absorbs that grant and the
  // clear wins over the set.
  always_ff @(posedge clk) begin
    for (int i = 0; i < L; i++) begin
      if (rst)
        flags[i] <= 1'b0;
      else if (read_leave && read_local == LB'(i))
        flags[i] <= 1'b0;
      else if (set_valid && set_local == LB'(i))
        flags[i] <= 1'b1;
    end
  end

endmodule
