// Per-bank state and DDR5 timing of both ranks, fed by host and block commands.
module ndp_bank_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,       // holds the unit's clock gates open: scan_en | test_mode

  // host commands of slot c+3 in cycle c, taken into the table in cycle c+1
  input  logic [3:0]       bt_act,
  input  logic [3:0]       bt_rd,
  input  logic [3:0]       bt_wr,
  input  logic [3:0]       bt_auto,
  input  logic [3:0]       bt_pre,
  input  logic [3:0]       bt_ref,
  input  logic [3:0][1:0]  bt_rank_mask,
  input  logic [3:0][7:0]  bt_bg_mask,
  input  logic [3:0][3:0]  bt_ba_mask,
  input  logic [2:0][17:0] bt_row,
  input  logic [3:0]       cl_act,          // claim copy of slot c+3, only clock 3 is read

  // block command of slot c in cycle c
  input  logic             own_valid,
  input  logic             own_act,
  input  logic             own_rd,
  input  logic             own_auto,
  input  logic             own_pre,
  input  logic [5:0]       own_bank,
  input  logic [17:0]      own_row,
  input  logic [1:0]       own_seq,
  input  logic [5:0]       claim_bank,     // bank of the block's command for slot c+1

  input  logic [7:0]       t_rcd,
  input  logic [7:0]       t_rp,
  input  logic [7:0]       t_ras,
  input  logic [7:0]       t_rtp,
  input  logic [7:0]       t_ccd_s,
  input  logic [7:0]       t_ccd_l,
  input  logic [7:0]       t_rrd_s,
  input  logic [7:0]       t_rrd_l,
  input  logic [7:0]       t_faw,
  input  logic [7:0]       t_wtr_l,
  input  logic [7:0]       t_wr,
  input  logic [7:0]       t_wtr_s,
  input  logic [7:0]       t_rfc,

  input  logic [5:0]       lookup_bank,
  input  logic [17:0]      lookup_row,
  input  logic [5:0]       window_bank,
  input  logic [17:0]      window_row,

  // legal for slot c+2 in cycle c
  output logic [63:0]      act_ok,
  output logic [63:0]      rd_ok,
  output logic [63:0]      pre_ok,
  output logic [1:0][2:0]  faw_count,
  output logic [63:0]      bank_open,
  output logic [63:0]      bank_known,
  output logic             lookup_hit,
  output logic             window_hit,     // the host holds the result window row open
  output logic [7:0]       rda_act_wait,   // act timer load of the block's RDA of slot c, 255 at most
  output logic [3:0]       late_seq_mask,
  output logic [3:0]       late_command    // host commands of the late word by position
);

  // Every load that the 8-bit fields can give is kept. A field plus 2 needs 9 bits, and the ACT
  // timer of a bank takes the host's tRP plus tWR plus 2, which needs 10.
  typedef logic [8:0] timer_t;
  typedef logic [9:0] act_timer_t;

  localparam timer_t TIMER_RESET = 9'd255;

  function automatic logic [7:0] less_one(input logic [7:0] a);
    return (a == 8'd0) ? 8'd0 : a - 8'd1;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic timer_t count_down(input timer_t a);
    return (a == '0) ? '0 : a - 9'd1;
  endfunction

  function automatic act_timer_t act_count_down(input act_timer_t a);
    return (a == '0) ? '0 : a - 10'd1;
  endfunction

  function automatic timer_t later(input timer_t a, input timer_t b);
    return (a > b) ? a : b;
  endfunction

  // LOAD VALUES
  // Host values are counted from slot c+2 and land in cycle c+1, so they
  // carry 1 more cycle (2 when the word has a command on a later clock).
  // Block values are counted from slot c and carry 1 less. All are
  // registered from the timing fields, up to three stages deep, so that no
  // sum of fields limits the clock.

  typedef struct packed {
    timer_t early;                      // host command on clock 0
    timer_t late;                       // host command on a later clock
  } host_value_t;

  typedef struct packed {
    act_timer_t early;
    act_timer_t late;
  } host_act_value_t;

  function automatic host_value_t host_value(input logic [7:0] t);
    host_value_t v;
    v.early = timer_t'(t) + 9'd1;
    v.late  = timer_t'(t) + 9'd2;
    return v;
  endfunction

  logic [7:0]      rtp_wr_q;
  timer_t          act_base_q;
  logic [7:0]      pre_base_q;
  logic [7:0]      bg_write_base_q;
  host_act_value_t host_act_value;
  host_value_t     host_rd_value;
  host_value_t     host_pre_value;
  host_value_t     host_bg_col_value;
  host_value_t     host_bg_write_value;
  host_value_t     host_bg_act_value;
  host_value_t     host_rank_act_value;
  host_value_t     host_rank_write_value;
  host_value_t     host_bus_value;
  timer_t          host_faw_value;       // an ACT that starts in its own slot
  logic [7:0]      own_pre_act_value;    // act timer after PRE
  logic [7:0]      own_rcd_value;
  logic [7:0]      own_ras_value;
  logic [7:0]      own_rtp_value;
  logic [7:0]      own_ccd_l_value;
  logic [7:0]      own_rrd_l_value;
  logic [7:0]      own_rrd_s_value;
  logic [7:0]      own_ccd_s_value;
  logic [7:0]      own_faw_value;
  host_value_t     bg_act_both_value;    // host and block ACT in one bank group
  host_value_t     rank_act_both_value;
  logic [1:0]      bg_act_long_value;    // host tRRD_L load above 2, by {late, early}
  logic [1:0]      rank_act_long_value;

  always_ff @(posedge clk) begin
    rtp_wr_q              <= larger(t_rtp, t_wr);
    act_base_q            <= later(timer_t'(t_rfc), timer_t'(t_rp) + timer_t'(rtp_wr_q));
    pre_base_q            <= larger(t_ras, rtp_wr_q);
    bg_write_base_q       <= larger(t_ccd_l, t_wtr_l);
    host_act_value        <= '{early: act_timer_t'(act_base_q) + 10'd1,
                               late: act_timer_t'(act_base_q) + 10'd2};
    host_rd_value         <= host_value(t_rcd);
    host_pre_value        <= host_value(pre_base_q);
    host_bg_col_value     <= host_value(t_ccd_l);
    host_bg_write_value   <= host_value(bg_write_base_q);
    host_bg_act_value     <= host_value(t_rrd_l);
    host_rank_act_value   <= host_value(t_rrd_s);
    host_rank_write_value <= host_value(t_wtr_s);
    host_bus_value        <= host_value(t_ccd_s);
    host_faw_value        <= timer_t'(t_faw) + 9'd1;
    own_pre_act_value     <= less_one(t_rp);
    own_rcd_value         <= less_one(t_rcd);
    own_ras_value         <= less_one(t_ras);
    own_rtp_value         <= less_one(t_rtp);
    own_ccd_l_value       <= less_one(t_ccd_l);
    own_rrd_l_value       <= less_one(t_rrd_l);
    own_rrd_s_value       <= less_one(t_rrd_s);
    own_ccd_s_value       <= less_one(t_ccd_s);
    own_faw_value         <= less_one(t_faw);
    bg_act_both_value     <= '{early: later(host_bg_act_value.early, timer_t'(own_rrd_l_value)),
                               late: later(host_bg_act_value.late, timer_t'(own_rrd_l_value))};
    rank_act_both_value   <= '{early: later(host_rank_act_value.early, timer_t'(own_rrd_s_value)),
                               late: later(host_rank_act_value.late, timer_t'(own_rrd_s_value))};
    bg_act_long_value     <= {host_bg_act_value.late > 9'd2, host_bg_act_value.early > 9'd2};
    rank_act_long_value   <= {host_rank_act_value.late > 9'd2, host_rank_act_value.early > 9'd2};
  end

  // HOST HITS
  // The host word is decoded into bank, bank group and rank hits and
  // registered, so that the table takes host commands one cycle after the
  // table copy and every entry sees a registered bit.

  logic [63:0]      hit_act_d;
  logic [63:0]      hit_col_d;
  logic [63:0]      hit_close_d;
  logic [63:0]      hit_pre_ref_d;
  logic [63:0]      hit_ref_d;
  logic [63:0]      hit_late_row_d;        // an ACT on clock 1 or 2
  logic [15:0]      group_col_d;
  logic [15:0]      group_write_d;
  logic [15:0]      group_act_d;
  logic [15:0]      group_act_late_d;      // an ACT of the group on clock 1 to 3
  logic [1:0][3:0]  rank_act_d;
  logic [1:0]       rank_write_d;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      logic [3:0] hit;
      for (int p = 0; p < 4; p++) begin
        hit[p] = bt_rank_mask[p][b / 32] && bt_bg_mask[p][(b / 4) % 8] && bt_ba_mask[p][b % 4];
      end
      hit_act_d[b]      = |(bt_act & hit);
      hit_col_d[b]      = |((bt_rd | bt_wr) & hit);
      hit_close_d[b]    = |((bt_pre | bt_ref | bt_auto) & hit);
      hit_pre_ref_d[b]  = |((bt_pre | bt_ref) & hit);
      hit_ref_d[b]      = |(bt_ref & hit);
      hit_late_row_d[b] = |(bt_act[2:1] & hit[2:1]);
    end
    for (int g = 0; g < 16; g++) begin
      logic [3:0] hit;
      for (int p = 0; p < 4; p++) begin
        hit[p] = bt_rank_mask[p][g / 8] && bt_bg_mask[p][g % 8];
      end
      group_col_d[g]   = |((bt_rd | bt_wr) & hit);
      group_write_d[g] = |(bt_wr & hit);
      group_act_d[g]   = |(bt_act & hit);
      group_act_late_d[g] = |(bt_act[3:1] & hit[3:1]);
    end
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 4; p++) begin
        rank_act_d[r][p] = bt_act[p] && bt_rank_mask[p][r];
      end
      rank_write_d[r] = |(bt_wr & {bt_rank_mask[3][r], bt_rank_mask[2][r], bt_rank_mask[1][r],
                                   bt_rank_mask[0][r]});
    end
  end

  logic [63:0]      hit_act_q;
  logic [63:0]      hit_col_q;
  logic [63:0]      hit_close_q;
  logic [63:0]      hit_pre_ref_q;
  logic [63:0]      hit_ref_q;
  logic [63:0]      hit_late_row_q;
  logic [15:0]      group_col_q;
  logic [15:0]      group_write_q;
  logic [15:0]      group_act_q;
  logic [15:0]      group_act_late_q;
  logic [1:0][3:0]  rank_act_q;
  logic [1:0]       rank_write_q;
  logic             bus_col_q;
  logic             word_late_q;
  logic             act_carried_q;         // the ACT at position 0 started on clock 3 of the slot before
  logic [17:0]      row_early_q;
  logic [3:0]       pos_pre_q;             // PRE of any form by position
  logic [3:0]       pos_ref_q;
  logic [3:0][1:0]  pos_rank_q;
  logic [3:0][7:0]  pos_bg_q;
  logic [3:0][3:0]  pos_ba_q;
  logic [17:0]      row_late_q;

  // Every hit register loads zero from a word without a command, so the gate opens for a word
  // with one and for the cycle after it, which clears them.
  logic host_word;
  logic host_word_q;
  logic carry_act_q;                       // the next word's position 0 is a carried ACT
  logic hit_clk;

  assign host_word = |{bt_act, bt_rd, bt_wr, bt_auto, bt_pre, bt_ref};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_word_q <= 1'b0;
      carry_act_q <= 1'b0;
    end else begin
      host_word_q <= host_word;
      carry_act_q <= cl_act[3];
    end
  end

  ndp_clk_gate u_hit_gate (
    .clk         (clk),
    .enable      (!rst_n || host_word || host_word_q),
    .test_enable (test_enable),
    .gclk        (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (!rst_n) begin
      hit_act_q      <= '0;
      hit_col_q      <= '0;
      hit_close_q    <= '0;
      hit_pre_ref_q  <= '0;
      hit_ref_q      <= '0;
      hit_late_row_q <= '0;
      group_col_q    <= '0;
      group_write_q  <= '0;
      group_act_q    <= '0;
      group_act_late_q <= '0;
      rank_act_q     <= '0;
      rank_write_q   <= '0;
      bus_col_q      <= 1'b0;
      word_late_q    <= 1'b0;
      act_carried_q  <= 1'b0;
    end else begin
      hit_act_q      <= hit_act_d;
      hit_col_q      <= hit_col_d;
      hit_close_q    <= hit_close_d;
      hit_pre_ref_q  <= hit_pre_ref_d;
      hit_ref_q      <= hit_ref_d;
      hit_late_row_q <= hit_late_row_d;
      group_col_q    <= group_col_d;
      group_write_q  <= group_write_d;
      group_act_q    <= group_act_d;
      group_act_late_q <= group_act_late_d;
      rank_act_q     <= rank_act_d;
      rank_write_q   <= rank_write_d;
      bus_col_q      <= |(bt_rd | bt_wr);
      word_late_q    <= |{bt_act[3:1], bt_rd[3:1], bt_wr[3:1], bt_pre[3:1], bt_ref[3:1]};
      act_carried_q  <= bt_act[0] && carry_act_q;
    end
  end

  always_ff @(posedge hit_clk) begin
    if (!rst_n) begin
      pos_pre_q <= '0;
      pos_ref_q <= '0;
    end else begin
      pos_pre_q <= bt_pre;
      pos_ref_q <= bt_ref;
    end
  end

  always_ff @(posedge clk) begin
    pos_rank_q <= bt_rank_mask;
    pos_bg_q   <= bt_bg_mask;
    pos_ba_q   <= bt_ba_mask;
  end

  // A carried ACT at position 0 can share its word with an ACT on clock 1, but
  // an ACT on clock 1 leaves no start on clock 2.
  always_ff @(posedge clk) begin
    row_early_q <= bt_row[0];
    row_late_q  <= bt_act[1] ? bt_row[1] : bt_row[2];
  end

  function automatic timer_t pick(input host_value_t v, input logic late);
    return late ? v.late : v.early;
  endfunction

  act_timer_t host_act_load;
  timer_t     host_rd_load;
  timer_t     host_pre_load;
  timer_t     host_bg_col_load;
  timer_t     host_bg_write_load;
  timer_t     host_rank_write_load;
  timer_t     host_bus_load;

  assign host_act_load        = word_late_q ? host_act_value.late : host_act_value.early;
  assign host_rd_load         = pick(host_rd_value, word_late_q);
  assign host_pre_load        = pick(host_pre_value, word_late_q);
  assign host_bg_col_load     = pick(host_bg_col_value, word_late_q);
  assign host_bg_write_load   = pick(host_bg_write_value, word_late_q);
  assign host_rank_write_load = pick(host_rank_write_value, word_late_q);
  assign host_bus_load        = pick(host_bus_value, word_late_q);

  // BLOCK COMMAND
  // A block command touches one bank, so its load is compared once against
  // that bank's timer. A timer takes a load at least as large as its
  // present value, which keeps the decrement out of the compare.

  logic [63:0] own_hit;
  logic        own_close_cmd;
  logic        own_pre_cmd;
  timer_t      own_act_load;               // act timer after PRE or RDA
  logic [7:0]  own_pre_load;               // pre timer after ACT or RD
  act_timer_t  own_act_timer;
  timer_t      own_pre_timer;
  logic        own_act_takes;
  logic        own_pre_takes;
  logic        host_act_wins;              // the host's act load is the larger
  logic        host_pre_wins;
  timer_t      rda_act_value_q;            // act timer after RDA

  assign own_close_cmd = own_pre || own_auto;
  assign own_pre_cmd   = own_act || own_rd;
  assign own_act_load  = own_auto ? rda_act_value_q : timer_t'(own_pre_act_value);
  assign own_pre_load  = own_act ? own_ras_value : own_rtp_value;
  assign host_act_wins = host_act_load >= act_timer_t'(own_act_load);
  assign host_pre_wins = host_pre_load >= timer_t'(own_pre_load);

  act_timer_t [63:0] act_timer_q;
  timer_t [63:0]     rd_timer_q;
  timer_t [63:0]     pre_timer_q;

  // The precharge of an RDA waits for tRAS as well as tRTP. The wait is taken
  // from the bank's pre timer one cycle ahead, through the claim's bank, so
  // that the lookup stays out of the load path.
  timer_t claim_pre_timer;
  timer_t rtp_limit_q;                     // a pre timer above this outlasts tRTP
  timer_t rtp_rp_q;                        // tRTP plus tRP, less one
  timer_t rp_step_q;                       // tRP less two, modulo 512

  always_comb begin
    claim_pre_timer = '0;
    for (int b = 0; b < 64; b++) begin
      if (claim_bank == 6'(b)) begin
        claim_pre_timer = pre_timer_q[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    rtp_limit_q <= timer_t'(t_rtp) + 9'd1;
    rtp_rp_q    <= timer_t'(t_rtp) + timer_t'(own_pre_act_value);
    rp_step_q   <= timer_t'(own_pre_act_value) - 9'd1;
  end

  // The load is the larger of the pre timer less one and tRTP, plus tRP less one. The add runs
  // beside the compare. With tRP at 0 or 1, rp_step_q is 511 and takes one off a timer of 2 or more.
  always_ff @(posedge clk) begin
    rda_act_value_q <= (claim_pre_timer > rtp_limit_q) ? claim_pre_timer + rp_step_q : rtp_rp_q;
  end

  assign rda_act_wait = rda_act_value_q[8] ? 8'hff : rda_act_value_q[7:0];

  always_comb begin
    own_act_timer = '0;
    own_pre_timer = '0;
    for (int b = 0; b < 64; b++) begin
      own_hit[b]    = own_valid && (own_bank == 6'(b));
      own_act_timer = own_act_timer | ({10{own_hit[b]}} & act_timer_q[b]);
      own_pre_timer = own_pre_timer | ({9{own_hit[b]}} & pre_timer_q[b]);
    end
    own_act_takes = act_timer_t'(own_act_load) >= own_act_timer;
    own_pre_takes = timer_t'(own_pre_load) >= own_pre_timer;
  end

  // loads above 2 keep a timer from being ready two slots ahead
  logic host_act_long;
  logic host_pre_long;
  logic own_act_long;
  logic own_pre_long;
  logic own_rcd_long;

  assign host_act_long = host_act_load > 10'd2;
  assign host_pre_long = host_pre_load > 9'd2;
  assign own_act_long  = own_act_load > 9'd2;
  assign own_pre_long  = own_pre_load > 8'd2;
  assign own_rcd_long  = own_rcd_value > 8'd2;

  // BANK ENTRIES

  logic [63:0]       open_q;
  logic [63:0]       known_q;
  logic [63:0][17:0] row_q;
  logic [63:0]       act_by_block_q;     // closed by the block, rd timer counting its tRP
  logic [63:0]       pre_by_block_q;     // pre timer last set by the block
  logic [63:0][1:0]  seq_q;

  logic [63:0]       open_d;
  logic [63:0]       known_d;
  logic [63:0][17:0] row_d;
  act_timer_t [63:0] act_timer_d;
  timer_t [63:0]     rd_timer_d;
  timer_t [63:0]     pre_timer_d;
  logic [63:0]       act_by_block_d;
  logic [63:0]       pre_by_block_d;
  logic [63:0][1:0]  seq_d;
  logic [63:0]       act_ready_d;
  logic [63:0]       rd_ready_d;
  logic [63:0]       pre_ready_d;
  logic [63:0]       late_d;
  logic [63:0]       late_pre;           // late for a host PRE
  logic [63:0]       late_ref;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      logic host_act;
      logic host_col;
      logic host_close;
      logic host_pre_set;
      logic own_act_hit;
      logic own_close;
      logic own_pre_set;
      logic take_host;
      logic take_own;

      host_act     = hit_act_q[b];
      host_col     = hit_col_q[b];
      host_close   = hit_close_q[b];
      host_pre_set = host_act || host_col;
      own_act_hit  = own_hit[b] && own_act;
      own_close    = own_hit[b] && own_close_cmd;
      own_pre_set  = own_hit[b] && own_pre_cmd;

      // act timer: tRP, tRFC and auto-precharge
      take_host = host_close && (host_act_load >= act_timer_q[b]) && !(own_close && !host_act_wins);
      take_own  = own_close && own_act_takes && !(host_close && host_act_wins);
      if (take_host) begin
        act_timer_d[b] = host_act_load;
      end else if (take_own) begin
        act_timer_d[b] = act_timer_t'(own_act_load);
      end else begin
        act_timer_d[b] = act_count_down(act_timer_q[b]);
      end

      // rd timer: tRCD, or tRP of the block's own PRE or RDA
      // A bank closed by the block has no use for tRCD, so its rd timer counts the block's own
      // precharge alone for the late REF check. A host PRE in between moves the act timer only.
      if (host_act) begin
        rd_timer_d[b] = host_rd_load;
      end else if (own_act_hit) begin
        rd_timer_d[b] = timer_t'(own_rcd_value);
      end else if (own_close) begin
        rd_timer_d[b] = own_act_load;
      end else begin
        rd_timer_d[b] = count_down(rd_timer_q[b]);
      end

      // pre timer: tRAS, tRTP, tWR
      take_host = host_pre_set && (host_pre_load >= pre_timer_q[b]) && !(own_pre_set && !host_pre_wins);
      take_own  = own_pre_set && own_pre_takes && !(host_pre_set && host_pre_wins);
      if (take_host) begin
        pre_timer_d[b] = host_pre_load;
      end else if (take_own) begin
        pre_timer_d[b] = timer_t'(own_pre_load);
      end else begin
        pre_timer_d[b] = count_down(pre_timer_q[b]);
      end

      open_d[b]  = host_act || own_act_hit || (open_q[b] && !host_close && !own_close);
      known_d[b] = known_q[b] || host_act || host_close || own_hit[b];

      if (host_act) begin
        row_d[b] = hit_late_row_q[b] ? row_late_q : row_early_q;
      end else if (own_act_hit) begin
        row_d[b] = own_row;
      end else begin
        row_d[b] = row_q[b];
      end

      act_by_block_d[b] = !host_act && !own_act_hit && (own_close || act_by_block_q[b]);
      pre_by_block_d[b] = own_pre_set || (pre_by_block_q[b] && !host_act && !host_col && !host_close);
      seq_d[b]          = own_hit[b] ? own_seq : seq_q[b];

      // a host PRE or REF inside tRAS or tRTP of the block's commands, a REF
      // of a row the block holds open, or a REF inside tRP of its PRE or RDA
      // A host command on clock k of slot H follows the block's command of slot T by 4(H - T) + k
      // DRAM clocks. It breaks a rule of whole slots exactly when one on clock 0 of slot H would,
      // so every position of the word takes the same bound.
      late_pre[b] = pre_by_block_q[b] && (pre_timer_q[b] > 9'd2);
      late_ref[b] = late_pre[b] || (pre_by_block_q[b] && open_q[b]) ||
                    (act_by_block_q[b] && (rd_timer_q[b] > 9'd2));
      late_d[b]   = (hit_pre_ref_q[b] && late_pre[b]) || (hit_ref_q[b] && late_ref[b]);

      // readiness two slots ahead: the next timer is at most 2 when the
      // present one is at most 3 and no larger value is loaded
      act_ready_d[b] = !open_d[b] && known_d[b] && (act_timer_q[b] <= 10'd3) &&
                       !(host_close && host_act_long) && !(own_close && own_act_long);
      rd_ready_d[b]  = open_d[b] && (rd_timer_q[b] <= 9'd3) && !host_act &&
                       !(own_act_hit && own_rcd_long);
      pre_ready_d[b] = (pre_timer_q[b] <= 9'd3) &&
                       !(host_pre_set && host_pre_long) && !(own_pre_set && own_pre_long);
    end
  end

  // Each bank has two gates. The state gate opens only for a command of the bank, the timer gate
  // also while any of its timers is above zero, since a timer at zero stays there.
  for (genvar b = 0; b < 64; b++) begin : g_bank
    logic        touched;
    logic        counting;
    logic        state_clk;
    logic        timer_clk;
    logic        open;
    logic        known;
    logic        act_by_block;
    logic        pre_by_block;
    logic [17:0] row;
    logic [1:0]  seq;
    act_timer_t  act_timer;
    timer_t      rd_timer;
    timer_t      pre_timer;

    assign touched  = hit_act_q[b] || hit_col_q[b] || hit_close_q[b] || own_hit[b];
    assign counting = (act_timer != '0) || (rd_timer != '0) || (pre_timer != '0);

    ndp_clk_gate u_state_gate (
      .clk         (clk),
      .enable      (!rst_n || touched),
      .test_enable (test_enable),
      .gclk        (state_clk)
    );

    ndp_clk_gate u_timer_gate (
      .clk         (clk),
      .enable      (!rst_n || touched || counting),
      .test_enable (test_enable),
      .gclk        (timer_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        open         <= 1'b0;
        known        <= 1'b0;
        act_by_block <= 1'b0;
        pre_by_block <= 1'b0;
      end else begin
        open         <= open_d[b];
        known        <= known_d[b];
        act_by_block <= act_by_block_d[b];
        pre_by_block <= pre_by_block_d[b];
      end
    end

    always_ff @(posedge state_clk) begin
      row <= row_d[b];
      seq <= seq_d[b];
    end

    always_ff @(posedge timer_clk) begin
      if (!rst_n) begin
        act_timer <= act_timer_t'(TIMER_RESET);
        rd_timer  <= TIMER_RESET;
        pre_timer <= TIMER_RESET;
      end else begin
        act_timer <= act_timer_d[b];
        rd_timer  <= rd_timer_d[b];
        pre_timer <= pre_timer_d[b];
      end
    end

    assign open_q[b]         = open;
    assign known_q[b]        = known;
    assign act_by_block_q[b] = act_by_block;
    assign pre_by_block_q[b] = pre_by_block;
    assign row_q[b]          = row;
    assign seq_q[b]          = seq;
    assign act_timer_q[b]    = act_timer;
    assign rd_timer_q[b]     = rd_timer;
    assign pre_timer_q[b]    = pre_timer;
  end

  // SHARED TIMERS
  // A timer of a bank group, rank or the data bus takes the largest of its
  // decremented value and the loads of this cycle. The candidate loads are
  // compared with each other once, outside the timers.

  function automatic timer_t next_timer(input timer_t timer, input logic loaded, input timer_t load);
    return (loaded && (load >= timer)) ? load : count_down(timer);
  endfunction

  timer_t col_both_load;
  timer_t write_both_load;
  timer_t bus_both_load;

  assign col_both_load      = later(host_bg_col_load, timer_t'(own_ccd_l_value));
  assign write_both_load    = later(host_bg_write_load, timer_t'(own_ccd_l_value));
  assign bus_both_load      = later(host_bus_load, timer_t'(own_ccd_s_value));

  logic col_long;
  logic write_long;
  logic rank_write_long;
  logic bus_long;
  logic own_ccd_l_long;
  logic own_rrd_l_long;
  logic own_rrd_s_long;
  logic own_ccd_s_long;

  assign col_long        = host_bg_col_load > 9'd2;
  assign write_long      = host_bg_write_load > 9'd2;
  assign rank_write_long = host_rank_write_load > 9'd2;
  assign bus_long        = host_bus_load > 9'd2;
  assign own_ccd_l_long  = own_ccd_l_value > 8'd2;
  assign own_rrd_l_long  = own_rrd_l_value > 8'd2;
  assign own_rrd_s_long  = own_rrd_s_value > 8'd2;
  assign own_ccd_s_long  = own_ccd_s_value > 8'd2;

  // BANK GROUP TIMERS (tCCD_L, tWTR_L, tRRD_L)

  timer_t [15:0] bg_col_timer_q;
  timer_t [15:0] bg_act_timer_q;
  timer_t [15:0] bg_col_timer_d;
  timer_t [15:0] bg_act_timer_d;
  logic [15:0]   bg_col_ready;
  logic [15:0]   bg_act_ready;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic   own_rd_here;
      logic   own_act_here;
      timer_t col_load;
      timer_t act_load;
      logic   col_long_here;

      own_rd_here  = own_valid && own_rd && (own_bank[5:2] == 4'(g));
      own_act_here = own_valid && own_act && (own_bank[5:2] == 4'(g));

      if (group_col_q[g] && own_rd_here) begin
        col_load = group_write_q[g] ? write_both_load : col_both_load;
      end else if (group_col_q[g]) begin
        col_load = group_write_q[g] ? host_bg_write_load : host_bg_col_load;
      end else begin
        col_load = timer_t'(own_ccd_l_value);
      end
      col_long_here     = group_write_q[g] ? write_long : col_long;
      bg_col_timer_d[g] = next_timer(bg_col_timer_q[g], group_col_q[g] || own_rd_here, col_load);
      bg_col_ready[g]   = (bg_col_timer_q[g] <= 9'd3) && !(group_col_q[g] && col_long_here) &&
                          !(own_rd_here && own_ccd_l_long);

      if (group_act_q[g] && own_act_here) begin
        act_load = pick(bg_act_both_value, group_act_late_q[g]);
      end else if (group_act_q[g]) begin
        act_load = pick(host_bg_act_value, group_act_late_q[g]);
      end else begin
        act_load = timer_t'(own_rrd_l_value);
      end
      bg_act_timer_d[g] = next_timer(bg_act_timer_q[g], group_act_q[g] || own_act_here, act_load);
      bg_act_ready[g]   = (bg_act_timer_q[g] <= 9'd3) &&
                          !(group_act_q[g] && bg_act_long_value[group_act_late_q[g]]) &&
                          !(own_act_here && own_rrd_l_long);
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic       touched;
    logic       counting;
    logic       group_clk;
    timer_t     col_timer;
    timer_t     act_timer;

    assign touched  = group_col_q[g] || group_act_q[g] || (own_valid && (own_bank[5:2] == 4'(g)));
    assign counting = (col_timer != '0) || (act_timer != '0);

    ndp_clk_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || touched || counting),
      .test_enable (test_enable),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        col_timer <= TIMER_RESET;
        act_timer <= TIMER_RESET;
      end else begin
        col_timer <= bg_col_timer_d[g];
        act_timer <= bg_act_timer_d[g];
      end
    end

    assign bg_col_timer_q[g] = col_timer;
    assign bg_act_timer_q[g] = act_timer;
  end

  // RANK TIMERS (tRRD_S, tWTR_S, tFAW) AND DATA BUS (tCCD_S)

  timer_t [1:0]         rank_act_timer_q;
  timer_t [1:0]         rank_write_timer_q;
  timer_t [1:0][3:0]    faw_timer_q;          // newest first
  logic [1:0][3:0][1:0] faw_clock_q;          // DRAM clock that each ACT started on
  logic [1:0][7:0]      own_faw_timer_q;      // last block ACT still in the window
  logic [1:0][1:0]      own_act_seq_q;
  timer_t               bus_timer_q;

  timer_t [1:0]         rank_act_timer_d;
  timer_t [1:0]         rank_write_timer_d;
  timer_t [1:0][3:0]    faw_timer_d;
  logic [1:0][3:0][1:0] faw_clock_d;
  logic [1:0][7:0]      own_faw_timer_d;
  logic [1:0][1:0]      own_act_seq_d;
  timer_t               bus_timer_d;
  logic [1:0]           rank_act_ready;
  logic [1:0]           rank_write_ready;
  logic [1:0][2:0]      faw_count_d;
  logic [1:0]           faw_late_d;
  logic [1:0][3:0]      faw_late_command;
  logic                 bus_ready;

  // An ACT of the window is inside tFAW of an ACT two slots on while its timer is above 2, and at
  // 2 only when it started on a later clock than that ACT (a carried ACT starts before clock 0).
  function automatic logic inside_faw(input timer_t timer, input logic started_later);
    return (timer > 9'd2) || ((timer == 9'd2) && started_later);
  endfunction

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [3:0] host_act;
      logic       host_any_act;
      logic       host_write;
      logic       own_here;
      logic [1:0] host_count;
      logic [1:0] shift;
      logic [1:0] oldest;
      logic [1:0] newest;
      logic [1:0] position;
      logic       carried;
      timer_t     act_load;
      logic [2:0] active_before;
      logic [2:0] active_next;
      logic       host_act_later;
      logic       started_before;
      logic       own_inside;

      host_act     = rank_act_q[r];
      host_any_act = |host_act;
      host_write   = rank_write_q[r];
      own_here     = own_valid && own_act && (own_bank[5] == 1'(r));

      host_act_later = |host_act[3:1];
      if (host_any_act && own_here) begin
        act_load = pick(rank_act_both_value, host_act_later);
      end else if (host_any_act) begin
        act_load = pick(host_rank_act_value, host_act_later);
      end else begin
        act_load = timer_t'(own_rrd_s_value);
      end
      rank_act_timer_d[r]   = next_timer(rank_act_timer_q[r], host_any_act || own_here, act_load);
      rank_write_timer_d[r] = next_timer(rank_write_timer_q[r], host_write, host_rank_write_load);
      rank_act_ready[r]     = (rank_act_timer_q[r] <= 9'd3) && !(host_any_act && rank_act_long_value[host_act_later]) &&
                              !(own_here && own_rrd_s_long);
      rank_write_ready[r]   = (rank_write_timer_q[r] <= 9'd3) && !(host_write && rank_write_long);

      // four-activate window: shift the new ACTs in, newest first
      // A word holds two host ACTs at most, and a carried ACT is counted from its own slot.
      host_count = 2'(host_act[0]) + 2'(host_act[1]) + 2'(host_act[2]) + 2'(host_act[3]);
      shift      = host_count + 2'(own_here);
      oldest     = host_act[0] ? 2'd0 : (host_act[1] ? 2'd1 : 2'd2);
      newest     = host_act[2] ? 2'd2 : (host_act[1] ? 2'd1 : 2'd0);
      carried    = host_act[0] && act_carried_q;
      for (int i = 0; i < 4; i++) begin
        faw_timer_d[r][i] = count_down(faw_timer_q[r][i]);
        faw_clock_d[r][i] = faw_clock_q[r][i];
        for (int j = 1; j <= i; j++) begin
          if (32'(shift) == j) begin
            faw_timer_d[r][i] = count_down(faw_timer_q[r][i - j]);
            faw_clock_d[r][i] = faw_clock_q[r][i - j];
          end
        end
        position = (i == 32'(host_count) - 1) ? oldest : newest;
        if (i < 32'(host_count)) begin
          faw_timer_d[r][i] = (carried && (position == 2'd0)) ? timer_t'(t_faw) : host_faw_value;
          faw_clock_d[r][i] = (carried && (position == 2'd0)) ? 2'd3 : position;
        end else if (i < 32'(shift)) begin
          faw_timer_d[r][i] = timer_t'(own_faw_value);
          faw_clock_d[r][i] = 2'd0;
        end
      end

      // a host ACT that is the fifth in a window holding a block ACT
      faw_late_d[r] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        started_before = (p == 0) && carried;
        active_before  = 3'(own_here && inside_faw(timer_t'(t_faw), started_before));
        for (int i = 0; i < 4; i++) begin
          active_before = active_before +
                          3'(inside_faw(faw_timer_q[r][i], started_before || (faw_clock_q[r][i] > 2'(p))));
        end
        for (int q = 0; q < p; q++) begin
          active_before = active_before + 3'(host_act[q]);
        end
        own_inside = own_here ? inside_faw(timer_t'(t_faw), started_before) :
                                inside_faw(timer_t'(own_faw_timer_q[r]), started_before);
        faw_late_command[r][p] = host_act[p] && (active_before >= 3'd4) && own_inside;
        if (faw_late_command[r][p]) begin
          faw_late_d[r] = 1'b1;
        end
      end

      own_faw_timer_d[r] = own_here ? own_faw_value : less_one(own_faw_timer_q[r]);
      own_act_seq_d[r]   = own_here ? own_seq : own_act_seq_q[r];

      // a block ACT on clock 0 of slot c+2
      active_next = '0;
      for (int i = 0; i < 4; i++) begin
        active_next = active_next + 3'(inside_faw(faw_timer_d[r][i], faw_clock_d[r][i] != 2'd0));
      end
      faw_count_d[r] = active_next;
    end
  end

  always_comb begin
    timer_t bus_load;
    logic   own_rd_now;
    own_rd_now = own_valid && own_rd;
    if (bus_col_q && own_rd_now) begin
      bus_load = bus_both_load;
    end else if (bus_col_q) begin
      bus_load = host_bus_load;
    end else begin
      bus_load = timer_t'(own_ccd_s_value);
    end
    bus_timer_d = next_timer(bus_timer_q, bus_col_q || own_rd_now, bus_load);
    bus_ready   = (bus_timer_q <= 9'd3) && !(bus_col_q && bus_long) && !(own_rd_now && own_ccd_s_long);
  end

  for (genvar r = 0; r < 2; r++) begin : g_rank
    logic            touched;
    logic            counting;
    logic            rank_clk;
    timer_t          act_timer;
    timer_t          write_timer;
    timer_t [3:0]    faw_timer;
    logic [3:0][1:0] faw_clock;
    logic [7:0]      own_faw_timer;
    logic [1:0]      own_act_seq;

    assign touched  = (|rank_act_q[r]) || rank_write_q[r] || (own_valid && own_act && (own_bank[5] == 1'(r)));
    assign counting = (act_timer != '0) || (write_timer != '0) || (|faw_timer) || (own_faw_timer != 8'd0);

    ndp_clk_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || touched || counting),
      .test_enable (test_enable),
      .gclk        (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
      if (!rst_n) begin
        act_timer     <= TIMER_RESET;
        write_timer   <= TIMER_RESET;
        faw_timer     <= {4{TIMER_RESET}};
        faw_clock     <= '0;
        own_faw_timer <= '0;
      end else begin
        act_timer     <= rank_act_timer_d[r];
        write_timer   <= rank_write_timer_d[r];
        faw_timer     <= faw_timer_d[r];
        faw_clock     <= faw_clock_d[r];
        own_faw_timer <= own_faw_timer_d[r];
      end
    end

    always_ff @(posedge rank_clk) begin
      own_act_seq <= own_act_seq_d[r];
    end

    assign rank_act_timer_q[r]   = act_timer;
    assign rank_write_timer_q[r] = write_timer;
    assign faw_timer_q[r]        = faw_timer;
    assign faw_clock_q[r]        = faw_clock;
    assign own_faw_timer_q[r]    = own_faw_timer;
    assign own_act_seq_q[r]      = own_act_seq;
  end

  logic bus_clk;

  ndp_clk_gate u_bus_gate (
    .clk         (clk),
    .enable      (!rst_n || bus_col_q || (own_valid && own_rd) || (bus_timer_q != '0)),
    .test_enable (test_enable),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      bus_timer_q <= TIMER_RESET;
    end else begin
      bus_timer_q <= bus_timer_d;
    end
  end

  // OUTPUTS

  logic [3:0] late_mask_d;
  logic [3:0] late_command_d;

  // late host commands by position, so that each one is counted
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [63:0] covered;
      for (int b = 0; b < 64; b++) begin
        covered[b] = pos_rank_q[p][b / 32] && pos_bg_q[p][(b / 4) % 8] && pos_ba_q[p][b % 4];
      end
      late_command_d[p] = (pos_pre_q[p] && |(covered & late_pre)) ||
                          (pos_ref_q[p] && |(covered & late_ref)) ||
                          faw_late_command[0][p] || faw_late_command[1][p];
    end
  end

  always_comb begin
    late_mask_d = '0;
    for (int b = 0; b < 64; b++) begin
      if (late_d[b]) begin
        late_mask_d[seq_q[b]] = 1'b1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (faw_late_d[r]) begin
        late_mask_d[own_act_seq_q[r]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_ok        <= '0;
      rd_ok         <= '0;
      pre_ok        <= '0;
      faw_count     <= {2{3'd4}};
      lookup_hit    <= 1'b0;
      window_hit    <= 1'b0;
      late_seq_mask <= '0;
      late_command  <= '0;
    end else begin
      for (int b = 0; b < 64; b++) begin
        act_ok[b] <= act_ready_d[b] && bg_act_ready[b / 4] && rank_act_ready[b / 32];
        rd_ok[b]  <= rd_ready_d[b] && bg_col_ready[b / 4] && rank_write_ready[b / 32] && bus_ready;
        pre_ok[b] <= pre_ready_d[b];
      end
      faw_count     <= faw_count_d;
      lookup_hit    <= open_q[lookup_bank] && (row_q[lookup_bank] == lookup_row);
      window_hit    <= open_q[window_bank] && (row_q[window_bank] == window_row);
      late_seq_mask <= late_mask_d;
      late_command  <= late_command_d;
    end
  end

  assign bank_open  = open_q;
  assign bank_known = known_q;

endmodule
