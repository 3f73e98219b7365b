CORRELATORS over 3 to 5: the logic at 3 unchanged
==================================================

Commit ``3572dd8`` derives every width, the partition register map and both history depths from ``CORRELATORS`` (interface specification, *Sizes by* ``CORRELATORS``). The 512-deep macros (2P 512x32, 1P 512x64) sit behind the new wrappers ``psync_sram_2p_512x32`` and ``psync_sram_1p_512x64``. They are chosen by generate on ``HISTORY_DEPTH`` and ``COMBINER_DEPTH`` only in a build that defines ``CORRELATORS``. A generate block is a scope of its own and would rename ``u_history/u_memory_low/u_sram`` and ``u_combiner/u_memory_low/u_sram``, which flow/psync_track/macros.tcl, flow/psync/macros.tcl, flow/psync/eco.tcl and scripts/check_floorplan.tcl name. So the default build (package value 3) keeps the 256-deep pairs outside any generate block. This run compares that build with commit ``0b5e8ca``.

Synthesis at 3
--------------

Both commits were built in checkouts of their own (``3572dd8`` and ``0b5e8ca``) with the same commands::

    make flow-track-synth FLOW_RUN=param NUM_CORES=4
    make flow-top-synth FLOW_RUN=param NUM_CORES=4      # through partition placement and its early views

