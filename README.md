# sorgue-psync

sorgue-psync is the receive-and-sync block of a pseudolite master station on IHP SG13G2. It removes the master's own emission from the front end's 12-bit I/Q samples with a two-tap adaptive canceller, tracks the code and carrier of every slave pseudolite in four hardened tracking partitions, and sends a correction word for each slave to the transmit modulator after every code epoch. `clk_core` runs at 132.99 MHz, with `clk_smp` and `clk_loop` divided by 2 and 4 on the block. The block holds 11 SRAMs.

<img src="runs/images/psync_routed.png" width="300" alt="routed top level">

The routed top (run `r4`, variant `eco`): four partitions placed R0, MY, MX and R180 around the hub band, with the 40 um channel between them.

The design is **not signed off**. The partition's sign-off run ends `SIGNOFF PASS psync_track`; the top's ends `SIGNOFF OPEN psync` (29 passed), with one open item, the `clk_core` port skew, held open by a `tool:` row in `signoff/pending` (see below).

## RTL freeze

The RTL is frozen at commit `07e9e14` (`runs/rtl-freeze.rst`), and coverage is part of CI from then on. A later change to `rtl/` needs a reason from a report, a review finding or a failing test. The outlines are fixed with it:

| level | core (um) | die (um) | die_area_um2 | start utilization |
|---|---|---|---|---|
| `psync_track` | 1,254.24 x 1,262.52 | 1,269.60 x 1,277.64 | 1,622,091.744 | 52.99% |
| `psync` | 2,579.04 x 2,937.06 | 2,599.20 x 2,959.74 | 7,692,956.208 | |

`die_area_um2` is the sign-off command's figure for each level's routed runs `main` and `r4`, which are equal. The start utilization is the flow's figure at the floorplan of run `main`; `make utilization` gives 53.22% at the floorplan of run `r4`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and resets.
- `doc/interface.rst`: ports, registers and the outcome of every meeting on a shared resource.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: pins, clocking, port budgets, resets, scan, power and exceptions for placing the block in the chip.
- `runs/`: the table of runs, a record of each run that decided something, and `runs/signoff.csv`, the sign-off command's recorded figures.

## Targets and measured results

Figures are from the sign-off command on extracted parasitics, or from the project's own check named, on one state of the design: the partition of flow run `r4` (flow at `be63567`) and the top of flow run `r4` built on it, after the scripted engineering changes of `flow/psync/eco.tcl` at `a040632` (variant `eco`; `runs/route-partition.rst`, `runs/route-top.rst`). Misses are in bold and stand in `signoff/pending` with their causes.

