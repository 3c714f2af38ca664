Clock leaves moved to their registers
=====================================

1. Cause
--------

Sign-off of run 22 counted 10 of 11,419 clock pins over 60 ps at TT, all on
two leaves. The project's probe of run 22's final database with sign-off's TT
parasitics gave the following.

=================================================  =====  ===========================  =========
Leaf net                                           Sinks  Buffer to registers' centre  Worst pin
=================================================  =====  ===========================  =========
``clknet_2_3__leaf_u_build.u_assembler.arm_clk``   4      47.7 um                      73.3 ps
``clknet_2_1__leaf_core_clk_regs``                 12     55.6 um                      63.1 ps
=================================================  =====  ===========================  =========

The buffer itself switches in 17.2 ps, so the slew comes from the leaf's wire.
The first leaf drives ``armed_pc[9,10,15,29]`` at x = 143 um from x = 85 um,
next to its dummy load ``clkload238``. The leaf split of the tree stage
(``clock_split.rst``) had given the other ``armed_pc`` groups copies of the
buffer at their centres (``clkbuf_split_407`` to ``409``), and the group
nearest the buffer kept it, but a buffer that keeps a group after a split is
never moved. The second leaf holds ``u_build.port_valid_reg``, a port
register, and a leaf with a port register never moves either. No other leaf
had a pin over 50 ps.

2. Fix
------

``flow/clock_leaves.tcl`` finds every leaf whose register clock pins slew
over 55 ps at TT on the extracted route, moves its buffer and its dummy loads
to the centre of its registers, and routes the buffer's two nets again. The
level count stays the same.

3. Run 23: the move after the routed repair
-------------------------------------------

Run 23 put the stage between the SLVT recovery and the final stage, on run
22's recovered database (commit 4077441). Both buffers moved (55.6 and
59.6 um), the detailed route of the four nets ended with no violation in
2,379 s (29.6 GB), and the flow's own extraction gave a worst clock pin of
47.4 ps at TT.

::

    leaves: routed  1303 clock nets, 2 over 55 ps at TT, worst 73.3 ps
    leaves: moved   1303 clock nets, 0 over 55 ps at TT, worst 47.4 ps

Hold failed. The final stage read the following, against run 22's final.

=============================  ===========  ===========
Final stage                    run 22       run 23
=============================  ===========  ===========
setup WNS at SS                +10.8 ps     +12.8 ps
hold WNS at SS                 +23.4 ps     -15.1 ps
hold WNS at FF                 +3.6 ps      -30.3 ps
hold TNS at FF                 0.0 ps       -155.3 ps
=============================  ===========  ===========

Nine endpoints missed hold at FF. Six start at ``armed_pc[13]``, ``[17]`` and
``[20]``, on the copies ``clkbuf_split_407`` to ``409``, and two at
``trace_way_reg`` on ``clkbuf_split_409``. Those copies hang on the input net
of the first moved buffer, ``clknet_1_1_0_u_build.u_assembler.arm_clk``,
which spans 163 um with seven sinks and slewed 220 ps at the far copies'
inputs. Its new route brought their registers' clock earlier, so their scan and
data paths to the packer and index registers became too short. The early
clock arrivals at FF, from the final databases and their parasitics, were
the following.

============================  ========  ========
Clock pin (FF, early)         run 22    run 23
============================  ========  ========
``armed_pc[17]_reg``          334.1 ps  287.5 ps
``trace_way_reg``             333.9 ps  299.3 ps
``branch_valid[3]_reg``       257.1 ps  271.4 ps
============================  ========  ========

::

    Startpoint: u_build.armed_pc[17]_reg
    Endpoint: u_build.u_packer.select_lane[6]_reg
      287.5  287.5   clock network delay (propagated)
      38.3  325.8 v u_build.armed_pc[17]_reg/QN (SDFHx1_ASAP7_75t_R)
       0.2  326.0 v u_build.u_packer.select_lane[6]_reg/SI (SDFHx1_ASAP7_75t_R)
      -30.3   slack (VIOLATED)

