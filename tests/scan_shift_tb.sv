`timescale 1ns / 1ps

// Scan shift through every chain of a netlist, with both clocks at 100 MHz.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FABRIC_CHAIN = 15;
  localparam int EXTRA_BITS = 16;

  // CLOCKS
  // The fabric clock runs a quarter period behind, so the two domains never
  // shift on the same instant.
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #5 clk_core = ~clk_core;

  initial begin
    #2.5;
    forever #5 clk_fabric = ~clk_fabric;
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         fb_ready;
  wire  [3:0]  gnt_valid;
  wire  [127:0] gnt_grant;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  ragusa_rca dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .fb_valid      (4'b0),
    .fb_event      (192'b0),
    .fb_ready      (fb_ready),
    .occ_level     (128'b0),
    .gnt_valid     (gnt_valid),
    .gnt_grant     (gnt_grant),
    .gnt_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'b0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN FIGURES
  int length [CHAINS];
  int invert [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];
  bit figures_missing = 1'b0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          length[chain] < 1) begin
        $display("SCAN FAIL chain %0d has no length or polarity given", chain);
        figures_missing = 1'b1;
      end
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  // SHIFT
  // Each bit goes in at a falling edge and the output is read at the falling
  // edge before it, so a chain of n flops returns bit k at falling edge k + n.
  task automatic shift(input int first, input int last, input bit fabric);
    int cycles = 0;
    bit pattern [CHAINS][$];
    for (int chain = first; chain <= last; chain++)
      if (2 * length[chain] + EXTRA_BITS > cycles) cycles = 2 * length[chain] + EXTRA_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (fabric) @(negedge clk_fabric);
      else @(negedge clk_core);
      for (int chain = first; chain <= last; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // RESULT
  int failed;

  initial begin
    #1;
    if (!figures_missing) begin
      fork
        shift(0, FABRIC_CHAIN - 1, 1'b0);
        shift(FABRIC_CHAIN, FABRIC_CHAIN, 1'b1);
      join
    end

    failed = figures_missing;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > length[chain] && !figures_missing) begin
        $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end else if (!figures_missing) begin
        failed++;
        $display("SCAN FAIL chain %0d: %0d mismatches over %0d flops, first at shift %0d",
                 chain, mismatches[chain], length[chain], first_mismatch[chain]);
      end
    end

    if (failed == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL: %0d chains", failed);
    $finish;
  end

endmodule