| target | limit | measured | source |
|---|---|---|---|
| setup, `clk_core` at 7.519 ns, `clk_smp`, `clk_loop` | slack at least 0 at every corner, both modes | partition +0.372 ns, top +0.378 ns (func, slow); the flat design +0.104 ns (func, slow) | sign-off; `make flat-timing` |
| hold | slack at least 0, slow and fast | partition +0.054 ns, top +0.042 ns (fast); the flat design +0.017 ns (func, fast) | sign-off; `make flat-timing` |
| insertion delay from the `clk_core` pin, slow | 3.0 ns top sinks, 5.1 ns partition sinks | 2.895 ns top, 3.527 ns partition | `make clock-report` |
| skew within a level, slow | 0.6 ns | 0.217 ns (partition alone 0.211 ns) | `make clock-report` |
| skew across the hierarchy, slow | 0.8 ns | 0.757 ns (0.336 ns at fast) | `make clock-report` |
| skew on `clk_core` to divided-clock crossing pairs, slow | 0.8 ns | 0.303 ns (0.123 ns at fast) | `make clock-report` |
| `clk_core` port registers against the mean arrival | 0.5 ns | **0.876 ns** at slow (`tool:` row; the top level's balanced `clk_core` registers lie within 0.011 ns) | sign-off; `make clock-report` |
| hold buffers | under 8% of cell area | 0.78% partition, 4.82% top | `make hold-buffers` |
| static IR drop | 2.0% partition, 1.0% top | 0.11%, 0.08% (fed over the supply pins' whole length) | sign-off |
| DRC, LVS, antennas, routing | no marker | clean at both levels | sign-off |
| divider phase after `div_sync` | aligned on RTL and netlist | aligned, RTL and routed top netlist | `make divider-sim divider-sim-netlist` |
| no control output unknown after reset | none | none, RTL and routed netlists | `make reset-sim reset-sim-netlist` |
| scan shift through every chain | 20 chains | 20 chains, lengths 242 to 1,340 | `make scan-sim` |
| slave update rate | at least 100% | 100.00% | bench run `workload` |
| correction latency | 14 `clk_loop` cycles | 11 | bench run `workload` |
| coverage | 90% of lines and branches | 99.10% and 98.61% top (without run `history_wait`, which fails and stops the check), 99.12% and 98.93% partition | sign-off |
| partition start utilization | 53% | 53.22% at floorplan, 60.22% routed | `make utilization` |
| top aspect ratio | at most 1.5 | 1.14 (2,599.20 x 2,959.74 um) | `make utilization` |
| channels between partitions | at most 40 um | 39.84 um | `make utilization` |
| power (workload) | none | 44.1 mW a partition, 182.4 mW the block | sign-off |
| cells | 17,000 partition, 14,000 top (estimates) | **38,776** partition, 10,444 top logic cells; 165,548 in all | sign-off |

`CORRELATORS` is 3, set from the first synthesis count (`runs/first-count.rst`), so the network holds 24 slaves.

## Open items and known weaknesses

- The top's `clk_core` port-skew item fails at slow and typical (0.876 and 0.552 ns against 0.5 ns): the check takes the first stage of the `rst_core_n` synchronizer as a port register, though its only port path is bounded by `set_max_delay -ignore_clock_latency`, and its mean takes in the six clock-source flops that `[[timing.offset]]` names as clocked apart. It stands as a `tool:` row in `signoff/pending`; the own stand-in is `make clock-report`'s skew among the top level's balanced `clk_core` registers (0.011 ns at slow). It was tried again with the top's latest sign-off run and still applies.
- The partition's `clk_loop` tree is 0.40 ns longer than its `clk_core` tree at slow and 0.11 ns at fast (its balance buffer, an `sg13g2_buf_2`, drives 130 fF). The top balances the partition pins at slow; a buffer in place of the delay cell on the top's `clk_core` pad (engineering change) brought the flat hold at fast from -0.026 ns (23 endpoints) to +0.017 ns, which leaves 17 ps. A partition tree balanced at both corners would remove the cause.
- The engineering changes are a stage on the routed database (`make flow-top-eco`); its edits name cells and pins of this routing, and the stage stops if a named cell is missing.
- Partition cells: 38,776 logic cells against the plan's 17,000, so the die is 2,599 x 2,960 um against the plan's 2,120 x 2,460 um (`signoff/pending`, `cell_count`).
- The static drop is fed over the supply pins' whole length, which is optimistic, and Metal5 crosses only the partition's SRAMs.
- At `CORRELATORS` = 4 and 5 the RTL, register map and histories follow the value (`doc/interface.rst`, Sizes by `CORRELATORS`). There the RTL passes lint and elaboration and `make bench-sizes` passes three short cases at each size in a plain Verilator build (`runs/correlators-range.rst`), but the flow's SRAM lists and macro placement and the sign-off configurations name only the 256-deep macros, so no synthesis, coverage, mutant or gate-level run exists at 4 or 5.
- `make signoff` ran once from a clean checkout of `2723c4c` (`runs/make-signoff.rst`): `signoff: 5 passed, 2 failed`; it has not been repeated since the engineering-change stage was added. In that run the partition's hold-buffer check failed its own consistency test (386 instances named `hold<N>` against 327 that the flow's `RSZ-0032` lines report); the cause was not found, and the check passes on run `r4` (364 and 364).
- Mutant survivors (measured once at `f790866` on a scratch configuration without run `history_wait`: 29 of 30 and 19 of 20 caught, 96.7% and 95.0%): `psync_broadcast` `res_valid` and `psync_canceller` `stage_epoch` are never reset; both copy a register cleared by `rst_smp_n` into a load cleared by the same reset, so no port shows them in either mode.
- **Combiner history wait.** A `HISTORY_DATA` word 0 read waits up to three `clk_loop` cycles for each combiner take that meets it (the take, the entry write, and the edge that a write waits while the correction register is full), so 3 + 3n edges for n takes and at most 75 (`doc/interface.rst`, Combiner history). The bench asserts that bound; run `history_wait` measured 5 edges for one take with `corr_ready` high and 6 with it low.
- The divider RTL simulation stubs the partitions, and the four-state RTL simulation runs on Yosys's elaboration, because Icarus cannot read the partition RTL; clock insertion in `clock-report` includes the input driver's delay at the pin (0.23 to 0.26 ns at slow).
- The flat checks take the port budgets' reference pins from the top's sign-off run, so they need that run's `timing` folder.

## Building and testing

The project needs the installed `signoff` command (its verdict is the sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The RTL builds at 4 or 5 correlators with the define `CORRELATORS` (for example `-DCORRELATORS=5`, or `"defines"` in a design JSON); without it the package value is 3, the built and signed-off value.

The test command is `make ci`. `.ci/run` installs what is missing and calls it. It runs the reference model's own test, the partition's flow through global placement with its stage gate and floorplan check, the partition's early timing views, `signoff run --only lock,design,bench,coverage` at both levels, the bench at `CORRELATORS` = 4 and 5 (`make bench-sizes`), the mutants, `signoff run --early` on the placed partition and the synthesized top, and the project's own divider, four-state reset and partition scan simulations. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS: the partition, its full sign-off run, its routed views (one corner a session, on the sign-off run's parasitics), the top, the top's engineering changes, the top's sign-off run, then the project's own checks. It ends with `signoff: N passed, N failed`, and takes about three hours on 8 threads.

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

Other targets: `make bench`, `make mutants`, `make flow-track-gds`, `make flow-top-gds`, `make flow-top-eco` (the scripted engineering changes on the routed top, as variant `eco`), `make flat-gds` (the top with every level flattened into one cell), `make cases` (regenerates `tests/cases` from the model, with the cases of 4 and 5 in `tests/cases/size4` and `size5`), `make bench-sizes` (the bench built at 4 and 5 and run on those cases, about 45 s; it is a CI step). Flow results go to `build/flow/$(FLOW_RUN)`, `main` by default.
