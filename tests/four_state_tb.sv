`timescale 1ns / 1ps

// Four-state start of the block: no control output may be unknown once out of reset.
module four_state_tb;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  bit   core_released = 1'b0;
  bit   fabric_released = 1'b0;

  always #0.4464 clk_core = ~clk_core;

  initial begin
    #0.7;
    forever #1.25 clk_fabric = ~clk_fabric;
  end

  // STIMULUS
  logic [3:0]   fb_valid = '0;
  logic [191:0] fb_event = '0;
  logic [127:0] occ_level = {8{16'd30000}};
  logic         gnt_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = '0;

  wire          fb_ready;
  wire [3:0]    gnt_valid;
  wire [127:0]  gnt_grant;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [15:0]   scan_out;

  ragusa_rca dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .fb_valid      (fb_valid),
    .fb_event      (fb_event),
    .fb_ready      (fb_ready),
    .occ_level     (occ_level),
    .gnt_valid     (gnt_valid),
    .gnt_grant     (gnt_grant),
    .gnt_ready     (gnt_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  // CHECKS
  int unknowns = 0;
  int ready_cycles = 0;
  int grant_beats = 0;
  int reads_done = 0;

  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= 10) $display("FOUR STATE FAIL at %0t: %s is unknown", $time, name);
  endtask

  always @(negedge clk_core) begin
    if (core_released) begin
      if ($isunknown(fb_ready)) unknown("fb_ready");
      if ($isunknown(gnt_valid)) unknown($sformatf("gnt_valid %b", gnt_valid));
      for (int s = 0; s < 4; s++) begin
        if (gnt_valid[s] === 1'b1 && $isunknown(gnt_grant[32*s +: 32]))
          unknown($sformatf("gnt_grant slot %0d %h", s, gnt_grant[32*s +: 32]));
      end
      if (fb_ready === 1'b1) ready_cycles++;
      if (gnt_valid[0] === 1'b1 && gnt_ready) grant_beats++;
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_released) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp");
    end
  end

  // AHB READ
  task automatic ahb_read(input logic [11:0] address);
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {20'b0, address};
    ahb_hwrite = 1'b0;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (int waited = 0; ahb_hreadyout !== 1'b1 && waited < 200; waited++) @(negedge clk_fabric);
    if (ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) unknown($sformatf("ahb_hrdata of %h", address));
    reads_done++;
  endtask

  // SEQUENCE
  initial begin
    #30;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fabric_released = 1'b1;
    #3.1;
    rst_core_n = 1'b1;
    core_released = 1'b1;
    ahb_read(12'h000);
    ahb_read(12'h00C);

    // traffic once initialization is done
    for (int waited = 0; fb_ready !== 1'b1 && waited < 400; waited++) @(negedge clk_core);
    for (int beat = 0; beat < 48; beat++) begin
      @(negedge clk_core);
      fb_valid = 4'b1111;
      for (int s = 0; s < 4; s++)
        fb_event[48*s +: 48] = {12'(4 * beat + s), 3'(s), 1'(beat % 3 == 0), 32'b0};
    end
    @(negedge clk_core);
    fb_valid = '0;
    repeat (800) @(negedge clk_core);
    ahb_read(12'h01C);

    if (ready_cycles == 0) begin
      $display("FOUR STATE FAIL: fb_ready never rose");
      unknowns++;
    end
    if (grant_beats == 0) begin
      $display("FOUR STATE FAIL: no grant left the port");
      unknowns++;
    end
    $display("four-state run: %0d fb_ready cycles, %0d grant beats, %0d reads, %0d failures",
             ready_cycles, grant_beats, reads_done, unknowns);
    if (unknowns != 0) $error("four-state check failed");
    else $display("FOUR STATE PASS");
    $finish;
  end

endmodule
