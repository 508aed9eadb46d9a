Tianguis-NDP units
==================

The block is written as one SystemVerilog module per file under ``rtl/``.
This note fixes the signals between units, so that each unit can be built
and tested alone. All signals are on ``core_clk`` unless stated, active
high, and registered at the unit that drives them where the name says
``_q``. ``NUM_LANES`` (4, 8 or 16) is a parameter of the top, passed down. There
is no shared package: each unit keeps its own local parameters.

Hierarchy
---------

.. code-block:: text

   tianguis_ndp
     u_core_mux, u_rclk0_mux, u_rclk1_mux   ndp_clk_mux     (test_mode selects scan_clk)
     u_rst_sync                             ndp_rst_sync    (core_clk domain of the top)
     u_rdlane0, u_rdlane1                   ndp_rdlane      (hardened)
       u_rclk_rst_sync, u_core_rst_sync     ndp_rst_sync
       u_fifo                               ndp_rdlane_fifo (capture register, 8-entry async FIFO)
       u_dec[0..3]                          ndp_secded_dec
     u_regs                                 ndp_regs        (+ ndp_sync on reg_req, ndp_desc_ram)
     u_snoop                                ndp_snoop
     u_bank_table                           ndp_bank_table
     u_slot_pred                            ndp_slot_pred
     u_opq                                  ndp_opq
     u_issue                                ndp_issue       (tag FIFO and credits inside)
     u_rdbuf                                ndp_rdbuf       (lane-reset flush control inside)
     u_merge                                ndp_merge
     u_reduce                               ndp_reduce      (NUM_LANES x ndp_fadd)
     u_psum                                 ndp_psum        (8 x ndp_psum_ram)
     u_result                               ndp_result

Wrappers
--------

- ``ndp_clk_mux (clk_in, scan_clk, test_mode, clk_out)``: kit cells
  ``AO22x2_ASAP7_75t_R`` and ``INVx2_ASAP7_75t_R``.
- ``ndp_clk_gate (clk, enable, test_enable, gclk)``: kit cell
  ``ICGx2_ASAP7_75t_R`` (ENA = enable, SE = test_enable). The caller's
  enable includes its domain's reset, so that a synchronous reset reaches
  the registers behind the gate.
- ``ndp_sync #(WIDTH) (clk, d, q)``: two flip-flops, no reset.
- ``ndp_rst_sync (clk, rst_n_in, test_mode, rst_n_out)``: two flip-flops
  that sample ``rst_n_in``, so that the domain's reset asserts and releases
  on a clock edge; ``test_mode`` selects ``rst_n_in`` directly.
- ``ndp_psum_ram``: wraps ``fakeregfile_128x64`` (read port: ``rclk``,
  ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]`` valid in the cycle
  after the read; write port: ``wclk``, ``wen_in``, ``waddr_in[6:0]``,
  ``wdata_in[63:0]``, ``wmask_in[63:0]``). A read and a write of one address
  in one cycle return the old data.
- ``ndp_desc_ram``: wraps ``fakeram_256x64`` (``clk``, ``ce_in``,
  ``we_in``, ``addr_in[7:0]``, ``wd_in[63:0]``, ``rd_out[63:0]`` valid in the
  cycle after an access with ``ce_in``).

Every register resets synchronously from its domain's synchronized reset,
or has no reset (data that a valid bit qualifies). No flip-flop has an
asynchronous reset, because the kit's scan flip-flops have none.

Read lane (``ndp_rdlane``)
--------------------------

Ports: ``rclk``, ``rrst_n``, ``core_clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]`` (chain 0: rclk registers,
chain 1: core_clk registers; tied 0 in the RTL), ``phy_data[159:0]``,
``phy_valid``, and on core_clk:

- ``lw_valid``: one decoded word this cycle.
- ``lw_data[127:0]``: corrected data, beat k in bits ``[32k+31:32k]``.
- ``lw_corr[3:0]``, ``lw_uncorr[3:0]``: per beat.
- ``lw_rrst``: the lane's rclk side is in reset (lane reset or ``rst_n``),
  synchronized to core_clk.

The rclk side resets on ``rrst_n & rst_n``. The capture register takes
``phy_data`` and ``phy_valid`` on every rclk edge, and a valid word is
written to the FIFO the next cycle. The core side reads the FIFO whenever
it holds a word, and its read pointer is held at 0 while ``lw_rrst`` is 1.
``lw_rrst`` is synchronized from the raw ``rrst_n & rst_n``, not from the
rclk side's synchronized reset, so that the core side stops reading at
least one cycle before the write pointer jumps back to 0. That jump is not a
Gray step, and a read in that window would take a stale word.
Four decoders, pipelined, follow the FIFO read.

Command path to read path
-------------------------

Tags (``ndp_issue`` to ``ndp_merge``). ``ndp_issue`` pushes one tag for each
RD that goes out on ``cmd_out``, into a tag FIFO of as many entries as the
read buffer has bursts:

- ``tag_valid``: head of the tag FIFO is valid; ``tag_pop``: from merge.
- ``tag_seq[1:0]``: operation sequence number (wraps).
- ``tag_row[6:0]``: the burst's first row, (BASE + 2j) mod 128.
- ``tag_accum``: the operation's ACCUMULATE flag.
- ``tag_first``: the operation's first burst (clears the touched rows).
- ``tag_last``: the operation's last burst.

