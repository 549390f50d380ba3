Stepping B: CTRL.RAISE_HOLD (specification, Event update step 7, and
Stepping B). A raise that finds the flow's raised bit set is ignored and
the interval stays the base; an applied raise sets the bit, which the
flow's next grant clears. The register block gains the CTRL flop and its
decode, each lane the hold gate in the update stage. The bench runs the
model with the enable, reads CTRL back, and adds the run test=raise_hold;
the model counts applied and ignored raises for it.

Applied to a copy of rtl/, tb/ and model/ by make (eco.mk); the frozen
sources stay as they are.

diff -ruN a/rtl/ragusa_rca.sv b/rtl/ragusa_rca.sv
--- a/rtl/ragusa_rca.sv
+++ b/rtl/ragusa_rca.sv
@@ -118,6 +118,7 @@
   logic [NUM_LANES-1:0]             inspect_take;
   logic [NUM_LANES-1:0]             inspect_done;
   logic [NUM_LANES-1:0][63:0]       inspect_word;
+  logic                             raise_hold;
 
   rca_regs #(
     .NUM_LANES (NUM_LANES)
@@ -142,7 +143,8 @@
     .inspect_local (inspect_local),
     .inspect_take  (inspect_take),
     .inspect_done  (inspect_done),
-    .inspect_word  (inspect_word)
+    .inspect_word  (inspect_word),
+    .raise_hold    (raise_hold)
   );
 
   // INGRESS
@@ -224,6 +226,7 @@
       .inspect_done  (inspect_done[i]),
       .inspect_word  (inspect_word[i]),
       .class_table   (class_table),
+      .raise_hold    (raise_hold),
       .grant_valid   (grant_valid),
       .grant_local   (grant_local),
       .grant_class   (grant_class),
diff -ruN a/rtl/rca_lane.sv b/rtl/rca_lane.sv
--- a/rtl/rca_lane.sv
+++ b/rtl/rca_lane.sv
@@ -25,6 +25,7 @@
 
   // CLASS TABLE
   input  class_params_t [7:0]   class_table,
+  input  logic                  raise_hold,       // CTRL.RAISE_HOLD
 
   // GRANTS
   output logic                  grant_valid,      // lane grant register
@@ -431,6 +432,14 @@
   assign down_interval = !down_above_floor ? update_floor_clamp : (down_above_ceiling ? update_ceiling : lowered_interval);
   assign next_interval = raise ? up_interval : down_interval;
 
+  // Raise hold: a raise that finds the raised bit set is ignored and the
+  // interval stays the base; an applied raise sets the bit.
+  logic raise_ignored;
+  logic raise_applied;
+
+  assign raise_ignored = raise_hold & raise & state_raised;
+  assign raise_applied = raise_hold & raise & update_valid & update_event;
+
   // TIME STAGE
   logic [1:0]  time_op;
   logic [2:0]  time_class;
@@ -461,10 +470,10 @@
       time_op <= update_op;
       time_local <= update_local;
       time_class <= update_class;
-      time_interval <= update_event ? next_interval : state_interval;
+      time_interval <= update_event ? (raise_ignored ? state_base : next_interval) : state_interval;
       time_average <= update_event ? next_average : state_average;
       time_drops <= update_event ? next_drops : state_drops;
-      time_raised <= state_raised & ~(update_valid & update_grant_match);
+      time_raised <= (state_raised | raise_applied) & ~(update_valid & update_grant_match);
       time_zero <= source_time_zero;
       time_credit <= state_credit;
       time_from_reserve <= update_from_time;
diff -ruN a/rtl/rca_regs.sv b/rtl/rca_regs.sv
--- a/rtl/rca_regs.sv
+++ b/rtl/rca_regs.sv
@@ -33,7 +33,10 @@
   output logic [LB-1:0]                   inspect_local,
   input  logic [NUM_LANES-1:0]            inspect_take,
   input  logic [NUM_LANES-1:0]            inspect_done,
