Carrier wipe-off and reset mends
================================

Cause
-----

The measurement word formed ``meas_carrier = carrier_phase[31:16] + theta``, but ``theta`` was the prompt's angle after a wipe-off at the table entry of ``carrier_phase[31:29]``, whose angle is not the NCO phase. A carrier that does not turn was wiped off at one entry for the whole code period and read up to 26.6 degrees off. The same ``theta`` drove the carrier loop.

Four forms of the mend were synthesized in turn (partition, ``make flow-track-synth``, total cell area including the two SRAMs of 192,562 um2):

.. list-table::
   :header-rows: 1

   * - form
     - partition area
     - start utilization (own check's measure)
     - outcome
   * - released, ``ccbed67``
     - 793,063 um2
     - 53.43% (clean run of ``9fe9620``)
     - 
   * - wipe-off error sum and count per slave, mean subtracted from ``theta`` in the loop unit (``7a8e227``)
     - 877,656 um2
     - 58.96% (outline script's measure)
     - dropped: 84,600 um2 more, in an outline that the die-area goal fixes
   * - entry dithered by a threshold from the sample's ``stamp[7:0]`` reversed (``b3cd47c``)
     - 805,260 um2
     - 54.09%
     - dropped: beat with carriers at m/256 cycle a sample (review finding C7, 11.25 degrees at 0x10000000)
   * - entry by error feedback, a 10-bit residue per slave in the correlators (``badf27e``)
     - 800,913 um2
     - 54.10%
     - dropped: -0.515 ns of setup at slow after global route on the residue subtraction ahead of the wipe-off, global route then failed with congestion (``GRT-0116``)
   * - entry by error feedback, a 12-bit target register per slave (``00d421d``)
     - 802,297 um2
     - 54.12% (53.88% by the outline script's measure)
     - built

The dither's thresholds were also tried unregistered, computed from ``stamp`` beside the correlators. The partition then started at 53.99%, but its placed netlist read -1.34 ns of setup at slow (ideal clocks) from ``u_capture/stamp[2]`` to ``gen_correlator[1].u_correlator/term_held[28]``, against +0.24 ns on the worst path from an NCO phase register with registered thresholds, so they stayed registered.

The first clean run of ``7a8e227`` stopped at clock tree synthesis: ``sram clocks: u_history/u_memory_high/u_sram/A_BIST_CLK is reached by 0 clocks``. ``flow/scripts/sram_clocks.tcl`` now takes the ``A_CLK`` and ``B_CLK`` pins alone (``494b3f7``).

The clean runs of the earlier forms were stopped at the stage named, each from a fresh clone with an empty build folder: ``7a8e227`` and ``494b3f7`` at detailed route, ``b3cd47c`` at clock tree synthesis, ``badf27e`` at global route.

The other mends change little logic. ``track_capture`` gains ``sample_live``, a ``clk_core`` flop cleared by ``rst_smp_n``, through which every slave returns to idle. ``psync_clkgen`` gains ``phase_copy``, a balanced-tree copy of the divider counter for the move detector, and a ``psync_reset_sync`` on ``clk_core`` that clears the resynchronization count only while ``rst_smp_n`` and ``rst_loop_n`` are both asserted. ``flow/scripts/sram_clocks.tcl`` delays any SRAM clock pin more than 0.1 ns ahead of its clock's mean register arrival after clock tree synthesis; in the partition of the final run it found the ``A_CLK`` pins 0.016 and 0.025 ns and the ``B_CLK`` pins 0.083 ns ahead (flow estimate, slow) and added no cell.

Checks on the released RTL
--------------------------

Bench and generator runs of the mended cases against the RTL of ``ccbed67`` and the entry rule before the mend:

- Four checks, on the carrier measurement, ``rst_smp_n``, a phase move while ``rst_core_n`` is held and the crossings from ``clk_core`` in simulation, each fail on the RTL of ``ccbed67``. In ``nominal`` two slaves of partition 0 carry a carrier that does not turn, and the combiner entry of slave 2 then holds a ``corr_carrier`` 4,796 LSB (26.3 degrees) from the model. That RTL takes the table entry from the octant of the NCO phase without the residue, so the records of every case differ from the model as well. In ``resets`` and ``track_armed`` the ``SLAVE_STATUS`` reads after ``rst_smp_n`` find the slaves still running, and the corrections after the reset in mid-traffic of ``resets`` come at other samples. In ``div_sync`` the register map read after a move under ``rst_core_n`` gives ``CONTROL`` 5 instead of 0. The exact ``SLOTS_SERVED`` reads of ``resets`` and ``div_sync`` return ``CORRELATORS`` more than the count before the ``clk_loop`` edge that takes them when the ``clk_core`` root's delay cell adds no scheduling step.
- The model of the error-feedback rule of ``00d421d``, which stepped the residue on every sample, measured the eight checked carriers of ``nominal`` within 0.34, 0.83 and 0.55 degree at 3, 4 and 5 correlators. With the entry taken as ``x[11:9]``, the NCO phase without the residue, every one of them misses at every size, by 25.8 to 26.9 degrees at phase 0, 23.3 to 24.6 degrees near half a cycle and 10.9 to 11.1 degrees at 0x10000000.

Clean run of ``00d421d``
------------------------

``make signoff NUM_CORES=12 THREADS=8`` in a fresh clone of ``00d421d`` with an empty build folder, from 11:57 UTC. Before its sign-off steps the checkout was moved to ``076b29d`` and then ``839db32``, which change the model, the cases, the clock report and documents but no file that the flow reads, so the partition's sign-off ran the cases of the error-feedback model.

The partition routed with no overflow (global route 31.0% of the resources used, Metal2 65%). Its sign-off met every check but one::

    FAIL  slack        35 of 36 items passed, 123 s
        fail setup/func/slow_1p08V_125C: -0.54886 ns (at least 0), u_history/ready[2]$_DFF_PN0_/Q to u_loop/dump_snapshot[41]$_DFFE_PN0P_/D; 9 of 10973 endpoints miss, by 2.338 ns in all

The path selects a slave's snapshot into ``track_loop`` on the ``clk_core`` to ``clk_loop`` crossing. Two stages of its select net took most of it: ``u_loop/place12639`` (``sg13g2_buf_1``) drove 220 fF in 1.08 ns and ``u_loop/_14033_`` (``sg13g2_inv_1``) 180 fF in 1.60 ns. The flow's own timing, with global-route and then its own extraction but no derate, ended at -0.02 ns, and repair had passed these cells by.

``make flow-track-eco`` (``flow/psync_track/eco.tcl``) now follows the partition's routing. It extracts the routed partition, times it with sign-off's func constraints and 5% derates, and on every path under 0.35 ns of setup slack sizes up each buffer or inverter slower than 0.35 ns to the 8 drive and gives any other such stage an ``sg13g2_buf_8``. It routes the changed nets again and, when it changed anything, replaces the base variant's final database and GDS. On this run::

    eco: find: 45 setup endpoints under 0.35 ns, 36 stages over 0.35 ns
    eco: changed
    eco: check: 0 setup endpoints under 0.35 ns, 0 stages over 0.35 ns
    eco: done

The partition's sign-off run after it (``make signoff-track`` from ``6e4f6af``, same build) passed ``slack`` (36 of 36) and failed only ``record``, since its figures differ from release 1.2's. ``make signoff-track SIGNOFF_FLAGS=--record`` from ``d8d44b8`` on the same build then ended ``SIGNOFF PASS psync_track: 29 passed`` and wrote the partition's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - partition figure (sign-off)
     - release 1.2 (clean run of ``9fe9620``)
     - mended RTL, after the ECO stage
   * - setup slack, hold slack
     - +0.419, +0.021 ns
     - +0.220, +0.040 ns
   * - cell area, synthesized cells
     - 765,730 um2, 41,881
     - 790,280 um2, 42,831
   * - wire length
     - 2,191,200 um
     - 2,267,600 um
   * - power at the workload
     - 44.3 mW
     - 48.2 mW

The routed partition (``runs/images/psync_track_mended_routed.png``, rendered from its GDS by ``scripts/layout_picture_gds.py``) keeps the released floorplan. The clock report with the SRAM pins as sinks passed on it (run record *Faults planted in the project's own checks*).

The top stopped at global route. Its first full route had no overflow, but the routes after hold repair ended over capacity, and the full route in ``flow/psync/post_global_route.tcl``, which must end without overflow, left 106 gcells over (Metal2 40, Metal3 18, Metal4 46, TopMetal1 2)::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every gcell over capacity lay within 100 um of the north channel's mouth (x 1,238 to 1,332 um, y 2,800 to 2,937 um), on the nets of the north ports (``scan_in[0]``, ``reg_wdata[13]``, ``reg_write`` and their buffers). The channel's mouth is the hot spot that the run record *Top to GDS, first sign-off run* describes, where a full route has failed before. Letting the full routes end over capacity (``bfec9c9``) was tried on the same placement: the antenna repair's reroute then stopped with ``GRT-0232`` (routing congestion too high), and the change was taken back (``6e4f6af``). The top of the mended RTL had no routed database then.

The top's database after clock tree synthesis has 71 ``sg13g2_dlygate4sd3_1`` within the same 300 by 210 um of the mouth, two on each of 35 register-port inputs (``reg_wdata``, ``reg_addr``, ``reg_write``), traced back through their buffers to the ports. These are hold cells for the north inputs, which count their budgets from the pins and so need about the clock's insertion in delay, and the hold repair put them beside the pins, where the 128 north nets enter the channel. Hold repair at global route added 84 more. ``flow/psync/post_global_route.tcl`` now moves each delay cell within 250 um of the north edge to the cell it drives, when that lies further south, before the full route (``3ca7d7b``). The top was then taken again from global route on the same placement, from that commit, with the partition after its ECO stage and the partition's timing views of before it (the ECO left the abstract as it was and changed the Liberty views only in area, pin capacitance and some arcs; the views were written again after it, before the top's sign-off)::

    north hold cells: 109 moves to their loads
    Total           988119        159216           16.11%             0 /  0 /  0
    Total           988119        159951           16.19%             0 /  0 /  0

Both full routes ended without overflow, detailed routing ended clean, and the top's ECO stage gave 5 hold targets delay cells and then found none (``runs/images/psync_mended_routed.png``, rendered from its GDS by ``scripts/layout_picture_gds.py``).


Sign-off and own checks of the mended build
-------------------------------------------

The top's sign-off ran from ``ea5657b`` on that build (``make signoff-top THREADS=12 SIGNOFF_FLAGS=--record``), followed by ``make handoff``, ``flat-gds``, ``own-physical`` and ``own-simulation``::

    SIGNOFF FAIL psync (not signed off): 31 passed; failed: gatesim; not applicable: frozen, record
        fail synth/test=div_sync: fails from seed3: BENCH FAIL
        fail synth/test=nominal: fails from seed3: BENCH FAIL
        fail synth/test=history_wait: fails from seed3: BENCH FAIL
    utilization: FAIL partition 54.12% at floorplan (plan 53.0% +/- 1.0), 56.87% placed, 62.07% final; top 91.38% final, aspect 1.139 (limit 1.5), widest plain channel 39.84 um of 2 (limit 40.0)
    hold_buffers: PASS psync_track: 530 hold buffers, 8337.2 of 790280.1 um2, 1.05% (limit under 8.0%)
    hold_buffers: PASS psync: 836 hold buffers, 13277.8 of 197722.4 um2, 6.72% (limit under 8.0%)
    clock_report: FAIL flat slow: insertion top 3.009 ns (limit 3.0), partition 3.268 ns (limit 5.1); skew in a level 0.240 ns (limit 0.6), across the hierarchy 0.554 ns (limit 0.8), crossing pairs 0.298 ns (limit 0.8, 132019 pairs); 19 macro sinks
    clock_report: PASS flat fast: insertion top 1.293 ns (limit 3.0), partition 1.447 ns (limit 5.1); skew in a level 0.172 ns (limit 0.6), across the hierarchy 0.245 ns (limit 0.8), crossing pairs 0.198 ns (limit 0.8, 132019 pairs); 19 macro sinks
    flat_timing: FAIL func slow: setup WNS -0.212 TNS -0.212 ns (1 failing, limit 0.0), hold WNS 0.189 TNS 0.000 ns (0 failing, limit 0.0)
    flat_timing: PASS func fast: setup WNS 2.599 TNS 0.000 ns (0 failing, limit 0.0), hold WNS 0.016 TNS 0.000 ns (0 failing, limit 0.0)

The gate-level failures come from one of the bench's random starts of the synthesized top, which reads the partition as RTL. The same binary passes ``history_wait`` from starts 4, 5 and 6, from all ones and on the routed netlist from every start, and the partition's own gate-level runs pass. In ``history_wait`` the combiner entry read at sample 15,441 holds a ``corr_carrier`` 1,192 LSB from the model's. The cause, the delay cell's simulation model where synthesis uses the cell as a buffer, is in the run record *Sign-off of the mended build*.

The flat setup miss is at the scan input (``SCD``) of ``u_track3/u_history/records[151]``, the first register of a chain, from the port ``scan_in[17]``: the top's 0.89 pF net reaches the partition pin with a 1.85 ns slew, and the partition's delay cells behind it then take 0.8 ns more than the view's setup figure allows for, a single value taken at an ideal input slew. The top's latest sinks, ``clk_loop`` registers in ``u_clkgen`` and ``u_regport``, are 3.009 ns from the pin against 3.0 ns; the top's tree pads each branch to its target mean, and these sit 0.5 ns above it. The partition's start utilization follows from the mends' 9,000 um2 in an outline fixed at RTL freeze. None of the four was changed in this session.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - mended build
   * - setup, top and flat (slow)
     - +1.064, +0.064 ns
     - +0.599, -0.212 ns
   * - hold, top and flat (fast)
     - +0.104, +0.001 ns
     - +0.078, +0.016 ns
   * - top insertion, slow
     - 2.895 ns (register clock pins only)
     - 3.009 ns (with SRAM clock pins)
   * - skew within a level, across the hierarchy, crossing pairs, slow
     - 0.275, 0.357, 0.231 ns (registers only)
     - 0.240, 0.554, 0.298 ns (with SRAM clock pins)
   * - hold buffers, partition and top
     - 0.91%, 6.73%
     - 1.05%, 6.72%
   * - power, partition and block
     - 44.3, 183.3 mW
     - 48.2, 198.7 mW
