# sorgue-psync

sorgue-psync is the receive-and-sync block of a pseudolite master station on IHP SG13G2. It removes the master's own emission from the front end's 12-bit I/Q samples with a two-tap adaptive canceller, tracks the code and carrier of every slave pseudolite in four hardened tracking partitions, and sends a correction word for each slave to the transmit modulator after every code epoch. `clk_core` runs at 132.99 MHz, with `clk_smp` and `clk_loop` divided by 2 and 4 on the block.

<img src="runs/images/psync_signoff_routed.png" width="300" alt="routed top level">

The routed top of release 1.4 (clean `make signoff` of `b615106`, top from `cc70ce1`).

## Release 1.4 (mended RTL)

Five defects of release 1.2 were mended in the RTL and the checks, and the bench has a case for each that fails on the released RTL (`ccbed67`) and passes now (specification, *Verification*):

- The carrier wipe-off now follows each slave's NCO phase by error feedback over the table entries, so `corr_carrier` is within about 1 degree of the signal whether or not its carrier turns (it was up to 26.6 degrees off for a still carrier).
- `rst_smp_n` alone, and a `div_sync` phase move, return every slave to idle; enabled slaves start again after the next master epoch.
- A phase move while `rst_core_n` is held now resets both divided domains.
- The `clk_core` root's delay cell is one scheduling step in simulation (`tb/delay_cell.sv`), so `clk_core` to `clk_smp` and `clk_loop` transfers simulate as the hardware behaves; the model also gives a tied input to its output, where synthesis uses the cell as a buffer.
- `make clock-report` judges the SRAM clock pins as sinks and their ports in the crossing pairs.

The divider counter now takes its next count from its copy on the balanced tree, so the two cannot power up apart (design review C13). The design review's sections *Review of the measurement and reset mends* and *Findings from the sign-off of the mended build* cover these changes. The interface and specification also state eight behaviours that they left out before.

Every figure below is from one clean `make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of `b615106` with an empty build folder (run record *Sign-off of the mended build*). The checkout was moved forward before the partition's sign-off, changing no file that the partition's steps read, and the top was built from synthesis at `cc70ce1`, whose flow times the `scan_in` inputs 0.6 ns tighter. The top's sign-off ran again on that build from `d6ffe5f`, once a pending row that no longer failed was removed. Both levels end `SIGNOFF PASS` (29 and 32 passed), and so do the release runs on that build (`signoff run ... --release`, 30 and 33 passed); every own check passes but the partition's start utilization.

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS psync_track` (29 passed), `SIGNOFF PASS psync` (32 passed) | sign-off |
| setup, slow | at least 0 ns | partition +0.220 ns, top +0.610 ns, flat +0.002 ns (inside the partitions; +0.259 ns across their edges) | sign-off, `flat-timing` |
| hold, fast | at least 0 ns | partition +0.040 ns, top +0.118 ns, flat +0.016 ns | sign-off, `flat-timing` |
| insertion, slow (register and SRAM clock pins) | 3.0 ns top, 5.1 ns partition | 2.940 ns top, 3.118 ns partition (1.267 and 1.396 ns fast) | `clock-report` |
| skew in a level, across the hierarchy, crossing pairs, slow | 0.6, 0.8, 0.8 ns | 0.256, 0.343, 0.222 ns with 19 SRAM clock pins among the sinks (0.167, 0.219, 0.154 ns fast) | `clock-report` |
| hold buffers | under 8% of cell area | 1.05% partition, 6.33% top | `hold-buffers` |
| static drop, partition + top | 2.0% + 1.0%, 3% in all | `VDD` 0.087% + 0.328% = 0.415%, `VSS` 0.100% + 0.292% = 0.392% | sign-off |
| DRC, LVS, antennas, routing | no marker | clean at both levels | sign-off |
| partition utilization | 53% at start | **54.12%** at floorplan, 62.07% routed | `utilization` |
| delay cell model, divider, four-state reset, scan shift | as specified | pass on RTL and the routed netlists; 20 chains of 244 to 1,358 | own simulations |
| slave update rate, correction latency | 100%, 14 `clk_loop` cycles | 100.00%, 11 cycles | bench run `workload` |
| coverage, lines and branches | 90% | top 99.12% and 98.41%, partition 99.15% and 98.98% | sign-off |
| mutants caught | none | top 29 of 30 and 18 of 20, partition 27 of 30 and 19 of 20 | sign-off |
| power at the workload | none | 48.2 mW a partition, 198.7 mW the block | sign-off |

