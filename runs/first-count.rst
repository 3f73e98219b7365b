First synthesis count and the correlator count
==============================================

Run ``run4`` took both levels through global placement at the planned 4 correlators, with scan flops, clock gates, both corners and the 5% derates in the constraints.

Counts
------

=================  ==========================  ======================
level              cells after synthesis       without buffers
=================  ==========================  ======================
``psync_track``    51,613 (with 2 SRAMs)       48,182
``psync``          11,314 (with 4 partitions   10,458
                   and 3 SRAMs)
=================  ==========================  ======================

The block came to about 4 x 48,182 + 10,458 = 203,000 cells against the planned 82,000. The flip-flops alone explain most of it: 6,799 in a partition, about 262,000 um2 at their scan-flop size. The largest unit was ``track_loop`` (15,005 cells), then the eight slaves (about 2,060 each) and the four correlators (about 3,700 each).

The floorplan step printed::

    outline: 48178 cells of 810095 um2 and macros of 192533 um2 at 0.53 utilization need 1891752 um2
    outline: core 1375.20 x 1375.92 um (182 row pairs), 52.99% utilization

Decision
--------

``CORRELATORS`` is accepted from 3 to 5. With the counts above, 3 gives about 4 x 38,800 + 10,500 = 166,000 cells, 4 gives 203,000 and 5 about 240,000, so 3 comes nearest the planned 82,000 and was set in ``psync_pkg``. The partition then holds 6 slaves and the network 24. Slave IDs became dense (``SLAVES*p + s``), and the bench and its cases were regenerated for 24 slaves.

The measured partition is still about 2.3 times the plan's 17,000 cells. The outline follows from the measured area, so the die grows from the plan's 2,120 x 2,460 um to about 2,600 x 2,960 um, within the 1.5:1 aspect limit.

Timing
------

At 4 correlators the placed partition missed ``clk_core`` by 0.803 ns on the crossing from the ``clk_smp`` capture registers into the slaves' rate and accumulator logic, and ``clk_loop`` by 0.208 ns on the history pending flags into the SRAM's port B enable. The RTL then moved the slave's NCO step one ``clk_core`` cycle after its serve cycle and registered the correlator's wipe-off terms and the shared exponent (commit ``7ff1108``).
