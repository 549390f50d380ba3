// Bound into the register bridge by make check_bridge_hold.
// The constraints time the bridge's held buses from one clock to the other
// with a maximum delay and no hold check, and sign-off's crossing check takes
// them as qualified by the request and acknowledge handshake. That is sound
// only while each bus stays still for as long as the other side may sample
// it: the request bus (address, write flag, write data) while req is high,
// and the read data while the core's ack or either stage of the fabric
// side's ack synchronizer is high, since the fabric side takes the read data
// on its synchronized copy of ack. Each probe samples the bus and the hold
// condition at every edge of the bus's own clock, and counts a miss where the
// bus changed at an edge before which the hold condition was high. It counts
// the handshakes that it judged by the rises of the hold condition.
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
    if (hold_q && bus !== bus_q) begin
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

bind ragusa_rca bridge_hold_probe #(.WIDTH(32)) u_read_hold (
  .clk  (clk_core),
  .hold (u_bridge_core.ack | u_ahb_slave.u_ack_sync.stage1 | u_ahb_slave.u_ack_sync.q),
  .bus  (u_bridge_core.read_data)
);
