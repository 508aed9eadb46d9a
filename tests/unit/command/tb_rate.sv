// Burst rate with several descriptors in flight and the host idle.
module tb_rate;
  import command_words::*;

  localparam int NUM_LANES = 8;
  localparam int VECTORS   = 6;
  localparam int BURSTS    = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] snp_cmd = '1;
  logic        snp_valid = 1'b0;
  logic        ndp_en = 1'b0;
  logic [63:0] bank_mask = '0;
  logic        rd_hold = 1'b0;
  logic        rd_flush = 1'b0;
  logic [63:0] cmd_out;
  logic        cmd_claim;

  command_harness #(.NUM_LANES(NUM_LANES)) u_harness (.*);
  command_checker u_checker (.*);

  always #625 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input logic ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  int          cycle = 0;
  int          rd_cycle [$];
  logic [31:0] rd_word [$];
  int          act_count = 0;
  int          pre_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cmd_claim) begin
      if (cmd_out[4:0] == 5'b11101) begin
        rd_cycle.push_back(cycle);
        rd_word.push_back(cmd_out[31:0]);
      end else if (cmd_out[1:0] == 2'b00) begin
        act_count++;
      end else begin
        pre_count++;
      end
    end
  end

  int bank_of [VECTORS];
  int col_of  [VECTORS];

  task automatic run(input string name, input int group_step);
    int span;
    int gap_worst;
    int order_errors;
    int done_seen;

    // reset, then NDP mode with every bank of the run unknown
    rst_n = 1'b0;
    ndp_en = 1'b0;
    rd_cycle.delete();
    rd_word.delete();
    act_count = 0;
    pre_count = 0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    bank_mask = '0;
    for (int v = 0; v < VECTORS; v++) begin
      int group;
      group      = (v * group_step) % 8;
      bank_of[v] = group * 4 + (v % 4);
      col_of[v]  = 16 * v + 3;
      bank_mask[bank_of[v]] = 1'b1;
      u_harness.desc_mem[v] = descriptor(0, group, v % 4, 18'(1000 + v), col_of[v], BURSTS);
    end
    ndp_en = 1'b1;
    repeat (300) @(posedge clk);
    check(pre_count == $countones(bank_mask), {name, ": one PRE for each unknown NDP bank"});

    #1;
    u_harness.op_start = 1'b1;
    u_harness.op_first = 8'd0;
    u_harness.op_count = 9'(VECTORS);
    u_harness.op_base  = 7'd0;
    @(posedge clk);
    #1;
    u_harness.op_start = 1'b0;

    done_seen = 0;
    for (int i = 0; i < 600; i++) begin
      @(posedge clk);
      if (u_harness.op_done) begin
        done_seen = 1;
      end
    end
    check(done_seen == 1, {name, ": operation done"});
    check(!u_harness.busy, {name, ": busy falls"});
    check(rd_cycle.size() == VECTORS * BURSTS, {name, ": every burst read once"});
    check(act_count == VECTORS, {name, ": one ACT per vector"});

    // reads in descriptor and burst order, RDA on each vector's last burst
    order_errors = 0;
    for (int i = 0; i < rd_word.size(); i++) begin
      int v;
      int j;
      int bank;
      v    = i / BURSTS;
      j    = i % BURSTS;
      bank = {rd_word[i][14], rd_word[i][10:8], rd_word[i][7:6]};
      if ((bank != bank_of[v]) || (rd_word[i][24:18] != 7'(col_of[v] + j)) ||
          (rd_word[i][26] != (j != BURSTS - 1))) begin
        order_errors++;
      end
    end
    check(order_errors == 0, {name, ": reads in order with RDA last"});

    gap_worst = 0;
    for (int i = 1; i < rd_cycle.size(); i++) begin
      if (rd_cycle[i] - rd_cycle[i - 1] > gap_worst) begin
        gap_worst = rd_cycle[i] - rd_cycle[i - 1];
      end
    end
    span = rd_cycle[rd_cycle.size() - 1] - rd_cycle[0];
    $display("%s: %0d bursts in %0d cycles, %0.2f cycles a burst, widest gap %0d",
             name, rd_cycle.size(), span, real'(span) / real'(rd_cycle.size() - 1), gap_worst);
    check(span <= (32 / NUM_LANES) * (rd_cycle.size() - 1), {name, ": 32/NUM_LANES cycles a burst"});
    check(gap_worst <= 32 / NUM_LANES, {name, ": no gap between vectors"});
  endtask

  initial begin
    run("same bank group", 0);
    run("bank groups in turn", 1);
    check(u_checker.errors == 0, "command checker");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
