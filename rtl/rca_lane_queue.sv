// Lane event queue: up to four writes a cycle in slot order, one read.
module rca_lane_queue
  import rca_pkg::*;
#(
  parameter int EVENT_BITS = 25
) (
  input  logic                       clk,
  input  logic                       rst,

  // BROADCAST REGISTER
  input  logic [3:0]                 write_valid,
  input  logic [3:0][EVENT_BITS-1:0] write_event,

  // HEAD
  output logic                       head_valid,
  output logic [EVENT_BITS-1:0]      head_event,
  input  logic                       take,

  output logic                       low           // at most Q - 16 events held
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [4:0]                      count;
  logic [DEPTH-1:0][EVENT_BITS-1:0] entry;

  // SLOT ORDER
  logic [2:0]                      write_count;
  logic [3:0][EVENT_BITS-1:0]      packed_event;  // r-th valid slot at r

  always_comb begin
    write_count = '0;
    packed_event = '0;
    for (int s = 0; s < 4; s++) begin
      if (write_valid[s]) begin
        packed_event[write_count[1:0]] = write_event[s];
        write_count = write_count + 3'd1;
      end
    end
  end

  // FILL AND SHIFT
  // The entries are a shift register with the head in entry 0, so the lane
  // reads its head straight from flip-flops. Both shift cases are formed
  // first and take only selects between them, because it arrives late from
  // the read stage.
  logic [DEPTH:0][EVENT_BITS-1:0]  held;
  logic [DEPTH:0][EVENT_BITS-1:0]  fill;

  assign held = {{EVENT_BITS{1'b0}}, entry};

  always_comb begin
    for (int j = 0; j <= DEPTH; j++) begin
      logic [5:0] offset;
      offset = 6'(j) - 6'(count);
      fill[j] = offset < 6'(write_count) ? packed_event[offset[1:0]] : held[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      entry[j] <= take ? fill[j+1] : fill[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 5'(write_count) - 5'(take);
    end
  end

  assign head_valid = count != '0;
  assign head_event = entry[0];
  assign low = count <= 5'(QUEUE_DEPTH - QUEUE_RESERVE);

endmodule
