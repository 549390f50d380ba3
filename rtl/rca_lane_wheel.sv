// Calendar wheel of one lane with its reservation, drain and grant register.
module rca_lane_wheel
  import rca_pkg::GRANT_FIFO_DEPTH, rca_pkg::WINDOW, rca_pkg::GUARD;
#(
  parameter int LB = 9,
  parameter int TB = 4
) (
  input  logic          clk,
  input  logic          rst,

  // TIME STAGE
  input  logic          insert,          // event that inserts, enters the reserve stage unless frozen
  input  logic [LB-1:0] insert_local,
  input  logic [2:0]    insert_class,
  input  logic [19:0]   insert_interval,
  input  logic          insert_over_reach, // interval' above R
  input  logic [TB+7:0] insert_target,   // low bits of the target slot A

  // RESERVE STAGE
  output logic          freeze,

  // GRANTS
  output logic          grant_valid,
  output logic [LB-1:0] grant_local,
  output logic [2:0]    grant_class,
  input  logic          credit_return
);

  localparam int SLOT_BITS = TB + 8;         // wheel index and turn
  localparam int TURN_SLOTS = 1 << SLOT_BITS;
  localparam int REACH = ((1 << TB) - 1) * 1024;

  // DRAIN POINTER
  // drain_lag is now - 4 * D, so slot D is due while its sign is clear and
  // bits 23:2 give cur - D.
  logic [SLOT_BITS-1:0] drain_slot;          // D[TB+7:0]
  logic [SLOT_BITS-1:0] drain_slot_next;
  logic [23:0]          drain_lag;
  logic                 due;
  logic                 drain_read;

  assign due = ~drain_lag[23];
  assign drain_slot_next = drain_slot + SLOT_BITS'(1);

  // POSITION MASK
  logic [255:0][3:0] mask;
  logic [255:0]      full;

  always_comb begin
    for (int j = 0; j < 256; j++)
      full[j] = &mask[j];
  end

  // RESERVE STAGE
  logic                 reserve_insert;
  logic [LB-1:0]        reserve_local;
  logic [2:0]           reserve_class;
  logic [21:0]          window_lead;         // A - (D + 2), with D of this cycle
  logic [SLOT_BITS-1:0] window_target;       // A[TB+7:0]
  logic [SLOT_BITS-1:0] window_start;        // W[TB+7:0]
  logic [5:0]           window_end;          // W[4:0] + window length

  // Window start and end from the target and the pointer of the reserve cycle
  function automatic logic [SLOT_BITS+5:0] window_decode(input logic [21:0] lead,
                                                         input logic [SLOT_BITS-1:0] target,
                                                         input logic [SLOT_BITS-1:0] drain);
    logic                 at_target;
    logic [SLOT_BITS-1:0] start;
    logic [5:0]           length;
    logic [21:0]          room;
    at_target = ~lead[21];
    start = at_target ? target : drain + SLOT_BITS'(GUARD);
    room = 22'(TURN_SLOTS - GUARD) - lead;
    if (!at_target)
      length = 6'(WINDOW);
    else if (lead >= 22'(TURN_SLOTS - GUARD))
      length = 6'd0;
    else if (room >= 22'(WINDOW))
      length = 6'(WINDOW);
    else
      length = room[5:0];
    return {start, 6'({1'b0, start[4:0]} + length)};
  endfunction

  // Next window, for a held or a new operation, with or without a pointer step.
  // A - (D + 2) is bits 23:2 of now_t + min(interval', R) - 4 * D - 8.
  logic [21:0]          lead_hold;
  logic [21:0]          lead_new;
  logic [21:0]          lead_new_step;
  logic [SLOT_BITS+5:0] decode_hold;
  logic [SLOT_BITS+5:0] decode_new;
  logic [SLOT_BITS+5:0] decode_new_step;

  assign lead_hold = window_lead - 22'd1;
  // Sums with the interval and with R, chosen by the reach compare beside them
  logic [23:0] lag_new;
  logic [23:0] lag_new_step;

  assign lag_new = insert_over_reach ? drain_lag + 24'(REACH - 4 * GUARD)
                                     : drain_lag + {4'd0, insert_interval} - 24'(4 * GUARD);
  assign lag_new_step = insert_over_reach ? drain_lag + 24'(REACH - 4 * GUARD - 4)
                                          : drain_lag + {4'd0, insert_interval} - 24'(4 * GUARD + 4);
  assign lead_new = 22'(lag_new >> 2);
  assign lead_new_step = 22'(lag_new_step >> 2);
  assign decode_hold = window_decode(lead_hold, window_target, drain_slot_next);
  assign decode_new = window_decode(lead_new, insert_target, drain_slot);
  assign decode_new_step = window_decode(lead_new_step, insert_target, drain_slot_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_insert <= 1'b0;
      reserve_local <= '0;
      reserve_class <= '0;
      window_lead <= '0;
      window_target <= '0;
      window_start <= '0;
      window_end <= '0;
    end else if (freeze) begin
      if (drain_read) begin
        window_lead <= lead_hold;
        {window_start, window_end} <= decode_hold;
      end
    end else begin
      reserve_insert <= insert;
      reserve_local <= insert_local;
      reserve_class <= insert_class;
      window_target <= insert_target;
      if (drain_read) begin
        window_lead <= lead_new_step;
        {window_start, window_end} <= decode_new_step;
      end else begin
        window_lead <= lead_new;
        {window_start, window_end} <= decode_new;
      end
    end
  end

  // RESERVATION LOOP
  // The window covers W[4:0] and up in block W[7:5] and, where it wraps, the
  // slots below window_end[4:0] in the next block. A prefix within each block
  // of 32 finds the first eligible slot, and the first block wins.
  logic [31:0]       from_start;
  logic [31:0]       below_end;
  logic [31:0]       window_first;
  logic [31:0]       window_second;
  logic [7:0]        block_first;
  logic [7:0]        block_second;
  logic [7:0][31:0]  eligible;
  logic [7:0][31:0]  first_eligible;
  logic [7:0]        block_any;
  logic              first_block_any;
  logic              any_eligible;
  logic [255:0]      winner;
  logic [255:0][3:0] lowest_free;
  logic [255:0][3:0] set_bits;

  function automatic logic [31:0] first_set(input logic [31:0] value);
    logic [31:0] below;
    below = value;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    below = below | (below << 16);
    return value & ~(below << 1);
  endfunction

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      from_start[i] = 5'(i) >= window_start[4:0];
      below_end[i] = 5'(i) < window_end[4:0];
    end
    window_first = from_start & ({32{window_end[5]}} | below_end);
    window_second = {32{window_end[5]}} & below_end;
    block_first = 8'd1 << window_start[7:5];
    block_second = {block_first[6:0], block_first[7]};

    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 32; i++)
        eligible[b][i] = reserve_insert & ~full[b*32+i]
                       & ((block_first[b] & window_first[i]) | (block_second[b] & window_second[i]));
      first_eligible[b] = first_set(eligible[b]);
      block_any[b] = |eligible[b];
    end
    first_block_any = |(block_first & block_any);
    any_eligible = |block_any;

    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 32; i++)
        winner[b*32+i] = first_eligible[b][i] & (block_first[b] | ~first_block_any);
    end

    for (int j = 0; j < 256; j++) begin
      lowest_free[j][0] = ~mask[j][0];
      lowest_free[j][1] = mask[j][0] & ~mask[j][1];
      lowest_free[j][2] = &mask[j][1:0] & ~mask[j][2];
      lowest_free[j][3] = &mask[j][2:0] & ~mask[j][3];
      set_bits[j] = {4{winner[j]}} & lowest_free[j];
    end
  end

  assign freeze = reserve_insert & ~any_eligible;

  // Winner slot and position
  logic [31:0]   winner_column;
  logic [3:0]    winner_position_select;
  logic [4:0]    winner_low;
  logic [2:0]    winner_block;
  logic [1:0]    winner_position;
  logic          winner_wraps;
  logic [TB-1:0] winner_turn;

  always_comb begin
    winner_column = '0;
    for (int b = 0; b < 8; b++)
      winner_column = winner_column | (first_eligible[b] & {32{block_first[b] | ~first_block_any}});

    winner_position_select = '0;
    for (int j = 0; j < 256; j++)
      winner_position_select = winner_position_select | set_bits[j];

    winner_low = '0;
    for (int i = 0; i < 32; i++) begin
      if (winner_column[i])
        winner_low = winner_low | 5'(i);
    end

    winner_position = {winner_position_select[3] | winner_position_select[2],
                       winner_position_select[3] | winner_position_select[1]};
    winner_block = first_block_any ? window_start[7:5] : window_start[7:5] + 3'd1;
    winner_wraps = ~first_block_any & (&window_start[7:5]);
    winner_turn = window_start[SLOT_BITS-1:8] + TB'(winner_wraps);
  end

  // INSERT STAGE
  logic        insert_write;
  logic [7:0]  insert_index;
  logic [1:0]  insert_position;
  logic [15:0] insert_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_write <= 1'b0;
      insert_index <= '0;
      insert_position <= '0;
      insert_entry <= '0;
    end else begin
      insert_write <= reserve_insert & any_eligible;
      insert_index <= {winner_block, winner_low};
      insert_position <= winner_position;
      insert_entry <= {winner_turn, reserve_class, reserve_local};
    end
  end

  // WHEEL MACROS
  logic [1:0][63:0] wheel_data;
  logic [7:0]       drain_index;
  logic [3:0]       insert_mask;
  logic [63:0]      insert_data;
  logic             insert_collision;
  logic             insert_direct;
  logic             pending_valid;
  logic [7:0]       pending_index;
  logic [3:0]       pending_mask;
  logic [63:0]      pending_data;
  logic             pending_same;
  logic             pending_blocked;
  logic             pending_write;
  logic [3:0]       merged_mask;           // new entry and a pending write of its word
  logic [63:0]      merged_data;
  logic [3:0]       patch_mask;            // positions of the word register taken from the pending write
  logic [63:0]      patch_data;
  logic [1:0]       write_enable;
  logic [1:0][6:0]  write_address;
  logic [1:0][63:0] write_data;
  logic [1:0][63:0] write_mask;

  function automatic logic [63:0] expand_mask(input logic [3:0] positions);
    return {{16{positions[3]}}, {16{positions[2]}}, {16{positions[1]}}, {16{positions[0]}}};
  endfunction

  assign drain_index = drain_slot[7:0];
  assign insert_mask = 4'd1 << insert_position;
  assign insert_data = {4{insert_entry}} & expand_mask(insert_mask);

  // The guard keeps writes off the slot being read but not off its word, which
  // a slot one or more turns ahead shares. A write that meets the read of its
  // word is parked in the pending register and the drain takes those entries
  // from it. The pending write goes at the next edge with its macro's port free
  // and its word unread, and a new collision merges or flushes it first.
  assign insert_collision = insert_write & drain_read & (drain_index == insert_index);
  assign insert_direct = insert_write & ~insert_collision;
  assign pending_same = pending_valid & insert_write & (pending_index == insert_index);
  assign pending_blocked = drain_read & (drain_index == pending_index);
  assign pending_write = pending_valid & ~pending_same & ~pending_blocked
                       & (~insert_write | insert_collision | (pending_index[7] != insert_index[7]));
  assign merged_mask = insert_mask | (pending_same ? pending_mask : 4'd0);
  assign merged_data = insert_data | (pending_same ? pending_data : 64'd0);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (insert_direct && insert_index[7] == 1'(k)) begin
        write_enable[k] = 1'b1;
        write_address[k] = insert_index[6:0];
        write_data[k] = merged_data;
        write_mask[k] = expand_mask(merged_mask);
      end else begin
        write_enable[k] = pending_write && pending_index[7] == 1'(k);
        write_address[k] = pending_index[6:0];
        write_data[k] = pending_data;
        write_mask[k] = expand_mask(pending_mask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_index <= '0;
      pending_mask <= '0;
      pending_data <= '0;
      patch_mask <= '0;
      patch_data <= '0;
    end else begin
      if (insert_collision) begin
        pending_valid <= 1'b1;
        pending_index <= insert_index;
        pending_mask <= merged_mask;
        pending_data <= merged_data;
      end else if (pending_write || (pending_same && insert_direct)) begin
        pending_valid <= 1'b0;
      end

      if (drain_read) begin
        if (insert_collision) begin
          patch_mask <= merged_mask;
          patch_data <= merged_data;
        end else if (pending_valid && pending_blocked) begin
          patch_mask <= pending_mask;
          patch_data <= pending_data;
        end else begin
          patch_mask <= '0;
        end
      end
    end
  end

  // Slot bit 7 selects the macro. The clock enables come from flops ahead of
  // drain_read, which the macros' own read data forms, and of the collision
  // terms that depend on it.
  for (genvar k = 0; k < 2; k++) begin : g_wheel
    logic read_clock_enable;
    logic write_clock_enable;

    assign read_clock_enable = due & (drain_slot[7] == 1'(k));
    assign write_clock_enable = (insert_write & (insert_index[7] == 1'(k)))
                              | (pending_valid & (pending_index[7] == 1'(k)));

    rca_sram_128x64 u_wheel (
      .clk           (clk),
      .read_clock_enable  (read_clock_enable),
      .read_enable   (drain_read && drain_slot[7] == 1'(k)),
      .read_address  (drain_slot[6:0]),
      .read_data     (wheel_data[k]),
      .write_clock_enable (write_clock_enable),
      .write_enable  (write_enable[k]),
      .write_address (write_address[k]),
      .write_data    (write_data[k]),
      .write_mask    (write_mask[k])
    );
  end

  // DRAIN
  logic [3:0]    word_mask;
  logic [TB-1:0] word_turn;
  logic [7:0]    word_slot;
  logic [63:0]   word_data;
  logic [3:0]    grantable;
  logic [3:0]    grant_select;
  logic          single_grantable;
  logic          grant;
  logic [3:0]    credits;
  logic [15:0]   grant_entry;

  assign word_data = (wheel_data[word_slot[7]] & ~expand_mask(patch_mask)) | (patch_data & expand_mask(patch_mask));

  always_comb begin
    for (int p = 0; p < 4; p++)
      grantable[p] = word_mask[p] & (word_data[16*p+15 -: TB] == word_turn);

    grant_select[0] = grantable[0];
    grant_select[1] = grantable[1] & ~grantable[0];
    grant_select[2] = grantable[2] & ~|grantable[1:0];
    grant_select[3] = grantable[3] & ~|grantable[2:0];
    single_grantable = (grant_select == grantable);
    grant = (credits != 4'd0) & |grantable;
    drain_read = due & (~|grantable | (single_grantable & (credits != 4'd0)));

    grant_entry = '0;
    for (int p = 0; p < 4; p++)
      grant_entry = grant_entry | (word_data[16*p +: 16] & {16{grant_select[p]}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_slot <= '0;
      drain_lag <= '0;
      word_mask <= '0;
      word_turn <= '0;
      word_slot <= '0;
      credits <= 4'(GRANT_FIFO_DEPTH);
      grant_valid <= 1'b0;
      grant_local <= '0;
      grant_class <= '0;
    end else begin
      if (drain_read) begin
        drain_slot <= drain_slot_next;
        drain_lag <= drain_lag - 24'd3;
        word_mask <= mask[drain_slot[7:0]];
        word_turn <= drain_slot[SLOT_BITS-1:8];
        word_slot <= drain_slot[7:0];
      end else begin
        drain_lag <= drain_lag + 24'd1;
        if (grant)
          word_mask <= word_mask & ~grant_select;
      end

      credits <= credits - 4'(grant) + 4'(credit_return);
      grant_valid <= grant;
      if (grant) begin
        grant_local <= grant_entry[LB-1:0];
        grant_class <= grant_entry[LB+2:LB];
      end
    end
  end

  // Mask set by the reservation, cleared by the grant
  always_ff @(posedge clk) begin
    for (int j = 0; j < 256; j++) begin
      if (rst)
        mask[j] <= '0;
      else
        mask[j] <= (mask[j] | set_bits[j]) & ~({4{grant && word_slot == 8'(j)}} & grant_select);
    end
  end

  // ASSERTIONS
  a_no_read_write: assert property (@(posedge clk) disable iff (rst)
    !(drain_read && write_enable[drain_slot[7]] && write_address[drain_slot[7]] == drain_slot[6:0]));

  a_pending_one: assert property (@(posedge clk) disable iff (rst)
    !(insert_collision && pending_valid && !pending_same && !pending_write));

  a_credit_max: assert property (@(posedge clk) disable iff (rst)
    credits <= 4'(GRANT_FIFO_DEPTH));

  a_credit_min: assert property (@(posedge clk) disable iff (rst)
    !(credits == 4'd0 && grant));

  a_credit_over: assert property (@(posedge clk) disable iff (rst)
    !(credits == 4'(GRANT_FIFO_DEPTH) && credit_return && !grant));

endmodule
