# sorgue-psync

sorgue-psync is the receive-and-sync block of a pseudolite master station on IHP SG13G2. It removes the master's own emission from the front end's 12-bit I/Q samples with a two-tap adaptive canceller, tracks the code and carrier of every slave pseudolite in four hardened tracking partitions, and sends a correction word for each slave to the transmit modulator after every code epoch. `clk_core` runs at 132.99 MHz, with `clk_smp` and `clk_loop` divided by 2 and 4 on the block. The block holds 11 SRAMs.

<img src="runs/images/psync_routed.png" width="300" alt="routed top level">

The routed top from the clean `make signoff` of commit `9fe9620`: four partitions placed R0, MY, MX and R180 around the hub band, with the 40 um channel between them.

This is release 1.2 (`doc/release-1.2.rst`). The clean `make signoff` of commit `9fe9620` ends `SIGNOFF PASS psync_track` (29 passed), `SIGNOFF PASS psync` (32 passed) and `signoff: 11 passed, 0 failed`, so every one of the project's own checks and simulations passes too. The release runs on that build (`signoff run ... --release`) end `SIGNOFF PASS` at both levels (30 and 33 passed).

## RTL freeze

The RTL is frozen at commit `07e9e14` (`runs/rtl-freeze.rst`), and coverage is part of CI from then on. A later change to `rtl/` needs a reason from a report, a review finding or a failing test. The outlines are fixed with it:

| level | core (um) | die (um) | die_area_um2 | start utilization |
|---|---|---|---|---|
| `psync_track` | 1,254.24 x 1,262.52 | 1,269.60 x 1,277.64 | 1,622,091.744 | 52.99% |
| `psync` | 2,579.04 x 2,937.06 | 2,599.20 x 2,959.74 | 7,692,956.208 | |

`die_area_um2` is the sign-off command's figure for each level's routed runs `main` and `r4`, which are equal. The start utilization is the flow's figure at the floorplan of run `main`; `make utilization` gives 53.22% at the floorplan of run `r4`. The partition's outline script keeps these sizes when the RTL changes. After the fixes of review finding R16 its cells start at 53.20% by the flow's count and at 53.43% by `make utilization` (clean runs of `2a66fcb` and `9fe9620`).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and resets.
- `doc/interface.rst`: ports, registers and the outcome of every meeting on a shared resource.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: pins, clocking, port budgets, resets, scan, power and exceptions for placing the block in the chip.
- `doc/release-1.2.rst`: the release runs, results, hand-off files with their checksums, open items and candidates for the next release (`doc/release-1.1.rst` and `doc/release-1.0.rst` for the earlier ones).
- `runs/`: the table of runs, a record of each run that decided something, and `runs/signoff.csv`, the sign-off command's recorded figures.

## Targets and measured results

Figures are from the sign-off command on extracted parasitics, or from the project's own check named, all from one `make signoff` of a clean checkout of commit `9fe9620` with an empty build folder (`runs/make-signoff.rst`).

