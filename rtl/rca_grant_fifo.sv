// Grant FIFO above one lane, drained by the merge.
module rca_grant_fifo
  import rca_pkg::*;
#(
  parameter  int NUM_LANES = 4,
  parameter  int LANE = 0,
  localparam int LB = local_bits(NUM_LANES)
) (
  input  logic          clk,
  input  logic          rst,

  // LANE GRANT REGISTER
  input  logic          grant_valid,
  input  logic [LB-1:0] grant_local,
  input  logic [2:0]    grant_class,
  output logic          credit_return,

  // MERGE
  output logic          head_valid,
  output logic [11:0]   head_handle,
  output logic [2:0]    head_class,
  input  logic          pop
);

  localparam int PTR_BITS = $clog2(GRANT_FIFO_DEPTH);

  // The handle is formed on the way in, to keep the multiply off the merge.
  logic [GRANT_FIFO_DEPTH-1:0][14:0] entry;
  logic [PTR_BITS:0]                 write_ptr;
  logic [PTR_BITS:0]                 read_ptr;
  logic [11:0]                       handle;

  assign handle = 12'(grant_local) * 12'(NUM_LANES) + 12'(LANE);

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      entry[write_ptr[PTR_BITS-1:0]] <= {handle, grant_class};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      credit_return <= 1'b0;
    end else begin
      write_ptr <= write_ptr + (PTR_BITS+1)'(grant_valid);
      read_ptr <= read_ptr + (PTR_BITS+1)'(pop);
      credit_return <= pop;
    end
  end

  assign head_valid = write_ptr != read_ptr;
  assign {head_handle, head_class} = entry[read_ptr[PTR_BITS-1:0]];

endmodule
