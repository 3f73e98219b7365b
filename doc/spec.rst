sorgue-psync specification
==========================

sorgue-psync is the receive-and-sync block of a pseudolite master station, one block per chip. It takes 12-bit I/Q samples from the RF front end, removes the master's own emission with a replica from the transmit modulator, and tracks the code and carrier of every slave pseudolite in four identical tracking partitions. After each slave's code epoch it sends a correction word (slave ID, code phase, carrier phase and frequency corrections) to the modulator, which broadcasts it in the next TDMA slot. The block is built on IHP SG13G2 with OpenROAD-flow-scripts.

Ports, registers and handshakes are specified in the interface specification. This document gives the function, the clocking, the resets and the physical plan.

Levels and sizing
-----------------

=========  ===============  ===================  ===================  ==========================================
level      module           instances            planned cells        SRAMs
=========  ===============  ===================  ===================  ==========================================
top        ``psync``        1                    14,000 (own logic)   one 1P 256x32, two 1P 256x64 (512x64 at 5)
partition  ``psync_track``  ``u_track0`` to 3    17,000 each          two 2P 256x32 each (512x32 at 5)
=========  ===============  ===================  ===================  ==========================================

The sizing parameter is ``CORRELATORS`` in the package ``psync_pkg``, accepted from 3 to 5. A partition holds ``SLAVES = 2*CORRELATORS`` slaves, so the network holds 24 to 40 slaves. It is a package constant because a hardened partition is instantiated without parameter overrides. The plan's value was 4. The first synthesis counted about 52,500 cells in a partition at 4 correlators, so the value was set to 3, the one that comes nearest the planned 82,000 cells for the block (see the run records). It gives 6 slaves per partition and 24 in the network, and every figure below is given for that value.

Every width, the partition register map and both history depths follow ``CORRELATORS``; the interface specification gives them for 3, 4 and 5 (Sizes by ``CORRELATORS``). ``SLAVE_BITS`` = clog2(``SLAVES``) is 3, 3 and 4, and the network slave ID has ``ID_BITS`` = clog2(``4*SLAVES``) = 5, 5 and 6 bits. At 5 the partition history is two 2P 512x32 (320 of 512 words written) and the combiner history two 1P 512x64 (320 entries). The macros are chosen by generate only in a build that defines ``CORRELATORS``; the default build, at 3, keeps the 256-deep macros at the instance names that the flow places.

Slave ``s`` of partition ``p`` has the network slave ID ``SLAVES*p + s`` (0 to 23 at 3 correlators).

Clocks
------

================  =============================  ==========  ===================  ==================
clock             source                         period      setup uncertainty    hold uncertainty
================  =============================  ==========  ===================  ==================
``clk_core``      pin ``clk_core``               7.519 ns    0.23 ns              0.05 ns
``clk_smp``       ``clk_core`` divided by 2      15.038 ns   0.45 ns              0.05 ns
``clk_loop``      ``clk_core`` divided by 4      30.077 ns   0.90 ns              0.05 ns
``scan_clk``      pin ``scan_clk``, shift only   50 ns       0.90 ns              0.05 ns
================  =============================  ==========  ===================  ==================

The three functional clocks are synchronous and every path among them is timed with the default single-cycle relationship. There is no clock group, false path or multicycle path among them.

Divider and ``div_sync``
~~~~~~~~~~~~~~~~~~~~~~~~

``psync_clkgen`` holds a two-bit down counter ``phase``. ``clk_smp`` is ``phase[0]`` and ``clk_loop`` is ``phase[1]``, so both rise together when the counter wraps from 0 to 3, and ``clk_smp`` rises alone when it steps from 2 to 1.

``div_sync`` is sampled on every ``clk_core`` rising edge by ``sync_capture``, a register on the balanced ``clk_core`` tree like every other port register, and ``sync_previous`` holds the value of the edge before. Let E0 be the edge that first samples ``div_sync`` high after it was sampled low. Counting the following ``clk_core`` rising edges as E1, E2 and so on:

- on E1, E2 and E3 the counter steps down but stops at 0 instead of wrapping;
- on E4 both ``clk_smp`` and ``clk_loop`` rise, and from then on ``clk_loop`` rises on every fourth edge and ``clk_smp`` on every second edge.

If the counter is 3 after E0, the stepping on E1 to E3 is the normal count, and nothing changes. Otherwise the resynchronization holds the clocks low for one to three extra ``clk_core`` cycles, so a divided period is only ever stretched, never shortened. The front-end and modulator dividers follow the same rule from the same ``div_sync``, so all three blocks rise on E4. A level held high is one rising edge and reloads once.

When a ``div_sync`` edge finds the counter at any value other than 3 after E0, the phase moves. ``psync_clkgen`` then asserts the ``clk_smp`` and ``clk_loop`` domain resets from E1 for 16 ``clk_core`` cycles, and they are released through their synchronizers as after a pin reset. A phase move therefore acts as ``rst_smp_n`` and ``rst_loop_n`` asserted together, whatever the state of ``rst_core_n``. An edge that moves nothing asserts no reset.

The count is also held on the balanced tree, in ``phase_copy``, which steps by the same rule. The counter takes its next value from ``phase_copy``, not from itself: the trunk's edge comes before the balanced edge that updates the copy, so it reads the copy's count from before the edge, on a path from the balanced tree to the trunk's end like that of the ``div_sync`` window. The two registers therefore hold the same count after every ``clk_core`` edge from the first on, whatever values they power up with. The move is detected from ``phase_copy``, so the detector sees the count from before the edge without a hold path from the trunk. In test mode, where ``phase_copy`` shifts scan data on ``scan_clk``, the counter counts down from its own value. The 16-cycle count is cleared only while ``rst_smp_n`` and ``rst_loop_n`` are both asserted, when their pins already hold both divided domains, and is released through a ``psync_reset_sync`` on ``clk_core``.

The start-up sequence is: clocks running, ``div_sync`` pulsed (high for at least one ``clk_core`` cycle), then the three resets released. It is repeated after ``test_mode`` returns to 0, because ``phase_copy`` then holds scan data, which the counter follows from the first ``clk_core`` edge on.

``div_sync`` is launched from ``clk_core`` outside the block. Its budget counts from the mean ``clk_core`` arrival at the port registers, like the west and east budgets, with an input delay of 4.0 ns maximum and 1.0 ns minimum. Counted from the pin, the 1.0 ns minimum would miss hold at its balanced port register by the tree's insertion.

Test clocks
~~~~~~~~~~~

Each of the three clock roots passes through one ``psync_clock_mux``, which selects ``scan_clk`` when ``test_mode`` is 1. The ``clk_core`` root also passes through a delay cell matched to the divider's clock-to-output, so the three roots leave ``psync_clkgen`` together. A ``clk_smp`` or ``clk_loop`` register therefore takes the value that a ``clk_core`` register held before their common edge. In zero-delay simulation the delay cell is modelled as one scheduling step, as a register's output follows its clock (``tb/delay_cell.sv``), so the three roots rise in the same step in RTL and netlist simulation alike, where the flip-flop models update on that step as well. Synthesis also uses the same cell as a plain buffer in logic, where its input may stay constant from power-up on, so the model also takes its input's value once at the start of simulation; a model that only follows changes of its input leaves such an output at its initial value in a two-state simulation. The project's own netlist simulations instead put 100 ps on every flip-flop output and on the delay cell.

