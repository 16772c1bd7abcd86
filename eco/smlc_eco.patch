diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,6 +63,7 @@
       "tb/apb_master.sv",
       "tb/axi_master.sv",
       "tb/die_model.sv",
+      "tb/guard_cases.sv",
       "tb/smlc_tb.sv"
     ],
     "inc": [],
diff -ruN a/rtl/sched.sv b/rtl/sched.sv
--- a/rtl/sched.sv
+++ b/rtl/sched.sv
@@ -38,12 +38,20 @@
     end
   end
 
-  // pick, strict priority from class 3 down
+  // starvation guard
+  logic [4:0] top_run;
+  logic       lower_waiting;
+  logic       guard_due;
+
+  assign lower_waiting = |pickable[2:0];
+  assign guard_due = lower_waiting && top_run == 5'd16;
+
+  // pick, strict priority from class 3 down unless the guard is due
   always_comb begin : pick
     gates_open = pick_allow & packer_ready;
     grant = 4'b0000;
     if (gates_open) begin
-      if (pickable[3]) begin
+      if (pickable[3] && !guard_due) begin
         grant = 4'b1000;
       end else if (pickable[2]) begin
         grant = 4'b0100;
@@ -79,6 +87,17 @@
   logic [63:0] cmd_byte_mask_q;
   logic [7:0]  pick_tag_q;
 
+  // class 3 grants in a row while a lower class waits; a closed gate holds the count
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      top_run <= 5'd0;
+    end else if (!lower_waiting || |grant[2:0]) begin
+      top_run <= 5'd0;
+    end else if (grant[3]) begin
+      top_run <= top_run + 5'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cmd_valid_q <= 1'b0;
@@ -114,12 +133,34 @@
   assign pick_tag = pick_tag_q;
 
 `ifndef SYNTHESIS
-  // the pick takes one cycle
+  // the pick takes one cycle; class 3 leaves the contest while the guard is due
+  logic [3:0] contenders;
+  assign contenders = guard_due ? {1'b0, pickable[2:0]} : pickable;
+
   for (genvar c = 0; c < 4; c++) begin : g_one_cycle_pick
     assert property (@(posedge clk) disable iff (!rst_n)
-      pick_allow && packer_ready && pickable[c] && (pickable >> (c + 1)) == 4'd0
+      pick_allow && packer_ready && contenders[c] && (contenders >> (c + 1)) == 4'd0
       |=> cmd_valid && cmd_tag == $past(head_data[c][62:55]));
   end
+
+  // The guard is checked against its own count of the slots class 3 took in a row
+  // while a lower class waited. Slots with the gates closed neither count nor break the run.
+  int starved_slots;
+
+  always @(posedge clk) begin
+    if (!rst_n || pickable[2:0] == 3'b000 || grant[2:0] != 3'b000) begin
+      starved_slots <= 0;
+    end else if (grant[3]) begin
+      starved_slots <= starved_slots + 1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+    starved_slots < 16 && pick_allow && packer_ready && pickable[3] |-> grant == 4'b1000);
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+    starved_slots >= 16 && pick_allow && packer_ready && pickable[2:0] != 3'b000
+    |-> grant[3] == 1'b0 && grant[2:0] == (pickable[2] ? 3'b100 : pickable[1] ? 3'b010 : 3'b001));
 `endif
 
 endmodule
diff -ruN a/tb/die_model.sv b/tb/die_model.sv
--- a/tb/die_model.sv
+++ b/tb/die_model.sv
@@ -152,6 +152,7 @@
 
   bit trace = 0;
   logic [127:0] no_data [4];
+  logic [33:0] arrivals [$];
   logic [127:0] last_read_header [32];
 
   initial begin
@@ -564,6 +565,7 @@
     accept_ackid = ackid;
     buffer_used++;
     drain_at.push_back(cycle + die_drain_cycles);
