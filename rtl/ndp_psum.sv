// Partial-sum read-add-write loop over eight two-port macros with forwarding.
module ndp_psum #(
  parameter int NUM_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,       // holds the unit's clock gates open: scan_en | test_mode

  // Elements from the merge
  input  logic                    el_valid,
  input  logic [NUM_LANES*16-1:0] el_data,
  input  logic [6:0]              el_row,
  input  logic [1:0]              el_step,
  input  logic                    el_zero,
  input  logic                    el_last,
  input  logic [1:0]              el_seq,
  output logic                    stall,

  // Result read
  input  logic                    res_req,
  input  logic [6:0]              res_psum_row,
  output logic                    res_rvalid,
  output logic [511:0]            res_rdata,

  // Reduction lanes
  output logic [NUM_LANES-1:0]    add_valid,
  output logic [NUM_LANES*16-1:0] add_element,
  output logic [NUM_LANES*32-1:0] add_operand,
  output logic [NUM_LANES*12-1:0] add_tag,
  input  logic [NUM_LANES-1:0]    sum_valid,
  input  logic [NUM_LANES*32-1:0] sum,
  input  logic [NUM_LANES*12-1:0] sum_tag,

  // Operation end
  output logic                    op_written,
  output logic [1:0]              op_written_seq
);

  // CHECKS ARMING
  // The assertions wait until a reset has been seen in simulation, so that a random power-up state
  // is not judged. The flag only feeds assertions, so synthesis keeps nothing of it.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int MACROS    = 8;
  localparam int TAG_WIDTH = 12;
  localparam bit WIDE      = NUM_LANES == 16;   // both halves of a row in one cycle
  localparam bit NARROW    = NUM_LANES == 4;    // each lane serves two macros

  // Tag fields carried through the adders
  localparam int TAG_HALF  = 7;
  localparam int TAG_GROUP = 8;
  localparam int TAG_LAST  = 9;
  localparam int TAG_SEQ   = 10;

  // STEP DECODE
  // Step bits give the half at 8 lanes, and the macro group and half at 4 lanes.
  function automatic logic step_half(input int lane, input logic [1:0] step);
    if (WIDE) begin
      return lane >= MACROS;
    end
    if (NARROW) begin
      return step[1];
    end
    return step[0];
  endfunction

  function automatic logic step_group(input logic step_low);
    return NARROW ? step_low : 1'b0;
  endfunction

  // STALL
  // A result read takes every read port, so a row read waiting in S0 holds for a cycle.
  logic       s0_any_valid;
  logic [1:0] s0_any_step;
  logic       s0_any_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_any_valid <= 1'b0;
      s0_any_step  <= 2'd0;
    end else if (!stall) begin
      s0_any_valid <= el_valid;
      s0_any_step  <= el_step;
    end
  end

  assign s0_any_read = s0_any_valid && !step_half(0, s0_any_step);
  assign stall       = res_req && s0_any_read;

  // SLICE EXPORTS
  logic [MACROS-1:0]        slice_hold_valid;
  logic [MACROS-1:0][6:0]   slice_hold_row;
  logic [MACROS-1:0][31:0]  slice_hold_data;
  logic [MACROS-1:0]        slice_w1_valid;
  logic [MACROS-1:0][6:0]   slice_w1_row;
  logic [MACROS-1:0][63:0]  slice_w1_data;
  logic [MACROS-1:0][31:0]  slice_held_high;
  logic [MACROS-1:0][63:0]  slice_rdata;

  // LANES
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic        s0_valid;
    logic [15:0] s0_element;
    logic [6:0]  s0_row;
    logic [1:0]  s0_step;
    logic        s0_zero;
    logic        s0_last;
    logic [1:0]  s0_seq;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s0_valid <= 1'b0;
      end else if (!stall) begin
        s0_valid <= el_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (!stall) begin
        s0_element <= el_data[lane*16 +: 16];
        s0_row     <= el_row;
        s0_step    <= el_step;
        s0_zero    <= el_zero;
        s0_last    <= el_last;
        s0_seq     <= el_seq;
      end
    end

    // S1: read data arrives, operand chosen
    logic        s1_valid;
    logic [15:0] s1_element;
    logic [6:0]  s1_row;
    logic        s1_half;
    logic        s1_group;
    logic        s1_zero;
    logic        s1_last;
    logic [1:0]  s1_seq;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s1_valid <= 1'b0;
      end else begin
        s1_valid <= s0_valid && !stall;
      end
    end

    always_ff @(posedge clk) begin
      s1_element <= s0_element;
      s1_row     <= s0_row;
      s1_half    <= step_half(lane, s0_step);
      s1_group   <= step_group(s0_step[0]);
      s1_zero    <= s0_zero;
      s1_last    <= s0_last;
      s1_seq     <= s0_seq;
    end

    int unsigned macro;

    assign macro = NARROW ? lane + 4 * int'(s1_group) : lane % MACROS;

    // Youngest value first: own adder output, hold register, write stage, memory
    logic [TAG_WIDTH-1:0] own_tag;
    logic                 result_hit;
    logic                 hold_hit;
    logic                 w1_hit;
    logic [31:0]          stored;
    logic [31:0]          operand;

    assign own_tag    = sum_tag[lane*TAG_WIDTH +: TAG_WIDTH];
    assign result_hit = sum_valid[lane]
                        && own_tag[6:0] == s1_row
                        && own_tag[TAG_HALF] == s1_half
                        && own_tag[TAG_GROUP] == s1_group;
    assign hold_hit   = !WIDE
                        && !s1_half
                        && slice_hold_valid[macro]
                        && slice_hold_row[macro] == s1_row;
    assign w1_hit     = slice_w1_valid[macro] && slice_w1_row[macro] == s1_row;

    always_comb begin
      if (s1_half && !WIDE) begin
        stored = slice_held_high[macro];
      end else if (w1_hit) begin
        stored = slice_w1_data[macro][32*s1_half +: 32];
      end else begin
        stored = slice_rdata[macro][32*s1_half +: 32];
      end
    end

    always_comb begin
      if (s1_zero) begin
        operand = 32'd0;
      end else if (result_hit) begin
        operand = sum[lane*32 +: 32];
      end else if (hold_hit) begin
        operand = slice_hold_data[macro];
      end else begin
        operand = stored;
      end
    end

    // Adder input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        add_valid[lane] <= 1'b0;
      end else begin
        add_valid[lane] <= s1_valid;
      end
    end

    logic                 adder_clk;
    logic [15:0]          adder_element;
    logic [31:0]          adder_operand;
    logic [TAG_WIDTH-1:0] adder_tag;

    ndp_clk_gate u_adder_gate (
      .clk         (clk),
      .enable      (!rst_n || s1_valid),
      .test_enable (test_enable),
      .gclk        (adder_clk)
    );

    always_ff @(posedge adder_clk) begin
      if (s1_valid) begin
        adder_element <= s1_element;
        adder_operand <= operand;
        adder_tag     <= {s1_seq, s1_last, s1_group, s1_half, s1_row};
      end
    end

    assign add_element[lane*16 +: 16]           = adder_element;
    assign add_operand[lane*32 +: 32]           = adder_operand;
    assign add_tag[lane*TAG_WIDTH +: TAG_WIDTH] = adder_tag;
  end

  // SLICES
  for (genvar slice = 0; slice < MACROS; slice++) begin : g_slice
    localparam int LANE  = slice % NUM_LANES;
    localparam bit GROUP = NARROW && slice >= 4;

    // Row read
    logic       acc_read;
    logic       ren;
    logic [6:0] raddr;
    logic [63:0] rdata;

    assign acc_read = g_lane[LANE].s0_valid
                      && !step_half(LANE, g_lane[LANE].s0_step)
                      && step_group(g_lane[LANE].s0_step[0]) == GROUP;
    assign ren      = res_req || acc_read;
    assign raddr    = res_req ? res_psum_row : g_lane[LANE].s0_row;

    // Row write from the adder outputs
    logic [TAG_WIDTH-1:0] result_tag;
    logic                 result_valid;
    logic                 to_hold;
    logic                 wen;
    logic [6:0]           waddr;
    logic [63:0]          wdata;

    assign result_tag   = sum_tag[LANE*TAG_WIDTH +: TAG_WIDTH];
    assign result_valid = sum_valid[LANE] && result_tag[TAG_GROUP] == GROUP;
    assign to_hold      = !WIDE && result_valid && !result_tag[TAG_HALF];
    assign wen          = result_valid && (WIDE || result_tag[TAG_HALF]);
    assign waddr        = result_tag[6:0];

    logic        hold_valid;
    logic [6:0]  hold_row;
    logic [31:0] hold_data;

    if (WIDE) begin : g_wide
      assign wdata = {sum[(slice+MACROS)*32 +: 32], sum[slice*32 +: 32]};
    end else begin : g_split
      assign wdata = {sum[LANE*32 +: 32], hold_data};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
      end else if (to_hold) begin
        hold_valid <= 1'b1;
      end else if (wen) begin
        hold_valid <= 1'b0;
      end
    end

    logic hold_clk;

    ndp_clk_gate u_hold_gate (
      .clk         (clk),
      .enable      (!rst_n || to_hold),
      .test_enable (test_enable),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (to_hold) begin
        hold_row  <= result_tag[6:0];
        hold_data <= sum[LANE*32 +: 32];
      end
    end

    ndp_psum_ram u_ram (
      .clk   (clk),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata),
      .wmask ({64{1'b1}})
    );

    // Write stage kept one cycle for reads that missed it
    logic        w1_valid;
    logic [6:0]  w1_row;
    logic [63:0] w1_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        w1_valid <= 1'b0;
      end else begin
        w1_valid <= wen;
      end
    end

    logic w1_clk;

    ndp_clk_gate u_w1_gate (
      .clk         (clk),
      .enable      (!rst_n || wen),
      .test_enable (test_enable),
      .gclk        (w1_clk)
    );

    always_ff @(posedge w1_clk) begin
      if (wen) begin
        w1_row  <= waddr;
        w1_data <= wdata;
      end
    end

    // Later half: read data plus every write to the row until it is used
    if (WIDE) begin : g_no_held
      assign slice_held_high[slice] = 32'd0;
    end else begin : g_held
      logic        capture;
      logic [6:0]  capture_row;
      logic [6:0]  held_row;
      logic [31:0] held_high;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          capture <= 1'b0;
        end else begin
          capture <= acc_read && !res_req;
        end
      end

      assign capture_row = g_lane[LANE].s1_row;

      // Any row write opens the gate, so that the row compare stays off its enable
      logic held_clk;

      ndp_clk_gate u_held_gate (
        .clk         (clk),
        .enable      (!rst_n || capture || (NARROW && wen)),
        .test_enable (test_enable),
        .gclk        (held_clk)
      );

      always_ff @(posedge held_clk) begin
        if (capture) begin
          held_row <= capture_row;
        end
      end

      always_ff @(posedge held_clk) begin
        if (capture) begin
          if (wen && waddr == capture_row) begin
            held_high <= wdata[63:32];
          end else if (w1_valid && w1_row == capture_row) begin
            held_high <= w1_data[63:32];
          end else begin
            held_high <= rdata[63:32];
          end
        end else if (NARROW && wen && waddr == held_row) begin
          held_high <= wdata[63:32];
        end
      end

      assign slice_held_high[slice] = held_high;
    end

    assign slice_hold_valid[slice]  = hold_valid;
    assign slice_hold_row[slice]    = hold_row;
    assign slice_hold_data[slice]   = hold_data;
    assign slice_w1_valid[slice]    = w1_valid;
    assign slice_w1_row[slice]      = w1_row;
    assign slice_w1_data[slice]     = w1_data;
    assign slice_rdata[slice]       = rdata;

    // CHECKS
    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (!(res_req && acc_read && !stall))
          else $error("psum macro %0d: result read and row read in one cycle", slice);
        if (!WIDE && wen) begin
          assert (hold_valid && hold_row == waddr)
            else $error("psum macro %0d: row write without its half 0", slice);
        end
      end
    end

    if (WIDE) begin : g_wide_check
      always_ff @(posedge clk) begin
        if (checks_armed && rst_n) begin
          assert (sum_valid[slice] == sum_valid[(slice+MACROS) % NUM_LANES])
            else $error("psum macro %0d: halves out of step", slice);
        end
      end
    end
  end

  // RESULT READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_rvalid <= 1'b0;
    end else begin
      res_rvalid <= res_req;
    end
  end

  for (genvar slice = 0; slice < MACROS; slice++) begin : g_result
    assign res_rdata[slice*64 +: 64] = slice_rdata[slice];
  end

  // OPERATION END
  logic [TAG_WIDTH-1:0] lane0_tag;
  logic                 last_write;

  assign lane0_tag  = sum_tag[TAG_WIDTH-1:0];
  assign last_write = sum_valid[0] && lane0_tag[TAG_LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_written     <= 1'b0;
      op_written_seq <= 2'd0;
    end else begin
      op_written     <= last_write;
      op_written_seq <= lane0_tag[TAG_SEQ +: 2];
    end
  end

endmodule
