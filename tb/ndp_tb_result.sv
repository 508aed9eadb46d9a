`timescale 1ns/1ps

module ndp_tb_result (
  input logic         res_valid,
  input logic [255:0] res_data
);
  import ndp_tb_pkg::*;

  typedef struct {
    int           cycle;      // RD at the snoop pins
    int           row;
    logic [511:0] data;
  } result_t;

  // window, kept by the bench
  bit window_en = 0;
  int window_bank = 0;
  int window_row = 0;
  bit checking = 0;
  bit trace = 0;

  cmd_decoder dec = new();
  bit         open[64];
  int         open_row[64];
  result_t    expected[$];
  result_t    results[$];
  int         errors = 0;
  int         reads = 0;
  int         misses = 0;     // host RDs to the window bank outside the row

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ns result port: %s", $realtime, text);
  endfunction

  function automatic void clear();
    expected.delete();
  endfunction

  function automatic void tick(int cycle, logic [63:0] snp_cmd, logic snp_valid);
    cmd_t cmds[$];
    int b;
    result_t r;

    // host view of the window bank
    dec.decode(snp_valid ? snp_cmd : '1, cycle, 0, cmds);
    foreach (cmds[i]) begin
      cmd_t c;
      c = cmds[i];
      b = bank_of(c.rank, c.bg, c.ba);
      if (trace && b == window_bank && (c.kind == K_ACT || c.kind == K_RD || c.kind == K_PREPB))
        $display("TRACE cycle %0d: host %s to the window bank (row 0x%05h, column block %0d), window %s",
                 cycle, kind_name(c.kind), c.row, (c.col >> 2) & 127, window_en ? "on" : "off");
      case (c.kind)
        K_ACT: begin
          open[b] = 1;
          open_row[b] = c.row;
        end
        K_RD: begin
          if (window_en && checking && b == window_bank && open[b] && open_row[b] == window_row) begin
            r.cycle = c.slot;
            r.row = (c.col >> 2) & 127;
            r.data = '0;
            expected.push_back(r);
            reads++;
          end else if (b == window_bank && window_en)
            misses++;
          if (c.ap)
            open[b] = 0;
        end
        K_WR:
          if (c.ap)
            open[b] = 0;
        K_PREPB:
          open[b] = 0;
        K_PREAB, K_PRESB:
          for (int k = 0; k < 64; k++)
            if (k / 32 == c.rank && (c.kind == K_PREAB || k % 4 == c.ba))
              open[k] = 0;
        default: ;
      endcase
    end

    // beats at S + 6 and S + 7
    if (!checking)
      return;
    if (expected.size() > 0 && cycle == expected[0].cycle + 6) begin
      if (res_valid !== 1'b1)
        report($sformatf("cycle %0d: res_valid %b, expected beat 0 of psum row %0d for the RD at cycle %0d",
                         cycle, res_valid, expected[0].row, expected[0].cycle));
      expected[0].data[255:0] = res_data;
    end else if (expected.size() > 0 && cycle == expected[0].cycle + 7) begin
      if (res_valid !== 1'b1)
        report($sformatf("cycle %0d: res_valid %b, expected beat 1 of psum row %0d for the RD at cycle %0d",
                         cycle, res_valid, expected[0].row, expected[0].cycle));
      expected[0].data[511:256] = res_data;
      results.push_back(expected[0]);
      void'(expected.pop_front());
    end else begin
      if (res_valid !== 1'b0)
        report($sformatf("cycle %0d: res_valid %b outside a result read", cycle, res_valid));
      if (res_data !== '0)
        report($sformatf("cycle %0d: res_data not 0 while res_valid is 0", cycle));
    end
    if (expected.size() > 0 && cycle > expected[0].cycle + 7) begin
      report($sformatf("cycle %0d: result read at cycle %0d lost", cycle, expected[0].cycle));
      void'(expected.pop_front());
    end
  endfunction

endmodule