==========  =============  ===========  ============================================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  ============================================
``func``    0              0            ``clk_core``, ``clk_smp``, ``clk_loop``
``shift``   1              1            ``scan_clk`` on all three roots
==========  =============  ===========  ============================================

The divider counter ``phase`` is the only clock-source register. It is clocked from the end of the ``clk_core`` trunk, ahead of the balanced tree, and is left out of balancing and of the within-level skew figure. The two-bit ``window`` counter that marks E1 to E3 is on the balanced tree, with ``sync_capture`` and ``sync_previous``. The counter takes the ``div_sync`` edge and the window from these balanced registers, a path from a late clock to an early one with about 4 ns of setup room at the slow corner. No clock-source flop sits on a port path, and only the two ``phase`` flops lie ahead of the balanced tree, so the mean arrival that the port budgets count from stays near that of the balanced tree. In test mode the edge and the window are held off the counter, because the three balanced registers then run on ``scan_clk``.

Resets
------

Each clock domain has its own active-low reset pin. Each pin is asserted asynchronously and released through a two-stage ``psync_reset_sync`` in its own domain inside ``psync_clkgen``. In ``test_mode`` the synchronizers are bypassed. Every reset pin must be held low for at least 16 ``clk_core`` cycles (8 ``clk_smp`` cycles, 4 ``clk_loop`` cycles), which covers the two-stage release in every domain and one full ``clk_loop`` cycle for the other side of each handshake to see the reset. The dividers are never reset, so a reset never stops a clock.

==============  =====================================================================================================
reset           what it clears, alone
==============  =====================================================================================================
``rst_core_n``  Every slave returns to idle (its NCOs, code generators and chip count cleared), every accumulator, dump record and pending flag, the history write pointers, the clock-core side of the dump handshakes and the slots-served counter. The history contents are kept. Slaves that are enabled start again at their programmed offset after the next master epoch.
``rst_smp_n``   The canceller weights and pipeline, the scheduler's slot count and its applied configuration, the broadcast registers and the partitions' capture registers and sample counters. ``res_valid`` stays low until the pipeline is full again. Every slave returns to idle, as after ``rst_core_n``, and slaves that are enabled start again at their programmed offset after the next master epoch, so every dump refers to a master epoch seen since the reset. Records dumped before the reset are still written and measured. A pending slot table access waits for the reset to end and is then carried out.
``rst_loop_n``  Every register of the register map (configuration returns to its reset values, so every slave is disabled and the scheduler enable is cleared), the register port, the loop filter states, the measurement slots and drop counters, the combiner's valid-epoch counts and history pointers, and the correction output. SRAM contents are kept but are not used until rewritten. The slaves see ``ENABLE`` through a ``clk_core`` register, so a dump strobe on the first ``clk_core`` edge after the assertion is still recorded, and its record is measured from the reset loop state once the reset ends (one valid epoch, no correction).
==============  =====================================================================================================

A slave takes every valid sample that it is served after ``rst_core_n`` is released. Slave 2k is served in the first ``clk_core`` cycle of a sample and slave 2k+1 in the second, so a release in the second cycle of a master epoch sample leaves that epoch to the odd slaves, and the even slaves are armed at the next one. A release before the first cycle of the epoch sample, such as one just after the ``clk_smp`` edge that captures it, arms every enabled slave on that epoch. Either way each slave steps once per sample, and on its start sample it holds its start states even when that sample is served on the first ``clk_core`` edge after the release.

No port accepts a transfer while the logic behind it is in reset. ``reg_ack`` stays low while ``rst_loop_n`` is in effect, and an access to the slot table also waits for ``rst_smp_n`` to end. ``corr_valid`` is low while ``rst_loop_n`` is in effect. ``fe_*`` and ``mod_*`` samples are ignored while ``rst_smp_n`` is in effect.

Every handshake between clocks is a four-phase handshake of levels (request held until acknowledged, acknowledge held until the request falls). A reset of either side returns it to idle without a spurious transfer, and a request still high when the other side leaves reset is served then.

Data path
---------

Samples
~~~~~~~

One sample is taken in every ``clk_smp`` cycle. The front-end sample ``fe_i``, ``fe_q`` and the modulator replica ``mod_chip``, ``mod_epoch``, ``mod_phase`` of the same cycle belong to the same sample n. ``mod_epoch`` is high for the sample that carries the first chip of the master's code period, which is called a master epoch. It nominally comes every 66,495 samples (1 ms), but the block accepts any spacing of at least 1,024 samples.

For each sample, ``msample`` is the number of samples since the latest master epoch: 0 on the epoch sample itself, counting up and stopping at 131,071. It is 131,071 until the first master epoch after ``rst_smp_n``.

Canceller
~~~~~~~~~

The canceller is a two-tap complex delayed-LMS filter on the replica. The input is ``x(n) = fe_i + j fe_q`` (12-bit signed each). The replica is ``r(n) = c * t(mod_phase)``, where ``c`` is +1 when ``mod_chip`` is 0 and -1 when it is 1, and ``t`` is the table below (real, imaginary).

=============  =======  =======  =======  =======  =======  =======  =======  =======
``mod_phase``  0        1        2        3        4        5        6        7
=============  =======  =======  =======  =======  =======  =======  =======  =======
t              (8,0)    (6,6)    (0,8)    (-6,6)   (-8,0)   (-6,-6)  (0,-8)   (6,-6)
=============  =======  =======  =======  =======  =======  =======  =======  =======

The weights ``w0`` and ``w1`` are complex with 20-bit signed parts and 8 fraction bits, cleared by ``rst_smp_n``. For each sample, with ``>>>`` an arithmetic shift (floor):

- ``y(n) = (w0 * r(n) + w1 * r(n-1)) >>> 8``, each part computed exactly and then shifted;
- ``e(n) = x(n) - y(n)``, saturated to 14-bit signed parts when ``CANCEL_EN`` is applied, and ``e(n) = x(n)`` otherwise;
- when ``CANCEL_EN`` and ``CANCEL_ADAPT`` are applied, ``wk(n+1) = wk(n) + ((e(n-1) * conj(r(n-1-k))) >>> STEP)`` for k = 0, 1, each part saturated to 20-bit signed; otherwise the weights hold.

``r(n-1)`` and ``r(n-2)`` before the first sample after ``rst_smp_n`` are 0, and so is ``e(n-1)``. The one-sample delay in the update lets the loop be pipelined at ``clk_smp``.

The residual is requantized to 4-bit signed parts: ``res = clamp(e >>> RQ_SHIFT, -8, 7)``, separately for each part.

