// Refresh guard at its ACT and RD bounds, at 8 lanes, with the host in every slot but the free ones.
module tb_refresh_guard;
  import command_words::*;

  localparam int NUM_LANES = 8;
  localparam int S         = 32 / NUM_LANES;
  localparam int OFFSET    = 600;       // REFRESH offset and interval
  localparam int EARLY     = 16;        // E
  localparam int DECISION  = 3;
  localparam int T_RAS     = 26;        // reset values of TIMING0 and TIMING1
  localparam int T_RTP     = 6;
  localparam int T_RP      = 14;
  localparam int RANK      = 1;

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

  // +shift=N moves every bound that the bench expects by N slots
  int shift = 0;
  int t_rfc;
  int rd_bound;
  int act_base;

  // HOST WORDS BY SLOT

  int          now = 0;
  int          fill_to = -1;
  bit          free_slot [int];
  logic [63:0] fixed_word [int];

  function automatic logic [63:0] host_word(input int slot);
    if (fixed_word.exists(slot)) begin
      return fixed_word[slot];
    end
    if ((slot <= fill_to) && !free_slot.exists(slot)) begin
      return {DESELECT, DESELECT, DESELECT, 2'b10, 9'b0, 5'b11111};
    end
    return '1;
  endfunction

  // BLOCK COMMANDS

  typedef struct {
    int          slot;
    logic [31:0] word;
  } own_t;

  own_t own [$];
  int   conflicts;
  int   aborts;
  int   done;

  function automatic int bank_of(input logic [31:0] w);
    return {w[14], w[10:8], w[7:6]};
  endfunction

  function automatic string kind_of(input logic [31:0] w);
    if (w[1:0] == 2'b00) begin
      return "ACT";
    end
    if (w[4:0] == 5'b11101) begin
      return (w[26] == 1'b0) ? "RDA" : "RD";
    end
    if (w[4:0] == 5'b11011) begin
      return "PRE";
    end
    return "other";
  endfunction

  function automatic int own_at(input int slot);
    foreach (own[i]) begin
      if (own[i].slot == slot) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
    now++;
    if (cmd_claim) begin
      own_t o;
      o.slot = now;
      o.word = cmd_out[31:0];
      own.push_back(o);
    end
    conflicts += int'(u_harness.conflict_inc);
    if (u_harness.op_abort) begin
      aborts++;
    end
    if (u_harness.op_done) begin
      done++;
    end
    snp_cmd   = host_word(now + 5);
    snp_valid = snp_cmd != '1;
  endtask

  // CASES

  int   vector_bank [$];
  int   vector_bursts [$];
  int   probe_at [$];
  string probe_kind [$];
  int   probe_vector [$];
  bit   probe_bound [$];
  int   run_from;

  task automatic reset_case();
    vector_bank.delete();
    vector_bursts.delete();
    probe_at.delete();
    probe_kind.delete();
    probe_vector.delete();
    probe_bound.delete();
    run_from = 0;
  endtask

  task automatic vector(input int group, input int bursts);
    vector_bank.push_back(RANK * 32 + group * 4);
    vector_bursts.push_back(bursts);
  endtask

  task automatic probe(input int offset, input string kind, input int index, input bit bound = 1'b0);
    probe_at.push_back(offset);
    probe_kind.push_back(kind);
    probe_vector.push_back(index);
    probe_bound.push_back(bound);
  endtask

  // One case: reset, a first REFab that sets the window W, then the host in every slot up to
  // the window's REFab but the case's free slots.
  task automatic run(input string name);
    int w;
    int ref_slot;
    int reads;
    int total;
    int i;
    rst_n = 1'b0;
    ndp_en = 1'b0;
    snp_cmd = '1;
    snp_valid = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    now = 0;
    own.delete();
    free_slot.delete();
    fixed_word.delete();
    conflicts = 0;
    aborts = 0;
    done = 0;
    bank_mask = '0;
    foreach (vector_bank[v]) begin
      bank_mask[vector_bank[v]] = 1'b1;
      u_harness.desc_mem[v] = descriptor(RANK, (vector_bank[v] / 4) % 8, 0, 18'(2000 + v), 3 + 16 * v, vector_bursts[v]);
    end
    u_harness.ref_interval = 16'(OFFSET);
    u_harness.ref_offset   = 16'(OFFSET);

    // the first refresh closes every bank of the rank, the next window is W
    fixed_word[20] = {DESELECT, DESELECT, DESELECT, pre_all(RANK)};
    fixed_word[20 + T_RP] = {DESELECT, DESELECT, DESELECT, ref_all(RANK)};
    w = 20 + T_RP + OFFSET;
    ref_slot = w - EARLY + T_RP;
    fixed_word[w - EARLY] = {DESELECT, DESELECT, DESELECT, pre_all(RANK)};
    fixed_word[ref_slot] = {DESELECT, DESELECT, DESELECT, ref_all(RANK)};
    fill_to = ref_slot;
    foreach (probe_at[p]) begin
      free_slot[w + probe_at[p]] = 1;
    end
    if (run_from != 0) begin
      for (int t = w + run_from; t < ref_slot; t++) begin
        if (t != w - EARLY) begin
          free_slot[t] = 1;
        end
      end
    end
    snp_cmd = host_word(5);
    snp_valid = snp_cmd != '1;
    while (now < 300) begin
      tick();
    end
    ndp_en = 1'b1;
    while (now < 320) begin
      tick();
    end
    u_harness.op_start = 1'b1;
    u_harness.op_first = 8'd0;
    u_harness.op_count = 9'(vector_bank.size());
    u_harness.op_base  = 7'd0;
    tick();
    u_harness.op_start = 1'b0;
    while (now < ref_slot + 400) begin
      tick();
    end

    // each probe, and the refused run
    foreach (probe_at[p]) begin
      i = own_at(w + probe_at[p]);
      if (probe_kind[p] == "") begin
        check(i < 0, $sformatf("%s: slot W - %0d stays unclaimed%s", name, -probe_at[p],
                              (i >= 0) ? $sformatf(", but carries %s", kind_of(own[i].word)) : ""));
      end else begin
        check((i >= 0) && (kind_of(own[i].word) == probe_kind[p]) && (bank_of(own[i].word) == vector_bank[probe_vector[p]]),
              $sformatf("%s: %s of bank %0d in slot W - %0d%s", name, probe_kind[p], vector_bank[probe_vector[p]],
                        -probe_at[p], (i >= 0) ? $sformatf(" (found %s of bank %0d)", kind_of(own[i].word),
                        bank_of(own[i].word)) : " (slot unclaimed)"));
      end
      if (probe_bound[p] && ((i < 0) == (probe_kind[p] == ""))) begin
        $display("FIGURE %s: slot W - %0d %s", name, -probe_at[p],
                 (i < 0) ? "unclaimed" : $sformatf("carries the %s", kind_of(own[i].word)));
      end
    end
    if (run_from != 0) begin
      int claimed;
      claimed = 0;
      foreach (own[k]) begin
        if ((own[k].slot >= w + run_from) && (own[k].slot <= ref_slot)) begin
          claimed++;
          $display("%s: %s of bank %0d in slot W - %0d", name, kind_of(own[k].word), bank_of(own[k].word),
                   w - own[k].slot);
        end
      end
      check(claimed == 0, $sformatf("%s: no command from W - %0d to the REFab", name, -run_from));
      if (claimed == 0) begin
        $display("FIGURE %s: slot W - %0d and every free slot after it unclaimed", name, -run_from);
      end
    end

    // the vectors finish after the refresh, and nothing is lost or aborted
    reads = 0;
    total = 0;
    foreach (own[k]) begin
      if (kind_of(own[k].word) == "RD" || kind_of(own[k].word) == "RDA") begin
        reads++;
      end
    end
    foreach (vector_bursts[v]) begin
      total += vector_bursts[v];
    end
    check(reads == total, $sformatf("%s: %0d reads of %0d bursts", name, reads, total));
    check(done == 1 && aborts == 0 && conflicts == 0,
          $sformatf("%s: done %0d, aborts %0d, late conflicts %0d", name, done, aborts, conflicts));
    check(!u_harness.busy, $sformatf("%s: busy falls", name));
  endtask

  initial begin
    void'($value$plusargs("shift=%d", shift));
    // +t_rfc=N programs a shorter tRFC than the checker's, which it must catch
    if ($value$plusargs("t_rfc=%d", t_rfc)) begin
      u_harness.t_rfc = 8'(t_rfc);
    end
    rd_bound = T_RTP + T_RP + EARLY + DECISION + shift;
    act_base = T_RAS + T_RTP + T_RP + EARLY + DECISION + shift;
    $display("bounds at %0d lanes: RD %0d, ACT %0d + %0d B (shift %0d)", NUM_LANES, rd_bound, act_base, S, shift);

    // ACT of window entry 0, 4 bursts
    reset_case();
    vector(0, 4);
    probe(-(act_base + 4 * S), "ACT", 0, 1'b1);
    run("ACT on its bound");
    reset_case();
    vector(1, 4);
    run_from = -(act_base + 4 * S) + 1;
    run("ACT past its bound");

    // ACT of window entry 1 while entry 0 waits for tRCD, 2 and 3 bursts
    reset_case();
    vector(2, 2);
    vector(3, 3);
    probe(-(act_base + 5 * S) - 4, "ACT", 0);
    probe(-(act_base + 5 * S), "ACT", 1, 1'b1);
    run("ACT of entry 1 on its bound");
    reset_case();
    vector(4, 2);
    vector(5, 3);
    probe(-(act_base + 5 * S) - 3, "ACT", 0);
    probe(-(act_base + 5 * S) + 1, "", 1, 1'b1);
    run("ACT of entry 1 past its bound");

    // RD of a 4-burst vector, cut off by the window
    reset_case();
    vector(6, 4);
    probe(-150, "ACT", 0);
    probe(-rd_bound, "RD", 0, 1'b1);
    run("RD on its bound");
    reset_case();
    vector(7, 4);
    probe(-150, "ACT", 0);
    probe(-70, "RD", 0);
    run_from = -rd_bound + 1;
    run("RD past its bound");

    check(u_checker.errors == 0, "command checker");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
