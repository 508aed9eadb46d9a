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

**The top is not signed off.** The read lane has SIGNOFF PASS (`signoff_6`).
The top's last whole run (`signoff_7`, on `route_11`) passed 24 checks,
drc, lvs, slack, clocks and IR drop among them. It failed only through one
design miss (the refresh-window guard, below), which fails one bench run and
leaves coverage and mutants unjudged; these items stand in `signoff/pending`.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| setup / hold uncertainty | 35 ps / 8 ps, both modes | in the SDC; sign-off `sdc` passes | `signoff_7` |
| setup and hold slack | not negative, both modes, slow and fast corners | top: all 36 slack items pass (setup +164 ps, hold +7.6 ps); lane: setup +360 ps, hold +12 ps | `signoff_7`, `signoff_6` |
| core_clk insertion, skew | at most 350 ps, at most 80 ps (both levels and SRAM pins) | 300.9 ps, 23.0 ps at SS | `make clocktree` on `route_11` |
| rclk insertion, skew | at most 150 ps, at most 30 ps | rclk0 134.9 ps, rclk1 135.3 ps, 6.3 ps skew at SS (the plan's 125 ps design target is missed by about 10 ps) | `make clocktree` on `route_11` |
| lane input slack | budget 100 to 450 ps after rclk | setup over +530 ps; hold +88 ps at SS, +65 ps at FF (`runs/lane_table.rst`) | `make lanetable` on `route_11` |
| snoop input / command out / result output delay | 600 / 560 / 500 ps | in the SDC, against the mean clock arrival | `signoff_7` |
| SLVT share | at most 35% of cells | 1.7% | `make slvt` on `route_9` |
| outline | 1.6:1, long side south | 227.66 x 142.29 um (1.600) | `signoff_7` |
| starting utilization | 52% | 51.4% (top), 51.2% (lane) | `place_1` |
| signal layers | M1 to M7 | M2 to M7 | flow settings |
| static IR drop | 2% top, 1% lane | 1.72% top, 0.46% lane (estimates: typical-only SRAM models) | `signoff_7`, `signoff_6` |
| burst rate | at most 32 / NUM_LANES = 8 core cycles a burst | 8.000 | bench `test=workload` |
| cells | about 50,000 | 65,785 over both levels at 4 lanes (74,486 at 8) | `runs/lane_choices.rst` |
| mutants, coverage | 85% / 70% caught; 90% lines and branches | 86.7% / 75%; 97.2% lines, 94.9% branches | function run before the refresh check was added |

Each run is described in `runs/` (`runs/runs.csv` is the table, the `.rst` files the records).

## Open items

- The refresh-window guard opens rows that it cannot close before the host's refresh. A host that
  keeps the contract of `doc/interface.rst` then sees a late conflict and an aborted operation
  (bench `test=random +seed=9`, which stays in as a failing run). The guard budgets 4 slots a
  burst, the 8-lane rate, where 4 lanes take 8 slots and host traffic takes slots too.
- Flat timing over both levels fails hold on each lane's Gray-pointer crossing, because the flat
  run applies only the top's SDC and not the lanes' crossing exceptions (`runs/flat_first.rst`).
- The rest of `signoff/pending` and the review table (`doc/design_review.rst`) give each open
  item with its figure and cause.

## Layout of the repository

- `rtl/`: the RTL, one module per file (`rtl/files.f` in compile order). The RTL is frozen; see
  the specification's last section.
- `tb/`: the self-checking testbench and the SRAM models; `tests/unit/`: unit benches.
- `model/`: the bit-exact reference model (it writes `tests/cases/`) and the protocol models.
- `constraints/`: SDC by level, for the modes `func` and `shift`.
- `flow/`: one Tcl script per stage, with the settings by level in `flow/settings/`.
- `scripts/`: the project's own checks (X after reset, floorplan and scan targets, SLVT, clock trees,
  the per-lane clock table, scan shift, flat timing).
- `signoff/`: the sign-off configuration of each level, the locked limits and the pending list.
- `doc/`: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design notes,
  the verification plan, the review table and the integration notes.
- `runs/`: the table of runs, run records and layout pictures.
- `tools/`: how the synthesis, place-and-route, simulation and equivalence tools are called, with their
  versions (`tools/README.rst`).

## Building and testing

The tools that the project needs are listed in `tools/README.rst`, together with the machine's
`signoff` command, which is the project's sign-off. The ASAP7 platform is taken from `$FLOW_HOME`.

- `bash .ci/run` (which runs `make ci`) is the test command: the model's tests, sign-off's function
  checks at both levels, the flow of both levels through placement with the equivalence check of the
  top's stitched netlist against its RTL, the early sign-off of both levels, and the floorplan and
  scan check. It took about 10 minutes on this machine.
- `make place`, `make route`, `make gds` and `make handoff` build both levels step by step;
  `make handoff` writes GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of both modes to
  `build/handoff/`.
- `make signoff` rebuilds every level from the checkout to GDS, runs the sign-off of the read lane and
  then of the top, and then the project's own checks.
- `make model` runs the protocol models (Murphi, Debian package `rumur`); it is not part of CI.
