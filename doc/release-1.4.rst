Release 1.4
===========

Release 1.4 is the sorgue-psync block at three correlators per partition with the mended RTL. Both levels end ``SIGNOFF PASS`` in one clean ``make signoff``, and every one of the project's own checks passes but the partition's start utilization. The derivative at five correlators (release 1.3) is not rebuilt here, and its layout is of the RTL before the mends.

Changes from release 1.2
------------------------

RTL and simulation models:

- The carrier wipe-off takes its table entry by error feedback on a 12-bit target per slave, so ``corr_carrier`` follows the NCO phase within about 1 degree whether or not the carrier turns (specification, *Slaves* and *Correlators*). It was up to 26.6 degrees off for a still carrier.
- ``rst_smp_n`` alone, and a ``div_sync`` phase move, return every slave to idle through ``sample_live`` in ``track_capture``; enabled slaves start again after the next master epoch (*Resets*).
- A phase move while ``rst_core_n`` is held resets both divided domains: the resynchronization count is cleared only while ``rst_smp_n`` and ``rst_loop_n`` are both asserted (*Divider and div_sync*).
- The divider counter forms its next count from its copy on the balanced tree, so the two hold the same count from the first ``clk_core`` edge whatever they power up with (design review C13).
- The ``clk_core`` root's delay cell is one scheduling step in simulation (``tb/delay_cell.sv``), and the model gives a tied input to its output, where synthesis uses the cell as a buffer (design review C12; *Test clocks*).

Checks:

- ``make clock-report`` counts the SRAM clock pins as sinks and register-to-SRAM pairs as crossing pairs.
- ``make delay-cell-sim`` checks the delay cell model from four random starts, and ``make divider-sim`` judges the divided domain resets at every ``div_sync`` from counters that power up apart. The top's sign-off run plants a fault in the delay cell model.

Flow:

- ``make flow-track-eco``, a setup ECO stage on the routed partition with sign-off's constraints and derates, is part of ``make signoff``.
- ``flow/scripts/sram_clocks.tcl`` delays any SRAM clock pin well ahead of its clock's mean register arrival after clock tree synthesis, at both levels (it added no cell in this build).
- The top's flow caps every slew at 0.6 ns, times the ``scan_in`` inputs 0.6 ns tighter than their budget, aims its ``clk_loop`` sinks at 2.88 ns, and moves the north inputs' hold delay cells off the channel's mouth before the full global route. Its ECO stage judges the library's slew limits.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - clean build
     - ``make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of ``b615106`` with an empty build folder; the checkout was moved to ``6fb414c`` and ``190e6e5`` during the partition's steps and to ``b531c88`` during the top's, none of which changes a file that those steps read; the top's steps ran from ``cc70ce1``, after its first start from ``190e6e5`` was stopped at detailed routing and its folder emptied
     - ``SIGNOFF PASS psync_track`` (29 passed); the top's sign-off failed only ``gatesim``, on a pending row that no longer failed; own checks fail ``utilization`` alone
   * - top sign-off
     - ``make signoff-top THREADS=8 SIGNOFF_FLAGS=--record`` from ``d6ffe5f`` on that build, with the row removed
     - ``SIGNOFF PASS psync``, 32 passed
   * - partition release
     - ``signoff run signoff/psync_track.toml --release -D run=main`` on that build from ``40d8f80``
     - ``SIGNOFF PASS psync_track``, 30 passed
   * - top release
     - ``signoff run signoff/psync.toml --release -D run=main`` on that build from ``40d8f80``
     - ``SIGNOFF PASS psync``, 33 passed

