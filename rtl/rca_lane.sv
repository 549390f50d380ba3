// One lane: flow state, rate update, calendar wheel and drain.
module rca_lane
  import rca_pkg::*;
#(
  parameter int NUM_LANES = 4,
  localparam int LB = local_bits(NUM_LANES)
) (
  input  logic                  clk,
  input  logic                  rst,              // synchronous, from the core reset synchronizer

  // QUEUE HEAD
  input  logic                  event_valid,      // queue not empty, head falls through
  input  logic [LB-1:0]         event_local,
  input  logic [2:0]            event_class,
  input  logic                  event_drop,
  input  logic [11:0]           event_level,
  output logic                  event_take,       // head taken by the read stage this cycle

  // INSPECTION
  input  logic                  inspect_valid,    // request pending, held until taken
  input  logic [LB-1:0]         inspect_local,
  output logic                  inspect_take,
  output logic                  inspect_done,     // one-cycle pulse with the captured word
  output logic [63:0]           inspect_word,

  // CLASS TABLE
  input  class_params_t [7:0]   class_table,

  // GRANTS
  output logic                  grant_valid,      // lane grant register
  output logic [LB-1:0]         grant_local,
  output logic [2:0]            grant_class,
  input  logic                  credit_return,    // one credit back this cycle

  output logic                  init_done
);

  localparam int L = lane_flows(NUM_LANES);
  localparam int B = flow_banks(NUM_LANES);
  localparam int TB = turn_bits(NUM_LANES);
  localparam int R = reach_cycles(NUM_LANES);
  localparam int BANK_BITS = (B > 1) ? $clog2(B) : 1;

  // OPERATION KINDS
  localparam logic [1:0] OP_EVENT = 2'd0;
  localparam logic [1:0] OP_REFRESH = 2'd1;
  localparam logic [1:0] OP_INSPECT = 2'd2;

  // SLOT AND BOUND COMPARES
  // Slot a is after slot b when (a - b - 1) mod 2**22 < 2**21.
  function automatic logic slot_after(input logic [21:0] a, input logic [21:0] b);
    logic [21:0] difference;
    difference = a - b - 22'd1;
    return difference < 22'(1 << 21);
  endfunction

  // Sign of a + b + c + carry, carry-saved so that it runs beside the add.
  function automatic logic not_negative(input logic [21:0] a, input logic [21:0] b,
                                        input logic [21:0] c, input logic carry);
    logic [21:0] sum;
    logic [21:0] carries;
    logic [21:0] total;
    sum = a ^ b ^ c;
    carries = {((a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0])), carry};
    total = sum + carries;
    return total < 22'(1 << 21);
  endfunction

  // TIME AND INITIALIZATION
  logic [23:0] now;
  logic        initialized;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      initialized <= 1'b0;
    end else begin
      now <= now + 24'd1;
      if (now == 24'd127)
        initialized <= 1'b1;
    end
  end

  assign init_done = initialized;

  // PIPELINE CONTROL
  logic freeze;
  logic advance;

  assign advance = ~freeze;

  // READ STAGE
  logic          refresh_pending;
  logic [LB-1:0] refresh_index;
  logic          refresh_request;
  logic          read_refresh;
  logic          read_inspect;
  logic          read_event;
  logic          read_valid;
  logic [LB-1:0] read_local;
  logic [1:0]    read_op;
  logic          read_collision;

  logic          reserve_valid;
  logic [LB-1:0] reserve_local;

  assign refresh_request = refresh_pending | (initialized & (now[REFRESH_PERIOD_BITS-1:0] == '0));
  assign read_refresh = initialized & refresh_request;
  assign read_inspect = initialized & ~refresh_request & inspect_valid;
  assign read_event = initialized & ~refresh_request & ~inspect_valid & event_valid;
  assign read_valid = read_refresh | read_inspect | read_event;
  assign read_local = read_refresh ? refresh_index : (read_inspect ? inspect_local : event_local);
  assign read_op = read_refresh ? OP_REFRESH : (read_inspect ? OP_INSPECT : OP_EVENT);

  // The reserve stage writes this word back at the edge that ends the cycle,
  // so the read is suppressed and the data stage takes the written word.
  assign read_collision = reserve_valid & (reserve_local == read_local);

  assign event_take = read_event & advance;
  assign inspect_take = read_inspect & advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_pending <= 1'b0;
      refresh_index <= '0;
    end else begin
      refresh_pending <= refresh_request & freeze;
      if (read_refresh && advance)
        refresh_index <= (refresh_index == LB'(L - 1)) ? '0 : refresh_index + LB'(1);
    end
  end

  // FLOW-STATE BANKS
  logic [B-1:0][63:0] bank_data;
  logic               writeback_enable;
  logic [63:0]        reserve_word;

  for (genvar k = 0; k < B; k++) begin : g_bank
    logic       read_clock_enable;
    logic       read_enable;
    logic       write_clock_enable;
    logic       write_enable;
    logic [6:0] write_address;

    // The clock enables leave out advance and the collision, which arrive
    // late from the reservation loop, and keep to what flops give early.
    assign read_clock_enable = read_valid & (read_local / 128 == LB'(k));
    assign read_enable = read_valid & advance & ~read_collision & (read_local / 128 == LB'(k));
    assign write_clock_enable = ~initialized | (reserve_valid & (reserve_local / 128 == LB'(k)));
    assign write_enable = initialized ? (writeback_enable & (reserve_local / 128 == LB'(k))) : 1'b1;
    assign write_address = initialized ? 7'(reserve_local % 128) : now[6:0];

    rca_sram_128x64 u_bank (
      .clk           (clk),
      .read_clock_enable  (read_clock_enable),
      .read_enable   (read_enable),
      .read_address  (7'(read_local % 128)),
      .read_data     (bank_data[k]),
      .write_clock_enable (write_clock_enable),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (initialized ? reserve_word : 64'd0),
      .write_mask    ({64{1'b1}})
    );
  end

  // DATA STAGE
  logic                 data_valid;
  logic [1:0]           data_op;
  logic [LB-1:0]        data_local;
  logic [2:0]           data_class;
  logic                 data_drop;
  logic [9:0]           data_quarter_level;
  logic                 data_collision;
  logic                 data_raise_clear;   // raised bit cleared while held here
  logic [BANK_BITS-1:0] data_bank;

  logic [63:0]   writeback_word;            // last word written back
  logic          data_flag;
  logic          data_grant_match;
  logic          data_match_update;
  logic          data_match_time;
  logic          data_match_reserve;
  logic [63:0]   data_word;
  logic          data_zero;
  logic          data_raised;
  class_params_t data_params;

  logic          update_valid;
  logic [LB-1:0] update_local;
  logic          update_event;
  logic          update_source_zero;
  logic          time_valid;
  logic [LB-1:0] time_local;
  logic [19:0]   time_interval;
  logic [11:0]   time_average;
  logic [6:0]    time_drops;
  logic          time_raised;
  logic          time_zero;
  logic          time_grant_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_op <= OP_EVENT;
      data_local <= '0;
      data_class <= '0;
      data_drop <= 1'b0;
      data_quarter_level <= '0;
      data_collision <= 1'b0;
      data_raise_clear <= 1'b0;
      data_bank <= '0;
    end else if (advance) begin
      data_valid <= read_valid;
      data_op <= read_op;
      data_local <= read_local;
      data_class <= event_class;
      data_drop <= event_drop;
      data_quarter_level <= 10'(event_level >> 2);
      data_collision <= read_collision;
      data_raise_clear <= 1'b0;
      data_bank <= BANK_BITS'(read_local / 128);
    end else begin
      data_raise_clear <= data_raise_clear | data_flag | data_grant_match;
    end
  end

  assign data_grant_match = grant_valid & (grant_local == data_local);
  assign data_match_update = update_valid & (update_local == data_local);
  assign data_match_time = time_valid & (time_local == data_local);
  assign data_match_reserve = reserve_valid & (reserve_local == data_local);
  assign data_word = data_match_reserve ? reserve_word : (data_collision ? writeback_word : bank_data[data_bank]);
  assign data_zero = (data_word[19:0] == 20'd0);
  assign data_raised = data_word[63] & ~(data_flag | data_grant_match | data_raise_clear);
  assign data_params = class_table[data_class];

  rca_lane_flags #(
    .L  (L),
    .LB (LB)
  ) u_flags (
    .clk        (clk),
    .rst        (rst),
    .set_valid  (grant_valid),
    .set_local  (grant_local),
    .read_local (data_local),
    .read_leave (data_valid & advance),
    .read_flag  (data_flag)
  );

  // Class bounds, with 1 in place of 0
  logic [19:0] floor_one;
  logic [19:0] ceiling_one;

  assign floor_one = (data_params.floor == 20'd0) ? 20'd1 : data_params.floor;
  assign ceiling_one = (data_params.ceil == 20'd0) ? 20'd1 : data_params.ceil;

  // Bypass sources for the update stage. The time-stage operation is the
  // interval loop and stays a select there. Every other source, the reserve
  // stage included (it holds the time-stage operation of this cycle), and the
  // START substitution are chosen here.
  logic        source_time_zero;
  logic [19:0] source_base;
  logic [19:0] source_interval;
  logic [11:0] source_average;
  logic [6:0]  source_drops;
  logic        source_raised;
  logic        source_zero;

  assign source_time_zero = ~update_event & update_source_zero;

  always_comb begin
    if (data_match_time) begin
      source_interval = time_interval;
      source_average = time_average;
      source_drops = time_drops;
      source_raised = time_raised & ~time_grant_match;
      source_zero = time_zero;
    end else begin
      source_interval = data_word[19:0];
      source_average = data_word[55:44];
      source_drops = data_word[62:56];
      source_raised = data_raised;
      source_zero = data_zero;
    end
    if (data_match_update || source_zero)
      source_base = data_params.start;
    else
      source_base = source_interval;
  end

  // UPDATE STAGE
  logic [1:0]  update_op;
  logic [2:0]  update_class;
  logic        update_drop;
  logic [9:0]  update_quarter_level;
  logic [13:0] update_raise_margin;         // level / 4 - THRESHOLD
  logic        update_from_time;            // word from the time stage
  logic        update_from_reserve;         // credit time from the reserve stage
  logic        update_base_from_time;
  logic [19:0] update_base;
  logic [19:0] update_interval;
  logic [11:0] update_average;
  logic [6:0]  update_drops;
  logic        update_raised;
  logic        update_zero;
  logic [23:0] update_credit;
  logic [3:0]  update_up;
  logic [3:0]  update_down;
  logic [19:0] update_floor_clamp;          // min(floor, ceiling)
  logic [19:0] update_ceiling;
  logic [21:0] update_floor_negated;
  logic [21:0] update_ceiling_negated;      // -(ceiling + 1)
  logic        update_grant_match;

  logic [23:0] reserve_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_op <= OP_EVENT;
      update_local <= '0;
      update_class <= '0;
      update_drop <= 1'b0;
      update_quarter_level <= '0;
      update_raise_margin <= '0;
      update_from_time <= 1'b0;
      update_from_reserve <= 1'b0;
      update_base_from_time <= 1'b0;
      update_base <= '0;
      update_interval <= '0;
      update_average <= '0;
      update_drops <= '0;
      update_raised <= 1'b0;
      update_zero <= 1'b0;
      update_credit <= '0;
      update_up <= '0;
      update_down <= '0;
      update_floor_clamp <= '0;
      update_ceiling <= '0;
      update_floor_negated <= '0;
      update_ceiling_negated <= '0;
    end else if (advance) begin
      update_valid <= data_valid;
      update_op <= data_op;
      update_local <= data_local;
      update_class <= data_class;
      update_drop <= data_drop;
      update_quarter_level <= data_quarter_level;
      update_raise_margin <= {4'd0, data_quarter_level} - {2'd0, data_params.threshold};
      update_from_time <= data_match_update;
      update_from_reserve <= ~data_match_update & data_match_time;
      update_base_from_time <= data_match_update & ~source_time_zero;
      update_base <= source_base;
      update_interval <= source_interval;
      update_average <= source_average;
      update_drops <= source_drops;
      update_raised <= source_raised;
      update_zero <= source_zero;
      update_credit <= data_word[43:20];
      update_up <= data_params.up;
      update_down <= data_params.down;
      update_floor_clamp <= (floor_one < ceiling_one) ? floor_one : ceiling_one;
      update_ceiling <= ceiling_one;
      update_floor_negated <= -{2'd0, floor_one};
      update_ceiling_negated <= ~{2'd0, ceiling_one};
    end else begin
      update_raised <= update_raised & ~(update_valid & update_grant_match);
    end
  end

  assign update_event = (update_op == OP_EVENT);
  assign update_grant_match = grant_valid & (grant_local == update_local);

  // Bypass select
  logic [19:0] state_interval;
  logic [19:0] state_base;
  logic [11:0] state_average;
  logic [6:0]  state_drops;
  logic        state_raised;
  logic [23:0] state_credit;

  assign state_interval = update_from_time ? time_interval : update_interval;
  assign state_base = update_base_from_time ? time_interval : update_base;
  assign state_average = update_from_time ? time_average : update_average;
  assign state_drops = update_from_time ? time_drops : update_drops;
  assign state_raised = update_from_time ? time_raised : update_raised;
  assign update_source_zero = update_from_time ? time_zero : update_zero;

  // The time-stage source has no final credit time yet, the time stage takes it
  assign state_credit = update_from_reserve ? reserve_credit : update_credit;

  // Occupancy average and raise decision
  logic [11:0] next_average;
  logic [6:0]  next_drops;
  logic [13:0] raise_sum;
  logic        raise;

  assign next_average = state_average - (state_average >> 2) + {2'd0, update_quarter_level};
  assign next_drops = (state_drops == 7'd127) ? 7'd127 : state_drops + 7'(update_drop);
  assign raise_sum = {2'd0, state_average} + ~{4'd0, state_average[11:2]} + update_raise_margin;
  assign raise = update_drop | (raise_sum < 14'(1 << 13));

  // Interval loop: shift, add and the bound compares beside it
  logic [19:0] shift_up;
  logic [19:0] shift_down;
  logic [19:0] raised_interval;
  logic [19:0] lowered_interval;
  logic        up_above_floor;
  logic        up_above_ceiling;
  logic        down_above_floor;
  logic        down_above_ceiling;
  logic [19:0] up_interval;
  logic [19:0] down_interval;
  logic [19:0] next_interval;

  assign shift_up = state_base >> update_up;
  assign shift_down = state_base >> update_down;

  // Bit 20 of either sum is above every ceiling, which the clamp replaces
  assign raised_interval = state_base + shift_up;
  // Written with the inverted shift so that synthesis keeps two carry
  // networks and the raise select stays after them.
  assign lowered_interval = state_base + ~shift_down + 20'd1;

  assign up_above_floor = not_negative({2'd0, state_base}, {2'd0, shift_up}, update_floor_negated, 1'b0);
  assign up_above_ceiling = not_negative({2'd0, state_base}, {2'd0, shift_up}, update_ceiling_negated, 1'b0);
  assign down_above_floor = not_negative({2'd0, state_base}, ~{2'd0, shift_down}, update_floor_negated, 1'b1);
  assign down_above_ceiling = not_negative({2'd0, state_base}, ~{2'd0, shift_down}, update_ceiling_negated, 1'b1);

  assign up_interval = !up_above_floor ? update_floor_clamp : (up_above_ceiling ? update_ceiling : raised_interval);
  assign down_interval = !down_above_floor ? update_floor_clamp : (down_above_ceiling ? update_ceiling : lowered_interval);
  assign next_interval = raise ? up_interval : down_interval;

  // TIME STAGE
  logic [1:0]  time_op;
  logic [2:0]  time_class;
  logic [23:0] time_credit;
  logic        time_from_reserve;          // the operation now in reserve is the same flow
  logic        time_over_reach;
  logic [23:0] time_credit_in;
  logic [23:0] time_credit_new;
  logic [23:0] time_credit_out;
  logic        time_after;
  logic        time_insert;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_valid <= 1'b0;
      time_op <= OP_EVENT;
      time_local <= '0;
      time_class <= '0;
      time_interval <= '0;
      time_average <= '0;
      time_drops <= '0;
      time_raised <= 1'b0;
      time_zero <= 1'b0;
      time_credit <= '0;
      time_from_reserve <= 1'b0;
    end else if (advance) begin
      time_valid <= update_valid;
      time_op <= update_op;
      time_local <= update_local;
      time_class <= update_class;
      time_interval <= update_event ? next_interval : state_interval;
      time_average <= update_event ? next_average : state_average;
      time_drops <= update_event ? next_drops : state_drops;
      time_raised <= state_raised & ~(update_valid & update_grant_match);
      time_zero <= source_time_zero;
      time_credit <= state_credit;
      time_from_reserve <= update_from_time;
    end else begin
      time_raised <= time_raised & ~time_grant_match;
    end
  end

  assign time_grant_match = time_valid & grant_valid & (grant_local == time_local);
  assign time_over_reach = (time_interval > 20'(R));

  // Credit-time loop: bypass select of T, slot compare with now, select of T'
  assign time_credit_in = time_from_reserve ? reserve_credit : time_credit;
  assign time_after = slot_after(time_credit_in[23:2], now[23:2]);
  assign time_credit_new = time_over_reach ? now + 24'(R) : now + {4'd0, time_interval};
  assign time_insert = time_valid & (time_op == OP_EVENT) & ~time_after;

  always_comb begin
    time_credit_out = time_credit_in;
    if (time_valid && !time_after) begin
      if (time_op == OP_EVENT)
        time_credit_out = time_credit_new;
      else if (time_op == OP_REFRESH)
        time_credit_out = now;
    end
  end

  // INSPECTION CAPTURE
  logic        inspect_capture;
  logic        inspect_done_register;
  logic [63:0] inspect_word_register;

  assign inspect_capture = update_valid & (update_op == OP_INSPECT) & advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      inspect_done_register <= 1'b0;
      inspect_word_register <= '0;
    end else begin
      inspect_done_register <= inspect_capture;
      if (inspect_capture)
        inspect_word_register <= {state_raised, state_drops, state_average,
                                  (update_from_time ? time_credit_out : state_credit), state_interval};
    end
  end

  assign inspect_done = inspect_done_register;
  assign inspect_word = inspect_word_register;

  // RESERVE STAGE
  logic [19:0] reserve_interval;
  logic [11:0] reserve_average;
  logic [6:0]  reserve_drops;
  logic        reserve_raised;
  logic        reserve_grant_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_valid <= 1'b0;
      reserve_local <= '0;
      reserve_interval <= '0;
      reserve_average <= '0;
      reserve_drops <= '0;
      reserve_raised <= 1'b0;
      reserve_credit <= '0;
    end else if (advance) begin
      reserve_valid <= time_valid;
      reserve_local <= time_local;
      reserve_interval <= time_interval;
      reserve_average <= time_average;
      reserve_drops <= time_drops;
      reserve_raised <= time_raised & ~time_grant_match;
      reserve_credit <= time_credit_out;
    end else begin
      reserve_raised <= reserve_raised & ~reserve_grant_match;
    end
  end

  assign reserve_grant_match = reserve_valid & grant_valid & (grant_local == reserve_local);
  assign reserve_word = {reserve_raised & ~reserve_grant_match, reserve_drops, reserve_average, reserve_credit, reserve_interval};

  // Flow-state write-back
  assign writeback_enable = reserve_valid & advance;

  always_ff @(posedge clk) begin
    if (rst)
      writeback_word <= '0;
    else if (writeback_enable)
      writeback_word <= reserve_word;
  end

  // WHEEL, RESERVATION AND DRAIN
  rca_lane_wheel #(
    .LB (LB),
    .TB (TB)
  ) u_wheel (
    .clk           (clk),
    .rst           (rst),
    .insert        (time_insert),
    .insert_local  (time_local),
    .insert_class  (time_class),
    .insert_interval   (time_interval),
    .insert_over_reach (time_over_reach),
    .insert_target (time_credit_new[TB+9:2]),
    .freeze        (freeze),
    .grant_valid   (grant_valid),
    .grant_local   (grant_local),
    .grant_class   (grant_class),
    .credit_return (credit_return)
  );

  // ASSERTIONS
  logic [4:0]         taken_history;
  logic [4:0][LB-1:0] local_history;
  logic [3:0]         freeze_history;
  logic [1:0]         insert_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_history <= '0;
      local_history <= '0;
      freeze_history <= '0;
      insert_history <= '0;
    end else begin
      taken_history <= {taken_history[3:0], event_take};
      local_history <= {local_history[3:0], event_local};
      freeze_history <= {freeze_history[2:0], freeze};
      insert_history <= {insert_history[0], time_insert};
    end
  end

  // An event taken with no freeze after it has its wheel entry written at the
  // end of its insert cycle, five cycles after the read.
  a_insert_latency: assert property (@(posedge clk) disable iff (rst)
    !(taken_history[4] && freeze_history == '0 && insert_history[1])
    || (u_wheel.insert_write && u_wheel.insert_entry[LB-1:0] == local_history[4]));

endmodule
