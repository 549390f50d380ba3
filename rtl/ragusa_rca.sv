// Receive credit allocator, top level.
module ragusa_rca #(
  parameter int NUM_LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  // FEEDBACK
  input  logic [3:0]   fb_valid,
  input  logic [191:0] fb_event,
  output logic         fb_ready,

  // OCCUPANCY
  input  logic [127:0] occ_level,

  // GRANTS
  output logic [3:0]   gnt_valid,
  output logic [127:0] gnt_grant,
  input  logic         gnt_ready,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import rca_pkg::*;

  localparam int LB = local_bits(NUM_LANES);
  localparam int EVENT_BITS = LB + 16;

  // RESETS
  logic core_ready;     // core reset synchronizer output, low in reset
  logic core_reset;

  rca_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_ready)
  );

  assign core_reset = ~core_ready;

  // AHB FRONT END AND BRIDGE
  logic        bridge_req;
  logic        bridge_ack;
  logic [6:0]  bridge_address;
  logic        bridge_write;
  logic [19:0] bridge_write_data;
  logic [31:0] bridge_read_data;
  logic        register_access;
  logic [31:0] register_data;

  rca_ahb_slave u_ahb_slave (
    .clk           (clk_fabric),
    .rst_n         (rst_fabric_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr[11:0]),
    .htrans_active (ahb_htrans[1]),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hready        (ahb_hready),
    .hwdata        (ahb_hwdata[19:0]),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .req           (bridge_req),
    .address       (bridge_address),
    .write         (bridge_write),
    .write_data    (bridge_write_data),
    .ack           (bridge_ack),
    .read_data     (bridge_read_data),
    .core_ready    (core_ready)
  );

  rca_bridge_core u_bridge_core (
    .clk           (clk_core),
    .rst           (core_reset),
    .req           (bridge_req),
    .ack           (bridge_ack),
    .read_data     (bridge_read_data),
    .access        (register_access),
    .register_data (register_data)
  );

  // REGISTER BLOCK
  class_params_t [CLASSES-1:0]      class_table;
  logic [CLASSES-1:0][16:0]         quantum;
  logic [31:0]                      events;
  logic [31:0]                      dropped;
  logic [31:0]                      grants;
  logic                             events_clear;
  logic                             dropped_clear;
  logic                             grants_clear;
  logic [NUM_LANES-1:0]             init_done;
  logic [NUM_LANES-1:0]             inspect_valid;
  logic [LB-1:0]                    inspect_local;
  logic [NUM_LANES-1:0]             inspect_take;
  logic [NUM_LANES-1:0]             inspect_done;
  logic [NUM_LANES-1:0][63:0]       inspect_word;

  rca_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .clk           (clk_core),
    .rst           (core_reset),
    .access        (register_access),
    .write         (bridge_write),
    .address       (bridge_address),
    .write_data    (bridge_write_data),
    .read_data     (register_data),
    .class_table   (class_table),
    .quantum       (quantum),
    .events        (events),
    .dropped       (dropped),
    .grants        (grants),
    .events_clear  (events_clear),
    .dropped_clear (dropped_clear),
    .grants_clear  (grants_clear),
    .init_done     (&init_done),
    .inspect_valid (inspect_valid),
    .inspect_local (inspect_local),
    .inspect_take  (inspect_take),
    .inspect_done  (inspect_done),
    .inspect_word  (inspect_word)
  );

  // INGRESS
  logic [CLASSES-1:0][11:0]                  occupancy;
  logic                                      fb_ready_reg;
  logic [NUM_LANES-1:0]                      queue_low;
  logic [NUM_LANES-1:0][3:0]                 lane_valid;
  logic [NUM_LANES-1:0][3:0][EVENT_BITS-1:0] lane_event;

  rca_occupancy u_occupancy (
    .clk       (clk_core),
    .occ_level (occ_level),
    .level     (occupancy)
  );

  rca_ingress #(
    .NUM_LANES (NUM_LANES)
  ) u_ingress (
    .clk           (clk_core),
    .rst           (core_reset),
    .fb_valid      (fb_valid),
    .fb_event      (fb_event),
    .fb_ready      (fb_ready_reg),
    .occupancy     (occupancy),
    .init_done     (init_done),
    .queue_low     (queue_low),
    .lane_valid    (lane_valid),
    .lane_event    (lane_event),
    .events_clear  (events_clear),
    .dropped_clear (dropped_clear),
    .events        (events),
    .dropped       (dropped)
  );

  assign fb_ready = fb_ready_reg & core_ready;

  // LANES
  logic [NUM_LANES-1:0]           head_valid;
  logic [NUM_LANES-1:0][11:0]     head_handle;
  logic [NUM_LANES-1:0][2:0]      head_class;
  logic [NUM_LANES-1:0]           pop;

  for (genvar i = 0; i < NUM_LANES; i++) begin : lane
    logic                  event_valid;
    logic [EVENT_BITS-1:0] event_head;
    logic                  event_take;
    logic                  grant_valid;
    logic [LB-1:0]         grant_local;
    logic [2:0]            grant_class;
    logic                  credit_return;

    rca_lane_queue #(
      .EVENT_BITS (EVENT_BITS)
    ) u_queue (
      .clk         (clk_core),
      .rst         (core_reset),
      .write_valid (lane_valid[i]),
      .write_event (lane_event[i]),
      .head_valid  (event_valid),
      .head_event  (event_head),
      .take        (event_take),
      .low         (queue_low[i])
    );

    rca_lane #(
      .NUM_LANES (NUM_LANES)
    ) u_lane (
      .clk           (clk_core),
      .rst           (core_reset),
      .event_valid   (event_valid),
      .event_local   (event_head[EVENT_BITS-1:16]),
      .event_class   (event_head[15:13]),
      .event_drop    (event_head[12]),
      .event_level   (event_head[11:0]),
      .event_take    (event_take),
      .inspect_valid (inspect_valid[i]),
      .inspect_local (inspect_local),
      .inspect_take  (inspect_take[i]),
      .inspect_done  (inspect_done[i]),
      .inspect_word  (inspect_word[i]),
      .class_table   (class_table),
      .grant_valid   (grant_valid),
      .grant_local   (grant_local),
      .grant_class   (grant_class),
      .credit_return (credit_return),
      .init_done     (init_done[i])
    );

    rca_grant_fifo #(
      .NUM_LANES (NUM_LANES),
      .LANE      (i)
    ) u_grant_fifo (
      .clk           (clk_core),
      .rst           (core_reset),
      .grant_valid   (grant_valid),
      .grant_local   (grant_local),
      .grant_class   (grant_class),
      .credit_return (credit_return),
      .head_valid    (head_valid[i]),
      .head_handle   (head_handle[i]),
      .head_class    (head_class[i]),
      .pop           (pop[i])
    );
  end

  // MERGE AND GRANT PORT
  logic             space;
  logic [3:0]       beat_valid;
  logic [3:0][31:0] beat_grant;
  logic [3:0]       gnt_valid_reg;

  rca_merge #(
    .NUM_LANES (NUM_LANES)
  ) u_merge (
    .clk         (clk_core),
    .rst         (core_reset),
    .head_valid  (head_valid),
    .head_handle (head_handle),
    .head_class  (head_class),
    .pop         (pop),
    .quantum     (quantum),
    .space       (space),
    .beat_valid  (beat_valid),
    .beat_grant  (beat_grant)
  );

  rca_grant_port u_grant_port (
    .clk          (clk_core),
    .rst          (core_reset),
    .beat_valid   (beat_valid),
    .beat_grant   (beat_grant),
    .space        (space),
    .gnt_valid    (gnt_valid_reg),
    .gnt_grant    (gnt_grant),
    .gnt_ready    (gnt_ready),
    .grants_clear (grants_clear),
    .grants       (grants)
  );

  assign gnt_valid = gnt_valid_reg & {4{core_ready}};

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = '0;

endmodule
