// Operation queue and window of fetched gather descriptors.
module ndp_opq #(
  parameter int WINDOW = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,       // holds the unit's clock gates open: scan_en | test_mode

  input  logic                          ndp_en,

  input  logic                          op_start,
  input  logic [7:0]                    op_first,
  input  logic [8:0]                    op_count,
  input  logic [6:0]                    op_base,
  input  logic                          op_accum,
  output logic                          op_overrun,

  output logic                          desc_req,
  output logic [7:0]                    desc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   desc_rdata,    // bits 63 to 35 are zero in a descriptor
  /* verilator lint_on UNUSEDSIGNAL */

  // from issue, in the cycle the command is committed
  input  logic                          rd_commit,
  input  logic                          act_commit,
  input  logic [$clog2(WINDOW)-1:0]     act_entry,
  input  logic [WINDOW-1:0]             unopen,
  input  logic [3:0]                    seq_busy,

  input  logic                          uncorr_abort,
  input  logic [1:0]                    uncorr_seq,
  input  logic                          conflict_abort,
  input  logic [3:0]                    conflict_seq_mask,
  input  logic                          protocol_abort,
  input  logic [3:0]                    flush_seq_mask,
  input  logic                          op_written,
  input  logic [1:0]                    op_written_seq,

  // window, entry 0 is the head
  output logic [WINDOW-1:0]             win_valid,
  output logic [WINDOW-1:0][5:0]        win_bank,
  output logic [WINDOW-1:0][17:0]       win_row,
  output logic [WINDOW-1:0][1:0]        win_seq,       // operation of each entry
  output logic [WINDOW-1:0]             win_opened,
  output logic [WINDOW-1:0]             win_clash,     // an older entry uses the same bank
  output logic [WINDOW-1:0][8:0]        win_bursts,    // bursts up to and including the entry

  output logic [6:0]                    head_col,
  output logic                          head_last_burst,
  output logic [6:0]                    head_psum_row,
  output logic [1:0]                    head_seq,
  output logic [1:0]                    active_seq,    // active operation, else the next one queued
  output logic                          head_accum,
  output logic                          head_first,
  output logic                          head_op_last,
  output logic                          head_fresh,

  output logic                          busy,
  output logic                          pending,
  output logic                          op_done,
  output logic                          op_abort,
  output logic [3:0]                    abort_cause,
  output logic [3:0]                    seq_dead
);

  localparam int SUM_BITS = $clog2(16 * WINDOW + 1);

  // OPERATION SLOTS
  // Slot 0 is the active operation, slot 1 the queued one. Both may have
  // descriptors in the window once slot 0 has fetched all of its own.

  typedef struct packed {
    logic       valid;
    logic       started;     // first descriptor fetched
    logic [1:0] seq;
    logic [7:0] next_desc;
    logic [8:0] left;        // descriptors still to fetch
    logic [6:0] base;
    logic       accum;
  } op_t;

  typedef struct packed {
    logic        valid;
    logic [5:0]  bank;
    logic [17:0] row;
    logic [6:0]  col;
    logic [3:0]  last;       // burst count minus 1
    logic [3:0]  burst;
    logic [1:0]  seq;
    logic [6:0]  base;
    logic        accum;
    logic        op_first;
    logic        op_last;
    logic        opened;
    logic [SUM_BITS-1:0] burst_sum;  // bursts left up to and including the entry
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] seq;
    logic [6:0] base;
    logic       accum;
    logic       op_first;
    logic       op_last;
  } fetch_t;

  op_t    [1:0]        op_q;
  op_t    [1:0]        op_d;
  entry_t [WINDOW-1:0] entry_q;
  entry_t [WINDOW-1:0] entry_d;
  fetch_t              fetch_q;
  fetch_t              fetch_d;
  logic   [1:0]        next_seq_q;
  logic   [3:0]        seq_dead_q;
  logic   [3:0]        seq_dead_d;
  logic                ndp_en_q;
  logic                ndp_en_delay_q;

  // ABORTS AND ENDS
  // The fall of NDP_EN is taken from registered copies, one cycle late.

  logic [3:0] kill_seq;
  logic       kill_all;
  logic [1:0] slot_abort;
  logic [1:0] slot_done;
  logic [3:0] cause_d;

  always_comb begin
    kill_seq = '0;
    if (uncorr_abort) begin
      kill_seq[uncorr_seq] = 1'b1;
    end
    if (conflict_abort) begin
      kill_seq = kill_seq | conflict_seq_mask;
    end
    kill_seq = kill_seq | flush_seq_mask;
    if (protocol_abort && op_q[0].valid) begin
      kill_seq[op_q[0].seq] = 1'b1;
    end
    kill_all = ndp_en_delay_q && !ndp_en_q;
    if (kill_all) begin
      kill_seq = '1;
    end

    // A sequence named by a stale tag or command may already belong to a
    // queued operation that has fetched nothing, so only a started slot is
    // aborted by its sequence.
    cause_d = '0;
    for (int i = 0; i < 2; i++) begin
      slot_abort[i] = op_q[i].valid &&
                      ((op_q[i].started && kill_seq[op_q[i].seq]) || kill_all ||
                       (protocol_abort && (i == 0)));
      slot_done[i]  = op_q[i].valid && op_q[i].started && (op_q[i].left == 9'd0) && !slot_abort[i] &&
                      op_written && (op_written_seq == op_q[i].seq);
      if (slot_abort[i]) begin
        cause_d[0] = cause_d[0] || (uncorr_abort && (uncorr_seq == op_q[i].seq));
        cause_d[1] = cause_d[1] || (conflict_abort && conflict_seq_mask[op_q[i].seq]);
        cause_d[2] = cause_d[2] || (protocol_abort && (i == 0));
        cause_d[3] = cause_d[3] || flush_seq_mask[op_q[i].seq];
      end
    end
  end

  // FETCH
  // The fetch step is built without the aborts, which only pick between it
  // and the unchanged slots at the end, so that no abort input passes
  // through the fetch decision.

  logic [WINDOW-1:0] kept_entry;
  logic [3:0]        live_entries;
  logic              fetch_from_0;
  logic              fetch_from_1;
  logic              fetch_try;
  logic              slot_end;
  logic              fetch_go;
  logic              push;

  always_comb begin
    live_entries = 4'(fetch_q.valid);
    for (int k = 0; k < WINDOW; k++) begin
      live_entries = live_entries + 4'(entry_q[k].valid);
    end
    fetch_from_0 = op_q[0].valid && (op_q[0].left != 9'd0) &&
                   (op_q[0].started || !seq_busy[op_q[0].seq]);
    fetch_from_1 = op_q[1].valid && (op_q[1].left != 9'd0) && !fetch_from_0 &&
                   op_q[0].valid && (op_q[0].left == 9'd0) &&
                   (op_q[1].started || !seq_busy[op_q[1].seq]);
    fetch_try    = (fetch_from_0 || fetch_from_1) && (live_entries < 4'(WINDOW));
    slot_end     = (|slot_abort) || (|slot_done);
    fetch_go     = fetch_try && !slot_end;
    push         = fetch_q.valid && !kill_seq[fetch_q.seq] && !seq_dead_q[fetch_q.seq];
  end

  always_comb begin
    fetch_d       = '0;
    fetch_d.valid = fetch_go;
    if (fetch_from_0) begin
      fetch_d.seq      = op_q[0].seq;
      fetch_d.base     = op_q[0].base;
      fetch_d.accum    = op_q[0].accum;
      fetch_d.op_first = !op_q[0].started;
      fetch_d.op_last  = op_q[0].left == 9'd1;
    end else begin
      fetch_d.seq      = op_q[1].seq;
      fetch_d.base     = op_q[1].base;
      fetch_d.accum    = op_q[1].accum;
      fetch_d.op_first = !op_q[1].started;
      fetch_d.op_last  = op_q[1].left == 9'd1;
    end
  end

  assign desc_req  = fetch_go;
  assign desc_addr = fetch_from_0 ? op_q[0].next_desc : op_q[1].next_desc;

  // OPERATION SLOT UPDATE

  always_comb begin
    op_t [1:0] op_step;
    op_t       op_new;
    logic      keep_0;
    logic      keep_1;

    op_step = op_q;
    if (fetch_try) begin
      for (int i = 0; i < 2; i++) begin
        if ((i == 0) ? fetch_from_0 : fetch_from_1) begin
          op_step[i].started   = 1'b1;
          op_step[i].next_desc = op_q[i].next_desc + 8'd1;
          op_step[i].left      = op_q[i].left - 9'd1;
        end
      end
    end

    // drop ended slots, then queue a new operation behind
    keep_0 = !slot_abort[0] && !slot_done[0];
    keep_1 = !slot_abort[1] && !slot_done[1];
    op_d   = '0;
    if (!slot_end) begin
      op_d = op_step;
    end else if (keep_0) begin
      op_d[0] = op_q[0];
    end else if (keep_1) begin
      op_d[0] = op_q[1];
    end

    op_new     = '{valid: 1'b1, started: 1'b0, seq: next_seq_q, next_desc: op_first,
                   left: op_count, base: op_base, accum: op_accum};
    op_overrun = op_start && op_q[1].valid;
    if (op_start && !op_q[1].valid) begin
      if (!(keep_0 ? op_q[0].valid : (keep_1 && op_q[1].valid))) begin
        op_d[0] = op_new;
      end else begin
        op_d[1] = op_new;
      end
    end
  end

  // DEAD SEQUENCES

  always_comb begin
    seq_dead_d = seq_dead_q;
    for (int i = 0; i < 2; i++) begin
      if (slot_abort[i]) begin
        seq_dead_d[op_q[i].seq] = 1'b1;
      end
    end
    if (fetch_go && fetch_d.op_first) begin
      seq_dead_d[fetch_d.seq] = 1'b0;
    end
  end

  // WINDOW UPDATE
  // Each entry carries the bursts left in it and the entries ahead, so that the refresh guard reads
  // the sum of the window it sees. The sums are formed before the head's RD is known, which then
  // only picks the sum one lower.

  always_comb begin
    entry_t [WINDOW-1:0] step;
    entry_t              fresh;
    int                  fill;
    logic [SUM_BITS-1:0] total;
    logic [SUM_BITS-1:0] fresh_total;
    logic                head_read;

    step      = entry_q;
    head_read = rd_commit && entry_q[0].valid && !kill_seq[entry_q[0].seq];
    total     = '0;
    for (int k = 0; k < WINDOW; k++) begin
      if (entry_q[k].valid && !kill_seq[entry_q[k].seq]) begin
        total = total + SUM_BITS'(entry_q[k].last) - SUM_BITS'(entry_q[k].burst) + SUM_BITS'(1);
      end
      step[k].burst_sum = head_read ? total - SUM_BITS'(1) : total;
    end
    fresh_total = total + SUM_BITS'(desc_rdata[34:31]);
    fresh_total = head_read ? fresh_total : fresh_total + SUM_BITS'(1);

    if (act_commit) begin
      step[act_entry].opened = 1'b1;
    end
    for (int k = 0; k < WINDOW; k++) begin
      if (unopen[k]) begin
        step[k].opened = 1'b0;
      end
    end
    if (rd_commit) begin
      step[0].burst = entry_q[0].burst + 4'd1;
    end

    for (int k = 0; k < WINDOW; k++) begin
      kept_entry[k] = entry_q[k].valid && !kill_seq[entry_q[k].seq] &&
                      !((k == 0) && rd_commit && (entry_q[0].burst == entry_q[0].last));
    end

    entry_d = '0;
    fill    = 0;
    for (int k = 0; k < WINDOW; k++) begin
      if (kept_entry[k]) begin
        entry_d[fill] = step[k];
        fill          = fill + 1;
      end
    end

    fresh          = '0;
    fresh.valid    = 1'b1;
    fresh.row      = desc_rdata[17:0];
    fresh.bank     = {desc_rdata[23], desc_rdata[20:18], desc_rdata[22:21]};
    fresh.col      = desc_rdata[30:24];
    fresh.last     = desc_rdata[34:31];
    fresh.seq      = fetch_q.seq;
    fresh.base     = fetch_q.base;
    fresh.accum    = fetch_q.accum;
    fresh.op_first = fetch_q.op_first;
    fresh.op_last  = fetch_q.op_last;
    fresh.burst_sum = fresh_total;
    if (push && (fill < WINDOW)) begin
      entry_d[fill] = fresh;
    end
  end

  // CLOCK GATES
  // Without an abort input, a completion, a start or a fetch the slots stay as they are. The window
  // also moves only on a command, a reopen or a fetched descriptor. Its empty entries are zeros, so
  // compaction alone changes nothing.
  logic abort_event;
  logic slot_clk;
  logic window_change;
  logic window_clk;

  assign abort_event   = uncorr_abort || conflict_abort || (|flush_seq_mask) || protocol_abort || kill_all;
  assign window_change = fetch_q.valid || rd_commit || act_commit || (|unopen) || abort_event;

  ndp_clk_gate u_slot_gate (
    .clk         (clk),
    .enable      (!rst_n || op_start || fetch_try || op_written || abort_event),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  ndp_clk_gate u_window_gate (
    .clk         (clk),
    .enable      (!rst_n || window_change),
    .test_enable (test_enable),
    .gclk        (window_clk)
  );

  // REGISTERS

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      op_q       <= '0;
      next_seq_q <= '0;
      seq_dead_q <= '0;
    end else begin
      op_q       <= op_d;
      seq_dead_q <= seq_dead_d;
      if (op_start && !op_q[1].valid) begin
        next_seq_q <= next_seq_q + 2'd1;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else begin
      entry_q <= entry_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q        <= '0;
      ndp_en_q       <= 1'b0;
      ndp_en_delay_q <= 1'b0;
      head_fresh     <= 1'b1;
      op_done        <= 1'b0;
      op_abort       <= 1'b0;
      abort_cause    <= '0;
    end else begin
      fetch_q        <= fetch_d;
      ndp_en_q       <= ndp_en;
      ndp_en_delay_q <= ndp_en_q;
      head_fresh     <= !kept_entry[0] || !entry_q[0].valid;
      op_done        <= |slot_done;
      op_abort       <= |slot_abort;
      abort_cause    <= cause_d;
    end
  end

  // OUTPUTS

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      win_valid[k]  = entry_q[k].valid;
      win_bank[k]   = entry_q[k].bank;
      win_row[k]    = entry_q[k].row;
      win_seq[k]    = entry_q[k].seq;
      win_opened[k] = entry_q[k].opened;
      win_bursts[k] = 9'(entry_q[k].burst_sum);
      win_clash[k]  = 1'b0;
      for (int j = 0; j < k; j++) begin
        win_clash[k] = win_clash[k] || (entry_q[j].valid && (entry_q[j].bank == entry_q[k].bank));
      end
    end
  end

  assign head_col        = entry_q[0].col + 7'(entry_q[0].burst);
  assign head_last_burst = entry_q[0].burst == entry_q[0].last;
  assign head_psum_row   = entry_q[0].base + {2'b0, entry_q[0].burst, 1'b0};
  assign head_seq        = entry_q[0].seq;
  assign head_accum      = entry_q[0].accum;
  assign head_first      = entry_q[0].op_first && (entry_q[0].burst == 4'd0);
  assign head_op_last    = entry_q[0].op_last && head_last_burst;

  assign active_seq = op_q[0].valid ? op_q[0].seq : next_seq_q;

  assign busy     = op_q[0].valid;
  assign pending  = op_q[1].valid;
  assign seq_dead = seq_dead_q;

endmodule
