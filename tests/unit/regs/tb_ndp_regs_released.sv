// Register block testbench for the write rule of the timing and bank mask registers.
module tb_ndp_regs_released #(
  parameter logic [7:0] METAL_REVISION = 8'h01
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 1.25ns;

  localparam logic [15:0] ADDR_CAPABILITY    = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_OP_START      = 16'h0014;
  localparam logic [15:0] ADDR_RESULT_WINDOW = 16'h0018;
  localparam logic [15:0] ADDR_REFRESH       = 16'h001C;
  localparam logic [15:0] ADDR_CORRECTED     = 16'h0040;
  localparam logic [15:0] ADDR_DESC_ADDR     = 16'h0100;

  // TIMING0 to 3, BANK_MASK_LO, BANK_MASK_HI
  localparam logic [15:0] GUARDED_ADDR [6] = '{16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h000C, 16'h0010};
  localparam logic [31:0] GUARDED_READ [6] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF,
                                               32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam logic [31:0] GUARDED_RESET [6] = '{32'h1A0E_0E0E, 32'h0204_0206, 32'h1808_0804, 32'h00EC_0402,
                                                32'h0000_0000, 32'h0000_0000};
  localparam string       GUARDED_NAME [6] = '{"TIMING0", "TIMING1", "TIMING2", "TIMING3", "BANK_MASK_LO",
                                               "BANK_MASK_HI"};

  localparam int REFUSED  = 5;
  localparam int RELEASED = 2;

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
  logic [63:0] desc_rdata;
  logic        op_start;
  logic [7:0]  op_first;
  logic [8:0]  op_count;
  logic [6:0]  op_base;
  logic        op_accum;
  logic        ndp_en;
  logic [63:0] bank_mask;
  logic [7:0]  timing [15];
  logic [15:0] ref_interval;
  logic [15:0] ref_offset;
  logic        res_en;
  logic [5:0]  res_bank;
  logic [17:0] res_row;
  logic        released = 1'b1;

  ndp_regs #(
    .NUM_LANES (8)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .rst_n_pin    (rst_n_pin),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .desc_req     (1'b0),
    .desc_addr    (8'd0),
    .desc_rdata   (desc_rdata),
    .op_start     (op_start),
    .op_first     (op_first),
    .op_count     (op_count),
    .op_base      (op_base),
    .op_accum     (op_accum),
    .op_overrun   (1'b0),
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
    .busy         (1'b0),
    .pending      (1'b0),
    .released     (released),
    .op_done      (1'b0),
    .op_abort     (1'b0),
    .abort_cause  (4'd0),
    .corr_inc     (4'd0),
    .uncorr_inc   (4'd0),
    .conflict_inc (3'd0),
    .protocol_inc (1'b0),
    .cancel_inc   (1'b0),
    .burst_inc    (1'b0)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("%t FAIL %s", $realtime, message);
      end
    end
  endtask

  // HOST
  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    realtime start;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    #(0.001ns * $urandom_range(3000, 0));
    reg_req = 1'b1;
    start   = $realtime;
    while (reg_ack !== 1'b1 && $realtime - start < 200ns) begin
      @(reg_ack or clk);
    end
    check(reg_ack === 1'b1, $sformatf("no reg_ack for address %h", address));
    #(0.001ns * $urandom_range(2000, 0));
    read_data = reg_rdata;
    reg_req   = 1'b0;
    start     = $realtime;
    while (reg_ack !== 1'b0 && $realtime - start < 200ns) begin
      @(reg_ack or clk);
    end
    check(reg_ack === 1'b0, "reg_ack stuck high");
    #(0.001ns * $urandom_range(3000, 0));
    reg_addr  = $urandom();
    reg_wdata = $urandom();
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    host_access(1'b0, address, 32'd0, value);
  endtask

  // The value that the core sees, as the register reads
  function automatic logic [31:0] output_value(int index);
    case (index)
      0:       return {timing[3], timing[2], timing[1], timing[0]};
      1:       return {timing[7], timing[6], timing[5], timing[4]};
      2:       return {timing[11], timing[10], timing[9], timing[8]};
      3:       return {8'd0, timing[14], timing[13], timing[12]};
      4:       return bank_mask[31:0];
      default: return bank_mask[63:32];
    endcase
  endfunction

  // SHADOW
  logic [31:0] shadow [6];

  task automatic expect_guarded(string where);
    logic [31:0] value;
    for (int index = 0; index < 6; index++) begin
      read_register(GUARDED_ADDR[index], value);
      check(value === shadow[index], $sformatf("%s: %s reads %h, want %h", where, GUARDED_NAME[index], value,
                                               shadow[index]));
      check(output_value(index) === shadow[index], $sformatf("%s: %s drives %h to the core, want %h", where,
                                                             GUARDED_NAME[index], output_value(index), shadow[index]));
    end
  endtask

  task automatic expect_refused(bit want, string where);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    check(value[REFUSED] === want, $sformatf("%s: STATUS %h, REFUSED %b, want %b", where, value, value[REFUSED], want));
    check(value[RELEASED] === released, $sformatf("%s: STATUS %h, RELEASED %b, want %b", where, value, value[RELEASED],
                                                  released));
  endtask

  function automatic logic [31:0] new_value(int index);
    logic [31:0] value;
    do begin
      value = $urandom() & GUARDED_READ[index];
    end while (value == shadow[index]);
    return value;
  endfunction

  task automatic reset_block();
    rst_n_pin = 1'b0;
    repeat (64) @(posedge clk);
    #0.4ns;
    rst_n_pin = 1'b1;
    repeat (2) @(posedge clk);
    for (int index = 0; index < 6; index++) begin
      shadow[index] = GUARDED_RESET[index];
    end
  endtask

  // One write of each register while RELEASED is 0, each dropped and each setting REFUSED, and
  // a CONTROL write that clears it.
  task automatic refused_round(bit control, string where);
    logic [31:0] data;
    for (int index = 0; index < 6; index++) begin
      data = new_value(index);
      write_register(GUARDED_ADDR[index], data);
      expect_guarded($sformatf("%s, %s written %h", where, GUARDED_NAME[index], data));
      expect_refused(1'b1, $sformatf("%s, after %s", where, GUARDED_NAME[index]));
      write_register(ADDR_CONTROL, {31'd0, control});
      check(ndp_en === control, $sformatf("%s: ndp_en %b after a CONTROL write of %b", where, ndp_en, control));
      expect_refused(1'b0, $sformatf("%s, CONTROL written after %s", where, GUARDED_NAME[index]));
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] capability;

    reset_block();

    // Reset values and the metal revision
    read_register(ADDR_CAPABILITY, capability);
    check(capability[31:24] === METAL_REVISION,
          $sformatf("CAPABILITY metal revision reads %h, want %h", capability[31:24], METAL_REVISION));
    read_register(ADDR_STATUS, value);
    check(value === 32'h0000_0004, $sformatf("STATUS reads %h after reset, want 00000004", value));
    expect_guarded("after reset");

    // Taken while RELEASED is 1, with NDP_EN 0
    for (int index = 0; index < 6; index++) begin
      shadow[index] = new_value(index);
      write_register(GUARDED_ADDR[index], shadow[index]);
    end
    expect_guarded("written with RELEASED 1");
    expect_refused(1'b0, "written with RELEASED 1");

    // Dropped with NDP_EN 1
    write_register(ADDR_CONTROL, 32'd1);
    released = 1'b0;
    refused_round(1'b1, "NDP_EN 1");

    // Dropped in the wind-down, with NDP_EN 0 and RELEASED still 0
    write_register(ADDR_CONTROL, 32'd0);
    refused_round(1'b0, "NDP_EN 0 before RELEASED");

    // Other registers take their writes as before and leave REFUSED alone
    data = $urandom();
    write_register(ADDR_REFRESH, data);
    read_register(ADDR_REFRESH, value);
    check(value === data, $sformatf("REFRESH reads %h with RELEASED 0, want %h", value, data));
    data = $urandom() & 32'h80FF_FFFF;
    write_register(ADDR_RESULT_WINDOW, data);
    read_register(ADDR_RESULT_WINDOW, value);
    check(value === data, $sformatf("RESULT_WINDOW reads %h with RELEASED 0, want %h", value, data));
    write_register(ADDR_OP_START, 32'h0000_0100);
    write_register(ADDR_CORRECTED, 32'd0);
    write_register(ADDR_DESC_ADDR, 32'd7);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_CAPABILITY, 32'hFFFF_FFFF);
    write_register(16'h0030, 32'hFFFF_FFFF);
    for (int index = 0; index < 6; index++) begin
      read_register(GUARDED_ADDR[index], value);
    end
    expect_refused(1'b0, "writes of other registers and reads with RELEASED 0");

    // rst_n clears REFUSED
    write_register(GUARDED_ADDR[$urandom_range(5, 0)], $urandom());
    expect_refused(1'b1, "before rst_n");
    released = 1'b1;
    reset_block();
    read_register(ADDR_STATUS, value);
    check(value === 32'h0000_0004, $sformatf("STATUS reads %h after rst_n with REFUSED set, want 00000004", value));
    expect_guarded("after rst_n");

    // A write taken with RELEASED 1 neither sets nor clears REFUSED
    write_register(ADDR_CONTROL, 32'd1);
    released = 1'b0;
    write_register(GUARDED_ADDR[$urandom_range(5, 0)], $urandom());
    write_register(ADDR_CONTROL, 32'd0);
    write_register(GUARDED_ADDR[$urandom_range(5, 0)], $urandom());
    expect_refused(1'b1, "refused before RELEASED");
    released = 1'b1;
    for (int index = 0; index < 6; index++) begin
      shadow[index] = new_value(index);
      write_register(GUARDED_ADDR[index], shadow[index]);
      expect_refused(1'b1, $sformatf("%s taken with REFUSED set", GUARDED_NAME[index]));
    end
    expect_guarded("taken with REFUSED set");
    write_register(ADDR_CONTROL, 32'd0);
    expect_refused(1'b0, "CONTROL written with RELEASED 1");
    for (int index = 0; index < 6; index++) begin
      shadow[index] = new_value(index);
      write_register(GUARDED_ADDR[index], shadow[index]);
    end
    expect_guarded("taken with REFUSED clear");
    expect_refused(1'b0, "taken with REFUSED clear");

    $display("tb_ndp_regs_released: CAPABILITY reads %h, metal revision %h", capability, capability[31:24]);
    $display("tb_ndp_regs_released: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("register write rule checks failed");
    end
    $finish;
  end

endmodule
