// Slot ownership and DDR5 spacing of the block's own commands, as seen at the ports.
module command_checker #(
  parameter int T_RCD   = 14,
  parameter int T_RP    = 14,
  parameter int T_RAS   = 26,
  parameter int T_RTP   = 6,
  parameter int T_CCD_S = 2,
  parameter int T_CCD_L = 4,
  parameter int T_RRD_S = 2,
  parameter int T_RRD_L = 4,
  parameter int T_RFC   = 236
) (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] snp_cmd,
  input logic        snp_valid,
  input logic [63:0] cmd_out,
  input logic        cmd_claim
);

  int errors = 0;
  int cycle  = 0;

  logic [63:0] host_slot [int];

  int last_act  [64];
  int last_rd   [64];
  int last_pre  [64];
  int last_ref  [64];
  int bank_open [64];
  int group_rd  [16];
  int group_act [16];
  int any_rd;
  int rank_act  [2];

  task automatic forget();
    for (int b = 0; b < 64; b++) begin
      last_act[b]  = -1000;
      last_rd[b]   = -1000;
      last_pre[b]  = -1000;
      last_ref[b]  = -1000;
      bank_open[b] = 0;
    end
    for (int g = 0; g < 16; g++) begin
      group_rd[g]  = -1000;
      group_act[g] = -1000;
    end
    rank_act[0] = -1000;
    rank_act[1] = -1000;
    any_rd      = -1000;
    host_slot.delete();
  endtask

  initial begin
    forget();
  end

  function automatic logic starts_two_clock(input logic [15:0] w);
    logic [4:0] op;
    op = w[4:0];
    return (w[15] != w[14]) && (op != 5'b11011) && (op != 5'b10011) && (op != 5'b11111);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      forget();
    end else begin
      cycle <= cycle + 1;
    end
  end

  // HOST PRE AND REF
  // A host PRE or REF closes the banks it covers, and the block's next ACT after a REF is judged
  // against tRFC. A command on clock 1 to 3 counts in the next slot.
  task automatic host_closes(input logic [63:0] word, input logic [63:0] previous);
    logic [15:0] w;
    int          r;
    logic        second;
    second = starts_two_clock(previous[63:48]);
    for (int k = 0; k < 4; k++) begin
      w = word[16*k +: 16];
      if (second) begin
        second = 1'b0;
      end else if (w[15] != w[14]) begin
        r = (w[14] == 1'b0) ? 0 : 1;
        if ((w[4:0] == 5'b11011) || (w[4:0] == 5'b10011)) begin
          for (int b = 32 * r; b < 32 * r + 32; b++) begin
            if (!w[5] || (w[4:0] == 5'b11011 && !w[11] && (b % 32 == int'(w[10:6]))) ||
                ((w[4:0] == 5'b10011 || w[11]) && (b % 4 == int'(w[7:6])))) begin
              bank_open[b] = 0;
              if (w[4:0] == 5'b10011) begin
                last_ref[b] = cycle + ((k > 0) ? 1 : 0);
              end
            end
          end
        end
        second = starts_two_clock(w);
      end
    end
  endtask

  // host word at the pins in cycle S is slot S+5; cmd_out in cycle T is slot T
  always @(posedge clk) begin
    if (rst_n) begin
      host_slot[cycle + 5] = snp_valid ? snp_cmd : '1;
      host_closes(host_slot.exists(cycle) ? host_slot[cycle] : '1,
                  host_slot.exists(cycle - 1) ? host_slot[cycle - 1] : '1);
      if (cmd_claim) begin
        logic [63:0] host;
        logic [63:0] previous;
        host   = host_slot.exists(cycle) ? host_slot[cycle] : '1;
        previous = host_slot.exists(cycle - 1) ? host_slot[cycle - 1] : '1;
        if (!(host[15] && host[14] && host[31] && host[30] && host[47] && host[46] &&
              host[63] && host[62]) || starts_two_clock(previous[63:48])) begin
          $display("%0d: claim of slot %0d that the host uses", cycle, cycle);
          errors++;
        end
        if (cmd_out[63:32] != '1) begin
          $display("%0d: block command beyond its first two clocks", cycle);
          errors++;
        end
        check_own(cmd_out[31:0]);
      end else if (cmd_out != '1) begin
        $display("%0d: cmd_out not all ones without a claim", cycle);
        errors++;
      end
    end
  end

  task automatic check_own(input logic [31:0] w);
    int         b;
    int         g;
    int         r;
    logic [4:0] op;
    op = w[4:0];
    if (w[15] == w[14]) begin
      $display("%0d: block command without one chip select", cycle);
      errors++;
    end
    r = (w[14] == 1'b0) ? 0 : 1;
    g = {r[0], w[10:8]};
    b = {r[0], w[10:8], w[7:6]};
    if (op[1:0] == 2'b00) begin
      if (bank_open[b] != 0) begin
        $display("%0d: ACT to open bank %0d", cycle, b);
        errors++;
      end
      if (cycle - last_pre[b] < T_RP) begin
        $display("%0d: ACT to bank %0d inside tRP", cycle, b);
        errors++;
      end
      if (cycle - last_ref[b] < T_RFC) begin
        $display("%0d: ACT to bank %0d inside tRFC", cycle, b);
        errors++;
      end
      if ((cycle - rank_act[r] < T_RRD_S) || (cycle - group_act[g] < T_RRD_L)) begin
        $display("%0d: ACT to bank %0d inside tRRD", cycle, b);
        errors++;
      end
      bank_open[b] = 1;
      last_act[b]  = cycle;
      rank_act[r]  = cycle;
      group_act[g] = cycle;
    end else if (op == 5'b11101) begin
      if (bank_open[b] == 0) begin
        $display("%0d: RD to closed bank %0d", cycle, b);
        errors++;
      end
      if (cycle - last_act[b] < T_RCD) begin
        $display("%0d: RD to bank %0d inside tRCD", cycle, b);
        errors++;
      end
      if ((cycle - any_rd < T_CCD_S) || (cycle - group_rd[g] < T_CCD_L)) begin
        $display("%0d: RD to bank %0d inside tCCD", cycle, b);
        errors++;
      end
      any_rd      = cycle;
      group_rd[g] = cycle;
      last_rd[b]  = cycle;
      if (w[26] == 1'b0) begin
        bank_open[b] = 0;
        last_pre[b]  = cycle + T_RTP;
      end
    end else if (op == 5'b11011) begin
      if ((bank_open[b] != 0) && ((cycle - last_act[b] < T_RAS) || (cycle - last_rd[b] < T_RTP))) begin
        $display("%0d: PRE to bank %0d inside tRAS or tRTP", cycle, b);
        errors++;
      end
      bank_open[b] = 0;
      last_pre[b]  = cycle;
    end else begin
      $display("%0d: block command %b is not ACT, RD or PRE", cycle, op);
      errors++;
    end
  endtask

endmodule