Credits. ``ndp_issue`` holds a credit for each RD from its issue until
``ndp_merge`` pulses ``credit_return`` for it (burst consumed or
discarded), with as many credits as the read buffer has bursts.

Abort. ``ndp_opq`` keeps ``seq_dead[3:0]``, one flag for each sequence
number, set when that operation is aborted and cleared when the number is
given to a new operation. A sequence number is given to a new operation only when no
live operation and no tag in the tag FIFO holds it, because a stale burst of
an aborted operation would otherwise be added to the new one. ``ndp_merge`` discards every burst whose tag has
``seq_dead[tag_seq]`` set, returning its credit, and reports
``uncorr_abort`` with ``uncorr_seq`` when a burst holds an uncorrectable
beat. ``ndp_issue`` reports ``conflict_abort`` (late conflict) and
``protocol_abort`` (with the sequence of the active operation).

Operation end. ``ndp_psum`` pulses ``op_written`` with ``op_written_seq``
when the last write of a burst with ``tag_last`` has landed.

Lane reset. ``ndp_rdbuf`` watches ``lw_rrst`` of both lanes. It raises
``rd_hold`` (no ACT or RD may be issued; PRE goes on) while either is 1 and
for 48 cycles after both are 0, then pulses ``rd_flush`` for one cycle at
the end of the hold. ``ndp_merge`` starts no burst from the rise of either
``lw_rrst`` until ``rd_flush``: a lane loses an unknown number of words in
its reset, and a burst started then could join words of two different reads. On ``rd_flush``: the read buffers and merge empty,
``ndp_issue`` empties its tag FIFO and restores every credit, and reports
``flush_seq_mask[3:0]`` (the sequences that had tags in it), which
``ndp_opq`` aborts with cause lane reset.

Descriptor memory
-----------------

``ndp_opq`` reads it through ``ndp_regs``: ``desc_req``, ``desc_addr[7:0]``
in cycle N give ``desc_rdata[63:0]`` in cycle N + 1. The queue's requests
always win; register accesses wait.

Operation start (``ndp_regs`` to ``ndp_opq``): ``op_start`` pulse with
``op_first[7:0]``, ``op_count[8:0]``, ``op_base[6:0]``, ``op_accum``.
``ndp_opq`` answers in the same cycle with ``op_overrun`` if one is already
waiting.

Configuration (``ndp_regs`` outputs, stable between writes): ``ndp_en``,
``bank_mask[63:0]``, ``t_cl``, ``t_rcd``, ``t_rp``, ``t_ras``, ``t_rtp``,
``t_ccd_s``, ``t_ccd_l``, ``t_rrd_s``, ``t_rrd_l``, ``t_faw``, ``t_wtr_l``,
``t_wr``, ``t_wtr_s``, ``t_rtw``, ``t_rfc`` (8 bits each), ``ref_interval
[15:0]``, ``ref_offset[15:0]``, ``res_en``, ``res_bank[5:0]``,
``res_row[17:0]``.

Status into ``ndp_regs``: ``busy``, ``pending``, ``released`` (levels);
``op_done``, ``op_abort`` with ``abort_cause[3:0]`` (uncorrectable, late
conflict, protocol error, lane reset) (pulses); counter increments
``corr_inc[3:0]`` (number of corrected beats this cycle, 0 to 8),
``uncorr_inc[3:0]``, ``conflict_inc``, ``protocol_inc``, ``cancel_inc``,
``burst_inc``.

Later additions
---------------

- ``claim_bank`` (``ndp_issue`` to ``ndp_bank_table``): the bank of the
  command being claimed, one cycle ahead, so that the table can register
  ``rda_act_wait`` (back to ``ndp_issue``): the wait from an RDA to the next
  ACT of that bank, the later of tRTP and tRAS, plus tRP.
- ``window_bank``, ``window_row`` (``ndp_regs`` through the top) and
  ``window_hit`` (``ndp_bank_table`` to ``ndp_snoop``): the bank table keeps
  every bank's open row, so it tells the snoop when the window bank holds the
  window row, whatever the enable was when the host opened it.
- ``u_out_rst_sync`` (top): a second reset synchronizer with a small load
  that forces ``cmd_claim`` and ``res_valid`` to 0, ``cmd_out`` to all ones and
  ``res_data`` to 0 two edges after ``rst_n`` falls.
- A tag stays live from its RD until ``ndp_merge`` returns its credit.
  ``seq_busy`` and ``flush_seq_mask`` are taken from the live tags, so a
  sequence number is reused only once no burst of it is left in the read
  path, and a lane reset aborts every operation with a read anywhere in it.
- ``rd_hold`` rises in the cycle that either ``lw_rrst`` rises, so the merge
  starts no burst in that cycle. ``ndp_issue`` takes it through a register.

Result read
-----------

The command path decodes a host RD in the result window and pulses
``res_req`` with ``res_psum_row[6:0]`` in cycle S + 2 for an RD at the
snoop pins in cycle S. ``ndp_psum`` takes its read port for it in that
cycle, ahead of accumulation, and ``ndp_result`` drives beat 0 at the pins
in cycle S + 6 and beat 1 in S + 7.
