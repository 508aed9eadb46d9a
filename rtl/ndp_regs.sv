// Register port synchronizer, control and status registers, and the descriptor memory port.
module ndp_regs #(
  parameter int NUM_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,            // core reset, synchronized
  input  logic        test_enable,       // holds the unit's clock gates open: scan_en | test_mode
  input  logic        rst_n_pin,        // core reset straight from its pin

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // DESCRIPTOR READS
  input  logic        desc_req,
  input  logic [7:0]  desc_addr,
  output logic [63:0] desc_rdata,

  // OPERATION START
  output logic        op_start,
  output logic [7:0]  op_first,
  output logic [8:0]  op_count,
  output logic [6:0]  op_base,
  output logic        op_accum,
  input  logic        op_overrun,

  // CONFIGURATION
  output logic        ndp_en,
  output logic [63:0] bank_mask,
  output logic [7:0]  t_cl,
  output logic [7:0]  t_rcd,
  output logic [7:0]  t_rp,
  output logic [7:0]  t_ras,
  output logic [7:0]  t_rtp,
  output logic [7:0]  t_ccd_s,
  output logic [7:0]  t_ccd_l,
  output logic [7:0]  t_rrd_s,
  output logic [7:0]  t_rrd_l,
  output logic [7:0]  t_faw,
  output logic [7:0]  t_wtr_l,
  output logic [7:0]  t_wr,
  output logic [7:0]  t_wtr_s,
  output logic [7:0]  t_rtw,
  output logic [7:0]  t_rfc,
  output logic [15:0] ref_interval,
  output logic [15:0] ref_offset,
  output logic        res_en,
  output logic [5:0]  res_bank,
  output logic [17:0] res_row,

  // STATUS
  input  logic        busy,
  input  logic        pending,
  input  logic        released,
  input  logic        op_done,
  input  logic        op_abort,
  input  logic [3:0]  abort_cause,
  input  logic [3:0]  corr_inc,
  input  logic [3:0]  uncorr_inc,
  input  logic [2:0]  conflict_inc,
  input  logic        protocol_inc,
  input  logic        cancel_inc,
  input  logic        burst_inc
);

  // ADDRESSES
  localparam logic [15:0] ADDR_CAPABILITY      = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL         = 16'h0004;
  localparam logic [15:0] ADDR_STATUS          = 16'h0008;
  localparam logic [15:0] ADDR_BANK_MASK_LO    = 16'h000C;
  localparam logic [15:0] ADDR_BANK_MASK_HI    = 16'h0010;
  localparam logic [15:0] ADDR_OP_START        = 16'h0014;
  localparam logic [15:0] ADDR_RESULT_WINDOW   = 16'h0018;
  localparam logic [15:0] ADDR_REFRESH         = 16'h001C;
  localparam logic [15:0] ADDR_TIMING0         = 16'h0020;
  localparam logic [15:0] ADDR_TIMING1         = 16'h0024;
  localparam logic [15:0] ADDR_TIMING2         = 16'h0028;
  localparam logic [15:0] ADDR_TIMING3         = 16'h002C;
  localparam logic [15:0] ADDR_CORRECTED       = 16'h0040;
  localparam logic [15:0] ADDR_UNCORRECTABLE   = 16'h0044;
  localparam logic [15:0] ADDR_LATE_CONFLICTS  = 16'h0048;
  localparam logic [15:0] ADDR_PROTOCOL_ERRORS = 16'h004C;
  localparam logic [15:0] ADDR_CANCELS         = 16'h0050;
  localparam logic [15:0] ADDR_BURSTS          = 16'h0054;
  localparam logic [15:0] ADDR_DESC_ADDR       = 16'h0100;
  localparam logic [15:0] ADDR_DESC_LO         = 16'h0104;
  localparam logic [15:0] ADDR_DESC_HI         = 16'h0108;

  // RESET VALUES
  localparam logic [31:0] TIMING0_RESET = 32'h1A0E_0E0E;
  localparam logic [31:0] TIMING1_RESET = 32'h0204_0206;
  localparam logic [31:0] TIMING2_RESET = 32'h1808_0804;
  localparam logic [23:0] TIMING3_RESET = 24'hEC_0402;

  localparam int          ROUND_TRIP   = 36 + 32 / NUM_LANES;
  localparam int          BUFFER_WORDS = 2 * ((ROUND_TRIP * NUM_LANES + 31) / 32);
  localparam logic [23:0] CAPABILITY   = {8'(BUFFER_WORDS), 8'd1, 8'(NUM_LANES)};

  // Minimum core cycles from the first command register to reg_ack, which
  // gives the port its six cycles from reg_req to reg_ack.
  localparam logic [1:0]  ACCESS_CYCLES = 2'd3;

  // REQUEST SYNCHRONIZER
  logic request;

  ndp_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request)
  );

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } port_state_t;

  port_state_t port_state_q;
  logic        command_we_q;
  logic [15:0] command_addr_q;
  logic [31:0] command_wdata_q;
  logic [1:0]  access_count_q;
  logic        access_done_q;
  logic        memory_read_q;
  logic        ack_q;
  logic        access_go;
  logic        command_take;
  logic        needs_memory;
  logic        memory_go;
  logic        write_go;
  logic        read_go;

  assign command_take = (port_state_q == IDLE) && request;

  // Address, data and direction are stable once the synchronized request is seen
  logic command_clk;

  ndp_clk_gate u_command_gate (
    .clk         (clk),
    .enable      (!rst_n || command_take),
    .test_enable (test_enable),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (command_take) begin
      command_we_q    <= reg_we;
      command_addr_q  <= reg_addr;
      command_wdata_q <= reg_wdata;
    end
  end

  assign needs_memory = (command_we_q && command_addr_q == ADDR_DESC_HI) ||
                        (!command_we_q && command_addr_q == ADDR_DESC_LO);

  // The operation queue's descriptor reads always win the memory port
  assign access_go = (port_state_q == ACCESS) && !access_done_q && !memory_read_q &&
                     !(needs_memory && desc_req);
  assign memory_go = access_go && needs_memory;
  assign write_go  = access_go && command_we_q;
  assign read_go   = access_go && !command_we_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state_q   <= IDLE;
      access_count_q <= '0;
      access_done_q  <= 1'b0;
      memory_read_q  <= 1'b0;
      ack_q          <= 1'b0;
    end else begin
      case (port_state_q)
        IDLE: begin
          access_count_q <= '0;
          access_done_q  <= 1'b0;
          memory_read_q  <= 1'b0;
          if (request) begin
            port_state_q <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_count_q != ACCESS_CYCLES) begin
            access_count_q <= access_count_q + 1'b1;
          end
          if (memory_go && !command_we_q) begin
            memory_read_q <= 1'b1;
          end else if (access_go || memory_read_q) begin
            access_done_q <= 1'b1;
            memory_read_q <= 1'b0;
          end
          if (access_done_q && access_count_q == ACCESS_CYCLES) begin
            ack_q        <= 1'b1;
            port_state_q <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request) begin
            ack_q        <= 1'b0;
            port_state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // reg_ack falls with the pin, not two cycles later through the synchronizer,
  // so that it is 0 for as long as rst_n is low.
  assign reg_ack = ack_q && rst_n_pin;

  // WRITE DECODE
  logic write_control;
  logic write_op_start;
  logic write_desc_hi;
  logic write_guarded;

  assign write_control  = write_go && command_addr_q == ADDR_CONTROL;
  // The timing and bank mask registers take a write only while the host holds the DRAM
  // (STATUS.RELEASED), so that no timer or mask changes under a row that the block still closes.
  assign write_guarded  = write_go && (command_addr_q == ADDR_TIMING0 || command_addr_q == ADDR_TIMING1 ||
                                       command_addr_q == ADDR_TIMING2 || command_addr_q == ADDR_TIMING3 ||
                                       command_addr_q == ADDR_BANK_MASK_LO ||
                                       command_addr_q == ADDR_BANK_MASK_HI);
  assign write_op_start = write_go && command_addr_q == ADDR_OP_START;
  assign write_desc_hi  = memory_go && command_we_q;

  // The access states, without the descriptor port's arbitration, open the gates of every register
  // that a write or a read loads.
  logic write_access;
  logic read_access;

  assign write_access = (port_state_q == ACCESS) && !access_done_q && command_we_q;
  assign read_access  = (port_state_q == ACCESS) && !access_done_q && !command_we_q;

  logic write_clk;

  ndp_clk_gate u_write_gate (
    .clk         (clk),
    .enable      (!rst_n || write_access),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  // CONTROL AND CONFIGURATION
  logic [31:0] bank_mask_lo_q;
  logic [31:0] bank_mask_hi_q;
  logic [31:0] result_window_q;
  logic [31:0] refresh_q;
  logic [31:0] timing0_q;
  logic [31:0] timing1_q;
  logic [31:0] timing2_q;
  logic [23:0] timing3_q;
  logic        ndp_en_q;

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      ndp_en_q        <= 1'b0;
      bank_mask_lo_q  <= '0;
      bank_mask_hi_q  <= '0;
      result_window_q <= '0;
      refresh_q       <= '0;
      timing0_q       <= TIMING0_RESET;
      timing1_q       <= TIMING1_RESET;
      timing2_q       <= TIMING2_RESET;
      timing3_q       <= TIMING3_RESET;
    end else if (write_go) begin
      case (command_addr_q)
        ADDR_CONTROL:       ndp_en_q        <= command_wdata_q[0];
        ADDR_BANK_MASK_LO:  if (released) bank_mask_lo_q <= command_wdata_q;
        ADDR_BANK_MASK_HI:  if (released) bank_mask_hi_q <= command_wdata_q;
        ADDR_RESULT_WINDOW: result_window_q <= {command_wdata_q[31], 7'd0, command_wdata_q[23:0]};
        ADDR_REFRESH:       refresh_q       <= command_wdata_q;
        ADDR_TIMING0:       if (released) timing0_q <= command_wdata_q;
        ADDR_TIMING1:       if (released) timing1_q <= command_wdata_q;
        ADDR_TIMING2:       if (released) timing2_q <= command_wdata_q;
        ADDR_TIMING3:       if (released) timing3_q <= command_wdata_q[23:0];
        default:            ;
      endcase
    end
  end

  assign ndp_en       = ndp_en_q;
  assign bank_mask    = {bank_mask_hi_q, bank_mask_lo_q};
  assign res_bank     = result_window_q[5:0];
  assign res_row      = result_window_q[23:6];
  assign res_en       = result_window_q[31];
  assign ref_interval = refresh_q[15:0];
  assign ref_offset   = refresh_q[31:16];
  assign t_cl         = timing0_q[7:0];
  assign t_rcd        = timing0_q[15:8];
  assign t_rp         = timing0_q[23:16];
  assign t_ras        = timing0_q[31:24];
  assign t_rtp        = timing1_q[7:0];
  assign t_ccd_s      = timing1_q[15:8];
  assign t_ccd_l      = timing1_q[23:16];
  assign t_rrd_s      = timing1_q[31:24];
  assign t_rrd_l      = timing2_q[7:0];
  assign t_faw        = timing2_q[15:8];
  assign t_wtr_l      = timing2_q[23:16];
  assign t_wr         = timing2_q[31:24];
  assign t_wtr_s      = timing3_q[7:0];
  assign t_rtw        = timing3_q[15:8];
  assign t_rfc        = timing3_q[23:16];

  // OPERATION START
  logic        op_start_q;
  logic [24:0] op_fields_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_start_q <= 1'b0;
    end else begin
      op_start_q <= write_op_start;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_op_start) begin
      op_fields_q <= command_wdata_q[24:0];
    end
  end

  assign op_start = op_start_q;
  assign op_first = op_fields_q[7:0];
  assign op_count = op_fields_q[16:8];
  assign op_base  = op_fields_q[23:17];
  assign op_accum = op_fields_q[24];

  // STATUS
  // ABORTED and its cause describe the last cycle in which operations ended: the cause is the OR
  // of the causes of every abort in that cycle, and an abort beats a completion in it.
  logic        aborted_q;
  logic [3:0]  abort_cause_q;
  logic        overrun_q;
  logic [15:0] completed_q;
  logic        busy_q;
  logic        pending_q;
  logic [31:0] status;

  // BUSY and PENDING are taken one cycle late, at the edge that counts the
  // end, so that a read never sees an operation gone but not yet counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      busy_q    <= busy;
      pending_q <= pending;
    end
  end

  logic status_clk;

  ndp_clk_gate u_status_gate (
    .clk         (clk),
    .enable      (!rst_n || op_abort || op_done),
    .test_enable (test_enable),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      aborted_q     <= 1'b0;
      abort_cause_q <= '0;
    end else if (op_abort) begin
      aborted_q     <= 1'b1;
      abort_cause_q <= abort_cause;
    end else if (op_done) begin
      aborted_q     <= 1'b0;
      abort_cause_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
    end else if (op_start_q && op_overrun) begin
      overrun_q <= 1'b1;
    end else if (write_control) begin
      overrun_q <= 1'b0;
    end
  end

  // REFUSED: a guarded write dropped while RELEASED is 0. A write of CONTROL clears it, as it
  // clears OVERRUN.
  logic refused_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else if (write_control) begin
      refused_q <= 1'b0;
    end else if (write_guarded && !released) begin
      refused_q <= 1'b1;
    end
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      completed_q <= '0;
    end else if (op_done) begin
      completed_q <= completed_q + 1'b1;
    end
  end

  assign status = {completed_q, 4'd0, abort_cause_q, 2'd0, refused_q, overrun_q, aborted_q, released, pending_q,
                   busy_q};

  // COUNTERS
  // A write clears a counter and the same cycle's increment is still counted.
  function automatic logic [31:0] saturating_add(logic [31:0] count, logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + {29'd0, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Each counter has its own gate, open for an increment or a write access.
  logic [31:0] corrected_q;
  logic [31:0] uncorrectable_q;
  logic [31:0] conflicts_q;
  logic [31:0] protocol_errors_q;
  logic [31:0] cancels_q;
  logic [31:0] bursts_q;

  logic corrected_clk;

  ndp_clk_gate u_corrected_gate (
    .clk         (clk),
    .enable      (!rst_n || (corr_inc != 4'd0) || write_access),
    .test_enable (test_enable),
    .gclk        (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (!rst_n) begin
      corrected_q <= '0;
    end else begin
      corrected_q <= saturating_add((write_go && command_addr_q == ADDR_CORRECTED) ? '0 : corrected_q,
                                    corr_inc);
    end
  end

  logic uncorrectable_clk;

  ndp_clk_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (!rst_n || (uncorr_inc != 4'd0) || write_access),
    .test_enable (test_enable),
    .gclk        (uncorrectable_clk)
  );

  always_ff @(posedge uncorrectable_clk) begin
    if (!rst_n) begin
      uncorrectable_q <= '0;
    end else begin
      uncorrectable_q <= saturating_add((write_go && command_addr_q == ADDR_UNCORRECTABLE) ? '0 : uncorrectable_q,
                                        uncorr_inc);
    end
  end

  logic conflicts_clk;

  ndp_clk_gate u_conflicts_gate (
    .clk         (clk),
    .enable      (!rst_n || (conflict_inc != 3'd0) || write_access),
    .test_enable (test_enable),
    .gclk        (conflicts_clk)
  );

  always_ff @(posedge conflicts_clk) begin
    if (!rst_n) begin
      conflicts_q <= '0;
    end else begin
      conflicts_q <= saturating_add((write_go && command_addr_q == ADDR_LATE_CONFLICTS) ? '0 : conflicts_q,
                                    {1'b0, conflict_inc});
    end
  end

  logic protocol_errors_clk;

  ndp_clk_gate u_protocol_errors_gate (
    .clk         (clk),
    .enable      (!rst_n || protocol_inc || write_access),
    .test_enable (test_enable),
    .gclk        (protocol_errors_clk)
  );

  always_ff @(posedge protocol_errors_clk) begin
    if (!rst_n) begin
      protocol_errors_q <= '0;
    end else begin
      protocol_errors_q <= saturating_add((write_go && command_addr_q == ADDR_PROTOCOL_ERRORS) ? '0 : protocol_errors_q,
                                          {3'd0, protocol_inc});
    end
  end

  logic cancels_clk;

  ndp_clk_gate u_cancels_gate (
    .clk         (clk),
    .enable      (!rst_n || cancel_inc || write_access),
    .test_enable (test_enable),
    .gclk        (cancels_clk)
  );

  always_ff @(posedge cancels_clk) begin
    if (!rst_n) begin
      cancels_q <= '0;
    end else begin
      cancels_q <= saturating_add((write_go && command_addr_q == ADDR_CANCELS) ? '0 : cancels_q,
                                  {3'd0, cancel_inc});
    end
  end

  logic bursts_clk;

  ndp_clk_gate u_bursts_gate (
    .clk         (clk),
    .enable      (!rst_n || burst_inc || write_access),
    .test_enable (test_enable),
    .gclk        (bursts_clk)
  );

  always_ff @(posedge bursts_clk) begin
    if (!rst_n) begin
      bursts_q <= '0;
    end else begin
      bursts_q <= saturating_add((write_go && command_addr_q == ADDR_BURSTS) ? '0 : bursts_q,
                                 {3'd0, burst_inc});
    end
  end

  // DESCRIPTOR ACCESS
  logic [7:0]  desc_index_q;
  logic [31:0] desc_lo_q;
  logic [31:0] desc_hi_read_q;
  logic [63:0] memory_rdata;

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      desc_index_q <= '0;
    end else if (write_desc_hi) begin
      desc_index_q <= desc_index_q + 1'b1;
    end else if (write_go && command_addr_q == ADDR_DESC_ADDR) begin
      desc_index_q <= command_wdata_q[7:0];
    end
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      desc_lo_q <= '0;
    end else if (write_go && command_addr_q == ADDR_DESC_LO) begin
      desc_lo_q <= command_wdata_q;
    end
  end

  // READ GATE
  logic read_clk;

  ndp_clk_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n || memory_read_q || read_access),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      desc_hi_read_q <= '0;
    end else if (memory_read_q) begin
      desc_hi_read_q <= memory_rdata[63:32];
    end
  end

  ndp_desc_ram u_desc_ram (
    .clk   (clk),
    .ce    (desc_req || memory_go),
    .we    (write_desc_hi),
    .addr  (desc_req ? desc_addr : desc_index_q),
    .wdata ({command_wdata_q, desc_lo_q}),
    .rdata (memory_rdata)
  );

  assign desc_rdata = memory_rdata;

  // METAL REVISION
  logic [7:0] metal_revision;

  ndp_metal_rev u_metal_rev (
    .revision (metal_revision)
  );

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (command_addr_q)
      ADDR_CAPABILITY:      read_value = {metal_revision, CAPABILITY};
      ADDR_CONTROL:         read_value = {31'd0, ndp_en_q};
      ADDR_STATUS:          read_value = status;
      ADDR_BANK_MASK_LO:    read_value = bank_mask_lo_q;
      ADDR_BANK_MASK_HI:    read_value = bank_mask_hi_q;
      ADDR_RESULT_WINDOW:   read_value = result_window_q;
      ADDR_REFRESH:         read_value = refresh_q;
      ADDR_TIMING0:         read_value = timing0_q;
      ADDR_TIMING1:         read_value = timing1_q;
      ADDR_TIMING2:         read_value = timing2_q;
      ADDR_TIMING3:         read_value = {8'd0, timing3_q};
      ADDR_CORRECTED:       read_value = corrected_q;
      ADDR_UNCORRECTABLE:   read_value = uncorrectable_q;
      ADDR_LATE_CONFLICTS:  read_value = conflicts_q;
      ADDR_PROTOCOL_ERRORS: read_value = protocol_errors_q;
      ADDR_CANCELS:         read_value = cancels_q;
      ADDR_BURSTS:          read_value = bursts_q;
      ADDR_DESC_ADDR:       read_value = {24'd0, desc_index_q};
      ADDR_DESC_HI:         read_value = desc_hi_read_q;
      default:              read_value = '0;
    endcase
  end

  logic [31:0] rdata_q;

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (memory_read_q) begin
      rdata_q <= memory_rdata[31:0];
    end else if (read_go && !needs_memory) begin
      rdata_q <= read_value;
    end
  end

  assign reg_rdata = rdata_q;

endmodule
