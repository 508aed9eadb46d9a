// Register block testbench: asynchronous four-phase host with random delays against the register table.
module tb_ndp_regs #(
  parameter logic [7:0] METAL_REVISION = 8'h01  // what the revision ties must read
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime     CORE_PERIOD     = 1.25ns;
  localparam int          NUM_LANES       = 8;
  localparam logic [23:0] CAPABILITY_LOW  = 24'h14_0108;
  localparam logic [31:0] CAPABILITY_WORD = {METAL_REVISION, CAPABILITY_LOW};

  // CLOCK AND RESET
  logic clk       = 1'b0;
  logic rst_n_pin = 1'b0;
  logic rst_n;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  ndp_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // DEVICE UNDER TEST
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        desc_req  = 1'b0;
  logic [7:0]  desc_addr = '0;
  logic [63:0] desc_rdata;

  logic        op_start;
  logic [7:0]  op_first;
  logic [8:0]  op_count;
  logic [6:0]  op_base;
  logic        op_accum;
  logic        overrun_mode = 1'b0;
  logic        test_enable  = 1'b0;

  logic        ndp_en;
  logic [63:0] bank_mask;
  logic [7:0]  timing [15];
  logic [15:0] ref_interval;
  logic [15:0] ref_offset;
  logic        res_en;
  logic [5:0]  res_bank;
  logic [17:0] res_row;

  logic        busy         = 1'b0;
  logic        pending      = 1'b0;
  logic        released     = 1'b1;
  logic        op_done      = 1'b0;
  logic        op_abort     = 1'b0;
  logic [3:0]  abort_cause  = '0;
  logic [3:0]  corr_inc     = '0;
  logic [3:0]  uncorr_inc   = '0;
  logic [2:0]  conflict_inc = '0;      // late host commands of one host word
  logic        protocol_inc = 1'b0;
  logic        cancel_inc   = 1'b0;
  logic        burst_inc    = 1'b0;

  ndp_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .rst_n_pin    (rst_n_pin),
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
    .op_overrun   (op_start && overrun_mode),
    .ndp_en       (ndp_en),
    .bank_mask    (bank_mask),
    .t_cl         (timing[0]),
    .t_rcd        (timing[1]),
    .t_rp         (timing[2]),
    .t_ras        (timing[3]),
    .t_rtp        (timing[4]),
    .t_ccd_s      (timing[5]),
    .t_ccd_l      (timing[6]),
    .t_rrd_s      (timing[7]),
    .t_rrd_l      (timing[8]),
    .t_faw        (timing[9]),
    .t_wtr_l      (timing[10]),
    .t_wr         (timing[11]),
    .t_wtr_s      (timing[12]),
    .t_rtw        (timing[13]),
    .t_rfc        (timing[14]),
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

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("%t FAIL %s", $realtime, message);
      end
    end
  endtask

  // HOST
  // Each access measures reg_req rise to reg_ack rise in core periods.
  real     cycles_min      = 1000.0;
  real     cycles_max      = 0.0;
  real     cycles_max_free = 0.0;
  int      accesses        = 0;
  bit      memory_contended = 1'b0;
  bit      across_reset     = 1'b0;

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    realtime start;
    real     cycles;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    #(0.001ns * $urandom_range(3000, 0));
    reg_req = 1'b1;
    start   = $realtime;
    while (reg_ack !== 1'b1 && $realtime - start < 200ns) begin
      @(reg_ack or clk);
    end
    cycles = ($realtime - start) / CORE_PERIOD;
    check(reg_ack === 1'b1, $sformatf("no reg_ack for address %h", address));
    check(cycles >= 6.0, $sformatf("reg_ack after %.2f cycles", cycles));
    if (!across_reset) begin
      check(cycles <= (memory_contended ? 12.0 : 8.0), $sformatf("reg_ack after %.2f cycles", cycles));
      if (cycles < cycles_min) begin
        cycles_min = cycles;
      end
      if (cycles > cycles_max) begin
        cycles_max = cycles;
      end
      if (!memory_contended && cycles > cycles_max_free) begin
        cycles_max_free = cycles;
      end
    end
    #(0.001ns * $urandom_range(2000, 0));
    read_data = reg_rdata;
    reg_req   = 1'b0;
    start = $realtime;
    while (reg_ack !== 1'b0 && $realtime - start < 200ns) begin
      @(reg_ack or clk);
    end
    check(reg_ack === 1'b0, "reg_ack stuck high");
    #(0.001ns * $urandom_range(3000, 0));
    reg_we    = $urandom_range(1, 0);
    reg_addr  = $urandom();
    reg_wdata = $urandom();
    accesses++;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] want, string name);
    logic [31:0] value;
    host_access(1'b0, address, 32'd0, value);
    check(value === want, $sformatf("%s reads %h, want %h", name, value, want));
  endtask

  // OPERATION QUEUE MODEL
  // Descriptor reads come in runs of at most three cycles, so that a register
  // access to the memory waits no more than three.
  logic [63:0] descriptors [256];
  bit          written     [256];
  int          queue_reads = 0;
  int          op_starts   = 0;
  bit          queue_on    = 1'b0;
  int          run         = 0;
  logic [7:0]  last_addr;
  bit          last_req    = 1'b0;
  int          busy_index  = -1;

  always @(posedge clk) begin
    if (last_req && (busy_index < 0 || last_addr != 8'(busy_index)) && written[last_addr]) begin
      check(desc_rdata === descriptors[last_addr],
            $sformatf("descriptor %0d read %h, want %h", last_addr, desc_rdata, descriptors[last_addr]));
      queue_reads++;
    end
    last_req  = desc_req;
    last_addr = desc_addr;
    if (op_start === 1'b1) begin
      op_starts++;
    end
    #0.2ns;
    if (queue_on && run < 3 && $urandom_range(3, 0) != 0) begin
      desc_req  <= 1'b1;
      desc_addr <= $urandom();
      run++;
    end else begin
      desc_req <= 1'b0;
      run = 0;
    end
  end

  // ACK WATCH
  always @(posedge clk) begin
    #0.1ns;
    if (!rst_n_pin) begin
      check(reg_ack === 1'b0, "reg_ack high while rst_n is low");
    end
  end

  // COUNTER DRIVE
  bit      counting   = 1'b0;
  longint  sums [6];

  always @(posedge clk) begin
    #0.2ns;
    if (counting) begin
      corr_inc     = 4'($urandom_range(8, 0));
      uncorr_inc   = 4'($urandom_range(8, 0));
      conflict_inc = 3'($urandom_range(4, 0));
      protocol_inc = $urandom_range(1, 0);
      cancel_inc   = $urandom_range(1, 0);
      burst_inc    = $urandom_range(1, 0);
      sums[0]     += corr_inc;
      sums[1]     += uncorr_inc;
      sums[2]     += conflict_inc;
      sums[3]     += protocol_inc;
      sums[4]     += cancel_inc;
      sums[5]     += burst_inc;
    end else begin
      corr_inc     = '0;
      uncorr_inc   = '0;
      conflict_inc = '0;
      protocol_inc = 1'b0;
      cancel_inc   = 1'b0;
      burst_inc    = 1'b0;
    end
  end

  localparam logic [15:0] COUNTER_ADDR [6] = '{16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050, 16'h0054};

  task automatic pulse(ref logic signal);
    @(posedge clk);
    #0.3ns;
    signal = 1'b1;
    @(posedge clk);
    #0.3ns;
    signal = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [31:0] data;
    int          starts;

    // Reset values
    repeat (64) @(posedge clk);
    #0.4ns;
    rst_n_pin = 1'b1;

    // A request in the first cycle after reset is served
    @(posedge clk);
    #0.1ns;
    expect_register(16'h0000, CAPABILITY_WORD, "CAPABILITY");
    expect_register(16'h0004, 32'h0000_0000, "CONTROL");
    expect_register(16'h0008, 32'h0000_0004, "STATUS");
    expect_register(16'h000C, 32'h0000_0000, "BANK_MASK_LO");
    expect_register(16'h0010, 32'h0000_0000, "BANK_MASK_HI");
    expect_register(16'h0014, 32'h0000_0000, "OP_START");
    expect_register(16'h0018, 32'h0000_0000, "RESULT_WINDOW");
    expect_register(16'h001C, 32'h0000_0000, "REFRESH");
    expect_register(16'h0020, 32'h1A0E_0E0E, "TIMING0");
    expect_register(16'h0024, 32'h0204_0206, "TIMING1");
    expect_register(16'h0028, 32'h1808_0804, "TIMING2");
    expect_register(16'h002C, 32'h00EC_0402, "TIMING3");
    for (int counter = 0; counter < 6; counter++) begin
      expect_register(COUNTER_ADDR[counter], 32'd0, "counter");
    end
    expect_register(16'h0100, 32'h0000_0000, "DESC_ADDR");
    expect_register(16'h0108, 32'h0000_0000, "DESC_HI");
    check(timing[0] == 8'h0E && timing[3] == 8'h1A && timing[14] == 8'hEC, "timing outputs at reset");

    // Metal revision
    host_access(1'b0, 16'h0000, 32'd0, value);
    check(value[31:24] === METAL_REVISION,
          $sformatf("CAPABILITY metal revision reads %h, want %h", value[31:24], METAL_REVISION));
    check(value[23:0] === CAPABILITY_LOW,
          $sformatf("CAPABILITY below the metal revision reads %h, want %h", value[23:0], CAPABILITY_LOW));
    for (int index = 0; index < 8; index++) begin
      check(u_dut.metal_revision[index] === METAL_REVISION[index],
            $sformatf("metal revision bit %0d is %b at the tie, want %b", index, u_dut.metal_revision[index],
                      METAL_REVISION[index]));
    end
    $display("tb_ndp_regs: CAPABILITY reads %h, metal revision %h", value, value[31:24]);

    // Read and write registers
    for (int round = 0; round < 20; round++) begin
      data = $urandom();
      write_register(16'h0004, data);
      expect_register(16'h0004, {31'd0, data[0]}, "CONTROL");
      check(ndp_en == data[0], "ndp_en output");
      data = $urandom();
      write_register(16'h000C, data);
      expect_register(16'h000C, data, "BANK_MASK_LO");
      check(bank_mask[31:0] == data, "bank_mask low output");
      data = $urandom();
      write_register(16'h0010, data);
      expect_register(16'h0010, data, "BANK_MASK_HI");
      check(bank_mask[63:32] == data, "bank_mask high output");
      data = $urandom();
      write_register(16'h0018, data);
      expect_register(16'h0018, data & 32'h80FF_FFFF, "RESULT_WINDOW");
      check(res_bank == data[5:0] && res_row == data[23:6] && res_en == data[31], "result window outputs");
      data = $urandom();
      write_register(16'h001C, data);
      expect_register(16'h001C, data, "REFRESH");
      check(ref_interval == data[15:0] && ref_offset == data[31:16], "refresh outputs");
      for (int index = 0; index < 4; index++) begin
        data = $urandom();
        write_register(16'h0020 + 16'(4 * index), data);
        expect_register(16'h0020 + 16'(4 * index), (index == 3) ? (data & 32'h00FF_FFFF) : data, "TIMING");
        for (int field = 0; field < 4; field++) begin
          if (4 * index + field < 15) begin
            check(timing[4 * index + field] == data[8 * field +: 8], "timing output");
          end
        end
      end
    end

    // Read-only and unlisted addresses
    write_register(16'h0000, 32'hFFFF_FFFF);
    expect_register(16'h0000, CAPABILITY_WORD, "CAPABILITY after write");
    write_register(16'h0004, 32'd0);
    write_register(16'h0008, 32'hFFFF_FFFF);
    expect_register(16'h0008, 32'h0000_0004, "STATUS after write");
    write_register(16'h000C, 32'h1234_5678);
    for (int round = 0; round < 20; round++) begin
      logic [15:0] address;
      do begin
        address = $urandom();
      end while (address inside {16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018,
                                 16'h001C, 16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0040, 16'h0044,
                                 16'h0048, 16'h004C, 16'h0050, 16'h0054, 16'h0100, 16'h0104, 16'h0108});
      write_register(address, $urandom());
      expect_register(address, 32'd0, "unlisted address");
    end
    expect_register(16'h000C, 32'h1234_5678, "BANK_MASK_LO after unlisted writes");

    // Operation start and overrun
    starts = op_starts;
    for (int round = 0; round < 10; round++) begin
      data = $urandom();
      write_register(16'h0014, data);
      check(op_starts == starts + 1, "one op_start pulse per OP_START write");
      starts = op_starts;
      check(op_first == data[7:0] && op_count == data[16:8] && op_base == data[23:17] && op_accum == data[24],
            "op_start fields");
    end
    expect_register(16'h0008, 32'h0000_0004, "STATUS before overrun");
    overrun_mode = 1'b1;
    write_register(16'h0014, 32'h0000_0100);
    overrun_mode = 1'b0;
    expect_register(16'h0008, 32'h0000_0014, "STATUS.OVERRUN set");
    write_register(16'h0014, 32'h0000_0100);
    expect_register(16'h0008, 32'h0000_0014, "STATUS.OVERRUN sticky");
    write_register(16'h0004, 32'd1);
    expect_register(16'h0008, 32'h0000_0004, "STATUS.OVERRUN cleared by CONTROL");

    // Status levels, aborts and completions
    busy     = 1'b1;
    pending  = 1'b1;
    released = 1'b0;
    expect_register(16'h0008, 32'h0000_0003, "STATUS levels");
    abort_cause = 4'b0100;
    pulse(op_abort);
    expect_register(16'h0008, 32'h0000_040B, "STATUS after abort");
    pulse(op_done);
    pulse(op_done);
    expect_register(16'h0008, 32'h0002_0003, "STATUS after completions");
    abort_cause = 4'b1000;
    pulse(op_abort);
    busy     = 1'b0;
    pending  = 1'b0;
    released = 1'b1;
    expect_register(16'h0008, 32'h0002_080C, "STATUS after lane reset abort");

    // The queue drops BUSY at the edge that raises op_done, and the status
    // word must change at one edge
    busy     = 1'b1;
    released = 1'b0;
    repeat (2) @(posedge clk);
    #0.3ns;
    busy    = 1'b0;
    op_done = 1'b1;
    #0.1ns;
    for (int step = 0; step < 4; step++) begin
      check(u_dut.status[0] || (u_dut.status[31:16] == 16'd3),
            $sformatf("STATUS.BUSY and the completed count change together, step %0d: 0x%08h",
                      step, u_dut.status));
      @(posedge clk);
      #0.3ns;
      op_done = 1'b0;
    end
    check(u_dut.status[31:16] == 16'd3 && !u_dut.status[3], "completion counted and ABORTED cleared");
    busy = 1'b1;
    repeat (2) @(posedge clk);
    #0.3ns;
    busy        = 1'b0;
    abort_cause = 4'b0100;
    op_abort    = 1'b1;
    #0.1ns;
    for (int step = 0; step < 4; step++) begin
      check(u_dut.status[0] || u_dut.status[10], $sformatf("STATUS.BUSY falls with the abort cause, step %0d", step));
      @(posedge clk);
      #0.3ns;
      op_abort = 1'b0;
    end
    released = 1'b1;

    // Status held with the gates open
    // In capture mode the status gate clocks every cycle, so the abort cause must be kept by the
    // register's own hold and not by the gate.
    test_enable = 1'b1;
    repeat (4) @(posedge clk);
    expect_register(16'h0008, 32'h0003_040C, "STATUS keeps the abort cause with the gates open");
    pulse(op_done);
    expect_register(16'h0008, 32'h0004_0004, "STATUS after a completion with the gates open");
    test_enable = 1'b0;

    // Counters count, clear on write and saturate
    for (int counter = 0; counter < 6; counter++) begin
      sums[counter] = 0;
    end
    counting = 1'b1;
    repeat (300) @(posedge clk);
    counting = 1'b0;
    repeat (2) @(posedge clk);
    for (int counter = 0; counter < 6; counter++) begin
      expect_register(COUNTER_ADDR[counter], 32'(sums[counter]), "counter sum");
      expect_register(COUNTER_ADDR[counter], 32'(sums[counter]), "counter kept after read");
      write_register(COUNTER_ADDR[counter], 32'h1234_5678);
      expect_register(COUNTER_ADDR[counter], 32'd0, "counter after clear");
    end
    @(negedge clk);
    force u_dut.corrected_q = 32'hFFFF_FFF0;
    force u_dut.bursts_q    = 32'hFFFF_FFFE;
    force u_dut.conflicts_q = 32'hFFFF_FFF0;
    #0.1ns;
    release u_dut.corrected_q;
    release u_dut.bursts_q;
    release u_dut.conflicts_q;
    counting = 1'b1;
    repeat (20) @(posedge clk);
    counting = 1'b0;
    expect_register(16'h0040, 32'hFFFF_FFFF, "CORRECTED saturated");
    expect_register(16'h0054, 32'hFFFF_FFFF, "BURSTS saturated");
    expect_register(16'h0048, 32'hFFFF_FFFF, "LATE_CONFLICTS saturated");
    write_register(16'h0040, 32'd0);
    write_register(16'h0054, 32'd0);
    write_register(16'h0048, 32'd0);

    // Four late host commands of one word count four
    @(posedge clk);
    #0.3ns;
    conflict_inc = 3'd4;
    @(posedge clk);
    #0.3ns;
    conflict_inc = 3'd0;
    repeat (2) @(posedge clk);
    expect_register(16'h0048, 32'd4, "LATE_CONFLICTS of one word with four late commands");
    write_register(16'h0048, 32'd0);

    // Descriptors against queue reads
    for (int index = 0; index < 256; index++) begin
      written[index] = 1'b0;
    end
    queue_on         = 1'b1;
    memory_contended = 1'b1;
    write_register(16'h0100, 32'd250);
    for (int index = 0; index < 40; index++) begin
      int          slot;
      logic [63:0] descriptor;
      slot       = (250 + index) % 256;
      descriptor = {$urandom(), $urandom()};
      write_register(16'h0104, descriptor[31:0]);
      busy_index = slot;
      write_register(16'h0108, descriptor[63:32]);
      descriptors[slot] = descriptor;
      written[slot]     = 1'b1;
      busy_index        = -1;
    end
    expect_register(16'h0100, 32'd34, "DESC_ADDR after 40 writes from 250");
    for (int index = 0; index < 40; index++) begin
      int slot;
      slot = (250 + index) % 256;
      write_register(16'h0100, 32'(slot));
      expect_register(16'h0104, descriptors[slot][31:0], "DESC_LO read");
      expect_register(16'h0108, descriptors[slot][63:32], "DESC_HI read");
      expect_register(16'h0100, 32'(slot), "DESC_ADDR unchanged by reads");
    end
    expect_register(16'h0104, descriptors[33][31:0], "DESC_LO read again");
    repeat (200) @(posedge clk);
    queue_on         = 1'b0;
    memory_contended = 1'b0;
    check(queue_reads > 100, $sformatf("only %0d queue reads checked", queue_reads));

    // Reset in the middle of an access, then an access in the first cycle after it
    write_register(16'h000C, 32'hCAFE_F00D);
    across_reset = 1'b1;
    fork
      begin
        logic [31:0] ignored;
        host_access(1'b0, 16'h000C, 32'd0, ignored);
      end
      begin
        #(3.0ns + 0.001ns * $urandom_range(2000, 0));
        rst_n_pin = 1'b0;
        repeat (64) @(posedge clk);
        #0.3ns;
        rst_n_pin = 1'b1;
      end
    join
    across_reset = 1'b0;
    @(posedge clk);
    #0.05ns;
    expect_register(16'h000C, 32'h0000_0000, "BANK_MASK_LO after reset");
    expect_register(16'h0008, 32'h0000_0004, "STATUS after reset");

    // Reset while reg_ack is high: reg_ack falls with rst_n
    reg_we   = 1'b0;
    reg_addr = 16'h0000;
    #1ns;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    #0.2ns;
    rst_n_pin = 1'b0;
    #0.05ns;
    check(reg_ack === 1'b0, "reg_ack falls with rst_n");
    #2ns;
    reg_req = 1'b0;
    repeat (64) @(posedge clk);
    #0.7ns;
    rst_n_pin = 1'b1;
    expect_register(16'h0000, CAPABILITY_WORD, "CAPABILITY after reset during reg_ack");

    // Counters cleared by a reset without a register access
    for (int counter = 0; counter < 6; counter++) begin
      sums[counter] = 0;
    end
    counting = 1'b1;
    repeat (40) @(posedge clk);
    counting = 1'b0;
    repeat (2) @(posedge clk);
    for (int counter = 0; counter < 6; counter++) begin
      check(sums[counter] > 0, $sformatf("counter %0d drew no increment", counter));
      expect_register(COUNTER_ADDR[counter], 32'(sums[counter]), "counter sum before reset");
    end
    repeat (4) @(posedge clk);
    #0.4ns;
    rst_n_pin = 1'b0;
    repeat (64) @(posedge clk);
    #0.3ns;
    rst_n_pin = 1'b1;
    for (int counter = 0; counter < 6; counter++) begin
      expect_register(COUNTER_ADDR[counter], 32'd0, "counter after a reset without access");
    end

    $display("tb_ndp_regs: %0d accesses, reg_req to reg_ack %.2f to %.2f core cycles (%.2f without descriptor reads)",
             accesses, cycles_min, cycles_max, cycles_max_free);
    $display("tb_ndp_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("register checks failed");
    end
    $finish;
  end

endmodule
