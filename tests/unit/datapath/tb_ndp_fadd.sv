// Adder testbench against an exact fixed-point reference.
module tb_ndp_fadd;

  localparam int STAGES  = 3;
  localparam int RANDOM  = 60000;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [15:0] in_bf16;
  logic [31:0] in_fp32;
  logic        out_valid;
  logic [31:0] out_sum;
  logic        active;

  ndp_fadd u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_bf16   (in_bf16),
    .in_fp32   (in_fp32),
    .out_valid (out_valid),
    .out_sum   (out_sum),
    .active    (active)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // REFERENCE
  int ties;
  int carries;
  int cancels;
  int flushes;
  int overflows;

  `include "fadd_reference.svh"

  function automatic logic [31:0] counted_sum(input logic [15:0] a, input logic [31:0] b);
    logic [4:0] seen;
    logic [31:0] value;
    value = reference_sum(a, b, seen);
    ties      += int'(seen[0]);
    carries   += int'(seen[1]);
    cancels   += int'(seen[2]);
    flushes   += int'(seen[3]);
    overflows += int'(seen[4]);
    return value;
  endfunction

  // STIMULUS
  logic [31:0] expected [$];
  logic [15:0] sent_a [$];
  logic [31:0] sent_b [$];
  int          passed;
  int          failed;

  task automatic apply(input logic [15:0] a, input logic [31:0] b);
    in_valid <= 1'b1;
    in_bf16  <= a;
    in_fp32  <= b;
    expected.push_back(counted_sum(a, b));
    sent_a.push_back(a);
    sent_b.push_back(b);
    @(posedge clk);
    if ($urandom_range(0, 7) == 0) begin
      in_valid <= 1'b0;
      in_bf16  <= 16'hxxxx;
      in_fp32  <= 32'hxxxx_xxxx;
      @(posedge clk);
    end
  endtask

  function automatic logic [31:0] near_fp32(input logic [15:0] a, input int offset);
    int exp_b;
    exp_b = int'(a[14:7]) + offset;
    if (exp_b < 0) begin
      exp_b = 0;
    end
    if (exp_b > 254) begin
      exp_b = 254;
    end
    return {1'($urandom), 8'(exp_b), 23'($urandom)};
  endfunction

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      logic [31:0] want;
      logic [15:0] a;
      logic [31:0] b;
      want = expected.pop_front();
      a    = sent_a.pop_front();
      b    = sent_b.pop_front();
      if (out_sum === want) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL %h + %h: got %h, expected %h", a, b, out_sum, want);
        end
      end
    end
  end

  // Both sentinel lists end with an unused entry
  logic [15:0] bf16_edge [0:11] = '{16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h0080, 16'h8080,
                                    16'h7F7F, 16'hFF7F, 16'h7F80, 16'hFF80, 16'h7FC1, 16'hFF81};
  logic [31:0] fp32_edge [0:13] = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF,
                                    32'h0080_0000, 32'h8080_0001, 32'h7F7F_FFFF, 32'hFF7F_FFFF,
                                    32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFF80_0001,
                                    32'h3F80_0000, 32'hBF80_0000};

  initial begin
    logic [15:0] a;
    logic [31:0] b;
    passed    = 0;
    failed    = 0;
    ties      = 0;
    carries   = 0;
    cancels   = 0;
    flushes   = 0;
    overflows = 0;
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_bf16   = '0;
    in_fp32   = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Special and edge values against each other
    foreach (bf16_edge[i]) begin
      foreach (fp32_edge[j]) begin
        apply(bf16_edge[i], fp32_edge[j]);
      end
    end

    // Ties to even and carries into the exponent
    apply(16'h3F80, 32'h3380_0000);
    apply(16'h3F80, 32'h3440_0000);
    apply(16'h3380, 32'h3F80_0001);
    apply(16'h3400, 32'h3F7F_FFFF);
    apply(16'h3380, 32'h3F7F_FFFF);
    apply(16'h3F80, 32'h3F7F_FFFF);
    for (int n = 0; n < 6000; n++) begin
      b = {1'($urandom), 8'($urandom_range(30, 220)), 23'h7FFFFF ^ 23'($urandom_range(0, 3))};
      a = {b[31], 8'(int'(b[30:23]) - $urandom_range(0, 30)), 7'($urandom)};
      apply(a, b);
    end

    // Cancellation around an operand's own value
    for (int n = 0; n < 4000; n++) begin
      b = {1'($urandom), 8'($urandom_range(1, 254)), 23'($urandom)};
      a = {~b[31], b[30:16]};
      if ($urandom_range(0, 1) == 1) begin
        a[6:0] = a[6:0] + 7'($urandom_range(0, 2)) - 7'd1;
      end
      if ($urandom_range(0, 3) == 0) begin
        b[15:0] = 16'd0;
      end
      apply(a, b);
    end

    // Subnormal results and the bottom of the range
    for (int n = 0; n < 2000; n++) begin
      b = {1'($urandom), 8'($urandom_range(1, 3)), 23'($urandom)};
      a = {1'($urandom), 8'($urandom_range(0, 3)), 7'($urandom)};
      apply(a, b);
    end

    // Overflow at the top of the range
    for (int n = 0; n < 2000; n++) begin
      b = {1'($urandom), 8'($urandom_range(250, 255)), 23'($urandom)};
      a = {b[31] ^ ($urandom_range(0, 3) == 0), 8'($urandom_range(250, 254)), 7'($urandom)};
      apply(a, b);
    end

    // Random operands with nearby exponents
    for (int n = 0; n < RANDOM; n++) begin
      a = 16'($urandom);
      b = near_fp32(a, $urandom_range(0, 60) - 30);
      apply(a, b);
    end

    // Random operands over the whole range
    for (int n = 0; n < RANDOM / 4; n++) begin
      apply(16'($urandom), 32'($urandom));
    end

    in_valid <= 1'b0;
    repeat (STAGES + 4) @(posedge clk);
    if (expected.size() != 0 || active) begin
      failed++;
      $display("FAIL %0d results missing", expected.size());
    end
    $display("ties %0d, carries %0d, exact cancellations %0d, flushes %0d, overflows %0d",
             ties, carries, cancels, flushes, overflows);
    if (ties < 100 || carries < 100 || cancels < 100 || flushes < 100 || overflows < 100) begin
      failed++;
      $display("FAIL corner cases too rare");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
