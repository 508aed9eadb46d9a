// Slot claim, legality check, cancel and drive of the block's own DRAM commands.
module ndp_issue #(
  parameter int NUM_LANES = 8,
  parameter int WINDOW    = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,       // holds the unit's clock gates open: scan_en | test_mode

  input  logic                      ndp_en,
  input  logic [63:0]               bank_mask,
  input  logic [7:0]                t_ccd_s,
  input  logic [7:0]                t_ccd_l,
  input  logic [7:0]                t_rrd_s,
  input  logic [7:0]                t_rrd_l,
  input  logic [7:0]                t_rtw,
  input  logic [7:0]                t_ras,
  input  logic [7:0]                t_rtp,
  input  logic [7:0]                t_rp,

  // snoop port register decode, slot c+4 in cycle c
  input  logic [3:0]                raw_act,
  input  logic [3:0]                raw_col,
  input  logic [3:0]                raw_wr,
  input  logic [3:0]                raw_cover,
  input  logic [3:0]                raw_pb,
  input  logic [3:0][1:0]           raw_rank_mask,
  input  logic [3:0][7:0]           raw_bg_mask,
  input  logic [3:0][3:0]           raw_ba_mask,

  // claim copy, slot c+3 in cycle c
  input  logic                      cl_empty,
  input  logic [3:0]                cl_act,
  input  logic [3:0]                cl_col,
  input  logic [3:0]                cl_wr,
  input  logic [3:0]                cl_cover,
  input  logic [3:0]                cl_pb,
  input  logic [3:0]                cl_cs_error,
  input  logic [3:0][5:0]           cl_bank,
  input  logic [3:0][1:0]           cl_rank_mask,
  input  logic [3:0][7:0]           cl_bg_mask,
  input  logic [3:0][3:0]           cl_ba_mask,

  // bank table, legal for slot c+2 in cycle c
  input  logic [63:0]               act_ok,
  input  logic [63:0]               rd_ok,
  input  logic [63:0]               pre_ok,
  input  logic [1:0][2:0]           faw_count,
  input  logic [63:0]               bank_open,
  input  logic [63:0]               bank_known,
  input  logic                      lookup_hit,
  input  logic [3:0]                late_seq_mask,
  input  logic [3:0]                late_command,    // bank table: late host commands by position
  input  logic [7:0]                rda_act_wait,

  // predictor
  input  logic [1:0]                rd_worth,
  input  logic [1:0]                act_worth,
  input  logic [15:0]               bg_busy,
  input  logic [1:0][15:0]          guard_room,
  input  logic [1:0]                rd_room,
  input  logic [1:0]                pre_room,

  // operation queue window
  input  logic [WINDOW-1:0]         win_valid,
  input  logic [WINDOW-1:0][5:0]    win_bank,
  input  logic [WINDOW-1:0][17:0]   win_row,
  input  logic [WINDOW-1:0][1:0]    win_seq,
  input  logic [WINDOW-1:0]         win_opened,
  input  logic [WINDOW-1:0]         win_clash,
  input  logic [WINDOW-1:0][8:0]    win_bursts,
  input  logic [6:0]                head_col,
  input  logic                      head_last_burst,
  input  logic [6:0]                head_psum_row,
  input  logic [1:0]                head_seq,
  input  logic [1:0]                active_seq,
  input  logic                      head_accum,
  input  logic                      head_first,
  input  logic                      head_op_last,
  input  logic                      head_fresh,

  output logic                      rd_commit,
  output logic                      act_commit,
  output logic [$clog2(WINDOW)-1:0] act_entry,
  output logic [WINDOW-1:0]         unopen,
  output logic [3:0]                seq_busy,
  output logic [5:0]                claim_bank,      // bank of the candidate for slot c+1

  // read path
  input  logic                      rd_hold,
  input  logic                      rd_flush,
  input  logic                      tag_pop,
  input  logic                      credit_return,
  output logic                      tag_valid,
  output logic [1:0]                tag_seq,
  output logic [6:0]                tag_row,
  output logic                      tag_accum,
  output logic                      tag_first,
  output logic                      tag_last,
  output logic [3:0]                flush_seq_mask,

  // command out, slot c in cycle c
  output logic [63:0]               cmd_out,
  output logic                      cmd_claim,
  output logic                      own_valid,
  output logic                      own_act,
  output logic                      own_rd,
  output logic                      own_auto,
  output logic                      own_pre,
  output logic [5:0]                own_bank,
  output logic [17:0]               own_row,
  output logic [1:0]                own_seq,

  output logic [2:0]                conflict_inc,
  output logic                      conflict_abort,
  output logic [3:0]                conflict_seq_mask,
  output logic                      protocol_inc,
  output logic                      protocol_abort,
  output logic                      cancel_inc,
  output logic                      released
);

  // CHECKS ARMING
  // The assertions wait until a reset has been seen in simulation, so that a random power-up state
  // is not judged. The flag only feeds assertions, so synthesis keeps nothing of it.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int ROUND_TRIP   = 36 + 32 / NUM_LANES;  // read round trip R in cycles
  localparam int CREDITS      = (ROUND_TRIP * NUM_LANES + 31) / 32;
  localparam int BURST_SLOTS  = 32 / NUM_LANES;  // slots a burst takes at the lanes' rate
  localparam int CREDIT_BITS  = $clog2(CREDITS + 1);
  localparam int TAG_BITS     = $clog2(CREDITS);
  localparam int ENTRY_BITS   = $clog2(WINDOW);
  localparam int PATIENCE     = 32;       // cycles of work left waiting before the predictor is overruled
  localparam int BACKOFF_STEP = 4;        // largest back-off is 2^4 slots

  // TIMING FLAGS
  // Distances of 1 to 3 slots are checked against these flags, and late
  // conflicts (4 slots or more) against the values less 4.

  logic [3:1] ccd_s_over;
  logic [3:1] ccd_l_over;
  logic [3:1] rrd_s_over;
  logic [3:1] rrd_l_over;
  logic [3:1] rtw_over;
  logic [7:0] ccd_s_late;
  logic [7:0] ccd_l_late;
  logic [7:0] rrd_s_late;
  logic [7:0] rrd_l_late;
  logic [7:0] rtw_late;
  logic [8:0] release_act_q;
  logic [8:0] release_rda_q;
  logic [8:0] release_pre_q;
  logic [8:0] release_tras;            // RDA whose precharge waits for tRAS

  function automatic logic [7:0] less_four(input logic [7:0] a);
    return (a > 8'd4) ? a - 8'd4 : 8'd0;
  endfunction

  always_ff @(posedge clk) begin
    for (int d = 1; d <= 3; d++) begin
      ccd_s_over[d] <= t_ccd_s > 8'(d);
      ccd_l_over[d] <= t_ccd_l > 8'(d);
      rrd_s_over[d] <= t_rrd_s > 8'(d);
      rrd_l_over[d] <= t_rrd_l > 8'(d);
      rtw_over[d]   <= t_rtw > 8'(d);
    end
    ccd_s_late    <= less_four(t_ccd_s);
    ccd_l_late    <= less_four(t_ccd_l);
    rrd_s_late    <= less_four(t_rrd_s);
    rrd_l_late    <= less_four(t_rrd_l);
    rtw_late      <= less_four(t_rtw);
    release_act_q <= 9'(t_ras) + 9'(t_rp) + 9'd1;
    release_rda_q <= 9'(t_rtp) + 9'(t_rp) + 9'd1;
    release_pre_q <= 9'(t_rp) + 9'd1;
  end

  assign release_tras = 9'(rda_act_wait) + 9'd2;

  // CANDIDATE

  typedef enum logic [1:0] {
    KIND_ACT = 2'd0,
    KIND_RD  = 2'd1,
    KIND_PRE = 2'd2
  } kind_t;

  typedef struct packed {
    logic                  valid;
    kind_t                 kind;
    logic [5:0]            bank;
    logic [17:0]           row;
    logic [6:0]            col;
    logic                  auto_pre;
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0]            seq;
    logic [6:0]            psum_row;
    logic                  accum;
    logic                  first;
    logic                  last;
    logic [2:0]            faw_used;   // ACTs of the rank in the window with this one
  } cand_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [5:0] bank;
  } recent_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] bank;
  } earlier_t;

  cand_t    claim_q;                     // candidate for slot c+1
  recent_t  own_now;                     // command of slot c
  earlier_t own_prev1_q;                 // slot c-1
  earlier_t own_prev2_q;                 // slot c-2

  assign own_now = '{valid: own_valid, kind: own_act ? KIND_ACT : (own_rd ? KIND_RD : KIND_PRE),
                     bank: own_bank};

  // HOST COMMAND AGAINST A CANDIDATE
  // Distance d in slots from the candidate to the host command (1 to 3).
  // Any host command that covers the candidate's bank cancels it.

  function automatic logic host_blocks(
    input kind_t      kind,
    input logic [5:0] bank,
    input int         d,
    input logic       h_act,
    input logic       h_col,
    input logic       h_wr,
    input logic       h_cover_or_pb,
    input logic [1:0] h_rank_mask,
    input logic [7:0] h_bg_mask,
    input logic [3:0] h_ba_mask
  );
    logic same_rank;
    logic same_group;
    logic same_bank;
    logic blocks;
    same_rank  = h_rank_mask[bank[5]];
    same_group = same_rank && h_bg_mask[bank[4:2]];
    same_bank  = same_group && h_ba_mask[bank[1:0]];
    blocks     = h_cover_or_pb && same_bank;
    if (kind == KIND_ACT) begin
      blocks = blocks || (h_act && same_rank && (rrd_s_over[d] || (same_group && rrd_l_over[d])));
    end
    if (kind == KIND_RD) begin
      blocks = blocks || (h_col && (ccd_s_over[d] || (same_group && ccd_l_over[d]) ||
                                    (h_wr && rtw_over[d])));
    end
    return blocks;
  endfunction

  // EXCLUDED BANKS
  // Bank state in the table and the queue lags the block's own commands by
  // up to four slots, so no second ACT or PRE goes to such a bank.

  function automatic logic in_flight(input logic [5:0] bank);
    return (claim_q.valid && (claim_q.bank == bank)) ||
           (own_now.valid && (own_now.bank == bank)) ||
           (own_prev1_q.valid && (own_prev1_q.bank == bank)) ||
           (own_prev2_q.valid && (own_prev2_q.bank == bank));
  endfunction

  // READ HOLD
  // rd_hold follows lw_rrst from the read lanes in the same cycle. It is
  // registered here to keep the lanes' outputs off the commit path. An RD
  // committed in that cycle stays live until the flush, which aborts it.
  logic hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= rd_hold;
    end
  end

  // SLOT T = c+2 IS FREE

  logic slot_free_q;                     // host part of slot c+2 is empty

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_q <= 1'b0;
    end else begin
      slot_free_q <= cl_empty;
    end
  end

  // PRECHARGE SWEEP
  // Unknown NDP banks and NDP rows that no window entry holds are closed in
  // NDP mode, every open or unknown NDP bank after it. The first such bank is
  // found in two levels of eight.

  logic [63:0] window_open_mask;
  logic [63:0] need_pre_q;
  logic        sweep_valid_q;
  logic [5:0]  sweep_bank_q;
  logic        all_known_q;
  logic        ndp_open_any_q;

  always_comb begin
    window_open_mask = '0;
    for (int k = 0; k < WINDOW; k++) begin
      if (win_valid[k] && win_opened[k]) begin
        window_open_mask[win_bank[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_pre_q     <= '0;
      all_known_q    <= 1'b0;
      ndp_open_any_q <= 1'b0;
    end else begin
      for (int b = 0; b < 64; b++) begin
        need_pre_q[b] <= bank_mask[b] && !in_flight(6'(b)) && (ndp_en || !released) &&
                         (!bank_known[b] || (bank_open[b] && !(ndp_en && window_open_mask[b])));
      end
      all_known_q    <= &(bank_known | ~bank_mask);
      ndp_open_any_q <= |(bank_open & bank_mask);
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] bits;
    logic [2:0] low;
    for (int i = 0; i < 8; i++) begin
      group_any[i] = |need_pre_q[8*i +: 8];
    end
    group = '0;
    for (int i = 7; i >= 0; i--) begin
      if (group_any[i]) begin
        group = 3'(i);
      end
    end
    bits = need_pre_q[8*group +: 8];
    low  = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        low = 3'(i);
      end
    end
    if (!rst_n) begin
      sweep_valid_q <= 1'b0;
      sweep_bank_q  <= '0;
    end else begin
      sweep_valid_q <= |group_any;
      sweep_bank_q  <= {group, low};
    end
  end

  // BACK-OFF AND PATIENCE

  logic [4:0] backoff_q;
  logic [2:0] backoff_step_q;
  logic [5:0] waiting_q;
  logic       patient;
  logic       commit;
  logic       host_cancel;

  assign patient = waiting_q >= 6'(PATIENCE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff_q      <= '0;
      backoff_step_q <= '0;
      waiting_q      <= '0;
    end else begin
      if (host_cancel) begin
        backoff_q      <= 5'd1 << backoff_step_q;
        backoff_step_q <= (backoff_step_q == 3'(BACKOFF_STEP)) ? backoff_step_q : backoff_step_q + 3'd1;
      end else if (backoff_q != 5'd0) begin
        backoff_q <= backoff_q - 5'd1;
      end
      if (commit) begin
        backoff_step_q <= '0;
      end
      if (commit || !(win_valid[0] || sweep_valid_q)) begin
        waiting_q <= '0;
      end else if (!patient) begin
        waiting_q <= waiting_q + 6'd1;
      end
    end
  end

  // CREDITS

  logic [CREDIT_BITS-1:0] credits_q;

  // FIRST STAGE: CHOOSE THE COMMAND FOR SLOT c+2

  logic              may_claim;
  logic              rd_try;
  logic              pre_try;
  logic [WINDOW-1:0] act_try;
  logic              act_any;
  logic [ENTRY_BITS-1:0] act_pick;
  logic [1:0][2:0]   faw_used;
  logic [1:0]        faw_room;
  logic              head_rank;
  logic [2:0]        head_group;
  logic              rd_near;
  logic              act_near;
  logic              pop_now;
  cand_t             choice;

  assign may_claim = slot_free_q && (backoff_q == 5'd0);
  assign head_rank  = win_bank[0][5];
  assign head_group = win_bank[0][4:2];

  // own RD or ACT one and two slots before c+2
  always_comb begin
    rd_near = (claim_q.valid && (claim_q.kind == KIND_RD)) ||
              (own_now.valid && (own_now.kind == KIND_RD) &&
               (ccd_s_over[2] || ((own_now.bank[5:2] == win_bank[0][5:2]) && ccd_l_over[2])));
    act_near = claim_q.valid && (claim_q.kind == KIND_ACT);
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [2:0] used;
      used = faw_count[r];
      if (claim_q.valid && (claim_q.kind == KIND_ACT) && (claim_q.bank[5] == 1'(r))) begin
        used = used + 3'd1;
      end
      if (own_now.valid && (own_now.kind == KIND_ACT) && (own_now.bank[5] == 1'(r))) begin
        used = used + 3'd1;
      end
      for (int p = 0; p < 4; p++) begin
        used = used + 3'(cl_act[p] && cl_rank_mask[p][r]);
      end
      faw_used[r] = used;
      faw_room[r] = used <= 3'd2;
    end
  end

  function automatic logic host_next_blocks(input kind_t kind, input logic [5:0] bank);
    logic blocks;
    blocks = 1'b0;
    for (int p = 0; p < 4; p++) begin
      blocks = blocks || host_blocks(kind, bank, 1, cl_act[p], cl_col[p], cl_wr[p],
                                     cl_cover[p] || cl_pb[p], cl_rank_mask[p], cl_bg_mask[p],
                                     cl_ba_mask[p]);
    end
    return blocks;
  endfunction

  always_comb begin
    rd_try = may_claim && ndp_en && !hold_q && (credits_q != '0) &&
             win_valid[0] && win_opened[0] && !head_fresh && lookup_hit &&
             rd_ok[win_bank[0]] && !rd_near &&
             !(claim_q.valid && (claim_q.bank == win_bank[0]) && (claim_q.kind != KIND_RD)) &&
             !(own_now.valid && (own_now.bank == win_bank[0]) && (own_now.kind != KIND_RD)) &&
             ((rd_worth[head_rank] && !bg_busy[{head_rank, head_group}]) || patient) &&
             rd_room[head_rank] &&
             !host_next_blocks(KIND_RD, win_bank[0]);

    pre_try = may_claim && sweep_valid_q && pre_ok[sweep_bank_q] && !in_flight(sweep_bank_q) &&
              pre_room[sweep_bank_q[5]] &&
              !host_next_blocks(KIND_PRE, sweep_bank_q);

    for (int k = 0; k < WINDOW; k++) begin
      logic rank;
      rank       = win_bank[k][5];
      act_try[k] = may_claim && ndp_en && !hold_q && all_known_q && !act_near &&
                   win_valid[k] && !win_opened[k] && !win_clash[k] && bank_mask[win_bank[k]] &&
                   act_ok[win_bank[k]] && !in_flight(win_bank[k]) &&
                   !(own_now.valid && (own_now.kind == KIND_ACT) && (own_now.bank[5] == rank) &&
                     (rrd_s_over[2] || ((own_now.bank[4:2] == win_bank[k][4:2]) && rrd_l_over[2]))) &&
                   faw_room[rank] &&
                   (guard_room[rank] > 16'(win_bursts[k] * BURST_SLOTS)) &&
                   (act_worth[rank] || patient) &&
                   !host_next_blocks(KIND_ACT, win_bank[k]);
    end

    act_any  = |act_try;
    act_pick = '0;
    for (int k = WINDOW - 1; k >= 0; k--) begin
      if (act_try[k]) begin
        act_pick = ENTRY_BITS'(k);
      end
    end
  end

  // the window moves down by one when the head's last RD commits this cycle
  assign pop_now = rd_commit && head_last_burst;

  always_comb begin
    choice = '0;
    if (rd_try) begin
      choice.valid    = 1'b1;
      choice.kind     = KIND_RD;
      choice.bank     = win_bank[0];
      choice.row      = win_row[0];
      choice.col      = head_col;
      choice.auto_pre = head_last_burst;
      choice.seq      = head_seq;
      choice.psum_row = head_psum_row;
      choice.accum    = head_accum;
      choice.first    = head_first;
      choice.last     = head_op_last;
    end else if (pre_try) begin
      choice.valid = 1'b1;
      choice.kind  = KIND_PRE;
      choice.bank  = sweep_bank_q;
      choice.seq   = active_seq;          // a late REF inside its tRP aborts the active operation
    end else if (act_any) begin
      choice.valid    = 1'b1;
      choice.kind     = KIND_ACT;
      choice.bank     = win_bank[act_pick];
      choice.row      = win_row[act_pick];
      choice.seq      = win_seq[act_pick];
      choice.entry    = act_pick - ENTRY_BITS'(pop_now);
      choice.faw_used = faw_used[win_bank[act_pick][5]] + 3'd1;
    end
  end

  // A candidate needs a free slot and window or sweep work, and an empty one is all zeros, so the
  // gate stays closed while neither the register nor its next value holds a candidate.
  logic claim_work;
  logic claim_clk;

  assign claim_work = may_claim && (sweep_valid_q || (ndp_en && !hold_q && (|win_valid)));

  ndp_clk_gate u_claim_gate (
    .clk         (clk),
    .enable      (!rst_n || claim_q.valid || claim_work),
    .test_enable (test_enable),
    .gclk        (claim_clk)
  );

  always_ff @(posedge claim_clk) begin
    if (!rst_n) begin
      claim_q <= '0;
    end else begin
      claim_q <= choice;
    end
  end

  // Candidates of the last three cycles, for the gates of the command registers. The ones after
  // reset hold those gates open while the registers without reset take the cleared candidate.
  logic [2:0] claim_trail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_trail_q <= '1;
    end else begin
      claim_trail_q <= {claim_trail_q[1:0], claim_q.valid};
    end
  end

  // SECOND STAGE: CHECK SLOTS T+2 AND T+3 AND COMMIT
  // The check of slot T+3 reads the snoop port register directly, which is
  // the one-cycle cancel path.

  logic cancel_far;
  logic faw_cancel;
  logic stale;
  logic gate;
  logic [2:0] host_acts_late;

  always_comb begin
    cancel_far     = 1'b0;
    host_acts_late = '0;
    for (int p = 0; p < 4; p++) begin
      cancel_far = cancel_far ||
                   host_blocks(claim_q.kind, claim_q.bank, 2, cl_act[p], cl_col[p], cl_wr[p],
                               cl_cover[p] || cl_pb[p], cl_rank_mask[p], cl_bg_mask[p],
                               cl_ba_mask[p]) ||
                   host_blocks(claim_q.kind, claim_q.bank, 3, raw_act[p], raw_col[p], raw_wr[p],
                               raw_cover[p] || raw_pb[p], raw_rank_mask[p], raw_bg_mask[p],
                               raw_ba_mask[p]);
      host_acts_late = host_acts_late + 3'(cl_act[p] && cl_rank_mask[p][claim_q.bank[5]]) +
                                        3'(raw_act[p] && raw_rank_mask[p][claim_q.bank[5]]);
    end
    faw_cancel = (claim_q.kind == KIND_ACT) && ((4'(claim_q.faw_used) + 4'(host_acts_late)) > 4'd4);

    // the queue may have moved under the candidate
    case (claim_q.kind)
      KIND_RD: stale = !win_valid[0] || (win_bank[0] != claim_q.bank) ||
                       (head_seq != claim_q.seq) || (head_col != claim_q.col);
      KIND_ACT: stale = !win_valid[claim_q.entry] || win_opened[claim_q.entry] ||
                        win_clash[claim_q.entry] || (win_bank[claim_q.entry] != claim_q.bank) ||
                        (win_seq[claim_q.entry] != claim_q.seq) || (win_row[claim_q.entry] != claim_q.row);
      default: stale = 1'b0;
    endcase
    gate = ((claim_q.kind != KIND_PRE) && (hold_q || !ndp_en)) || (!ndp_en && released);

    host_cancel = claim_q.valid && !stale && !gate && (cancel_far || faw_cancel);
    commit      = claim_q.valid && !stale && !gate && !cancel_far && !faw_cancel;
  end

  assign claim_bank = claim_q.bank;
  assign rd_commit  = commit && (claim_q.kind == KIND_RD);
  assign act_commit = commit && (claim_q.kind == KIND_ACT);
  assign act_entry  = claim_q.entry;

  // An opened entry whose bank is closed, or for the head whose bank holds another row (after a
  // host ACT to it), goes back to unopened, so that the sweep closes the bank and the entry is
  // activated again. lookup_hit is one cycle behind the head and two behind the block's ACT, which
  // head_fresh and the bank's commands in flight cover.
  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      unopen[k] = win_valid[k] && win_opened[k] && !in_flight(win_bank[k]) &&
                  (!bank_open[win_bank[k]] || ((k == 0) && !head_fresh && !lookup_hit));
    end
  end

  // COMMAND WORD

  function automatic logic [63:0] encode(input kind_t kind, input logic [5:0] bank,
                                         input logic [17:0] row, input logic [6:0] col,
                                         input logic auto_pre);
    logic [15:0] first;
    logic [15:0] second;
    logic [1:0]  select;
    select = bank[5] ? 2'b01 : 2'b10;             // {CS1_n, CS0_n}
    second = '1;
    case (kind)
      KIND_ACT: begin
        first  = {select, 3'b111, bank[4:2], bank[1:0], row[3:0], 2'b00};
        second = {2'b11, row[17:4]};
      end
      KIND_RD: begin
        first  = {select, 3'b111, bank[4:2], bank[1:0], 1'b1, 5'b11101};
        second = {2'b11, 3'b111, !auto_pre, 1'b1, col, 2'b00};
      end
      default: begin
        first  = {select, 3'b110, bank[4:2], bank[1:0], 1'b1, 5'b11011};
      end
    endcase
    return {16'hffff, 16'hffff, second, first};
  endfunction

  // The command registers follow the candidate one cycle late and the history two and three
  // cycles late, so each changes only within that many cycles of a candidate.
  logic command_clk;
  logic history_clk;

  ndp_clk_gate u_command_gate (
    .clk         (clk),
    .enable      (!rst_n || claim_q.valid || claim_trail_q[0]),
    .test_enable (test_enable),
    .gclk        (command_clk)
  );

  ndp_clk_gate u_history_gate (
    .clk         (clk),
    .enable      (!rst_n || (|claim_trail_q)),
    .test_enable (test_enable),
    .gclk        (history_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      cmd_out   <= '1;
      cmd_claim <= 1'b0;
      own_valid <= 1'b0;
      own_act   <= 1'b0;
      own_rd    <= 1'b0;
      own_auto  <= 1'b0;
      own_pre   <= 1'b0;
    end else begin
      cmd_out   <= commit ? encode(claim_q.kind, claim_q.bank, claim_q.row, claim_q.col,
                                   claim_q.auto_pre) : '1;
      cmd_claim <= commit;
      own_valid <= commit;
      own_act   <= commit && (claim_q.kind == KIND_ACT);
      own_rd    <= commit && (claim_q.kind == KIND_RD);
      own_auto  <= commit && (claim_q.kind == KIND_RD) && claim_q.auto_pre;
      own_pre   <= commit && (claim_q.kind == KIND_PRE);
    end
  end

  always_ff @(posedge command_clk) begin
    own_bank <= claim_q.bank;
    own_row  <= claim_q.row;
    own_seq  <= claim_q.seq;
  end

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      own_prev1_q <= '0;
      own_prev2_q <= '0;
    end else begin
      own_prev1_q <= '{valid: own_valid, bank: own_bank};
      own_prev2_q <= own_prev1_q;
    end
  end

  // TAG FIFO AND CREDITS

  // A tag stays live from its RD until the merge returns its credit, so that
  // a flush names every read whose data the merge has not consumed. Credits
  // come back in tag order and no entry is rewritten before its credit.
  logic [CREDITS-1:0][11:0]  tag_mem;
  logic [CREDITS-1:0]        tag_live_q;
  logic [TAG_BITS-1:0]       tag_write_q;
  logic [TAG_BITS-1:0]       tag_read_q;
  logic [TAG_BITS-1:0]       tag_retire_q;
  logic [CREDIT_BITS-1:0]    tag_count_q;
  logic                      tag_push;
  logic                      tag_take;

  assign tag_push = rd_commit;
  assign tag_take = tag_pop && (tag_count_q != '0);

  function automatic logic [TAG_BITS-1:0] tag_next(input logic [TAG_BITS-1:0] p);
    return (32'(p) == CREDITS - 1) ? '0 : p + TAG_BITS'(1);
  endfunction

  // An RD candidate stands for the late commit in the gate enables
  logic rd_claimed;

  assign rd_claimed = claim_q.valid && (claim_q.kind == KIND_RD);

  for (genvar entry = 0; entry < CREDITS; entry++) begin : g_tag
    logic        tag_clk;
    logic [11:0] tag_word;

    ndp_clk_gate u_tag_gate (
      .clk         (clk),
      .enable      (!rst_n || (rd_claimed && (tag_write_q == TAG_BITS'(entry)))),
      .test_enable (test_enable),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (tag_push && (tag_write_q == TAG_BITS'(entry))) begin
        tag_word <= {claim_q.seq, claim_q.psum_row, claim_q.accum, claim_q.first, claim_q.last};
      end
    end

    assign tag_mem[entry] = tag_word;
  end

  logic tag_state_clk;

  ndp_clk_gate u_tag_state_gate (
    .clk         (clk),
    .enable      (!rst_n || rd_flush || rd_claimed || tag_pop || credit_return),
    .test_enable (test_enable),
    .gclk        (tag_state_clk)
  );

  always_ff @(posedge tag_state_clk) begin
    if (!rst_n || rd_flush) begin
      tag_write_q  <= '0;
      tag_read_q   <= '0;
      tag_retire_q <= '0;
      tag_count_q  <= '0;
      tag_live_q   <= '0;
      credits_q    <= CREDIT_BITS'(CREDITS);
    end else begin
      if (credit_return) begin
        tag_retire_q             <= tag_next(tag_retire_q);
        tag_live_q[tag_retire_q] <= 1'b0;
      end
      if (tag_push) begin
        tag_write_q             <= tag_next(tag_write_q);
        tag_live_q[tag_write_q] <= 1'b1;
      end
      if (tag_take) begin
        tag_read_q <= tag_next(tag_read_q);
      end
      tag_count_q <= tag_count_q + CREDIT_BITS'(tag_push) - CREDIT_BITS'(tag_take);
      credits_q   <= credits_q - CREDIT_BITS'(tag_push) + CREDIT_BITS'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && !rd_flush) begin
      assert (!(credit_return && !tag_live_q[tag_retire_q]))
        else $error("issue: credit returned without a live tag");
    end
  end

  logic [11:0] tag_head;

  always_comb begin
    tag_head = '0;
    for (int i = 0; i < CREDITS; i++) begin
      if (tag_read_q == TAG_BITS'(i)) begin
        tag_head = tag_mem[i];
      end
    end
  end

  assign tag_valid = tag_count_q != '0;
  assign {tag_seq, tag_row, tag_accum, tag_first, tag_last} = tag_head;

  always_ff @(posedge clk) begin
    logic [3:0] live_seq;
    live_seq = '0;
    for (int i = 0; i < CREDITS; i++) begin
      if (tag_live_q[i]) begin
        live_seq[tag_mem[i][11:10]] = 1'b1;
      end
    end
    if (claim_q.valid && (claim_q.kind == KIND_RD)) begin
      live_seq[claim_q.seq] = 1'b1;
    end
    if (!rst_n) begin
      seq_busy       <= '0;
      flush_seq_mask <= '0;
    end else begin
      seq_busy       <= live_seq;
      flush_seq_mask <= rd_flush ? live_seq : 4'd0;
    end
  end

  // LATE CONFLICTS
  // Host commands of slot c+3 against the block's RDs and ACTs of slot c
  // and before. Distances of 3 should have been cancelled and are checked
  // all the same.
  //
  // The block's RDs and ACTs are kept as wait counts, because a large tCCD_L
  // or tRRD_L can reach past any short list of recent commands. RDs count per
  // sequence for tCCD_S and tRTW and per bank group for tCCD_L, ACTs per rank
  // for tRRD_S and per bank group for tRRD_L. The block's own commands keep
  // these rules among themselves, so only the newest RD or ACT of a group or
  // rank can be touched.

  logic [3:0][7:0]  rd_bus_wait_q;        // per sequence, tCCD_S
  logic [3:0][7:0]  rd_turn_wait_q;       // per sequence, tRTW
  logic [15:0][7:0] rd_group_wait_q;      // per {rank, BG}, tCCD_L
  logic [15:0][1:0] rd_group_seq_q;
  logic [15:0][7:0] act_group_wait_q;     // per {rank, BG}, tRRD_L
  logic [15:0][1:0] act_group_seq_q;
  logic [1:0][7:0]  act_rank_wait_q;      // per rank, tRRD_S
  logic [1:0][1:0]  act_rank_seq_q;

  function automatic logic [7:0] count_down(input logic [7:0] a);
    return (a == 8'd0) ? 8'd0 : a - 8'd1;
  endfunction

  // Each sequence, bank group and rank has a gate of its own, open for its RD or ACT and while its
  // counts run down.
  for (genvar s = 0; s < 4; s++) begin : g_seq_wait
    logic       wait_clk;
    logic       seq_rd;
    logic [7:0] bus_wait;
    logic [7:0] turn_wait;

    assign seq_rd = own_valid && own_rd && (own_seq == 2'(s));

    ndp_clk_gate u_wait_gate (
      .clk         (clk),
      .enable      (!rst_n || seq_rd || (bus_wait != 8'd0) || (turn_wait != 8'd0)),
      .test_enable (test_enable),
      .gclk        (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      if (!rst_n) begin
        bus_wait  <= '0;
        turn_wait <= '0;
      end else if (seq_rd) begin
        bus_wait  <= ccd_s_late;
        turn_wait <= rtw_late;
      end else begin
        bus_wait  <= count_down(bus_wait);
        turn_wait <= count_down(turn_wait);
      end
    end

    assign rd_bus_wait_q[s]  = bus_wait;
    assign rd_turn_wait_q[s] = turn_wait;
  end

  for (genvar g = 0; g < 16; g++) begin : g_group_wait
    logic       wait_clk;
    logic       group_rd;
    logic       group_act;
    logic [7:0] group_wait;
    logic [1:0] group_seq;
    logic [7:0] act_wait;
    logic [1:0] act_seq;

    assign group_rd  = own_valid && own_rd && (own_bank[5:2] == 4'(g));
    assign group_act = own_valid && own_act && (own_bank[5:2] == 4'(g));

    ndp_clk_gate u_wait_gate (
      .clk         (clk),
      .enable      (!rst_n || group_rd || group_act || (group_wait != 8'd0) || (act_wait != 8'd0)),
      .test_enable (test_enable),
      .gclk        (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      if (!rst_n) begin
        group_wait <= '0;
        act_wait   <= '0;
      end else begin
        group_wait <= group_rd ? ccd_l_late : count_down(group_wait);
        act_wait   <= group_act ? rrd_l_late : count_down(act_wait);
      end
    end

    always_ff @(posedge wait_clk) begin
      if (group_rd) begin
        group_seq <= own_seq;
      end
      if (group_act) begin
        act_seq <= own_seq;
      end
    end

    assign rd_group_wait_q[g]  = group_wait;
    assign rd_group_seq_q[g]   = group_seq;
    assign act_group_wait_q[g] = act_wait;
    assign act_group_seq_q[g]  = act_seq;
  end

  for (genvar r = 0; r < 2; r++) begin : g_rank_wait
    logic       wait_clk;
    logic       rank_act;
    logic [7:0] act_wait;
    logic [1:0] act_seq;

    assign rank_act = own_valid && own_act && (own_bank[5] == 1'(r));

    ndp_clk_gate u_wait_gate (
      .clk         (clk),
      .enable      (!rst_n || rank_act || (act_wait != 8'd0)),
      .test_enable (test_enable),
      .gclk        (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      if (!rst_n) begin
        act_wait <= '0;
      end else begin
        act_wait <= rank_act ? rrd_s_late : count_down(act_wait);
      end
    end

    always_ff @(posedge wait_clk) begin
      if (rank_act) begin
        act_seq <= own_seq;
      end
    end

    assign act_rank_wait_q[r] = act_wait;
    assign act_rank_seq_q[r]  = act_seq;
  end

  logic [3:0] late_mask;
  logic [3:0] late_here;                 // late host commands of the claim copy by position

  always_comb begin
    late_mask = late_seq_mask;
    late_here = '0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (cl_col[p] && ((rd_bus_wait_q[s] != 8'd0) || (cl_wr[p] && (rd_turn_wait_q[s] != 8'd0)))) begin
          late_mask[s] = 1'b1;
          late_here[p] = 1'b1;
        end
      end
      for (int g = 0; g < 16; g++) begin
        if (cl_col[p] && cl_rank_mask[p][g / 8] && cl_bg_mask[p][g % 8] && (rd_group_wait_q[g] != 8'd0)) begin
          late_mask[rd_group_seq_q[g]] = 1'b1;
          late_here[p] = 1'b1;
        end
      end
      for (int g = 0; g < 16; g++) begin
        if (cl_act[p] && cl_rank_mask[p][g / 8] && cl_bg_mask[p][g % 8] && (act_group_wait_q[g] != 8'd0)) begin
          late_mask[act_group_seq_q[g]] = 1'b1;
          late_here[p] = 1'b1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (cl_act[p] && cl_rank_mask[p][r] && (act_rank_wait_q[r] != 8'd0)) begin
          late_mask[act_rank_seq_q[r]] = 1'b1;
          late_here[p] = 1'b1;
        end
      end
      if (own_valid && own_rd && cl_col[p] &&
          (ccd_s_over[3] || (cl_wr[p] && rtw_over[3]) ||
           (cl_rank_mask[p][own_bank[5]] && cl_bg_mask[p][own_bank[4:2]] && ccd_l_over[3]))) begin
        late_mask[own_seq] = 1'b1;
        late_here[p] = 1'b1;
      end
      if (own_valid && own_act && cl_act[p] && cl_rank_mask[p][own_bank[5]] &&
          (rrd_s_over[3] || (cl_bg_mask[p][own_bank[4:2]] && rrd_l_over[3]))) begin
        late_mask[own_seq] = 1'b1;
        late_here[p] = 1'b1;
      end
    end
  end

  // LATE CONFLICT COUNT
  // The bank table reports a host word two cycles after the claim copy, so
  // the flags found here are delayed to meet it and each host command is
  // counted once. A command on clock 3 is always a split ACT, RD or WR,
  // which the table copy holds at position 0 of the next word.

  logic [3:0] late_here_q1;
  logic [3:0] late_here_q2;
  logic       late_split_q3;
  logic [3:0] late_word;
  logic [2:0] late_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_here_q1  <= '0;
      late_here_q2  <= '0;
      late_split_q3 <= 1'b0;
    end else begin
      late_here_q1  <= late_here;
      late_here_q2  <= late_here_q1;
      late_split_q3 <= late_here_q2[3];
    end
  end

  always_comb begin
    late_word    = late_command | {1'b0, late_here_q2[2:0]};
    late_word[0] = late_word[0] || late_split_q3;
    late_count   = 3'(late_word[0]) + 3'(late_word[1]) + 3'(late_word[2]) + 3'(late_word[3]);
  end

  // PROTOCOL ERRORS

  logic protocol_d;

  always_comb begin
    protocol_d = 1'b0;
    for (int p = 0; p < 4; p++) begin
      protocol_d = protocol_d || (cl_pb[p] && bank_mask[cl_bank[p]]) || cl_cs_error[p];
    end
    protocol_d = protocol_d && ndp_en;
  end

  // STATUS
  // RELEASED holds until NDP mode is set again, so that host rows opened in
  // the released banks neither clear it nor draw a PRE from the sweep.
  // The block's command reaches ndp_open_any_q two cycles after its slot,
  // so RELEASED also waits for the commands of the last two slots.
  // rda_act_wait stops at 255, so each ACT also loads tRAS plus tRP, before
  // which the precharge of its row cannot end.

  logic [8:0] release_wait_q;
  logic [8:0] release_wait_d;
  logic [8:0] release_claim;             // wait after the candidate's command

  always_comb begin
    case (claim_q.kind)
      KIND_ACT: release_claim = release_act_q;
      KIND_PRE: release_claim = release_pre_q;
      default:  release_claim = claim_q.auto_pre ? release_rda_q : 9'd0;
    endcase
    release_wait_d = (release_wait_q != 9'd0) ? release_wait_q - 9'd1 : 9'd0;
    if (own_valid && own_auto && (release_tras > release_wait_d)) begin
      release_wait_d = release_tras;
    end
    if (commit && (release_claim > release_wait_d)) begin
      release_wait_d = release_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_inc      <= '0;
      conflict_abort    <= 1'b0;
      conflict_seq_mask <= '0;
      protocol_inc      <= 1'b0;
      protocol_abort    <= 1'b0;
      cancel_inc        <= 1'b0;
      release_wait_q    <= '0;
      released          <= 1'b1;
    end else begin
      conflict_inc      <= late_count;
      conflict_abort    <= |late_mask;
      conflict_seq_mask <= late_mask;
      protocol_inc      <= protocol_d;
      protocol_abort    <= protocol_d;
      cancel_inc        <= host_cancel;
      release_wait_q    <= release_wait_d;
      released <= !ndp_en && (released || (!ndp_open_any_q && all_known_q && (release_wait_q == 9'd0) &&
                                           !claim_q.valid && !cmd_claim && !own_prev1_q.valid));
    end
  end

endmodule
