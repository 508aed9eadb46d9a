// Decoder testbench: every single-bit error, double errors and each row of the outcome table.
module tb_ndp_secded_dec;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 200;

  logic        clk = 1'b0;
  logic [38:0] code;
  logic [31:0] data;
  logic        corrected;
  logic        uncorrectable;

  int passed = 0;
  int failed = 0;

  ndp_secded_dec u_dut (
    .clk           (clk),
    .code          (code),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always #625ps clk = ~clk;

  // REFERENCE CODE
  function automatic bit is_check_position(int position);
    return (position & (position - 1)) == 0;
  endfunction

  function automatic logic [38:0] encode(logic [31:0] value);
    logic [38:0] word;
    int          index;
    word  = '0;
    index = 0;
    for (int position = 1; position < 39; position++) begin
      if (!is_check_position(position)) begin
        word[position] = value[index];
        index++;
      end
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int position = 1; position < 39; position++) begin
        if (position[bit_index] && !is_check_position(position)) begin
          word[1 << bit_index] ^= word[position];
        end
      end
    end
    word[0] = ^word[38:1];
    return word;
  endfunction

  // CHECK ONE CODEWORD
  task automatic check(logic [38:0] word, logic [31:0] expect_data, bit expect_corrected,
                       bit expect_uncorrectable, string what);
    code = word;
    repeat (2) @(posedge clk);
    #100ps;
    if (corrected !== expect_corrected || uncorrectable !== expect_uncorrectable ||
        (!expect_uncorrectable && data !== expect_data)) begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s: code %h data %h (want %h) corrected %b (want %b) uncorrectable %b (want %b)",
                 what, word, data, expect_data, corrected, expect_corrected,
                 uncorrectable, expect_uncorrectable);
      end
    end else begin
      passed++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [38:0] clean;

    @(negedge clk);

    // CLEAN WORDS
    check(encode(32'h0000_0000), 32'h0000_0000, 1'b0, 1'b0, "clean zero");
    check(encode(32'hFFFF_FFFF), 32'hFFFF_FFFF, 1'b0, 1'b0, "clean ones");

    for (int word = 0; word < WORDS; word++) begin
      value = $urandom();
      clean = encode(value);
      check(clean, value, 1'b0, 1'b0, "clean");

      // Every single-bit error, the parity bit included
      for (int position = 0; position < 39; position++) begin
        check(clean ^ (39'd1 << position), value, 1'b1, 1'b0, $sformatf("single %0d", position));
      end

      // Random double errors
      for (int pair = 0; pair < 20; pair++) begin
        int first;
        int second;
        first  = $urandom_range(38, 0);
        second = $urandom_range(37, 0);
        if (second >= first) begin
          second++;
        end
        check(clean ^ (39'd1 << first) ^ (39'd1 << second), value, 1'b0, 1'b1, "double");
      end
    end

    // Every double error of one word
    value = 32'hA5C3_0F96;
    clean = encode(value);
    for (int first = 0; first < 39; first++) begin
      for (int second = first + 1; second < 39; second++) begin
        check(clean ^ (39'd1 << first) ^ (39'd1 << second), value, 1'b0, 1'b1,
              $sformatf("double %0d %0d", first, second));
      end
    end

    // Odd parity with a syndrome past position 38
    for (int syndrome = 39; syndrome < 64; syndrome++) begin
      int low;
      low   = syndrome ^ 32;
      value = $urandom();
      clean = encode(value);
      check(clean ^ (39'd1 << 32) ^ (39'd1 << low) ^ 39'd1, value, 1'b0, 1'b1,
            $sformatf("syndrome %0d odd parity", syndrome));
    end

    $display("tb_ndp_secded_dec: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("decoder checks failed");
    end
    $finish;
  end

endmodule
