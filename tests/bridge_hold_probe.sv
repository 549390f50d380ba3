// Bound into both sides of the register bridge by make check_bridge_hold.
// The constraints time the bridge's held buses from one clock to the other
// with a maximum delay and no hold check, and sign-off's crossing check takes
// them as qualified by the request and acknowledge handshake. That is sound
// only while each bus stays still for as long as its handshake holds it: the
// request bus (address, write flag, write data) while req is high, and the
// read data while ack is high. Each probe compares the bus at every edge of
// its own clock with its value at the edge before, when the handshake signal
// was high at both, and counts the handshakes that it judged.
module bridge_hold_probe #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             hold,
  input logic [WIDTH-1:0] bus
);

  longint unsigned judged = 0;
  longint unsigned misses = 0;
  logic             hold_q = 1'b0;
  logic [WIDTH-1:0] bus_q;

  always @(posedge clk) begin
    if (hold && hold_q && bus !== bus_q) begin
      misses++;
      if (misses <= 3) $display("BRIDGE HOLD MISS %m at %0t: %h changed to %h while held", $time, bus_q, bus);
    end
    if (hold && !hold_q) judged++;
    hold_q <= hold;
    bus_q <= bus;
  end

  final $display("BRIDGE HOLD PROBE %m %0d handshakes %0d misses", judged, misses);

endmodule

bind rca_ahb_slave bridge_hold_probe #(.WIDTH(28)) u_request_hold (
  .clk  (clk),
  .hold (req),
  .bus  ({address, write, write_data})
);

bind rca_bridge_core bridge_hold_probe #(.WIDTH(32)) u_read_hold (
  .clk  (clk),
  .hold (ack),
  .bus  (read_data)
);
