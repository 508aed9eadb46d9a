// Result beats from a partial-sum row read, registered at the result pins.
module ndp_result (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          res_rvalid,
  input  logic [511:0]  res_rdata,    // macro m in [64m+63:64m], half 1 in the upper 32 bits

  output logic [255:0]  res_data,
  output logic          res_valid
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

  // BEAT TIMING
  logic captured;
  logic beat0_go;
  logic beat1_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      beat0_go <= 1'b0;
      beat1_go <= 1'b0;
    end else begin
      captured <= res_rvalid;
      beat0_go <= captured;
      beat1_go <= beat0_go;
    end
  end

  // ROW CAPTURE
  logic [255:0] row_beat0;
  logic [255:0] row_beat1;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      row_beat0[macro*32 +: 32] = res_rdata[macro*64 +: 32];
      row_beat1[macro*32 +: 32] = res_rdata[macro*64+32 +: 32];
    end
  end

  logic         capture_clk;
  logic [255:0] capture_beat0;
  logic [255:0] capture_beat1;

  ndp_clk_gate u_capture_gate (
    .clk         (clk),
    .enable      (res_rvalid),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_beat0 <= row_beat0;
    capture_beat1 <= row_beat1;
  end

  // Beat 1 moves on when beat 0 leaves, so the next row can be captured two cycles later.
  logic         second_clk;
  logic [255:0] second_beat;

  ndp_clk_gate u_second_gate (
    .clk         (clk),
    .enable      (beat0_go),
    .test_enable (test_enable),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_beat <= capture_beat1;
  end

  // OUTPUT REGISTER
  logic output_clk;

  ndp_clk_gate u_output_gate (
    .clk         (clk),
    .enable      (!rst_n || beat0_go || beat1_go || res_valid),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else if (beat0_go) begin
      res_valid <= 1'b1;
      res_data  <= capture_beat0;
    end else if (beat1_go) begin
      res_valid <= 1'b1;
      res_data  <= second_beat;
    end else begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(beat0_go && beat1_go))
        else $error("result reads one cycle apart");
    end
  end

endmodule
