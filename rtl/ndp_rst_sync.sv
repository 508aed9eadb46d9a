// Reset synchronizer that asserts and releases a domain's reset on its clock edge.
module ndp_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;   // first stage, may go metastable
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  // Scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
