// Bank ownership on NDP_EN, release, and the lane-reset hold and flush.
module tb_ownership;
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

  command_harness #(.RETURN(400)) u_harness (.*);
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

  localparam int GROUP = 2;
  localparam int BANK  = 1;

  int now = 0;
  logic [31:0] seen [$];
  int          seen_at [$];

  always @(posedge clk) begin
    if (cmd_claim) begin
      seen.push_back(cmd_out[31:0]);
      seen_at.push_back(now);
    end
  end

  function automatic int bank_of(input logic [31:0] w);
    return {w[14], w[10:8], w[7:6]};
  endfunction

  function automatic logic is_pre(input logic [31:0] w);
    return w[4:0] == 5'b11011;
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
    now++;
  endtask

  task automatic reset_with(input logic [63:0] mask, input logic hold);
    rst_n = 1'b0;
    ndp_en = 1'b0;
    rd_hold = hold;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    bank_mask = mask;
    seen.delete();
    seen_at.delete();
  endtask

  task automatic start_operation(input int bursts);
    u_harness.desc_mem[0] = descriptor(0, GROUP, BANK, 18'h1234, 5, bursts);
    u_harness.op_start = 1'b1;
    u_harness.op_count = 9'd1;
    tick();
    u_harness.op_start = 1'b0;
  endtask

  int   first_pre;
  int   release_at;
  int   aborts;
  logic [3:0] cause;
  logic [3:0] flushed;

  initial begin
    // NDP_EN with four unknown banks, under a read hold: PREs only, one per bank
    reset_with(64'h0000_0001_0000_0224, 1'b1);
    ndp_en = 1'b1;
    start_operation(2);
    repeat (320) tick();
    check(seen.size() == 4, "four commands under the hold");
    check(is_pre(seen[0]) && is_pre(seen[1]) && is_pre(seen[2]) && is_pre(seen[3]), "they are PREs");
    check((bank_of(seen[0]) == 2) && (bank_of(seen[1]) == 5) && (bank_of(seen[2]) == 9) &&
          (bank_of(seen[3]) == 32), "one PRE for each NDP bank");
    rd_hold = 1'b0;
    repeat (100) tick();
    check(seen.size() == 4 + 1 + 2, "ACT and two RDs once the hold ends");

    // NDP_EN falls with a row open: abort, close, then RELEASED after tRP
    reset_with(64'h0000_0000_0000_0200, 1'b0);
    ndp_en = 1'b1;
    repeat (300) tick();
    start_operation(8);
    aborts = 0;
    while (seen.size() < 3) begin
      tick();
    end
    check(!u_harness.released, "not released in NDP mode");
    ndp_en = 1'b0;
    first_pre  = -1;
    release_at = -1;
    for (int i = 0; i < 80; i++) begin
      tick();
      if (u_harness.op_abort) begin
        aborts++;
        cause = u_harness.abort_cause;
      end
      if ((first_pre < 0) && (seen.size() > 3) && is_pre(seen[seen.size() - 1])) begin
        first_pre = seen_at[seen.size() - 1];
      end
      if ((release_at < 0) && u_harness.released) begin
        release_at = now;
      end
    end
    check(aborts == 1 && cause == 4'b0000, "operation aborted by the fall of NDP_EN");
    check(first_pre >= 0 && bank_of(seen[seen.size() - 1]) == GROUP * 4 + BANK, "open row closed");
    check(release_at >= first_pre + 14, "RELEASED no earlier than tRP after the PRE");
    check(release_at <= first_pre + 24, "RELEASED soon after tRP");

    // a host row opened in the released bank neither clears RELEASED nor draws a PRE
    begin
      int commands;
      commands  = seen.size();
      snp_cmd   = {DESELECT, DESELECT, act(0, GROUP, BANK, 18'h0777)};
      snp_valid = 1'b1;
      tick();
      snp_cmd   = '1;
      snp_valid = 1'b0;
      repeat (80) tick();
      check(seen.size() == commands, "no block command after RELEASED");
      check(u_harness.released, "RELEASED kept with a host row open");
    end

    // lane reset: hold after the first RDs, flush, abort with cause lane reset
    reset_with(64'h0000_0000_0000_0200, 1'b0);
    ndp_en = 1'b1;
    repeat (300) tick();
    start_operation(8);
    while (seen.size() < 4) begin
      tick();
    end
    rd_hold = 1'b1;
    repeat (8) tick();
    begin
      int held;
      held = seen.size();
      repeat (60) tick();
      check(seen.size() == held, "no ACT or RD during the hold");
    end
    rd_flush = 1'b1;
    tick();
    rd_flush = 1'b0;
    rd_hold  = 1'b0;
    flushed = u_harness.flush_seq_mask;
    aborts  = 0;
    for (int i = 0; i < 6; i++) begin
      tick();
      if (u_harness.op_abort) begin
        aborts++;
        cause = u_harness.abort_cause;
      end
    end
    check(flushed == 4'b0001, "flush reports sequence 0");
    check(aborts == 1 && cause == 4'b1000, "operation aborted with cause lane reset");
    check(!u_harness.tag_valid, "tag FIFO empty");
    check(u_harness.u_issue.credits_q == 10, "every credit restored");

    check(u_checker.errors == 0, "command checker");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
