# Tianguis-NDP

Tianguis-NDP is the rank-level gather-reduce scheduler for one DDR5 subchannel
of a DIMM buffer chip. It snoops the host's command stream, issues its own ACT
and RD commands in the slots that the host leaves empty, corrects the returned
data with a (39,32) SEC-DED code, adds the BF16 elements into FP32 partial sums
held in eight two-port SRAMs, and returns the sums on a 256-bit result port.
It is built in ASAP7 for an 800 MHz core clock at the slow corner (SS, 0.63 V,
100 C), in two levels: the top `tianguis_ndp` and the hardened read lane
`ndp_rdlane`, placed twice. `NUM_LANES` is 4, the allowed value whose cell
count comes nearest the planned 50,000.

<img src="runs/tianguis_ndp_final.png" alt="Top level, routed" width="480">

**Release 1.6.1** changes documents only. The interface's `STATUS` row and the read lane note now
say that when several operations end by abort in one cycle, or one ends for several causes, the cause
bits are the OR of their causes (release note: `doc/release.rst`). The design, its layout and its
package are release 1.6's: the top's synthesized netlist, final DEF and GDS keep release 1.6's SHA-256
and the lane's release 1.5's, and the figures below are release 1.6's runs. The release run `release_11`
(a clean clone of f3f2650) gave SIGNOFF PASS at both levels with the release bars and passed the
record check against `record_13`; its own checks passed 4 of 4, `make handoff` wrote release 1.6's
package files (manifest: commit f3f2650, tree clean; only the SPEF date lines differ) and `make
handoff-libcheck` repeated `libcheck_12`'s figures (`libcheck_13`; record: `runs/release_11.rst`).

**Release 1.6.** Both levels are built from `rtl/`, which holds the register write rule of release
1.5.1 (a write of `TIMING0` to `TIMING3`, `BANK_MASK_LO` or `BANK_MASK_HI` is taken only while
`STATUS.RELEASED` is 1, else dropped with `STATUS.REFUSED` set; `CAPABILITY` [31:24] reads 1) and the
mends of ten faults that release 1.5.1 showed at its ports:

- an operation queued behind one that an uncorrectable beat or a protocol error aborted ran on and
  completes (it stayed BUSY for ever when the block's ACT or a host ACT left its entry marked opened
  on a bank that held another row);
- a host ACT on clock 1 behind a two-clock ACT carried in from clock 3 keeps its own row, so result
  reads to it are no longer lost;
- `RELEASED` rises only after every NDP bank of the mask is precharged and tRP has passed, also after
  `rst_n` (unknown banks are swept) and with an ACT committed in the last cycle of NDP mode;
- every timing field keeps its distance over its whole 8-bit range (the bank table's timers no longer
  saturate at 255);