-  input  logic [NUM_LANES-1:0][63:0]      inspect_word
+  input  logic [NUM_LANES-1:0][63:0]      inspect_word,
+
+  // CONTROL
+  output logic                            raise_hold      // CTRL.RAISE_HOLD
 );
 
   localparam int LANE_BITS = $clog2(NUM_LANES);
@@ -46,6 +49,7 @@
   // because the front end answers every unmapped offset itself.
   localparam logic [3:0] ID_INDEX = 4'h0;
   localparam logic [3:0] CONFIG_INDEX = 4'h1;
+  localparam logic [3:0] CTRL_INDEX = 4'h2;
   localparam logic [3:0] STATUS_INDEX = 4'h3;
   localparam logic [3:0] NOW_INDEX = 4'h4;
   localparam logic [3:0] EVENTS_INDEX = 4'h5;
@@ -106,6 +110,15 @@
     end
   end
 
+  // CONTROL
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      raise_hold <= 1'b0;
+    end else if (store && !class_space && index == CTRL_INDEX) begin
+      raise_hold <= write_data[8];
+    end
+  end
+
   // NOW
   logic [23:0] now;
 
@@ -199,6 +212,7 @@
       case (index)
         ID_INDEX: read_data = BLOCK_ID;
         CONFIG_INDEX: read_data = CONFIG;
