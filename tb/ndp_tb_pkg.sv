`timescale 1ns/1ps

package ndp_tb_pkg;

  // REGISTER MAP
  localparam logic [15:0] REG_CAPABILITY      = 16'h0000;
  localparam logic [15:0] REG_CONTROL         = 16'h0004;
  localparam logic [15:0] REG_STATUS          = 16'h0008;
  localparam logic [15:0] REG_BANK_MASK_LO    = 16'h000C;
  localparam logic [15:0] REG_BANK_MASK_HI    = 16'h0010;
  localparam logic [15:0] REG_OP_START        = 16'h0014;
  localparam logic [15:0] REG_RESULT_WINDOW   = 16'h0018;
  localparam logic [15:0] REG_REFRESH         = 16'h001C;
  localparam logic [15:0] REG_TIMING0         = 16'h0020;
  localparam logic [15:0] REG_TIMING1         = 16'h0024;
  localparam logic [15:0] REG_TIMING2         = 16'h0028;
  localparam logic [15:0] REG_TIMING3         = 16'h002C;
  localparam logic [15:0] REG_CORRECTED       = 16'h0040;
  localparam logic [15:0] REG_UNCORRECTABLE   = 16'h0044;
  localparam logic [15:0] REG_LATE_CONFLICTS  = 16'h0048;
  localparam logic [15:0] REG_PROTOCOL_ERRORS = 16'h004C;
  localparam logic [15:0] REG_CANCELS         = 16'h0050;
  localparam logic [15:0] REG_BURSTS          = 16'h0054;
  localparam logic [15:0] REG_DESC_ADDR       = 16'h0100;
  localparam logic [15:0] REG_DESC_LO         = 16'h0104;
  localparam logic [15:0] REG_DESC_HI         = 16'h0108;

  localparam logic [31:0] TIMING0_RESET = 32'h1A0E0E0E;
  localparam logic [31:0] TIMING1_RESET = 32'h02040206;
  localparam logic [31:0] TIMING2_RESET = 32'h18080804;
  localparam logic [31:0] TIMING3_RESET = 32'h00EC0402;

  localparam logic [7:0]  METAL_REVISION = 8'd1;   // CAPABILITY[31:24]

  localparam logic [15:0] DESELECT = 16'hFFFF;
  localparam int          CLOCKS = 4;        // DRAM clocks in a slot

  // COMMANDS
  typedef enum int {
    K_NONE, K_ACT, K_RD, K_WR, K_PREPB, K_PREAB, K_PRESB, K_REFAB, K_REFSB,
    K_MRW, K_MRR, K_NOP, K_OTHER, K_BADCS
  } kind_t;

  typedef struct {
    kind_t kind;
    int    src;          // 0 host, 1 block
    int    slot;
    int    clk;          // clock of the slot that carries the first half
    int    tu;           // DRAM clock of the first half: CLOCKS x slot + clk
    int    rank;
    int    bg;
    int    ba;
    int    row;
    int    col;          // C[10:2]
    bit    ap;
    int    id;
    bit    proto;        // host per-bank command to an NDP bank in NDP mode
    bit    bad_second;   // second half with a chip select low
  } cmd_t;

  typedef struct {
    string rule;
    bit    has_early;
    cmd_t  early;
  } viol_t;

  function automatic string kind_name(kind_t k);
    /*verilator no_inline_task*/
    case (k)
      K_ACT:   return "ACT";
      K_RD:    return "RD";
      K_WR:    return "WR";
      K_PREPB: return "PREpb";
      K_PREAB: return "PREab";
      K_PRESB: return "PREsb";
      K_REFAB: return "REFab";
      K_REFSB: return "REFsb";
      K_MRW:   return "MRW";
      K_MRR:   return "MRR";
      K_NOP:   return "NOP";
      K_BADCS: return "BOTH-CS";
      K_NONE:  return "none";
      default: return "other";
    endcase
  endfunction

  function automatic int bank_of(int rank, int bg, int ba);
    /*verilator no_inline_task*/
    return rank * 32 + bg * 4 + ba;
  endfunction

  function automatic string cmd_text(cmd_t c);
    /*verilator no_inline_task*/
    string s;
    s = $sformatf("%s %s slot %0d clk %0d rank %0d bg %0d ba %0d",
                  c.src ? "block" : "host", kind_name(c.kind), c.slot, c.clk, c.rank, c.bg, c.ba);
    if (c.kind == K_ACT)
      s = {s, $sformatf(" row 0x%05h", c.row)};
    if (c.kind == K_RD || c.kind == K_WR)
      s = {s, $sformatf(" col %0d%s", c.col >> 2, c.ap ? " AP" : "")};
    return s;
  endfunction

  // COMMAND ENCODING
  function automatic logic [1:0] cs_of(int rank);
    /*verilator no_inline_task*/
    return rank ? 2'b01 : 2'b10;
  endfunction

  function automatic logic [31:0] enc_act(int rank, int bg, int ba, int row);
    /*verilator no_inline_task*/
    logic [15:0] first;
    logic [15:0] second;
    first = {cs_of(rank), 3'b000, bg[2:0], ba[1:0], row[3:0], 2'b00};
    second = {2'b11, row[17:4]};
    return {second, first};
  endfunction

  function automatic logic [31:0] enc_rdwr(bit write, int rank, int bg, int ba, int col, bit ap);
    /*verilator no_inline_task*/
    logic [15:0] first;
    logic [15:0] second;
    first = {cs_of(rank), 3'b000, bg[2:0], ba[1:0], 1'b1, write ? 5'b01101 : 5'b11101};
    second = {2'b11, 3'b000, ~ap, 1'b0, col[8:0]};
    return {second, first};
  endfunction

  // kind: 0 all banks, 1 per bank, 2 same bank
  function automatic logic [15:0] enc_pre(int rank, int kind, int bg, int ba);
    /*verilator no_inline_task*/
    return {cs_of(rank), 2'b00, kind == 2, bg[2:0], ba[1:0], kind != 0, 5'b11011};
  endfunction

  function automatic logic [15:0] enc_ref(int rank, bit same_bank, int ba);
    /*verilator no_inline_task*/
    return {cs_of(rank), 3'b000, 3'b000, ba[1:0], same_bank, 5'b10011};
  endfunction

  function automatic logic [15:0] enc_nop(int rank);
    /*verilator no_inline_task*/
    return {cs_of(rank), 9'b0, 5'b11111};
  endfunction

  // COMMAND DECODING
  function automatic int clocks_of(logic [4:0] op);
    /*verilator no_inline_task*/
    if (op[1:0] == 2'b00)
      return 2;
    case (op)
      5'b11011, 5'b10011, 5'b11111: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic cmd_t decode_cmd(logic [15:0] first, logic [15:0] second, int slot, int clk, int src);
    /*verilator no_inline_task*/
    cmd_t c;
    c = '{kind: K_NONE, src: src, slot: slot, clk: clk, tu: CLOCKS * slot + clk,
          rank: 0, bg: 0, ba: 0, row: 0, col: 0, ap: 0, id: 0, proto: 0, bad_second: 0};
    if (first[15:14] == 2'b00) begin
      c.kind = K_BADCS;
      return c;
    end
    c.rank = first[15] ? 0 : 1;
    c.bg = int'(first[10:8]);
    c.ba = int'(first[7:6]);
    if (clocks_of(first[4:0]) == 2 && second[15:14] != 2'b11)
      c.bad_second = 1;
    if (first[1:0] == 2'b00) begin
      c.kind = K_ACT;
      c.row = int'({second[13:0], first[5:2]});
      return c;
    end
    case (first[4:0])
      5'b11101, 5'b01101: begin
        c.kind = first[4] ? K_RD : K_WR;
        c.col = int'(second[8:0]);
        c.ap = ~second[10];
      end
      5'b11011:
        c.kind = !first[5] ? K_PREAB : (first[11] ? K_PRESB : K_PREPB);
      5'b10011:
        c.kind = first[5] ? K_REFSB : K_REFAB;
      5'b00101: c.kind = K_MRW;
      5'b10101: c.kind = K_MRR;
      5'b11111: c.kind = K_NOP;
      default:  c.kind = K_OTHER;
    endcase
    return c;
  endfunction

  // Decodes one word of a stream, carrying a two-clock command that starts on clock 3.
  class cmd_decoder;
    bit          carry;
    logic [15:0] carry_first;
    int          carry_slot;
    int          carry_src;

    function void clear();
      carry = 0;
    endfunction

    function void decode(input logic [63:0] word, input int slot, input int src, ref cmd_t out[$]);
      int k;
      logic [15:0] x;
      k = 0;
      while (k < 4) begin
        x = word[16*k +: 16];
        if (carry) begin
          out.push_back(decode_cmd(carry_first, x, carry_slot, 3, carry_src));
          carry = 0;
          k++;
          continue;
        end
        if (x[15:14] == 2'b11) begin
          k++;
          continue;
        end
        if (x[15:14] != 2'b00 && clocks_of(x[4:0]) == 2) begin
          if (k == 3) begin
            carry = 1;
            carry_first = x;
            carry_slot = slot;
            carry_src = src;
          end else
            out.push_back(decode_cmd(x, word[16*(k+1) +: 16], slot, k, src));
          k += 2;
        end else begin
          out.push_back(decode_cmd(x, DESELECT, slot, k, src));
          k++;
        end
      end
    endfunction
  endclass

  // DDR5 BANK AND BUS TIMING
  // Keeps the state that the timing rules need and lists the rules that a new command breaks.
  // Distances are counted in DRAM clocks, as DDR5 counts them, and the timing fields in slots.
  class ddr_state;
    int t_cl, t_rcd, t_rp, t_ras, t_rtp, t_ccd_s, t_ccd_l, t_rrd_s, t_rrd_l;
    int t_faw, t_wtr_l, t_wr, t_wtr_s, t_rtw, t_rfc;

    bit   open[64];
    int   open_row[64];
    cmd_t act[64];
    int   act_id[64];
    bit   has_rd_b[64];
    cmd_t rd_b[64];
    bit   has_wr_b[64];
    cmd_t wr_b[64];
    bit   has_close[64];
    cmd_t close_cmd[64];
    int   close_tu[64];
    bit   has_ref[64];
    cmd_t ref_cmd[64];
    bit   has_own_pre[64];
    cmd_t own_pre[64];       // the block's last PREpb, whether or not the bank was open
    bit   has_act_g[2][8];
    cmd_t act_g[2][8];
    cmd_t faw[2][$];
    bit   has_rd_g[2][8];
    cmd_t rd_g[2][8];
    bit   has_wr_g[2][8];
    cmd_t wr_g[2][8];
    bit   has_rd_any;
    cmd_t rd_any;
    bit   has_wr_any;
    cmd_t wr_any;
    bit   has_wr_r[2];
    cmd_t wr_r[2];
    int   activations;

    function new();
      set_timing(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, TIMING3_RESET);
      activations = 0;
    endfunction

    function void set_timing(logic [31:0] t0, logic [31:0] t1, logic [31:0] t2, logic [31:0] t3);
      t_cl = t0[7:0];     t_rcd = t0[15:8];    t_rp = t0[23:16];   t_ras = t0[31:24];
      t_rtp = t1[7:0];    t_ccd_s = t1[15:8];  t_ccd_l = t1[23:16]; t_rrd_s = t1[31:24];
      t_rrd_l = t2[7:0];  t_faw = t2[15:8];    t_wtr_l = t2[23:16]; t_wr = t2[31:24];
      t_wtr_s = t3[7:0];  t_rtw = t3[15:8];    t_rfc = t3[23:16];
    endfunction

    function void add(ref viol_t v[$], input string rule, input bit has_early, input cmd_t early);
      viol_t x;
      x.rule = rule;
      x.has_early = has_early;
      x.early = early;
      v.push_back(x);
    endfunction

    function void banks_of(cmd_t c, ref int list[$]);
      list.delete();
      case (c.kind)
        K_ACT, K_RD, K_WR, K_PREPB:
          list.push_back(bank_of(c.rank, c.bg, c.ba));
        K_PREAB, K_REFAB:
          for (int b = 0; b < 32; b++)
            list.push_back(c.rank * 32 + b);
        K_PRESB, K_REFSB:
          for (int g = 0; g < 8; g++)
            list.push_back(bank_of(c.rank, g, c.ba));
        default: ;
      endcase
    endfunction

    function void check_close(cmd_t c, int b, ref viol_t v[$]);
      // a bank still inside the auto-precharge of an RDA counts as open for tRAS and tRTP
      if (!open[b] && has_close[b] && c.tu < close_tu[b] && close_cmd[b].kind == K_RD) begin
        if (c.tu - close_cmd[b].tu < CLOCKS * t_rtp)
          add(v, "tRTP", 1, close_cmd[b]);
        if (c.tu - act[b].tu < CLOCKS * t_ras)
          add(v, "tRAS", 1, act[b]);
        return;
      end
      if (!open[b])
        return;
      if (c.tu - act[b].tu < CLOCKS * t_ras)
        add(v, "tRAS", 1, act[b]);
      if (has_rd_b[b] && c.tu - rd_b[b].tu < CLOCKS * t_rtp)
        add(v, "tRTP", 1, rd_b[b]);
      if (has_wr_b[b] && c.tu - wr_b[b].tu < CLOCKS * t_wr)
        add(v, "tWR", 1, wr_b[b]);
    endfunction

    function void check_refresh_window(cmd_t c, int b, ref viol_t v[$]);
      if (has_ref[b] && c.tu - ref_cmd[b].tu < CLOCKS * t_rfc)
        add(v, "tRFC", 1, ref_cmd[b]);
    endfunction

    function void check(cmd_t c, ref viol_t v[$]);
      int list[$];
      int b;
      int r;
      cmd_t window[$];
      cmd_t blocks[$];
      cmd_t none;
      none = '{kind: K_NONE, default: 0};
      r = c.rank;
      banks_of(c, list);
      case (c.kind)
        K_ACT: begin
          b = list[0];
          if (open[b])
            add(v, "ACT to an open bank", 1, act[b]);
          else if (has_close[b] && c.tu - close_tu[b] < CLOCKS * t_rp)
            add(v, "tRP", 1, close_cmd[b]);
          check_refresh_window(c, b, v);
          for (int g = 0; g < 8; g++)
            if (has_act_g[r][g] && c.tu - act_g[r][g].tu < CLOCKS * (g == c.bg ? t_rrd_l : t_rrd_s))
              add(v, g == c.bg ? "tRRD_L" : "tRRD_S", 1, act_g[r][g]);
          for (int i = 0; i < faw[r].size(); i++)
            if (c.tu - faw[r][i].tu < CLOCKS * t_faw)
              window.push_back(faw[r][i]);
          if (window.size() >= 4) begin
            foreach (window[i])
              if (window[i].src == 1)
                blocks.push_back(window[i]);
            if (blocks.size() == 0)
              add(v, "tFAW", 1, window[0]);
            foreach (blocks[i])
              add(v, "tFAW", 1, blocks[i]);
          end
        end
        K_RD, K_WR: begin
          b = list[0];
          if (!open[b])
            add(v, c.kind == K_RD ? "RD to a closed bank" : "WR to a closed bank", has_close[b], has_close[b] ? close_cmd[b] : none);
          else if (c.tu - act[b].tu < CLOCKS * t_rcd)
            add(v, "tRCD", 1, act[b]);
          check_refresh_window(c, b, v);
          if (c.kind == K_RD) begin
            if (has_rd_g[r][c.bg] && c.tu - rd_g[r][c.bg].tu < CLOCKS * t_ccd_l)
              add(v, "tCCD_L", 1, rd_g[r][c.bg]);
            if (has_rd_any && c.tu - rd_any.tu < CLOCKS * t_ccd_s)
              add(v, "tCCD_S", 1, rd_any);
            if (has_wr_g[r][c.bg] && c.tu - wr_g[r][c.bg].tu < CLOCKS * t_wtr_l)
              add(v, "tWTR_L", 1, wr_g[r][c.bg]);
            if (has_wr_r[r] && c.tu - wr_r[r].tu < CLOCKS * t_wtr_s)
              add(v, "tWTR_S", 1, wr_r[r]);
          end else begin
            if (has_wr_g[r][c.bg] && c.tu - wr_g[r][c.bg].tu < CLOCKS * t_ccd_l)
              add(v, "tCCD_L", 1, wr_g[r][c.bg]);
            if (has_wr_any && c.tu - wr_any.tu < CLOCKS * t_ccd_s)
              add(v, "tCCD_S", 1, wr_any);
            if (has_rd_any && c.tu - rd_any.tu < CLOCKS * t_rtw)
              add(v, "read-to-write", 1, rd_any);
          end
        end
        K_PREPB, K_PREAB, K_PRESB: begin
          foreach (list[i])
            check_close(c, list[i], v);
        end
        K_REFAB, K_REFSB: begin
          foreach (list[i]) begin
            b = list[i];
            if (open[b])
              add(v, "REF with an open bank", 1, act[b]);
            else if (has_close[b] && c.tu - close_tu[b] < CLOCKS * t_rp)
              add(v, "tRP before REF", 1, close_cmd[b]);
            // The block cannot tell whether a bank that it precharges was open, so the interface
            // takes a REF inside tRP of its PREpb as a late conflict in either case.
            if (has_own_pre[b] && !(has_close[b] && close_cmd[b].id == own_pre[b].id) &&
                c.tu - own_pre[b].tu < CLOCKS * t_rp)
              add(v, "tRP of the block's PREpb before REF", 1, own_pre[b]);
            check_refresh_window(c, b, v);
          end
        end
        default: ;
      endcase
    endfunction

    // DRAM clock of the last close of a bank in the mask, or of the block's last PREpb of one
    function int last_close(logic [63:0] mask);
      int t;
      t = -1000;
      for (int b = 0; b < 64; b++) begin
        if (mask[b] && has_close[b] && close_tu[b] > t)
          t = close_tu[b];
        if (mask[b] && has_own_pre[b] && own_pre[b].tu > t)
          t = own_pre[b].tu;
      end
      return t;
    endfunction

    function string open_banks(logic [63:0] mask);
      string text;
      text = "";
      for (int b = 0; b < 64; b++)
        if (mask[b] && open[b])
          text = {text, text == "" ? "" : ", ", $sformatf("bank %0d row 0x%05h", b, open_row[b])};
      return text;
    endfunction

    function void close_bank(int b, cmd_t c, int at);
      open[b] = 0;
      has_close[b] = 1;
      close_cmd[b] = c;
      close_tu[b] = at;
    endfunction

    function void apply(cmd_t c);
      int list[$];
      int b;
      int r;
      int at;
      r = c.rank;
      banks_of(c, list);
      case (c.kind)
        K_ACT: begin
          b = list[0];
          open[b] = 1;
          open_row[b] = c.row;
          act[b] = c;
          act_id[b] = activations;
          activations++;
          has_rd_b[b] = 0;
          has_wr_b[b] = 0;
          has_act_g[r][c.bg] = 1;
          act_g[r][c.bg] = c;
          faw[r].push_back(c);
          if (faw[r].size() > 4)
            void'(faw[r].pop_front());
        end
        K_RD, K_WR: begin
          b = list[0];
          if (c.kind == K_RD) begin
            has_rd_b[b] = 1;
            rd_b[b] = c;
            has_rd_g[r][c.bg] = 1;
            rd_g[r][c.bg] = c;
            has_rd_any = 1;
            rd_any = c;
          end else begin
            has_wr_b[b] = 1;
            wr_b[b] = c;
            has_wr_g[r][c.bg] = 1;
            wr_g[r][c.bg] = c;
            has_wr_any = 1;
            wr_any = c;
            has_wr_r[r] = 1;
            wr_r[r] = c;
          end
          if (c.ap && open[b]) begin
            at = c.tu + CLOCKS * (c.kind == K_RD ? t_rtp : t_wr);
            if (at < act[b].tu + CLOCKS * t_ras)
              at = act[b].tu + CLOCKS * t_ras;
            close_bank(b, c, at);
          end
        end
        K_PREPB, K_PREAB, K_PRESB: begin
          foreach (list[i])
            if (open[list[i]])
              close_bank(list[i], c, c.tu);
          if (c.kind == K_PREPB && c.src == 1) begin
            has_own_pre[list[0]] = 1;
            own_pre[list[0]] = c;
          end
        end
        K_REFAB, K_REFSB: begin
          foreach (list[i]) begin
            if (open[list[i]])
              close_bank(list[i], c, c.tu);
            has_ref[list[i]] = 1;
            ref_cmd[list[i]] = c;
          end
        end
        default: ;
      endcase
    endfunction
  endclass

  // SEC-DED CODEWORD
  function automatic logic [38:0] ecc_encode(logic [31:0] data);
    /*verilator no_inline_task*/
    logic [38:0] cw;
    int di;
    cw = '0;
    di = 0;
    for (int p = 1; p < 39; p++)
      if ((p & (p - 1)) != 0) begin
        cw[p] = data[di];
        di++;
      end
    for (int i = 0; i < 6; i++) begin
      logic x;
      x = 0;
      for (int p = 1; p < 39; p++)
        if (((p >> i) & 1) != 0 && (p & (p - 1)) != 0)
          x ^= cw[p];
      cw[1 << i] = x;
    end
    cw[0] = ^cw[38:1];
    return cw;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_decode(logic [38:0] cw, output logic [31:0] data);
    /*verilator no_inline_task*/
    int s;
    logic p;
    int di;
    int outcome;
    s = 0;
    for (int i = 1; i < 39; i++)
      if (cw[i])
        s ^= i;
    p = ^cw;
    if (s == 0 && !p)
      outcome = 0;
    else if (s == 0 && p)
      outcome = 1;
    else if (s < 39 && p) begin
      outcome = 1;
      cw[s] = ~cw[s];
    end else
      outcome = 2;
    di = 0;
    for (int q = 1; q < 39; q++)
      if ((q & (q - 1)) != 0) begin
        data[di] = cw[q];
        di++;
      end
    return outcome;
  endfunction

  // DRAM CONTENT
  function automatic logic [15:0] dram_elem(int bank, int row, int col, int e);
    /*verilator no_inline_task*/
    logic [31:0] h;
    logic [7:0] exponent;
    h = 32'(bank) * 32'd2654435761 + 32'(row) * 32'd40503 + 32'(col) * 32'd97 + 32'(e) * 32'd7;
    h = h ^ (h >> 13);
    h = h * 32'd1274126177;
    h = h ^ (h >> 16);
    exponent = 8'd120 + 8'(h[10:7]);
    return {h[31], exponent, h[6:0]};
  endfunction

  // 64-byte burst, byte i in bits 8i+7:8i
  function automatic logic [511:0] dram_burst(int bank, int row, int col);
    /*verilator no_inline_task*/
    logic [511:0] b;
    for (int e = 0; e < 32; e++)
      b[16*e +: 16] = dram_elem(bank, row, col, e);
    return b;
  endfunction

  // Lane word: 16 bytes of the burst as four coded beats; spare bits from the caller.
  function automatic logic [159:0] lane_word(logic [511:0] burst, int lane, int word, logic [3:0] spare, logic [159:0] flips);
    /*verilator no_inline_task*/
    logic [159:0] w;
    logic [31:0] d;
    int base;
    base = lane * 32 + word * 16;
    for (int k = 0; k < 4; k++) begin
      d = burst[8*(base + 4*k) +: 32];
      w[40*k +: 40] = {spare[k], ecc_encode(d)};
    end
    return w ^ flips;
  endfunction

  // FP32 ACCUMULATION
  // BF16 + FP32 -> FP32, one rounding to nearest even, subnormals flushed to zero of the same sign.
  function automatic logic [31:0] fadd(logic [15:0] bf16, logic [31:0] acc);
    /*verilator no_inline_task*/
    logic [31:0] a;
    logic sa, ss, sx, sy;
    int ea, es, ex, ey, e, d;
    logic [23:0] ma, ms, mx, my;
    logic [27:0] xv, yv, z;
    logic sticky;
    logic [24:0] rounded;
    bit up;
    a = {bf16, 16'h0000};
    sa = a[31];
    ea = a[30:23];
    ss = acc[31];
    es = acc[30:23];
    if ((ea == 255 && a[22:0] != 0) || (es == 255 && acc[22:0] != 0))
      return 32'h7FC00000;
    if (ea == 255 && es == 255)
      return (sa != ss) ? 32'h7FC00000 : a;
    if (ea == 255)
      return a;
    if (es == 255)
      return acc;
    if (ea == 0 && es == 0)
      return (sa && ss) ? 32'h80000000 : 32'h00000000;
    if (ea == 0)
      return acc;
    if (es == 0)
      return a;
    ma = {1'b1, a[22:0]};
    ms = {1'b1, acc[22:0]};
    if (ea > es || (ea == es && ma >= ms)) begin
      sx = sa; ex = ea; mx = ma;
      sy = ss; ey = es; my = ms;
    end else begin
      sx = ss; ex = es; mx = ms;
      sy = sa; ey = ea; my = ma;
    end
    d = ex - ey;
    xv = {1'b0, mx, 3'b000};
    yv = {1'b0, my, 3'b000};
    if (d >= 27)
      yv = 28'd1;
    else if (d > 0) begin
      sticky = |(yv & ((28'd1 << d) - 28'd1));
      yv = (yv >> d) | 28'(sticky);
    end
    e = ex;
    if (sx == sy) begin
      z = xv + yv;
      if (z[27]) begin
        z = (z >> 1) | 28'(z[0]);
        e = e + 1;
      end
    end else begin
      z = xv - yv;
      if (z == 0)
        return 32'h00000000;
      while (!z[26]) begin
        z = z << 1;
        e = e - 1;
      end
    end
    up = z[2] && (z[1] || z[0] || z[3]);
    rounded = {1'b0, z[26:3]} + 25'(up);
    if (rounded[24]) begin
      rounded = rounded >> 1;
      e = e + 1;
    end
    if (e >= 255)
      return {sx, 8'hFF, 23'h0};
    if (e <= 0)
      return {sx, 31'h0};
    return {sx, 8'(e), rounded[22:0]};
  endfunction

  // OPERATION RECORD
  class op_rec;
    int   index;
    int   first;
    int   count;
    int   base;
    bit   accum;
    int   bank[$];
    int   row[$];
    int   col[$];
    int   prow[$];        // first psum row of the burst
    bit   last[$];        // last burst of its descriptor
    int   next;           // next burst expected on cmd_out
    int   rd_cycle[$];
    int   rd_id[$];
    logic [639:0] flips[int];
    int   corr_beats[int];
    int   uncorr_beats[int];
    bit   truncated;
    bit   dropped;
    bit   completed;
    bit   aborted;
    bit   protocol_hit;
    bit   ndp_off_hit;
    bit   abort_accepted; // the test accepts an abort without a cause of its own
    int   added;
    int   start_cycle;

    function int size();
      return bank.size();
    endfunction
  endclass

endpackage
