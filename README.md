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

**Release 1.3.** Both levels are signed off with the release bars: one `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout gives SIGNOFF PASS at `ndp_rdlane` and at `tianguis_ndp`, and every check of the
project's own that it runs passes. Every figure below comes from the release run `release_5` on commit
`6500804` (record: `runs/release_5.rst`) unless it names another run. The commits after it change documents
and records, one check of the hand-off package (the Liberty check had taken a lane clock pin with one load only,
and the lane's `rclk` pin now drives two roots; b66dd8a, run on the release package with that change), and one
clean-up of the ECO stage's recovery, after which the lane came out byte-identical (3d11272).
Release 1.3 is a new layout of both levels from the RTL as it stands:

- The read lane's FIFO storage (8 entries of 156 flip-flops) is clocked entry by entry through a clock
  gate that opens only in the cycle that writes the entry; the recirculating AO22 cell in front of each
  storage flip-flop is gone. The lane's power falls from 3.053 to 1.646 mW (sign-off's estimate at TT,
  each release's own workload run) and its cell area from 1,154.6 to 955.7 um2.
- Its `rclk` tree is built as the read-lane document designs it: two roots beside the pin, one gate per
  entry, a branch buffer for capture and the pointers, then leaf buffers, so that every register sits
  three stages below the lane's pin (`doc/read_lane.rst`, section rclk tree; `runs/lane_tree.rst`).
- The lane's earliest PHY input is derived from the top's measured paths (82 ps in place of 70), and the
  ECO stage takes back every hold-delay cell on a PHY input that the repair margin does not need: one
  delay cell per input, 157 in place of 356 (`runs/phy_hold.rst`).
- The top is laid out anew from the RTL with release 1.2's PREpb change, with no functional-ECO stage and
  no `[frozen]` table.

The outline, the lane's outline and pins and the locked limits are release 1.2's (release note:
`doc/release.rst`, integration notes for the chip: `doc/integration.rst`). Release 1.2 is commit `3b8aaee`:
a clean checkout of it with `make signoff SIGNOFF_FLAGS=--release` rebuilds release 1.1's layout, makes its
functional ECO as a scripted stage and signs it off against its own `[frozen]` table, as its release run
`release_4` did; release 1.1 is `31a7513` and release 1.0 `b6e239b` (not repeated since).

## Targets and results

| target | specification | result (`release_5`) |
|---|---|---|
| setup / hold uncertainty | 35 ps / 8 ps, both modes | in the SDC; sign-off `sdc` passes |
| setup and hold slack | not negative, both modes, slow and fast corners | top: setup +69.3 ps (func SS), hold +16.4 ps (shift FF); read lane: setup +358 ps, hold +7.0 ps |
| flat timing over both levels | not negative, both modes, SS and FF | worst setup +63.8 ps (func SS), worst hold +9.1 ps (shift FF, `snp_cmd[31]`) |
| core_clk insertion, skew | at most 350 ps, at most 80 ps (both levels and SRAM pins) | 297.5 ps, 32.0 ps at SS; 194.2 ps, 20.0 ps at FF |
| rclk insertion, skew | at most 150 ps, at most 30 ps | rclk0 140.1 ps, rclk1 141.6 ps, 12.8 ps skew at SS, over all 1,423 rclk registers, the gated storage included (the plan's 125 ps design target is missed by about 16 ps) |
| lane input slack | budget 100 to 450 ps after rclk | setup +600.9 ps or more; hold +50.5 ps at SS, +44.7 ps at FF (`runs/lane_table.rst`) |
| snoop input / command out / result output delay | 600 / 560 / 500 ps | in the SDC, against the mean clock arrival; sign-off `slack` passes |
| SLVT share | at most 35% of cells | 2.3% over both levels (2.4% top, 1.4% lane) |
| outline | 1.6:1, long side south; area fixed at freeze | 227.664 x 142.29 um (1.600, 32,394 um2); lane 62.64 x 32.4 um (2,030 um2) |
| starting utilization | 52% | 51.3% (top); the lane's 41.7% is a result of the outline that the top's floorplan gives |
| signal layers | M1 to M7 | M2 to M7 |
| static IR drop | 2% top, 1% lane | 1.92% top, 0.35% lane (estimates) |
| power (workload) | none | 75.2 mW top with both lanes, 1.646 mW a lane (3.053 in release 1.2; estimates) |
| burst rate | at most 32 / NUM_LANES = 8 core cycles a burst | 8.000 |
| refresh guard bounds (4 lanes) | RD 39, PREpb 33, ACT 65 + 8 B slots before the window | met exactly on both sides: RD 39/38, PREpb 33/32, ACT 97/96 (B = 4), 105/104 (B = 5) |
| coverage | 90% lines and branches | top 98.0% lines, 96.1% branches; lane 100%, 100% |
| mutants | 85% drawn, 70% control | top 96.7%, 90%; lane 100%, 95% |
| cells | about 50,000 planned; at most 80,000 at the top, lanes aside | 67,374 over both levels, 59,816 at the top, 3,829 a lane (sign-off's count); split by unit in the specification |
| DRC, LVS | no class beyond a stock block's | 0 router violations; drc and lvs pass at both levels |
| timing views against flat timing | not optimistic by more than 2 ps | top: within 0.3 ps at SS, TT and FF, insertion exact; read lane: 46 of 552 earliest outputs up to 6.9 ps late at SS (pending) |

Figures that rest on the SRAMs' typical-only views are estimates: the slack of
the paths into and out of the SRAMs, the power and the IR drop.

## Open items

`signoff/pending` lists one miss of the project's own tests. It is not a sign-off item, so both
levels pass with the release bars:

- `handoff-libcheck`: the read lane's Liberty, as the top's timer reads it, places 46 of its 552
  earliest outputs up to 6.9 ps late at SS (4.2 ps TT, 2.9 ps FF) on long top nets (`release_5`;
  29 outputs and 7.5 ps in release 1.2; `runs/liberty_views.rst`). Three versions of the views
  brought it down from 28.3 ps; a table model does not follow those nets. The top's Liberty, which
  the chip reads, passes at every corner.

These weaknesses remain, each written down in the document named:

- The plan's design target of 125 ps for rclk insertion is missed by about 16 ps (141.6 ps at SS);
  the specification's limit of 150 ps is met. With one gate for each storage entry, every register
  sits four stages below the top's pin (the multiplexer, a root, a gate or branch, a leaf), each 20 to
  40 ps at SS, and the pin stands at one corner of a lane whose entries spread over its whole width.
  Seven tree builds are recorded; none came nearer (`doc/read_lane.rst`, `runs/lane_tree.rst`).
- Flat, each PHY input's hold slack is +45 to +158 ps, above the repair margin plus one delay cell
  that the release plan asked for. The lane alone needs its one cell at SS, where its budget of
  82 ps (the earliest bit of either lane at either corner, less 10 ps) is about 20 ps below what the
  top gives, and the top's routes to the lane pins differ by about 100 ps from bit to bit
  (`runs/phy_hold.rst`). The top's own repair sized 15 of its port buffers on `rd*_data` to delay cells,
  which flat timing does not need.
- The top's setup slack fell from +148.7 ps (release 1.2) to +69.3 ps. The top was laid out anew;
  release 1.1's layout owed most of its slack to a sizing pass of the global-route stage that started
  2 ps above its 20 ps margin and resized 1,452 cells, and on this layout that stage found no
  violation (+42 ps) and gave its sizing back (`runs/release_5.rst`).
- Only `NUM_LANES` = 4 is built and signed off. No bench run at 8 or 16 lanes is recorded
  beyond the command-path unit benches, and 16 lanes would also need RDs alternated across
  bank groups, which is not built (`doc/design_review.rst`, O4, C3).
- The mutant check leaves three survivors at the top: two change nothing at the ports and one
  only delays a legal re-ACT, for which the documents give no slot. It leaves one in the read
  lane, in the FIFO's read enable during the lane-reset hold, which changes only a register
  whose valid bit is 0. No test tells the storage gates' test enable (`scan_en | test_mode`) from
  either term alone (`doc/verification.rst`).
- Figures that rest on the SRAMs' typical-only views are estimates: the slack of the SRAM
  paths, the power and the IR drop, which at 1.92% lies close to the 2% limit.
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
- A late REF after the sweep's PREpb to a bank that was already closed is a late conflict for the
  block, while the bench's checker takes such a PRE as a no-op, so the bench would fail such a run;
  `sweep_refresh` uses a bank that the host had open (`doc/verification.rst`).

## Layout of the repository

- `rtl/`: the RTL, one module per file (`rtl/files.f` in compile order). The RTL is frozen; the
  specification's last section lists the changes made after the freeze and their reasons. A
  functional ECO on a released layout keeps `rtl/` and the flow as released and puts its change as a
  patch in `eco/`, which make applies to a copy; release 1.3 has none.
- `tb/`: the self-checking testbench and the SRAM models; `tests/unit/`: unit benches
  (`make unit`).
- `model/`: the bit-exact reference model (it writes `tests/cases/`) and the protocol models.
- `constraints/`: SDC by level, for the modes `func` and `shift`.
- `flow/`: one Tcl script per stage, with the settings by level in `flow/settings/`, and the
  hand-off rules (`flow/handoff.mk`).
- `scripts/`: the project's own checks (X after reset, floorplan and scan targets, SLVT, clock trees,
  the per-lane clock table, scan shift, flat timing, hold report, the lane's PHY input budget and hold
  cells, the storage gates' enables, hand-off checks, unit counts) and measurements (power table,
  shift-mode gap).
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
  levels, and the floorplan and scan check. On commit bb57e91 it took 8.7 minutes on this machine in a
  clean clone with an empty HOME, in two queues side by side.
- `make signoff` rebuilds every level from the checkout to GDS, runs the whole sign-off of the read
  lane and then of the top, then the project's own checks on the views that sign-off read, and
  draws the layout pictures. `make signoff SIGNOFF_FLAGS=--release` applies the release bars, which
  compare the figures with `runs/signoff.csv`; after a change that moves them, a run of its own with
  `SIGNOFF_FLAGS=--record` renews that file first, since sign-off refuses both in one run.
  `make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=0-7` took 50 minutes in `release_5` on this
  machine (15 cores), and the same with `--record` 48 minutes in `record_6`.
- `make handoff`, after `make signoff`, writes the package for the chip to `build/handoff/`:
  GDS, LEF, Liberty per corner, netlists, SPEF per corner and the SDC of both modes for both levels,
  the per-lane clock table and a manifest. In `release_5` it took 13 minutes, the top's views
  included. `make handoff-libcheck` then compares both levels' Liberty with flat timing at SS, TT and
  FF (13 minutes with `make -j3` in `release_5`).
- `make bench-chains` runs the two test chains that once failed in the simulator, and
  `make bench-sweep_refresh` the late-REF test; `make bench-bad` runs the bench's bad inputs, which
  must fail, the late-REF test on the RTL without the PREpb sequence change among them. All three are
  part of CI. `make bench-list` runs the sign-off's twelve bench runs in the simulator.
- `make equiv` proves the top's stitched netlist against the RTL. The routed top's equivalence with
  the RTL is sign-off's (equiv and rtl checks).
- `make lane-power` writes the power and area table of both levels from a build's sign-off results
  (`POWER_RELEASES=NAME=FOLDER` adds an earlier release's build); `make shift-gap` measures the
  shift-mode gap between each lane's clock pins for the lane's constraints.
- `make place`, `make route` and `make gds` build both levels step by step; `make unit` runs the
  unit benches and `make model` the protocol models (Murphi, Debian package `rumur`), which are not
  part of CI.
