`timescale 1ns/1ps

module ndp_tb_regport (
  input  logic        core_clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int  errors = 0;
  int  accesses = 0;
  int  longest = 0;      // core cycles from request to acknowledge
  bit  busy = 0;
  bit  quick = 0;        // next access raises its request without the random wait

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic real jitter(int max_ps);
    return real'($urandom_range(0, max_ps)) / 1000.0;
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ns register port: %s", $realtime, text);
  endfunction

  // One four-phase access. ok is 0 when rst_n cut it short.
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int waited;
    ok = 0;
    rdata = '0;
    while (busy)
      @(negedge core_clk);
    busy = 1;

    // previous handshake closed
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400) begin
        report($sformatf("reg_ack stuck at %b before an access to 0x%04h", reg_ack, addr));
        busy = 0;
        return;
      end
    end

    // request
    if (!quick)
      #(jitter(400));
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    if (!quick)
      #(0.05 + jitter(400));
    quick = 0;
    reg_req = 1;

    // acknowledge
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (!rst_n) begin
        reg_req = 0;
        busy = 0;
        return;
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        report($sformatf("reg_ack unknown during an access to 0x%04h", addr));
      if (waited > 400) begin
        report($sformatf("no reg_ack within 400 cycles for %s 0x%04h", we ? "write" : "read", addr));
        reg_req = 0;
        busy = 0;
        return;
      end
    end
    if (waited > longest)
      longest = waited;
    rdata = reg_rdata;
    if (!we && $isunknown(reg_rdata))
      report($sformatf("reg_rdata unknown for a read of 0x%04h", addr));

    // release
    #(0.1 + jitter(900));
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && rst_n) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400) begin
        report($sformatf("reg_ack did not fall after an access to 0x%04h", addr));
        busy = 0;
        return;
      end
    end

    // The bus may change once both are low: scramble it so that a late sample shows.
    #(0.05);
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    accesses++;
    ok = rst_n;
    busy = 0;
  endtask

endmodule
