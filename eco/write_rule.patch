diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -93,7 +93,7 @@
       "+test=timing +seed=1",
       "+test=refresh_guard +seed=15",
       "+test=refresh_skip +seed=16",
-      "+test=released,late_banks,late_group,predictor,held_half,capture_mode +seed=17"
+      "+test=released,late_banks,late_group,predictor,held_half,capture_mode,guarded_writes +seed=17"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/rtl/ndp_metal_rev.sv b/rtl/ndp_metal_rev.sv
--- a/rtl/ndp_metal_rev.sv
+++ b/rtl/ndp_metal_rev.sv
@@ -1,6 +1,6 @@
 // Metal revision field, read from one tie cell a bit with a tie of the other value beside it.
 module ndp_metal_rev #(
-  parameter logic [7:0] REVISION = 8'd0
+  parameter logic [7:0] REVISION = 8'd1
 ) (
   output logic [7:0] revision
 );
diff -ruN a/rtl/ndp_regs.sv b/rtl/ndp_regs.sv
--- a/rtl/ndp_regs.sv
+++ b/rtl/ndp_regs.sv
@@ -217,8 +217,15 @@
   logic write_control;
   logic write_op_start;
   logic write_desc_hi;
+  logic write_guarded;
 
   assign write_control  = write_go && command_addr_q == ADDR_CONTROL;
+  // The timing and bank mask registers take a write only while the host holds the DRAM
+  // (STATUS.RELEASED), so that no timer or mask changes under a row that the block still closes.
+  assign write_guarded  = write_go && (command_addr_q == ADDR_TIMING0 || command_addr_q == ADDR_TIMING1 ||
+                                       command_addr_q == ADDR_TIMING2 || command_addr_q == ADDR_TIMING3 ||
+                                       command_addr_q == ADDR_BANK_MASK_LO ||
+                                       command_addr_q == ADDR_BANK_MASK_HI);
   assign write_op_start = write_go && command_addr_q == ADDR_OP_START;
   assign write_desc_hi  = memory_go && command_we_q;
 
@@ -264,14 +271,14 @@
     end else if (write_go) begin
       case (command_addr_q)
         ADDR_CONTROL:       ndp_en_q        <= command_wdata_q[0];
-        ADDR_BANK_MASK_LO:  bank_mask_lo_q  <= command_wdata_q;
-        ADDR_BANK_MASK_HI:  bank_mask_hi_q  <= command_wdata_q;
+        ADDR_BANK_MASK_LO:  if (released) bank_mask_lo_q <= command_wdata_q;
+        ADDR_BANK_MASK_HI:  if (released) bank_mask_hi_q <= command_wdata_q;
         ADDR_RESULT_WINDOW: result_window_q <= {command_wdata_q[31], 7'd0, command_wdata_q[23:0]};
         ADDR_REFRESH:       refresh_q       <= command_wdata_q;
-        ADDR_TIMING0:       timing0_q       <= command_wdata_q;
-        ADDR_TIMING1:       timing1_q       <= command_wdata_q;
-        ADDR_TIMING2:       timing2_q       <= command_wdata_q;
-        ADDR_TIMING3:       timing3_q       <= command_wdata_q[23:0];
+        ADDR_TIMING0:       if (released) timing0_q <= command_wdata_q;
+        ADDR_TIMING1:       if (released) timing1_q <= command_wdata_q;
+        ADDR_TIMING2:       if (released) timing2_q <= command_wdata_q;
+        ADDR_TIMING3:       if (released) timing3_q <= command_wdata_q[23:0];
         default:            ;
       endcase
     end
@@ -379,6 +386,20 @@
     end
   end
 
+  // REFUSED: a guarded write dropped while RELEASED is 0. A write of CONTROL clears it, as it
+  // clears OVERRUN.
+  logic refused_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused_q <= 1'b0;
+    end else if (write_control) begin
+      refused_q <= 1'b0;
+    end else if (write_guarded && !released) begin
+      refused_q <= 1'b1;
+    end
+  end
+
   always_ff @(posedge status_clk) begin
     if (!rst_n) begin
       completed_q <= '0;
@@ -387,7 +408,8 @@
     end
   end
 
-  assign status = {completed_q, 4'd0, abort_cause_q, 3'd0, overrun_q, aborted_q, released, pending_q, busy_q};
+  assign status = {completed_q, 4'd0, abort_cause_q, 2'd0, refused_q, overrun_q, aborted_q, released, pending_q,
+                   busy_q};
 
   // COUNTERS
   // A write clears a counter and the same cycle's increment is still counted.
diff -ruN a/tb/ndp_tb_directed.sv b/tb/ndp_tb_directed.sv
--- a/tb/ndp_tb_directed.sv
+++ b/tb/ndp_tb_directed.sv
@@ -502,3 +502,107 @@
              b.aborted ? "aborted" : "completed");
     check_counters("sweep refresh", 0);
   endtask
