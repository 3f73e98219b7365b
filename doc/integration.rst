sorgue-psync integration notes
==============================

``psync`` is a hard block of 2,599.20 um by 2,959.74 um on IHP SG13G2. It sits between the RF front end on its west edge and the transmit modulator on its east edge, and it is reached from the control processor through its north edge. The block takes ``clk_core`` at 132.99 MHz from the chip's PLL and divides it into ``clk_smp`` and ``clk_loop`` itself. The front-end and modulator dividers must follow the same phase rule from the same ``div_sync``. These notes give what the chip must provide at the block's boundary. The function, the registers and the handshakes are specified in the specification and in the interface specification.

Release 1.6 is built at three correlators and is not signed off (*Known limitations*). Every layout figure below names the run that produced it; figures named from the clean run of ``9fe9620`` are of release 1.2, whose RTL preceded the mends of release 1.4. The derivative at five correlators is described in its own section near the end, and is not signed off.

Outline
-------

The top holds four copies of the tracking partition ``psync_track`` at its corners and a horizontal band between them. The band holds the canceller and the scheduler's 1P 256x32 at the west, the hub (clock generator, broadcast, register port, scheduler) at the die centre, and the combiner with its two 1P 256x64 at the east. A vertical channel of 39.84 um between the partitions carries the north nets down to the hub. The outlines were fixed at RTL freeze (run record *RTL freeze*).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - area in sign-off (um2)
   * - ``psync``
     - 2,599.20 x 2,959.74 (aspect 1.14)
     - 2,579.04 x 2,937.06, margins 10.08 (east and west) and 11.34 (north and south)
     - 7,692,956.208
   * - ``psync_track``
     - 1,269.60 x 1,277.64
     - 1,254.24 x 1,262.52
     - 1,622,091.744

``flow/psync/macros.tcl`` places the partitions against the core's corners. The lower-left corners below follow from that rule on the frozen outline.

.. list-table::
   :header-rows: 1

   * - instance
     - corner of the die
     - orientation
     - lower-left (um)
   * - ``u_track0``
     - north-west
     - R0
     - 10.08, 1,670.76
   * - ``u_track1``
     - north-east
     - MY
     - 1,319.52, 1,670.76
   * - ``u_track2``
     - south-west
     - MX
     - 10.08, 11.34
   * - ``u_track3``
     - south-east
     - R180
     - 1,319.52, 11.34

The band is the 381.78 um of core between the partitions (y from 1,288.98 to 1,670.76 um). Every partition has its 200 pins on its band-facing edge, in the 230 um next to the channel, so every pin group faces the hub. The clock-generator cells are placed at the die centre by ``flow/psync/hub.tcl``.

Pins
----

``flow/psync/floorplan.tcl`` places the pins at floorplan from the outline. The north pins are centred on the channel, two to each 0.48 um track (one on Metal2 and one on Metal4). The west and east pins are centred on the band, 0.84 um apart and alternating between Metal3 and Metal5. The script stops if a pin has no side or if the north group is wider than the channel. The positions below were computed from that rule on the frozen outline. They were not read back from a routed database.