``CANCEL_EN``, ``CANCEL_ADAPT``, ``STEP`` and ``RQ_SHIFT`` are register fields (see the interface specification). They are applied at master epochs: the values held in the registers when a master epoch sample is processed are used from that sample on. ``rst_smp_n`` returns the applied values to the registers' reset values (0, 0, 8 and 4) until the next master epoch.

Scheduler and broadcast
~~~~~~~~~~~~~~~~~~~~~~~

The slot table (1P 256x32) holds one word per TDMA slot. Each word holds four entries of 8 bits, ``{valid, 0, id[5:0]}`` (bit 6 is ignored) in bits 31:24, 23:16, 15:8 and 7:0. The window of slave ID ``i`` is open in a slot whose word has a valid entry equal to ``i``.

For sample n the slot is ``msample(n) / SLOT_LENGTH`` (integer division). The window bits of sample n are those of that slot's word as read on the slot's first sample if the slot is below ``SLOT_COUNT``, the scheduler enable is applied, and ``msample(n)`` is below 131,071; otherwise every window is closed. ``SCHED_EN``, ``SLOT_LENGTH`` and ``SLOT_COUNT`` are applied at master epochs, like the canceller fields, and ``rst_smp_n`` returns them to their reset values, so every window stays closed until the first master epoch after ``SCHED_EN`` is set. ``SLOT_LENGTH`` must be at least 4.

The residual bus carries, for each sample n, ``res_i``, ``res_q``, ``res_valid``, the partition's ``SLAVES`` window bits ``res_window``, ``res_epoch`` (the master epoch mark) and ``res_mphase`` (``mod_phase`` of sample n). ``psync_broadcast`` launches it from top ``clk_smp`` registers and every partition captures it in ``track_capture`` one ``clk_smp`` cycle later, with buffering only between them.

The pipeline from the pins to the partitions is fixed: sample n is captured at the pins on ``clk_smp`` edge n, launched from the hub on edge n+3 and captured in the partitions on edge n+4. ``res_valid`` is high for every sample that was captured at the pins outside ``rst_smp_n``. The samples still in the pipeline when ``rst_smp_n`` is asserted are cleared with it and never reach the slaves. A reset asserted just after edge k therefore loses samples k-4 to k as well as those captured while it is in effect.

Slaves
~~~~~~

Each slave has a code generator, a code NCO, a carrier NCO and a chip count. They are updated in ``clk_core`` once per valid sample, in the cycle that serves that slave.

The code is the exclusive OR of two 14-stage registers, restarted every 10,230 chips. Each register is a Fibonacci shift register ``g[13:0]`` whose output is ``g[13]`` and which steps as ``g = {g[12:0], f}``:

- G1: ``f = g[13] ^ g[12] ^ g[11] ^ g[1]`` (x^14 + x^13 + x^12 + x^2 + 1), start state 14'h3FFF;
- G2: ``f = g[13] ^ g[4] ^ g[2] ^ g[0]`` (x^14 + x^5 + x^3 + x + 1), start state ``SEED`` of the slave.

Both polynomials are primitive (period 16,383). Chip k of the code (0 to 10,229) is ``G1[13] ^ G2[13]`` after k steps from the start states. After chip 10,229 both registers return to their start states. A chip value b stands for the amplitude ``1 - 2b``.

The code NCO is a 32-bit phase ``code_phase`` in units of 2^-32 chip, and the carrier NCO a 32-bit phase ``carrier_phase`` in units of 2^-32 cycle. For the sample being processed a slave provides:

- the prompt chip P, chip ``chip_index`` of the code;
- the early chip E, which is the next chip when ``code_phase[31]`` is 1 and P otherwise;
- the late chip L, which is P when ``code_phase[31]`` is 1 and the previous chip otherwise (the previous chip of chip 0 is chip 10,229);
- the carrier index, the wipe-off entry described under Correlators;
- the dump strobe, described below.

After the sample, ``carrier_phase += carrier_rate`` and ``code_phase += code_rate`` (modulo 2^32). A carry out of the code phase advances ``chip_index`` by one, from 10,229 back to 0, and steps the registers. A slave whose chip index has just wrapped to 0 raises its dump strobe on its next sample: that sample is the first of the new code period, and the sums taken before it form the dump.

A slave is idle after reset and while ``ENABLE`` is 0. An enabled idle slave is armed at the next master epoch and starts at the first sample whose ``msample`` equals its ``START`` field: on that sample the chip index is 0, both phases are 0 and the registers hold their start states. No dump is raised on the start sample, and the slave's accumulators restart from that sample's contribution. Clearing ``ENABLE`` returns the slave to idle at once, and a dump taken before is still written and measured.

A slave's active ``code_rate`` and ``carrier_rate`` are loaded on its start sample and on every sample with a dump strobe, from ``CODE_BASE + code_offset`` and ``CARRIER_BASE + carrier_offset`` (modulo 2^32), where the offsets are the slave's loop outputs. Between those samples the rates do not change, so the loop's result for one code period steers the next. A slave loads its rates only in a ``clk_core`` cycle that serves it with a valid sample, so the two slaves of a correlator share one pair of these sums, formed from the offsets of the slave served in each cycle. The pair's select is a ``clk_core`` register that holds the first-cycle flag of the cycle before. In ``func`` mode ``clk_smp`` edges are at least two ``clk_core`` cycles apart, so the register selects the odd slave in every second cycle of a sample. Two second cycles follow each other only between ``rst_smp_n`` and the first sample after it, and in the extra cycles of a resynchronization, which come after the divided domain resets are asserted at E1 (Divider and ``div_sync``), and no sample is valid in either. With ``test_mode`` at 1 every cycle is a first cycle and an even slave that loads takes the odd slave's offsets, so the start-up sequence, which resets the rates, must follow test mode.

Correlators
~~~~~~~~~~~

Correlator k serves slave 2k in the first ``clk_core`` cycle of each sample and slave 2k+1 in the second. The residual is wiped off with one entry q of the table below, whose angle W is given in units of 2^-16 cycle:

===========  =====  =====  =====  =====  =====  =====  =====  =====
q            0      1      2      3      4      5      6      7
===========  =====  =====  =====  =====  =====  =====  =====  =====
cos          2      1      -1     -2     -2     -1     1      2
sin          1      2      2      1      -1     -2     -2     -1
W            4836   11548  21220  27932  37604  44316  53988  60700
===========  =====  =====  =====  =====  =====  =====  =====  =====

``wi = res_i * cos + res_q * sin`` and ``wq = res_q * cos - res_i * sin``, a rotation by the angle W of the entry.

