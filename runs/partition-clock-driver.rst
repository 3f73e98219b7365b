Partition clock pins: the flow's driver and the flat misses
===========================================================

Cause
-----

In the clean ``make signoff`` of commit ``2a66fcb`` (release 1.1), ``make flat-timing`` read -0.394 ns of setup at slow on the path from ``u_capture/msample[13]`` (``clk_smp``) to ``gen_slave[1].u_slave/code_rate[28]`` (``clk_core``) in three partitions, which the partition alone met by +0.034 ns. ``make clock-report`` read 0.825 ns of ``clk_smp`` skew across the hierarchy against 0.8 ns.

The flattened path's report (``build/checks/flat_timing/func_slow.paths.txt`` of that run) shows the launch at 3.417 ns and the capture at 2.949 ns (early, 10.468 ns less the 7.519 ns period). The two clocks reach the partition pin at about the same time (1.773 ns for ``clk_smp``, late, and 1.709 ns for ``clk_core``, early), so the 0.47 ns between them arises inside the partition. There the divided trees had been built to ``clk_core``'s mean insertion (``flow/psync_track/clock_balance.tcl``), and that mean contained the delay of the ``sg13g2_buf_4`` that the partition's constraints put on every input. On the ``clk_core`` port net, which carries the tree's first buffers, that cell took about 0.28 ns at slow. At the top an ``sg13g2_buf_16`` beside the pin drives that net.

A short STA session on that run's routed partition (its sign-off netlist and slow parasitics, func constraints) showed this directly. With ``sg13g2_buf_16`` on the three clock pins, the ``code_rate[28]`` clock pin's late arrival fell from 1.698 to 1.422 ns, ``msample[13]``'s from 1.665 to 1.643 ns, and the path's slack from -0.14 to -0.37 ns, as flat timing reads it. That session is not one of the project's checks. The same cause put the partitions' ``clk_smp`` sinks late in the flattened design. The top's tree ends all partition sinks at the latest pin plus its view latency (``flow/psync/post_cts.tcl``), and the views, written without input drivers, showed ``clk_smp`` and ``clk_loop`` 0.28 ns longer inside than ``clk_core``.

Change
------

In the flow's mode of ``flow/psync_track/psync_track.sdc`` only:

- the clock pins get the top's driver, ``sg13g2_buf_16``; sign-off's modes keep the specification's ``sg13g2_buf_4`` on every input;
- crossings between the partition's clocks carry 0.2 ns more setup uncertainty, for the 5% derates on the roughly 1.25 ns that each divided clock runs from the top's divider apart from ``clk_core``;
- hold from ``clk_smp`` and ``clk_loop`` into ``clk_core`` carries 0.1 ns more, because in shift the divider is bypassed while the top's ``clk_core`` branch keeps its func balancing delay.

The partition alone therefore still times its clock pins with ``sg13g2_buf_4``, and its insertion in ``make clock-report`` includes that cell's delay.

Commit ``a8a8f0e`` first set the driver in every mode. Its partition sign-off failed ``sdc`` (``driver/func``, ``driver/shift``: the specification has ``sg13g2_buf_4``), and commit ``23fa4d2`` limits it to the flow. The flow reads the same commands in both commits.

Flow run of ``a8a8f0e``
-----------------------

``make signoff NUM_CORES=6 THREADS=8`` in a fresh clone with an empty build folder, 12:55 to 14:12 UTC. It ended ``signoff: 8 passed, 3 failed``. The partition failed ``sdc`` (above) and ``record``, and the top failed ``rebuilt``, ``levels`` and ``record``, since this run's views and figures differ from the committed ones. The other checks at both levels passed.

.. list-table::
   :header-rows: 1

   * - figure
     - clean run of ``2a66fcb``
     - flow run of ``a8a8f0e``
   * - partition balance buffers, ``clk_smp`` and ``clk_loop``
     - 11 and 4
     - 8 and 1
   * - partition mean insertion at slow, ``clk_core``, ``clk_smp``, ``clk_loop`` (flow estimate)
     - 1.642, 1.557, 1.571 ns
     - 1.350, 1.255, 1.276 ns
   * - partition setup and hold (sign-off)
     - +0.034 and +0.034 ns
     - +0.466 and +0.018 ns
   * - top setup and hold (sign-off)
     - +0.405 and +0.094 ns
     - +0.994 and +0.074 ns
   * - flat setup, func slow
     - -0.394 ns, 16 endpoints
     - +0.193 ns
   * - flat hold, fast, func and shift
     - +0.012 and -0.012 ns
     - -0.012 and -0.012 ns, 8 endpoints each
   * - skew across the hierarchy at slow, ``clk_core``, ``clk_smp``, ``clk_loop``
     - 0.586, **0.825**, 0.691 ns
     - 0.258, 0.449, 0.296 ns
   * - insertion at slow, top and partition sinks
     - 2.912 and 3.451 ns
     - 2.959 and 3.196 ns
   * - hold buffers, partition and top
     - 0.91% and 6.57%
     - 0.83% and 6.44%

The new flat hold miss runs from ``u_history/records[256]`` to ``A_DIN[0]`` of the lower history SRAM, in three partitions. That pin had 0.060 ns of estimated hold after the tree and got one of its three delay cells, because ``flow/scripts/post_cts.tcl`` counted 0.5 ns of setup a cell and kept 0.5 ns. The flattened design's slow paths show 0.25 to 0.29 ns for an ``sg13g2_dlygate4sd1_1``, and 15 of the 40 SRAM pins that wanted cells were cut short. Commit ``979b568`` counts 0.3 ns a cell and keeps 0.3 ns.

Flow run of ``979b568``
-----------------------

The same ``make signoff`` in a fresh clone of branch ``sram-room`` (one commit on top of ``ecce560``), with an empty build folder, 14:28 to about 16:10 UTC, beside the clean run of ``ecce560`` for most of that time. The partition's sign-off failed only ``record``, and the top's ``rebuilt``, ``levels`` and ``record``, since the views and figures were new. Every own check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - flow run of ``a8a8f0e``
     - flow run of ``979b568``
   * - delay cells at SRAM data pins; pins cut short by setup room
     - 101; 15
     - 144; 13
   * - partition setup and hold (sign-off, the specification's driver)
     - +0.466 and +0.011 ns (clean run of ``ecce560``)
     - +0.419 and +0.021 ns
   * - top setup and hold (sign-off)
     - +0.994 and +0.074 ns
     - +1.064 and +0.104 ns
   * - flat setup, func slow
     - +0.193 ns
     - +0.064 ns (``u_cfg/code_base[2]`` to ``gen_slave[1].u_slave/code_rate[31]``)
   * - flat hold, fast, func and shift
     - -0.012 ns, 8 endpoints
     - +0.001 ns (``u_history/records[132]`` to the lower history SRAM's ``A_DIN[4]``)
   * - skew across the hierarchy at slow, ``clk_core``, ``clk_smp``, ``clk_loop``
     - 0.258, 0.449, 0.296 ns
     - 0.275, 0.357, 0.288 ns
   * - insertion at slow, top and partition sinks
     - 2.959 and 3.196 ns
     - 2.895 and 3.140 ns

The views of this run were committed as ``9fe9620``, whose tree otherwise equals ``979b568``. Its clean run is in the run record *make signoff from a clean checkout*; the partition's and the top's routed databases before the ECO stage have the same checksums as this run's.

The routed partition of the clean run of ``9fe9620`` (``runs/images/psync_track_routed.png``, rendered from its GDS by ``scripts/layout_picture_gds.py``) has the floorplan of the earlier runs.
