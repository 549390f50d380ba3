// Calendar wheel of one lane: position mask, reservation loop, entry write,
// drain, grant register and grant credits.
module rca_lane_wheel
  import rca_pkg::GRANT_FIFO_DEPTH, rca_pkg::WINDOW, rca_pkg::GUARD;
#(
  parameter int LB = 9,
  parameter int TB = 4
) (
  input  logic          clk,
  input  logic          rst,

  // TIME STAGE (the operation that enters the reserve stage when not frozen)
  input  logic          t_ins,        // event that inserts
  input  logic [LB-1:0] t_local,
  input  logic [2:0]    t_class,
  input  logic [19:0]   t_m,          // min(interval', R)
  input  logic [TB+7:0] t_a,          // (now_t + t_m)[TB+9:2], low bits of the target slot

  // RESERVE STAGE
  output logic          freeze,       // the reserve stage holds an event that cannot place its entry

  // GRANTS
  output logic          grant_valid,
  output logic [LB-1:0] grant_local,
  output logic [2:0]    grant_class,
  input  logic          credit_return
);

  localparam int SW = TB + 8;              // slot bits kept: wheel index and turn
  localparam int TURN_SLOTS = 1 << SW;     // 2**(TB+8)

  // ---------------------------------------------------------------------------
  // DRAIN POINTER
  // d_lo is D[TB+7:0]; nd is now - 4*D (mod 2**24), so slot D is due when
  // nd[23] is clear, and (cur - D) mod 2**22 = nd[23:2].
  logic [SW-1:0] d_lo;
  logic [23:0]   nd;
  logic          due;
  logic          rd;                       // drain reads slot D this cycle

  assign due = ~nd[23];

  // ---------------------------------------------------------------------------
  // POSITION MASK
  logic [255:0][3:0] mask;
  logic [255:0]      full;

  always_comb begin
    for (int j = 0; j < 256; j++) full[j] = &mask[j];
  end

  // ---------------------------------------------------------------------------
  // RESERVE STAGE REGISTERS
  logic          r_ins;
  logic [LB-1:0] r_local;
  logic [2:0]    r_class;
  logic [21:0]   w_lam;     // A - (D + 2) mod 2**22, with D of this cycle
  logic [SW-1:0] w_a;       // A[TB+7:0]
  logic [SW-1:0] w_w;       // W[TB+7:0], window start
  logic [5:0]    w_e;       // W[4:0] + window length

  // Window decode from the target and the pointer that will stand in the
  // reserve cycle. Returns {W[TB+7:0], e}.
  function automatic logic [SW+5:0] win_decode(input logic [21:0] lam,
                                               input logic [SW-1:0] a_lo,
                                               input logic [SW-1:0] dn_lo);
    logic          ageg;
    logic [SW-1:0] g_lo, w_lo;
    logic [5:0]    len;
    logic [21:0]   room;
    ageg = ~lam[21];
    g_lo = dn_lo + SW'(GUARD);
    w_lo = ageg ? a_lo : g_lo;
    room = 22'(TURN_SLOTS - GUARD) - lam;
    if (!ageg) begin
      len = 6'(WINDOW);
    end else if (lam >= 22'(TURN_SLOTS - GUARD)) begin
      len = 6'd0;
    end else if (room >= 22'(WINDOW)) begin
      len = 6'(WINDOW);
    end else begin
      len = room[5:0];
    end
    return {w_lo, 6'({1'b0, w_lo[4:0]} + len)};
  endfunction

  // Next values, four ways: hold or new operation, pointer steps or not.
  logic [21:0]   lam_h1, lam_n0, lam_n1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]   sum_n0, sum_n1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SW-1:0] a_new, d_lo1;
  logic [SW+5:0] dec_h1, dec_n0, dec_n1;

  assign d_lo1  = d_lo + SW'(1);
  assign lam_h1 = w_lam - 22'd1;
  // A - (D + 2) = (now_t + m - 4*D - 8)[23:2], and one less when D steps.
  // Only bits 23:2 of the sums are used.
  assign sum_n0 = nd + {4'd0, t_m} - 24'(4 * GUARD);
  assign sum_n1 = nd + {4'd0, t_m} - 24'(4 * GUARD + 4);
  assign lam_n0 = sum_n0[23:2];
  assign lam_n1 = sum_n1[23:2];
  assign a_new  = t_a;
  assign dec_h1 = win_decode(lam_h1, w_a, d_lo1);
  assign dec_n0 = win_decode(lam_n0, a_new, d_lo);
  assign dec_n1 = win_decode(lam_n1, a_new, d_lo1);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_ins   <= 1'b0;
      r_local <= '0;
      r_class <= '0;
      w_lam   <= '0;
      w_a     <= '0;
      w_w     <= '0;
      w_e     <= '0;
    end else if (freeze) begin
      if (rd) begin
        w_lam <= lam_h1;
        {w_w, w_e} <= dec_h1;
      end
    end else begin
      r_ins   <= t_ins;
      r_local <= t_local;
      r_class <= t_class;
      w_a     <= a_new;
      if (rd) begin
        w_lam <= lam_n1;
        {w_w, w_e} <= dec_n1;
      end else begin
        w_lam <= lam_n0;
        {w_w, w_e} <= dec_n0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // RESERVATION LOOP
  // The window is W .. W+len-1 (wheel indices, len <= 32): the part from W[4:0]
  // up in block W[7:5] (A) and the wrapped part below e[4:0] in the next block
  // (B). The first eligible slot is found in place by a prefix within each
  // block of 32; block A wins over block B.
  logic [31:0]       ge_w, lt_e, win_a, win_b;
  logic [7:0]        blk_a, blk_b;
  logic [7:0][31:0]  elig, first;
  logic [7:0]        any_blk;
  logic              any_a, any_elig;
  logic [255:0]      winner;
  logic [255:0][3:0] low_free, set_bits;

  function automatic logic [31:0] first32(input logic [31:0] v);
    logic [31:0] q;
    q = v;
    q = q | (q << 1);
    q = q | (q << 2);
    q = q | (q << 4);
    q = q | (q << 8);
    q = q | (q << 16);
    return v & ~(q << 1);
  endfunction

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      ge_w[i] = 5'(i) >= w_w[4:0];
      lt_e[i] = 5'(i) < w_e[4:0];
    end
    win_a = ge_w & ({32{w_e[5]}} | lt_e);
    win_b = {32{w_e[5]}} & lt_e;
    blk_a = 8'd1 << w_w[7:5];
    blk_b = {blk_a[6:0], blk_a[7]};
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 32; i++) begin
        elig[b][i] = r_ins & ~full[b*32+i] & ((blk_a[b] & win_a[i]) | (blk_b[b] & win_b[i]));
      end
      first[b]   = first32(elig[b]);
      any_blk[b] = |elig[b];
    end
    any_a    = |(blk_a & any_blk);
    any_elig = |any_blk;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 32; i++) begin
        winner[b*32+i] = first[b][i] & (blk_a[b] | ~any_a);
      end
    end
    for (int j = 0; j < 256; j++) begin
      low_free[j][0] = ~mask[j][0];
      low_free[j][1] = mask[j][0] & ~mask[j][1];
      low_free[j][2] = &mask[j][1:0] & ~mask[j][2];
      low_free[j][3] = &mask[j][2:0] & ~mask[j][3];
      set_bits[j]    = {4{winner[j]}} & low_free[j];
    end
  end

  assign freeze = r_ins & ~any_elig;

  // Winner index and position, for the insert stage.
  logic [31:0]   win_pos;
  logic [3:0]    win_p1h;
  logic [4:0]    win_j_lo;
  logic [2:0]    win_j_hi;
  logic [1:0]    win_p;
  logic          win_wrap;
  logic [TB-1:0] win_turn;

  always_comb begin
    win_pos = '0;
    win_p1h = '0;
    for (int b = 0; b < 8; b++) win_pos = win_pos | (first[b] & {32{blk_a[b] | ~any_a}});
    for (int j = 0; j < 256; j++) win_p1h = win_p1h | set_bits[j];
    win_j_lo = '0;
    for (int i = 0; i < 32; i++) if (win_pos[i]) win_j_lo = win_j_lo | 5'(i);
    win_p    = {win_p1h[3] | win_p1h[2], win_p1h[3] | win_p1h[1]};
    win_j_hi = any_a ? w_w[7:5] : w_w[7:5] + 3'd1;
    win_wrap = ~any_a & (&w_w[7:5]);
    win_turn = w_w[SW-1:8] + TB'(win_wrap);
  end

  // ---------------------------------------------------------------------------
  // INSERT STAGE
  logic          ins_v;
  logic [7:0]    ins_j;
  logic [1:0]    ins_p;
  logic [15:0]   ins_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_v     <= 1'b0;
      ins_j     <= '0;
      ins_p     <= '0;
      ins_entry <= '0;
    end else begin
      ins_v     <= r_ins & any_elig;
      ins_j     <= {win_j_hi, win_j_lo};
      ins_p     <= win_p;
      ins_entry <= {win_turn, r_class, r_local};
    end
  end

  // ---------------------------------------------------------------------------
  // WHEEL MACROS (slot bit 7 selects the macro)
  //
  // The guard keeps every write away from the slot that the drain reads, but
  // not from its wheel word: an entry for a later turn can land in the word
  // that the drain reads at the edge of the write (slot D + 256t or
  // D + 1 + 256t). Such a write is held in one pending word write and made at
  // a later edge, and the drain's word register takes the pending entries of
  // its word from the pending register (patch) instead of the SRAM. A pending
  // write goes at the first edge at which its macro's port is free and its
  // word is not read; a new collision always flushes or merges it, so one
  // pending word is enough. No macro is ever read and written at one word on
  // one edge.
  logic [1:0][63:0] wheel_rdata;
  logic [7:0]       d8;
  logic [3:0]       ins_pm;             // position mask of the new insert
  logic [63:0]      ins_data;
  logic             ni_coll, ni_wr, pw_same, pw_blk, pw_wr;
  logic             pw_v;
  logic [7:0]       pw_j;
  logic [3:0]       pw_m;
  logic [63:0]      pw_d;
  logic [3:0]       pt_m;               // patched positions of the word register
  logic [63:0]      pt_d;
  logic [3:0]       ni_mm;              // new insert, merged with a pending write of its word
  logic [63:0]      ni_md;
  logic [1:0]       wen;
  logic [1:0][6:0]  waddr;
  logic [1:0][63:0] wdata, wmask;

  function automatic logic [63:0] expand(input logic [3:0] m);
    return {{16{m[3]}}, {16{m[2]}}, {16{m[1]}}, {16{m[0]}}};
  endfunction

  assign d8       = d_lo[7:0];
  assign ins_pm   = 4'd1 << ins_p;
  assign ins_data = {4{ins_entry}} & expand(ins_pm);
  assign ni_coll  = ins_v & rd & (d8 == ins_j);
  assign ni_wr    = ins_v & ~ni_coll;
  assign pw_same  = pw_v & ins_v & (pw_j == ins_j);
  assign pw_blk   = rd & (d8 == pw_j);
  assign pw_wr    = pw_v & ~pw_same & ~pw_blk & (~ins_v | ni_coll | (pw_j[7] != ins_j[7]));
  assign ni_mm    = ins_pm | (pw_same ? pw_m : 4'd0);
  assign ni_md    = ins_data | (pw_same ? pw_d : 64'd0);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (ni_wr && ins_j[7] == 1'(k)) begin
        wen[k]   = 1'b1;
        waddr[k] = ins_j[6:0];
        wdata[k] = ni_md;
        wmask[k] = expand(ni_mm);
      end else begin
        wen[k]   = pw_wr && pw_j[7] == 1'(k);
        waddr[k] = pw_j[6:0];
        wdata[k] = pw_d;
        wmask[k] = expand(pw_m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pw_v <= 1'b0;
      pw_j <= '0;
      pw_m <= '0;
      pw_d <= '0;
      pt_m <= '0;
      pt_d <= '0;
    end else begin
      if (ni_coll) begin
        pw_v <= 1'b1;
        pw_j <= ins_j;
        pw_m <= ni_mm;
        pw_d <= ni_md;
      end else if (pw_wr || (pw_same && ni_wr)) begin
        pw_v <= 1'b0;
      end
      if (rd) begin
        if (ni_coll) begin
          pt_m <= ni_mm;
          pt_d <= ni_md;
        end else if (pw_v && pw_blk) begin
          pt_m <= pw_m;
          pt_d <= pw_d;
        end else begin
          pt_m <= '0;
        end
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_wheel
    rca_sram_128x64 u_wheel (
      .clk           (clk),
      .read_enable   (rd && d_lo[7] == 1'(k)),
      .read_address  (d_lo[6:0]),
      .read_data     (wheel_rdata[k]),
      .write_enable  (wen[k]),
      .write_address (waddr[k]),
      .write_data    (wdata[k]),
      .write_mask    (wmask[k])
    );
  end

  // ---------------------------------------------------------------------------
  // DRAIN
  logic [3:0]    wr_mask;
  logic [TB-1:0] wr_turn;
  logic [7:0]    wr_slot;
  logic [63:0]   wr_word;
  logic [3:0]    grantable, gnt_1h;
  logic          gnt, one_grantable;
  logic [3:0]    credit;
  logic [15:0]   gnt_entry;

  assign wr_word = (wheel_rdata[wr_slot[7]] & ~expand(pt_m)) | (pt_d & expand(pt_m));

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grantable[p] = wr_mask[p] & (wr_word[16*p+15 -: TB] == wr_turn);
    end
    gnt_1h[0] = grantable[0];
    gnt_1h[1] = grantable[1] & ~grantable[0];
    gnt_1h[2] = grantable[2] & ~|grantable[1:0];
    gnt_1h[3] = grantable[3] & ~|grantable[2:0];
    one_grantable = (gnt_1h == grantable);
    gnt = (credit != 4'd0) & |grantable;
    rd  = due & (~|grantable | (one_grantable & (credit != 4'd0)));
    gnt_entry = '0;
    for (int p = 0; p < 4; p++) gnt_entry = gnt_entry | (wr_word[16*p +: 16] & {16{gnt_1h[p]}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_lo    <= '0;
      nd      <= '0;
      wr_mask <= '0;
      wr_turn <= '0;
      wr_slot <= '0;
      credit  <= 4'(GRANT_FIFO_DEPTH);
      grant_valid <= 1'b0;
      grant_local <= '0;
      grant_class <= '0;
    end else begin
      if (rd) begin
        d_lo    <= d_lo1;
        nd      <= nd - 24'd3;
        wr_mask <= mask[d_lo[7:0]];
        wr_turn <= d_lo[SW-1:8];
        wr_slot <= d_lo[7:0];
      end else begin
        nd <= nd + 24'd1;
        if (gnt) wr_mask <= wr_mask & ~gnt_1h;
      end
      credit      <= credit - 4'(gnt) + 4'(credit_return);
      grant_valid <= gnt;
      if (gnt) begin
        grant_local <= gnt_entry[LB-1:0];
        grant_class <= gnt_entry[LB+2:LB];
      end
    end
  end

  // Mask: set by the reservation, cleared by the grant.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 256; j++) begin
      if (rst) begin
        mask[j] <= '0;
      end else begin
        mask[j] <= (mask[j] | set_bits[j]) & ~({4{gnt && wr_slot == 8'(j)}} & gnt_1h);
      end
    end
  end

`ifndef SYNTHESIS
  // No wheel slot is read at the edge at which it is written.
  a_no_read_write: assert property (@(posedge clk) disable iff (rst)
    !(rd && wen[d_lo[7]] && waddr[d_lo[7]] == d_lo[6:0]));
  // At most one pending word write: a collision never meets a pending write
  // that can neither merge nor go.
  a_pending_one: assert property (@(posedge clk) disable iff (rst)
    !(ni_coll && pw_v && !pw_same && !pw_wr));
  // Credits stay within 0 .. 8.
  a_credit_max: assert property (@(posedge clk) disable iff (rst)
    credit <= 4'(GRANT_FIFO_DEPTH));
  a_credit_min: assert property (@(posedge clk) disable iff (rst)
    !(credit == 4'd0 && gnt));
  a_credit_over: assert property (@(posedge clk) disable iff (rst)
    !(credit == 4'(GRANT_FIFO_DEPTH) && credit_return && !gnt));
`endif

endmodule
