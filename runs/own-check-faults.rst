Faults planted in the project's own checks
==========================================

Each of the project's own checks was given one bad input that it must reject. Two of them, for the divider and four-state reset simulations, are kept as ``[[fault]]`` entries of ``signoff/psync.toml``, so the sign-off command's ``faults`` check plants them in a copy of the project and its build, runs the make target on a clean copy and on the faulted one, and looks for the check's own failure line; they passed in the top's sign-off runs of run ``r7``. Four more (scan, floorplan, stage gate, clock report) ran as ``[[fault]]`` entries in a small build folder, below, but are not in the configurations: in the project's full build, which is over 3 GB, the faults check copies no built file over 1 MB unless a fault names it, and the clock-report fault failed on its clean copy with ``missing input build/signoff/psync_track/layout/final.v`` even with that file under ``needs``. Their patches and scripts stay in ``tests/faults``. Three more need the routed partition or the routed top and were run once by hand on copies of run ``r6``. Flat timing was not run.

The partition faults used a build folder assembled by copying, not by the flow. The placed partition in ``build/flow/main`` was that of run ``r7`` up to ``3_3_place_gp``, with its ``inputs.json``, so make treated it as up to date. The sign-off netlist and the slow and fast parasitics in ``build/signoff/psync_track`` were those of the partition's sign-off run on ``r6``. The hand runs read copies of the ``r6`` partition (``2_1_floorplan``, ``3_3_place_gp``, ``6_final`` and its flow logs) and of the routed ``r6`` top in its ``base`` variant.

Faults run through the faults check
-----------------------------------

These ran as ``signoff run signoff/psync_track.toml --only faults --out build/check/faults_track -j 2`` (4 of 4 items passed, 133 s) and ``signoff run signoff/psync.toml --only faults --out build/check/faults_top -j 2`` (2 of 2 passed, 12 s).

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - clean copy
     - faulted copy
   * - divider simulation (``make divider-sim``)
     - ``divider_early_reload.patch``: the window starts at 1, so the divider loads on E2 and both clocks rise on E3
     - PASS, 11 ``div_sync`` edges, 7 phase moves
     - FAIL, 41 errors, first ``first E4: clk_smp 1->0, clk_loop 1->1``
   * - four-state reset simulation (``make reset-sim``)
     - ``scheduler_enable_unreset.patch``: the scheduler enable moves to a flop without reset
     - PASS, 8,306 checks
     - FAIL, 585 errors, ``res_window is xxxxxxxxxxxxxxxxxxxxxxxx`` from edge 116
   * - scan shift simulation (``make scan-sim-track``)
     - ``scan_enable_cut.tcl``: the scan enable of one correlator register is taken from ``res_valid``, which is low in shift
     - PASS, 4 chains of 1,339 to 1,340
     - FAIL, ``scan_out[1]: 136 of 136 bits wrong after 1340 cycles``
   * - floorplan check (``make check-floorplan``)
     - ``pin_north.tcl``: ``cfg_ack`` is moved straight across to the north edge
     - pass
     - ``floorplan: FAIL pins: cfg_ack is not on the south edge``
   * - stage gate (``make flow-track-check``)
     - ``unconstrained_output.tcl``: a new output port on a correlator register, with no output delay
     - pass
     - ``stage: FAIL check_setup: Warning: There is 1 unconstrained endpoint.``
   * - clock report, partition level (``make clock-report CLOCK_LEVELS=partition``)
     - ``clock_leaf_delay.tcl``: the leaf buffer ``clkbuf_leaf_1_clk_core_regs`` becomes ``sg13g2_dlygate4sd3_1`` in the sign-off netlist
     - PASS, skew 0.238 ns slow, 0.117 ns fast
     - FAIL at slow, ``clk_core skew 0.848 ns in the partition level over 0.6``

The scan fault leaves the chain's wiring intact, so the chain tracer in ``checks/sim_netlist.tcl`` still lists all 5,358 registers and only the shift itself shows the break. The clock fault is caught at the slow corner only. At the fast corner the same delay cell gives a skew of 0.375 ns, under the 0.6 ns limit. The crossing-pair figure stayed at 0.247 ns because none of the seven delayed registers captures from another clock.

Faults run by hand
------------------

The make targets of these checks read both levels, and the routed top had no sign-off run yet, so the checks were started with the same settings that ``checks/physical.mk`` passes. The fault scripts are in ``tests/faults``. Utilization, clean and faulted::

    U="START_UTILIZATION=53.0 START_TOLERANCE=1.0 CHANNEL_LIMIT=40.0 ASPECT_LIMIT=1.5 \
      TRACK_FLOORPLAN_ODB=build/hand/r6/psync_track/results/2_1_floorplan.odb \
      TRACK_PLACED_ODB=build/hand/r6/psync_track/results/3_3_place_gp.odb \
      TRACK_FINAL_ODB=build/hand/r6/psync_track/results/6_final.odb"
    env $U TOP_FINAL_ODB=build/hand/r6/psync/6_final.odb REPORT_DIR=build/hand/checks/utilization_clean \
      openroad -no_splash -threads 1 -exit checks/utilization.tcl
    CHANNEL_SOURCE=build/hand/r6/psync/6_final.odb CHANNEL_TARGET=build/hand/r6/fault_channel/6_final.odb \
      openroad -no_splash -threads 1 -exit tests/faults/channel_wide.tcl
    env $U TOP_FINAL_ODB=build/hand/r6/fault_channel/6_final.odb REPORT_DIR=build/hand/checks/utilization_fault \
      openroad -no_splash -threads 1 -exit checks/utilization.tcl

