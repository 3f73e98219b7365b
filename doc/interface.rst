sorgue-psync interface
======================

This document specifies what is seen at the ports of ``psync`` and of its partition ``psync_track``, and every register. The function behind them is in the sorgue-psync specification.

Top ports
---------

==================  =====  =====  =============  =========================================================================
port                dir    width  clock          use
==================  =====  =====  =============  =========================================================================
``clk_core``        in     1                     main clock, 132.99 MHz
``div_sync``        in     1      ``clk_core``   divider phase, shared with the front-end and modulator dividers
``rst_core_n``      in     1      async          reset of the ``clk_core`` domain, active low
``rst_smp_n``       in     1      async          reset of the ``clk_smp`` domain, active low
``rst_loop_n``      in     1      async          reset of the ``clk_loop`` domain, active low
``fe_i``            in     12     ``clk_smp``    front-end in-phase sample, two's complement
``fe_q``            in     12     ``clk_smp``    front-end quadrature sample, two's complement
``mod_chip``        in     1      ``clk_smp``    master's own code chip of the sample
``mod_epoch``       in     1      ``clk_smp``    first chip of the master's code period
``mod_phase``       in     3      ``clk_smp``    master's carrier phase, in eighths of a cycle
``corr_valid``      out    1      ``clk_loop``   correction word present
``corr_ready``      in     1      ``clk_loop``   modulator takes the correction word
``corr_slave``      out    6      ``clk_loop``   network slave ID
``corr_code``       out    24     ``clk_loop``   code correction
``corr_carrier``    out    16     ``clk_loop``   carrier phase correction, 2^-16 cycle
``corr_freq``       out    24     ``clk_loop``   carrier phase change per epoch, 2^-16 cycle, signed
``reg_req``         in     1      ``clk_loop``   register request
``reg_write``       in     1      ``clk_loop``   1 for a write
``reg_addr``        in     12     ``clk_loop``   word address
``reg_wdata``       in     32     ``clk_loop``   write data
``reg_ack``         out    1      ``clk_loop``   register acknowledge
``reg_rdata``       out    32     ``clk_loop``   read data, valid while ``reg_ack`` is high
``clk_loop_out``    out    1                     forwarded ``clk_loop`` for the register port
``scan_clk``        in     1                     scan shift clock, 20 MHz
``test_mode``       in     1      static         1 selects ``scan_clk`` on every root and bypasses the reset synchronizers
``scan_en``         in     1      ``scan_clk``   scan shift enable
``scan_in``         in     20     ``scan_clk``   scan chain inputs
``scan_out``        out    20     ``scan_clk``   scan chain outputs
==================  =====  =====  =============  =========================================================================

The west and east ports (``fe_*``, ``mod_*``, ``corr_*``) and ``div_sync`` are timed from the mean clock arrival at their port registers, because the front end and modulator are built to the same insertion caps. The north register port is timed against ``clk_loop_out``. In functional mode ``scan_out`` is held low, because each chain's last register reaches its port through an AND with ``test_mode``.

========================  ==================  ===============  =============
ports                     clock               input delay      output delay
========================  ==================  ===============  =============
``fe_*``                  ``clk_smp``         0.8 to 6.0 ns
``mod_*``                 ``clk_smp``         0 to 6.8 ns
``corr_ready``            ``clk_loop``        0 to 13.5 ns
``corr_*`` outputs        ``clk_loop``                         0 to 13.5 ns
``reg_*``                 ``clk_loop_out``    0 to 16.5 ns     0 to 16.5 ns
``div_sync``              ``clk_core``        1.0 to 4.0 ns
========================  ==================  ===============  =============

Every input is driven by ``sg13g2_buf_4``. Every output sees 10 fF, and ``reg_*`` outputs 20 fF.

Samples
~~~~~~~

``fe_*`` and ``mod_*`` are taken on every ``clk_smp`` rising edge. ``mod_epoch`` must be high for exactly one sample per master code period, at least 1,024 samples apart.

