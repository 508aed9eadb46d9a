// Snoop port register and decode of the four DRAM clocks of a host command word.
module ndp_snoop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,       // holds the unit's clock gates open: scan_en | test_mode

  input  logic [63:0]      snp_cmd,
  input  logic             snp_valid,

  input  logic             res_en,
  input  logic [5:0]       res_bank,
  input  logic             window_hit,     // bank table: the window row is open

  // decode of the port register, slot S+5 in cycle S+1
  output logic [3:0]       raw_act,
  output logic [3:0]       raw_col,        // RD or WR
  output logic [3:0]       raw_wr,
  output logic [3:0]       raw_cover,      // PRE or REF of any form
  output logic [3:0]       raw_pb,         // ACT, RD, WR or PREpb
  output logic [3:0][1:0]  raw_rank_mask,
  output logic [3:0][7:0]  raw_bg_mask,
  output logic [3:0][3:0]  raw_ba_mask,

  // claim copy, slot S+5 in cycle S+2
  output logic             cl_empty,
  output logic [3:0]       cl_act,
  output logic [3:0]       cl_col,
  output logic [3:0]       cl_wr,
  output logic [3:0]       cl_cover,
  output logic [3:0]       cl_ref,
  output logic [3:0]       cl_pb,
  output logic [3:0]       cl_cs_error,
  output logic [3:0][5:0]  cl_bank,
  output logic [3:0][1:0]  cl_rank_mask,
  output logic [3:0][7:0]  cl_bg_mask,
  output logic [3:0][3:0]  cl_ba_mask,

  // bank table copy, slot S+5 in cycle S+2
  output logic [3:0]       bt_act,
  output logic [3:0]       bt_rd,
  output logic [3:0]       bt_wr,
  output logic [3:0]       bt_auto,
  output logic [3:0]       bt_pre,
  output logic [3:0]       bt_ref,
  output logic [3:0][1:0]  bt_rank_mask,
  output logic [3:0][7:0]  bt_bg_mask,
  output logic [3:0][3:0]  bt_ba_mask,
  output logic [2:0][17:0] bt_row,         // an ACT never sits on position 3

  // result read
  output logic             res_req,
  output logic [6:0]       res_psum_row
);

  // PORT REGISTER
  // An idle word is all ones, so the port register is clocked for a word that is not and for the
  // cycle after one, which loads the ones back.

  logic [63:0] word_q;
  logic        carry_q;                 // a two-clock command started on clock 3
  logic [15:0] carry_clock_q;           // its first clock
  logic        word_active;
  logic        word_active_q;           // word_q is not all ones
  logic        word_clk;

  assign word_active = snp_valid && (snp_cmd != '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_active_q <= 1'b0;
    end else begin
      word_active_q <= word_active;
    end
  end

  ndp_clk_gate u_word_gate (
    .clk         (clk),
    .enable      (!rst_n || word_active || word_active_q),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_q <= '1;
    end else if (snp_valid) begin
      word_q <= snp_cmd;
    end else begin
      word_q <= '1;
    end
  end

  // DECODE GATE
  // The registers below follow word_q, carry_q and carry_clock_q (the result inputs count only
  // with a RD), and take their idle values from the second idle word in a row, so the gate closes
  // from the third. Reset fills the history, so that a reset of one cycle still reaches the
  // registers without reset.
  logic [1:0] active_history_q;         // word_active_q one and two cycles back
  logic       decode_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_history_q <= '1;
    end else begin
      active_history_q <= {active_history_q[0], word_active_q};
    end
  end

  ndp_clk_gate u_decode_gate (
    .clk         (clk),
    .enable      (!rst_n || word_active_q || (|active_history_q)),
    .test_enable (test_enable),
    .gclk        (decode_clk)
  );

  // CLOCK DECODE

  logic [3:0][15:0] clock_word;
  logic [3:0]       one_select;
  logic [3:0]       both_select;
  logic [3:0]       one_clock;
  logic [3:0]       busy;
  logic [3:0]       start;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      clock_word[k]  = word_q[16*k +: 16];
      one_select[k]  = clock_word[k][15] ^ clock_word[k][14];
      both_select[k] = !clock_word[k][15] && !clock_word[k][14];
      one_clock[k]   = (clock_word[k][4:0] == 5'b11011) ||
                       (clock_word[k][4:0] == 5'b10011) ||
                       (clock_word[k][4:0] == 5'b11111);
    end
  end

  // start chain: a second clock is never a start
  assign busy[0]  = carry_q;
  assign start[0] = !busy[0] && one_select[0];
  assign busy[1]  = start[0] && !one_clock[0];
  assign start[1] = !busy[1] && one_select[1];
  assign busy[2]  = start[1] && !one_clock[1];
  assign start[2] = !busy[2] && one_select[2];
  assign busy[3]  = start[2] && !one_clock[2];
  assign start[3] = !busy[3] && one_select[3];

  // FIRST CLOCK FIELDS

  typedef struct packed {
    logic       act;
    logic       rd;
    logic       wr;
    logic       pre;
    logic       ref_any;
    logic       pre_pb;
    logic [1:0] rank_mask;
    logic [7:0] bg_mask;
    logic [3:0] ba_mask;
    logic [5:0] bank;
  } first_t;

  // first clock as {CS1_n, CS0_n, CA[11:0]}
  function automatic first_t decode_first(input logic [13:0] w, input logic valid);
    first_t     f;
    logic [4:0] op;
    logic       pre_all;
    logic       pre_same;
    logic       ref_all;
    op           = w[4:0];
    f.act        = valid && (op[1:0] == 2'b00);
    f.rd         = valid && (op == 5'b11101);
    f.wr         = valid && (op == 5'b01101);
    f.pre        = valid && (op == 5'b11011);
    f.ref_any    = valid && (op == 5'b10011);
    pre_all      = !w[5];
    pre_same     = w[5] && w[11];
    ref_all      = !w[5];
    f.pre_pb     = f.pre && w[5] && !w[11];
    f.rank_mask  = {!w[13], !w[12]};
    f.bank       = {w[12], w[10:8], w[7:6]};
    f.bg_mask    = 8'b1 << w[10:8];
    f.ba_mask    = 4'b1 << w[7:6];
    if ((f.pre && (pre_all || pre_same)) || f.ref_any) begin
      f.bg_mask = 8'hff;
    end
    if ((f.pre && pre_all) || (f.ref_any && ref_all)) begin
      f.ba_mask = 4'hf;
    end
    return f;
  endfunction

  // CLAIM VIEW
  // Commands sit at the clock they start on, so that distances to the
  // block's commands are never overstated.

  first_t [3:0] claim_first;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      claim_first[k] = decode_first({clock_word[k][15:14], clock_word[k][11:0]}, start[k]);
      raw_act[k]       = claim_first[k].act;
      raw_col[k]       = claim_first[k].rd || claim_first[k].wr;
      raw_wr[k]        = claim_first[k].wr;
      raw_cover[k]     = claim_first[k].pre || claim_first[k].ref_any;
      raw_pb[k]        = claim_first[k].act || claim_first[k].rd || claim_first[k].wr ||
                         claim_first[k].pre_pb;
      raw_rank_mask[k] = claim_first[k].rank_mask;
      raw_bg_mask[k]   = claim_first[k].bg_mask;
      raw_ba_mask[k]   = claim_first[k].ba_mask;
    end
  end

  logic empty_d;
  logic [3:0] cs_error_d;

  always_comb begin
    empty_d = !carry_q;
    for (int k = 0; k < 4; k++) begin
      empty_d       = empty_d && clock_word[k][15] && clock_word[k][14];
      cs_error_d[k] = !busy[k] && both_select[k];
    end
  end

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      cl_empty    <= 1'b1;
      cl_act      <= '0;
      cl_col      <= '0;
      cl_wr       <= '0;
      cl_cover    <= '0;
      cl_ref      <= '0;
      cl_pb       <= '0;
      cl_cs_error <= '0;
    end else begin
      cl_empty    <= empty_d;
      cl_act      <= raw_act;
      cl_col      <= raw_col;
      cl_wr       <= raw_wr;
      cl_cover    <= raw_cover;
      cl_pb       <= raw_pb;
      cl_cs_error <= cs_error_d;
      for (int k = 0; k < 4; k++) begin
        cl_ref[k] <= claim_first[k].ref_any;
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    for (int k = 0; k < 4; k++) begin
      cl_bank[k]      <= claim_first[k].bank;
      cl_rank_mask[k] <= raw_rank_mask[k];
      cl_bg_mask[k]   <= raw_bg_mask[k];
      cl_ba_mask[k]   <= raw_ba_mask[k];
    end
  end

  // TABLE VIEW
  // A two-clock command that starts on clock 3 is held and decoded with the
  // next word at position 0, which is the slot the timers count it in.

  logic [3:0][15:0] table_first_clock;
  logic [3:0][15:0] table_second_clock;
  logic [3:0]       table_valid;
  first_t [3:0]     table_first;

  always_comb begin
    table_first_clock[0]  = carry_q ? carry_clock_q : clock_word[0];
    table_second_clock[0] = carry_q ? clock_word[0] : clock_word[1];
    table_valid[0]        = carry_q || start[0];
    for (int k = 1; k < 3; k++) begin
      table_first_clock[k]  = clock_word[k];
      table_second_clock[k] = clock_word[k+1];
      table_valid[k]        = start[k];
    end
    table_first_clock[3]  = clock_word[3];
    table_second_clock[3] = '1;
    table_valid[3]        = start[3] && one_clock[3];
    for (int k = 0; k < 4; k++) begin
      table_first[k] = decode_first({table_first_clock[k][15:14], table_first_clock[k][11:0]},
                                    table_valid[k]);
    end
  end

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      carry_q <= 1'b0;
    end else begin
      carry_q <= start[3] && !one_clock[3];
    end
  end

  always_ff @(posedge decode_clk) begin
    carry_clock_q <= clock_word[3];
  end

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      bt_act  <= '0;
      bt_rd   <= '0;
      bt_wr   <= '0;
      bt_auto <= '0;
      bt_pre  <= '0;
      bt_ref  <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bt_act[k]  <= table_first[k].act;
        bt_rd[k]   <= table_first[k].rd;
        bt_wr[k]   <= table_first[k].wr;
        bt_auto[k] <= (table_first[k].rd || table_first[k].wr) && !table_second_clock[k][10];
        bt_pre[k]  <= table_first[k].pre;
        bt_ref[k]  <= table_first[k].ref_any;
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    for (int k = 0; k < 4; k++) begin
      bt_rank_mask[k] <= table_first[k].rank_mask;
      bt_bg_mask[k]   <= table_first[k].bg_mask;
      bt_ba_mask[k]   <= table_first[k].ba_mask;
    end
    for (int k = 0; k < 3; k++) begin
      bt_row[k] <= {table_second_clock[k][13:0], table_first_clock[k][5:2]};
    end
  end

  // RESULT WINDOW
  // The bank table keeps the open row of every bank, so the window holds
  // whatever RESULT_WINDOW was when the host opened its row. Its view lags
  // the port register by four cycles, which tRCD covers.

  logic [3:0] window_bank_hit;
  logic       res_hit_d;
  logic [6:0] res_row_d;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_bank_hit[k] = table_first[k].bank == res_bank;
    end
  end

  always_comb begin
    res_hit_d = 1'b0;
    res_row_d = '0;
    for (int k = 2; k >= 0; k--) begin
      if (table_first[k].rd && window_bank_hit[k]) begin
        res_hit_d = res_en && window_hit;
        res_row_d = table_second_clock[k][8:2];
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      res_req      <= 1'b0;
      res_psum_row <= '0;
    end else begin
      res_req      <= res_hit_d;
      res_psum_row <= res_row_d;
    end
  end

endmodule
