Carrier wipe-off and reset mends
================================

Cause
-----

The measurement word formed ``meas_carrier = carrier_phase[31:16] + theta``, but ``theta`` was the prompt's angle after a wipe-off at the table entry of ``carrier_phase[31:29]``, whose angle is not the NCO phase. A carrier that does not turn was wiped off at one entry for the whole code period and read up to 26.6 degrees off. The same ``theta`` drove the carrier loop.

Three forms of the mend were synthesized in turn (partition, ``make flow-track-synth``, total cell area including the two SRAMs of 192,562 um2):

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
     - built

The dither's thresholds were also tried unregistered, computed from ``stamp`` beside the correlators. The partition then started at 53.99%, but its placed netlist read -1.34 ns of setup at slow (ideal clocks) from ``u_capture/stamp[2]`` to ``gen_correlator[1].u_correlator/term_held[28]``, against +0.24 ns on the worst path from an NCO phase register with registered thresholds, so they stayed registered.

The first clean run of ``7a8e227`` stopped at clock tree synthesis: ``sram clocks: u_history/u_memory_high/u_sram/A_BIST_CLK is reached by 0 clocks``. ``flow/scripts/sram_clocks.tcl`` now takes the ``A_CLK`` and ``B_CLK`` pins alone (``494b3f7``).