A second check on the top used plain Yosys: ``read_slang --top psync --blackboxed-module psync_track`` over every ``rtl/*.sv`` file, with the standard cells and the three 256-deep macros read as ``-lib``, then ``synth -top psync -flatten; opt_clean -purge; write_verilog -noattr``. The script was the same for both commits.

==================================  ======================================  ==================================================
compared                            result                                  remark
==================================  ======================================  ==================================================
partition ``1_synth.odb``           byte-identical                          sha1 ``c586afbb4208bbc6813c54560c16df2a1ed90b73``
partition ``1_2_yosys.sdc``         byte-identical
partition ``1_2_yosys.v``           identical without ``(* src *)`` lines   420 ``src`` lines differ, in the worktree path and
                                                                            the line numbers of track_cfg.sv and
                                                                            track_history.sv; module, instance and net names
                                                                            and every cell are equal
top ``1_synth.odb``                 byte-identical                          sha1 ``5121668542cdaa6867cf78d24d91593c3108f03b``
top ``1_2_yosys.sdc``               byte-identical
top ``1_2_yosys.v``                 identical without ``(* src *)`` lines   only the worktree path differs
top, plain Yosys, partition a       byte-identical                          sha1 ``e3ab483c5149884440223ae8bb215ae60c354555``
black box
==================================  ======================================  ==================================================

The ``src`` attributes were removed with ``grep -v '(\* src = '`` before the netlists were compared with ``diff``. The databases carry no source locations, and they match byte for byte. No equivalence proof was needed.

Lint and elaboration at 3, 4 and 5
----------------------------------

4 and 5 were built with ``-DCORRELATORS=4`` and ``-DCORRELATORS=5``, and 3 with no define. Each tool read every ``rtl/*.sv`` file, stub models of the three standard cells that the RTL instantiates and the kit's models of all five macros (Verilator and Icarus), or their Liberty views (Yosys).

=====================================================  ==============  ==============  ==============
check                                                  3               4               5
=====================================================  ==============  ==============  ==============
``verilator --lint-only -Wall``, top ``psync``         no RTL warning  no RTL warning  no RTL warning
``verilator --lint-only -Wall``, top ``psync_track``   5 UNUSEDPARAM   5 UNUSEDPARAM   5 UNUSEDPARAM
``yosys read_slang``, ``psync`` and ``psync_track``    no warning      no warning      no warning
Icarus (``-g2012``), the divider bench on the top RTL  builds, PASS    builds, PASS    builds, PASS
history macros found by Yosys                          2P 256x32,      2P 256x32,      2P 512x32,
                                                       1P 256x64       1P 256x64       1P 512x64
=====================================================  ==============  ==============  ==============

The five UNUSEDPARAM warnings are package constants that only the top uses, with the partition read alone (0b5e8ca gives six). At 4 and 5 the macros sit under ``gen_memory_256`` or ``gen_memory_512``.

Bench at 3
----------

``signoff run signoff/psync.toml --only lock,design,bench --out build/check/param_bench -j 4`` and the same for ``signoff/psync_track.toml`` (``build/check/param_track_bench``) gave ``SIGNOFF PARTIAL``, with lock, design and bench passed: 12 of 12 and 13 of 13 bench items, ``bench_slave_update_pct=100``, ``bench_correction_latency_loop_edges=11``.

A bench at 5 still needs three things. The two 512-deep macros must be added as ``[[macro]]`` entries of both ``signoff/*.toml`` files (the sign-off command finds a kit macro's Verilog model only for a macro named there), and to the designs' ``macros`` lists. ``CORRELATORS`` must also be set in the design's ``defines``. The flow's SRAM lists and macro placement name only the 256-deep macros.

With ``-DCORRELATORS=5`` and the kit's 512-deep models, Verilator (``--binary --timing``) builds the present bench. Its run stops at once with ``BENCH CHECK FAILED: case nominal was generated for CORRELATORS = 3, psync_pkg has 5``, because the cases are made for one size.

Bench at 4 and 5
----------------

``make bench-sizes`` (scripts/bench_sizes.sh) builds the testbench once for each size with ``-DCORRELATORS=4`` or ``-DCORRELATORS=5`` and runs it on the cases of that size in ``tests/cases/size4`` and ``tests/cases/size5``. The build uses Verilator with the options of the sign-off command's bench build, the source list of designs/psync.json and the kit's models of all five macros. The three kit cells that the RTL instantiates get functional models in tb/kit_cells.sv, because the kit's own cell models take their inputs through the delayed nets of their timing checks, which Verilator leaves undriven. The sign-off configurations are unchanged, so this bench is not a sign-off item.

The model and the case generator take the size with ``set_size`` (``gen_cases.py --correlators N``). Three cases are generated for each size: ``nominal`` with a second round of dumps, so that each of the 32 or 40 slaves gives a correction, ``registers`` (the whole register map, and both history index ranges read word by word, the highest slave included) and ``collisions`` (every slave of partition 1 dumping in one sample). The cases at 3 were written again by ``make cases`` and are byte-identical to those committed, and the testbench changes (index widths, slave block spacing, the ``+cases`` folder) leave the runs at 3 as they were.

================  ===============================  ==============  ======  ===============
CORRELATORS       cases                            checks          result  time
================  ===============================  ==============  ======  ===============
3 (sign-off)      10 runs of ``psync``             34,427          PASS    15 s
3 (sign-off)      9 runs of ``psync_track``        33,254          PASS    15 s
4                 nominal, registers, collisions   8,848           PASS    20 s
5                 nominal, registers, collisions   14,333          PASS    20 s
================  ===============================  ==============  ======  ===============

The rows at 3 are ``signoff run signoff/psync.toml --only lock,design,bench --out build/check/sizes_bench -j 3`` and the same for signoff/psync_track.toml (``build/check/sizes_track``), both ``SIGNOFF PARTIAL`` with lock, design and bench passed. The times at 4 and 5 include the build, from an empty build folder, and the whole target took 41 s. Each case ended with ``BENCH PASS`` and none printed a failed check:

::

    bench-sizes: CORRELATORS = 4 PASS, 3 of 3 cases, 8848 checks, 20 s
    bench-sizes: CORRELATORS = 5 PASS, 3 of 3 cases, 14333 checks, 20 s

In ``registers`` at 5, 650 of the 2,050 combiner ``HISTORY_DATA`` reads and 951 of the 4,101 partition reads hit entries and records that the model knows to be written and are compared. The others select ring positions not yet written or IDs and slaves above the network, whose data is undefined, and only their latency and the index increments are checked. At 5 the two index registers read back 0x7FF and 0x3FF after a write of all ones (0x3FF and 0x1FF at 4), and 0 after the data read at the highest index.

The target was seen to fail on three bad inputs, each restored from git afterwards:

==========================================================  ====================================================================
input                                                       result
==========================================================  ====================================================================
``nominal`` at 3 copied into tests/cases/size4              ``case nominal was generated for CORRELATORS = 3, psync_pkg has 4``,
                                                            size 4 FAIL
one expected partition history word at 5 changed            ``read of 702 gives ccb01415, expected ccb01515``, size 5 FAIL
(slave 9 of partition 3, 0xccb01415 to 0xccb01515)
tests/cases/size5/collisions removed                        ``failed: collisions(missing)``, size 5 FAIL
==========================================================  ====================================================================

The new size checks of model/test_model.py failed once, as expected, on a copy whose table gave a block spacing of 8 at 5.

Not run at 4 and 5: the other seven cases (``workload``, ``resets``, ``reset_min``, ``handshake``, ``div_sync``, ``backpressure``, ``history_wait``) and the partition alone (``track_drops``), coverage, mutants and gate-level simulation, synthesis and the flow. In ``collisions`` at 5 the late slots over the dump cluster take the slot table words of the extra slots, so the two strong slaves of partition 2 share no extra slot there. Its records reach exponent 4, against 6 at 3 and 4.