Corrections
~~~~~~~~~~~

A correction word is transferred on a ``clk_loop`` edge at which ``corr_valid`` and ``corr_ready`` are both high. ``corr_valid`` and the word stay unchanged until then. ``corr_ready`` may stay low for any time. A correction formed while the output holds an untaken word is dropped and counted in ``CORR_DROPS``. Words for one slave ID leave in epoch order.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``clk_loop``:

1. The processor drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them until ``reg_ack`` is high.
2. The block carries out the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The processor lowers ``reg_req``.
4. The block lowers ``reg_ack`` on the next ``clk_loop`` edge. A new request may be raised once ``reg_ack`` is low.

``reg_ack`` rises two ``clk_loop`` edges after ``reg_req`` is first seen for a top register or an unused region, three for a slot table word or a partition register, and five for a partition ``HISTORY_DATA`` read with ``word`` 0, each plus the waits given below. While ``rst_loop_n`` is in effect ``reg_ack`` stays low, and a request held through the reset is carried out after it. Because the reset is released through a two-stage synchronizer, a request raised in the first cycle after the reset pin rises is acknowledged up to two edges later than usual. Writes to read-only registers and to unused addresses are acknowledged and ignored. Reads of unused addresses and of unused bits return 0.

Register map
------------

``reg_addr[11:8]`` selects the region and ``reg_addr[7:0]`` the word.

==================  ==============================================================
``reg_addr[11:8]``  region
==================  ==============================================================
0                   top registers
1                   slot table, word ``reg_addr[7:0]``
4 to 7              registers of partition ``reg_addr[11:8] - 4``
others              unused
==================  ==============================================================

Sizes by ``CORRELATORS``
~~~~~~~~~~~~~~~~~~~~~~~~

Every field and address below that depends on ``CORRELATORS`` (``psync_pkg``, 3 to 5) takes these values. The block is built at 3, and the tables give that value where one figure is shown.

====================================================  ==========================  ==========================  ==========================
``CORRELATORS``                                       3                           4                           5
====================================================  ==========================  ==========================  ==========================
``SLAVES`` per partition; ``res_window`` width        6                           8                           10
``NETWORK_SLAVES``, IDs                               24, 0 to 23                 32, 0 to 31                 40, 0 to 39
``ID`` reset                                          0x50530403                  0x50530404                  0x50530405
``SLOTS_SERVED`` step per ``clk_core`` cycle          3                           4                           5
partition block spacing B                             8                           8                           16
partition slave blocks (B = 16 at 5)                  0x10, 0x18, 0x20, 0x28,     as at 3                     0x10, 0x20, 0x30, 0x40,
                                                      0x30                                                    0x50
partition ``HISTORY_INDEX``                           [8:0] {slave[2:0], dump,    as at 3                     [9:0] {slave[3:0], dump,
                                                      word}, wraps after 511                                  word}, wraps after 1,023
partition history SRAMs, words written                two 2P 256x32, 192          two 2P 256x32, 256          two 2P 512x32, 320
top ``HISTORY_INDEX``                                 [9:0] {id[4:0], epoch,      as at 3                     [10:0] {id[5:0], epoch,
                                                      word}, wraps after 1,023                                word}, wraps after 2,047
``VALID_EPOCHS`` slave ID                             ``HISTORY_INDEX[9:5]``      ``HISTORY_INDEX[9:5]``      ``HISTORY_INDEX[10:5]``
combiner history SRAMs, entries written               two 1P 256x64, 192          two 1P 256x64, 256          two 1P 512x64, 320
====================================================  ==========================  ==========================  ==========================

``dump`` is 5 bits, ``epoch`` 3 bits and the combiner's ``word`` 2 bits at every value. ``corr_slave`` (6 bits), ``meas_slave`` (4 bits), the slot table's ``id[5:0]`` and every other port width hold all three values.

Top registers
~~~~~~~~~~~~~

