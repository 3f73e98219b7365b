``make signoff`` from a clean checkout
======================================

Each run below is ``make signoff`` on a fresh clone with an empty build folder, newest first. The step timings are those that ``scripts/ci_steps.sh`` printed.

Commit ``e9692ef``
------------------

``make signoff NUM_CORES=6 THREADS=8`` ran on a fresh clone of ``e9692ef`` with an empty build folder from 20:39 to 22:47 UTC, beside the flow runs of the derivative at five correlators, which took the machine to a load of about 20 on its 15 cores. The commit takes the memories, the partition outline and the band from ``CORRELATORS`` and finds the SRAMs' power grids and placement by query, so that one set of scripts serves both builds. The run shows that the released build is unchanged by it. Its last line::

    signoff: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - result
     - SHA-256, or figure
   * - partition ``6_final.odb``
     - ``fb7b1c56cf2e0b027d3c561977570d2236151adedd998b046f9eeffcd16ec16a``, as in the clean runs of ``9fe9620`` and ``57d8c13``
   * - top base ``6_final.odb``
     - ``24413532a42ced1771040b8984751947054e9c980ceb60b792f20b6de4b6ce02``, as in those runs
   * - partition ``2_floorplan.odb`` (a floorplan-only run of the change before it was committed)
     - ``024180077bdd2d9c18b96e855d0ca88d9b4eca0bba4560548ae2e5139c9fe8b5``, equal to that of the clean run of ``9fe9620``
   * - sign-off
     - ``SIGNOFF PASS psync_track`` (30 passed), ``SIGNOFF PASS psync`` (33 passed)
   * - own checks
     - all 18 verdict lines of the own checks equal those of the clean run of ``9fe9620``, run times aside: flat setup +0.064 ns (func, slow), flat hold +0.001 ns (fast), insertion 2.895 and 3.140 ns, skew 0.275, 0.357 and 0.231 ns at slow, hold buffers 0.91% and 6.73%

The steps took 2,657 s (partition to GDS), 848 s (partition sign-off), 1,447 s (top to GDS), 710 s (ECO) and 222 s (simulations), longer than in the run of ``9fe9620`` for the load beside them.

Commit ``9fe9620``
------------------

``make signoff NUM_CORES=6 THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of ``9fe9620`` with an empty build folder from 15:22 to 17:02 UTC, beside other flow runs until about 16:10. It is the first clean run in which every step passes, and ``runs/signoff.csv`` was renewed from it. Its last lines::

    own-simulation: PASS 6 simulations
    signoff: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``flow-track-gds``
     - 2,261 s
     - clock balance 8 ``sg13g2_buf_8`` on ``clk_smp`` and 1 on ``clk_loop``; 236 hold buffers after the tree, 144 delay cells at SRAM inputs, 64 hold buffers at global route; ``6_final.odb`` has the checksum of the flow run of ``979b568`` (run record *Partition clock pins*)
   * - ``signoff-track``
     - 621 s
     - ``SIGNOFF PASS psync_track``, 29 passed; mutants 27 of 30 and 19 of 20 caught
   * - ``flow-track-views-final``, ``handoff-views``
     - 48 s, 0 s
     - the views equal the committed ones but for their first line
   * - ``flow-top-gds``, ``flow-top-eco``
     - 1,167 s, 477 s
     - 207 delay cells at the band SRAMs' inputs; the ECO stage buffered ``scan_out_gate_2/X`` and gave 2 hold targets a delay cell in its first round, then 3 more ``u_regport/reg_rdata`` inputs that the first round had left under target in a second. The top's base database has the checksum of the flow run of ``979b568``
   * - ``signoff-top``
     - 752 s
     - ``SIGNOFF PASS psync``, 32 passed; mutants 29 of 30 and 18 of 20 caught
   * - ``flat-gds``
     - 89 s
     - 8,485,607,738 bytes
   * - ``own-physical``
     - 419 s
     - utilization, hold buffers, clock report and flat timing PASS
   * - ``own-simulation``
     - 191 s
     - six simulations PASS

