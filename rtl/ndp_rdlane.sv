// Read lane: PHY capture on the forwarded clock, crossing to core_clk and SEC-DED decode.
module ndp_rdlane (
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan inputs wait for chain stitching after synthesis
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,

  // verilator lint_off UNUSEDSIGNAL
  // Bit 39 of each beat is the spare bit, which is never captured
  input  logic [159:0] phy_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         phy_valid,

  output logic         lw_valid,
  output logic [127:0] lw_data,
  output logic [3:0]   lw_corr,
  output logic [3:0]   lw_uncorr,
  output logic         lw_rrst
);

  localparam int BEATS      = 4;
  localparam int CODE_WIDTH = 39;
  localparam int BEAT_WIDTH = 40;

  // RESETS
  logic rclk_rst_n;
  logic core_rst_n;
  logic rclk_run_sync;
  logic lane_hold;

  ndp_rst_sync u_rclk_rst_sync (
    .clk       (rclk),
    .rst_n_in  (rrst_n & rst_n),
    .test_mode (test_mode),
    .rst_n_out (rclk_rst_n)
  );

  ndp_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The hold is taken from the raw lane reset, so that the read side stops
  // before the write pointer's jump back to 0, which is not a Gray step.
  ndp_sync #(
    .WIDTH (1)
  ) u_rrst_sync (
    .clk (core_clk),
    .d   (rrst_n & rst_n),
    .q   (rclk_run_sync)
  );

  assign lane_hold = !core_rst_n || !rclk_run_sync;

  // CAPTURE AND FIFO
  logic                        test_enable;
  logic [BEATS*CODE_WIDTH-1:0] phy_code;
  logic [BEATS*CODE_WIDTH-1:0] fifo_code;
  logic                        fifo_valid;

  assign test_enable = scan_en | test_mode;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_code
    assign phy_code[beat*CODE_WIDTH +: CODE_WIDTH] = phy_data[beat*BEAT_WIDTH +: CODE_WIDTH];
  end

  ndp_rdlane_fifo #(
    .WIDTH (BEATS * CODE_WIDTH)
  ) u_fifo (
    .rclk        (rclk),
    .wr_rst_n    (rclk_rst_n),
    .wr_data     (phy_code),
    .wr_valid    (phy_valid),
    .test_enable (test_enable),
    .core_clk    (core_clk),
    .rd_hold     (lane_hold),
    .rd_data     (fifo_code),
    .rd_valid    (fifo_valid)
  );

  // DECODE
  ndp_secded_dec u_dec [BEATS-1:0] (
    .clk           (core_clk),
    .code          (fifo_code),
    .data          (lw_data),
    .corrected     (lw_corr),
    .uncorrectable (lw_uncorr)
  );

  // OUTPUT CONTROL
  // Valid follows the two decoder stages and is cleared while the lane is held.
  logic [1:0] decode_valid_q;
  logic       lw_rrst_q;

  always_ff @(posedge core_clk) begin
    if (lane_hold) begin
      decode_valid_q <= '0;
    end else begin
      decode_valid_q <= {decode_valid_q[0], fifo_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    lw_rrst_q <= lane_hold;
  end

  assign lw_valid = decode_valid_q[1];
  assign lw_rrst  = lw_rrst_q;
  assign scan_out = '0;

endmodule