The entries lie 36.87 and 53.13 degrees apart, with every 45-degree step midway between two of them, so each slave chooses its entry by error feedback to follow its NCO phase ``x = carrier_phase[31:20]``, in units of 2^-12 cycle. On every sample it takes, the slave's target is ``t = x - e`` (modulo 2^12), where e is its residue, and the entry is ``q = t[11:9]``, the one nearest to t. The residue is 0 on the start and dump samples. After a sample with the slave's window open it becomes ``a - t[8:0]``, with a = 210 for odd q and 302 for even q, the entry's angle within its step (W(q) is 16 times ``512 q + a`` within 0.03 degree). After a sample with the window closed, which the accumulators skip, it does not change, and the target follows the NCO. The slave forms the target of its next sample when its NCO steps, from the window bit of the sample just taken, holds it in a register and gives ``t[11:9]`` to the correlator as the carrier index. The residue stays within -301 to 302, so over the accumulated samples of any run the entries' angles ``512 q + a`` add up to the NCO phases within 604 units (53 degrees), whatever the pattern of the windows, and the mean wipe-off angle of a code period follows the NCO phase. ``theta`` in the loop unit is therefore the prompt's angle against the NCO phase, whether the carrier turns or not. For a carrier that does not turn, the accumulated samples of a code period take the entries of an unbroken run of as many samples from residue 0. Without noise the remaining error, from averaging angles where the prompt sums phasors, is then at most 0.88 degree when the code period accumulates 260 samples or more, in windows of any length and spacing. At an NCO phase of 0 the entries alternate between 0 and 7, and the error is 0 for an even number N of accumulated samples and atan(1/2N) for an odd one (0.11 degree at 261). For a carrier that turns no bound is derived. At a quarter cycle every four samples with the window open throughout it leaves 0.53 degree, and over 260 samples of a slow turn (``CARRIER_BASE`` 0x17197) up to 0.87 degree against x and 0.91 degree against ``carrier_phase``, whose truncation to x adds up to 0.09 degree. Mixing two entries up to 53.13 degrees apart costs up to 0.97 dB of correlation at a still NCO phase (0.49 dB on average), against none in a wipe-off at one fixed entry.

Each slave has six 24-bit accumulators, early, prompt and late for I and Q. For a sample with the slave's window open, each is increased by ``wi`` or ``wq`` times the amplitude of its chip. Accumulators wrap modulo 2^24.

On a sample with a dump strobe, the six values as they stand before that sample form the dump, and the accumulators restart from that sample's contribution (0 if the window is closed). The accumulators of a slave are clock-gated by ``window open or dump strobe`` of the slave served, and the dump is taken into an ungated register.

Dump record
~~~~~~~~~~~

A dump is packed into a 64-bit record with a shared exponent. The exponent ``x`` is the smallest value from 0 to 14 for which every one of the six values shifted right arithmetically by ``x`` lies in -512..511. Each mantissa is the value shifted right arithmetically by ``x``.

=======  ==========  ===========
bits     field       content
=======  ==========  ===========
63:60    EXPONENT    x
59:50    EARLY_I     mantissa
49:40    EARLY_Q     mantissa
39:30    PROMPT_I    mantissa
29:20    PROMPT_Q    mantissa
19:10    LATE_I      mantissa
9:0      LATE_Q      mantissa
=======  ==========  ===========