==========  ===================  ======  ==============  ===================================================================
address     name                 access  reset           fields
==========  ===================  ======  ==============  ===================================================================
0x00        ``ID``               RO      0x50530403      {8'h50, 8'h53, partitions, ``CORRELATORS``}
0x01        ``CONTROL``          RW      0               [0] ``SCHED_EN``, [1] ``CANCEL_EN``, [2] ``CANCEL_ADAPT``
0x02        ``SLOT_LENGTH``      RW      260             [15:0] samples per slot, at least 4
0x03        ``SLOT_COUNT``       RW      256             [8:0] slots per frame, 1 to 256
0x04        ``CANCEL_CFG``       RW      0x408           [3:0] ``STEP``, [11:8] ``RQ_SHIFT``
0x05        ``W0_RE``            RO      0               weight w0 real part, sign-extended
0x06        ``W0_IM``            RO      0               weight w0 imaginary part, sign-extended
0x07        ``W1_RE``            RO      0               weight w1 real part, sign-extended
0x08        ``W1_IM``            RO      0               weight w1 imaginary part, sign-extended
0x09        ``CORR_DROPS``       RO      0               [31:0] corrections dropped, wraps
0x0A        ``HISTORY_INDEX``    RW      0               [9:0] {id[4:0], epoch[2:0], word[1:0]}
0x0B        ``HISTORY_DATA``     RO      \-              word ``word`` of the combiner history entry
0x0C        ``VALID_EPOCHS``     RO      0               [3:0] valid epochs of slave ID ``id`` of ``HISTORY_INDEX``,
                                                         [10:8] its epoch pointer
==========  ===================  ======  ==============  ===================================================================

``CONTROL``, ``SLOT_LENGTH``, ``SLOT_COUNT`` and ``CANCEL_CFG`` are applied at the next master epoch. The weights are read as they stand when the read is carried out.

Combiner history. Word 0 of an entry holds bits 31:0, word 3 bits 127:96. A read of ``HISTORY_DATA`` with ``word`` 0 reads the whole 128-bit entry into a holding register and returns its word 0. Its ``reg_ack`` rises three ``clk_loop`` edges after ``reg_req`` is first seen when no combiner access meets it, one edge later than for other top registers. The combiner has the SRAM first. Each take holds the register read off for two ``clk_loop`` cycles (the read of the previous entry on the take and the write of the new one on the next edge), and for a third when that write finds an untaken correction at the east pins and waits one edge to learn whether it was taken. Partitions that keep offering are taken one after another, at most one measurement for each slave ID (``NETWORK_SLAVES``). A word 0 read that n takes meet is therefore acknowledged at most 3 + 3n edges after ``reg_req`` is first seen, and never later than 3 + 3 ``NETWORK_SLAVES`` edges (75 at ``CORRELATORS`` = 3). Reads with ``word`` 1 to 3 return the holding register's word and do not read the SRAM, so they take the two edges of a top register, and the four words of one entry always come from the same epoch even if the combiner writes that entry between the reads. Every read of ``HISTORY_DATA`` adds 1 to ``HISTORY_INDEX``, and its highest value wraps to 0. A read of ``word`` 1 to 3 that was not preceded by a word 0 read since ``rst_loop_n`` returns 0. Slave IDs from ``NETWORK_SLAVES`` up select entries that are never written, and their data and their ``VALID_EPOCHS`` are undefined.

Slot table
~~~~~~~~~~

Region 1 reads and writes the slot table words directly. The table has no reset value, and the scheduler does not read it until ``SCHED_EN`` is applied. An access waits while the scheduler reads the table in the same ``clk_smp`` cycle (the scheduler has priority, and the access is carried out in the next cycle) and while ``rst_smp_n`` is in effect.

Partition registers
~~~~~~~~~~~~~~~~~~~

In the table, s is the slave 0 to ``SLAVES`` - 1 of the partition and B the spacing of the slave blocks; both follow ``CORRELATORS`` as in Sizes by ``CORRELATORS``.

