// Per-bank state and DDR5 timing of both ranks, fed by host and block commands.
module ndp_bank_table (
  input  logic             clk,
  input  logic             rst_n,

  // host commands of slot c+3 in cycle c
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

  // block command of slot c in cycle c
  input  logic             own_valid,
  input  logic             own_act,
  input  logic             own_rd,
  input  logic             own_auto,
  input  logic             own_pre,
  input  logic [5:0]       own_bank,
  input  logic [17:0]      own_row,
  input  logic [1:0]       own_seq,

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

  // legal for slot c+2 in cycle c
  output logic [63:0]      act_ok,
  output logic [63:0]      rd_ok,
  output logic [63:0]      pre_ok,
  output logic [1:0][2:0]  faw_count,
  output logic [63:0]      bank_open,
  output logic [63:0]      bank_known,
  output logic             lookup_hit,
  output logic [3:0]       late_seq_mask
);

  localparam logic [7:0] TIMER_MAX = 8'hff;

  function automatic logic [7:0] add_sat(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[8] ? TIMER_MAX : sum[7:0];
  endfunction

  function automatic logic [7:0] less_one(input logic [7:0] a);
    return (a == 8'd0) ? 8'd0 : a - 8'd1;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // LOAD VALUES
  // Host values are counted from slot c+3 and land in cycle c+1, so they
  // carry 2 more cycles (3 when the word has a command on a later clock).
  // Block values are counted from slot c and carry 1 less. All are
  // registered from the timing fields, two stages deep, so that no sum of
  // fields limits the clock.

  typedef struct packed {
    logic [7:0] early;                  // host command on clock 0
    logic [7:0] late;                   // host command on a later clock
  } host_value_t;

  function automatic host_value_t host_value(input logic [7:0] t);
    host_value_t v;
    v.early = add_sat(t, 8'd2);
    v.late  = add_sat(t, 8'd3);
    return v;
  endfunction

  logic [7:0]  rtp_wr_q;
  logic [7:0]  rtp_rp_q;
  logic [7:0]  act_base_q;
  host_value_t host_act_value;
  host_value_t host_rd_value;
  host_value_t host_pre_value;
  host_value_t host_bg_col_value;
  host_value_t host_bg_write_value;
  host_value_t host_bg_act_value;
  host_value_t host_rank_act_value;
  host_value_t host_rank_write_value;
  host_value_t host_bus_value;
  host_value_t host_faw_value;
  logic [7:0]  own_pre_act_value;       // act timer after PRE
  logic [7:0]  own_rda_act_value;       // act timer after RDA
  logic [7:0]  own_rcd_value;
  logic [7:0]  own_ras_value;
  logic [7:0]  own_rtp_value;
  logic [7:0]  own_ccd_l_value;
  logic [7:0]  own_rrd_l_value;
  logic [7:0]  own_rrd_s_value;
  logic [7:0]  own_ccd_s_value;
  logic [7:0]  own_faw_value;

  always_ff @(posedge clk) begin
    rtp_wr_q              <= larger(t_rtp, t_wr);
    rtp_rp_q              <= add_sat(t_rtp, t_rp);
    act_base_q            <= larger(t_rfc, add_sat(t_rp, rtp_wr_q));
    host_act_value        <= host_value(act_base_q);
    host_rd_value         <= host_value(t_rcd);
    host_pre_value        <= host_value(larger(t_ras, rtp_wr_q));
    host_bg_col_value     <= host_value(t_ccd_l);
    host_bg_write_value   <= host_value(larger(t_ccd_l, t_wtr_l));
    host_bg_act_value     <= host_value(t_rrd_l);
    host_rank_act_value   <= host_value(t_rrd_s);
    host_rank_write_value <= host_value(t_wtr_s);
    host_bus_value        <= host_value(t_ccd_s);
    host_faw_value        <= host_value(t_faw);
    own_pre_act_value     <= less_one(t_rp);
    own_rda_act_value     <= less_one(rtp_rp_q);
    own_rcd_value         <= less_one(t_rcd);
    own_ras_value         <= less_one(t_ras);
    own_rtp_value         <= less_one(t_rtp);
    own_ccd_l_value       <= less_one(t_ccd_l);
    own_rrd_l_value       <= less_one(t_rrd_l);
    own_rrd_s_value       <= less_one(t_rrd_s);
    own_ccd_s_value       <= less_one(t_ccd_s);
    own_faw_value         <= less_one(t_faw);
  end

  logic word_late;
  assign word_late = |{bt_act[3:1], bt_rd[3:1], bt_wr[3:1], bt_pre[3:1], bt_ref[3:1]};

  function automatic logic [7:0] pick(input host_value_t v, input logic late);
    return late ? v.late : v.early;
  endfunction

  logic [7:0] host_act_load;
  logic [7:0] host_rd_load;
  logic [7:0] host_pre_load;
  logic [7:0] host_bg_col_load;
  logic [7:0] host_bg_write_load;
  logic [7:0] host_bg_act_load;
  logic [7:0] host_rank_act_load;
  logic [7:0] host_rank_write_load;
  logic [7:0] host_bus_load;
  logic [7:0] host_faw_load;

  assign host_act_load        = pick(host_act_value, word_late);
  assign host_rd_load         = pick(host_rd_value, word_late);
  assign host_pre_load        = pick(host_pre_value, word_late);
  assign host_bg_col_load     = pick(host_bg_col_value, word_late);
  assign host_bg_write_load   = pick(host_bg_write_value, word_late);
  assign host_bg_act_load     = pick(host_bg_act_value, word_late);
  assign host_rank_act_load   = pick(host_rank_act_value, word_late);
  assign host_rank_write_load = pick(host_rank_write_value, word_late);
  assign host_bus_load        = pick(host_bus_value, word_late);
  assign host_faw_load        = pick(host_faw_value, word_late);

  logic [7:0] own_act_load;               // act timer after PRE or RDA
  logic [7:0] own_pre_load;               // pre timer after ACT or RD
  logic [7:0] act_load_both;
  logic [7:0] pre_load_both;

  assign own_act_load  = own_auto ? own_rda_act_value : own_pre_act_value;
  assign own_pre_load  = own_act ? own_ras_value : own_rtp_value;
  assign act_load_both = larger(host_act_load, own_act_load);
  assign pre_load_both = larger(host_pre_load, own_pre_load);

  // OWN COMMAND DECODE

  logic [63:0] own_hit;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      own_hit[b] = own_valid && (own_bank == 6'(b));
    end
  end

  // BANK ENTRIES

  logic [63:0]       open_q;
  logic [63:0]       known_q;
  logic [63:0][17:0] row_q;
  logic [63:0][7:0]  act_timer_q;
  logic [63:0][7:0]  rd_timer_q;
  logic [63:0][7:0]  pre_timer_q;
  logic [63:0]       act_by_block_q;     // act timer last set by the block
  logic [63:0]       pre_by_block_q;     // pre timer last set by the block
  logic [63:0][1:0]  seq_q;

  logic [63:0]       open_d;
  logic [63:0]       known_d;
  logic [63:0][17:0] row_d;
  logic [63:0][7:0]  act_timer_d;
  logic [63:0][7:0]  rd_timer_d;
  logic [63:0][7:0]  pre_timer_d;
  logic [63:0]       act_by_block_d;
  logic [63:0]       pre_by_block_d;
  logic [63:0][1:0]  seq_d;
  logic [63:0]       act_ready_d;
  logic [63:0]       rd_ready_d;
  logic [63:0]       pre_ready_d;
  logic [63:0]       late_d;

  logic [17:0] host_row_early;
  assign host_row_early = bt_act[0] ? bt_row[0] : bt_row[1];

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      logic [3:0] hit;
      logic       host_act;
      logic       host_col;
      logic       host_close;
      logic       host_act_late_row;
      logic       own_act_hit;
      logic       own_close;
      logic       own_pre_set;
      logic [7:0] act_dec;
      logic [7:0] rd_dec;
      logic [7:0] pre_dec;
      logic [7:0] act_load;
      logic [7:0] pre_load;

      for (int p = 0; p < 4; p++) begin
        hit[p] = bt_rank_mask[p][b / 32] && bt_bg_mask[p][(b / 4) % 8] && bt_ba_mask[p][b % 4];
      end
      host_act          = |(bt_act & hit);
      host_col          = |((bt_rd | bt_wr) & hit);
      host_close        = |((bt_pre | bt_ref | bt_auto) & hit);
      host_act_late_row = bt_act[2] && hit[2];
      own_act_hit       = own_hit[b] && own_act;
      own_close         = own_hit[b] && (own_pre || own_auto);
      own_pre_set       = own_hit[b] && (own_act || own_rd);

      act_dec = less_one(act_timer_q[b]);
      rd_dec  = less_one(rd_timer_q[b]);
      pre_dec = less_one(pre_timer_q[b]);

      // act timer: tRP, tRFC and auto-precharge
      act_load = host_close ? (own_close ? act_load_both : host_act_load) : own_act_load;
      act_timer_d[b] = ((host_close || own_close) && (act_load > act_dec)) ? act_load : act_dec;

      // rd timer: tRCD
      if (host_act) begin
        rd_timer_d[b] = host_rd_load;
      end else if (own_act_hit) begin
        rd_timer_d[b] = own_rcd_value;
      end else begin
        rd_timer_d[b] = rd_dec;
      end

      // pre timer: tRAS, tRTP, tWR
      pre_load = (host_act || host_col) ? (own_pre_set ? pre_load_both : host_pre_load) : own_pre_load;
      pre_timer_d[b] = ((host_act || host_col || own_pre_set) && (pre_load > pre_dec)) ? pre_load : pre_dec;

      open_d[b]  = host_act || own_act_hit || (open_q[b] && !host_close && !own_close);
      known_d[b] = known_q[b] || host_act || host_close || own_hit[b];

      if (host_act) begin
        row_d[b] = host_act_late_row ? bt_row[2] : host_row_early;
      end else if (own_act_hit) begin
        row_d[b] = own_row;
      end else begin
        row_d[b] = row_q[b];
      end

      act_by_block_d[b] = own_close || (act_by_block_q[b] && !host_close);
      pre_by_block_d[b] = own_pre_set || (pre_by_block_q[b] && !host_act && !host_col && !host_close);
      seq_d[b]          = own_hit[b] ? own_seq : seq_q[b];

      // a host PRE or REF inside tRAS or tRTP, or a REF inside tRP, of the block's commands
      late_d[b] = (|((bt_pre | bt_ref) & hit) && pre_by_block_q[b] &&
                   ((pre_timer_q[b] > 8'd3) || open_q[b])) ||
                  (|(bt_ref & hit) && act_by_block_q[b] && (act_timer_q[b] > 8'd3));

      // readiness two slots ahead: the next timer is at most 2 when the
      // present one is at most 3 and no larger value is loaded
      act_ready_d[b] = !open_d[b] && known_d[b] && (act_timer_q[b] <= 8'd3) &&
                       !((host_close || own_close) && (act_load > 8'd2));
      rd_ready_d[b]  = open_d[b] && (rd_timer_q[b] <= 8'd3) && !host_act &&
                       !(own_act_hit && (own_rcd_value > 8'd2));
      pre_ready_d[b] = (pre_timer_q[b] <= 8'd3) &&
                       !((host_act || host_col || own_pre_set) && (pre_load > 8'd2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q         <= '0;
      known_q        <= '0;
      act_timer_q    <= {64{TIMER_MAX}};
      rd_timer_q     <= {64{TIMER_MAX}};
      pre_timer_q    <= {64{TIMER_MAX}};
      act_by_block_q <= '0;
      pre_by_block_q <= '0;
    end else begin
      open_q         <= open_d;
      known_q        <= known_d;
      act_timer_q    <= act_timer_d;
      rd_timer_q     <= rd_timer_d;
      pre_timer_q    <= pre_timer_d;
      act_by_block_q <= act_by_block_d;
      pre_by_block_q <= pre_by_block_d;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row_d;
    seq_q <= seq_d;
  end

  // BANK GROUP TIMERS (tCCD_L, tWTR_L, tRRD_L)

  logic [15:0][7:0] bg_col_timer_q;
  logic [15:0][7:0] bg_act_timer_q;
  logic [15:0][7:0] bg_col_timer_d;
  logic [15:0][7:0] bg_act_timer_d;
  logic [15:0]      bg_col_ready;
  logic [15:0]      bg_act_ready;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [3:0] hit;
      logic       host_col;
      logic       host_write;
      logic       host_act;
      logic       own_here;
      logic [7:0] col_dec;
      logic [7:0] act_dec;
      logic [7:0] col_load;
      logic [7:0] act_load;
      logic       col_loaded;
      logic       act_loaded;

      for (int p = 0; p < 4; p++) begin
        hit[p] = bt_rank_mask[p][g / 8] && bt_bg_mask[p][g % 8];
      end
      host_col   = |((bt_rd | bt_wr) & hit);
      host_write = |(bt_wr & hit);
      host_act   = |(bt_act & hit);
      own_here   = own_valid && (own_bank[5:2] == 4'(g));
      col_dec    = less_one(bg_col_timer_q[g]);
      act_dec    = less_one(bg_act_timer_q[g]);

      col_load   = host_write ? host_bg_write_load : host_bg_col_load;
      col_loaded = host_col;
      if (own_here && own_rd) begin
        col_load   = host_col ? larger(col_load, own_ccd_l_value) : own_ccd_l_value;
        col_loaded = 1'b1;
      end
      bg_col_timer_d[g] = (col_loaded && (col_load > col_dec)) ? col_load : col_dec;

      act_load   = host_bg_act_load;
      act_loaded = host_act;
      if (own_here && own_act) begin
        act_load   = host_act ? larger(act_load, own_rrd_l_value) : own_rrd_l_value;
        act_loaded = 1'b1;
      end
      bg_act_timer_d[g] = (act_loaded && (act_load > act_dec)) ? act_load : act_dec;

      bg_col_ready[g] = bg_col_timer_d[g] <= 8'd2;
      bg_act_ready[g] = bg_act_timer_d[g] <= 8'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bg_col_timer_q <= {16{TIMER_MAX}};
      bg_act_timer_q <= {16{TIMER_MAX}};
    end else begin
      bg_col_timer_q <= bg_col_timer_d;
      bg_act_timer_q <= bg_act_timer_d;
    end
  end

  // RANK TIMERS (tRRD_S, tWTR_S, tFAW) AND DATA BUS (tCCD_S)

  logic [1:0][7:0]      rank_act_timer_q;
  logic [1:0][7:0]      rank_write_timer_q;
  logic [1:0][3:0][7:0] faw_timer_q;          // newest first
  logic [1:0][7:0]      own_faw_timer_q;      // last block ACT still in the window
  logic [1:0][1:0]      own_act_seq_q;
  logic [7:0]           bus_timer_q;

  logic [1:0][7:0]      rank_act_timer_d;
  logic [1:0][7:0]      rank_write_timer_d;
  logic [1:0][3:0][7:0] faw_timer_d;
  logic [1:0][7:0]      own_faw_timer_d;
  logic [1:0][1:0]      own_act_seq_d;
  logic [7:0]           bus_timer_d;
  logic [1:0]           rank_act_ready;
  logic [1:0]           rank_write_ready;
  logic [1:0][2:0]      faw_count_d;
  logic [1:0]           faw_late_d;
  logic                 bus_ready;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [3:0] host_act;
      logic       host_write;
      logic       own_here;
      logic [1:0] host_count;
      logic [1:0] shift;
      logic [7:0] act_dec;
      logic [7:0] write_dec;
      logic [7:0] act_load;
      logic       act_loaded;
      logic [2:0] active_before;
      logic [2:0] active_next;

      for (int p = 0; p < 4; p++) begin
        host_act[p] = bt_act[p] && bt_rank_mask[p][r];
      end
      host_write = |(bt_wr & {bt_rank_mask[3][r], bt_rank_mask[2][r], bt_rank_mask[1][r],
                              bt_rank_mask[0][r]});
      own_here   = own_valid && own_act && (own_bank[5] == 1'(r));
      act_dec    = less_one(rank_act_timer_q[r]);
      write_dec  = less_one(rank_write_timer_q[r]);

      act_load   = host_rank_act_load;
      act_loaded = |host_act;
      if (own_here) begin
        act_load   = act_loaded ? larger(act_load, own_rrd_s_value) : own_rrd_s_value;
        act_loaded = 1'b1;
      end
      rank_act_timer_d[r]   = (act_loaded && (act_load > act_dec)) ? act_load : act_dec;
      rank_write_timer_d[r] = (host_write && (host_rank_write_load > write_dec)) ?
                              host_rank_write_load : write_dec;

      // four-activate window: shift the new ACTs in, newest first
      host_count = 2'(host_act[0]) + 2'(host_act[1]) + 2'(host_act[2]) + 2'(host_act[3]);
      shift      = host_count + 2'(own_here);
      for (int i = 0; i < 4; i++) begin
        faw_timer_d[r][i] = less_one(faw_timer_q[r][i]);
        for (int j = 1; j <= i; j++) begin
          if (32'(shift) == j) begin
            faw_timer_d[r][i] = less_one(faw_timer_q[r][i - j]);
          end
        end
        if (i < 32'(host_count)) begin
          faw_timer_d[r][i] = host_faw_load;
        end else if (i < 32'(shift)) begin
          faw_timer_d[r][i] = own_faw_value;
        end
      end

      // a host ACT that is the fifth in a window holding a block ACT
      active_before = 3'(own_here);
      for (int i = 0; i < 4; i++) begin
        active_before = active_before + 3'(faw_timer_q[r][i] > 8'd3);
      end
      faw_late_d[r] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (host_act[p] && (active_before >= 3'd4) &&
            ((own_faw_timer_q[r] > 8'd3) || own_here)) begin
          faw_late_d[r] = 1'b1;
        end
        active_before = active_before + 3'(host_act[p]);
      end

      own_faw_timer_d[r] = own_here ? own_faw_value : less_one(own_faw_timer_q[r]);
      own_act_seq_d[r]   = own_here ? own_seq : own_act_seq_q[r];

      active_next = '0;
      for (int i = 0; i < 4; i++) begin
        active_next = active_next + 3'(faw_timer_d[r][i] > 8'd2);
      end
      faw_count_d[r] = active_next;

      rank_act_ready[r]   = rank_act_timer_d[r] <= 8'd2;
      rank_write_ready[r] = rank_write_timer_d[r] <= 8'd2;
    end
  end

  always_comb begin
    logic [7:0] bus_dec;
    logic [7:0] bus_load;
    logic       bus_loaded;
    bus_dec    = less_one(bus_timer_q);
    bus_load   = host_bus_load;
    bus_loaded = |(bt_rd | bt_wr);
    if (own_valid && own_rd) begin
      bus_load   = bus_loaded ? larger(bus_load, own_ccd_s_value) : own_ccd_s_value;
      bus_loaded = 1'b1;
    end
    bus_timer_d = (bus_loaded && (bus_load > bus_dec)) ? bus_load : bus_dec;
    bus_ready   = bus_timer_d <= 8'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_act_timer_q   <= {2{TIMER_MAX}};
      rank_write_timer_q <= {2{TIMER_MAX}};
      faw_timer_q        <= {8{TIMER_MAX}};
      own_faw_timer_q    <= '0;
      bus_timer_q        <= TIMER_MAX;
    end else begin
      rank_act_timer_q   <= rank_act_timer_d;
      rank_write_timer_q <= rank_write_timer_d;
      faw_timer_q        <= faw_timer_d;
      own_faw_timer_q    <= own_faw_timer_d;
      bus_timer_q        <= bus_timer_d;
    end
  end

  always_ff @(posedge clk) begin
    own_act_seq_q <= own_act_seq_d;
  end

  // OUTPUTS

  logic [3:0] late_mask_d;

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
      late_seq_mask <= '0;
    end else begin
      for (int b = 0; b < 64; b++) begin
        act_ok[b] <= act_ready_d[b] && bg_act_ready[b / 4] && rank_act_ready[b / 32];
        rd_ok[b]  <= rd_ready_d[b] && bg_col_ready[b / 4] && rank_write_ready[b / 32] && bus_ready;
        pre_ok[b] <= pre_ready_d[b];
      end
      faw_count     <= faw_count_d;
      lookup_hit    <= open_q[lookup_bank] && (row_q[lookup_bank] == lookup_row);
      late_seq_mask <= late_mask_d;
    end
  end

  assign bank_open  = open_q;
  assign bank_known = known_q;

endmodule