.. list-table::
   :header-rows: 1

   * - interface
     - ports, in placement order
     - edge
     - layers
     - position (um)
   * - register port requests
     - ``reg_req``, ``reg_write``, ``reg_addr[0..11]``, ``reg_wdata[0..31]``
     - north
     - Metal2, Metal4
     - x 1,284.48 to 1,295.04
   * - scan inputs
     - ``scan_in[0..19]``
     - north
     - Metal2, Metal4
     - x 1,295.52 to 1,299.84
   * - clock and control
     - ``div_sync``, ``rst_core_n``, ``rst_loop_n``, ``rst_smp_n``, ``clk_core``, ``scan_clk``, ``clk_loop_out``, ``test_mode``, ``scan_en``
     - north
     - Metal2, Metal4
     - x 1,300.32 to 1,302.24
   * - scan outputs
     - ``scan_out[0..19]``
     - north
     - Metal4, Metal2
     - x 1,302.24 to 1,307.04
   * - register port replies
     - ``reg_ack``, ``reg_rdata[0..31]``
     - north
     - Metal4, Metal2
     - x 1,307.04 to 1,314.72
   * - front end
     - ``fe_i[0..11]``, ``fe_q[0..11]``
     - west
     - Metal3, Metal5
     - y 1,470.00 to 1,489.32
   * - modulator replica
     - ``mod_chip``, ``mod_epoch``, ``mod_phase[0..2]``
     - east
     - Metal3, Metal5
     - y 1,447.74 to 1,451.10
   * - corrections
     - ``corr_ready``, ``corr_valid``, ``corr_slave[0..5]``, ``corr_code[0..23]``, ``corr_carrier[0..15]``, ``corr_freq[0..23]``
     - east
     - Metal5, Metal3
     - y 1,451.94 to 1,511.58

North pins are 0.20 um by 0.80 um at y 2,959.74 um, and west and east pins are 0.80 um by 0.20 um at x 0 and x 2,599.20 um. The clock pins lie at the middle of the north group, with ``clk_core`` on Metal2 and ``scan_clk`` on Metal4 at x 1,301.28 um and ``clk_loop_out`` on Metal2 at x 1,301.76 um.

Supply pins
~~~~~~~~~~~

The block's supply pins are its TopMetal2 straps (``flow/psync/pdn.tcl``). They run east to west across the whole core, 4.0 um wide, with the straps of each net (``VDD``, ``VSS``) every 60.0 um and the first one 20.0 um above the core's south edge. The two nets alternate. TopMetal2 carries supply only, and the block's signals are routed on Metal2 to TopMetal1.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
   * - ``clk_core``
     - pin ``clk_core``
     - 7.5193 ns (132.99 MHz)
     - 0.23 ns
   * - ``clk_smp``
     - ``clk_core`` divided by 2 in ``psync_clkgen``
     - 15.0387 ns
     - 0.45 ns
   * - ``clk_loop``
     - ``clk_core`` divided by 4 in ``psync_clkgen``
     - 30.0774 ns
     - 0.90 ns
   * - ``clk_loop_out``
     - ``clk_loop`` forwarded on its output pin
     - 30.0774 ns
     - 0.90 ns
   * - ``scan_clk``
     - pin ``scan_clk``, shift only
     - 50 ns
     - 0.90 ns

Hold uncertainty is 0.05 ns on every clock. The three functional clocks are synchronous, and every path among them is timed with the single-cycle relationship. Each clock root passes one ``psync_clock_mux``, which selects ``scan_clk`` when ``test_mode`` is 1. The ``clk_core`` root also passes a delay cell matched to the divider's clock-to-output, so the three roots leave ``psync_clkgen`` together.

Divider phase
~~~~~~~~~~~~~

``div_sync`` enters exactly one register, ``sync_capture``, which is clocked from the balanced ``clk_core`` tree like every other port register. Its delayed copy ``sync_previous`` and the two-bit ``window`` counter are also on the balanced tree. The divider counter ``phase`` is the only clock-source register. It is clocked from the end of the ``clk_core`` trunk, ahead of the balanced tree, and takes the ``div_sync`` edge and the window from the balanced registers. No clock-source flop lies on a port path, and only the two ``phase`` flops pull the mean arrival that the port budgets count from. This arrangement is the fix for findings R13 and R15 of the design review (section *Findings from the routed runs*).

The rule that the front-end and modulator dividers must follow is the block's own. Let E0 be the ``clk_core`` rising edge that first samples ``div_sync`` high after it was sampled low, and E1, E2 and so on the edges that follow.

