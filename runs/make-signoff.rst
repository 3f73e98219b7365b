``make signoff`` from a clean checkout
======================================

``make signoff NUM_CORES=8 THREADS=6`` ran once on a fresh clone of commit ``2723c4c`` with an empty build folder, from 07:54 UTC; it had ended by 12:08 UTC. It rebuilt the partition to GDS (3,943 s), ran its sign-off command, wrote its routed views, built the top to GDS (2,421 s), ran the top's sign-off command, then the project's own physical checks and simulations. Its last line::

    failed: signoff-top own-physical
    signoff: 5 passed, 2 failed

What each step reported:

- Partition: ``SIGNOFF OPEN psync_track``, 27 checks passed; open only ``electrical`` under its pending row (the scan-out port buffers, which that commit's stitching still lost in placement). Its databases matched partition run ``r3`` through the clock tree (same ``4_1_cts`` checksum at 8 threads).
- Top: ``SIGNOFF FAIL psync``, 26 passed; failed ``record`` (36 excepted endpoints against 30 recorded); open ``clocks`` (``clk_core`` port skew 0.808 ns), ``electrical`` (scan-out port buffers; ``scan_out_gate_2`` 372 fF against 300 in shift; ``output644`` 321.5 fF against 300) and ``levels`` (the partition run is OPEN).
- Own checks: utilization PASS (53.22% at floorplan, aspect 1.139, channel 39.84 um); hold-buffers FAIL at the partition on its own consistency test (386 instances named ``hold<N>`` against 327 that the logs report; 0.83% of cell area) and PASS at the top (5.93%); clock-report FAIL at slow (hierarchy 1.428 ns, crossing pairs 0.996 ns), PASS at fast and for the partition alone; flat-timing FAIL (func slow setup -0.580 ns, hold -0.446 ns).
- Simulations: all six PASS (divider and four-state reset on RTL and netlist, scan shift through 4 and 20 chains).

The hold-buffer count mismatch is not explained yet; on partition run ``r4`` the same check passed with equal counts (364 and 364). The fixes that later runs made (scan-out buffers, the top's clock pins, the partition GDS path at the top) are not in this run; it was not repeated at a later commit.
