Antennas across macro edges
===========================

Cause
-----

The abstracts of the partition and of the SRAMs state no antenna figures for the metal and gates inside them, so ``check_antennas``, and with it sign-off's ``antenna`` check, judges a net across a macro's edge on the top's metal alone. The kit's ``antenna.drc`` reads the whole GDS but counts any diffusion on the finished net as protection, so a gate whose driver only a higher metal joins passes it too. Release 1.5 put a diode beside each partition input and each gate that a partition drove, before global routing; the global-route stage's repair then added buffers on such nets, and the new gates had none.

``make antenna`` (``checks/antenna.sh``) runs the kit's deck changed at run time so that a diffusion protects a gate only on the metals at and above the first that joins it. A summed metal ratio up to 220 against the limit of 200 stands and is listed; anything else fails. On its generated test layout (``make antenna-test``, in CI) it reports the three faults and the one standing ratio that ``tests/cases/antenna/expected.txt`` lists, and passes the two structures that a diode on Metal1 or short metal protect.

Before: the build of ``afa6742``
--------------------------------

``make`` steps ``flow-track-gds`` to ``flow-top-eco`` (with ``signoff-track`` for the partition's views) on a fresh clone of ``afa6742`` with an empty build folder, ``NUM_CORES=6 THREADS=6``. Both final databases have the SHA-256 of release 1.5 (release notes *Release 1.5*), so this is the layout of that release. ``checks/antenna.sh`` with 2 threads:

.. list-table::
   :header-rows: 1

   * - layout
     - verdict
   * - partition ``6_final.gds``
     - ``antenna: PASS 0 faults, 0 metal ratios from 200 to 220, 897 s``
   * - top ``base/6_final.gds``
     - ``antenna: FAIL 2 faults``, 1,738 s
   * - top ``eco/6_final.gds``
     - ``antenna: FAIL 2 faults``, 1,787 s

Both faults are the two gates of ``wire9398`` (``sg13g2_buf_2``) at (1,222.51, 1,297.55) and (1,222.51, 1,299.17) um, 327 summed to Metal4 against 200::

    antenna: fault gate in psync at (1222.51, 1297.55) um: 327 summed to Metal4 (peak 327), against 200

Repair at global route had put ``wire9398`` on ``cfg_rdata[80]``, the output ``cfg_rdata[16]`` of ``u_track2``, after the diodes; the diodes stayed beside the earlier loads, now on the buffer's output. The net had no other load and no diode. The top's database held 907 antenna diodes, the partition's 106, all from the router's repair but the top's pre-route ones.

Change
------

``flow/scripts/diodes.tcl`` (``edge_diodes``) puts an ``sg13g2_antennanp`` beside each input pin of every macro, partitions and SRAMs alike, 2 um outside the keep-out on the edge nearest the pin, and beside each gate that a partition output drives, and adds only those that no diode on the same net stands within 30 um (pins) or 12 um (gates) of. The top calls it before global routing, after the global-route stage's repair and in its ECO stage; the partition before and after global routing and in its ECO stage. In the clean build of ``b107804``:

.. list-table::
   :header-rows: 1

   * - call
     - beside macro inputs
     - beside gates that partitions drive
   * - partition, before global routing
     - 614
     - 0
   * - partition, after the stage's repair
     - 9
     - 0
   * - top, before global routing
     - 1,014
     - 500
   * - top, after the stage's repair (207 delay cells at the band SRAMs' inputs among the new cells)
     - 132
     - 14
   * - top, ECO stage
     - 10
     - 3

The partition's database holds 733 antenna diodes (623 of them from ``edge_diodes``), the top's 1,774 (1,673).

After: the clean build of ``b107804``
-------------------------------------

