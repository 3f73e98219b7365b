Partition run r7 and top run r7
===============================

Run ``r7`` rebuilt both levels on the closure changes: the ``div_sync`` port register on the balanced ``clk_core`` tree (review finding R13), the partition's ``clk_loop`` balance buffer ``sg13g2_buf_8`` in place of ``sg13g2_buf_2``, Metal5 straps across the whole partition (run record *Partition grid on Metal5 and TopMetal1, and the drop from feed points*), margins at the band SRAM pins after the top's global route, and an ECO stage that finds its own targets. The partition is ``flow-track-gds`` at 6 threads; the top is ``flow-top-gds`` and ``flow-top-eco`` at 7.

Partition
---------

The partition's tree step now balances all three clocks at both corners (placement estimates, ``4_1_cts.log``)::

    clock balance: clk_core slow 1.603 fast 0.730
    clock balance: clk_smp slow 1.508 fast 0.671
    clock balance: clk_loop slow 1.595 fast 0.722

In run ``r4``, with an ``sg13g2_buf_2`` driving the 130 fF ``clk_loop`` port net, ``clk_loop`` ended 0.40 ns after ``clk_core`` at slow and 0.11 ns at fast. Sign-off's mean arrivals at the port registers of run ``r7`` are within 0.07 ns of each other at slow (``clk_core`` 1.536, ``clk_smp`` 1.542, ``clk_loop`` 1.604 ns) and at fast (0.660, 0.690, 0.723 ns).

The first sign-off run of ``r7`` failed only ``record``, since setup moved from +0.372 to +0.158 ns; the second, with ``--record``, ended ``SIGNOFF PASS psync_track: 29 passed``. Worst paths by mode and corner, from its ``slack`` check:

==============  ======  ==========  ==========================================================================================
check           mode    corner      worst path
==============  ======  ==========  ==========================================================================================
setup           func    slow        +0.158 ns, ``u_history/pending[4]`` to ``u_history/u_memory_low/u_sram/B_MEN``
setup           func    fast        +2.960 ns, ``scan_lockup_0/Q`` to ``u_capture/sample_window[1]/SCD``
hold            func    slow        +0.212 ns, ``res_epoch`` to ``u_capture/reference[16]/D``
hold            func    fast        +0.043 ns, ``gen_correlator[0].u_correlator/accumulator[95]`` to ``raw[93]/SCD``
setup           shift   slow        +22.511 ns, ``scan_lockup_1/Q`` to ``u_loop/x[0]/SCD``
hold            shift   fast        +0.043 ns, as in ``func``
==============  ======  ==========  ==========================================================================================

The drop, fed where the top's TopMetal2 straps cross the TopMetal1 pins, is 0.115% on ``VDD`` and 0.084% on ``VSS`` (limit 2.0%). DRC, LVS, antennas and routing are clean. Power at the workload is 44.5 mW.

Top
---

The top was built on the partition's routed views of run ``r7``, written one corner a session from the partition sign-off's parasitics. Two runs of its global-route stage stopped before the one that passed. After the stock antenna repair (1 diode, then 59), the stage had no global route left to estimate from::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

That repair runs on the stage's last incremental route, which may end over capacity. It is now skipped (``SKIP_ANTENNA_REPAIR``); the post-route hook repairs after its own full route and routes the design once more after the diodes.

The new margins at the band SRAM pins (``flow/psync/macro_pins.tcl``) then put in their cells on global-route parasitics::

    macro pins: 69 delay cells at SRAM inputs, 17 buffers at SRAM outputs

The ECO stage now runs in three sessions (find, change, check) on its own extraction. On top run ``r6`` it found 8 hold targets under 0.02 ns and mended them with one delay cell each; on run ``r7`` it found no hold target. Its first pass on ``r7`` held ``test_mode`` at 0 as the flow does, which left the scan-out gates unjudged, and the sign-off run failed ``electrical`` in shift (``scan_out_gate_0/X 364.7 fF (at most 300)``). The stage now judges capacitance and slew with ``test_mode`` free::

    eco: find: 0 hold targets, 1 electrical targets
    eco: sg13g2_buf_4 eco_load_0 after scan_out_gate_0/X
    eco: check: 0 hold targets, 0 electrical targets