Hold buffers, with ``tests/faults/hold_buffers_extra.tcl`` adding cells named ``hold<N>`` to a copy (``HOLD_SOURCE``, ``HOLD_TARGET``, ``HOLD_EXTRA``). With ``HOLD_LOG`` set it also writes an engineering-change log line that reports them, so that only the area limit is broken::

    LEVEL_ODB=build/hand/r6/fault_count/6_final.odb FLOW_LOGS=build/hand/r6/psync_track/logs \
      HOLD_BUFFER_LIMIT=8.0 REPORT_DIR=build/hand/checks/hold_count \
      openroad -no_splash -threads 1 -exit checks/hold_buffers.tcl
    LEVEL_ODB=build/hand/r6/fault_share/6_final.odb \
      FLOW_LOGS="build/hand/r6/psync_track/logs build/hand/r6/fault_share/logs" \
      HOLD_BUFFER_LIMIT=8.0 REPORT_DIR=build/hand/checks/hold_share \
      openroad -no_splash -threads 1 -exit checks/hold_buffers.tcl

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - clean
     - faulted
   * - utilization
     - ``u_track1`` moved 10 um east in a copy of the routed top
     - PASS, widest plain channel 39.84 um
     - FAIL, ``plain channel u_track0 to u_track1 49.84 um over 40.0``
   * - hold buffers, wrong count
     - 40 unconnected ``sg13g2_dlygate4sd3_1`` named ``hold900000`` onwards, with no log line
     - PASS, 387 hold buffers, 0.83%, logs report 387
     - FAIL, ``427 hold buffers ... flow logs report 387 inserted; more hold<N> instances than the flow inserted``
   * - hold buffers, limit
     - 3,700 such cells, with a log line that reports them
     - as above
     - FAIL, ``4087 hold buffers, 66739.1 of 822170.0 um2, 8.12% (limit under 8.0%), flow logs report 4087 inserted``

Not run
-------

Flat timing was not run on a fault, and neither was the flattened level of the clock report. Both read the top's sign-off netlist and parasitics and the port reference pins from its ``sta.tsv``, and no top sign-off run of ``r6`` existed. The fault for flat timing is ready as ``tests/faults/hold_buffers_fast.tcl``, which turns the 387 hold buffers of the partition's sign-off netlist into ``sg13g2_buf_1`` without changing a net. On its own, outside the check, the partition then timed at the fast corner with a hold WNS of -0.468 ns over 57 endpoints against 0.026 ns clean. That run sourced ``checks/flat_design.tcl`` with ``CHECK_LEVEL=partition`` in a four-line STA script and is not the flat timing check. Once the top has been signed off, the fault should be run through ``make flat-timing``.

SRAM clock pins in the clock report
-----------------------------------

The clock report now counts the SRAM port clock pins as sinks. Its fault ``tests/faults/sram_clock_delay.tcl`` turns every buffer that feeds only ``u_history/u_memory_high/u_sram/A_CLK`` in the partition's sign-off netlist into ``sg13g2_dlygate4sd3_1``, so no register moves and the parasitics still annotate. It ran on the partition of the clean run of ``00d421d`` after its ECO stage and sign-off, from commit ``d8d44b8``, with the netlist copied back afterwards (three buffers changed)::

    make clock-report CLOCK_LEVELS=partition CHECK_THREADS=4
    clock_report: PASS partition slow: insertion 1.725 ns from its clock pins; skew 0.227 ns (limit 0.6), crossing pairs 0.450 ns (limit 0.8, 32791 pairs); 4 macro sinks
    tclsh tests/faults/sram_clock_delay.tcl
    make clock-report CLOCK_LEVELS=partition CHECK_THREADS=4 CHECKS_OUT=build/checks_fault
    clock_report: FAIL partition slow: insertion 5.951 ns from its clock pins; skew 4.453 ns (limit 0.6), crossing pairs 0.450 ns (limit 0.8, 32791 pairs); 4 macro sinks; 1 misses, first: clk_core skew 4.453 ns in the partition level over 0.6

The fast corner failed the same way (1.871 ns). The report of commit ``ccbed67`` passes the same fault, since it left the SRAM pins out of every figure; that was seen on estimated parasitics of an earlier placement of the mended partition, not on this one. The flat form of the report has not run with the SRAM pins.

The netlist runs of the divider and reset simulations and the top's scan shift simulation have no fault of their own. They use the same testbenches as the runs above. The hold-buffer check was not tried at the top level.

The partition's faults need the placed partition in ``build/flow/main`` and the sign-off outputs in ``build/signoff/psync_track``. A full ``signoff run signoff/psync_track.toml`` empties that folder when it starts. Whether the ``clock_leaf_delay`` fault then finds the netlist depends on when the ``faults`` check copies the build, and this was not tried. If the netlist is missing, the clean copy fails and so does the ``faults`` check, so a missing input cannot pass unnoticed.

No check passed on a bad input. Two small things were seen on the way and left as they are. The stage gate cannot write its ``check_setup`` report when the flow's reports folder is missing, which happened only in the copied build folder and made the check fail. The floorplan check tests a pin against the SRAM keep-outs at the die's south edge whatever edge the pin is on, so a first trial that moved ``cfg_ack`` to the north edge at x 634.80 um also read as lying behind ``u_history/u_memory_low/u_sram``.
