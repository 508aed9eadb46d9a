// Command path units wired as at the top, with models of the descriptor memory and the read path.
module command_harness #(
  parameter int NUM_LANES = 8,
  parameter int RETURN    = 30            // cycles from a RD's slot to its burst being consumed
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] snp_cmd,
  input  logic        snp_valid,
  input  logic        ndp_en,
  input  logic [63:0] bank_mask,
  input  logic        rd_hold,
  input  logic        rd_flush,
  output logic [63:0] cmd_out,
  output logic        cmd_claim
);

  logic test_enable = 1'b0;                // gates follow their enables, as in functional mode

  // TIMING, RESET VALUES OF THE REGISTERS

  logic [7:0] t_rcd   = 8'h0e;
  logic [7:0] t_rp    = 8'h0e;
  logic [7:0] t_ras   = 8'h1a;
  logic [7:0] t_rtp   = 8'h06;
  logic [7:0] t_ccd_s = 8'h02;
  logic [7:0] t_ccd_l = 8'h04;
  logic [7:0] t_rrd_s = 8'h02;
  logic [7:0] t_rrd_l = 8'h04;
  logic [7:0] t_faw   = 8'h08;
  logic [7:0] t_wtr_l = 8'h08;
  logic [7:0] t_wr    = 8'h0c;
  logic [7:0] t_wtr_s = 8'h02;
  logic [7:0] t_rtw   = 8'h04;
  logic [7:0] t_rfc   = 8'hec;
  logic [15:0] ref_interval = '0;
  logic [15:0] ref_offset   = '0;
  logic        res_en       = 1'b0;
  logic [5:0]  res_bank     = '0;
  logic [17:0] res_row      = '0;

  // OPERATION START, DRIVEN BY THE TESTBENCH

  logic       op_start = 1'b0;
  logic [7:0] op_first = '0;
  logic [8:0] op_count = '0;
  logic [6:0] op_base  = '0;
  logic       op_accum = 1'b0;
  logic       op_overrun;

  logic [63:0] desc_mem [256];
  logic        desc_req;
  logic [7:0]  desc_addr;
  logic [63:0] desc_rdata;

  always_ff @(posedge clk) begin
    if (desc_req) begin
      desc_rdata <= desc_mem[desc_addr];
    end
  end

  // SNOOP

  logic [3:0]       raw_act, raw_col, raw_wr, raw_cover, raw_pb;
  logic [3:0][1:0]  raw_rank_mask;
  logic [3:0][7:0]  raw_bg_mask;
  logic [3:0][3:0]  raw_ba_mask;
  logic             cl_empty;
  logic [3:0]       cl_act, cl_col, cl_wr, cl_cover, cl_ref, cl_pb, cl_cs_error;
  logic [3:0][5:0]  cl_bank;
  logic [3:0][1:0]  cl_rank_mask;
  logic [3:0][7:0]  cl_bg_mask;
  logic [3:0][3:0]  cl_ba_mask;
  logic [3:0]       bt_act, bt_rd, bt_wr, bt_auto, bt_pre, bt_ref;
  logic [3:0][1:0]  bt_rank_mask;
  logic [3:0][7:0]  bt_bg_mask;
  logic [3:0][3:0]  bt_ba_mask;
  logic [2:0][17:0] bt_row;
  logic             res_req;
  logic [6:0]       res_psum_row;
  logic             window_hit;

  ndp_snoop u_snoop (.*);

  // BANK TABLE

  logic        own_valid, own_act, own_rd, own_auto, own_pre;
  logic [5:0]  own_bank;
  logic [17:0] own_row;
  logic [1:0]  own_seq;
  logic [63:0] act_ok, rd_ok, pre_ok, bank_open, bank_known;
  logic [1:0][2:0] faw_count;
  logic        lookup_hit;
  logic [3:0]  late_seq_mask;
  logic [3:0]  late_command;
  logic [5:0]  lookup_bank;
  logic [17:0] lookup_row;
  logic [5:0]  window_bank;
  logic [17:0] window_row;
  logic [5:0]  claim_bank;
  logic [7:0]  rda_act_wait;

  assign window_bank = res_bank;
  assign window_row  = res_row;

  ndp_bank_table u_bank_table (.*);

  // PREDICTOR

  logic [1:0]       rd_worth, act_worth;
  logic [15:0]      bg_busy;
  logic [1:0][15:0] guard_room;
  logic [1:0]       rd_room, pre_room;

  ndp_slot_pred u_slot_pred (.*);

  // OPERATION QUEUE

  localparam int WINDOW = 4;

  logic                 rd_commit, act_commit;
  logic [1:0]           act_entry;
  logic [WINDOW-1:0]    unopen;
  logic [3:0]           seq_busy;
  logic                 uncorr_abort = 1'b0;
  logic [1:0]           uncorr_seq   = '0;
  logic                 conflict_abort, protocol_abort;
  logic [3:0]           conflict_seq_mask, flush_seq_mask;
  logic                 op_written;
  logic [1:0]           op_written_seq;
  logic [WINDOW-1:0]    win_valid, win_opened, win_clash;
  logic [WINDOW-1:0][5:0]  win_bank;
  logic [WINDOW-1:0][17:0] win_row;
  logic [WINDOW-1:0][1:0] win_seq;
  logic [WINDOW-1:0][8:0]  win_bursts;
  logic [6:0]           head_col, head_psum_row;
  logic                 head_last_burst, head_accum, head_first, head_op_last, head_fresh;
  logic [1:0]           head_seq;
  logic [1:0]           active_seq;
  logic                 busy, pending, op_done, op_abort;
  logic [3:0]           abort_cause, seq_dead;

  ndp_opq #(.WINDOW(WINDOW)) u_opq (.*);

  assign lookup_bank = win_bank[0];
  assign lookup_row  = win_row[0];

  // ISSUE

  logic        tag_pop;
  logic        credit_return;
  logic        tag_valid, tag_accum, tag_first, tag_last;
  logic [1:0]  tag_seq;
  logic [6:0]  tag_row;
  logic [2:0]  conflict_inc;
  logic        protocol_inc, cancel_inc, released;

  ndp_issue #(.NUM_LANES(NUM_LANES), .WINDOW(WINDOW)) u_issue (.*);

  // READ PATH MODEL
  // Each RD is consumed RETURN cycles after its slot, no faster than one
  // burst per 32/NUM_LANES cycles, in order.

  int unsigned cycle;
  int unsigned rd_slot [$];
  int unsigned last_take;
  int unsigned bursts_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end


  always_comb begin
    tag_pop = 1'b0;
    if (tag_valid && (rd_slot.size() != 0)) begin
      if ((cycle >= rd_slot[0] + RETURN) && (cycle >= last_take + 32 / NUM_LANES)) begin
        tag_pop = 1'b1;
      end
    end
  end

  assign credit_return = tag_pop;

  always @(posedge clk) begin
    if (rst_n && !rd_flush && cmd_claim && (cmd_out[4:0] == 5'b11101)) begin
      rd_slot.push_back(cycle);
    end
    if (!rst_n || rd_flush) begin
      last_take    <= 0;
      bursts_taken <= 0;
      op_written   <= 1'b0;
      rd_slot.delete();
    end else begin
      op_written <= 1'b0;
      if (tag_pop) begin
        void'(rd_slot.pop_front());
        last_take      <= cycle;
        bursts_taken   <= bursts_taken + 1;
        op_written     <= tag_last && !seq_dead[tag_seq];
        op_written_seq <= tag_seq;
      end
    end
  end

endmodule
