Tianguis-NDP design review
==========================

The plan was reviewed before design work, by working concrete cases
through it, and each finding below changed it. The interface contract was
then reviewed the same way. Severity is high where the case adds wrong data,
breaks DRAM timing or loses a target, and medium where it costs throughput
or a margin. IDs O are ordinary operation, L limits, errors and modes, B
budgets, and C the contract round.

Status
------

Every finding below names its covering run as of the release run
release_3, one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of 31a7513 (release 1.1). Release 1.2's run release_4 repeated
every check on the same layout with the functional ECO, with the same
verdicts and the figures named in *Release run release_4*. Both levels
have SIGNOFF PASS in each, with the release bars, and every project check
passes: the
four-state check, the floorplan and scan targets, the SLVT share, the
clock trees and the per-lane table, the scan shift through all eight
chains, flat timing over both levels in both modes at SS and FF, and the
unit benches. The protocol models ran separately (models_1 in the run
records).

The SRAMs have a single typical Liberty view, used at every corner. The
slack of the paths into and out of the macros (timed with a 10% derate) and
the top's IR drop, which takes the macros' power from that view, are
therefore estimates.

Testbench runs are named by their ``+test=`` argument. Every bench run
named below also runs at gate level in sign-off, on the synthesized and on
the routed netlist, from three random start states and from all ones.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - O1
     - In 1N mode a snoop word carries ACT to bank A on clocks 0 and 1 and
       RD to bank B on clocks 2 and 3. A decoder of one command a cycle
       drops one of them, the bank table shows the wrong open row, and the
       block reads another row, ECC-clean. A two-clock command can also
       start on clock 3.
     - high
     - All four clock positions are decoded, a command that starts on
       clock 3 is carried into the next word, and the bank table takes up
       to four host commands a cycle. A slot is empty only when all four
       clocks are deselects.
     - ``host1n`` (two commands in one word, commands starting on clock 3,
       bank table against the reference model each cycle)
     - Passes in release_3, at RTL and gate level.
   * - O2
     - The host opens bank B, reads it and precharges it on its tRAS timer.
       A block RD to B placed between the host's RD and PRE, with the PRE
       beyond the look-ahead, lands inside tRTP. Reading only rows that the
       host leaves open, the block would meet this on every row and find
       no rows when the host is idle.
     - high
     - Bank ownership. The host sends no per-bank command to an NDP bank in
       NDP mode, and the block issues ACT, RD and PRE to those banks
       itself. Host commands up to slot T + 3 are seen before slot T is
       committed. A later conflict is detected, counted, and aborts the
       operation whose read it touched.
     - slot model; ``late`` and ``random`` with the DDR5 timing checker
     - ``late`` and the five ``random`` runs pass in release_3, at RTL and gate
       level. The slot model passes in models_1.
   * - O3
     - A 64-bit descriptor takes two register writes of at least 6 cycles
       each, 12 cycles, against one burst every 4 cycles at 8 lanes.
     - high
     - A descriptor names a whole vector (row, first column, burst count),
       and burst j adds into rows base + 2j and base + 2j + 1. Vectors of 3
       bursts or more sustain 8 lanes, and the workload uses 8.
     - ``workload``, refilling descriptors through the register port
       while it measures ``burst_cycles``
     - Passes in release_3, with ``burst_cycles`` 8.0 at 4 lanes (at most 32 /
       ``NUM_LANES``).
   * - O4
     - At 10 lanes one cycle carries elements 10 to 19, so macros 2 and 3
       need rows r and r + 1 on one read port in the same cycle.
     - medium
     - ``NUM_LANES`` is 4, 8 or 16 only.
     - assertion in ``ndp_psum`` that each macro sees one row a cycle,
       in ``workload`` and ``random`` at 4, 8 and 16 lanes
     - In release_3, at 4 lanes, ``workload`` and the ``random`` runs pass. No
       run at 8 or 16 lanes is recorded, so the assertion is checked at
       4 lanes only.
   * - O5
     - At 8 lanes with lane i reading macro i every cycle, the read port
       has no free cycle, and two result reads per operation of 16 bursts
       give 4.125 cycles a burst.
     - medium
     - The loop reads a row once for both halves and writes it once, so
       the read port is busy two cycles in four and a result read finds a
       free cycle.
     - ``workload`` with result reads keeps ``burst_cycles`` at 4.0 at 8
       lanes; ``results``; psum model (held half against forwarding)
     - In release_3, at 4 lanes, ``workload`` (8.0 cycles a burst) and
       ``results`` pass, and the psum model passes in models_1. The
       8-lane figure has no recorded run.
   * - L1
     - ``rrst0_n`` falls while lane 0 holds the first word of a burst and
       four more bursts are in flight. Lane 0 loses an unknown number of
       words, lane 1 loses none, and the merge adds lane 0's half of burst
       n + 1 to lane 1's half of burst n, ECC-clean. With credits returned
       at the abort, lane 1's stale words can also overflow the buffer.
     - high
     - A lane reset resets the whole read path. ACT and RD stop during the
       reset and a 48-cycle hold, then both FIFO read sides, the read
       buffer, the merge and the tag FIFO are flushed together, the
       credits are restored and the operations with reads in flight are
       aborted. The merge starts a burst only with all four words present.
     - ``lane_reset`` (minimum length, in each cycle of a burst's transfer,
       with ``rst_n`` released first; sums against the model, credits full
       when idle); slot model
     - ``lane_reset`` passes in release_3, at RTL and gate level, and the slot
       model in models_1.
   * - L2
     - A host WR to bank group 0 comes one cycle before ``rst_n`` is
       released and is missed, and the block then reads that bank group
       inside tWTR_L. A read issued just before a short reset returns after
       it and is joined to a new tag.
     - high
     - After ``rst_n`` all timers start at their maximum and all NDP banks
       are unknown until the block has precharged them. ``rst_n`` lasts at
       least one read round trip (64 cycles).
     - ``core_reset`` with the DDR5 timing checker (host WR then ACT across
       the release, a read issued in the last cycle before the reset)
     - Passes in release_3, at RTL and gate level.
   * - L3
     - In shift, ``scan_clk`` reaches a lane's rclk registers 90 to 146 ps
       after the top pin and its ``core_clk`` registers 135 to 300 ps after.
       A chain link from an rclk register to a ``core_clk`` register misses
       hold by 40 to 130 ps, and neither the lane's run (one latency on
       both pins) nor the top (the lane by its Liberty) sees it.
     - medium
     - Separate chains for each clock tree in the lane, so that no chain
       changes tree (a lockup latch goes wherever one must), and the
       latency difference of the lane's two clock pins in its shift-mode
       constraints.
     - flat shift-mode timing at SS and FF over both levels; scan shift
       simulation through every chain
     - Closed in release_3. Flat shift-mode timing over both levels, with each
       lane's own exceptions, passes at SS (hold +37.1 ps) and FF (hold
       +14.1 ps), and the scan shift simulation passes through all eight
       chains. The flat check times the lanes' two shift-mode trees from
       the top's pin.
   * - L4
     - At power-up with ``rst_n`` low the result registers' clock gate is
       closed, so ``res_valid`` keeps its power-up value.
     - medium
     - Each gate's enable includes its domain's reset.
     - four-state simulation from X with ``rst_n`` at its minimum length
       and no traffic; gate-level simulation from all ones
     - In release_3 the four-state check passes on the RTL and on both routed
       netlists (0 unknown control samples of 1,368), and gate-level
       simulation from all ones passes in every run.
   * - L5
     - The synchronized reset falls between clock edges and reaches the D
       pins of ``cmd_out`` and ``cmd_claim`` with a buffered net's spread,
       so a partly reset command can be claimed.
     - medium
     - Each domain's reset asserts and releases on a clock edge
       (``ndp_rst_sync``). ``rst_n`` clears only the one-bit qualifiers
       ``cmd_claim`` and ``res_valid`` directly (P10).
     - gate-level ``core_reset`` with ``rst_n`` falling at many phases of a
       cycle while a claim is loaded (``cmd_out`` never partly reset while
       ``cmd_claim`` is 1); ``make reset-outputs`` on sign-off's netlist and
       extraction at SS and FF (no path from ``rst_n`` to a ``cmd_out`` or
       ``res_data`` bit without a ``core_clk`` register, the qualifiers
       within the SDC's bound), with ``make reset-outputs-bad``
     - Passes in release_3, on the synthesized and the routed netlist. The
       direct clear of releases 1.5 and 1.5.1 broke the rule with real
       delays, which the gate-level runs do not have (P10).
       ``make reset-outputs`` fails on release 1.5.1's RTL, synthesized,
       and on both bad inputs.
   * - B1
     - A lane tree of about 1,450 registers with a 60 ps slew limit needs
       the multiplexer (AO22), a root buffer and 14 leaf buffers, 146 ps at
       SS with LVT and 122 to 126 ps with SLVT, so 100 ps is out of reach
       and hold needs about 60 ps on each lane input.
     - high
     - Lane tree target 125 ps (limit 150) with SLVT clock buffers on M5
       and above, and the input hold delay budgeted and placed in the lane.
     - clock-tree run of the read lane, then the per-lane clock table of
       *First flat timing of both levels*
     - Within the limit, design target missed by about 11 ps. In release_3 at
       SS rclk0 has 134.9 ps of insertion and rclk1 135.8 ps, with 6.3
       ps of skew, and lane input hold is +88.4 and +89.4 ps (+64.9 and
       +65.3 ps at FF). The read lane passes its own sign-off in
       release_3.
   * - B2
     - Claim, CL, burst, PHY, the lane and the merge come to about 36
       cycles, so 16 words a lane (8 credits) give one burst per 4.4
       cycles at 8 lanes.
     - medium
     - The read buffer holds 2 x ceil(Rs x ``NUM_LANES`` / 32) words a lane,
       with the round trip derived in *Tianguis-NDP specification*, section
       Read round trip and the read buffer: 20 at 8 lanes.
     - ``workload`` at CL 56 and the longest PHY latency keeps
       ``burst_cycles`` at 32 / ``NUM_LANES``
     - Passes in release_3, with 8.0 cycles a burst at 4 lanes (12 words a
       lane).
   * - B3
     - The same shift-mode paths as L3, seen as a budget: the 45 to 155 ps
       between the lane's two clock pins in shift is in neither level's
       constraints.
     - medium
     - As L3. The lane's shift constraints carry the difference, and the
       top's clock-tree run refreshes it.
     - flat shift-mode timing
     - Closed in release_3, as L3. The lane's shift constraints carry the
       measured difference (131, 104 and 91 ps at SS, TT and FF, from
       route_7), the lane's shift mode passes in its own sign-off, and the
       flat shift-mode timing over both levels passes at SS and FF.

Also checked at the review and found within budget: the outline and pin
pitch per edge, the one-cycle cancel, the psum loop, the result path, the
port budgets and the ``core_clk`` tree. The review estimated 230 to 300 ps
for that tree at SS, and release_3 gives 301.0 ps over both levels and the
SRAM clock pins, within the 350 ps limit.

The cell count was not within budget. The review counted about 45,000
cells at 8 lanes, and synthesis gave 74,486 at 8 lanes and 65,785 at the
chosen 4, over both levels. *Tianguis-NDP specification*, section Levels
and size, splits the count by unit.

Static IR drop was not judged at the review, because it depends on the feed
points. release_3 measures 1.94% at the top against 2%, and 0.46% inside
the lane against 1%. The top's figure is an estimate, because the SRAMs'
power comes from their typical view.

Contract
--------

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - C1
     - Nothing zeroed the partial sums before an operation, so operation B
       added onto what operation A had left in the same rows.
     - high
     - An operation starts every row that it touches from +0 unless
       ``OP_START.ACCUMULATE`` is 1. A touched map per psum row is cleared
       at the operation's first burst, and the first addition into an
       untouched row takes +0 as its operand.
     - ``workload`` (operation A from zero, operation B accumulating);
       ``random`` (later operations reuse rows)
     - ``workload`` and the ``random`` runs pass in release_3.
   * - C2
     - A host PREab, PREsb, REFab or REFsb after the look-ahead can cut off
       the restore of a row that the block has just opened.
     - high
     - Host contract: those commands come only at the refresh interval
       programmed in ``REFRESH``. The block opens no row that cannot reach
       tRAS, its reads' tRTP and tRP before the next window. A host that
       breaks the contract causes a late conflict, which is counted and
       aborts the operation. The guard's RD and PREpb bounds hold at any
       host load, and its ACT budget counts 32 / ``NUM_LANES`` slots a
       burst (*Command path*, section Predictor and refresh guard).
     - ``late`` (a host PREab inside tRAS of the block's row is counted and
       aborts); a directed test of the refresh-window guard; the refresh
       phase of ``random``
     - Closed in release_3. ``late``, ``refresh_guard`` (every bound met
       exactly on both sides at 4 lanes), ``refresh_skip`` and
       ``+test=random +seed=9`` pass, and the unit bench holds the
       bounds at 8 lanes.
   * - C3
     - With one candidate command, the next vector's ACT waits for the
       current vector's last RD: 43 cycles for 8 bursts, 5.4 cycles a burst
       against 4.
     - medium
     - The operation queue holds several descriptors and activates the
       next vector's bank early. RDs go out in descriptor and burst order.
       16 lanes would need alternating bank groups.
     - ``workload`` prints ``FIGURE burst_cycles``; goal ``lane_throughput``
       = ``burst_cycles`` x lanes <= 32
     - The goal passes in release_3 (8.0 x 4 = 32).
   * - C4
     - When NDP mode was turned off, the banks went back to the host with
       the block's rows still open.
     - high
     - ``STATUS.RELEASED`` is set once NDP_EN has fallen, the block has
       closed its rows and tRP has passed, and the host waits for it. When
       NDP_EN rises, the block precharges every NDP bank whose state it
       does not know (all of them after ``rst_n``) before opening any.
     - ``ownership`` with the DDR5 timing checker
     - Passes in release_3, at RTL and gate level.
   * - C5
     - A lane reset also stopped the block's PRE commands, so a row stayed
       open into the host's next refresh.
     - high
     - During a lane reset and the 48-cycle hold only ACT and RD stop, and
       PRE goes on.
     - ``lane_reset``
     - Passes in release_3, at RTL and gate level.

Hand-off
--------

The hand-off package of release 1.0 was read as the chip's integrator
would, and the bench's chained runs and one contract breach were worked
through by hand. Each finding below changed the flow, the bench or the
documents for release 1.1 (release run release_3); H5 was closed in
release 1.2 (release run release_4).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - H1
     - The top's slow Liberty read up to 50.8 ps optimistic against flat
       timing (latest ``res_data[3]``), and its ``core_clk`` insertion
       24.2 ps short. The model writer leaves out the derates, and the
       views were timed on the flow's own extraction and delay
       calculation.
     - high
     - Views extracted as sign-off extracts, and their port and clock tree
       tables timed again in sta with the level's constraints
       (*Liberty views timed again by the sign-off timer*).
     - ``make handoff-libcheck``, the top at SS, TT and FF
     - Passes in release_3 at SS, TT and FF: within 0.4 ps, insertion 0.0 ps.
   * - H2
     - The read lane's Liberty, which the top's flow and sign-off read,
       had the same causes: its earliest outputs read up to 28.3 ps late
       inside the top at SS.
     - high
     - As H1, and the check times the top on the lane's Liberty for the
       lane's outputs and clock pins.
     - ``make handoff-libcheck``, the lane at SS, TT and FF
     - Open in release_3: inputs within 1.9 ps and insertion within 0.7 ps, but 29 of 552 earliest outputs up to 7.5 ps late at SS; in the pending list.
   * - H3
     - Flat shift-mode hold at the snoop inputs read -3.3 ps at FF on the
       rebuilt top, because the flow repaired hold in the functional mode
       only.
     - high
     - The ECO stage runs once more in shift mode and pads hold to 15 ps.
     - flat timing, shift mode, FF
     - Flat hold +14.1 ps at FF in both modes in release_3.
   * - H4
     - ``refresh_skip`` after ``refresh_guard``, and ``released`` after
       ``late_banks`` and ``late_group``, failed when chained. The bench
       kept the guard's refresh list and the host's open rows across
       ``rst_n``, and its refresh counts ran on over the chain.
     - medium
     - Each chained test starts from a power-up bank state and clears the
       bench's records of one test.
     - ``make bench-chains`` (CI), the sign-off bench
     - Both chains pass in their first order; the 12 sign-off runs pass in release_3.
   * - H5
     - A host REFab inside tRP of the block's PREpb aborts the operation
       with sequence 0, since the PREpb carries no sequence.
     - medium
     - The interface now states that the operation active at the PREpb
       is aborted. The PREpb takes the active operation's sequence
       (``eco/prepb_seq.patch`` in release 1.2), a post-freeze change made
       as a functional ECO on the routed top of release 1.1 (*Functional ECO
       on the routed top*): 5 cells added, none moved, 13 nets routed again.
       Release 1.3 lays the top out from the RTL with the change, and the
       patch stands in ``tests/cases`` as the bad input of ``make
       bench-bad``.
     - ``make bench-sweep_refresh``; ``make bench-bad`` on the RTL without
       the change;
       sign-off's frozen, equiv and rtl checks
     - Fails on the RTL of release 1.1 (op 4, sequence 0, aborted; op 3
       completed); passes on the changed RTL at seeds 1 to 10 and 23, and
       the top signs off with the ECO in release_4.
   * - H6
     - Release 1.0 ran sign-off without ``--release``, so the release bars
       were not applied.
     - low
     - The release run passes ``--release`` at both levels, after a run
       that records the figures (sign-off refuses both in one run).
     - release_3
     - SIGNOFF PASS at both levels with the release bars in release_3.

Release 1.3
-----------

The plan of release 1.3 (read-lane power and clock recovery) was reviewed
against the requirements and release 1.2 before its RTL was written. The
first five rows are the faults that the review found; the rest are the
release's own items. Results are those of the release run release_5 unless
a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - R1
     - The storage gates were not in the ``rclk`` budget: the wrapper's
       ICGx2 (RVT) takes 31 to 46 ps at SS and cannot drive 156 clock
       pins, so gates hung under release 1.2's tree would put the storage
       over 150 ps and 50 ps after capture, and capture-to-storage hold
       cells on all 156 capture outputs.
     - high
     - The tree was designed first (*Read lane, register port and clock
       wrappers*, section rclk tree): two roots beside the pin, each gate
       swapped to ICGx8DC (SLVT) at the centre of its four leaves, branch
       buffers for capture and the pointers, so that every register sits
       three stages below the lane's pin. Storage may trail capture by up
       to about 34 ps at FF.
     - ``make clocktree``, ``make lanetable``, ``make phy-hold``
     - rclk0 140.1 ps, rclk1 141.6 ps at SS, skew 12.8 ps over all 1,423
       registers (92.8 / 93.2 ps and 9.6 ps at FF); storage trails capture
       by 7.9 ps at FF; no hold cell on a capture-to-storage path.
   * - R2
     - The floorplan check required the lane's netlist to fill 52% of its
       fixed core; without the 1,248 AO22 cells it fills about 42%.
     - medium
     - The 52% is the block's and is judged at the top; the check states
       the lane's figure as a result of its outline. No cell is added.
     - ``make floorplan``
     - Passes: the top 51.3% within 1.5 points of 52%; the lane stated at
       41.7%, as a result of its outline.
   * - R3
     - "No removable hold cell" could not hold with a repair margin: flat
       timing reads 4 to 6 ps worse inside the lane, and one netlist
       serves two lanes with different slack.
     - medium
     - Removability is judged on the lane alone against its own budget
       and the 12 ps repair margin, port buffers sized to delay cells
       counted. The ECO stage takes out or shrinks what the margin does
       not need.
     - ``make phy-hold``, ``make phy-hold-bad``
     - No PHY input keeps a spare cell in either mode (157 delay cells, one
       on each input); with no margin to keep the check fails, as it
       must.
   * - R4
     - The lane's sign-off configuration held ``phy_*`` to an earliest
       input of 70 ps, so a derived SDC minimum above it would fail
       sign-off's sdc check.
     - medium
     - The configuration takes the SDC's 82 ps in both modes.
     - sign-off ``sdc`` of the lane
     - The lane's sign-off ``sdc`` check passes with 82 ps in the SDC and
       the configuration.
   * - R5
     - One activity set laid on both releases' netlists, or a vectorless
       estimate, has the storage clock pins toggling on every edge in both
       and hides what the gating saves.
     - medium
     - Each release's power comes from the workload run on its own final
       netlist (sign-off's activity of its own run), and the storage
       clock pins' toggle rate stands in the table.
     - ``scripts/lane_power.py`` on release_4 and release_5
     - Storage clock pins toggle 0.021 times per ``rclk`` toggle in
       release_5 against 1.000 in release_4; the lane's power is 1.646 mW
       against 3.053 mW at TT.
   * - I1
     - The ``rclk`` tree was the stock builder's, 134.9 ps at SS against
       the plan's 125 ps.
     - medium
     - The designed tree of R1, built by ``flow/rclk_tree.tcl``.
     - ``make clocktree``, ``make lanetable``
     - Limit met, design target of 125 ps missed by about 16 ps (seven tree
       builds, ``runs/lane_tree.rst``).
   * - I2
     - The 1,248 storage flip-flops took every ``rclk`` edge behind a
       recirculating AO22.
     - medium
     - A gate per entry (post-freeze RTL change). A mutant that drops the
       valid bit from an entry's enable only rewrites the entry under the
       write pointer, which no read reaches before a valid write: it is
       equivalent at the ports if it survives. In shift mode the test
       enable holds every gate open, so the gates' enable checks cannot
       fail there.
     - the unit bench's entry hold check and ``make unit-bad``; sign-off
       bench, equiv, coverage, mutants and slack (gating); ``make
       scanshift``
     - Unit bench passes and fails both bad FIFOs; sign-off's bench,
       equiv, coverage (100% / 100%) and mutants (30 of 30, 19 of 20) pass
       at the lane; the enables meet setup and hold at SS and FF (``make
       gate-enables``); the scan shift passes through all eight chains.
   * - I3
     - 356 hold-delay cells on each lane's PHY inputs, with +88.4 / +64.9 ps
       of flat hold slack.
     - medium
     - The lane's minimum input delay derived from the top's paths (82 ps),
       and hold repair taken back to the margin (R3).
     - ``make phy-budget``, ``make phy-hold``, ``make hold-report``
     - On the new top the earliest bit comes 95.1 ps after ``rclk`` at FF,
       13.1 ps above the lane's 82 ps (10 needed); 157 hold-delay
       cells on each lane's PHY inputs, 0 on capture-to-storage paths, 3
       elsewhere in the lane; flat PHY hold +45.1 to +157.5 ps, above the
       margin plus one delay cell (open, README).
   * - I4
     - No before-and-after figures of power and area existed for the lane.
     - low
     - One table of both releases in the release record, each from its own
       run (R5).
     - ``scripts/lane_power.py``
     - Table in *Release run release_5*.
   * - I5
     - Release 1.2's top was release 1.1's layout with a functional ECO and
       a ``[frozen]`` table.
     - low
     - The top is laid out anew from the RTL as it stands, without an ECO
       stage; the shift-mode gap between the lane's clock pins is measured
       again (136, 112 and 99 ps at SS, TT and FF on the flow's extraction
       of route_20, 141, 116 and 104 ps on sign-off's).
     - ``make shift-gap``; the top's sign-off
     - The top signs off without ``[frozen]``; its setup slack fell from
       +148.7 to +69.3 ps, with the cause in *Release run release_5*.
   * - I6
     - A release needs one run of ``make signoff SIGNOFF_FLAGS=--release``
       from a clean checkout after a run that records the figures.
     - low
     - record_6, then release_5, then ``make handoff`` and ``make
       handoff-libcheck`` in the same clone.
     - release_5
     - SIGNOFF PASS at both levels with the release bars in release_5.

Release 1.4
-----------

The plan of release 1.4 (the top's power and area recovery: its register
banks clock-gated and its hold-delay cells traced and cut) was reviewed
against the requirements and release 1.3 before any change. The first five
rows are the faults that the review found; the rest are the release's own
items. Results are those of the release run release_6 unless a row names
another run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - P1
     - The top's power figure counted the SRAMs twice: sign-off adds the
       plan's 17.5 mW to SRAM rows that already carry 37.9 mW from their
       views, so a saving stated against the top's 71.9 mW would hide
       what the cells, 16.5 mW of it, save.
     - medium
     - The trace splits the power into the cells, the SRAMs' rows and the
       added macro power; the target counts the cells alone, and the
       specification's power section is corrected.
     - ``make power-trace`` on release_5 and release_6
     - Cells 16.49 mW in release_5, 10.04 mW in release_6
       (39.2% lower); SRAM rows and added power reported apart.
   * - P2
     - Gate enables on the critical paths had no budget. A gate's clock
       pin comes a gate and a leaf ahead of its registers, and the largest
       groups take their enables from the snoop fan-out and the psum
       loop, which close only with SLVT.
     - high
     - Each group's budget from release 1.3's paths (clock arrival less
       gate, tree below it, the gate's setup and the 20 ps margin), and
       enables formed from registers; every top gate's enable timed flat
       at SS and FF.
     - ``make power-trace`` (budgets), ``make gate-enables-top``
     - No enable term missed its budget on release_5 (least 110 ps);
       release_6: worst enable setup +202.6 ps at SS, hold +63.8 ps at
       FF over 257 gates.
   * - P3
     - The tree builder may leave a clock of ten registers or fewer with
       no tree, which sign-off fails, and 199 of the new gates drive 40
       registers or fewer.
     - medium
     - Every gate of up to 40 registers gets a leaf buffer before the
       build; the clock-tree stage stops with an error on a gated net that
       drives a register or macro pin directly.
     - the clock-tree stage, ``make gated-nets``, ``make
       gated-nets-bad``, ``make clocktree``
     - 257 gated nets with a tree, 0 mended after the build; the check
       fails on the placed database, as it must.
   * - P4
     - Equivalence against the changed RTL cannot see a wrong enable,
       since netlist and RTL carry the same one.
     - high
     - Each gated unit against its release 1.3 RTL in simulation, the
       netlist against release 1.3's RTL with the gates read as enables
       where the checker decides it, and enable mutants.
     - ``make unit-gating``, ``make equiv-gates-units``, ``make
       gate-mutants``
     - 16 of 16 unit runs pass; 6 of 8 units proved, the bank table,
       issue and the whole top undecided (open); 25 enable mutants
       survive every bench (listed, open).
   * - P5
     - Gating moves scan hops onto gate branches, where the tree can
       clock launch and capture far apart, while the chains are stitched
       before any tree exists.
     - medium
     - The stitch orders each chain by gate group, so that a chain
       changes branch only on entering and leaving a group; the hops
       that change branch and the cells on them are counted.
     - the scan-stitch stage, ``make scan-hops``
     - 336 hops change gate branch against 7,435 in location order;
       4 hold-delay cells on them.
   * - I1
     - The top's power and its hold-delay cells had not been traced.
     - medium
     - Power by part, cell group and unit with each enable group's
       activity and budget; every hold-delay cell by end, mode, corner
       and cause; the expected savings stated before the change.
     - *Power trace of release 1.3's top*, *Hold-delay cells at the
       top*
     - 9.08 of the cells' 16.49 mW at the registers' clock pins; 5,411
       hold-delay cells, 3,946 of them on scan hops that change gate
       branch.
   * - I2
     - About 8,900 registers on ``core_clk`` were clocked every cycle.
     - medium
     - 226 gates on the register banks of eight units, each enable with
       the core reset; the groups left ungated listed with reasons.
     - *Clock gates of the top's register banks*; sign-off's bench,
       equiv, rtl, mutants; ``make xcheck``, ``make xcheck-netlist``,
       ``make scanshift``
     - 12,635 of 13,986 registers behind 257 gates; clock-pin toggles
       0.690 to 0.220 per ``core_clk`` toggle.
   * - I3
     - The ``core_clk`` tree had no stage budget with gates in it.
     - medium
     - The tree designed stage by stage in the specification: ICGx8DC
       gates, leaves before the build, SRAM leaves at most 55 ps ahead.
     - ``make clocktree``
     - 295.9 ps insertion and 49.6 ps skew at SS, 191.9 and
       34.6 ps at FF, over all 14,955 sinks.
   * - I4
     - Design target: the top's cells at least 20% below release 1.3 at
       TT on the workload.
     - medium
     - The gates above; each release's power from its own workload run.
     - sign-off power, ``make power-trace``
     - 10.04 against 16.49 mW (39.2% lower).
   * - I5
     - Design target: at most half of release 1.3's 5,411 hold-delay
       cells at the top, with none that the margins can do without.
     - medium
     - Scan chains by gate group, SRAM clock leaves scheduled for their
       inputs' hold, the shift-mode margin on input ports only, and
       recovery of spare cells with a 2 ps extraction allowance.
     - ``make top-hold``, ``make top-hold-bad``, ``make hold-classes``
     - 315 hold-delay cells; top-hold passes on sign-off's
       extraction; record_7 failed it on two cells (cause in *Release run
       release_6*).
   * - I6
     - A release needs one run of ``make signoff SIGNOFF_FLAGS=--release``
       from a clean checkout after a run that records the figures.
     - low
     - record_8, then release_6, then ``make handoff`` and ``make
       handoff-libcheck`` in the same clone.
     - release_6
     - SIGNOFF PASS at both levels with the release bars in release_6.

Release 1.5
-----------

The plan of release 1.5 (a base for metal-only changes: spare cells, decap
and a metal revision field at both levels) was reviewed before any change.
The first five rows are the faults that the review found; the rest are the
release's own items. Results are those of the release run release_8 unless
a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - M1
     - Decap placed before detailed routing would block, or be pushed
       aside by, the hold-delay cells and port buffers that the ECO stage
       places after routing at the SRAM pins, the ports and the lane pins.
     - high
     - Decap is FIRM and placed before routing, outside the ECO zones
       (core edges, SRAMs, lanes, clock gates, the PHY band, the lane's
       capture rows); elsewhere each gap keeps 40% of its width.
     - ``make decaps``, ``make decaps-bad``
     - 8,881 decap cells at the top and 1,511 in the lane, none moved
       between detailed routing and the final database and none under an
       M1 or V1 wire; decaps-bad fails on a moved decap and on a wire over
       one.
   * - M2
     - A metal-only stage lets the router move neighbouring wires, and a
       ``[frozen]`` table without ``layers`` cannot see it.
     - high
     - The stage holds every other net as special wiring, routes only the
       changed nets and splices their wiring back; the rehearsal's
       ``[frozen]`` names every mask that a tie flip does not need.
     - ``make metal-eco-signoff``, ``make metal-eco-frozen-bad``
     - The rehearsal changed only M1 and V1 (one VIA12 moved) and M2 (one
       polygon) and rerouted one net; frozen passed with every mask from
       V3 up named; a moved M5 wire fails ``layer/M5``.
   * - M3
     - The spare flip-flops' rules contradicted the gates' tie-and-open
       rule, and a stage after the stitch would leave them off every chain.
     - medium
     - A rule of their own (data tied, clock on an ungated leaf, scan pins
       on a chain); they are created at the start of the stitch stage and
       left free for the tree builder.
     - ``make spares``, ``make spares-bad``, ``make scanshift``
     - 97 spare flip-flops at the top and 18 in the lane, each with data
       tied, clock on an ungated leaf and scan pins on a chain; all 8
       chains shift (``make scanshift``); spares-bad fails on an open
       input and on a group taken out.
   * - M4
     - Lane 1's earliest PHY bit sat exactly at the 10 ps margin above the
       lane's 82 ps minimum input delay at FF, so an earlier bit fails.
     - high
     - No new top cell in the band between the south PHY ports and the lane
       pins; the budget judged on the new lane views before the recording
       run, and left in the lane's SDC as it was.
     - ``make phy-budget`` on base_trial_6 (flow extraction), record_9,
       record_11 and release_8
     - record_9 read 91.2 ps, 0.8 ps under 82 + 10; the lane's SDC now
       times from 80 ps and release_8 reads 92.0 ps (12.0 ps above);
       the lane has 167 hold-delay cells against 160.
   * - M5
     - The kit's decap cells have no Liberty view, so sign-off counts them
       as nothing.
     - medium
     - Capacitance and leakage from the kit's SPICE netlists in ngspice,
       stated as estimates; sign-off's power and IR figures are read as
       leaving decap out.
     - ``make decap-spice``, ``make decap-spice-bad``
     - DECAPx10 (RVT) 5.36 fF and 0.016 nW at TT; the top's decap
       19.1 pF and 57 nW, the lane's 3.67 pF and 11 nW (estimates);
       decap-spice-bad stops on three bad inputs.
   * - J1
     - Neither level had a spare cell.
     - high
     - Spare groups at both levels by the specification's plan, and the
       register file's write rule counted on them.
     - ``make spares``, ``make write-rule-dry``, ``make spare-reach``
     - 97 groups at the top, 18 in the lane, 1.87% of each level's cell
       area, worst site 18.3 and 12.6 um from a group; the write rule takes
       two AND2, at most 42.0 ps; a spare adds at most 78.2 ps from the
       spacing's distance.
   * - J2
     - Neither level had decap.
     - medium
     - Decap by the power trace's switching, one cycle's switched
       capacitance planned.
     - ``make decaps``, sign-off routing, drc, lvs, ir
     - 19.1 of 22.4 pF planned at the top, 3.67 of 4.1 pF in the lane;
       0 router violations, drc and lvs pass; static IR 1.91% at the top, 0.36% in the lane.
   * - J3
     - Software could not tell one metal revision from another.
     - medium
     - ``CAPABILITY`` [31:24] read from tie pairs that synthesis and the
       flow keep.
     - the register unit bench (``regs``, ``regs_rev01``), ``make
       unit-bad``, ``make spares``
     - regs reads 00 and regs_rev01 reads 01 (make unit 32 of 32);
       metal_rev_bit0 fails; each bit's net is driven by its own tie in the
       final netlist, its pair 0.16 to 0.27 um away.
   * - J4
     - The metal-only ECO stage had never run.
     - high
     - ``flow/metal_eco.tcl``, rehearsed on a scratch copy of the release's
       routed top with metal revision bit 0 set.
     - ``make metal-eco-rehearsal`` (``make metal-eco`` since release 1.5.1), ``make metal-eco-signoff``
     - On release 1.5's top: the stage took 18.2 s; frozen, equiv, rtl,
       timing, routing, drc and lvs pass (14 checks); one net rerouted,
       no cell changed, one M2 polygon and one VIA12 moved, V2 and up
       unchanged (rehearsal_2).
   * - J5
     - The write rule of ``TIMING0`` to ``TIMING3`` and the bank masks is
       not enforced.
     - medium
     - Not fixed in this base; listed in the README and planned as the
       first metal-only change.
     - ``make write-rule-dry``
     - Open, listed in the README; the dry count on the release's base
       passes (25 items).
   * - J6
     - A release needs a recording run and then one release run from a
       clean checkout.
     - low
     - record_11, then release_8, then ``make handoff`` and ``make
       handoff-libcheck`` in the same clone.
     - release_8
     - SIGNOFF PASS at both levels with the release bars in release_8;
       both final DEFs equal record_11's.

Release 1.5.1
-------------

The plan of release 1.5.1 (the register file's write rule as the first
metal-only change on release 1.5's base) was reviewed before any change.
The first four rows are the faults that the review found; the rest are the
release's own items. Results are those of the release run release_9
unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - N1
     - The metal-only stage routes a changed net afresh on M2 and M3, which
       would move the upper-layer wiring of long nets such as ``RELEASED``
       and the shared write term, and the scan hop of the taken spare
       flip-flop.
     - high
     - The stage keeps every changed net's DEF record, prunes only what
       served a cut pin on M1 to M3, and routes only the new branches to
       the net's nearest free M2 or M3 wire end; it fails on any changed
       shape of a changed net on V3 and above. Nets that the edits create,
       or whose whole wiring a cut removes (two, on M2 alone), are routed
       afresh.
     - the stage's net table, sign-off ``frozen``, ``make metal-eco-gds``
     - 15 base nets keep their wiring and gain 13 branches, 16 nets are
       routed afresh; the write term ``_026667_`` keeps its M4 to M7 wiring
       and six short stubs under its V3 vias; only M1, V1, M2, V2 and M3
       changed; frozen passes with every mask from V3 up held.
   * - N2
     - A bench changed in place while ``rtl/`` stays release 1.5's would fail
       the read lane's and CI's runs, and a top configuration that only adds
       ``[frozen]`` would judge the edited netlist against release 1.5's
       function.
     - high
     - One patch (``eco/write_rule.patch``) applied to a copy; the edited
       top's configuration reads the patched design description and a
       ``files.synth`` synthesized from the patched RTL; the base, the lane
       and CI's present runs stay on ``rtl/`` and ``tb/``.
     - sign-off ``equiv``, ``rtl``, ``bench``, ``gatesim`` of the edited
       top; CI
     - equiv and rtl pass against the patched RTL; the lane's sign-off and
       CI's base runs pass unchanged.
   * - N3
     - The own checks read the base, or fail on every taken spare, and the
       dry count checks the old rule.
     - medium
     - The layout checks read the edited top's DEF, netlist and extraction;
       the spare check reads the edit list; the dry count plans the
       ``RELEASED`` rule on the base alone.
     - ``make own-checks``
     - Every own check passes on the edited top; the spare check judges 14
       taken spares by the list and fails on one wired otherwise.
   * - N4
     - Nothing ties the base that the release run rebuilds to release 1.5's
       masks.
     - high
     - ``eco/release_1.5.sha256`` holds release_8's SHA-256 of both levels'
       final DEF and GDS (the GDS writer repeats them byte for byte); the
       stage waits for the comparison.
     - ``build/metal_eco/base.ok``, ``make metal-eco-base-bad``
     - The rebuilt base equals release 1.5's in all four files; a DEF with
       one changed line fails on that file alone.
   * - K1
     - The rule: one condition, ``RELEASED``, for both groups, with
       ``REFUSED`` and revision 1.
     - high
     - ``eco/write_rule.patch``; interface and specification give the rule
       and why ``NDP_EN`` alone does not cover the wind-down.
     - ``guarded_writes``, ``regs_released``
     - The directed test passes on the edited top's RTL and final netlist
       (sign-off ``bench`` and ``gatesim``) and fails on release 1.5's RTL
       (118 errors, guarded_rel15_1); the unit bench passes 707 checks and fails on release
       1.5's RTL.
   * - K2
     - Where the change lives, and its tests.
     - medium
     - Patch in ``eco/``, applied by make; the edited top's configuration;
       CI runs its design and bench checks on the patched copy. A probe
       counted the writes that the rule drops in all twelve runs on release
       1.5: none of 299 (probe_writes_1).
     - sign-off ``design``, ``bench``, ``coverage``, ``mutants`` of the edited
       top; ``ci-function-metal_eco``
     - Coverage 98.0% lines and 96.4% branches, mutants 93.3% and 75% of
       control, as the bars ask.
   * - K3
     - The metal-only change: spares, branches, masks and timing.
     - high
     - ``eco/write_rule.txt``: 14 spares of groups 43 and 44 and bit 0's tie
       pair; new wiring on M2 and M3 only; no cell added, removed, moved or
       resized.
     - sign-off ``frozen``, ``make metal-eco-gds``, ``make metal-eco-paths``
     - 0 cells added, moved, removed or resized, 30 nets rerouted; masks
       M1, V1, M2, V2, M3 changed; every changed path meets setup and hold in
       both modes at SS and FF.
   * - K4
     - The base is release 1.5's, and each build reads its own lane views.
     - high
     - Hashes as N4; the top's settings take the lane's views from the
       build folder that make passes down.
     - ``base.ok``; the main build rebuilt with the new settings
     - Both levels' final DEF and GDS equal release_8's.
   * - K5
     - The own checks on the edited top, the spare check with the edit list,
       the dry count with the new rule.
     - medium
     - As N3.
     - ``make own-checks``
     - As N3.
   * - K6
     - Release 1.5 against release 1.5.1, measured.
     - medium
     - The table of the run record.
     - release_9
     - Every figure is in *Release run release_9*; those that changed have
       their cause beside them.
   * - K7
     - A recording run, then one release run from a clean checkout, then the
       hand-off and its Liberty check in the same clone.
     - low
     - record_12, then release_9, ``make handoff`` and ``make
       handoff-libcheck``.
     - release_9
     - SIGNOFF PASS at both levels with the release bars.

Release 1.6
-----------

Release 1.6 mends ten faults that release 1.5.1 shows at its ports when it
is run against the interface and the DDR5 timing that it claims (rows S1 to
S10), and lays both levels out anew from RTL that holds the mends and the
register write rule. The mends add registers (wider timers, a second row
register in the bank table, wait counts for late tRRD), which the spare
cells of a metal-only change cannot hold, so a new layout replaces the
metal-only stage. Rows Q are the release's other items. A result names the
run that gave it. A row without one has no recorded result yet, and its
checks run in the recording run record_13 and the release run release_10.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - S1
     - An uncorrectable beat aborts the active operation between the choice
       and the commit of its ACT. The window compacts, the ACT commits with
       the aborted operation's row and marks the queued operation's entry
       of the same bank opened. The sweep spares the bank, and the queued
       operation stays ``BUSY`` with no command until ``NDP_EN`` is
       cleared.
     - high
     - The second stage's stale check of an ACT compares the window
       entry's row and sequence as well as its bank.
     - ``+test=abort_waiting`` (sign-off list, ``make bench-mends``);
       ``make bench-mends-before`` on release 1.5.1's RTL
     - No recorded run.
   * - S2
     - The host activates another row of a bank that the block opened for
       the queued operation (a protocol error). The entry stays opened while
       the bank holds the host's row, no RD or PREpb is chosen, and the
       queued operation stays ``BUSY``.
     - high
     - An opened entry goes back to unopened when its bank closes, and the
       head entry also when its bank holds another row, so that the sweep
       closes the bank and the entry is activated again.
     - ``+test=host_act_waiting``; ``make bench-mends-before``
     - No recorded run. The test accepts an abort of the queued operation,
       which the interface does not allow (*Tianguis-NDP verification*,
       section Directed runs that fail on release 1.5.1).
   * - S3
     - A host ACT on clock 1 behind a two-clock ACT carried in from clock 3
       takes the carried ACT's row in the bank table, so result reads to
       its bank are lost and an NDP bank opened that way reads as the wrong
       row.
     - high
     - Positions 0 and 1 of the table copy each carry their own row.
     - unit bench ``split_act``; ``make unit-before`` on release 1.5.1's
       RTL
     - 12 of 12 checks pass (unit_int).
   * - S4
     - After ``rst_n`` in NDP mode, a short ``NDP_EN`` lets ``RELEASED``
       rise while banks that the block opened before the reset are still
       open, since the sweep out of NDP mode takes only banks known open.
     - high
     - Out of NDP mode the sweep also precharges banks whose state is
       unknown, and ``RELEASED`` waits for every NDP bank known and closed.
     - ``+test=reset_released``; ``make bench-mends-before``
     - No recorded run.
   * - S5
     - An ACT committed in the last cycle of NDP mode reaches the bank
       state after ``RELEASED`` has risen, so its row is never closed.
     - high
     - ``RELEASED`` also waits until the block's commands of the last two
       slots have reached the bank state.
     - ``+test=released_last_act``; ``make bench-mends-before``
     - No recorded run.
   * - S6
     - The 8-bit bank table timers saturate, so a field near 255 is kept up
       to six slots short (tRFC 255: the block's ACT 254 slots after the
       REFab).
     - high
     - ACT timer 10 bits, RD, PRE, group, rank, tFAW and bus timers 9 bits,
       release waits 9 bits, none clamped, so that every load of an 8-bit
       field is kept.
     - unit bench ``timer_range`` (every field from 250 to 255); ``make
       unit-before``
     - 303 of 303 checks pass (unit_int).
   * - S7
     - The refresh guard reads the previous window's burst sum (1 for an
       empty window) in the first cycle of a new entry, and lets a 15-burst
       vector open 75 slots before a window that needs 185.
     - medium
     - Each window entry carries its own burst sum, formed with the window
       update.
     - ``+test=refresh_bursts``; ``make bench-mends-before``
     - No recorded run.
   * - S8
     - A host ACT that breaks tRRD_L against a block ACT older than the
       block's last two is not a late conflict.
     - high
     - The block's ACTs are kept as wait counts per rank (tRRD_S) and per
       bank group (tRRD_L), so every 8-bit tRRD is checked.
     - ``+test=late_rrd_history``; ``make bench-mends-before``
     - No recorded run.
   * - S9
     - A host PRE, REF or fifth ACT on clock 1 to 3 is judged in the next
       slot, which grants it up to 3 DRAM clocks against the block's
       tRAS, tRTP, tRP and tFAW. A REF inside tRP of the block's PREpb is
       missed after a host precharge of the bank.
     - high
     - The late checks count 4(H - T) + k DRAM clocks, the tFAW window
       keeps each ACT's clock, and a REF inside tRP of the block's PREpb
       counts whatever precharge came between.
     - unit bench ``late_clock``, ``late_conflict``; ``make unit-before``;
       the bench's DDR5 checker in DRAM clocks
     - ``late_clock`` 41 of 41 and ``late_conflict`` 22 of 22 checks pass
       (unit_int).
   * - S10
     - ``rst_n`` clears the 65 command bits and the result word through
       gates, with no hold bound, so a buffer can sample a torn word: a WR,
       MRW, REF or PRE that neither side sent.
     - high
     - ``cmd_out`` and ``res_data`` follow the output synchronizer alone.
       ``rst_n`` clears ``cmd_claim`` and ``res_valid`` directly, bounded
       in the SDC, and the sign-off crossing entry for ``rst_n`` names what
       it clears.
     - ``make reset-outputs``, ``make reset-outputs-bad`` (L5)
     - The check fails on release 1.5.1's RTL, synthesized, and on both
       bad inputs. No recorded run on the new layout.
   * - Q1
     - The register write rule was release 1.5.1's patch on a copy of
       ``rtl/``.
     - high
     - ``eco/write_rule.patch`` applied to ``rtl/``, ``tb/`` and
       ``design.json``: ``guarded_writes`` in the twelfth sign-off entry,
       ``regs_released`` in ``make unit``, metal revision 1.
     - ``guarded_writes``; ``regs_released`` with ``write_rule_reversed``
       in ``make unit-bad``; ``regs``, ``regs_rev_fe`` and
       ``metal_rev_bit0``
     - ``regs_released`` 707, ``regs`` and ``regs_rev_fe`` 4,326 checks
       each pass (unit_int).
   * - Q2
     - The build and sign-off ran the metal-only stage on release 1.5's
       base.
     - medium
     - ``make signoff`` signs off the top built from ``rtl/``
       (``signoff/tianguis_ndp.toml``), and the own checks and the hand-off
       read that top. The metal-only stage and its scripts stay in the
       tree, outside the build and CI, and run at release 1.5.1's commit
       ``178e69e``.
     - ``make own-checks``; CI
     - No recorded run.
   * - Q3
     - The lane's sign-off asked ``phy_*`` for an earliest input of
       0.082 ns, while the lane's SDC derives 80 ps, so an SDC put back to
       82 ps would have passed.
     - medium
     - Both ``phy_*`` entries (func and shift) read 0.080 ns.
     - sign-off ``sdc`` and ``timing`` of the lane
     - sdc 21 of 21, slack 30 of 30, setup +357.8 ps, hold +8.5 ps
       (lane_bar_1).
   * - Q4
     - Four gated units have changed function since release 1.3, so the
       comparison with release 1.3 fails on the function itself.
     - high
     - Those units (``GATING_OPEN_UNITS``) are compared with a second
       instance whose gates are held open, and the other four with release
       1.3 as before. Narrow inputs are drawn in half of the stretches, so that
       register addresses hit.
     - ``make unit-gating``, ``make unit-gating-bad``
       (``psum_adder_gate``, ``regs_write_gate_late``)
     - 16 of 16 runs pass (unit_int).
   * - Q5
     - The proof of the gates against release 1.3 cannot hold for units
       whose function has changed.
     - medium
     - ``make equiv-gates-units`` proves the four units whose function is
       release 1.3's. The other four have no formal reference and rest on
       Q4 and the benches.
     - ``make equiv-gates-units``
     - 4 of 4 equivalent (equiv_units_1).
   * - Q6
     - The power trace read each bank's timers as 8 bits.
     - low
     - ``scripts/power_trace.py`` takes the 10, 9 and 9 bits of the ACT,
       RD and PRE timers. No bad input has the wrong widths.
     - ``make power-trace``
     - No recorded run.
   * - Q7
     - A release needs a recording run and then one release run from a
       clean checkout.
     - low
     - record_13, then release_10, then ``make handoff`` and ``make
       handoff-libcheck`` in the same clone.
     - release_10
     - No recorded run.
