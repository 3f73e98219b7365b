Runs
====

Each row is one flow run. Up to global placement, slack figures are at the slow corner (1.08 V, 125 C) with ideal clocks, before any timing repair, from the flow's stage gate. Rows of routed runs give the sign-off command's figures on extracted parasitics, worst over both modes and all corners unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS clk_core / clk_smp / clk_loop (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells (no buffers)
     - area
   * - ``run4`` (4 correlators)
     - working tree between ``6c8475c`` and ``7ff1108``, package at 4
     - ``psync_track``
     - global placement
     - -0.803 / +1.489 / -0.208
     - -99.6
     - not run
     - not run
     - not run
     - 48,182
     - 745,839 um2 cells, core 1,375 x 1,376 um
   * - ``run4`` (4 correlators)
     - as above
     - ``psync``
     - global placement
     - +1.759 / +1.450 / +1.686
     - 0
     - not run
     - not run
     - not run
     - 10,458 own
     - die 2,841 x 3,187 um
   * - ``main`` (3 correlators)
     - ``976e6c9``
     - ``psync_track``
     - global placement
     - +0.464 / +1.495 / +1.249
     - 0
     - not run
     - not run
     - not run
     - 38,782
     - 646,516 um2 cells, core 1,254 x 1,263 um
   * - ``main`` (3 correlators)
     - ``976e6c9``
     - ``psync``
     - global placement
     - +1.949 / +1.658 / +1.741
     - 0
     - not run
     - not run
     - not run
     - about 10,500 own
     - die 2,599 x 2,960 um, aspect 1.14
   * - ``keep-r1`` (first routed)
     - ``eed9b99``
     - ``psync_track``
     - GDS, full sign-off run
     - setup met in both modes at every corner
     - 0
     - -0.103 ns func (SRAM data pins), -0.973 ns shift (inputs)
     - 0 at global route
     - 0 router markers, DRC clean in the main and back-end decks
     - 46,802 placed (318 hold buffers after the tree, 28 at global route)
     - 761,016 um2 cells, 60.2% with the SRAMs

   * - ``main`` (second routed)
     - ``4f8e6a0``
     - ``psync_track``
     - GDS, full sign-off run
     - +0.112 ns (func, slow)
     - 0
     - +0.043 ns (func, fast)
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 47,003 placed
     - 763,637 um2 cells, 60.4% with the SRAMs
   * - ``r3``
     - ``07e9e14``
     - ``psync_track``
     - GDS, full sign-off run
     - +0.109 ns (func, slow)
     - 0
     - +0.041 ns
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 46,946 placed
     - 762,721 um2 cells, 60.3% with the SRAMs
   * - ``keep-top1`` (first routed top)
     - ``ac0dad4``
     - ``psync``
     - GDS, full sign-off run
     - +0.467 ns func slow; -4.118 ns shift
     - shift only
     - +0.016 ns func; -2.012 ns shift
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 14,597 placed, 10,444 logic
     - 192,756 um2 cells, die 2,599 x 2,960 um
   * - ``main`` (second routed top)
     - ``75c99f2``
     - ``psync``
     - GDS, full sign-off run
     - +0.340 ns (func, slow)
     - 0
     - +0.018 ns (fast)
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 14,588 placed, 10,444 logic
     - 192,423 um2 cells, die 2,599 x 2,960 um
   * - ``r4``
     - flow ``be63567``
     - ``psync_track``
     - GDS, full sign-off run (PASS)
     - +0.372 ns (func, slow)
     - 0
     - +0.054 ns (fast)
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 46,881 placed, 38,776 logic
     - 761,036 um2 cells, 60.2% with the SRAMs
   * - ``r4``
     - flow ``be63567``, partition ``r4``
     - ``psync``
     - GDS, full sign-off run
     - +0.385 ns (func, slow)
     - 0
     - -0.003 ns (fast, one SRAM data input)
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 14,517 placed, 10,444 logic
     - die 2,599 x 2,960 um
   * - ``r4``, variant ``eco``, first round
     - ``971c740``
     - ``psync``
     - engineering changes, full sign-off run (OPEN)
     - +0.385 ns (func, slow); flat -0.026 ns hold at fast
     - 0
     - +0.042 ns (fast)
     - incremental
     - 0 router markers, DRC and LVS clean
     - 14,521 placed
     - 191,677 um2 cells
   * - ``r4``, variant ``eco``
     - ``a040632``
     - ``psync``
     - engineering changes, full sign-off run (OPEN, port skew)
     - +0.378 ns (func, slow); flat +0.104 ns
     - 0
     - +0.042 ns (fast); flat +0.015 ns
     - incremental
     - 0 router markers, DRC and LVS clean
     - 14,521 placed
     - 191,671 um2 cells, die 2,599 x 2,960 um
   * - ``r6``
     - ``0b5e8ca``
     - ``psync_track``
     - full sign-off run (FAIL, DRC)
     - +0.351 ns (func, slow)
     - 0
     - +0.056 ns (fast)
     - 0
     - 485 M5.b markers at the new Metal5 straps' edges (run record *Partition grid on Metal5 and TopMetal1, and the drop from feed points*)
     - 41,501 synthesized
     - 761,750 um2 cells
   * - ``r6``
     - ``a1bd591`` to ``ebb7648``
     - ``psync``
     - routed, engineering-change stage tried (on partition ``r6``'s views; not signed off)
     - not judged
     - not judged
     - 8 hold targets under 0.02 ns found by the stage's own extraction, 0 after its change
     - 0 at global route
     - not judged
     - not counted
     - not counted
   * - ``r7``
     - ``1bfb35c``
     - ``psync_track``
     - full sign-off run, recorded (PASS)
     - +0.158 ns (func, slow)
     - 0
     - +0.043 ns (fast)
     - 0
     - 0 router markers, DRC and LVS clean
     - 41,501 synthesized
     - 761,830 um2 cells
   * - ``r7``, variant ``eco``
     - ``46585fd`` (ECO stage)
     - ``psync``
     - full sign-off run (OPEN, port skew; recorded)
     - +0.903 ns (func, slow); flat -0.279 ns
     - 0
     - +0.037 ns (fast); flat +0.004 ns
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 11,335 synthesized
     - 192,180 um2 cells, die 2,599 x 2,960 um
   * - ``make signoff``, clean checkout
     - ``bd9b245``
     - ``psync_track``
     - full sign-off run (PASS; same database as ``r7``)
     - +0.158 ns (func, slow)
     - 0
     - +0.043 ns (fast)
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 41,501 synthesized
     - 761,828 um2 cells
   * - ``make signoff``, clean checkout
     - ``bd9b245``
     - ``psync``
     - full sign-off run (FAIL, one SRAM output at 64.14 fF against 64)
     - +0.901 ns (func, slow); flat -0.178 ns
     - 0
     - +0.037 ns (fast); flat +0.020 ns
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 11,306 synthesized
     - 193,802 um2 cells
   * - ``make signoff``, clean checkout
     - ``829705d``
     - ``psync_track``
     - full sign-off run (PASS; same database as ``r7``)
     - +0.158 ns (func, slow)
     - 0
     - +0.043 ns (fast)
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 41,501 synthesized
     - 761,828 um2 cells
   * - ``make signoff``, clean checkout
     - ``829705d``
     - ``psync``
     - full sign-off run (PASS; recorded)
     - +1.113 ns (func, slow); flat -0.187 ns
     - 0
     - +0.039 ns (fast); flat +0.020 ns
     - 0 at global route
     - 0 router markers, DRC and LVS clean
     - 11,306 synthesized
     - 193,943 um2 cells
   * - ``exp`` (SRAM hold cells at the pins)
     - ``f898654`` (branch ``holdtrim``)
     - ``psync_track``
     - GDS; sign-off slack, clocks and electrical only
     - +0.346 ns (func, slow)
     - 0
     - +0.029 ns (fast)
     - 0 at global route
     - not run
     - 41,501 synthesized
     - not read
   * - ``make signoff``, clean checkout
     - ``3fe2498``
     - ``psync_track``
     - full sign-off run (FAIL: electrical, goals)
     - +0.359 ns (func, slow)
     - 0
     - +0.052 ns (fast)
     - 0 at global route
     - DRC and LVS clean
     - 41,881 synthesized
     - 768,441 um2 cells, die 1,274.40 x 1,277.64 um
   * - ``make signoff``, clean checkout
     - ``3fe2498``
     - ``psync``
     - full sign-off run (FAIL: slack, rebuilt, levels, goals)
     - +0.493 ns (func, slow); flat -0.056 ns
     - 0
     - -0.001 ns (fast); flat -0.018 ns
     - 0 at global route
     - DRC and LVS clean
     - 11,306 synthesized
     - 193,874 um2 cells

   * - ``make signoff``, clean checkout
     - ``34db9b8``
     - ``psync_track``
     - full sign-off run (PASS)
     - +0.034 ns (func, slow)
     - 0
     - +0.034 ns (fast)
     - 0 at global route
     - DRC and LVS clean
     - 41,881 synthesized
     - 765,708 um2 cells
   * - ``make signoff``, clean checkout
     - ``34db9b8``
     - ``psync``
     - ECO stage stopped (a target left after its one change); slack and flat timing after a second round by hand
     - +0.360 ns (func, slow); flat -0.401 ns
     - 0
     - +0.025 ns (fast); flat -0.018 ns (shift)
     - 0 at global route
     - not run
     - 11,306 synthesized
     - not read
   * - ``make signoff``, clean checkout
     - ``2a66fcb`` and ``c02dc0f``
     - ``psync_track``
     - full sign-off run (PASS; recorded; same database as ``34db9b8``)
     - +0.034 ns (func, slow)
     - 0
     - +0.034 ns (fast)
     - 0 at global route
     - DRC and LVS clean
     - 41,881 synthesized
     - 765,708 um2 cells
   * - ``make signoff``, clean checkout
     - ``2a66fcb`` and ``c02dc0f``
     - ``psync``
     - full sign-off run (PASS; recorded)
     - +0.405 ns (func, slow); flat -0.394 ns
     - 0
     - +0.094 ns (fast); flat -0.012 ns (shift)
     - 0 at global route
     - DRC and LVS clean
     - 11,306 synthesized
     - 195,264 um2 cells
   * - ``make signoff``, fresh clone (run record *Partition clock pins*)
     - ``a8a8f0e``
     - ``psync_track``
     - full sign-off run (FAIL: ``sdc``, the clock pins' driver; ``record``)
     - +0.466 ns (func, slow)
     - 0
     - +0.018 ns (fast)
     - 0 at global route
     - DRC and LVS clean
     - 41,881 synthesized
     - 765,111 um2 cells
   * - ``make signoff``, fresh clone (run record *Partition clock pins*)
     - ``a8a8f0e``
     - ``psync``
     - full sign-off run (FAIL: ``rebuilt``, ``levels``, ``record``, as the views were new)
     - +0.994 ns (func, slow); flat +0.193 ns
     - 0
     - +0.074 ns (fast); flat -0.012 ns (func and shift)
     - 0 at global route
     - DRC and LVS clean
     - 11,306 synthesized
     - 195,286 um2 cells
   * - ``make signoff``, clean checkout
     - ``ecce560``
     - both
     - full sign-off runs (PASS at both levels; same partition database as ``a8a8f0e``)
     - +0.466 ns partition, +0.994 ns top (func, slow); flat +0.193 ns
     - 0
     - +0.011 ns partition, +0.074 ns top (fast); flat -0.012 ns
     - 0 at global route
     - DRC and LVS clean
     - as ``a8a8f0e``
     - as ``a8a8f0e``
   * - ``make signoff``, fresh clone (run record *Partition clock pins*)
     - ``979b568`` (branch ``sram-room``)
     - both
     - full sign-off runs (FAIL: ``record`` at both levels, ``rebuilt`` and ``levels`` at the top)
     - +0.419 ns partition, +1.064 ns top (func, slow); flat +0.064 ns
     - 0
     - +0.021 ns partition, +0.104 ns top (fast); flat +0.001 ns
     - 0 at global route
     - DRC and LVS clean
     - 41,881 and 11,306 synthesized
     - 765,729 and 195,716 um2 cells
   * - ``make signoff``, clean checkout
     - ``9fe9620``
     - both
     - full sign-off runs (PASS at both levels; recorded; same partition database as ``979b568``)
     - +0.419 ns partition, +1.064 ns top (func, slow); flat +0.064 ns
     - 0
     - +0.021 ns partition, +0.104 ns top (fast); flat +0.001 ns
     - 0 at global route
     - DRC and LVS clean
     - 41,881 and 11,306 synthesized
     - 765,729 and 195,716 um2 cells
   * - ``make signoff``, clean checkout
     - ``e9692ef``
     - both
     - full sign-off runs (PASS at both levels); same partition and top base databases as ``9fe9620``
     - +0.419 ns partition, +1.064 ns top (func, slow); flat +0.064 ns
     - 0
     - +0.021 ns partition, +0.104 ns top (fast); flat +0.001 ns
     - 0 at global route
     - DRC and LVS clean
     - 41,881 and 11,306 synthesized
     - 765,729 and 195,716 um2 cells
   * - ``c5`` (run record *First synthesis count at five correlators*)
     - ``e9692ef`` with the sign-off configurations of ``b6e05fc``
     - ``psync_track`` at 5
     - routed (flow report only)
     - +0.28 ns (flow's final report, slow)
     - 0
     - not run
     - 0 at global route
     - 0 after detailed route
     - 63,842 synthesized, 59,717 at the outline step
     - 1,011,842 um2 cells at the outline step, core 1,568.16 x 1,580.04 um
   * - ``c5`` top trials (run record *Clock plan at five correlators*)
     - ``b6e05fc`` with changes in the top's clock scripts, not committed
     - ``psync`` at 5
     - clock tree (three trials), global route stopped (Metal5 clock layers), routed (Metal4 clock layers)
     - +0.525 ns (routed trial, sign-off timing only)
     - 0
     - +0.072 ns (routed trial)
     - overflow on clock nets with Metal5 to TopMetal1; 0 with Metal4 to TopMetal1
     - not run
     - as below
     - as below
   * - ``make signoff-c5``, clean checkout, with sign-off and own checks again from ``3e423da`` and ``9deea02`` (release notes *Release 1.3*)
     - ``b6e05fc``
     - both at 5
     - full sign-off runs (OPEN at both levels: ``size``); own checks fail ``clock-report``, ``flat-timing``, ``hold-buffers``
     - +0.012 ns partition, +0.665 ns top (slow); flat -0.469 ns
     - flat -28.710 ns
     - +0.013 ns partition, +0.070 ns top (fast); flat -0.016 ns
     - 0 at global route
     - DRC and LVS clean
     - 63,842 synthesized a partition
     - 1,195,898 and 218,918 um2 cells
   * - clean runs of the first three forms of the carrier mend (run record *Carrier wipe-off and reset mends*)
     - ``7a8e227``, ``494b3f7``, ``b3cd47c``, ``badf27e``
     - ``psync_track``
     - stopped at detailed route, clock tree and global route; ``badf27e`` failed global route (``GRT-0116``)
     - ``badf27e``: -0.515 ns after global route before repair, -0.384 ns after it (flow estimate)
     - not read
     - not run
     - ``badf27e``: over capacity after repair
     - not run
     - 877,656 (``7a8e227``), 805,260 (``b3cd47c``) and 800,913 (``badf27e``) um2 synthesized with the SRAMs
     - start 58.96% (``7a8e227``, outline script), 54.09% and 54.10% (utilization check's measure)
   * - ``make signoff``, clean checkout, partition with ``make flow-track-eco`` and its sign-off again from ``6e4f6af``
     - ``00d421d``
     - ``psync_track``
     - routed, sign-off run before and after the ECO stage
     - -0.549 ns before the ECO (9 endpoints, ``u_history/ready[2]`` to ``u_loop/dump_snapshot``); met after it
     - -2.338 ns before the ECO
     - met
     - 0 at global route
     - DRC and LVS clean
     - 802,297 um2 synthesized with the SRAMs
     - start 54.12% (utilization check's measure), 53.88% (outline script)
   * - same run
     - ``00d421d``
     - ``psync``
     - stopped at global route: 106 gcells over capacity at the channel's mouth after hold repair (``GRT-0116``); the same placement with the full routes allowed over capacity stopped in antenna repair (``GRT-0232``)
     - not read
     - not read
     - not run
     - 106 gcells
     - not run
     - not read
     - not read
   * - same build, top from global route on with the north hold cells moved, sign-off and own checks from ``ea5657b``
     - ``3ca7d7b``
     - ``psync``
     - full sign-off run (FAIL: ``gatesim``, synthesized top from one random start); own checks fail ``flat-timing``, ``clock-report``, ``utilization``
     - +0.599 ns top (slow); flat -0.212 ns (one endpoint, ``scan_in[17]`` to a chain's first register in ``u_track3``)
     - flat -0.212 ns
     - +0.078 ns top; flat +0.016 ns (fast)
     - 0 at global route
     - DRC and LVS clean
     - 11,413 synthesized
     - 197,722 um2 cells
   * - top rebuilt from synthesis on a copy of that build's partition, ``THREADS=6`` (run record *Sign-off of the mended build*)
     - ``b615106``
     - ``psync``
     - full sign-off run (FAIL: ``gatesim`` on a pending row that no longer failed, ``rebuilt`` and ``levels`` for want of the hand-off views and a partition run of that commit, ``record``); an earlier ``--only gatesim`` run on its synthesized top with the edge-only delay cell model failed from two random starts; own checks fail ``flat-timing``, ``hold-buffers`` (907 named, 899 in the logs), ``utilization``
     - +0.358 ns top (slow); flat -0.038 ns (``scan_in[5]`` to a chain's first register in ``u_track0``)
     - flat -0.038 ns
     - +0.107 ns top (fast); flat +0.016 ns
     - 0 at global route
     - DRC and LVS clean
     - 11,583 synthesized
     - 212,702 um2 cells
   * - ``make signoff``, clean checkout, top from ``cc70ce1``, top sign-off again from ``d6ffe5f`` (release notes *Release 1.4*)
     - ``b615106``
     - ``psync_track``
     - full sign-off run (PASS, 29 passed), ECO stage as in the run of ``00d421d``
     - +0.220 ns
     - 0
     - +0.040 ns
     - 0 at global route
     - DRC and LVS clean
     - 42,831 synthesized
     - 790,280 um2 cells, start 54.12%
   * - same run
     - ``cc70ce1``
     - ``psync``
     - full sign-off run (PASS, 32 passed, after a stale pending row was removed); own checks fail ``utilization`` alone
     - +0.610 ns top (slow); flat +0.002 ns
     - 0
     - +0.118 ns top; flat +0.016 ns (fast)
     - 0 at global route
     - DRC and LVS clean
     - 11,583 synthesized
     - 212,864 um2 cells
   * - ``make signoff``, clean checkout (run record *Wipe-off residue over closed windows*)
     - ``8c241b7``
     - ``psync_track``
     - full sign-off run (PASS, 29 passed); the ECO stage found nothing to change
     - +0.374 ns
     - 0
     - +0.079 ns
     - 0 at global route
     - DRC and LVS clean
     - 41,297 synthesized
     - 769,942 um2 cells, start 53.77%
   * - same run, top's ECO stage stopped on an antenna ratio, then ECO, sign-off and own checks from ``3ec779c``
     - ``8c241b7``
     - ``psync``
     - full sign-off run (PASS, 32 passed); own checks fail ``flat-timing`` and ``hold-buffers`` (876 named, 874 in the logs)
     - +1.049 ns top (slow); flat -0.169 ns (``u_capture/toggle`` to ``carrier_rate[31]`` in the partitions)
     - flat -1.224 ns
     - +0.086 ns top; flat +0.051 ns (fast)
     - 0 at global route
     - DRC and LVS clean
     - 11,583 synthesized
     - 211,804 um2 cells
   * - ``make signoff``, clean checkout, stopped after the partition's global route (run record *Wipe-off residue over closed windows*)
     - ``3369dff``
     - ``psync_track``
     - global route; flow estimate -0.115 ns on ``u_capture/toggle`` to a slave's ``code_rate[30]`` with 0.68 ns of uncertainty on the crossing
     - -0.115 ns (flow, with its margins)
     - 
     - +0.050 ns (flow)
     - 0 at global route
     - 
     - 
     - start 53.54%
   * - ``make signoff``, clean checkout, checkout moved to ``c8f3ceb`` before the top's steps (release notes *Release 1.5*)
     - ``e285a5b``
     - ``psync_track``
     - full sign-off run (PASS, 29 passed); the ECO stage found nothing to change
     - +0.446 ns
     - 0
     - +0.071 ns
     - 0 at global route
     - DRC and LVS clean
     - 41,310 synthesized
     - 768,008 um2 cells, start 53.76%
   * - same run
     - ``c8f3ceb``
     - ``psync``
     - full sign-off run (PASS, 32 passed); every own check passes, ``signoff: 12 passed, 0 failed``
     - +0.921 ns top (slow); flat +0.150 ns
     - 0
     - +0.069 ns top; flat +0.045 ns (fast)
     - 0 at global route
     - DRC and LVS clean
     - 11,583 synthesized
     - 212,221 um2 cells
   * - flow steps to the top's ECO stage, clean checkout (run record *Antennas across macro edges*)
     - ``afa6742``
     - ``psync``
     - routed top with the databases of release 1.5; ``make antenna`` on its GDS fails (``wire9398``, 327 summed to Metal4 against 200)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``make signoff``, clean checkout, checkout moved to ``a44753e`` before the top's steps (release notes *Release 1.6*)
     - ``b107804``
     - ``psync_track``
     - full sign-off run (PASS, 29 passed); 623 edge diodes; the ECO stage found nothing to change
     - +0.419 ns
     - 0
     - +0.072 ns
     - 0 at global route
     - DRC and LVS clean
     - 41,310 synthesized
     - 771,467 um2 cells, start 53.76%
   * - same run; flat setup failed (-0.305 ns, ``u_track3/scan_in[3]`` at a slew of 1.76 ns), then the top's ECO stage, sign-off and own checks again from ``157f23c``
     - ``b107804``
     - ``psync``
     - full sign-off run (PASS, 32 passed); 1,673 edge diodes; own checks pass but ``hold-buffers`` (863 named, 832 in the logs); ``make antenna`` 0 faults
     - +0.831 ns top (slow); flat +0.123 ns
     - 0
     - +0.124 ns top; flat +0.045 ns (fast)
     - 0 at global route
     - DRC and LVS clean
     - 11,583 synthesized
     - 219,303 um2 cells

The top's figures at global placement rest on the partition's early views, taken from its placed database, so they are estimates. The routed tops are timed on the routed partition's views, written one corner a session from sign-off's extracted parasitics. The SRAMs are timed by their kit Liberty at each corner.