``make signoff`` steps on a fresh clone of ``b107804`` with an empty build folder, ``NUM_CORES=8 THREADS=8 SIGNOFF_FLAGS=--record``; the checkout was moved to ``a44753e`` before the top's steps, to commit the partition views of this build. The partition signed off (``SIGNOFF PASS psync_track``, 29 passed) and so did the top (``SIGNOFF PASS psync``, 32 passed), but flat timing failed in ``func`` at slow::

    flat_timing: FAIL func slow: setup WNS -0.305 TNS -0.305 ns (1 failing, limit 0.0), hold WNS 0.260 TNS 0.000 ns (0 failing, limit 0.0), across partitions setup -0.305 hold 0.516 ns

The path ran from ``scan_in[19]`` through ``wire9476`` (``sg13g2_buf_8``) into ``u_track3/scan_in[3]``, whose first delay cell took 2.107 ns. The router had taken that net 4,620 um (Metal2 278, Metal3 1,668, Metal4 1,932, Metal5 742 um) between points 1.3 mm apart, and its slew at the partition pin read 1.76 ns at sign-off's slow corner, against the 0.6 ns to which the flow caps partition inputs because their timing views take each input at an ideal slew. ``157f23c`` makes such pins targets of the top's ECO stage: a partition input (``test_mode`` aside, constant in both modes) whose slew in the stage's extraction, times 1.15, reaches 0.6 ns gets an ``sg13g2_buf_4`` beside it. The stage, run again on the same routed top, found three in its first round and none after it::

    eco: sg13g2_buf_4 eco_edge_0 before u_track0/rst_smp_n
    eco: sg13g2_buf_4 eco_edge_1 before u_track1/rst_smp_n
    eco: sg13g2_buf_4 eco_edge_2 before u_track3/scan_in[3]
    eco: check: 0 hold targets, 0 electrical targets, 0 partition input targets

The top's sign-off and own checks then ran again from ``157f23c`` on that build:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff-top``
     - ``SIGNOFF PASS psync: 32 passed``, setup +0.831 ns, hold +0.124 ns
   * - ``flat-timing``
     - pass in both modes at both corners: setup +0.123 ns at slow inside ``u_track1`` (``after_first`` to ``carrier_rate[31]``), +0.514 ns across the partition edges; hold +0.045 ns at fast
   * - ``hold-buffers``
     - fails at the top: 863 ``hold<N>`` instances against 832 in the flow logs; the global-route stage's database gained 121 ``hold<N>`` cells and its log's table shows 90 (specification, *Hold-buffer count*); 6.13% of cell area against 8%. The partition passes (398 and 398, 0.80%)
   * - ``clock-report``, ``utilization``, own simulations
     - pass
   * - ``antenna`` on the top's ``eco/6_final.gds``
     - ``antenna: PASS 0 faults, 0 metal ratios from 200 to 220`` as the chain's ``make antenna`` step (1,870 s, 4 threads), and the same from ``checks/antenna.sh`` run beside it with 2 threads (1,809 s)

The steps of this second pass (``flow-top-eco`` to ``antenna``, run by ``scripts/ci_steps.sh``) ended ``6 passed, 1 failed``, the failure being ``own-physical`` for its hold-buffer count. Step times: partition to GDS 2,191 s, partition ECO 58 s, partition sign-off 835 s, views 66 s, top to GDS 2,960 s, top ECO 762 s, top sign-off 972 s, flattened GDS 132 s, own physical checks 613 s, own simulations 305 s, ``make antenna`` 1,871 s, beside the build of ``afa6742`` and the hand runs of the antenna check.

The release runs on that build from ``c1c2783`` (``signoff run ... --release -D run=main``) end ``SIGNOFF PASS psync_track`` (30 passed) and ``SIGNOFF PASS psync`` (33 passed).

The strict check passed the partition's GDS of this build alone (0 faults, 871 s) and the top's ``base/6_final.gds`` before the ECO stage (0 faults, 1,694 s).

Sign-off's antenna check was run again, alone, on the top of this build with the same command version (``signoff run signoff/psync.toml --only antenna``, 27 s)::

    PASS  antenna      1 of 1 items passed, 27 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of psync_track

The partition's abstract states no gate area on its pins, so the check still leaves the partition inputs out, and ``make antenna`` stays in its place.
