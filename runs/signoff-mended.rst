Sign-off of the mended build
============================

The build of the mended RTL (run record *Carrier wipe-off and reset mends*, clean run of ``00d421d``) missed four checks: sign-off's gate-level bench of the synthesized top from one random start, flat setup by 0.212 ns, the top's insertion cap by 0.009 ns and the partition's start utilization. This record follows the first three to their causes and the build that came after.

Gate-level bench from random starts
-----------------------------------

Sign-off's ``gatesim`` runs the bench on the synthesized top, with the partitions as RTL, from three random starts of every register and memory (Verilator with random initial values), from all ones, and on the routed netlist. The build of ``00d421d`` failed ``div_sync``, ``nominal`` and ``history_wait`` from the third start. The synthesized top of ``b615106``, which changes the divider (below), failed the same three cases from the first and the third (``signoff run signoff/psync.toml --only gatesim`` on a top built from that commit)::

    fail synth/test=div_sync: fails from seed1, seed3: BENCH FAIL
    fail synth/test=nominal: fails from seed1, seed3: BENCH FAIL
    fail synth/test=history_wait: fails from seed1, seed3: BENCH FAIL

The first checks to fail differ by case (a partition's loop offsets and history records, the combiner's history, a correction's ``corr_freq``), and the same starts of the RTL bench pass. To find where the two first part, the same Verilator build was made twice with a probe bound into every ``psync_track`` that wrote its inputs on each falling edge of ``clk_core``: once of the RTL, once of the synthesized top, both from the first start of ``div_sync``. The partitions' inputs agree until the first samples after reset, where ``res_q`` differs (``c`` against ``e`` on the first valid sample). A second probe on the canceller's registers showed its error terms with bits set that the RTL leaves clear (``error_im`` 0x07e0 against 0, ``error_re`` 0x017f against 0x017a), with equal samples and weights.

The cone of those bits ends at ``u_canceller/_08177_``, an ``sg13g2_dlygate4sd2_1`` that synthesis uses as a plain buffer for the canceller's enable, into 11 gates of the error terms. The same cell stands for the divider's clock-to-output on the ``clk_core`` root, and sign-off's ``[sim] models`` replaces it by ``tb/delay_cell.sv``, which moved its output one scheduling step after each edge of its input and at no other time. The cancellation enable stays 0 through those cases, so the output kept the random initial value it started with; from the starts where that value was 1 the error terms lost eight bits. The kit's own model, a ``buf``, had no such state.

The model now also takes its input's value once at the start of simulation, from a pulse after the initial values are set (``03285db``). With it the same sign-off run passed every start of the synthesized top of ``b615106``. ``make delay-cell-sim`` runs the model with Verilator from four random starts, on eight tied inputs and against a divided clock launched from its input; it fails on the previous model (tied inputs ``10110010`` give ``00000000``) and on a model with a blocking assignment (every divided edge takes the new count), and the top's sign-off run applies the first as the planted fault ``delay_cell_edges_only`` (``6fb414c``).

Divider counter and its copy
----------------------------

While the cause above was sought, the divider was read against its specification. The counter ``phase`` on the trunk and its copy ``phase_copy`` on the balanced tree had no reset and each stepped from its own value, so they could power up apart and stay apart until the first ``div_sync`` loaded both. That ``div_sync`` was judged on the copy, and the clocks followed the counter. The counter now forms its next count from the copy (``b615106``; design review finding C13). ``make divider-sim`` now judges the divided domain resets at every ``div_sync`` edge and starts the RTL with the two registers 2 apart, released from reset before the first ``div_sync``; on the RTL of ``5eb060f`` it fails::

    divider-sim: error at clk_core edge 25: div_sync at edge 19 found the counter at 3 after E0, domain resets asserted
    divider-sim: FAIL 1 errors, 11 div_sync edges, 7 phase moves, 11 resynchronizations judged, 400 clk_core edges, RTL

This change did not cure the gate-level failures, which the first commit message that carries it names as their cause in error.

Flat setup on the scan inputs
-----------------------------

The flat setup miss of the build of ``00d421d`` was at the scan input (``SCD``) of ``u_track3/u_history/records[151]``, the first register of a chain, from the port ``scan_in[17]`` (func mode, slow). The top's ``wire2249`` (``sg13g2_buf_8``) drove 0.89 pF, and the partition pin saw a 1.85 ns slew. The stage into the partition's first delay cell behind it (``hold19043``, ``sg13g2_dlygate4sd3_1``) took 2.32 ns with the wire, and the flattened path read -0.212 ns where the top's sign-off, on the partition's timing view, read +0.599 ns. The view's setup figure for the pin is one value (``values("2.20473")``), taken at an ideal input slew.

The top's flow now caps every slew at 0.6 ns, the edge of the views' delay tables, in its own mode of the constraints (``b615106``). The top built with it on the partition of the clean run of ``00d421d`` (the build's partition copied into a new build folder, the top rebuilt from synthesis at ``b615106`` with ``THREADS=6``) put 224 buffers on 397 nets at placement, and its top cell area rose from 197,722 to 212,702 um2. Flat setup then read -0.038 ns on the same kind of path, ``scan_in[5]`` to ``u_track0``'s first chain register, with a 0.242 ns slew at the pin and three delay cells inside the partition taking 2.95 ns, while the top's sign-off read +0.358 ns there: the scalar figure still reads 0.396 ns optimistic on these paths. The top's flow now times the ``scan_in`` inputs 0.6 ns tighter than their budget (``cc70ce1``); sign-off and the hand-off constraints keep the budget.

The top's ECO stage reads the flow's constraints, and with the 0.6 ns cap its electrical targets named the ``test_mode`` input port, which it cannot buffer (``eco: no pin test_mode``). It now judges the library's limits, as sign-off does (``190e6e5``).

Top insertion
-------------

The latest top sinks of the build of ``00d421d``, ``clk_loop`` registers in ``u_clkgen`` and ``u_regport``, were 3.009 ns from the ``clk_core`` pin against the 3.0 ns cap, with the top's ``clk_loop`` sinks aimed at 2.92 ns. They now aim at 2.88 ns (``b615106``). On the top of ``b615106`` above the flat clock report at slow read 2.973 ns, with skew 0.228 ns in a level, 0.391 ns across the hierarchy and 0.334 ns on crossing pairs.

Clean run of ``b615106``
------------------------

``make signoff NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``b615106`` with an empty build folder, from 15:50 UTC. The checkout was moved to ``6fb414c`` (the delay cell model) and ``190e6e5`` (the top's ECO stage) during the partition's steps. The top's first start, from ``190e6e5``, was stopped at the start of detailed routing once the scan input paths above were understood; its folder was emptied, and the top's steps ran again from ``cc70ce1`` (``flow-top-gds`` to ``own-simulation``). The checkout was moved to ``b531c88`` during them, which commits the partition views just written and changes no file that the flow reads.

The partition's routed database equals that of the clean run of ``00d421d`` (same DEF and netlist), and its ECO stage again made the changes recorded there::

    SIGNOFF PASS psync_track: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.21969 hold_slack_ns=0.03951 ...

The top placed 302 buffers on 468 nets in its repair after placement, built its ``clk_loop`` top sinks to 2.755 to 2.936 ns (flow estimate, slow), and routed with no overflow (16.03% of the global-route resources used). Its ECO stage gave 5 hold targets delay cells. Its sign-off failed one item::

    FAIL  gatesim      20 of 21 items passed, 135 s
        fail pending/*: nothing fails under the pending row psync:gatesim: remove the row
    SIGNOFF FAIL psync (not signed off): 31 passed; failed: gatesim; not applicable: frozen, record

Every gate-level run passed, so the row was removed (``d6ffe5f``), and ``make signoff-top THREADS=8 SIGNOFF_FLAGS=--record`` ran again on the same build::

    SIGNOFF PASS psync: 32 passed; not applicable: frozen, record
    figures: ... cell_area_um2=2.1286e+05 ... power_mw=198.71 ... setup_slack_ns=0.60998 hold_slack_ns=0.11813 ...

The own checks, on the first sign-off run's timing folder (the second wrote the same layout's)::

    utilization: FAIL partition 54.12% at floorplan (plan 53.0% +/- 1.0), 56.87% placed, 62.07% final; top 91.58% final, aspect 1.139 (limit 1.5), widest plain channel 39.84 um of 2 (limit 40.0)
    hold_buffers: PASS psync_track: 530 hold buffers, 8337.2 of 790280.1 um2, 1.05% (limit under 8.0%), flow logs report 530 inserted
    hold_buffers: PASS psync: 869 hold buffers, 13479.2 of 212863.6 um2, 6.33% (limit under 8.0%), flow logs report 869 inserted
    clock_report: PASS flat slow: insertion top 2.940 ns (limit 3.0), partition 3.118 ns (limit 5.1); skew in a level 0.256 ns (limit 0.6), across the hierarchy 0.343 ns (limit 0.8), crossing pairs 0.222 ns (limit 0.8, 132019 pairs); 19 macro sinks
    clock_report: PASS flat fast: insertion top 1.267 ns (limit 3.0), partition 1.396 ns (limit 5.1); skew in a level 0.167 ns (limit 0.6), across the hierarchy 0.219 ns (limit 0.8), crossing pairs 0.154 ns (limit 0.8, 132019 pairs); 19 macro sinks
    flat_timing: PASS func slow: setup WNS 0.002 TNS 0.000 ns (0 failing, limit 0.0), hold WNS 0.189 TNS 0.000 ns (0 failing, limit 0.0), across partitions setup 0.259 hold 0.757 ns
    flat_timing: PASS func fast: setup WNS 2.590 TNS 0.000 ns (0 failing, limit 0.0), hold WNS 0.016 TNS 0.000 ns (0 failing, limit 0.0), across partitions setup 3.017 hold 0.194 ns
    own-simulation: PASS 7 simulations

Flat setup at slow now has +0.002 ns inside the partitions, from a slave's ``code_rate[1]`` to its ``chip_index[6]`` in three of them, and +0.259 ns across the partition edges. The partition's start utilization is unchanged; it follows from the mends' area in an outline fixed at RTL freeze, and stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - build of ``00d421d``
     - build of ``b615106``, top from ``cc70ce1``
   * - setup, top and flat (slow)
     - +0.599, -0.212 ns
     - +0.610, +0.002 ns
   * - hold, top and flat (fast)
     - +0.078, +0.016 ns
     - +0.118, +0.016 ns
   * - top insertion, slow
     - 3.009 ns
     - 2.940 ns
   * - skew within a level, across the hierarchy, crossing pairs, slow
     - 0.240, 0.554, 0.298 ns
     - 0.256, 0.343, 0.222 ns
   * - top cell area, hold buffers at the top
     - 197,722 um2, 6.72%
     - 212,864 um2, 6.33%
   * - power, block
     - 198.7 mW
     - 198.7 mW

The routed top is ``runs/images/psync_signoff_routed.png``, rendered from its GDS by ``scripts/layout_picture_gds.py``; the partition's layout is that of ``runs/images/psync_track_mended_routed.png``.
