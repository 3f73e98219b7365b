Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below was shown with a failing case, and the specification now carries the fix. The last column names the bench run or flow run that covers it; a finding whose cover has not run yet says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The combiner history (32 slaves x 8 epochs x 128 bits) is 1,024 words of 32 bits, and a partition history (512 words) fills its whole 9-bit window. At 5 correlators the histories alone take the 12-bit register space.
     - high
     - Both histories are reached through an auto-incrementing index register and a data register. The slot table stays direct, and partition windows hold registers only.
     - bench run ``workload`` checks the register map and bench run ``backpressure`` reads every history entry through the index and data registers
   * - R2
     - A Gold code of 2^n - 1 chips does not repeat every 1 ms at 10.23 Mchip/s, so dumps would come ten times too often.
     - medium
     - The code is 10,230 chips long, from two 14-stage registers (see case S3 below).
     - bench run ``workload`` checks every dump against the model, whose code sequence is checked by the model's own test
   * - R3
     - A throughput figure that counts window-gated updates reads about 100/N percent for a slave pulsing in one slot of N.
     - medium
     - ``SLOTS_SERVED`` counts correlator slots served on valid samples, window open or not.
     - bench run ``workload`` prints ``FIGURE slave_update_pct``; the top limits require 100
   * - R4
     - The control processor does not share the dividers. Timed from the ``clk_core`` pin, a request launched before a ``clk_loop`` edge has 7.5 ns against a 16.5 ns input delay, and every north input needs about 3 ns of hold delay.
     - medium
     - ``clk_loop`` is forwarded on ``clk_loop_out`` as a generated clock, and the register port is timed against that pin.
     - every bench run drives the register port from ``clk_loop_out``; sign-off timing in ``func``
   * - R5
     - A register read of a partition history entry can meet the port A write of the same entry, and the 2P macro has no conflict handling.
     - medium
     - The read is held one ``clk_loop`` cycle on an address match with port A.
     - bench run ``collisions``
   * - R6
     - A second ``div_sync`` while running can reload the counter mid-period, giving a 15 ns ``clk_loop`` period or a fixed-length pulse taken twice.
     - high
     - ``div_sync`` is edge-detected, a phase move only stretches periods and resets the ``clk_smp`` and ``clk_loop`` domains, and every handshake between clocks is a four-phase handshake of levels.
     - bench run ``div_sync`` in each of the four counter phases during traffic; ``make divider-sim`` and ``divider-sim-netlist`` check the stretch on RTL and the routed top netlist
   * - R7
     - ``corr_ready`` held low for over 1 ms fills the correction pipeline and stops every loop update.
     - medium
     - ``track_loop`` never waits on ``meas_ready``; each slave's measurement slot keeps its newest value, and the combiner drops and counts corrections it cannot deliver.
     - bench run ``backpressure`` (``corr_ready`` low for over 2 ms)
   * - R8
     - SRAMs hold X after reset in four-state simulation, so an unwritten slot table gives X windows and X outputs, and after ``rst_loop_n`` alone the combiner uses stale history.
     - medium
     - The scheduler enable resets to 0 and applies at a master epoch; the combiner keeps per-slave valid-epoch counts in flip-flops.
     - bench run ``resets``; ``make reset-sim`` and ``reset-sim-netlist`` find no control output unknown after reset, on RTL and the routed netlists
   * - R9
     - Gating the accumulator clocks by the window alone gives no edge at a dump strobe outside the window.
     - low
     - The gate enable is "window open or dump strobe", and the dump goes into an ungated register.
     - bench run ``backpressure`` places every code epoch outside its slave's window, after a code period with the window open (the case generator refuses the case otherwise), and compares the records read from the partition histories and every delivered correction with the model
   * - R10
     - Balanced like any sink, the divider flops would push divided top sinks to about 4.75 ns, over the 3.0 ns cap.
     - high
     - The divider counter and the ``div_sync`` flops are clock-source flops, clocked from the trunk end and left out of balancing. R13 and R15 later moved the ``div_sync`` flops and the ``window`` counter onto the balanced tree, so that only the divider counter remains.
     - ``make clock-report`` on the routed design leaves the six clock-source flops out and reports them apart; top sinks reach at most 2.563 ns at the slow corner
   * - R11
     - Top sinks at 2.6 ns plus 0.3 ns spread, with the 5% late derate, reach 3.05 ns.
     - medium
     - Insertion is measured with the late derate, and sinks are built to 2.5 ns (top) and 2.8 ns (partition) within 0.2 ns.
     - ``make clock-report`` at both corners in the clean ``make signoff`` of commit ``9fe9620``: 2.895 ns top and 3.140 ns partition sinks at the slow corner, within the caps; skew 0.275 ns within a level, 0.357 ns across the hierarchy (``clk_smp``, the largest) and 0.231 ns on crossing pairs at slow (0.164, 0.187 and 0.107 ns at fast). Release 1.1 missed across the hierarchy on ``clk_smp`` at 0.825 ns, for the cause in R17
   * - R12
     - The channel carries 128 north nets, and only 230 um of the partition edge faces open band.
     - low
     - 128 nets at about 75% of the channel's tracks, and the partition pins in the open 230 um.
     - floorplan check in CI; the top's global route has no overflow, with Metal2 at 26% (run record *Top to GDS, first sign-off run*)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two slaves that share a correlator reach their code epochs in the same sample. With one record register per correlator, the second dump overwrites the first, and with all eight slaves dumping in one sample three of four records are lost.
     - high
     - Each slave has its own record register and pending flag, drained through port A one record per ``clk_core`` cycle, lowest slave first.
     - bench run ``collisions`` has every slave of a partition dump in one sample
   * - S2
     - The plan fixed only that the first rises of both divided clocks coincide, not on which ``clk_core`` edge, so a neighbouring divider could restart one edge apart and run in antiphase.
     - high
     - Both divided clocks rise on the fourth ``clk_core`` edge after the one that samples ``div_sync`` high, after a move too, and the counter only stretches.
     - bench run ``div_sync`` checks the edge against ``clk_loop_out``; ``make divider-sim-netlist`` checks it on the routed top netlist
   * - S3
     - Two 13-stage registers repeat after 8,191 chips and cannot be truncated to 10,230; the repeat gives a 20% false correlation peak.
     - medium
     - Two 14-stage registers with stated polynomials, start states and restart rule.
     - model self-test (periods 16,383) and bench run ``workload``
   * - S4
     - A 64-bit record cannot hold six 20-bit accumulator values, and no scaling was defined, so weak signals read as 0 or strong ones saturate.
     - medium
     - Six 10-bit mantissas with a shared 4-bit exponent chosen at each dump.
     - bench run ``collisions`` covers exponents 0 to 6
   * - S5
     - A 64-bit history record (or 128-bit combiner entry) read as 32-bit words can mix two dumps when the unit writes it between the reads.
     - medium
     - A word 0 read copies the whole entry into a holding register that serves the other words.
     - bench run ``collisions``