Worst slack from the sign-off command, from each run's ``sta.tsv`` (ns):

.. list-table::
   :header-rows: 1

   * - level
     - setup ``func`` slow
     - setup ``shift`` slow
     - hold ``func`` fast
     - hold ``shift`` fast
   * - ``psync_track``
     - +0.419
     - +22.405
     - +0.021
     - +0.021
   * - ``psync``
     - +1.064
     - +1.320
     - +0.104
     - +0.104

The worst paths: partition setup from ``u_history/pending[0]`` to the lower history SRAM's ``A_DIN[10]``, partition hold from ``u_history/records[132]`` to its ``A_DIN[4]``. Top setup in ``func`` is from ``scan_in[2]`` to ``u_combiner/entry_code[12]``'s scan input and in ``shift`` from ``div_sync`` to ``u_clkgen/sync_capture``; top hold is from ``u_combiner/entry_mref[9]`` to the combiner SRAM's ``A_DIN[53]``. At fast, setup is +2.647 ns in the partition and +2.593 ns at the top; at slow, hold is +0.151 and +0.329 ns. The clocks check of the top passed at every corner (``clk_core`` port skew 0.299 ns at slow, 0.188 ns typical, 0.128 ns fast). Drop per rail: partition ``VDD`` 0.095% and ``VSS`` 0.101%, top ``VDD`` 0.302% and ``VSS`` 0.269%. Power at the workload: 44.3 mW a partition, 183.3 mW the block. Hold buffers: 444 named and logged in the partition (0.91% of cell area), 830 at the top (6.73%).

Clock report::

    clock_report: PASS flat slow: insertion top 2.895 ns (limit 3.0), partition 3.140 ns (limit 5.1); skew in a level 0.275 ns (limit 0.6), across the hierarchy 0.357 ns (limit 0.8), crossing pairs 0.231 ns (limit 0.8, 131394 pairs)
    clock_report: PASS flat fast: insertion top 1.235 ns (limit 3.0), partition 1.397 ns (limit 5.1); skew in a level 0.164 ns (limit 0.6), across the hierarchy 0.187 ns (limit 0.8), crossing pairs 0.107 ns (limit 0.8, 131394 pairs)

Flat timing::

    flat_timing: PASS func slow: setup WNS 0.064 TNS 0.000 ns (0 failing, limit 0.0), hold WNS 0.161 ...
    flat_timing: PASS func fast: setup WNS 2.572 ... hold WNS 0.001 TNS 0.000 ns (0 failing, limit 0.0) ...
    flat_timing: PASS shift slow: setup WNS 1.315 ... hold WNS 0.161 ...
    flat_timing: PASS shift fast: setup WNS 2.693 ... hold WNS 0.001 TNS 0.000 ns (0 failing, limit 0.0) ...

The flat setup path at slow runs from ``u_track1/u_cfg/code_base[2]`` (``clk_loop``) to ``gen_slave[1].u_slave/code_rate[31]`` (``clk_core``), and the flat hold path at fast from ``u_history/records[132]`` to the lower history SRAM's ``A_DIN[4]``, in ``u_track0``, ``u_track1`` and ``u_track3``. On the same build, ``signoff run signoff/psync_track.toml --release -D run=main`` ended ``SIGNOFF PASS psync_track`` (30 passed) and ``signoff run signoff/psync.toml --release -D run=main`` ended ``SIGNOFF PASS psync`` (33 passed), from 16:57 to 17:15 UTC, each with its own ``--out``.

Commit ``ecce560``
------------------

``make signoff NUM_CORES=6 THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of ``ecce560`` from 14:22 to about 16:04 UTC, beside other flow runs. It was the first clean run with the partition's clock pins driven by ``sg13g2_buf_16`` in the flow (run record *Partition clock pins*). Both levels end ``SIGNOFF PASS`` (29 and 32 passed), and it ended ``signoff: 10 passed, 1 failed``. The partition's routed database has the checksum of the flow run of ``a8a8f0e``, and the figures equal that run's: partition setup +0.466 ns and hold +0.011 ns, top +0.994 and +0.074 ns, flat setup at slow +0.193 ns, and the clock report passing (0.449 ns across the hierarchy). Flat hold at fast missed by 0.012 ns on 8 endpoints in each mode, from ``u_history/records[256]`` to the lower history SRAM's ``A_DIN[0]``, which ``979b568`` addresses. ``runs/signoff.csv`` was not taken from this run.

