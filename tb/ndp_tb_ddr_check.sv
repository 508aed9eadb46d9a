`timescale 1ns/1ps

module ndp_tb_ddr_check (
  input logic [63:0] cmd_out,
  input logic        cmd_claim,
  input logic        rrst0_n,
  input logic        rrst1_n
);
  import ndp_tb_pkg::*;

  localparam int LANE_HOLD = 48;
  localparam int LANE_GRACE = 6;     // cycles from a lane reset at the pin to the block's hold
  localparam int NDP_OFF_GRACE = 4;  // cycles after the CONTROL write's acknowledge

  ddr_state   st = new();
  cmd_decoder dec = new();
  logic [63:0] host_words[int];

  // configuration, kept by the bench
  bit          ndp_en = 0;
  logic [63:0] ndp_mask = '0;
  int          ndp_off_cycle = -1000;
  bit          block_in_reset = 1;
  int          reset_cycle = 0;     // last cycle of the last rst_n
  int          reset_fall = -1000;  // first cycle of the last rst_n
  bit          released_seen = 0;   // STATUS.RELEASED read as 1 and NDP mode still off
  bit          outputs_checked = 0; // rst_n has acted
  bit          trace = 0;

  // results
  int  errors = 0;
  int  host_errors = 0;
  int  late_expected = 0;
  int  late_shared = 0;     // late host commands after the first in one host word
  int  last_late_slot = -1000;
  int  proto_expected = 0;
  int  block_cmds = 0;
  int  block_rds = 0;
  int  commands = 0;
  cmd_t issued[$];          // the block's commands of the current slot
  int   issued_act_id[$];
  int   issued_row[$];
  bit   issued_row_known[$];
  int   act_affected[int];  // activation id: first slot of its reads that a late conflict reaches
  bit   rd_affected[int];   // block RD id
  int   rd_act[int];        // activation id of each block RD
  int   rd_slot[int];
  int   late_slots[$];      // slots of the host commands that were late conflicts
  int   act_of_cmd[int];    // activation id of each block ACT, by command id
  int   last_block_act_slot = -1000;
  int   last_block_rd_slot = -1000;
  cmd_t last_block_act;

  // lane reset hold
  int  lane_fall = -1;
  int  lane_last_low = -1000;
  int  lane_resets = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ns DDR5 check: %s", $realtime, text);
  endfunction

  function automatic void report_host(string text);
    host_errors++;
    if (host_errors <= 20)
      $display("ERROR %0t ns DDR5 check (bench host): %s", $realtime, text);
  endfunction

  function automatic void set_timing(logic [31:0] t0, logic [31:0] t1, logic [31:0] t2, logic [31:0] t3);
    st.set_timing(t0, t1, t2, t3);
  endfunction

  function automatic bit is_ndp(int bank);
    return ndp_mask[bank];
  endfunction

  function automatic int ndp_rows_open();
    int n;
    n = 0;
    for (int b = 0; b < 64; b++)
      if (ndp_mask[b] && st.open[b])
        n++;
    return n;
  endfunction

  function automatic string ndp_open_banks();
    return st.open_banks(ndp_mask);
  endfunction

  // DRAM clock at which the last NDP bank closed, or of the block's last PREpb of a closed one
  function automatic int ndp_last_close();
    return st.last_close(ndp_mask);
  endfunction

  // A conflict against an RD spoils that read. One against an ACT spoils the reads of that
  // activation from four slots before the host command on, which covers their data transfer.
  // An ACT-to-ACT conflict (tFAW, tRRD) is counted but spoils no read of the block.
  function automatic void mark_affected(cmd_t early, int host_slot);
    int id;
    if (early.kind == K_ACT && act_of_cmd.exists(early.id)) begin
      id = act_of_cmd[early.id];
      if (!act_affected.exists(id) || act_affected[id] > host_slot - 4)
        act_affected[id] = host_slot - 4;
    end else if (early.kind == K_RD)
      rd_affected[early.id] = 1;
  endfunction

  function automatic bit rd_is_affected(int rd_id);
    if (rd_affected.exists(rd_id))
      return 1;
    return rd_act.exists(rd_id) && act_affected.exists(rd_act[rd_id]) && rd_slot[rd_id] >= act_affected[rd_act[rd_id]];
  endfunction

  function automatic bit late_between(int from, int to);
    foreach (late_slots[i])
      if (late_slots[i] >= from && late_slots[i] <= to)
        return 1;
    return 0;
  endfunction

  // The host's word for a cycle at the snoop pins; it is the host's part of slot cycle + 5.
  function automatic void record_host(int cycle, logic [63:0] word, logic valid);
    host_words[cycle + 5] = valid ? word : '1;
    if (host_words.exists(cycle - 20))
      host_words.delete(cycle - 20);
  endfunction

  function automatic void block_rules(cmd_t c, int cycle);
    int b;
    b = bank_of(c.rank, c.bg, c.ba);
    // commands in the cycles before rst_n reaches the block
    if (block_in_reset && cycle <= reset_fall + NDP_OFF_GRACE)
      return;
    if (!(c.kind == K_ACT || c.kind == K_RD || c.kind == K_PREPB))
      report($sformatf("cycle %0d: the block sent %s", cycle, cmd_text(c)));
    if (c.bad_second)
      report($sformatf("cycle %0d: second clock of the block's %s has a chip select low", cycle, kind_name(c.kind)));
    if (!ndp_mask[b])
      report($sformatf("cycle %0d: block command to bank %0d outside BANK_MASK: %s", cycle, b, cmd_text(c)));
    if (c.kind == K_ACT || c.kind == K_RD) begin
      if (!ndp_en && cycle > ndp_off_cycle + NDP_OFF_GRACE)
        report($sformatf("cycle %0d: block %s while NDP mode is off", cycle, kind_name(c.kind)));
      if (lane_fall >= 0 && cycle >= lane_fall + LANE_GRACE)
        report($sformatf("cycle %0d: block %s while a read lane is in reset (since cycle %0d)",
                         cycle, kind_name(c.kind), lane_fall));
      if (lane_fall < 0 && cycle <= lane_last_low + LANE_HOLD)
        report($sformatf("cycle %0d: block %s %0d cycles after the lane resets ended (cycle %0d), within the hold of %0d",
                         cycle, kind_name(c.kind), cycle - lane_last_low, lane_last_low, LANE_HOLD));
    end
    if (released_seen)
      report($sformatf("cycle %0d: block command after STATUS.RELEASED: %s", cycle, cmd_text(c)));
  endfunction

  // Checks the merged word of slot cycle: cmd_out where cmd_claim is 1, else the host's.
  function automatic void tick(int cycle);
    logic [63:0] host;
    logic [63:0] merged;
    bit host_empty;
    cmd_t cmds[$];
    viol_t v[$];
    bit late;
    bit was_open;
    int b;

    issued.delete();
    issued_act_id.delete();
    issued_row.delete();
    issued_row_known.delete();
    host = host_words.exists(cycle) ? host_words[cycle] : '1;

    // lane resets at the pins
    if (rrst0_n !== 1'b1 || rrst1_n !== 1'b1) begin
      if (lane_fall < 0) begin
        lane_fall = cycle;
        lane_resets++;
      end
      lane_last_low = cycle;
    end else
      lane_fall = -1;

    // claim rules
    if (outputs_checked) begin
      if (cmd_claim !== 1'b0 && cmd_claim !== 1'b1)
        report($sformatf("cycle %0d: cmd_claim unknown", cycle));
      // from the fall of rst_n until the output synchronizer's edge, the second or third after it,
      // cmd_out may still carry the block's word while cmd_claim is already 0
      if (cmd_claim === 1'b0 && cmd_out !== '1 && !(block_in_reset && cycle <= reset_fall + 2))
        report($sformatf("cycle %0d: cmd_out 0x%016h without cmd_claim (must be all ones)", cycle, cmd_out));
    end
    host_empty = (host == '1) && !(dec.carry && dec.carry_src == 0);
    if (cmd_claim === 1'b1) begin
      if (!host_empty)
        report($sformatf("cycle %0d: the block claimed slot %0d whose host part is not empty (host word 0x%016h%s)",
                         cycle, cycle, host, dec.carry ? ", command carried from the slot before" : ""));
      if ($isunknown(cmd_out))
        report($sformatf("cycle %0d: cmd_out unknown while claimed", cycle));
      if (cmd_out[15:14] == 2'b11)
        report($sformatf("cycle %0d: claimed slot without a command on its first clock: 0x%016h", cycle, cmd_out));
      else if (clocks_of(cmd_out[4:0]) == 2) begin
        if (cmd_out[63:32] != '1)
          report($sformatf("cycle %0d: claimed word with more than one command: 0x%016h", cycle, cmd_out));
      end else if (cmd_out[63:16] != '1)
        report($sformatf("cycle %0d: claimed word with more than one command: 0x%016h", cycle, cmd_out));
      if (dec.carry)
        dec.clear();
      merged = cmd_out;
    end else
      merged = host;

    dec.decode(merged, cycle, cmd_claim === 1'b1 ? 1 : 0, cmds);

    foreach (cmds[i]) begin
      cmd_t c;
      c = cmds[i];
      c.id = commands;
      commands++;
      b = bank_of(c.rank, c.bg, c.ba);
      if (c.kind == K_BADCS) begin
        if (c.src == 1)
          report($sformatf("cycle %0d: block word with both chip selects low", cycle));
        else
          report_host($sformatf("slot %0d: host word with both chip selects low", c.slot));
        continue;
      end
      if (c.src == 0 && ndp_en && ndp_mask[b] &&
          (c.kind == K_ACT || c.kind == K_RD || c.kind == K_WR || c.kind == K_PREPB)) begin
        c.proto = 1;
        if (!block_in_reset)
          proto_expected++;
      end
      if (c.src == 1)
        block_rules(c, cycle);
      else if (trace)
        $display("TRACE cycle %0d: %s", cycle, cmd_text(c));

      v.delete();
      st.check(c, v);
      late = 0;
      foreach (v[j]) begin
        string text;
        text = $sformatf("%s: %s%s%s", v[j].rule, cmd_text(c),
                         v[j].has_early ? " after " : "", v[j].has_early ? cmd_text(v[j].early) : "");
        if (c.src == 1)
          report($sformatf("cycle %0d: block command breaks %s", cycle, text));
        else if (c.proto)
          ;
        else if (v[j].has_early && v[j].early.src == 1) begin
          if (v[j].early.slot < reset_cycle || block_in_reset)
            ;
          else if (c.slot <= v[j].early.slot + 3)
            report($sformatf("cycle %0d: host command within three slots breaks the block's command, which must have been cancelled: %s",
                             cycle, text));
          else begin
            late = 1;
            if (v[j].rule != "tFAW" && v[j].rule != "tRRD_L" && v[j].rule != "tRRD_S")
              mark_affected(v[j].early, c.slot);
            $display("NOTE %0t ns late conflict, %s", $realtime, text);
          end
        end else
          report_host(text);
      end
      if (late && !block_in_reset) begin
        late_expected++;
        late_slots.push_back(c.slot);
        if (c.slot == last_late_slot) begin
          late_shared++;
          $display("NOTE %0t ns second late conflict in the host word of slot %0d", $realtime, c.slot);
        end
        last_late_slot = c.slot;
      end

      was_open = st.open[b];
      st.apply(c);
      if (c.src == 1) begin
        block_cmds++;
        issued.push_back(c);
        issued_act_id.push_back(st.act_id[b]);
        issued_row.push_back(st.open_row[b]);
        issued_row_known.push_back(was_open || c.kind == K_ACT);
        if (c.kind == K_ACT) begin
          act_of_cmd[c.id] = st.act_id[b];
          last_block_act_slot = c.slot;
          last_block_act = c;
        end
        if (c.kind == K_RD) begin
          rd_act[c.id] = st.act_id[b];
          rd_slot[c.id] = c.slot;
          last_block_rd_slot = c.slot;
          block_rds++;
        end
      end
    end
  endfunction

endmodule
