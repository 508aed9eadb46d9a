`timescale 1ns/1ps

module ndp_tb_dram (
  input  logic         rclk0,
  input  logic         rclk1,
  output logic [159:0] rd0_data,
  output logic         rd0_valid,
  output logic [159:0] rd1_data,
  output logic         rd1_valid
);
  import ndp_tb_pkg::*;

  typedef struct {
    real          due;
    logic [159:0] word0;
    logic [159:0] word1;
  } burst_t;

  real    period = 1.25;
  int     latency[2] = '{0, 0};     // PHY latency in core cycles, 0 to 4
  burst_t queue0[$];
  burst_t queue1[$];
  int     words[2] = '{0, 0};
  int     reads = 0;

  logic [159:0] second_word[2];
  bit           second_pending[2];

  initial begin
    rd0_data = '0;
    rd0_valid = 0;
    rd1_data = '0;
    rd1_valid = 0;
  end

  // Data for a read of the block in the slot that started at slot_time; flips are XORed into the
  // four lane words (lane 0 word 0 in bits 159:0, then lane 0 word 1, lane 1 word 0, lane 1 word 1).
  function automatic void push(real slot_time, int cl, int bank, int row, int col_block, bit known,
                               logic [639:0] flips);
    logic [511:0] burst;
    burst_t entry;
    if (known)
      burst = dram_burst(bank, row, col_block);
    else
      for (int i = 0; i < 16; i++)
        burst[32*i +: 32] = $urandom;
    for (int lane = 0; lane < 2; lane++) begin
      entry.due = slot_time + real'(cl + latency[lane]) * period;
      entry.word0 = lane_word(burst, lane, 0, 4'($urandom), flips[(lane*2 + 0)*160 +: 160]);
      entry.word1 = lane_word(burst, lane, 1, 4'($urandom), flips[(lane*2 + 1)*160 +: 160]);
      if (lane == 0)
        queue0.push_back(entry);
      else
        queue1.push_back(entry);
    end
    reads++;
  endfunction

  function automatic bit pending();
    return queue0.size() > 0 || queue1.size() > 0 || second_pending[0] || second_pending[1];
  endfunction

  // LANE 0
  always @(posedge rclk0) begin
    logic [159:0] data;
    logic valid;
    valid = 1;
    if (second_pending[0]) begin
      data = second_word[0];
      second_pending[0] = 0;
    end else if (queue0.size() > 0 && queue0[0].due <= $realtime + 0.001) begin
      data = queue0[0].word0;
      second_word[0] = queue0[0].word1;
      second_pending[0] = 1;
      void'(queue0.pop_front());
    end else begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      valid = 0;
    end
    if (valid)
      words[0]++;
    #(0.1 * period);
    rd0_data <= 'x;
    rd0_valid <= 'x;
    #(0.2 * period);
    rd0_data <= data;
    rd0_valid <= valid;
  end

  // LANE 1
  always @(posedge rclk1) begin
    logic [159:0] data;
    logic valid;
    valid = 1;
    if (second_pending[1]) begin
      data = second_word[1];
      second_pending[1] = 0;
    end else if (queue1.size() > 0 && queue1[0].due <= $realtime + 0.001) begin
      data = queue1[0].word0;
      second_word[1] = queue1[0].word1;
      second_pending[1] = 1;
      void'(queue1.pop_front());
    end else begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      valid = 0;
    end
    if (valid)
      words[1]++;
    #(0.1 * period);
    rd1_data <= 'x;
    rd1_valid <= 'x;
    #(0.2 * period);
    rd1_data <= data;
    rd1_valid <= valid;
  end

endmodule
