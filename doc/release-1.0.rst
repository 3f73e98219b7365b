Release 1.0
===========

Release 1.0 is the sorgue-psync block at three correlators per partition: four hardened ``psync_track`` partitions and the ``psync`` top on IHP SG13G2, with ``clk_core`` at 132.99 MHz and ``clk_smp`` and ``clk_loop`` divided on the block. The design and its build scripts are those of commit ``829705d``. Later commits change only the documents, the run records and the committed hand-off views, and add the flattened GDS to ``make signoff``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - clean build
     - ``make signoff NUM_CORES=6 THREADS=10 SIGNOFF_FLAGS=--record`` on a fresh clone of ``829705d`` with an empty build folder
     - ``signoff: 9 passed, 1 failed`` (own physical checks, flat timing)
   * - partition release
     - ``signoff run signoff/psync_track.toml --release -D run=main`` on that build
     - ``SIGNOFF PASS psync_track``, 30 passed
   * - top release
     - ``signoff run signoff/psync.toml --release -D run=main`` on that build
     - ``SIGNOFF PASS psync``, 33 passed
   * - flattened GDS
     - ``make flat-gds`` on that build, after the clean run
     - 124,948,308 shapes in one cell

The clean run is recorded in the run record *make signoff from a clean checkout*, and its figures in ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup, slow
     - slack at least 0
     - partition +0.158 ns, top +1.113 ns; **flat design -0.187 ns** (``func``, 8 endpoints)
   * - hold, fast
     - slack at least 0
     - partition +0.043 ns, top +0.039 ns, flat design +0.020 ns
   * - insertion from the ``clk_core`` pin, slow
     - 3.0 ns top, 5.1 ns partition
     - 2.995 ns top, 3.460 ns partition
   * - skew within a level, across the hierarchy, on crossing pairs, slow
     - 0.6, 0.8 and 0.8 ns
     - 0.226, 0.612 and 0.235 ns
   * - port registers against the mean arrival
     - 0.5 ns
     - 0.305 ns (``clk_core``, slow)
   * - hold buffers
     - under 8% of cell area
     - 0.80% partition, 5.55% top
   * - static drop per rail, both levels
     - 3%
     - ``VDD`` 0.418%, ``VSS`` 0.354%
   * - DRC, LVS, antennas, routing
     - no marker
     - clean at both levels
   * - power at the workload
     - none
     - 44.5 mW a partition, 183.8 mW the block
   * - coverage, lines and branches
     - 90%
     - top 99.10% and 98.61%, partition 99.12% and 98.93%
   * - mutants caught
     - none
     - top 29 of 30 and 19 of 20, partition 27 of 30 and 19 of 20

The README gives the full table with the source of each figure.

Hand-off files
--------------

The committed views were written by ``make handoff-views`` and ``make handoff`` in the clean run. The top's sign-off compares the abstract and the timing views with those built (``[[rebuilt]]``).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``handoff/psync_track.lef``
     - ``898726f8cdb8b3c3d27ec2858049903dbe4a724907a9edd08bdcd7eb407990b3``
   * - ``handoff/psync_track_slow.lib``
     - ``e8398c21db2b0cd63f09dfd442e72d8e2d6927f827a3ef0bce7fce6c2311ba9c``
   * - ``handoff/psync_track_typ.lib``
     - ``358c6479f42a5bf3d0009154775b575570886918f4abd530ee2b49d07fbe570a``
   * - ``handoff/psync_track_fast.lib``
     - ``ce57fecd54435fda0252f853ace4c05017873444550a9ba7b9b44b808b2932cd``
   * - ``handoff/psync_func.sdc``
     - ``8415835d3f8a9922743df96b8228083cf3dfa0dfc813eb19598c2370a9f7b36d``
   * - ``handoff/psync_shift.sdc``
     - ``2d5fa10eb4fa4764914a676920883712e850e5f67250906853eff3959f67353a``

The layouts are rebuilt by ``make signoff`` and are not committed. Their figures are from the clean run:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - top GDS (``build/flow/main/psync/results/ihp-sg13g2/psync/eco/6_final.gds``)
     - 95,888,850
     - ``a107e6aaf3ff34c4240f6aaa5f38c36337b2b03063f35ab20ca494fbb417dc10``
   * - flattened GDS (``build/flow/main/psync_flat.gds``)
     - 8,476,760,720
     - ``917cdaf78dd44760d0dfac765a0edc058608398353723b21b77c08684d0545c6``
   * - partition GDS (``build/flow/main/psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds``)
     - 63,443,614
     - ``999d851e92d4691575bf8e4c802f149f1ca3876413f0e41c10185e90148b8206``

A GDS file carries the time it was written, so a rebuild gives other checksums. The partition's routed database of the clean run has the same checksum as that of the earlier clean run of ``bd9b245`` and of partition run ``r7``, while their GDS files differ. The netlists, DEF and SPEF of both levels are built into ``build/handoff`` and are not committed.

Open items
----------

- Flat timing misses setup at slow by 0.187 ns on 8 paths inside the partitions, from ``u_history/pending[4]`` to the lower history SRAM's ``B_MEN``. The partition alone meets them by +0.158 ns. Three hold buffers that the partition's post-tree repair placed for the SRAMs' port A inputs lie in series on these paths, and the 5% derates act on 2.8 ns of clock path that the two clocks do not share in the flattened design (``signoff/pending``, ``flat_timing``).
- The partition holds 38,776 logic cells against the plan's 17,000 (``signoff/pending``, ``cell_count``).
- At ``CORRELATORS`` = 4 and 5 only the testbench has run, on three short cases each.
- A ``rst_core_n`` release in certain cycles of a sample serves that sample to the wrong half of the slaves. It matters only when the sample is a master epoch, and no bench case covers it (specification, *Verification*).
- Four partition mutants and one top mutant pair survive, with the reasons given in the specification (*Verification*).

Candidates after the release
----------------------------

- Partition hold repair. Holding the SRAMs' port A inputs to their margin with delay cells at the pins, as the top does (``flow/psync/macro_pins.tcl``), in place of the extra hold uncertainty on the SRAM clock pins, would keep hold delay off the shared drivers and is the first candidate fix for flat timing. Partition run ``exp`` tried it: the partition alone then meets the failing path by +1.54 ns, with hold +0.029 ns (run record *Partition SRAM hold margin at the pins*).
- Area recovery in ``u_loop``. In the partition's routed database ``u_loop`` holds 200,408 um2 of the 761,828 um2 of standard cells (26.3%, 12,582 cells), ahead of each correlator (7.9%) and ``u_history`` (7.0%). It is the largest unit and the first place to look for area.
- Top insertion. The latest top sink arrives 5 ps under the 3.0 ns cap, because the ``clk_loop`` target (``TOP_LOOP_LATENCY``, 2.95 ns) was raised to bring the skew across the hierarchy from 0.845 to 0.612 ns. A target near 2.88 ns would leave margin on both.
- The tightest sign-off margins: top hold +0.039 ns at the combiner's lower SRAM (``u_combiner/entry_mref[15]`` to ``u_combiner/u_memory_low/u_sram``, fast), partition hold +0.043 ns inside correlator 0 (fast), partition setup +0.158 ns from ``u_history/pending[4]`` to the lower history SRAM (slow), and flat hold +0.020 ns (fast).
- The ECO stage judges capacitance and slew with a factor of 1.15 over its nominal extraction. An extraction at sign-off's slow corner would remove that factor.
