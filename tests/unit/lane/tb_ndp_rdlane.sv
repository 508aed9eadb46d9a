// Read lane testbench: drifting clocks, ordered delivery, and lane and core resets in mid-traffic.
module tb_ndp_rdlane;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int MAX_WORDS    = 200000;
  localparam int MAX_EDGES    = 400000;
  localparam int LOSS_WINDOW  = 10;    // rclk edges before a reset in which a word may be lost
  localparam int HOLD_LATENCY = 8;     // core cycles for lw_rrst to follow a reset edge

  // CLOCKS
  logic    rclk     = 1'b0;
  logic    core_clk = 1'b0;
  realtime rclk_period = 1.250ns;
  realtime core_period = 1.251ns;

  initial begin
    #0.37ns;
    forever begin
      rclk = 1'b1;
      #(rclk_period / 2.0);
      rclk = 1'b0;
      #(rclk_period / 2.0);
    end
  end

  initial begin
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // DEVICE UNDER TEST
  logic         rrst_n    = 1'b0;
  logic         rst_n     = 1'b0;
  logic [159:0] phy_data  = '0;
  logic         phy_valid = 1'b0;
  logic         lw_valid;
  logic [127:0] lw_data;
  logic [3:0]   lw_corr;
  logic [3:0]   lw_uncorr;
  logic         lw_rrst;
  logic [1:0]   scan_out;

  ndp_rdlane u_dut (
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out),
    .phy_data  (phy_data),
    .phy_valid (phy_valid),
    .lw_valid  (lw_valid),
    .lw_data   (lw_data),
    .lw_corr   (lw_corr),
    .lw_uncorr (lw_uncorr),
    .lw_rrst   (lw_rrst)
  );

  int passed = 0;
  int failed = 0;

  task automatic fail(string message);
    failed++;
    if (failed <= 20) begin
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // REFERENCE ENCODER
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

  // SENT WORDS
  // Beat 0 carries the word's number and never a double error, so that
  // every delivered word can be matched to the one that was sent.
  logic [127:0] sent_data      [MAX_WORDS];
  logic [3:0]   sent_corr      [MAX_WORDS];
  logic [3:0]   sent_uncorr    [MAX_WORDS];
  int           sent_edge      [MAX_WORDS];
  bit           reset_at_edge  [MAX_EDGES];
  realtime      edge_time      [MAX_EDGES];
  int           sent_count     = 0;
  int           rclk_edges     = 0;
  int           valid_percent  = 70;
  int           error_percent  = 6;

  always @(posedge rclk) begin
    reset_at_edge[rclk_edges + 1] = rrst_n && rst_n;
    edge_time[rclk_edges + 1]     = $realtime;
    rclk_edges++;
  end

  task automatic make_word(output logic [159:0] pins);
    logic [31:0] value;
    logic [38:0] code;
    int          index;
    index = sent_count;
    sent_corr[index]   = '0;
    sent_uncorr[index] = '0;
    for (int beat = 0; beat < 4; beat++) begin
      value = (beat == 0) ? 32'(index) : $urandom();
      code  = encode(value);
      sent_data[index][32*beat +: 32] = value;
      if ($urandom_range(99, 0) < error_percent) begin
        if (beat != 0 && $urandom_range(1, 0) == 1) begin
          int first;
          int second;
          first  = $urandom_range(38, 0);
          second = (first + $urandom_range(38, 1)) % 39;
          code   = code ^ (39'd1 << first) ^ (39'd1 << second);
          sent_uncorr[index][beat] = 1'b1;
        end else begin
          code = code ^ (39'd1 << $urandom_range(38, 0));
          sent_corr[index][beat] = 1'b1;
        end
      end
      pins[40*beat +: 40] = {1'($urandom_range(1, 0)), code};
    end
    sent_edge[index] = rclk_edges + 1;
    sent_count++;
  endtask

  // PHY DRIVER
  // Data changes 100 ps after the edge and is settled by 450 ps.
  always @(posedge rclk) begin
    logic [159:0] pins;
    logic         valid;
    #0.1ns;
    phy_data  <= 'x;
    phy_valid <= 1'bx;
    #(0.05ns + 0.001ns * $urandom_range(300, 0));
    valid = ($urandom_range(99, 0) < valid_percent);
    pins  = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    if (valid) begin
      make_word(pins);
    end
    phy_data  <= pins;
    phy_valid <= valid;
  end

  // DELIVERY RULES
  // A word is taken when the lane reset was high at the two rclk edges before
  // its capture edge and at that edge. It may be lost when a reset falls within
  // LOSS_WINDOW edges after its capture, or when the reset changed around it.
  function automatic bit reset_high(int edge_index);
    return (edge_index > 0) ? reset_at_edge[edge_index] : 1'b0;
  endfunction

  function automatic bit must_arrive(int index);
    int capture;
    capture = sent_edge[index];
    if (!(reset_high(capture - 2) && reset_high(capture - 1) && reset_high(capture))) begin
      return 1'b0;
    end
    for (int edge_index = capture + 1; edge_index <= capture + LOSS_WINDOW; edge_index++) begin
      if (edge_index > rclk_edges) begin
        return 1'b1;
      end
      if (!reset_high(edge_index)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit never_arrives(int index);
    int capture;
    capture = sent_edge[index];
    return !reset_high(capture - 2) && !reset_high(capture - 1);
  endfunction

  // CHECKER
  int      next_index  = 0;
  int      delivered   = 0;
  realtime latency_min = 1000.0ns;
  realtime latency_max = 0.0ns;

  always @(posedge core_clk) begin
    #0.05ns;
    if (rst_n && !$isunknown(lw_rrst) && lw_valid === 1'bx) begin
      fail("lw_valid unknown");
    end
    if (lw_valid === 1'b1) begin
      int index;
      index = int'(lw_data[31:0]);
      if (lw_rrst !== 1'b0) begin
        fail("lw_valid while lw_rrst");
      end
      if (index < next_index || index >= sent_count) begin
        fail($sformatf("word %0d out of order (next %0d, sent %0d)", index, next_index, sent_count));
      end else begin
        for (int skipped = next_index; skipped < index; skipped++) begin
          if (must_arrive(skipped)) begin
            fail($sformatf("word %0d lost (edge %0d)", skipped, sent_edge[skipped]));
          end
        end
        if (never_arrives(index)) begin
          fail($sformatf("word %0d captured in reset was delivered", index));
        end
        if (lw_corr !== sent_corr[index] || lw_uncorr !== sent_uncorr[index]) begin
          fail($sformatf("word %0d flags %b %b, want %b %b", index, lw_corr, lw_uncorr,
                         sent_corr[index], sent_uncorr[index]));
        end else begin
          for (int beat = 0; beat < 4; beat++) begin
            if (!sent_uncorr[index][beat] && lw_data[32*beat +: 32] !== sent_data[index][32*beat +: 32]) begin
              fail($sformatf("word %0d beat %0d data %h, want %h", index, beat,
                             lw_data[32*beat +: 32], sent_data[index][32*beat +: 32]));
            end
          end
        end
        if ($realtime - 0.05ns - edge_time[sent_edge[index]] < latency_min) begin
          latency_min = $realtime - 0.05ns - edge_time[sent_edge[index]];
        end
        if ($realtime - 0.05ns - edge_time[sent_edge[index]] > latency_max) begin
          latency_max = $realtime - 0.05ns - edge_time[sent_edge[index]];
        end
        next_index = index + 1;
        delivered++;
        passed++;
      end
    end
  end

  // LANE RESET WATCH
  // lw_rrst must follow the lane's combined reset within HOLD_LATENCY core cycles.
  int reset_low_cycles  = 0;
  int reset_high_cycles = 0;

  always @(posedge core_clk) begin
    #0.05ns;
    if (rrst_n && rst_n) begin
      reset_low_cycles = 0;
      reset_high_cycles++;
    end else begin
      reset_high_cycles = 0;
      reset_low_cycles++;
    end
    if (reset_low_cycles > HOLD_LATENCY && lw_rrst !== 1'b1) begin
      fail("lw_rrst low during a lane reset");
    end
    if (reset_high_cycles > HOLD_LATENCY && lw_rrst !== 1'b0) begin
      fail("lw_rrst high after a lane reset");
    end
  end

  // FIFO ENTRY HOLD
  // An entry may change only at the rclk edge after a valid capture, and then alone: every other
  // entry keeps its word while one is written and while the lane is idle. In reset the capture
  // still writes entry 0, which this allows.
  localparam int DEPTH = 8;

  logic [155:0] entry_before [DEPTH];
  bit           capture_held = 1'b0;
  int           write_edges  = 0;
  int           idle_edges   = 0;

  always @(posedge rclk) begin
    bit valid_at_edge;
    int changed;
    valid_at_edge = (phy_valid === 1'b1);
    #0.05ns;
    changed = 0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (u_dut.u_fifo.storage_q[entry] !== entry_before[entry]) begin
        changed++;
      end
    end
    if (rclk_edges > 4) begin
      if (changed > (capture_held ? 1 : 0)) begin
        fail($sformatf("%0d FIFO entries changed at rclk edge %0d, %s", changed, rclk_edges,
                       capture_held ? "after a valid capture" : "with no valid capture"));
      end
      if (capture_held) begin
        write_edges++;
      end else begin
        idle_edges++;
      end
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_before[entry] = u_dut.u_fifo.storage_q[entry];
    end
    capture_held = valid_at_edge;
  end

  // STIMULUS
  task automatic wait_rclk(int cycles);
    repeat (cycles) @(posedge rclk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Reset edges move by offset within an rclk cycle, so that a sweep meets every
  // phase of the pointer crossing.
  task automatic lane_reset(realtime offset, int length);
    @(posedge rclk);
    #(offset);
    rrst_n = 1'b0;
    wait_rclk(length);
    #(offset);
    rrst_n = 1'b1;
  endtask

  task automatic core_reset(realtime offset, int length);
    @(posedge core_clk);
    #(offset);
    rst_n = 1'b0;
    wait_core(length);
    #(offset);
    rst_n = 1'b1;
  endtask

  task automatic drain_and_check();
    valid_percent = 0;
    wait_core(40);
    for (int index = next_index; index < sent_count; index++) begin
      if (must_arrive(index)) begin
        fail($sformatf("word %0d never delivered (edge %0d)", index, sent_edge[index]));
      end
    end
    next_index = sent_count;
  endtask

  initial begin
    // Power-up with both resets at their minimum length
    valid_percent = 60;
    wait_core(64);
    rrst_n = 1'b1;
    #0.3ns;
    rst_n = 1'b1;

    // Steady traffic, rclk faster than core_clk
    wait_rclk(3000);
    valid_percent = 100;
    wait_rclk(1500);
    valid_percent = 70;

    // Lane reset alone at its minimum length, swept over one rclk cycle
    for (int step = 0; step < 25; step++) begin
      lane_reset(0.05ns * step + 0.013ns, 16);
      wait_rclk(100 + $urandom_range(40, 0));
    end

    // Core reset alone and both together
    for (int step = 0; step < 8; step++) begin
      core_reset(0.15ns * step + 0.021ns, 64);
      wait_rclk(150);
    end
    for (int step = 0; step < 6; step++) begin
      fork
        core_reset(0.2ns * step + 0.033ns, 64);
        lane_reset(0.19ns * step + 0.07ns, 16);
      join
      wait_rclk(150);
    end
    drain_and_check();

    // core_clk faster than rclk
    rclk_period   = 1.251ns;
    core_period   = 1.250ns;
    valid_percent = 100;
    wait_rclk(3000);
    valid_percent = 80;
    for (int step = 0; step < 25; step++) begin
      lane_reset(0.05ns * step + 0.031ns, 16 + $urandom_range(10, 0));
      wait_rclk(90 + $urandom_range(60, 0));
    end
    drain_and_check();

    // Equal periods at fixed phases
    for (int phase = 0; phase < 10; phase++) begin
      rclk_period = 1.250ns;
      core_period = 1.250ns + 0.01ns * phase;
      wait_core(1);
      core_period = 1.250ns;
      valid_percent = 100;
      wait_rclk(400);
      lane_reset(0.11ns * phase + 0.002ns, 16);
      wait_rclk(200);
    end
    drain_and_check();

    if (delivered < 10000) begin
      fail($sformatf("only %0d words delivered", delivered));
    end
    if (write_edges < 10000 || idle_edges < 1000) begin
      fail($sformatf("entry hold checked at only %0d write and %0d idle edges", write_edges, idle_edges));
    end

    $display("tb_ndp_rdlane: %0d words sent, %0d delivered", sent_count, delivered);
    $display("tb_ndp_rdlane: capture edge to lw_valid edge %.3f to %.3f ns", latency_min, latency_max);
    $display("tb_ndp_rdlane: entry hold checked at %0d write and %0d idle rclk edges", write_edges, idle_edges);
    $display("tb_ndp_rdlane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("read lane checks failed");
    end
    $finish;
  end

endmodule
