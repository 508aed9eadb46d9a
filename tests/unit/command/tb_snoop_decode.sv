// Snoop decode of full words, split commands and result reads, and the host state kept from them.
module tb_snoop_decode;
  import command_words::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_enable = 1'b0;
  logic [63:0] snp_cmd = '1;
  logic        snp_valid = 1'b0;
  logic        res_en = 1'b1;
  logic [5:0]  res_bank = 6'd54;          // rank 1, BG 5, BA 2
  logic [17:0] res_row = 18'h2abcd;

  logic [3:0]       raw_act, raw_col, raw_wr, raw_cover, raw_pb;
  logic [3:0][1:0]  raw_rank_mask;
  logic [3:0][7:0]  raw_bg_mask;
  logic [3:0][3:0]  raw_ba_mask;
  logic             cl_empty;
  logic [3:0]       cl_act, cl_col, cl_wr, cl_cover, cl_ref, cl_pb, cl_cs_error;
  logic [3:0][5:0]  cl_bank;
  logic [3:0][1:0]  cl_rank_mask;
  logic [3:0][7:0]  cl_bg_mask;
  logic [3:0][3:0]  cl_ba_mask;
  logic [3:0]       bt_act, bt_rd, bt_wr, bt_auto, bt_pre, bt_ref;
  logic [3:0][1:0]  bt_rank_mask;
  logic [3:0][7:0]  bt_bg_mask;
  logic [3:0][3:0]  bt_ba_mask;
  logic [2:0][17:0] bt_row;
  logic             res_req;
  logic [6:0]       res_psum_row;
  logic             window_hit;

  ndp_snoop u_snoop (.*);

  // BANK TABLE, HOST COMMANDS ONLY

  logic        own_valid = 1'b0;
  logic        own_act = 1'b0;
  logic        own_rd = 1'b0;
  logic        own_auto = 1'b0;
  logic        own_pre = 1'b0;
  logic [5:0]  own_bank = '0;
  logic [17:0] own_row = '0;
  logic [1:0]  own_seq = '0;
  logic [5:0]  claim_bank = '0;
  logic [7:0]  t_rcd = 8'h0e;
  logic [7:0]  t_rp = 8'h0e;
  logic [7:0]  t_ras = 8'h1a;
  logic [7:0]  t_rtp = 8'h06;
  logic [7:0]  t_ccd_s = 8'h02;
  logic [7:0]  t_ccd_l = 8'h04;
  logic [7:0]  t_rrd_s = 8'h02;
  logic [7:0]  t_rrd_l = 8'h04;
  logic [7:0]  t_faw = 8'h08;
  logic [7:0]  t_wtr_l = 8'h08;
  logic [7:0]  t_wr = 8'h18;
  logic [7:0]  t_wtr_s = 8'h02;
  logic [7:0]  t_rfc = 8'hec;
  logic [5:0]  lookup_bank = '0;
  logic [17:0] lookup_row = '0;
  logic [5:0]  window_bank;
  logic [17:0] window_row;
  logic [63:0] act_ok, rd_ok, pre_ok, bank_open, bank_known;
  logic [1:0][2:0] faw_count;
  logic        lookup_hit;
  logic [7:0]  rda_act_wait;
  logic [3:0]  late_seq_mask;
  logic [3:0]  late_command;

  assign window_bank = res_bank;
  assign window_row  = res_row;

  ndp_bank_table u_bank_table (.*);

  // PREDICTOR

  logic [15:0]      ref_interval = 16'd600;
  logic [15:0]      ref_offset = 16'd600;
  logic [1:0]       rd_worth, act_worth;
  logic [15:0]      bg_busy;
  logic [1:0][15:0] guard_room;
  logic [1:0]       rd_room, pre_room;

  ndp_slot_pred u_slot_pred (.*);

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

  // word at the pins for one cycle
  task automatic send(input logic [63:0] word);
    @(posedge clk);
    #1;
    snp_cmd   = word;
    snp_valid = 1'b1;
  endtask

  task automatic idle();
    @(posedge clk);
    #1;
    snp_cmd   = '1;
    snp_valid = 1'b0;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) idle();
  endtask

  // the claim and table copies of the word sent two edges earlier
  task automatic settle_two();
    @(posedge clk);
    @(posedge clk);
    #2;
  endtask

  task automatic restart();
    @(posedge clk);
    #1;
    rst_n     = 1'b0;
    snp_cmd   = '1;
    snp_valid = 1'b0;
    own_valid = 1'b0;
    gap(4);
    rst_n = 1'b1;
  endtask

  // Block ACT of bank 35 for sequence 1, block ACT of bank 12 for sequence 2, then a host PREab
  // of rank 1 inside tRAS of the first. Only sequence 1 is late.
  task automatic late_pre(input string name);
    logic [3:0] mask;
    restart();
    @(posedge clk);
    #1;
    own_valid = 1'b1;
    own_act   = 1'b1;
    own_bank  = 6'd35;
    own_row   = 18'h00123;
    own_seq   = 2'd1;
    gap(2);
    own_valid = 1'b1;
    own_bank  = 6'd12;
    own_seq   = 2'd2;
    gap(1);
    own_valid = 1'b0;
    own_act   = 1'b0;
    gap(3);
    send({DESELECT, DESELECT, DESELECT, pre_all(1)});
    mask = '0;
    repeat (10) begin
      idle();
      mask = mask | late_seq_mask;
    end
    check(mask == 4'b0010, $sformatf("%s: late PREab charged to sequence 1 alone (mask %b)", name, mask));
  endtask

  logic [31:0] split_rda;
  logic [31:0] split_rd;

  initial begin
    split_rda = rd(1, 5, 2, 7'h35, 1'b1);
    split_rd  = rd(1, 5, 2, 7'h35, 1'b0);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // ACT of the result row, then a plain RD of it after tRCD: result in cycle S+2
    send({DESELECT, DESELECT, act(1, 5, 2, 18'h2abcd)});
    gap(14);
    send({DESELECT, DESELECT, rd(1, 5, 2, 7'h11, 1'b0)});
    idle();
    #1;
    check(!res_req, "no result before S+2");
    @(posedge clk);
    #1;
    check(res_req && (res_psum_row == 7'h11), "result read of row 0x11 in S+2");

    // four one-clock commands in one word
    send({pre_all(1), pre_same(0, 3), ref_all(1), pre_bank(0, 1, 2)});
    idle();
    #1;
    check(raw_cover == 4'b1111, "raw view sees four covers");
    check(raw_pb == 4'b0001, "only the PREpb is per-bank");
    @(posedge clk);
    #2;
    check(!cl_empty, "word with four commands is not empty");
    check(cl_cover == 4'b1111 && cl_ref == 4'b0010 && cl_pb == 4'b0001, "claim copy kinds");
    check(cl_rank_mask[0] == 2'b01 && cl_bg_mask[0] == 8'h02 && cl_ba_mask[0] == 4'h4, "PREpb masks");
    check(cl_rank_mask[1] == 2'b10 && cl_bg_mask[1] == 8'hff && cl_ba_mask[1] == 4'hf, "REFab masks");
    check(cl_rank_mask[2] == 2'b01 && cl_bg_mask[2] == 8'hff && cl_ba_mask[2] == 4'h8, "PREsb masks");
    check(cl_rank_mask[3] == 2'b10 && cl_bg_mask[3] == 8'hff && cl_ba_mask[3] == 4'hf, "PREab masks");
    check(bt_pre == 4'b1101 && bt_ref == 4'b0010 && bt_act == 4'b0000, "table copy kinds");

    // the PREab above closed the result row: open it again
    gap(14);
    send({DESELECT, DESELECT, act(1, 5, 2, 18'h2abcd)});
    gap(14);

    // ACT on clocks 0-1, PREpb on 2, RD that starts on clock 3 and ends in the next word
    send({split_rda[15:0], pre_bank(1, 0, 0), act(0, 3, 1, 18'h08d2a)});
    send({DESELECT, act(1, 2, 3, 18'h3ffff), split_rda[31:16]});
    idle();
    #1;
    check(raw_act == 4'b0010 && raw_col == 4'b0000, "second word: clock 0 is the RD's second half");
    @(posedge clk);
    #2;
    // claim copy of the second word, table copy of it too
    check(cl_act == 4'b0010 && cl_col == 4'b0000, "claim copy of the second word");
    check(bt_rd[0] && bt_auto[0] && bt_rank_mask[0] == 2'b10 && bt_bg_mask[0] == 8'h20 &&
          bt_ba_mask[0] == 4'h4, "split RDA lands at position 0 of the next word");
    check(bt_act == 4'b0010 && bt_row[1] == 18'h3ffff, "ACT on clocks 1-2 of the second word");
    check(res_req && (res_psum_row == 7'h35), "split result read one cycle later");
    @(posedge clk);
    #2;
    check(!res_req, "the RDA closed the result row");
    check(cl_empty, "deselect word is empty");

    // first word alone, seen one cycle earlier
    gap(4);
    send({split_rd[15:0], pre_bank(1, 0, 0), act(0, 3, 1, 18'h08d2a)});
    send({DESELECT, DESELECT, DESELECT, split_rd[31:16]});
    idle();
    #1;
    check(!cl_empty && cl_act == 4'b0001 && cl_col == 4'b1000 && cl_pb == 4'b1101,
          "claim copy keeps the split RD at clock 3");
    check(bt_act == 4'b0001 && bt_pre == 4'b0100 && bt_rd == 4'b0000 && bt_row[0] == 18'h08d2a,
          "table copy defers the split RD");
    @(posedge clk);
    #1;
    check(!cl_empty, "a carried second half makes the slot busy");
    check(bt_rd == 4'b0001 && !bt_auto[0], "carried RD without auto-precharge");
    check(!res_req, "no result read while the window row is closed");

    // both chip selects low
    send({DESELECT, DESELECT, DESELECT, 16'h3fff});
    idle();
    @(posedge clk);
    #1;
    check(cl_cs_error == 4'b0001, "both chip selects low is flagged");

    // window row opened while the window is off, then the window enabled
    res_en = 1'b0;
    gap(14);
    send({DESELECT, DESELECT, act(1, 5, 2, 18'h2abcd)});
    gap(14);
    send({DESELECT, DESELECT, rd(1, 5, 2, 7'h21, 1'b0)});
    idle();
    @(posedge clk);
    #1;
    check(!res_req, "no result read while the window is off");
    res_en = 1'b1;
    gap(2);
    send({DESELECT, DESELECT, rd(1, 5, 2, 7'h22, 1'b0)});
    idle();
    @(posedge clk);
    #1;
    check(res_req && (res_psum_row == 7'h22), "result read after the enable alone");

    // window moved to a bank whose row is already open
    send({DESELECT, DESELECT, act(0, 1, 3, 18'h01234)});
    gap(14);
    res_bank = 6'd7;                      // rank 0, BG 1, BA 3
    res_row  = 18'h01234;
    gap(2);
    send({DESELECT, DESELECT, rd(0, 1, 3, 7'h23, 1'b0)});
    idle();
    @(posedge clk);
    #1;
    check(res_req && (res_psum_row == 7'h23), "result read in a window moved onto an open row");
    send({DESELECT, DESELECT, rd(1, 5, 2, 7'h24, 1'b0)});
    idle();
    @(posedge clk);
    #1;
    check(!res_req, "no result read from the old window bank");

    // REFRESH WINDOW BY RANK
    // A REFab of one rank on any clock of the word starts that rank's window only.
    for (int rank = 0; rank < 2; rank++) begin
      for (int position = 0; position < 4; position++) begin
        logic [63:0] word;
        restart();
        word = '1;
        word[16 * position +: 16] = ref_all(rank);
        send(word);
        gap(6);
        check(guard_room[rank] != 16'hffff && guard_room[1 - rank] == 16'hffff &&
              rd_room[1 - rank] && pre_room[1 - rank],
              $sformatf("REFab of rank %0d on clock %0d: guard room %0d and %0d by rank", rank, position,
                        guard_room[0], guard_room[1]));
      end
    end

    // SEQUENCE OF A LATE CONFLICT
    // With the gates held open (capture mode) every bank's state clocks each cycle, so the
    // sequence of a bank must be kept by its own hold while other banks take block commands.
    late_pre("gates following their enables");
    test_enable = 1'b1;
    late_pre("gates held open");
    test_enable = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