==========  ====================  ======  ==============  ===================================================================
address     name                  access  reset           fields
==========  ====================  ======  ==============  ===================================================================
0x00        ``SLOTS_SERVED``      RO      0               [31:0] correlator slots served, wraps
0x01        ``HISTORY_INDEX``     RW      0               [8:0] {slave[2:0], dump[4:0], word}
0x02        ``HISTORY_DATA``      RO      \-              word ``word`` of the partition history record
0x03        ``MEAS_DROPS``        RO      0               [31:0] measurements replaced before they were taken, wraps
0x04        ``LOOP_GAINS``        RW      0               [3:0] ``KP_C``, [7:4] ``KI_C``, [11:8] ``KP_D``, [15:12] ``KI_D``
0x05        ``CODE_BASE``         RW      0x27627627      [31:0] nominal code rate, 2^-32 chip per sample
0x06        ``CARRIER_BASE``      RW      0               [31:0] nominal carrier rate, 2^-32 cycle per sample
0x10 + s    ``SLAVE_CTRL``        RW      0               [0] ``ENABLE``, [1] ``LOOP_EN``, [18:2] ``START``
+ B         ``SLAVE_SEED``        RW      s + 1           [13:0] ``SEED``, start state of G2
+ 2B        ``SLAVE_STATUS``      RO      0               [4:0] history write pointer, [8] running (from the start sample until ``ENABLE`` is cleared)
+ 3B        ``CODE_OFFSET``       RO      0               [31:0] code loop offset
+ 4B        ``CARRIER_OFFSET``    RO      0               [31:0] carrier loop offset
==========  ====================  ======  ==============  ===================================================================

The five slave blocks start at 0x10, 0x10 + B, 0x10 + 2B, 0x10 + 3B and 0x10 + 4B. A slave block word with s from ``SLAVES`` to B - 1 is unused.

``CODE_BASE`` 0x27627627 is 2^32 x 2/13, one chip every 6.5 samples. ``SLOTS_SERVED`` and the write pointers belong to the ``clk_core`` domain and are cleared by ``rst_core_n``; every other partition register belongs to ``clk_loop``. ``START`` is compared on every sample while the slave is armed, ``SEED`` is taken on its start sample, ``CODE_BASE`` and ``CARRIER_BASE`` at its start and dumps, and ``LOOP_GAINS`` and ``LOOP_EN`` at each loop update. A partition register read returns the value held before the ``clk_loop`` edge on which the partition takes it, the second after ``reg_req`` is first seen when no wait applies.

Partition history. The record at ring position ``dump`` of slave ``slave`` is read as two words, word 0 holding bits 31:0. A read of ``HISTORY_DATA`` with ``word`` 0 reads the whole 64-bit record into a holding register; a read with ``word`` 1 returns the holding register's high word without reading the SRAM. Every read adds 1 to ``HISTORY_INDEX``, and its highest value wraps to 0. A word 1 read not preceded by a word 0 read since ``rst_loop_n`` returns 0. Slave values from ``SLAVES`` up select ring positions that are never written, and their data is undefined.

Meetings on one address or resource
-----------------------------------

========================================================  ====================================================================
meeting                                                   outcome
========================================================  ====================================================================
register access and scheduler read of the slot table      the scheduler reads first; the access is carried out in the next
in one ``clk_smp`` cycle                                  ``clk_smp`` cycle
register read of a partition history record and           ``track_loop`` reads first; the register read waits one ``clk_loop``
``track_loop`` read in one ``clk_loop`` cycle             cycle
register read of a partition history record that port A   the read is held one ``clk_loop`` cycle and then returns the new
writes in the same ``clk_loop`` cycle                     record
dump written between the two word reads of one record     word 1 comes from the holding register, so both words are of the
                                                          record read with word 0
register read of a combiner history entry and a           the combiner reads or writes first; the register read waits one
combiner access in one ``clk_loop`` cycle                 ``clk_loop`` cycle for each access, two or three for each take it meets
                                                          (Combiner history gives the bound)
