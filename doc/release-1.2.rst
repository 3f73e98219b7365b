Release 1.2
===========

Release 1.2 is the sorgue-psync block at three correlators per partition. It is the first release in which both levels end ``SIGNOFF PASS`` and every one of the project's own checks passes in one ``make signoff`` from a clean checkout. The design and its build scripts are those of commit ``9fe9620``. Later commits change only the documents, the run records and the committed hand-off constraints.

Changes from release 1.1
------------------------

The RTL is unchanged. Only the partition's flow changed, for review finding R17 (run record *Partition clock pins: the flow's driver and the flat misses*):

- The flow's constraints give the partition's clock pins the top's driver, ``sg13g2_buf_16``, in place of the specification's ``sg13g2_buf_4``, which sign-off keeps. With ``sg13g2_buf_4`` on the heavy ``clk_core`` port net the flow had balanced the divided trees to an insertion 0.28 ns longer than the flattened design has. The partition's ``clk_smp`` balance now has 8 ``sg13g2_buf_8`` (was 11), and ``clk_loop`` has 1 (was 4).
- The flow's constraints add 0.2 ns of setup uncertainty to crossings between the partition's clocks, and 0.1 ns of hold uncertainty from the divided clocks into ``clk_core``. These cover the unshared clock paths from the top's divider.
- The SRAM data pins' delay cells count 0.3 ns of setup each, not 0.5 ns, so pins short of setup room get more of their 0.35 ns hold margin. The flow now puts 144 such cells in a partition, against 101 before.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - clean build
     - ``make signoff NUM_CORES=6 THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of ``9fe9620`` with an empty build folder
     - ``signoff: 11 passed, 0 failed``
   * - partition release
     - ``signoff run signoff/psync_track.toml --release -D run=main`` on that build
     - ``SIGNOFF PASS psync_track``, 30 passed
   * - top release
     - ``signoff run signoff/psync.toml --release -D run=main`` on that build
     - ``SIGNOFF PASS psync``, 33 passed
   * - clean build of ``ecce560``
     - the same ``make signoff``, before the SRAM pin change
     - ``SIGNOFF PASS`` at both levels, ``signoff: 10 passed, 1 failed`` (flat hold at fast -0.012 ns at a history SRAM pin)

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
     - partition +0.419 ns, top +1.064 ns, flat design +0.064 ns
   * - hold, fast
     - slack at least 0
     - partition +0.021 ns, top +0.104 ns, flat design +0.001 ns (``func`` and ``shift``)
   * - insertion from the ``clk_core`` pin, slow
     - 3.0 ns top, 5.1 ns partition
     - 2.895 ns top, 3.140 ns partition
   * - skew within a level, across the hierarchy, on crossing pairs, slow
     - 0.6, 0.8 and 0.8 ns
     - 0.275, 0.357 and 0.231 ns
   * - port registers against the mean arrival
     - 0.5 ns
     - 0.299 ns (``clk_core``, slow)
   * - hold buffers
     - under 8% of cell area
     - 0.91% partition, 6.73% top
   * - static drop per rail, both levels
     - 3%
     - ``VDD`` 0.397%, ``VSS`` 0.370%
   * - DRC, LVS, antennas, routing
     - no marker
     - clean at both levels
   * - power at the workload
     - none
     - 44.3 mW a partition, 183.3 mW the block
   * - coverage, lines and branches
     - 90%
     - top 99.10% and 98.63%, partition 99.13% and 98.96%
   * - mutants caught
     - none
     - top 29 of 30 and 18 of 20, partition 27 of 30 and 19 of 20

The README gives the full table with the source of each figure.

Hand-off files
--------------

The partition's abstract and timing views were written by ``make handoff-views`` in the flow run of ``979b568`` (run record *Partition clock pins*), whose tree equals that of ``9fe9620`` and whose partition has the same routed database as the clean run's. The top's sign-off compares them with those it builds (``[[rebuilt]]``), and they passed there. The constraints were written by ``make handoff`` in the clean run of ``9fe9620``.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``handoff/psync_track.lef``
     - ``a2afc25772369eebc9508df644df4edba0f8d10df2c6943c96132510e0a63e90``
   * - ``handoff/psync_track_slow.lib``
     - ``76bde7273c602c2f5c443285e2446d5c2fa13ee87243f017181763a6a74a26bc``
   * - ``handoff/psync_track_typ.lib``
     - ``c1a15402c5c6207c19fff65d5c523113b31e7c16df71c627940053a5ca9480a9``
   * - ``handoff/psync_track_fast.lib``
     - ``5b23cbb76e4a9439338be55cb078e2d98f888f67d300855916e21e8cae969ebe``
   * - ``handoff/psync_func.sdc``
     - ``f706da858834994b896fa587c3245d36bafe3755a9c3970a385766e523d29a43``
   * - ``handoff/psync_shift.sdc``
     - ``643167796a84690e08ed701ec67101dcc6aa1158bb9a1625c5d5a291937fcec1``

The outline and pins are those of release 1.1; the abstract differs only in its obstruction, whose east edge moved from 1,261.92 to 1,262.065 um on every layer. The layouts are rebuilt by ``make signoff`` and are not committed. Their figures are from the clean run of ``9fe9620``:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - top GDS (``build/flow/main/psync/results/ihp-sg13g2/psync/eco/6_final.gds``)
     - 96,188,746
     - ``8c677460d25f06d8059fe396acc911875b1d77e39564ba3135de16c3f414a718``
   * - flattened GDS (``build/flow/main/psync_flat.gds``)
     - 8,485,607,738
     - ``c1db8f842220f0d953e2b2b71398eee37756c8169fdff49ebf2f8c1b9f23bfa7``
   * - partition GDS (``build/flow/main/psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds``)
     - 63,649,948
     - ``a7e54657dcebde0b1d1fc82b913f53f62491d887308a5320fcd92ebe32e27cf3``

A GDS file carries the time it was written, so a rebuild gives other checksums.

Open items
----------

- Flat hold at fast has +0.001 ns, at the lower history SRAM's ``A_DIN`` pins inside the partitions.
- The partition holds 39,124 logic cells against the plan's 17,000 (``signoff/pending``, ``cell_count``).
- At ``CORRELATORS`` = 4 and 5 only the testbench has run, on three short cases each.
- The surviving mutants of both levels are listed with their reasons in the specification (*Verification*).

Candidates after the release
----------------------------

- More hold margin at the history SRAMs' data pins, where setup leaves room for it.
- Area recovery in ``u_loop``, the largest unit.