- the refresh guard's ACT bound reads the new window entry's own burst count;
- late conflicts are judged in DRAM clocks (a host command on clock k of slot H is 4(H - T) + k clocks
  after the block's command in slot T), against every block ACT still within tRRD, and a REF inside
  tRP of the block's PREpb counts after a host precharge of the bank too;
- `rst_n` clears only `cmd_claim` and `res_valid` directly; `cmd_out` and `res_data` change only on
  `core_clk` edges, so no output word is partly reset.

The mends add 4,049 cells and 390 registers to the top's synthesized netlist (60,170 to 64,219 cells,
13,987 to 14,377 registers, 11,785 to 12,273 um2, from `rule_trial_1` to `mend_flow_1`; wider timers, a second row register, per-rank and
per-group ACT wait counts, a burst sum per window entry) in the issue logic, the queue and the bank
table, so they do not fit the spare cells of a metal-only change. A functional ECO on release 1.5's
database would have to hang 390 new registers on the `core_clk` tree and its gates, stitch them into
the chains and repair setup and hold around them all over the die, which is most of the flow's
stages; the flow runs those stages from `rtl/` with the same floorplan, pins, outline and sign-off,
so we chose a new layout. The read lane's
RTL is unchanged, and its rebuilt layout equals release 1.5's byte for byte (final DEF and GDS against
`eco/release_1.5.sha256`). Each mend has a test that fails on release 1.5.1's RTL (`make
bench-mends-before`, `make unit-before`, `make reset-outputs-bad`); the interface, the specification
and the notes state the mended behaviour. One `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout rebuilds both levels and gives SIGNOFF PASS at `ndp_rdlane` and `tianguis_ndp`. The release run `release_10` (a clean clone of eb71efd, the commit that holds the recording
run's figures) gave SIGNOFF PASS at both levels with the release bars, with the recording run
`record_13`'s layout byte for byte; figures below come from record_13 (own checks 4 of 4) unless
they name another run (record: `runs/release_10.rst`). The release run's own checks passed 4 of 4,
`make handoff` in the same clone wrote the package (manifest: commit eb71efd), and `make
handoff-libcheck` passed the top's views and failed the lane's, the pending row (`libcheck_12`).

Release 1.5.1's metal-only change is no longer part of the build or CI: its patch, edit list, stage,
checks and configuration (`eco/`, `flow/metal_eco.tcl`, `flow/metal_eco.mk`, `scripts/write_rule.mk`,
`signoff/tianguis_ndp_metal_eco.toml`) stay in the tree and run at its commit `178e69e`, from which
`make signoff SIGNOFF_FLAGS=--release` rebuilds and signs off release 1.5.1 as its release run
`release_9` did. Release 1.5 (commit `e14b658`, `release_8`) put the spare cells, the decap and the
metal revision's tie pairs into both levels; this layout keeps them (specification, section Spare
cells, decap and the metal revision).

