// Back-off after repeated cancels and the retry once the host stops.
module tb_backoff;
  import command_words::*;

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

  command_harness u_harness (.*);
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

  // NDP bank: rank 0, BG 2, BA 1
  localparam int GROUP = 2;
  localparam int BANK  = 1;

  int now;

  task automatic start_operation();
    rst_n = 1'b0;
    ndp_en = 1'b0;
    snp_cmd = '1;
    snp_valid = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    bank_mask = '0;
    bank_mask[GROUP * 4 + BANK] = 1'b1;
    u_harness.desc_mem[0] = descriptor(0, GROUP, BANK, 18'h1234, 5, 2);
    ndp_en = 1'b1;
    repeat (300) @(posedge clk);
    #1;
    u_harness.op_start = 1'b1;
    u_harness.op_count = 9'd1;
    @(posedge clk);
    #1;
    u_harness.op_start = 1'b0;
    now = 0;
  endtask

  int cancel_at [$];
  int act_slot;
  int rd_slot;
  int last_host;

  initial begin
    start_operation();
    act_slot  = -1;
    rd_slot   = -1;
    last_host = -1;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      #1;
      now++;
      snp_cmd   = '1;
      snp_valid = 1'b0;
      if (cmd_claim && (cmd_out[1:0] == 2'b00) && (act_slot < 0)) begin
        act_slot = now;
      end
      if (cmd_claim && (cmd_out[4:0] == 5'b11101) && (rd_slot < 0)) begin
        rd_slot = now;
      end
      if (u_harness.cancel_inc) begin
        cancel_at.push_back(now);
      end
      // host writes to another bank group of the rank every 5 slots
      if ((act_slot >= 0) && (now >= act_slot + 2) && (now < act_slot + 240) &&
          ((now - act_slot) % 5 == 0)) begin
        snp_cmd   = {DESELECT, DESELECT, wr(0, 6, 0, 3)};
        snp_valid = 1'b1;
        last_host = now + 5;
      end
    end

    for (int k = 0; k < cancel_at.size(); k++) begin
      $write("%0d ", cancel_at[k]);
    end
    $display("");
    $display("%0d cancels, host stops after slot %0d, RD in slot %0d", cancel_at.size(), last_host,
             rd_slot);
    check(cancel_at.size() >= 6, "repeated cancels while the host writes");
    for (int k = 1; k < cancel_at.size(); k++) begin
      int gap;
      int least;
      gap   = cancel_at[k] - cancel_at[k - 1];
      least = 1 << ((k - 1 < 4) ? k - 1 : 4);
      check(gap > least, $sformatf("gap %0d after cancel %0d exceeds the back-off of %0d", gap, k, least));
      check(gap <= 16 + 8, $sformatf("gap %0d after cancel %0d stays bounded", gap, k));
    end
    check(rd_slot > last_host, "RD only after the host stops");
    check(rd_slot <= last_host + 48, "RD soon after the host stops");
    check(u_harness.u_issue.backoff_step_q == 3'd0, "back-off cleared by the commit");
    check(u_checker.errors == 0, "command checker");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
