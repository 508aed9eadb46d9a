// Rows of host ACTs that share a word with a split ACT carried in from clock 3.
module tb_split_act;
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

  // BANKS AND ROWS
  // The split ACT opens bank 17 (rank 0, BG 4, BA 1) and the ACT behind it bank 57 (rank 1, BG 6,
  // BA 1), so that the two ranks keep the words legal in 1N mode.
  localparam int          SPLIT_BANK = 17;
  localparam logic [17:0] SPLIT_ROW  = 18'd55706;
  localparam int          NEXT_BANK  = 57;
  localparam logic [17:0] NEXT_ROW   = 18'd69741;

  logic [31:0] split_act;
  logic [31:0] next_act;

  typedef enum {
    BEHIND_SPLIT_ACT,                    // split ACT on clock 3, ACT on clock 1 of the next word
    BEHIND_SPLIT_ACT_CLOCK2,             // split ACT on clock 3, ACT on clock 2 of the next word
    BEHIND_SPLIT_RD                      // split RD on clock 3, ACT on clock 1 of the next word
  } pattern_t;

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic send(input logic [63:0] word);
    snp_cmd   = word;
    snp_valid = 1'b1;
    tick();
    snp_cmd   = '1;
    snp_valid = 1'b0;
  endtask

  task automatic restart();
    rst_n     = 1'b0;
    ndp_en    = 1'b0;
    bank_mask = '0;
    snp_cmd   = '1;
    snp_valid = 1'b0;
    u_harness.res_en = 1'b0;
    repeat (8) tick();
    rst_n = 1'b1;
    repeat (4) tick();
  endtask

  // the two host words that open both banks
  task automatic open_rows(input pattern_t pattern);
    logic [31:0] split_rd;
    split_rd = rd(0, SPLIT_BANK / 4 % 8, SPLIT_BANK % 4, 7'h10, 1'b0);
    case (pattern)
      BEHIND_SPLIT_ACT: begin
        send({split_act[15:0], DESELECT, DESELECT, DESELECT});
        send({DESELECT, next_act, split_act[31:16]});
      end
      BEHIND_SPLIT_ACT_CLOCK2: begin
        send({split_act[15:0], DESELECT, DESELECT, DESELECT});
        send({next_act, DESELECT, split_act[31:16]});
      end
      BEHIND_SPLIT_RD: begin
        send({split_rd[15:0], DESELECT, DESELECT, DESELECT});
        send({DESELECT, next_act, split_rd[31:16]});
      end
    endcase
  endtask

  // Host RD of psum row 0x2a to the given bank tRCD after its ACT. The result request follows the
  // RD at the snoop pins by two cycles.
  task automatic result_read(input int bank, output logic hit, output logic window, output logic [6:0] row);
    repeat (16) tick();
    window = u_harness.window_hit;
    send({DESELECT, DESELECT, rd(bank / 32, bank / 4 % 8, bank % 4, 7'h2a, 1'b0)});
    tick();
    hit = u_harness.res_req;
    row = u_harness.res_psum_row;
  endtask

  // one result window case: the window on bank and row, host rows opened by the pattern
  task automatic window_case(input pattern_t pattern, input int bank, input logic [17:0] row,
                             input logic expect_hit, input string name);
    logic hit;
    logic window;
    logic [6:0] psum_row;
    restart();
    u_harness.res_en   = 1'b1;
    u_harness.res_bank = 6'(bank);
    u_harness.res_row  = row;
    open_rows(pattern);
    result_read(bank, hit, window, psum_row);
    if (expect_hit) begin
      check(window && hit && (psum_row == 7'h2a),
            $sformatf("%s: result read of bank %0d row %0d, window hit %b, result request %b, psum row 0x%h",
                      name, bank, row, window, hit, psum_row));
    end else begin
      check(!window && !hit,
            $sformatf("%s: no result read of bank %0d row %0d, window hit %b, result request %b",
                      name, bank, row, window, hit));
    end
  endtask

  // NDP BANK
  // Out of NDP mode the host may open an NDP bank. The queue head names that bank, and the
  // table's lookup must see the host's row there.
  task automatic lookup_case(input logic [17:0] head_row, input logic expect_hit, input string name);
    logic hit;
    restart();
    bank_mask[NEXT_BANK] = 1'b1;
    u_harness.desc_mem[0] = descriptor(1, NEXT_BANK / 4 % 8, NEXT_BANK % 4, head_row, 5, 1);
    u_harness.op_start = 1'b1;
    u_harness.op_count = 9'd1;
    tick();
    u_harness.op_start = 1'b0;
    open_rows(BEHIND_SPLIT_ACT);
    repeat (16) tick();
    hit = u_harness.lookup_hit;
    check(u_harness.win_valid[0] && (u_harness.win_bank[0] == 6'(NEXT_BANK)),
          $sformatf("%s: queue head names bank %0d (valid %b, bank %0d)", name, NEXT_BANK,
                    u_harness.win_valid[0], u_harness.win_bank[0]));
    check(u_harness.bank_open[NEXT_BANK], $sformatf("%s: NDP bank %0d open", name, NEXT_BANK));
    check(hit == expect_hit, $sformatf("%s: head row %0d, lookup hit %b, want %b", name, head_row, hit,
                                       expect_hit));
  endtask

  initial begin
    split_act = act(0, SPLIT_BANK / 4 % 8, SPLIT_BANK % 4, SPLIT_ROW);
    next_act  = act(1, NEXT_BANK / 4 % 8, NEXT_BANK % 4, NEXT_ROW);

    // RESULT WINDOW
    window_case(BEHIND_SPLIT_ACT, NEXT_BANK, NEXT_ROW, 1'b1, "ACT on clock 1 behind a split ACT");
    window_case(BEHIND_SPLIT_ACT, NEXT_BANK, SPLIT_ROW, 1'b0,
                "ACT on clock 1 behind a split ACT, window on the split ACT's row");
    window_case(BEHIND_SPLIT_ACT, SPLIT_BANK, SPLIT_ROW, 1'b1, "split ACT with an ACT on clock 1 behind it");
    window_case(BEHIND_SPLIT_ACT_CLOCK2, NEXT_BANK, NEXT_ROW, 1'b1, "ACT on clock 2 behind a split ACT");
    window_case(BEHIND_SPLIT_RD, NEXT_BANK, NEXT_ROW, 1'b1, "ACT on clock 1 behind a split RD");

    // NDP BANK LOOKUP
    lookup_case(NEXT_ROW, 1'b1, "NDP bank opened on clock 1 behind a split ACT");
    lookup_case(SPLIT_ROW, 1'b0, "NDP bank opened on clock 1 behind a split ACT, head on the split ACT's row");

    check(u_checker.errors == 0, "command checker");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
