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

<img src="runs/tianguis_ndp_final.png" alt="Top level, routed (release 1.5's base layers; the metal-only change does not show at this scale)" width="480">

**Release 1.5.1.** The top is release 1.5's layout with one metal-only change: the register file now
takes a write of `TIMING0` to `TIMING3`, `BANK_MASK_LO` or `BANK_MASK_HI` only while `STATUS.RELEASED`
is 1, drops it otherwise and sets the new `STATUS.REFUSED` bit [5], which a `CONTROL` write clears, and
`CAPABILITY` [31:24] reads 1. Every cell, fill and decap cell stands where release 1.5 put it; 14 spare
cells of two groups beside the register file and one tie pair are rewired on M1 to M3 and the vias
between them, and every mask from V3 up is release 1.5's. One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout rebuilds release 1.5's base from `rtl/`, checks both levels' final DEF and GDS
against the hashes of release 1.5's release run (`eco/release_1.5.sha256`), applies the metal-only
stage, and gives SIGNOFF PASS at `ndp_rdlane` and at the edited top (`signoff/tianguis_ndp_metal_eco.toml`,
with sign-off's `frozen` check against release 1.5's layout); every own check passes. Figures below come
from the release run `release_9` on commit 178e69e (record: `runs/release_9.rst`) unless they
name another run. The commits after it change documents and run records, and make one rule each of
the views and of the edited top's GDS stream where two copies stood; the GDS rebuilt with the merged
rule has release_9's bytes (mend_gds_1).

Release 1.5.1's function is `rtl/` with `eco/write_rule.patch`, which also carries the bench's part of
the change; make applies it to a copy in `build/metal_eco/src/`, from which the edited top's design
description, synthesis (`files.synth`), bench and unit bench `regs_released` are taken. `rtl/` and `tb/`
stay release 1.5's, so that make rebuilds the base and the read lane's and CI's present runs stay as
they were. Why `RELEASED` and not `NDP_EN`: after `NDP_EN` falls the block still closes its rows on its
timers and raises `RELEASED` tRP after its last PRE, so a timing write taken in that wind-down could
shorten tRP (specification, section The write rule as a metal-only fix).

**Release 1.5** (commit `e14b658`, release run `release_8`) is the base: a new base-layer layout of both
levels, built so that a fix found after the base masks are made costs only metal masks:

- Spare cells at both levels: 97 groups at the top and 18 in the lane, each of gates (INV, BUF, NAND2,
  NOR2, AND2, OR2, AO21, AOI22, AO22, OAI21, XOR2 at the top), a spare scan flip-flop and a tie, 1.87%
  of each level's cell area; no row site lies farther than 20 um from a group at the top, 14 um in the
  lane. The gates' inputs are tied and their outputs unread; the flip-flops hang on ungated `core_clk`
  leaves and run in the scan chains (specification, section Spare cells, decap and the metal revision).
- Decap at both levels, placed before detailed routing outside the zones where the ECO stage places
  cells and weighted by the power trace's switching: 19.1 pF at the top and 3.67 pF in the lane at TT,
  estimates from the kit's SPICE netlists (`runs/decap_cells.tsv`), which sign-off counts as nothing.
- `CAPABILITY` [31:24] reads the metal revision from one tie cell a bit with a tie of the other value
  beside it, kept as cells by synthesis and the flow (`rtl/ndp_metal_rev.sv`).
- `rst_n` clears the command and result outputs directly as well as through the output synchronizer.

Release 1.5 stays buildable from its commit: a clean checkout of `e14b658` with
`make signoff SIGNOFF_FLAGS=--release` rebuilds its layout and signs it off, as `release_8` did, and the
release 1.5.1 run rebuilds the same bytes before it applies the change.

