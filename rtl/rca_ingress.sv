// Feedback port registers, distributor, broadcast registers and event counters.
module rca_ingress
  import rca_pkg::*;
#(
  parameter  int NUM_LANES = 4,
  localparam int LB = local_bits(NUM_LANES),
  localparam int EVENT_BITS = LB + 16        // {local, class, drop, level}
) (
  input  logic                                     clk,
  input  logic                                     rst,

  // FEEDBACK PORT
  input  logic [3:0]                               fb_valid,
  input  logic [191:0]                             fb_event,
  output logic                                     fb_ready,   // register, before the reset gate

  // FLOW CONTROL
  input  logic [CLASSES-1:0][11:0]                 occupancy,
  input  logic [NUM_LANES-1:0]                     init_done,
  input  logic [NUM_LANES-1:0]                     queue_low,  // queue holds at most 8 events

  // BROADCAST REGISTERS
  output logic [NUM_LANES-1:0][3:0]                lane_valid,
  output logic [NUM_LANES-1:0][3:0][EVENT_BITS-1:0] lane_event,

  // COUNTERS
  input  logic                                     events_clear,
  input  logic                                     dropped_clear,
  output logic [31:0]                              events,
  output logic [31:0]                              dropped
);

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam logic [11:0] LANES = 12'(NUM_LANES);

  // PORT REGISTERS
  logic [3:0]       port_valid;
  logic [3:0][11:0] port_handle;
  logic [3:0][2:0]  port_class;
  logic [3:0]       port_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
    end else begin
      port_valid <= fb_valid & {4{fb_ready}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      port_handle[s] <= fb_event[48*s+36 +: 12];
      port_class[s] <= fb_event[48*s+33 +: 3];
      port_drop[s] <= fb_event[48*s+32];
    end
  end

  // DISTRIBUTOR
  logic [3:0]                  accepted;
  logic [3:0]                  rejected;
  logic [3:0][LANE_BITS-1:0]   slot_lane;
  logic [3:0][EVENT_BITS-1:0]  slot_event;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      accepted[s] = port_valid[s] & (port_handle[s] < 12'(FLOWS));
      rejected[s] = port_valid[s] & ~(port_handle[s] < 12'(FLOWS));
      slot_lane[s] = LANE_BITS'(port_handle[s] % LANES);
      slot_event[s] = {LB'(port_handle[s] / LANES), port_class[s], port_drop[s],
                       occupancy[port_class[s]]};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int s = 0; s < 4; s++) begin
        if (rst) begin
          lane_valid[l][s] <= 1'b0;
        end else begin
          lane_valid[l][s] <= accepted[s] & (slot_lane[s] == LANE_BITS'(l));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_event <= {NUM_LANES{slot_event}};
  end

  // EVENT COUNTERS
  logic [2:0] accepted_count;
  logic [2:0] rejected_count;

  always_comb begin
    accepted_count = '0;
    rejected_count = '0;
    for (int s = 0; s < 4; s++) begin
      accepted_count = accepted_count + 3'(accepted[s]);
      rejected_count = rejected_count + 3'(rejected[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
      dropped <= '0;
    end else begin
      events <= (events_clear ? 32'd0 : events) + 32'(accepted_count);
      dropped <= (dropped_clear ? 32'd0 : dropped) + 32'(rejected_count);
    end
  end

  // FEEDBACK READY
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_ready <= 1'b0;
    end else begin
      fb_ready <= (&init_done) & (&queue_low);
    end
  end

endmodule