| target | limit | measured | source |
|---|---|---|---|
| setup, `clk_core` at 7.519 ns, `clk_smp`, `clk_loop` | slack at least 0 at every corner, both modes | partition +0.419 ns, top +1.064 ns, the flat design +0.064 ns (func, slow) | sign-off; `make flat-timing` |
| hold | slack at least 0, slow and fast | partition +0.021 ns, top +0.104 ns, the flat design +0.001 ns (fast, func and shift) | sign-off; `make flat-timing` |
| insertion delay from the `clk_core` pin, slow | 3.0 ns top sinks, 5.1 ns partition sinks | 2.895 ns top, 3.140 ns partition (1.235 and 1.397 ns at fast) | `make clock-report` |
| skew within a level, slow | 0.6 ns | 0.275 ns (partition alone 0.252 ns) | `make clock-report` |
| skew across the hierarchy, slow | 0.8 ns | 0.357 ns `clk_smp`, 0.288 ns `clk_loop`, 0.275 ns `clk_core` (0.187 ns at fast) | `make clock-report` |
| skew on `clk_core` to divided-clock crossing pairs, slow | 0.8 ns | 0.231 ns (0.107 ns at fast) | `make clock-report` |
| port registers against the mean arrival | 0.5 ns (with macros) | 0.299 ns `clk_core` at slow, 0.188 ns typical, 0.128 ns fast | sign-off |
| hold buffers | under 8% of cell area | 0.91% partition, 6.73% top | `make hold-buffers` |
| static IR drop, fed at the TopMetal2 strap ends and the partitions' pin crossings | 2.0% partition, 1.0% top, 3% in all | `VDD` 0.095% + 0.302% = 0.397%, `VSS` 0.101% + 0.269% = 0.370% | sign-off |
| DRC, LVS, antennas, routing | no marker | clean at both levels | sign-off |
| divider phase after `div_sync` | aligned on RTL and netlist | aligned, RTL and routed top netlist | `make divider-sim divider-sim-netlist` |
| no control output unknown after reset | none | none, RTL and routed netlists | `make reset-sim reset-sim-netlist` |
| scan shift through every chain | 20 chains | 20 chains, lengths 243 to 1,340 | `make scan-sim` |
| slave update rate | at least 100% | 100.00% | bench run `workload` |
| correction latency | 14 `clk_loop` cycles | 11 | bench run `workload` |
| coverage | 90% of lines and branches | 99.10% and 98.63% top, 99.13% and 98.96% partition | sign-off |
| partition start utilization | 53% | 53.43% at floorplan, 60.52% routed | `make utilization` |
| top aspect ratio | at most 1.5 | 1.14 (2,599.20 x 2,959.74 um) | `make utilization` |
| channels between partitions | at most 40 um | 39.84 um | `make utilization` |
| power (workload) | none | 44.3 mW a partition, 183.3 mW the block | sign-off |
| cells | 17,000 partition, 14,000 top (estimates) | **39,124** partition logic cells (41,881 synthesized with tie cells), 11,306 top synthesized | sign-off; the flow's floorplan count |

`CORRELATORS` is 3, set from the first synthesis count (`runs/first-count.rst`), so the network holds 24 slaves.

## Open items and known weaknesses

