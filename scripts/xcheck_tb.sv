// Four-state check that the control outputs are known from early in rst_n through a long idle run.
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 64;        // rst_n minimum, core_clk cycles
  localparam int LANE_RESET_CYCLES = 16;   // rrst0_n and rrst1_n minimum, rclk cycles
  localparam int SETTLE_CYCLES = 8;        // known from this core_clk cycle of rst_n on
  localparam int IDLE_CYCLES = 400;        // idle run after release
  localparam int REPORT_LIMIT = 10;

  // CLOCKS
  // rclk0 and rclk1 run a few ps off core_clk, so that their phase drifts as from the PHY.
  logic core_clk = 1'b0;
  logic rclk0 = 1'b0;
  logic rclk1 = 1'b0;
  logic scan_clk = 1'b0;

  always #0.625 core_clk = ~core_clk;
  initial begin
    #0.31;
    forever #0.626 rclk0 = ~rclk0;
  end
  initial begin
    #0.97;
    forever #0.624 rclk1 = ~rclk1;
  end
  always #5 scan_clk = ~scan_clk;

  // INPUTS
  logic         rst_n = 1'b0;
  logic         rrst0_n = 1'b0;
  logic         rrst1_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [63:0]  snp_cmd = '1;              // four deselects
  logic         snp_valid = 1'b0;
  logic [159:0] rd0_data = '0;
  logic         rd0_valid = 1'b0;
  logic [159:0] rd1_data = '0;
  logic         rd1_valid = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  // OUTPUTS
  wire [7:0]   scan_out;
  wire [63:0]  cmd_out;
  wire         cmd_claim;
  wire [255:0] res_data;
  wire         res_valid;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  tianguis_ndp dut (
    .core_clk  (core_clk),
    .rclk0     (rclk0),
    .rclk1     (rclk1),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .rrst0_n   (rrst0_n),
    .rrst1_n   (rrst1_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .snp_cmd   (snp_cmd),
    .snp_valid (snp_valid),
    .cmd_out   (cmd_out),
    .cmd_claim (cmd_claim),
    .res_data  (res_data),
    .res_valid (res_valid),
    .rd0_data  (rd0_data),
    .rd0_valid (rd0_valid),
    .rd1_data  (rd1_data),
    .rd1_valid (rd1_valid),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // RESETS
  initial begin
    repeat (LANE_RESET_CYCLES) @(posedge rclk0);
    rrst0_n = 1'b1;
  end
  initial begin
    repeat (LANE_RESET_CYCLES) @(posedge rclk1);
    rrst1_n = 1'b1;
  end

  // CONTROL OUTPUTS
  int cycle = 0;
  int samples = 0;
  int unknown = 0;
  int data_unknown = 0;
  bit checking = 1'b0;

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("xcheck: %s is %b in core_clk cycle %0d", name, value, cycle);
      end
    end
  endtask

  // Sampled mid-cycle, away from the edges.
  always @(negedge core_clk) begin
    cycle++;
    if (checking) begin
      samples++;
      sample("cmd_claim", cmd_claim);
      sample("res_valid", res_valid);
      sample("reg_ack", reg_ack);
      if ($isunknown(cmd_out) || $isunknown(res_data)) begin
        data_unknown++;
      end
    end
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    if (data_unknown) begin
      $display("xcheck: note: cmd_out or res_data unknown in %0d samples", data_unknown);
    end
    if (samples == 0) begin
      $error("xcheck: FAIL no samples taken");
    end else if (unknown) begin
      $error("xcheck: FAIL %0d unknown control samples of %0d (cmd_claim, res_valid, reg_ack; from cycle %0d of a %0d-cycle rst_n to %0d cycles after release)",
             unknown, 3 * samples, SETTLE_CYCLES, RESET_CYCLES, IDLE_CYCLES);
    end else begin
      $display("xcheck: PASS 0 unknown control samples of %0d (cmd_claim, res_valid, reg_ack; from cycle %0d of a %0d-cycle rst_n to %0d cycles after release)",
               3 * samples, SETTLE_CYCLES, RESET_CYCLES, IDLE_CYCLES);
    end
    $finish;
  end

endmodule
