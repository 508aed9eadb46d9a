// Read buffer of decoded words for both read lanes, with the lane-reset flush control.
module ndp_rdbuf #(
  parameter int NUM_LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // Read lanes
  input  logic          lw0_valid,
  input  logic [127:0]  lw0_data,
  input  logic [3:0]    lw0_corr,
  input  logic [3:0]    lw0_uncorr,
  input  logic          lw0_rrst,
  input  logic          lw1_valid,
  input  logic [127:0]  lw1_data,
  input  logic [3:0]    lw1_corr,
  input  logic [3:0]    lw1_uncorr,
  input  logic          lw1_rrst,

  // Merge
  input  logic          buf_pop,
  output logic          buf_ready,
  output logic [511:0]  buf_data,     // lane 0 word 0 in [127:0], lane 1 word 1 in [511:384]
  output logic          buf_uncorr,

  // Lane-reset flush
  output logic          rd_hold,
  output logic          rd_flush,

  // Beat counters
  output logic [3:0]    corr_inc,
  output logic [3:0]    uncorr_inc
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

  // A burst is two words a lane, so each lane holds pairs of words.
  localparam int ROUND_TRIP = 36 + 32 / NUM_LANES;  // read round trip R in cycles
  localparam int PAIRS      = (ROUND_TRIP * NUM_LANES + 31) / 32;
  localparam int PAIR_WIDTH = $clog2(PAIRS + 1);
  localparam int HOLD       = 48;
  localparam int WORD_WIDTH = 129;   // data and an uncorrectable flag

  // FLUSH CONTROL
  // The hold starts in the cycle in which either lw_rrst rises, so that the
  // merge starts no burst once a lane can lose words.
  logic       rrst_any;
  logic [5:0] hold_count;
  logic       hold_q;

  assign rrst_any = lw0_rrst || lw1_rrst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 6'd0;
      hold_q     <= 1'b0;
      rd_flush   <= 1'b0;
    end else begin
      if (rrst_any) begin
        hold_count <= 6'(HOLD);
      end else if (hold_count != 6'd0) begin
        hold_count <= hold_count - 6'd1;
      end
      hold_q   <= rrst_any || hold_count != 6'd0;
      rd_flush <= !rrst_any && hold_count == 6'd1;
    end
  end

  assign rd_hold = rrst_any || hold_q;

  // LANE BUFFERS
  logic [1:0]           lane_valid;
  logic [1:0][127:0]    lane_data;
  logic [1:0][3:0]      lane_uncorr;
  logic [1:0]           lane_ready;
  logic [1:0][257:0]    lane_head;

  assign lane_valid  = {lw1_valid, lw0_valid};
  assign lane_data   = {lw1_data, lw0_data};
  assign lane_uncorr = {lw1_uncorr, lw0_uncorr};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                  wr_word;
    logic [PAIR_WIDTH-1:0] wr_pair;
    logic [PAIR_WIDTH-1:0] rd_pair;
    logic [PAIR_WIDTH-1:0] pairs;
    logic                  pair_done;

    assign pair_done = lane_valid[lane] && wr_word;

    always_ff @(posedge clk) begin
      if (!rst_n || rd_flush) begin
        wr_word <= 1'b0;
        wr_pair <= '0;
        rd_pair <= '0;
        pairs   <= '0;
      end else begin
        if (lane_valid[lane]) begin
          wr_word <= !wr_word;
        end
        if (pair_done) begin
          wr_pair <= wr_pair == PAIR_WIDTH'(PAIRS - 1) ? '0 : wr_pair + 1'b1;
        end
        if (buf_pop) begin
          rd_pair <= rd_pair == PAIR_WIDTH'(PAIRS - 1) ? '0 : rd_pair + 1'b1;
        end
        pairs <= pairs + PAIR_WIDTH'(pair_done) - PAIR_WIDTH'(buf_pop);
      end
    end

    // Entries behind their own clock gates
    logic [PAIRS-1:0][1:0][WORD_WIDTH-1:0] entry;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      for (genvar word = 0; word < 2; word++) begin : g_word
        logic write;
        logic entry_clk;

        assign write = lane_valid[lane] && wr_pair == PAIR_WIDTH'(pair) && wr_word == 1'(word);

        ndp_clk_gate u_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (test_enable),
          .gclk        (entry_clk)
        );

        logic [WORD_WIDTH-1:0] stored;

        always_ff @(posedge entry_clk) begin
          stored <= {|lane_uncorr[lane], lane_data[lane]};
        end

        assign entry[pair][word] = stored;
      end
    end

    assign lane_ready[lane] = pairs != '0;
    assign lane_head[lane]  = {entry[rd_pair][1], entry[rd_pair][0]};

    // CHECKS
    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (!(lane_valid[lane] && pairs == PAIR_WIDTH'(PAIRS)))
          else $error("read buffer lane %0d overflow", lane);
        assert (!(buf_pop && pairs == '0))
          else $error("read buffer lane %0d popped while empty", lane);
      end
    end
  end

  assign buf_ready  = lane_ready[0] && lane_ready[1];
  assign buf_data   = {lane_head[1][256:129], lane_head[1][127:0],
                       lane_head[0][256:129], lane_head[0][127:0]};
  assign buf_uncorr = lane_head[0][257] || lane_head[0][128]
                      || lane_head[1][257] || lane_head[1][128];

  // BEAT COUNTERS
  function automatic logic [2:0] count_beats(input logic valid, input logic [3:0] flags);
    return valid ? 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]) : 3'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_inc   <= 4'd0;
      uncorr_inc <= 4'd0;
    end else begin
      corr_inc   <= 4'(count_beats(lw0_valid, lw0_corr)) + 4'(count_beats(lw1_valid, lw1_corr));
      uncorr_inc <= 4'(count_beats(lw0_valid, lw0_uncorr)) + 4'(count_beats(lw1_valid, lw1_uncorr));
    end
  end

endmodule