- On E1, E2 and E3 the counter steps down but stops at 0 instead of wrapping.
- On E4 both ``clk_smp`` and ``clk_loop`` rise. From then on ``clk_loop`` rises on every fourth edge and ``clk_smp`` on every second edge.
- A divided period is only ever stretched, by one to three ``clk_core`` cycles, never shortened. An edge that finds the divider already in phase changes nothing.
- A level held high is one edge and reloads once.

All three blocks must take the same edge as E0. Each must therefore sample ``div_sync`` with a register clocked at the same arrival as the block's ``sync_capture``, and the ``div_sync`` budget below counts from that arrival. In ``test_mode`` the edge is held off the counter, because the two ``div_sync`` registers then run on ``scan_clk``.

When a ``div_sync`` edge moves the phase, ``psync_clkgen`` asserts the ``clk_smp`` and ``clk_loop`` domain resets from E1 for 16 ``clk_core`` cycles. This acts as ``rst_smp_n`` and ``rst_loop_n`` asserted together, which returns every register of the register map to its reset value. ``div_sync`` must therefore be pulsed before the block is configured.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion is measured from the block's ``clk_core`` pin, with the 5% late derate, for all three clocks. The front-end and modulator trees must be built to the same caps, because the west and east budgets count from the mean arrival at the block's port registers and assume the neighbour's port registers are clocked at that arrival. Any difference between the two comes out of the budget.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - insertion at top-level sinks, every clock
     - 3.0 ns
   * - insertion at partition sinks, every clock
     - 5.1 ns
   * - skew within one clock domain, within a level
     - 0.6 ns
   * - skew within one clock domain, across the hierarchy
     - 0.8 ns
   * - skew between ``clk_core`` and divided-clock sinks on every crossing pair
     - 0.8 ns

The top's tree script builds the mean of the top sinks to 2.8 ns at the slow corner (``TOP_CORE_LATENCY`` in ``flow/psync/config.mk``), and to 2.88 ns on ``clk_loop`` (``TOP_LOOP_LATENCY``), whose tree extracts about 0.1 ns faster than estimated. The top's ``clk_smp`` tree extracts faster too; its sinks end 0.299 ns before the latest partition sink at slow in release 1.6, within the 0.8 ns allowed across the hierarchy. The partitions' sinks of all three clocks are brought to end together at 2.8 ns, or later where the latest partition pin with its internal latency already ends. A neighbour's port registers should therefore be built near 2.8 ns at the slow corner.