Commits ``2a66fcb`` and ``c02dc0f``
-----------------------------------

``make signoff NUM_CORES=6 THREADS=8 SIGNOFF_FLAGS=--record`` ran on ``c02dc0f`` from 08:08 to 09:48 UTC and on ``2a66fcb`` from 08:45 to 10:37 UTC, partly side by side. The two commits differ in the flow only by the ECO stage's rounds, and neither run needed a second round. Both end ``SIGNOFF PASS`` at both levels, and ``runs/signoff.csv`` was renewed from them (the two files are equal). Their last lines::

    failed: own-physical
    signoff: 10 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - step
     - time (``2a66fcb``)
     - result
   * - ``flow-track-gds``
     - 2,192 s
     - 256 hold buffers after the tree, 154 delay cells at SRAM inputs, 35 hold buffers at global route; ``6_final.odb`` has the checksum of the runs of ``34db9b8`` and ``c02dc0f``
   * - ``signoff-track``
     - 894 s
     - ``SIGNOFF PASS psync_track``, 29 passed; mutants 27 of 30 and 19 of 20 caught
   * - ``flow-track-views-final``, ``handoff-views``
     - 53 s, 1 s
     - the views equal the committed ones but for their first line
   * - ``flow-top-gds``, ``flow-top-eco``
     - 1,526 s, 296 s
     - 200 delay cells at the band SRAMs' inputs; the ECO stage repaired 4 hold targets and ``scan_out_gate_2/X`` in one round. The top's base database has the checksum of the run of ``c02dc0f``
   * - ``signoff-top``
     - 937 s
     - ``SIGNOFF PASS psync``, 32 passed; mutants 29 of 30 and 18 of 20 caught
   * - ``own-physical``
     - 503 s
     - utilization and hold buffers PASS; clock report FAIL (``clk_smp`` across the hierarchy); flat timing FAIL
   * - ``own-simulation``
     - 235 s
     - six simulations PASS

Worst slack from the sign-off command (ns):

.. list-table::
   :header-rows: 1

   * - level
     - setup ``func`` slow
     - setup ``shift`` slow
     - hold ``func`` fast
     - hold ``shift`` fast
   * - ``psync_track``
     - +0.034
     - +22.623
     - +0.034
     - +0.034
   * - ``psync``
     - +0.405
     - +1.368
     - +0.094
     - +0.094

The partition's worst setup path runs from ``u_capture/msample[13]`` (``clk_smp``) to a slave's ``code_rate``. The top's hold at the band SRAMs rose from +0.039 ns (clean run of ``829705d``) and -0.001 ns (``3fe2498``) to +0.094 ns with the 0.25 ns margin of ``flow/psync/macro_pins.tcl``. The clocks check of the top passed at every corner (``clk_core`` port skew 0.306 ns at slow). Drop per rail: partition ``VDD`` 0.148% and ``VSS`` 0.087%, top ``VDD`` 0.303% and ``VSS`` 0.270%. Power at the workload: 44.6 mW a partition, 184.2 mW the block. Hold buffers: 445 named and logged in the partition (0.91% of cell area), 808 at the top (6.57%).

Clock report at slow::

    clock_report: FAIL flat slow: insertion top 2.912 ns (limit 3.0), partition 3.451 ns (limit 5.1); skew in a level 0.306 ns (limit 0.6), across the hierarchy 0.825 ns (limit 0.8), crossing pairs 0.461 ns (limit 0.8, 131394 pairs); 1 misses, first: clk_smp skew 0.825 ns across the hierarchy over 0.8

