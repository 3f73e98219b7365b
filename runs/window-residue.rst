Wipe-off residue over closed windows
====================================

Cause
-----

The error feedback of release 1.4 chose each slave's wipe-off entry so that the entry angles summed to the NCO phases over every sample the slave took, window open or not. The accumulators add only the samples with the window open. With the NCO at phase 0 the entries alternate between 0 and 7 (+26.57 and -26.57 degrees) from each start and dump sample. A window of odd length L then holds one more sample of one of them, and when the windows start an even number of samples apart, as with a slave in every other slot, every window starts on the same entry. The excess adds up over the code period to about 26.57/L degrees of ``corr_carrier``.

The slave now holds the window bit of each sample it takes for the NCO step that follows (``advance_open`` in ``track_slave``). After an open sample the residue steps as before. After a closed one the target keeps its offset from the NCO phase (``wipe_offset``), so the residue is unchanged and the entry angles of the accumulated samples alone sum to the NCO phases. The residue still restarts at 0 on the start and dump samples. The model's ``wipe_entries`` takes the window of each sample and follows the same rule.

Before and after, in the model
------------------------------

A first form of the case ``carrier_windows`` (Testbench cases), with two slaves at NCO phase 0 (slave 0 from ``START`` 101, slave 14 from 2,002), run with its ``SLOT_LENGTH`` set from 5 to 25 in a scratch copy of the generator, at 3 correlators, seed 11. Each figure is the difference of a dump's ``meas_carrier`` from the angle of its accumulated prompt wiped off at the NCO phase itself, over the four dumps of the two slaves (degrees):

.. list-table::
   :header-rows: 1

   * - ``SLOT_LENGTH``
     - residue stepped on every sample
     - residue stepped on open samples
   * - 5
     - -5.97 to +6.03
     - -0.48 to +0.33
   * - 9
     - -3.47 to +3.46
     - -0.07 to +0.54
   * - 11
     - -2.01 to +2.11
     - -0.18 to +1.14
   * - 13
     - -2.48 to +2.46
     - -0.40 to +0.12
   * - 15
     - -2.17 to +2.10
     - -0.86 to +0.78
   * - 17 to 25
     - -1.51 to +1.46
     - -0.65 to +0.51

What remains after the change is not the wipe-off's mean angle. With the stream's Gaussian noise removed the same runs give -0.61 to +0.66 degree at 5, 11 and 15, and with the second slave removed as well -0.18 to +0.15 degree. The alternating entries rotate the noise, the requantization error and the other slave's signal by +26.57 and -26.57 degrees in turn, where the exact rotation is by 0, so these differ from the exact prompt by up to about a degree (1.14 degrees at ``SLOT_LENGTH`` 11 for one slave). The case runs at ``SLOT_LENGTH`` 5, where the change shows most.

The model self-test adds the same window pattern at lengths 5, 9, 13 and 25 and six still NCO phases, which the rule that steps on every sample fails by up to 5.71 degrees, and it now checks every count of accumulated samples from 260 to a code period from residue 0, 0.877 degree at worst (within 0.88).

Area
----

The partition's outline is fixed at RTL freeze, and the floorplan check in CI holds its start utilization to 53% within 1 point (outline script's measure, flow synthesis of each form, ``make flow-ci``):

.. list-table::
   :header-rows: 1

   * - form
     - cells
     - cell area with scan twins
     - start utilization
   * - release 1.4 (``ac70e4f``, clean run of ``b615106``)
     - 39,918
     - 660,732 um2
     - 53.88%
   * - a second adder and a 12-bit subtraction for the closed-window target (``ead687a``)
     - 40,659
     - 667,438 um2
     - 54.31%, CI floorplan check fails
   * - one 10-bit subtraction with a selected subtrahend for both offsets
     - 40,208
     - 663,072 um2
     - 54.03%, fails
   * - the same, and one pair of rate sums per correlator (``8c241b7``)
     - 38,675
     - 655,305 um2
     - 53.54%

Both offsets that the next target takes, the entry's angle against the target after an open sample and the target against the NCO phase after a closed one, lie within -302 to 301, so the third form forms either in one 10-bit subtraction. A slave loads its rates only in the ``clk_core`` cycle that serves it, and the two slaves of a correlator are served in different cycles, so in the fourth form each pair shares one ``CODE_BASE`` + offset and one ``CARRIER_BASE`` + offset sum, selected by ``first_cycle``. That recovers 7,767 um2 and leaves the function as it was (the bench passes on the same cases). At five correlators the check on the floorplan gives 54.04% for the second form and 53.40% for the fourth.

Checks on the previous RTL
--------------------------

``make bench`` on the previous RTL (``ac70e4f``) with the regenerated cases fails every case with partly open windows, and ``carrier_windows`` with the correction of slave 1 (NCO at phase 0) 1,092 LSB (6.0 degrees) from the model and that of slave 14 (turning NCO) 58 LSB::

    BENCH CHECK FAILED at 2107570000 ns, core cycle 280262, sample 140125: correction of slave 1 is {code 003613, carrier 5b88, freq fff7fc}, expected {003613, 5fcc, 000000} (dump at sample 140098)
    BENCH CHECK FAILED at 2136086000 ns, core cycle 284054, sample 142021: correction of slave 14 is {code 03e993, carrier f7c8, freq 000048}, expected {03e993, f78e, 000052} (dump at sample 141993)

