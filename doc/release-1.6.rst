Release 1.6
===========

Release 1.6 is the RTL of release 1.5 with antenna diodes at every macro edge. Both levels end ``SIGNOFF PASS`` in one clean ``make signoff``, but the block is not signed off, because the top's hold-buffer count check fails. Every other one of the project's own checks passes, and ``signoff/pending`` lists the miss (``hold_buffers``). The derivative at five correlators (release 1.3) is not rebuilt here.

Changes from release 1.5
------------------------

Flow:

- Each level puts an ``sg13g2_antennanp`` beside every input pin of every partition and SRAM and, at the top, beside every gate that a partition output drives (``flow/scripts/diodes.tcl``). The top adds them before global routing, after the global-route stage's repair and in its ECO stage. The partition adds them before and after global routing and in its ECO stage (specification, *Antenna protection*). Release 1.5 placed diodes at partition edges before global routing only, and none at the SRAMs.
- The top's ECO stage puts an ``sg13g2_buf_4`` beside each partition input (``test_mode`` aside) whose slew, times 1.15, reaches the flow's 0.6 ns cap (specification, *Engineering-change stage*).

Checks:

- ``make antenna``, the last step of ``make signoff``, runs the kit's antenna deck on the top's GDS, partitions and SRAMs included. The deck is changed at run time so that a diffusion protects a gate only from the first metal that joins it. Sign-off's antenna check cannot see these nets, and ``signoff/pending`` lists it as a ``tool:`` row (``antenna_gds``).
- ``make antenna-test`` (in CI) runs that check on a generated test layout. The check must fail there, with the three faults and the one standing ratio in ``tests/cases/antenna/expected.txt``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - layout of release 1.5
     - ``make`` steps to ``flow-top-eco`` on a fresh clone of ``afa6742`` (final databases with the checksums of release 1.5), then ``checks/antenna.sh`` on the top's GDS
     - ``antenna: FAIL 2 faults``: the two gates of ``wire9398`` on ``cfg_rdata[80]``, 327 summed to Metal4 against 200
   * - clean build
     - ``make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of ``b107804`` with an empty build folder; the checkout was moved to ``a44753e`` before the top's steps, to commit the partition views of this build
     - ``SIGNOFF PASS psync_track`` (29 passed), ``SIGNOFF PASS psync`` (32 passed); flat setup failed at slow (-0.305 ns, ``u_track3/scan_in[3]``) and the top's hold-buffer count failed; the chain was stopped at its antenna step
   * - top again
     - ``make`` steps ``flow-top-eco`` to ``antenna`` on that build from ``157f23c``, which adds the partition-input targets to the top's ECO stage
     - ``SIGNOFF PASS psync`` (32 passed); every own check passes but the top's hold-buffer count; ``make antenna`` passes (0 faults, none from 200 to 220)
   * - partition release
     - ``signoff run signoff/psync_track.toml --release -D run=main`` on that build from ``c1c2783``
     - ``SIGNOFF PASS psync_track``, 30 passed
   * - top release
     - ``signoff run signoff/psync.toml --release -D run=main`` on that build from ``c1c2783``
     - ``SIGNOFF PASS psync``, 33 passed

The runs are recorded in the run record *Antennas across macro edges*, and their figures in ``runs/signoff.csv``. The commits after ``157f23c`` change the recorded figures, the hand-off constraints, the pending list and documents.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup, slow
     - slack at least 0
     - partition +0.419 ns, top +0.831 ns, flat design +0.123 ns (+0.514 ns across the partition edges)
   * - hold, fast
     - slack at least 0
     - partition +0.072 ns, top +0.124 ns, flat design +0.045 ns (``func`` and ``shift``)
   * - insertion from the ``clk_core`` pin, slow, register and SRAM clock pins
     - 3.0 ns top, 5.1 ns partition
     - 2.902 ns top, 3.068 ns partition
   * - skew within a level, across the hierarchy, on crossing pairs, slow
     - 0.6, 0.8 and 0.8 ns
     - 0.211, 0.456 and 0.309 ns
   * - hold buffers
     - under 8% of cell area
     - 0.80% partition, 6.13% top; the top's count check fails (863 named, 832 in the flow logs)
   * - static drop per rail, both levels
     - 3%
     - ``VDD`` 0.0895% + 0.306% = 0.395%, ``VSS`` 0.086% + 0.272% = 0.358%
   * - DRC, LVS, antennas, routing
     - no marker
     - clean at both levels
   * - antennas on the top's GDS, partitions and SRAMs included
     - 200, up to 220 may stand
     - 0 faults, no ratio from 200 to 220
   * - partition utilization at start
     - 53% within 1 point
     - 53.76%
   * - power at the workload
     - none
     - 44.9 mW a partition, 185.8 mW the block
   * - coverage, lines and branches
     - 90%
     - top 99.13% and 98.43%, partition 99.16% and 99.01%
   * - mutants caught
     - none
     - top 29 of 30 and 18 of 20, partition 27 of 30 and 19 of 20

Hand-off files
--------------

The partition's abstract and timing views were written by ``make handoff-views`` in this build and committed before the top's sign-off, which compared them with the build's (``[[rebuilt]]``) and passed. The abstract is unchanged from release 1.5. The constraints were written by ``make handoff`` after the top's second sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``handoff/psync_track.lef``
     - ``a2afc25772369eebc9508df644df4edba0f8d10df2c6943c96132510e0a63e90``
   * - ``handoff/psync_track_slow.lib``
     - ``f5d4ca0ef93b0d6e89f5e8bf52399591ef3af1b68e63b85f34f74b4f722a2a7b``
   * - ``handoff/psync_track_typ.lib``
     - ``dfb7dcb1aad79e4869713d7f1de89eab9bc73c8d0548614b811e832427f55b8f``
   * - ``handoff/psync_track_fast.lib``
     - ``285947bc56686405bad1d8b67e496012779b852622b62ad2ebc43cc67e38fae0``
   * - ``handoff/psync_func.sdc``
     - ``b9660d115aeabc19df9d595c4730e91dc678d331260437dc3af21b5f1ff7e654``
   * - ``handoff/psync_shift.sdc``
     - ``75eaa132f2d3faa485b4cdb46424c4d60aa9e93e4f2d9974cd18f5573378aca6``

The layouts are rebuilt by ``make signoff`` and are not committed. Their figures are from the clean build, with the top's ECO stage of ``157f23c``:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - top GDS (``build/flow/main/psync/results/ihp-sg13g2/psync/eco/6_final.gds``)
     - 96,947,326
     - ``15b5773b064e78066279270940f71e7e695030aa4c60e910bf71dd5c95e0c4d5``
   * - flattened GDS (``build/flow/main/psync_flat.gds``)
     - 8,482,742,930
     - ``fd024f0fa9063ad3d6bfd357e4d725abf92ece7334db3e576c9aa7c128e54791``
   * - partition GDS (``build/flow/main/psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds``)
     - 63,321,908
     - ``054337ea838556d08111e7d3c1d76b5bea995edea0bacf53a283eb9ff9e191c4``
   * - top database (``.../psync/eco/6_final.odb``)
     - 65,882,907
     - ``a61b2ccab38dcca1088e65e2ca3fe34f5833bda174ef61fbe1c45768142df2e8``
   * - partition database (``.../psync_track/base/6_final.odb``)
     - 100,147,443
     - ``7bf926d205d1e905fed81df15c1a610086beaf9792f6652df733823cdd85b10b``
