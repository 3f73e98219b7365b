Top to GDS, first sign-off run
==============================

Run ``main`` at commit ``ac0dad4`` took the top from synthesis to GDS on the routed partition's views (partition run ``main`` at ``4f8e6a0``, views from sign-off's extracted parasitics), 8 threads. A development run on the partition's early views had settled the tree, the channel's routing and the antenna scheme before it. This database is kept as ``keep-top1``.

Clock tree
----------

The tree builder balances every sink it sees. With the divider's clock-source flops and the partition clock pins on the tree, it inserted 184 delay buffers on ``clk_core`` and took insertion to about 10 ns. The top's tree script therefore holds those pins off the tree while it is built, puts the clock-source flops back at the trunk's end beside the ``clk_core`` delay cell, gives each partition pin a buffer of its own, and pads each branch to its target. The targets were 2.6 ns for top sinks and 2.8 ns less the view's internal latency for partition pins::

    clock: repaired clk_core source sinks 6, arrival 0.590 to 0.590, mean 0.590, spread 0.000 ns
    clock: repaired clk_core top sinks 8, arrival 2.582 to 2.588, mean 2.584, spread 0.006 ns
    clock: repaired clk_core u_track0/clk_core at 1.610, internal 1.267, sinks at 2.877 ns
    clock: repaired clk_smp top sinks 341, arrival 2.396 to 2.694, mean 2.573, spread 0.298 ns
    clock: repaired clk_smp u_track0/clk_smp at 1.625, internal 1.773, sinks at 3.398 ns
    clock: repaired clk_loop top sinks 627, arrival 2.388 to 2.515, mean 2.488, spread 0.127 ns
    clock: repaired clk_loop u_track0/clk_loop at 1.950, internal 1.666, sinks at 3.616 ns

These are placement estimates at the slow corner. The ``clk_smp`` and ``clk_loop`` partition pins arrive 0.5 and 0.8 ns after their targets, because the divided roots start a divider stage late and the partition's padded divided trees are 0.4 to 0.5 ns longer than its ``clk_core`` tree once extracted. Partition sinks of the divided clocks therefore land 0.8 to 1.1 ns after the top's, over the 0.8 ns allowed across the hierarchy. The partition's next run estimates its clock wires on Metal4, so that its padding matches the routed ``clk_core`` tree.

Routing
-------

Global routing had no overflow, and the channel's 128 north nets fitted once Metal2 and Metal3 kept 70% of their tracks::

    Metal2          166556         42757           25.67%             0 /  0 /  0
    Metal3          225371         59648           26.47%             0 /  0 /  0
    TopMetal1        33263          1563            4.70%             0 /  0 /  0

Every partition input and every gate that a partition drives got an antenna diode before global routing. Repair with 30% margin after global routing then went from 54 violations through jumpers and diodes to none. Detailed routing took 25 minutes, and the repair after it found 30 more, which routed clean::

    [INFO GRT-0012] Found 28 antenna violations.
    [INFO GRT-0015] Inserted 28 diodes.
    [INFO DRT-0199]   Number of violations = 0.

Hold repair added 493 buffers after the tree and 107 at global route.

Sign-off
--------

