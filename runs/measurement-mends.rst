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