+        CTRL_INDEX: read_data = {23'd0, raise_hold, 8'd0};
         STATUS_INDEX: read_data = {30'd0, inspect_busy, init_done};
         NOW_INDEX: read_data = 32'(now);
         EVENTS_INDEX: read_data = events;
diff -ruN a/tb/tb_ragusa_rca.sv b/tb/tb_ragusa_rca.sv
--- a/tb/tb_ragusa_rca.sv
+++ b/tb/tb_ragusa_rca.sv
@@ -117,7 +117,7 @@
     .clk_fabric        (clk_fabric),
     .rst_core_n        (rst_core_n),
     .rst_fabric_n      (rst_fabric_n),
-    .raise_hold_enable (1'b0),
+    .raise_hold_enable (1'b1),
     .fb_valid          (fb_valid),
     .fb_event          (fb_event),
     .fb_ready          (model_fb_ready),
@@ -1164,6 +1164,8 @@
     ahb_write(ADDR_INSPECT_LO, 32'h1);
     ahb_write(ADDR_INSPECT_HI, 32'h1);
     expect_read(ADDR_ID, 32'h5243_4101);
+    expect_read(ADDR_CTRL, 32'h100);
+    ahb_write(ADDR_CTRL, 32'h0);
     expect_read(ADDR_CTRL, 32'h0);
     for (int c = 0; c < 8; c++) begin
       base = 12'(32'h100 + 32 * c);
@@ -1365,6 +1367,84 @@
     end
   endtask
 
+  // Stepping B: raises with CTRL.RAISE_HOLD set. Two raises of one flow in
+  // one beat and raises of flows with operations in flight; a hot flow in
+  // every lane; raises while grants are held back and while the lane queues
+  // back up; the hold switched off and on again; every flow once through its
+  // grant flag; entries that spill past slot 255 and a lagging drain.
+  // Inspections read the raised bit back.
+  task automatic test_raise_hold();
+    set_class(1, 1, 2, 4, 4000, 64, 1800, 32);
+    set_class(0, 2, 3, 16, 512, 64, 2048, 64);
+    wait_ready();
+    ahb_write(ADDR_CTRL, 32'h100);
+    expect_read(ADDR_CTRL, 32'h100);
+    dense_beats = 1'b0;
+    fork
+      begin
+        for (int i = 0; i < 3000; i++) begin
+          @(negedge clk_core);
+          while (pending_events.size() < 8) begin
+            push_event(0, 1, 1'b1);
+            push_event(0, 1, $urandom_range(0, 1) == 0);
+            push_event(NUM_LANES * $urandom_range(1, 5), 1, $urandom_range(0, 3) == 0);
+            push_event($urandom_range(0, FLOWS - 1), $urandom_range(0, 1), $urandom_range(0, 3) == 0);
+          end
+          if (i == 1500) occ_high = 24000;
+        end
+      end
+      begin
+        for (int i = 0; i < 16; i++) begin
+          inspect_flow(i % 2 == 0 ? 0 : NUM_LANES);
+          repeat ($urandom_range(20, 200)) @(negedge clk_fabric);
+        end
+      end
+    join
+    occ_high = 44000;
+    // A hot flow in every lane: raises and grants of one flow each, so that
+    // each lane's grant flags clear the raised bit and then let it stand.
+    for (int i = 0; i < 2000; i++) begin
+      @(negedge clk_core);
+      while (pending_events.size() < 8) begin
+        for (int lane = 0; lane < NUM_LANES; lane++) push_event(lane, 1, $urandom_range(0, 1) == 0);
+      end
+    end
+    gnt_ready_mode = 1;
+    random_traffic(300, 6'h3F, 40, 2, 64);
+    dense_beats = 1'b1;
+    random_traffic(500, 6'h3F, 40, 2, 64);
+    dense_beats = 1'b0;
+    gnt_ready_mode = 2;
+    random_traffic(600, 6'h3F, 40, 2, 64);
+    gnt_ready_mode = 0;
+    ahb_write(ADDR_CTRL, 32'h0);
+    random_traffic(400, 6'h3F, 40, 2, 64);
+    ahb_write(ADDR_CTRL, 32'h100);
+    random_traffic(400, 6'h3F, 40, 2, 64);
+    for (int i = 0; i < 8; i++) inspect_flow(i);
+    wait_sent();
+    // Every flow once through its grant flag: a raise and its grant, then a
+    // raise that takes the flag, and a turn of the feedback later, before
+    // its grant, a raise that reads the raised bit from the flow state and is
+    // ignored; a lower after that grant schedules from the interval left.
+    set_class(3, 1, 4, 2000, 15000, 2000, 4095, 40);
+    gnt_ready_mode = 0;
+    for (int h = 0; h < FLOWS; h++) push_event(h, 3, 1'b1);
+    wait_sent();
+    wait_core(3200);
+    for (int h = 0; h < FLOWS; h++) push_event(h, 3, 1'b1);
+    for (int h = 0; h < FLOWS; h++) push_event(h, 3, 1'b1);
+    wait_sent();
+    wait_core(4600);
+    for (int h = 0; h < FLOWS; h++) push_event(h, 3, 1'b0);
+    wait_sent();
+    wheel_wrap();
+    lagging_drain();
+    $display("CASE raise_hold: %0d raises applied, %0d ignored", model.applied_raises, model.ignored_raises);
+    $display("FIGURE ignored_raises %0d", model.ignored_raises);
+    if (model.ignored_raises == 0) fail("no raise was ignored");
+  endtask
+
   // RUN SELECTION
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1380,6 +1460,7 @@
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
       "reset_sweep": test_reset_sweep();
+      "raise_hold": test_raise_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/model/rca_model.sv b/model/rca_model.sv
--- a/model/rca_model.sv
+++ b/model/rca_model.sv
@@ -209,6 +209,8 @@
   // SELF-CHECK COUNTS
   longint       accepted_events;
   longint       updated_events;
+  longint       ignored_raises;
+  longint       applied_raises;
   longint       inserted_entries;
   longint       issued_grants;
   longint       port_grants;
@@ -346,6 +348,8 @@
     request_sync2 = 1'b0;
     accepted_events = 0;
     updated_events = 0;
+    ignored_raises = 0;
+    applied_raises = 0;
     inserted_entries = 0;
     issued_grants = 0;
     port_grants = 0;
@@ -421,6 +425,8 @@
     flow_state[lane][op.local_index] = word;
     stage_update[lane] = op;
     updated_events++;
+    if (ignored) ignored_raises++;
+    if (raise_hold_enable && raise_hold && raise && !ignored) applied_raises++;
   endtask
 
   // TIME STAGE