The ninth, ``intake_pc[37]_reg`` to ``branch_valid[3]_reg`` (-1.2 ps), is
captured on ``clkbuf_split_434``, which hangs on the second moved buffer's
input net and now clocks 14.3 ps later. Handing the first leaf's registers to the nearest copy instead
would not have helped: ``clkbuf_split_407`` clocks its registers 47 ps later
at TT than the moved leaf did. A move changes the arrivals on its input net,
so it has to come before the hold repair, not after it.

4. Run 24: the move before the routed repair
--------------------------------------------

Run 24 (commit 08c7568 and later) runs the stage on the routed database,
ahead of the routed repair, which then repairs hold against the new
arrivals. Its first attempt stopped on DRT-1231 at two pins of cells that it
had not touched, the same pins at which run 22's routed repair had stopped.
The stage's error message named no pin and its log was not yet written, so
no pin reached the retry list. The pins now go to one file beside the routed
database, which both stages read, and the make recipe reads each failed
attempt's log once the tool has closed it (commit 59bb2c6).

Its second attempt wrote the database after the stage's check extraction,
which drops the router's patches, and the routed repair's detailed route met
1.3 million violations in its first pass, so it was stopped. The stage now
writes its database first (commit fe0ae37). The third attempt, at that
commit with the three pins of run 22 in the shared file, ran through to GDS:

=============================  ======================  ======================
Stage                          run 22                  run 24
=============================  ======================  ======================
clock leaves                   none                    2 moved, 7 nets, 3,323 s, 29.4 GB
worst clock pin at TT (flow)   73.3 ps                 47.3 ps
routed repair                  3,371 s (restart)       3,513 s, 31.2 GB
hold buffers, slew buffers     752 + 14, 2             786 + 14, 3
nets routed again by repair    6,418                   6,697
final setup WNS at SS          +10.8 ps                +10.4 ps
final hold WNS at FF           +3.6 ps                 +5.6 ps
design area                    26,787 um2              26,790 um2
=============================  ======================  ======================

::

    leaves: routed  1303 clock nets, 2 over 55 ps at TT, worst 73.2 ps
    leaves: moved   1303 clock nets, 0 over 55 ps at TT, worst 47.3 ps
    repair: routed         fast setup WNS   221.7 ps  TNS        0.0 ps  hold WNS   -31.5 ps  TNS   -359.2 ps
    repair: func repaired  fast setup WNS   221.7 ps  TNS        0.0 ps  hold WNS    12.0 ps  TNS      0.0 ps
    final: fast setup WNS   219.5 ps  TNS        0.0 ps  hold WNS     5.6 ps  TNS      0.0 ps

5. Sign-off
-----------

``signoff run signoff/otc.toml`` on run 24's build, at commit f8b1720 with
``signoff/pending`` empty, and then with ``--record`` (``runs/signoff.csv``):

::

    PASS  clocks       16 of 16 items passed, 781 s
    SIGNOFF PASS otc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ======================  ======================
Sign-off                       run 22                  run 24
=============================  ======================  ======================
clock pins over 60 ps at TT    10 (worst 73.3 ps)      0 (worst 47.4 ps)
port skew, core_clk at SS      47.1 ps                 47.6 ps
setup slack                    +10.8 ps                +10.4 ps
hold slack                     +3.6 ps                 +5.6 ps
verdict                        SIGNOFF OPEN            SIGNOFF PASS
=============================  ======================  ======================

The own checks passed on run 24's final database: floorplan (53.53%),
four-state reset (6,120 samples), scan shift (16 chains, 11,419 flops),
SLVT share (2.9%), clock report, and idle power (12.6% of full load).
Run 24 reused run 22's stages up to detailed routing from its build folder,
so a whole ``make signoff`` from an empty build folder has not been run with
this stage.
