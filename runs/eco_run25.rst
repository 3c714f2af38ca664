Run 25: late change on run 24's database
========================================

1. Run
------

Run 25 is the ECO stage (``make eco``) on run 24's final database, the
signed-off ``otc``, in a clone with run 24's build folder and
``NUM_THREADS=8``. Its first round ran at commit b7538cc, and its second
round, written after the first round's figures were read, at commit
99d8cf7 (flow/eco_repair.tcl after two attempts that stopped early,
see section 4).

2. First round
--------------

The edits were the same as on run 22's database (``eco_run22.rst``): the
patched RTL's synthesis has 55,518 cells against the frozen 55,116.

::

    eco_netlist: 11419 registers before, 11431 after, 12 new, 0 removed
    eco_netlist: 33 of 25299 logic ends changed, 0 of them register clocks
    eco_netlist: 195 named nets patched, 8 nets patched by search, 220 nets of the database in all, feeding 808 logic ends
    eco_netlist: 1425 gates copied, 0 tie cells added, 348 nets taken from the database
    eco: 1454 cells added from edits.tcl
    eco: 582 cells removed, 582 nets without pins removed
    eco: 850 changed endpoints, 37360 others set false

The repair on the changed endpoints ran as on run 22's database: the hold
repair stopped on RSZ-3009 at the same inverter, four delay buffers went in
front of changed endpoints, and ``u_index.valid[438]_reg/D`` refused one
(RSZ-3017) with its hold above zero. The setup repair added a buffer
(``rebuffer21078``) whose output net the incremental global route again left
without guide. The new step after the incremental route found it, moved its
pins to a new net of the same name, and routed that in a second incremental
round:

::

    eco: 1508 cells new or moved, 2073 nets changed, 4245 nets to route again with their neighbours', 2737 wires removed
    eco: 1 nets without wire or guide after the incremental global route
    eco: net net21078 has no guide: eco_683/A2 rebuffer21078/Y
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 DRC markers
    eco: 0 unrouted signal nets

The step was first tried on run 24's final database, with the wires and
guides of two nets removed: the first incremental round left both without
guide, and the second gave each 11 guides. The first round took 3,826 s
(detailed route 54 min) at a peak of 32.0 GB.

3. First round's timing on the extraction
-----------------------------------------

The first round's database, filled and extracted by the final stage,
missed by far more than the stage's own figures had shown (ps, functional
mode, changed endpoints in the stage, every endpoint in the final):

===========================  ==========  ==========  ==========
Step                         setup SS    hold FF     TNS hold FF
===========================  ==========  ==========  ==========
after the edits              +55.6       -18.9       -137.8
repaired, setup again        +10.0       +14.5       0.0
final extraction             -416.2      -26.3       -143.4
===========================  ==========  ==========  ==========

The worst path ran from ``u_build.trace_length[1]_reg`` through cells of
the start (``_68856_``, ``_93536_``, both INVx1) into the new packer logic
(``eco_400`` took 183.9 ps) and ended at the new
``u_build.u_packer.end_length[0]_reg``. The worst hold path ended at the
scan input of the new ``end_type[0]_reg``, whose clock arrived 76 ps after
its launching flop's. Cause: the stage reads the start's parasitics after
the edits, so a net that gained pins (the start nets that now feed new
logic, and the clock leaves of the new flops) keeps its old extraction,
without its new loads, and its delay and the new flops' clock arrivals
read short. Eight endpoints outside the changed ones missed as well
(setup TNS -3,317.5 ps in all, -3,105.0 at the changed endpoints), among
them clock gate enables of the trace buffer and index read registers,
whose paths pass through such nets.

4. Second round
---------------

A second round (``flow/eco_repair.tcl``, target ``eco-repair``) now runs
on the first round's routed database with its own extraction. It repairs
the changed endpoints and every endpoint that misses in either mode, and
it may change the cells and nets that the first round added or rewired,
the start cells on rewired signal nets, and the end cells. Two attempts
stopped early and were changed before the third:

============  ========================================================================
Attempt       Result
============  ========================================================================
1 (beca292)   stopped by hand: the eight other failing endpoints were set false
2 (07e7494)   repair_design stopped on RSZ-3006, a buffer in front of a held load
3 (99d8cf7)   ran through; figures below
============  ========================================================================

