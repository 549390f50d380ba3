// Sizes and shared types of the receive credit allocator.
package rca_pkg;

  localparam int FLOWS = 3072;
  localparam int CLASSES = 8;
  localparam int QUEUE_DEPTH = 24;       // events a lane queue holds
  localparam int QUEUE_RESERVE = 16;     // four beats that can still arrive
  localparam int GRANT_FIFO_DEPTH = 8;   // grants a lane FIFO holds, equal to the lane credits
  localparam int WINDOW = 32;            // slots searched by one reservation
  localparam int GUARD = 2;              // slots kept between the drain and an insert
  localparam int REFRESH_PERIOD_BITS = 12;
  localparam logic [31:0] BLOCK_ID = 32'h5243_4101;

  // SIZING FUNCTIONS
  function automatic int lane_flows(input int lanes);
    return (FLOWS + lanes - 1) / lanes;
  endfunction

  function automatic int local_bits(input int lanes);
    return $clog2(lane_flows(lanes));
  endfunction

  function automatic int flow_banks(input int lanes);
    return (lane_flows(lanes) + 127) / 128;
  endfunction

  function automatic int turn_bits(input int lanes);
    return 16 - 3 - local_bits(lanes);
  endfunction

  function automatic int reach_cycles(input int lanes);
    return ((1 << turn_bits(lanes)) - 1) * 1024;
  endfunction

  // CLASS PARAMETERS
  typedef struct packed {
    logic [3:0]  up;
    logic [3:0]  down;
    logic [19:0] floor;
    logic [19:0] ceil;
    logic [19:0] start;
    logic [11:0] threshold;
  } class_params_t;

  // FLOW STATE WORD
  typedef struct packed {
    logic        raised;    // 63, spare bit for stepping B
    logic [6:0]  drops;     // 62:56
    logic [11:0] average;   // 55:44
    logic [23:0] credit_time; // 43:20
    logic [19:0] interval;  // 19:0
  } flow_state_t;

endpackage