+    arrivals.push_back(line);
 
     if (pending_tag.exists(tag) && checking()) fail($sformatf("die: tag %0d reused while its response is outstanding", tag));
     request = new();
diff -ruN a/tb/guard_cases.sv b/tb/guard_cases.sv
--- a/tb/guard_cases.sv
+++ b/tb/guard_cases.sv
@@ -0,0 +1,165 @@
+`timescale 1ns/1ps
+
+module guard_cases;
+  import smlc_tb_pkg::*;
+
+  localparam logic [39:0] BASE = 40'h00_0090_0000;
+  localparam int GUARD_RUN = 16;
+
+  int first_arrival = 0;
+
+  // lines of the cases sit at BASE + 64 KB for each class + 4 KB for each case
+  function automatic logic [39:0] case_address(int class_number, int case_number);
+    return BASE + 40'(class_number) * 40'h1_0000 + 40'(case_number) * 40'h1000;
+  endfunction
+
+  function automatic int line_class(logic [33:0] line);
+    logic [39:0] address;
+    address = {line, 6'b0};
+    if (address < BASE || address >= BASE + 40'h4_0000) return -1;
+    return int'((address - BASE) >> 16);
+  endfunction
+
+  function automatic int arrived();
+    return smlc_tb.u_die.arrivals.size() - first_arrival;
+  endfunction
+
+  // classes in the order of the rule, for lines that all wait before the first slot
+  function automatic string expected_order(int waiting [4]);
+    string order;
+    int run;
+    int pick;
+    bit lower;
+    order = "";
+    run = 0;
+    while (waiting[0] + waiting[1] + waiting[2] + waiting[3] > 0) begin
+      lower = waiting[0] + waiting[1] + waiting[2] > 0;
+      if (waiting[3] > 0 && !(lower && run == GUARD_RUN)) begin
+        pick = 3;
+        run = lower ? run + 1 : 0;
+      end else begin
+        pick = waiting[2] > 0 ? 2 : waiting[1] > 0 ? 1 : 0;
+        run = 0;
+      end
+      waiting[pick]--;
+      order = {order, $sformatf("%0d", pick)};
+    end
+    return order;
+  endfunction
+
+  function automatic string top_lines(int count);
+    string order;
+    order = "";
+    repeat (count) order = {order, "3"};
+    return order;
+  endfunction
+
+  function automatic string seen_order();
+    string order;
+    int class_number;
+    order = "";
+    for (int k = first_arrival; k < smlc_tb.u_die.arrivals.size(); k++) begin
+      class_number = line_class(smlc_tb.u_die.arrivals[k]);
+      if (class_number >= 0) order = {order, $sformatf("%0d", class_number)};
+    end
+    return order;
+  endfunction
+
+  task automatic cycles(int count);
+    repeat (count) @(posedge smlc_tb.link_clk);
+  endtask
+
+  // the credit gate closes every pick while the die advertises no buffer; only safe with nothing in flight
+  task automatic close_picks();
+    smlc_tb.u_axi.wait_idle(20000, "lines before the guard case");
+    die_buffers = 0;
+    cycles(400);
+    first_arrival = smlc_tb.u_die.arrivals.size();
+  endtask
+
+  task automatic queue_reads(int class_number, int case_number, logic [7:0] id, int lines);
+    for (int done = 0; done < lines; done += 32) begin
+      smlc_tb.single(0, id, case_address(class_number, case_number) + 40'(64 * done),
+                     4 * (lines - done > 32 ? 32 : lines - done) - 1, 4, 2'b01, {2'(class_number), 2'b01});
+    end
+  endtask
+
+  task automatic queue_write(int class_number, int case_number, logic [7:0] id);
+    smlc_tb.single(1, id, case_address(class_number, case_number), 3, 4, 2'b01, {2'(class_number), 2'b10});
+  endtask
+
+  task automatic settle();
+    while (smlc_tb.u_axi.ar_queue.size() > 0 || smlc_tb.u_axi.aw_queue.size() > 0 || smlc_tb.u_axi.w_queue.size() > 0)
+      cycles(1);
+    cycles(200);
+  endtask
+
+  task automatic finish_case(string name, string expected);
+    string seen;
+    int waited;
+    waited = 0;
+    while (arrived() < expected.len() && waited < 20000) begin
+      cycles(1);
+      waited++;
+    end
+    smlc_tb.u_axi.wait_idle(20000, name);
+    seen = seen_order();
+    if (seen != expected) fail($sformatf("starvation guard, %s: classes at the die %s, expected %s", name, seen, expected));
+    else $display("starvation guard, %s: classes at the die %s", name, seen);
+    die_buffers = 31;
+    hold_acks_until = 0;
+  endtask
+
+  // a closed gate in mid-run: acknowledgements are held, so the window fills and the credit gate stays shut
+  task automatic stall_window(output int stalled_at);
+    while (arrived() < 3) cycles(1);
+    hold_acks_until = cycle + 600;
+    cycles(400);
+    stalled_at = arrived();
+  endtask
+
+  // The cases open the gate with a credit of three. That keeps the pick slower than the refill of
+  // the class 3 head, which lets a lower class through after about three pops in a row.
+  task automatic run();
+    int waiting [4];
+    int stalled_at;
+    valid_stall = 0;
+
+    // grant 17 goes to the highest waiting lower class, and a lower grant starts the count again
+    close_picks();
+    queue_reads(0, 0, 8'ha0, 1);
+    queue_write(1, 0, 8'ha1);
+    queue_reads(2, 0, 8'ha2, 1);
+    queue_reads(3, 0, 8'ha3, 40);
+    settle();
+    die_buffers = 3;
+    waiting = '{1, 1, 1, 40};
+    finish_case("three lower classes behind class 3", expected_order(waiting));
+
+    // class 3 grants with no lower class waiting leave the count at zero
+    close_picks();
+    queue_reads(3, 1, 8'ha4, 30);
+    settle();
+    die_buffers = 3;
+    stall_window(stalled_at);
+    if (stalled_at < 1 || stalled_at > 15 || seen_order() != top_lines(stalled_at))
+      fail($sformatf("starvation guard: %0d class 3 lines before the lower line, expected 1 to 15", stalled_at));
+    queue_reads(0, 1, 8'ha5, 1);
+    waiting = '{1, 0, 0, 30 - stalled_at};
+    finish_case("lower line after class 3 ran alone", {top_lines(stalled_at), expected_order(waiting)});
+
+    // a closed gate holds the count
+    close_picks();
+    queue_reads(0, 2, 8'ha6, 1);
+    queue_reads(3, 2, 8'ha7, 30);
+    settle();
+    die_buffers = 3;
+    stall_window(stalled_at);
+    if (stalled_at < 1 || stalled_at > 15)
+      fail($sformatf("starvation guard: gate closed after %0d class 3 lines, expected 1 to 15", stalled_at));
+    waiting = '{1, 0, 0, 30};
+    finish_case("gate closed in mid-run", expected_order(waiting));
+    valid_stall = 200;
+  endtask
+
+endmodule
diff -ruN a/tb/smlc_tb.sv b/tb/smlc_tb.sv
--- a/tb/smlc_tb.sv
+++ b/tb/smlc_tb.sv
@@ -161,6 +161,8 @@
     .power_acknowledge(phy_pwr_ack)
   );
 
+  guard_cases u_guard ();
+
   apb_master u_apb (
     .clk(apb_clk),
     .psel(apb_psel),
@@ -1246,7 +1248,10 @@
       "few_ids": test_few_ids();
       "bursts": test_bursts();
       "backpressure": test_bursts_backpressure();
-      "order": test_order();
+      "order": begin
+        u_guard.run();
+        test_order();
+      end
       "writes": test_writes();
       "link_errors": test_link_errors();
       "power": test_power();
