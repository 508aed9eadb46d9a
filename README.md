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

**Release 1.2.** Both levels are signed off with the release bars: one `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout gives SIGNOFF PASS at `ndp_rdlane` and at `tianguis_ndp`, and every check of the
project's own that it runs passes. Every figure below comes from the release run `release_4` on
commit `3b8aaee` (record: `runs/release_4.rst`); the commits after it change documents and records,
and one clean-up of three scripts (`b5078fd`: the ECO stage, the bench's release-RTL run, the Liberty
check's lookup) whose results were checked byte-identical or unchanged against the release run's. Release 1.2 is release 1.1 with one functional ECO: the sweep's PREpb takes the active
operation's sequence, so that a late host REF inside its tRP aborts the operation that the interface
names. The change stands in `rtl/` and as the patch `eco/prepb_seq.patch`; the flow rebuilds release
1.1's layout from the RTL with the patch taken back, and a scripted stage then makes the change on the
routed top: 5 cells added, none moved, 13 nets routed again (`runs/function_eco.rst`). The outline,
floorplan, lane and limits are release 1.1's (release note: `doc/release.rst`, integration notes for the
chip: `doc/integration.rst`). Release 1.1 is commit `31a7513` and release 1.0 commit `b6e239b`: a clean
checkout of either with `make signoff` and `make handoff` rebuilds it, as its release run (`release_3`,
`release_2`) did (not repeated since).

## Targets and results

| target | specification | result (`release_4`) |
|---|---|---|
| setup / hold uncertainty | 35 ps / 8 ps, both modes | in the SDC; sign-off `sdc` passes |
| setup and hold slack | not negative, both modes, slow and fast corners | top: setup +148.7 ps (func SS), hold +15.2 ps (FF); read lane: setup +360 ps, hold +12.0 ps |
| flat timing over both levels | not negative, both modes, SS and FF | worst setup +148.6 ps (func SS), worst hold +14.1 ps (FF in both modes, a scan hop in `u_rdlane1`) |
| core_clk insertion, skew | at most 350 ps, at most 80 ps (both levels and SRAM pins) | 301.0 ps, 28.8 ps at SS; 191.5 ps, 17.5 ps at FF |
| rclk insertion, skew | at most 150 ps, at most 30 ps | rclk0 134.9 ps, rclk1 135.8 ps, 6.3 ps skew at SS (the plan's 125 ps design target is missed by about 11 ps) |
| lane input slack | budget 100 to 450 ps after rclk | setup +551.6 ps or more; hold +88.4 ps at SS, +64.9 ps at FF (`runs/lane_table.rst`) |
| snoop input / command out / result output delay | 600 / 560 / 500 ps | in the SDC, against the mean clock arrival; sign-off `slack` passes |
| SLVT share | at most 35% of cells | 2.1% over both levels (2.4% top, 0.5% lane) |
| outline | 1.6:1, long side south; area fixed at freeze | 227.664 x 142.29 um (1.600, 32,394 um2); lane 62.64 x 32.4 um (2,030 um2) |
| starting utilization | 52% | 51.3% (top), 51.2% (lane) |
| signal layers | M1 to M7 | M2 to M7 |
| static IR drop | 2% top, 1% lane | 1.94% top, 0.46% lane (estimates) |
| power (workload) | none | 78.1 mW top with both lanes (estimate) |
| burst rate | at most 32 / NUM_LANES = 8 core cycles a burst | 8.000 |
| refresh guard bounds (4 lanes) | RD 39, PREpb 33, ACT 65 + 8 B slots before the window | met exactly on both sides: RD 39/38, PREpb 33/32, ACT 97/96 (B = 4), 105/104 (B = 5) |
| coverage | 90% lines and branches | top 98.0% lines, 96.2% branches; lane 100%, 100% |
| mutants | 85% drawn, 70% control | top 96.7%, 90%; lane 100%, 95% |
| cells | about 50,000 planned; at most 80,000 at the top, lanes aside | 69,640 over both levels, 59,816 at the top (sign-off's count, which reads a new synthesis of the changed RTL; the layout holds release 1.1's 59,658 and the ECO's 5); split by unit in the specification |
| DRC, LVS | no class beyond a stock block's | 0 router violations; drc and lvs pass at both levels |
| timing views against flat timing | not optimistic by more than 2 ps | top: within 0.4 ps at SS, TT and FF, insertion exact; read lane: 29 of 552 earliest outputs up to 7.5 ps late at SS (pending) |

Figures that rest on the SRAMs' typical-only views are estimates: the slack of
the paths into and out of the SRAMs, the power and the IR drop.

## Open items

Closed in release 1.2: the late host REF inside tRP of the block's PREpb, which aborted the operation
with sequence 0 (`bench-sweep_refresh` passes and left the pending list; `runs/function_eco.rst`).

`signoff/pending` lists one miss of the project's own tests. It is not a sign-off item, so both
levels pass with the release bars:

- `handoff-libcheck`: the read lane's Liberty, as the top's timer reads it, places 29 of its 552
  earliest outputs up to 7.5 ps late at SS on long top nets (`release_4`, the same as `release_3`;
  `runs/liberty_views.rst`). Three
  versions of the views brought it down from 28.3 ps; a table model does not follow those nets.
  The top's Liberty, which the chip reads, passes at every corner.

These weaknesses remain, each written down in the document named:

- The plan's design target of 125 ps for rclk insertion is missed by about 11 ps (135.8 ps at SS); the specification's
  limit of 150 ps is met (`doc/read_lane.rst`, `runs/lane_table.rst`).
- Only `NUM_LANES` = 4 is built and signed off. No bench run at 8 or 16 lanes is recorded
  beyond the command-path unit benches, and 16 lanes would also need RDs alternated across
  bank groups, which is not built (`doc/design_review.rst`, O4, C3).
- The mutant check leaves three survivors at the top: two change nothing at the ports and one
  only delays a legal re-ACT, for which the documents give no slot. It leaves one in the read
  lane, in the FIFO's read enable during the lane-reset hold, which changes only a register
  whose valid bit is 0 (`doc/verification.rst`).
- The functional ECO's edit is written for its one change and rests on the release netlist giving a
  PREpb candidate sequence 0; sign-off's equiv and rtl checks prove the result, while eqcheck on the
  routed netlist gave no answer in 12 minutes (`runs/function_eco.rst`, `tools/README.rst`).
- Figures that rest on the SRAMs' typical-only views are estimates: the slack of the SRAM
  paths, the power and the IR drop, which at 1.94% lies close to the 2% limit.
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
  specification's last section lists the changes made after the freeze and their reasons.
- `eco/`: the RTL changes made after a release as patches, which the flow takes back to rebuild the
  release layout before its functional ECO stage.
- `tb/`: the self-checking testbench and the SRAM models; `tests/unit/`: unit benches
  (`make unit`).
- `model/`: the bit-exact reference model (it writes `tests/cases/`) and the protocol models.
- `constraints/`: SDC by level, for the modes `func` and `shift`.
- `flow/`: one Tcl script per stage, with the settings by level in `flow/settings/`, and the
  hand-off rules (`flow/handoff.mk`).
- `scripts/`: the project's own checks (X after reset, floorplan and scan targets, SLVT, clock trees,
  the per-lane clock table, scan shift, flat timing, hold report, hand-off checks, unit counts).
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
  the late-REF test and the bench's bad inputs, sign-off's function checks at both levels (lock,
  design, bench, coverage, mutants), the flow of both levels through placement with the equivalence
  check of the top's stitched netlist against the release RTL, the early sign-off of both levels, and
  the floorplan and scan check. On commit 316b0f5 it took 9 minutes on this machine in a clean clone
  with an empty HOME, in two queues side by side.
- `make signoff` rebuilds every level from the checkout to GDS, runs the whole sign-off of the read
  lane and then of the top, then the project's own checks on the views that sign-off read, and
  draws the layout pictures. `make signoff SIGNOFF_FLAGS=--release` applies the release bars, which
  compare the figures with `runs/signoff.csv`; after a change that moves them, a run of its own with
  `SIGNOFF_FLAGS=--record` renews that file first, since sign-off refuses both in one run.
  `make signoff SIGNOFF_FLAGS=--release` took 34 minutes in `release_4` on this machine (15 cores,
  layout steps pinned to cores 0 to 3), and 45 in `release_3`. In release 1.0,
  `make -j2 signoff SIGNOFF_FLAGS=--record CPUS=0-7` took 35 minutes, and a plain `make signoff` 50.
- `make handoff`, after `make signoff`, writes the package for the chip to `build/handoff/`:
  GDS, LEF, Liberty per corner, netlists, SPEF per corner and the SDC of both modes for both levels,
  the per-lane clock table and a manifest. In `release_4` it took 3 minutes, with the top's views (10
  minutes, `make build/tianguis_ndp/tianguis_ndp_slow.lib`) built beside the sign-off runs.
  `make handoff-libcheck` then compares both levels' Liberty with flat timing at SS, TT and FF
  (17 minutes with `make -j3` in `release_4`).
- `make bench-chains` runs the two test chains that once failed in the simulator, and
  `make bench-sweep_refresh` the late-REF test that the functional ECO fixed; `make bench-bad` runs the
  bench's bad inputs, which must fail, the late-REF test on the release RTL among them. All three are
  part of CI. `make bench-list` runs the sign-off's twelve bench runs in the simulator.
- `make equiv` proves the top's stitched netlist against the RTL that it was built from. The routed
  top's equivalence with the RTL as it stands is sign-off's (equiv and rtl checks).
- `make place`, `make route` and `make gds` build both levels step by step; `make unit` runs the
  unit benches and `make model` the protocol models (Murphi, Debian package `rumur`), which are not
  part of CI.
