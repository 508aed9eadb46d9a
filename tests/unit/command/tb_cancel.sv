// Cancel of a claimed RD by host commands in the slots after it.
module tb_cancel;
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

  // one run: the host word goes to slot act + delta + offset
  task automatic run(input int delta, input int offset, input logic [63:0] host_word,
                     output int act_slot, output int rd_slot, output int cancel_slot,
                     output logic claimed_first);
    act_slot      = -1;
    rd_slot       = -1;
    cancel_slot   = -1;
    claimed_first = 1'b0;
    start_operation();
    for (int i = 0; i < 200; i++) begin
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
      if (u_harness.cancel_inc && (cancel_slot < 0)) begin
        cancel_slot = now;
      end
      if ((act_slot >= 0) && (delta > 0) && (now == act_slot + delta)) begin
        claimed_first = cmd_claim;
      end
      if ((act_slot >= 0) && (delta > 0) && (now == act_slot + delta + offset - 5)) begin
        snp_cmd   = host_word;
        snp_valid = 1'b1;
      end
    end
  endtask

  int   act_slot;
  int   rd_slot;
  int   cancel_slot;
  int   delta;
  logic claimed_first;

  initial begin
    // reference without host traffic
    run(0, 0, '1, act_slot, rd_slot, cancel_slot, claimed_first);
    delta = rd_slot - act_slot;
    $display("reference: ACT in slot %0d, first RD %0d slots later", act_slot, delta);
    check(delta == 14, "first RD tRCD after the ACT");
    check(cancel_slot < 0, "no cancel without host traffic");

    // host RD to the same bank group in slot T+3: seen only in the port register
    run(delta, 3, {DESELECT, DESELECT, rd(0, GROUP, 3, 9, 1'b0)}, act_slot, rd_slot, cancel_slot,
        claimed_first);
    check(!claimed_first, "T+3 same bank group: slot T not claimed");
    check(cancel_slot == act_slot + delta, "T+3 same bank group: cancel counted in cycle T");
    check(rd_slot >= act_slot + delta + 3 + 4, "T+3 same bank group: RD after the host's tCCD_L");

    // host WR to another bank group in slot T+3: read-to-write turnaround
    run(delta, 3, {DESELECT, DESELECT, wr(0, 6, 0, 9)}, act_slot, rd_slot, cancel_slot,
        claimed_first);
    check(!claimed_first && (cancel_slot == act_slot + delta), "T+3 WR: cancelled");

    // host RD to the same bank group in slot T+2: seen in the claim copy
    run(delta, 2, {DESELECT, DESELECT, rd(0, GROUP, 3, 9, 1'b0)}, act_slot, rd_slot, cancel_slot,
        claimed_first);
    check(!claimed_first && (cancel_slot == act_slot + delta), "T+2 same bank group: cancelled");

    // host RD in slot T+1: never claimed, so no cancel is counted
    run(delta, 1, {DESELECT, DESELECT, rd(0, GROUP, 3, 9, 1'b0)}, act_slot, rd_slot, cancel_slot,
        claimed_first);
    check(!claimed_first && (cancel_slot != act_slot + delta), "T+1: not claimed, not counted");

    // host REFab of the rank in slot T+3 covers the block's bank
    run(delta, 3, {DESELECT, DESELECT, DESELECT, ref_all(0)}, act_slot, rd_slot, cancel_slot,
        claimed_first);
    check(!claimed_first && (cancel_slot == act_slot + delta), "T+3 REFab: cancelled");

    // host RD to the other rank in slot T+3 is legal beside the block's RD
    run(delta, 3, {DESELECT, DESELECT, rd(1, 5, 0, 9, 1'b0)}, act_slot, rd_slot, cancel_slot,
        claimed_first);
    check(claimed_first && (rd_slot == act_slot + delta) && (cancel_slot < 0),
          "T+3 other rank: claimed, no cancel");

    // host command in slot T itself: the slot is never claimed
    run(delta, 0, {DESELECT, DESELECT, DESELECT, pre_bank(1, 0, 0)}, act_slot, rd_slot,
        cancel_slot, claimed_first);
    check(!claimed_first, "busy slot T: not claimed");

    check(u_checker.errors == 0, "command checker");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
