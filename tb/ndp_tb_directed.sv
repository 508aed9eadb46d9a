  // DIRECTED TESTS

  // every bank but the result window
  localparam logic [63:0] ALL_BUT_WINDOW = 64'hFFFF_FFFF_FFFF_FFFE;

  task automatic write_timing(logic [31:0] t0, logic [31:0] t1, logic [31:0] t2, logic [31:0] t3);
    reg_write(REG_TIMING0, t0);
    reg_write(REG_TIMING1, t1);
    reg_write(REG_TIMING2, t2);
    reg_write(REG_TIMING3, t3);
  endtask

  // Waits for the first RD of an operation and returns its slot, at the rising edge after it.
  task automatic wait_first_rd(op_rec o, int limit, output int slot);
    int start;
    start = cycle;
    slot = -1;
    while (o.rd_cycle.size() == 0 && cycle - start < limit)
      @(posedge core_clk);
    if (o.rd_cycle.size() > 0)
      slot = o.rd_cycle[0];
  endtask

  // Waits for a block ACT to the bank in slot from or later and returns its slot, at the rising
  // edge after it. ACTs are never in adjacent slots, so sampling every cycle misses none.
  task automatic wait_block_act(int bank, int from, int limit, output int slot);
    int start;
    cmd_t c;
    start = cycle;
    slot = -1;
    forever begin
      c = u_check.last_block_act;
      if (u_check.last_block_act_slot >= from && bank_of(c.rank, c.bg, c.ba) == bank) begin
        slot = u_check.last_block_act_slot;
        break;
      end
      if (cycle - start >= limit)
        break;
      @(posedge core_clk);
    end
  endtask

  // Slot of the last scripted host command, or -1 if it is still waiting.
  function automatic int script_slot();
    return u_host.idle() ? u_host.last_script_cycle + 5 : -1;
  endfunction

  task automatic wait_script(int limit);
    int start;
    start = cycle;
    while (!u_host.idle() && cycle - start < limit)
      @(negedge core_clk);
  endtask

  task automatic ndp_off();
    reg_write(REG_CONTROL, 0);
    wait_released(1000);
    wait_cycles(260);
  endtask

  // LATE CONFLICT ON EVERY BANK
  // A PREab of the bank's rank six slots after the block's RDA breaks tRTP. The conflict is
  // found per bank, so every NDP bank takes its turn. Each bank runs twice in a row so that the
  // operation's sequence number differs between the two runs.
  task automatic test_late_banks();
    logic [63:0] mask;
    int banks[$];
    int late_before, slot, pre_slot;
    logic [31:0] status;
    op_rec o;
    if (!$test$plusargs("max_cycles="))
      max_cycles = 40000;
    power_up();
    read_capability();

    // tRTP 12 gives the PREab room, tRFC 32 keeps the wait after each PREab short
    write_timing(TIMING0_RESET, {TIMING1_RESET[31:8], 8'd12}, TIMING2_RESET, {8'h00, 8'd32, TIMING3_RESET[15:0]});
    mask = ALL_BUT_WINDOW;
    setup_ndp(mask[31:0], mask[63:32]);
    for (int b = 1; b < 64; b++)
      banks.push_back(b);
    banks.shuffle();

    foreach (banks[i])
      for (int k = 0; k < 2; k++) begin
        int b;
        b = banks[i];
        write_desc(k, b / 32, (b / 4) % 8, b % 4, $urandom_range(0, 18'h3FFFF), $urandom_range(0, 127), 1);
        late_before = u_check.late_expected;
        start_op(k, 1, 2 * k, 0, 0, o);
        wait_first_rd(o, 600, slot);
        if (slot < 0) begin
          fail($sformatf("late on bank %0d: no block RD", b));
          continue;
        end
        u_host.push_one(enc_pre(b / 32, 0, 0, 0), cycle, 1);
        if (b < 32)
          window_open = 0;
        wait_script(40);
        pre_slot = script_slot();
        if (pre_slot - slot < 4 || pre_slot - slot >= 12)
          fail($sformatf("late on bank %0d: PREab in slot %0d, %0d slots after the RDA, outside tRTP", b, pre_slot,
                         pre_slot - slot));
        finish_group($sformatf("late on bank %0d", b), status);
        if (u_check.late_expected != late_before + 1)
          fail($sformatf("late on bank %0d: the DDR5 check found %0d late conflicts, expected 1", b,
                         u_check.late_expected - late_before));
        if (!o.aborted)
          fail($sformatf("late on bank %0d: op %0d was not aborted (STATUS 0x%08h)", b, o.index, status));
      end
    check_counters("late on every bank", 0);
  endtask

  // LATE CONFLICT AFTER ANOTHER OPERATION'S ACT IN THE GROUP
  // Op A reads bank 0 of group g, then op B activates bank 1 of the same group (tRRD_L 18 is
  // longer than tRCD, so the ACT follows A's read), and a host RD on bank 3 of the group breaks
  // tCCD_L 20 against A's read. The conflict belongs to A, whatever B has done since.
  task automatic test_late_group();
    logic [31:0] status;
    int from, rd_slot, act_slot, host_slot;
    op_rec a, b;
    power_up();
    read_capability();
    write_timing(TIMING0_RESET, {8'd2, 8'd20, 8'd2, 8'd6}, {TIMING2_RESET[31:8], 8'd18},
                 {TIMING3_RESET[31:16], 8'd20, TIMING3_RESET[7:0]});
    setup_ndp(32'h0, 32'h77777777);
    for (int g = 0; g < 8; g++)
      u_host.push_act(1, g, 3, 18'h2A000 + g, cycle);
    wait_script(400);

    for (int g = 0; g < 8; g++) begin
      write_desc(0, 1, g, 0, 18'h1000 + g, 4 * g, 1);
      write_desc(1, 1, g, 1, 18'h2000 + g, 4 * g + 1, 1);
      from = cycle;
      start_op(0, 1, 0, 0, 0, a);
      start_op(1, 1, 2, 0, 0, b);
      wait_block_act(32 + 4 * g + 1, from, 600, act_slot);
      rd_slot = a.rd_cycle.size() > 0 ? a.rd_cycle[0] : -1;
      if (act_slot < 0 || rd_slot < 0 || act_slot < rd_slot) begin
        fail($sformatf("group %0d: op B's ACT in slot %0d does not follow op A's RD in slot %0d", g, act_slot, rd_slot));
        finish_group($sformatf("group %0d", g), status);
        continue;
      end
      u_host.push_rd(1, g, 3, (9 * g) % 128, 0, cycle, 0);
      wait_script(40);
      host_slot = script_slot();
      if (host_slot - rd_slot < 4 || host_slot - rd_slot >= 20 || host_slot - 3 <= act_slot)
        fail($sformatf("group %0d: host RD in slot %0d, op A's RD in slot %0d and op B's ACT in slot %0d", g, host_slot,
                       rd_slot, act_slot));
      finish_group($sformatf("group %0d", g), status);
      if (!a.aborted || !b.completed)
        fail($sformatf("group %0d: op A aborted %0d and op B completed %0d, expected A aborted by the host RD and B completed",
                       g, a.aborted, b.completed));
    end
    check_counters("late after another operation's ACT", 0);
  endtask

  // REFRESH AFTER RELEASE
  // The block reads every NDP bank once with an RDA and releases them. The host then refreshes
  // both ranks with the rows closed, which breaks no rule and must not count as a late conflict.
  // NDP mode comes back on, and the next ACTs must keep tRFC.
  task automatic test_released();
    logic [63:0] mask;
    int n;
    power_up();
    read_capability();
    mask = ALL_BUT_WINDOW;
    setup_ndp(mask[31:0], mask[63:32]);
    n = 0;
    for (int b = 1; b < 64; b++) begin
      write_desc(n, b / 32, (b / 4) % 8, b % 4, $urandom_range(0, 18'h3FFFF), $urandom_range(0, 127), 1);
      n++;
    end
    run_op("every bank once", 0, n, 0, 0);
    ndp_off();
    check_counters("every bank once", 0);

    // bank 0 holds the window row, so it is closed before the REFsb of bank 0 of every group
    u_host.push_one(enc_pre(0, 1, 0, 0), cycle, 1);
    window_open = 0;
    for (int ba = 0; ba < 4; ba++)
      u_host.push_one(enc_ref(0, 1, ba), cycle, 1);
    u_host.push_one(enc_ref(1, 0, 0), cycle, 1);
    wait_script(400);
    wait_cycles(40);
    check_counters("refresh after release", 0, 1);

    reg_write(REG_CONTROL, 1);
    write_vectors(0, 8, 2, 8, 18'h3C00);
    run_op("after the refresh", 0, 8, 0, 0);
    check_counters("after the refresh", 0);
  endtask

  // PREDICTOR
  // Write run: a host WR in slot X starts an 8-slot count, and no block RD of that rank may go
  // into slots X+1 to X+8. The WR goes to bank group 0, away from the block's group, and six
  // slots after a block RD, so the block has both reads to issue and slots free for them.
  task automatic write_run_case(int rank);
    logic [31:0] status;
    logic [31:0] wr;
    int rd_slot, wr_slot;
    op_rec o;
    write_desc(0, rank, 4 + rank, 2, 18'h1500 + rank, 17, 8);
    start_op(0, 1, 0, 0, 0, o);
    wait_first_rd(o, 600, rd_slot);
    if (rd_slot < 0) begin
      fail($sformatf("write run, rank %0d: no block RD", rank));
      return;
    end
    wr = enc_rdwr(1, rank, 0, 1, (40 + rank) << 2, 0);
    u_host.push(wr[15:0], wr[31:16], 2, cycle, 0, 1);
    wait_script(40);
    wr_slot = script_slot();
    while (cycle <= wr_slot + 9)
      @(negedge core_clk);
    foreach (o.rd_cycle[i])
      if (o.rd_cycle[i] > wr_slot && o.rd_cycle[i] <= wr_slot + 8)
        fail($sformatf("write run, rank %0d: block RD in slot %0d, %0d slots after the host WR in slot %0d", rank,
                       o.rd_cycle[i], o.rd_cycle[i] - wr_slot, wr_slot));
    finish_group($sformatf("write run, rank %0d", rank), status);
    if (o.rd_cycle[o.rd_cycle.size() - 1] <= wr_slot + 8)
      fail($sformatf("write run, rank %0d: no block RD after the run", rank));
  endtask

  // Activate density: a host word with two ACTs of the rank in slot X leaves the block no ACT on
  // that rank in slots X+1 to X+tFAW-1. The block's next ACT is the second vector of one bank,
  // which waits for the first vector's RDA, its tRTP and tRP (6 and 8), so it falls in slot
  // RDA+14. The host word is placed four slots before that.
  task automatic act_density_case(int rank);
    logic [31:0] act;
    logic [31:0] status;
    int rd_slot, word_slot, missed, act_slot;
    op_rec o;
    write_desc(0, rank, 5, 0, 18'h2600 + rank, 33, 1);
    write_desc(1, rank, 5, 0, 18'h2700 + rank, 34, 1);
    start_op(0, 2, 0, 0, 0, o);
    wait_first_rd(o, 600, rd_slot);
    if (rd_slot < 0) begin
      fail($sformatf("activate density, rank %0d: no block RD", rank));
      return;
    end

    // The fixed queue places one clock, so the first ACT's second clock stays a deselect,
    // which reads as row bits of all ones.
    word_slot = rd_slot + 10;
    missed = u_host.fixed_missed;
    act = enc_act(rank, 0, 1, 18'h0);
    u_host.push_fixed(act[15:0], word_slot - 5);
    act = enc_act(rank, 1, 1, 18'h15A5A);
    u_host.push(act[15:0], act[31:16], 2, word_slot - 5, 2, 1);
    wait_block_act(bank_of(rank, 5, 0), rd_slot + 1, 200, act_slot);
    if (u_host.fixed_missed != missed || script_slot() != word_slot)
      fail($sformatf("activate density, rank %0d: the host word with two ACTs did not go into slot %0d", rank,
                     word_slot));
    else if (act_slot > word_slot && act_slot < word_slot + u_check.st.t_faw)
      fail($sformatf("activate density, rank %0d: block ACT in slot %0d, %0d slots after two host ACTs in slot %0d",
                     rank, act_slot, act_slot - word_slot, word_slot));
    finish_group($sformatf("activate density, rank %0d", rank), status);

    // the host's two rows are closed again before the next case
    u_host.push_one(enc_pre(rank, 1, 0, 1), cycle, 1);
    u_host.push_one(enc_pre(rank, 1, 1, 1), cycle, 1);
    wait_script(200);
  endtask

  task automatic test_predictor();
    logic [63:0] mask;
    power_up();
    read_capability();
    mask = '0;
    mask[31:16] = '1;
    mask[63:48] = '1;
    setup_ndp(mask[31:0], mask[63:32]);
    u_host.push_act(0, 0, 1, 18'h0F0F0, cycle);
    u_host.push_act(1, 0, 1, 18'h0F0F1, cycle);
    wait_script(200);
    for (int rank = 0; rank < 2; rank++)
      write_run_case(rank);
    u_host.push_one(enc_pre(0, 1, 0, 1), cycle, 1);
    u_host.push_one(enc_pre(1, 1, 0, 1), cycle, 1);
    wait_script(200);
    ndp_off();
    check_counters("write run", 0);

    // Two ACTs of one rank share a word only with tRRD_S 0, since tRRD counts DRAM clocks. tRAS 14
    // and tRP 8 keep the block's wait under 32 cycles.
    write_timing({8'd14, 8'd8, TIMING0_RESET[15:0]}, {8'd0, TIMING1_RESET[23:0]}, TIMING2_RESET, TIMING3_RESET);
    setup_ndp(mask[31:0], mask[63:32]);
    for (int rank = 0; rank < 2; rank++)
      act_density_case(rank);
    check_counters("activate density", 0);
  endtask

  // HELD HALF FOLLOWING A WRITE
  // Op A ends on psum rows r+6 and r+7, and op B (ACCUMULATE) starts on row r+7. Both vectors lie
  // in one bank group with tCCD_L 9. At 4 lanes a burst takes 8 cycles, so B's burst reaches the
  // merge one cycle after A's has been fed, and B reads row r+7 five cycles after A did. A's write of the row then lands between
  // B's read and B's use of the upper half, which must see it.
  task automatic test_held_half();
    logic [31:0] status;
    op_rec a, b;
    power_up();
    read_capability();
    write_timing(TIMING0_RESET, {TIMING1_RESET[31:24], 8'd9, TIMING1_RESET[15:0]}, TIMING2_RESET,
                 {TIMING3_RESET[31:16], 8'd9, TIMING3_RESET[7:0]});
    setup_ndp(32'h0, 32'hFFFFFFFF);
    for (int k = 0; k < 8; k++) begin
      int base;
      base = 16 * k;
      write_desc(0, 1, k, 2, 18'h3000 + k, 3 * k, 5);
      run_op($sformatf("rows of case %0d", k), 0, 1, base, 0);
      write_desc(1, 1, k, 0, 18'h3100 + k, 5 * k + 1, 4);
      write_desc(2, 1, k, 1, 18'h3200 + k, 7 * k + 2, 1);
      start_op(1, 1, base, 0, 0, a);
      start_op(2, 1, base + 7, 1, 0, b);
      finish_group($sformatf("held half, case %0d", k), status);
    end
    check_counters("held half", 0);
  endtask

  // CAPTURE MODE
  // test_mode = 1 and scan_en = 0: scan_clk runs all three domains and every reset synchronizer is
  // bypassed, so rst_n takes effect in the scan_clk edge that samples it low and ends in the edge
  // that samples it high. The lane pins are driven here, one word a scan_clk cycle, and the
  // corrected beats that reach CORRECTED show which words each lane delivered. Lane 1 gets at most
  // one word between resets: the merge checks that a whole burst of both lanes never comes
  // without a tag.
  localparam int CAPTURE_RESET_CYCLES = 72;

  logic [159:0] capture_data[2];
  logic         capture_valid[2];

  // Lane word whose four beats each carry one flipped code bit
  function automatic logic [159:0] capture_word(int index);
    logic [159:0] w;
    for (int k = 0; k < 4; k++)
      w[40*k +: 40] = {1'b0, ecc_encode($urandom) ^ (39'd1 << (1 + (index * 4 + k) % 38))};
    return w;
  endfunction

  task automatic capture_cycles(int n);
    repeat (n)
      @(negedge scan_clk);
  endtask

  // words at lane 0's pins, one a scan_clk cycle, and lane1_words of them at lane 1's too
  task automatic capture_stream(int words, int lane1_words);
    for (int w = 0; w < words; w++) begin
      @(negedge scan_clk);
      for (int lane = 0; lane < 2; lane++)
        capture_data[lane] = capture_word(2 * w + lane);
      capture_valid[0] = 1;
      capture_valid[1] = w < lane1_words;
    end
  endtask

  task automatic capture_idle();
    capture_valid[0] = 0;
    capture_valid[1] = 0;
  endtask

  task automatic capture_counters(string where, int corrected);
    logic [31:0] value;
    reg_read(REG_CORRECTED, value);
    if (value != 32'(corrected))
      fail($sformatf("capture mode, %s: CORRECTED %0d, expected %0d", where, value, corrected));
    reg_read(REG_UNCORRECTABLE, value);
    if (value != 0)
      fail($sformatf("capture mode, %s: UNCORRECTABLE %0d, expected 0", where, value));
  endtask

  task automatic test_capture_mode();
    logic [31:0] value;
    power_up();
    read_capability();

    // enter capture with rst_n low
    @(negedge core_clk);
    rst_n = 0;
    u_check.block_in_reset = 1;
    u_result.checking = 0;
    wait_cycles(4);
    capture_idle();
    force rd0_data = capture_data[0];
    force rd0_valid = capture_valid[0];
    force rd1_data = capture_data[1];
    force rd1_valid = capture_valid[1];
    scan_en = 0;
    test_mode = 1;
    capture_cycles(CAPTURE_RESET_CYCLES);
    rst_n = 1;
    u_check.block_in_reset = 0;
    capture_cycles(2);

    // both lanes deliver every word
    reg_read(REG_STATUS, value);
    if (value != 32'h4)
      fail($sformatf("capture mode: STATUS 0x%08h after rst_n, expected the reset value 0x4", value));
    capture_stream(4, 1);
    @(negedge scan_clk);
    capture_idle();
    capture_cycles(16);
    capture_counters("4 words at lane 0 and 1 at lane 1", 20);

    // rst_n low for one scan_clk edge right behind a stream of words: lane 0 is held in that
    // edge, so none of the words reaches the core after it
    capture_stream(8, 0);
    @(negedge scan_clk);
    capture_idle();
    rst_n = 0;
    @(negedge scan_clk);
    rst_n = 1;
    capture_cycles(64);
    capture_counters("rst_n for one edge behind 8 words at lane 0", 0);

    // the lanes run again after it
    capture_stream(2, 1);
    @(negedge scan_clk);
    capture_idle();
    capture_cycles(16);
    capture_counters("2 words at lane 0 and 1 at lane 1 after the short reset", 12);

    // back to functional mode through rst_n
    @(negedge scan_clk);
    rst_n = 0;
    capture_cycles(4);
    test_mode = 0;
    release rd0_data;
    release rd0_valid;
    release rd1_data;
    release rd1_valid;
    power_up();
    read_capability();
  endtask

  // LATE REFRESH INSIDE tRP OF THE SWEEP
  // Three operations on rank 0 take the sequence numbers round to 3. The host then opens rows in
  // bank group 0 of rank 1 with NDP mode off, every bank but the window's becomes NDP, and op A
  // (sequence 3) and op B (sequence 0) are queued behind NDP_EN while the sweep precharges the
  // banks in ascending order. A host REFab of rank 1 7 slots after the sweep's PREpb of the
  // host's row in bank 35 falls inside its tRP. Banks 36 to 63 are still unknown then, so
  // neither operation has opened a row and no read is affected. The interface note has the late
  // conflict abort the active operation A, with cause late conflict, while B completes.
  task automatic test_sweep_refresh();
    logic [31:0] status;
    int late_before, armed, pre_slot, ref_slot;
    op_rec a, b;
    power_up();
    read_capability();
    setup_ndp(32'h00000F00, 32'h0);
    for (int k = 0; k < 3; k++) begin
      write_desc(k, 0, 2, k, 18'h1200 + k, 9 * k, 2);
      run_op($sformatf("sweep refresh, sequence %0d", k), k, 1, 16 * k, 0);
    end
    ndp_off();
    check_counters("sweep refresh, first operations", 0);

    // The host's own view keeps these rows open, so its REFab is sent unchecked.
    for (int ba = 0; ba < 4; ba++)
      u_host.push_act(1, 0, ba, 18'h3A000 + ba, cycle);
    wait_script(200);
    write_desc(3, 1, 1, 2, 18'h2340, 21, 2);
    write_desc(4, 1, 6, 1, 18'h2350, 40, 2);
    reg_write(REG_BANK_MASK_LO, ALL_BUT_WINDOW[31:0]);
    reg_write(REG_BANK_MASK_HI, ALL_BUT_WINDOW[63:32]);
    late_before = u_check.late_expected;
    reg_write(REG_CONTROL, 1);
    start_op(3, 1, 0, 0, 0, a);
    start_op(4, 1, 32, 0, 0, b);
    armed = cycle;
    hook_seen = 0;
    hook_at = 1;
    hook_bank = bank_of(1, 0, 3);
    hook_fired_cycle = -1;
    hook_kind = 6;
    while (hook_fired_cycle < 0 && cycle - armed < 400)
      @(negedge core_clk);
    if (hook_fired_cycle < 0) begin
      hook_kind = 0;
      fail($sformatf("sweep refresh: no PREpb of bank %0d after both OP_START writes", hook_bank));
      finish_group("sweep refresh", status);
      return;
    end
    pre_slot = hook_fired_cycle;
    wait_script(40);
    ref_slot = script_slot();
    if (ref_slot - pre_slot < 4 || ref_slot - pre_slot >= guard_t_rp())
      fail($sformatf("sweep refresh: REFab in slot %0d, %0d slots after the PREpb in slot %0d, outside tRP", ref_slot,
                     ref_slot - pre_slot, pre_slot));
    wait_cycles(40);
    reg_read(REG_STATUS, status);
    if (!status[3] || !status[9])
      fail($sformatf("sweep refresh: STATUS 0x%08h after the REFab, expected an abort with cause late conflict", status));
    finish_group("sweep refresh", status);
    if (u_check.late_expected != late_before + 1)
      fail($sformatf("sweep refresh: the DDR5 check found %0d late conflicts, expected 1", u_check.late_expected - late_before));
    if (a.rd_cycle.size() != 0 || !a.aborted || !b.completed)
      fail($sformatf("sweep refresh: op %0d (sequence 3) read %0d bursts and was %s, op %0d (sequence 0) was %s; expected the active op aborted and the queued one completed",
                     a.index, a.rd_cycle.size(), a.aborted ? "aborted" : "completed", b.index,
                     b.aborted ? "aborted" : "completed"));
    $display("NOTE sweep refresh: PREpb in slot %0d, REFab in slot %0d, OP_START writes done in cycle %0d, op %0d %s, op %0d %s",
             pre_slot, ref_slot, armed, a.index, a.aborted ? "aborted" : "completed", b.index,
             b.aborted ? "aborted" : "completed");
    check_counters("sweep refresh", 0);
  endtask

  // WRITE RULE OF THE TIMING AND BANK MASK REGISTERS
  // The slow values are taken first, and the fast ones are written while the block holds the
  // DRAM, so that a write taken against the rule shows in the read-back and in the DDR5 check's
  // slow rules on the next commands. tRP 150 keeps the wind-down open for the six writes.
  localparam logic [15:0] GUARDED_REGS [6] = '{REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3,
                                                REG_BANK_MASK_LO, REG_BANK_MASK_HI};

  // The reads are judged against the shadow, and the shadow against the values that the test expects.
  task automatic check_guarded(string where, logic [31:0] want [6], bit want_refused);
    logic [31:0] value;
    foreach (GUARDED_REGS[i]) begin
      reg_read(GUARDED_REGS[i], value);
      if (shadow_value(GUARDED_REGS[i]) != want[i])
        fail($sformatf("%s: the bench holds 0x%08h for register 0x%04h, expected 0x%08h", where,
                       shadow_value(GUARDED_REGS[i]), GUARDED_REGS[i], want[i]));
    end
    reg_read(REG_STATUS, value);
    if (refused != want_refused)
      fail($sformatf("%s: the bench expects REFUSED %0d, the test %0d", where, refused, want_refused));
  endtask

  task automatic test_guarded_writes();
    logic [31:0] slow [6];
    logic [31:0] fast [6];
    logic [31:0] want [6];
    logic [31:0] status;
    logic [31:0] unused;
    int slot, off_cycle;
    op_rec o;
    power_up();
    read_capability();
    slow = '{{8'd165, 8'd150, 8'd130, TIMING0_RESET[7:0]}, {8'd6, 8'd10, 8'd6, 8'd12}, {8'd40, 8'd14, 8'd32, 8'd8},
             {8'h00, TIMING3_RESET[23:16], 8'd13, 8'd6}, 32'h0000_0000, 32'hFFFF_FFFF};
    fast = '{{8'd8, 8'd6, 8'd6, TIMING0_RESET[7:0]}, {8'd2, 8'd4, 8'd2, 8'd4}, {8'd8, 8'd2, 8'd8, 8'd2},
             {8'h00, TIMING3_RESET[23:16], 8'd4, 8'd2}, 32'hFFFF_FFFE, 32'h0000_FFFF};

    // taken while RELEASED
    foreach (GUARDED_REGS[i])
      reg_write(GUARDED_REGS[i], slow[i]);
    check_guarded("after power-up", slow, 0);

    // refused with NDP_EN 1, each alone
    setup_ndp(slow[4], slow[5]);
    write_vectors(0, 8, 4, 8, 18'h7100);
    run_op("guarded writes, slow timing", 0, 8, 0, 0);
    foreach (GUARDED_REGS[i]) begin
      reg_write(GUARDED_REGS[i], fast[i]);
      check_guarded($sformatf("write of 0x%04h with NDP_EN 1", GUARDED_REGS[i]), slow, 1);
      reg_write(REG_CONTROL, 1);
      reg_read(REG_STATUS, status);
      if (status[5] || status[2])
        fail($sformatf("STATUS 0x%08h after a CONTROL write with NDP_EN 1, expected REFUSED and RELEASED 0", status));
    end
    $display("NOTE guarded writes: six writes refused with NDP_EN 1, TIMING0 0x%08h, BANK_MASK_HI 0x%08h kept",
             timing[0], u_check.ndp_mask[63:32]);
    write_vectors(0, 8, 4, 8, 18'h7200);
    run_op("guarded writes, after the writes refused with NDP_EN 1", 0, 8, 32, 0);

    // refused in the wind-down, with the block's rows still open
    reg_write(REG_CONTROL, 1);
    write_vectors(0, 12, 8, 8, 18'h7300);
    start_op(0, 12, 64, 0, 0, o);
    wait_first_rd(o, 1000, slot);
    if (slot < 0)
      fail("guarded writes: no block RD before NDP_EN fell");
    o.ndp_off_hit = 1;
    reg_write(REG_CONTROL, 0);
    off_cycle = cycle;
    foreach (GUARDED_REGS[i])
      reg_access(1, GUARDED_REGS[i], fast[i], 1, unused);
    reg_read(REG_STATUS, status);
    if (status[2])
      fail($sformatf("STATUS 0x%08h: RELEASED before the last write of the wind-down, which may have been taken", status));
    if (!status[5])
      fail($sformatf("STATUS 0x%08h: REFUSED not set by writes in the wind-down", status));
    $display("NOTE guarded writes: six writes in the wind-down from cycle %0d, STATUS 0x%08h at cycle %0d", off_cycle,
             status, cycle);
    wait_released(1000);
    $display("NOTE guarded writes: RELEASED read at cycle %0d, %0d DRAM clocks after the last close (tRP %0d cycles)",
             cycle, CLOCKS * cycle - u_check.ndp_last_close(), u_check.st.t_rp);
    finish_group("guarded writes, NDP_EN fall", status);
    check_guarded("writes in the wind-down", slow, 1);

    // taken after RELEASED: REFUSED stays as it was until a CONTROL write
    foreach (GUARDED_REGS[i])
      reg_write(GUARDED_REGS[i], fast[i]);
    check_guarded("writes after RELEASED with REFUSED set", fast, 1);
    reg_write(REG_CONTROL, 0);
    reg_write(REG_BANK_MASK_LO, slow[4]);
    reg_write(REG_BANK_MASK_HI, slow[5]);
    want = fast;
    want[4] = slow[4];
    want[5] = slow[5];
    check_guarded("writes after RELEASED with REFUSED clear", want, 0);

    // the fast timing is in force
    reg_write(REG_CONTROL, 1);
    write_vectors(0, 8, 4, 8, 18'h7400);
    run_op("guarded writes, fast timing", 0, 8, 96, 0);
    ndp_off();
    check_counters("guarded writes", 0);
    $display("NOTE guarded writes: fast timing taken after RELEASED, TIMING0 0x%08h", timing[0]);
  endtask

  // TEST PROCESSES
  // Each test of this group runs in a process of its own. Verilator expands every task that a
  // process calls into that process, and the main process would otherwise hold all of them.
  typedef enum int {
    OWN_NONE, OWN_ABORT_WAITING, OWN_HOST_ACT_WAITING, OWN_RESET_RELEASED, OWN_RELEASED_LAST_ACT,
    OWN_REFRESH_BURSTS, OWN_LATE_RRD_HISTORY
  } own_test_t;

  own_test_t own_test = OWN_NONE;
  bit        own_test_done = 0;

  task automatic run_own_process(own_test_t which);
    own_test_done = 0;
    own_test = which;
    wait (own_test_done);
  endtask

  initial forever begin : abort_waiting_process
    wait (own_test == OWN_ABORT_WAITING);
    own_test = OWN_NONE;
    test_abort_waiting();
    own_test_done = 1;
  end

  initial forever begin : host_act_waiting_process
    wait (own_test == OWN_HOST_ACT_WAITING);
    own_test = OWN_NONE;
    test_host_act_waiting();
    own_test_done = 1;
  end

  initial forever begin : reset_released_process
    wait (own_test == OWN_RESET_RELEASED);
    own_test = OWN_NONE;
    test_reset_released();
    own_test_done = 1;
  end

  initial forever begin : released_last_act_process
    wait (own_test == OWN_RELEASED_LAST_ACT);
    own_test = OWN_NONE;
    test_released_last_act();
    own_test_done = 1;
  end

  initial forever begin : refresh_bursts_process
    wait (own_test == OWN_REFRESH_BURSTS);
    own_test = OWN_NONE;
    test_refresh_bursts();
    own_test_done = 1;
  end

  initial forever begin : late_rrd_history_process
    wait (own_test == OWN_LATE_RRD_HISTORY);
    own_test = OWN_NONE;
    test_late_rrd_history();
    own_test_done = 1;
  end

  // COMMON STEPS OF THE OPERATION END TESTS
  // Reads STATUS until BUSY and PENDING are both 0, for at most limit cycles.
  task automatic poll_idle(int limit, output bit idle, output logic [31:0] status);
    int start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      idle = !status[0] && !status[1];
      if (idle || cycle - start > limit)
        break;
    end
  endtask

  // Clearing NDP_EN aborts the operations that never end, so that a failed case leaves the next
  // one a working block.
  task automatic end_stuck(op_rec list[$]);
    foreach (list[i])
      list[i].ndp_off_hit = 1;
    reg_write(REG_CONTROL, 0);
    wait_released(1000);
  endtask

  // Closes the window row if the host holds it, then a REFab of rank 0; returns the REF's slot.
  task automatic refresh_rank0(output int slot);
    if (window_open) begin
      u_host.push_one(enc_pre(0, 1, 0, 0), cycle, 1);
      window_open = 0;
    end
    u_host.push_one(enc_ref(0, 0, 0), cycle, 1);
    wait_script(600);
    slot = script_slot();
  endtask

  // Waits until the block has sent no command for the given number of cycles.
  task automatic wait_block_quiet(int quiet, int limit);
    int start, cmds, since;
    start = cycle;
    cmds = u_check.block_cmds;
    since = cycle;
    while (cycle - since < quiet && cycle - start < limit) begin
      @(negedge core_clk);
      if (u_check.block_cmds != cmds) begin
        cmds = u_check.block_cmds;
        since = cycle;
      end
    end
    if (cycle - since < quiet)
      fail($sformatf("the block still sends commands %0d cycles on", limit));
  endtask

  // Host PREpb of every NDP bank that the block left open, once NDP mode is off.
  task automatic close_left_rows();
    for (int b = 0; b < 64; b++)
      if (u_check.ndp_mask[b] && u_check.st.open[b])
        u_host.push_one(enc_pre(b / 32, 1, (b / 4) % 8, b % 4), cycle + 40, 0);
    wait_script(200);
  endtask

  // UNCORRECTABLE BEAT WITH AN OPERATION WAITING
  // Op A reads bank Z and then two rows of bank X, op B waits behind it with a third row of bank X
  // and then bank Y. A double-bit error in burst j of A's first vector aborts A about when the
  // block activates A's second row of bank X. Op B must still run and complete. The abort moves
  // with the burst and the PHY latency, so the cases together cover the cycles around that ACT.
  task automatic test_abort_waiting();
    localparam int Z = 33;
    localparam int X = 42;
    localparam int Y = 53;
    localparam int LIMIT = 1500;
    logic [63:0] mask;
    logic [31:0] status;
    op_rec a, b;
    bit idle;
    int from, cmds;
    if (!$test$plusargs("max_cycles="))
      max_cycles = 40000;
    power_up();
    read_capability();
    mask = '0;
    mask[Z] = 1;
    mask[X] = 1;
    mask[Y] = 1;
    setup_ndp(mask[31:0], mask[63:32]);
    write_desc(0, Z / 32, (Z / 4) % 8, Z % 4, 18'h20A11, 3, 4);
    write_desc(1, X / 32, (X / 4) % 8, X % 4, 18'h20B22, 17, 1);
    write_desc(2, X / 32, (X / 4) % 8, X % 4, 18'h20C33, 29, 5);
    write_desc(3, X / 32, (X / 4) % 8, X % 4, 18'h20D44, 41, 2);
    write_desc(4, Y / 32, (Y / 4) % 8, Y % 4, 18'h20E55, 53, 4);

    for (int j = 0; j < 4; j++)
      for (int latency = 0; latency <= 4; latency++) begin
        string where;
        where = $sformatf("abort waiting, burst %0d, PHY latency %0d", j, latency);
        u_dram.latency = '{latency, latency};
        a = make_op(0, 3, 0, 0);
        a.flips[j] = flip(1, 0, 2, '{3, 20});
        a.uncorr_beats[j] = 1;
        ops.push_back(a);
        reg_write(REG_OP_START, {7'h0, 1'b0, 7'd0, 9'd3, 8'd0});
        wait_cycles(6);
        start_op(3, 2, 32, 0, 0, b);
        from = cycle;
        cmds = u_check.block_cmds;
        poll_idle(LIMIT, idle, status);
        if (!idle) begin
          fail($sformatf("%s: BUSY still 1 %0d cycles after op B was queued (STATUS 0x%08h), last block ACT in slot %0d, %0d block commands since",
                         where, cycle - from, status, u_check.last_block_act_slot, u_check.block_cmds - cmds));
          end_stuck('{a, b});
        end
        finish_group(where, status);
        if (!a.aborted || !b.completed)
          fail($sformatf("%s: op A %s and op B %s, expected A aborted by the uncorrectable beat and B completed", where,
                         a.aborted ? "aborted" : "completed", b.aborted ? "aborted" : "completed"));
        if (!idle)
          reg_write(REG_CONTROL, 1);
        wait_cycles(20);
      end
    check_counters("abort waiting", 0);
  endtask

  // HOST ACT ON THE BANK OPENED FOR THE WAITING OPERATION
  // Op A reads two 16-burst vectors of bank 24, op B waits with one vector of bank 28. While A is
  // active, the block opens bank 28 for B, and a host ACT of another row of bank 28 follows d slots
  // later. The protocol error aborts A. Op B then completes, having closed the host's row and
  // opened its own again, or is aborted, and the queue goes on.
  task automatic test_host_act_waiting();
    localparam int LIMIT = 1200;
    logic [31:0] status;
    logic [31:0] act;
    op_rec a, b;
    bit idle;
    int from, act_slot, host_slot;
    int distances[$];
    power_up();
    read_capability();
    setup_ndp(32'h1100_0000, 32'h0);
    distances = '{6, 8, 10};
    foreach (distances[k]) begin
      string where;
      where = $sformatf("host ACT %0d slots after the block's", distances[k]);
      write_desc(0, 0, 6, 0, 18'h1F000 + k, 4 * k, 16);
      write_desc(1, 0, 6, 0, 18'h1F100 + k, 4 * k + 64, 16);
      write_desc(2, 0, 7, 0, 76929 + 2 * k, 9 * k, 4);
      from = cycle;
      start_op(0, 2, 0, 0, 0, a);
      start_op(2, 1, 64, 0, 0, b);
      wait_block_act(28, from, 600, act_slot);
      if (act_slot < 0 || a.next >= a.size()) begin
        fail($sformatf("%s: no block ACT of bank 28 while op A reads (ACT slot %0d, op A read %0d of %0d bursts)", where,
                       act_slot, a.next, a.size()));
        finish_group(where, status);
        continue;
      end

      // The host part of slot S is at the snoop pins in cycle S - 5.
      act = enc_act(0, 7, 0, 77425 + 2 * k);
      u_host.push(act[15:0], act[31:16], 2, act_slot + distances[k] - 5, 0, 0);
      a.protocol_hit = 1;
      b.abort_accepted = 1;
      wait_script(40);
      host_slot = script_slot();
      if (host_slot != act_slot + distances[k])
        fail($sformatf("%s: host ACT in slot %0d, the block's ACT of bank 28 in slot %0d", where, host_slot, act_slot));
      from = cycle;
      poll_idle(LIMIT, idle, status);
      if (!idle) begin
        fail($sformatf("%s: BUSY still 1 %0d cycles after the host ACT of bank 28 in slot %0d (STATUS 0x%08h), last block command in slot %0d",
                       where, cycle - from, host_slot, status,
                       u_check.last_block_act_slot > u_check.last_block_rd_slot ? u_check.last_block_act_slot : u_check.last_block_rd_slot));
        end_stuck('{a, b});
      end
      finish_group(where, status);
      if (!a.aborted)
        fail($sformatf("%s: op A was not aborted by the protocol error (STATUS 0x%08h)", where, status));
      if (!idle)
        reg_write(REG_CONTROL, 1);
      $display("NOTE %s: block ACT in slot %0d, host ACT in slot %0d, op B %s", where, act_slot, host_slot,
               b.completed ? "completed" : "aborted");
    end

    // the queue goes on
    write_desc(0, 0, 7, 0, 18'h2B000, 11, 4);
    run_op("host ACT waiting, next operation", 0, 1, 96, 0);
    check_counters("host ACT waiting", 0);
  endtask

  // RELEASED AFTER rst_n AND A SHORT NDP_EN
  // An operation holds bank 36 open when rst_n comes. The host writes the same BANK_MASK and sets
  // NDP_EN, and clears it again while the sweep is still on the low banks of the mask. The block
  // does not know which banks are open, so RELEASED may rise only once every NDP bank has been
  // precharged and tRP has passed.
  task automatic test_reset_released();
    localparam int BANK = 36;
    logic [63:0] mask;
    op_rec o;
    int slot, cmds, on_cycle;
    power_up();
    read_capability();
    mask = ALL_BUT_WINDOW;
    setup_ndp(mask[31:0], mask[63:32]);
    write_desc(0, BANK / 32, (BANK / 4) % 8, BANK % 4, 83101, 21, 16);
    start_op(0, 1, 0, 0, 0, o);
    wait_first_rd(o, 600, slot);
    if (slot < 0 || !u_check.st.open[BANK]) begin
      fail($sformatf("reset released: bank %0d is not open before rst_n (first RD in slot %0d)", BANK, slot));
      return;
    end
    wait_cycles(10);
    core_reset(0);

    // NDP_EN for about as long as two register writes take, once the bank table's timers allow
    // the sweep's first PREpb
    wait_cycles(300);
    reg_write(REG_BANK_MASK_LO, mask[31:0]);
    reg_write(REG_BANK_MASK_HI, mask[63:32]);
    cmds = u_check.block_cmds;
    on_cycle = cycle;
    reg_write(REG_CONTROL, 1);
    reg_write(REG_CONTROL, 0);
    $display("NOTE reset released: NDP_EN written 1 by cycle %0d and 0 by cycle %0d, %0d block commands by then", on_cycle,
             cycle, u_check.block_cmds - cmds);
    if (!u_check.st.open[BANK])
      fail($sformatf("reset released: bank %0d was closed before NDP_EN fell, so the case does not arise", BANK));
    wait_released(1000);
    $display("NOTE reset released: RELEASED read by cycle %0d, %0d block commands since NDP_EN was set", cycle,
             u_check.block_cmds - cmds);
    close_left_rows();

    // the banks work again
    setup_ndp(mask[31:0], mask[63:32]);
    write_vectors(0, 8, 4, 8, 18'h3D00);
    run_op("reset released, after the release", 0, 8, 0, 0);
    ndp_off();
    check_counters("reset released", 0);
  endtask

  // RELEASED AFTER AN ACT IN THE LAST CYCLE OF NDP MODE
  // A host REFab of rank 0 holds the block's ACT of bank 4 for tRFC, which places it in a known
  // slot. A first run measures that slot, and each later case clears NDP_EN with a request one
  // cycle later than the case before, from 10 cycles before that slot to 2 after it. Wherever the
  // ACT goes out, the block must close the row (tRAS, then PREpb) and raise RELEASED tRP after
  // its PREpb.
  task automatic test_released_last_act();
    localparam int BANK = 4;
    localparam int FIRST = -10;
    localparam int LAST = 2;
    logic [31:0] status;
    logic [31:0] unused;
    op_rec o;
    int ref_slot, act_slot, lead, request, from;
    if (!$test$plusargs("max_cycles="))
      max_cycles = 30000;
    power_up();
    read_capability();
    // tRFC 48 keeps each case short
    write_timing(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, {8'h00, 8'd48, TIMING3_RESET[15:0]});
    setup_ndp(32'h1 << BANK, 32'h0);
    wait_cycles(40);
    lead = 0;
    for (int k = FIRST - 1; k <= LAST; k++) begin
      string where;
      write_desc(0, 0, BANK / 4, BANK % 4, 18'h09CCB + 16 * (k - FIRST), (5 * k + 40) & 127, 4);
      refresh_rank0(ref_slot);
      from = cycle;
      start_op(0, 1, (8 * (k - FIRST)) & 127, 0, 0, o);
      if (k < FIRST) begin
        wait_block_act(BANK, from, 600, act_slot);
        finish_group("released last ACT, first run", status);
        lead = act_slot - ref_slot;
        $display("NOTE released last ACT: REFab in slot %0d, the block's ACT in slot %0d", ref_slot, act_slot);
        if (act_slot < 0 || lead < u_check.st.t_rfc) begin
          fail($sformatf("released last ACT: block ACT of bank %0d in slot %0d after the REFab in slot %0d", BANK,
                         act_slot, ref_slot));
          return;
        end
        continue;
      end

      where = $sformatf("released last ACT, request %0d cycles from the ACT slot", k);
      request = ref_slot + lead + k;
      if (cycle >= request) begin
        fail($sformatf("%s: the bench reached cycle %0d after the request cycle %0d", where, cycle, request));
        finish_group(where, status);
        continue;
      end
      while (cycle < request)
        @(negedge core_clk);
      o.ndp_off_hit = 1;
      reg_access(1, REG_CONTROL, 32'h0, 1, unused);
      wait_released(600);
      act_slot = u_check.last_block_act_slot >= from ? u_check.last_block_act_slot : -1;
      $display("NOTE %s: request in cycle %0d, block ACT in slot %0d, RELEASED read by cycle %0d", where, request,
               act_slot, cycle);
      finish_group(where, status);
      close_left_rows();
      reg_write(REG_CONTROL, 1);
      wait_cycles(20);
    end
    ndp_off();
    check_counters("released last ACT", 0);
  endtask

  // REFRESH GUARD ON THE FIRST DECISION
  // The host refreshes rank 0 at every window of REFRESH, as early as it may. An operation is
  // queued a little before a window, with the window of the queue empty until then. Its head
  // vector needs tRAS + tRTP + tRP + E + 3 + S x B slots before the window, which it does not
  // have, so the block must wait until after the window to open it.
  localparam int REFRESH_SPAN = 900;

  task automatic test_refresh_bursts();
    logic [31:0] status;
    op_rec o;
    int w, ref_slot, guard, s, bound, first, done, start_cycle;
    int leads[$];
    int bursts[$][$];
    if (!$test$plusargs("max_cycles="))
      max_cycles = 20000;
    power_up();
    read_capability();
    s = 32 / lanes;
    guard = timing[0][31:24] + timing[1][7:0] + timing[0][23:16] + GUARD_EARLY + GUARD_DECISION;
    // The first REFab follows the sweep's PREpbs by more than tRP. The sweep waits for the bank
    // table's timers, which start at 255 after rst_n.
    setup_ndp(32'hFFFF_FFFE, 32'h0);
    wait_cycles(300);
    wait_block_quiet(40, 1000);
    reg_write(REG_REFRESH, {16'(REFRESH_SPAN), 16'(REFRESH_SPAN)});
    refresh_rank0(ref_slot);
    w = ref_slot + REFRESH_SPAN;
    guard_cmds.delete();
    guard_on = 1;
    leads = '{85, 120};
    bursts = '{'{15, 12}, '{12, 16}};
    done = 0;
    while (done < leads.size()) begin
      string where;
      // the host's refresh of window w
      u_host.push_fixed(enc_pre(0, 0, 0, 0), w - GUARD_EARLY - 5);
      u_host.push_fixed(enc_ref(0, 0, 0), w - GUARD_EARLY + guard_t_rp() - 5);
      ref_slot = w - GUARD_EARLY + guard_t_rp();
      if (cycle + 40 > w - leads[done] - 12) begin
        wait_cycles(ref_slot + 2 - cycle);
        window_open = 0;
        w = ref_slot + REFRESH_SPAN;
        continue;
      end

      where = $sformatf("refresh bursts, %0d slots before the window", leads[done]);
      for (int i = 0; i < bursts[done].size(); i++)
        write_desc(i, 0, 2 + 3 * done + i, 1, 18'h35000 + 16 * done + i, 7 * i + 30 * done, bursts[done][i]);
      wait_cycles(w - leads[done] - 10 - cycle);
      first = guard_cmds.size();
      start_op(0, bursts[done].size(), 64 * done, 0, 0, o);
      start_cycle = cycle;
      wait_cycles(ref_slot + 2 - cycle);
      window_open = 0;
      bound = guard + s * bursts[done][0];
      for (int i = first; i < guard_cmds.size(); i++)
        if (guard_cmds[i].kind == K_ACT && guard_cmds[i].slot < w && w - guard_cmds[i].slot < bound)
          fail($sformatf("%s: ACT of bank %0d in slot %0d, only %0d slots before the window in slot %0d (bound %0d for the head's %0d bursts)",
                         where, bank_of(guard_cmds[i].rank, guard_cmds[i].bg, guard_cmds[i].ba), guard_cmds[i].slot,
                         w - guard_cmds[i].slot, w, bound, bursts[done][0]));
      $display("NOTE %s: OP_START written by cycle %0d (%0d slots before the window in slot %0d), REFab in slot %0d",
               where, start_cycle, w - start_cycle, w, ref_slot);
      finish_group(where, status);
      if (!o.completed)
        fail($sformatf("%s: the operation did not complete (STATUS 0x%08h)", where, status));
      w = ref_slot + REFRESH_SPAN;
      done++;
    end
    guard_on = 0;
    check_counters("refresh bursts", 0, 1);
  endtask

  // LATE tRRD AGAINST AN OLDER ACT OF THE BLOCK
  // One operation opens banks 1, 4 and 30 (bank groups 0, 1 and 7 of rank 0) in three slots two
  // apart, with tRRD_S 2 and tRRD_L 12. A host ACT of bank 0 d slots after the ACT of bank 1
  // breaks tRRD_L against it, with two ACTs of the block between. It is a late conflict.
  task automatic test_late_rrd_history();
    logic [31:0] status;
    logic [31:0] act;
    logic [31:0] late;
    op_rec o;
    int from, act_slot, host_slot, between;
    int distances[$];
    power_up();
    read_capability();
    write_timing(TIMING0_RESET, {8'd2, TIMING1_RESET[23:0]}, {TIMING2_RESET[31:8], 8'd12}, TIMING3_RESET);
    setup_ndp(32'h4000_0012, 32'h0);
    guard_cmds.delete();
    guard_on = 1;
    distances = '{10, 11};
    foreach (distances[k]) begin
      string where;
      where = $sformatf("late tRRD_L, host ACT %0d slots after the block's", distances[k]);
      if (window_open) begin
        u_host.push_one(enc_pre(0, 1, 0, 0), cycle, 1);
        window_open = 0;
        wait_script(200);
      end
      write_desc(0, 0, 0, 1, 18'h0A100 + k, 5 + k, 4);
      write_desc(1, 0, 1, 0, 18'h0A200 + k, 15 + k, 4);
      write_desc(2, 0, 7, 2, 18'h0A300 + k, 25 + k, 4);
      reg_read(REG_LATE_CONFLICTS, late);
      from = guard_cmds.size();
      start_op(0, 3, 32 * k, 0, 0, o);
      act_slot = -1;
      while (act_slot < 0 && cycle - o.start_cycle < 600) begin
        @(negedge core_clk);
        for (int i = from; i < guard_cmds.size(); i++)
          if (guard_cmds[i].kind == K_ACT && bank_of(guard_cmds[i].rank, guard_cmds[i].bg, guard_cmds[i].ba) == 1)
            act_slot = guard_cmds[i].slot;
      end
      if (act_slot < 0) begin
        fail($sformatf("%s: no block ACT of bank 1", where));
        finish_group(where, status);
        continue;
      end
      act = enc_act(0, 0, 0, 18'h15C00 + k);
      u_host.push(act[15:0], act[31:16], 2, act_slot + distances[k] - 5, 0, 1);
      wait_script(40);
      host_slot = script_slot();
      wait_cycles(20);

      // the block's ACTs of banks 4 and 30 lie between, at least four slots before the host's
      between = 0;
      for (int i = from; i < guard_cmds.size(); i++)
        if (guard_cmds[i].kind == K_ACT && guard_cmds[i].slot > act_slot && guard_cmds[i].slot <= host_slot - 4)
          between++;
      if (host_slot != act_slot + distances[k] || between < 2)
        fail($sformatf("%s: host ACT in slot %0d, the block's ACT of bank 1 in slot %0d with %0d of its ACTs between", where,
                       host_slot, act_slot, between));
      reg_read(REG_LATE_CONFLICTS, status);
      if (status == late)
        fail($sformatf("%s: LATE_CONFLICTS unchanged at %0d after the host ACT of bank 0 in slot %0d, %0d slots after the block's ACT of bank 1 (tRRD_L 12)",
                       where, status, host_slot, host_slot - act_slot));

      // the host closes its row before the window row is opened again
      u_host.push_one(enc_pre(0, 1, 0, 0), cycle, 1);
      finish_group(where, status);
      if (!o.aborted || !status[3] || !status[9])
        fail($sformatf("%s: op %0d %s, STATUS 0x%08h, expected an abort with cause late conflict", where, o.index,
                       o.aborted ? "aborted" : "completed", status));
    end
    guard_on = 0;
    check_counters("late tRRD_L against an older ACT", 0);
  endtask