The top's sign-off run, with ``--record``, ended ``SIGNOFF OPEN psync (not signed off): 31 passed; open: clocks``. Worst paths:

==============  ======  ==========  ======================================================================================
check           mode    corner      worst path
==============  ======  ==========  ======================================================================================
setup           func    slow        +0.903 ns, ``scan_in[2]`` to ``u_combiner/entry_mref[7]/SCD``
setup           func    fast        +2.704 ns, ``div_sync`` to ``u_clkgen/sync_capture/D``
hold            func    slow        +0.233 ns, ``u_combiner/entry_code[19]`` to ``u_combiner/u_memory_low/u_sram/A_DIN[40]``
hold            func    fast        +0.037 ns, ``u_combiner/entry_mref[9]`` to ``u_combiner/u_memory_low/u_sram/A_DIN[53]``
setup           shift   slow        +1.656 ns, ``div_sync`` to ``u_clkgen/sync_capture/D``
hold            shift   fast        +0.037 ns, as in ``func``
==============  ======  ==========  ======================================================================================

The open item is the ``clk_core`` port skew at slow: ``u_clkgen/sync_capture$_DFF_P_/CLK at 2.681, mean 2.068`` (0.613 ns against 0.5 ns). Typical (0.386 ns) and fast (0.262 ns) pass. Before the ``div_sync`` fix the same item read 0.876 ns at slow and failed at typical too (top run ``r4``). The mean equals the arrival at the partitions' ``clk_core`` pins, whose sinks lie 1.28 ns further on through the timing view, so the check leaves a window of 0.02 ns for a top register that also keeps the skew across the hierarchy within 0.8 ns. It stays in ``signoff/pending``.

The drop, fed at both ends of the 49 TopMetal2 straps of each net, is 0.303% on ``VDD`` and 0.270% on ``VSS`` (limit 1.0%); with the partition's 0.115% and 0.084% each rail stays under 0.42% of the 3%. DRC, LVS, antennas and routing are clean, and power at the workload is 183.7 mW.

Own checks
----------

``make clock-report`` (flat design, extracted parasitics, 5% late derate), latest sink of each group in ns:

==========  ===========  ===========  ================  ================
clock       top, slow    top, fast    partition, slow   partition, fast
==========  ===========  ===========  ================  ================
clk_core    2.842        1.202        3.391             1.501
clk_smp     2.746        1.163        3.283             1.431
clk_loop    2.730        1.172        3.331             1.471
==========  ===========  ===========  ================  ================

Skew within a level is 0.241 ns, across the hierarchy 0.775 ns (``clk_loop``) and on crossing pairs 0.283 ns at slow (0.142, 0.382 and 0.153 ns at fast), all within their targets. Run ``r4`` had 0.757 ns across the hierarchy at slow.

``make flat-timing`` passes hold in both modes at both corners (worst +0.004 ns, ``func`` fast; run ``r4`` had +0.017 ns after its clock-pad change) and setup everywhere but ``func`` at slow::

    flat_timing: FAIL func slow: setup WNS -0.279 TNS -1.705 ns (8 failing, limit 0.0), hold WNS 0.185 TNS 0.000 ns

The paths listed run from ``u_history/pending[4]`` on ``clk_core`` to the lower history SRAM's ``B_MEN`` on ``clk_loop`` in three partitions. In the flat design the launching register's clock arrives at 3.341 ns and the SRAM's ``B_CLK`` at 2.759 ns. The partition balanced its three trees (1.603, 1.508 and 1.595 ns above) with ``sg13g2_buf_4`` driving its clock ports, while its timing view, written without a driving cell, gives ``clk_core`` 1.282 ns and ``clk_loop`` 1.616 ns of internal latency; the top, which drives the pins with ``sg13g2_buf_16``, delays the ``clk_core`` pins by the difference, and the SRAMs' port B clock pins, 0.33 to 0.54 ns ahead of the partition's ``clk_loop`` registers, fall 0.58 ns before the launch. The fix belongs to the partition: balance with the drive that the top gives, and bring the SRAM clock pins to the register arrival. It was not made in this run.

``make hold-buffers`` passes the partition (375 and 375) and fails the top's count check (615 named against 608 in the logs), since ``repair_timing`` prints its hold table every tenth iteration; the share, 5.16%, is within 8%. ``make utilization`` and all six simulations pass.
