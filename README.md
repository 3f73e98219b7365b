# sorgue-psync

sorgue-psync is the receive-and-sync block of a pseudolite master station on IHP SG13G2. It removes the master's own emission from the front end's 12-bit I/Q samples with a two-tap adaptive canceller, tracks the code and carrier of every slave pseudolite in four hardened tracking partitions, and sends a correction word for each slave to the transmit modulator after every code epoch. `clk_core` runs at 132.99 MHz, with `clk_smp` and `clk_loop` divided by 2 and 4 on the block. The block holds 11 SRAMs.

<img src="runs/images/psync_track_placed.png" width="300" alt="placed tracking partition">

The tracking partition after global placement (run `main`): the two history SRAMs along the west edge, TopMetal1 supply straps in red, Metal5 across the SRAMs in blue.

The design is **not signed off**. It has been taken through global placement at both levels. Clock trees, routing, GDS and the full sign-off run are the next work.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and resets.
- `doc/interface.rst`: ports, registers and the outcome of every meeting on a shared resource.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Targets and measured results

| target | limit | measured | source |
|---|---|---|---|
| `clk_core` period, setup at slow corner | 7.519 ns | +0.464 ns partition, +1.949 ns top, after global placement, ideal clocks, before repair | run `main`, commit `976e6c9` |
| `clk_smp` setup | 15.038 ns | +1.495 ns partition, +1.658 ns top | run `main` |
| `clk_loop` setup | 30.077 ns | +1.249 ns partition, +1.741 ns top | run `main` |
| slave update rate | at least 100% | 100.00% | bench run `workload` |
| correction latency | 14 `clk_loop` cycles | 11 | bench run `workload` |
| partition start utilization | 53% | 52.99% | run `main` |
| top aspect ratio | at most 1.5 | 1.14 (2,599 x 2,960 um) | run `main` |
| channels between partitions | at most 40 um | 39.84 um | run `main` |
| insertion delay | 3.0 ns top, 5.1 ns partition | not built | |
| skew | 0.6 ns level, 0.8 ns hierarchy and crossing pairs | not built | |
| hold buffers | under 8% of cell area | not run | |
| static IR drop | 1.0% top, 2.0% partition | not run | |
| cells | 17,000 partition, 14,000 top (estimates) | 38,782 partition, about 10,500 top, without buffers | run `main` |

`CORRELATORS` is 3, set from the first synthesis count (`runs/first-count.rst`), so the network holds 24 slaves. Open items, with their figures, stand in `signoff/pending`.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with `read_slang`, Verilator, KLayout and Python 3 with NumPy.

The test command is `make ci`. `.ci/run` installs what is missing and calls it. It runs the reference model's own test, the partition's flow through global placement with its stage gate and floorplan check, the partition's timing views, `signoff run --only lock,design,bench` at both levels, the mutants, and `signoff run --early` on the placed partition and the synthesized top. It ends with a line `ci: N passed, N failed`.

Other targets: `make bench`, `make mutants`, `make flow-track-place`, `make flow-top-place`, `make cases` (regenerates `tests/cases` from the model). Flow results go to `build/flow/$(FLOW_RUN)`, `main` by default.