.. list-table:: Latest arrival from the ``clk_core`` pin (ns), register and SRAM clock pins, flat design, extracted parasitics, release 1.6 (clean ``make signoff`` of commit ``b107804``, top's ECO stage of ``157f23c``), ``make clock-report``
   :header-rows: 1

   * - clock
     - top sinks, slow
     - top sinks, fast
     - partition sinks, slow
     - partition sinks, fast
   * - ``clk_core``
     - 2.842
     - 1.195
     - 3.057
     - 1.346
   * - ``clk_smp``
     - 2.769
     - 1.182
     - 3.068
     - 1.298
   * - ``clk_loop``
     - 2.902
     - 1.240
     - 3.054
     - 1.336
   * - cap
     - 3.0
     - 3.0
     - 5.1
     - 5.1

The same report gave 0.213 ns of skew within a level, 0.374 ns across the hierarchy and 0.208 ns on crossing pairs at the slow corner (0.140, 0.201 and 0.137 ns at fast), with the 19 SRAM clock pins among the sinks and register-to-SRAM pairs among the crossing pairs. The latest top sink leaves 0.127 ns below the 3.0 ns cap at slow. Its insertion includes the input driver's delay at the pin (0.23 to 0.26 ns at slow). The front-end and modulator dividers and their port registers should be built to the same arrivals, so that the mean arrivals that the west and east budgets count from agree across the boundary.

Port budgets
------------

Every input budget assumes a driver of ``sg13g2_buf_4`` strength. Every output is timed into 10 fF, and ``reg_ack`` and ``reg_rdata`` into 20 fF. A budget is the delay outside the block, counted from one of three references:

- the mean arrival of the clock at the block's port registers (``mean``), which sign-off picks at every corner and which the flow sets again once the tree is built,
- the forwarded clock at the ``clk_loop_out`` pin (``clk_loop_out``),
- or the clock at the block pin (``pin``).

Unstated minimum delays are 0 ns. The budgets stand in ``flow/psync/psync.sdc`` and ``signoff/psync.toml``.

.. list-table:: Functional mode ``func`` (``test_mode`` 0, ``scan_en`` 0)
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
     - reference
   * - ``fe_i``, ``fe_q``
     - ``clk_smp``
     - 0.8 to 6.0
     -
     - mean
   * - ``mod_chip``, ``mod_epoch``, ``mod_phase``
     - ``clk_smp``
     - 0 to 6.8
     -
     - mean
   * - ``corr_ready``
     - ``clk_loop``
     - 0 to 13.5
     -
     - mean
   * - ``corr_valid``, ``corr_slave``, ``corr_code``, ``corr_carrier``, ``corr_freq``
     - ``clk_loop``
     -
     - 0 to 13.5
     - mean
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_loop_out``
     - 0 to 16.5
     -
     - ``clk_loop_out``
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_loop_out``
     -
     - 0 to 16.5
     - ``clk_loop_out``
   * - ``div_sync``
     - ``clk_core``
     - 1.0 to 4.0
     -
     - mean
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_loop_n``
     - none
     - at most 5.0 from the pin to the synchronizers
     -
     - pin
   * - ``scan_clk``, ``scan_in``
     - ``clk_core``
     - 0 to 2.0
     -
     - mean
   * - ``scan_out`` (held low)
     - ``clk_core``
     -
     - 0 to 2.0
     - mean
   * - ``test_mode``, ``scan_en``
     - static
     - held at 0
     -
     -
   * - ``clk_loop_out``
     - ``clk_loop``
     -
     - 0, a generated clock
     - pin

.. list-table:: Shift mode ``shift`` (``test_mode`` 1, ``scan_en`` 1)
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
     - reference
   * - ``fe_*``, ``mod_*``, ``corr_ready``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``scan_in``
     - ``scan_clk``
     - 5.0 to 10.0
     -
     - mean
   * - ``corr_valid``, ``corr_slave``, ``corr_code``, ``corr_carrier``, ``corr_freq``, ``reg_ack``, ``reg_rdata``, ``scan_out``
     - ``scan_clk``
     -
     - 0 to 10.0
     - mean
   * - ``div_sync``
     - ``clk_core``
     - 1.0 to 4.0
     -
     - mean
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_loop_n``
     - static
     - held at 1
     -
     -
   * - ``test_mode``, ``scan_en``
     - static
     - held at 1
     -
     -
   * - ``clk_loop_out``
     - ``scan_clk``
     -
     - 0, a generated clock
     - pin

``clk_core`` keeps running in shift mode at its functional period, because it drives the dividers. The register port is timed against ``clk_loop_out`` because the control processor does not share the dividers and its clock tree is not the block's.

Resets and start-up
-------------------

Each clock domain has its own active-low reset pin. A pin is asserted asynchronously and released through a two-stage ``psync_reset_sync`` in its own domain inside ``psync_clkgen``. The synchronizers accept a release at any time, so only the wire from each pin to its synchronizer is bounded (5.0 ns). The dividers have no reset, so a reset never stops a clock. In ``test_mode`` the synchronizers are bypassed.

The start-up sequence is:

1. ``clk_core`` running.
2. ``div_sync`` pulsed high for at least one ``clk_core`` cycle, shared with the front-end and modulator dividers.
3. ``rst_core_n``, ``rst_smp_n`` and ``rst_loop_n`` released.

The specification gives no order among the three releases. Every reset pin must be held low for at least the time below, which covers the two-stage release in every domain and one full ``clk_loop`` cycle for the other side of each handshake to see the reset.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - minimum low time
   * - ``rst_core_n``
     - ``clk_core``
     - 16 ``clk_core`` cycles (120.3 ns)
   * - ``rst_smp_n``
     - ``clk_smp``
     - 16 ``clk_core`` cycles, 8 ``clk_smp`` cycles (120.3 ns)
   * - ``rst_loop_n``
     - ``clk_loop``
     - 16 ``clk_core`` cycles, 4 ``clk_loop`` cycles (120.3 ns)

No port accepts a transfer while the logic behind it is in reset. ``reg_ack`` stays low while ``rst_loop_n`` is in effect, and a request held through the reset is carried out after it. A request raised in the first cycle after ``rst_loop_n`` rises at the pin is acknowledged up to two ``clk_loop`` edges later than usual. ``corr_valid`` stays low while ``rst_loop_n`` is in effect. ``fe_*`` and ``mod_*`` are ignored while ``rst_smp_n`` is in effect. What each reset clears alone is given in the specification, section *Resets*.

Scan
----

There are 20 chains, four at the top and four in each partition. Flops are swapped for scan flops after floorplan and stitched by location after global placement (``flow/scripts/scan_swap.tcl``, ``flow/scripts/scan_stitch.tcl``). Within a level the registers are ordered ``clk_core``, ``clk_smp``, then ``clk_loop``, in bands eight rows high, and cut into four chains of equal length that never end on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - ports
     - registers per chain
   * - 0 to 3
     - top
     - ``scan_in[j]`` to ``scan_out[j]``
     - 243, 244, 244 and 244
   * - 4p to 4p+3
     - ``u_trackp``
     - ``scan_in[4+4p+j]`` to ``scan_out[4+4p+j]``
     - 1,339, 1,340, 1,339 and 1,340

The partition lengths are from the floorplan check of partition run ``main`` (run record *Placement at 3 correlators*). ``make scan-sim`` shifted a pattern through all 20 chains in the clean ``make signoff`` of commit ``9fe9620`` and found lengths of 243 to 1,340 registers. The top's chains hold two more registers than before finding R15, since the ``window`` counter now shifts with them. Where a chain passes from one clock domain to the next, stitching inserts a lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_*``) that is transparent while the launching register's clock is low. With the ordering above a level has at most two. The number in the routed runs is not recorded. Each chain's last register reaches its ``scan_out`` through an AND with ``test_mode`` and a buffer, so every ``scan_out`` is low in functional mode.

The tester must follow this protocol:

- ``test_mode`` is held at 1 for the whole test. It selects ``scan_clk`` on all three roots and bypasses the reset synchronizers.
- ``scan_en`` is held at 1 while shifting and changes only between shift bursts. Its timing is not checked in any sign-off mode.
- ``rst_core_n``, ``rst_smp_n`` and ``rst_loop_n`` are held high.
- ``clk_core`` keeps running at 7.5193 ns. The dividers keep running and reach only the functional inputs of scan registers, which shift does not select.
- ``scan_clk`` runs at 20 MHz. Inputs change 5 to 10 ns after the mean ``scan_clk`` arrival at the scan registers, and outputs are valid at most 10 ns after it.

The clock gates (``sg13g2_slgcp_1`` behind ``psync_clock_gate``) take ``scan_en`` as their test enable. Capture with ``scan_clk`` is not a sign-off mode.

Power
-----

The figures below come from the sign-off runs named, with the activity of the bench's ``workload`` run, which updates every slave once per ``clk_smp`` cycle. The 3% static drop allowed per rail is shared between the levels because their drops add. The top is fed at both ends of each TopMetal2 strap, where the chip's ring joins them, and the partition where the top's TopMetal2 straps cross its TopMetal1 pins (``signoff/psync.feed.toml``, ``signoff/psync_track.feed.toml``, written by ``make feed-points``). A ring that feeds the straps elsewhere changes the top's figures.

.. list-table::
   :header-rows: 1

   * - level
     - power at the workload
     - drop ``VDD``
     - drop ``VSS``
     - limit per rail
     - sign-off run
   * - ``psync`` (whole block)
     - 185.8 mW
     - 0.306%
     - 0.272%
     - 1.0%
     - release 1.6 (clean ``make signoff`` of ``b107804``, top's ECO stage of ``157f23c``)
   * - ``psync_track`` (each of four)
     - 44.9 mW
     - 0.0895%
     - 0.086%
     - 2.0%
     - release 1.6 (clean ``make signoff`` of ``b107804``)

The two levels add to 0.395% on ``VDD`` and 0.358% on ``VSS``, against 3% per rail.

.. list-table:: Power grid
   :header-rows: 1

   * - level
     - layer
     - use
     - width, pitch, offset (um)
   * - top
     - Metal1
     - rails along the rows
     - 0.44
   * - top
     - Metal5
     - across the band SRAMs, to their Metal4 supply pins
     - 2.0, 15.0, 5.0
   * - top
     - TopMetal1
     - vertical straps in the band and channel, two of each net centred in the channel
     - 2.2, 18.9
   * - top
     - TopMetal2
     - horizontal straps, the block's supply pins, joined to the partitions' TopMetal1 pins
     - 4.0, 60.0, 20.0
   * - partition
     - Metal1
     - rails along the rows
     - 0.44
   * - partition
     - Metal5
     - horizontal strap pairs across the logic, 3.78 um apart centre to centre, each strap centred between two rails
     - 2.0, 75.6, 17.01
   * - partition
     - Metal5
     - across the history SRAMs, to their Metal4 supply pins
     - 2.0, 15.0, 5.0
   * - partition
     - TopMetal1
     - vertical straps, the partition's supply pins
     - 2.2, 75.6, 13.6


Timing exceptions
-----------------

The functional clocks have no clock group, false path or multicycle path among them. Every exception of the top stands in ``flow/psync/psync.sdc`` or ``signoff/psync.toml`` with its reason.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` 0 on ``test_mode`` and ``scan_en``
     - ``func``
     - the functional clock on every root and the scan muxes on their functional inputs
   * - ``set_case_analysis`` 1 on ``test_mode`` and ``scan_en``
     - ``shift``
     - ``scan_clk`` on every root and every register in its chain
   * - ``set_case_analysis`` 1 on the three reset pins
     - ``shift``
     - the resets are held inactive while the chains shift
   * - generated clocks ``clk_smp`` and ``clk_loop`` on the outputs of ``u_smp_mux`` and ``u_loop_mux``
     - ``func``
     - the divided clocks start after the divider register, where the tree builder accepts them
   * - generated clock ``clk_loop_out`` on its port, with an output delay of 0
     - both
     - the forwarded clock is timed as a clock, and the output delay only makes the port count as constrained
   * - ``set_max_delay -ignore_clock_latency 5.0`` and ``set_false_path -hold`` from the reset pins
     - ``func``
     - the synchronizers take any release time, so only the wire to them is bounded, and a reset pin has no clock to hold against
   * - ``set_disable_timing`` from ``A0`` to ``X`` of ``u_core_mux``
     - ``shift``
     - ``clk_core`` keeps the dividers running, and its way through the unselected mux input would otherwise reach every ``clk_core`` sink
   * - ``set_max_delay -ignore_clock_latency 7.5`` and ``set_false_path -hold`` from ``clk_core`` to ``scan_clk``
     - ``shift``
     - the divider's phase reaches only the functional inputs of scan registers, which shift does not select
   * - ``set_false_path -hold`` from ``scan_en``
     - flow only, in no sign-off mode
     - ``scan_en`` changes only between shift bursts, and its hold at the partitions' pins had stalled repair at global route
   * - ``[[timing.offset]]`` on ``u_clkgen/phase*``
     - both
     - the divider counter is clocked from the trunk's end, ahead of the balanced tree, so that ``clk_smp`` and ``clk_loop`` leave ``psync_clkgen`` with ``clk_core``
   * - ``[[crossing]]`` of scheme ``reset`` from the three reset pins
     - ``func``
     - asserted asynchronously and released through the synchronizer of each domain
   * - ``[[inserted]]`` on ``scan_in*`` and ``scan_out*``
     - both
     - scan flops are swapped after floorplan and stitched after global placement
   * - ``[[allow]]`` latches ``scan_lockup_*``
     - both
     - lockup latches where a chain passes from one clock domain to the next
   * - ``[[allow]]`` constant output ``corr_slave[5]``
     - both
     - the field is six bits wide for up to 40 slaves, and the 24 slaves at three correlators need five

Inside the partition the three clocks are declared related, and its ``meas_slave[3]`` is allowed to be constant for the same reason as ``corr_slave[5]``. The top's sign-off run in the clean ``make signoff`` of commit ``9fe9620`` counted 10 exceptions covering 24 endpoints.

Derivative at five correlators
------------------------------

The derivative ``psync`` at ``CORRELATORS`` = 5 holds 40 slaves, ten in each partition. Its top ports, clocks, modes, port budgets, register map and constraints are those of the released block, and the chip must provide the same clock, ``div_sync``, resets, supplies and neighbours' dividers. What differs is listed here, from the clean build of ``b6e05fc`` and its sign-off runs (release notes, *Release 1.3*). It is not signed off.

.. list-table::
   :header-rows: 1

   * - item
     - released (3)
     - derivative (5)
   * - die
     - 2,599.20 x 2,959.74 um
     - 3,227.04 x 3,738.42 um (12,064,107 um2), aspect 1.158
   * - partition
     - 1,269.60 x 1,277.64 um
     - 1,583.52 x 1,595.16 um
   * - band between the partitions
     - about 380 um
     - 525 um of core, for the 191.34 um combiner SRAMs
   * - history SRAMs
     - 2P 256x32 (partition), 1P 256x64 (combiner)
     - 2P 512x32, 1P 512x64; the slot table stays 1P 256x32
   * - partition pins
     - 200, from x 1,062.72 to 1,259.52 um on the band-facing edge
     - 204 with ``res_window[9:0]``, from x 1,372.80 to 1,573.44 um
   * - north pins (128)
     - channel mouth, ``clk_core`` at x 1,301.28 um
     - channel mouth, x 1,598.40 to 1,628.64 um, ``clk_core`` at x 1,615.20 um
   * - west and east pins
     - centred on the band
     - centred on the band, y 1,859.34 to 1,878.66 um (west) and 1,837.08 to 1,900.92 um (east)
   * - ``corr_slave``
     - IDs 0 to 23
     - IDs 0 to 39, so ``corr_slave[5]`` toggles

Every top port keeps its name, width and edge. ``ID`` reads 0x50530405, and the history indices are 10 bits (partition) and 11 bits (combiner) wide (interface specification, *Sizes by CORRELATORS*).

.. list-table:: Latest arrival from the ``clk_core`` pin (ns), flat design, extracted parasitics, ``make clock-report CORRELATORS=5`` on the clean build of ``b6e05fc``
   :header-rows: 1

   * - clock
     - top sinks, slow
     - partition sinks, slow
     - skew across the hierarchy, slow
   * - ``clk_core``
     - 2.726
     - 3.733
     - 1.018
   * - ``clk_smp``
     - 2.778
     - 3.902
     - 1.318
   * - ``clk_loop``
     - 2.819
     - 3.932
     - 1.305
   * - cap
     - 3.0
     - 5.1
     - 0.8

At fast the latest top sink is 1.217 ns and the latest partition sink 1.757 ns, with 0.639 ns across the hierarchy. The top's ``clk_core`` sinks are built to about 2.7 ns at slow, so a neighbour's port registers should be built near that arrival, as for the released block.

The derivative draws 298.6 mW at the workload, 73.1 mW in each partition, against 183.3 mW for release 1.2 at three correlators, whose RTL it shares. The worst static drop is 0.145% inside a partition and 0.464% at the top, with the same feed points at the TopMetal2 strap ends (``signoff/psync_c5.feed.toml``, ``signoff/psync_track_c5.feed.toml``). A chip that feeds the straps elsewhere changes the top's figure.

Its hand-off files are in ``handoff/c5``: the partition's abstract and timing views at three corners, and the top's constraints for both modes. The layouts are built by ``make signoff-c5``.

Known limitations
-----------------

- Both sign-off runs of release 1.6 end ``SIGNOFF PASS``, but the block is not signed off, because the top's hold-buffer count check fails. Every other one of the project's own checks passes. The failing check finds 863 hold cells against 832 in the flow logs (``hold_buffers`` in ``signoff/pending``); the hold share is 6.13%. Flat setup at slow has +0.123 ns inside the partitions (``after_first`` to a slave's ``carrier_rate``) and +0.514 ns across their edges; flat hold at fast +0.045 ns.
- Sign-off's antenna check sees of the partition and the SRAMs only their abstracts, which state no antenna figures. Every input pin of a partition or SRAM, and every top gate that a partition output drives, has an antenna diode beside it, and ``make antenna`` checks the top's GDS with the macros' own metal and gates (``antenna_gds`` in ``signoff/pending``, a ``tool:`` row). The block's own input ports have no diode inside the block, so chip-level wires to them should be judged on a GDS that includes the block's, as ``make antenna`` does at the top.
- The engineering-change stage (``make flow-top-eco``) takes its targets from its own extraction of the routed top, repairs them in up to three rounds and stops when one remains after the third. That extraction is nominal, so a pin counts as a target once its load or slew times 1.15 reaches its limit.
- The partition has 38,675 logic cells against the plan's 17,000, so the die is 2,599 um by 2,960 um against the plan's 2,120 um by 2,460 um (``cell_count`` in ``signoff/pending``).
- The released block is built at ``CORRELATORS`` = 3. At 4 the testbench passes four short cases in a plain Verilator build (``make bench-sizes``), and no synthesis or flow run exists. At 5 the derivative is built and run through sign-off as its own levels, and misses skew across the hierarchy and flat timing at slow (section *Derivative at five correlators*).
- The partition's own sign-off times its clock pins with the specification's ``sg13g2_buf_4`` as driver, while the top drives them from an ``sg13g2_buf_16``; its flow uses the latter (run record *Partition clock pins: the flow's driver and the flat misses*). Insertion figures of the partition alone therefore include that cell's delay.
- A register read of the combiner history waits up to three ``clk_loop`` cycles for each combiner take that meets it (interface specification, *Combiner history*).
- The divider RTL simulation stubs the partitions, and the four-state RTL simulation runs on Yosys's elaboration, because Icarus cannot read the partition RTL.
- Two registers (``res_valid`` in ``psync_broadcast``, ``stage_epoch`` in ``psync_canceller``) survive as mutants because no port shows them, and partition mutants survive the partition's bench, among them ``toggle_core`` in ``track_capture`` (specification, *Verification*).
- ``make handoff`` writes the partition's abstract, timing views at three corners and netlist, and the top's netlist, DEF, SPEF at slow and fast and the constraints of both modes into ``build/handoff``; the abstract, timing views and constraints are also committed in ``handoff/``. No top-level abstract or timing model is built. The top's GDS (variant ``eco``) and the flattened GDS of ``make flat-gds`` are built, not committed.