The outline, the lane's outline and pins and the locked limits are release 1.2's (release note:
`doc/release.rst`, integration notes for the chip: `doc/integration.rst`). Release 1.5 stays buildable
from `e14b658` and release 1.4 from `47fb6ab` (`release_6`) in the same way. Release 1.3 is `6500804`
(`release_5`), release 1.2 `3b8aaee` (release 1.1's layout with its functional ECO, `release_4`), release
1.1 `31a7513` and release 1.0 `b6e239b` (not repeated since).

## Targets and results

| target | specification | result (`record_13`) |
|---|---|---|
| setup / hold uncertainty | 35 ps / 8 ps, both modes | in the SDC; sign-off `sdc` passes |
| setup and hold slack | not negative, both modes, slow and fast corners | top: setup +92.2 ps (func SS, the float adder's stage 1 to 2), hold +5.2 ps (func FF); read lane: setup +357.8 ps, hold +8.5 ps (FF) |
| flat timing over both levels | not negative, both modes, SS and FF | worst setup +92.1 ps (func SS), worst hold +6.6 ps (shift FF, `scan_in[1]`), +7.6 ps in functional mode (FF) |
| core_clk insertion, skew | at most 350 ps, at most 80 ps (both levels and SRAM pins); design target 330 ps | 310.8 ps, 53.0 ps at SS; 208.8 ps, 36.0 ps at FF, over 15,479 sinks with the spare flip-flops |
| rclk insertion, skew | at most 150 ps, at most 30 ps | rclk0 141.1 ps, rclk1 142.0 ps, 14.8 ps skew at SS, over all 1,423 rclk registers of each lane (the plan's 125 ps design target is missed by about 17 ps) |
| lane input slack | budget 100 to 450 ps after rclk | setup +595.7 ps or more; hold +45.9 ps at SS, +41.1 ps at FF (`make lanetable`) |
| snoop input / command out / result output delay | 600 / 560 / 500 ps | in the SDC, against the mean clock arrival; sign-off `slack` passes |
| outputs during `rst_n` | no output word partly reset (design review L5) | `rst_n` reaches no `cmd_out` or `res_data` bit but through a `core_clk` register; `cmd_claim` 253.0 to 322.2 ps and `res_valid` 277.8 to 344.3 ps after it at SS, against 690 and 750 ps (`make reset-outputs`) |
| SLVT share | at most 35% of cells | 3.8% over both levels (4.1% top, 1.3% lane) |
| outline | 1.6:1, long side south; area fixed at freeze | 227.664 x 142.29 um (1.600, 32,394 um2); lane 62.64 x 32.4 um (2,030 um2) |
| starting utilization | 52% | 51.7% (top); the lane's 41.7% is a result of the outline that the top's floorplan gives; final 60.4% top, 54.2% lane |
| signal layers | M1 to M7 | M2 to M7 |
| static IR drop | 2% top, 1% lane | 1.94% top, 0.36% lane (estimates; decap not counted) |
| power (workload) | none | 69.2 mW top with both lanes (estimate; the SRAMs' views are typical-only) |
| spare cells | design target: about 1 to 2% of each level's cell area, no site farther than the plan's spacing | top 97 groups, 1,843 cells, worst site 18.2 um (20 um); lane 18 groups, 12.6 um (14 um) (`make spares`) |
| decap | design target: one cycle's switched capacitance, outside the ECO zones | top 8,851 cells, 1,276.3 um2; lane 1,511 cells, 240.3 um2; none moved or under a wire (`make decaps`); the capacitance was not computed again for this layout (release_8: 19.1 pF for the top's 8,881 cells, 3.67 pF for the lane's, at TT, estimates from the kit's SPICE netlists) |
| metal revision | `CAPABILITY` [31:24] from tie pairs | reads 1 (bit 0 from its TIEHI, the other bits from their TIELO) |
| hold-delay cells at the top | none that the margins can do without | 656; `make top-hold` passes at SS and FF in both modes |
| burst rate | at most 32 / NUM_LANES = 8 core cycles a burst | 8.000 |
| refresh guard bounds (4 lanes) | RD 39, PREpb 33, ACT 65 + 8 B slots before the window | met exactly on both sides: RD 39/38, PREpb 33/32, ACT 97/96 (B = 4), 105/104 (B = 5); `refresh_bursts` holds the bound with the window entry's own B of 12 to 16 |
| coverage | 90% lines and branches | top 98.2% lines, 96.9% branches; lane 100%, 100% |
| mutants | 85% drawn, 70% control | top 90%, 70%; lane 100%, 95% |
| cells | about 50,000 planned; at most 80,000 at the top, lanes aside | 64,208 at the top (sign-off's count of the synthesized netlist), 3,829 a lane; split by unit in the specification |
| DRC, LVS | no class beyond a stock block's | 0 router violations; drc and lvs pass at both levels |
| timing views against flat timing | not optimistic by more than 2 ps | top: within 0.3 ps at SS, TT and FF, insertion exact (`libcheck_12`); read lane: 62 of 2,360 arcs up to 7.4 ps late at SS (pending) |

Figures that rest on the SRAMs' typical-only views are estimates: the slack of
the paths into and out of the SRAMs, the power and the IR drop.

## Open items

`signoff/pending` lists six misses of the project's own tests and design targets. None is a sign-off
item, so both levels pass with the release bars:

- `handoff-libcheck`: the read lane's Liberty, as the top's timer reads it, places 62 of its 2,360
  arcs up to 7.4 ps late at SS (44 and 4.6 ps TT, 23 and 3.1 ps FF) on long top nets (`libcheck_12`
  on release 1.6's package, `libcheck_13` on release 1.6.1's; release 1.5's layout gave 16 arcs up to 8.0 ps; `runs/liberty_views.rst`).
  Three versions of the views brought it down from 28.3 ps; a table model does not follow those
  nets. The top's Liberty, which the chip reads, passes at every corner.
- `equiv-gates` and `equiv-gates-units`: four of the eight gated units are proved against release
  1.3's RTL with the gates read as enables (`equiv_units_1`); the other four and the whole top have
  changed function since release 1.3 and have no formal reference; see below.
- `gate-mutants`: 22 of 138 enable mutants survive every bench, none without a verdict
  (`gate_mutants_1`); see below.
- `decap-plan`: 19.1 of the planned 22.4 pF at the top and 3.67 of 4.1 pF in the lane were placed
  (`release_8`); the rest finds no room outside the ECO zones; see below.
- `rclk-design-target`: the plan's 125 ps of rclk insertion is missed by about 17 ps (142.0 ps at SS,
  `release_8`); the limit of 150 ps is met; see below.

These weaknesses remain, each written down in the document named:

- An opened window entry whose bank the host activated (a protocol error) goes back to unopened only
  when it is the head; a later entry waits until it becomes the head, and until then the sweep leaves
  the host's row open (`doc/command_path.rst`).
- A late tRRD conflict aborts the operation of the newest block ACT of the bank group or rank; an
  older block ACT of another operation that the host command also reached is not aborted. The block
  has no late check against tRCD, which matters only with tRCD above tRAS (`doc/command_path.rst`).
- The bank table's `rda_act_wait` output stays 8 bits, clamped at 255; `RELEASED` keeps tRTP + tRP and
  tRAS + tRP after each block command in 9-bit waits of the issue logic instead, so it could be early
  only after a host command to an NDP bank (a protocol error) set a precharge timer past 255. The
  timers reset to 255, so a host command just before `rst_n` that needs more than about 319 slots is
  not covered (`doc/command_path.rst`).
- `abort_waiting` hits the abort race in 1 of its 20 cases and `released_last_act` the last-cycle ACT
  in 2 of 13; a change of the pipeline's timing could move the race out of what the scans cover.
  `timer_range` checks that each distance is at least the rule's, not that the block does not wait
  longer. In `host_act_waiting` the block opens the bank before the active operation's first RD
  (`doc/verification.rst`).
- `make reset-outputs` checks `cmd_out`, `res_data`, `cmd_claim` and `res_valid` in functional mode;
  `reg_ack`'s direct clear by `rst_n` and the shift mode, where `rst_n` clears every output directly
  by design, are not checked. The falls of `cmd_claim` and `res_valid` are asynchronous to the buffer's
  clock, so the buffer must take them as such (`doc/interface.rst`, section Resets).
- The gating check compares four units with themselves with their gates held open; nothing checks
  automatically that `test_enable` reaches only the gates, and a function change made together with
  a gate change would not show (`tests/unit/gating/README.rst`).
- The bench judges `STATUS`'s cause bits only for the last operation's own cause, and only that its
  bit is set: a wrong extra bit, or the OR of two operations aborted in one cycle, passes unjudged
  (`doc/verification.rst`).
- The bench's register model takes the wind-down as "`RELEASED` 0" until a `STATUS` read shows
  `RELEASED`, so a legal write made after `RELEASED` rose but before the bench read it would be
  predicted as refused; no test makes one. `REFRESH` also drives the block's refresh timing and is not
  among the guarded registers, which the interface does not ask for (`doc/verification.rst`).
- The clock gates are proved against release 1.3's RTL, with the gates read as enables, only in the
  four gated units whose function is still release 1.3's (`equiv_units_1`); the bank table, the
  queue, the issue logic and the register file have changed function since and rest on the unit
  comparison with their gates held open and on the benches (`tools/README.rst`, `doc/verification.rst`).
- 22 of 138 drawn enable mutants survive every bench (`tests/unit/gating/README.rst`,
  `gate_mutants_1`): 19 drop only the reset term and are neither proved nor argued one by one; the
  issue logic's bus-wait gate without its count, the slot predictor's ACT gate without its
  previous-ACT term (which needs tFAW lowered during a run) and the register file's read gate
  without `memory_read_q` are caught by no bench.
- Some ungated groups could still take gates: the 348 load values derived from the timing fields would
  need a write strobe from the register file, and the issue logic's `release_wait_q` was left out
  unmeasured (`runs/gating.rst`).
- The top's worst hold in `record_13` is +5.2 ps (functional mode at FF), and flat hold +6.6 ps (`scan_in[1]`, shift
  mode at FF) and +7.6 ps (functional mode at FF): spare delay cells are taken back down to 2 ps
  under the repair margins on the flow's extraction. The top holds 656 hold-delay cells, against 320
  in release 1.5's layout, and `make top-hold` finds none that both modes' margins can do without. Flat timing read the
  snoop inputs 21.8 ps below the top alone in record_10, against 12.4 ps in record_7, so the top keeps
  30 ps on shift-mode paths from input ports; the gap moves from layout to layout
  (`runs/release_8.rst`).
- The spare flip-flops run as one chain group over the whole die, so their scan hops are the longest
  of the chains; they also spread the ungated `core_clk` branch (insertion 310.8 ps at SS in `record_13`, limit 350 ps,
  design target 330 ps).
- Decap: in release_8, 85% of the planned capacitance at the top and 90% in the lane found room
  outside the ECO zones with 40% of each gap kept free; the rest was not placed. This layout holds
  8,851 decap cells at the top against release_8's 8,881, and its capacitance was not computed again. Its figures are estimates from the
  kit's SPICE netlists, and no tool here computes dynamic drop.
- `make phy-budget` asks that the earliest PHY bit reach both lanes at least 10 ps above the lane's
  80 ps minimum input delay; it passes on this layout, and a later top change that makes a lane's
  input earlier can fail it (`doc/integration.rst`).
- The `core_clk` skew is 53.0 ps at SS (`record_13`), within the 80 ps limit, because each SRAM's clock leaf is hung
  up to 55 ps ahead of the registers for its inputs' hold (the specification, section core_clk tree).
- The plan's design target of 125 ps for rclk insertion is missed by about 17 ps (142.0 ps at SS in release_8);
  the specification's limit of 150 ps is met. With one gate for each storage entry, every register
  sits four stages below the top's pin (the multiplexer, a root, a gate or branch, a leaf), each 20 to
  40 ps at SS, and the pin stands at one corner of a lane whose entries spread over its whole width.
  Seven tree builds are recorded; none came nearer (`doc/read_lane.rst`, `runs/lane_tree.rst`).
- Flat, each PHY input's hold slack was +45 to +158 ps in release_5, and the lane table's worst is
  +41.1 ps in `release_10`'s package, above the repair margin plus one delay cell
  that the release plan asked for. The lane alone needs its one cell at SS, where its budget of
  80 ps (the earliest bit of either lane at either corner, less 10 ps and 1.2 ps more) is about 20 ps below what the
  top gives, and the top's routes to the lane pins differ by about 100 ps from bit to bit
  (`runs/phy_hold.rst`).
- Only `NUM_LANES` = 4 is built and signed off. No bench run at 8 or 16 lanes is recorded
  beyond the command-path unit benches, and 16 lanes would also need RDs alternated across
  bank groups, which is not built (`doc/design_review.rst`, O4, C3).
- The metal revision's tie nets carry constants and have no timed path.
- Sign-off's mutant check drew anew over the mended RTL and leaves nine survivors at the top (record_13):
  six have a unit test in `make unit-survivors-bad` (two written after the record run, 3849afb), two
  are argued to change nothing at the top, and one (the issue logic's reopen with its bank compare
  stuck at 1) only delays the reopen of an entry while the block issues to other banks, and has no
  test (`runs/release_10.rst`). It leaves one in the read lane, in the FIFO's read enable during the lane-reset hold, which changes only a register
  whose valid bit is 0. No test tells the storage gates' test enable (`scan_en | test_mode`) from
  either term alone (`doc/verification.rst`).
- Figures that rest on the SRAMs' typical-only views are estimates: the slack of the SRAM
  paths, the power and the IR drop, which at 1.94% lies close to the 2% limit. Sign-off counts the
  SRAMs' power twice, once from their views and once from the plan's 17.5 mW (`runs/power_trace.rst`).
- The views hold the block's own derates, and the top's sign-off, which asks for the derates on every
  cell, derates the lane's arcs once more, about 5% pessimistic there. The arcs of ports that reach
  several clocks, the register port's hold tables and the pulse-width and period checks keep the model
  writer's nominal values (`doc/integration.rst`, section What was not checked).
- The clock-tree check measures insertion and skew in the functional mode only; in shift mode
  the standalone timer sees no clock behind a test-enabled clock gate (`tools/README.rst`).
- Chained bench tests share the DRAM model's and the register port's random streams and the clock
  phases of the chain's first seed, so a chained test is not exactly its run alone
  (`doc/verification.rst`, Runs).
- The slot model's refresh run leaves out lane resets, `rst_n`, uncorrectable data and protocol
  errors, and the first refresh after reset (`doc/models.rst`). Before the block has seen the
  first host refresh after `rst_n`, the guard is open, which the host contract covers
  (`doc/interface.rst`).

## Layout of the repository

- `rtl/`: the RTL, one module per file (`rtl/files.f` in compile order). The RTL is frozen; the
  specification's last section lists the changes made after the freeze and their reasons. A
  functional or metal-only ECO on a released layout keeps `rtl/`, `tb/` and the flow as released and
  puts its change as a patch in `eco/`, which make applies to a copy. `eco/` holds release 1.5.1's
  patch (`write_rule.patch`, now merged into `rtl/` and `tb/`), its edit list for the metal-only stage
  (`write_rule.txt`), the hashes of release 1.5's layouts (`release_1.5.sha256`) and release 1.5's
  rehearsal list (`metal_rev_bit0.txt`); they run at release 1.5.1's commit `178e69e`.
- `tb/`: the self-checking testbench and the SRAM models; `tests/unit/`: unit benches
  (`make unit`).
- `model/`: the bit-exact reference model (it writes `tests/cases/`) and the protocol models.
- `constraints/`: SDC by level, for the modes `func` and `shift`.
- `flow/`: one Tcl script per stage, with the settings by level in `flow/settings/`, the hand-off
  rules (`flow/handoff.mk`) and release 1.5.1's metal-only ECO stage (`flow/metal_eco.tcl`,
  `flow/metal_eco.mk`, not included by the Makefile; it runs at `178e69e`).
- `scripts/`: the project's own checks (X after reset, floorplan and scan targets, SLVT, clock trees,
  the per-lane clock table, scan shift, flat timing, hold report, the lane's PHY input budget and hold
  cells, the storage gates' and the top gates' enables, the top's gated nets and hold-delay cells,
  hand-off checks, unit counts, spare cells, decap, the outputs during `rst_n`) and measurements (power
  table, power trace, hold-delay cells by class, scan hops by gate branch, shift-mode gap, spare reach,
  the decap cells' capacitance and leakage in ngspice).
- `signoff/`: the sign-off configuration of each level, the locked limits and the pending list.
- `doc/`: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design notes,
  the verification plan, the review table, the integration notes and the release note.
- `runs/`: the table of runs, run records, sign-off figures and layout pictures.
- `tools/`: how the synthesis, place-and-route, simulation and equivalence tools are called, with their
  versions (`tools/README.rst`).

## Building and testing

The tools that the project needs are listed in `tools/README.rst`, together with the machine's
`signoff` command, which is the project's sign-off. The ASAP7 platform is taken from `$FLOW_HOME`.

- `bash .ci/run` (which runs `make ci`) is the test command: the model's tests, the two bench chains,
  the late-REF test and the bench's and the lane unit bench's bad inputs, sign-off's function checks
  at both levels (lock, design, bench, coverage, mutants), the flow of both levels through placement
  with the equivalence check of the top's stitched netlist against the RTL, the early sign-off of both
  levels, the gated units against release 1.3 or against themselves, the floorplan and scan check, and
  the tests of this release's mends on release 1.5.1's RTL, which must fail (`unit-before`,
  `bench-mends-before`). On commit e118a40 it passed 14 of 14 steps in about 20 minutes in a clean
  clone with an empty HOME (`ci_e118a40`; 25 minutes on de05818, `ci_de05818`), at or over the 20 minutes aimed at:
  the top's function checks run the mutants over the twelfth bench entry, which now chains thirteen
  directed tests (release 1.5.1's CI took 11 minutes).
- `make signoff` rebuilds every level from the checkout to GDS, runs the whole sign-off of the read
  lane and then of the top, then the project's own checks on the views that sign-off read (`make
  own-checks` runs them alone), and draws the layout pictures. `make signoff SIGNOFF_FLAGS=--release`
  applies the release bars, which compare the figures with `runs/signoff.csv`; after a change that
  moves them, a run of its own with `SIGNOFF_FLAGS=--record` renews that file first, since sign-off
  refuses both in one run. The recording run (`make signoff SIGNOFF_FLAGS="--record -j 8"
  CPUS=0-7`, `record_13`) took 136 minutes on this machine (15 cores) beside other runs, 84 of them
  in the top's sign-off; the release run (`--release -j 7`, `CPUS=8-14`, `release_10`) reached the
  top's verdict in 124 minutes and ended its own checks 33 minutes later, beside CI and the hand-off.
  In `release_10`'s clone `make handoff` took 30 minutes beside the own checks and `make -j3
  handoff-libcheck` 28 minutes.
- `make handoff`, after `make signoff`, writes the package for the chip to `build/handoff/`:
  GDS, LEF, Liberty per corner, netlists, SPEF per corner and the SDC of both modes for both levels,
  the per-lane clock table and a manifest. `make handoff-libcheck` then compares both
  levels' Liberty with flat timing at SS, TT and FF.
- `make bench-chains` runs the two test chains that once failed in the simulator, and
  `make bench-sweep_refresh` the late-REF test; `make bench-bad` runs the bench's bad inputs, which
  must fail, the late-REF test on the RTL without the PREpb sequence change among them. All three are
  part of CI. `make bench-list` runs the sign-off's twelve bench runs in the simulator, `make
  bench-mends` the directed tests of this release's mends one by one, and `make bench-mends-before`
  the same tests on release 1.5.1's RTL (`build/before_1.5.1`, rebuilt from
  `tests/unit/checks/mends_1.6.patch`), where each must fail on its own fault.
- `make equiv` proves the top's stitched netlist against the RTL. The routed top's equivalence with
  the RTL is sign-off's (equiv and rtl checks).
- `make lane-power` writes the power and area table of both levels from a build's sign-off results
  (`POWER_RELEASES=NAME=FOLDER` adds an earlier release's build); `make power-trace` splits the top's
  power by part, cell group and unit and lists its enable groups; `make hold-classes` and `make
  scan-hops` count the top's hold-delay cells by class and by gate branch; `make shift-gap` measures
  the shift-mode gap between each lane's clock pins for the lane's constraints.
- `make spares` and `make decaps` check each level's spare cells and decap against their rules (both
  run in `make signoff`); `make spare-reach` measures the delay that a spare adds from the spacing's
  distance; `make decap-spice` writes `runs/decap_cells.tsv` from the kit's SPICE netlists (ngspice).
  `make reset-outputs` (in `make signoff`) requires that no path from `rst_n` reaches `cmd_out` or
  `res_data` without a `core_clk` register and that `cmd_claim` and `res_valid` meet their bound, on
  sign-off's netlist and extraction; `make reset-outputs-bad` shows it failing on two bad netlists.
- `make unit-gating` compares each gated unit with its release 1.3 RTL, or, where the unit's function
  has changed since, with itself with its gates held open; `make gate-mutants` runs the enable mutants,
  and `make equiv-gates-units` proves the gated units whose function is release 1.3's against its RTL.
  `make unit-before` runs the unit benches of this release's mends on release 1.5.1's RTL, where each
  must fail.
- `make place`, `make route` and `make gds` build both levels step by step; `make unit` runs the
  unit benches and `make model` the protocol models (Murphi, Debian package `rumur`), which are not
  part of CI.
