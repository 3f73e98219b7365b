# sorgue-psync

sorgue-psync is the receive-and-sync block of a pseudolite master station on IHP SG13G2. It removes the master's own emission from the front end's 12-bit I/Q samples with a two-tap adaptive canceller, tracks the code and carrier of every slave pseudolite in four hardened tracking partitions, and sends a correction word for each slave to the transmit modulator after every code epoch. `clk_core` runs at 132.99 MHz, with `clk_smp` and `clk_loop` divided by 2 and 4 on the block. The block holds 11 SRAMs.

<img src="runs/images/psync_routed.png" width="300" alt="routed top level">

The routed top (run `main`): four partitions placed R0, MY, MX and R180 around the hub band, with the 40 um channel between them.

The design is **not signed off**. Both levels have been taken to GDS and judged by the full sign-off command, and the misses that remain stand in `signoff/pending` with their figures.

## RTL freeze

The RTL is frozen at commit `07e9e14` (`runs/rtl-freeze.rst`), and coverage is part of CI from then on. A later change to `rtl/` needs a reason from a report, a review finding or a failing test. The outlines are fixed with it:

| level | core (um) | die (um) | die_area_um2 | start utilization |
|---|---|---|---|---|
| `psync_track` | 1,254.24 x 1,262.52 | 1,269.60 x 1,277.64 | 1,622,091.744 | 52.99% |
| `psync` | 2,579.04 x 2,937.06 | 2,599.20 x 2,959.74 | 7,692,956.208 | |

`die_area_um2` is the sign-off command's figure for each level's routed run `main`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and resets.
- `doc/interface.rst`: ports, registers and the outcome of every meeting on a shared resource.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs, a record of each run that decided something, and `runs/signoff.csv`, the sign-off command's recorded figures.

## Targets and measured results

Figures are from the sign-off command on extracted parasitics, or from the project's own check named, on one state of the design: the partition of flow run `main` at `4f8e6a0` and the top of flow run `main` at `75c99f2`, built on it (`runs/route-partition.rst`, `runs/route-top.rst`). Misses are in bold and stand in `signoff/pending` with their causes.

