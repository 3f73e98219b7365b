# sorgue-psync

sorgue-psync is the receive-and-sync block of a pseudolite master station on IHP SG13G2. It removes the master's own emission from the front end's 12-bit I/Q samples with a two-tap adaptive canceller, tracks the code and carrier of every slave pseudolite in four hardened tracking partitions, and sends a correction word for each slave to the transmit modulator after every code epoch. `clk_core` runs at 132.99 MHz, with `clk_smp` and `clk_loop` divided by 2 and 4 on the block.

<img src="runs/images/psync_antenna_routed.png" width="300" alt="routed top level">

The routed top of release 1.6 (clean `make signoff` of `b107804`, with the top's ECO stage of `157f23c`).

## Release 1.6

Release 1.6 keeps the RTL of release 1.5 and protects every net across a macro's edge from antenna damage. The abstracts of the partition and the SRAMs state no antenna figures for their own metal and gates, so sign-off's antenna check cannot judge these nets. Each level now puts an antenna diode beside every input pin of every partition and SRAM and, at the top, beside every gate that a partition output drives, including the cells that repair and the ECO stages add (specification, *Antenna protection*). `make antenna` checks the top's GDS, partitions and SRAMs included, with the kit's antenna deck changed so that a diffusion protects a gate only from the first metal that joins it. It fails on the layout of release 1.5 (`wire9398` on `cfg_rdata[80]`, 327 summed to Metal4 against 200) and on its own test layout (`make antenna-test`, in CI). The top's ECO stage also buffers any partition input whose slew reaches the flow's 0.6 ns cap (run record *Antennas across macro edges*).

Every figure below is from one clean `make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of `b107804` with an empty build folder. The checkout was moved to `a44753e` before the top's steps, to commit the partition views of this build. The top's ECO stage, its sign-off and the own checks then ran again on that build from `157f23c`, whose ECO stage buffers the slow partition inputs. Both levels end `SIGNOFF PASS` (29 and 32 passed), but the block is not signed off, because the top's hold-buffer count check fails (*Closed and open*). `make antenna` passes on the top's final GDS: 0 faults, and no ratio between 200 and 220. The release runs (`signoff run ... --release`) on that build end `SIGNOFF PASS` at both levels (30 and 33 passed).

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS psync_track` (29 passed), `SIGNOFF PASS psync` (32 passed) | sign-off |
| setup, slow | at least 0 ns | partition +0.419 ns, top +0.831 ns, flat +0.123 ns (inside the partitions; +0.514 ns across their edges) | sign-off, `flat-timing` |
| hold, fast | at least 0 ns | partition +0.072 ns, top +0.124 ns, flat +0.045 ns | sign-off, `flat-timing` |
| insertion, slow (register and SRAM clock pins) | 3.0 ns top, 5.1 ns partition | 2.902 ns top, 3.068 ns partition (1.240 and 1.346 ns fast) | `clock-report` |
| skew in a level, across the hierarchy, crossing pairs, slow | 0.6, 0.8, 0.8 ns | 0.211, 0.456, 0.309 ns with 19 SRAM clock pins among the sinks (0.126, 0.205, 0.174 ns fast) | `clock-report` |
| hold buffers | under 8% of cell area | 0.80% partition (398 cells), 6.13% top (863 cells); **the top's count check fails** (863 named, 832 in the logs) | `hold-buffers` |
| static drop, partition + top | 2.0% + 1.0%, 3% in all | `VDD` 0.0895% + 0.306% = 0.395%, `VSS` 0.086% + 0.272% = 0.358% | sign-off |
| DRC, LVS, antennas, routing | no marker | clean at both levels | sign-off |
| antennas on the GDS, macros included | ratio 200 (up to 220 may stand) | 0 faults, none from 200 to 220, on the top's GDS (release 1.5's layout: 2 faults, 327) | `antenna` |
| partition utilization | 53% at start, within 1 point | 53.76% at floorplan, 60.88% routed; top aspect 1.139, channels 39.84 um | `utilization` |
| delay cell model, divider, four-state reset, scan shift | as specified | pass on RTL and the routed netlists; 20 chains of 244 to 1,360 | own simulations |
| slave update rate, correction latency | 100%, 14 `clk_loop` cycles | 100.00%, 11 cycles | bench run `workload` |
| carrier through windows of 5 samples in every other slot | about 1 degree | within 0.60 degree of the accumulated prompt (model; the bench compares the RTL with it exactly) | bench run `carrier_windows` |
| coverage, lines and branches | 90% | top 99.13% and 98.43%, partition 99.16% and 99.01% | sign-off |
| mutants caught | none | top 29 of 30 and 18 of 20, partition 27 of 30 and 19 of 20 | sign-off |
| power at the workload | none | 44.9 mW a partition, 185.8 mW the block | sign-off |

## Earlier releases

Release 1.5 (release notes *Release 1.5*) mended the wipe-off's residue over closed windows and was signed off when it was released; its layout, rebuilt from `afa6742` with the databases' release 1.5 checksums, fails `make antenna`. Release 1.4 (release notes *Release 1.4*) mended five defects of release 1.2: the wipe-off's table entry by error feedback, slaves returned to idle by `rst_smp_n` and a phase move, both divided domains reset by a phase move under `rst_core_n`, the delay cell's simulation model and the clock report's SRAM sinks. Release 1.2 (*Release 1.2*) was signed off at both levels with the RTL before those mends. Their figures are in their release notes and the run records.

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

