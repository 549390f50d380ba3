// Clock gate of one register-file clock pin.
module rca_clock_gate (
  input  logic clk,
  input  logic enable,        // from flops, ahead of the macro's own enable
  input  logic test_enable,
  output logic gated_clock
);

  // The larger gate drives the 25 fF macro pin within the clock slew limit,
  // where the gate that synthesis infers for registers does not.
  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