The top's ``clk_smp`` sinks read 2.619 to 2.777 ns against the partitions' 3.411 to 3.445 ns. At fast every figure passes (skew across the hierarchy 0.373 ns). Flat timing::

    flat_timing: FAIL func slow: setup WNS -0.394 TNS -4.496 ns (16 failing, limit 0.0), hold WNS 0.217 ...
    flat_timing: FAIL shift fast: setup WNS 2.710 ... hold WNS -0.012 TNS -0.042 ns (4 failing, limit 0.0) ...

The failing paths are those found on the build of ``34db9b8`` below, with the same partition. On the build of ``2a66fcb``, ``signoff run signoff/psync_track.toml --release -D run=main`` ended ``SIGNOFF PASS psync_track`` (30 passed) and ``signoff run signoff/psync.toml --release -D run=main`` ended ``SIGNOFF PASS psync`` (33 passed), from 10:42 to 11:05 UTC, each with its own ``--out``. They were not run on the build of ``c02dc0f``.

Commit ``34db9b8``
------------------

``make signoff NUM_CORES=6 THREADS=8 SIGNOFF_FLAGS=--record`` ran from 07:14 UTC with the partition's outline fixed at its RTL freeze size and the clock fanout split. Its main use was to build the partition whose views were then committed (``c02dc0f``), since the top's sign-off compares them with those it builds. The partition's routed database of the later clean runs has the same checksum as this run's, and their views equal these but for the first line.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``flow-track-gds``
     - 2,087 s
     - 256 hold buffers after the tree and 154 delay cells at SRAM inputs; no clock buffer over 8 loads
   * - ``signoff-track``
     - 577 s
     - ``SIGNOFF PASS psync_track``, 29 passed; setup +0.034 ns (func, slow), hold +0.034 ns (fast)
   * - ``flow-top-gds``, ``flow-top-eco``
     - 1,541 s, 184 s
     - the ECO stage repaired 14 hold targets, and its check step stopped on ``u_scheduler/applied_length[6]`` at 0.017 ns, which the change had pushed under the 0.02 ns target
   * - later steps
     -
     - FAIL for want of the top's final database, but for ``own-simulation`` (PASS)

The ECO stage now runs in rounds (``ba321df``). On this build the new stage, run by hand, took the remaining pin in a second round and ended ``eco: done``. The top's slack check (``signoff run signoff/psync.toml --only slack``) and ``make flat-timing`` then ran on that result. Flat timing failed in two places, both inside the partitions:

- ``func`` at slow, -0.401 ns on 16 endpoints, from ``u_capture/msample[13]`` (``clk_smp``) to ``gen_slave[1].u_slave/code_rate[28]`` (``clk_core``) in ``u_track1`` to ``u_track3``. The partition alone meets it by +0.034 ns. In the flattened design the ``clk_smp`` pin path leaves the trunk through the divider and the partition's eleven ``clk_smp_balance`` buffers, 2.9 ns that the capturing ``clk_core`` path does not share. The flattened design reads 0.435 ns less than the partition alone, of which the 5% derates on the two unshared paths make about 0.27 ns.
- ``shift`` at fast, hold -0.018 ns on 4 endpoints, from ``u_loop/ready_taken[1]`` to ``u_history/again[1]``, where the three roots of the flattened design reach the partition's clock pins through different muxes.

Commit ``3fe2498``
------------------

