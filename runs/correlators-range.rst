CORRELATORS over 3 to 5: the logic at 3 unchanged
==================================================

Commit ``3572dd8`` derives every width, the partition register map and both history depths from ``CORRELATORS`` (sizes in doc/interface.rst, Sizes by ``CORRELATORS``). The 512-deep macros (2P 512x32, 1P 512x64) sit behind the new wrappers ``psync_sram_2p_512x32`` and ``psync_sram_1p_512x64``. They are chosen by generate on ``HISTORY_DEPTH`` and ``COMBINER_DEPTH`` only in a build that defines ``CORRELATORS``. A generate block is a scope of its own and would rename ``u_history/u_memory_low/u_sram`` and ``u_combiner/u_memory_low/u_sram``, which flow/psync_track/macros.tcl, flow/psync/macros.tcl, flow/psync/eco.tcl and scripts/check_floorplan.tcl name. So the default build (package value 3) keeps the 256-deep pairs outside any generate block. This run compares that build with commit ``0b5e8ca``.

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