| target | limit | measured | source |
|---|---|---|---|
| setup, `clk_core` at 7.519 ns, `clk_smp`, `clk_loop` | slack at least 0 at every corner, both modes | partition +0.112 ns, top +0.340 ns (func, slow); the flat design -0.626 ns | sign-off; `make flat-timing` |
| hold | slack at least 0, slow and fast | partition +0.043 ns, top +0.018 ns; the flat design -0.384 ns (func, slow) | sign-off; `make flat-timing` |
| insertion delay from the `clk_core` pin, slow | 3.0 ns top sinks, 5.1 ns partition sinks | 2.563 ns top, 3.715 ns partition | `make clock-report` |
| skew within a level, slow | 0.6 ns | 0.220 ns (partition alone 0.216 ns) | `make clock-report` |
| skew across the hierarchy, slow | 0.8 ns | **1.320 ns** (0.560 ns at fast) | `make clock-report` |
| skew on `clk_core` to divided-clock crossing pairs, slow | 0.8 ns | **0.960 ns** (0.331 ns at fast) | `make clock-report` |
| hold buffers | under 8% of cell area | 1.00% partition, 5.86% top | `make hold-buffers` |
| static IR drop | 2.0% partition, 1.0% top | 0.09%, 0.08% (fed over the supply pins' whole length) | sign-off |
| DRC, LVS, antennas, routing | no marker | clean at both levels | sign-off |
| divider phase after `div_sync` | aligned on RTL and netlist | aligned, RTL and routed top netlist | `make divider-sim divider-sim-netlist` |
| no control output unknown after reset | none | none, RTL and routed netlists | `make reset-sim reset-sim-netlist` |
| scan shift through every chain | 20 chains | 20 chains, lengths 242 to 1,340 | `make scan-sim` |
| slave update rate | at least 100% | 100.00% | bench run `workload` |
| correction latency | 14 `clk_loop` cycles | 11 | bench run `workload` |
| coverage | 90% of lines and branches | 98.87% and 98.33% top, 98.68% and 98.40% partition | sign-off |
| partition start utilization | 53% | 52.99% at floorplan, 60.38% routed | flow, sign-off |
| top aspect ratio | at most 1.5 | 1.14 (2,599.20 x 2,959.74 um) | `make utilization` |
| channels between partitions | at most 40 um | 39.84 um | `make utilization` |
| power (workload) | none | 44.6 mW a partition, 184.0 mW the block | sign-off |
| cells | 17,000 partition, 14,000 top (estimates) | 38,776 partition, 10,444 top logic cells; 165,548 in all | sign-off |

`CORRELATORS` is 3, set from the first synthesis count (`runs/first-count.rst`), so the network holds 24 slaves.

## Open items and known weaknesses

- Skew across the hierarchy and on crossing pairs misses at the slow corner, and the flat design misses setup and hold by up to 0.63 ns, mostly on `clk_loop` to `clk_core` paths inside the partitions: the top delivers `clk_loop` to each partition 0.35 ns after `clk_core`, and the partition of run `main` had its divided trees 0.14 to 0.26 ns longer than its `clk_core` tree. Partition run `r3` balanced its trees; the top's tree script still has to bring a partition's three clock pins together.
- The scan outputs at both levels meet their `test_mode` gates without a port buffer, because repair removes the buffer that stitching adds.
- The sign-off runs of each level pass setup, hold, DRC, LVS, antennas, gate-level simulation, equivalence, power and drop. The top's crossing entries were corrected after its full run and pass with `--only crossings`; its `clk_core` port-register skew still fails (0.81 ns against 0.5 ns), because the divider's clock-source flops pull the mean arrival down.
- `make signoff` ran once from a clean checkout of `2723c4c` (`runs/make-signoff.rst`): `signoff: 5 passed, 2 failed` (the top's sign-off run and the own physical checks); it has not been repeated at a later commit.
- Partition run `r4` (scan-out buffers kept) passes its full sign-off run (setup +0.372 ns, hold +0.054 ns). The top of run `r4`, with each partition's clock pins brought together, routed clean; its first sign-off run misses hold by 0.003 ns on one SRAM input, an SRAM output's capacitance (67.77 fF against 64) and the `clk_core` port skew (a `tool:` row in `signoff/pending`), its rerun on the corrected GDS passed DRC, LVS and levels, and the own checks were not run on it (`runs/route-top.rst`). The figures in the table above are still those of the runs `main`.
- The static drop is fed over the supply pins' whole length, which is optimistic, and Metal5 crosses only the partition's SRAMs.
- Mutant survivors: `psync_broadcast` `res_valid` and `psync_canceller` `stage_epoch` are never reset; both copy a register cleared by `rst_smp_n` into a load cleared by the same reset, so no port shows them in either mode.
- The partition's `MEAS_DROPS` counter is never counted by a bench run, since the combiner at the top never withholds `meas_ready`.
- A combiner history read that meets a combiner take can wait longer than the one `clk_loop` cycle that the interface document states, while other partitions keep offering measurements; the bench allows two extra edges and no run exceeded them.
- The divider RTL simulation stubs the partitions, and the four-state RTL simulation runs on Yosys's elaboration, because Icarus cannot read the partition RTL; clock insertion in `clock-report` includes the input driver's delay at the pin (0.23 to 0.26 ns at slow).

## Building and testing

The project needs the installed `signoff` command (its verdict is the sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command is `make ci`. `.ci/run` installs what is missing and calls it. It runs the reference model's own test, the partition's flow through global placement with its stage gate and floorplan check, the partition's early timing views, `signoff run --only lock,design,bench,coverage` at both levels, the mutants, `signoff run --early` on the placed partition and the synthesized top, and the project's own divider, four-state reset and partition scan simulations. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS: the partition, its full sign-off run, its routed views (one corner a session, on the sign-off run's parasitics), the top, the top's sign-off run, then the project's own checks. It ends with `signoff: N passed, N failed`, and takes about three hours on 8 threads.

Own checks, outside the sign-off command:

| target | checks |
|---|---|
| `make flat-timing` | setup and hold across the hierarchy, both modes, slow and fast, on each level's final netlist and parasitics |
| `make clock-report` | insertion from the block pin, skew within a level, across the hierarchy and on every crossing pair, slow and fast |
| `make hold-buffers` | hold-buffer share of cell area at each level |
| `make utilization` | partition utilization, channel widths and the top's aspect ratio |
| `make divider-sim`, `make divider-sim-netlist` | both dividers phase-aligned after `div_sync`, on RTL and on the netlist |
| `make reset-sim`, `make reset-sim-netlist` | no control output unknown after reset, from an all-unknown start (Icarus) |
| `make scan-sim` | a pattern shifted through all 20 chains, each against its traced length |

Other targets: `make bench`, `make mutants`, `make flow-track-gds`, `make flow-top-gds`, `make flat-gds` (the top with every level flattened into one cell), `make cases` (regenerates `tests/cases` from the model). Flow results go to `build/flow/$(FLOW_RUN)`, `main` by default.
