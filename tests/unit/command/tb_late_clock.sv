// Late conflicts of host commands on clocks 1 to 3, judged by DRAM clocks from the block's command.
module tb_late_clock;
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

  // Reads return late, so that an operation is still active when a late host command after its
  // last RD is found.
  command_harness #(.RETURN(80)) u_harness (.*);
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

  // NDP bank 20: rank 0, BG 5, BA 0
  localparam int GROUP = 5;
  localparam int BANK  = 0;
  localparam int NDP_BANK = GROUP * 4 + BANK;

  localparam logic [3:0] CAUSE_LATE = 4'b0010;

  // SLOTS, HOST WORDS AND BLOCK COMMANDS
  // A host word planned for slot X is at the snoop pins in cycle X - 5. A block command at the
  // cmd_out pins in cycle T is in slot T.

  int          now;
  logic [63:0] host_plan [int];
  int          own_slot [$];
  logic [31:0] own_word [$];
  int          conflicts;
  int          aborts;
  int          completions;
  logic [3:0]  cause;

  task automatic tick();
    @(posedge clk);
    #1;
    now++;
    if (cmd_claim) begin
      own_slot.push_back(now);
      own_word.push_back(cmd_out[31:0]);
    end
    conflicts += int'(u_harness.conflict_inc);
    if (u_harness.op_abort) begin
      aborts++;
      cause = u_harness.abort_cause;
    end
    if (u_harness.op_done) begin
      completions++;
    end
    snp_cmd   = host_plan.exists(now + 5) ? host_plan[now + 5] : '1;
    snp_valid = host_plan.exists(now + 5);
  endtask

  typedef enum {KIND_ACT, KIND_RD, KIND_PRE} kind_t;

  function automatic logic is_kind(input logic [31:0] word, input kind_t kind);
    case (kind)
      KIND_ACT: return word[1:0] == 2'b00;
      KIND_RD:  return word[4:0] == 5'b11101;
      default:  return word[4:0] == 5'b11011;
    endcase
  endfunction

  // slot of the first block command of the kind after slot after, waiting up to limit cycles
  task automatic wait_for(input kind_t kind, input int after, input int limit, output int slot);
    slot = -1;
    for (int i = 0; (i <= limit) && (slot < 0); i++) begin
      foreach (own_slot[k]) begin
        if ((slot < 0) && (own_slot[k] > after) && is_kind(own_word[k], kind)) begin
          slot = own_slot[k];
        end
      end
      if (slot < 0) begin
        tick();
      end
    end
  endtask

  // Host command on one clock of a slot; a two-clock command on clock 3 ends in the next slot. A
  // word for slot now + 5 goes to the snoop pins at once.
  task automatic plan(input int slot, input int clock, input logic [31:0] command, input bit two_clock);
    logic [63:0] word;
    if (slot < now + 5) begin
      check(1'b0, $sformatf("host word for slot %0d planned in cycle %0d, too late", slot, now));
    end
    word = host_plan.exists(slot) ? host_plan[slot] : '1;
    word[16 * clock +: 16] = command[15:0];
    if (two_clock && (clock == 3)) begin
      host_plan[slot + 1] = host_plan.exists(slot + 1) ? host_plan[slot + 1] : '1;
      host_plan[slot + 1][15:0] = command[31:16];
    end else if (two_clock) begin
      word[16 * clock + 16 +: 16] = command[31:16];
    end
    host_plan[slot] = word;
    snp_cmd   = host_plan.exists(now + 5) ? host_plan[now + 5] : '1;
    snp_valid = host_plan.exists(now + 5);
  endtask

  task automatic restart(input int bursts);
    rst_n     = 1'b0;
    ndp_en    = 1'b0;
    snp_cmd   = '1;
    snp_valid = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    bank_mask = '0;
    bank_mask[NDP_BANK] = 1'b1;
    u_harness.desc_mem[0] = descriptor(0, GROUP, BANK, 18'h1234, 5, bursts);
    u_harness.op_count = 9'd1;
    host_plan.delete();
    own_slot.delete();
    own_word.delete();
    conflicts   = 0;
    aborts      = 0;
    completions = 0;
    cause       = '0;
    now = 0;
  endtask

  task automatic start_operation();
    u_harness.op_start = 1'b1;
    tick();
    u_harness.op_start = 1'b0;
  endtask

  // NDP mode on, the unknown NDP bank precharged and tRP passed
  task automatic settle();
    int pre;
    ndp_en = 1'b1;
    wait_for(KIND_PRE, 0, 600, pre);
    repeat (int'(u_harness.t_rp) + 8) tick();
  endtask

  function automatic string verdict_text();
    return $sformatf("%0d late conflicts, %0d aborts (cause %b), %0d completed", conflicts, aborts, cause,
                     completions);
  endfunction

  task automatic expect_conflict(input string name);
    check(conflicts == 1 && aborts == 1 && cause == CAUSE_LATE,
          $sformatf("%s: one late conflict and the operation aborted, got %s", name, verdict_text()));
  endtask

  task automatic expect_legal(input string name);
    check(conflicts == 0 && aborts == 0, $sformatf("%s: no late conflict, got %s", name, verdict_text()));
  endtask

  // HOST PRE AFTER THE BLOCK'S ACT (tRAS)
  // The block's ACT on clock 0 of slot T and a host PRE on clock k of slot T + d are 4 d + k
  // DRAM clocks apart. The vector has one burst, so tRTP ends before tRAS.

  task automatic pre_after_act(input int distance, input int clock, input logic [15:0] pre, input string what,
                               input bit late);
    string name;
    int    activate;
    name = $sformatf("%s on clock %0d of slot ACT + %0d (tRAS 26, %0d DRAM clocks)", what, clock, distance,
                     4 * distance + clock);
    restart(1);
    settle();
    start_operation();
    wait_for(KIND_ACT, 0, 300, activate);
    plan(activate + distance, clock, {16'hffff, pre}, 1'b0);
    repeat (160) tick();
    check(activate >= 0, $sformatf("%s: block ACT", name));
    if (late) begin
      expect_conflict(name);
    end else begin
      expect_legal(name);
      check(completions == 1, $sformatf("%s: operation completed, got %s", name, verdict_text()));
    end
  endtask

  // HOST REF AFTER THE RDA'S PRECHARGE (tRP)
  // The precharge of the RDA starts at P, the later of tRTP after it and tRAS after the ACT.

  task automatic ref_after_rda(input int distance, input int clock, input logic [15:0] refresh, input string what,
                               input bit late);
    string name;
    int    activate;
    int    read;
    int    precharge;
    restart(1);
    settle();
    start_operation();
    wait_for(KIND_ACT, 0, 300, activate);
    wait_for(KIND_RD, activate, 300, read);
    precharge = read + int'(u_harness.t_rtp);
    if (activate + int'(u_harness.t_ras) > precharge) begin
      precharge = activate + int'(u_harness.t_ras);
    end
    name = $sformatf("%s on clock %0d of slot P + %0d after the RDA's precharge at P (tRP 14, %0d DRAM clocks)",
                     what, clock, distance, 4 * distance + clock);
    plan(precharge + distance, clock, {16'hffff, refresh}, 1'b0);
    repeat (160) tick();
    check(read >= 0, $sformatf("%s: block RDA", name));
    if (late) begin
      expect_conflict(name);
    end else begin
      expect_legal(name);
    end
  endtask

  // HOST PRE AFTER THE BLOCK'S RDA (tRTP)
  // Two bursts, tRAS 16: the RDA is the second RD and tRAS ends before its tRTP.

  task automatic pre_after_rda(input int distance, input int clock, input bit late);
    string name;
    int    activate;
    int    first_read;
    int    read;
    name = $sformatf("PREab on clock %0d of slot RDA + %0d (tRTP 6, %0d DRAM clocks)", clock, distance,
                     4 * distance + clock);
    u_harness.t_ras = 8'd16;
    restart(2);
    settle();
    start_operation();
    wait_for(KIND_ACT, 0, 300, activate);
    wait_for(KIND_RD, activate, 300, first_read);
    wait_for(KIND_RD, first_read, 300, read);
    plan(read + distance, clock, {16'hffff, pre_all(0)}, 1'b0);
    repeat (160) tick();
    check(read >= 0, $sformatf("%s: block RDA", name));
    if (late) begin
      expect_conflict(name);
    end else begin
      expect_legal(name);
    end
    u_harness.t_ras = 8'h1a;
  endtask

  // FIFTH ACT IN tFAW (16 slots, 64 DRAM clocks)
  // Host ACTs after the block's ACT are planned from a first run that finds the ACT's slot,
  // counted from the operation start. Host banks of rank 0: 0 (BG 0), 4 (BG 1), 12 (BG 3) and
  // 16 (BG 4).

  localparam int LEAD = 10;               // cycles from planning to the operation start

  int act_offset;

  task automatic find_act_offset();
    int start;
    restart(1);
    settle();
    start = now + LEAD + 1;
    repeat (LEAD) tick();
    start_operation();
    wait_for(KIND_ACT, 0, 300, act_offset);
    act_offset = act_offset - start;
  endtask

  // oldest: the host ACT on clock older_clock of slot T + older (none when older is 0), or the
  // block's ACT; then host ACTs in T + 4 and T + 8 (and T + 12 when the block's ACT is the oldest),
  // then the fifth on clock fifth_clock of slot T + fifth
  task automatic fifth_act(input int older, input int older_clock, input int fifth, input int fifth_clock,
                           input bit late);
    string name;
    int    start;
    int    activate;
    int    oldest;
    oldest = (older != 0) ? 4 * older + older_clock : 0;
    name = $sformatf("fifth ACT on clock %0d of slot T + %0d, %0d DRAM clocks after the oldest ACT (tFAW 64)",
                     fifth_clock, fifth, 4 * fifth + fifth_clock - oldest);
    u_harness.t_faw = 8'd16;
    restart(1);
    settle();
    start = now + LEAD + 1;
    if (older != 0) begin
      plan(start + act_offset + older, older_clock, act(0, 0, 0, 18'h60), 1'b1);
    end
    plan(start + act_offset + 4, 0, act(0, 1, 0, 18'h61), 1'b1);
    plan(start + act_offset + 8, 0, act(0, 3, 0, 18'h62), 1'b1);
    if (older == 0) begin
      plan(start + act_offset + 12, 0, act(0, 0, 0, 18'h60), 1'b1);
    end
    plan(start + act_offset + fifth, fifth_clock, act(0, 4, 0, 18'h63), 1'b1);
    repeat (LEAD) tick();
    start_operation();
    wait_for(KIND_ACT, 0, 300, activate);
    repeat (160) tick();
    check(activate == start + act_offset,
          $sformatf("%s: block ACT in slot %0d, planned for %0d", name, activate, start + act_offset));
    if (late) begin
      expect_conflict(name);
    end else begin
      expect_legal(name);
    end
    u_harness.t_faw = 8'h08;
  endtask

  // BLOCK ACTS IN tFAW (16 slots, 64 DRAM clocks)
  // Four one-burst descriptors in NDP banks of rank 0, bank groups 5, 6, 7 and 0, with tRCD long
  // enough to keep their RDs out of the window. The block keeps room for one unseen host ACT, so
  // its third ACT in a window waits for the oldest one to leave. A host ACT of bank group 3 on
  // clock host_clock, host_before slots ahead of the first block ACT, can be that oldest one.

  localparam int SPREAD_LEAD = 20;        // cycles from planning to the operation start

  int spread_offset = -1;                 // first block ACT, counted from the operation start

  task automatic acts_in_window(input int host_before, input int host_clock, input int third, input int fourth);
    string name;
    int    start;
    int    slots [$];
    name = (host_before == 0) ? "four block ACTs" :
           $sformatf("block ACTs behind a host ACT on clock %0d of slot first - %0d", host_clock, host_before);
    u_harness.t_faw = 8'd16;
    u_harness.t_rcd = 8'd40;
    restart(1);
    for (int d = 1; d < 4; d++) begin
      bank_mask[((GROUP + d) % 8) * 4 + BANK] = 1'b1;
      u_harness.desc_mem[d] = descriptor(0, (GROUP + d) % 8, BANK, 18'(18'h1234 + d), 5, 1);
    end
    u_harness.op_count = 9'd4;
    ndp_en = 1'b1;
    repeat (300) tick();
    start = now + SPREAD_LEAD + 1;
    if (host_before != 0) begin
      plan(start + spread_offset - host_before, host_clock, act(0, 3, 0, 18'h64), 1'b1);
    end
    repeat (SPREAD_LEAD) tick();
    start_operation();
    repeat (200) tick();
    foreach (own_slot[k]) begin
      if (is_kind(own_word[k], KIND_ACT)) begin
        slots.push_back(own_slot[k]);
      end
    end
    if ((host_before == 0) && (slots.size() != 0)) begin
      spread_offset = slots[0] - start;
    end
    check(slots.size() == 4, $sformatf("%s: four block ACTs, got %0d", name, slots.size()));
    if (slots.size() == 4) begin
      check(slots[0] == start + spread_offset,
            $sformatf("%s: first block ACT in slot %0d, planned for %0d", name, slots[0], start + spread_offset));
      check(slots[2] - slots[0] == third && slots[3] - slots[0] == fourth,
            $sformatf("%s: ACTs in slots first + %0d, + %0d and + %0d, want third + %0d and fourth + %0d", name,
                      slots[1] - slots[0], slots[2] - slots[0], slots[3] - slots[0], third, fourth));
    end
    expect_legal(name);
    check(completions == 1, $sformatf("%s: operation completed, got %s", name, verdict_text()));
    u_harness.t_faw = 8'h08;
    u_harness.t_rcd = 8'h0e;
  endtask

  // HOST REF INSIDE tRP OF THE BLOCK'S PREpb
  // The PREpb is the precharge of the unknown NDP bank, with the operation already active. A host
  // PREsb of the bank between the two is a no-op for a precharging bank.

  int pre_offset;

  task automatic sweep_start();
    repeat (300) tick();
    ndp_en = 1'b1;
    start_operation();
  endtask

  task automatic find_pre_offset();
    int start;
    restart(1);
    start = 300 + 1;
    sweep_start();
    wait_for(KIND_PRE, 0, 300, pre_offset);
    pre_offset = pre_offset - start;
  endtask

  task automatic ref_after_pre(input int host_pre, input int refresh, input bit late);
    string name;
    int    start;
    int    precharge;
    name = $sformatf("REFab in slot PREpb + %0d (tRP 14)%s", refresh,
                     (host_pre != 0) ? $sformatf(", host PREsb in slot PREpb + %0d", host_pre) : "");
    restart(1);
    start = 300 + 1;
    if (host_pre != 0) begin
      plan(start + pre_offset + host_pre, 0, {16'hffff, pre_same(0, BANK)}, 1'b0);
    end
    plan(start + pre_offset + refresh, 0, {16'hffff, ref_all(0)}, 1'b0);
    sweep_start();
    wait_for(KIND_PRE, 0, 300, precharge);
    repeat (100) tick();
    check(precharge == start + pre_offset,
          $sformatf("%s: block PREpb in slot %0d, planned for %0d", name, precharge, start + pre_offset));
    if (late) begin
      expect_conflict(name);
    end else begin
      expect_legal(name);
    end
  endtask

  initial begin
    // tRAS: 104 DRAM clocks
    pre_after_act(25, 3, pre_same(0, BANK), "PREsb", 1'b1);
    pre_after_act(25, 1, pre_same(0, BANK), "PREsb", 1'b1);
    pre_after_act(25, 3, pre_all(0), "PREab", 1'b1);
    pre_after_act(26, 0, pre_same(0, BANK), "PREsb", 1'b0);
    pre_after_act(26, 0, pre_all(0), "PREab", 1'b0);

    // tRP after the RDA's precharge: 56 DRAM clocks
    for (int clock = 1; clock <= 3; clock++) begin
      ref_after_rda(13, clock, ref_same(0, BANK), "REFsb", 1'b1);
    end
    ref_after_rda(13, 2, ref_all(0), "REFab", 1'b1);
    ref_after_rda(14, 0, ref_same(0, BANK), "REFsb", 1'b0);

    // tRTP after the RDA: 24 DRAM clocks
    pre_after_rda(5, 2, 1'b1);
    pre_after_rda(6, 0, 1'b0);

    // tFAW: the block's ACT the oldest, or a host ACT on clock 2 four slots before it
    find_act_offset();
    fifth_act(0, 0, 15, 3, 1'b1);
    fifth_act(0, 0, 16, 0, 1'b0);
    fifth_act(-4, 2, 12, 1, 1'b1);
    fifth_act(-4, 2, 12, 2, 1'b0);

    // tFAW of the block's own ACTs, whose oldest may be a host ACT on clock 0 or a later clock
    acts_in_window(0, 0, 4, 16);
    acts_in_window(6, 0, 10, 16);
    acts_in_window(6, 1, 11, 16);

    // REF inside tRP of the block's PREpb, with and without a host precharge between
    find_pre_offset();
    ref_after_pre(0, 12, 1'b1);
    ref_after_pre(4, 12, 1'b1);
    ref_after_pre(0, 14, 1'b0);

    check(u_checker.errors == 0, "command checker");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