Attempt 3 freed 1,106 start cells on rewired signal nets, repaired 25
endpoints that missed in either mode besides the 850 changed ones, and
routed 1,049 nets again (156 changed and their neighbours'):

::

    eco_repair: routed func      slow setup WNS  -416.2 ps  TNS    -3317.5 ps  hold WNS    22.2 ps  TNS      0.0 ps
    eco_repair: routed func      fast setup WNS   213.8 ps  TNS        0.0 ps  hold WNS   -26.3 ps  TNS   -143.4 ps
    [INFO RSZ-0038] Inserted 39 buffers in 24 nets.
    [INFO RSZ-0040] Inserted 9 buffers.
    [INFO RSZ-0051] Resized 51 instances: 4 up, 0 up match, 0 down, 47 VT
    [INFO RSZ-0032] Inserted 34 hold buffers.
    eco_repair: setup again      slow setup WNS     7.9 ps  TNS        0.0 ps  hold WNS    69.7 ps  TNS      0.0 ps
    eco_repair: setup again      fast setup WNS   474.4 ps  TNS        0.0 ps  hold WNS    15.1 ps  TNS      0.0 ps
    eco_repair: 92 cells new or moved, 156 nets changed, 1049 nets to route again with their neighbours', 967 wires removed
    eco_repair: 0 DRC markers
    eco_repair: 0 unrouted signal nets

It took 3,639 s (detailed route 51 min) at a peak of 31.5 GB.

5. Final database
-----------------

The final stage (fill, extraction, timing at SS and FF in the functional
mode) gave:

::

    final: slow setup WNS  -111.6 ps  TNS     -565.0 ps  hold WNS    22.8 ps  TNS      0.0 ps
    final: fast setup WNS   213.5 ps  TNS        0.0 ps  hold WNS    -5.7 ps  TNS     -5.7 ps

The worst setup path is the same endpoint as in section 3,
``u_build.u_packer.end_length[0]_reg/D``, now through the repair's new
buffers (``eco_499``, ``eco_495``, ``eco_585``), and the second round had
read it at +10.2 ps. The worst hold path ends at the scan input of a start
register, ``u_build.u_packer.low_row[1]_reg/SI``, behind seven hold buffers
of the start. The cause of the second round's 122 ps misreading is not
found. An OpenSTA session on the second round's database with the first
round's extraction and placement estimates for the nets that it lacks read
-187.1 ps at the same endpoint (through ``eco_391``), and one with the
final extraction read -111.6 ps, so the repair's own parasitics inside the
session read shorter than either. A net that the repair rewired but whose
name the first round's extraction holds keeps that extraction in a new
session, which may explain the first figure but not the repair's.

``eco.rpt`` (``flow/eco_report.py``) counts, against run 24's database:

====================================  ==========================================================
Item                                  Count
====================================  ==========================================================
cells added                           1,590 (1,438 from the new netlist, 152 by repair)
cells removed                         566
cells resized                         29
cells moved                           2 (one site each, beside resized cells)
fill cells gone or changed            7,759
nets rerouted                         4,668 (4,245 in the first round, 1,049 in the second)
DRC markers after each route          0 and 0
registers new                         12
====================================  ==========================================================

6. Sign-off
-----------

``signoff run signoff/otc_eco.toml`` on run 25's final database, with the
frozen exceptions written from its ``eco.rpt`` by
``scripts/eco_frozen_except.py``:

============  =======  ================================================================
Run           Commit   Verdict
============  =======  ================================================================
first         31a0b7b  SIGNOFF FAIL: slack, clocks, electrical; frozen (a ``FILLER_*``
                       exception matched no change, since sign-off does not count
                       fill); power and IR drop could not run (the workload named no
                       run of the patched bench)
second        9fa9198  SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical, each
                       in ``signoff/pending``; recorded in ``runs/signoff.csv``
============  =======  ================================================================

The second run's open items:

::

    setup/func/SS   -0.1116 ns, u_build.trace_length[1]_reg/QN to u_build.u_packer.end_length[0]_reg/D; 7 of 24649 endpoints miss, by 0.565 ns in all
    hold/func/FF    -0.005708 ns, u_build.rst_reg/QN to u_build.u_packer.low_row[1]_reg/SI; 1 of 24649 endpoints miss
    hold/shift/FF   the same endpoint
    slew/func/TT    121.84 ps (at most 60), u_build.u_packer.end_type[0]_reg/CLK; 9 of 11431 pins over
    slew/shift/TT   the same pins
    slew/func/SS    4 pins over; worst place10170/A 0.336 ns (at most 0.32), _60510_/A 0.336 ns
    slew/shift/SS   the same pins

Among the passed checks: equivalence with the patched RTL's synthesis
(11,437 registers and 372 outputs proved), the RTL comparison, gate
simulation of all 12 bench runs, bench (first group in 5 cycles, one group
per cycle, four ops per cycle), coverage 99.9% of lines and 99.4% of
branches, mutants 100% and 95% of control, frozen pins, pin order, outline
and placement, routing, DRC, LVS, IR drop 0.60%, port skew (core_clk at SS
48.9 ps of 55.6). Sign-off counts 5,133 nets rerouted, against 4,668 in
``eco.rpt``, which counts the nets that the stage routed again by name.

7. Own checks and views
-----------------------

The own checks on the final database (``make eco-signoff``, commit
31a0b7b) all passed:

::

    check_floorplan: PASS
    check_reset4: PASS netlist build/otc_eco/final/otc.v: every control output known and response data zero, 6120 samples over 408 cycles
    check_scan: PASS 16 chains, 11431 flops, longest 738, 1540 shift cycles, every bit out with its inversion parity
    check_vt: PASS SLVT 2048 of 68618 standard cells = 3.0% (limit 32%), 4.4% of their area
    report_clocks: PASS 2 clocks with a propagated tree, figures above
    check_idle: PASS idle 1.017 mW / full 8.057 mW = 12.6% (limit 15%), standard cells only, TT, parasitics from build/otc_eco/final/otc.spef, netlist build/otc_eco/final/otc.v

``make eco-views`` (commit 86832a6) wrote the views and read each back:
the abstract with 985 signal pins (west 457, north 379, south 149), the
Liberty models at SS, TT and FF (clock-to-output of ``fetch_rsp_valid``
814.5, 609.2 and 497.8 ps), the netlist and parasitics in both modes, and
the GDS with one top cell and the 18 SRAMs.

8. Open
-------

The misses of section 6 stand. Neither round of the stage reads the timing
that the final extraction gives; a third round was not run, and the
cause of the second round's misreading is not known. The new flops' clock pins need the clock leaves stage of
``otc`` or placement next to their leaf buffers.
