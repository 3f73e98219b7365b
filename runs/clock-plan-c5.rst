Clock plan at five correlators
==============================

At five correlators the partition is 1,583.52 x 1,595.16 um and the die 3,227.04 x 3,738.42 um (run record *First synthesis count at five correlators*). The clock plan keeps the released targets, top sinks at 2.5 ns and partition sinks at 2.8 ns within 0.2 ns at slow, and pays for the longer reach in the trunk (0.25 ns over about 1,750 um, on TopMetal1 with sized drivers) and in the partition (1.7 ns). The released flow already aims the top sinks at 2.8 ns (``TOP_CORE_LATENCY``) and 2.92 ns on ``clk_loop``, since the partitions' sinks can only be delayed.

Trunk on the trial placement
----------------------------

The top was placed on the partition's placement-stage views (run ``c5``) and its tree built with the released scripts. The trunk runs 1,855 um from the north ``clk_core`` pin down the channel to the delay cell at the hub, with one repeater from the tree builder. The flow's clock report (``flow/psync/clock_arrivals.tcl``, kit's clock wire estimate of 2.49 ohm/um and 0.145 fF/um) put the clock-source flops at the trunk's end at 0.735 ns at slow. The same estimate on the clean build's tree (``b6e05fc``) gives 0.665 ns at slow and 0.440 ns at fast on the capture path, with the early derate. Against the plan's 0.25 ns, the trunk is 0.4 to 0.5 ns long.

The outlines were fixed from the synthesis count before the trunk was confirmed, since they follow from the partition's area and not from the clock.

.. code-block:: text

    clock: repaired clk_core source sinks 2, arrival 0.735 to 0.735, mean 0.735, spread 0.000 ns
    clock: repaired clk_core u_track0/clk_core at 2.002, internal 1.758, sinks at 3.761 ns
    clock: repaired clk_smp top sinks 357, arrival 2.618 to 2.844, mean 2.790, spread 0.226 ns
    clock: partition sinks of every clock to end at 3.816 ns

The partition's tree came out at 1.716, 1.627 and 1.735 ns (``clk_core``, ``clk_smp``, ``clk_loop``) in its routed views at slow, on plan. The partition pins arrive at about 2.0 ns, so the partition sinks end near 3.8 ns, while the earliest top ``clk_smp`` sink sits at 2.62 ns, 1.2 ns apart in the flow's own estimate.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - trunk of four ``sg13g2_buf_16`` (top CTS stage only, run ``c5``)
     - the tree builder's repeater on the trunk replaced by four ``sg13g2_buf_16`` evenly spaced from the pin to the hub
     - 0.802 ns against 0.735 ns: each stage costs 0.13 to 0.15 ns of cell delay at slow, and the wire estimate still dominates; dropped
   * - partition tree with repeaters every 400 um (partition CTS stage only, run ``c5x``)
     - ``CTS_BUF_DISTANCE`` 400 in place of 200
     - mean ``clk_core`` register insertion 1.772 ns against 1.720 ns; dropped
   * - top clock nets on Metal5 and TopMetal1 (run ``c5``, stopped in global route)
     - ``set_routing_layers -clock Metal5-TopMetal1`` before global routing, and the top's clock wires estimated with Metal5's RC after the tree
     - trunk 0.487 ns and partition sinks at 3.444 ns in the estimate, but global routing ran three rounds of 30 extra iterations for overflow on the clock nets and dropped the non-default rule of seven of them (GRT-0273); stopped
   * - top clock nets on Metal4 to TopMetal1 (run ``c5``, to the routed base top)
     - as above with ``Metal4-TopMetal1`` and Metal4's RC
     - routed with no overflow; top setup +0.525 ns and hold +0.072 ns at sign-off (timing checks only); the flat clock report at slow read a trunk of 0.741 ns, top sinks up to 3.140 ns (cap 3.0), partition sinks up to 3.926 ns and 1.013 ns across the hierarchy (cap 0.8), crossing pairs 0.872 ns (cap 0.8); at fast every figure passes (0.529 ns across the hierarchy)

The last attempt routed the trunk on Metal4 and above, and the extracted trunk was as slow as the kit's estimate had been, so the lower layers' resistance is not the cause: the trunk is a single driver with about 0.3 pF of wire. It was not committed, and the clean build carries the released clock scripts.

Cause and next step
-------------------

The skew across the hierarchy follows from the partition pins' arrival (about 2.0 ns at slow) plus the partition's tree (1.7 ns, on plan) against top sinks that the 3.0 ns cap holds below about 2.9 ns. The plan's remedy is a trunk of 0.25 ns, and the same treatment for the 800 um nets from the hub to the partition pins: a few large drivers on TopMetal1, whose resistance is a small fraction of the lower layers'. The flow has no way to hold single nets to one layer, so this needs the trunk drawn as fixed wiring on TopMetal1 before global routing, and the post-tree estimate given the same figures. That is the open item for the next run.
