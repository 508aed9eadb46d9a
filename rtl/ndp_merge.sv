// Burst merge: joins the two lanes' words with their tag and feeds the reduction lanes.
module ndp_merge #(
  parameter int NUM_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,       // holds the unit's clock gates open: scan_en | test_mode

  // Read buffer
  input  logic                    buf_ready,
  input  logic [511:0]            buf_data,
  input  logic                    buf_uncorr,
  output logic                    buf_pop,

  // Tags and aborts
  input  logic                    tag_valid,
  output logic                    tag_pop,
  input  logic [1:0]              tag_seq,
  input  logic [6:0]              tag_row,
  input  logic                    tag_accum,
  input  logic                    tag_first,
  input  logic                    tag_last,
  input  logic [3:0]              seq_dead,
  output logic                    credit_return,
  output logic                    uncorr_abort,
  output logic [1:0]              uncorr_seq,
  output logic                    burst_inc,

  // Lane-reset flush
  input  logic                    rd_hold,
  input  logic                    rd_flush,

  // Elements to the partial sums
  input  logic                    stall,
  output logic                    el_valid,
  output logic [NUM_LANES*16-1:0] el_data,
  output logic [6:0]              el_row,
  output logic [1:0]              el_step,
  output logic                    el_zero,
  output logic                    el_last,
  output logic [1:0]              el_seq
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

  localparam int STEPS      = 32 / NUM_LANES;   // cycles per burst
  localparam int ROW_STEPS  = 16 / NUM_LANES;   // cycles per psum row
  localparam int STEP_WIDTH = $clog2(STEPS);
  localparam int SPACING    = 4;                 // cycles between two reads of one row

  // TAG QUEUE
  // Two local entries keep the pop toward the tag FIFO off the start decision.
  typedef struct packed {
    logic [1:0] seq;
    logic [6:0] row;
    logic       accum;
    logic       first;
    logic       last;
  } tag_t;

  tag_t       queue [2];
  logic [1:0] queue_count;
  logic       consume;
  tag_t       head;

  assign tag_pop = tag_valid && queue_count != 2'd2 && !rd_flush;
  assign head    = queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n || rd_flush) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(tag_pop) - 2'(consume);
    end
  end

  // START DECISION
  logic                  busy;
  logic [STEP_WIDTH-1:0] step;
  logic [3:0]            local_dead;
  logic [127:0]          touched;
  logic [6:0]            next_row;
  logic                  dead;
  logic                  conflict;
  logic                  offered;
  logic                  discard;
  logic                  start;

  assign next_row = head.row + 7'd1;
  assign dead     = seq_dead[head.seq] || (local_dead[head.seq] && !head.first);
  assign offered  = !busy && !stall && !rd_hold && !rd_flush && queue_count != 2'd0 && buf_ready;
  assign discard  = offered && (dead || buf_uncorr);
  assign start    = offered && !dead && !buf_uncorr && !conflict;
  assign consume  = discard || start;

  // CLOCK GATES
  // A burst can only start or be discarded while the unit waits with a tag and buffered data. That
  // term stands in for start and consume, which sit behind the row conflict compare.
  logic waiting;
  logic queue_clk;
  logic burst_clk;
  logic element_clk;

  assign waiting = !busy && queue_count != 2'd0 && buf_ready;

  ndp_clk_gate u_queue_gate (
    .clk         (clk),
    .enable      (!rst_n || (tag_valid && queue_count != 2'd2) || waiting),
    .test_enable (test_enable),
    .gclk        (queue_clk)
  );

  ndp_clk_gate u_burst_gate (
    .clk         (clk),
    .enable      (!rst_n || waiting),
    .test_enable (test_enable),
    .gclk        (burst_clk)
  );

  ndp_clk_gate u_element_gate (
    .clk         (clk),
    .enable      (!rst_n || busy || waiting),
    .test_enable (test_enable),
    .gclk        (element_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (consume) begin
      queue[0] <= queue[1];
    end
    if (tag_pop) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && consume)) begin
        queue[0] <= '{seq: tag_seq, row: tag_row, accum: tag_accum, first: tag_first, last: tag_last};
      end else begin
        queue[1] <= '{seq: tag_seq, row: tag_row, accum: tag_accum, first: tag_first, last: tag_last};
      end
    end
  end

  // Row reads of the last cycles, for the minimum spacing of two reads of one row
  logic [SPACING-2:0]      recent_valid;
  logic [SPACING-2:0][6:0] recent_row;

  always_comb begin
    conflict = 1'b0;
    for (int age = 0; age < SPACING - 1; age++) begin
      if (recent_valid[age] && recent_row[age] == head.row) begin
        conflict = 1'b1;
      end
      if (age < SPACING - 1 - ROW_STEPS && recent_valid[age] && recent_row[age] == next_row) begin
        conflict = 1'b1;
      end
    end
  end

  // BURST STATE
  logic       zero_first;
  logic       zero_second;
  logic [6:0] burst_row;
  logic       burst_last;
  logic [1:0] burst_seq;

  always_ff @(posedge clk) begin
    if (!rst_n || rd_flush) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= STEP_WIDTH'(1);
    end else if (busy && !stall) begin
      busy <= step != STEP_WIDTH'(STEPS - 1);
      step <= step + 1'b1;
    end
  end

  always_ff @(posedge burst_clk) begin
    if (start) begin
      burst_row   <= head.row;
      burst_last  <= head.last;
      burst_seq   <= head.seq;
      zero_first  <= !head.accum && (head.first || !touched[head.row]);
      zero_second <= !head.accum && (head.first || !touched[next_row]);
    end
  end

  // Touched rows of the running operation and sequences killed here
  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      touched    <= '0;
      local_dead <= 4'd0;
    end else begin
      if (start) begin
        touched <= (head.first ? 128'd0 : touched)
                   | (128'd1 << head.row)
                   | (128'd1 << next_row);
      end
      if (consume && head.first) begin
        local_dead[head.seq] <= 1'b0;
      end
      if (discard && !dead) begin
        local_dead[head.seq] <= 1'b1;
      end
    end
  end

  // ELEMENT OUTPUT
  logic                  emit;
  logic [STEP_WIDTH-1:0] emit_step;
  logic [6:0]            emit_row;
  logic                  emit_second;
  logic                  emit_last;

  assign emit        = start || (busy && !stall);
  assign emit_step   = busy ? step : '0;
  assign emit_second = 32'(emit_step) >= ROW_STEPS;
  assign emit_row    = busy ? burst_row + 7'(emit_second) : head.row;
  assign emit_last   = (busy ? burst_last : head.last) && 32'(emit_step) == STEPS - 1;

  assign buf_pop = discard || (emit && 32'(emit_step) == STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_valid <= 1'b0;
    end else if (!stall) begin
      el_valid <= emit;
    end
  end

  always_ff @(posedge element_clk) begin
    if (emit) begin
      el_data <= buf_data[32'(emit_step)*NUM_LANES*16 +: NUM_LANES*16];
      el_row  <= emit_row;
      el_step <= 2'(32'(emit_step) % ROW_STEPS);
      el_last <= emit_last;
      el_seq  <= busy ? burst_seq : head.seq;
      if (busy) begin
        el_zero <= emit_second ? zero_second : zero_first;
      end else begin
        el_zero <= !head.accum && (head.first || !touched[head.row]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
      recent_row   <= '0;
    end else if (!stall) begin
      recent_valid <= {recent_valid[SPACING-3:0], emit && 32'(emit_step) % ROW_STEPS == 0};
      recent_row   <= {recent_row[SPACING-3:0], emit_row};
    end
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      uncorr_abort  <= 1'b0;
      uncorr_seq    <= 2'd0;
      burst_inc     <= 1'b0;
    end else begin
      credit_return <= buf_pop;
      uncorr_abort  <= discard && !dead;
      uncorr_seq    <= head.seq;
      burst_inc     <= start;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(!busy && buf_ready && !tag_valid && queue_count == 2'd0))
        else $error("merge: burst data without a tag");
      assert (!(rd_flush && busy))
        else $error("merge: flush during a burst");
    end
  end

endmodule
