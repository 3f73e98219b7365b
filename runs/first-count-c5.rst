First synthesis count at five correlators and the derivative's outlines
=======================================================================

Run ``c5`` synthesized the partition at ``CORRELATORS`` = 5 (``make flow-track-synth CORRELATORS=5``) from commit ``e9692ef``'s flow, with the 512-deep history macros found from the parameter. The outline step counts cells after buffer removal, with every register at its scan twin's size, and printed::

    outline: 59717 cells of 1011842 um2 and macros of 301300 um2 need 2477627 um2 at 0.53 utilization

Counts
------

=================================  ==================  ==================  =====================
figure                             released (3)        derivative (5)      plan's estimate at 5
=================================  ==================  ==================  =====================
synthesized cells (with SRAMs)     41,883              63,842
logic cells at the outline step    39,124              59,717              57,600
logic cell area at the outline     649,842 um2         1,011,842 um2
cell area at global placement      653,638 um2         1,015,667 um2       845,000 to 960,000 um2
history SRAM area (two macros)     192,533 um2         301,300 um2
=================================  ==================  ==================  =====================

The cell count comes within 4% of the estimate, but the area does not. Each added correlator brings about 184,600 um2 of cells, against the estimate's 99,000 um2 (taken from the run at 4 correlators), so the partition is 6% above the larger of the two estimates. The released figures are from the clean run of ``9fe9620``.

Outlines
--------

The partition core is sized at 53% of cells and macros, square, a whole number of row pairs (7.56 um) high and a whole number of sites (0.48 um) wide: 1,568.16 x 1,580.04 um (209 row pairs), 53.00% at the outline step. With the margins of two rows and sixteen sites the partition is 1,583.52 x 1,595.16 um (2,525,958 um2).

The band grows from 380 um to 525 um, by the height that the two taller combiner SRAMs (191.34 um against 118.78 um) add, so the hub keeps the free height that it has between them in the released build. The top then printed::

    outline: partition 1583.52 x 1595.16 um, core 3206.88 x 3715.74 um, die 3227.04 x 3738.42 um, aspect 1.16

so the die is 12,064,107 um2 with the 39.84 um channel, against the plan's 3,020 x 3,500 um to 3,150 x 3,630 um.

The memories
------------

The 512-deep macros have the same setup and hold tables as the 256-deep ones at both corners (hold up to 1.380 ns at slow and 0.642 ns at fast, setup up to 0.853 and 0.447 ns, read from the kit's Liberty). Their clock-to-output is longer, 6.555 to 6.864 ns against 5.255 to 5.567 ns at slow for the 2P macro and 6.417 to 6.725 ns against 5.151 to 5.460 ns for the 1P 512x64. Both are read on ``clk_loop`` (30.08 ns), so the SRAM pin hold margins of the released build are kept unchanged.
