// Core reset synchronizer, bypassed by scan_mode in test.
module rca_reset_sync (
  input  logic clk,
  input  logic rst_n,        // reset pin, asynchronous
  input  logic scan_mode,
  output logic rst_sync_n    // low while the core is in reset
);

  logic stage1;
  logic stage2;
  // The raw reset passes only through this gate, which the functional mode's
  // scan_mode = 0 holds at 0. Kept apart, so that synthesis does not fold the
  // raw reset into the choice below, where a constant scan_mode would no
  // longer block it.
  (* keep *) logic reset_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_bypass = scan_mode & rst_n;
  assign rst_sync_n   = reset_bypass | (!scan_mode & stage2);

endmodule
