// Clock wrapper testbench on the kit's cell models: multiplexer select and clock gate enables.
module tb_ndp_clk_cells;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk       = 1'b0;
  logic scan_clk  = 1'b0;
  logic test_mode = 1'b0;
  logic enable    = 1'b0;
  logic test_enable = 1'b0;
  logic mux_out;
  logic gated;

  int passed = 0;
  int failed = 0;

  always #0.625ns clk = ~clk;
  always #5ns scan_clk = ~scan_clk;

  ndp_clk_mux u_mux (
    .clk_in    (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mux_out)
  );

  ndp_clk_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gated)
  );

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // Count gated clock pulses over ten input cycles
  task automatic count_pulses(output int pulses);
    pulses = 0;
    repeat (10) begin
      @(posedge clk);
      #0.3ns;
      if (gated === 1'b1) begin
        pulses++;
      end
    end
  endtask

  initial begin
    int pulses;

    // Multiplexer follows the selected clock
    repeat (40) begin
      #(0.001ns * $urandom_range(10000, 1));
      check(mux_out === clk, "func mode passes core clock");
    end
    test_mode = 1'b1;
    repeat (40) begin
      #(0.001ns * $urandom_range(10000, 1));
      check(mux_out === scan_clk, "test mode passes scan clock");
    end
    test_mode = 1'b0;

    // Gate closed, opened by enable, opened by test enable
    @(negedge clk);
    enable = 1'b0;
    count_pulses(pulses);
    check(pulses == 0, $sformatf("closed gate gave %0d pulses", pulses));
    @(negedge clk);
    enable = 1'b1;
    count_pulses(pulses);
    check(pulses == 10, $sformatf("open gate gave %0d pulses", pulses));
    @(negedge clk);
    enable      = 1'b0;
    test_enable = 1'b1;
    count_pulses(pulses);
    check(pulses == 10, $sformatf("test enable gave %0d pulses", pulses));

    // Enable changing in the high phase takes effect at the next rising edge
    @(negedge clk);
    test_enable = 1'b0;
    @(posedge clk);
    #0.1ns;
    enable = 1'b1;
    #0.2ns;
    check(gated === 1'b0, "no glitch when enable rises during the high phase");
    @(posedge clk);
    #0.1ns;
    check(gated === 1'b1, "pulse on the next edge after enable");

    $display("tb_ndp_clk_cells: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("clock wrapper checks failed");
    end
    $finish;
  end

endmodule
