`timescale 1ns/1ps

module ndp_tb_host (
  output logic [63:0] snp_cmd,
  output logic        snp_valid
);
  import ndp_tb_pkg::*;

  typedef struct {
    logic [15:0] first;
    logic [15:0] second;
    int          clocks;
    int          not_before;   // earliest cycle at the snoop pins
    int          position;     // clock in the word, -1 for any of 0 to 2
    bit          checked;      // held to the host's own timing
  } item_t;

  ddr_state st = new();
  item_t    script[$];
  item_t    fixed[$];           // commands due at one exact cycle, on clock 0 (refresh)
  int       fixed_missed = 0;
  int       errors = 0;
  int       sent = 0;
  int       sent_split = 0;
  int       sent_shared = 0;
  int       last_script_cycle = -1;

  // random traffic
  int rand_pct = 0;             // chance per free clock to start a command
  int rand_banks[$];
  int rand_write_pct = 25;
  int rand_act_pct = 30;
  int rand_pre_pct = 15;
  int rand_other_pct = 4;
  int rand_split_pct = 50;      // two-clock command on clock 3 runs into the next word

  // slot fill: every host slot from fill_from to fill_to carries a command, except the free ones
  int fill_from = 0;
  int fill_to = -1;
  bit free_slot[int];
  int fill_sent = 0;
  int fill_errors = 0;
  localparam int QUIET = 8;     // slots on either side of a free slot without random or scripted commands

  bit          carry;
  logic [15:0] carry_second;

  initial begin
    snp_cmd = '1;
    snp_valid = 0;
  end

  function automatic void push(logic [15:0] first, logic [15:0] second, int clocks, int not_before,
                               int position, bit checked);
    item_t it;
    it.first = first;
    it.second = second;
    it.clocks = clocks;
    it.not_before = not_before;
    it.position = position;
    it.checked = checked;
    script.push_back(it);
  endfunction

  function automatic void push_act(int rank, int bg, int ba, int row, int not_before);
    logic [31:0] c;
    c = enc_act(rank, bg, ba, row);
    push(c[15:0], c[31:16], 2, not_before, -1, 1);
  endfunction

  function automatic void push_rd(int rank, int bg, int ba, int col_block, bit ap, int not_before, int position);
    logic [31:0] c;
    c = enc_rdwr(0, rank, bg, ba, col_block << 2, ap);
    push(c[15:0], c[31:16], 2, not_before, position, 1);
  endfunction

  function automatic void push_wr(int rank, int bg, int ba, int col_block, int not_before);
    logic [31:0] c;
    c = enc_rdwr(1, rank, bg, ba, col_block << 2, 0);
    push(c[15:0], c[31:16], 2, not_before, -1, 1);
  endfunction

  function automatic void push_one(logic [15:0] first, int not_before, bit checked);
    push(first, DESELECT, 1, not_before, 0, checked);
  endfunction

  function automatic void push_fixed(logic [15:0] first, int at_cycle);
    item_t it;
    it.first = first;
    it.second = DESELECT;
    it.clocks = 1;
    it.not_before = at_cycle;
    it.position = 0;
    it.checked = 1;
    fixed.push_back(it);
  endfunction

  function automatic bit idle();
    return script.size() == 0;
  endfunction

  function automatic void fill(int from, int to);
    fill_from = from;
    fill_to = to;
    free_slot.delete();
  endfunction

  function automatic bit filled(int slot);
    return slot >= fill_from && slot <= fill_to && !free_slot.exists(slot);
  endfunction

  function automatic bit quiet(int slot);
    if (slot < fill_from - QUIET || slot > fill_to + QUIET)
      return 0;
    for (int d = -QUIET; d <= QUIET; d++)
      if (free_slot.exists(slot + d))
        return 1;
    return 0;
  endfunction

  function automatic bit legal(cmd_t c);
    viol_t v[$];
    st.check(c, v);
    return v.size() == 0;
  endfunction

  // Places a command at a clock of the word if the clocks are free and the timing allows.
  function automatic bit place(ref logic [63:0] w, ref logic [3:0] used, input int slot, input int k,
                               input logic [15:0] first, input logic [15:0] second, input int clocks,
                               input bit checked);
    cmd_t c;
    if (used[k])
      return 0;
    if (clocks == 2 && k < 3 && used[k+1])
      return 0;
    c = decode_cmd(first, second, slot, k, 0);
    if (checked && !legal(c))
      return 0;
    st.apply(c);
    w[16*k +: 16] = first;
    used[k] = 1;
    if (clocks == 2) begin
      if (k < 3) begin
        w[16*(k+1) +: 16] = second;
        used[k+1] = 1;
      end else begin
        carry = 1;
        carry_second = second;
        sent_split++;
      end
    end
    sent++;
    return 1;
  endfunction

  function automatic bit random_command(ref logic [63:0] w, ref logic [3:0] used, input int slot, input int k);
    int b;
    int rank, bg, ba;
    int pick;
    logic [31:0] c;
    logic [15:0] first, second;
    int clocks;
    if (rand_banks.size() == 0)
      return 0;
    b = rand_banks[$urandom_range(0, rand_banks.size() - 1)];
    rank = b / 32;
    bg = (b / 4) % 8;
    ba = b % 4;
    pick = $urandom_range(0, 99);
    second = DESELECT;
    clocks = 2;
    if (pick < rand_other_pct) begin
      case ($urandom_range(0, 2))
        0: begin first = enc_nop(rank); clocks = 1; end
        1: begin first = {cs_of(rank), 9'h0A5, 5'b00101}; second = {2'b11, 14'($urandom)}; end
        default: begin first = {cs_of(rank), 9'h033, 5'b10101}; second = {2'b11, 14'($urandom)}; end
      endcase
    end else if (!st.open[b]) begin
      c = enc_act(rank, bg, ba, 18'($urandom_range(0, 18'h3FFFF)));
      first = c[15:0];
      second = c[31:16];
    end else if (pick < rand_other_pct + rand_pre_pct) begin
      first = enc_pre(rank, 1, bg, ba);
      clocks = 1;
    end else begin
      c = enc_rdwr($urandom_range(0, 99) < rand_write_pct, rank, bg, ba, $urandom_range(0, 127) << 2,
                   $urandom_range(0, 99) < 5);
      first = c[15:0];
      second = c[31:16];
    end
    if (clocks == 2 && k == 3 && $urandom_range(0, 99) >= rand_split_pct)
      return 0;
    return place(w, used, slot, k, first, second, clocks, 1);
  endfunction

  // Drives the host word at the snoop pins for this cycle (slot cycle + 5).
  function automatic void tick(int cycle);
    logic [63:0] w;
    logic [3:0] used;
    int slot;
    int count;
    bit placed;
    slot = cycle + 5;
    w = '1;
    used = '0;
    if (carry) begin
      w[15:0] = carry_second;
      used[0] = 1;
      carry = 0;
    end

    // fixed command: its own cycle, or it is dropped and counted as missed
    while (fixed.size() > 0 && cycle >= fixed[0].not_before) begin
      if (cycle > fixed[0].not_before ||
          !place(w, used, slot, 0, fixed[0].first, fixed[0].second, fixed[0].clocks, fixed[0].checked)) begin
        fixed_missed++;
        $display("ERROR cycle %0d: host command 0x%04h due in cycle %0d not placed on clock 0", cycle,
                 fixed[0].first, fixed[0].not_before);
      end
      void'(fixed.pop_front());
    end

    // scripted command
    if (script.size() > 0 && cycle >= script[0].not_before && !quiet(slot)) begin
      placed = 0;
      if (script[0].position >= 0)
        placed = place(w, used, slot, script[0].position, script[0].first, script[0].second,
                       script[0].clocks, script[0].checked);
      else begin
        int start;
        start = $urandom_range(0, 2);
        for (int n = 0; n < 3 && !placed; n++)
          placed = place(w, used, slot, (start + n) % 3, script[0].first, script[0].second,
                         script[0].clocks, script[0].checked);
      end
      if (placed) begin
        void'(script.pop_front());
        last_script_cycle = cycle;
      end
    end

    // random traffic
    if (rand_pct > 0 && !quiet(slot))
      for (int k = 0; k < 4; k++)
        if (!used[k] && $urandom_range(0, 99) < rand_pct)
          void'(random_command(w, used, slot, k));

    // A NOP takes any slot of the fill that is still empty. Near a free slot it is the only
    // command, so that no host command there bears on the block's.
    if (filled(slot) && used == '0)
      if (place(w, used, slot, 0, enc_nop(0), DESELECT, 1, 1))
        fill_sent++;
    if (free_slot.exists(slot) && used != '0) begin
      fill_errors++;
      $display("ERROR cycle %0d: free slot %0d of the fill carries host word 0x%016h", cycle, slot, w);
    end

    count = 0;
    for (int k = 0; k < 4; k++)
      if (w[16*k + 14 +: 2] != 2'b11)
        count++;
    if (count > 1)
      sent_shared++;

    // An all-deselect word goes out either way; with snp_valid low the bits are noise.
    if (used == '0 && $urandom_range(0, 1) == 1) begin
      snp_valid = 0;
      snp_cmd = {$urandom, $urandom};
    end else begin
      snp_valid = 1;
      snp_cmd = w;
    end
  endfunction

endmodule
