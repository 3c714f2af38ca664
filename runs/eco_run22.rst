Late change on run 22's database
================================

1. Runs
-------

The ECO stage (``make eco``) was run twice on run 22's final database, the
best routed database of ``otc`` so far, from a clean clone with the build
folder of run 22 and ``NUM_THREADS=8``. Neither run reached a routed ECO
database, so ``otc_eco`` has no sign-off figures yet.

============  ========  ==========================================  ======================================
Attempt       Commit    Stopped at                                  Cause
============  ========  ==========================================  ======================================
1             f92cce0   hold repair, functional mode                RSZ-3009 inside ``repair_timing -hold``
2             08c7568   check after the detailed route              one net without wire (``net21043``)
============  ========  ==========================================  ======================================

2. Netlist comparison and edits
-------------------------------

Both attempts made the same edits. The patched RTL's synthesis has 55,518
cells against the frozen 55,116.

::

    eco_netlist: 11419 registers before, 11431 after, 12 new, 0 removed
    eco_netlist: 33 of 25299 logic ends changed, 0 of them register clocks
    eco_netlist: 195 named nets patched, 8 nets patched by search, 220 nets of the database in all, feeding 808 logic ends
    eco_netlist: 1425 gates copied, 0 tie cells added, 348 nets taken from the database
    eco: 1454 cells added from edits.tcl
    eco: 582 cells removed, 582 nets without pins removed
    eco: 850 changed endpoints, 37360 others set false

The twelve new registers are bits 58:57 of slice 0's record write data
register (``g_slice[0].u_slice.u_record.wdata``), and ``cutting``,
``end_length[5:0]``, ``end_reason`` and ``end_type[1:0]`` of the packer.
The changed endpoints include the index valid bits
(``u_index.valid[*]_reg/D``), whose write enable follows the trace end.

3. Attempt 1: hold repair
-------------------------

The hold repair at FF stopped on the first changed endpoint that it took
up, the scan input of a new record data flop:

::

            0 |       0 |       0 |            0 |    +0.0% | -18.926 | -41.084 | g_slice[0].u_slice.u_record.wdata[57]_reg/SI
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_69932_/Y'.

The repair chose a net (``_30726_``, from the inverter ``_69932_`` of
``cfg_flush``) none of whose loads it may change, since every cell of the
signed-off database outside the changed endpoints is held. The stage now
catches the stop, and puts delay buffers in front of each changed endpoint
that stays short of the margin (commit 72bdacf).

4. Attempt 2: routed, one net open
----------------------------------

The stage ran through placement, repair, the incremental global route and
the detailed route:

=============================  ============  ============  =============
Step (changed endpoints)       setup SS      hold FF       TNS hold FF
=============================  ============  ============  =============
after the edits                +54.7 ps      -25.2 ps      -148.5 ps
functional repair              -1.0 ps       +14.3 ps      0.0 ps
setup repaired again           +15.1 ps      +14.3 ps      0.0 ps
=============================  ============  ============  =============

Two endpoints took delay buffers, and one (``u_index.valid[438]_reg/D``)
refused one with RSZ-3017. The detailed route of 4,255 nets (the changed
ones and the nets of the cells next to new ones) took 4,767 s and ended
with no violation, at a peak of 31.9 GB for the whole stage (5,179 s).
The stage's check then found one signal net without wire and stopped, as
it must:

::

    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 DRC markers
    eco: 1 unrouted signal nets
    Error: eco.tcl, 638 eco: 1 signal nets have no wire

The check did not name the net, so the same edits were run again up to the
incremental global route with a probe script, which listed every net of two
or more pins without wire or global route guide:

::

    PROBE net net21043 guides 0 dirty 1 terms eco_683/A2 rebuffer21043/Y

``net21043`` was made by the setup repair (``rebuffer21043``, a
``BUFx6f_ASAP7_75t_SL`` at (58.2, 86.9) um, driving the new gate
``eco_683`` at (108.3, 65.6) um). The incremental global route gave it no
guide, so the detailed router left it alone. The stage now names every net
that it finds without wire (commit fe0ae37). A fix that gives such nets a
global route before the detailed route has not been written or run.

5. Not done
-----------

The ECO database, its GDS, views, ``[frozen]`` exception list, sign-off and
own checks are open, and so is the record of cells moved and nets rerouted
that ``eco.rpt`` would give.