- Partition cells: 39,124 logic cells against the plan's 17,000, so the die is 2,599 x 2,960 um against the plan's 2,120 x 2,460 um (`signoff/pending`, `cell_count`).
- At `CORRELATORS` = 4 and 5 the RTL, register map and histories follow the value (`doc/interface.rst`, Sizes by `CORRELATORS`). There `make bench-sizes` passes three short cases at each size in a plain Verilator build (`runs/correlators-range.rst`), but the flow and the sign-off configurations name only the 256-deep macros, so no synthesis, coverage, mutant or gate-level run exists at 4 or 5.
- The partition's faults for its own checks (scan, floorplan, stage gate and clock report) are recorded in `runs/own-check-faults.rst` but are not `[[fault]]` entries of a sign-off run.
- The ECO stage runs up to three rounds, because a change can push a pin that was not a target under the target. The clean run of `34db9b8` stopped on such a pin before rounds existed; on its database a second round took it (`runs/make-signoff.rst`), the clean run of `2a66fcb` needed one round, and that of `9fe9620` two (the second took three `u_regport/reg_rdata` inputs that the first had left under target), so a third round has not been seen to run.
- The ECO stage judges capacitance and slew on the flow's own nominal extraction, with a factor of 1.15 for sign-off's slow corner, which reads about 11% more capacitance. The factor rests on the two clean runs of `runs/make-signoff.rst` only.
- Skew across the hierarchy was 0.825 ns on `clk_smp` in release 1.1 and flat timing missed setup at slow by 0.394 ns and hold at fast by 0.012 ns. Both came from the partition's clock pins: the flow timed them with the specification's `sg13g2_buf_4` as driver, whose delay on the heavy `clk_core` port net the flattened design lacks, and balanced the divided trees to it. The flow now gives the clock pins the top's `sg13g2_buf_16` and the partition's clock crossings 0.2 ns of setup and 0.1 ns of hold margin, in its own constraints only; sign-off keeps `sg13g2_buf_4` (`runs/partition-clock-driver.rst`). The partition alone therefore still times its clock pins with that driver, and its insertion in `make clock-report` includes it.
- Mutant survivors (29 of 30 and 18 of 20 caught, 96.7% and 90.0%, in the block's mutants check on commit 3273cfd): `psync_broadcast` `res_valid` and `psync_canceller` `stage_epoch` are never reset; both copy a register cleared by `rst_smp_n` into a load cleared by the same reset, so no port shows them in either mode. The third, `toggle_core` never reset in `u_track3`, is described with the partition mutant survivors below.
- A `HISTORY_DATA` word 0 read waits up to three `clk_loop` cycles for each combiner take that meets it (the take, the entry write, and the edge that a write waits while the correction register is full), so 3 + 3n edges for n takes (`doc/interface.rst`, Combiner history). The bench asserts that bound; run `history_wait` measured 5 edges for one take with `corr_ready` high and 6 with it low.
- The divider RTL simulation stubs the partitions, and the four-state RTL simulation runs on Yosys's elaboration, because Icarus cannot read the partition RTL; clock insertion in `clock-report` includes the input driver's delay at the pin (0.23 to 0.26 ns at slow).
- The flat checks and the hand-off constraints take the port budgets' reference pins from the top's sign-off run, so they need that run's `timing` folder. The committed constraints in `handoff/` are not compared by `[[rebuilt]]`, since they are written after the top's sign-off run.
- Flat timing passes with little hold margin: +0.001 ns at fast in both modes, from `u_history/records[132]` to the lower history SRAM's `A_DIN[4]` in three partitions, a pin whose delay cells were cut by the setup room at it; the partition alone reads +0.021 ns there. Flat setup at slow is +0.064 ns, from `u_cfg/code_base[2]` (`clk_loop`) to a slave's `code_rate[31]` (`clk_core`). A partition change that moves these paths must be checked flat again (clean run of `9fe9620`).
- The hold-buffer check compares the cells named as hold buffers with the counts in the flow logs. `repair_timing` prints its hold table every tenth iteration and `RSZ-0032` reports only the last pass, so a pass whose last rows go unprinted is undercounted. In the clean run of `3fe2498` the check failed so at the top (653 named, 643 logged; the global-route stage's database holds 28 new `hold<N>` cells where its log reports 18). In the clean runs of `2a66fcb` and `9fe9620` the counts agree (445 and 445, 808 and 808; 444 and 444, 830 and 830).
- Partition mutant survivors (27 of 30 and 19 of 20 caught, 90.0% and 95.0%, in the partition's mutants check run alone with `signoff run signoff/psync_track.toml --only lock,design,bench,coverage,mutants` on merge commit 02aa5dc). Bench run `track_armed` (Testbench cases, Partition alone) catches the `msample` wrap condition stuck at 1, bit 24 of the `slots_served` increment inverted and `u_loop.offer` stuck at 1 in the slot check. No port shows the four that remain in a run of reasonable length, nor a fifth in the partition RTL that the block's mutants check draws in `u_track3` on commit 3273cfd:
  - `u_history.recording[2]` stuck at 0. The flag matters only when slave 2 dumps while its previous record still waits for `track_loop`. A record waits for `track_loop` only while the loop serves other slaves, seven `clk_loop` cycles each, or while `rst_loop_n` is held, and that reset clears every `ENABLE`. No slave dumps twice within a code period (at least 10,230 samples), so its previous record is always taken first.
  - `code_rate[21]` inverted on the hold path in slave 5. The bit then flips on every `clk_core` cycle between loads, but a slave loads its rates and steps its NCOs only in the cycles that serve it, every second cycle, so every step sees the loaded value. The served cycles move against `clk_core` in a `div_sync` phase move, which asserts `rst_loop_n` and stops every slave.
  - Bit 27 of the `MEAS_DROPS` increment stuck at 0. It shows after 2^27 drops, and the count rises by at most six in a code period of 10,240 samples.
  - `dump_held` never reset in correlator 1. Every slave is idle while `rst_core_n` is low, so the register loads 0 on the first `clk_core` edge of the reset, which lasts at least 16 cycles, before `record_valid` is released.
  - `toggle_core` never reset in `track_capture` (control mutant). It differs from the RTL only between an `rst_smp_n` assertion and the next `clk_core` edge, and at power-up before the first edge. The same reset clears `sample_valid` at once, and a slave update, a dump strobe and a clock gate enable all need it, so on that edge only the correlators' `term_held`, `slot_held` and `restart_held` take the other slot. The next edge overwrites them and is the only one that could use them, but its accumulator gate enables and `dump_held` were loaded with `sample_valid` low. `clk_smp` rises only with `clk_core`, so `toggle_core` is 0 again before the first sample after the reset is served. A scratch copy of the bench asserted `rst_smp_n` 1 ns after 29 slave wraps in runs `track_armed`, `track_drops` and `track_core_release`, with the dump strobe pending each time. In 14 of them `toggle_core` was high (9 with the strobe for the even slave that the mutant serves), and every partition port matched on every `clk_core` edge with and without the mutant. With `scan_en` high the gates stay open and the accumulators would take the other slot's sums. That is shift mode, and it was not simulated.
- Bench run `track_core_release` (Testbench cases, Partition alone) releases `rst_core_n` alone on master epochs. It found two faults, both fixed in the partition RTL: the first `clk_core` cycle after the release served the wrong half of the slaves (`toggle_core` was cleared by `rst_core_n`, 21 failed checks), and a slave whose start sample was served on the first `clk_core` edge after the release took it with its code registers at their reset values (4 of 102 checks failed). The second fault shows only as one sample's terms in a dump record, which the record's mantissas hide at a large exponent, so the run does not show it after every release that meets it.

## Building and testing

The project needs the installed `signoff` command (its verdict is the sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The RTL builds at 4 or 5 correlators with the define `CORRELATORS` (for example `-DCORRELATORS=5`, or `"defines"` in a design JSON); without it the package value is 3, the built and signed-off value.

The test command is `make ci`. `.ci/run` installs what is missing and calls it. It runs the reference model's own test, the partition's flow through global placement with its stage gate and floorplan check, the partition's early timing views, `signoff run --only lock,design,bench,coverage` at both levels, the bench at `CORRELATORS` = 4 and 5 (`make bench-sizes`), the mutants, `signoff run --early` on the placed partition and the synthesized top, and the project's own divider, four-state reset and partition scan simulations. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS: the partition, its full sign-off run, its routed views (one corner a session, on the sign-off run's parasitics) and their hand-off copies, the top, the top's engineering-change stage, the top's sign-off run, the rest of the hand-off views, the flattened GDS, then the project's own checks. It ends with `signoff: N passed, N failed`. At `NUM_CORES=6 THREADS=8` it took 1 h 40 min on this machine for commit `9fe9620`, with other flow runs beside it for the first 50 minutes (`runs/make-signoff.rst`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the run's sign-off figures, outside CI only.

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

Other targets: `make bench`, `make mutants`, `make flow-track-gds`, `make flow-top-gds`, `make flow-top-eco` (the scripted engineering changes on the routed top, as variant `eco`), `make flat-gds` (the top with every level flattened into one cell), `make cases` (regenerates `tests/cases` from the model, with the cases of 4 and 5 in `tests/cases/size4` and `size5`), `make bench-sizes` (the bench built at 4 and 5 and run on those cases, about 45 s; it is a CI step), `make feed-points` (the sign-off drop's feed points from the top's floorplan, committed in `signoff/*.feed.toml`), `make handoff-views` and `make handoff` (the hand-off views into `build/handoff`: the partition's abstract, Liberty at three corners and netlist, the top's netlist, DEF, SPEF at slow and fast and the effective constraints of both modes; the abstract, Liberty and constraints are committed in `handoff/`, and the top's sign-off compares the abstract and Liberty with those just built). Flow results go to `build/flow/$(FLOW_RUN)`, `main` by default.