+
+  // WRITE RULE OF THE TIMING AND BANK MASK REGISTERS
+  // The slow values are taken first, and the fast ones are written while the block holds the
+  // DRAM, so that a write taken against the rule shows in the read-back and in the DDR5 check's
+  // slow rules on the next commands. tRP 150 keeps the wind-down open for the six writes.
+  localparam logic [15:0] GUARDED_REGS [6] = '{REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3,
+                                                REG_BANK_MASK_LO, REG_BANK_MASK_HI};
+
+  // The reads are judged against the shadow, and the shadow against the values that the test expects.
+  task automatic check_guarded(string where, logic [31:0] want [6], bit want_refused);
+    logic [31:0] value;
+    foreach (GUARDED_REGS[i]) begin
+      reg_read(GUARDED_REGS[i], value);
+      if (shadow_value(GUARDED_REGS[i]) != want[i])
+        fail($sformatf("%s: the bench holds 0x%08h for register 0x%04h, expected 0x%08h", where,
+                       shadow_value(GUARDED_REGS[i]), GUARDED_REGS[i], want[i]));
+    end
+    reg_read(REG_STATUS, value);
+    if (refused != want_refused)
+      fail($sformatf("%s: the bench expects REFUSED %0d, the test %0d", where, refused, want_refused));
+  endtask
+
+  task automatic test_guarded_writes();
+    logic [31:0] slow [6];
+    logic [31:0] fast [6];
+    logic [31:0] want [6];
+    logic [31:0] status;
+    logic [31:0] unused;
+    int slot, off_cycle;
+    op_rec o;
+    power_up();
+    read_capability();
+    slow = '{{8'd165, 8'd150, 8'd130, TIMING0_RESET[7:0]}, {8'd6, 8'd10, 8'd6, 8'd12}, {8'd40, 8'd14, 8'd32, 8'd8},
+             {8'h00, TIMING3_RESET[23:16], 8'd13, 8'd6}, 32'h0000_0000, 32'hFFFF_FFFF};
+    fast = '{{8'd8, 8'd6, 8'd6, TIMING0_RESET[7:0]}, {8'd2, 8'd4, 8'd2, 8'd4}, {8'd8, 8'd2, 8'd8, 8'd2},
+             {8'h00, TIMING3_RESET[23:16], 8'd4, 8'd2}, 32'hFFFF_FFFE, 32'h0000_FFFF};
+
+    // taken while RELEASED
+    foreach (GUARDED_REGS[i])
+      reg_write(GUARDED_REGS[i], slow[i]);
+    check_guarded("after power-up", slow, 0);
+
+    // refused with NDP_EN 1, each alone
+    setup_ndp(slow[4], slow[5]);
+    write_vectors(0, 8, 4, 8, 18'h7100);
+    run_op("guarded writes, slow timing", 0, 8, 0, 0);
+    foreach (GUARDED_REGS[i]) begin
+      reg_write(GUARDED_REGS[i], fast[i]);
+      check_guarded($sformatf("write of 0x%04h with NDP_EN 1", GUARDED_REGS[i]), slow, 1);
+      reg_write(REG_CONTROL, 1);
+      reg_read(REG_STATUS, status);
+      if (status[5] || status[2])
+        fail($sformatf("STATUS 0x%08h after a CONTROL write with NDP_EN 1, expected REFUSED and RELEASED 0", status));
+    end
+    $display("NOTE guarded writes: six writes refused with NDP_EN 1, TIMING0 0x%08h, BANK_MASK_HI 0x%08h kept",
+             timing[0], u_check.ndp_mask[63:32]);
+    write_vectors(0, 8, 4, 8, 18'h7200);
+    run_op("guarded writes, after the writes refused with NDP_EN 1", 0, 8, 32, 0);
+
+    // refused in the wind-down, with the block's rows still open
+    reg_write(REG_CONTROL, 1);
+    write_vectors(0, 12, 8, 8, 18'h7300);
+    start_op(0, 12, 64, 0, 0, o);
+    wait_first_rd(o, 1000, slot);
+    if (slot < 0)
+      fail("guarded writes: no block RD before NDP_EN fell");
+    o.ndp_off_hit = 1;
+    reg_write(REG_CONTROL, 0);
+    off_cycle = cycle;
+    foreach (GUARDED_REGS[i])
+      reg_access(1, GUARDED_REGS[i], fast[i], 1, unused);
+    reg_read(REG_STATUS, status);
+    if (status[2])
+      fail($sformatf("STATUS 0x%08h: RELEASED before the last write of the wind-down, which may have been taken", status));
+    if (!status[5])
+      fail($sformatf("STATUS 0x%08h: REFUSED not set by writes in the wind-down", status));
+    $display("NOTE guarded writes: six writes in the wind-down from cycle %0d, STATUS 0x%08h at cycle %0d", off_cycle,
+             status, cycle);
+    wait_released(1000);
+    $display("NOTE guarded writes: RELEASED read at cycle %0d, %0d cycles after the last close (tRP %0d)", cycle,
+             cycle - u_check.ndp_last_close(), u_check.st.t_rp);
+    finish_group("guarded writes, NDP_EN fall", status);
+    check_guarded("writes in the wind-down", slow, 1);
+
+    // taken after RELEASED: REFUSED stays as it was until a CONTROL write
+    foreach (GUARDED_REGS[i])
+      reg_write(GUARDED_REGS[i], fast[i]);
+    check_guarded("writes after RELEASED with REFUSED set", fast, 1);
+    reg_write(REG_CONTROL, 0);
+    reg_write(REG_BANK_MASK_LO, slow[4]);
+    reg_write(REG_BANK_MASK_HI, slow[5]);
+    want = fast;
+    want[4] = slow[4];
+    want[5] = slow[5];
+    check_guarded("writes after RELEASED with REFUSED clear", want, 0);
+
+    // the fast timing is in force
+    reg_write(REG_CONTROL, 1);
+    write_vectors(0, 8, 4, 8, 18'h7400);
+    run_op("guarded writes, fast timing", 0, 8, 96, 0);
+    ndp_off();
+    check_counters("guarded writes", 0);
+    $display("NOTE guarded writes: fast timing taken after RELEASED, TIMING0 0x%08h", timing[0]);
+  endtask
diff -ruN a/tb/ndp_tb_pkg.sv b/tb/ndp_tb_pkg.sv
--- a/tb/ndp_tb_pkg.sv
+++ b/tb/ndp_tb_pkg.sv
@@ -30,6 +30,8 @@
   localparam logic [31:0] TIMING2_RESET = 32'h18080804;
   localparam logic [31:0] TIMING3_RESET = 32'h00EC0402;
 
+  localparam logic [7:0]  METAL_REVISION = 8'd1;   // CAPABILITY[31:24]
+
   localparam logic [15:0] DESELECT = 16'hFFFF;
 
   // COMMANDS
diff -ruN a/tb/tianguis_ndp_tb.sv b/tb/tianguis_ndp_tb.sv
--- a/tb/tianguis_ndp_tb.sv
+++ b/tb/tianguis_ndp_tb.sv
@@ -214,6 +214,12 @@
   logic [31:0] timing [4];
   int          lanes = 8;
   bit          ndp_en = 0;
+  bit          host_owns = 1;   // RELEASED known to be 1
+  bit          refused = 0;     // STATUS.REFUSED
+
+  function automatic bit guarded(logic [15:0] addr);
+    return addr inside {REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3, REG_BANK_MASK_LO, REG_BANK_MASK_HI};
+  endfunction
 
   function automatic void shadow_reset();
     desc_ptr = 0;
@@ -226,18 +232,30 @@
     if (ndp_en)
       u_check.ndp_off_cycle = cycle;
     ndp_en = 0;
+    host_owns = 1;
+    refused = 0;
     u_check.ndp_en = 0;
     u_check.ndp_mask = '0;
     u_result.window_en = 0;
   endfunction
 
+  // A write of the timing or bank mask registers is dropped until a read of STATUS shows RELEASED.
+  // The wind-down after NDP_EN falls counts as held, so the bench writes them only after
+  // wait_released, except where a test means the write to be refused.
   function automatic void shadow_write(logic [15:0] addr, logic [31:0] data);
+    if (guarded(addr) && !host_owns) begin
+      refused = 1;
+      return;
+    end
     case (addr)
       REG_CONTROL: begin
         if (ndp_en && !data[0])
           u_check.ndp_off_cycle = cycle;
-        if (data[0])
+        if (data[0]) begin
           u_check.released_seen = 0;
+          host_owns = 0;
+        end
+        refused = 0;
         ndp_en = data[0];
         u_check.ndp_en = data[0];
       end
@@ -263,6 +281,25 @@
     endcase
   endfunction
 
+  function automatic logic [31:0] shadow_value(logic [15:0] addr);
+    case (addr)
+      REG_BANK_MASK_LO: return u_check.ndp_mask[31:0];
+      REG_BANK_MASK_HI: return u_check.ndp_mask[63:32];
+      REG_TIMING3:      return {8'd0, timing[3][23:0]};
+      default:          return timing[(addr - REG_TIMING0) / 4];
+    endcase
+  endfunction
+
+  function automatic void shadow_read(logic [15:0] addr, logic [31:0] data);
+    if (addr == REG_STATUS) begin
+      if (data[2] && !ndp_en)
+        host_owns = 1;
+      if (data[5] != refused)
+        fail($sformatf("STATUS 0x%08h: REFUSED %0d, expected %0d", data, data[5], refused));
+    end else if (guarded(addr) && data != shadow_value(addr))
+      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", addr, data, shadow_value(addr)));
+  endfunction
+
   // REGISTER ACCESS
   // Every access goes through one server process, so that the handshake code is expanded once.
   bit          rs_go = 0;
@@ -287,6 +324,8 @@
         fail($sformatf("register %s 0x%04h cut short", rs_we ? "write" : "read", rs_addr));
       else if (rs_we)
         shadow_write(rs_addr, rs_wdata);
+      else
+        shadow_read(rs_addr, rs_rdata);
       if (trace)
         $display("TRACE cycle %0d: register %s 0x%04h = 0x%08h", cycle, rs_we ? "write" : "read", rs_addr,
                  rs_we ? rs_wdata : rs_rdata);
@@ -1160,6 +1199,8 @@
     lanes = cap[7:0];
     if (cap[15:8] != 8'd1)
       fail($sformatf("CAPABILITY 0x%08h: version %0d, expected 1", cap, cap[15:8]));
+    if (cap[31:24] != METAL_REVISION)
+      fail($sformatf("CAPABILITY 0x%08h: metal revision %0d, expected %0d", cap, cap[31:24], METAL_REVISION));
     if (lanes != 4 && lanes != 8 && lanes != 16) begin
       fail($sformatf("CAPABILITY 0x%08h: NUM_LANES %0d is not 4, 8 or 16", cap, lanes));
       lanes = 8;
@@ -2535,7 +2576,7 @@
     wait_cycles(30);
   endtask
 
-  `include "tb/ndp_tb_directed.sv"
+  `include "ndp_tb_directed.sv"
 
   // TEST START
   // The refresh records, the guard's windows, the hooks and the host's settings belong to one
@@ -2612,6 +2653,7 @@
       "held_half":  test_held_half();
       "capture_mode": test_capture_mode();
       "sweep_refresh": test_sweep_refresh();
+      "guarded_writes": test_guarded_writes();
       default:      fail($sformatf("unknown test %s", name));
     endcase
   endtask
