diff --git a/constraints/isq_func.sdc b/constraints/isq_func.sdc
index 9cafccc..0d31b8e 100644
--- a/constraints/isq_func.sdc
+++ b/constraints/isq_func.sdc
@@ -80,8 +80,10 @@ set_output_delay {*}$core -max 334 [get_ports scan_out*]
 set_output_delay {*}$core -min 0 [get_ports scan_out*]
 
 # RESET PINS
-# rst_n and s_axi_aresetn are asynchronous at the pins and reach only the first stage of their
-# two-flop synchronizers. Their wires are bounded to one clk period and hold is not checked.
+# rst_n and s_axi_aresetn are asynchronous at the pins and reach the first stage of their two-flop
+# synchronizers. s_axi_aresetn also holds s_axi_bvalid and s_axi_rvalid low through one gate each,
+# so that no response is offered while the pin is low. Every path from the pins is bounded to one clk
+# period, less the output budget on the two valid outputs, and hold is not checked.
 set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
 # Hold is meaningless on an asynchronous pin, which the synchronizer samples at any time.
 set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
diff --git a/constraints/isq_shift.sdc b/constraints/isq_shift.sdc
index 998298f..76dda34 100644
--- a/constraints/isq_shift.sdc
+++ b/constraints/isq_shift.sdc
@@ -67,7 +67,8 @@ set_output_delay {*}$axi -min 0 $axi_outputs
 
 # RESET PINS
 # rst_n and s_axi_aresetn stay asynchronous in shift, as in func. Every scan flop takes its scan
-# input here, so no reset path ends on a captured D pin. Their wires are bounded to one period.
+# input here, so no reset path ends on a captured D pin. Their paths are bounded to one period, those
+# from s_axi_aresetn to s_axi_bvalid and s_axi_rvalid less the output budget.
 set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
 # Hold is meaningless on an asynchronous pin, and the D pins that it reaches are not captured in shift.
 set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
diff --git a/rtl/isq.sv b/rtl/isq.sv
index b54e011..4ec3ab3 100644
--- a/rtl/isq.sv
+++ b/rtl/isq.sv
@@ -181,6 +181,7 @@ module isq
     .axi_clk             (axi_clk),
     .reset               (reset),
     .axi_reset           (axi_reset),
+    .s_axi_aresetn       (s_axi_aresetn),
     .scan_en             (scan_en),
     .s_axi_awaddr        (s_axi_awaddr),
     .s_axi_awvalid       (s_axi_awvalid),
