Release 1.5
===========

Release 1.5 is the sorgue-psync block at three correlators per partition with the carrier wipe-off mended for short windows. Both levels end ``SIGNOFF PASS`` in one clean ``make signoff``, and every one of the project's own checks passes, so the block is signed off. The derivative at five correlators (release 1.3) is not rebuilt here, and its layout is of the RTL before the mends of release 1.4.

Changes from release 1.4
------------------------

RTL:

- A slave steps its wipe-off residue only after a sample with its window open, and after a closed one its target keeps its offset from the NCO phase, so the entry angles of the accumulated samples sum to the NCO phases whatever the pattern of the windows (specification, *Correlators* and *Combiner*; design review C14). With windows of odd length opening an even number of samples apart, a still carrier read up to 6 degrees off before.
- Both offsets that the next target can take are formed in one 10-bit subtraction, and the two slaves of a correlator share one pair of ``CODE_BASE`` and ``CARRIER_BASE`` sums, selected by ``after_first``, a ``clk_core`` register in ``track_capture`` (*Slaves*). The partition starts at 53.76% of its outline, against 54.12% in release 1.4.

Checks:

- Bench case ``carrier_windows`` measures a still carrier at NCO phase 0 and a turning one through windows of five samples in every other slot. It fails on the RTL of release 1.4 and runs at 3 correlators in both levels' sign-off and at 4 and 5 in ``make bench-sizes``.
- The model's self-test holds the wipe-off to 0.88 degree for every count of accumulated samples from 260 to a code period, and to windows in every other slot at four lengths.

Flow:

- Both ECO stages repair antennas in up to five rounds.
- The partition's flow keeps 0.45 ns of setup margin on ``clk_smp`` to ``clk_core`` crossings, in place of 0.2 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - clean build
     - ``make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of ``e285a5b`` with an empty build folder; the checkout was moved to ``c8f3ceb`` before the top's steps, to commit the partition views of this build, and no commit between changes a file that the flow reads
     - ``SIGNOFF PASS psync_track`` (29 passed), ``SIGNOFF PASS psync`` (32 passed), ``signoff: 12 passed, 0 failed``
   * - partition sign-off again
     - ``make signoff-track THREADS=8 SIGNOFF_FLAGS=--record`` on that build from ``3fce95e``, after ``918ad2c`` changed comments in ``rtl/track_capture.sv`` and ``rtl/psync_track.sv``, since the top's ``levels`` check fails a partition report whose inputs changed after it
     - ``SIGNOFF PASS psync_track``, 29 passed
   * - partition release
     - ``signoff run signoff/psync_track.toml --release -D run=main`` on that build from ``3fce95e``
     - ``SIGNOFF PASS psync_track``, 30 passed
   * - top release
     - ``signoff run signoff/psync.toml --release -D run=main`` on that build from ``3fce95e``
     - ``SIGNOFF PASS psync``, 33 passed

The runs are recorded in the run record *Wipe-off residue over closed windows*, and their figures in ``runs/signoff.csv``. The commits after ``c8f3ceb`` change comments in the RTL and in the partition's SDC, the pending list, the hand-off constraints and documents. A first release run of each level from ``918ad2c`` failed ``record``, against the figures of release 1.4 that ``runs/signoff.csv`` still held in that checkout, and the top's also ``levels``, for the comment change; both were run again after the partition's sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup, slow
     - slack at least 0
     - partition +0.446 ns, top +0.921 ns, flat design +0.150 ns (+0.576 ns across the partition edges)
   * - hold, fast
     - slack at least 0
     - partition +0.071 ns, top +0.069 ns, flat design +0.045 ns (``func`` and ``shift``)
   * - insertion from the ``clk_core`` pin, slow, register and SRAM clock pins
     - 3.0 ns top, 5.1 ns partition
     - 2.873 ns top, 3.027 ns partition
   * - skew within a level, across the hierarchy, on crossing pairs, slow
     - 0.6, 0.8 and 0.8 ns
     - 0.213, 0.374 and 0.208 ns
   * - hold buffers
     - under 8% of cell area
     - 0.80% partition, 6.04% top
   * - static drop per rail, both levels
     - 3%
     - ``VDD`` 0.089% + 0.306% = 0.395%, ``VSS`` 0.086% + 0.272% = 0.358%
   * - DRC, LVS, antennas, routing
     - no marker
     - clean at both levels
   * - partition utilization at start
     - 53% within 1 point
     - 53.76%
   * - carrier through windows of five samples in every other slot
     - about 1 degree
     - within 0.60 degree of the accumulated prompt in the model, which the bench holds the RTL to exactly (``carrier_windows``)
   * - power at the workload
     - none
     - 45.0 mW a partition, 185.7 mW the block
   * - coverage, lines and branches
     - 90%
     - top 99.13% and 98.43%, partition 99.16% and 99.01%
   * - mutants caught
     - none
     - top 29 of 30 and 18 of 20, partition 27 of 30 and 19 of 20

Hand-off files
--------------

The partition's abstract and timing views were written by ``make handoff-views`` in this build and committed before the top's sign-off, which compared them with the build's (``[[rebuilt]]``) and passed. The constraints were written by ``make handoff`` after the top's sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``handoff/psync_track.lef``
     - ``a2afc25772369eebc9508df644df4edba0f8d10df2c6943c96132510e0a63e90``
   * - ``handoff/psync_track_slow.lib``
     - ``47615597984d5ba7dc7c8a6fa176326ec88530e0bc7792a1d0fb3ef22da8da0d``
   * - ``handoff/psync_track_typ.lib``
     - ``453827fbe10a043d0c52cb5a1f4899fc82c375bb711523c855dbc7c7e3a0e39a``
   * - ``handoff/psync_track_fast.lib``
     - ``e770dfbac70e8e584407a6e26e421eb4276caf40526408baf92b82999a70aea4``
   * - ``handoff/psync_func.sdc``
     - ``476b8eda285d49dadbf456da8cc30f88fdd683d09fda8864332fc6dc562a8013``
   * - ``handoff/psync_shift.sdc``
     - ``daae2f85f6a5fb0950756f7873afc61fbe2dd6a5333b2acd30febf7b8adebb84``

The layouts are rebuilt by ``make signoff`` and are not committed. Their figures are from the clean build:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - top GDS (``build/flow/main/psync/results/ihp-sg13g2/psync/eco/6_final.gds``)
     - 96,385,374
     - ``578927cd6dd6c58123ee5466568c47f719ff3148648227836658975f5f0e66d0``
   * - flattened GDS (``build/flow/main/psync_flat.gds``)
     - 8,476,368,610
     - ``5e1d344f2622bf957ac5040c5e55abdf0dc7fde3be65cef2b7b195856e822834``
   * - partition GDS (``build/flow/main/psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds``)
     - 63,189,046
     - ``7906c4182a66feffcb43d927f593156015dc8cd0422172a085fdcb19628a4d60``
   * - top database (``.../psync/eco/6_final.odb``)
     - 65,649,278
     - ``2e986495b4ea4fdd423bcb02b44d425268b3e9d1a0c6b7cc548ae5d5e5793f5d``
   * - partition database (``.../psync_track/base/6_final.odb``)
     - 99,939,432
     - ``84fd813162e30ba19ef043ab712d56870efa4f011fcec2f042775691303c4166``
