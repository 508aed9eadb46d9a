// Scan shift through every chain of the stitched netlist, with lengths and inversions from the chain map.
`timescale 1ns/1ps

module scanshift_tb;

  `include "chains.svh"

  localparam int CHECKED_BITS = 256;       // compared at each scan output once the chain is full
  localparam int REPORT_LIMIT = 10;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTH[chain] > length ? LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int SHIFTS = longest() + CHECKED_BITS;

  // SHIFT MODE
  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire  [63:0]  cmd_out;
  wire          cmd_claim;
  wire  [255:0] res_data;
  wire          res_valid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  always #5 scan_clk = ~scan_clk;

  tianguis_ndp dut (
    .core_clk  (1'b0),
    .rclk0     (1'b0),
    .rclk1     (1'b0),
    .scan_clk  (scan_clk),
    .rst_n     (1'b1),
    .rrst0_n   (1'b1),
    .rrst1_n   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .snp_cmd   ('1),
    .snp_valid (1'b0),
    .cmd_out   (cmd_out),
    .cmd_claim (cmd_claim),
    .res_data  (res_data),
    .res_valid (res_valid),
    .rd0_data  ('0),
    .rd0_valid (1'b0),
    .rd1_data  ('0),
    .rd1_valid (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // PATTERN AND CHECK
  // A bit driven before rising edge k leaves a chain of length L after rising edge k + L - 1,
  // so the output sampled before edge k + L is compared with it.
  bit pattern [CHAINS][SHIFTS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int reported = 0;

  initial begin
    automatic int failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = 1'($urandom);
      end
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (reported++ < REPORT_LIMIT) begin
              $display("scanshift: chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scanshift: chain %0d: %0d flip-flops%s, %0d of %0d bits wrong", chain, LENGTH[chain],
               INVERTED[chain] ? ", inverting" : "", wrong[chain], compared[chain]);
      if (wrong[chain] || compared[chain] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains) begin
      $error("scanshift: FAIL %0d of %0d chains do not shift (%0d bits through each)", failed_chains,
             CHAINS, CHECKED_BITS);
    end else begin
      $display("scanshift: PASS %0d chains shift %0d bits each after their length, longest %0d", CHAINS,
               CHECKED_BITS, longest());
    end
    $finish;
  end

endmodule
