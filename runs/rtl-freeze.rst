RTL freeze
==========

The RTL is frozen at commit ``07e9e14``. Its files last changed in ``7ff1108``, and the routed runs of both levels called for no change to them: the gate-level mismatch of the partition's first run lay in the generated cases, and the scan outputs were mended in stitching. Coverage has been part of the CI bench step since the freeze. A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and is recorded here.

The outlines are fixed with it. The partition was sized from its measured cell area at the plan's 53% starting utilization, and the top follows from four partitions, the 40 um channel and the 380 um band.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die_area_um2
     - utilization
     - source
   * - ``psync_track``
     - 1,254.24 x 1,262.52
     - 1,269.60 x 1,277.64
     - 1,622,091.744
     - 52.99% at floorplan, 60.38% routed
     - flow run ``main`` and its sign-off run (partition flow at ``4f8e6a0``)
   * - ``psync``
     - 2,579.04 x 2,937.06
     - 2,599.20 x 2,959.74 (aspect 1.14)
     - 7,692,956.208
     - 91.3% with the partitions as macros
     - flow run ``main`` and its first sign-off run (top flow at ``ac0dad4``)

``die_area_um2`` is the sign-off command's figure for each level's routed runs ``main`` and ``r4``, which are equal. The utilization at floorplan is the flow's figure for run ``main``, and ``make utilization`` gives 53.22% at the floorplan of run ``r4``. The partition's outline script keeps these sizes when the RTL changes. After the fixes of review finding R16 the partition's cells start at 53.20% by the flow's count and at 53.43% by ``make utilization`` (clean runs of ``2a66fcb`` and ``9fe9620``).

The plain channels between the partitions are 39.84 um, the widest multiple of the 0.48 um site under 40 um.