With the dump, the partition takes a snapshot for the loop unit: the sample stamp (the partition's free-running 17-bit ``clk_smp`` count, 0 after ``rst_smp_n`` and counting every cycle), the master reference (that count at the latest master epoch, and ``res_mphase`` of the dump sample), ``code_phase[31:25]`` and ``carrier_phase[31:16]`` of the dump sample. The count leaves 0 on the first ``clk_smp`` edge after ``rst_smp_n`` is released within the block, and the first sample captured at the pins after the reset reaches the partition four edges later, so it has stamp 5.

Each slave has its own record register and pending flag, so every slave of the partition can dump in the same sample. Pending records are written into the history through port A, one per ``clk_core`` cycle, lowest slave first. The history holds 32 records per slave in a ring at address ``{slave[SLAVE_BITS-1:0], dump[4:0]}``, low word in ``u_memory_low`` and high word in ``u_memory_high``. After each write the slave's write pointer advances, and a four-phase handshake tells ``track_loop`` that a new record is ready.

Loop unit
~~~~~~~~~

``track_loop`` runs at ``clk_loop``. It serves the slaves whose records are ready, lowest slave first, reading each slave's newest record through port B. For one record:

1. Carrier phase. A vectoring CORDIC turns (``PROMPT_I``, ``PROMPT_Q``) into the angle ``theta`` in units of 2^-16 cycle (16 bits). ``x`` and ``y`` are 18-bit signed, started at the mantissas shifted left by 4, and ``z`` is 16 bits modulo 2^16. If ``x < 0``, then ``x = -x``, ``y = -y`` and ``z = 32768``, else ``z = 0``. Then, for i = 0 to 15: if ``y >= 0``, ``x, y, z = x + (y >>> i), y - (x >>> i), z + A(i)``, else ``x, y, z = x - (y >>> i), y + (x >>> i), z - A(i)``, with both updates using the old ``x`` and ``y``. ``A`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. ``theta`` is the final ``z``; the exponent is not used.
2. Code discriminator. ``pe = EARLY_I^2 + EARLY_Q^2`` and ``pl = LATE_I^2 + LATE_Q^2``; ``code_error = clamp((pe - pl) >>> 4, -32768, 32767)``.
3. Loop filters (32-bit, modulo 2^32), with ``t`` = ``theta`` read as signed 16-bit and both values sign-extended. When the slave's ``LOOP_EN`` is 1: ``carrier_frequency += t << KI_C``, ``carrier_offset = carrier_frequency + (t << KP_C)``, ``code_frequency += code_error << KI_D``, ``code_offset = code_frequency + (code_error << KP_D)``. When ``LOOP_EN`` is 0 the frequencies hold and each offset equals its frequency.
4. Measurement: ``meas_code = {stamp[16:0], code_phase[31:25]}`` with the dump's sample stamp, ``meas_carrier = carrier_phase[31:16] + theta`` (modulo 2^16), ``meas_freq = (CARRIER_BASE + carrier_offset)[31:8]`` with the new offset, and ``meas_mref = {mphase[2:0], reference stamp[16:0]}``.

The frequencies and offsets are cleared by ``rst_loop_n``. The new offsets reach the slave at its next dump strobe.

Each slave has one measurement slot that holds only its newest measurement. A measurement that replaces one not yet taken is counted in ``MEAS_DROPS``. The partition offers full slots on ``meas_*``, lowest slave first, and a slot empties when ``meas_valid`` and ``meas_ready`` are both high on a ``clk_loop`` edge. The loop never waits for ``meas_ready``.

Combiner
~~~~~~~~

The combiner takes measurements from the four partitions, lowest partition first, and forms for slave ID ``i = SLAVES*p + s``:

- ``corr_code = {(meas_code[23:7] - meas_mref[16:0]) mod 2^17, meas_code[6:0]}``, the slave's code epoch in samples after the master epoch, with 7 bits of chip fraction;
- ``corr_carrier = meas_carrier - {meas_mref[19:17], 13'b0}`` (modulo 2^16), the slave's carrier phase against the master's, at the slave's dump sample; apart from noise it is within about 1 degree of the signal's phase whether or not the slave's carrier turns within the code period, and whatever the pattern of its windows. For a still carrier the wipe-off leaves at most 0.88 degree of that when the code period accumulates 260 samples or more (Correlators), and at an NCO phase of 0 at most 0.11 degree for 260 samples or more;
- ``corr_freq``, the change of ``corr_carrier`` since the slave's previous epoch, read as signed 16-bit and sign-extended to 24 bits.

It keeps a history of 8 epochs for each of the ``4*SLAVES`` slave IDs in two 1P 256x64 (1P 512x64 at 5 correlators) at address ``{id[ID_BITS-1:0], epoch[2:0]}``. Each entry (128 bits, high word in ``u_memory_high``) is:

=======  ================
bits     field
=======  ================
127:104  ``meas_code``
103:88   ``meas_carrier``
87:64    ``meas_freq``
63:44    ``meas_mref``
43:20    ``corr_code``
19:4     ``corr_carrier``
3:0      0
=======  ================

Each slave ID has a 3-bit epoch pointer and a count of valid epochs (0 to 8), both cleared by ``rst_loop_n``. For each measurement the combiner reads the previous entry (pointer minus 1), writes the new one at the pointer, advances the pointer and counts the epoch. A correction is formed only when at least one earlier epoch was valid, so the first measurement of a slave after ``rst_loop_n`` gives no correction.

The correction register holds one word. ``corr_valid`` stays high until ``corr_ready`` is high on a ``clk_loop`` edge. A correction formed while the register is still full is dropped and counted in ``CORR_DROPS``, so back-pressure never stops the loops or the history.

Latency
~~~~~~~

The dump strobe of a sample is at the ``clk_core`` edge at which its correlator takes that sample for the dumping slave. Absent contention, ``corr_valid`` for that slave rises no later than 14 ``clk_loop`` edges after it.

================================================  ==================
step                                              ``clk_loop`` cycles
================================================  ==================
record written, ready taken by ``clk_loop``       1
history read on port B                            1
CORDIC, four iterations a cycle                   4
discriminator and loop filters                    2
measurement register, arbitration at the top      1
master reference subtraction, history, register   2
``corr_valid`` at the east pins                   1
total                                             12 (2 spare)
================================================  ==================

Throughput
~~~~~~~~~~

Each partition takes one residual sample per ``clk_smp`` cycle and each correlator serves one slave in each ``clk_core`` cycle, so every slave is updated once per sample. ``SLOTS_SERVED`` counts correlator slots served on valid samples, window open or not, adding ``CORRELATORS`` in every ``clk_core`` cycle of a valid sample. The update rate is ``slave_update_pct = 100 * (sum of SLOTS_SERVED increments over the four partitions) / (4 * SLAVES * clk_smp cycles between the two reads)``.

Physical plan
-------------

Partition
~~~~~~~~~

The partition is a rectangle, planned at 53% utilization. Its two 2P 256x32 (702.83 um x 136.97 um, 96,270 um2 each) lie along the far and near edges on the side away from the vertical channel, pins facing the logic. With 17,000 cells at about 21 um2 (357,000 um2) and the two macros (192,540 um2), 53% gives about 1,040,000 um2, about 1,020 um square. The height is a multiple of two rows (7.56 um). The outline is set at RTL freeze from the measured cell area.

Its pins lie on the band-facing edge, in the 230 um next to the channel that faces open band (the near SRAM takes 703 um of the edge and the band's 1P 256x64 overhangs it by 81 um), with the three clock pins in the middle of the group. Its signals use Metal1 to Metal5. Its grid has Metal1 rails, horizontal Metal5 straps (also across the SRAMs, to reach their Metal4 supply pins) and vertical TopMetal1 straps, which are its supply pins.

Top
~~~

The four partitions sit at the corners, placed R0 (``u_track0``, north-west), MY (``u_track1``, north-east), MX (``u_track2``, south-west) and R180 (``u_track3``, south-east), so every pin group faces the hub at the die centre. A horizontal band about 380 um high holds the 1P 256x32 and the canceller at the west, the hub (``psync_clkgen``, ``psync_broadcast``, ``psync_regport``, ``psync_scheduler``) in the middle and the combiner with its two 1P 256x64 at the east. The band SRAMs sit against the partitions' near SRAMs, pins facing into the band. The vertical channel between the partitions is 40 um, the widest plain channel allowed, and carries the 128 north nets (80 register port nets with ``clk_loop_out``, 5 clock and control nets, 43 scan nets) to the hub. Its vertical capacity is about 170 tracks on Metal2, Metal4 and TopMetal1 after the straps, so it is about 75% used. The die is about 2,120 um by 2,460 um, an aspect of 1.16 against the limit of 1.5.

The top routes signals on Metal1 to TopMetal1. TopMetal2 carries supply only, in straps joined to the partitions' TopMetal1 pins, with TopMetal1 straps in the band and channel, Metal5 across the band SRAMs and Metal1 rails.

Static IR drop
~~~~~~~~~~~~~~

The limit of 3% per rail is shared between the levels because their drops add: 2.0% inside a partition and 1.0% at the top.

Clock tree
~~~~~~~~~~

Insertion is measured from the ``clk_core`` pin with the 5% late derate. At the slow corner every top sink of every clock is built to 2.5 ns within 0.2 ns and every partition sink to 2.8 ns within 0.2 ns. The latest top sink is then near 2.8 ns against the 3.0 ns cap, the spread within a level is 0.4 ns against 0.6 ns and across the hierarchy 0.7 ns against 0.8 ns.

=================================================  ===========
segment                                            budget
=================================================  ===========
trunk down the channel                             0.45 ns
``psync_clkgen`` (flop clock-to-output and mux)    0.55 ns
hub to partition clock pins                        0.30 ns
inside a partition (1,700 um, fanout 8, gate)      1.50 ns
total to a partition sink                          2.80 ns
=================================================  ===========

The partition's timing view carries its internal latency and the top tree is built to it. Inside the partition the ``clk_smp`` and ``clk_loop`` trees are balanced to ``clk_core``.

Scan
~~~~

There are twenty chains: four in each partition and four at the top, chains 4p to 4p+3 in partition p (``scan_in[4+4p+j]`` of the top feeds the partition's ``scan_in[j]``) and chains 0 to 3 at the top. A chain stays within one clock domain or crosses with a lockup latch, and no chain ends on a synchronizer's first stage. Flops are swapped after floorplan and stitched by location after global placement. In shift mode every register is clocked by ``scan_clk`` through the three muxes. Clock gates are ``sg13g2_slgcp_1`` behind ``psync_clock_gate``, with the test enable on ``scan_en``.

Crossings
---------

========================================  ==========  ====================================================================
crossing                                  place       treatment
========================================  ==========  ====================================================================
residual, ``clk_smp`` to ``clk_smp``      top to      one cycle, buffers only, cross-hierarchy skew within 0.8 ns
                                          partition
residual capture to correlators,          partition   one ``clk_core`` cycle, crossing-pair skew within 0.8 ns, hold at
``clk_smp`` to ``clk_core``                           the fast corner
dump ready, ``clk_core`` to ``clk_loop``  partition   four-phase handshake of levels, timed as one ``clk_core`` cycle
snapshot and write pointer,               partition   stable from the dump to the next dump of the slave (10,230 samples
``clk_core`` to ``clk_loop``                          at least), timed as one ``clk_core`` cycle
offsets and configuration,                partition   timed as one ``clk_core`` cycle, taken only at a start or dump
``clk_loop`` to ``clk_core``
history SRAM, write ``clk_core``,         partition   an entry is never read in the ``clk_loop`` cycle it is written
read ``clk_loop``
slot table access, ``clk_loop`` to        top         four-phase handshake, carried out when the scheduler does not read
``clk_smp``
configuration, ``clk_loop`` to            top         timed as one ``clk_core`` cycle, applied at master epochs
``clk_smp``
========================================  ==========  ====================================================================

Antenna protection
~~~~~~~~~~~~~~~~~~

The abstracts of the partition and the SRAMs state no antenna figures for the metal and gates inside them, so ``check_antennas`` can pass a net across a macro's edge that breaks the rule in the GDS, where a diode or a driver protects a gate only from the first metal that joins it. An ``sg13g2_antennanp`` therefore sits beside every input pin of every macro, partitions and SRAMs alike, and, at the top, beside every gate that a partition output drives (``flow/scripts/diodes.tcl``). Each level adds them before global routing and again, for the cells that repair adds, after the global-route stage's repair and in its engineering-change stage; the router's own antenna repair handles the other nets. ``make antenna`` checks the top's GDS, partitions and SRAMs included, with the kit's antenna deck changed at run time so that a diffusion protects a gate only from the first metal that joins it.

Verification
------------

Each level is signed off by the ``signoff`` command, and a level is signed off only when its run ends ``SIGNOFF PASS``. The project's own checks and simulations cover what the command does not, and ``make signoff`` runs them after both sign-off runs. The block is signed off when one clean ``make signoff`` gives ``SIGNOFF PASS`` at both levels and every own check passes.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - checks
   * - ``make flat-timing``
     - setup and hold across the hierarchy, both modes, slow and fast, on each level's final netlist and parasitics
   * - ``make clock-report``
     - insertion from the block pin, skew within a level, across the hierarchy and on every crossing pair, slow and fast
   * - ``make hold-buffers``
     - hold-buffer share of cell area at each level
   * - ``make utilization``
     - partition utilization, channel widths and the top's aspect ratio
   * - ``make delay-cell-sim``
     - the delay cell's simulation model (Verilator, four random starts): tied inputs reach the output, and a register on its output and one on a divided clock launched from its input take each other's values from before their common edge
   * - ``make divider-sim``, ``make divider-sim-netlist``
     - both dividers phase-aligned after ``div_sync``, and the ``clk_smp`` and ``clk_loop`` domain resets asserted at every ``div_sync`` that finds the counter away from 3 after E0 and at no other, on RTL and on the netlist; the RTL run starts from a counter and copy that power up 2 apart and releases the resets before the first ``div_sync``
   * - ``make reset-sim``, ``make reset-sim-netlist``
     - no control output unknown after reset, from an all-unknown start (Icarus)
   * - ``make scan-sim``
     - a pattern shifted through all 20 chains, each against its traced length
   * - ``make check-floorplan``, ``make check-floorplan-early``
     - pin sides and the ``res_window`` pin count, macro placement and orientation, keep-outs, routing layers, rows, and on a placed database the scan chains
   * - ``make antenna``
     - antenna ratios on the top's GDS with the partitions' and SRAMs' own metal and gates, by the kit's deck with a diffusion counted only from the first metal that joins it; a summed metal ratio up to 220 against the limit of 200 stands and is listed, anything else fails (``checks/antenna.sh``)
   * - ``make antenna-test``
     - the antenna check on a generated test layout (``tests/cases/antenna``), which it must fail with three faults and one standing ratio

Each target runs on the derivative with ``CORRELATORS=5`` on the command line, which selects its macros, defines, sign-off folders and outputs (``checks/sizes.mk``). The floorplan check on a floorplan-stage database (``check-floorplan-early``) leaves out legalization, the cells in keep-outs and the chains, which do not exist yet there; CI runs it on the derivative.

The faults planted in the scan, floorplan, stage gate and clock-report checks are recorded in the run record *Faults planted in the project's own checks*, but they are not ``[[fault]]`` entries of a sign-off run. The divider, reset and delay cell simulations are: the top's sign-off run applies a planted fault to each and requires it to fail. Flat timing was not given a planted fault.

The divider RTL simulation stubs the partitions, and the four-state RTL simulation runs on Yosys's elaboration, because Icarus cannot read the partition RTL. Clock insertion in ``make clock-report`` includes the input driver's delay at the pin, 0.23 to 0.26 ns at slow in the clean ``make signoff`` of commit ``9fe9620``.

The flat checks and the hand-off constraints take the port budgets' reference pins from the top's sign-off run, so they need that run's ``timing`` folder. The committed constraints in ``handoff/`` are not compared by ``[[rebuilt]]``, since they are written after the top's sign-off run. The top's sign-off compares the committed abstract and Liberty with those just built.

The static drop is fed at the TopMetal2 strap ends and the partitions' pin crossings. ``make feed-points`` takes these feed points from the top's floorplan, and they are committed in ``signoff/*.feed.toml``.

Flat timing margins
~~~~~~~~~~~~~~~~~~~

In release 1.6 (clean ``make signoff`` of ``b107804``, with the top's ECO stage and checks run again from ``157f23c``) flat setup at slow is +0.123 ns, inside ``u_track1`` from ``after_first`` to a slave's ``carrier_rate[31]``, and +0.514 ns across the partition edges; flat hold at fast is +0.045 ns. The partition's timing views give each input's setup as one figure at an ideal input slew, which read 0.396 ns optimistic against the flattened design on the ``scan_in`` paths through the partition's delay cells, so the top's flow times those inputs 0.6 ns tighter than their budget and caps every slew at 0.6 ns (run record *Sign-off of the mended build*). The top brings ``clk_smp`` to the partition pins after ``clk_core`` (0.355 ns at slow at ``u_track0`` in the clean run of ``8c241b7``), so the partition's flow keeps 0.45 ns of setup margin on ``clk_smp`` to ``clk_core`` crossings (run record *Wipe-off residue over closed windows*). A partition change that moves these paths is checked flat again. A partition input's slew is as invisible to the top's timing: the router can undo the flow's 0.6 ns cap with a detour, so the top's engineering-change stage buffers any partition input that reaches it (section *Engineering-change stage*).

Hold-buffer count
~~~~~~~~~~~~~~~~~

``make hold-buffers`` compares the cells named as hold buffers with the counts in the flow logs. ``repair_timing`` prints its hold table every tenth iteration and ``RSZ-0032`` reports only the last pass, so a pass whose last rows go unprinted is undercounted, and the check then fails while the hold share is met. The top of release 1.6 fails it in this way (clean run of ``b107804`` with the ECO of ``157f23c``): 863 named and 832 logged, where the global-route stage's database gained 121 ``hold<N>`` cells and its log's table, with three passes, shows 90. This miss stands in ``signoff/pending`` (``hold_buffers``). The runs table lists the earlier runs in which the counts failed or agreed.

Engineering-change stage
~~~~~~~~~~~~~~~~~~~~~~~~

The stage judges capacitance and slew on the flow's own nominal extraction, with a factor of 1.15 for sign-off's slow corner, which reads about 11% more capacitance. At the top it also puts an ``sg13g2_buf_4`` beside each partition input (``test_mode`` aside, constant in both modes) whose slew, times that factor, reaches the flow's cap of 0.6 ns, since the partition's timing views take each input at an ideal slew and a routing detour can undo the flow's cap unseen by either level's sign-off (run record *Antennas across macro edges*). Each stage adds antenna diodes for the cells it inserts (section *Antenna protection*). The factor rests on the two clean runs of the run record *make signoff from a clean checkout* only. The stage runs up to three rounds, and the rounds seen so far are listed in that record (Rounds of the ECO stage).

Test and sign-off targets
~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` runs the reference model's own test, the partition's flow through global placement with its stage gate and floorplan check, the partition's early timing views, ``signoff run --only lock,design,bench,coverage`` at both levels, the bench at ``CORRELATORS`` = 4 and 5 (``make bench-sizes``), the mutants, ``signoff run --early`` on the placed partition and the synthesized top, the project's own delay cell, divider, four-state reset and partition scan simulations, and the antenna check on its test layout. ``make bench-sizes`` builds the bench at 4 and 5 and runs it on those cases in about 50 s. ``make cases`` regenerates ``tests/cases`` from the model, with the cases of 4 and 5 in ``tests/cases/size4`` and ``size5``.

``make signoff`` rebuilds both levels from a clean checkout to GDS: the partition, its engineering-change stage (``make flow-track-eco``, setup paths found on its own extraction with sign-off's constraints and derates, which replaces the routed database when it changes anything), its full sign-off run, its routed views (one corner a session, on the sign-off run's parasitics) and their hand-off copies, the top, the top's engineering-change stage (``make flow-top-eco``, variant ``eco``), the top's sign-off run, the rest of the hand-off views, the flattened GDS (``make flat-gds``, every level in one cell), then the project's own checks, the antenna check on the top's GDS last. ``make handoff-views`` and ``make handoff`` write the hand-off views into ``build/handoff``: the partition's abstract, Liberty at three corners and netlist, the top's netlist, DEF, SPEF at slow and fast and the effective constraints of both modes. The abstract, Liberty and constraints are committed in ``handoff/``.

Testbench findings
~~~~~~~~~~~~~~~~~~

A ``HISTORY_DATA`` word 0 read waits up to three ``clk_loop`` cycles for each combiner take that meets it (the take, the entry write, and the edge that a write waits while the correction register is full), so it takes 3 + 3n edges for n takes (interface specification, Combiner history). The bench asserts that bound. Run ``history_wait`` measured 5 edges for one take with ``corr_ready`` high and 6 with it low.

Bench run ``track_core_release`` (Testbench cases, Partition alone) releases ``rst_core_n`` alone on master epochs. It found two faults, both fixed in the partition RTL. The first ``clk_core`` cycle after the release served the wrong half of the slaves, because ``toggle_core`` was cleared by ``rst_core_n`` (21 failed checks). A slave whose start sample was served on the first ``clk_core`` edge after the release took it with its code registers at their reset values (4 of 102 checks failed). The second fault shows only as one sample's terms in a dump record, which the record's mantissas hide at a large exponent, so the run does not show it after every release that meets it.

Bench runs hold the carrier measurement, ``rst_smp_n``, a phase move while ``rst_core_n`` is held and the crossings from ``clk_core`` to the rules above (Testbench cases):

- ``nominal`` holds eight measurements to the carrier of their signal within 1 degree: still carriers with the NCO at phase 0 and with the NCO standing near half a cycle, one of them measured over a single slot of 260 samples, and a carrier turning with its NCO at ``CARRIER_BASE`` 0x10000000 (finding C10 of the design review). The model measures them within 0.57, 0.83 and 0.76 degree at 3, 4 and 5 correlators.
- ``carrier_windows`` holds four measurements, taken through windows of five samples in every other slot, to the angle of their accumulated prompts wiped off at the NCO phase itself, within 1 degree (finding C14). One carrier is still with its NCO at phase 0, and one turns with its NCO at ``CARRIER_BASE`` 0x00400000. The model measures them within 0.60, 0.96 and 0.40 degree at 3, 4 and 5 correlators.
- ``resets`` and ``track_armed`` read ``SLAVE_STATUS`` after ``rst_smp_n`` and find every slave idle, and the corrections after the reset in mid-traffic of ``resets`` come at the model's samples.
- ``div_sync`` reads the register map after a phase move under ``rst_core_n`` and finds ``CONTROL`` at 0.
- The exact ``SLOTS_SERVED`` reads of ``resets`` and ``div_sync`` hold the count from before the ``clk_loop`` edge that takes them, which requires the ``clk_core`` root's delay cell to add one scheduling step. The partition's sign-off levels run ``psync`` beside the partition, so they load the same delay cell model as the top's.

The generator refuses ``nominal`` and ``carrier_windows`` when a measurement misses its bound, and the bench compares every correction, and every record and combiner entry that a case reads, with the model exactly. After the reset in mid-traffic of ``resets`` each slave skips one dump, so the ``corr_freq`` of its first correction spans the seven master epochs since its last dump before the reset (finding C2 of the design review).

Two checks follow design review findings C12 and C13. ``make delay-cell-sim`` holds the delay cell model to a tied input, as where synthesis uses the cell as a buffer, and fails on a model that follows only its input's edges, under which sign-off's gate-level run of the synthesized top failed from random starts. ``make divider-sim`` starts the RTL from a divider counter and copy 2 apart and fails on the RTL of commit ``5eb060f``.

A slave whose window stays closed for a whole code period dumps a zero prompt, which the CORDIC turns into 18,182, and its carrier loop, when enabled, takes that as its phase (finding C6 of the design review). No test covers it, and a slave must be given a window in every code period while its loop is enabled.

The RTL builds at 4 or 5 correlators with the define ``CORRELATORS`` (``-DCORRELATORS=5``, or ``"defines"`` in a design JSON). At ``CORRELATORS`` = 4 ``make bench-sizes`` passes four short cases (``nominal``, ``carrier_windows``, ``registers`` and ``collisions``) in a plain Verilator build (run record *CORRELATORS over 3 to 5*), and no other run exists. The derivative at 5 has its own sign-off levels, described below.

Mutant survivors
~~~~~~~~~~~~~~~~

The block's mutants check on commit ``3273cfd`` caught 29 of 30 and 18 of 20 mutants (96.7% and 90.0%). ``res_valid`` in ``psync_broadcast`` and ``stage_epoch`` in ``psync_canceller`` survive when never reset. Each copies a register cleared by ``rst_smp_n`` into a load cleared by the same reset, so no port shows them in either mode. The third survivor, ``toggle_core`` never reset in ``u_track3``, is described with the partition's below.

The partition's mutants check, run alone with ``signoff run signoff/psync_track.toml --only lock,design,bench,coverage,mutants`` on merge commit ``02aa5dc``, caught 27 of 30 and 19 of 20 (90.0% and 95.0%). Bench run ``track_armed`` (Testbench cases, Partition alone) catches the ``msample`` wrap condition stuck at 1, bit 24 of the ``slots_served`` increment inverted and ``u_loop.offer`` stuck at 1 in the slot check. No port shows the four that remain in a run of reasonable length, nor a fifth in the partition RTL that the block's mutants check draws in ``u_track3`` on commit ``3273cfd``:

- ``u_history.recording[2]`` stuck at 0. The flag matters only when slave 2 dumps while its previous record still waits for ``track_loop``. A record waits for ``track_loop`` only while the loop serves other slaves, seven ``clk_loop`` cycles each, or while ``rst_loop_n`` is held, and that reset clears every ``ENABLE``. No slave dumps twice within a code period (at least 10,230 samples), so its previous record is always taken first.
- ``code_rate[21]`` inverted on the hold path in slave 5. The bit then flips on every ``clk_core`` cycle between loads, but a slave loads its rates and steps its NCOs only in the cycles that serve it, every second cycle, so every step sees the loaded value. The served cycles move against ``clk_core`` in a ``div_sync`` phase move, which asserts ``rst_loop_n`` and stops every slave.
- Bit 27 of the ``MEAS_DROPS`` increment stuck at 0. It shows after 2^27 drops, and the count rises by at most six in a code period of 10,240 samples.
- ``dump_held`` never reset in correlator 1. Every slave is idle while ``rst_core_n`` is low, so the register loads 0 on the first ``clk_core`` edge of the reset, which lasts at least 16 cycles, before ``record_valid`` is released.
- ``toggle_core`` never reset in ``track_capture`` (control mutant). It differs from the RTL only between an ``rst_smp_n`` assertion and the next ``clk_core`` edge, and at power-up before the first edge. The same reset clears ``sample_valid`` at once, and a slave update, a dump strobe and a clock gate enable all need it, so on that edge only the correlators' ``term_held``, ``slot_held`` and ``restart_held`` take the other slot. The next edge overwrites them and is the only one that could use them, but its accumulator gate enables and ``dump_held`` were loaded with ``sample_valid`` low. ``clk_smp`` rises only with ``clk_core``, so ``toggle_core`` is 0 again before the first sample after the reset is served. A scratch copy of the bench asserted ``rst_smp_n`` 1 ns after 29 slave wraps in runs ``track_armed``, ``track_drops`` and ``track_core_release``, with the dump strobe pending each time. In 14 of them ``toggle_core`` was high (9 with the strobe for the even slave that the mutant serves), and every partition port matched on every ``clk_core`` edge with and without the mutant. With ``scan_en`` high the gates stay open and the accumulators would take the other slot's sums. That is shift mode, and it was not simulated.

The clean ``make signoff`` of commit ``9fe9620`` gave the same counts at both levels (run record *make signoff from a clean checkout*).

On the RTL of release 1.5 (clean run of ``e285a5b``) the block's check catches 29 of 30 and 18 of 20 with the same three survivors (596 s), and the partition's check catches 27 of 30 and 19 of 20 (532 s). The partition's survivors are ``recording[2]``, ``code_rate[21]`` and ``dump_held`` as above, and the ``msample`` wrap condition stuck at 1. ``rst_smp_n`` returns every slave to idle, so an armed slave meets its ``START`` by the time ``msample`` reaches 131,071, and that mutant shows only when that sample is not valid and no master epoch follows for 131,072 samples. No case does that. The ``advance_open`` register of each slave would survive a mutant that never resets it, since its value is used only in the cycle after a served sample, which loads it; the drawn sets did not include it.

Derivative at five correlators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The levels ``psync_c5`` and ``psync_track_c5`` run every released bench test but ``carrier_windows`` on cases generated for 5 (``tests/cases/size5``), with two more: ``registers`` at the top and ``track_history`` at both levels. The sign-off command takes at most 12 bench runs a level, and ``make bench-sizes`` runs ``carrier_windows`` at 5. The bench takes the sizes it checks from its own copy of the interface table (*Sizes by CORRELATORS*) and fails when the package disagrees with it. At 5 it checks, beyond the released checks:

- the ``ID`` value 0x50530405, the index widths (0x3FF for a partition history, 0x7FF for the combiner's) and the wrap of each index to 0 after its last word;
- every combiner history word (1,280 words for 320 entries), compared with the model once every slave has at least eight measurements;
- every partition history word (1,024 words, 640 of them written for 320 records), after ten slaves dump 33 times so that every ring wraps once, with the slave blocks 16 words apart;
- every slave ID 0 to 39, and no other, on ``corr_slave``, and 0 to 9 on ``meas_slave``;
- the ``HISTORY_DATA`` wait with all 40 slaves dumping in one sample and ``corr_ready`` low, which must end within 123 edges and take more than the 75 edges of 24 slaves (119 measured).

Each of these checks was seen to fail on a planted fault in a scratch copy (a wrong table value, an RTL ``ID``, combiner address, partition write address, ``corr_slave`` or ``meas_slave`` width, slave block spacing, index width or slot step). The workload reads ``FIGURE slave_update_pct`` 100 and a worst correction latency of 11 ``clk_loop`` cycles over 174 corrections. Coverage on commit ``a72206c`` is 99.10% of lines and 98.63% of branches at the top, 99.13% and 98.96% in the partition.

The mutants check at 5 caught 29 of 30 and 18 of 20 at the top (661 s) and 27 of 30 and 19 of 20 in the partition (421 s), one drawn mutant set aside there. The survivors are of the kinds described above: a register whose input is cleared by the same reset (top mutants 13, 98 and 104, partition mutant 1), ``wrapped`` cleared while a slave is idle (which a stopped slave cannot show, since it restarts only on the edge that clears it), ``recording[2]`` and ``code_rate[21]``.

The cases whose code epoch comes every 2,048 samples (``resets``, ``reset_min``, ``div_sync``, ``history_wait``, ``registers``) have their 40 dumps 41 samples apart at 5, so the model takes their corrections as contending and their latency is not checked. Two loosenings apply only where the case generator marks them: two measurements whose dumps come within two samples may leave in either order, and a stopped slave's measurement may be absent.
