// Register block: class table, counters, status and flow inspection.
module rca_regs
  import rca_pkg::*;
#(
  parameter  int NUM_LANES = 4,
  localparam int LB = local_bits(NUM_LANES)
) (
  input  logic                            clk,
  input  logic                            rst,

  // BRIDGE
  input  logic                            access,
  input  logic                            write,
  input  logic [6:0]                      address,        // haddr[8:2]
  input  logic [19:0]                     write_data,
  output logic [31:0]                     read_data,

  // CLASS TABLE
  output class_params_t [CLASSES-1:0]     class_table,
  output logic [CLASSES-1:0][16:0]        quantum,

  // COUNTERS AND STATUS
  input  logic [31:0]                     events,
  input  logic [31:0]                     dropped,
  input  logic [31:0]                     grants,
  output logic                            events_clear,
  output logic                            dropped_clear,
  output logic                            grants_clear,
  input  logic                            init_done,

  // INSPECTION
  output logic [NUM_LANES-1:0]            inspect_valid,
  output logic [LB-1:0]                   inspect_local,
  input  logic [NUM_LANES-1:0]            inspect_take,
  input  logic [NUM_LANES-1:0]            inspect_done,
  input  logic [NUM_LANES-1:0][63:0]      inspect_word
);

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam logic [11:0] LANES = 12'(NUM_LANES);
  localparam logic [31:0] CONFIG = {20'd0, 4'(flow_banks(NUM_LANES)),
                                    4'(turn_bits(NUM_LANES)), 4'(NUM_LANES)};

  // DECODE
  // Only the address bits that tell mapped registers apart are decoded,
  // because the front end answers every unmapped offset itself.
  localparam logic [3:0] ID_INDEX = 4'h0;
  localparam logic [3:0] CONFIG_INDEX = 4'h1;
  localparam logic [3:0] STATUS_INDEX = 4'h3;
  localparam logic [3:0] NOW_INDEX = 4'h4;
  localparam logic [3:0] EVENTS_INDEX = 4'h5;
  localparam logic [3:0] DROPPED_INDEX = 4'h6;
  localparam logic [3:0] GRANTS_INDEX = 4'h7;
  localparam logic [3:0] INSPECT_INDEX = 4'h8;
  localparam logic [3:0] INSPECT_LO_INDEX = 4'h9;
  localparam logic [3:0] INSPECT_HI_INDEX = 4'hA;

  localparam logic [2:0] SHIFT_FIELD = 3'd0;
  localparam logic [2:0] FLOOR_FIELD = 3'd1;
  localparam logic [2:0] CEIL_FIELD = 3'd2;
  localparam logic [2:0] START_FIELD = 3'd3;
  localparam logic [2:0] THRESHOLD_FIELD = 3'd4;
  localparam logic [2:0] QUANTUM_FIELD = 3'd5;

  logic       class_space;
  logic [2:0] class_index;
  logic [2:0] field;
  logic [3:0] index;
  logic       store;

  assign class_space = address[6];
  assign class_index = address[5:3];
  assign field = address[2:0];
  assign index = address[3:0];
  assign store = access & write;

  assign events_clear = store & ~class_space & index == EVENTS_INDEX;
  assign dropped_clear = store & ~class_space & index == DROPPED_INDEX;
  assign grants_clear = store & ~class_space & index == GRANTS_INDEX;

  // CLASS TABLE
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst) begin
        class_table[c].up <= 4'd2;
        class_table[c].down <= 4'd4;
        class_table[c].floor <= 20'd16;
        class_table[c].ceil <= 20'd15360;
        class_table[c].start <= 20'd256;
        class_table[c].threshold <= 12'd2048;
        quantum[c] <= 17'd64;
      end else if (store && class_space && class_index == 3'(c)) begin
        case (field)
          SHIFT_FIELD: begin
            class_table[c].up <= write_data[3:0];
            class_table[c].down <= write_data[11:8];
          end
          FLOOR_FIELD: class_table[c].floor <= write_data[19:0];
          CEIL_FIELD: class_table[c].ceil <= write_data[19:0];
          START_FIELD: class_table[c].start <= write_data[19:0];
          THRESHOLD_FIELD: class_table[c].threshold <= write_data[11:0];
          QUANTUM_FIELD: quantum[c] <= write_data[16:0];
          default: ;
        endcase
      end
    end
  end

  // NOW
  logic [23:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 24'd1;
    end
  end

  // INSPECTION
  // The request reaches the lane one cycle after the write, so the handle is
  // divided from a register.
  logic [11:0] inspect_handle;
  logic        inspect_busy;
  logic        inspect_write;
  logic        inspect_request;
  logic        inspect_start;
  logic [63:0] inspect_result;
  logic [63:0] inspect_capture;

  assign inspect_write = store & ~class_space & index == INSPECT_INDEX;
  assign inspect_request = inspect_write & ~inspect_busy & write_data[11:0] < 12'(FLOWS);

  always_ff @(posedge clk) begin
    if (rst) begin
      inspect_handle <= '0;
      inspect_busy <= 1'b0;
      inspect_start <= 1'b0;
    end else begin
      if (inspect_write) begin
        inspect_handle <= write_data[11:0];
      end
      if (inspect_request) begin
        inspect_busy <= 1'b1;
      end else if (|inspect_done) begin
        inspect_busy <= 1'b0;
      end
      inspect_start <= inspect_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (rst) begin
        inspect_valid[l] <= 1'b0;
      end else if (inspect_start) begin
        inspect_valid[l] <= LANE_BITS'(inspect_handle % LANES) == LANE_BITS'(l);
      end else if (inspect_take[l]) begin
        inspect_valid[l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inspect_start) begin
      inspect_local <= LB'(inspect_handle / LANES);
    end
  end

  always_comb begin
    inspect_capture = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      inspect_capture = inspect_capture | (inspect_done[l] ? inspect_word[l] : 64'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inspect_result <= '0;
    end else if (|inspect_done) begin
      inspect_result <= inspect_capture;
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    if (class_space) begin
      case (field)
        SHIFT_FIELD: read_data = {20'd0, class_table[class_index].down, 4'd0, class_table[class_index].up};
        FLOOR_FIELD: read_data = 32'(class_table[class_index].floor);
        CEIL_FIELD: read_data = 32'(class_table[class_index].ceil);
        START_FIELD: read_data = 32'(class_table[class_index].start);
        THRESHOLD_FIELD: read_data = 32'(class_table[class_index].threshold);
        QUANTUM_FIELD: read_data = 32'(quantum[class_index]);
        default: ;
      endcase
    end else begin
      case (index)
        ID_INDEX: read_data = BLOCK_ID;
        CONFIG_INDEX: read_data = CONFIG;
        STATUS_INDEX: read_data = {30'd0, inspect_busy, init_done};
        NOW_INDEX: read_data = 32'(now);
        EVENTS_INDEX: read_data = events;
        DROPPED_INDEX: read_data = dropped;
        GRANTS_INDEX: read_data = grants;
        INSPECT_INDEX: read_data = 32'(inspect_handle);
        INSPECT_LO_INDEX: read_data = inspect_result[31:0];
        INSPECT_HI_INDEX: read_data = inspect_result[63:32];
        default: ;
      endcase
    end
  end

endmodule
