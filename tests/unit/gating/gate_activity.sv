// Counts the cycles in which a clock gate is closed, for the bench's closing lines.
module gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  int cycles = 0;
  int closed = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable !== 1'b1 && test_enable !== 1'b1) closed++;
  end

  final $display("gate %m: closed in %0d of %0d cycles", closed, cycles);

endmodule

bind ndp_clk_gate gate_activity u_activity (.clk(clk), .enable(enable), .test_enable(test_enable));
