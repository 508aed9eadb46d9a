// Exact BF16 plus FP32 sum on a fixed-point grid of 2^-149, rounded once to nearest even.
// seen reports a tie, a carry, an exact cancellation, a flush and an overflow.
localparam int REF_WIDTH = 300;

function automatic logic [31:0] reference_sum(input logic [15:0] a, input logic [31:0] b,
                                             output logic [4:0] seen);
  logic              sign_a;
  logic              sign_b;
  int                exp_a;
  int                exp_b;
  logic [REF_WIDTH-1:0] mag_a;
  logic [REF_WIDTH-1:0] mag_b;
  logic [REF_WIDTH-1:0] mag;
  logic [REF_WIDTH-1:0] rest;
  logic [REF_WIDTH-1:0] half;
  logic [REF_WIDTH-1:0] kept;
  logic              sign;
  int                top;
  int                drop;
  int                biased;
  seen   = 5'd0;
  sign_a = a[15];
  sign_b = b[31];
  exp_a  = int'(a[14:7]);
  exp_b  = int'(b[30:23]);
  if ((exp_a == 255 && a[6:0] != 0) || (exp_b == 255 && b[22:0] != 0)) begin
    return 32'h7FC0_0000;
  end
  if (exp_a == 255 && exp_b == 255) begin
    return sign_a == sign_b ? {sign_a, 8'hFF, 23'd0} : 32'h7FC0_0000;
  end
  if (exp_a == 255) begin
    return {sign_a, 8'hFF, 23'd0};
  end
  if (exp_b == 255) begin
    return {sign_b, 8'hFF, 23'd0};
  end
  // Subnormal inputs count as zero of their sign
  mag_a = '0;
  mag_b = '0;
  if (exp_a != 0) begin
    mag_a = REF_WIDTH'({1'b1, a[6:0]}) << (exp_a + 15);
  end
  if (exp_b != 0) begin
    mag_b = REF_WIDTH'({1'b1, b[22:0]}) << (exp_b - 1);
  end
  if (exp_a == 0 && exp_b == 0) begin
    return {sign_a & sign_b, 31'd0};
  end
  if (sign_a == sign_b) begin
    mag  = mag_a + mag_b;
    sign = sign_a;
  end else if (mag_a >= mag_b) begin
    mag  = mag_a - mag_b;
    sign = sign_a;
  end else begin
    mag  = mag_b - mag_a;
    sign = sign_b;
  end
  if (mag == '0) begin
    if (exp_a != 0 && exp_b != 0) begin
      seen[2] = 1'b1;
    end
    return 32'd0;
  end
  top = 0;
  for (int index = 0; index < REF_WIDTH; index++) begin
    if (mag[index]) begin
      top = index;
    end
  end
  // Fixed-point LSB is 2^-149, so the biased exponent is top - 22
  biased = top - 22;
  if (biased < 1) begin
    seen[3] = 1'b1;
    return {sign, 31'd0};
  end
  drop = top - 23;
  kept = mag >> drop;
  if (drop > 0) begin
    rest = mag & ((REF_WIDTH'(1) << drop) - 1);
    half = REF_WIDTH'(1) << (drop - 1);
    if (rest == half) begin
      seen[0] = 1'b1;
    end
    if (rest > half || (rest == half && kept[0])) begin
      kept = kept + 1;
    end
  end
  if (kept[24]) begin
    seen[1] = 1'b1;
    kept   = kept >> 1;
    biased = biased + 1;
  end
  if (biased >= 255) begin
    seen[4] = 1'b1;
    return {sign, 8'hFF, 23'd0};
  end
  return {sign, 8'(biased), kept[22:0]};
endfunction
