// Two-flop synchronizer for one level signal.
module rca_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages have no reset, so they follow their input through a reset of
  // either domain and show its true level when the reset ends.
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
