// Three-stage BF16 plus FP32 adder with one rounding to nearest even.
module ndp_fadd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_bf16,
  input  logic [31:0] in_fp32,
  output logic        out_valid,
  output logic [31:0] out_sum,
  output logic        active      // a stage holds a valid addition
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // STAGE 1: UNPACK, SPECIAL CASES, SWAP AND ALIGN
  logic        sign_a;
  logic [7:0]  exp_a;
  logic [6:0]  man_a;
  logic        sign_b;
  logic [7:0]  exp_b;
  logic [22:0] man_b;

  assign sign_a = in_bf16[15];
  assign exp_a  = in_bf16[14:7];
  assign man_a  = in_bf16[6:0];
  assign sign_b = in_fp32[31];
  assign exp_b  = in_fp32[30:23];
  assign man_b  = in_fp32[22:0];

  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = exp_a == 8'd0;
  assign b_zero = exp_b == 8'd0;
  assign a_inf  = exp_a == 8'hFF && man_a == 7'd0;
  assign b_inf  = exp_b == 8'hFF && man_b == 23'd0;
  assign a_nan  = exp_a == 8'hFF && man_a != 7'd0;
  assign b_nan  = exp_b == 8'hFF && man_b != 23'd0;

  logic        special;
  logic [31:0] special_sum;

  always_comb begin
    special     = 1'b1;
    special_sum = QUIET_NAN;
    if (a_nan || b_nan || (a_inf && b_inf && sign_a != sign_b)) begin
      special_sum = QUIET_NAN;
    end else if (a_inf) begin
      special_sum = {sign_a, 8'hFF, 23'd0};
    end else if (b_inf) begin
      special_sum = {sign_b, 8'hFF, 23'd0};
    end else if (a_zero && b_zero) begin
      special_sum = {sign_a & sign_b, 31'd0};
    end else if (a_zero) begin
      special_sum = in_fp32;
    end else if (b_zero) begin
      special_sum = {in_bf16, 16'd0};
    end else begin
      special = 1'b0;
    end
  end

  // Larger magnitude first
  logic        a_larger;
  logic        big_sign;
  logic [7:0]  big_exp;
  logic [23:0] big_sig;
  logic [7:0]  small_exp;
  logic [23:0] small_sig;

  assign a_larger  = {exp_a, man_a, 16'd0} > {exp_b, man_b};
  assign big_sign  = a_larger ? sign_a : sign_b;
  assign big_exp   = a_larger ? exp_a : exp_b;
  assign big_sig   = a_larger ? {1'b1, man_a, 16'd0} : {1'b1, man_b};
  assign small_exp = a_larger ? exp_b : exp_a;
  assign small_sig = a_larger ? {1'b1, man_b} : {1'b1, man_a, 16'd0};

  // Guard, round and sticky positions below the 24-bit significand
  logic [7:0]  exp_diff;
  logic [4:0]  shift;
  logic [58:0] shifted;
  logic [26:0] aligned;

  assign exp_diff = big_exp - small_exp;
  assign shift    = exp_diff > 8'd31 ? 5'd31 : exp_diff[4:0];
  assign shifted  = {small_sig, 3'd0, 32'd0} >> shift;
  assign aligned  = {shifted[58:33], shifted[32] | (|shifted[31:0])};

  logic        s1_valid;
  logic        s1_special;
  logic [31:0] s1_special_sum;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [26:0] s1_small;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_special     <= special;
    s1_special_sum <= special_sum;
    s1_sign        <= big_sign;
    s1_subtract    <= sign_a ^ sign_b;
    s1_exp         <= big_exp;
    s1_big         <= big_sig;
    s1_small       <= aligned;
  end

  // STAGE 2: ADD AND COUNT LEADING ZEROS
  logic [27:0] sum;

  assign sum = s1_subtract ? {1'b0, s1_big, 3'd0} - {1'b0, s1_small}
                           : {1'b0, s1_big, 3'd0} + {1'b0, s1_small};

  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (sum[bit_index]) begin
        leading_zeros = 5'(26 - bit_index);
      end
    end
  end

  logic        s2_valid;
  logic        s2_special;
  logic [31:0] s2_special_sum;
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic [27:0] s2_sum;
  logic [4:0]  s2_zeros;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_special     <= s1_special;
    s2_special_sum <= s1_special_sum;
    s2_sign        <= s1_sign;
    s2_exp         <= s1_exp;
    s2_sum         <= sum;
    s2_zeros       <= leading_zeros;
  end

  // STAGE 3: NORMALIZE, ROUND AND PACK
  logic [26:0] normalized;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_norm;

  assign normalized = s2_sum[26:0] << s2_zeros;

  always_comb begin
    if (s2_sum[27]) begin
      mantissa = s2_sum[27:4];
      guard    = s2_sum[3];
      sticky   = |s2_sum[2:0];
      exp_norm = {2'd0, s2_exp} + 10'd1;
    end else begin
      mantissa = normalized[26:3];
      guard    = normalized[2];
      sticky   = |normalized[1:0];
      exp_norm = {2'd0, s2_exp} - {5'd0, s2_zeros};
    end
  end

  // The hidden bit of the rounded significand is implied by the exponent
  logic        round_up;
  // verilator lint_off UNUSEDSIGNAL
  logic [24:0] rounded;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  exp_final;

  assign round_up  = guard && (sticky || mantissa[0]);
  assign rounded   = {1'b0, mantissa} + {24'd0, round_up};
  assign exp_final = exp_norm + {9'd0, rounded[24]};

  // Results below 2^-126 are exact, so the flush needs no rounding
  logic [31:0] result;

  always_comb begin
    if (s2_special) begin
      result = s2_special_sum;
    end else if (s2_sum == 28'd0) begin
      result = 32'd0;
    end else if (!exp_final[9] && exp_final >= 10'd255) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (exp_final[9] || exp_final == 10'd0) begin
      result = {s2_sign, 31'd0};
    end else begin
      result = {s2_sign, exp_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sum <= result;
  end

  assign active = s1_valid || s2_valid || out_valid;

endmodule
