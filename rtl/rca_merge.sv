// Round-robin merge of the lane grant FIFOs into beats of four grants.
module rca_merge
  import rca_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  // GRANT FIFO HEADS
  input  logic [NUM_LANES-1:0]          head_valid,
  input  logic [NUM_LANES-1:0][11:0]    head_handle,
  input  logic [NUM_LANES-1:0][2:0]     head_class,
  output logic [NUM_LANES-1:0]          pop,

  input  logic [CLASSES-1:0][16:0]      quantum,

  // OUTPUT QUEUE
  input  logic                          space,        // queue holds at most one beat
  output logic [3:0]                    beat_valid,
  output logic [3:0][31:0]              beat_grant
);

  // A rank counts up to NUM_LANES and is compared with the beat's four slots,
  // so it is at least three bits wide at every lane count.
  localparam int RANK_BITS = $clog2(NUM_LANES + 1) > 3 ? $clog2(NUM_LANES + 1) : 3;

  // ROUND-ROBIN START
  // The start lane P is kept as a thermometer, at_or_after[m] = (m >= P), so
  // the order of two lanes needs no compare.
  logic [NUM_LANES-1:0] at_or_after;

  // RANK IN ROUND-ROBIN ORDER
  logic [RANK_BITS-1:0]                 total;
  logic [NUM_LANES-1:0][RANK_BITS-1:0]  rank;       // non-empty lanes ahead of lane j

  always_comb begin
    total = '0;
    for (int j = 0; j < NUM_LANES; j++) begin
      total = total + RANK_BITS'(head_valid[j]);
      rank[j] = '0;
      for (int m = 0; m < NUM_LANES; m++) begin
        logic ahead;
        if (m < j) begin
          ahead = head_valid[m] & (at_or_after[m] | ~at_or_after[j]);
        end else begin
          ahead = head_valid[m] & at_or_after[m] & ~at_or_after[j];
        end
        rank[j] = rank[j] + RANK_BITS'(ahead);
      end
    end
  end

  // SELECTION
  logic [RANK_BITS-1:0]  last_rank;
  logic [NUM_LANES-1:0]  last;

  assign last_rank = total > RANK_BITS'(4) ? RANK_BITS'(3) : total - RANK_BITS'(1);

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      pop[j] = space & head_valid[j] & (rank[j] < RANK_BITS'(4));
      last[j] = head_valid[j] & (rank[j] == last_rank);
    end
  end

  // BEAT
  logic [NUM_LANES-1:0][31:0] lane_grant;

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      lane_grant[j] = {head_handle[j], head_class[j], quantum[head_class[j]]};
    end
    for (int i = 0; i < 4; i++) begin
      beat_valid[i] = space & (total > RANK_BITS'(i));
      beat_grant[i] = '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        if (head_valid[j] && rank[j] == RANK_BITS'(i)) begin
          beat_grant[i] = beat_grant[i] | lane_grant[j];
        end
      end
    end
  end

  // NEXT START
  // P moves to the lane after the last one taken.
  logic [NUM_LANES-1:0] next_mask;

  always_comb begin
    next_mask = '0;
    for (int m = 0; m < NUM_LANES; m++) begin
      for (int j = 0; j < NUM_LANES; j++) begin
        if ((j + 1) % NUM_LANES <= m) begin
          next_mask[m] = next_mask[m] | last[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      at_or_after <= '1;
    end else if (beat_valid[0]) begin
      at_or_after <= next_mask;
    end
  end

endmodule
