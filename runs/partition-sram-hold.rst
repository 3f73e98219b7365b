Partition SRAM hold margin at the pins
======================================

Flat timing misses setup at slow on the path from ``u_history/pending[4]`` (``clk_core``) to the lower history SRAM's ``B_MEN`` (``clk_loop``), by 0.187 ns in the clean ``make signoff`` of commit ``829705d``. The partition alone meets it by +0.158 ns. Three hold buffers of about 0.66 ns each lie in series at shared drivers on that path (``hold16988``, ``hold16970``, ``hold16961``). They were put in by the post-tree repair, which gave the SRAM clock pins 0.25 ns of hold uncertainty so that the SRAMs' data pins keep margin once routed (``flow/scripts/post_cts.tcl``). The repair fixes the port A inputs (``A_MEN``, ``A_ADDR``) at the drivers that they share with the port B paths, so those paths carry the delay too. Read on partition run ``r7`` after the tree, with placement parasitics at the fast corner, the port A pins behind the three buffers still have 0.48 to 0.66 ns of hold slack.

Run ``exp`` (commit ``f898654`` on branch ``holdtrim``, one commit on top of ``76ab712``) repairs with the 0.05 ns margin everywhere. It then gives every SRAM data input with less than 0.25 ns of hold slack its own ``sg13g2_dlygate4sd1_1`` cells at the pin, up to three a pin and only where setup can spare 0.5 ns a cell, as the top's ``flow/psync/macro_pins.tcl`` does. The rest of the partition flow is unchanged. The run took the partition to GDS with ``make flow-track-gds FLOW_RUN=exp NUM_CORES=6``. Then ``signoff run signoff/psync_track.toml --only slack,clocks,electrical -D run=exp`` was run on it. No other sign-off check, no top and no flat timing ran on it.

.. list-table::
   :header-rows: 1

   * - figure
     - clean run of ``829705d``
     - run ``exp``
   * - hold buffers after the tree
     - 298
     - 153, and 112 delay cells at SRAM pins
   * - hold buffers at global route
     - 77
     - 69
   * - partition setup WNS, slow
     - +0.158 ns (``pending[4]`` to ``B_MEN``)
     - +0.346 ns (``gen_slave[4].u_slave/code_rate[1]`` to ``g1[6]``, inside ``clk_core``)
   * - ``pending[4]`` to the lower SRAM's ``B_MEN``, slow
     - +0.158 ns
     - +1.54 ns
   * - worst ``clk_core`` to ``clk_loop`` path, slow
     - +0.158 ns
     - +0.75 ns (into ``u_loop/dump_snapshot``)
   * - partition hold WNS, fast
     - +0.043 ns (inside correlator 0)
     - +0.029 ns (``u_history/records[351]`` into the lower history SRAM)
   * - electrical, clocks
     - pass
     - pass

The two path figures of run ``exp`` come from a short STA session on its sign-off netlist and slow parasitics, with the partition's constraints loaded through ``checks/flat_design.tcl``. That session is not one of the project's checks.

In the flattened design, ``clk_core`` to ``clk_loop`` crossings lost about 0.44 ns against the partition alone in the clean run. On that measure run ``exp`` would leave about +0.3 ns on its worst crossing. This is an estimate and was not run. Hold at the SRAM pins fell from +0.043 to +0.029 ns, and the flattened design has read a few picoseconds less hold than the partition alone. The flat hold margin must therefore be checked once the top is rebuilt on these views.

The change lies in the partition's post-tree hook. The extra uncertainty on the SRAM clocks is gone, and after ``repair_timing_helper`` the hook runs the following:

.. code-block:: tcl

   set sram_margin 0.25
   set count 0
   foreach pin [get_pins -quiet -hierarchical */u_sram/*] {
     if {[get_property $pin direction] ne "input" || [string match *_CLK [get_name $pin]]} {
       continue
     }
     set hold [get_property $pin slack_min]
     set setup [get_property $pin slack_max]
     if {$hold eq "INF" || $hold >= $sram_margin} {
       continue
     }
     set cells [expr {min(3, int(ceil(($sram_margin - $hold) / 0.1)))}]
     if {$setup < 0.5 * $cells + 0.5} {
       continue
     }
     for {set cell 0} {$cell < $cells} {incr cell} {
       insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
         -buffer_name macro_hold_$count -net_name macro_hold_net_$count
       incr count
     }
   }
   estimate_parasitics -placement

The delay cells are named ``macro_hold_<N>``, which the hold-buffer check counts, and each is logged in the ``macro pins:`` form that it reads. It changes the signed-off partition of release 1.0, so both levels are rebuilt and signed off again for release 1.1, in the form below.

The routed partition of run ``exp`` (``runs/images/psync_track_exp_routed.png``, rendered from its GDS by ``scripts/layout_picture_gds.py``) has the floorplan of run ``r7``. Global route ended with no overflow.

Merged form
-----------

Run ``exp`` signed off the lower SRAM's ``A_DIN[31]`` at +0.029 ns of hold at the fast corner. After the tree the hook had estimated 0.156 ns there and given the pin one delay cell, so routing took about 0.22 ns from the estimate. The merged hook therefore aims at 0.35 ns. In the first clean run with that margin (commit ``e9d693e``, stopped in partition detailed routing, since it was superseded) 13 ``A_DIN`` pins were left without a cell. Their setup estimate after the tree, 1.27 to 1.97 ns, was too short for all the cells that 0.35 ns asks for, and the hook skipped such a pin whole. It now gives a pin as many cells as its setup can spare at 0.5 ns a cell. A stage run from the placed partition of that clean run shows the 13 pins with one or two cells each and 193 delay cells in all (hold repair itself inserted 153 buffers). The figures after routing are those of the clean ``make signoff`` (run record *make signoff from a clean checkout*).
