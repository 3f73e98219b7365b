Partition clock tree
====================

Run ``main`` built the partition's clock tree on the placed database from commit ``976e6c9`` (RTL ``7ff1108``) with ``make flow-track-cts``, 8 threads. The tree builder found three roots and the six correlator clock gates::

    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2527 sinks.
    [INFO CTS-0010]  Clock net "gen_correlator\[2\].u_correlator/gated_clock\[1\]" has 144 sinks.
    [INFO CTS-0010]  Clock net "clk_smp" has 72 sinks.
    [INFO CTS-0011]  Clock net "clk_loop_regs" for registers has 1897 sinks.

First build
-----------

With the kit's fanout limit of 8 on the leaves (cluster size 8, diameter 60 um) and repeaters every 100 um, the ``clk_core`` registers sat 9 to 10 levels deep::

    [INFO CTS-0098] Clock net "clk_core_regs"
    [INFO CTS-0102]  Path depth 9 - 10
    clock balance: clk_core 1.988 ns at slow

The divided trees were padded at their roots with ``sg13g2_dlygate4sd2_1``. One delay cell is about 0.9 ns at the slow corner, so ``clk_loop`` overshot to 2.586 ns, 0.6 ns after ``clk_core``.

Second build
------------

The partition spans 1,254 um, so most levels on the trunk were repeaters rather than fanout. Repeaters every 200 um took two levels off, and the padding moved to ``sg13g2_buf_2`` steps of about 0.1 ns, with a stop within 0.1 ns of ``clk_core``::

    [INFO CTS-0102]  Path depth 7 - 8
    clock balance: clk_core slow 1.854 fast 1.035
    clock balance: clk_smp slow 1.829 fast 0.848
    clock balance: clk_loop slow 1.840 fast 0.901
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 318 hold buffers.

.. list-table:: mean register insertion from the partition's clock pins (ns), with the 5% derates, placement parasitics
   :header-rows: 1

   * - build
     - clk_core slow
     - clk_smp slow
     - clk_loop slow
     - clk_core fast
     - hold buffers
   * - repeaters 100 um, delay cells
     - 1.988
     - 1.891
     - 2.586
     - 1.090
     - 350
   * - repeaters 200 um, buffers
     - 1.854
     - 1.829
     - 1.840
     - 1.035
     - 318

The plan gives 1.5 ns inside a partition. At 1.85 ns the partition's registers land near 3.15 ns from the top's ``clk_core`` pin if the top reaches the partition pins at 1.3 ns, against the 5.1 ns cap. The top is then built to about 2.7 ns, so that the spread across the hierarchy stays near 0.45 ns against 0.8 ns. At the fast corner the padded divided trees run 0.13 to 0.19 ns ahead of ``clk_core``, because a buffer chain scales differently from the tree's ``sg13g2_buf_16`` stages.

Trial ``r5``: a stronger balance buffer
---------------------------------------

The flat timing of top run ``r4`` (run record *Top to GDS, first sign-off run*) traced its fast-corner hold misses to the partition's ``clk_loop`` tree, which the partition's views put 0.40 ns above its ``clk_core`` tree at slow and 0.11 ns at fast. ``clock_balance.tcl`` pads each divided tree at its port with ``CLOCK_PAD_CELL`` (``sg13g2_buf_2``) until its mean insertion at slow is within 0.1 ns of ``clk_core``'s; the first such buffer drives the whole port net, and for ``clk_loop`` it added 0.355 ns at slow (run ``r4``'s tree step)::

    clock balance: clk_loop 1.357 ns after 0 buffers
    clock balance: clk_loop 1.712 ns after 1 buffers
    clock balance: clk_core slow 1.607 fast 0.732
    clock balance: clk_smp slow 1.528 fast 0.662
    clock balance: clk_loop slow 1.712 fast 0.747

The trial ``r5`` reran only the tree step of the partition, on run ``r4``'s placement, with ``CLOCK_PAD_CELL=sg13g2_buf_8`` on the command line (6 threads; placement estimates, not extracted)::

    clock balance: clk_loop 1.357 ns after 0 buffers
    clock balance: clk_loop 1.310 ns after 1 buffers
    clock balance: clk_loop 1.404 ns after 2 buffers
    clock balance: clk_loop 1.498 ns after 3 buffers
    clock balance: clk_loop 1.592 ns after 4 buffers
    clock balance: clk_core slow 1.607 fast 0.732
    clock balance: clk_smp slow 1.511 fast 0.673
    clock balance: clk_loop slow 1.592 fast 0.720

``clk_loop`` minus ``clk_core`` is then -0.015 ns at slow and -0.012 ns at fast, against +0.105 and +0.015 ns with the ``sg13g2_buf_2``: the padded tree now scales with the corners as ``clk_core``'s does, in steps of 0.094 ns. The trial went no further than the tree step, and the configuration keeps ``sg13g2_buf_2``, since the top's engineering changes of run ``r4`` are tied to that partition; the change wants a full partition run, its views and a new top.
