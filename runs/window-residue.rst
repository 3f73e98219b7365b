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