``make signoff NUM_CORES=6 THREADS=8 SIGNOFF_FLAGS=--record`` ran from 06:21 to about 08:25 UTC on the first build with the partition's SRAM pin margin by delay cells (run record *Partition SRAM hold margin at the pins*), the two ``rst_core_n`` release fixes (review finding R16) and ``TOP_LOOP_LATENCY`` at 2.88 ns. Both levels end ``SIGNOFF FAIL``, and the run decided four fixes.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``flow-track-gds``
     - 2,405 s
     - the hook gave 166 delay cells to SRAM inputs, and 15 pins got fewer than they asked for or none, because their setup estimate after the tree was only 0.78 to 1.98 ns
   * - ``signoff-track``
     - 691 s
     - ``SIGNOFF FAIL psync_track``, 27 passed; electrical (``clkbuf_0_clk_smp/X`` drives 16 loads against 8, every mode and corner) and goals (``die_area_um2`` 1.6282e+06 against 1.6221e+06)
   * - ``flow-top-gds``, ``flow-top-eco``
     - 1,541 s, 372 s
     - the ECO stage repaired one hold target (``u_combiner/u_memory_low/u_sram/A_DIN[27]``, 0.011 ns)
   * - ``signoff-top``
     - 759 s
     - ``SIGNOFF FAIL psync``, 28 passed; slack (hold -0.001 ns at fast, ``u_combiner/entry_code[7]`` to the upper combiner SRAM's ``A_DIN[47]``), rebuilt (the committed partition views predate the change), levels and goals (``die_area_um2`` 7.7214e+06)
   * - ``own-physical``
     - 367 s
     - utilization and clock report PASS; hold buffers FAIL at the top (653 named against 643 logged); flat timing FAIL
   * - ``own-simulation``
     -
     - PASS

The partition's setup and hold were +0.359 and +0.052 ns. The RTL fixes added 0.5% of cell area, and the partition's outline script sized its core from the synthesized area at 53%, so the outline grew by 4.8 um and the top with it. The outline is now fixed at its RTL freeze size, where the cells start at 53.20%. The tree builder had hung all 16 loads of the small ``clk_smp`` tree on its root. The partition's post-tree hook now splits a clock buffer with more than 8 loads over two new buffers, which a stage run from this run's placement showed (``clock fanout: clkbuf_0_clk_smp drives 16 loads, split in two``). The top's SRAM inputs lose more hold from the global-route estimate to sign-off than the 0.15 ns that ``flow/psync/macro_pins.tcl`` allowed, so it now gives delay cells below 0.25 ns.

Flat timing missed in ``func`` at slow by 0.056 ns on 4 endpoints, from ``u_cfg/carrier_base[0]`` (``clk_loop``) to ``gen_slave[2].u_slave/carrier_rate[30]`` (``clk_core``) in ``u_track0`` and ``u_track1``, a 32-bit addition across the crossing. The path from ``u_history/pending[4]`` to the SRAM's ``B_MEN`` no longer shows. Flat hold missed at fast by 0.018 ns, at the combiner SRAM pins that the top's own sign-off flagged. The clock report read 2.821 ns at the latest top sink and 0.744 ns of skew across the hierarchy at slow, so ``TOP_LOOP_LATENCY`` went to 2.92 ns for the next run.

The hold-buffer check failed because the global-route stage's log reports 18 hold buffers, while its database holds 28 more ``hold<N>`` cells than the tree stage's (576 against 548, counted in ``4_1_cts.odb`` and ``5_1_grt.odb``). The repair printed its table rows 0, 10, 20 and ``final`` with 0, 9, 9 and 18 buffers, so a second pass began between two printed rows and hid the first pass's last count. This is the log weakness described in the specification (Verification, Hold-buffer count), here in the top's run.

Commit ``829705d``
------------------

``make signoff NUM_CORES=6 THREADS=10 SIGNOFF_FLAGS=--record`` ran from 02:10 to 03:52 UTC. Both levels end ``SIGNOFF PASS``, and ``runs/signoff.csv`` was renewed from this run. Its last lines::

    failed: own-physical
    signoff: 9 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``flow-track-gds``
     - 1,944 s
     - ``6_final.odb`` has the same checksum as in the run of ``bd9b245`` and as partition run ``r7`` (the GDS files differ only in their time stamps)
   * - ``signoff-track``
     - 625 s
     - ``SIGNOFF PASS psync_track``, 29 passed; mutants 27 of 30 and 19 of 20 caught
   * - ``flow-track-views-final``, ``handoff-views``
     - 41 s, 0 s
     - the views equal the committed ones but for their first line
   * - ``flow-top-gds``, ``flow-top-eco``
     - 1,616 s, 297 s
     - the ECO stage found 4 hold targets and one electrical target (``scan_out_gate_2/X``), and its check step found none left
   * - ``signoff-top``
     - 903 s
     - ``SIGNOFF PASS psync``, 32 passed
   * - ``own-physical``
     - 471 s
     - utilization, hold buffers and clock report PASS; flat timing FAIL in ``func`` at slow
   * - ``own-simulation``
     - 218 s
     - six simulations PASS

Worst slack from the sign-off command (ns):

.. list-table::
   :header-rows: 1

   * - level
     - setup ``func`` slow
     - setup ``shift`` slow
     - hold ``func`` fast
     - hold ``shift`` fast
   * - ``psync_track``
     - +0.158
     - +22.511
     - +0.043
     - +0.043
   * - ``psync``
     - +1.113
     - +1.367
     - +0.039
     - +0.039

The clocks check of the top passed at every corner: ``clk_core`` port skew 0.305 ns at slow (``u_clkgen/u_core_reset/stage_first`` at 2.731 ns against a mean of 2.426 ns), 0.191 ns at typical and 0.129 ns at fast. Drop per rail: partition ``VDD`` 0.115% and ``VSS`` 0.084%, top ``VDD`` 0.303% and ``VSS`` 0.270%. Power at the workload: 44.5 mW a partition, 183.8 mW the block.

``make clock-report``, flat design at slow::

    clock     sinks        count   min ns   max ns  skew ns
    clk_core  top             12    2.892    2.895    0.003  level
    clk_core  partition    13564    3.196    3.422    0.226  level
    clk_core  both         13576    2.892    3.422    0.530  hierarchy
    clk_smp   top            340    2.848    2.910    0.061  level
    clk_smp   partition      288    3.401    3.460    0.059  level
    clk_smp   both           628    2.848    3.460    0.612  hierarchy
    clk_loop  top            625    2.843    2.995    0.152  level
    clk_loop  partition     7588    3.230    3.448    0.218  level

With ``TOP_LOOP_LATENCY`` at 2.95 ns the skew across the hierarchy fell from 0.845 to 0.612 ns. The latest top sink is now ``clk_loop`` at 2.995 ns against the 3.0 ns cap, which leaves 5 ps. A target between 2.85 and 2.9 ns would balance the two limits better.

``make flat-timing``, ``func`` at slow::

    check        WNS ns     TNS ns  failing
    setup        -0.187     -1.148        8
    hold          0.165      0.000        0

The failing paths are those of run ``r7``, from ``u_history/pending[4]`` to the lower history SRAM's ``B_MEN`` in the partitions (``signoff/pending``, ``flat_timing``). Flat hold at fast is +0.020 ns.

On the same build, ``signoff run signoff/psync_track.toml --release -D run=main`` ended ``SIGNOFF PASS psync_track`` (30 passed) and ``signoff run signoff/psync.toml --release -D run=main`` ended ``SIGNOFF PASS psync`` (33 passed), both from 03:52 to about 04:07 UTC. ``make flat-gds`` then wrote the flattened top (124,948,308 shapes, 8.5 GB) in 2 min; the target joined ``make signoff`` after this run.

Commit ``bd9b245``
------------------

``make signoff NUM_CORES=6 THREADS=10 SIGNOFF_FLAGS=--record`` ran from 00:28 to about 02:05 UTC. It was the first run after the ``window`` counter moved onto the balanced ``clk_core`` tree (finding R15). Its last lines::

    failed: signoff-top own-physical
    signoff: 8 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``flow-track-gds``
     - 1,921 s
     - the partition's global route database has the same checksum as partition run ``r7`` (both at 6 threads)
   * - ``signoff-track``
     - 514 s
     - ``SIGNOFF PASS psync_track``, 29 passed; setup +0.158 ns, hold +0.043 ns, 44.5 mW
   * - ``flow-top-gds``, ``flow-top-eco``
     - 1,650 s, 314 s
     - the ECO stage found 6 hold targets and no electrical target
   * - ``signoff-top``
     - 730 s
     - ``SIGNOFF FAIL psync``, 31 passed, failed ``electrical``
   * - ``own-physical``
     - 364 s
     - utilization and hold buffers PASS (top 654 named and 654 logged, 5.44%); clock report FAIL at slow; flat timing FAIL in ``func`` at slow
   * - ``own-simulation``
     - 165 s
     - six simulations PASS

The clocks check passed at every corner for the first time. ``clk_core`` port skew read 0.306 ns at slow (``u_clkgen/u_core_reset/stage_first`` at 2.661 ns against a mean of 2.356 ns), 0.192 ns at typical and 0.130 ns at fast, against 0.613 ns at slow in top run ``r7``.

The top failed on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_scheduler/u_table/u_sram/A_DOUT[21] 64.14 fF (at most 64)

The ECO stage judged capacitance on its own nominal extraction, which reads about 11% below sign-off's slow corner, and found no target. It now counts a pin once its load or slew times 1.15 reaches the limit. On the same base database (top run ``r8pre``, which has the same checksum as this run's base) the stage then buffered ``A_DOUT[21]``, and ``signoff run --only electrical,slack,clocks`` passed.

