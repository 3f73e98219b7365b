Placement at 3 correlators
==========================

Run ``main`` (commit ``976e6c9``) took the partition and the top through global placement with ``make flow-ci flow-top-check``.

Partition
---------

The floorplan step sized the outline from the synthesized area::

    outline: 38782 cells of 646516 um2 and macros of 192533 um2 at 0.53 utilization need 1583112 um2
    outline: core 1254.24 x 1262.52 um (167 row pairs), 52.99% utilization

The stage gate and the floorplan check passed::

    stage: worst setup slack clk_core 0.464 ns
    stage: worst setup slack clk_loop 1.249 ns
    stage: worst setup slack clk_smp 1.495 ns
    floorplan: start utilization 52.99% (set 0.53), core 1254.24 x 1262.52 um
    floorplan: utilization now 55.75% with 44488 instances
    floorplan: scan chains of 1339 1340 1339 1340 registers, 5358 scan registers

Setup is met on every clock before repair, against -0.803 ns at 4 correlators. The same report shows a hold miss of 0.37 ns into the history SRAM's ``A_DIN`` at the slow corner, because the macro's hold time is 0.86 ns. Hold repair comes with the clock tree.

.. image:: images/psync_track_placed.png
   :width: 450

Top
---

::

    outline: partition 1269.60 x 1277.64 um, core 2579.04 x 2937.06 um, die 2599.20 x 2959.74 um, aspect 1.14
    stage: worst setup slack clk_smp 1.658 ns
    stage: worst setup slack clk_loop 1.741 ns
    stage: worst output setup slack clk_core 1.949 ns
    stage: worst output setup slack clk_loop_out 10.688 ns

These rest on the partition's views written from its placed database and are estimates.

.. image:: images/psync_placed.png
   :width: 450

What failed or was not checked
------------------------------

- Metal5 straps cross only the partition's SRAMs. Straps over the whole partition made the grid generator fail its channel repair (PDN-0179) in four variants, so the plan's full Metal5 layer is not built. Its effect on static drop is not measured.
- The vertical channel is 39.84 um, on the 0.48 um site grid.
- Nothing past global placement ran: no clock tree, hold repair, routing, extraction or drop analysis.
- The top picture shows the partitions as empty abstracts.
