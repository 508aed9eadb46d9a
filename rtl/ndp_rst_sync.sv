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

  // Scan controls the reset straight from the pin. The pin's branch is kept as a gate of its own, so
  // that test_mode = 0 holds it constant and the raw pin reaches no logic beyond it.
  (* keep *) logic bypass_rst_n;
  (* keep *) logic synced_rst_n;

  assign bypass_rst_n = rst_n_in && test_mode;
  assign synced_rst_n = sync_q && !test_mode;
  assign rst_n_out    = bypass_rst_n || synced_rst_n;

endmodule
