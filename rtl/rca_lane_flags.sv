// Grant flags of one lane: one flip-flop per flow.
// A flag is set by the lane's grant register and absorbed by the next
// operation of that flow that leaves the data stage. An operation that leaves
// the data stage in the cycle in which the grant register names its flow
// clears its raised bit there and absorbs that grant at once.
module rca_lane_flags #(
  parameter int L  = 512,
  parameter int LB = 9
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          set_valid,   // grant register valid this cycle
  input  logic [LB-1:0] set_local,
  input  logic [LB-1:0] rd_local,    // flow of the data-stage operation
  input  logic          rd_leave,    // data-stage operation leaves at this edge
  output logic          rd_flag      // flag of that flow as it stands
);

  logic [L-1:0] flags;

  assign rd_flag = flags[rd_local];

  always_ff @(posedge clk) begin
    for (int i = 0; i < L; i++) begin
      if (rst) begin
        flags[i] <= 1'b0;
      end else if (rd_leave && rd_local == LB'(i)) begin
        flags[i] <= 1'b0;
      end else if (set_valid && set_local == LB'(i)) begin
        flags[i] <= 1'b1;
      end
    end
  end

endmodule