A read-only review of the change found two wrong forms of the rule that the first form of the case (both slaves even, NCOs at phase 0, slave 0's restart sample with its window open) could not tell from the built one: a closed sample that holds the target itself, and an odd slave that steps on the next sample's window. With the case as it is now (slave 1 from ``START`` 107, a closed slot, and partition 2's NCO turning), each of them changes the case's corrections in a scratch copy of the model, and the rule that steps on every sample is refused by the generator at +5.70 degrees.

On the RTL of ``8c241b7`` with the cases of ``df53d77`` both levels pass the bench and coverage (``make bench``, ``make bench-track``), and ``make bench-sizes`` passes at 4 and 5.

Clean run of ``8c241b7``
------------------------

``make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``8c241b7`` with an empty build folder, from 20:07 UTC. The checkout was moved to ``df53d77`` during the partition's routing, which changes the generator and the cases of ``carrier_windows`` but no file that the flow reads, so the partition's sign-off ran the current case.

The partition routed with no overflow (29.3% of the resources used), its ECO stage found no setup endpoint under 0.35 ns and changed nothing, and its sign-off passed (``SIGNOFF PASS psync_track``, 29 passed; setup +0.374 ns, hold +0.079 ns). The top's ECO stage stopped on an antenna ratio after rerouting the nets it had changed::

    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 1 net violations.
    Error: eco.tcl, 244 eco: antenna violations remain

The net was ``net8828`` into ``place8382/A``, with a Metal2 cumulative ratio of 210.54 against 200. Both ECO stages now repair and route again up to five times, as the flow's own detailed routing stage does (``3ec779c``); the top's stage then needed two rounds. The partition's views of this build were committed (``7458395``), and the top's sign-off, hand-off, flattened GDS and own checks ran from ``3ec779c`` on this build. The top ends ``SIGNOFF PASS psync`` (32 passed; setup +1.049 ns, hold +0.086 ns), and the own checks fail twice::

    hold_buffers: FAIL psync: 876 hold buffers, 13479.2 of 211804.0 um2, 6.36% (limit under 8.0%), flow logs report 874 inserted; more hold<N> instances than the flow inserted
    flat_timing: FAIL func slow: setup WNS -0.169 TNS -1.224 ns (8 failing, limit 0.0), hold WNS 0.240 TNS 0.000 ns (0 failing, limit 0.0), across partitions setup 0.758 hold 0.697 ns

The hold-buffer count is the log undercount of the specification (Verification, Hold-buffer count); the cells are 6.36% of the top's cell area against 8%. The eight flat misses run from ``u_capture/toggle`` (``clk_smp``) through ``first_cycle``'s buffer tree and a pair's rate sum into a slave's ``carrier_rate[31]``. The partition alone times them with more than 0.43 ns to spare, but the top brings ``clk_smp`` to the partition pins 0.355 ns after ``clk_core`` (1.720 against 1.365 ns at ``u_track0``), and the derates on the top's part of both trees take the rest::

    u_track0/u_capture/toggle$_DFF_PN0_/CLK         3.086   (clk_smp)
    u_track0/place13975/X (sg13g2_buf_1)     0.444   5.284
    u_track0/place13974/X (sg13g2_buf_2)     0.373   5.656
    u_track0/place13972/X (sg13g2_buf_1)     0.354   6.011
    u_track0/gen_slave[5].u_slave/carrier_rate[31]$_DFFE_PN0P_/CLK   2.633 (clk_core, one period later)
    -0.169   slack (VIOLATED)

The tree's stages are the placement's ``buf_1`` and ``buf_2``, which repair had no reason to size with 0.2 ns of flow margin on the crossing. The partition's flow now keeps 0.45 ns on ``clk_smp`` to ``clk_core`` (``3369dff``, 0.68 ns of uncertainty in all; its commit message says 0.65 ns in error). Every other own check passed on this build: utilization 53.77% at the floorplan, clock report (top 2.964 ns, partition 3.100 ns at slow, skews 0.192, 0.331 and 0.286 ns), flat hold (+0.051 ns at fast), the delay cell, divider, four-state reset and scan simulations.

The pair select
---------------

A clean run of ``3369dff``, with 0.45 ns of flow margin on that crossing, was stopped after the partition's global route. Repair had sized ``first_cycle``'s tree up to ``sg13g2_buf_8`` and ``buf_16`` stages, but the flow's estimate still read -0.115 ns on ``u_capture/toggle`` to ``gen_slave[4].u_slave/code_rate[30]`` with that margin, about 6.65 ns from the launching clock pin through the exclusive OR, the tree and the 32-bit sum, so the flattened design would still have missed. The pair's select is now ``after_first`` (``e285a5b``), a ``clk_core`` register that holds ``first_cycle`` of the cycle before, so the path starts at a ``clk_core`` register with no gate ahead of the select (specification, *Slaves*, for why it selects the served slave in every cycle with a valid sample). At global placement, ideal clocks and no repair, the worst ``clk_core`` setup slack went from +0.017 ns (``8c241b7``, on the select path with 0.43 ns of uncertainty on the crossing) to +0.252 ns (``e285a5b``, with the 0.68 ns of ``3369dff``).

Checks of the changed arithmetic
--------------------------------

Scratch copies outside the repository checked the two changes that claim to leave the function as it was:

- The one-subtraction form of the target update equals the form of ``ead687a`` for every 12-bit target and ``carrier_phase[31:20]`` with the target within -512 to 511 of the phase (an exhaustive C program). Outside that range the two differ, and the range is never left: Yosys ``sat -tempinduct`` on a copy of ``track_slave`` proves the target's offset from the phase within -302 to 301 at induction length 1, and fails for a bound of -200.
- The rate registers of ``psync_track`` of ``8c241b7`` (select ``first_cycle``) were proved equal to those of ``ead687a`` with Yosys ``equiv_simple -seq 2``, every other matched register assumed equal, and a Verilator run of both side by side from random configuration, windows, epochs, pin resets, ``div_sync`` edges and test-mode spells compared them over 201,138 rate loads in 8 runs of 50 million ``clk_core`` cycles at 3 correlators and 2 runs of 30 million at 4 and 5, with no mismatch; the select swapped gave 431,919.
- For ``e285a5b`` (select ``after_first``) the same side-by-side run gave no mismatch over 42,920 loads in 4 runs of 30 million cycles that follow the start-up sequence after each test-mode spell, and none in functional mode in 6 more runs; the select swapped gave 656 mismatching loads. In test mode both clocks run on ``scan_clk``, every cycle is a first cycle, and an even slave that loads takes the odd slave's offsets, 1 to 8 times a run; the specification requires the start-up sequence, with its resets, after ``test_mode`` returns to 0. Yosys proved all 384 rate register bits with ``equiv_induct -set-assumes -seq 2`` under the assumption that ``after_first`` differs from ``first_cycle`` whenever a sample is valid (0 without it, 0 with the select swapped). That assumption is argued in the specification (*Slaves*) and seen in simulation, not proved.

Clean run of ``e285a5b``
------------------------

``make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``e285a5b`` with an empty build folder, from 22:20 UTC; the checkout was moved to ``c8f3ceb`` before the top's steps, so that the partition views of this build were committed for the top's ``[[rebuilt]]`` check. It ends ``signoff: 12 passed, 0 failed`` at 23:46 UTC: ``SIGNOFF PASS psync_track`` (29 passed), ``SIGNOFF PASS psync`` (32 passed) and every own check passes. The partition's ECO stage changed nothing, and the top's buffered one load. The flat setup now ends on a slave's code NCO, not on the rate sums::

    flat_timing: PASS func slow: setup WNS 0.150 TNS 0.000 ns (0 failing, limit 0.0), hold WNS 0.232 TNS 0.000 ns (0 failing, limit 0.0), across partitions setup 0.576 hold 0.610 ns
    0.150 Startpoint: u_track0/gen_slave[2].u_slave/code_rate[1]$_DFFE_PN0P_ | Endpoint: u_track0/gen_slave[2].u_slave/g2[0]$_DFFE_PN0P_

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (clean run of ``b615106``)
     - clean run of ``8c241b7``
     - clean run of ``e285a5b``
   * - partition start utilization (own check)
     - 54.12%
     - 53.77%
     - 53.76%
   * - setup: partition, top, flat (slow)
     - +0.220, +0.610, +0.002 ns
     - +0.374, +1.049, -0.169 ns
     - +0.446, +0.921, +0.150 ns
   * - hold: partition, top, flat (fast)
     - +0.040, +0.118, +0.016 ns
     - +0.079, +0.086, +0.051 ns
     - +0.071, +0.069, +0.045 ns
   * - insertion, top and partition (slow)
     - 2.940, 3.118 ns
     - 2.964, 3.100 ns
     - 2.873, 3.027 ns
   * - hold buffers, partition and top
     - 1.05%, 6.33%
     - 0.72%, 6.36% (count check failed)
     - 0.80%, 6.04%
   * - power, partition and block
     - 48.2, 198.7 mW
     - 44.8, 185.2 mW
     - 45.0, 185.7 mW

The release runs on this build (``signoff run ... --release -D run=main``) first ran from ``918ad2c`` and failed ``record`` at both levels, because ``runs/signoff.csv`` in that checkout still held the figures of release 1.4, and ``levels`` at the top::

    fail psync_track: build/signoff/psync_track/report.json says PASS, but changed since: rtl/track_capture.sv, rtl/psync_track.sv

``918ad2c`` changed comments in those two files. The partition's sign-off ran again on the build from ``3fce95e``, with the new figures recorded (``SIGNOFF PASS psync_track``, 29 passed), and both release runs after it.
