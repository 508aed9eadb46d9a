// Tianguis-NDP top level: gather-reduce scheduler for one DDR5 subchannel.
module tianguis_ndp #(
  parameter int NUM_LANES = 4
) (
  input  logic         core_clk,
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         rrst0_n,
  input  logic         rrst1_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 0 to 3 are stitched after synthesis
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  // COMMAND SNOOP AND COMMAND OUT
  input  logic [63:0]  snp_cmd,
  input  logic         snp_valid,
  output logic [63:0]  cmd_out,
  output logic         cmd_claim,

  // RESULT
  output logic [255:0] res_data,
  output logic         res_valid,

  // READ LANES
  input  logic [159:0] rd0_data,
  input  logic         rd0_valid,
  input  logic [159:0] rd1_data,
  input  logic         rd1_valid,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int WINDOW = 4;   // operation queue entries visible to issue

  // CLOCKS
  logic core_clock;
  logic rclk0_clock;
  logic rclk1_clock;

  ndp_clk_mux u_core_mux (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  ndp_clk_mux u_rclk0_mux (
    .clk_in    (rclk0),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rclk0_clock)
  );

  ndp_clk_mux u_rclk1_mux (
    .clk_in    (rclk1),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rclk1_clock)
  );

  // RESET AND TEST
  logic core_rst_n;
  logic test_enable;

  ndp_rst_sync u_rst_sync (
    .clk       (core_clock),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // A second synchronizer with a small load clears the command and result
  // outputs two edges after rst_n falls, one edge ahead of their registers.
  logic out_rst_n;

  ndp_rst_sync u_out_rst_sync (
    .clk       (core_clock),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (out_rst_n)
  );

  // READ LANES
  logic         lw0_valid;
  logic [127:0] lw0_data;
  logic [3:0]   lw0_corr;
  logic [3:0]   lw0_uncorr;
  logic         lw0_rrst;
  logic         lw1_valid;
  logic [127:0] lw1_data;
  logic [3:0]   lw1_corr;
  logic [3:0]   lw1_uncorr;
  logic         lw1_rrst;

  ndp_rdlane u_rdlane0 (
    .rclk      (rclk0_clock),
    .rrst_n    (rrst0_n),
    .core_clk  (core_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .phy_data  (rd0_data),
    .phy_valid (rd0_valid),
    .lw_valid  (lw0_valid),
    .lw_data   (lw0_data),
    .lw_corr   (lw0_corr),
    .lw_uncorr (lw0_uncorr),
    .lw_rrst   (lw0_rrst)
  );

  ndp_rdlane u_rdlane1 (
    .rclk      (rclk1_clock),
    .rrst_n    (rrst1_n),
    .core_clk  (core_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .phy_data  (rd1_data),
    .phy_valid (rd1_valid),
    .lw_valid  (lw1_valid),
    .lw_data   (lw1_data),
    .lw_corr   (lw1_corr),
    .lw_uncorr (lw1_uncorr),
    .lw_rrst   (lw1_rrst)
  );

  assign scan_out[3:0] = '0;

  // CONFIGURATION AND STATUS
  logic        ndp_en;
  logic [63:0] bank_mask;
  logic [7:0]  t_rcd;
  logic [7:0]  t_rp;
  logic [7:0]  t_ras;
  logic [7:0]  t_rtp;
  logic [7:0]  t_ccd_s;
  logic [7:0]  t_ccd_l;
  logic [7:0]  t_rrd_s;
  logic [7:0]  t_rrd_l;
  logic [7:0]  t_faw;
  logic [7:0]  t_wtr_l;
  logic [7:0]  t_wr;
  logic [7:0]  t_wtr_s;
  logic [7:0]  t_rtw;
  logic [7:0]  t_rfc;
  logic [15:0] ref_interval;
  logic [15:0] ref_offset;
  logic        res_en;
  logic [5:0]  res_bank;
  logic [17:0] res_row;

  logic        desc_req;
  logic [7:0]  desc_addr;
  logic [63:0] desc_rdata;
  logic        op_start;
  logic [7:0]  op_first;
  logic [8:0]  op_count;
  logic [6:0]  op_base;
  logic        op_accum;
  logic        op_overrun;

  logic        busy;
  logic        pending;
  logic        released;
  logic        op_done;
  logic        op_abort;
  logic [3:0]  abort_cause;
  logic [3:0]  corr_inc;
  logic [3:0]  uncorr_inc;
  logic [2:0]  conflict_inc;
  logic        protocol_inc;
  logic        cancel_inc;
  logic        burst_inc;

  ndp_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .rst_n_pin    (rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .desc_req     (desc_req),
    .desc_addr    (desc_addr),
    .desc_rdata   (desc_rdata),
    .op_start     (op_start),
    .op_first     (op_first),
    .op_count     (op_count),
    .op_base      (op_base),
    .op_accum     (op_accum),
    .op_overrun   (op_overrun),
    .ndp_en       (ndp_en),
    .bank_mask    (bank_mask),
    // CL is only read back: credits, not timing, cover the read round trip
    // verilator lint_off PINCONNECTEMPTY
    .t_cl         (),
    // verilator lint_on PINCONNECTEMPTY
    .t_rcd        (t_rcd),
    .t_rp         (t_rp),
    .t_ras        (t_ras),
    .t_rtp        (t_rtp),
    .t_ccd_s      (t_ccd_s),
    .t_ccd_l      (t_ccd_l),
    .t_rrd_s      (t_rrd_s),
    .t_rrd_l      (t_rrd_l),
    .t_faw        (t_faw),
    .t_wtr_l      (t_wtr_l),
    .t_wr         (t_wr),
    .t_wtr_s      (t_wtr_s),
    .t_rtw        (t_rtw),
    .t_rfc        (t_rfc),
    .ref_interval (ref_interval),
    .ref_offset   (ref_offset),
    .res_en       (res_en),
    .res_bank     (res_bank),
    .res_row      (res_row),
    .busy         (busy),
    .pending      (pending),
    .released     (released),
    .op_done      (op_done),
    .op_abort     (op_abort),
    .abort_cause  (abort_cause),
    .corr_inc     (corr_inc),
    .uncorr_inc   (uncorr_inc),
    .conflict_inc (conflict_inc),
    .protocol_inc (protocol_inc),
    .cancel_inc   (cancel_inc),
    .burst_inc    (burst_inc)
  );

  // SNOOP
  logic [3:0]       raw_act;
  logic [3:0]       raw_col;
  logic [3:0]       raw_wr;
  logic [3:0]       raw_cover;
  logic [3:0]       raw_pb;
  logic [3:0][1:0]  raw_rank_mask;
  logic [3:0][7:0]  raw_bg_mask;
  logic [3:0][3:0]  raw_ba_mask;

  logic             cl_empty;
  logic [3:0]       cl_act;
  logic [3:0]       cl_col;
  logic [3:0]       cl_wr;
  logic [3:0]       cl_cover;
  logic [3:0]       cl_ref;
  logic [3:0]       cl_pb;
  logic [3:0]       cl_cs_error;
  logic [3:0][5:0]  cl_bank;
  logic [3:0][1:0]  cl_rank_mask;
  logic [3:0][7:0]  cl_bg_mask;
  logic [3:0][3:0]  cl_ba_mask;

  logic [3:0]       bt_act;
  logic [3:0]       bt_rd;
  logic [3:0]       bt_wr;
  logic [3:0]       bt_auto;
  logic [3:0]       bt_pre;
  logic [3:0]       bt_ref;
  logic [3:0][1:0]  bt_rank_mask;
  logic [3:0][7:0]  bt_bg_mask;
  logic [3:0][3:0]  bt_ba_mask;
  logic [2:0][17:0] bt_row;

  logic             res_req;
  logic [6:0]       res_psum_row;

  logic             window_hit;

  ndp_snoop u_snoop (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .snp_cmd       (snp_cmd),
    .snp_valid     (snp_valid),
    .res_en        (res_en),
    .res_bank      (res_bank),
    .window_hit    (window_hit),
    .raw_act       (raw_act),
    .raw_col       (raw_col),
    .raw_wr        (raw_wr),
    .raw_cover     (raw_cover),
    .raw_pb        (raw_pb),
    .raw_rank_mask (raw_rank_mask),
    .raw_bg_mask   (raw_bg_mask),
    .raw_ba_mask   (raw_ba_mask),
    .cl_empty      (cl_empty),
    .cl_act        (cl_act),
    .cl_col        (cl_col),
    .cl_wr         (cl_wr),
    .cl_cover      (cl_cover),
    .cl_ref        (cl_ref),
    .cl_pb         (cl_pb),
    .cl_cs_error   (cl_cs_error),
    .cl_bank       (cl_bank),
    .cl_rank_mask  (cl_rank_mask),
    .cl_bg_mask    (cl_bg_mask),
    .cl_ba_mask    (cl_ba_mask),
    .bt_act        (bt_act),
    .bt_rd         (bt_rd),
    .bt_wr         (bt_wr),
    .bt_auto       (bt_auto),
    .bt_pre        (bt_pre),
    .bt_ref        (bt_ref),
    .bt_rank_mask  (bt_rank_mask),
    .bt_bg_mask    (bt_bg_mask),
    .bt_ba_mask    (bt_ba_mask),
    .bt_row        (bt_row),
    .res_req       (res_req),
    .res_psum_row  (res_psum_row)
  );

  // BANK TABLE
  logic             own_valid;
  logic             own_act;
  logic             own_rd;
  logic             own_auto;
  logic             own_pre;
  logic [5:0]       own_bank;
  logic [17:0]      own_row;
  logic [1:0]       own_seq;

  logic [63:0]      act_ok;
  logic [63:0]      rd_ok;
  logic [63:0]      pre_ok;
  logic [1:0][2:0]  faw_count;
  logic [63:0]      bank_open;
  logic [63:0]      bank_known;
  logic             lookup_hit;
  logic [3:0]       late_seq_mask;
  logic [3:0]       late_command;
  logic [5:0]       claim_bank;
  logic [7:0]       rda_act_wait;

  logic [WINDOW-1:0]        win_valid;
  logic [WINDOW-1:0][5:0]   win_bank;
  logic [WINDOW-1:0][17:0]  win_row;
  logic [WINDOW-1:0][1:0]   win_seq;
  logic [WINDOW-1:0]        win_opened;
  logic [WINDOW-1:0]        win_clash;
  logic [WINDOW-1:0][8:0]   win_bursts;

  // The open-row lookup follows the head of the operation queue's window
  ndp_bank_table u_bank_table (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .bt_act        (bt_act),
    .bt_rd         (bt_rd),
    .bt_wr         (bt_wr),
    .bt_auto       (bt_auto),
    .bt_pre        (bt_pre),
    .bt_ref        (bt_ref),
    .bt_rank_mask  (bt_rank_mask),
    .bt_bg_mask    (bt_bg_mask),
    .bt_ba_mask    (bt_ba_mask),
    .bt_row        (bt_row),
    .cl_act        (cl_act),
    .own_valid     (own_valid),
    .own_act       (own_act),
    .own_rd        (own_rd),
    .own_auto      (own_auto),
    .own_pre       (own_pre),
    .own_bank      (own_bank),
    .own_row       (own_row),
    .own_seq       (own_seq),
    .claim_bank    (claim_bank),
    .t_rcd         (t_rcd),
    .t_rp          (t_rp),
    .t_ras         (t_ras),
    .t_rtp         (t_rtp),
    .t_ccd_s       (t_ccd_s),
    .t_ccd_l       (t_ccd_l),
    .t_rrd_s       (t_rrd_s),
    .t_rrd_l       (t_rrd_l),
    .t_faw         (t_faw),
    .t_wtr_l       (t_wtr_l),
    .t_wr          (t_wr),
    .t_wtr_s       (t_wtr_s),
    .t_rfc         (t_rfc),
    .lookup_bank   (win_bank[0]),
    .lookup_row    (win_row[0]),
    .window_bank   (res_bank),
    .window_row    (res_row),
    .act_ok        (act_ok),
    .rd_ok         (rd_ok),
    .pre_ok        (pre_ok),
    .faw_count     (faw_count),
    .bank_open     (bank_open),
    .bank_known    (bank_known),
    .lookup_hit    (lookup_hit),
    .window_hit    (window_hit),
    .rda_act_wait  (rda_act_wait),
    .late_seq_mask (late_seq_mask),
    .late_command  (late_command)
  );

  // SLOT PREDICTOR
  logic [1:0]       rd_worth;
  logic [1:0]       act_worth;
  logic [15:0]      bg_busy;
  logic [1:0][15:0] guard_room;
  logic [1:0]       rd_room;
  logic [1:0]       pre_room;

  ndp_slot_pred u_slot_pred (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .cl_act       (cl_act),
    .cl_col       (cl_col),
    .cl_wr        (cl_wr),
    .cl_ref       (cl_ref),
    .cl_rank_mask (cl_rank_mask),
    .cl_bg_mask   (cl_bg_mask),
    .ref_interval (ref_interval),
    .ref_offset   (ref_offset),
    .t_ras        (t_ras),
    .t_rtp        (t_rtp),
    .t_rp         (t_rp),
    .t_faw        (t_faw),
    .rd_worth     (rd_worth),
    .act_worth    (act_worth),
    .bg_busy      (bg_busy),
    .guard_room   (guard_room),
    .rd_room      (rd_room),
    .pre_room     (pre_room)
  );

  // OPERATION QUEUE
  logic                      rd_commit;
  logic                      act_commit;
  logic [$clog2(WINDOW)-1:0] act_entry;
  logic [WINDOW-1:0]         unopen;
  logic [3:0]                seq_busy;

  logic [6:0]                head_col;
  logic                      head_last_burst;
  logic [6:0]                head_psum_row;
  logic [1:0]                head_seq;
  logic [1:0]                active_seq;
  logic                      head_accum;
  logic                      head_first;
  logic                      head_op_last;
  logic                      head_fresh;

  logic                      uncorr_abort;
  logic [1:0]                uncorr_seq;
  logic                      conflict_abort;
  logic [3:0]                conflict_seq_mask;
  logic                      protocol_abort;
  logic [3:0]                flush_seq_mask;
  logic                      op_written;
  logic [1:0]                op_written_seq;
  logic [3:0]                seq_dead;

  ndp_opq #(
    .WINDOW (WINDOW)
  ) u_opq (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .ndp_en            (ndp_en),
    .op_start          (op_start),
    .op_first          (op_first),
    .op_count          (op_count),
    .op_base           (op_base),
    .op_accum          (op_accum),
    .op_overrun        (op_overrun),
    .desc_req          (desc_req),
    .desc_addr         (desc_addr),
    .desc_rdata        (desc_rdata),
    .rd_commit         (rd_commit),
    .act_commit        (act_commit),
    .act_entry         (act_entry),
    .unopen            (unopen),
    .seq_busy          (seq_busy),
    .uncorr_abort      (uncorr_abort),
    .uncorr_seq        (uncorr_seq),
    .conflict_abort    (conflict_abort),
    .conflict_seq_mask (conflict_seq_mask),
    .protocol_abort    (protocol_abort),
    .flush_seq_mask    (flush_seq_mask),
    .op_written        (op_written),
    .op_written_seq    (op_written_seq),
    .win_valid         (win_valid),
    .win_bank          (win_bank),
    .win_row           (win_row),
    .win_seq           (win_seq),
    .win_opened        (win_opened),
    .win_clash         (win_clash),
    .win_bursts        (win_bursts),
    .head_col          (head_col),
    .head_last_burst   (head_last_burst),
    .head_psum_row     (head_psum_row),
    .head_seq          (head_seq),
    .active_seq        (active_seq),
    .head_accum        (head_accum),
    .head_first        (head_first),
    .head_op_last      (head_op_last),
    .head_fresh        (head_fresh),
    .busy              (busy),
    .pending           (pending),
    .op_done           (op_done),
    .op_abort          (op_abort),
    .abort_cause       (abort_cause),
    .seq_dead          (seq_dead)
  );

  // ISSUE
  logic       rd_hold;
  logic       rd_flush;
  logic       tag_pop;
  logic       credit_return;
  logic       tag_valid;
  logic [1:0] tag_seq;
  logic [6:0] tag_row;
  logic       tag_accum;
  logic       tag_first;
  logic       tag_last;

  logic [63:0] issue_cmd_out;
  logic        issue_cmd_claim;

  ndp_issue #(
    .NUM_LANES (NUM_LANES),
    .WINDOW    (WINDOW)
  ) u_issue (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .ndp_en            (ndp_en),
    .bank_mask         (bank_mask),
    .t_ccd_s           (t_ccd_s),
    .t_ccd_l           (t_ccd_l),
    .t_rrd_s           (t_rrd_s),
    .t_rrd_l           (t_rrd_l),
    .t_rtw             (t_rtw),
    .t_ras             (t_ras),
    .t_rtp             (t_rtp),
    .t_rp              (t_rp),
    .raw_act           (raw_act),
    .raw_col           (raw_col),
    .raw_wr            (raw_wr),
    .raw_cover         (raw_cover),
    .raw_pb            (raw_pb),
    .raw_rank_mask     (raw_rank_mask),
    .raw_bg_mask       (raw_bg_mask),
    .raw_ba_mask       (raw_ba_mask),
    .cl_empty          (cl_empty),
    .cl_act            (cl_act),
    .cl_col            (cl_col),
    .cl_wr             (cl_wr),
    .cl_cover          (cl_cover),
    .cl_pb             (cl_pb),
    .cl_cs_error       (cl_cs_error),
    .cl_bank           (cl_bank),
    .cl_rank_mask      (cl_rank_mask),
    .cl_bg_mask        (cl_bg_mask),
    .cl_ba_mask        (cl_ba_mask),
    .act_ok            (act_ok),
    .rd_ok             (rd_ok),
    .pre_ok            (pre_ok),
    .faw_count         (faw_count),
    .bank_open         (bank_open),
    .bank_known        (bank_known),
    .lookup_hit        (lookup_hit),
    .late_seq_mask     (late_seq_mask),
    .late_command      (late_command),
    .rda_act_wait      (rda_act_wait),
    .rd_worth          (rd_worth),
    .act_worth         (act_worth),
    .bg_busy           (bg_busy),
    .guard_room        (guard_room),
    .rd_room           (rd_room),
    .pre_room          (pre_room),
    .win_valid         (win_valid),
    .win_bank          (win_bank),
    .win_row           (win_row),
    .win_seq           (win_seq),
    .win_opened        (win_opened),
    .win_clash         (win_clash),
    .win_bursts        (win_bursts),
    .head_col          (head_col),
    .head_last_burst   (head_last_burst),
    .head_psum_row     (head_psum_row),
    .head_seq          (head_seq),
    .active_seq        (active_seq),
    .head_accum        (head_accum),
    .head_first        (head_first),
    .head_op_last      (head_op_last),
    .head_fresh        (head_fresh),
    .rd_commit         (rd_commit),
    .act_commit        (act_commit),
    .act_entry         (act_entry),
    .unopen            (unopen),
    .seq_busy          (seq_busy),
    .claim_bank        (claim_bank),
    .rd_hold           (rd_hold),
    .rd_flush          (rd_flush),
    .tag_pop           (tag_pop),
    .credit_return     (credit_return),
    .tag_valid         (tag_valid),
    .tag_seq           (tag_seq),
    .tag_row           (tag_row),
    .tag_accum         (tag_accum),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .flush_seq_mask    (flush_seq_mask),
    .cmd_out           (issue_cmd_out),
    .cmd_claim         (issue_cmd_claim),
    .own_valid         (own_valid),
    .own_act           (own_act),
    .own_rd            (own_rd),
    .own_auto          (own_auto),
    .own_pre           (own_pre),
    .own_bank          (own_bank),
    .own_row           (own_row),
    .own_seq           (own_seq),
    .conflict_inc      (conflict_inc),
    .conflict_abort    (conflict_abort),
    .conflict_seq_mask (conflict_seq_mask),
    .protocol_inc      (protocol_inc),
    .protocol_abort    (protocol_abort),
    .cancel_inc        (cancel_inc),
    .released          (released)
  );

  // READ BUFFER AND MERGE
  logic         buf_pop;
  logic         buf_ready;
  logic [511:0] buf_data;
  logic         buf_uncorr;

  ndp_rdbuf #(
    .NUM_LANES (NUM_LANES)
  ) u_rdbuf (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .lw0_valid   (lw0_valid),
    .lw0_data    (lw0_data),
    .lw0_corr    (lw0_corr),
    .lw0_uncorr  (lw0_uncorr),
    .lw0_rrst    (lw0_rrst),
    .lw1_valid   (lw1_valid),
    .lw1_data    (lw1_data),
    .lw1_corr    (lw1_corr),
    .lw1_uncorr  (lw1_uncorr),
    .lw1_rrst    (lw1_rrst),
    .buf_pop     (buf_pop),
    .buf_ready   (buf_ready),
    .buf_data    (buf_data),
    .buf_uncorr  (buf_uncorr),
    .rd_hold     (rd_hold),
    .rd_flush    (rd_flush),
    .corr_inc    (corr_inc),
    .uncorr_inc  (uncorr_inc)
  );

  logic                    stall;
  logic                    el_valid;
  logic [NUM_LANES*16-1:0] el_data;
  logic [6:0]              el_row;
  logic [1:0]              el_step;
  logic                    el_zero;
  logic                    el_last;
  logic [1:0]              el_seq;

  ndp_merge #(
    .NUM_LANES (NUM_LANES)
  ) u_merge (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .buf_ready     (buf_ready),
    .buf_data      (buf_data),
    .buf_uncorr    (buf_uncorr),
    .buf_pop       (buf_pop),
    .tag_valid     (tag_valid),
    .tag_pop       (tag_pop),
    .tag_seq       (tag_seq),
    .tag_row       (tag_row),
    .tag_accum     (tag_accum),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .seq_dead      (seq_dead),
    .credit_return (credit_return),
    .uncorr_abort  (uncorr_abort),
    .uncorr_seq    (uncorr_seq),
    .burst_inc     (burst_inc),
    .rd_hold       (rd_hold),
    .rd_flush      (rd_flush),
    .stall         (stall),
    .el_valid      (el_valid),
    .el_data       (el_data),
    .el_row        (el_row),
    .el_step       (el_step),
    .el_zero       (el_zero),
    .el_last       (el_last),
    .el_seq        (el_seq)
  );

  // PARTIAL SUMS AND REDUCTION
  localparam int TAG_WIDTH = 12;

  logic                          res_rvalid;
  logic [511:0]                  res_rdata;
  logic [NUM_LANES-1:0]          add_valid;
  logic [NUM_LANES*16-1:0]       add_element;
  logic [NUM_LANES*32-1:0]       add_operand;
  logic [NUM_LANES*TAG_WIDTH-1:0] add_tag;
  logic [NUM_LANES-1:0]          sum_valid;
  logic [NUM_LANES*32-1:0]       sum;
  logic [NUM_LANES*TAG_WIDTH-1:0] sum_tag;

  ndp_psum #(
    .NUM_LANES (NUM_LANES)
  ) u_psum (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .el_valid       (el_valid),
    .el_data        (el_data),
    .el_row         (el_row),
    .el_step        (el_step),
    .el_zero        (el_zero),
    .el_last        (el_last),
    .el_seq         (el_seq),
    .stall          (stall),
    .res_req        (res_req),
    .res_psum_row   (res_psum_row),
    .res_rvalid     (res_rvalid),
    .res_rdata      (res_rdata),
    .add_valid      (add_valid),
    .add_element    (add_element),
    .add_operand    (add_operand),
    .add_tag        (add_tag),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .sum_tag        (sum_tag),
    .op_written     (op_written),
    .op_written_seq (op_written_seq)
  );

  ndp_reduce #(
    .NUM_LANES (NUM_LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_reduce (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .add_valid   (add_valid),
    .add_element (add_element),
    .add_operand (add_operand),
    .add_tag     (add_tag),
    .sum_valid   (sum_valid),
    .sum         (sum),
    .sum_tag     (sum_tag)
  );

  // RESULT
  logic [255:0] result_data;
  logic         result_valid;

  ndp_result u_result (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .res_rvalid  (res_rvalid),
    .res_rdata   (res_rdata),
    .res_data    (result_data),
    .res_valid   (result_valid)
  );

  // OUTPUTS DURING RST_N
  // The data words follow the output synchronizer alone, so in functional mode they change only on
  // core_clk edges and no word is partly reset. rst_n also clears the two qualifiers at once, so that
  // no claim or result leaves the block between power-up and the synchronizer's clear. The pin must
  // not reach a data bit.
  logic outputs_on;
  logic qualifiers_on;

  assign outputs_on    = out_rst_n;
  assign qualifiers_on = out_rst_n && rst_n;
  assign cmd_out   = issue_cmd_out | {64{!outputs_on}};
  assign cmd_claim = issue_cmd_claim && qualifiers_on;
  assign res_data  = result_data & {256{outputs_on}};
  assign res_valid = result_valid && qualifiers_on;

endmodule