Setup and hold passed in ``func`` at every corner, and so did LVS (with the partition's GDS), routing, antennas, the grid, the drop, gate-level simulation and equivalence. The failures, each fixed for the next run:

- Port budgets of the north ports (``div_sync``, ``scan_*``) and of every port in ``shift`` were read against the mean register arrival, while the plan counts them from the pins. They now count from the pins.
- ``shift`` had 48 to 70 inputs missing hold by up to 2.0 ns against a 0 ns minimum, and the divider's ``clk_core`` reached scan registers' functional inputs on ``scan_clk`` with a setup miss of 4.1 ns. The tester now changes its inputs 5 to 10 ns after the ``scan_clk`` edge, and the divider's crossing into ``scan_clk`` is bounded by one ``clk_core`` period without a hold check, since shift never selects those inputs.
- The 16 scan outputs that come from the partitions were unconstrained, because the partition's views were written with ``test_mode`` at 0 and so had no arcs to ``scan_out``. The views now leave ``test_mode`` and ``scan_en`` free.
- The top's own four scan outputs were driven by the stitching's AND gates (slew 3.2 ns, 511 fF), and a scheduler SRAM pin broke its slew and capacitance limits. Stitching now buffers each scan output, and the top buffers 30% and 40% below the capacitance and slew limits.
- The lockup latches, the constant top bit of ``corr_slave`` and the reset synchronizers' crossings had no entry in the configuration.

Second run
----------

Run ``main`` at commit ``75c99f2`` took the top again from floorplan to GDS with those fixes, on the same routed partition and its views written again with ``test_mode`` and ``scan_en`` free. A first attempt at ``07e9e14`` was stopped at global route: with the partitions' ``scan_en`` pins now timed, hold repair spent ten minutes on them without progress::

      140 |       0 |       0 |            0 |    +0.0% |  -0.759 | -38.892 | u_track2/scan_en

``scan_en`` changes only between shift bursts and no sign-off mode times it, so the flow's constraints leave its hold out of repair. The tree came out as before (slow corner, placement estimate), with hold repair adding 586 buffers after the tree and 105 at global route, and detailed routing took 28 minutes::

    clock: repaired clk_core top sinks 8, arrival 2.595 to 2.602, mean 2.598, spread 0.007 ns
    clock: repaired clk_smp top sinks 341, arrival 2.391 to 2.592, mean 2.530, spread 0.201 ns
    clock: repaired clk_loop top sinks 627, arrival 2.401 to 2.538, mean 2.503, spread 0.137 ns

Sign-off then passed setup and hold in both modes at every corner. What still failed, and the fix where there is one:

- The buffer that stitching puts between each chain's test_mode gate and its port was removed by repair, so four ports met logic, and one gate drove 370 fF in shift. Stitching now marks the buffer ``dont_touch``; this is not yet run.
- A port buffer (``output749``) drove 627 fF against 600 fF at the slow corner.
- The ``clk_core`` port register on the reset path (the first stage of the ``rst_core_n`` synchronizer, at 2.42 ns) was 0.81 ns from the mean ``clk_core`` arrival, which the divider's clock-source flops at 0.59 ns pull down. The configuration now names all six clock-source flops as offset registers; this is not yet run.
- The crossing entry for the partitions' scan outputs matched nothing once the views carried their arcs, and has been removed.

The top's GDS holds the partition's GDS as a cell. ``make flat-gds`` flattens every level, SRAM and standard cell into one top cell (124,949,504 shapes from this run; the first top's took 3 minutes 50 seconds and 5.2 GB); the script fails on a referenced cell that has no layout.

.. image:: images/psync_routed.png
   :width: 450

Trial runs on partition run ``r3``
-----------------------------------

The top was then built on the routed views of partition run ``r3`` (written from that run's sign-off extraction) to try a new tree script before the partition's next run ended. Its first tree kept the old structure, and the trace of the clock paths in the flat design of run ``main`` (extracted, slow) had shown where ``clk_loop`` lost its time: each clock mux drove its tree's roots directly, and the ``clk_loop`` mux (``sg13g2_mux2_2``) carried four ``sg13g2_buf_16`` inputs and 60 fF of wire::

    == u_clkgen/u_smp_mux/u_cell X arr 1.190075 slew 0.127331 net clock_smp
    == u_clkgen/u_loop_mux/u_cell X arr 1.443240 slew 0.429950 net net643
    u_track0/clk_core at 1.512, u_track0/clk_smp at 1.556, u_track0/clk_loop at 1.925

The tree script now puts a third buffer beside each mux for the top tree's roots, so that the mux drives three buffer inputs and no long wire, and it brings each partition's three pins in so that the partition's sinks of all three clocks end together: at 2.8 ns, or where the latest pin already ends with its view's latency, since the tree can only be delayed. With the ``clk_loop`` pin 0.24 ns earlier than before, the partitions' sinks end at 3.41 ns (placement estimate, slow), and the top sinks aim at 2.8 ns so that the skew across the hierarchy stays within 0.8 ns. A port buffer more than 500 um from its port is made ``sg13g2_buf_4``, for the coupling that extraction found on those wires. A first attempt at that, ``repair_design -max_wire_length 800``, did nothing: the tool raised the length to its own minimum (``RSZ-0058 Using max wire length 1471um``).

Global routing of the trial then failed three times in the stage's incremental route after hold repair, though the full route before it had no overflow::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report named gcells with no capacity at the partitions' edges and in the die's 10 um margin west of ``u_track0``, crossed by north-port nets (``reg_wdata``, ``reg_addr``, ``scan_clk``) that the incremental router had sent around the partition. In this trial, repair at global route spent 700 iterations on the flow-only ``scan_en`` paths (1.25 ns short) before 89 hold buffers; 4_cts.odb had the same cells in the north channel as run ``main`` (258 against 248). Giving Metal2 and Metal3 85% of their tracks did not help and was taken back. Running the repair in the post-route hook instead failed at once (``EST-0104 inconsistent parasitics state`` from ``repair_design`` on global-route parasitics). The flow now lets the stage's incremental routes end over capacity and routes the whole design again in the post-route hook, which must end without overflow. In this trial the full route then failed too (47 gcells over, demand 200,244 against 155,437 before repair), after the stage's own antenna repair had run for 15 minutes on the congested route; the trial was stopped there. In run ``r4`` below, the incremental route ended without congestion and the full route with none.

Run ``r4``
----------

Run ``r4`` took the top from synthesis to GDS on the routed views of partition run ``r4`` (views written one corner a session from that run's extraction), 4 threads to global route and 6 after. The tree (placement estimate, slow)::

    clock: partition sinks of every clock to end at 3.430 ns
    clock: repaired clk_core top sinks 8, arrival 2.774 to 2.782, mean 2.777, spread 0.008 ns
    clock: repaired clk_core u_track0/clk_core at 2.169, internal 1.273, sinks at 3.441 ns
    clock: repaired clk_smp top sinks 341, arrival 2.696 to 2.953, mean 2.844, spread 0.257 ns
    clock: repaired clk_smp u_track0/clk_smp at 1.945, internal 1.485, sinks at 3.431 ns
    clock: repaired clk_loop top sinks 627, arrival 2.789 to 2.935, mean 2.907, spread 0.145 ns
    clock: repaired clk_loop u_track0/clk_loop at 1.700, internal 1.678, sinks at 3.378 ns

Global routing ended without overflow both in the stage's incremental route after repair (49 hold buffers) and in the full route of the post-route hook; detailed routing ended with no marker and no antenna violation.

Its first sign-off run (``-j 8``) was stopped before DRC ended, once LVS showed that the top's GDS held the partition GDS of run ``main``: the top's configuration named that path outright. It now follows the run's views folder, and the GDS was merged again with the partition of run ``r4``. What that first run reported otherwise, against the top of run ``main``:

- setup passed; hold missed by 0.003 ns at fast in both modes on one SRAM data input (``u_combiner/u_memory_low/u_sram/A_DIN[35]``);
- the scan-out port buffers and the port-buffer capacitance passed; a scheduler SRAM output (``A_DOUT[17]``) drove 67.77 fF against its 64 fF;
- ``clk_core`` port skew 0.873 ns (slow), the reset synchronizer's first stage against a mean that the clock-source flops pull down;
- the pending row for the port buffers matched nothing and was removed.

The second sign-off run (``-j 10``), on the merged GDS, ended ``SIGNOFF FAIL psync``, 26 passed: DRC and LVS clean, ``levels`` passed against the partition's PASS run; failed ``slack`` (the same 0.003 ns hold miss, whose pending row was added after the run started) and the pending row for ``levels`` (nothing failed under it, so it was removed); open ``clocks`` (port skew) and ``electrical`` (the SRAM output). The own checks (flat timing, clock report) were not run on this top.

.. image:: images/psync_routed.png
   :width: 450

Engineering changes on run ``r4``
---------------------------------

The misses of the second sign-off run were mended on the routed database by a scripted stage, ``flow/psync/eco.tcl`` (``make flow-top-eco``). It copies the base variant's ``6_final.odb`` and SDC into the variant ``eco``, makes its edits with the cells already placed locked, legalises only the new cells, destroys the wires of each net whose pins changed, routes them incrementally (``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route``), places fill, and writes ``6_1_fill.odb``; the flow's own final report and GDS merge then make the variant's ``6_final`` files. Sign-off, the own checks, the simulations and ``make flat-gds`` read the variant ``eco``.

First round (commit ``971c740``): an ``sg13g2_dlygate4sd1_1`` just ahead of each of the combiner SRAM inputs ``A_DIN[35]``, ``[33]`` and ``[38]`` (hold slack -0.003, +0.016 and +0.021 ns at fast against the SRAM's 0.375 ns hold time; each path has 7 ns or more of setup slack), and an ``sg13g2_buf_4`` beside the scheduler SRAM's ``A_DOUT[17]`` to take its 67.77 fF wire. Detailed routing of the touched nets ran four iterations on 8 threads (98, 75, 75, then 0 violations; 12 minutes), with no antenna violation. Its sign-off run (``-j 10``, recorded)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    OPEN  clocks       14 of 16 items passed
    PASS  drc          3 of 3 items passed, 1802 s
    PASS  lvs          12 of 12 items passed, 1156 s
    SIGNOFF OPEN psync (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, faults, record

Setup +0.385 ns (func, slow, the ``div_sync`` input), hold +0.042 ns, 182.4 mW. The open item is the ``clk_core`` port skew (0.873 ns at slow), whose ``tool:`` row was tried again with this run and still applies.

The own checks on that state (``make own-physical``): utilization, hold buffers (4.82% at the top, 566 counted, the three ECO delay cells among them) and the clock report passed (skew across the hierarchy 0.774 ns at slow against 0.8; crossing pairs 0.230 ns). Flat timing passed at slow in both modes (setup +0.170 ns, hold +0.099 ns) and missed hold at fast::

    flat_timing: FAIL func fast: ... hold WNS -0.026 TNS -0.313 ns (23 failing, limit 0.0)
    flat_timing: FAIL shift fast: ... hold WNS -0.030 TNS -0.392 ns (25 failing, limit 0.0)

Two faults of the flat check itself came out on the way. Its SDC session had found the port budgets' reference pins by the mean ``clk_core`` arrival of the flattened design, which takes in the partitions' registers and put the reference inside a partition at 3.46 ns: the ``div_sync`` input then missed setup by 0.332 ns, where the top's sign-off, which reads the partitions as macros, has +0.385 ns. The flat session now takes the reference pins that the top's sign-off chose, from that run's ``sta.tsv`` (``PORT_REFERENCES`` in ``psync.sdc``). With that change no timing update fell between the flat session's two reads of the parasitics any more, and the second read slowed the partitions' cells by about a tenth (``u_track0``'s ``clk_loop`` tree 0.80 ns from its pin, against 0.64 ns before and at most 0.71 ns in the partition's view); the flat session now reads its parasitics once, after the SDC.

The remaining misses are inside the partitions, from ``clk_loop`` to ``clk_core`` registers (``u_loop/ready_taken`` to ``u_history/ready``)::

    0.067    0.605 ^ u_track0_clk_loop_buffer5206/X (sg13g2_buf_16)
    0.121    0.726 ^ u_track0/clk_loop_balance_016671/X (sg13g2_buf_2)
    ...
    0.001    1.245 ^ u_track0/u_loop/ready_taken[2]$_DFFE_PN0P_/CLK
    ...
    0.099    0.563 ^ clk_core_track_delay_05224/X (sg13g2_dlygate4sd1_1)
    ...
    0.003    1.526 ^ u_track0/u_history/ready[2]$_DFF_PN0_/CLK
           -0.025   slack (VIOLATED)

The top delays each partition's ``clk_core`` pin so that the partition's sinks of all three clocks end together at slow, where the partition's views put its ``clk_loop`` tree 0.40 ns and its ``clk_smp`` tree 0.21 ns longer than its ``clk_core`` tree (maximum ``clock_tree_path``, 1.678, 1.485 and 1.273 ns). At fast those differences are 0.11 and 0.02 ns (0.714, 0.624 and 0.603 ns), so the pad that the top gives ``clk_core`` leaves the partitions' ``clk_core`` sinks after their ``clk_loop`` sinks there; the partition timed alone, with its pins together, sees the opposite. The longer ``clk_loop`` tree comes from the partition's balance buffer, an ``sg13g2_buf_2`` driving 130 fF. In the flat session of the same extraction, with the pad's ``sg13g2_dlygate4sd1_1`` replaced by an ``sg13g2_buf_2`` (``replace_cell``), hold at fast went to +0.018 ns (func) and +0.014 ns (shift) with no miss, and setup at slow from +0.170 to +0.102 ns.

Second round (commit ``a040632``): the same edits, and the pad's delay cell replaced by an ``sg13g2_buf_2``.
Its detailed routing took six iterations (105, 82, 85, 3, 3, then 0 violations) on 8 threads, the whole stage 22 minutes, with no antenna violation. Its sign-off run (``-j 12``, recorded)::

    PASS  electrical   19 of 19 items passed, 157 s
    PASS  slack        36 of 36 items passed, 159 s
    OPEN  clocks       14 of 16 items passed, 206 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.87576 ns (at most 0.5), u_clkgen/u_core_reset/stage_first$_DFF_PN0_/CLK at 2.623, mean 1.747; 1 of 1 port registers over [open: tool: ...]
    PASS  lvs          12 of 12 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1622 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN psync (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, faults, record

Setup +0.378 ns (func, slow, ``div_sync``), hold +0.042 ns (fast, a combiner SRAM data input), 182.4 mW, cell area 191,671 um2. The own checks on it (``make own-physical``, ``make own-simulation``) all passed::

    clock_report: PASS flat slow: insertion top 2.895 ns (limit 3.0), partition 3.527 ns (limit 5.1); skew in a level 0.217 ns (limit 0.6), across the hierarchy 0.757 ns (limit 0.8), crossing pairs 0.303 ns (limit 0.8, 128750 pairs)
    clock_report: PASS flat fast: insertion top 1.227 ns (limit 3.0), partition 1.510 ns (limit 5.1); skew in a level 0.121 ns (limit 0.6), across the hierarchy 0.336 ns (limit 0.8), crossing pairs 0.123 ns (limit 0.8, 128750 pairs)
    flat_timing: PASS func slow: setup WNS 0.104 TNS 0.000 ns (0 failing, limit 0.0), hold WNS 0.099 TNS 0.000 ns (0 failing, limit 0.0), across partitions setup 0.738 hold 0.652 ns
    flat_timing: PASS func fast: setup WNS 2.085 TNS 0.000 ns (0 failing, limit 0.0), hold WNS 0.017 TNS 0.000 ns (0 failing, limit 0.0), across partitions setup 2.932 hold 0.175 ns
    flat_timing: PASS shift slow: setup WNS 2.435 TNS 0.000 ns (0 failing, limit 0.0), hold WNS 0.099 TNS 0.000 ns (0 failing, limit 0.0), across partitions setup 34.995 hold 0.652 ns
    flat_timing: PASS shift fast: setup WNS 3.014 TNS 0.000 ns (0 failing, limit 0.0), hold WNS 0.015 TNS 0.000 ns (0 failing, limit 0.0), across partitions setup 37.381 hold 0.175 ns
    hold_buffers: PASS psync: 566 hold buffers, 9237.1 of 191671.4 um2, 4.82% (limit under 8.0%), flow logs report 566 inserted
    own-simulation: PASS 6 simulations

The partitions' ``clk_core`` sinks now end at 3.20 to 3.42 ns at slow (3.32 to 3.54 before), their ``clk_loop`` sinks at 3.29 to 3.49 ns. The flat hold at fast is left 17 ps (func) and 15 ps (shift); the cause, the partition's unevenly scaled trees, stays. ``make flat-gds`` flattened this top into one cell (124,943,272 shapes, 3 minutes 56 seconds, 5.2 GB).

The changed hold-buffer check was seen to fail on two bad inputs: a limit of 1% (``FAIL psync: ... 4.82% (limit under 1.0%)``) and a missing log folder (``FAIL cannot run: no flow logs in ...``); the flat timing check fails when the top's sign-off timing table is missing (``FAIL cannot run: missing input build/nowhere/timing/func/fast_1p32V_m40C/sta.tsv``).

.. image:: images/psync_routed.png
   :width: 450
