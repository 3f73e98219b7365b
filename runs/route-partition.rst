Partition to GDS, first sign-off run
====================================

Run ``main`` at commit ``eed9b99`` took the partition from its clock tree through global and detailed routing, antenna repair, fill and GDS with ``make flow-track-gds``, 8 threads. It was then judged with ``signoff run signoff/psync_track.toml`` (every group, both modes, three corners). This first routed database is kept as ``keep-r1``.

Flow
----

Global routing had no overflow, with Metal2 the busiest layer::

    Metal2          127378         79194           62.17%             0 /  0 /  0
    Metal3          221796        116448           52.50%             0 /  0 /  0
    Total          1042242        302366           29.01%             0 /  0 /  0

Repair at global route left the worst setup slack at +0.044 ns (the 0.05 ns margin was not quite reached) and added 28 hold buffers. Detailed routing converged in 38 minutes, and the antenna repair that followed inserted 8 diodes and routed clean again::

    [INFO GRT-0012] Found 8 antenna violations.
    [INFO GRT-0015] Inserted 8 diodes.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

Setup passed at every corner in both modes. So did equivalence, LVS, routing, antennas, the grid, placement and the bench. Five groups failed::

    fail hold/func/slow_1p08V_125C: -0.10313 ns (at least 0), u_history/records[263]$_DFFE_PN0P_/Q to u_history/u_memory_low/u_sram/A_DIN[7]; 5 of 10828 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.97303 ns (at least 0), cfg_wdata[30] to u_cfg/carrier_base[30]$_DFFE_PN0P_/D; 92 of 10828 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history/u_memory_low/u_sram/B_DOUT[24] 71.42 fF (at most 64)
    fail unlisted/func: 32131 crossings with no [[crossing]] entry
    fail synth/test=workload: fails from seed1
    fail final/test=workload: ... scan_out is 00010 in functional mode

The causes and the fixes, all in the next run:

- The flow repaired hold with a 0.05 ns margin on estimated parasitics, and the routed clock reaches the history SRAMs later than estimated. The SRAMs' clock pins now get 0.2 ns more hold margin during repair.
- The shift constraints gave every input a minimum delay of 0 ns against a 1.8 ns internal clock, while the flow repairs only the functional mode. The inputs from the top's registers now keep the functional 1.0 ns minimum in shift too, since those registers shift on the same tree, and the top must deliver it.
- One SRAM output drove 71 fF. Buffering now aims 20% below every capacitance limit.
- The crossings between ``clk_core``, ``clk_smp`` and ``clk_loop`` are synchronous, so the three clocks are declared related.
- The gate-level runs from a random start failed because three cases read slot-table words that they never wrote. The slot table has no reset value, and the model took an unwritten word as 0. The case generator now writes every word below ``SLOT_COUNT``, and the model refuses a read of an unwritten word. The RTL bench from the same random start failed identically, so the netlist was not at fault.
- The routed netlist drove each ``scan_out`` from the last register of its chain, while the specification and the RTL hold it low in functional mode. Stitching now puts an AND with ``test_mode`` at each chain's end.

The routed partition:

.. image:: images/psync_track_routed.png
   :width: 450

Second run
----------

Run ``main`` at commit ``4f8e6a0`` took the partition again from stitching to GDS with those fixes (antenna repair added 11 diodes, detailed routing ended with no marker). Its sign-off run passed setup and hold in both modes at every corner (worst setup +0.112 ns, worst hold +0.043 ns), DRC, LVS, gate-level simulation, crossings, power (44.6 mW) and drop (0.09%). Two items failed::

    fail listed: 1 [[allow]] names that match no finding: unread_input test_mode
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The first needed only the entry removed, since the stitched gates now read ``test_mode``. For the second, stitching puts a buffer between each chain's gate and its port. This database is the one that the top is built on, and its sign-off run is recorded in ``runs/signoff.csv``.

Third run
---------

Run ``r3`` at commit ``07e9e14`` took the partition once more from stitching, with the buffer at each scan output and the tree estimated on Metal4. The padded divided trees then matched the routed ``clk_core`` tree (mean register insertion at the slow corner, from the sign-off runs):

.. list-table::
   :header-rows: 1

   * - run
     - clk_core
     - clk_smp
     - clk_loop
     - skew in the partition
   * - ``main``, platform estimate
     - 1.515
     - 1.778
     - 1.657
     - 0.437
   * - ``r3``, Metal4 estimate
     - 1.516
     - 1.506
     - 1.665
     - 0.324

Sign-off passed everything but the port buffers again: repair had removed the new buffers, so each ``scan_out`` still meets its gate. Marking the buffer ``dont_touch`` in stitching stopped the stage (``ODB-0369``), because the buffer's supply pins are connected after it, so that miss stays open. Its crossing check first failed because the configuration's ``[vars]`` table had swallowed ``related_clocks``, and passed once that was corrected (``--only crossings``). The top has not been rebuilt on this run yet.

Fourth run
----------

Run ``r4`` took the partition from stitching to GDS on the flow of run ``r3`` with one change: stitching marks each scan-output buffer ``dont_touch`` once the supplies of its new cells are connected. Reading the databases of run ``r3`` stage by stage had shown where the buffers went: all four were there after stitching and none after global placement, whose script starts with ``remove_buffers`` when placement is timing-driven::

    3_1_place_gp_skip_io: buffers 4 drivers scan_out_buffer_0 scan_out_buffer_1 scan_out_buffer_2 scan_out_buffer_3
    3_3_place_gp: buffers 0 drivers scan_out_gate_0 scan_out_gate_1 scan_out_gate_2 scan_out_gate_3
    [INFO RSZ-0026] Removed 4 buffers.

On the stitched database of run ``r3``, marking the buffers and then running ``remove_buffers`` and ``global_connect`` removed none and raised no error. In run ``r4`` each ``scan_out`` is driven by its ``sg13g2_buf_2`` to the end. The run used 4 threads, so its databases differ from those of 8-thread runs at the same commit.

Its sign-off run (``-j 6``, recorded in ``runs/signoff.csv``) passed every check; the first attempt was FAIL only because the pending row for the port buffers matched nothing any more, and passed once the row was removed. Setup +0.372 ns (func, slow), hold +0.054 ns (fast), power 44.1 mW, cell area 761,036 um2. Its routed views, written one corner a session from that run's extraction, give these internal clock latencies (slow, ``max_clock_tree_path`` and ``min_clock_tree_path``):

.. list-table::
   :header-rows: 1

   * - pin
     - max (ns)
     - min (ns)
   * - ``clk_core``
     - 1.273
     - 1.068
   * - ``clk_smp``
     - 1.485
     - 1.453
   * - ``clk_loop``
     - 1.678
     - 1.501

The views are written without a driving cell on the clock pins, while the partition's own clock balancing measures with the SDC's ``sg13g2_buf_4`` driver, whose delay into the large ``clk_core`` root is about 0.25 ns longer than into the divided roots' single pad buffers. Driven by the top's ``sg13g2_buf_16``, the partition's ``clk_loop`` tree is therefore 0.4 ns longer than its ``clk_core`` tree, and the top brings the pins in apart to make up for it (run record *Top to GDS, first sign-off run*).
