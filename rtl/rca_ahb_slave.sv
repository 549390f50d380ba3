// AHB-Lite slave and fabric side of the register bridge.
module rca_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,          // synchronous

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        htrans_active,  // htrans NONSEQ or SEQ
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [19:0] hwdata,        // no register has a bit above 19
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // BRIDGE
  output logic        req,
  output logic [6:0]  address,        // haddr[8:2]
  output logic        write,
  output logic [19:0] write_data,
  input  logic        ack,            // from clk_core
  input  logic [31:0] read_data,
  input  logic        core_ready      // core out of reset, from clk_core
);

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_ready_sync;

  rca_sync_bit u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  rca_sync_bit u_core_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // ADDRESS PHASE
  logic take;
  logic mapped;
  logic supported;

  assign take = hsel & htrans_active & hready & hreadyout;
  assign mapped = haddr[11:9] == 3'd0 &&
                  (haddr[8] ? haddr[4:2] <= 3'd5 : haddr[7:2] <= 6'd10);
  assign supported = hsize == 3'd2 && haddr[1:0] == 2'd0 && mapped && core_ready_sync;

  always_ff @(posedge clk) begin
    if (take) begin
      address <= haddr[8:2];
      write <= hwrite;
    end
  end

  // DATA PHASE
  // hreadyout low with hresp low is a wait state of a supported access, hresp
  // high marks the two ERROR cycles.
  logic capture;      // first data-phase cycle, hwdata valid
  logic waiting;
  logic done;

  assign waiting = ~hreadyout & ~hresp;
  assign done = waiting & req & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      capture <= 1'b0;
      req <= 1'b0;
    end else if (waiting) begin
      capture <= 1'b0;
      if (!core_ready_sync) begin
        hresp <= 1'b1;
        req <= 1'b0;
      end else if (done) begin
        hreadyout <= 1'b1;
        req <= 1'b0;
      end else if (!ack_sync) begin
        req <= 1'b1;
      end
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
    end else begin
      hreadyout <= ~take;
      hresp <= take & ~supported;
      capture <= take & supported;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      write_data <= hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (done) begin
      hrdata <= read_data;
    end
  end

endmodule