combiner write between the word reads of one entry        words 1 to 3 come from the holding register
several slaves dumping in one sample                      every record is kept; port A writes them one per ``clk_core``
                                                          cycle, lowest slave first
several slaves with records ready at ``track_loop``       served one at a time, lowest slave first; each gets its own
                                                          newest record
two records of one slave before ``track_loop`` serves it  the newest is processed; the older stays in the history
a measurement replacing an untaken one in its slot        the newer is kept and ``MEAS_DROPS`` counts one
several partitions offering measurements                  taken at most one every second ``clk_loop`` cycle, lowest
                                                          partition first
a correction formed while ``corr_valid`` waits            the new correction is dropped and ``CORR_DROPS`` counts one
writes of the same register from the port and a unit      no register is written by both
========================================================  ====================================================================

Partition ports
---------------

All partition ports lie on one edge. The residual ports are captured by ``clk_smp`` registers right at the pins, and every output leaves from a register.

======================  =====  =========  =============  =================================================================
port                    dir    width      clock          use
======================  =====  =========  =============  =================================================================
``clk_core``            in     1                         main clock
``clk_smp``             in     1                         divided by 2, from the top
``clk_loop``            in     1                         divided by 4, from the top
``rst_core_n``          in     1          ``clk_core``   released reset, already synchronized
``rst_smp_n``           in     1          ``clk_smp``    released reset, already synchronized
``rst_loop_n``          in     1          ``clk_loop``   released reset, already synchronized
``res_i``               in     4          ``clk_smp``    residual in-phase, signed
``res_q``               in     4          ``clk_smp``    residual quadrature, signed
``res_valid``           in     1          ``clk_smp``    residual sample valid
``res_window``          in     6          ``clk_smp``    window open, one bit per slave of the partition (``SLAVES``)
``res_epoch``           in     1          ``clk_smp``    master epoch sample
``res_mphase``          in     3          ``clk_smp``    ``mod_phase`` of the sample
``cfg_req``             in     1          ``clk_loop``   register request
``cfg_write``           in     1          ``clk_loop``   1 for a write
``cfg_addr``            in     8          ``clk_loop``   register address
``cfg_wdata``           in     32         ``clk_loop``   write data
``cfg_ack``             out    1          ``clk_loop``   register acknowledge
``cfg_rdata``           out    32         ``clk_loop``   read data, valid while ``cfg_ack`` is high
``meas_valid``          out    1          ``clk_loop``   measurement present
``meas_ready``          in     1          ``clk_loop``   measurement taken
``meas_slave``          out    4          ``clk_loop``   slave of the partition, 0 to ``SLAVES`` - 1
``meas_code``           out    24         ``clk_loop``   {sample stamp, chip fraction}
``meas_carrier``        out    16         ``clk_loop``   carrier phase, 2^-16 cycle
``meas_freq``           out    24         ``clk_loop``   carrier rate bits 31:8
``meas_mref``           out    20         ``clk_loop``   {master phase, master epoch stamp}
``test_mode``           in     1          static         scan test mode
``scan_en``             in     1          ``scan_clk``   scan shift enable, also the clock gates' test enable
``scan_in``             in     4          ``scan_clk``   scan chain inputs
``scan_out``            out    4          ``scan_clk``   scan chain outputs
======================  =====  =========  =============  =================================================================

The configuration port is the same four-phase handshake as the register port, on ``clk_loop``: ``cfg_req`` and the request fields held until ``cfg_ack``, ``cfg_ack`` held until ``cfg_req`` falls. A partition raises ``cfg_ack`` on the ``clk_loop`` edge after it sees ``cfg_req``, except for a ``HISTORY_DATA`` read with ``word`` 0, whose acknowledge waits for the history read (two edges more, plus any wait for ``track_loop`` or port A).

The measurement port transfers a word on a ``clk_loop`` edge at which ``meas_valid`` and ``meas_ready`` are both high, and the word stays unchanged until then.
