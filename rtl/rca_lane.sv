// One lane: flow state, rate update, calendar wheel and drain.
module rca_lane
  import rca_pkg::*;
#(
  parameter int NUM_LANES = 6,
  localparam int LB = local_bits(NUM_LANES)
) (
  input  logic                  clk,
  input  logic                  rst,              // synchronous, from the core reset synchronizer

  // QUEUE HEAD
  input  logic                  event_valid,      // queue not empty; head falls through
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

  localparam int L   = lane_flows(NUM_LANES);
  localparam int B   = flow_banks(NUM_LANES);
  localparam int TB  = turn_bits(NUM_LANES);
  localparam int R   = reach_cycles(NUM_LANES);
  localparam int BKW = (B > 1) ? $clog2(B) : 1;

  // Operation kinds.
  localparam logic [1:0] OP_EVT = 2'd0;
  localparam logic [1:0] OP_REF = 2'd1;
  localparam logic [1:0] OP_INS = 2'd2;

  // ---------------------------------------------------------------------------
  // TIME AND INITIALIZATION
  logic [23:0] now;
  logic        init_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      now    <= '0;
      init_q <= 1'b0;
    end else begin
      now <= now + 24'd1;
      if (now == 24'd127) init_q <= 1'b1;
    end
  end

  assign init_done = init_q;

  // "a >= b + 1" for slots: (a - b - 1) mod 2**22 < 2**21.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic slot_after(input logic [21:0] a, input logic [21:0] b);
    logic [21:0] d;
    d = a - b - 22'd1;
    return ~d[21];  // only the sign is used
  endfunction

  // x + y + z >= 2**23 offset test: returns 1 when x + y + z + cin, taken as a
  // 24-bit two's complement number, is not negative. Carry-save first, so the
  // bound compares run beside the add.
  function automatic logic ge3(input logic [23:0] x, input logic [23:0] y,
                               input logic [23:0] z, input logic [1:0] cin);
    logic [23:0] s, c, t;
    s = x ^ y ^ z;
    c = ((x & y) | (x & z) | (y & z)) << 1;
    t = s + c + 24'(cin);
    return ~t[23];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // PIPELINE CONTROL
  logic freeze;
  logic adv;
  assign adv = ~freeze;

  // Grant register (from the wheel).
  logic          g_valid;
  logic [LB-1:0] g_local;
  logic [2:0]    g_class;

  assign grant_valid = g_valid;
  assign grant_local = g_local;
  assign grant_class = g_class;

  // ---------------------------------------------------------------------------
  // READ STAGE
  logic          ref_pend;
  logic [LB-1:0] ref_idx;
  logic          ref_req;
  logic          rd_ref, rd_insp, rd_evt, rd_valid;
  logic [LB-1:0] rd_local;
  logic [1:0]    rd_op;
  logic          rd_coll;

  // Reserve stage state used here.
  logic          r_valid;
  logic [LB-1:0] r_local;

  assign ref_req  = ref_pend | (init_q & (now[REFRESH_PERIOD_BITS-1:0] == '0));
  assign rd_ref   = init_q & ref_req;
  assign rd_insp  = init_q & ~ref_req & inspect_valid;
  assign rd_evt   = init_q & ~ref_req & ~inspect_valid & event_valid;
  assign rd_valid = rd_ref | rd_insp | rd_evt;
  assign rd_local = rd_ref ? ref_idx : (rd_insp ? inspect_local : event_local);
  assign rd_op    = rd_ref ? OP_REF : (rd_insp ? OP_INS : OP_EVT);
  // The reserve stage writes this word back at the edge that ends the cycle:
  // the read is suppressed and the data stage takes the written word.
  assign rd_coll  = r_valid & (r_local == rd_local);

  assign event_take   = rd_evt & adv;
  assign inspect_take = rd_insp & adv;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_pend <= 1'b0;
      ref_idx  <= '0;
    end else begin
      ref_pend <= ref_req & freeze;
      if (rd_ref && adv) ref_idx <= (ref_idx == LB'(L - 1)) ? '0 : ref_idx + LB'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // FLOW-STATE BANKS
  logic [B-1:0][63:0] bank_rdata;
  logic               wb_en;
  logic [LB-1:0]      wb_local;
  logic [63:0]        wb_data;

  for (genvar k = 0; k < B; k++) begin : g_bank
    logic read_en, write_en;
    logic [6:0] write_addr;
    assign read_en    = rd_valid & adv & ~rd_coll & (rd_local / 128 == LB'(k));
    assign write_en   = init_q ? (wb_en & (wb_local / 128 == LB'(k))) : 1'b1;
    assign write_addr = init_q ? 7'(wb_local % 128) : now[6:0];
    rca_sram_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_en),
      .read_address  (7'(rd_local % 128)),
      .read_data     (bank_rdata[k]),
      .write_enable  (write_en),
      .write_address (write_addr),
      .write_data    (init_q ? wb_data : 64'd0),
      .write_mask    ({64{1'b1}})
    );
  end

  // ---------------------------------------------------------------------------
  // DATA STAGE
  logic          d_valid;
  logic [1:0]    d_op;
  logic [LB-1:0] d_local;
  logic [2:0]    d_class;
  logic          d_drop;
  logic [11:0]   d_level;
  logic          d_coll;
  logic          d_rclr;       // raised bit cleared while held here
  logic [BKW-1:0] d_bank;

  logic [63:0]   wb_word;      // last word written back
  logic [63:0]   r_word_out;   // reserve stage word, as written back
  logic          d_flag;
  logic          d_gm;
  logic          d_m1, d_m2, d_m3;
  logic [63:0]   d_sram, d_word;
  logic          d_iz;
  logic          d_raised;
  class_params_t d_cp;

  // Update and time stage state used here.
  logic          u_valid, t_valid;
  logic [LB-1:0] u_local, t_local;
  logic          u_s_iz, t_iz;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_op    <= OP_EVT;
      d_local <= '0;
      d_class <= '0;
      d_drop  <= 1'b0;
      d_level <= '0;
      d_coll  <= 1'b0;
      d_rclr  <= 1'b0;
      d_bank  <= '0;
    end else if (adv) begin
      d_valid <= rd_valid;
      d_op    <= rd_op;
      d_local <= rd_local;
      d_class <= event_class;
      d_drop  <= event_drop;
      d_level <= event_level;
      d_coll  <= rd_coll;
      d_rclr  <= 1'b0;
      d_bank  <= BKW'(rd_local / 128);
    end else begin
      d_rclr  <= d_rclr | d_flag | d_gm;
    end
  end

  assign d_gm   = g_valid & (g_local == d_local);
  assign d_m1   = u_valid & (u_local == d_local);
  assign d_m2   = t_valid & (t_local == d_local);
  assign d_m3   = r_valid & (r_local == d_local);
  assign d_sram = bank_rdata[d_bank];
  assign d_word = d_m3 ? r_word_out : (d_coll ? wb_word : d_sram);
  assign d_iz   = (d_word[19:0] == 20'd0);
  assign d_raised = d_word[63] & ~(d_flag | d_gm | d_rclr);
  assign d_cp   = class_table[d_class];

  rca_lane_flags #(.L(L), .LB(LB)) u_flags (
    .clk       (clk),
    .rst       (rst),
    .set_valid (g_valid),
    .set_local (g_local),
    .rd_local  (d_local),
    .rd_leave  (d_valid & adv),
    .rd_flag   (d_flag)
  );

  // Class bounds: F1 = max(FLOOR, 1), C1 = max(CEIL, 1), CR = min(C1, R).
  logic [19:0] d_f1, d_c1, d_cr, d_fc, d_fcr;
  assign d_f1  = (d_cp.floor == 20'd0) ? 20'd1 : d_cp.floor;
  assign d_c1  = (d_cp.ceil == 20'd0) ? 20'd1 : d_cp.ceil;
  assign d_cr  = (d_c1 > 20'(R)) ? 20'(R) : d_c1;
  assign d_fc  = (d_f1 < d_c1) ? d_f1 : d_c1;
  assign d_fcr = (d_f1 < d_cr) ? d_f1 : d_cr;

  // ---------------------------------------------------------------------------
  // UPDATE STAGE
  logic [1:0]    u_op_q;
  logic [2:0]    u_class;
  logic          u_drop;
  logic [11:0]   u_level;
  logic [63:0]   u_word;
  logic          u_iz;
  logic          u_sel_t, u_sel_r, u_sel_d;        // word source: time, reserve, own
  logic          u_b_t, u_b_r, u_b_d, u_b_s;       // interval base: ... or START
  logic [3:0]    u_up, u_down;
  logic [11:0]   u_thr;
  logic [19:0]   u_start, u_f1, u_fc, u_fcr;
  logic [20:0]   u_c1p, u_crp;                      // C1 + 1, CR + 1

  // Time and reserve stage words used by the bypass.
  logic [19:0]   t_intv, r_intv;
  logic [11:0]   t_avg, r_avg;
  logic [6:0]    t_drops, r_drops;
  logic          t_raised, r_raised;
  logic [23:0]   r_T;
  logic          t_op_evt;
  logic          r_iz;

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
      u_op_q  <= OP_EVT;
      u_local <= '0;
      u_class <= '0;
      u_drop  <= 1'b0;
      u_level <= '0;
      u_word  <= '0;
      u_iz    <= 1'b0;
      {u_sel_t, u_sel_r, u_sel_d} <= 3'b001;
      {u_b_t, u_b_r, u_b_d, u_b_s} <= 4'b0010;
      u_up    <= '0;
      u_down  <= '0;
      u_thr   <= '0;
      u_start <= '0;
      u_f1    <= '0;
      u_fc    <= '0;
      u_fcr   <= '0;
      u_c1p   <= '0;
      u_crp   <= '0;
    end else if (adv) begin
      u_valid <= d_valid;
      u_op_q  <= d_op;
      u_local <= d_local;
      u_class <= d_class;
      u_drop  <= d_drop;
      u_level <= d_level;
      u_word  <= {d_raised, d_word[62:0]};
      u_iz    <= d_iz;
      u_sel_t <= d_m1;
      u_sel_r <= ~d_m1 & d_m2;
      u_sel_d <= ~d_m1 & ~d_m2;
      // The word that a time-stage source carries has interval 0 only when a
      // refresh or inspection passes a word that never had an event.
      u_b_t   <= d_m1 & ~((u_op_q != OP_EVT) & u_s_iz);
      u_b_r   <= ~d_m1 & d_m2 & ~t_iz;
      u_b_d   <= ~d_m1 & ~d_m2 & ~d_iz;
      u_b_s   <= (d_m1 & (u_op_q != OP_EVT) & u_s_iz) | (~d_m1 & d_m2 & t_iz) | (~d_m1 & ~d_m2 & d_iz);
      u_up    <= d_cp.up;
      u_down  <= d_cp.down;
      u_thr   <= d_cp.threshold;
      u_start <= d_cp.start;
      u_f1    <= d_f1;
      u_fc    <= d_fc;
      u_fcr   <= d_fcr;
      u_c1p   <= {1'b0, d_c1} + 21'd1;
      u_crp   <= {1'b0, d_cr} + 21'd1;
    end else begin
      u_word[63] <= u_word[63] & ~(u_valid & g_valid & (g_local == u_local));
    end
  end

  // Bypass select (one-hot, registered in the data stage).
  logic [19:0] s_intv, s_base;
  logic [11:0] s_avg;
  logic [6:0]  s_drops;
  logic        s_raised;
  logic [23:0] s_T;

  assign s_intv   = ({20{u_sel_t}} & t_intv) | ({20{u_sel_r}} & r_intv) | ({20{u_sel_d}} & u_word[19:0]);
  assign s_base   = ({20{u_b_t}} & t_intv) | ({20{u_b_r}} & r_intv) | ({20{u_b_d}} & u_word[19:0])
                  | ({20{u_b_s}} & u_start);
  assign s_avg    = ({12{u_sel_t}} & t_avg) | ({12{u_sel_r}} & r_avg) | ({12{u_sel_d}} & u_word[55:44]);
  assign s_drops  = ({7{u_sel_t}} & t_drops) | ({7{u_sel_r}} & r_drops) | ({7{u_sel_d}} & u_word[62:56]);
  assign s_raised = (u_sel_t & t_raised) | (u_sel_r & r_raised) | (u_sel_d & u_word[63]);
  assign u_s_iz   = (u_sel_t & t_iz) | (u_sel_r & r_iz) | (u_sel_d & u_iz);
  // T: the time-stage source has no final T yet; the time stage takes it.
  assign s_T      = u_sel_r ? r_T : u_word[43:20];

  // Event update.
  logic [11:0] e_avg;
  logic [6:0]  e_drops;
  logic        e_raise;
  logic [19:0] sh_up, sh_dn;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] c_up, c_dn;     // bit 20 only matters above CEIL, which the clamp replaces
  /* verilator lint_on UNUSEDSIGNAL */
  logic        up_ge_f, up_gt_c, up_gt_r, dn_ge_f, dn_gt_c, dn_gt_r;
  logic [19:0] up_i, up_m, dn_i, dn_m, e_intv, e_m;

  assign e_avg   = s_avg - (s_avg >> 2) + (u_level >> 2);
  assign e_drops = (s_drops == 7'd127) ? 7'd127 : s_drops + 7'(u_drop);
  assign e_raise = u_drop | (e_avg > u_thr);

  assign sh_up = s_base >> u_up;
  assign sh_dn = s_base >> u_down;
  assign c_up  = {1'b0, s_base} + {1'b0, sh_up};
  assign c_dn  = {1'b0, s_base} - {1'b0, sh_dn};

  // Bound compares beside the add: base +- shifted against each bound.
  assign up_ge_f = ge3({4'd0, s_base}, {4'd0, sh_up}, ~{4'd0, u_f1}, 2'd1);
  assign up_gt_c = ge3({4'd0, s_base}, {4'd0, sh_up}, ~{3'd0, u_c1p}, 2'd1);
  assign up_gt_r = ge3({4'd0, s_base}, {4'd0, sh_up}, ~{3'd0, u_crp}, 2'd1);
  assign dn_ge_f = ge3({4'd0, s_base}, ~{4'd0, sh_dn}, ~{4'd0, u_f1}, 2'd2);
  assign dn_gt_c = ge3({4'd0, s_base}, ~{4'd0, sh_dn}, ~{3'd0, u_c1p}, 2'd2);
  assign dn_gt_r = ge3({4'd0, s_base}, ~{4'd0, sh_dn}, ~{3'd0, u_crp}, 2'd2);

  // interval' = min(max(cand, F1), C1); m = min(interval', R) = min(max(cand, F1), CR).
  assign up_i = !up_ge_f ? u_fc  : (up_gt_c ? u_c1p[19:0] - 20'd1 : c_up[19:0]);
  assign up_m = !up_ge_f ? u_fcr : (up_gt_r ? u_crp[19:0] - 20'd1 : c_up[19:0]);
  assign dn_i = !dn_ge_f ? u_fc  : (dn_gt_c ? u_c1p[19:0] - 20'd1 : c_dn[19:0]);
  assign dn_m = !dn_ge_f ? u_fcr : (dn_gt_r ? u_crp[19:0] - 20'd1 : c_dn[19:0]);
  assign e_intv = e_raise ? up_i : dn_i;
  assign e_m    = e_raise ? up_m : dn_m;

  // Stepping A: raised' = S.raised. The grant register clears it in this stage.
  logic u_gm;
  logic u_evt;
  assign u_gm  = g_valid & (g_local == u_local);
  assign u_evt = (u_op_q == OP_EVT);

  // ---------------------------------------------------------------------------
  // TIME STAGE
  logic [1:0]    t_op;
  logic [2:0]    t_class;
  logic [23:0]   t_T;
  logic          t_m1;         // the operation ahead (now in reserve) is the same flow
  logic [19:0]   t_m;
  logic          t_gm;
  logic [23:0]   t_Tin, t_tnew, t_Tout;
  logic          t_after, t_ins;

  assign t_op_evt = (t_op == OP_EVT);

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid  <= 1'b0;
      t_op     <= OP_EVT;
      t_local  <= '0;
      t_class  <= '0;
      t_intv   <= '0;
      t_avg    <= '0;
      t_drops  <= '0;
      t_raised <= 1'b0;
      t_iz     <= 1'b0;
      t_T      <= '0;
      t_m1     <= 1'b0;
      t_m      <= '0;
    end else if (adv) begin
      t_valid  <= u_valid;
      t_op     <= u_op_q;
      t_local  <= u_local;
      t_class  <= u_class;
      t_intv   <= u_evt ? e_intv : s_intv;
      t_avg    <= u_evt ? e_avg : s_avg;
      t_drops  <= u_evt ? e_drops : s_drops;
      t_raised <= s_raised & ~(u_valid & u_gm);
      t_iz     <= ~u_evt & u_s_iz;
      t_T      <= s_T;
      t_m1     <= u_sel_t;
      t_m      <= e_m;
    end else begin
      t_raised <= t_raised & ~t_gm;
    end
  end

  assign t_gm    = t_valid & g_valid & (g_local == t_local);
  // Credit-time loop: bypass select of T, slot compare with now, select of T'.
  assign t_Tin   = t_m1 ? r_T : t_T;
  assign t_after = slot_after(t_Tin[23:2], now[23:2]);
  assign t_tnew  = now + {4'd0, t_m};
  assign t_ins   = t_valid & t_op_evt & ~t_after;
  always_comb begin
    t_Tout = t_Tin;
    if (t_valid && !t_after) begin
      if (t_op == OP_EVT) t_Tout = t_tnew;
      else if (t_op == OP_REF) t_Tout = now;
    end
  end

  // ---------------------------------------------------------------------------
  // INSPECTION CAPTURE (the cycle after the inspection's update cycle)
  logic        insp_done_q;
  logic [63:0] insp_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      insp_done_q <= 1'b0;
      insp_word_q <= '0;
    end else begin
      insp_done_q <= u_valid & (u_op_q == OP_INS) & adv;
      if (u_valid && u_op_q == OP_INS && adv) begin
        insp_word_q <= {s_raised, s_drops, s_avg, (u_sel_t ? t_Tout : s_T), s_intv};
      end
    end
  end

  assign inspect_done = insp_done_q;
  assign inspect_word = insp_word_q;

  // ---------------------------------------------------------------------------
  // RESERVE STAGE (flow-state write-back)
  logic r_gm;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid  <= 1'b0;
      r_local  <= '0;
      r_intv   <= '0;
      r_avg    <= '0;
      r_drops  <= '0;
      r_raised <= 1'b0;
      r_iz     <= 1'b0;
      r_T      <= '0;
    end else if (adv) begin
      r_valid  <= t_valid;
      r_local  <= t_local;
      r_intv   <= t_intv;
      r_avg    <= t_avg;
      r_drops  <= t_drops;
      r_raised <= t_raised & ~t_gm;
      r_iz     <= t_iz;
      r_T      <= t_Tout;
    end else begin
      r_raised <= r_raised & ~r_gm;
    end
  end

  assign r_gm       = r_valid & g_valid & (g_local == r_local);
  assign r_word_out = {r_raised & ~r_gm, r_drops, r_avg, r_T, r_intv};

  assign wb_en    = r_valid & adv;
  assign wb_local = r_local;
  assign wb_data  = r_word_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_word <= '0;
    end else if (wb_en) begin
      wb_word <= r_word_out;
    end
  end

  // ---------------------------------------------------------------------------
  // WHEEL, RESERVATION, DRAIN
  rca_lane_wheel #(.LB(LB), .TB(TB)) u_wheel (
    .clk           (clk),
    .rst           (rst),
    .t_ins         (t_ins),
    .t_local       (t_local),
    .t_class       (t_class),
    .t_m           (t_m),
    .t_a           (t_tnew[TB+9:2]),
    .freeze        (freeze),
    .grant_valid   (g_valid),
    .grant_local   (g_local),
    .grant_class   (g_class),
    .credit_return (credit_return)
  );

`ifndef SYNTHESIS
  // An event taken by the read stage with no freeze in the following cycles
  // has its wheel entry written at the end of its insert cycle (read + 5).
  a_insert_latency: assert property (@(posedge clk) disable iff (rst)
    ($past(event_take, 5) && !$past(freeze, 4) && !$past(freeze, 3) && !$past(freeze, 2)
     && !$past(freeze, 1) && $past(t_ins, 2))
    |-> (u_wheel.ins_v && u_wheel.ins_entry[LB-1:0] == $past(event_local, 5)));
`endif

endmodule