The outline, the lane's outline and pins and the locked limits are release 1.2's (release note:
`doc/release.rst`, integration notes for the chip: `doc/integration.rst`). Release 1.4 is commit
`47fb6ab`: a clean checkout of it with `make signoff SIGNOFF_FLAGS=--release` rebuilds its layout and
signs it off, as its release run `release_6` did. Release 1.3 is `6500804` (`release_5`), release 1.2
`3b8aaee` (release 1.1's layout with its functional ECO, `release_4`), release 1.1 `31a7513` and release
1.0 `b6e239b` (not repeated since).

## Targets and results

| target | specification | result (`release_9`) |
|---|---|---|
| setup / hold uncertainty | 35 ps / 8 ps, both modes | in the SDC; sign-off `sdc` passes |
| setup and hold slack | not negative, both modes, slow and fast corners | top: setup +150.2 ps (func SS), hold +6.0 ps (func FF); read lane: setup +357.8 ps, hold +8.5 ps (FF) |
| flat timing over both levels | not negative, both modes, SS and FF | worst setup +147.5 ps (func SS), worst hold +7.4 ps (shift FF, `snp_cmd[50]`), +8.6 ps in functional mode (a spare flip-flop's scan hop) |
| core_clk insertion, skew | at most 350 ps, at most 80 ps (both levels and SRAM pins); design target 330 ps | 309.3 ps, 51.4 ps at SS; 201.8 ps, 35.5 ps at FF, over 15,088 sinks with the spare flip-flops (as release 1.5: no cell or sink of the tree changed) |
| rclk insertion, skew | at most 150 ps, at most 30 ps | rclk0 142.0 ps, rclk1 141.4 ps, 14.8 ps skew at SS, over all 1,423 rclk registers (the plan's 125 ps design target is missed by about 17 ps) |
| lane input slack | budget 100 to 450 ps after rclk | setup +592.3 ps or more; hold +46.7 ps at SS, +42.1 ps at FF (`make lanetable`) |
| snoop input / command out / result output delay | 600 / 560 / 500 ps | in the SDC, against the mean clock arrival; sign-off `slack` passes |
| SLVT share | at most 35% of cells | 4.0% over both levels (4.4% top, 1.3% lane) |
| outline | 1.6:1, long side south; area fixed at freeze | 227.664 x 142.29 um (1.600, 32,394 um2); lane 62.64 x 32.4 um (2,030 um2) |
| starting utilization | 52% | 51.7% (top); the lane's 41.7% is a result of the outline that the top's floorplan gives |
| signal layers | M1 to M7 | M2 to M7 |
| static IR drop | 2% top, 1% lane | 1.91% top, 0.36% lane (estimates; decap not counted) |
| power (workload) | none | 69.2 mW top with both lanes, of which the top's cells 10.37 mW (0.1 uW more than release 1.5), the SRAMs 37.9 + 17.5 mW and the lanes 1.721 mW each (estimates) |
| spare cells | design target for release 1.5: about 1 to 2% of each level's cell area, no site farther than the plan's spacing | top 97 groups, 1.87%, worst site 18.3 um (20 um) in the base; release 1.5.1 takes 14 spares of groups 43 and 44, and with 95 complete groups left the worst site lies 27.1 um from one; lane 18 groups, 1.87%, 12.6 um (14 um) (`make spares`) |
| decap | design target for release 1.5: one cycle's switched capacitance, outside the ECO zones | top 19.1 of 22.4 pF, lane 3.67 of 4.1 pF at TT (estimates from the kit's SPICE netlists); none moved or under a wire (`make decaps`) |
| metal revision | `CAPABILITY` [31:24] from tie pairs | reads 1 (bit 0 from its TIEHI, the other bits from their TIELO, each pair within 0.27 um) |
| metal-only change | every cell, fill and decap cell where release 1.5 put it; masks from V3 up unchanged | 0 cells added, moved, removed or resized; 30 nets rerouted, 242.9 um of new wiring; masks changed: M1, V1, M2, V2, M3 (`make metal-eco-gds`); sign-off `frozen` passes; every path through a changed net meets setup (+195.5 ps at SS) and hold (+20.8 ps at FF) in both modes (`make metal-eco-paths`) |
| hold-delay cells at the top | none that the margins can do without | 320; `make top-hold` passes at SS and FF in both modes |
| burst rate | at most 32 / NUM_LANES = 8 core cycles a burst | 8.000 |
| refresh guard bounds (4 lanes) | RD 39, PREpb 33, ACT 65 + 8 B slots before the window | met exactly on both sides: RD 39/38, PREpb 33/32, ACT 97/96 (B = 4), 105/104 (B = 5) |
| coverage | 90% lines and branches | top 98.0% lines, 96.4% branches (the patched RTL); lane 100%, 100% |
| mutants | 85% drawn, 70% control | top 93.3%, 75%; lane 100%, 95% |
| cells | about 50,000 planned; at most 80,000 at the top, lanes aside | 68,011 over both levels, 60,462 at the top, 3,829 a lane (sign-off's count of release 1.5's synthesized netlists, `release_8`); the patched RTL's synthesis, which the edited top's sign-off reads as `files.synth`, counts 60,159 at the top; split by unit in the specification |
| DRC, LVS | no class beyond a stock block's | 0 router violations; drc and lvs pass at both levels |
| timing views against flat timing | not optimistic by more than 2 ps | top (from the edited layout): within 0.3 ps at SS, TT and FF, insertion exact; read lane: 16 of 2,360 arcs up to 8.0 ps late at SS (pending) |

Figures that rest on the SRAMs' typical-only views are estimates: the slack of
the paths into and out of the SRAMs, the power and the IR drop.

## Open items

`signoff/pending` lists six misses of the project's own tests and design targets. None is a sign-off
item, so both levels pass with the release bars:

- `handoff-libcheck`: the read lane's Liberty, as the top's timer reads it, places 16 of its 2,360
  arcs up to 8.0 ps late at SS (5.0 ps TT, 3.4 ps FF) on long top nets (`release_9`, as in `release_8`; 37 outputs and
  8.0 ps in release 1.4; `runs/liberty_views.rst`). Three versions of the views brought it down from
  28.3 ps; a table model does not follow those nets. The top's Liberty, which the chip reads, passes
  at every corner.
- `equiv-gates` and `equiv-gates-units`: the gated netlist against release 1.3's RTL, with the gates
  read as enables, ends undecided for the whole top, the bank table and the issue logic (six of eight
  units proved); see below.
- `gate-mutants`: 25 of 134 enable mutants survive every bench and one ends without a verdict; see
  below.
- `decap-plan`: 19.1 of the planned 22.4 pF at the top and 3.67 of 4.1 pF in the lane were placed
  (`release_8`); the rest finds no room outside the ECO zones; see below.
- `rclk-design-target`: the plan's 125 ps of rclk insertion is missed by about 17 ps (142.0 ps at SS,
  `release_8`); the limit of 150 ps is met; see below.

These weaknesses remain, each written down in the document named:

- Release 1.5's register file took a write of `TIMING0` to `TIMING3` and of the bank masks at any time,
  against the interface; release 1.5.1 closes it on the spare cells. The change leaves six stubs of
  the shared write term (`_026667_`, up to 0.2 um of M3 and M4 under its V3 vias) where a cut branch
  could not be pruned without touching V3; the stage lets the router's dead-end reports through on
  those stubs alone and fails on any other fault (`runs/release_9.rst`).
- Groups 43 and 44 are no longer complete, so a site near the register file lies up to 27.1 um from a
  complete group (20 um before); a second change there would reach farther.
- The bench's register model takes the wind-down as "`RELEASED` 0" until a `STATUS` read shows
  `RELEASED`, so a legal write made after `RELEASED` rose but before the bench read it would be
  predicted as refused; no test makes one. `REFRESH` also drives the block's refresh timing and is not
  among the guarded registers, which the interface does not ask for (`doc/verification.rst`).
- The metal-only stage's DEF work (`flow/metal_eco_prune.py`) needs Python's networkx, which the
  machine's python3 has and the other interpreters lack (`tools/README.rst`).
- The clock gates of release 1.4 are proved against release 1.3's RTL, with the gates read as enables, in six
  of the eight gated units. For the bank table, the issue logic and the whole top the equivalence checker ends
  undecided within its budget, since release 1.3 holds arrays such as the 64 rows as one register that
  release 1.4 splits into generate blocks; those rest on the unit comparison against release 1.3 in
  simulation and on the benches (`tools/README.rst`, `doc/verification.rst`).
- 25 of 134 drawn enable mutants survive every bench, and one ends without a verdict
  (`tests/unit/gating/README.rst`): the bank table's bus-timer gate without the block's RD and the issue
  logic's sequence waits only show with tCCD_S or tRTW above their reset values, which no bench programs;
  the slot predictor's ACT gate without its previous-ACT term needs tFAW lowered during a run; 14 drop only
  the reset term and are neither proved nor argued one by one; the ownership bench runs away on the tag
  state gate without its reset term instead of failing a check.
- Some ungated groups could still take gates: the 348 load values derived from the timing fields would
  need a write strobe from the register file, and the issue logic's `release_wait_q` was left out
  unmeasured (`runs/gating.rst`).
- The top's worst hold is +6.0 ps (functional mode at FF), and flat hold +7.4 ps (snoop inputs, shift
  mode at FF) and +8.6 ps (a spare flip-flop's scan hop, functional mode at FF): spare delay cells are
  taken back down to 2 ps under the repair margins on the flow's extraction. Flat timing read the
  snoop inputs 21.8 ps below the top alone in record_10, against 12.4 ps in record_7, so the top keeps
  30 ps on shift-mode paths from input ports; the gap moves from layout to layout
  (`runs/release_8.rst`).
- The spare flip-flops run as one chain group over the whole die, so their scan hops are the longest
  of the chains; they also spread the ungated `core_clk` branch, whose insertion rose from 295.9 to
  309.3 ps at SS (limit 350 ps, design target 330 ps).
- Decap: 85% of the planned capacitance at the top and 90% in the lane found room outside the ECO
  zones with 40% of each gap kept free; the rest was not placed. Its figures are estimates from the
  kit's SPICE netlists, and no tool here computes dynamic drop.
- The earliest PHY bit reaches both lanes 92.0 ps after their `rclk` at FF, 12.0 ps above the lane's
  80 ps minimum input delay that `make phy-budget` asks (release 1.4's lane had 82 ps and 10.0 ps); a
  later top change that makes a lane's input 2 ps earlier would fail it (`doc/integration.rst`).
- The `core_clk` skew is 51.4 ps at SS, within the 80 ps limit, because each SRAM's clock leaf is hung
  up to 55 ps ahead of the registers for its inputs' hold (the specification, section core_clk tree).
- The plan's design target of 125 ps for rclk insertion is missed by about 17 ps (142.0 ps at SS in release_8);
  the specification's limit of 150 ps is met. With one gate for each storage entry, every register
  sits four stages below the top's pin (the multiplexer, a root, a gate or branch, a leaf), each 20 to
  40 ps at SS, and the pin stands at one corner of a lane whose entries spread over its whole width.
  Seven tree builds are recorded; none came nearer (`doc/read_lane.rst`, `runs/lane_tree.rst`).
- Flat, each PHY input's hold slack is +45 to +158 ps, above the repair margin plus one delay cell
  that the release plan asked for. The lane alone needs its one cell at SS, where its budget of
  80 ps (the earliest bit of either lane at either corner, less 10 ps and 1.2 ps more) is about 20 ps below what the
  top gives, and the top's routes to the lane pins differ by about 100 ps from bit to bit
  (`runs/phy_hold.rst`).
- Only `NUM_LANES` = 4 is built and signed off. No bench run at 8 or 16 lanes is recorded
  beyond the command-path unit benches, and 16 lanes would also need RDs alternated across
  bank groups, which is not built (`doc/design_review.rst`, O4, C3).
- The metal revision's two tie nets carry constants and have no timed path; `make metal-eco-paths`
  lists them as such. The edited top's database, read from its DEF for the views and SDC, is checked
  by its counts of cells, pins and nets only; its LEF lists VDD and VSS ahead of the signal pins.
- Sign-off's mutant check drew anew over the gated RTL and leaves seven survivors at the top: four
  now have a unit test, two change nothing at the ports and one only delays a legal re-ACT, for
  which the documents give no slot. It leaves one in the read lane, in the FIFO's read enable during the lane-reset hold, which changes only a register
  whose valid bit is 0. No test tells the storage gates' test enable (`scan_en | test_mode`) from
  either term alone (`doc/verification.rst`).
- Figures that rest on the SRAMs' typical-only views are estimates: the slack of the SRAM
  paths, the power and the IR drop, which at 1.93% lies close to the 2% limit. Sign-off counts the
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
- A late REF after the sweep's PREpb to a bank that was already closed is a late conflict for the
  block, while the bench's checker takes such a PRE as a no-op, so the bench would fail such a run;
  `sweep_refresh` uses a bank that the host had open (`doc/verification.rst`).

## Layout of the repository

- `rtl/`: the RTL, one module per file (`rtl/files.f` in compile order). The RTL is frozen; the
  specification's last section lists the changes made after the freeze and their reasons. A
  functional or metal-only ECO on a released layout keeps `rtl/`, `tb/` and the flow as released and
  puts its change as a patch in `eco/`, which make applies to a copy. `eco/` holds release 1.5.1's
  patch (`write_rule.patch`), its edit list for the metal-only stage (`write_rule.txt`), the hashes of
  release 1.5's layouts that the stage starts from (`release_1.5.sha256`), and release 1.5's rehearsal
  list that sets revision bit 0 alone (`metal_rev_bit0.txt`).
- `tb/`: the self-checking testbench and the SRAM models; `tests/unit/`: unit benches
  (`make unit`).
- `model/`: the bit-exact reference model (it writes `tests/cases/`) and the protocol models.
- `constraints/`: SDC by level, for the modes `func` and `shift`.
- `flow/`: one Tcl script per stage, with the settings by level in `flow/settings/`, the hand-off
  rules (`flow/handoff.mk`) and the metal-only ECO stage (`flow/metal_eco.tcl`, `flow/metal_eco.mk`).
- `scripts/`: the project's own checks (X after reset, floorplan and scan targets, SLVT, clock trees,
  the per-lane clock table, scan shift, flat timing, hold report, the lane's PHY input budget and hold
  cells, the storage gates' and the top gates' enables, the top's gated nets and hold-delay cells,
  hand-off checks, unit counts, spare cells, decap, the write rule's dry count) and measurements (power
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
  levels, the gated units against release 1.3, the floorplan and scan check, and for release 1.5.1 the
  unit bench `regs_released` and the edited top's design and bench checks on the patched copy.
  On commit 58ad66e it passed 14 of 14 steps in 10.7 minutes on this machine in a clean clone with an
  empty HOME, in two queues side by side (and on 178e69e, the release's commit, in 14.5 minutes beside
  the release run).
- `make signoff` rebuilds every level from the checkout to GDS, checks release 1.5's base against
  `eco/release_1.5.sha256`, applies the metal-only stage (`build/metal_eco/`), runs the whole sign-off
  of the read lane and then of the edited top, then the project's own checks on the views that
  sign-off read (`make own-checks` runs them alone), and draws the layout pictures. `make signoff SIGNOFF_FLAGS=--release` applies the release bars, which
  compare the figures with `runs/signoff.csv`; after a change that moves them, a run of its own with
  `SIGNOFF_FLAGS=--record` renews that file first, since sign-off refuses both in one run.
  `make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=8-14` took 79 minutes in `release_9` on
  this machine (15 cores).
- `make handoff`, after `make signoff`, writes the package for the chip to `build/handoff/`:
  GDS, LEF, Liberty per corner, netlists, SPEF per corner and the SDC of both modes for both levels,
  the per-lane clock table and a manifest; the top's parts come from the edited layout
  (`HANDOFF_TOP_*` in the Makefile). In `release_9` it took 16.7 minutes, the top's views
  included. `make handoff-libcheck` then compares both levels' Liberty with flat timing at SS, TT and
  FF (16.6 minutes with `make -j3` in `release_9`).
- `make bench-chains` runs the two test chains that once failed in the simulator, and
  `make bench-sweep_refresh` the late-REF test; `make bench-bad` runs the bench's bad inputs, which
  must fail, the late-REF test on the RTL without the PREpb sequence change among them. All three are
  part of CI. `make bench-list` runs the sign-off's twelve bench runs in the simulator.
- `make equiv` proves the top's stitched netlist against the RTL. The routed top's equivalence with
  the RTL is sign-off's (equiv and rtl checks).
- `make lane-power` writes the power and area table of both levels from a build's sign-off results
  (`POWER_RELEASES=NAME=FOLDER` adds an earlier release's build); `make power-trace` splits the top's
  power by part, cell group and unit and lists its enable groups; `make hold-classes` and `make
  scan-hops` count the top's hold-delay cells by class and by gate branch; `make shift-gap` measures
  the shift-mode gap between each lane's clock pins for the lane's constraints.
- `make spares` and `make decaps` check each level's spare cells and decap against their rules (both
  run in `make signoff`); `make write-rule-dry` plans the register file's write rule on the spares and
  times it in a scratch edit; `make spare-reach` measures the delay that a spare adds from the
  spacing's distance; `make decap-spice` writes `runs/decap_cells.tsv` from the kit's SPICE netlists
  (ngspice).
- `make metal-eco` applies `eco/write_rule.txt` to a copy of the routed top in `build/metal_eco/` with
  the metal-only stage, after the base's hash check, and writes its GDS, the patched copy of the
  source and the patched RTL's netlist; `make metal-eco-signoff` runs sign-off's frozen, equiv, rtl,
  timing, routing, drc and lvs checks on it alone (`signoff/tianguis_ndp_metal_eco.toml`).
  `make metal-eco-gds` compares its GDS with release 1.5's mask by mask, `make metal-eco-paths` times
  every path through a changed net, and `make unit-eco` runs the unit bench `regs_released` on the
  patched RTL; each has a bad input (`metal-eco-checks-bad`, `unit-eco-bad`), and
  `make metal-eco-frozen-bad` shows the frozen check failing on a copy with one held wire moved.
- `make unit-gating` compares each gated unit with its release 1.3 RTL, `make gate-mutants` runs the
  enable mutants, and `make equiv-gates-units` proves the gated units against release 1.3's RTL.
- `make place`, `make route` and `make gds` build both levels step by step; `make unit` runs the
  unit benches and `make model` the protocol models (Murphi, Debian package `rumur`), which are not
  part of CI.
