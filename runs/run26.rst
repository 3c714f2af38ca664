Run 26: otc from an empty build folder, with one detailed route for the clock leaves and the routed repair
==========================================================================================================

1. Run
------

Run 26 is ``make views`` on a clean clone with an empty build folder
(``NUM_THREADS=8``), followed by ``signoff run signoff/otc.toml`` and the
own checks. The stages up to detailed routing ran at commit 50a6503 (the
first start was stopped during the floorplan and started again at once; its
synthesis netlist, whose content stamp was unchanged, was kept). The clone
was brought to commit 46a3d12 before the clock leaves stage, which changed
only the stages from there on, so that the stamps of the earlier stages
held. Compared with run 24 the run differs in three things:

- the routed stages start with the three pins without access point that
  runs 22 and 24 found on this routed database (``flow/no_access.pins``),
  so that no attempt stops on DRT-1231;
- the clock leaves stage moves its leaf buffers and gives their nets new
  guides, but leaves them unrouted for the routed repair, so that both
  stages share one detailed route (run 24's clock leaves stage took
  3,323 s, nearly all of it in a detailed route of seven nets);
- the routed repair reads the extraction with placement estimates for
  the moved leaves' nets (``flow/parasitics.tcl``), and its own repairs
  estimate the nets that they make.

2. Stages
---------

Times are each stage's tool time from its ``.time`` file, or the files'
dates where a stage writes none (synthesis to placement).

================  ==========  ========  ================================================
Stage             Time        Peak      Result
================  ==========  ========  ================================================
synthesis         about 1 m             55,134 cells (as run 22)
floorplan, scan,  about 7 m             placement SS setup -24.5 ps, hold +14.3 ps
placement
clock tree        295 s       1.7 GB
global route      2,111 s     2.8 GB    SS setup +9.6 ps, FF hold +2.4 ps, overflow 0
detailed route    4,670 s     27.8 GB   21,439 to 0 violations
clock leaves      27 + 62 s   2.1 GB    2 leaf buffers moved (as run 24), 4 nets left
                                        for the routed repair
routed repair     25 + 3,981  30.9 GB   6,555 nets routed again, 9,577 to 0 violations,
                  s                     no DRT-1231 stop
SLVT recovery     145 s       2.9 GB    54 SLVT cells to RVT or LVT, 15 kept
final, GDS        136 + 15 s  4.3 GB    SS setup +10.2 ps, FF hold +9.5 ps
views             about 5 m             built and read back
================  ==========  ========  ================================================

From the start at 00:12 to the GDS took 3 h 21 min, and to the views
3 h 25 min (run 22 with its restarts, and run 24 on run 22's route, took
longer; neither was timed from end to end).

The stages' own closing lines:

.. code-block:: text

   leaves: routed  1303 clock nets, 2 over 55 ps at TT, worst 73.2 ps
   leaves: clkbuf_2_1__f_core_clk_regs (clknet_2_1__leaf_core_clk_regs, 60.5 ps) moved 55.6 um to its 12 registers
   leaves: clkbuf_2_3__f_u_build.u_assembler.arm_clk (clknet_2_3__leaf_u_build.u_assembler.arm_clk, 73.2 ps) moved 59.6 um to its 4 registers
   leaves: moved   1303 clock nets, 0 over 55 ps at TT, worst 47.3 ps
   repair: routed         fast setup WNS   221.7 ps  TNS        0.0 ps  hold WNS   -31.4 ps  TNS   -409.0 ps
   repair: func repaired  fast setup WNS   221.7 ps  TNS        0.0 ps  hold WNS    12.0 ps  TNS      0.0 ps
   repair: 764 cells new, moved or resized, 6555 nets to route again, 5787 wires removed
   repair: 0 DRC markers
   final: slow setup WNS    10.2 ps  TNS        0.0 ps  hold WNS    22.9 ps  TNS      0.0 ps
   final: fast setup WNS   220.6 ps  TNS        0.0 ps  hold WNS     9.5 ps  TNS      0.0 ps

The clock leaves stage's slew after the move (47.3 ps) is read on the
extraction with estimates for the moved nets; run 24 read the same figure
on the routed extraction.

3. Own checks
-------------

The own checks ran on run 26's final database (``make check-*`` in the
same clone, at commit 46a3d12):

.. code-block:: text

   check_floorplan: PASS
   check_reset4: PASS netlist build/otc/final/otc.v: every control output known and response data zero, 6120 samples over 408 cycles
   check_scan: PASS 16 chains, 11419 flops, longest 728, 1520 shift cycles, every bit out with its inversion parity
   check_vt: PASS SLVT 1948 of 67555 standard cells = 2.9% (limit 32%), 4.3% of their area
   report_clocks: PASS 2 clocks with a propagated tree, figures above
   check_idle: PASS idle 1.013 mW / full 8.030 mW = 12.6% (limit 15%), standard cells only, TT, parasitics from build/otc/final/otc.spef, netlist build/otc/final/otc.v

4. Sign-off
-----------

The first sign-off run, started beside run 27's detailed route, took the
machine to its last 5 GB of memory and was stopped before it ended. The
second, ``signoff run signoff/otc.toml --record`` at commit 46a3d12 with
nothing else running and ``signoff/pending`` without an ``otc`` row, passed
every check (``runs/signoff.csv`` holds its figures):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 282 s
   PASS  clocks       16 of 16 items passed, 805 s
   PASS  drc          3 of 3 items passed, 628 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  ir           2 of 2 items passed, 514 s
   SIGNOFF PASS otc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run took about 17 minutes.

=============================  ======================  ======================
Sign-off                       run 24                  run 26
=============================  ======================  ======================
setup slack (SS)               +10.4 ps                +10.2 ps
hold slack (FF)                +5.6 ps                 +9.5 ps
clock pin slew at TT, worst    47.4 ps                 47.4 ps
port skew, core_clk func SS    47.6 ps                 46.8 ps (limit 55.6)
static IR drop                 0.60%                   0.60%
wire length                    675,424 um              675,223 um
verdict                        SIGNOFF PASS            SIGNOFF PASS
=============================  ======================  ======================

Run 26 is the first ``otc`` built by the
committed scripts from an empty build folder with the clock leaves stage in
place, and the first in which the clock leaves and the routed repair share
one detailed route.
