// Counts the cycles in which the lane's insert-latency assertion has an event to judge.
module insert_latency_probe (
  input logic clk,
  input logic rst,
  input logic armed
);

  longint unsigned attempts = 0;

  always_ff @(posedge clk) begin
    if (!rst && armed) attempts <= attempts + 1;
  end

  final $display("LATENCY PROBE %m %0d", attempts);

endmodule

bind rca_lane insert_latency_probe u_latency_probe (
  .clk   (clk),
  .rst   (rst),
  .armed (taken_history[4] && freeze_history == '0 && insert_history[1])
);
