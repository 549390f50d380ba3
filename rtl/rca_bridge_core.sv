// Core side of the register bridge: request synchronizer, acknowledge and read data.
module rca_bridge_core (
  input  logic        clk,
  input  logic        rst,

  // FABRIC SIDE
  input  logic        req,            // from clk_fabric
  output logic        ack,
  output logic [31:0] read_data,      // held while ack or the fabric side's copy of it is high

  // REGISTER BLOCK
  output logic        access,         // one-cycle strobe, the core performs the access
  input  logic [31:0] register_data
);

  logic req_sync;

  rca_sync_bit u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // The core reset clears ack while req may still be high, and the fabric
  // side's copy of ack can stay high for two of its edges after that. No
  // access is performed from the first core edge of a reset until the edge
  // after it ends, so read_data keeps the value that the core read before
  // the reset for as long as the fabric side may take it. running is the
  // reset as the core clock registers it: taken straight from the
  // synchronizer, whose stages clear asynchronously, the access would be an
  // untimed enable, which keeps read_data off a clock gate.
  logic running;

  always_ff @(posedge clk) begin
    running <= ~rst;
  end

  assign access = req_sync & ~ack & running;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= register_data;
    end
  end

endmodule
