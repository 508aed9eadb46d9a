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

    // tRRD_S 1 lets two ACTs share a word; tRAS 14 and tRP 8 keep the block's wait under 32 cycles
    write_timing({8'd14, 8'd8, TIMING0_RESET[15:0]}, {8'd1, TIMING1_RESET[23:0]}, TIMING2_RESET, TIMING3_RESET);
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