diff --git a/rtl/isq_axi_slave.sv b/rtl/isq_axi_slave.sv
index 7c4dd58..6df3598 100644
--- a/rtl/isq_axi_slave.sv
+++ b/rtl/isq_axi_slave.sv
@@ -2,6 +2,7 @@
 module isq_axi_slave (
   input  logic        axi_clk,
   input  logic        axi_reset,
+  input  logic        aresetn_pin,    // the AXI4-Lite reset pin, before its synchronizer
 
   // AXI4-LITE PINS
   input  logic [11:0] s_axi_awaddr,
@@ -189,13 +190,15 @@ module isq_axi_slave (
   // OUTPUTS
   // Ready and valid are forced low by the reset itself, so that no transfer is taken or answered in the
   // first cycle of a reset and every channel takes one in the first cycle after it. A channel is ready
-  // while it has room for two requests, the one recorded at this edge and one at the next.
+  // while it has room for two requests, the one recorded at this edge and one at the next. BVALID and
+  // RVALID are also low at once while the reset pin is low, before the synchronizer has passed it on, as
+  // the AXI4 reset rule asks of a slave.
   assign s_axi_awready = !write_address_full & !axi_reset;
   assign s_axi_wready = !write_data_full & !axi_reset;
   assign s_axi_arready = !read_address_full & !axi_reset;
-  assign s_axi_bvalid = write_response_valid & !axi_reset;
+  assign s_axi_bvalid = write_response_valid & !axi_reset & aresetn_pin;
   assign s_axi_bresp = write_response;
-  assign s_axi_rvalid = read_response_valid & !axi_reset;
+  assign s_axi_rvalid = read_response_valid & !axi_reset & aresetn_pin;
   assign s_axi_rresp = read_response;
   assign s_axi_rdata = read_data;
 
diff --git a/rtl/isq_checkpoint_ring.sv b/rtl/isq_checkpoint_ring.sv
index d9bda87..831a234 100644
--- a/rtl/isq_checkpoint_ring.sv
+++ b/rtl/isq_checkpoint_ring.sv
@@ -122,12 +122,13 @@ module isq_checkpoint_ring
 
   // CHECKS
   // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
-  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
+  // wait for an edge in reset. A plain assignment sets the flag, so it is set whether or not assertions
+  // are on during reset. Only the checks read it, and synthesis drops a register that nothing reads.
   bit reset_seen = 1'b0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      assert (1'b1) reset_seen <= 1'b1;
+      reset_seen <= 1'b1;
     end else if (reset_seen) begin
       assert ((CKPT_W + 1)'(allocate_count) <= free_count)
         else $error("checkpoint allocated with %0d free", free_count);
diff --git a/rtl/isq_checkpoints.sv b/rtl/isq_checkpoints.sv
index a34e14b..0862a6a 100644
--- a/rtl/isq_checkpoints.sv
+++ b/rtl/isq_checkpoints.sv
@@ -55,10 +55,13 @@ module isq_checkpoints
   logic [CKPT_W-1:0]                    address;
 
   // PENDING BRANCHES
-  // The first pending branch is written in every cycle. A recovery takes the port and the write waits.
-  // The port is taken on the registered recovery pin, before its checkpoint is known to be live, to keep
-  // the live lookup off the macro pins. A live recovery then flushes the buffer, since every pending
-  // branch is younger than the recovered one.
+  // The first pending branch is written in every cycle, except in the cycle in which a live recovery reads
+  // its checkpoint. A recovery whose checkpoint is not live leaves the port to the write, so no write ever
+  // waits: a group's snapshots are written in the cycles right after its rename, the last one by the
+  // fourth cycle after it, while its branches leave five cycles after rename at the earliest and a recovery
+  // of one reads the SRAM two cycles after that. A live recovery therefore finds the snapshots of its own and
+  // of every older branch written, and every pending snapshot belongs to a younger branch, which the flush
+  // drops.
   always_comb begin
     first = '0;
     upto = '0;
@@ -72,7 +75,11 @@ module isq_checkpoints
       upto[s] = (first >> s) != '0;
   end
 
-  assign write = pending != '0 && !recover;
+  assign write = pending != '0 && !squash_valid;
+
+  // A group with a branch also waits while one snapshot is pending in a cycle with a recovery, live or
+  // not. The registered pin stands in for the live lookup here, to keep it off rename and uop_ready: after
+  // a taken recovery the group is dropped anyway, and after one that is not live it waits a cycle.
   assign busy = (pending & (pending - 4'd1)) != 4'd0 || (pending != '0 && recover);
 
   always_ff @(posedge clk) begin
@@ -85,10 +92,11 @@ module isq_checkpoints
   end
 
   // PENDING AFTER THIS CYCLE'S WRITE
-  // Counted before any group loads, so that the count needs nothing from rename.
+  // Counted before any group loads, so that the count needs nothing from rename, and with a recovery
+  // counted as holding the write back, as busy takes it.
   always_comb begin
     pending_left = 3'(pending[0]) + 3'(pending[1]) + 3'(pending[2]) + 3'(pending[3]);
-    if (write)
+    if (pending != '0 && !recover)
       pending_left = pending_left - 3'd1;
   end
 
@@ -147,8 +155,9 @@ module isq_checkpoints
   assign snapshot = {(SNAPSHOT_W - MAP_W - 9)'(0), snapshot_head, snapshot_map};
 
   // SRAMS
+  // A recovery that is not live reads only where no write is made, and its word is not restored.
   assign enable = write || recover;
-  assign address = recover ? squash_ckpt : write_ckpt;
+  assign address = write ? write_ckpt : squash_ckpt;
 
   for (genvar m = 0; m < 4; m++) begin : g_sram
     isq_sram_sp u_sram (
diff --git a/rtl/isq_control.sv b/rtl/isq_control.sv
index 50cb74d..e8c0469 100644
--- a/rtl/isq_control.sv
+++ b/rtl/isq_control.sv
@@ -8,6 +8,7 @@ module isq_control
   input  logic                   axi_clk,
   input  logic                   reset,
   input  logic                   axi_reset,
+  input  logic                   s_axi_aresetn,
   input  logic                   scan_en,
 
   // AXI4-LITE PINS
@@ -68,6 +69,7 @@ module isq_control
   isq_axi_slave u_axi_slave (
     .axi_clk          (axi_clk),
     .axi_reset        (axi_reset),
+    .aresetn_pin      (s_axi_aresetn),
     .s_axi_awaddr     (s_axi_awaddr),
     .s_axi_awvalid    (s_axi_awvalid),
     .s_axi_awready    (s_axi_awready),
diff --git a/rtl/isq_dispatch_buffer.sv b/rtl/isq_dispatch_buffer.sv
index 2a89407..1e6cc61 100644
--- a/rtl/isq_dispatch_buffer.sv
+++ b/rtl/isq_dispatch_buffer.sv
@@ -156,12 +156,13 @@ module isq_dispatch_buffer
 
   // CHECKS
   // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
-  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
+  // wait for an edge in reset. A plain assignment sets the flag, so it is set whether or not assertions
+  // are on during reset. Only the checks read it, and synthesis drops a register that nothing reads.
   bit reset_seen = 1'b0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      assert (1'b1) reset_seen <= 1'b1;
+      reset_seen <= 1'b1;
     end else if (reset_seen) begin
       assert (!(push && !pop && kept == COUNT_W'(DEPTH)))
         else $error("dispatch buffer overflow");
diff --git a/rtl/isq_free_list.sv b/rtl/isq_free_list.sv
index 165c5d8..a1ac50a 100644
--- a/rtl/isq_free_list.sv
+++ b/rtl/isq_free_list.sv
@@ -126,12 +126,13 @@ module isq_free_list
 
   // CHECKS
   // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
-  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
+  // wait for an edge in reset. A plain assignment sets the flag, so it is set whether or not assertions
+  // are on during reset. Only the checks read it, and synthesis drops a register that nothing reads.
   bit reset_seen = 1'b0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      assert (1'b1) reset_seen <= 1'b1;
+      reset_seen <= 1'b1;
     end else if (reset_seen) begin
       assert (9'(free_count) + 9'(push_count) <= 9'(FREE_DEPTH) + 9'(pop_count))
         else $error("free list overflow: %0d free, %0d pushed", free_count, push_count);
diff --git a/rtl/isq_front.sv b/rtl/isq_front.sv
index 2d24d80..d7b5f6b 100644
--- a/rtl/isq_front.sv
+++ b/rtl/isq_front.sv
@@ -260,12 +260,13 @@ module isq_front
 
   // CHECKS
   // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
-  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
+  // wait for an edge in reset. A plain assignment sets the flag, so it is set whether or not assertions
+  // are on during reset. Only the checks read it, and synthesis drops a register that nothing reads.
   bit reset_seen = 1'b0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      assert (1'b1) reset_seen <= 1'b1;
+      reset_seen <= 1'b1;
     end else if (reset_seen) begin
       for (int q = 0; q < SLOTS; q++) begin
         assert (!(take && group_valid[q]) || (queue_limit[q] != '0 && 32'(queue_limit[q]) <= ENTRIES))
diff --git a/rtl/isq_queue.sv b/rtl/isq_queue.sv
index b84bff7..dee9493 100644
--- a/rtl/isq_queue.sv
+++ b/rtl/isq_queue.sv
@@ -302,13 +302,14 @@ module isq_queue
 
   // CHECKS
   // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
-  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
+  // wait for an edge in reset. A plain assignment sets the flag, so it is set whether or not assertions
+  // are on during reset. Only the checks read it, and synthesis drops a register that nothing reads.
   bit reset_seen = 1'b0;
 
   // The issue port gives a branch its own checkpoint as one after the uop checkpoint.
   always_ff @(posedge clk) begin
     if (reset) begin
-      assert (1'b1) reset_seen <= 1'b1;
+      reset_seen <= 1'b1;
     end else if (reset_seen) begin
       assert (!(disp_valid && disp_uop.branch && disp_uop.own_ckpt != disp_uop.ckpt + 1'b1))
         else $error("branch checkpoint is not one after the uop checkpoint");
diff --git a/rtl/isq_rename.sv b/rtl/isq_rename.sv
index affb1d8..c859828 100644
--- a/rtl/isq_rename.sv
+++ b/rtl/isq_rename.sv
@@ -337,12 +337,13 @@ module isq_rename
 
   // CHECKS
   // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
-  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
+  // wait for an edge in reset. A plain assignment sets the flag, so it is set whether or not assertions
+  // are on during reset. Only the checks read it, and synthesis drops a register that nothing reads.
   bit reset_seen = 1'b0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      assert (1'b1) reset_seen <= 1'b1;
+      reset_seen <= 1'b1;
     end else if (reset_seen) begin
       for (int s = 0; s < SLOTS; s++) begin
         assert (!(take && group_valid[s] && uop[s][UOP_FLAG_WR +: FLAG_GROUPS] != '0 && !uop[s][UOP_FAST]))
diff --git a/tb/isq_flag_assert_late_tb.sv b/tb/isq_flag_assert_late_tb.sv
new file mode 100644
index 0000000..adeb27d
--- /dev/null
+++ b/tb/isq_flag_assert_late_tb.sv
@@ -0,0 +1,96 @@
+`timescale 1ns / 1ps
+
+module isq_flag_assert_late_tb;
+
+  logic clk = 1'b0;
+  logic s_axi_aclk = 1'b0;
+  logic rst_n = 1'b0;
+  logic s_axi_aresetn = 1'b0;
+  logic [3:0] uop_valid = '0;
+  logic [383:0] uop_data = '0;
+  logic [3:0] uop_ready;
+  logic [3:0] issue_valid;
+  logic [439:0] issue_data;
+  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
+  logic [1:0] s_axi_bresp, s_axi_rresp;
+  logic [31:0] s_axi_rdata;
+  logic [255:0] xbus_out_data;
+  logic [31:0] xbus_out_ctrl;
+  logic [15:0] scan_out;
+
+  isq dut (
+    .clk, .rst_n, .s_axi_aclk, .s_axi_aresetn,
+    .uop_valid, .uop_data, .uop_ready,
+    .retire_valid(4'b0), .retire_tag(32'b0), .recover_valid(1'b0), .recover_ckpt(5'b0),
+    .recover_release_valid(4'b0), .recover_release_ckpt(20'b0),
+    .issue_valid, .issue_data, .load_valid(2'b0), .load_tag(16'b0),
+    .s_axi_awaddr(12'b0), .s_axi_awvalid(1'b0), .s_axi_awready, .s_axi_wdata(32'b0), .s_axi_wstrb(4'b0),
+    .s_axi_wvalid(1'b0), .s_axi_wready, .s_axi_bresp, .s_axi_bvalid, .s_axi_bready(1'b0),
+    .s_axi_araddr(12'b0), .s_axi_arvalid(1'b0), .s_axi_arready, .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid,
+    .s_axi_rready(1'b0), .xbus_in_data(256'b0), .xbus_in_ctrl(32'b0), .xbus_out_data, .xbus_out_ctrl,
+    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'b0), .scan_out
+  );
+
+  // CLOCKS
+  // The pin changes in the time step of the clk edge, as in the review bench.
+  initial forever begin
+    #0.5555;
+    s_axi_aclk = ~s_axi_aclk;
+    clk = 1'b1;
+    #0.5555;
+    clk = 1'b0;
+  end
+
+  // uop fields: flag_wr 7:5, fast 22, imm 74:43
+  function automatic logic [95:0] uop(input bit fast, input logic [2:0] flag_wr, input logic [31:0] imm);
+    return {21'b0, imm, 20'b0, fast, 1'b0, 3'b0, 5'b0, 5'b0, flag_wr, 5'b0};
+  endfunction
+
+  int cycle = 0;
+  int taken = 0;
+  bit issued [1:28];
+  bit forbidden = 1;
+
+  always @(negedge clk) begin
+    cycle++;
+    for (int q = 0; q < 4; q++)
+      if (issue_valid[q] === 1'b1 && issue_data[110 * q + 78 +: 32] inside {[1:28]})
+        issued[issue_data[110 * q + 78 +: 32]] = 1;
+  end
+
+  // Assertions stay off through both resets, so a check that arms only in a pass action during reset
+  // never arms.
+  initial $assertoff;
+
+  initial begin
+    int left;
+    if ($value$plusargs("forbidden=%d", forbidden)) ;
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+    s_axi_aresetn = 1'b1;
+    while (uop_ready !== 4'b1111) @(negedge clk);
+    repeat (8) @(negedge clk);
+    $asserton;
+
+    // every non-zero flag_wr in every slot, one group of four a combination
+    $display("MARK assertions on in cycle %0d, flag writers driven with fast %0d", cycle, !forbidden);
+    for (int groups = 1; groups < 8; groups++) begin
+      while (uop_ready !== 4'b1111) @(negedge clk);
+      uop_valid = 4'b1111;
+      for (int s = 0; s < 4; s++)
+        uop_data[96 * s +: 96] = uop(!forbidden, 3'(groups), 32'(4 * (groups - 1) + s + 1));
+      @(negedge clk);
+      taken += 4;
+      uop_valid = 4'b0000;
+    end
+    repeat (30) @(negedge clk);
+
+    // each flag writer is treated as fast and leaves
+    left = 0;
+    for (int i = 1; i <= 28; i++) left += issued[i];
+    if (taken != 28 || left != 28) $display("RESULT fail: %0d flag writers taken, %0d left", taken, left);
+    else $display("RESULT ok: %0d flag writers taken, %0d left", taken, left);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/isq_review_tb.sv b/tb/isq_review_tb.sv
index 2c7e81e..f0faa76 100644
--- a/tb/isq_review_tb.sv
+++ b/tb/isq_review_tb.sv
@@ -2362,6 +2362,241 @@ module isq_review_tb;
     expect_write(REG_QLIMIT + 12'h4, entries, 4'hf, OKAY);
   endtask
 
+  // HAND-BUILT CASES
+  // Some runs build their few uops here instead of reading a case file. Each uop carries its uid in the
+  // immediate as in the case files, so the issue checks and finish_scenario apply unchanged.
+  task automatic clear_case();
+    for (int i = 0; i < MAX_GROUPS; i++) group_mem[i] = '0;
+    for (int i = 0; i < MAX_UIDS; i++) uop_mem[i] = '0;
+    group_count = 0;
+    uid_count = 1;
+    for (int s = 0; s < SCENARIOS; s++)
+      for (int k = 0; k < SECTIONS; k++) begin
+        section_first[s][k] = -1;
+        section_size[s][k] = 0;
+      end
+  endtask
+
+  task automatic add_group(int scenario, int section, output int g);
+    g = group_count++;
+    group_mem[g][407:400] = 8'(scenario);
+    group_mem[g][399:392] = 8'(section);
+    if (section_first[scenario][section] < 0) section_first[scenario][section] = g;
+    section_size[scenario][section]++;
+  endtask
+
+  task automatic add_uop(int g, int slot, logic [95:0] word, logic [109:0] expected, output int uid);
+    uid = uid_count++;
+    word[74:43] = 32'(uid);
+    expected[109:78] = 32'(uid);
+    group_mem[g][96 * slot +: 96] = word;
+    group_mem[g][384 + slot] = 1'b1;
+    uop_mem[uid] = '0;
+    uop_mem[uid][109:0] = expected;
+    uop_mem[uid][111:110] = 2'(MUST);
+    uop_mem[uid][118] = word[21];
+    uop_mem[uid][127:120] = group_mem[g][407:400];
+    uop_mem[uid][143:128] = 16'(g);
+    uop_mem[uid][145:144] = 2'(slot);
+  endtask
+
+  // A fast uop that reads and writes integer registers only.
+  function automatic logic [95:0] integer_uop(bit branch, bit dst_en, int dst, bit src1_en, int src1, bit src2_en,
+                                              int src2);
+    logic [95:0] word;
+    word = '0;
+    word[3:0] = 4'(dst);
+    word[4] = dst_en;
+    word[11:8] = 4'(src1);
+    word[12] = src1_en;
+    word[16:13] = 4'(src2);
+    word[17] = src2_en;
+    word[21] = branch;
+    word[22] = 1'b1;
+    return word;
+  endfunction
+
+  function automatic logic [109:0] integer_issue(bit branch, int dst_tag, int ckpt, int src1_tag, int src2_tag);
+    logic [109:0] word;
+    word = '0;
+    word[7:0] = 8'(dst_tag);
+    word[8] = 1'b1;
+    word[12] = branch;
+    word[17:13] = 5'(ckpt);
+    word[25:18] = 8'(src1_tag);
+    word[33:26] = 8'(src2_tag);
+    return word;
+  endfunction
+
+  // RECOVERIES OF A CHECKPOINT THAT IS NOT LIVE
+  // Group A of four branches writing r1 to r4 is taken in cycle t into an empty block and renamed in t + 1
+  // with checkpoints 0 to 3 and tags 16 to 19. Recoveries of checkpoint 20 come in t + 2 onwards, while
+  // A's snapshots are written. Branch `target` is recovered in the cycle after A leaves, and with `older`
+  // the branch before it one cycle later. Uop B (r5 = r4 op r1, or r3 op r1 with `older`) is offered from
+  // the last recovery's R + 3 and must be renamed from the recovered checkpoint.
+  task automatic nonlive_run(int scenario, int spurious, int target, bit older);
+    int branches [4];
+    int a_group, b_group, b_uid, start, left, first, recovery, restored, src1, src1_tag;
+    clear_case();
+    add_group(scenario, 0, a_group);
+    for (int i = 0; i < 4; i++)
+      add_uop(a_group, i, integer_uop(1, 1, i + 1, 0, 0, 0, 0), integer_issue(1, 16 + i, i, 0, 0), branches[i]);
+    restored = older ? target - 1 : target;
+    src1 = older ? 3 : 4;
+    src1_tag = (src1 <= restored + 1) ? 15 + src1 : src1;
+    add_group(scenario, 1, b_group);
+    add_uop(b_group, 0, integer_uop(0, 1, 5, 1, src1, 1, 1), integer_issue(0, 17 + restored, 0, src1_tag, 16), b_uid);
+
+    begin_scenario(scenario);
+    stream.push_back(a_group);
+    wait_taken(a_group, start);
+    for (int k = 0; k < spurious; k++) begin
+      wait_until(start + 2 + k);
+      recover_now(20, SPARE_EVENT);
+    end
+
+    // The SRAM port taken by the recoveries may hold A back a cycle, so the recovery follows A's issue.
+    wait_issued(branches[3], left);
+    if (left == NEVER) return;
+    for (int i = 0; i < 3; i++)
+      if (issue_cycle[branches[i]] != left)
+        fail($sformatf("branch %0d of group A left in cycle %0d, branch 3 in %0d", i, issue_cycle[branches[i]], left));
+    if (left - start > LATENCY_LIMIT)
+      fail($sformatf("group A left %0d cycles after it was taken, more than %0d", left - start, LATENCY_LIMIT));
+    wait_until(left + 1);
+    first = cycle;
+    recovery = cycle;
+    recover_now(target, 0);
+    if (older) begin
+      tick(1);
+      recovery = cycle;
+      recover_now(target - 1, 1);
+    end
+    expect_ready(first + 2, 4'b0000, "R + 2");
+    if (older) expect_ready(recovery + 2, 4'b0000, "R + 2 of the second recovery");
+    wait_until(recovery + 3);
+    stream.push_back(b_group);
+    finish_scenario();
+    $display("A taken in cycle %0d, checkpoint 20 recovered in t + 2 to t + %0d, A left in t + %0d, checkpoint %0d recovered in t + %0d%s",
+             start, spurious + 1, left - start, target, first - start,
+             older ? $sformatf(" and checkpoint %0d in t + %0d", target - 1, recovery - start) : "");
+    $display("B (r5 = r%0d op r1) taken in t + %0d and left in t + %0d, expected tags %0d and 16, destination %0d",
+             src1, take_cycle[b_group] - start, issue_cycle[b_uid] - start, src1_tag, 17 + restored);
+    expect_read(REG_RECOVERIES, OKAY, older ? 2 : 1, '1);
+  endtask
+
+  task automatic run_nonlive_recoveries();
+    for (int target = 3; target >= 0; target--) nonlive_run(3 - target, 3, target, 0);
+  endtask
+
+  task automatic run_nonlive_older();
+    nonlive_run(0, 4, 3, 1);
+  endtask
+
+  // AXI4-LITE RESET WITH A RESPONSE DUE OR WAITING
+  // BVALID and RVALID must be low whenever s_axi_aresetn is low, before the synchronizer passes the reset on.
+  // The pin is checked against them on every change of either, 1 ps later so that outputs that follow the
+  // pin in the same time step have settled.
+  bit reset_watch = 0;
+  string reset_watch_label = "";
+  int reset_watch_faults = 0;   // only the first of a run of them is reported
+  int reset_watch_edge = 0;     // rising edges of the pin since the request was taken
+
+  always @(posedge s_axi_aclk) reset_watch_edge++;
+
+  always @(s_axi_aresetn, s_axi_bvalid, s_axi_rvalid) begin
+    #0.001;
+    if (reset_watch && s_axi_aresetn === 1'b0 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
+      if (reset_watch_faults == 0)
+        fail($sformatf("%s: s_axi_bvalid %b, s_axi_rvalid %b with s_axi_aresetn low, after edge n + %0d",
+                       reset_watch_label, s_axi_bvalid, s_axi_rvalid, reset_watch_edge));
+      reset_watch_faults++;
+    end
+  end
+
+  // A write of QLIMIT0 or a read of ISSUED_0 is taken at edge n with its ready low. The pin falls between
+  // edges n and n + 1 (the response is due at the first edge that sees it low), or with `waiting` between
+  // n + 1 and n + 2 (the response is up). `late` drops it in the second clk cycle of that AXI4-Lite cycle.
+  task automatic reset_with_response(bit read, bit waiting, bit late);
+    string levels, request, half;
+    int responses;
+    logic valid;
+    request = "write of QLIMIT0";
+    if (read) request = "read of ISSUED_0";
+    half = "first";
+    if (late) half = "second";
+    reset_watch_label = $sformatf("%s, s_axi_aresetn low in the %s clk cycle after edge n + %0d", request, half, waiting);
+    pin_edge();
+    clear_view();
+    if (read) begin
+      s_axi_araddr = REG_ISSUED;
+      s_axi_arvalid = 1'b1;
+      s_axi_rready = 1'b0;
+    end else begin
+      s_axi_awaddr = REG_QLIMIT;
+      s_axi_wdata = 32'd3;
+      s_axi_wstrb = 4'hf;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+      s_axi_bready = 1'b0;
+    end
+    pin_edge();
+    reset_watch_edge = 0;
+    if (!(read ? view_ar : (view_aw && view_w))) fail($sformatf("%s: request not taken at edge n", reset_watch_label));
+    view_on = 0;
+    s_axi_arvalid = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    if (waiting) begin
+      pin_edge();
+      valid = read ? s_axi_rvalid : s_axi_bvalid;
+      if (valid !== 1'b1) fail($sformatf("%s: no response up after edge n + 1", reset_watch_label));
+    end
+
+    // Outputs that follow the pin change away from the clk edges, so those checks rest meanwhile.
+    checks_on = 0;
+    axi_edge_check = 0;
+    if (late) @(ticked);
+    reset_watch_faults = 0;
+    reset_watch = 1;
+    s_axi_aresetn = 1'b0;
+    #0.010;
+    levels = $sformatf("%b", read ? s_axi_rvalid : s_axi_bvalid);
+    repeat (4) begin
+      pin_edge();
+      levels = {levels, $sformatf(" %b", read ? s_axi_rvalid : s_axi_bvalid)};
+    end
+    reset_watch = 0;
+    s_axi_aresetn = 1'b1;
+
+    // the dropped transfer is never answered
+    s_axi_rready = read;
+    s_axi_bready = !read;
+    responses = 0;
+    repeat (6) begin
+      pin_edge();
+      if ((read ? s_axi_rvalid : s_axi_bvalid) === 1'b1) responses++;
+    end
+    s_axi_rready = 1'b0;
+    s_axi_bready = 1'b0;
+    checks_on = 1;
+    axi_edge_check = 1;
+    $display("%s: %s at the fall of the pin and after each of the next four edges: %s", reset_watch_label,
+             read ? "s_axi_rvalid" : "s_axi_bvalid", levels);
+    if (responses != 0) fail($sformatf("%s: %0d responses after the AXI4-Lite reset", reset_watch_label, responses));
+    expect_read(REG_QLIMIT, OKAY, entries, 32'h1f);
+  endtask
+
+  task automatic run_axi_reset_due();
+    for (int read = 0; read < 2; read++)
+      for (int late = 0; late < 2; late++) reset_with_response(read, 0, late);
+  endtask
+
+  task automatic run_axi_reset_waiting();
+    for (int read = 0; read < 2; read++)
+      for (int late = 0; late < 2; late++) reset_with_response(read, 1, late);
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
@@ -2387,6 +2622,10 @@ module isq_review_tb;
       "requests_once": run_requests_once();
       "first_access": run_first_access();
       "low_stop_response": run_low_stop_response();
+      "nonlive_recoveries": run_nonlive_recoveries();
+      "nonlive_older": run_nonlive_older();
+      "axi_reset_due": run_axi_reset_due();
+      "axi_reset_waiting": run_axi_reset_waiting();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff --git a/tb/isq_tb.sv b/tb/isq_tb.sv
index 492e9c7..98b9737 100644
--- a/tb/isq_tb.sv
+++ b/tb/isq_tb.sv
@@ -1141,6 +1141,14 @@ module isq_tb;
     end
   end
 
+  // BVALID and RVALID are low whenever s_axi_aresetn is low, from the moment the pin falls. Each change is
+  // judged 1 ps later, once outputs that follow the pin in the same time step have settled.
+  always @(s_axi_aresetn or s_axi_bvalid or s_axi_rvalid) begin
+    #0.001;
+    if (s_axi_aresetn === 1'b0 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
+      fail($sformatf("bvalid %b, rvalid %b while s_axi_aresetn is low", s_axi_bvalid, s_axi_rvalid));
+  end
+
   // AXI4-Lite outputs change only at clk edges where s_axi_aclk rises, which leave s_axi_aclk high at the
   // falling edge after them. In test mode the reset pin reaches the outputs without a flop, and the bench
   // drives it at a falling edge, so the check rests there.
@@ -1712,6 +1720,11 @@ module isq_tb;
     expect_write(REG_QLIMIT, entries, 4'hf, OKAY);
     quiet_check();
 
+    // an AXI4-Lite reset with a write response, then a read response, waiting
+    reset_with_response(0);
+    reset_with_response(1);
+    expect_read(REG_QLIMIT, OKAY, entries, 32'h1f);
+
     wait_engine_waiting_go();
     check_counters();
     go_tokens++;
@@ -1722,6 +1735,61 @@ module isq_tb;
     test_mode_resets();
   endtask
 
+  // A write or read of QLIMIT0 is answered with its ready held low, and the pin falls while the response
+  // waits. It falls a quarter clk period after a falling clk edge with s_axi_aclk low, so that a valid that
+  // follows the pin changes between the two falling edges around an AXI4-Lite edge, as check_axi_outputs
+  // expects. The response is never given, and QLIMIT0 keeps its reset value.
+  task automatic reset_with_response(bit read);
+    string request;
+    int ticks;
+    request = read ? "read" : "write";
+    axi_tick();
+    if (read) begin
+      s_axi_araddr = REG_QLIMIT;
+      s_axi_arvalid = 1'b1;
+      s_axi_rready = 1'b0;
+      axi_read_open = 1;
+    end else begin
+      s_axi_awaddr = REG_QLIMIT;
+      s_axi_wdata = entries;
+      s_axi_wstrb = 4'hf;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+      s_axi_bready = 1'b0;
+      axi_write_open = 1;
+    end
+    ticks = 0;
+    while ((read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1 && ticks < 10) begin
+      bit aw, w, ar;
+      aw = s_axi_awready === 1'b1;
+      w = s_axi_wready === 1'b1;
+      ar = s_axi_arready === 1'b1;
+      axi_tick();
+      if (aw) s_axi_awvalid = 1'b0;
+      if (w) s_axi_wvalid = 1'b0;
+      if (ar) s_axi_arvalid = 1'b0;
+      ticks++;
+    end
+    if (ticks >= 10) fail($sformatf("no %s response waiting for the AXI4-Lite reset", request));
+
+    // reset with the response up
+    #(period_ns / 4.0);
+    s_axi_aresetn = 1'b0;
+    repeat (4) axi_tick();
+    s_axi_aresetn = 1'b1;
+    s_axi_bready = !read;
+    s_axi_rready = read;
+    repeat (6) begin
+      axi_tick();
+      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
+        fail($sformatf("response given for the %s dropped by the AXI4-Lite reset", request));
+    end
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    axi_write_open = 0;
+    axi_read_open = 0;
+  endtask
+
   // In test mode both reset pins act in the next cycle, without their synchronizers.
   task automatic test_mode_resets();
     axi_tick();
diff --git a/tb/unit/isq_control_tb.sv b/tb/unit/isq_control_tb.sv
index 12927ad..220eecb 100644
--- a/tb/unit/isq_control_tb.sv
+++ b/tb/unit/isq_control_tb.sv
@@ -97,6 +97,7 @@ module isq_control_tb;
     .axi_clk             (axi_clk),
     .reset               (reset),
     .axi_reset           (axi_reset),
+    .s_axi_aresetn       (s_axi_aresetn),
     .scan_en             (scan_en),
     .s_axi_awaddr        (awaddr),
     .s_axi_awvalid       (awvalid),
