// DDR5 distances of the block's commands with timing fields at the top of their 8-bit range.
module tb_timer_range;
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
  localparam int NDP_BANK = GROUP * 4 + BANK;

  localparam int FIRST_VALUE = 250;
  localparam int LAST_VALUE  = 255;

  // TIMING FIELDS

  typedef enum {FIELD_RCD, FIELD_RP, FIELD_RAS, FIELD_RTP, FIELD_CCD_S, FIELD_CCD_L, FIELD_RRD_S, FIELD_RRD_L,
                FIELD_FAW, FIELD_WTR_L, FIELD_WTR_S, FIELD_RFC} field_t;

  function automatic string field_name(input field_t field);
    case (field)
      FIELD_RCD:   return "tRCD";
      FIELD_RP:    return "tRP";
      FIELD_RAS:   return "tRAS";
      FIELD_RTP:   return "tRTP";
      FIELD_CCD_S: return "tCCD_S";
      FIELD_CCD_L: return "tCCD_L";
      FIELD_RRD_S: return "tRRD_S";
      FIELD_RRD_L: return "tRRD_L";
      FIELD_FAW:   return "tFAW";
      FIELD_WTR_L: return "tWTR_L";
      FIELD_WTR_S: return "tWTR_S";
      default:     return "tRFC";
    endcase
  endfunction

  // every field back to its reset value, then one field set
  task automatic set_timing(input field_t field, input int value);
    u_harness.t_rcd   = 8'h0e;
    u_harness.t_rp    = 8'h0e;
    u_harness.t_ras   = 8'h1a;
    u_harness.t_rtp   = 8'h06;
    u_harness.t_ccd_s = 8'h02;
    u_harness.t_ccd_l = 8'h04;
    u_harness.t_rrd_s = 8'h02;
    u_harness.t_rrd_l = 8'h04;
    u_harness.t_faw   = 8'h08;
    u_harness.t_wtr_l = 8'h08;
    u_harness.t_wr    = 8'h0c;
    u_harness.t_wtr_s = 8'h02;
    u_harness.t_rfc   = 8'hec;
    case (field)
      FIELD_RCD:   u_harness.t_rcd   = 8'(value);
      FIELD_RP:    u_harness.t_rp    = 8'(value);
      FIELD_RAS:   u_harness.t_ras   = 8'(value);
      FIELD_RTP:   u_harness.t_rtp   = 8'(value);
      FIELD_CCD_S: u_harness.t_ccd_s = 8'(value);
      FIELD_CCD_L: u_harness.t_ccd_l = 8'(value);
      FIELD_RRD_S: u_harness.t_rrd_s = 8'(value);
      FIELD_RRD_L: u_harness.t_rrd_l = 8'(value);
      FIELD_FAW:   u_harness.t_faw   = 8'(value);
      FIELD_WTR_L: u_harness.t_wtr_l = 8'(value);
      FIELD_WTR_S: u_harness.t_wtr_s = 8'(value);
      FIELD_RFC:   u_harness.t_rfc   = 8'(value);
    endcase
  endtask

  // SLOTS, HOST WORDS AND BLOCK COMMANDS
  // A host word planned for slot X is at the snoop pins in cycle X - 5. A block command at the
  // cmd_out pins in cycle T is in slot T.

  int          now;
  logic [63:0] host_plan [int];
  int          own_slot [$];
  logic [31:0] own_word [$];
  int          released_at;

  task automatic tick();
    @(posedge clk);
    #1;
    now++;
    if (cmd_claim) begin
      own_slot.push_back(now);
      own_word.push_back(cmd_out[31:0]);
    end
    if ((released_at < 0) && !ndp_en && u_harness.released) begin
      released_at = now;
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

  task automatic restart(input int vectors);
    rst_n     = 1'b0;
    ndp_en    = 1'b0;
    snp_cmd   = '1;
    snp_valid = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    bank_mask = '0;
    bank_mask[NDP_BANK] = 1'b1;
    for (int d = 0; d < vectors; d++) begin
      u_harness.desc_mem[d] = descriptor(0, GROUP, BANK, 18'h1234 + 18'(d), 5, 1);
    end
    u_harness.op_count = 9'(vectors);
    host_plan.delete();
    own_slot.delete();
    own_word.delete();
    released_at = -1;
    now = 0;
  endtask

  task automatic start_operation();
    u_harness.op_start = 1'b1;
    tick();
    u_harness.op_start = 1'b0;
  endtask

  // NDP mode on, the unknown NDP bank precharged and tRP passed
  task automatic settle(input string name);
    int pre;
    ndp_en = 1'b1;
    wait_for(KIND_PRE, 0, 600, pre);
    check(pre >= 0, $sformatf("%s: precharge of the unknown NDP bank", name));
    repeat (int'(u_harness.t_rp) + 8) tick();
  endtask

  // host word with one command on the given clock
  function automatic logic [63:0] two_clock_word(input logic [31:0] command, input int clock);
    logic [63:0] word;
    word = '1;
    word[16 * clock +: 32] = command;
    return word;
  endfunction

  function automatic logic [63:0] one_clock_word(input logic [15:0] command, input int clock);
    logic [63:0] word;
    word = '1;
    word[16 * clock +: 16] = command;
    return word;
  endfunction

  // A host command on clock k of slot H and the block's command on clock 0 of slot T are
  // 4 (T - H) - k DRAM clocks apart, so the block needs T - H >= t, plus one for k > 0.
  function automatic int needed(input int value, input int clock);
    return value + ((clock > 0) ? 1 : 0);
  endfunction

  // HOST COMMAND, THEN THE BLOCK'S ACT
  // The operation starts in the host word's slot, so that its ACT can only follow the word.
  task automatic host_then_act(input field_t field, input int value, input logic [63:0] words [$],
                               input int clock, input string what);
    string name;
    int    host;
    int    activate;
    name = $sformatf("%s %0d, %s on clock %0d", field_name(field), value, what, clock);
    set_timing(field, value);
    restart(1);
    settle(name);
    host = now + 6;
    foreach (words[k]) begin
      host_plan[host + k] = words[k];
    end
    while (now < host) begin
      tick();
    end
    start_operation();
    wait_for(KIND_ACT, host, value + 300, activate);
    check((activate >= 0) && (activate - host >= needed(value, clock)),
          $sformatf("%s: block ACT %0d slots after it, %0d needed", name, activate - host, needed(value, clock)));
  endtask

  // BLOCK'S ACT, HOST COMMAND, THEN THE BLOCK'S RD

  task automatic host_then_rd(input field_t field, input int value, input logic [63:0] word, input int clock,
                              input string what);
    string name;
    int    host;
    int    activate;
    int    read;
    name = $sformatf("%s %0d, %s on clock %0d", field_name(field), value, what, clock);
    set_timing(field, value);
    restart(1);
    settle(name);
    start_operation();
    wait_for(KIND_ACT, 0, 300, activate);
    host = now + 6;
    host_plan[host] = word;
    wait_for(KIND_RD, host, value + 300, read);
    check((activate >= 0) && (read >= 0) && (read - host >= needed(value, clock)),
          $sformatf("%s: block RD %0d slots after it, %0d needed (ACT in slot %0d)", name, read - host,
                    needed(value, clock), activate));
  endtask

  // tRP beside another field, for the loads that add tRP to it

  task automatic set_rp(input field_t field, input int rp);
    if (field != FIELD_RP) begin
      u_harness.t_rp = 8'(rp);
    end
  endtask

  function automatic string with_rp(input field_t field, input int rp);
    return ((field != FIELD_RP) && (rp != 14)) ? $sformatf(" and tRP %0d", rp) : "";
  endfunction

  // TWO VECTORS IN ONE BANK
  // The first vector's RDA precharges at the later of tRTP after it and tRAS after its ACT, and the
  // second vector's ACT follows that precharge by tRP at least.
  task automatic two_vectors(input field_t field, input int value, input int rp = 14);
    string name;
    int    first_act;
    int    read;
    int    second_act;
    int    precharge;
    name = $sformatf("%s %0d%s, two vectors in one bank", field_name(field), value, with_rp(field, rp));
    set_timing(field, value);
    set_rp(field, rp);
    restart(2);
    settle(name);
    start_operation();
    wait_for(KIND_ACT, 0, 300, first_act);
    wait_for(KIND_RD, first_act, value + 300, read);
    wait_for(KIND_ACT, read, 1000, second_act);
    precharge = read + int'(u_harness.t_rtp);
    if (first_act + int'(u_harness.t_ras) > precharge) begin
      precharge = first_act + int'(u_harness.t_ras);
    end
    if (field == FIELD_RCD) begin
      check((first_act >= 0) && (read >= 0) && (read - first_act >= value),
            $sformatf("%s: RDA %0d slots after the ACT, %0d needed", name, read - first_act, value));
    end else begin
      check((first_act >= 0) && (read >= 0) && (second_act >= 0) &&
            (second_act - precharge >= int'(u_harness.t_rp)),
            $sformatf("%s: ACT %0d slots after the RDA's precharge, %0d needed (ACT %0d, RDA %0d, ACT %0d)",
                      name, second_act - precharge, u_harness.t_rp, first_act, read, second_act));
    end
  endtask

  // PRECHARGE OF THE UNKNOWN BANK, THEN THE FIRST ACT

  task automatic sweep_then_act(input int value);
    string name;
    int    precharge;
    int    activate;
    name = $sformatf("tRP %0d, precharge of the unknown bank", value);
    set_timing(FIELD_RP, value);
    restart(1);
    repeat (300) tick();
    ndp_en = 1'b1;
    start_operation();
    wait_for(KIND_PRE, 0, 300, precharge);
    wait_for(KIND_ACT, precharge, value + 300, activate);
    check((precharge >= 0) && (activate >= 0) && (activate - precharge >= value),
          $sformatf("%s: ACT %0d slots after the PREpb, %0d needed", name, activate - precharge, value));
  endtask

  // NDP_EN CLEARED JUST AFTER AN RDA
  // RELEASED may rise only once the RDA's precharge has had tRP.

  task automatic release_after_rda(input field_t field, input int value, input int rp = 14);
    string name;
    int    activate;
    int    read;
    int    precharge;
    name = $sformatf("%s %0d%s, NDP_EN cleared after an RDA", field_name(field), value, with_rp(field, rp));
    set_timing(field, value);
    set_rp(field, rp);
    restart(1);
    settle(name);
    start_operation();
    wait_for(KIND_ACT, 0, 300, activate);
    wait_for(KIND_RD, activate, value + 300, read);
    ndp_en = 1'b0;
    precharge = read + int'(u_harness.t_rtp);
    if (activate + int'(u_harness.t_ras) > precharge) begin
      precharge = activate + int'(u_harness.t_ras);
    end
    while ((released_at < 0) && (now < precharge + int'(u_harness.t_rp) + 100)) begin
      tick();
    end
    check((activate >= 0) && (read >= 0) && (released_at >= precharge + int'(u_harness.t_rp)),
          $sformatf("%s: RELEASED %0d slots after the RDA's precharge, %0d needed (ACT %0d, RDA %0d)", name,
                    released_at - precharge, u_harness.t_rp, activate, read));
  endtask

  // HOST COMMANDS OF THE SWEEPS
  // Host banks of rank 0 other than the NDP bank: bank 0 (BG 0) and bank 8 (BG 2, the NDP
  // bank's group).

  logic [63:0] words [$];

  initial begin
    for (int value = FIRST_VALUE; value <= LAST_VALUE; value++) begin
      for (int clock = 0; clock <= 2; clock += 2) begin
        host_then_act(FIELD_RFC, value, '{one_clock_word(ref_all(0), clock)}, clock, "host REFab");
        host_then_act(FIELD_RP, value, '{one_clock_word(pre_all(0), clock)}, clock, "host PREab");
        host_then_act(FIELD_RRD_S, value, '{two_clock_word(act(0, 0, 0, 18'h55), clock)}, clock, "host ACT to BG 0");
        host_then_act(FIELD_RRD_L, value, '{two_clock_word(act(0, GROUP, 0, 18'h55), clock)}, clock,
                      "host ACT to the NDP bank's group");
        host_then_rd(FIELD_CCD_S, value, two_clock_word(rd(0, 0, 0, 3, 1'b0), clock), clock, "host RD to BG 0");
        host_then_rd(FIELD_CCD_L, value, two_clock_word(rd(0, GROUP, 0, 3, 1'b0), clock), clock,
                     "host RD to the NDP bank's group");
        host_then_rd(FIELD_WTR_S, value, two_clock_word(wr(0, 0, 0, 3), clock), clock, "host WR to BG 0");
        host_then_rd(FIELD_WTR_L, value, two_clock_word(wr(0, GROUP, 0, 3), clock), clock,
                     "host WR to the NDP bank's group");
      end

      // four host ACTs in two words, the oldest on clock 0
      words = '{{act(0, 1, 0, 18'h51), act(0, 0, 0, 18'h50)}, {act(0, 4, 0, 18'h53), act(0, 3, 0, 18'h52)}};
      host_then_act(FIELD_FAW, value, words, 0, "four host ACTs");

      two_vectors(FIELD_RCD, value);
      two_vectors(FIELD_RP, value);
      two_vectors(FIELD_RTP, value);
      two_vectors(FIELD_RAS, value);
      sweep_then_act(value);
      release_after_rda(FIELD_RP, value);
      release_after_rda(FIELD_RTP, value);
      release_after_rda(FIELD_RAS, value);
    end

    // the largest sums of fields that the RDA's precharge and tRP can give
    two_vectors(FIELD_RTP, LAST_VALUE, LAST_VALUE);
    two_vectors(FIELD_RAS, LAST_VALUE, LAST_VALUE);
    release_after_rda(FIELD_RTP, LAST_VALUE, LAST_VALUE);
    release_after_rda(FIELD_RAS, LAST_VALUE, LAST_VALUE);

    check(u_checker.errors == 0, "command checker");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
