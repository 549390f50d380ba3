// A register read across the start of a core reset, run by make
// check_bridge_reset_read.
//
// Four lanes, clk_core at 893 ps and clk_fabric at 2.5 ns. After both resets
// and the initialization, each step writes 0x0001AA31 to START[1] (offset
// 0x12C), whose reset value is 0x00000100, and reads it back. The read's
// address phase is taken at fabric edge F0, and rst_core_n falls at F0 + d
// and is held 25 ns. d runs from 0 to 14 ns in steps of a fifth of a core
// period, so the fall sweeps across the core's acknowledge of the read.
// Specification, Resets: an access that the core performed before the reset
// is undone by the reset itself, and none completes with OKAY without being
// performed. So each read must end ERROR, or OKAY with 0x0001AA31; an OKAY
// with any other value is a miss. The run also fails when the sweep finds no
// OKAY or no ERROR, since it then did not cross the acknowledge, and when a
// write before a read does not end OKAY.
`timescale 1ps/1ps
module bridge_reset_read_tb;

  localparam int CORE_PS = 893;
  localparam int FABRIC_PS = 2500;
  localparam int STEP_PS = CORE_PS / 5;
  localparam int LAST_PS = 14000;
  localparam logic [11:0] START1 = 12'h12C;
  localparam logic [31:0] WRITTEN = 32'h0001AA31;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         fb_ready;
  logic [3:0]   gnt_valid;
  logic [127:0] gnt_grant;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;

  always #(CORE_PS / 2) clk_core = ~clk_core;
  always #(FABRIC_PS / 2) clk_fabric = ~clk_fabric;

  ragusa_rca #(.NUM_LANES(4)) dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .fb_valid      (4'b0),
    .fb_event      ('0),
    .fb_ready      (fb_ready),
    .occ_level     ('0),
    .gnt_valid     (gnt_valid),
    .gnt_grant     (gnt_grant),
    .gnt_ready     (1'b1),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (hreadyout),
    .ahb_hwdata    (hwdata),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int failures = 0;

  // One single transfer. The address phase is driven after a falling edge and
  // taken at the rising edge after it, F0; the data phase ends at the first
  // rising edge where hreadyout is high. Returns 1 for ERROR.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error);
    @(negedge clk_fabric);
    hsel = 1'b1;
    haddr = {20'h0, address};
    htrans = 2'b10;
    hwrite = write;
    @(posedge clk_fabric);
    -> address_taken;
    @(negedge clk_fabric);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    forever begin
      @(posedge clk_fabric);
      if (hreadyout === 1'b1) break;
    end
    rdata = hrdata;
    error = hresp;
  endtask

  event address_taken;

  task automatic wait_ready();
    int cycles = 0;
    while (fb_ready !== 1'b1) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 2000) begin
        $display("FAIL fb_ready stayed low for 2000 core cycles");
        $finish;
      end
    end
    // the fabric side sees the core running three of its edges later
    repeat (4) @(posedge clk_fabric);
  endtask

  initial begin
    logic [31:0] rdata;
    logic        error;
    int okay = 0;
    int errors = 0;
    int wrong = 0;
    int reads = 0;

    #(10 * FABRIC_PS);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    wait_ready();

    for (int d = 0; d <= LAST_PS; d += STEP_PS) begin
      transfer(1'b1, START1, WRITTEN, rdata, error);
      if (error !== 1'b0) begin
        $display("FAIL d = %0d ps: the write before the read ended with hresp %b", d, error);
        failures++;
      end
      fork
        transfer(1'b0, START1, '0, rdata, error);
        begin
          @(address_taken);
          #(d);
          rst_core_n = 1'b0;
          #(25000);
          rst_core_n = 1'b1;
        end
      join
      reads++;
      if (error === 1'b1) begin
        errors++;
      end else if (error === 1'b0 && rdata === WRITTEN) begin
        okay++;
      end else begin
        wrong++;
        failures++;
        if (wrong <= 5)
          $display("MISS d = %0d ps: the read ended with hresp %b and hrdata %h, expected ERROR or OKAY with %h",
                   d, error, rdata, WRITTEN);
      end
      wait_ready();
    end

    $display("reset read sweep: %0d reads, %0d OKAY with the value written, %0d ERROR, %0d wrong",
             reads, okay, errors, wrong);
    if (okay == 0 || errors == 0) begin
      $display("FAIL the sweep did not cross the acknowledge: %0d OKAY, %0d ERROR", okay, errors);
      failures++;
    end
    if (failures == 0) $display("RESET READ PASS");
    else $display("RESET READ FAIL %0d failures", failures);
    $finish;
  end

endmodule
