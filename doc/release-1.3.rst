Release 1.3
===========

Release 1.3 adds the derivative at five correlators per partition (40 slaves) beside the released build at three, which is unchanged from release 1.2. The derivative is built from the same RTL with the define ``CORRELATORS=5``, into its own build folders, by ``make signoff-c5``, and goes through sign-off as the levels ``psync_c5`` and ``psync_track_c5``. It is not signed off: both levels end ``SIGNOFF OPEN`` with ``size`` open, and three of the project's own checks miss at the slow corner.

Changes from release 1.2
------------------------

- The flow takes the history macros, the partition outline and the band height from ``CORRELATORS``, and the SRAM power grids and macro placement find the macros by query. At 5 the partition histories are two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and the combiner's two ``RM_IHPSG13_1P_512x64_c2_bm_bist``.
- The partition core at 5 is 1,568.16 x 1,580.04 um, at 53% of the cells and macros of the first synthesis at 5, and the band is 525 um (run record *First synthesis count at five correlators*).
- The bench runs every released test at 5 on its own cases, with ``registers`` and ``track_history`` added, and checks the sizes that differ there (specification, *Verification*).
- The own checks and simulations take their sizes, macros and folders from ``CORRELATORS`` (``checks/sizes.mk``). CI adds ``bench-c5`` and ``check-floorplan-early-c5``.
- The released build's scripts give the same databases as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - released build
     - ``make signoff NUM_CORES=6 THREADS=8`` on a fresh clone of ``e9692ef`` with an empty build folder
     - ``signoff: 11 passed, 0 failed``; partition ``6_final.odb`` ``fb7b1c56cf2e0b027d3c561977570d2236151adedd998b046f9eeffcd16ec16a`` and top base ``6_final.odb`` ``24413532a42ced1771040b8984751947054e9c980ceb60b792f20b6de4b6ce02``, as in release 1.2
   * - derivative build
     - ``make signoff-c5 NUM_CORES=8 THREADS=8`` on a fresh clone of ``b6e05fc`` with an empty build folder, stopped after ``flow-top-eco``
     - both levels routed; the partition's sign-off failed ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``, because that commit's design files pointed the bench at the cases of three correlators, and ``size`` and ``record``
   * - partition sign-off
     - ``signoff run signoff/psync_track_c5.toml -D run=c5 -j 8 --out build/check/resign_track_c5b`` on that build, from a checkout of ``3e423da``
     - ``SIGNOFF OPEN psync_track_c5``, 28 passed, open ``size``
   * - top sign-off
     - ``signoff run signoff/psync_c5.toml -D run=c5 -D track_report=build/check/resign_track_c5b/report.json -j 8 --record --out build/check/resign_top_c5`` on that build, from a checkout of ``9deea02``
     - ``SIGNOFF OPEN psync_c5``, 30 passed, open ``size`` and ``levels`` (the partition's run is open)
   * - own checks
     - ``make own-physical CORRELATORS=5`` with those sign-off folders, and ``make own-simulation CORRELATORS=5``, on that build from ``9deea02``
     - ``own-simulation: PASS 6 simulations``; ``utilization`` passes, ``clock-report`` and ``flat-timing`` fail at slow, ``hold-buffers`` fails at the partition

The later checkouts differ from ``b6e05fc`` only in the bench, its cases, the own checks, the hand-off views and the sign-off configurations. No file that the flow reads changed, and the partition's routed database of the clean build equals that of the first flow run of the derivative (``da41c12c35726397db776a770ca02c246c65a396e74d79caf86b95494cbe5de9``). The derivative therefore has no single clean ``make signoff-c5`` that ends with every check run on one commit; that run is the first item of the next work.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup, slow
     - slack at least 0
     - partition +0.012 ns, top +0.665 ns, flat design -0.469 ns (212 endpoints)
   * - hold, fast
     - slack at least 0
     - partition +0.013 ns, top +0.070 ns, flat design -0.016 ns (37 endpoints in func, 32 in shift)
   * - insertion from the ``clk_core`` pin, slow
     - 3.0 ns top, 5.1 ns partition
     - 2.819 ns top, 3.932 ns partition
   * - skew within a level, across the hierarchy, on crossing pairs, slow
     - 0.6, 0.8 and 0.8 ns
     - 0.324, 1.318 and 0.892 ns (0.180, 0.639 and 0.486 ns at fast)
   * - hold buffers
     - under 8% of cell area
     - 0.75% partition, 7.39% top
   * - static drop, worst rail
     - 2.0% partition, 1.0% top
     - 0.145% and 0.464%
   * - DRC, LVS, antennas, routing
     - no marker
     - clean at both levels
   * - power at the workload
     - none
     - 73.1 mW a partition, 298.6 mW the block
   * - coverage, lines and branches
     - 90%
     - top 99.10% and 98.63%, partition 99.13% and 98.96%
   * - mutants caught
     - none
     - top 29 of 30 and 18 of 20, partition 27 of 30 and 19 of 20

Hand-off files
--------------

The partition's abstract and timing views were written by ``make handoff-views`` in the clean build of ``b6e05fc``, and the constraints of both modes by ``scripts/handoff.sh`` from the top's sign-off run above. The top's sign-off compared the abstract and Liberty with those it built (``[[rebuilt]]``, 4 of 4 passed).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``handoff/c5/psync_track.lef``
     - ``562b830f483b97e2a7c0cf4f98e5974f743713ec400e14aa376905c6a43a7435``
   * - ``handoff/c5/psync_track_slow.lib``
     - ``dbbe1e0ddd4491a34477db225810df92f1f3f25840707973569b9defbd9ef5ce``
   * - ``handoff/c5/psync_track_typ.lib``
     - ``bfa881b293233557476e0634451de5c9b337efe91a39b2dc608451b3986f32c4``
   * - ``handoff/c5/psync_track_fast.lib``
     - ``d753dd3190b0ec17b2007abd701d573d66565f4cf1c2987f1d9a6eb334855d71``
   * - ``handoff/c5/psync_func.sdc``
     - ``d0b72752b2c6021b54f36c03622598821210246988043a18b4b864733f9161c3``
   * - ``handoff/c5/psync_shift.sdc``
     - ``db48f8ba3fa27d5a092250a146cf5692f17e445e66ba04e1f128f036a464c07e``

The layouts are rebuilt by ``make signoff-c5`` and are not committed. Their figures are from the clean build of ``b6e05fc``, the flattened GDS from ``make flat-gds CORRELATORS=5`` on it:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - top GDS (``build/flow/c5/psync/results/ihp-sg13g2/psync/eco/6_final.gds``)
     - 147,477,944
     - ``baa61c1a38f45e0b1bdf9d5ea2c6314d30fdeb36f0999745accfee7560b4589a``
   * - flattened GDS (``build/flow/c5/psync_flat.gds``)
     - 14,001,930,470
     - ``d602e43c12d2a04e84be9d9ef7b584f3cffa6afdf182361368a7128adddaa1f5``
   * - partition GDS (``build/flow/c5/psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds``)
     - 98,880,510
     - ``bb238cd78fc0cc324350710012cc4cb72507c927ec0494116cb98162a0259a52``

The released build's hand-off files in ``handoff/`` are those of release 1.2.

Open items
----------

- Skew across the hierarchy at slow is 1.318 ns and a ``clk_smp`` to ``clk_core`` crossing pair 0.892 ns, against 0.8 ns. The trunk and the nets from the hub to the partition pins need the plan's TopMetal1 drivers (run record *Clock plan at five correlators*).
- Flat setup at slow is -0.469 ns on ``clk_loop`` to ``clk_core`` paths inside the partitions, and flat hold at fast -0.016 ns on ``clk_core`` paths in the correlators. Both follow from the partition pins' clock arrivals in the flattened design.
- The partition's hold-buffer count reads 560 against 549 in the flow logs.
- ``size`` is open at both levels, since the derivative's locked limits give no planned cell count.
- One clean ``make signoff-c5`` of a single commit, with every check run on it.
