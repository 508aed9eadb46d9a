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

**Release 1.0.** Both levels are signed off: one `make signoff` gives SIGNOFF PASS at `ndp_rdlane` and at `tianguis_ndp`, and every check of the project's own passes. Every figure below comes from the release run
`release_2`, one `make signoff` from a clean checkout of commit `b6e239b` (record:
`runs/release_2.rst`). The commits after it change only documents and records.
The release note is `doc/release.rst`, and the integration notes for the chip are
`doc/integration.rst`.

## Targets and results

| target | specification | result (`release_2`) |
|---|---|---|
| setup / hold uncertainty | 35 ps / 8 ps, both modes | in the SDC; sign-off `sdc` passes |
| setup and hold slack | not negative, both modes, slow and fast corners | top: setup +115 ps (func SS), hold +11.0 ps (FF); read lane: setup +360 ps, hold +12.0 ps |
| flat timing over both levels | not negative, both modes, SS and FF | worst setup +114.2 ps (func SS), worst hold +5.8 ps (shift FF, `snp_cmd[34]`) |
| core_clk insertion, skew | at most 350 ps, at most 80 ps (both levels and SRAM pins) | 309.9 ps, 26.5 ps at SS; 205.5 ps, 23.7 ps at FF |
| rclk insertion, skew | at most 150 ps, at most 30 ps | rclk0 134.8 ps, rclk1 137.2 ps, 6.3 ps skew at SS (the plan's 125 ps design target is missed by about 12 ps) |
| lane input slack | budget 100 to 450 ps after rclk | setup +538.7 ps or more; hold +88.4 ps at SS, +64.8 ps at FF (`runs/lane_table.rst`) |
| snoop input / command out / result output delay | 600 / 560 / 500 ps | in the SDC, against the mean clock arrival; sign-off `slack` passes |
| SLVT share | at most 35% of cells | 2.1% over both levels (2.4% top, 0.5% lane) |
| outline | 1.6:1, long side south; area fixed at freeze | 227.664 x 142.29 um (1.600, 32,394 um2); lane 62.64 x 32.4 um (2,030 um2) |
| starting utilization | 52% | 51.3% (top), 51.2% (lane) |
| signal layers | M1 to M7 | M2 to M7 |
| static IR drop | 2% top, 1% lane | 1.94% top, 0.46% lane (estimates) |
| power (workload) | none | 78.2 mW top with both lanes (estimate) |
| burst rate | at most 32 / NUM_LANES = 8 core cycles a burst | 8.000 |
| refresh guard bounds (4 lanes) | RD 39, PREpb 33, ACT 65 + 8 B slots before the window | met exactly on both sides: RD 39/38, PREpb 33/32, ACT 97/96 (B = 4), 105/104 (B = 5) |
| coverage | 90% lines and branches | top 98.0% lines, 96.1% branches; lane 100%, 100% |
| mutants | 85% drawn, 70% control | top 96.7%, 90%; lane 100%, 95% |
| cells | about 50,000 planned; at most 80,000 at the top, lanes aside | 69,505 over both levels, 59,658 at the top (sign-off's count); 65,785 at the first synthesis; split by unit in the specification |
| DRC, LVS | no class beyond a stock block's | 0 router violations; drc and lvs pass at both levels |

Figures that rest on the SRAMs' typical-only views are estimates: the slack of
the paths into and out of the SRAMs, the power and the IR drop.

## Open items

Nothing stands in `signoff/pending`. These weaknesses remain, each written down in the
document named:

- The plan's design target of 125 ps for rclk insertion is missed by about 12 ps (137.2 ps
  at SS); the specification's limit of 150 ps is met (`doc/read_lane.rst`, `runs/lane_table.rst`).
- Only `NUM_LANES` = 4 is built and signed off. No bench run at 8 or 16 lanes is recorded
  beyond the command-path unit benches, and 16 lanes would also need RDs alternated across
  bank groups, which is not built (`doc/design_review.rst`, O4, C3).
- The mutant check leaves three survivors at the top: two change nothing at the ports and one
  only delays a legal re-ACT, for which the documents give no slot. It leaves one in the read
  lane, in the FIFO's read enable during the lane-reset hold, which changes only a register
  whose valid bit is 0 (`doc/verification.rst`).
- Figures that rest on the SRAMs' typical-only views are estimates: the slack of the SRAM
  paths, the power and the IR drop, which at 1.94% lies close to the 2% limit.
- Flat hold in shift mode at FF is +5.8 ps on `snp_cmd[34]`; sign-off reads +11.0 ps, because
  its port budgets take a reference arrival without the lanes' registers (`runs/hold_paths.rst`).
  Shift-mode hold has no repair of its own, since the flow repairs the functional mode.
- The top's Liberty for the chip reads optimistic against flat timing on output and clock-tree
  arcs, by up to 50.8 ps at `res_data[3]` (latest output) in `release_2`; the integration notes
  give the margins to add (`doc/integration.rst`, section Liberty check).
- The clock-tree check measures insertion and skew in the functional mode only; in shift mode
  the standalone timer sees no clock behind a test-enabled clock gate (`tools/README.rst`).
- Sign-off allows twelve bench runs, so runs chain tests; two chains failed and were split or
  reordered without the cause being traced (`doc/verification.rst`, Runs).
- The slot model's refresh run leaves out lane resets, `rst_n`, uncorrectable data and protocol
  errors, and the first refresh after reset (`doc/models.rst`). Before the block has seen the
  first host refresh after `rst_n`, the guard is open, which the host contract covers
  (`doc/interface.rst`).
- Until this release, CI's function steps ran nothing, while counting as passed
  (`runs/ci_steps.rst`).

## Layout of the repository

- `rtl/`: the RTL, one module per file (`rtl/files.f` in compile order). The RTL is frozen; the
  specification's last section lists the changes made after the freeze and their reasons.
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

- `bash .ci/run` (which runs `make ci`) is the test command: the model's tests, sign-off's function
  checks at both levels (lock, design, bench, coverage, mutants), the flow of both levels through
  placement with the equivalence check of the top's stitched netlist against its RTL, the early
  sign-off of both levels, and the floorplan and scan check. It took 8 minutes on this machine, in
  two queues side by side.
- `make signoff` rebuilds every level from the checkout to GDS, runs the whole sign-off of the read
  lane and then of the top, then the project's own checks on the views that sign-off read, and
  draws the layout pictures. `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.
 
  In `release_2` it took 35 minutes on this machine (15 cores).
- `make handoff`, after `make signoff`, writes the package for the chip to `build/handoff/`:
  GDS, LEF, Liberty per corner, netlists, SPEF per corner and the SDC of both modes for both levels,
  the per-lane clock table and a manifest.
  After `release_2` it took 4 minutes; `make handoff-libcheck` compares the top's slow Liberty
  with flat timing of the same ports.
- `make place`, `make route` and `make gds` build both levels step by step; `make unit` runs the
  unit benches and `make model` the protocol models (Murphi, Debian package `rumur`), which are not
  part of CI.