Release 1.6 ends `SIGNOFF PASS` at both levels and is not signed off. Every own check passes but the top's hold-buffer count. Open, with figures from the release 1.6 build unless another is named:

- Sign-off's antenna check does not see the partitions' and SRAMs' own metal and gates (`signoff/pending`, `antenna_gds`, a `tool:` row). `make antenna` stands in for it on the top's GDS, with a stricter copy of the kit's deck made at run time. It is the project's own check, and it takes about half an hour.
- The top's hold-buffer count check fails (counts in the table above, `signoff/pending`, `hold_buffers`). `repair_timing` prints its hold table every tenth iteration and reports only its last pass, and at global route three passes added 121 cells where the printed rows show 90.
- The top's ECO stage buffers partition inputs on its own nominal extraction times 1.15, like its other targets; in this build it buffered three pins in one round.
- The edge diodes sit beside pins and gates within a reach of 30 and 12 um; a diode that legalisation moves farther gets a second one in the next call.
- Review findings C2 (a restarted slave's first `corr_freq` spans the epochs it missed) and C6 (a window closed for a whole code period drives the carrier loop) are described, not changed.
- The partition has 38,675 logic cells against the plan's 17,000, so the die is 2,599 x 2,960 um against 2,120 x 2,460 um (`signoff/pending`, `cell_count`).
- The partition timing views give each input's setup as one figure at an ideal input slew, which read 0.396 ns optimistic on the `scan_in` paths in release 1.4; the top's flow times those inputs 0.6 ns tighter to cover it, and its ECO stage keeps their slew under 0.6 ns. Flat setup across the partition edges is +0.514 ns, and inside the partitions +0.123 ns.
- The partition's flow keeps 0.45 ns of setup margin on `clk_smp` to `clk_core` crossings, where the flattened design lost about 0.6 ns against the partition alone in the build of `8c241b7`; the margin is not derived from the top's clock arrivals.
- The pair select of the rate sums is argued and simulated, not proved: in `func` mode it selects the served slave whenever a sample is valid (scratch Verilator runs with no mismatch, run record *Wipe-off residue over closed windows*). In test mode an even slave that loads takes the odd slave's offsets until the start-up sequence.
- The carrier through short windows differs from the exactly wiped prompt by up to about a degree when noise and another slave share the windows (1.14 degrees at `SLOT_LENGTH` 11 in one model run), from the alternating entries, not from their mean.
- At `CORRELATORS` = 4 only `make bench-sizes` has run (four short cases).
- Derivative at 5 (`signoff/pending`), whose layout is of the RTL before the mends of release 1.4: skew across the hierarchy 1.318 ns and on a crossing pair 0.892 ns at slow (`clock_report_c5`), flat setup -0.469 ns at slow and hold -0.016 ns at fast (`flat_timing_c5`), the partition's hold-buffer count 560 against 549 logged (`hold_buffers_c5`), and `size` at both levels, which needs a planned cell count that the locked limits do not give. Two flow attempts at the clock reach, and two at the trunk and the partition tree, did not close it (run record *Clock plan at five correlators*). Its sign-off levels leave out `carrier_windows`, which `make bench-sizes` runs at 5, because the sign-off command takes at most 12 bench runs a level.
- The partition's sign-off keeps `sg13g2_buf_4` on its clock pins, and its insertion alone includes that cell.
- Mutants survive that no port shows (partition 27 of 30 and 19 of 20 caught).
- The ECO stage's third round has not been seen to run. Its targets come from its nominal extraction times 1.15, a factor resting on two clean runs. In this build the partition's stage changed nothing, and the top's gave three hold targets a delay cell and buffered three partition inputs.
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
- `make signoff` builds both levels to GDS, runs the sign-off command on each, then the own checks, and ends `signoff: N passed, N failed` (2 h 31 min to the own simulations for `b107804` at `NUM_CORES=8 THREADS=8` beside another flow run, with the partition views committed during the run, then about half an hour for `make antenna`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, outside CI only.
- Own checks: `make flat-timing`, `clock-report`, `hold-buffers`, `utilization`, `delay-cell-sim`, `divider-sim`, `divider-sim-netlist`, `reset-sim`, `reset-sim-netlist`, `scan-sim`, `antenna` (and `antenna-test`, its test layout, in CI).
- Other targets: `make flow-track-eco` (the partition's setup ECO stage, part of `make signoff`), `make bench`, `bench-c5`, `check-floorplan-early-c5`, `mutants`, `bench-sizes`, `cases`, `flow-track-gds`, `flow-top-gds`, `flow-top-eco`, `flat-gds`, `feed-points`, `handoff-views`, `handoff`. Results go to `build/flow/$(FLOW_RUN)`, `main` by default.

The define `CORRELATORS` (`-DCORRELATORS=5`) builds the RTL at 4 or 5, and without it at 3 (24 slaves), the released value, set from the first synthesis count.

## Documents

The documents in `doc/` are the *sorgue-psync specification* (with its Verification section), the *sorgue-psync interface*, the *Design review*, the *sorgue-psync integration notes* and the release notes, with the hand-off checksums in *Release 1.6*. The run records, listed in *Runs*, are in `runs/`.
