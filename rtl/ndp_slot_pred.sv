// Idle-slot predictor and refresh-window guard from the host's recent commands.
module ndp_slot_pred #(
  parameter int WRITE_RUN     = 8,        // slots a host write burst is assumed to go on
  parameter int COLUMN_RUN    = 8,        // slots a host column stream on a bank group goes on
  parameter int REFRESH_EARLY = 16        // slots the host may refresh ahead of the interval
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,       // holds the unit's clock gates open: scan_en | test_mode

  // claim copy of slot c+3 in cycle c
  input  logic [3:0]       cl_act,
  input  logic [3:0]       cl_col,
  input  logic [3:0]       cl_wr,
  input  logic [3:0]       cl_ref,
  input  logic [3:0][1:0]  cl_rank_mask,
  input  logic [3:0][7:0]  cl_bg_mask,

  input  logic [15:0]      ref_interval,
  input  logic [15:0]      ref_offset,
  input  logic [7:0]       t_ras,
  input  logic [7:0]       t_rtp,
  input  logic [7:0]       t_rp,
  input  logic [7:0]       t_faw,

  output logic [1:0]       rd_worth,
  output logic [1:0]       act_worth,
  output logic [15:0]      bg_busy,
  output logic [1:0][15:0] guard_room,     // slots left for an ACT's row after tRAS, tRTP and tRP
  output logic [1:0]       rd_room,        // a RD with auto-precharge can finish before the window
  output logic [1:0]       pre_room        // a PREpb can finish before the window
);

  function automatic logic [7:0] less_one(input logic [7:0] a);
    return (a == 8'd0) ? 8'd0 : a - 8'd1;
  endfunction

  // RUN COUNTER GATE

  logic [1:0][3:0]  write_run_q;
  logic [15:0][3:0] column_run_q;
  logic             run_clk;

  ndp_clk_gate u_run_gate (
    .clk         (clk),
    .enable      (!rst_n || (|{cl_col, cl_wr}) || (|write_run_q) || (|column_run_q)),
    .test_enable (test_enable),
    .gclk        (run_clk)
  );

  // HOST WRITE BURSTS

  always_ff @(posedge run_clk) begin
    for (int r = 0; r < 2; r++) begin
      logic host_write;
      host_write = 1'b0;
      for (int p = 0; p < 4; p++) begin
        host_write = host_write || (cl_wr[p] && cl_rank_mask[p][r]);
      end
      if (!rst_n) begin
        write_run_q[r] <= '0;
      end else if (host_write) begin
        write_run_q[r] <= 4'(WRITE_RUN);
      end else if (write_run_q[r] != 4'd0) begin
        write_run_q[r] <= write_run_q[r] - 4'd1;
      end
    end
  end

  // HOST ACTIVATE DENSITY

  logic [1:0][7:0] last_act_q;
  logic [1:0][7:0] previous_act_q;
  logic            act_clk;

  ndp_clk_gate u_act_gate (
    .clk         (clk),
    .enable      (!rst_n || (|cl_act) || (|last_act_q) || (|previous_act_q)),
    .test_enable (test_enable),
    .gclk        (act_clk)
  );

  always_ff @(posedge act_clk) begin
    for (int r = 0; r < 2; r++) begin
      logic [2:0] host_acts;
      host_acts = '0;
      for (int p = 0; p < 4; p++) begin
        host_acts = host_acts + 3'(cl_act[p] && cl_rank_mask[p][r]);
      end
      if (!rst_n) begin
        last_act_q[r]     <= '0;
        previous_act_q[r] <= '0;
      end else if (host_acts >= 3'd2) begin
        last_act_q[r]     <= t_faw;
        previous_act_q[r] <= t_faw;
      end else if (host_acts == 3'd1) begin
        last_act_q[r]     <= t_faw;
        previous_act_q[r] <= less_one(last_act_q[r]);
      end else begin
        last_act_q[r]     <= less_one(last_act_q[r]);
        previous_act_q[r] <= less_one(previous_act_q[r]);
      end
    end
  end

  // HOST COLUMN STREAMS PER BANK GROUP

  always_ff @(posedge run_clk) begin
    for (int g = 0; g < 16; g++) begin
      logic host_column;
      host_column = 1'b0;
      for (int p = 0; p < 4; p++) begin
        host_column = host_column || (cl_col[p] && cl_rank_mask[p][g / 8] && cl_bg_mask[p][g % 8]);
      end
      if (!rst_n) begin
        column_run_q[g] <= '0;
      end else if (host_column) begin
        column_run_q[g] <= 4'(COLUMN_RUN);
      end else if (column_run_q[g] != 4'd0) begin
        column_run_q[g] <= column_run_q[g] - 4'd1;
      end
    end
  end

  // REFRESH WINDOW
  // The count runs to the host's next refresh from its last REFab or REFsb
  // and then by the interval. No guard holds before the first refresh is seen.

  logic [1:0][15:0] to_window_q;
  logic [1:0]       learned_q;
  logic [15:0]      guard_span_q;
  logic [15:0]      rd_span_q;
  logic [15:0]      pre_span_q;

  // Each span reaches from the decision to the earliest slot of the next window: the
  // command's own times, the REFRESH_EARLY slots by which the host may be early, and the
  // three cycles from the decision to the command's slot.
  always_ff @(posedge clk) begin
    guard_span_q <= 16'(t_ras) + 16'(t_rtp) + 16'(t_rp) + 16'(REFRESH_EARLY) + 16'd3;
    rd_span_q    <= 16'(t_rtp) + 16'(t_rp) + 16'(REFRESH_EARLY) + 16'd3;
    pre_span_q   <= 16'(t_rp) + 16'(REFRESH_EARLY) + 16'd3;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      logic host_refresh;
      host_refresh = 1'b0;
      for (int p = 0; p < 4; p++) begin
        host_refresh = host_refresh || (cl_ref[p] && cl_rank_mask[p][r]);
      end
      if (!rst_n) begin
        to_window_q[r] <= '0;
        learned_q[r]   <= 1'b0;
      end else if (host_refresh) begin
        to_window_q[r] <= ref_offset;
        learned_q[r]   <= 1'b1;
      end else if (to_window_q[r] == 16'd0) begin
        to_window_q[r] <= ref_interval - 16'd1;   // the zero slot counts as one of the interval
      end else begin
        to_window_q[r] <= to_window_q[r] - 16'd1;
      end
    end
  end

  // OUTPUTS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_worth   <= '0;
      act_worth  <= '0;
      bg_busy    <= '0;
      guard_room <= '0;
      rd_room    <= '0;
      pre_room   <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        rd_worth[r]  <= write_run_q[r] == 4'd0;
        act_worth[r] <= (last_act_q[r] == 8'd0) || (previous_act_q[r] == 8'd0);
        if (!learned_q[r] || (ref_interval == 16'd0)) begin
          guard_room[r] <= 16'hffff;
          rd_room[r]    <= 1'b1;
          pre_room[r]   <= 1'b1;
        end else begin
          guard_room[r] <= (to_window_q[r] > guard_span_q) ? to_window_q[r] - guard_span_q : 16'd0;
          rd_room[r]    <= to_window_q[r] > rd_span_q;
          pre_room[r]   <= to_window_q[r] > pre_span_q;
        end
      end
      for (int g = 0; g < 16; g++) begin
        bg_busy[g] <= column_run_q[g] != 4'd0;
      end
    end
  end

endmodule
