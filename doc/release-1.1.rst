Release 1.1
===========

Release 1.1 is the sorgue-psync block at three correlators per partition, rebuilt after release 1.0 with two partition RTL fixes and changes to the partition's and the top's hold repair at the SRAMs. The design and its build scripts are those of commit ``2a66fcb``. Later commits change only the documents, the run records and the committed hand-off views.

Changes from release 1.0
------------------------

- Partition RTL (review finding R16). ``toggle_core`` in ``track_capture`` is cleared by ``rst_smp_n`` with ``toggle``, and an idle slave presents the chips of its start states, so a ``rst_core_n`` release alone that meets a master epoch starts every slave as the specification (Resets) states. Bench run ``track_core_release`` covers both.
- Partition hold repair. SRAM data inputs get their 0.35 ns of hold margin by delay cells at the pins, as many as setup can spare, instead of 0.25 ns of extra hold uncertainty on the SRAM clocks (run record *Partition SRAM hold margin at the pins*). This closes the flat setup miss of release 1.0.
- Partition outline. The core keeps its RTL freeze size (1,254.24 x 1,262.52 um) when the cell area changes.
- Partition clock trees. A clock buffer with more than 8 loads drives them through two new buffers.
- Top. Band SRAM inputs get delay cells below 0.25 ns of estimated hold (was 0.15 ns), the ECO stage runs in up to three rounds, and the top's ``clk_loop`` sinks aim at 2.92 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - clean build
     - ``make signoff NUM_CORES=6 THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of ``2a66fcb`` with an empty build folder
     - ``signoff: 10 passed, 1 failed`` (own physical checks: flat timing and the clock report)
   * - partition release
     - ``signoff run signoff/psync_track.toml --release -D run=main`` on that build
     - ``SIGNOFF PASS psync_track``, 30 passed
   * - top release
     - ``signoff run signoff/psync.toml --release -D run=main`` on that build
     - ``SIGNOFF PASS psync``, 33 passed
   * - clean build of ``c02dc0f``
     - the same ``make signoff``, before the ECO stage's rounds
     - the same figures; the partition's and the top's routed databases before the ECO stage have the same checksums

The clean runs are recorded in the run record *make signoff from a clean checkout*, and their figures in ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup, slow
     - slack at least 0
     - partition +0.034 ns, top +0.405 ns; **flat design -0.394 ns** (``func``, 16 endpoints)
   * - hold, fast
     - slack at least 0
     - partition +0.034 ns, top +0.094 ns; flat design +0.012 ns in ``func``, **-0.012 ns in** ``shift`` (4 endpoints)
   * - insertion from the ``clk_core`` pin, slow
     - 3.0 ns top, 5.1 ns partition
     - 2.912 ns top, 3.451 ns partition
   * - skew within a level, across the hierarchy, on crossing pairs, slow
     - 0.6, 0.8 and 0.8 ns
     - 0.306, **0.825** (``clk_smp``) and 0.461 ns
   * - port registers against the mean arrival
     - 0.5 ns
     - 0.306 ns (``clk_core``, slow)
   * - hold buffers
     - under 8% of cell area
     - 0.91% partition, 6.57% top
   * - static drop per rail, both levels
     - 3%
     - ``VDD`` 0.451%, ``VSS`` 0.357%
   * - DRC, LVS, antennas, routing
     - no marker
     - clean at both levels
   * - power at the workload
     - none
     - 44.6 mW a partition, 184.2 mW the block
   * - coverage, lines and branches
     - 90%
     - top 99.10% and 98.63%, partition 99.13% and 98.96%
   * - mutants caught
     - none
     - top 29 of 30 and 18 of 20, partition 27 of 30 and 19 of 20

The README gives the full table with the source of each figure.

Hand-off files
--------------

The partition's abstract and timing views were written by ``make handoff-views`` in the clean run of ``34db9b8``, whose partition has the same routed database as that of ``2a66fcb``. The top's sign-off compares them with those it builds (``[[rebuilt]]``), and they passed there. The constraints were written by ``make handoff`` in the clean run of ``2a66fcb``.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``handoff/psync_track.lef``
     - ``898726f8cdb8b3c3d27ec2858049903dbe4a724907a9edd08bdcd7eb407990b3``
   * - ``handoff/psync_track_slow.lib``
     - ``e3f1833b3eb90b0b4d593074d7dd5f7589b551e01ab12c9c0611b5c5c902b238``
   * - ``handoff/psync_track_typ.lib``
     - ``4c20f7919de381cf1f942f50f23072da0d516500f6c7d2a7080d7f5be89cc6c7``
   * - ``handoff/psync_track_fast.lib``
     - ``988b33deaa571afb66464884f31d4b4da2430d5158793a4b9aa33cf7ce6ac2d5``
   * - ``handoff/psync_func.sdc``
     - ``9e087c034ce4464fa84af1872d606ef89e49ab997a451eb82747a184ffc89a4c``
   * - ``handoff/psync_shift.sdc``
     - ``b57ba6deb5ebc602f7b9f817927a1fcbb512f3a78841576addfa42ef5ff2f437``

The abstract equals that of release 1.0, because the outline and pins did not move. The layouts are rebuilt by ``make signoff`` and are not committed. Their figures are from the clean run of ``2a66fcb``:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - top GDS (``build/flow/main/psync/results/ihp-sg13g2/psync/eco/6_final.gds``)
     - 96,332,490
     - ``8295f052ccf55e6c23c6c813e29e13f8439da81691d0654049a431484f2d44f4``
   * - flattened GDS (``build/flow/main/psync_flat.gds``)
     - 8,486,863,322
     - ``a8958ee84f6bb15039c242e5f2c827dcf732ee67e6aff573df3f86f0811cd32f``
   * - partition GDS (``build/flow/main/psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds``)
     - 63,709,016
     - ``f6793544df0b322d19257913b5a8fad20e345770f30958f76a44192264034fa7``

A GDS file carries the time it was written, so a rebuild gives other checksums.

Open items
----------

- Flat timing misses setup at slow by 0.394 ns on 16 paths inside the partitions, from ``u_capture/msample[13]`` (``clk_smp``) to a slave's ``code_rate`` (``clk_core``), which the partition alone meets by +0.034 ns, and hold in ``shift`` at fast by 0.012 ns on 4 paths from ``u_loop/ready_taken[1]`` to ``u_history/again[1]`` (``signoff/pending``, ``flat_timing``).
- Skew across the hierarchy on ``clk_smp`` is 0.825 ns at slow against 0.8 ns (``signoff/pending``, ``clock_hierarchy_smp``).
- The partition holds 39,124 logic cells against the plan's 17,000 (``signoff/pending``, ``cell_count``).
- At ``CORRELATORS`` = 4 and 5 only the testbench has run, on three short cases each.
- The surviving mutants of both levels are listed with their reasons in the specification (*Verification*).

Candidates after the release
----------------------------

- A setup margin on the partition's clock crossings in the flow's constraints only, sized to the flat loss (about 0.43 ns on ``clk_smp`` to ``clk_core``), so that repair leaves the partition room for the longer unshared clock paths of the flattened design, and a shorter ``clk_smp`` balance in the partition than its eleven ``sg13g2_buf_8``.
- A ``clk_smp`` insertion target of its own at the top, near 2.95 ns, as ``clk_loop`` has.
- Area recovery in ``u_loop``, the largest unit.
