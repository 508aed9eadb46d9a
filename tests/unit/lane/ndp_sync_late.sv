// Synchronizer model for testbenches: a bit that changed just before the edge may resolve a cycle late.
module ndp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime WINDOW = 0.2ns;   // setup and hold around the edge

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;
  realtime          changed_at [WIDTH];

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    always @(d[index]) begin
      changed_at[index] = $realtime;
    end

    always @(posedge clk) begin
      if ($realtime - changed_at[index] < WINDOW && $urandom_range(1, 0) == 1) begin
        meta_q[index] <= meta_q[index];
      end else begin
        meta_q[index] <= d[index];
      end
    end
  end

  always @(posedge clk) begin
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
