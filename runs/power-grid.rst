Partition grid on Metal5 and TopMetal1, and the drop from feed points
======================================================================

The specification puts the partition's grid on Metal5 and TopMetal1. Until run ``r6`` Metal5 crossed only the two history SRAMs, because a Metal5 strap pair over the logic stopped the grid generator::

    [WARNING PDN-0178] Remaining channel (7.6800, 169.8800) - (1261.9200, 189.2200) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Trials of the grid step alone on the floorplan of run ``r6`` showed the cause. The rails sit on the row boundaries, 3.78 um apart, and each rail reaches the TopMetal1 straps through a via stack with a pad on Metal5 (0.62 um tall). The trial straps were centred 0.89 um off the middle between two rails, so the pad of the nearer rail came within 0.19 um of the strap. From 1.2 um of strap width the generator dropped those stacks and named the rows it left unconnected as channels, which its repair, adding TopMetal1, cannot reach. At 1.0 um it kept them, and the layout then broke the Metal5 spacing rule.

.. list-table::
   :header-rows: 1

   * - Metal5 straps (width, offset from the core's south edge)
     - grid step
     - nearest Metal5 shape
     - sign-off DRC
   * - 2.0 um and 1.36 um and 1.2 um, 17.9 um
     - PDN-0178 on every pair above the lower SRAM, PDN-0179
     - not built
     - not run
   * - 0.5 um, 17.9 um
     - 485 Metal5 to TopMetal1 vias not inserted (PDN-0110)
     - not measured
     - not run
   * - 1.0 um, 17.9 um (run ``r6``)
     - clean
     - 0.19 um (a rail's stack pad)
     - 485 markers of M5.b (0.21 um), all at strap edges under TopMetal1 straps
   * - 2.0 um, 17.01 um, centred between rails (run ``r7``)
     - clean
     - 0.58 um
     - clean

The straps are now 2.0 um wide, one pair every 75.6 um with ``VDD`` and ``VSS`` 3.78 um apart, each centred between two rails (``flow/psync_track/pdn.tcl``). They join the TopMetal1 straps where they cross. The SRAMs keep their own Metal5 grid at 15 um pitch.

Feed points
-----------

Sign-off fed both levels over the supply pins' whole length until now, which understates the drop. The feed points now follow the chip: the top is fed at both ends of each of its TopMetal2 straps, where a chip's ring joins them, and the partition where the top's TopMetal2 straps cross its TopMetal1 supply pins. ``make feed-points`` writes them from the top's floorplan (``scripts/feed_points.tcl``) into ``signoff/psync.feed.toml`` and ``signoff/psync_track.feed.toml``, which the sign-off configurations include. The partition's points are those of ``u_track0`` (R0), 336 for ``VDD`` and 357 for ``VSS``; the top has 98 for each net.

Results
-------

=================  ======  =========  ===========================  ===================================
level              rail    drop       limit                        sign-off run
=================  ======  =========  ===========================  ===================================
``psync_track``    VDD     0.115%     2.0%                         partition run ``r7``
``psync_track``    VSS     0.084%     2.0%                         partition run ``r7``
``psync``          VDD     0.303%     1.0%                         top run ``r7``, variant ``eco``
``psync``          VSS     0.270%     1.0%                         top run ``r7``, variant ``eco``
=================  ======  =========  ===========================  ===================================

The drops of the two levels add to 0.418% on ``VDD`` and 0.354% on ``VSS``, against the specification's 3% per rail. Fed over the whole pins' length, run ``r4`` had read 0.11% in the partition and 0.08% at the top. Sign-off reports the partition's worst point at the east edge of the slaves (1252.85, 299.11 um) and the top's inside ``u_track1`` and ``u_track3``, at x 1963 um.