The clock report failed on ``clk_loop`` skew across the hierarchy, 0.845 ns against 0.8 ns. The top's ``clk_loop`` sinks extracted to 2.533 to 2.690 ns while the tree script had estimated a mean of 2.80 ns, and the partitions' ``clk_loop`` sinks reached 3.378 ns. The top's ``clk_loop`` sinks now aim at 2.95 ns (``TOP_LOOP_LATENCY``). Flat timing read -0.178 ns in ``func`` at slow on the same partition path as in run ``r7`` (``signoff/pending``, ``flat_timing``).

Commit ``2723c4c``
------------------

``make signoff NUM_CORES=8 THREADS=6`` ran once on a fresh clone of commit ``2723c4c`` with an empty build folder, from 07:54 UTC; it had ended by 12:08 UTC. It rebuilt the partition to GDS (3,943 s), ran its sign-off command, wrote its routed views, built the top to GDS (2,421 s), ran the top's sign-off command, then the project's own physical checks and simulations. Its last line::

    failed: signoff-top own-physical
    signoff: 5 passed, 2 failed

What each step reported:

- Partition: ``SIGNOFF OPEN psync_track``, 27 checks passed; open only ``electrical`` under its pending row (the scan-out port buffers, which that commit's stitching still lost in placement). Its databases matched partition run ``r3`` through the clock tree (same ``4_1_cts`` checksum at 8 threads).
- Top: ``SIGNOFF FAIL psync``, 26 passed; failed ``record`` (36 excepted endpoints against 30 recorded); open ``clocks`` (``clk_core`` port skew 0.808 ns), ``electrical`` (scan-out port buffers; ``scan_out_gate_2`` 372 fF against 300 in shift; ``output644`` 321.5 fF against 300) and ``levels`` (the partition run is OPEN).
- Own checks: utilization PASS (53.22% at floorplan, aspect 1.139, channel 39.84 um); hold-buffers FAIL at the partition on its own consistency test (386 instances named ``hold<N>`` against 327 that the logs report; 0.83% of cell area) and PASS at the top (5.93%); clock-report FAIL at slow (hierarchy 1.428 ns, crossing pairs 0.996 ns), PASS at fast and for the partition alone; flat-timing FAIL (func slow setup -0.580 ns, hold -0.446 ns).
- Simulations: all six PASS (divider and four-state reset on RTL and netlist, scan shift through 4 and 20 chains).

The hold-buffer count mismatch is not explained yet; on partition run ``r4`` the same check passed with equal counts (364 and 364). The fixes that later runs made (scan-out buffers, the top's clock pins, the partition GDS path at the top) are not in this run; it was not repeated at a later commit.

Rounds of the ECO stage
-----------------------

The ECO stage runs up to three rounds, because a change can push a pin that was not a target under the target. The clean run of ``34db9b8`` stopped on such a pin before rounds existed, and on its database a second round took it. The clean run of ``2a66fcb`` needed one round, and that of ``9fe9620`` two, the second taking three ``u_regport/reg_rdata`` inputs that the first had left under target. A third round has not been seen to run.