Findings from the routed runs
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - The ``div_sync`` capture flops were clock-source flops at the trunk end, so they sat on the ``div_sync`` port path. The mean ``clk_core`` arrival over port registers then fell about 1 ns ahead of the balanced tree, and the reset synchronizer's first stage read 0.876 ns off that mean against 0.5 ns (top sign-off of run ``r4``, clocks check, slow corner). The ``div_sync`` budget counted from the same skewed mean.
     - high
     - ``div_sync`` enters one register on the balanced ``clk_core`` tree, and the clock-source flops take its edge from there. The E4 rule is unchanged, because the edge detect uses the port register and its delayed copy, as before.
     - ``make divider-sim`` and ``make divider-sim-netlist`` pass on top run ``r7``. The top sign-off clocks check on run ``r7`` passes at typical and fast; at slow the port register still reads 0.613 ns off the mean against 0.5 ns, for the cause in R15
   * - R14
     - ``CORRELATORS`` is accepted from 3 to 5, but at 5 the partition register blocks overlap, 320 records overflow the 256-word histories and the slave fields, and 40 slaves overflow the combiner ID.
     - medium
     - Every width, the register map and the history depth derive from ``CORRELATORS``. At 5 the partition histories are 2P 512x32 and the combiner's 1P 512x64. At 3 the logic is unchanged.
     - bench at 3, and at 4 and 5 on four short cases each (``make bench-sizes``); the synthesized netlists at 3 compared (run record *CORRELATORS over 3 to 5: the logic at 3 unchanged*)
   * - R15
     - After R13 the mean ``clk_core`` arrival that the clocks check holds port registers to still took in four clock-source flops: the divider counter ``phase`` and the ``window`` counter, at 0.51 ns (midway between early and late, slow corner), against ten balanced top sinks at 2.68 ns. The mean fell to 2.068 ns and ``sync_capture`` read 0.613 ns off it against 0.5 ns (top sign-off of run ``r7``, clocks check, slow corner). The check leaves out macros and clock dividers; it counts the ``phase`` flops, whose outputs reach the clock only through the muxes that carry the generated clocks. The sinks that this run's ``sta.tsv`` lists account for that mean.
     - high
     - ``window`` is clocked from the balanced ``clk_core`` tree. The counter reads it through ``window & ~test_mode``, since ``window`` runs on ``scan_clk`` in test mode. ``phase`` is then the only clock-source register. It stays at the trunk end, so that ``clk_smp`` and ``clk_loop`` leave ``psync_clkgen`` with ``clk_core``. The ``window`` to ``phase`` path runs from a late clock to an early one, like the ``sync_previous`` path, with about 4 ns of setup room at slow. The cycle behaviour is unchanged.
     - ``make divider-sim`` on RTL, which the divider fault still fails; in the clean ``make signoff`` of commit ``829705d`` the top sign-off clocks check passes at every corner (``clk_core`` 0.305 ns at slow, 0.191 ns typical, 0.129 ns fast) and ``make divider-sim-netlist`` passes on the routed top (run record *make signoff from a clean checkout*)
   * - R16
     - A ``rst_core_n`` release alone that meets a master epoch sample starts the slaves wrongly. The capture's ``toggle_core`` was cleared by ``rst_core_n`` while its ``clk_smp`` twin ran on, so the first ``clk_core`` cycle after the release served the wrong half of the slaves, and an odd slave could step twice on one sample while an even one missed the epoch. A slave whose start sample fell on the first edge after the release also took it with its code registers at their reset values, because the start states load only on an edge at which the slave is idle.
     - medium
     - ``toggle_core`` is cleared by ``rst_smp_n`` with ``toggle``, and an idle slave presents the chips of its start states. The specification (Resets) states which slaves take the epoch sample for a release in either ``clk_core`` cycle of it.
     - partition bench run ``track_core_release``, which fails on each of the two faults (21 and 4 failed checks) and passes on the fixed RTL
   * - R17
     - The partition's constraints drive every input with an ``sg13g2_buf_4``, the specification's port driver. On the ``clk_core`` pin, whose net carries the first buffers of a 3,400-sink tree, that cell took about 0.28 ns at slow, while the top drives the pin from an ``sg13g2_buf_16`` beside it. The partition's flow balanced ``clk_smp`` and ``clk_loop`` to that longer ``clk_core``, so in the flattened design the divided trees ended late: ``msample[13]`` (``clk_smp``) to a slave's ``code_rate[28]`` (``clk_core``) read -0.394 ns at slow where the partition alone read +0.034 ns, and ``clk_smp`` skew across the hierarchy read 0.825 ns (clean ``make signoff`` of ``2a66fcb``). A short STA session on that routed partition with ``sg13g2_buf_16`` on the clock pins read the path at -0.37 ns.
     - high
     - The flow's constraints give the partition's clock pins the top's ``sg13g2_buf_16``, and its clock crossings 0.2 ns more setup and 0.1 ns more hold uncertainty for the divided clocks' unshared path at the top; sign-off keeps the specification's driver. The SRAM data pins' delay cells count 0.3 ns of setup each instead of 0.5 ns, for the flat hold at the history SRAMs that the first run of the change showed (run record *Partition clock pins: the flow's driver and the flat misses*).
     - clean ``make signoff`` of ``9fe9620``: flat timing +0.064 ns setup at slow and +0.001 ns hold at fast; ``make clock-report`` 0.357 ns across the hierarchy at slow

Derivative review
-----------------

The plan for the derivative at five correlators (specification, *Derivative at five correlators*) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The released top tree was built to 2.5 ns and its latest sink came out at 2.895 ns, 0.395 ns above its target. With top sinks near 2.2 to 2.6 ns, the 0.8 ns cap across the hierarchy holds partition sinks to about 3.0 ns, while the trunk 260 to 335 um longer and the partition tree's reach of 1,980 um add 0.17 to 0.34 ns, so the skew across the hierarchy reads 0.97 to 1.14 ns. The 5.1 ns partition cap never binds.
     - high
     - The released targets stay (top sinks at 2.5 ns and partition sinks at 2.8 ns within 0.2 ns, slow). The reach is paid for in the trunk (0.25 ns over about 1,750 um on TopMetal1 with sized drivers) and in the partition (1.7 ns). The trunk is confirmed at both corners on a trial placement before the outlines are fixed, and partition sinks are judged against the earliest top sink plus 0.8 ns.
     - not closed. ``make clock-report CORRELATORS=5`` on the clean build of ``b6e05fc``: 2.819 ns top and 3.932 ns partition sinks at slow, within the caps, but 1.318 ns across the hierarchy and 0.892 ns on a crossing pair; every figure passes at fast (0.639 ns across the hierarchy). The trunk read 0.735 ns at slow on the trial placement against the 0.25 ns budget, and four flow attempts did not bring it down (run record *Clock plan at five correlators*); the plan's TopMetal1 trunk is not built yet
   * - D2
     - The area increment of the plan (+99,000 um2 for +9,400 cells, 10.5 um2 a cell) is below the released average of 16.7 um2 a cell, at which the partition is about 960,000 um2 and 1,543 um square and the die about 3,146 x 3,630 um.
     - low
     - Both estimates are carried, the outline is fixed from the first synthesis at five correlators, and the clock budget is sized for the larger one.
     - first synthesis at five correlators (run record *First synthesis count at five correlators and the derivative's outlines*): 59,717 cells of 1,011,842 um2, above both estimates; partition 1,583.52 x 1,595.16 um and die 3,227.04 x 3,738.42 um (aspect 1.16)
   * - D3
     - ``res_window`` is ``2*CORRELATORS`` bits wide, so each partition gains four pins and the hub drives 40 window nets in place of 24, and the partition's pin script and abstract change.
     - low
     - The plan lists the partition port widths that follow ``CORRELATORS``; the top ports are unchanged.
     - ``make check-floorplan CORRELATORS=5`` and, in CI, ``make check-floorplan-early-c5``, which hold the ten ``res_window`` pins and every other pin on the band-facing edge; the derivative's partition has 204 pins from x 1,372.80 to 1,573.44 um

Review of the measurement and reset mends
-----------------------------------------

The changes to the carrier measurement, the ``rst_smp_n`` behaviour, the phase-move reset and the delay cell model (specification, *Slaves*, *Loop unit*, *Resets*, *Divider and div_sync*, *Test clocks*) were reviewed in the same way, against the requirements and the RTL. The carrier measurement was then a sum of wipe-off errors divided by their count in the loop unit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A noiseless carrier that the NCO tracks, turning 0.2 degree in a code period of 66,495 samples from 89.85 to 90.05 degrees, puts 50,374 samples in octant 1 (error about +4,808) and 16,121 in octant 2 (about -4,828). The mean gives ``c`` = 2,481 while the CORDIC reads 2,619.1, so ``phase`` is 138 units (0.76 degree) where it should be 0, against a stated bound of 0.2 degree.
     - medium
     - The error sum and count were replaced by a choice of the table entry that follows the NCO phase (C7 gives its final form), which also costs about 80,000 um2 less in a partition (the sum, count and divider took 14% of its cell area). The remaining error is at most 0.88 degree for a still carrier, the bound the specification gives.
     - specification, *Correlators* and *Combiner*; bench run ``nominal`` with carriers that do not turn
   * - C2
     - After ``rst_smp_n`` alone a slave restarts at the next master epoch and skips one dump, and its next correction's ``corr_freq`` spans two epochs (600 in place of 300 in the case worked). The first loop update after the restart also takes the NCO's restart at phase 0 as a phase error. The same holds after ``rst_core_n`` or an ``ENABLE`` cleared and set.
     - medium
     - None in this change: ``corr_freq`` is the change since the slave's previous valid epoch, as specified, and the behaviour equals that of ``rst_core_n``. A first-dump flag that restarts the epoch count would be a new feature.
     - listed in the specification's Verification section
   * - C3
     - ``CODE_BASE`` = 0x13000000 gives a code period of 137,836 samples, so the 17-bit error count wraps to 6,764, the quotient saturates and ``phase`` is 26.6 degrees off.
     - low
     - None needed after the change of C1: the wipe-off keeps no count.
     - specification, *Correlators*
   * - C4
     - In shift mode ``phase_copy`` takes scan data while the divider keeps running, so after scan the copy can differ from the counter, and a ``div_sync`` edge that moves nothing can assert the divided resets.
     - low
     - The start-up sequence is repeated after ``test_mode`` returns to 0. Since C13 the counter follows the copy from the first ``clk_core`` edge, so after scan the two hold the same count; the sequence still sets the phase.
     - specification, *Divider and div_sync*
   * - C5
     - With the kit's Verilog flip-flop models (user-defined primitives at zero delay), a ``clk_core`` register still takes a ``clk_smp`` register's new value at a common edge, because those outputs change before the delay cell's one-step update.
     - low
     - The specification names the condition: flip-flop models that update on the same step, as in RTL and in the sign-off command's netlist simulation; the own netlist simulations put 100 ps on flip-flop outputs and on the delay cell.
     - specification, *Test clocks*; ``make divider-sim-netlist``
   * - C6
     - A code period with the window closed on every sample gives a zero prompt, which the CORDIC turns into 18,182, and with ``LOOP_EN`` set the carrier frequency runs off by that each epoch. The change defines ``c`` = 0 for a count of 0 but does not stop it.
     - low
     - None in this change; it predates it. A slave must be given a window in every code period while its loop is enabled.
     - listed in the specification's Verification section
   * - C7
     - The first replacement dithered the entry with a threshold from the sample's ``stamp[7:0]`` in reversed bit order. A carrier at a rate of 0x10000000 (a sixteenth of the sample rate) repeats its phase every 16 samples, so each phase meets only a sixteenth of the thresholds, and ``theta`` read 11.25 degrees off in every window; an eighth and a thirty-second of the sample rate gave 4.5 and 5.6 degrees.
     - medium
     - Error feedback: each slave keeps the target of its next sample, its NCO phase less the residue of its previous entry, the entry is the target's top three bits, and the residue becomes the entry's angle less that target. The wipe-off angles then add up to the NCO phases within half a gap for any rate; a carrier at a sixteenth of the sample rate reads within 0.53 degree.
     - specification, *Correlators*; bench run ``nominal`` with a carrier at 0x10000000
   * - C8
     - With the dither, a window of 260 samples read up to 1.07 degrees off for a still carrier, and one of 4 samples (the least ``SLOT_LENGTH``) 13.9 degrees, because the thresholds even out only over whole blocks of 256 samples.
     - medium
     - Error feedback spreads the error over any run of samples: about 1 degree at most over a window of 260 samples. A window of a few samples in a code period still reads up to half a gap off, which the specification's bound leaves out.
     - specification, *Correlators*
   * - C9
     - The reference model and the cases still held the error sum of the first form, so the bench compared the RTL with a model that no longer described it.
     - high
     - The model takes the entry rule of the specification, and every case was generated again at 3, 4 and 5 correlators.
     - ``make model-test``, bench runs at both levels and at every size
   * - C10
     - The still slaves of ``nominal`` keep their NCO at phase 0, where the entry alternates between 0 and 7 whatever the rule's other branches do, so the check reaches only part of the rule.
     - low
     - Bench cases with NCO phases away from 0, a carrier at 0x10000000 and a window of 260 samples.
     - bench run ``nominal``
   * - C11
     - Mixing two entries up to 53.13 degrees apart costs up to 0.97 dB of correlation at a still NCO phase (0.49 dB on average), where a fixed entry cost none, and the code discriminator's gain varies with it between 1.0 and 0.80.
     - low
     - Stated in the specification; it is the price of a wipe-off that follows the NCO with the table's small multipliers.
     - specification, *Correlators*

Findings from the sign-off of the mended build
----------------------------------------------

Sign-off's gate-level run of the mended build (build of commit ``00d421d``) failed from one random start, and the divider was read again against the specification while its cause was sought.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C12
     - Synthesis maps a plain buffer in ``u_canceller`` to ``sg13g2_dlygate4sd2_1``, the cell that the project models as one scheduling step, and its input there stays constant after reset. The model followed only its input's edges, so in a two-state simulation the output kept its random initial value and set eight bits of the canceller's error terms: sign-off's gate-level run of the synthesized top failed ``div_sync``, ``nominal`` and ``history_wait`` from the third random start (build of ``00d421d``), and from the first and third (build of ``b615106``), while every start of the RTL passed.
     - high (sign-off)
     - The model also takes its input's value once at the start of simulation (specification, *Test clocks*). The same gate-level run then passed every start on the synthesized top of ``b615106``.
     - ``make delay-cell-sim`` and its planted fault ``delay_cell_edges_only`` in the top's sign-off run
   * - C13
     - The divider counter and its copy on the balanced tree had no reset and each stepped from its own value, so they could power up with different counts and keep them until the first ``div_sync`` reloaded both. That ``div_sync`` was judged on the copy: a counter at 3 after E0 with the copy elsewhere asserted both divided resets without a move, and a real move with the copy at 3 asserted none.
     - medium
     - The counter forms its next count from the copy (specification, *Divider and div_sync*), so the two agree after every ``clk_core`` edge from the first on.
     - ``make divider-sim``, which starts the RTL from a counter and copy 2 apart and judges the domain resets at every ``div_sync``; on the RTL of ``5eb060f`` it fails with the resets asserted at a counter of 3

Findings after release 1.4
--------------------------

The carrier measurement of release 1.4 was worked through windows shorter than a slot of 260 samples, against the specification's *Combiner* bound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C14
     - Two still carriers with the NCO at phase 0, ``SLOT_LENGTH`` 5 and a window in every other slot. The residue stepped on every sample, but only the open ones are accumulated, so each window of five started on entry 0 and held three of entry 0 and two of entry 7. ``corr_carrier`` read 4.3 to 6.0 degrees from the accumulated prompt wiped off at the NCO phase itself, against about 1 degree, and at worst 0.8 to 3.5 degrees at the other odd lengths up to 25 (model, one seed).
     - medium
     - The residue steps only on samples with the window open, and the target follows the NCO with the residue unchanged on the others (specification, *Correlators*, run record *Wipe-off residue over closed windows*).
     - bench run ``carrier_windows``, which fails on the RTL of ``ac70e4f``; the model self-test's windows in every other slot