The runs are recorded in the run record *Sign-off of the mended build*, and their figures in ``runs/signoff.csv``. The partition's routed database of this build equals that of the clean run of ``00d421d`` (same DEF and netlist).

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup, slow
     - slack at least 0
     - partition +0.220 ns, top +0.610 ns, flat design +0.002 ns (+0.259 ns across the partition edges)
   * - hold, fast
     - slack at least 0
     - partition +0.040 ns, top +0.118 ns, flat design +0.016 ns (``func`` and ``shift``)
   * - insertion from the ``clk_core`` pin, slow, register and SRAM clock pins
     - 3.0 ns top, 5.1 ns partition
     - 2.940 ns top, 3.118 ns partition
   * - skew within a level, across the hierarchy, on crossing pairs, slow
     - 0.6, 0.8 and 0.8 ns
     - 0.256, 0.343 and 0.222 ns
   * - hold buffers
     - under 8% of cell area
     - 1.05% partition, 6.33% top
   * - static drop per rail, both levels
     - 3%
     - ``VDD`` 0.087% + 0.328% = 0.415%, ``VSS`` 0.100% + 0.292% = 0.392%
   * - DRC, LVS, antennas, routing
     - no marker
     - clean at both levels
   * - partition utilization at start
     - 53% within 1 point
     - 54.12% (missed; ``signoff/pending``, ``utilization``)
   * - power at the workload
     - none
     - 48.2 mW a partition, 198.7 mW the block
   * - coverage, lines and branches
     - 90%
     - top 99.12% and 98.41%, partition 99.15% and 98.98%
   * - mutants caught
     - none
     - top 29 of 30 and 18 of 20, partition 27 of 30 and 19 of 20

Hand-off files
--------------

The partition's abstract and timing views were written by ``make handoff-views`` in this build, and the constraints by ``make handoff`` after the top's sign-off. The top's sign-off compared the views with those committed (``[[rebuilt]]``) and they passed.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``handoff/psync_track.lef``
     - ``898726f8cdb8b3c3d27ec2858049903dbe4a724907a9edd08bdcd7eb407990b3``
   * - ``handoff/psync_track_slow.lib``
     - ``447c5d0a6157375a0dd7e4f427e3cc901bd7c6ca294c6ba54fe27dd7b44bd766``
   * - ``handoff/psync_track_typ.lib``
     - ``26e5d292d768b677103b7823662dad438b099835d358a171e2161ec942a03904``
   * - ``handoff/psync_track_fast.lib``
     - ``ce7826f31fea48474d5b3f5682fab63c52f25cb44dc553cc04f18ade7311e3bc``
   * - ``handoff/psync_func.sdc``
     - ``24e4979b67ed05929fdf85cf62e3b8c060a10c800ffb4eaac4ccba0402685a83``
   * - ``handoff/psync_shift.sdc``
     - ``ac6271fc8dd354ca596bce3be235faf069b74847ce343864462e295c046dc349``

The layouts are rebuilt by ``make signoff`` and are not committed. Their figures are from the clean build:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - top GDS (``build/flow/main/psync/results/ihp-sg13g2/psync/eco/6_final.gds``)
     - 98,015,860
     - ``598ec2459a0bb935d3dfd563390e48790b74f297074b5707e7d2ddaaf34ff66b``
   * - flattened GDS (``build/flow/main/psync_flat.gds``)
     - 8,511,569,098
     - ``8703c07a366b8395b07751ae5c57b22d9e6a96e92c2b594d373bb023fa6d4bcc``
   * - partition GDS (``build/flow/main/psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds``)
     - 64,691,314
     - ``44cc5750124e01870c19592d4e6be1e16e7dd525e4820a4016d40aed18a5a310``
   * - top database (``.../psync/eco/6_final.odb``)
     - 
     - ``28eb0f5eaefc2bc36ecb56a4aa1e7eac3ac9933774756a7686321407c46fe7cc``
   * - partition database (``.../psync_track/base/6_final.odb``)
     - 
     - ``4cde782abd8edc5896f11d2ac65ffaf24f37b286907fb9ede0994b5280ac304d``

A GDS file carries the time it was written, so a rebuild gives other checksums.

Open items
----------

- The partition starts at 54.12% of its outline against 53% within 1 point: the mends add about 9,000 um2 to the outline fixed at RTL freeze.
- The partition timing views give each input's setup as one figure at an ideal input slew, 0.396 ns optimistic on the ``scan_in`` paths in the build of ``b615106`` on the partition of ``00d421d``; the top's flow times those inputs 0.6 ns tighter.
- Flat setup at slow has +0.002 ns inside the partitions, from a slave's ``code_rate`` to its ``chip_index``.
- Review findings C2 and C6 are described, not changed.
- The partition holds 39,124 logic cells against the plan's 17,000 (``signoff/pending``, ``cell_count``).
- The derivative at five correlators has not been rebuilt with the mended RTL.
