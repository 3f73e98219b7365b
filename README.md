# sorgue-psync

sorgue-psync is the receive-and-sync block of a pseudolite master station on IHP SG13G2. It removes the master's own emission from the front end's 12-bit I/Q samples with a two-tap adaptive canceller, tracks the code and carrier of every slave pseudolite in four hardened tracking partitions, and sends a correction word for each slave to the transmit modulator after every code epoch. `clk_core` runs at 132.99 MHz, with `clk_smp` and `clk_loop` divided by 2 and 4 on the block. The block holds 11 SRAMs.

<img src="runs/images/psync_routed.png" width="300" alt="routed top level">

The routed top (run `main`): four partitions placed R0, MY, MX and R180 around the hub band, with the 40 um channel between them.

The design is **not signed off**. Both levels have been taken to GDS and judged by the full sign-off command, and the misses that remain stand in `signoff/pending` with their figures. The RTL is frozen (`runs/rtl-freeze.rst`).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and resets.
- `doc/interface.rst`: ports, registers and the outcome of every meeting on a shared resource.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs, a record of each run that decided something, and `runs/signoff.csv`, the sign-off command's recorded figures.

## Targets and measured results

Figures are from the sign-off command on extracted parasitics unless the source says otherwise. Partition figures come from flow run `main` at `4f8e6a0`, top figures from flow run `main` at `ac0dad4` (`runs/route-top.rst`).

RESULTS_TABLE

`CORRELATORS` is 3, set from the first synthesis count (`runs/first-count.rst`), so the network holds 24 slaves.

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