## Results of release 1.2 (RTL before the mends)

Every figure is from the clean `make signoff` of commit `9fe9620` (fresh clone, empty build folder) by the sign-off command on extracted parasitics or the own check named. It ends `SIGNOFF PASS psync_track` (29 passed), `SIGNOFF PASS psync` (32 passed) and `signoff: 11 passed, 0 failed`. The release runs on its build (`signoff run ... --release`) end `SIGNOFF PASS` at both levels (30 and 33 passed).

| target | limit | measured | source |
|---|---|---|---|
| setup, all clocks (`clk_core` 7.519 ns) | at least 0 ns, every corner and mode | partition +0.419 ns, top +1.064 ns, flat +0.064 ns (func, slow) | sign-off, `flat-timing` |
| hold, slow and fast | at least 0 ns | partition +0.021 ns, top +0.104 ns, flat +0.001 ns (fast, func and shift) | sign-off, `flat-timing` |
| insertion from the `clk_core` pin, slow | 3.0 ns top, 5.1 ns partition | 2.895 ns top, 3.140 ns partition (1.235 and 1.397 ns fast), register clock pins only | `clock-report` of that run |
| skew in a level, slow | 0.6 ns | 0.275 ns (partition alone 0.252 ns), register clock pins only | `clock-report` of that run, which left the SRAM clock pins and their crossings out |
| skew across the hierarchy, slow | 0.8 ns | 0.357 ns `clk_smp`, 0.288 ns `clk_loop`, 0.275 ns `clk_core` (0.187 ns fast), register clock pins only | `clock-report` of that run |
| skew on crossing pairs, slow | 0.8 ns | 0.231 ns (0.107 ns fast), register pairs only | `clock-report` of that run |
| `clk_core` port registers to mean arrival | 0.5 ns with macros | 0.299 ns slow, 0.188 ns typical, 0.128 ns fast | sign-off |
| hold buffers | under 8% of cell area | 0.91% partition, 6.73% top | `hold-buffers` |
| static drop, partition + top | 2.0% + 1.0%, 3% in all | `VDD` 0.095% + 0.302% = 0.397%, `VSS` 0.101% + 0.269% = 0.370% | sign-off |
| DRC, LVS, antennas, routing | no marker | clean at both levels | sign-off |
| divider phase after `div_sync` | aligned | aligned, RTL and routed top netlist | `divider-sim` |
| unknown control outputs after reset | none | none, RTL and routed netlists | `reset-sim` |
| scan shift | 20 chains | 20, lengths 243 to 1,340 | `scan-sim` |
| slave update rate, correction latency | 100%, 14 `clk_loop` cycles | 100.00%, 11 cycles | bench run `workload` |
| line and branch coverage | 90% | top 99.10% and 98.63%, partition 99.13% and 98.96% | sign-off |
| partition utilization | 53% at start | 53.43% at floorplan, 60.52% routed | `utilization` |
| top aspect ratio, channels | 1.5, 40 um at most | 1.14 (2,599.20 x 2,959.74 um), 39.84 um | `utilization` |
| power at the workload | none | 44.3 mW a partition, 183.3 mW the block | sign-off |
| cells | 17,000 partition, 14,000 top (plan) | **39,124** partition logic (41,881 synthesized with tie cells), 11,306 top synthesized | sign-off, floorplan |

## Derivative at five correlators (release 1.3, not signed off)

