// Late conflicts and protocol errors abort the operation they touch.
module tb_late_conflict;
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
  bit spread = 1'b0;                     // four one-burst descriptors in bank groups 2 to 5

  task automatic reset_harness();
    rst_n = 1'b0;
    ndp_en = 1'b0;
    snp_cmd = '1;
    snp_valid = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic start_operation(input int bursts, input bit start = 1'b1);
    reset_harness();
    bank_mask = '0;
    bank_mask[GROUP * 4 + BANK] = 1'b1;
    u_harness.desc_mem[0] = descriptor(0, GROUP, BANK, 18'h1234, 5, bursts);
    if (spread) begin
      for (int d = 1; d < 4; d++) begin
        bank_mask[(GROUP + d) * 4 + BANK] = 1'b1;
        u_harness.desc_mem[d] = descriptor(0, GROUP + d, BANK, 18'h1234, 5, 1);
      end
    end
    ndp_en = 1'b1;
    repeat (300) @(posedge clk);
    #1;
    if (start) begin
      u_harness.op_start = 1'b1;
      u_harness.op_count = spread ? 9'd4 : 9'd1;
      @(posedge clk);
      #1;
      u_harness.op_start = 1'b0;
    end
    now = 0;
  endtask

  int conflicts;
  int protocols;
  int aborts;
  logic [3:0] cause;
  logic [3:0] seq_mask;
  int rd_count;
  int block_act_slot;
  int rd_slots[$];

  // one run: host word in slot act + offset, or RD number anchor_rd + offset
  task automatic run(input int bursts, input int offset, input logic [63:0] host_word,
                     input int anchor_rd = -1);
    int act_slot;
    int anchor_slot;
    start_operation(bursts);
    act_slot    = -1;
    anchor_slot = -1;
    conflicts = 0;
    protocols = 0;
    aborts    = 0;
    cause     = '0;
    seq_mask  = '0;
    rd_count  = 0;
    rd_slots.delete();
    for (int i = 0; i < 160; i++) begin
      @(posedge clk);
      #1;
      now++;
      snp_cmd   = '1;
      snp_valid = 1'b0;
      if (cmd_claim && (cmd_out[1:0] == 2'b00) && (act_slot < 0)) begin
        act_slot = now;
        if (anchor_rd < 0) begin
          anchor_slot = now;
        end
      end
      if (cmd_claim && (cmd_out[4:0] == 5'b11101)) begin
        rd_slots.push_back(now);
        if (rd_count == anchor_rd) begin
          anchor_slot = now;
        end
        rd_count++;
      end
      conflicts += int'(u_harness.conflict_inc);
      if (u_harness.conflict_abort) begin
        seq_mask = seq_mask | u_harness.conflict_seq_mask;
      end
      if (u_harness.protocol_inc) begin
        protocols++;
      end
      if (u_harness.op_abort) begin
        aborts++;
        cause = u_harness.abort_cause;
      end
      if ((anchor_slot >= 0) && (now == anchor_slot + offset - 5)) begin
        snp_cmd   = host_word;
        snp_valid = 1'b1;
      end
    end
    block_act_slot = act_slot;
  endtask

  // one run with host words in fixed slots, counted from the start of the
  // operation, which may lie before it
  task automatic run_words(input int bursts, input int slots[$], input logic [63:0] words[$]);
    start_operation(bursts, 1'b0);
    conflicts = 0;
    aborts    = 0;
    block_act_slot = -1;
    now = -20;
    for (int i = 0; i < 180; i++) begin
      @(posedge clk);
      #1;
      now++;
      snp_cmd   = '1;
      snp_valid = 1'b0;
      u_harness.op_start = (now == 0);
      u_harness.op_count = 9'd1;
      if (cmd_claim && (cmd_out[1:0] == 2'b00) && (block_act_slot < 0)) begin
        block_act_slot = now;
      end
      conflicts += int'(u_harness.conflict_inc);
      if (u_harness.op_abort) begin
        aborts++;
      end
      foreach (slots[k]) begin
        if (now == slots[k] - 5) begin
          snp_cmd   = words[k];
          snp_valid = 1'b1;
        end
      end
    end
  endtask

  // HOST ACT INSIDE tRRD_L OF AN OPERATION ON SEQUENCE 1
  // A first operation ends with its RDA, so a second one on the same bank takes sequence 1 and
  // opens the bank again. A host ACT of the bank group 5 slots after that ACT, with tRRD_L = 8, must
  // be charged to sequence 1.

  task automatic late_act_second(input int rank, input int group);
    string name;
    int    bank;
    int    act_slot;
    name = $sformatf("ACT inside tRRD_L of sequence 1, rank %0d BG %0d", rank, group);
    bank = rank * 32 + group * 4 + BANK;
    reset_harness();
    bank_mask = '0;
    bank_mask[bank] = 1'b1;
    u_harness.desc_mem[0] = descriptor(rank, group, BANK, 18'h1234, 5, 1);
    u_harness.op_count = 9'd1;
    ndp_en = 1'b1;
    repeat (300) @(posedge clk);
    #1;
    u_harness.op_start = 1'b1;
    @(posedge clk);
    #1;
    u_harness.op_start = 1'b0;
    repeat (200) @(posedge clk);
    #1;
    u_harness.op_start = 1'b1;
    act_slot  = -1;
    conflicts = 0;
    aborts    = 0;
    cause     = '0;
    seq_mask  = '0;
    now = 0;
    for (int i = 0; i < 160; i++) begin
      @(posedge clk);
      #1;
      now++;
      u_harness.op_start = 1'b0;
      snp_cmd   = '1;
      snp_valid = 1'b0;
      if (cmd_claim && (cmd_out[1:0] == 2'b00) && (act_slot < 0)) begin
        act_slot = now;
        snp_cmd   = {DESELECT, DESELECT, act(rank, group, 3, 18'h77)};
        snp_valid = 1'b1;
      end
      conflicts += int'(u_harness.conflict_inc);
      if (u_harness.conflict_abort) begin
        seq_mask = seq_mask | u_harness.conflict_seq_mask;
      end
      if (u_harness.op_abort) begin
        aborts++;
        cause = u_harness.abort_cause;
      end
    end
    check(act_slot >= 0, $sformatf("%s: block ACT", name));
    check(conflicts == 1 && seq_mask == 4'b0010 && aborts == 1 && cause == 4'b0010,
          $sformatf("%s: late conflict on sequence 1 (%0d conflicts, mask %b, %0d aborts, cause %b)", name,
                    conflicts, seq_mask, aborts, cause));
  endtask

  initial begin
    // host PREab inside tRAS of the block's ACT
    run(8, 10, {DESELECT, DESELECT, DESELECT, pre_all(0)});
    check(conflicts == 1 && seq_mask == 4'b0001, "PREab in tRAS: one late conflict on sequence 0");
    check(aborts == 1 && cause == 4'b0010, "PREab in tRAS: operation aborted, cause late conflict");
    check(rd_count == 0, "PREab in tRAS: no RD of the aborted operation");
    check(!u_harness.busy, "PREab in tRAS: busy falls");

    // host REFab inside tRP after the block's RDA
    run(1, 14 + 6 + 6, {DESELECT, DESELECT, DESELECT, ref_all(0)});
    check(conflicts == 1, "REFab in tRP after RDA: late conflict");

    // host PREab long after the operation: no conflict
    run(2, 80, {DESELECT, DESELECT, DESELECT, pre_all(0)});
    check(conflicts == 0 && aborts == 0, "PREab after the operation: no conflict");
    check(rd_count == 2, "PREab after the operation: both bursts read");

    // host ACT to the same bank group 5 slots after the block's ACT, with tRRD_L = 8
    u_harness.t_rrd_l = 8'd8;
    run(8, 5, {DESELECT, DESELECT, act(0, GROUP, 3, 18'h77)});
    check(conflicts == 1 && seq_mask == 4'b0001 && cause == 4'b0010, "ACT inside tRRD_L: late conflict");
    u_harness.t_rrd_l = 8'd4;

    // host PREab exactly tRTP after the block's last RD and after tRAS: legal
    u_harness.t_ras = 8'd16;
    run(2, 6, {DESELECT, DESELECT, DESELECT, pre_all(0)}, 1);
    check(conflicts == 0 && aborts == 0, "PREab at tRTP after the RDA: no conflict");
    check(rd_count == 2, "PREab at tRTP after the RDA: both bursts read");

    // one slot earlier it breaks tRTP
    run(2, 5, {DESELECT, DESELECT, DESELECT, pre_all(0)}, 1);
    check(conflicts == 1 && seq_mask == 4'b0001, "PREab inside tRTP of the RDA: late conflict");

    // a PREab on clock 2 of the slot before is two DRAM clocks inside tRTP
    run(2, 5, {DESELECT, pre_all(0), DESELECT, DESELECT}, 1);
    check(conflicts == 1 && seq_mask == 4'b0001, "PREab on a later clock of the slot before tRTP: late conflict");
    u_harness.t_ras = 8'h1a;

    // two host ACTs of one word inside tRRD_L count twice
    u_harness.t_rrd_l = 8'd8;
    run(8, 5, {act(0, GROUP, 2, 18'h78), act(0, GROUP, 3, 18'h77)});
    check(conflicts == 2 && seq_mask == 4'b0001, "two ACTs of one word inside tRRD_L: two late conflicts");

    // the same on sequence 1, in every bank group of both ranks
    for (int rank = 0; rank < 2; rank++) begin
      for (int group = 0; group < 8; group++) begin
        late_act_second(rank, group);
      end
    end
    u_harness.t_rrd_l = 8'd4;

    // A host ACT on clock 0 leaves the tFAW window after exactly tFAW, also
    // when its word has a PRE on clock 2. The block's ACT and two more host
    // ACTs are in the window, so the ACT at tFAW is the fourth.
    u_harness.t_faw = 8'd16;
    run_words(8, {}, {});
    begin
      int first;
      first = block_act_slot - 3;
      run_words(8, '{first, first + 8, first + 10, first + 16},
                '{{DESELECT, pre_bank(0, 7, 2), act(0, 5, 0, 18'h11)}, {DESELECT, DESELECT, act(0, 6, 0, 18'h12)},
                  {DESELECT, DESELECT, act(0, 7, 1, 18'h13)}, {DESELECT, DESELECT, act(0, 4, 0, 18'h14)}});
      check(block_act_slot == first + 3, "host ACT at tFAW: block ACT in its slot");
      check(conflicts == 0 && aborts == 0, "host ACT on clock 0 with a later command, ACT at tFAW: no conflict");
      run_words(8, '{first, first + 8, first + 10, first + 15},
                '{{DESELECT, pre_bank(0, 7, 2), act(0, 5, 0, 18'h11)}, {DESELECT, DESELECT, act(0, 6, 0, 18'h12)},
                  {DESELECT, DESELECT, act(0, 7, 1, 18'h13)}, {DESELECT, DESELECT, act(0, 4, 0, 18'h14)}});
      check(conflicts == 1 && aborts == 1, $sformatf("host ACT one slot inside tFAW: late conflict (%0d conflicts, %0d aborts, block ACT in slot %0d of %0d)", conflicts, aborts, block_act_slot, first + 3));
    end
    u_harness.t_faw = 8'd8;

    // A host RD after four block RDs in other bank groups still meets the
    // oldest of them, which is in its own bank group, inside tCCD_L.
    u_harness.t_ccd_l = 8'd20;
    spread = 1'b1;
    run(1, 5, {DESELECT, DESELECT, rd(0, GROUP, 3, 9, 1'b0)}, 3);
    check(rd_count == 4 && conflicts == 1 && seq_mask == 4'b0001,
          $sformatf("host RD inside tCCD_L of the fourth newest block RD: late conflict (%0d RDs, %0d conflicts, RDs in slots %p)", rd_count, conflicts, rd_slots));
    run(1, 20, {DESELECT, DESELECT, rd(0, GROUP, 3, 9, 1'b0)}, 0);
    check(rd_count == 4 && conflicts == 0, "host RD at tCCD_L after the block RD of its bank group: no conflict");
    spread = 1'b0;
    u_harness.t_ccd_l = 8'd4;

    // host RD to the NDP bank: protocol error
    run(8, 30, {DESELECT, DESELECT, rd(0, GROUP, BANK, 9, 1'b0)});
    check(protocols == 1, "host RD to an NDP bank: protocol error counted");
    check(aborts == 1 && cause == 4'b0100, "host RD to an NDP bank: operation aborted, cause protocol");

    // host RD to a bank that is not an NDP bank: no error
    run(2, 30, {DESELECT, DESELECT, rd(0, GROUP, 3, 9, 1'b0)});
    check(protocols == 0 && aborts == 0, "host RD to another bank: no protocol error");

    check(u_checker.errors == 0, "command checker");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
