// Datapath testbench from the read buffer to the result beats, against a reference of every addition.
module tb_ndp_datapath #(
  parameter int NUM_LANES = 8
);

  localparam int PAIRS   = ((36 + 32 / NUM_LANES) * NUM_LANES + 31) / 32;
  localparam int TIMEOUT = 200000;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                    lw_valid [2];
  logic [127:0]            lw_data [2];
  logic [3:0]              lw_corr [2];
  logic [3:0]              lw_uncorr [2];
  logic                    lw_rrst [2];
  logic                    buf_pop;
  logic                    buf_ready;
  logic [511:0]            buf_data;
  logic                    buf_uncorr;
  logic                    rd_hold;
  logic                    rd_flush;
  logic [3:0]              corr_inc;
  logic [3:0]              uncorr_inc;
  logic                    tag_valid;
  logic                    tag_pop;
  logic [1:0]              tag_seq;
  logic [6:0]              tag_row;
  logic                    tag_accum;
  logic                    tag_first;
  logic                    tag_last;
  logic [3:0]              seq_dead;
  logic                    credit_return;
  logic                    uncorr_abort;
  logic [1:0]              uncorr_seq;
  logic                    burst_inc;
  logic                    stall;
  logic                    el_valid;
  logic [NUM_LANES*16-1:0] el_data;
  logic [6:0]              el_row;
  logic [1:0]              el_step;
  logic                    el_zero;
  logic                    el_last;
  logic [1:0]              el_seq;
  logic                    res_req;
  logic [6:0]              res_psum_row;
  logic                    res_rvalid;
  logic [511:0]            res_rdata;
  logic [NUM_LANES-1:0]    add_valid;
  logic [NUM_LANES*16-1:0] add_element;
  logic [NUM_LANES*32-1:0] add_operand;
  logic [NUM_LANES*12-1:0] add_tag;
  logic [NUM_LANES-1:0]    sum_valid;
  logic [NUM_LANES*32-1:0] sum;
  logic [NUM_LANES*12-1:0] sum_tag;
  logic                    op_written;
  logic [1:0]              op_written_seq;
  logic [255:0]            res_data;
  logic                    res_valid;

  ndp_rdbuf #(.NUM_LANES(NUM_LANES)) u_rdbuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .lw0_valid   (lw_valid[0]),
    .lw0_data    (lw_data[0]),
    .lw0_corr    (lw_corr[0]),
    .lw0_uncorr  (lw_uncorr[0]),
    .lw0_rrst    (lw_rrst[0]),
    .lw1_valid   (lw_valid[1]),
    .lw1_data    (lw_data[1]),
    .lw1_corr    (lw_corr[1]),
    .lw1_uncorr  (lw_uncorr[1]),
    .lw1_rrst    (lw_rrst[1]),
    .buf_pop     (buf_pop),
    .buf_ready   (buf_ready),
    .buf_data    (buf_data),
    .buf_uncorr  (buf_uncorr),
    .rd_hold     (rd_hold),
    .rd_flush    (rd_flush),
    .corr_inc    (corr_inc),
    .uncorr_inc  (uncorr_inc)
  );

  ndp_merge #(.NUM_LANES(NUM_LANES)) u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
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

  ndp_psum #(.NUM_LANES(NUM_LANES)) u_psum (
    .clk            (clk),
    .rst_n          (rst_n),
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

  ndp_reduce #(.NUM_LANES(NUM_LANES), .TAG_WIDTH(12)) u_reduce (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .add_valid   (add_valid),
    .add_element (add_element),
    .add_operand (add_operand),
    .add_tag     (add_tag),
    .sum_valid   (sum_valid),
    .sum         (sum),
    .sum_tag     (sum_tag)
  );

  ndp_result u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .res_rvalid  (res_rvalid),
    .res_rdata   (res_rdata),
    .res_data    (res_data),
    .res_valid   (res_valid)
  );

  // REFERENCE
  `include "fadd_reference.svh"

  typedef struct {
    int           op;
    logic [1:0]   seq;
    logic [6:0]   row;
    bit           accum;
    bit           first;
    bit           last;
    logic [511:0] data;
    int           bad_word;
  } burst_t;

  burst_t      pending [$];
  burst_t      inflight [$];
  burst_t      tags [$];
  logic [132:0] lane_words [2][$];   // uncorrectable flags, corrected flags, data

  logic [31:0] history [128][16][$];
  int          landed [128][8];
  bit          touched [128];
  bit          op_dead [int];
  bit          op_uncorr [int];
  int          op_abort_at [int];
  int          op_bursts_added [int];
  int          consumed_at [int];
  int          next_op;
  int          credits;
  int          passed;
  int          failed;
  int          cycle;
  int          corr_sent;
  int          uncorr_sent;
  int          corr_counted;
  int          uncorr_counted;
  int          bursts_started;
  int          bursts_counted;
  int          written_expected [$];
  int          result_reads;
  int          stalls;
  bit          traffic_on;
  bit          reads_on;
  int          hot_row;
  bit          lane_reset_phase;
  int          release_cycle;
  int          flush_cycle;
  bit          flush_seen;
  bit          hold_gap;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  function automatic logic [15:0] random_element();
    return {1'($urandom), 8'($urandom_range(116, 136)), 7'($urandom)};
  endfunction

  // Appends one operation of vectors to the issue list
  function automatic void add_operation(input int base, input int vectors, input int max_bursts,
                                        input bit accum, input int bad_percent,
                                        input int abort_percent);
    int op;
    int total;
    int index;
    int bursts [];
    op     = next_op;
    next_op++;
    bursts = new[vectors];
    total  = 0;
    foreach (bursts[v]) begin
      bursts[v] = $urandom_range(1, max_bursts);
      total += bursts[v];
    end
    op_dead[op]         = 1'b0;
    op_uncorr[op]       = 1'b0;
    op_bursts_added[op] = 0;
    op_abort_at[op]     = ($urandom_range(0, 99) < abort_percent) ? $urandom_range(0, total - 1) : -1;
    index = 0;
    foreach (bursts[v]) begin
      for (int j = 0; j < bursts[v]; j++) begin
        burst_t burst;
        burst.op    = op;
        burst.seq   = 2'(op % 4);
        burst.row   = 7'(base + 2 * j);
        burst.accum = accum;
        burst.first = index == 0;
        burst.last  = index == total - 1;
        for (int e = 0; e < 32; e++) begin
          burst.data[16*e +: 16] = random_element();
        end
        burst.bad_word = ($urandom_range(0, 99) < bad_percent) ? $urandom_range(0, 3) : -1;
        pending.push_back(burst);
        index++;
      end
    end
  endfunction

  // Additions of one burst, in element order
  function automatic void add_burst(input burst_t burst);
    if (burst.first) begin
      foreach (touched[r]) begin
        touched[r] = 1'b0;
      end
    end
    for (int e = 0; e < 32; e++) begin
      int          row;
      int          column;
      logic [31:0] prior;
      logic [31:0] updated;
      logic [4:0]  seen;
      row    = (int'(burst.row) + e / 16) % 128;
      column = e % 16;
      prior = history[row][column][$];
      if (!burst.accum && !touched[row]) begin
        prior = 32'd0;
      end
      updated = reference_sum(burst.data[16*e +: 16], prior, seen);
      history[row][column].push_back(updated);
    end
    touched[burst.row]               = 1'b1;
    touched[(int'(burst.row) + 1) % 128] = 1'b1;
  endfunction

  function automatic logic [511:0] expected_row(input int row);
    logic [511:0] value;
    for (int column = 0; column < 16; column++) begin
      value[32*column +: 32] = history[row][column][landed[row][column % 8]];
    end
    return value;
  endfunction

  // MONITOR
  logic [7:0]      watch_wen;
  logic [7:0][6:0] watch_waddr;

  for (genvar macro = 0; macro < 8; macro++) begin : g_watch
    assign watch_wen[macro]   = u_psum.g_slice[macro].wen;
    assign watch_waddr[macro] = u_psum.g_slice[macro].waddr;
  end

  logic [255:0] beat_expected [int];
  bit           dead_pending [4];
  int           dead_due [4];

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // Result read against writes landed before this edge
      if (res_req) begin
        logic [511:0] row_value;
        row_value = expected_row(int'(res_psum_row));
        for (int half = 0; half < 2; half++) begin
          logic [255:0] beat;
          for (int column = 0; column < 8; column++) begin
            beat[32*column +: 32] = row_value[32*(8*half+column) +: 32];
          end
          beat_expected[cycle + 4 + half] = beat;
        end
        result_reads++;
        if (stall) begin
          stalls++;
        end
      end
      if (beat_expected.exists(cycle)) begin
        check(res_valid === 1'b1 && res_data === beat_expected[cycle],
              $sformatf("result beat %h, expected %h", res_data, beat_expected[cycle]));
        beat_expected.delete(cycle);
      end else begin
        check(res_valid === 1'b0 && res_data === '0, "result pins not idle");
      end

      for (int macro = 0; macro < 8; macro++) begin
        if (watch_wen[macro]) begin
          landed[watch_waddr[macro]][macro]++;
        end
      end

      // Bursts as the merge consumes their tags
      if (u_merge.start || u_merge.discard) begin
        burst_t burst;
        burst = inflight.pop_front();
        consumed_at[burst.op] = cycle;
        if (u_merge.start) begin
          check(burst.bad_word < 0 && !op_uncorr[burst.op],
                $sformatf("burst of op %0d added after an uncorrectable beat", burst.op));
          add_burst(burst);
          op_bursts_added[burst.op]++;
          bursts_started++;
          if (burst.last) begin
            written_expected.push_back(int'(burst.seq));
          end
        end else begin
          check(burst.bad_word >= 0 || op_dead[burst.op] || op_uncorr[burst.op],
                $sformatf("live burst of op %0d discarded", burst.op));
          // The operation queue skips the rest of an operation that met an uncorrectable beat
          if (burst.bad_word >= 0 && !op_dead[burst.op] && !op_uncorr[burst.op]) begin
            op_uncorr[burst.op] = 1'b1;
            while (pending.size() > 0 && pending[0].op == burst.op) begin
              void'(pending.pop_front());
            end
          end
        end
      end

      if (uncorr_abort) begin
        dead_pending[uncorr_seq] = 1'b1;
        dead_due[uncorr_seq]     = cycle + 2;
      end
      for (int seq = 0; seq < 4; seq++) begin
        if (dead_pending[seq] && cycle >= dead_due[seq]) begin
          dead_pending[seq] = 1'b0;
          seq_dead[seq]    <= 1'b1;
        end
      end

      if (op_written) begin
        check(written_expected.size() > 0 && int'(op_written_seq) == written_expected[0],
              "operation end out of order");
        if (written_expected.size() > 0) begin
          void'(written_expected.pop_front());
        end
      end

      // Lane-reset hold, from the first cycle out of reset to the flush
      if (lw_rrst[0]) begin
        release_cycle = -1;
        flush_seen    = 1'b0;
      end else if (release_cycle < 0) begin
        release_cycle = cycle;
      end
      if (release_cycle >= 0 && !flush_seen && cycle > release_cycle && !rd_hold) begin
        hold_gap = 1'b1;
      end
      if (rd_flush) begin
        flush_cycle = cycle;
        flush_seen  = 1'b1;
        check(rd_hold === 1'b1, "flush outside the hold");
      end
      if (flush_seen && cycle == flush_cycle + 1) begin
        check(rd_hold === 1'b0 && !buf_ready && u_rdbuf.g_lane[0].pairs == '0
              && u_rdbuf.g_lane[1].pairs == '0, "buffers empty after the flush");
      end

      corr_counted   += int'(corr_inc);
      uncorr_counted += int'(uncorr_inc);
      bursts_counted += int'(burst_inc);
      if (credit_return) begin
        credits++;
      end
    end
  end

  // ISSUE, TAGS AND LANES
  // The queue is popped on the clock edge, so its head reaches the merge a time step later, as a
  // register's output would. Without the delay a register behind a clock gate takes the new head.
  assign #1 tag_valid = tags.size() > 0;
  assign #1 tag_seq   = tags.size() > 0 ? tags[0].seq : 2'd0;
  assign #1 tag_row   = tags.size() > 0 ? tags[0].row : 7'd0;
  assign #1 tag_accum = tags.size() > 0 ? tags[0].accum : 1'b0;
  assign #1 tag_first = tags.size() > 0 ? tags[0].first : 1'b0;
  assign #1 tag_last  = tags.size() > 0 ? tags[0].last : 1'b0;

  // A sequence number goes to a new operation once the old one has ended, aborts included
  function automatic bit seq_free(input int op);
    foreach (inflight[i]) begin
      if (inflight[i].op == op - 4) begin
        return 1'b0;
      end
    end
    return !consumed_at.exists(op - 4) || cycle > consumed_at[op - 4] + 4;
  endfunction

  int lane_rate;
  bit rate_varies;

  // Lane rate changes now and then, so that bursts arrive at every spacing
  always @(posedge clk) begin
    if (rate_varies && $urandom_range(0, 19) == 0) begin
      lane_rate = $urandom_range(0, 2) == 0 ? 100 : $urandom_range(15, 90);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (tag_pop) begin
        void'(tags.pop_front());
      end

      if (rd_flush) begin
        // The issue side drops its tags and words and gets every credit back
        foreach (inflight[i]) begin
          op_dead[inflight[i].op] = 1'b1;
          while (pending.size() > 0 && pending[0].op == inflight[i].op) begin
            void'(pending.pop_front());
          end
        end
        inflight.delete();
        tags.delete();
        lane_words[0].delete();
        lane_words[1].delete();
        credits = PAIRS;
      end else if (traffic_on && !rd_hold && credits > 0 && pending.size() > 0
                   && (!pending[0].first || seq_free(pending[0].op))
                   && !dead_pending[pending[0].seq]) begin
        burst_t burst;
        burst = pending.pop_front();
        if (burst.first) begin
          seq_dead[burst.seq] <= 1'b0;
        end
        credits--;
        tags.push_back(burst);
        inflight.push_back(burst);
        for (int word = 0; word < 4; word++) begin
          logic [3:0] corr;
          logic [3:0] uncorr;
          corr   = ($urandom_range(0, 9) == 0) ? 4'($urandom) : 4'd0;
          uncorr = (word == burst.bad_word) ? 4'd1 << $urandom_range(0, 3) : 4'd0;
          lane_words[word / 2].push_back({|uncorr, corr, burst.data[128*word +: 128]});
        end
        // Conflict abort of the rest of the operation
        if (op_abort_at[burst.op] == 0) begin
          op_dead[burst.op]       = 1'b1;
          seq_dead[burst.seq]    <= 1'b1;
          while (pending.size() > 0 && pending[0].op == burst.op) begin
            void'(pending.pop_front());
          end
        end
        op_abort_at[burst.op]--;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (!lw_rrst[lane] && lane_words[lane].size() > 0 && $urandom_range(0, 99) < lane_rate
            && !(lane_reset_phase && lane == 0)) begin
          logic [132:0] word;
          word             = lane_words[lane].pop_front();
          lw_valid[lane]  <= 1'b1;
          lw_data[lane]   <= word[127:0];
          lw_corr[lane]   <= word[132] ? 4'd0 : word[131:128];
          lw_uncorr[lane] <= {3'd0, word[132]};
          corr_sent       += word[132] ? 0 : $countones(word[131:128]);
          uncorr_sent     += int'(word[132]);
        end else begin
          lw_valid[lane]  <= 1'b0;
          lw_data[lane]   <= 'x;
          lw_corr[lane]   <= 'x;
          lw_uncorr[lane] <= 'x;
        end
      end
    end
  end

  // Result reads at least two cycles apart, half of them on the rows being added
  int read_gap;
  int read_rows [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      res_req  <= 1'b0;
      read_gap <= 0;
    end else if (read_gap == 0 && read_rows.size() > 0) begin
      res_req      <= 1'b1;
      res_psum_row <= 7'(read_rows.pop_front());
      read_gap     <= 1;
    end else if (reads_on && read_gap == 0 && $urandom_range(0, 2) == 0) begin
      res_req      <= 1'b1;
      res_psum_row <= $urandom_range(0, 1) == 0 ? 7'(hot_row + $urandom_range(0, 3)) : 7'($urandom);
      read_gap     <= $urandom_range(1, 6);
    end else begin
      res_req      <= 1'b0;
      res_psum_row <= 'x;
      if (read_gap > 0) begin
        read_gap <= read_gap - 1;
      end
    end
  end

  // PHASES
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (pending.size() == 0 && inflight.size() == 0 && !u_merge.busy && !el_valid
          && add_valid == '0 && sum_valid == '0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle > TIMEOUT) begin
        check(1'b0, "timeout while draining");
        return;
      end
    end
  endtask

  task automatic read_all_rows();
    for (int row = 0; row < 128; row++) begin
      read_rows.push_back(row);
    end
    while (read_rows.size() > 0) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    passed           = 0;
    failed           = 0;
    cycle            = 0;
    next_op          = 0;
    credits          = PAIRS;
    traffic_on       = 1'b0;
    reads_on         = 1'b0;
    lane_rate        = 60;
    lane_reset_phase = 1'b0;
    rate_varies      = 1'b0;
    release_cycle    = 0;
    flush_cycle      = 0;
    flush_seen       = 1'b1;
    hold_gap         = 1'b0;
    hot_row          = 10;
    seq_dead         = 4'd0;
    rst_n            = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      lw_valid[lane] = 1'b0;
      lw_rrst[lane]  = 1'b0;
    end
    for (int row = 0; row < 128; row++) begin
      for (int column = 0; column < 16; column++) begin
        history[row][column].push_back(32'd0);
      end
    end
    repeat (5) @(posedge clk);
    // Memories start at +0 so that the reference knows every row, once the write enables are known
    for (int row = 0; row < 128; row++) begin
      u_psum.g_slice[0].u_ram.u_macro.mem[row] = '0;
      u_psum.g_slice[1].u_ram.u_macro.mem[row] = '0;
      u_psum.g_slice[2].u_ram.u_macro.mem[row] = '0;
      u_psum.g_slice[3].u_ram.u_macro.mem[row] = '0;
      u_psum.g_slice[4].u_ram.u_macro.mem[row] = '0;
      u_psum.g_slice[5].u_ram.u_macro.mem[row] = '0;
      u_psum.g_slice[6].u_ram.u_macro.mem[row] = '0;
      u_psum.g_slice[7].u_ram.u_macro.mem[row] = '0;
    end
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // One-burst vectors that repeat on one pair of rows, with reads on those rows
    lane_rate  = 100;
    hot_row    = 10;
    traffic_on = 1'b1;
    reads_on   = 1'b1;
    for (int n = 0; n < 6; n++) begin
      add_operation(10, 24, 1, n % 3 == 2, 0, 0);
    end
    drain();

    // Vectors of several bursts on nearby bases, odd and even, some accumulating
    hot_row = 40;
    for (int n = 0; n < 30; n++) begin
      add_operation(40 + $urandom_range(0, 5), $urandom_range(1, 6), 4, $urandom_range(0, 1), 0, 0);
    end
    drain();

    // Operations of one burst on bases one row apart, so that a row recurs at every spacing
    hot_row = 50;
    rate_varies = 1'b1;
    for (int n = 0; n < 300; n++) begin
      add_operation(50 + $urandom_range(0, 2), 1, 1, $urandom_range(0, 3) != 0, 0, 0);
    end
    drain();
    rate_varies = 1'b0;

    // Slower lanes, uncorrectable beats and aborted operations
    lane_rate = 40;
    hot_row   = 70;
    for (int n = 0; n < 30; n++) begin
      add_operation(70 + $urandom_range(0, 3), $urandom_range(1, 5), 3, $urandom_range(0, 1), 4, 15);
    end
    drain();
    reads_on = 1'b0;
    repeat (10) @(posedge clk);
    read_all_rows();

    // Lane reset with bursts in flight: lane 0 stops delivering and then resets
    lane_rate        = 100;
    lane_reset_phase = 1'b1;
    add_operation(100, 3, 2, 1'b0, 0, 0);
    repeat (20) @(posedge clk);
    check(rd_hold === 1'b0, "hold before the lane reset");
    lw_rrst[0] <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    check(rd_hold === 1'b1, "hold during the lane reset");
    lane_reset_phase = 1'b0;
    repeat (10) @(posedge clk);
    lw_rrst[0] <= 1'b0;
    while (!flush_seen) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    check(flush_cycle - release_cycle == 48,
          $sformatf("flush %0d cycles after the reset", flush_cycle - release_cycle));
    check(!hold_gap, "hold dropped before the flush");

    // Traffic goes on after the flush
    reads_on = 1'b1;
    hot_row  = 20;
    for (int n = 0; n < 10; n++) begin
      add_operation(20 + $urandom_range(0, 2), $urandom_range(1, 4), 3, $urandom_range(0, 1), 0, 0);
    end
    drain();
    reads_on = 1'b0;
    repeat (10) @(posedge clk);
    read_all_rows();

    check(written_expected.size() == 0, $sformatf("%0d operation ends missing", written_expected.size()));
    check(credits == PAIRS, $sformatf("credits %0d of %0d", credits, PAIRS));
    check(corr_sent == corr_counted, $sformatf("corrected beats %0d counted %0d", corr_sent, corr_counted));
    check(uncorr_sent == uncorr_counted, "uncorrectable beat count");
    check(bursts_started == bursts_counted, "burst count");
    check(stalls > 0, "no result read met a row read");
    $display("NUM_LANES %0d: %0d bursts added, %0d result reads, %0d stalls, %0d cycles",
             NUM_LANES, bursts_started, result_reads, stalls, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(TIMEOUT * 10);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