The derivative's layout below is of the RTL before the mends. `make signoff-c5` builds the block at `CORRELATORS` = 5 (40 slaves, 512-deep histories) into its own folders, as the levels `psync_c5` and `psync_track_c5`, while `make signoff` builds the block at three correlators (release 1.4). The layout figures are from the clean build of `b6e05fc` (fresh clone, empty build folder); its sign-off runs and own checks were run again on that build from commits `3e423da` (partition) and `9deea02` (top, own checks), whose bench and own checks read the derivative's sizes (release notes *Release 1.3*). Both levels end `SIGNOFF OPEN`. The partition's only open check is `size`, because the derivative's locked limits plan no cell count, and the top is open on `size` and on `levels`, which follows the partition.

<img src="runs/images/psync_c5_routed.png" width="300" alt="routed top level at five correlators">

| target | limit | measured | source |
|---|---|---|---|
| setup, slow | at least 0 ns | partition +0.012 ns, top +0.665 ns; **flat -0.469 ns** (212 endpoints, `clk_loop` to `clk_core` in the partitions) | sign-off, `flat-timing` |
| hold, fast | at least 0 ns | partition +0.013 ns, top +0.070 ns; **flat -0.016 ns** (37 endpoints in func, 32 in shift) | sign-off, `flat-timing` |
| insertion, slow | 3.0 ns top, 5.1 ns partition | 2.819 ns top, 3.932 ns partition (1.217 and 1.757 ns fast) | `clock-report` |
| skew in a level, across the hierarchy, crossing pairs, slow | 0.6, 0.8, 0.8 ns | 0.324 ns, **1.318 ns** (`clk_smp`), **0.892 ns** (all pass at fast: 0.180, 0.639, 0.486 ns) | `clock-report` |
| hold buffers | under 8% of cell area | 0.75% partition, 7.39% top; the partition's count check fails (560 named, 549 in the logs) | `hold-buffers` |
| static drop, worst rail | 2.0% + 1.0% | 0.145% + 0.464% | sign-off |
| DRC, LVS, antennas, routing | no marker | clean at both levels | sign-off |
| divider, four-state reset, scan shift | as released | pass; 20 chains of 276 to 2,148 | own simulations |
| slave update rate, correction latency | 100%, 14 `clk_loop` cycles | 100.00%, 11 cycles | bench run `workload` |
| coverage, mutants | 90% | top 99.10% and 98.63%, 29 of 30 and 18 of 20; partition 99.13% and 98.96%, 27 of 30 and 19 of 20 | sign-off |
| outline | 53% start, 1.5 aspect, 40 um channels | partition 1,583.52 x 1,595.16 um at 53.15%; die 3,227.04 x 3,738.42 um (12,064,107 um2), aspect 1.158, 39.84 um | `utilization` |
| power at the workload | none | 73.1 mW a partition, 298.6 mW the block | sign-off |
| cells | none planned | 59,717 partition logic cells (63,842 synthesized), 16,364 placed at the top | floorplan, sign-off |

The misses in bold come from the longer clock reach of the larger die (run record *Clock plan at five correlators*): the partition pins get `clk_core` about 2.0 ns after the block pin, and the trunk does not yet meet the plan's 0.25 ns.

## Closed and open

Release 1.4 signs off at both levels, and every own check passes but one. Open, with figures from the release 1.4 run unless another is named:

