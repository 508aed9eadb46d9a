`timescale 1ns/1ps

module tianguis_ndp_tb;
  import ndp_tb_pkg::*;

  localparam int RESET_CYCLES = 64;
  localparam int LANE_RESET_CYCLES = 16;
  localparam int WINDOW_ROW = 18'h000AA;

  // CLOCKS AND RESETS
  real   period = 1.25;
  int    seed = 1;
  string test = "workload";
  logic  core_clk = 0;
  logic  rclk0 = 0;
  logic  rclk1 = 0;
  logic  scan_clk = 0;
  logic  rst_n = 0;
  logic  rrst0_n = 0;
  logic  rrst1_n = 0;
  int    cycle = 0;
  real   cycle_start = 0.0;
  int    max_cycles = 12000;
  int    cycle_base = 0;       // cycle at which the running test of a chain started
  bit    trace = 0;

  function automatic real plus_period();
    real p;
    p = 1.25;
    void'($value$plusargs("period_ns=%f", p));
    return p;
  endfunction

  function automatic int plus_seed();
    int s;
    s = 1;
    void'($value$plusargs("seed=%d", s));
    return s;
  endfunction

  initial begin : core_clock
    period = plus_period();
    #(period);
    forever begin
      cycle++;
      cycle_start = $realtime;
      core_clk = 1;
      #(period / 2);
      core_clk = 0;
      #(period / 2);
    end
  end

  // Forwarded clocks: same period, own phase, and a slow drift of one picosecond at a time.
  initial begin : lane0_clock
    real p;
    int n;
    p = plus_period();
    n = 0;
    #(0.13 + p * real'((plus_seed() * 37) % 100) / 100.0);
    forever begin
      rclk0 = 1;
      #(p / 2);
      rclk0 = 0;
      #(p / 2 + ((n % 16) == 0 ? 0.001 : 0.0));
      n++;
    end
  end

  initial begin : lane1_clock
    real p;
    int n;
    p = plus_period();
    n = 0;
    #(0.41 + p * real'((plus_seed() * 59) % 100) / 100.0);
    forever begin
      rclk1 = 1;
      #(p / 2);
      rclk1 = 0;
      #(p / 2 - ((n % 12) == 0 ? 0.001 : 0.0));
      n++;
    end
  end

  initial begin : shift_clock
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // DESIGN
  logic [63:0]  snp_cmd;
  logic         snp_valid;
  logic [63:0]  cmd_out;
  logic         cmd_claim;
  logic [255:0] res_data;
  logic         res_valid;
  logic [159:0] rd0_data;
  logic         rd0_valid;
  logic [159:0] rd1_data;
  logic         rd1_valid;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tianguis_ndp dut (
    .core_clk  (core_clk),
    .rclk0     (rclk0),
    .rclk1     (rclk1),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .rrst0_n   (rrst0_n),
    .rrst1_n   (rrst1_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .snp_cmd   (snp_cmd),
    .snp_valid (snp_valid),
    .cmd_out   (cmd_out),
    .cmd_claim (cmd_claim),
    .res_data  (res_data),
    .res_valid (res_valid),
    .rd0_data  (rd0_data),
    .rd0_valid (rd0_valid),
    .rd1_data  (rd1_data),
    .rd1_valid (rd1_valid),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // BENCH PARTS
  ndp_tb_host u_host (
    .snp_cmd   (snp_cmd),
    .snp_valid (snp_valid)
  );

  ndp_tb_regport u_reg (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  ndp_tb_ddr_check u_check (
    .cmd_out   (cmd_out),
    .cmd_claim (cmd_claim),
    .rrst0_n   (rrst0_n),
    .rrst1_n   (rrst1_n)
  );

  ndp_tb_dram u_dram (
    .rclk0     (rclk0),
    .rclk1     (rclk1),
    .rd0_data  (rd0_data),
    .rd0_valid (rd0_valid),
    .rd1_data  (rd1_data),
    .rd1_valid (rd1_valid)
  );

  ndp_tb_result u_result (
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic int all_errors();
    return errors + u_check.errors + u_check.host_errors + u_reg.errors + u_result.errors + u_host.fixed_missed + u_host.fill_errors;
  endfunction

  task automatic finish();
    int total;
    total = all_errors();
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d block commands (%0d RD), %0d host commands (%0d in shared words, %0d split), %0d result reads, %0d register accesses (longest %0d cycles)",
             test, seed, cycle, u_check.block_cmds, u_check.block_rds, u_host.sent, u_host.sent_shared,
             u_host.sent_split, u_result.reads, u_reg.accesses, u_reg.longest);
    $display("SUMMARY errors: bench %0d, DDR5 check %0d, bench host %0d, register port %0d, result port %0d",
             errors, u_check.errors, u_check.host_errors, u_reg.errors, u_result.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // SHADOW OF THE REGISTERS
  logic [63:0] desc_shadow [256];
  int          desc_ptr = 0;
  logic [31:0] desc_lo_hold = '0;
  logic [31:0] timing [4];
  int          lanes = 8;
  bit          ndp_en = 0;
  bit          host_owns = 1;   // RELEASED known to be 1
  bit          refused = 0;     // STATUS.REFUSED

  function automatic bit guarded(logic [15:0] addr);
    return addr inside {REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3, REG_BANK_MASK_LO, REG_BANK_MASK_HI};
  endfunction

  function automatic void shadow_reset();
    desc_ptr = 0;
    timing[0] = TIMING0_RESET;
    timing[1] = TIMING1_RESET;
    timing[2] = TIMING2_RESET;
    timing[3] = TIMING3_RESET;
    u_check.set_timing(timing[0], timing[1], timing[2], timing[3]);
    u_host.st.set_timing(timing[0], timing[1], timing[2], timing[3]);
    if (ndp_en)
      u_check.ndp_off_cycle = cycle;
    ndp_en = 0;
    host_owns = 1;
    refused = 0;
    u_check.ndp_en = 0;
    u_check.ndp_mask = '0;
    u_result.window_en = 0;
  endfunction

  // A write of the timing or bank mask registers is dropped until a read of STATUS shows RELEASED.
  // The wind-down after NDP_EN falls counts as held, so the bench writes them only after
  // wait_released, except where a test means the write to be refused.
  function automatic void shadow_write(logic [15:0] addr, logic [31:0] data);
    if (guarded(addr) && !host_owns) begin
      refused = 1;
      return;
    end
    case (addr)
      REG_CONTROL: begin
        if (ndp_en && !data[0])
          u_check.ndp_off_cycle = cycle;
        if (data[0]) begin
          u_check.released_seen = 0;
          host_owns = 0;
        end
        refused = 0;
        ndp_en = data[0];
        u_check.ndp_en = data[0];
      end
      REG_BANK_MASK_LO: u_check.ndp_mask[31:0] = data;
      REG_BANK_MASK_HI: u_check.ndp_mask[63:32] = data;
      REG_RESULT_WINDOW: begin
        u_result.window_en = data[31];
        u_result.window_bank = data[5:0];
        u_result.window_row = data[23:6];
      end
      REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3: begin
        timing[(addr - REG_TIMING0) / 4] = data;
        u_check.set_timing(timing[0], timing[1], timing[2], timing[3]);
        u_host.st.set_timing(timing[0], timing[1], timing[2], timing[3]);
      end
      REG_DESC_ADDR: desc_ptr = data[7:0];
      REG_DESC_LO: desc_lo_hold = data;
      REG_DESC_HI: begin
        desc_shadow[desc_ptr] = {data, desc_lo_hold};
        desc_ptr = (desc_ptr + 1) % 256;
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] shadow_value(logic [15:0] addr);
    case (addr)
      REG_BANK_MASK_LO: return u_check.ndp_mask[31:0];
      REG_BANK_MASK_HI: return u_check.ndp_mask[63:32];
      REG_TIMING3:      return {8'd0, timing[3][23:0]};
      default:          return timing[(addr - REG_TIMING0) / 4];
    endcase
  endfunction

  function automatic void shadow_read(logic [15:0] addr, logic [31:0] data);
    if (addr == REG_STATUS) begin
      if (data[2] && !ndp_en)
        host_owns = 1;
      if (data[5] != refused)
        fail($sformatf("STATUS 0x%08h: REFUSED %0d, expected %0d", data, data[5], refused));
    end else if (guarded(addr) && data != shadow_value(addr))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", addr, data, shadow_value(addr)));
  endfunction

  // REGISTER ACCESS
  // Every access goes through one server process, so that the handshake code is expanded once.
  bit          rs_go = 0;
  bit          rs_done = 0;
  bit          rs_we;
  bit          rs_quick;
  logic [15:0] rs_addr;
  logic [31:0] rs_wdata;
  logic [31:0] rs_rdata;
  bit          rs_ok;

  initial begin : register_server
    forever begin
      wait (rs_go);
      rs_go = 0;
      u_reg.quick = rs_quick;
      // the block may take NDP_EN before the handshake ends, so RELEASED no longer holds from the start
      if (rs_we && rs_addr == REG_CONTROL && rs_wdata[0])
        u_check.released_seen = 0;
      u_reg.access(rs_we, rs_addr, rs_wdata, rs_rdata, rs_ok);
      if (!rs_ok)
        fail($sformatf("register %s 0x%04h cut short", rs_we ? "write" : "read", rs_addr));
      else if (rs_we)
        shadow_write(rs_addr, rs_wdata);
      else
        shadow_read(rs_addr, rs_rdata);
      if (trace)
        $display("TRACE cycle %0d: register %s 0x%04h = 0x%08h", cycle, rs_we ? "write" : "read", rs_addr,
                 rs_we ? rs_wdata : rs_rdata);
      rs_done = 1;
    end
  end

  task automatic reg_access(bit we, logic [15:0] addr, logic [31:0] wdata, bit quick, output logic [31:0] rdata);
    rs_we = we;
    rs_addr = addr;
    rs_wdata = wdata;
    rs_quick = quick;
    rs_done = 0;
    rs_go = 1;
    wait (rs_done);
    rdata = rs_rdata;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, 0, unused);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    reg_access(0, addr, 32'h0, 0, data);
  endtask

  task automatic wait_cycles(int n);
    repeat (n)
      @(negedge core_clk);
  endtask

  // COUNTERS
  int late_snap = 0;
  int shared_snap = 0;
  bit late_per_command = 0;   // +late_per_command: no allowance for late conflicts that share a host word
  int proto_snap = 0;
  int exp_corrected = 0;
  int exp_uncorrectable = 0;
  int bursts_added = 0;
  int bursts_slack = 0;       // bursts of aborted operations that the rows cannot tell
  int cancels_total = 0;

  task automatic clear_counters();
    reg_write(REG_CORRECTED, 0);
    reg_write(REG_UNCORRECTABLE, 0);
    reg_write(REG_LATE_CONFLICTS, 0);
    reg_write(REG_PROTOCOL_ERRORS, 0);
    reg_write(REG_CANCELS, 0);
    reg_write(REG_BURSTS, 0);
    late_snap = u_check.late_expected;
    shared_snap = u_check.late_shared;
    proto_snap = u_check.proto_expected;
    exp_corrected = 0;
    exp_uncorrectable = 0;
    bursts_added = 0;
    bursts_slack = 0;
  endtask

  // Each counter is read once and then cleared by a write.
  task automatic check_counters(string where, bit want_cancels, bit want_no_late = 0);
    logic [31:0] value;
    int shared;
    reg_read(REG_LATE_CONFLICTS, value);
    if (want_no_late && (value != 0 || u_check.late_expected != late_snap))
      fail($sformatf("%s: LATE_CONFLICTS %0d and %0d late conflicts by the DDR5 check, expected none",
                     where, value, u_check.late_expected - late_snap));
    shared = late_per_command ? 0 : u_check.late_shared - shared_snap;
    if (value < u_check.late_expected - late_snap - shared || value > u_check.late_expected - late_snap)
      fail($sformatf("%s: LATE_CONFLICTS %0d, the DDR5 check found %0d late conflicts (%0d sharing a host word)",
                     where, value, u_check.late_expected - late_snap, u_check.late_shared - shared_snap));
    if (value != u_check.late_expected - late_snap && u_check.late_shared != shared_snap)
      $display("NOTE %s: LATE_CONFLICTS %0d counts late host commands that share a host word once", where, value);
    reg_read(REG_PROTOCOL_ERRORS, value);
    if (value != u_check.proto_expected - proto_snap)
      fail($sformatf("%s: PROTOCOL_ERRORS %0d, expected %0d", where, value, u_check.proto_expected - proto_snap));
    reg_read(REG_CORRECTED, value);
    if (value != exp_corrected)
      fail($sformatf("%s: CORRECTED %0d, expected %0d", where, value, exp_corrected));
    reg_read(REG_UNCORRECTABLE, value);
    if (value != exp_uncorrectable)
      fail($sformatf("%s: UNCORRECTABLE %0d, expected %0d", where, value, exp_uncorrectable));
    reg_read(REG_BURSTS, value);
    if (value > bursts_added || value < bursts_added - bursts_slack)
      fail($sformatf("%s: BURSTS %0d, the partial sums hold %0d bursts (%0d of them unsure)", where, value,
                     bursts_added, bursts_slack));
    reg_read(REG_CANCELS, value);
    cancels_total += value;
    $display("NOTE %s: %0d cancels, %0d late conflicts, %0d protocol errors, %0d bursts added", where, value,
             u_check.late_expected - late_snap, u_check.proto_expected - proto_snap, bursts_added);
    if (want_cancels && value == 0)
      fail($sformatf("%s: CANCELS is 0 under host traffic that takes slots the block claims", where));
    clear_counters();
  endtask

  // PARTIAL SUM MODEL
  logic [31:0] model [128][16];
  bit          known [128];
  logic [31:0] trial [128][16];
  op_rec       ops[$];
  int          op_scan = 0;
  int          group_start = 0;
  int          completed_count = 0;
  int          block_rd_cycles[$];

  function automatic void forget_model();
    for (int r = 0; r < 128; r++)
      known[r] = 0;
  endfunction

  function automatic logic [63:0] descriptor(int rank, int bg, int ba, int row, int col, int bursts);
    return {29'h0, 4'(bursts - 1), 7'(col), 1'(rank), 2'(ba), 3'(bg), 18'(row)};
  endfunction

  task automatic write_desc(int index, int rank, int bg, int ba, int row, int col, int bursts);
    logic [63:0] d;
    d = descriptor(rank, bg, ba, row, col, bursts);
    if (desc_ptr != index)
      reg_write(REG_DESC_ADDR, index);
    reg_write(REG_DESC_LO, d[31:0]);
    reg_write(REG_DESC_HI, d[63:32]);
  endtask

  function automatic op_rec make_op(int first, int count, int base, bit accum);
    op_rec o;
    logic [63:0] d;
    o = new();
    o.index = ops.size();
    o.first = first;
    o.count = count;
    o.base = base;
    o.accum = accum;
    o.start_cycle = cycle;
    for (int i = 0; i < count; i++) begin
      d = desc_shadow[(first + i) % 256];
      for (int j = 0; j <= int'(d[34:31]); j++) begin
        o.bank.push_back(bank_of(d[23], d[20:18], d[22:21]));
        o.row.push_back(d[17:0]);
        o.col.push_back((d[30:24] + j) % 128);
        o.prow.push_back((base + 2 * j) % 128);
        o.last.push_back(j == d[34:31]);
      end
    end
    return o;
  endfunction

  // Queues an operation; the record exists before the write, since reads may start at once.
  task automatic start_op(int first, int count, int base, bit accum, bit expect_drop = 0, output op_rec o);
    o = make_op(first, count, base, accum);
    o.dropped = expect_drop;
    ops.push_back(o);
    reg_write(REG_OP_START, {7'h0, accum, 7'(base), 9'(count), 8'(first)});
  endtask

  function automatic void add_burst(op_rec o, int j, bit mark, ref logic [31:0] state [128][16], ref bit touched [128]);
    logic [511:0] burst;
    int r;
    burst = dram_burst(o.bank[j], o.row[j], o.col[j]);
    for (int e = 0; e < 32; e++) begin
      r = (o.prow[j] + e / 16) % 128;
      if (!o.accum && !touched[r]) begin
        for (int m = 0; m < 16; m++)
          state[r][m] = 32'h0;
        touched[r] = 1;
        if (mark)
          known[r] = 1;
      end
      state[r][e % 16] = fadd(burst[16*e +: 16], state[r][e % 16]);
    end
  endfunction

  // An operation accumulates only onto rows that the model knows, so that its sums can be judged.
  function automatic bit rows_known(int first, int count, int base);
    op_rec o;
    o = make_op(first, count, base, 1);
    for (int j = 0; j < o.size(); j++)
      if (!known[o.prow[j]] || !known[(o.prow[j] + 1) % 128])
        return 0;
    return 1;
  endfunction

  function automatic void rows_of(op_rec o, ref bit rows [128]);
    for (int j = 0; j < o.size(); j++) begin
      rows[o.prow[j]] = 1;
      rows[(o.prow[j] + 1) % 128] = 1;
    end
  endfunction

  // RESULT READS
  bit window_open = 0;

  task automatic open_window();
    if (!window_open) begin
      u_host.push_act(0, 0, 0, WINDOW_ROW, cycle);
      window_open = 1;
    end
  endtask

  task automatic read_rows_body(int rows[$], output logic [511:0] got[$]);
    int first;
    int waited;
    got.delete();
    open_window();
    first = u_result.results.size();
    foreach (rows[i])
      u_host.push_rd(0, 0, 0, rows[i], 0, cycle, -1);
    waited = 0;
    while (u_result.results.size() < first + rows.size()) begin
      @(negedge core_clk);
      waited++;
      if (waited > 40 * rows.size() + 200) begin
        fail($sformatf("result reads did not return (%0d of %0d)", u_result.results.size() - first, rows.size()));
        return;
      end
    end
    for (int i = 0; i < rows.size(); i++) begin
      got.push_back(u_result.results[first + i].data);
      if (u_result.results[first + i].row != rows[i])
        fail("result read order");
    end
  endtask

  int           rr_rows[$];
  logic [511:0] rr_got[$];
  bit           rr_go = 0;
  bit           rr_done = 0;

  initial begin : readback_server
    forever begin
      wait (rr_go);
      rr_go = 0;
      read_rows_body(rr_rows, rr_got);
      rr_done = 1;
    end
  end

  task automatic read_rows(int rows[$], output logic [511:0] got[$]);
    rr_rows = rows;
    rr_done = 0;
    rr_go = 1;
    wait (rr_done);
    got = rr_got;
  endtask

  // Prefix check of reads during an operation: each element must equal the sum of some prefix of its additions.
  logic [31:0] prefix_values [int][$];
  int          prefix_seen [int];
  op_rec       prefix_op;

  function automatic void prepare_prefix(op_rec o);
    bit touched [128];
    logic [31:0] state [128][16];
    int r;
    prefix_values.delete();
    prefix_seen.delete();
    prefix_op = o;
    state = model;
    for (int k = 0; k < 128 * 16; k++)
      prefix_values[k].push_back(model[k / 16][k % 16]);
    for (int j = 0; j < o.size(); j++) begin
      for (int h = 0; h < 2; h++) begin
        r = (o.prow[j] + h) % 128;
        if (!o.accum && !touched[r])
          for (int m = 0; m < 16; m++)
            prefix_values[r * 16 + m].push_back(32'h0);
      end
      add_burst(o, j, 0, state, touched);
      for (int h = 0; h < 2; h++) begin
        r = (o.prow[j] + h) % 128;
        for (int m = 0; m < 16; m++)
          prefix_values[r * 16 + m].push_back(state[r][m]);
      end
    end
    for (int k = 0; k < 128 * 16; k++)
      prefix_seen[k] = 0;
  endfunction

  function automatic void check_prefix(int row, logic [511:0] data, int when);
    int k;
    int found;
    for (int m = 0; m < 16; m++) begin
      k = row * 16 + m;
      if (!known[row])
        continue;
      found = -1;
      for (int i = prefix_seen[k]; i < prefix_values[k].size() && found < 0; i++)
        if (prefix_values[k][i] === data[32*m +: 32])
          found = i;
      if (found < 0)
        fail($sformatf("result read at cycle %0d during op %0d: row %0d element %0d = 0x%08h is no sum of a prefix of its %0d additions at or after step %0d (start 0x%08h, end 0x%08h)",
                       when, prefix_op.index, row, m, data[32*m +: 32], prefix_values[k].size() - 1, prefix_seen[k],
                       prefix_values[k][0], prefix_values[k][prefix_values[k].size() - 1]));
      else
        prefix_seen[k] = found;
    end
  endfunction

  // OPERATION END
  typedef struct {
    int fall;
    int rise;
  } lane_event_t;

  lane_event_t lane_events[$];

  task automatic wait_idle(output logic [31:0] status, input int limit);
    int start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0] && !status[1])
        break;
      if (cycle - start > limit) begin
        fail($sformatf("BUSY or PENDING still set after %0d cycles (STATUS 0x%08h)", limit, status));
        break;
      end
    end
  endtask

  function automatic bit lane_hit(op_rec o, bit must);
    foreach (lane_events[e])
      foreach (o.rd_cycle[i]) begin
        if (must && o.rd_cycle[i] >= lane_events[e].fall - 12 && o.rd_cycle[i] <= lane_events[e].fall + 6)
          return 1;
        if (!must && o.rd_cycle[i] >= lane_events[e].fall - 45 && o.rd_cycle[i] <= lane_events[e].rise + 52)
          return 1;
      end
    return 0;
  endfunction

  function automatic int first_affected(op_rec o);
    for (int i = 0; i < o.rd_id.size(); i++)
      if (u_check.rd_is_affected(o.rd_id[i]))
        return i;
    return -1;
  endfunction

  function automatic bit must_abort(op_rec o);
    int uncorr;
    uncorr = first_key(o.uncorr_beats);
    return first_affected(o) >= 0 || (uncorr >= 0 && uncorr < o.next) || lane_hit(o, 1) || o.protocol_hit ||
           o.ndp_off_hit;
  endfunction

  function automatic int first_key(int map [int]);
    int best;
    best = -1;
    foreach (map[k])
      if (map[k] > 0 && (best < 0 || k < best))
        best = k;
    return best;
  endfunction

  // Waits for the block to go idle, works out which operations ended how, reads back every row
  // that they touch and compares it with the model.
  task automatic finish_group_body(string where, output logic [31:0] status, input int limit);
    op_rec group[$];
    int delta;
    bit rows [128];
    int list[$];
    logic [511:0] got[$];
    int own [128];
    int affected, uncorr, n, low;

    wait_idle(status, limit);
    for (int i = group_start; i < ops.size(); i++)
      if (!ops[i].dropped)
        group.push_back(ops[i]);
    group_start = ops.size();
    op_scan = ops.size();
    delta = (int'(status[31:16]) - completed_count) & 16'hFFFF;
    completed_count = status[31:16];
    if (group.size() == 0)
      return;

    // outcome of each operation
    if (delta == group.size())
      foreach (group[i]) group[i].completed = 1;
    else if (delta == 0)
      foreach (group[i]) group[i].aborted = 1;
    else if (group.size() == 2 && delta == 1) begin
      bit first_done;
      // An operation that did not read all its bursts, or that has a cause it must be aborted
      // for, is the aborted one. A late conflict can abort the queued operation while the active
      // one goes on, so ABORTED, which tells of the operation that ended last, decides only when
      // nothing else does.
      if (group[0].next != group[0].size() || group[0].truncated)
        first_done = 0;
      else if (group[1].next != group[1].size() || group[1].truncated)
        first_done = 1;
      else if (must_abort(group[0]) && !must_abort(group[1]))
        first_done = 0;
      else if (must_abort(group[1]) && !must_abort(group[0]))
        first_done = 1;
      else
        first_done = status[3];
      group[0].completed = first_done;
      group[0].aborted = !first_done;
      group[1].completed = !first_done;
      group[1].aborted = first_done;
    end else begin
      fail($sformatf("%s: %0d operations ended but the completed count rose by %0d (STATUS 0x%08h)", where,
                     group.size(), delta, status));
      foreach (group[i]) group[i].aborted = 1;
    end

    foreach (group[g]) begin
      op_rec o;
      bit lane_must, lane_may, reason;
      o = group[g];
      affected = first_affected(o);
      uncorr = first_key(o.uncorr_beats);
      if (uncorr >= o.next)
        uncorr = -1;
      lane_must = lane_hit(o, 1);
      lane_may = lane_hit(o, 0);
      if (o.completed) begin
        if (o.next != o.size())
          fail($sformatf("%s: op %0d completed after %0d of its %0d reads", where, o.index, o.next, o.size()));
        if (affected >= 0)
          fail($sformatf("%s: op %0d completed though its burst %0d was hit by a late conflict", where, o.index, affected));
        if (uncorr >= 0)
          fail($sformatf("%s: op %0d completed though its burst %0d held an uncorrectable beat", where, o.index, uncorr));
        if (lane_must)
          fail($sformatf("%s: op %0d completed though it had reads in flight at a lane reset", where, o.index));
        if (o.protocol_hit || o.ndp_off_hit)
          fail($sformatf("%s: op %0d completed though a protocol error or the fall of NDP_EN came while it ran", where, o.index));
      end else begin
        reason = affected >= 0 || uncorr >= 0 || lane_may || o.protocol_hit || o.ndp_off_hit || o.abort_accepted ||
                 u_check.late_between(o.start_cycle, cycle);
        if (!reason)
          fail($sformatf("%s: op %0d counted as aborted without a cause that the bench saw: STATUS 0x%08h, completed count %0d to %0d for %0d operations",
                         where, o.index, status, completed_count - delta, completed_count, group.size()));
        // The cause bits go with ABORTED; only the last operation's own bit is checked, since
        // operations aborted in one cycle set the OR of their causes. The fall of NDP_EN
        // has no cause bit and may come before or after another cause.
        if (g == group.size() - 1 && status[3] && !o.ndp_off_hit) begin
          if (uncorr >= 0 && affected < 0 && !lane_may && !o.protocol_hit && !status[8])
            fail($sformatf("%s: op %0d aborted by an uncorrectable beat but STATUS 0x%08h lacks the cause", where, o.index, status));
          if (affected >= 0 && uncorr < 0 && !lane_may && !o.protocol_hit && !status[9])
            fail($sformatf("%s: op %0d aborted by a late conflict but STATUS 0x%08h lacks the cause", where, o.index, status));
          if (o.protocol_hit && uncorr < 0 && affected < 0 && !lane_may && !status[10])
            fail($sformatf("%s: op %0d aborted by a protocol error but STATUS 0x%08h lacks the cause", where, o.index, status));
          if (lane_must && uncorr < 0 && affected < 0 && !o.protocol_hit && !status[11])
            fail($sformatf("%s: op %0d aborted by a lane reset but STATUS 0x%08h lacks the cause", where, o.index, status));
        end
      end
      if (o.truncated && o.completed)
        fail($sformatf("%s: op %0d completed but the block moved on before its last read", where, o.index));
    end

    // read back
    foreach (group[g])
      rows_of(group[g], rows);
    for (int r = 0; r < 128; r++)
      if (rows[r])
        list.push_back(r);
    read_rows(list, got);
    if (got.size() != list.size())
      return;

    // added bursts of each operation
    for (int g = 0; g < group.size(); g++) begin
      op_rec o;
      bit touched [128];
      int fits[$];
      o = group[g];
      for (int r = 0; r < 128; r++)
        own[r] = 0;
      for (int j = 0; j < o.size(); j++) begin
        own[o.prow[j]] = 1;
        own[(o.prow[j] + 1) % 128] = 1;
      end
      for (int h = g + 1; h < group.size(); h++)
        for (int j = 0; j < group[h].size(); j++) begin
          own[group[h].prow[j]] = 0;
          own[(group[h].prow[j] + 1) % 128] = 0;
        end
      if (o.completed)
        n = o.size();
      else begin
        trial = model;
        for (int cand = 0; cand <= o.size(); cand++) begin
          bit same;
          same = 1;
          foreach (list[i])
            if (own[list[i]] && (known[list[i]] || touched[list[i]]))
              for (int m = 0; m < 16; m++)
                if (trial[list[i]][m] !== got[i][32*m +: 32])
                  same = 0;
          if (same)
            fits.push_back(cand);
          if (cand < o.size())
            add_burst(o, cand, 0, trial, touched);
        end
        // the largest prefix that the reads and the bench's causes allow
        affected = first_affected(o);
        uncorr = first_key(o.uncorr_beats);
        n = -1;
        low = -1;
        foreach (fits[i])
          if (fits[i] <= o.next && (affected < 0 || fits[i] <= affected) && (uncorr < 0 || uncorr >= o.next || fits[i] <= uncorr)) begin
            n = fits[i];
            if (low < 0)
              low = fits[i];
          end
        // Bursts whose rows a later operation of the group overwrote leave no trace, so BURSTS may
        // count any of the prefixes that fit.
        if (low >= 0 && !(uncorr >= 0 && uncorr < o.next))
          bursts_slack += n - low;
        if (n < 0 && fits.size() > 0)
          n = fits[fits.size() - 1];
        if (fits.size() == 0) begin
          fail($sformatf("%s: the rows of aborted op %0d match no prefix of its bursts", where, o.index));
          n = 0;
        end
        if (affected >= 0 && n > affected)
          fail($sformatf("%s: op %0d added %0d bursts, but burst %0d was hit by a late conflict", where, o.index, n, affected));
        if (uncorr >= 0 && uncorr < o.next && n != uncorr)
          fail($sformatf("%s: op %0d added %0d bursts, expected exactly the %0d before the uncorrectable burst", where, o.index, n, uncorr));
        if (n > o.next)
          fail($sformatf("%s: op %0d added %0d bursts but read only %0d", where, o.index, n, o.next));
        $display("NOTE %s: op %0d aborted after adding %0d of %0d bursts (%0d read)", where, o.index, n, o.size(), o.next);
      end
      o.added = n;
      bursts_added += n;
      begin
        bit touched2 [128];
        for (int j = 0; j < n; j++)
          add_burst(o, j, 1, model, touched2);
      end
    end

    // rows against the model
    foreach (list[i]) begin
      int r;
      r = list[i];
      // a row that no operation has written since power-up may read as unknown
      if (!known[r]) begin
        for (int m = 0; m < 16; m++)
          model[r][m] = got[i][32*m +: 32];
        known[r] = !$isunknown(got[i]);
        continue;
      end
      for (int m = 0; m < 16; m++)
        if (model[r][m] !== got[i][32*m +: 32]) begin
          fail($sformatf("%s: psum row %0d element %0d is 0x%08h, the model gives 0x%08h", where, r, m,
                         got[i][32*m +: 32], model[r][m]));
          model[r][m] = got[i][32*m +: 32];
        end
    end
  endtask

  string       fg_where;
  int          fg_limit;
  logic [31:0] fg_status;
  bit          fg_go = 0;
  bit          fg_done = 0;

  initial begin : group_server
    forever begin
      wait (fg_go);
      fg_go = 0;
      finish_group_body(fg_where, fg_status, fg_limit);
      fg_done = 1;
    end
  end

  task automatic finish_group(string where, output logic [31:0] status, input int limit = 6000);
    fg_where = where;
    fg_limit = limit;
    fg_done = 0;
    fg_go = 1;
    wait (fg_done);
    status = fg_status;
  endtask

  // BLOCK COMMANDS
  int  arm_reset_rd = -1;       // block RD count that starts rst_n in the next cycle
  bit  core_reset_request = 0;
  real core_reset_delay = 0.0;
  int  lane_reset_request = 0;  // 1 lane 0, 2 lane 1, 3 both
  real lane_reset_delay = 0.0;

  function automatic void on_block_cmd(cmd_t c, int row, bit known_row);
    int b, cb, oi, j;
    logic [639:0] flips;
    op_rec o;
    if (trace)
      $display("TRACE cycle %0d: %s", cycle, cmd_text(c));
    if (c.kind != K_RD)
      return;
    b = bank_of(c.rank, c.bg, c.ba);
    cb = (c.col >> 2) & 127;
    block_rd_cycles.push_back(cycle);
    if (u_check.block_in_reset) begin
      u_dram.push(cycle_start, timing[0][7:0], b, row, cb, known_row, '0);
      return;
    end
    oi = -1;
    for (int i = op_scan; i < ops.size() && oi < 0; i++) begin
      if (ops[i].dropped || ops[i].next >= ops[i].size())
        continue;
      if (ops[i].bank[ops[i].next] == b && ops[i].row[ops[i].next] == row && ops[i].col[ops[i].next] == cb)
        oi = i;
    end
    flips = '0;
    if (oi < 0)
      fail($sformatf("block RD bank %0d row 0x%05h column block %0d matches no burst that an operation expects next",
                     b, row, cb));
    else begin
      for (int i = op_scan; i < oi; i++)
        if (!ops[i].dropped && ops[i].next < ops[i].size())
          ops[i].truncated = 1;
      o = ops[oi];
      j = o.next;
      if (o.flips.exists(j))
        flips = o.flips[j];
      if (o.corr_beats.exists(j))
        exp_corrected += o.corr_beats[j];
      if (o.uncorr_beats.exists(j))
        exp_uncorrectable += o.uncorr_beats[j];
      if (o.last[j] && !c.ap)
        fail($sformatf("op %0d burst %0d is the last of its vector but its RD has no auto-precharge", o.index, j));
      o.rd_cycle.push_back(cycle);
      o.rd_id.push_back(c.id);
      o.next++;
      if (trace && (j == 0 || o.next == o.size()))
        $display("TRACE cycle %0d: op %0d RD of burst %0d of %0d", cycle, o.index, j, o.size());
    end
    if (arm_reset_rd >= 0 && u_check.block_rds == arm_reset_rd) begin
      // a read just before rst_n, with a correctable error that must never be counted
      flips[40*1 + 7] = 1'b1;
      arm_reset_rd = -1;
      core_reset_request = 1;
      core_reset_delay = period * real'($urandom_range(5, 95)) / 100.0;
    end
    u_dram.push(cycle_start, timing[0][7:0], b, row, cb, known_row, flips);
  endfunction

  // TEST HOOKS
  int hook_kind = 0;     // 1 PREab in tRAS, 2 PREab in tRTP, 3 REFab over a new row, 4 tFAW, 5 lane reset, 6 REFab in tRP
  int hook_at = 0;
  int hook_seen = 0;
  int hook_lane = 1;
  int hook_bank = 0;     // bank of the PREpb for kind 6
  int hook_delay = 0;
  int hook_fired_cycle = -1;

  function automatic void hook(cmd_t c);
    bit match;
    if (hook_kind == 6)
      match = c.kind == K_PREPB && bank_of(c.rank, c.bg, c.ba) == hook_bank;
    else
      match = (hook_kind == 3 || hook_kind == 4) ? c.kind == K_ACT : c.kind == K_RD;
    if (hook_kind == 0 || !match)
      return;
    hook_seen++;
    if (hook_seen < hook_at)
      return;
    hook_fired_cycle = cycle;
    if (trace)
      $display("TRACE cycle %0d: hook %0d fires on %s", cycle, hook_kind, cmd_text(c));
    case (hook_kind)
      1: u_host.push_one(enc_pre(1, 0, 0, 0), cycle + 2, 1);
      2: u_host.push_one(enc_pre(1, 0, 0, 0), cycle, 1);
      3: u_host.push_one(enc_ref(1, 0, 0), cycle + 2, 1);
      4: begin
        for (int i = 0; i < 4; i++)
          u_host.push_act(1, 4 + i, 3, 18'h3F000 + i, cycle + 2 * i);
        for (int i = 0; i < 4; i++)
          u_host.push_one(enc_pre(1, 1, 4 + i, 3), cycle + 40, 1);
      end
      5: begin
        lane_reset_request = hook_lane;
        lane_reset_delay = period * (real'(hook_delay) + real'($urandom_range(1, 99)) / 100.0);
      end
      6: u_host.push_one(enc_ref(1, 0, 0), cycle + 2, 0);
      default: ;
    endcase
    hook_kind = 0;
  endfunction

  // REFRESH WINDOW
  // The host refreshes rank 1 at every window of REFRESH: REFab in the window's slot, after a PREab
  // tRP earlier (inside the 16 slots the host may be early). A REFab is in a window, so the offset
  // from it to the next window is the interval.
  localparam int REF_INTERVAL = 800;
  bit ref_on = 0;
  int ref_next = 0;            // snoop cycle of the next REFab
  int ref_trp = 0;
  int ref_pre_slot[int];       // slot of each PREab, to its window number
  int ref_slots[$];            // slots of the REFabs
  int ref_act_gap = 1 << 30;   // closest block ACT and RD before a PREab, in slots
  int ref_rd_gap = 1 << 30;

  function automatic void refresh_tick();
    if (ref_pre_slot.exists(cycle)) begin
      if (cycle - u_check.last_block_act_slot < ref_act_gap)
        ref_act_gap = cycle - u_check.last_block_act_slot;
      if (cycle - u_check.last_block_rd_slot < ref_rd_gap)
        ref_rd_gap = cycle - u_check.last_block_rd_slot;
      if (trace)
        $display("TRACE cycle %0d: PREab of window %0d, last block ACT slot %0d, RD slot %0d", cycle,
                 ref_pre_slot[cycle], u_check.last_block_act_slot, u_check.last_block_rd_slot);
    end
    if (ref_on && cycle == ref_next - ref_trp - 1) begin
      u_host.push_fixed(enc_pre(1, 0, 0, 0), ref_next - ref_trp);
      u_host.push_fixed(enc_ref(1, 0, 0), ref_next);
      ref_pre_slot[ref_next - ref_trp + 5] = ref_slots.size();
      ref_slots.push_back(ref_next + 5);
      ref_next += REF_INTERVAL;
    end
  endfunction

  bit   guard_on = 0;             // refresh guard test: the block's commands are kept
  cmd_t guard_cmds[$];

  // CYCLE BY CYCLE
  int  reset_low = 0;
  int  first_results = 0;
  bit  tick_seeded = 0;

  always @(negedge core_clk) begin
    if (!tick_seeded) begin
      void'($urandom(seed * 7 + 3));
      tick_seeded = 1;
    end

    // outputs during rst_n
    if (rst_n !== 1'b1)
      reset_low++;
    else
      reset_low = 0;
    if (reset_low >= 3) begin
      u_check.outputs_checked = 1;
      if (cmd_claim !== 1'b0)
        fail($sformatf("cmd_claim %b during rst_n", cmd_claim));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid %b during rst_n", res_valid));
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b during rst_n", reg_ack));
    end

    u_check.tick(cycle);
    for (int i = 0; i < u_check.issued.size(); i++) begin
      on_block_cmd(u_check.issued[i], u_check.issued_row[i], u_check.issued_row_known[i]);
      hook(u_check.issued[i]);
      if (guard_on)
        guard_cmds.push_back(u_check.issued[i]);
    end
    refresh_tick();
    guard_tick();
    u_host.tick(cycle);
    u_check.record_host(cycle, u_host.snp_cmd, u_host.snp_valid);
    u_result.tick(cycle, u_host.snp_cmd, u_host.snp_valid);
    while (first_results < u_result.results.size()) begin
      if (prefix_op != null)
        check_prefix(u_result.results[first_results].row, u_result.results[first_results].data,
                     u_result.results[first_results].cycle);
      first_results++;
    end

    if (cycle - cycle_base > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      finish();
    end
  end

  // RESETS
  task automatic core_reset(bit lanes_too);
    rst_n = 0;
    if (lanes_too) begin
      rrst0_n = 0;
      rrst1_n = 0;
    end
    u_check.block_in_reset = 1;
    u_check.reset_cycle = cycle;
    u_check.reset_fall = cycle;
    u_result.checking = 0;
    u_result.clear();
    shadow_reset();
    for (int i = group_start; i < ops.size(); i++)
      ops[i].dropped = 1;
    group_start = ops.size();
    op_scan = ops.size();
    #(RESET_CYCLES * period);
    rst_n = 1;
    if (lanes_too) begin
      rrst0_n = 1;
      rrst1_n = 1;
    end
    u_check.block_in_reset = 0;
    u_check.reset_cycle = cycle;
    u_result.checking = 1;
    window_open = 0;
    u_host.push_one(enc_pre(0, 1, 0, 0), cycle + 2, 1);
    completed_count = 0;
    forget_model();
    late_snap = u_check.late_expected;
    shared_snap = u_check.late_shared;
    proto_snap = u_check.proto_expected;
    exp_corrected = 0;
    exp_uncorrectable = 0;
    bursts_added = 0;
    bursts_slack = 0;
  endtask

  task automatic lane_reset(int which);
    lane_event_t e;
    if (which & 1)
      rrst0_n = 0;
    if (which & 2)
      rrst1_n = 0;
    e.fall = cycle;
    #(LANE_RESET_CYCLES * period + 0.01);
    rrst0_n = 1;
    rrst1_n = 1;
    e.rise = cycle;
    lane_events.push_back(e);
  endtask

  // Requests come from the cycle process, at the falling edge of the cycle that made them.
  initial begin : reset_requests
    forever begin
      wait (core_reset_request);
      core_reset_request = 0;
      @(posedge core_clk);
      #(core_reset_delay);
      core_reset(0);
    end
  end

  initial begin : lane_reset_requests
    int which;
    forever begin
      wait (lane_reset_request != 0);
      which = lane_reset_request;
      lane_reset_request = 0;
      #(lane_reset_delay);
      lane_reset(which);
    end
  end

  // COMMON STEPS
  task automatic power_up();
    rst_n = 0;
    rrst0_n = 0;
    rrst1_n = 0;
    shadow_reset();
    forget_model();
    completed_count = 0;
    wait_cycles(RESET_CYCLES + 6);
    #(real'($urandom_range(10, 90)) / 100.0 * period);
    rst_n = 1;
    rrst0_n = 1;
    rrst1_n = 1;
    u_check.block_in_reset = 0;
    u_check.reset_cycle = cycle;
    u_result.checking = 1;
    wait_cycles(2);
  endtask

  task automatic read_capability();
    logic [31:0] cap;
    reg_read(REG_CAPABILITY, cap);
    lanes = cap[7:0];
    if (cap[15:8] != 8'd1)
      fail($sformatf("CAPABILITY 0x%08h: version %0d, expected 1", cap, cap[15:8]));
    if (cap[31:24] != METAL_REVISION)
      fail($sformatf("CAPABILITY 0x%08h: metal revision %0d, expected %0d", cap, cap[31:24], METAL_REVISION));
    if (lanes != 4 && lanes != 8 && lanes != 16) begin
      fail($sformatf("CAPABILITY 0x%08h: NUM_LANES %0d is not 4, 8 or 16", cap, lanes));
      lanes = 8;
    end
    $display("NOTE CAPABILITY 0x%08h: %0d reduction lanes, %0d read buffer words per lane", cap, cap[7:0], cap[23:16]);
  endtask

  task automatic setup_ndp(logic [31:0] mask_lo, logic [31:0] mask_hi);
    reg_write(REG_BANK_MASK_LO, mask_lo);
    reg_write(REG_BANK_MASK_HI, mask_hi);
    reg_write(REG_RESULT_WINDOW, {1'b1, 7'h0, 18'(WINDOW_ROW), 6'd0});
    clear_counters();
    reg_write(REG_CONTROL, 1);
  endtask

  // Descriptor set used by most runs: rank 1, bank groups 0 to 3 unless masked otherwise.
  task automatic write_vectors(int first, int count, int bursts, int bg_span, int row_base);
    for (int i = 0; i < count; i++)
      write_desc((first + i) % 256, 1, i % bg_span, (i / bg_span) % 4, row_base + 7 * i, (11 * i + 3) % 128, bursts);
  endtask

  task automatic run_op(string where, int first, int count, int base, bit accum, int limit = 6000);
    op_rec o;
    logic [31:0] status;
    start_op(first, count, base, accum, 0, o);
    finish_group(where, status, limit);
  endtask

  function automatic real rd_spacing(int from, int to);
    if (to <= from || to >= block_rd_cycles.size())
      return 0.0;
    return real'(block_rd_cycles[to] - block_rd_cycles[from]) / real'(to - from);
  endfunction

  // WORKLOAD
  logic [31:0] workload_expected [0:255];

  task automatic test_workload();
    logic [31:0] status;
    logic [511:0] got[$];
    int rows[$];
    int mismatches;
    int first_rd;
    real spacing;
    op_rec a, b;

    for (int i = 0; i < 256; i++)
      workload_expected[i] = 32'hDEADBEEF;
    $readmemh("tests/cases/workload_expected.hex", workload_expected);
    for (int i = 0; i < 256; i++)
      if (workload_expected[i] === 32'hDEADBEEF || $isunknown(workload_expected[i])) begin
        fail("tests/cases/workload_expected.hex is missing or short");
        break;
      end

    u_dram.latency = '{4, 4};
    power_up();
    read_capability();
    $display("FIGURE lanes %0d", lanes);
    reg_write(REG_BANK_MASK_LO, 32'h0);
    reg_write(REG_BANK_MASK_HI, 32'hFFFFFFFF);
    reg_write(REG_RESULT_WINDOW, {1'b1, 7'h0, 18'(WINDOW_ROW), 6'd0});
    clear_counters();
    for (int i = 0; i < 16; i++)
      write_desc(i, 1, i % 8, (i / 8) % 4, 18'h100 + 3 * i, (5 * i) % 128, 8);
    reg_write(REG_CONTROL, 1);
    first_rd = block_rd_cycles.size();
    start_op(0, 16, 0, 0, 0, a);
    for (int i = 16; i < 32; i++)
      write_desc(i, 1, i % 8, (i / 8) % 4, 18'h100 + 3 * i, (5 * i) % 128, 8);
    start_op(16, 16, 0, 1, 0, b);
    if (a.next >= a.size())
      fail("op A ended before op B was queued: the stream is not sustained");
    finish_group("workload", status, 8000);
    if (status[3] || status[31:16] != 2)
      fail($sformatf("workload: STATUS 0x%08h, expected two completed operations and no abort", status));

    // figure
    spacing = rd_spacing(first_rd + 32, first_rd + 255);
    $display("FIGURE burst_cycles %0.3f", spacing);
    $display("NOTE workload: 256 bursts, RD %0d at cycle %0d, RD %0d at cycle %0d", 32, block_rd_cycles[first_rd + 32],
             255, block_rd_cycles[first_rd + 255]);
    if (spacing > 32.0 / real'(lanes) + 0.05 || spacing == 0.0)
      fail($sformatf("workload: %0.3f cycles a burst, the target is %0.2f at %0d lanes", spacing, 32.0 / real'(lanes), lanes));

    // sums against the reference model's file and the bench's own
    for (int r = 0; r < 16; r++)
      rows.push_back(r);
    read_rows(rows, got);
    mismatches = 0;
    if (got.size() == 16)
      for (int r = 0; r < 16; r++)
        for (int m = 0; m < 16; m++) begin
          if (got[r][32*m +: 32] !== workload_expected[16 * r + m]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("workload: row %0d element %0d is 0x%08h, workload_expected.hex gives 0x%08h", r, m,
                             got[r][32*m +: 32], workload_expected[16 * r + m]));
          end
          if (model[r][m] !== workload_expected[16 * r + m] && mismatches < 8)
            fail($sformatf("workload: the bench's sum 0x%08h of row %0d element %0d differs from workload_expected.hex 0x%08h",
                           model[r][m], r, m, workload_expected[16 * r + m]));
        end
    check_counters("workload", 0);
  endtask

  // HOST IN 1N MODE ON OTHER BANKS
  task automatic host_traffic(int pct, bit rank1_upper);
    u_host.rand_banks.delete();
    for (int b = 1; b < 32; b++)
      u_host.rand_banks.push_back(b);
    if (rank1_upper)
      for (int b = 48; b < 64; b++)
        u_host.rand_banks.push_back(b);
    u_host.rand_pct = pct;
  endtask

  task automatic test_host1n();
    logic [31:0] status;
    op_rec o1, o2, o3;
    power_up();
    read_capability();
    host_traffic(22, 0);
    u_host.rand_split_pct = 60;
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 12, 6, 8, 18'h2000);
    write_vectors(12, 12, 6, 8, 18'h3000);
    run_op("1N host, op 1", 0, 12, 0, 0);
    run_op("1N host, op 2", 12, 12, 0, 1);

    // a third OP_START while one runs and one waits is dropped
    start_op(0, 12, 40, 0, 0, o1);
    start_op(12, 12, 80, 0, 0, o2);
    start_op(0, 4, 20, 0, 1, o3);
    reg_read(REG_STATUS, status);
    if (!status[4])
      fail($sformatf("STATUS 0x%08h: OVERRUN not set after a third OP_START", status));
    finish_group("1N host, overrun", status);
    reg_write(REG_CONTROL, 1);
    reg_read(REG_STATUS, status);
    if (status[4])
      fail($sformatf("STATUS 0x%08h: OVERRUN not cleared by a CONTROL write", status));
    check_counters("1N host", 0);
    if (u_host.sent_split == 0 || u_host.sent_shared == 0)
      fail("the bench host sent no split command or no word with two commands");
  endtask

  // SLOTS THAT THE BLOCK WOULD CLAIM
  task automatic test_cancel();
    power_up();
    read_capability();
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 16, 4, 8, 18'h4000);
    u_host.rand_write_pct = 40;
    u_host.rand_act_pct = 10;
    for (int k = 0; k < 3; k++) begin
      op_rec o;
      logic [31:0] status;
      start_op(0, 16, 32 * k, 0, 0, o);
      for (int phase = 0; phase < 12 && o.next < o.size(); phase++) begin
        host_traffic(phase % 2 ? 0 : 45, 0);
        wait_cycles(30 + $urandom_range(0, 40));
      end
      host_traffic(45, 0);
      finish_group($sformatf("cancel %0d", k), status);
    end
    host_traffic(0, 0);
    check_counters("cancel", 1);
  endtask

  // LATE CONFLICTS
  task automatic test_late();
    logic [31:0] t2;
    power_up();
    read_capability();
    host_traffic(8, 0);
    // no split host commands, which would take clock 0 of the slot that a hook aims at
    u_host.rand_split_pct = 0;
    t2 = TIMING2_RESET;
    t2[15:8] = 8'd20;
    reg_write(REG_TIMING2, t2);
    setup_ndp(32'h0, 32'h0000FFFF);
    write_vectors(0, 12, 6, 4, 18'h5000);
    for (int k = 0; k < 8; k++) begin
      hook_kind = 1 + (k % 4);
      hook_seen = 0;
      hook_at = 2 + $urandom_range(0, 4);
      run_op($sformatf("late conflict case %0d", hook_kind), 0, 12, 16 * k, 0, 8000);
      if (hook_kind != 0)
        fail("the late-conflict hook never fired");
      hook_kind = 0;
      wait_cycles(40);
    end
    host_traffic(0, 0);
    wait_cycles(20);
    check_counters("late conflicts", 0);
    run_op("after late conflicts", 0, 12, 0, 0);
    check_counters("after late conflicts", 0);
  endtask

  // BANK OWNERSHIP
  task automatic wait_released(int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2]) begin
        if (u_check.ndp_rows_open() != 0)
          fail($sformatf("RELEASED with %0d NDP rows still open (%s)", u_check.ndp_rows_open(), u_check.ndp_open_banks()));
        if (CLOCKS * cycle < u_check.ndp_last_close() + CLOCKS * u_check.st.t_rp)
          fail($sformatf("RELEASED at cycle %0d, only %0d DRAM clocks after the last close of an NDP bank (tRP %0d cycles)",
                         cycle, CLOCKS * cycle - u_check.ndp_last_close(), u_check.st.t_rp));
        u_check.released_seen = 1;
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("RELEASED not set %0d cycles after NDP_EN fell (STATUS 0x%08h)", limit, status));
        break;
      end
    end
  endtask

  task automatic test_ownership();
    logic [31:0] status;
    op_rec o;
    power_up();
    read_capability();
    host_traffic(10, 0);
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 16, 8, 4, 18'h6000);

    // host per-bank commands to an unused NDP bank
    start_op(0, 16, 0, 0, 0, o);
    wait_cycles(120);
    o.protocol_hit = 1;
    u_host.push_act(1, 7, 3, 18'h1234, cycle);
    u_host.push_rd(1, 7, 3, 9, 0, cycle + 16, 0);
    u_host.push_one(enc_pre(1, 1, 7, 3), cycle + 34, 1);
    finish_group("protocol errors", status);
    wait_cycles(40);
    check_counters("protocol errors", 0);

    // NDP mode off during an operation
    start_op(0, 16, 32, 0, 0, o);
    wait_cycles(150);
    o.ndp_off_hit = 1;
    reg_write(REG_CONTROL, 0);
    wait_released(400);
    finish_group("NDP_EN fall", status);
    if (!status[3])
      fail($sformatf("STATUS 0x%08h: ABORTED not set after NDP_EN fell during an operation", status));

    // the host owns the banks again
    u_host.push_act(1, 0, 0, 18'h777, cycle);
    u_host.push_rd(1, 0, 0, 3, 0, cycle + 16, -1);
    u_host.push_one(enc_pre(1, 1, 0, 0), cycle + 40, 1);
    wait_cycles(80);
    reg_write(REG_BANK_MASK_HI, 32'h0000FFFF);
    reg_write(REG_CONTROL, 1);
    run_op("after release", 0, 8, 64, 0);
    check_counters("ownership", 0);
  endtask

  // RESULT READS
  task automatic reads_during(op_rec o, int count);
    int rows[$];
    for (int i = 0; i < count && o.next < o.size(); i++) begin
      logic [511:0] got[$];
      rows.delete();
      rows.push_back((o.base + $urandom_range(0, 15)) % 128);
      rows.push_back((o.base + $urandom_range(0, 15)) % 128);
      read_rows(rows, got);
      wait_cycles($urandom_range(0, 6));
    end
  endtask

  task automatic test_results();
    logic [31:0] status;
    logic [511:0] got[$];
    int rows[$];
    op_rec o;
    power_up();
    read_capability();
    host_traffic(6, 0);
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 12, 8, 8, 18'h7000);

    run_op("results, first op", 0, 12, 0, 0);
    for (int k = 0; k < 3; k++) begin
      o = make_op(0, 12, 0, k != 1);
      prepare_prefix(o);
      ops.push_back(o);
      reg_write(REG_OP_START, {7'h0, o.accum, 7'(o.base), 9'(o.count), 8'(o.first)});
      reads_during(o, 40);
      prefix_op = null;
      finish_group($sformatf("results, op %0d with reads", k), status);
    end

    // the window bank with another row open, and the window off
    u_host.push_one(enc_pre(0, 1, 0, 0), cycle, 1);
    u_host.push_act(0, 0, 0, WINDOW_ROW + 1, cycle);
    u_host.push_rd(0, 0, 0, 3, 0, cycle, -1);
    u_host.push_rd(0, 0, 0, 4, 0, cycle, -1);
    u_host.push_one(enc_pre(0, 1, 0, 0), cycle, 1);
    window_open = 0;
    wait_cycles(80);
    if (u_result.misses < 2)
      fail("the RDs to the window bank outside the window row were not sent");
    reg_write(REG_RESULT_WINDOW, {1'b0, 7'h0, 18'(WINDOW_ROW), 6'd0});
    u_host.push_act(0, 0, 0, WINDOW_ROW, cycle);
    u_host.push_rd(0, 0, 0, 5, 0, cycle, -1);
    window_open = 1;
    wait_cycles(60);
    reg_write(REG_RESULT_WINDOW, {1'b1, 7'h0, 18'(WINDOW_ROW), 6'd0});

    // The window row was opened while the window was off; the reads below must still be result reads.
    for (int r = 0; r < 16; r++)
      rows.push_back(r);
    read_rows(rows, got);
    foreach (got[i])
      for (int m = 0; m < 16; m++)
        if (got[i][32*m +: 32] !== model[i][m])
          fail($sformatf("result read of row %0d element %0d after the operations: 0x%08h, model 0x%08h", i, m,
                         got[i][32*m +: 32], model[i][m]));

    // back-to-back reads of every row, the window row opened with the window on
    u_host.push_one(enc_pre(0, 1, 0, 0), cycle, 1);
    window_open = 0;
    read_rows(rows, got);
    foreach (got[i])
      for (int m = 0; m < 16; m++)
        if (got[i][32*m +: 32] !== model[i][m])
          fail($sformatf("result read of row %0d element %0d after the operations: 0x%08h, model 0x%08h", i, m,
                         got[i][32*m +: 32], model[i][m]));
    check_counters("results", 0);
  endtask

  // ECC
  function automatic logic [639:0] flip(int lane, int word, int beat, int positions[$]);
    logic [639:0] f;
    f = '0;
    foreach (positions[i])
      f[(lane * 2 + word) * 160 + beat * 40 + positions[i]] = 1'b1;
    return f;
  endfunction

  task automatic test_ecc();
    logic [31:0] status;
    op_rec o;
    int classes[$];
    power_up();
    read_capability();
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 8, 4, 8, 18'h8000);

    // every correctable class: data positions, check bits, overall parity
    classes = '{0, 1, 2, 4, 8, 16, 32, 3, 5, 17, 31, 33, 38};
    o = make_op(0, 8, 0, 0);
    foreach (classes[i]) begin
      o.flips[i] = flip(i % 2, (i / 2) % 2, i % 4, '{classes[i]});
      o.corr_beats[i] = 1;
    end
    o.flips[20] = flip(0, 0, 0, '{9}) | flip(1, 1, 3, '{0}) | flip(0, 1, 2, '{32});
    o.corr_beats[20] = 3;
    ops.push_back(o);
    reg_write(REG_OP_START, {7'h0, 1'b0, 7'd0, 9'd8, 8'd0});
    finish_group("ECC single errors", status);
    check_counters("ECC single errors", 0);

    // uncorrectable: double errors, syndromes above 38, two bad beats in one burst
    for (int k = 0; k < 5; k++) begin
      int at;
      at = (k == 3) ? 0 : 3 + 5 * k;
      o = make_op(0, 8, 32 * (k % 4), 0);
      case (k)
        0: o.flips[at] = flip(0, 1, 2, '{3, 20});
        1: o.flips[at] = flip(1, 0, 1, '{33, 6, 0});
        2: o.flips[at] = flip(1, 1, 3, '{1, 2});
        3: o.flips[at] = flip(0, 0, 0, '{7, 0}) | flip(1, 0, 0, '{32, 31, 0});
        default: o.flips[at] = flip(0, 0, 3, '{38, 37});
      endcase
      o.uncorr_beats[at] = (k == 3) ? 2 : 1;
      ops.push_back(o);
      reg_write(REG_OP_START, {7'h0, 1'b0, 7'(o.base), 9'd8, 8'd0});
      finish_group($sformatf("ECC uncorrectable %0d", k), status);
      if (!status[3] || !status[8])
        fail($sformatf("STATUS 0x%08h after an uncorrectable beat: expected ABORTED and cause uncorrectable", status));
    end
    check_counters("ECC uncorrectable", 0);

    // every position of every beat on both lanes, one error a beat: burst j takes position
    // 2j in word 0 and 2j + 1 in word 1, so that 20 bursts reach all 39
    o = make_op(0, 8, 16, 0);
    for (int j = 0; j < 20; j++) begin
      logic [639:0] f;
      int n;
      f = '0;
      n = 0;
      for (int lane = 0; lane < 2; lane++)
        for (int word = 0; word < 2; word++)
          for (int beat = 0; beat < 4; beat++)
            if (2 * j + word < 39) begin
              f |= flip(lane, word, beat, '{2 * j + word});
              n++;
            end
      o.flips[j] = f;
      o.corr_beats[j] = n;
    end
    ops.push_back(o);
    reg_write(REG_OP_START, {7'h0, 1'b0, 7'd16, 9'd8, 8'd0});
    finish_group("ECC single errors at every position", status);
    check_counters("ECC single errors at every position", 0);

    // every beat of one burst uncorrectable: double errors, doubles on check and parity bits,
    // and three flips whose syndrome is 39 to 63
    for (int k = 0; k < 3; k++) begin
      int at;
      at = 2 + 7 * k;
      o = make_op(0, 8, 32 * k, 0);
      o.flips[at] = '0;
      for (int m = 0; m < 16; m++) begin
        int lane, word, beat, a, b, s;
        lane = m / 8;
        word = (m / 4) % 2;
        beat = m % 4;
        case (k)
          0: begin
            a = 1 + (5 * m + 3 * k) % 38;
            b = 1 + (a + 2 * m) % 38;
            if (b == a)
              b = 1 + a % 38;
            o.flips[at] |= flip(lane, word, beat, '{a, b});
          end
          1: begin
            a = (m < 6) ? 0 : 1 << ((m - 6) % 6);
            b = 1 << (m % 6);
            if (b == a)
              b = 1 << ((m + 1) % 6);
            o.flips[at] |= flip(lane, word, beat, '{a, b});
          end
          default: begin
            s = 39 + (m + 9 * lane) % 25;
            a = 1 + (7 * m) % 38;
            while ((a ^ s) == 0 || (a ^ s) > 38 || (a ^ s) == a)
              a = 1 + a % 38;
            if (m % 2 == 0)
              o.flips[at] |= flip(lane, word, beat, '{0, a, a ^ s});
            else begin
              b = 1 + (a + 11) % 38;
              while (b == a || (a ^ b ^ s) == 0 || (a ^ b ^ s) > 38 || (a ^ b ^ s) == a || (a ^ b ^ s) == b)
                b = 1 + b % 38;
              o.flips[at] |= flip(lane, word, beat, '{a, b, a ^ b ^ s});
            end
          end
        endcase
      end
      o.uncorr_beats[at] = 16;
      ops.push_back(o);
      reg_write(REG_OP_START, {7'h0, 1'b0, 7'(o.base), 9'd8, 8'd0});
      finish_group($sformatf("ECC burst of uncorrectable beats %0d", k), status);
      if (!status[3] || !status[8])
        fail($sformatf("STATUS 0x%08h after an uncorrectable burst: expected ABORTED and cause uncorrectable", status));
    end
    check_counters("ECC bursts of uncorrectable beats", 0);

    run_op("after ECC aborts", 0, 8, 0, 0);
    check_counters("after ECC aborts", 0);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] unused;
    op_rec o;
    int release_cycle;
    power_up();
    read_capability();
    host_traffic(10, 0);
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 12, 8, 8, 18'h9000);

    // rst_n right after a block RD, in mid-operation
    start_op(0, 12, 0, 0, 0, o);
    arm_reset_rd = u_check.block_rds + 20 + $urandom_range(0, 30);
    wait (rst_n === 1'b0);
    u_host.push_one(enc_pre(1, 0, 0, 0), cycle + 40, 1);
    wait (rst_n === 1'b1);
    release_cycle = cycle;

    // first cycle after the reset: a host REFab and a register request
    u_host.push_one(enc_ref(1, 0, 0), cycle + 1, 1);
    @(posedge core_clk);
    #(0.1 * period);
    reg_access(1, REG_BANK_MASK_HI, 32'hFFFFFFFF, 1, unused);
    reg_read(REG_BANK_MASK_HI, value);
    if (value != 32'hFFFFFFFF)
      fail($sformatf("BANK_MASK_HI 0x%08h after the write in the first cycle after rst_n", value));
    reg_read(REG_STATUS, status);
    if (status != 32'h4)
      fail($sformatf("STATUS 0x%08h after rst_n, expected the reset value 0x4", status));
    reg_read(REG_CORRECTED, value);
    if (value != 0)
      fail($sformatf("CORRECTED %0d after rst_n: a read from before the reset was decoded after it", value));
    reg_read(REG_BURSTS, value);
    if (value != 0)
      fail($sformatf("BURSTS %0d after rst_n", value));
    reg_read(REG_CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL 0x%08h after rst_n", value));
    wait_cycles(10);
    if (u_dram.pending())
      fail("bench: reads from before rst_n still pending at the lane pins");
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 4, 8, 8, 18'h9000);
    run_op("after rst_n with REFab", 0, 4, 0, 0);
    check_counters("after rst_n", 0);

    // rst_n with the block's rows left open in the DRAM
    write_vectors(0, 12, 8, 8, 18'hA000);
    start_op(0, 12, 32, 0, 0, o);
    wait_cycles(100 + $urandom_range(0, 80));
    #(real'($urandom_range(1, 99)) / 100.0 * period);
    core_reset(0);
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 6, 8, 8, 18'hA000);
    run_op("after rst_n with open rows", 0, 6, 32, 0);
    check_counters("after second rst_n", 0);

    // every reset together
    write_vectors(0, 12, 8, 8, 18'hB000);
    start_op(0, 12, 64, 0, 0, o);
    wait_cycles(100 + $urandom_range(0, 80));
    #(real'($urandom_range(1, 99)) / 100.0 * period);
    core_reset(1);
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 6, 8, 8, 18'hB000);
    run_op("after all resets", 0, 6, 64, 0);
    check_counters("after all resets", 0);
  endtask

  // LANE RESETS
  task automatic test_lane_reset();
    logic [31:0] status;
    op_rec o;
    int start;
    real spacing;
    power_up();
    read_capability();
    host_traffic(8, 0);
    u_dram.latency = '{$urandom_range(0, 4), $urandom_range(0, 4)};
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 4, 6, 8, 18'hC000);
    start = $urandom_range(0, 9);
    for (int k = 0; k < 12; k++) begin
      if (k % 4 == 3) begin
        // reset while no read is in flight: the operation starts during the hold and goes on
        lane_reset_request = 1 + (k / 4) % 3;
        lane_reset_delay = 0.1;
        wait_cycles(3);
        run_op($sformatf("lane reset %0d, no reads in flight", k), 0, 4, (11 * k) % 128, 0);
      end else begin
        hook_kind = 5;
        hook_seen = 0;
        hook_at = 3 + $urandom_range(0, 8);
        hook_lane = 1 + k % 3;
        hook_delay = (start + k) % 10;
        run_op($sformatf("lane reset %0d, lane mask %0d, %0d cycles after an RD", k, 1 + k % 3, (start + k) % 10),
               0, 4, (11 * k) % 128, 0);
      end
      wait_cycles(60);
      u_dram.latency = '{$urandom_range(0, 4), $urandom_range(0, 4)};
    end
    check_counters("lane resets", 0);

    // credits are back: a long operation runs at full rate
    u_dram.latency = '{4, 4};
    host_traffic(0, 0);
    write_vectors(0, 8, 8, 8, 18'hC800);
    start = block_rd_cycles.size();
    run_op("full rate after lane resets", 0, 8, 0, 0);
    spacing = rd_spacing(start + 16, start + 63);
    $display("NOTE after lane resets: %0.3f cycles a burst", spacing);
    if (spacing > 32.0 / real'(lanes) + 0.25 || spacing == 0.0)
      fail($sformatf("%0.3f cycles a burst after the lane resets: credits lost?", spacing));

    // all resets together
    start_op(0, 8, 32, 0, 0, o);
    wait_cycles(60 + $urandom_range(0, 60));
    core_reset(1);
    setup_ndp(32'h0, 32'hFFFFFFFF);
    write_vectors(0, 4, 6, 8, 18'hC000);
    run_op("after all resets", 0, 4, 0, 0);
    check_counters("lane resets, end", 0);
  endtask

  // RANDOM MIX
  task automatic test_random();
    logic [31:0] status;
    logic [31:0] t2;
    logic [63:0] mask;
    int groups;
    int loop_end;
    op_rec o, o2;
    // the groups keep to the default watchdog less 2,500 cycles, the refresh phase follows
    loop_end = cycle_base + max_cycles - 2500;
    if (!$test$plusargs("max_cycles="))
      max_cycles = 24000;
    power_up();
    read_capability();
    mask = {32'h0000FFFF, 32'h0};
    if ($urandom_range(0, 1))
      mask[63:32] = 32'hFFFFFFFF;
    u_dram.latency = '{$urandom_range(0, 4), $urandom_range(0, 4)};
    t2 = TIMING2_RESET;
    t2[7:0] = 8'($urandom_range(4, 6));
    t2[15:8] = 8'($urandom_range(8, 14));
    reg_write(REG_TIMING2, t2);
    host_traffic($urandom_range(0, 25), mask[63:48] == 16'h0);
    setup_ndp(mask[31:0], mask[63:32]);
    for (int i = 0; i < 32; i++)
      write_desc(i, 1, $urandom_range(0, mask[63:48] == 16'h0 ? 3 : 7), $urandom_range(0, 3),
                 $urandom_range(0, 18'h3FFFF), $urandom_range(0, 127), $urandom_range(1, 16));
    run_op("random, first", 0, 32, 0, 0);
    run_op("random, second", 0, 32, 64, 0);
    groups = 0;
    while (cycle < loop_end && groups < 12) begin
      int first, count, base;
      first = $urandom_range(0, 31);
      count = $urandom_range(1, 8);
      if (first + count > 32)
        count = 32 - first;
      base = $urandom_range(0, 1) * 64;
      if ($urandom_range(0, 99) < 30)
        host_traffic($urandom_range(0, 35), mask[63:48] == 16'h0);
      o = make_op(first, count, base, $urandom_range(0, 1));
      if ($urandom_range(0, 3) == 0) begin
        o.flips[0] = flip($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 3), '{$urandom_range(0, 38)});
        o.corr_beats[0] = 1;
      end
      ops.push_back(o);
      reg_write(REG_OP_START, {7'h0, o.accum, 7'(base), 9'(count), 8'(first)});
      if ($urandom_range(0, 1)) begin
        first = $urandom_range(0, 31);
        count = $urandom_range(1, 6);
        if (first + count > 32)
          count = 32 - first;
        start_op(first, count, 64 - base + 32 * $urandom_range(0, 0), $urandom_range(0, 1), 0, o2);
      end
      if ($urandom_range(0, 2) == 0) begin
        prepare_prefix(o);
        reads_during(o, 6);
        prefix_op = null;
      end
      finish_group($sformatf("random group %0d", groups), status);
      groups++;
    end
    host_traffic(0, 0);
    wait_cycles(30);
    check_counters("random", 0);
    refresh_phase();
  endtask

  // Refresh at every window of REFRESH while operations run, with host traffic on rank 0. The
  // first REFab comes with the block idle and sets the windows, since none is known before it.
  task automatic refresh_phase();
    logic [31:0] status;
    int first_op, from, to, during, check_errors;
    op_rec o, o2;
    host_traffic(12, 0);
    u_host.rand_split_pct = 0;      // clock 0 of every slot is free for the refresh commands
    first_op = ops.size();
    check_errors = u_check.errors;
    ref_trp = timing[0][23:16];
    reg_write(REG_REFRESH, {16'(REF_INTERVAL), 16'(REF_INTERVAL)});
    ref_next = cycle + 40;
    ref_on = 1;
    wait_cycles(60);
    from = cycle;
    start_op(0, 32, 0, 0, 0, o);
    finish_group("refresh, all vectors", status, 12000);
    if (status[3])
      fail($sformatf("refresh: STATUS 0x%08h shows an abort", status));
    start_op(0, 16, 0, 1, 0, o);
    start_op(16, 16, 64, 0, 0, o2);
    prepare_prefix(o);
    reads_during(o, 6);
    prefix_op = null;
    finish_group("refresh, two operations", status, 12000);
    if (status[3])
      fail($sformatf("refresh: STATUS 0x%08h shows an abort", status));
    to = cycle;
    ref_on = 0;
    wait_cycles(ref_trp + 20);
    reg_write(REG_REFRESH, 0);
    host_traffic(0, 0);
    wait_cycles(30);
    for (int i = first_op; i < ops.size(); i++)
      if (!ops[i].completed)
        fail($sformatf("refresh: op %0d did not complete", ops[i].index));
    during = 0;
    foreach (ref_slots[i])
      if (ref_slots[i] > from && ref_slots[i] < to)
        during++;
    if (during < 3)
      fail($sformatf("refresh: only %0d windows while operations ran", during));
    if (u_check.errors != check_errors)
      fail($sformatf("refresh: %0d DDR5 violations by the block", u_check.errors - check_errors));
    $display("NOTE refresh: interval %0d, %0d windows (%0d while operations ran), closest block ACT %0d and RD %0d slots before a PREab",
             REF_INTERVAL, ref_slots.size(), during, ref_act_gap, ref_rd_gap);
    check_counters("refresh", 0, 1);
  endtask

  // REFRESH GUARD AT ITS BOUNDS
  // The host refreshes rank 1 in every window as early as it may: PREab (or PREsb) 16 slots
  // before the window's slot W and REFab (or REFsb) tRP after it. The next window is that REF's
  // slot plus the offset, or W plus the interval when the host skips a window.
  localparam int GUARD_OFFSET = 1000;
  localparam int GUARD_EARLY = 16;     // E
  localparam int GUARD_DECISION = 3;   // claim register, commit and pin register

  typedef struct {
    int pre_slot;
    int ref_slot;
  } guard_refresh_t;

  typedef struct {
    int    offset;    // slot relative to W
    kind_t kind;      // K_NONE: the slot must stay unclaimed
    int    vector;
    string figure;
  } guard_probe_t;

  bit             guard_same_bank = 0;   // PREsb and REFsb of bank 0 in every group
  int             guard_next = 0;        // W of rank 1's next window
  bit             guard_skip[int];       // windows in which the host does not refresh
  guard_refresh_t guard_done[$];
  int             guard_shift = 0;       // +guard_shift=N moves every bound that the bench expects by N slots
  int             guard_cases = 0;

  // the case under way
  int             case_banks[$];
  int             case_bursts[$];
  guard_probe_t   case_probes[$];
  bit             case_has_run = 0;      // free slots from W + case_run_from up to the REF
  int             case_run_from = 0;
  string          case_run_figure;
  bit             case_skip = 0;         // the host skips the window before the case's own

  function automatic int guard_t_rp();
    return timing[0][23:16];
  endfunction

  function automatic void guard_tick();
    guard_refresh_t r;
    if (!guard_on || cycle != guard_next - GUARD_EARLY - 7)
      return;
    if (guard_skip.exists(guard_next)) begin
      guard_next += GUARD_OFFSET;
      return;
    end
    r.pre_slot = guard_next - GUARD_EARLY;
    r.ref_slot = r.pre_slot + guard_t_rp();
    u_host.push_fixed(guard_same_bank ? enc_pre(1, 2, 0, 0) : enc_pre(1, 0, 0, 0), r.pre_slot - 5);
    u_host.push_fixed(enc_ref(1, guard_same_bank, 0), r.ref_slot - 5);
    guard_done.push_back(r);
    guard_next = r.ref_slot + GUARD_OFFSET;
  endfunction

  // the first window at least lead slots ahead, with the host refreshing in the one before
  function automatic int guard_target(int lead);
    int w;
    w = guard_next;
    if (w - GUARD_EARLY - 7 - cycle < lead)
      w = w - GUARD_EARLY + guard_t_rp() + GUARD_OFFSET;
    return w;
  endfunction

  function automatic void case_reset();
    case_banks.delete();
    case_bursts.delete();
    case_probes.delete();
    case_has_run = 0;
    case_skip = 0;
  endfunction

  function automatic void case_vector(int bank, int bursts);
    case_banks.push_back(bank);
    case_bursts.push_back(bursts);
  endfunction

  function automatic void case_probe(int offset, kind_t kind, int vector, string figure = "");
    guard_probe_t p;
    p.offset = offset;
    p.kind = kind;
    p.vector = vector;
    p.figure = figure;
    case_probes.push_back(p);
  endfunction

  function automatic void case_free_run(int from, string figure);
    case_has_run = 1;
    case_run_from = from;
    case_run_figure = figure;
  endfunction

  function automatic int guard_find(int first, int slot);
    for (int i = first; i < guard_cmds.size(); i++)
      if (guard_cmds[i].slot == slot)
        return i;
    return -1;
  endfunction

  // The block's command in each free slot of a case: the expected one at a probe, none in a
  // refused run.
  function automatic void guard_judge(string where, int first, int w, int ref_slot);
    int i, b, t;
    cmd_t c;
    foreach (case_probes[p]) begin
      t = w + case_probes[p].offset;
      i = guard_find(first, t);
      b = case_banks[case_probes[p].vector];
      if (case_probes[p].kind == K_NONE) begin
        if (i >= 0)
          fail($sformatf("%s: slot %0d (W - %0d) carries %s, which the guard must refuse", where, t, w - t,
                         cmd_text(guard_cmds[i])));
        else if (case_probes[p].figure != "")
          $display("FIGURE %s %0d", case_probes[p].figure, w - t);
      end else if (i < 0)
        fail($sformatf("%s: no block command in free slot %0d (W - %0d), expected %s of bank %0d", where, t, w - t,
                       kind_name(case_probes[p].kind), b));
      else begin
        c = guard_cmds[i];
        if (c.kind != case_probes[p].kind || bank_of(c.rank, c.bg, c.ba) != b)
          fail($sformatf("%s: slot %0d (W - %0d) carries %s, expected %s of bank %0d", where, t, w - t, cmd_text(c),
                         kind_name(case_probes[p].kind), b));
        else if (c.kind == K_RD && case_bursts[case_probes[p].vector] == 1 && !c.ap)
          fail($sformatf("%s: slot %0d (W - %0d) carries %s, expected an RDA", where, t, w - t, cmd_text(c)));
        else if (case_probes[p].figure != "")
          $display("FIGURE %s %0d", case_probes[p].figure, w - t);
      end
    end
    if (case_has_run) begin
      b = 0;
      for (i = first; i < guard_cmds.size(); i++)
        if (guard_cmds[i].slot >= w + case_run_from && guard_cmds[i].slot <= ref_slot) begin
          if (b == 0)
            c = guard_cmds[i];
          b++;
        end
      if (b == 0)
        $display("FIGURE %s %0d", case_run_figure, -case_run_from);
      else
        fail($sformatf("%s: %s in slot %0d (W - %0d), inside the refused run from W - %0d (%0d block commands in the run)",
                       where, cmd_text(c), c.slot, w - c.slot, -case_run_from, b));
    end
  endfunction

  // One case in one window: the host fills every slot from now to the window's REF but the
  // case's free slots, then goes idle while the block finishes.
  task automatic guard_case(string where);
    logic [31:0] status;
    op_rec o;
    int w, pre_slot, ref_slot, first, acts, reads, reopen;
    cmd_t c;
    w = guard_target(500);
    if (case_skip) begin
      guard_skip[w] = 1;
      w += GUARD_OFFSET;
    end
    pre_slot = w - GUARD_EARLY;
    ref_slot = pre_slot + guard_t_rp();
    foreach (case_banks[i])
      write_desc(i, case_banks[i] / 32, (case_banks[i] / 4) % 8, case_banks[i] % 4, 18'h1000 + 64 * guard_cases + i,
                 (13 * guard_cases + 5 * i) % 128, case_bursts[i]);
    u_host.fill(cycle + 12, ref_slot);
    u_host.rand_pct = 30;
    foreach (case_probes[p])
      u_host.free_slot[w + case_probes[p].offset] = 1;
    if (case_has_run)
      for (int t = w + case_run_from; t < ref_slot; t++)
        if (t != pre_slot)
          u_host.free_slot[t] = 1;
    wait_cycles(12);
    first = guard_cmds.size();
    start_op(0, case_banks.size(), 0, 0, 0, o);
    wait_cycles(ref_slot + 2 - cycle);
    u_host.fill(0, -1);
    u_host.rand_pct = 0;
    finish_group(where, status, 4000);
    if (status[3] || !o.completed)
      fail($sformatf("%s: STATUS 0x%08h, the operation did not complete", where, status));
    guard_judge(where, first, w, ref_slot);

    // A vector that the window cut off is opened again after the refresh.
    foreach (case_banks[v]) begin
      acts = 0;
      reads = 0;
      reopen = 0;
      for (int i = first; i < guard_cmds.size(); i++) begin
        c = guard_cmds[i];
        if (bank_of(c.rank, c.bg, c.ba) != case_banks[v])
          continue;
        if (c.kind == K_RD && c.slot < pre_slot)
          reads++;
        if (c.kind == K_ACT) begin
          acts++;
          if (c.slot > ref_slot && reopen == 0)
            reopen = c.slot;
        end
      end
      if (reads < case_bursts[v] && reopen == 0)
        fail($sformatf("%s: vector %0d read %0d of %0d bursts before the window and was not opened again after it", where,
                       v, reads, case_bursts[v]));
      $display("NOTE %s: W %0d, vector %0d (bank %0d, %0d bursts): %0d read before the window, %0d ACTs%s", where, w, v,
               case_banks[v], case_bursts[v], reads, acts,
               reopen > 0 ? $sformatf(", opened again %0d slots after the REF", reopen - ref_slot) : "");
    end
    check_counters(where, 0, 1);
    guard_cases++;
  endtask

  // The sweep's PREpb of one unknown NDP bank, pending from NDP_EN on: in the one free slot
  // on the bound, or refused in every free slot past it up to the window.
  task automatic guard_sweep(string where, logic [31:0] mask_hi, bit on_bound, int pre);
    logic [31:0] status;
    int w, pre_slot, ref_slot, first, at_probe, past_window;
    cmd_t c;
    reg_read(REG_CONTROL, status);
    if (status[0]) begin
      reg_write(REG_CONTROL, 0);
      wait_released(400);
    end
    reg_write(REG_BANK_MASK_LO, 32'h0);
    reg_write(REG_BANK_MASK_HI, mask_hi);
    w = guard_target(300);
    pre_slot = w - GUARD_EARLY;
    ref_slot = pre_slot + guard_t_rp();
    u_host.fill(cycle + 12, ref_slot);
    u_host.rand_pct = 30;
    if (on_bound)
      u_host.free_slot[w - pre] = 1;
    else
      for (int t = w - pre + 1; t < ref_slot; t++)
        if (t != pre_slot)
          u_host.free_slot[t] = 1;
    wait_cycles(12);
    first = guard_cmds.size();
    reg_write(REG_CONTROL, 1);
    wait_cycles(ref_slot + 60 - cycle);
    u_host.fill(0, -1);
    u_host.rand_pct = 0;
    at_probe = 0;
    past_window = 0;
    for (int i = first; i < guard_cmds.size(); i++) begin
      c = guard_cmds[i];
      if (c.kind != K_PREPB)
        fail($sformatf("%s: %s, expected only the sweep's PREpb", where, cmd_text(c)));
      else if (on_bound && c.slot == w - pre)
        at_probe++;
      else if (c.slot > ref_slot)
        past_window++;
      else
        fail($sformatf("%s: %s in slot %0d (W - %0d), %s", where, cmd_text(c), c.slot, w - c.slot,
                       on_bound ? "outside the free slot" : "inside the refused run"));
    end
    if (on_bound && at_probe != 1)
      fail($sformatf("%s: no PREpb in free slot %0d (W - %0d)", where, w - pre, pre));
    else if (!on_bound && past_window != 1)
      fail($sformatf("%s: %0d PREpb after the REFsb, expected one", where, past_window));
    else if (on_bound)
      $display("FIGURE guard_pre_last_allowed %0d", pre);
    else
      $display("FIGURE guard_pre_first_refused %0d", pre - 1);
    $display("NOTE %s: W %0d, REFsb in slot %0d, %0d PREpb in the free slot, %0d after the REFsb", where, w, ref_slot,
             at_probe, past_window);
    check_counters(where, 0, 1);
  endtask

  task automatic test_refresh_guard(bit skipped);
    int s, rd, pre, act;
    if (!$test$plusargs("max_cycles="))
      max_cycles = 20000;
    void'($value$plusargs("guard_shift=%d", guard_shift));
    power_up();
    read_capability();
    s = 32 / lanes;
    rd = timing[1][7:0] + timing[0][23:16] + GUARD_EARLY + GUARD_DECISION + guard_shift;
    pre = timing[0][23:16] + GUARD_EARLY + GUARD_DECISION + guard_shift;
    act = timing[0][31:24] + timing[1][7:0] + timing[0][23:16] + GUARD_EARLY + GUARD_DECISION + guard_shift;
    $display("NOTE refresh guard: %0d lanes, S %0d, bounds RD %0d, PREpb %0d, ACT %0d + %0d B (bench shift %0d)", lanes,
             s, rd, pre, act, s, guard_shift);
    host_traffic(30, 0);
    u_host.rand_pct = 0;
    u_host.rand_split_pct = 0;
    guard_on = 1;
    reg_write(REG_REFRESH, {16'(GUARD_OFFSET), 16'(GUARD_OFFSET)});
    if (skipped) begin
      guard_skipped(rd, act, s);
      return;
    end

    // PREpb: the first refresh comes with NDP mode off and sets the windows. It and the next two
    // are PREsb and REFsb of bank 0, so that bank 1 of every group stays unknown, and the sweep
    // must precharge the NDP banks among them once NDP_EN rises.
    guard_same_bank = 1;
    guard_next = cycle + 60;
    wait (guard_done.size() == 1);
    wait_cycles(guard_done[0].ref_slot + 2 - cycle);
    reg_write(REG_RESULT_WINDOW, {1'b1, 7'h0, 18'(WINDOW_ROW), 6'd0});
    clear_counters();
    guard_sweep("refresh guard, PREpb on its bound", 32'h00000002, 1, pre);
    guard_sweep("refresh guard, PREpb past its bound", 32'h00000020, 0, pre);
    guard_same_bank = 0;

    // the cases' banks: bank 0 and 1 of every group of rank 1
    reg_write(REG_CONTROL, 0);
    wait_released(400);
    reg_write(REG_BANK_MASK_HI, 32'h33333333);
    reg_write(REG_CONTROL, 1);
    wait_cycles(80);

    // ACT of window entry 0
    case_reset();
    case_vector(bank_of(1, 0, 0), 4);
    case_probe(-(act + 4 * s), K_ACT, 0, "guard_act_last_allowed");
    guard_case("refresh guard, ACT on its bound");
    case_reset();
    case_vector(bank_of(1, 1, 0), 4);
    case_free_run(-(act + 4 * s) + 1, "guard_act_first_refused");
    guard_case("refresh guard, ACT past its bound");

    // ACT of window entry 1, while entry 0 waits for tRCD
    case_reset();
    case_vector(bank_of(1, 2, 0), 2);
    case_vector(bank_of(1, 3, 0), 3);
    case_probe(-(act + 5 * s) - 4, K_ACT, 0);
    case_probe(-(act + 5 * s), K_ACT, 1, "guard_act1_last_allowed");
    guard_case("refresh guard, ACT of entry 1 on its bound");
    case_reset();
    case_vector(bank_of(1, 4, 0), 2);
    case_vector(bank_of(1, 5, 0), 3);
    case_probe(-(act + 5 * s) - 3, K_ACT, 0);
    case_probe(-(act + 5 * s) + 1, K_NONE, 1, "guard_act1_first_refused");
    guard_case("refresh guard, ACT of entry 1 past its bound");

    // RD and RDA
    case_reset();
    case_vector(bank_of(1, 6, 0), 4);
    case_probe(-200, K_ACT, 0);
    case_probe(-rd, K_RD, 0, "guard_rd_last_allowed");
    guard_case("refresh guard, RD on its bound");
    case_reset();
    case_vector(bank_of(1, 7, 0), 4);
    case_probe(-200, K_ACT, 0);
    case_probe(-80, K_RD, 0);
    case_free_run(-rd + 1, "guard_rd_first_refused");
    guard_case("refresh guard, RD past its bound");
    case_reset();
    case_vector(bank_of(1, 0, 1), 1);
    case_probe(-200, K_ACT, 0);
    case_probe(-rd, K_RD, 0, "guard_rda_last_allowed");
    guard_case("refresh guard, RDA on its bound");

    guard_end();
  endtask

  task automatic guard_end();
    guard_on = 0;
    u_host.rand_pct = 0;
    wait_cycles(40);
    $display("NOTE refresh guard: %0d cases, %0d refreshes, %0d host fill NOPs", guard_cases, guard_done.size(),
             u_host.fill_sent);
  endtask

  // After a window in which the host does not refresh, the next window is one interval later.
  task automatic guard_skipped(int rd, int act, int s);
    guard_next = cycle + 60;
    wait (guard_done.size() == 1);
    wait_cycles(guard_done[0].ref_slot + 2 - cycle);
    setup_ndp(32'h0, 32'h33333333);
    wait_cycles(40);
    case_reset();
    case_vector(bank_of(1, 1, 1), 4);
    case_skip = 1;
    case_probe(-200, K_ACT, 0);
    case_probe(-rd, K_RD, 0, "guard_skip_rd_last_allowed");
    guard_case("refresh guard, RD on its bound after a skipped refresh");
    case_reset();
    case_vector(bank_of(1, 2, 1), 4);
    case_skip = 1;
    case_probe(-200, K_ACT, 0);
    case_free_run(-rd + 1, "guard_skip_rd_first_refused");
    guard_case("refresh guard, RD past its bound after a skipped refresh");
    case_reset();
    case_vector(bank_of(1, 3, 1), 4);
    case_skip = 1;
    case_free_run(-(act + 4 * s) + 1, "guard_skip_act_first_refused");
    guard_case("refresh guard, ACT past its bound after a skipped refresh");
    guard_end();
  endtask

  // TIMING AND BANK MASK SWEEP
  // The host keeps bank 0 (the result window), bank 1 of every rank 0 group and bank 2 of every
  // rank 1 group. Every other bank is NDP in some phase, so host and block share each group.
  logic [31:0] sweep_timing [4];

  function automatic bit sweep_host_bank(int b);
    return b == 0 || (b < 32 && b % 4 == 1) || (b >= 32 && b % 4 == 2);
  endfunction

  task automatic sweep_host(int pct, int split_pct, int pre_pct, int write_pct);
    u_host.rand_banks.delete();
    for (int b = 1; b < 64; b++)
      if (sweep_host_bank(b))
        u_host.rand_banks.push_back(b);
    u_host.rand_pct = pct;
    u_host.rand_split_pct = split_pct;
    u_host.rand_pre_pct = pre_pct;
    u_host.rand_write_pct = write_pct;
  endtask

  // Keeps the DDR5 order of the rules: tRAS >= tRCD, tCCD_L >= tCCD_S, tRRD_L >= tRRD_S,
  // tFAW >= 4 tRRD_S, tWTR_L >= tWTR_S and a read-to-write turnaround of at least tCCD_L.
  // tCCD_L stays at 4 or more, since a result read needs its two cycles on res_data before the
  // next one. CL and tRFC keep their reset values.
  function automatic void random_timing(bit long_rows, bit wide_groups, bit long_columns);
    int rcd, rp, ras, rtp, ccd_s, ccd_l, rrd_s, rrd_l, faw, wtr_s, wtr_l, wr, rtw;
    rcd = long_rows ? $urandom_range(129, 160) : $urandom_range(6, 40);
    rp = long_rows ? $urandom_range(129, 160) : $urandom_range(6, 40);
    ras = rcd + $urandom_range(0, 40);
    rtp = $urandom_range(4, 12);
    wr = $urandom_range(8, 40);
    ccd_s = $urandom_range(2, wide_groups ? 6 : 3);
    ccd_l = ((ccd_s > 4) ? ccd_s : 4) + $urandom_range(0, wide_groups ? 6 : 2);
    if (long_columns) begin
      ccd_s = $urandom_range(2, 3);
      ccd_l = $urandom_range(14, 20);
    end
    rrd_s = $urandom_range(wide_groups ? 5 : 2, wide_groups ? 8 : 3);
    rrd_l = rrd_s + $urandom_range(0, 3);
    faw = 4 * rrd_s + $urandom_range(0, 12);
    wtr_s = $urandom_range(2, 6);
    wtr_l = wtr_s + $urandom_range(0, 8);
    rtw = ccd_l + $urandom_range(0, 3);
    sweep_timing[0] = {8'(ras), 8'(rp), 8'(rcd), TIMING0_RESET[7:0]};
    sweep_timing[1] = {8'(rrd_s), 8'(ccd_l), 8'(ccd_s), 8'(rtp)};
    sweep_timing[2] = {8'(wr), 8'(wtr_l), 8'(faw), 8'(rrd_l)};
    sweep_timing[3] = {8'h00, TIMING3_RESET[23:16], 8'(rtw), 8'(wtr_s)};
  endfunction

  // The host word is chosen five cycles ahead of its slot, so its traffic pauses while the
  // timing changes.
  task automatic write_sweep_timing();
    int pct;
    pct = u_host.rand_pct;
    u_host.rand_pct = 0;
    wait_cycles(8);
    for (int i = 0; i < 4; i++)
      reg_write(REG_TIMING0 + 16'(4 * i), sweep_timing[i]);
    wait_cycles(8);
    u_host.rand_pct = pct;
  endtask

  // Ends NDP mode and waits for RELEASED. The timing registers change only after the longest
  // timer has run out, so that no command of the last phase is judged by the new values.
  task automatic sweep_release(string where);
    logic [31:0] status;
    reg_read(REG_CONTROL, status);
    if (status[0]) begin
      reg_write(REG_CONTROL, 0);
      wait_released(3000);
    end
    wait_cycles(260);
    check_counters(where, 0);
  endtask

  // Each NDP bank once in random order, or twice in a row with different rows, then pairs of
  // vectors on one bank.
  task automatic sweep_vectors(logic [63:0] mask, bit twice, int pairs, int max_bursts, output int singles);
    int banks[$];
    int n;
    for (int b = 0; b < 64; b++)
      if (mask[b])
        banks.push_back(b);
    banks.shuffle();
    n = 0;
    foreach (banks[i])
      for (int k = 0; k <= int'(twice); k++) begin
        write_desc(n, banks[i] / 32, (banks[i] / 4) % 8, banks[i] % 4, $urandom_range(0, 18'h3FFFF),
                   $urandom_range(0, 127), $urandom_range(1, max_bursts));
        n++;
      end
    singles = n;
    for (int i = 0; i < 2 * pairs; i++) begin
      int b;
      b = banks[(i / 2) % banks.size()];
      write_desc(n, b / 32, (b / 4) % 8, b % 4, $urandom_range(0, 18'h3FFFF), $urandom_range(0, 127),
                 $urandom_range(1, 4));
      n++;
    end
  endtask

  task automatic sweep_phase(string where, logic [63:0] mask, bit long_rows, bit wide_groups, bit twice, int pairs,
                            bit long_columns = 0);
    logic [31:0] status;
    int singles, first, count;
    op_rec o, o2;
    random_timing(long_rows, wide_groups, long_columns);
    write_sweep_timing();
    $display("NOTE %s: TIMING0 to 3 0x%08h 0x%08h 0x%08h 0x%08h, BANK_MASK 0x%016h", where, sweep_timing[0],
             sweep_timing[1], sweep_timing[2], sweep_timing[3], mask);
    u_dram.latency = '{$urandom_range(0, 4), $urandom_range(0, 4)};
    setup_ndp(mask[31:0], mask[63:32]);
    sweep_vectors(mask, twice, pairs, (long_rows || twice) ? 2 : 6, singles);
    run_op($sformatf("%s, every bank", where), 0, singles, 0, $urandom_range(0, 1) && rows_known(0, singles, 0), 12000);

    // one or two operations on the pairs, with result reads now and then
    first = singles;
    while (first < singles + 2 * pairs) begin
      count = $urandom_range(2, 6);
      if (first + count > singles + 2 * pairs)
        count = singles + 2 * pairs - first;
      o = make_op(first, count, 0, $urandom_range(0, 1) && rows_known(first, count, 0));
      if ($urandom_range(0, 3) == 0) begin
        o.flips[0] = flip($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 3), '{$urandom_range(0, 38)});
        o.corr_beats[0] = 1;
      end
      ops.push_back(o);
      reg_write(REG_OP_START, {7'h0, o.accum, 7'd0, 9'(count), 8'(first)});
      first += count;
      if (first < singles + 2 * pairs && $urandom_range(0, 1)) begin
        count = $urandom_range(1, 4);
        if (first + count > singles + 2 * pairs)
          count = singles + 2 * pairs - first;
        start_op(first, count, 64, $urandom_range(0, 1) && rows_known(first, count, 64), 0, o2);
        first += count;
      end
      if ($urandom_range(0, 2) == 0) begin
        prepare_prefix(o);
        reads_during(o, 4);
        prefix_op = null;
      end
      finish_group($sformatf("%s, pairs", where), status, 12000);
    end

    // NDP mode off while an operation reads
    o = make_op(0, singles, 0, 0);
    ops.push_back(o);
    reg_write(REG_OP_START, {7'h0, 1'b0, 7'd0, 9'(singles), 8'd0});
    wait_cycles($urandom_range(30, 200));
    if (o.next + 4 < o.size()) begin
      o.ndp_off_hit = 1;
      reg_write(REG_CONTROL, 0);
      wait_released(3000);
    end
    finish_group($sformatf("%s, NDP_EN fall", where), status, 12000);
    sweep_release(where);
  endtask

  // The host reads one bank of group g now and then, while each operation reads one burst in
  // group g and then four in group h. With tCCD_L = 16, a host RD that lands after the block has
  // moved on to group h still breaks tCCD_L against the burst in group g, and must abort the
  // operation.
  task automatic sweep_columns();
    logic [63:0] mask;
    int g, h;
    g = $urandom_range(0, 7);
    h = (g + $urandom_range(1, 7)) % 8;
    sweep_timing[0] = TIMING0_RESET;
    sweep_timing[1] = {TIMING1_RESET[31:24], 8'd16, 8'd2, TIMING1_RESET[7:0]};
    sweep_timing[2] = TIMING2_RESET;
    sweep_timing[3] = {TIMING3_RESET[31:16], 8'd16, TIMING3_RESET[7:0]};
    sweep_host(0, 50, 0, 0);
    write_sweep_timing();
    u_host.rand_banks.delete();
    u_host.rand_banks.push_back(32 + 4 * g + 2);
    u_host.rand_pct = 5;
    mask = '0;
    for (int b = 32; b < 64; b++)
      mask[b] = !sweep_host_bank(b);
    setup_ndp(mask[31:0], mask[63:32]);
    for (int k = 0; k < 8; k++) begin
      write_desc(2 * k, 1, g, 0, 18'h500 + k, 8 * k, 1);
      write_desc(2 * k + 1, 1, h, 1, 18'h600 + k, 8 * k + 3, 4);
    end
    for (int k = 0; k < 8; k++)
      run_op($sformatf("tCCD_L against the older RD, op %0d", k), 2 * k, 2, 0, 0, 6000);
    u_host.rand_pct = 0;
    sweep_release("tCCD_L against the older RD");
  endtask

  // A vector on a host bank never draws a command; its operation waits there until NDP mode ends.
  task automatic sweep_foreign();
    logic [31:0] status;
    logic [63:0] mask;
    op_rec o;
    int group;
    sweep_host(0, 50, 15, 25);
    wait_cycles(40);
    group = $urandom_range(0, 7);
    mask = '0;
    for (int b = 32; b < 64; b++)
      mask[b] = !sweep_host_bank(b);
    u_host.push_one(enc_pre(1, 1, group, 2), cycle, 1);
    setup_ndp(mask[31:0], mask[63:32]);
    write_desc(0, 1, (group + 1) % 8, 0, 18'h1111, 9, 6);
    write_desc(1, 1, (group + 2) % 8, 1, 18'h2222, 17, 6);
    write_desc(2, 1, group, 2, 18'h3333, 25, 4);
    write_desc(3, 1, (group + 3) % 8, 3, 18'h4444, 33, 4);
    o = make_op(0, 4, 0, 0);
    ops.push_back(o);
    reg_write(REG_OP_START, {7'h0, 1'b0, 7'd0, 9'd4, 8'd0});
    for (int i = 0; i < 40 && o.next < 12; i++)
      wait_cycles(50);
    wait_cycles(300);
    if (o.next != 12)
      fail($sformatf("vector on host bank %0d: the operation read %0d bursts, expected the 12 before it", 32 + 4 * group + 2,
                     o.next));
    o.ndp_off_hit = 1;
    reg_write(REG_CONTROL, 0);
    wait_released(3000);
    finish_group("vector on a host bank", status, 2000);
    if (!status[3])
      fail($sformatf("STATUS 0x%08h: the operation that waits on a host bank was not aborted by the fall of NDP_EN", status));
    sweep_release("vector on a host bank");
  endtask

  task automatic test_timing();
    logic [63:0] all_banks;
    logic [63:0] rank0;
    logic [63:0] rank1;
    logic [63:0] mask;
    int phase;
    bit long_rows;
    if (!$test$plusargs("max_cycles="))
      max_cycles = 100000;
    power_up();
    read_capability();
    for (int b = 0; b < 64; b++)
      all_banks[b] = !sweep_host_bank(b);
    rank0 = {32'h0, all_banks[31:0]};
    rank1 = {all_banks[63:32], 32'h0};
    // light host reads only, so that the operation over every bank runs to its end
    sweep_host(4, 60, 30, 0);
    sweep_phase("rows beyond 128 cycles, every bank", all_banks, 1, 0, 0, 4);
    sweep_host($urandom_range(20, 35), 60, 40, 40);
    sweep_phase("group timers above 4, every bank twice", all_banks, 0, 1, 1, 4);
    sweep_host($urandom_range(25, 35), 50, 30, 5);
    sweep_phase("tCCD_L above 13, every bank twice", all_banks, 0, 0, 1, 4, 1);
    sweep_foreign();
    sweep_columns();

    phase = 0;
    while (cycle - cycle_base < max_cycles - 12000 && phase < 14) begin
      case (phase % 4)
        0: mask = rank0;
        1: mask = rank1;
        2: begin
          mask = all_banks & {$urandom, $urandom};
          if ($countones(mask) < 4)
            mask = all_banks;
        end
        default: mask = all_banks;
      endcase
      sweep_host($urandom_range(0, 35), $urandom_range(30, 80), $urandom_range(15, 45), $urandom_range(10, 50));
      long_rows = $urandom_range(0, 2) == 0;
      sweep_phase($sformatf("phase %0d", phase), mask, long_rows, $urandom_range(0, 1), !long_rows, 4);
      phase++;
    end
    host_traffic(0, 0);
    wait_cycles(30);
  endtask

  `include "ndp_tb_directed.sv"

  // TEST START
  // The refresh records, the guard's windows, the hooks and the host's settings belong to one
  // test, and the cycle process draws from the test's own seed again.
  task automatic test_start();
    ref_on = 0;
    ref_next = 0;
    ref_pre_slot.delete();
    ref_slots.delete();
    ref_act_gap = 1 << 30;
    ref_rd_gap = 1 << 30;
    guard_on = 0;
    guard_same_bank = 0;
    guard_next = 0;
    guard_skip.delete();
    guard_done.delete();
    guard_cmds.delete();
    guard_cases = 0;
    case_reset();
    hook_kind = 0;
    hook_seen = 0;
    hook_fired_cycle = -1;
    arm_reset_rd = -1;
    prefix_op = null;
    lane_events.delete();
    u_dram.latency = '{0, 0};
    u_host.rand_banks.delete();
    u_host.rand_pct = 0;
    u_host.rand_write_pct = 25;
    u_host.rand_act_pct = 30;
    u_host.rand_pre_pct = 15;
    u_host.rand_other_pct = 4;
    u_host.rand_split_pct = 50;
    u_host.fill(0, -1);
    u_host.fixed.delete();
    tick_seeded = 0;
  endtask

  // The DRAM keeps its rows across rst_n, and so does the host's own bank state. A test expects
  // every bank closed and every timing of earlier commands run out, as after power-up, so the
  // host stops its random traffic, closes both ranks and waits out the longest timing field
  // before the next test.
  task automatic close_banks(string next);
    u_host.rand_pct = 0;
    u_host.push_one(enc_pre(0, 0, 0, 0), cycle, 1);
    u_host.push_one(enc_pre(1, 0, 0, 0), cycle, 1);
    window_open = 0;
    wait_script(400);
    if (!u_host.idle())
      fail($sformatf("the host could not close its rows before test %s", next));
    wait_cycles(256);
  endtask

  // MAIN
  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "host1n":     test_host1n();
      "cancel":     test_cancel();
      "late":       test_late();
      "ownership":  test_ownership();
      "results":    test_results();
      "ecc":        test_ecc();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "random":     test_random();
      "timing":     test_timing();
      "refresh_guard": test_refresh_guard(0);
      "refresh_skip": test_refresh_guard(1);
      "late_banks": test_late_banks();
      "late_group": test_late_group();
      "released":   test_released();
      "predictor":  test_predictor();
      "held_half":  test_held_half();
      "capture_mode": test_capture_mode();
      "sweep_refresh": test_sweep_refresh();
      "guarded_writes": test_guarded_writes();
      "abort_waiting": run_own_process(OWN_ABORT_WAITING);
      "host_act_waiting": run_own_process(OWN_HOST_ACT_WAITING);
      "reset_released": run_own_process(OWN_RESET_RELEASED);
      "released_last_act": run_own_process(OWN_RELEASED_LAST_ACT);
      "refresh_bursts": run_own_process(OWN_REFRESH_BURSTS);
      "late_rrd_history": run_own_process(OWN_LATE_RRD_HISTORY);
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Sign-off takes a limited number of runs, so one run may chain tests, separated by commas.
  // Each test after the first starts from its own reset and takes the next seed.
  initial begin : main
    string tests [$];
    int    start;
    void'($value$plusargs("test=%s", test));
    seed = plus_seed();
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    late_per_command = $test$plusargs("late_per_command");
    u_result.trace = trace;
    u_check.trace = trace;
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[k]) begin
      // the bench's view of the block starts afresh, as after a reset in a test
      if (k > 0) begin
        core_reset(1);
        wait_cycles(20);
        close_banks(tests[k]);
      end
      max_cycles = 12000;
      void'($value$plusargs("max_cycles=%d", max_cycles));
      cycle_base = cycle;
      seed = plus_seed() + k;
      void'($urandom(seed));
      test_start();
      $display("NOTE test %s, seed %0d, period %0.3f ns", tests[k], seed, plus_period());
      run_test(tests[k]);
    end
    wait_cycles(20);
    finish();
  end

endmodule