- The partition starts at 54.12% of its outline against 53% within 1 point, since the mends add about 9,000 um2 to the outline fixed at RTL freeze (`signoff/pending`, `utilization`; 53.88% by the outline script's measure, which the CI floorplan check reads).
- Review findings C2 (a restarted slave's first `corr_freq` spans the epochs it missed) and C6 (a window closed for a whole code period drives the carrier loop) are described, not changed.
- The partition has 39,124 logic cells against the plan's 17,000, so the die is 2,599 x 2,960 um against 2,120 x 2,460 um (`signoff/pending`, `cell_count`; release 1.2's count).
- The partition timing views give each input's setup as one figure at an ideal input slew. On the `scan_in` paths it read 0.396 ns optimistic against the flattened design, and the top's flow times those inputs 0.6 ns tighter to cover it; flat setup across the partition edges is +0.259 ns, and inside the partitions +0.002 ns.
- At `CORRELATORS` = 4 only `make bench-sizes` has run (three short cases).
- Derivative at 5 (`signoff/pending`), whose layout is of the RTL before the mends: skew across the hierarchy 1.318 ns and on a crossing pair 0.892 ns at slow (`clock_report_c5`), flat setup -0.469 ns at slow and hold -0.016 ns at fast (`flat_timing_c5`), the partition's hold-buffer count 560 against 549 logged (`hold_buffers_c5`), and `size` at both levels, which needs a planned cell count that the locked limits do not give. Two flow attempts at the clock reach, and two at the trunk and the partition tree, did not close it (run record *Clock plan at five correlators*).
- The partition's sign-off keeps `sg13g2_buf_4` on its clock pins, and its insertion alone includes that cell.
- Mutants survive that no port shows (partition 27 of 30 and 19 of 20 caught in the release 1.4 run).
- The ECO stage's third round has not been seen to run. Its targets come from its nominal extraction times 1.15, a factor resting on two clean runs.
- The hold-buffer check can undercount from the flow logs: the top of `b615106` built on the partition of the clean run of `00d421d` had 907 hold cells named and 899 counted, where global route's first hold pass ended between two printed rows of its table.
- The faults of the scan, floorplan, stage gate and clock-report checks are not sign-off `[[fault]]` entries, and flat timing has no planted fault.
- The divider RTL simulation stubs the partitions, and the four-state one runs on Yosys's elaboration, since Icarus cannot read the partition RTL. `clock-report` insertion includes the pin's input driver (0.23 to 0.26 ns, slow).
- The flat checks need the top's sign-off `timing` folder. `[[rebuilt]]` does not compare the committed hand-off constraints.
- A `HISTORY_DATA` word 0 read waits up to 3 + 3n `clk_loop` edges for n combiner takes.
- Bench run `track_core_release` does not show its second fault after every release that meets it.

The specification (Verification) and the run records give the reasons.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The `signoff` command is the project's sign-off, and only a run that ends `SIGNOFF PASS` signs a level off.

- `make ci` runs the tests and ends `ci: N passed, N failed`. `.ci/run` installs what is missing and calls it.
- `make signoff-c5` does the same for the derivative at five correlators (`make signoff CORRELATORS=5`), into `build/flow/c5`, `build/signoff/psync*_c5` and `build/checks_c5`.
- `make signoff` builds both levels to GDS, runs the sign-off command on each, then the own checks, and ends `signoff: N passed, N failed` (1 h 40 min for `9fe9620` at `NUM_CORES=6 THREADS=8`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, outside CI only.
- Own checks: `make flat-timing`, `clock-report`, `hold-buffers`, `utilization`, `delay-cell-sim`, `divider-sim`, `divider-sim-netlist`, `reset-sim`, `reset-sim-netlist`, `scan-sim`.
- Other targets: `make flow-track-eco` (the partition's setup ECO stage, part of `make signoff`), `make bench`, `bench-c5`, `check-floorplan-early-c5`, `mutants`, `bench-sizes`, `cases`, `flow-track-gds`, `flow-top-gds`, `flow-top-eco`, `flat-gds`, `feed-points`, `handoff-views`, `handoff`. Results go to `build/flow/$(FLOW_RUN)`, `main` by default.

The define `CORRELATORS` (`-DCORRELATORS=5`) builds the RTL at 4 or 5, and without it at 3 (24 slaves), the signed-off value set from the first synthesis count.

## Documents

The documents in `doc/` are the *sorgue-psync specification* (with its Verification section), the *sorgue-psync interface*, the *Design review*, the *sorgue-psync integration notes* and the release notes, with the hand-off checksums in *Release 1.4*. The run records, listed in *Runs*, are in `runs/`.
