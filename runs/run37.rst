Run 37: the release 1.1 layout
==============================

1. Run
------

Run 37 is the first detailed route of the release 1.1 RTL (netlist H,
54,760 cells: the late change folded in, the registered ``fetch_req_ready``,
the registered event-gate enable, the index set decoded into its select
register) with the release 1.1 clock tree. It was made as follows, at 8
threads throughout:

1. Run 35 built the stages from synthesis to the global route at commit
   cf93feb, in a clone with an empty build folder. The flow files of cf93feb
   and aec665a are the same (``git diff --stat cf93feb aec665a`` touches only
   documents, ``signoff/pending``, ``signoff/otc_pins.def`` and
   ``scripts/frozen_pins.py``).
2. Run 37 is ``make signoff NUM_THREADS=8`` in a clone at aec665a, whose build
   folder was a copy of run 35's. The content stamps of every stage up to the
   global route matched, so make started at the detailed route (14:18). It
   ran the route, the clock leaves, the routed repair and the SLVT recovery.
   When it reached the final stage (18:53) it was stopped, and ``make signoff
   NUM_THREADS=8 SIGNOFF_ARGS=--record`` was started again in the same clone
   at commit 37b534f, whose flow has the closing stage between the recovery
   and the final stage (``close_stage.rst``). The recovery's stamp was the
   same, so make went on from the closing stage through fill, GDS, views, both
   grades' sign-off runs and the own checks. Both sign-off runs failed on
   routing, DRC and LVS, because that closing stage wrote a database from
   which its own extraction had dropped the router's patches
   (``close_stage.rst``), and on the six rows of ``signoff/pending`` under
   which nothing failed any longer.
3. ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` was started a third
   time in the same clone (19:45), at commit e50dfb6: the closing stage reads
   an extraction made in a session of its own, and ``signoff/pending`` is
   empty. make redid the closing stage and everything after it.
4. Run 38 is ``make grt NUM_THREADS=8`` in a clean clone at aec665a with an
   empty build folder, side by side with run 37's detailed route. Its
   netlist and its floorplan, scan, placement, scan stitch, clock tree and
   global route databases have the same MD5 sums as run 35's, file for file,
   so run 37's layout is the one that a clean build of aec665a gives up to the
   global route.

The machine was shared during the detailed route and the routed repair
(run 38, trials of the closing stage, a CI run), at load 10 to 19 on 15
cores, so the route times are upper figures.

2. Stages
---------

The following table gives each stage's tool time from its ``.time`` file,
or the files' dates where a stage writes none. Timing is the stage's own, at
1.0 GHz (``GRADE=1000``), in ps: setup at SS and hold at FF.

================  ============  ========  ===============================================
Stage             Time          Peak      Result
================  ============  ========  ===============================================
synthesis to      1 h 35 min              run 38: placement -22.3, global route -7.6
global route      (run 38)                (TNS -12.7), hold +0.1, overflow 0
clock tree        579 s         1.8 GB    part of the 1 h 35 min (run 38)
global route      4,645 s       2.8 GB    part of the 1 h 35 min (run 38), with its
                                          setup and hold repairs
detailed route    5,245 s       28.1 GB   25,806 to 0 violations (``route_time.rst``)
clock leaves      29 + 73 s     2.2 GB    2 of 1,229 clock nets over 55 ps at TT
                                          (76.8 ps), leaves moved, worst 49.5 ps
routed repair     30 + 3,504 +  31.5 GB   routed: setup +1.1, hold -36.3; repaired on
                  3,465 +                 estimates: hold +12.0; 245 + 11 hold buffers,
                  4,006 s                 605 cells changed, 5,584 nets routed again.
                                          Attempts 1 and 2 stopped on DRT-1231
                                          (``route_time.rst``), attempt 3 ended clean
SLVT recovery     28 + 153 s    3.0 GB    routed: setup -4.7 (one endpoint), hold +4.1;
                                          267 SLVT cells to RVT or LVT, 55 kept
closing stage     159 s         2.3 GB    22 cells one flavour faster: setup +6.7,
                                          hold +4.1; no buffer, no wire changed
final, GDS        133 + 16 s    4.3 GB    setup +6.7, hold +4.1; 27,269 um2 (60%)
views             7 min                   built and read back
views             7 min                   built and read back (third start: 19:50 to
                                          19:57)
sign-off, both    31 min                  SIGNOFF PASS for ``otc`` and ``otc_fast``
grades                                    (third start, ``-j 6`` each, side by side)
================  ============  ========  ===============================================

From the start of the detailed route to the views took 4 h 48 min in the
second start, of which the two stopped repair attempts took 1 h 56 min.
Without those stops, and with the closing stage as it now is, the stage
times above add up to about 4 h 25 min from an empty build folder to the
views (1 h 35 min to the global route, 2 h 50 min after it) and about
5 h 15 min with the sign-off runs and own checks. Release 1.1's target of
5 hours for the whole ``make signoff`` at 8 threads is not met, and was not
measured in one run (``route_time.rst``).

3. Sign-off
-----------

The third start's sign-off runs (``signoff run -j 6 --record`` of
``signoff/otc.toml`` and ``signoff/otc_fast.toml``, side by side on the same
files) ended as follows.

.. code-block:: text

   SIGNOFF PASS otc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS otc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote each run's 16 figures to ``runs/signoff.csv`` and
compared none, as ``--record`` does; the file now holds ``otc`` at 900 MHz
and ``otc_fast`` at 1.0 GHz from run 37, beside release 1.0's ``otc_eco``.
The lock check compared the project with the locked files (3 of 3).

The following table gives sign-off's figures. Times are in ps. The worst
setup path to an output is ``fetch_rsp_uop[248]_reg`` to the
``fetch_rsp_uop[248]`` pin, and to a register
``u_build.u_packer.low_window[1]_reg`` to
``g_slice[0].u_slice.u_bank_odd.wdata[87]_reg``, at both grades. The worst
hold path at FF is ``u_build.u_trace_buffer.entry_main[207]_reg`` to
``g_slice[0].u_slice.u_bank_even.wdata[73]_reg``.

=================================  ================  ================
Figure                             ``otc``, 900 MHz  ``otc_fast``, 1.0 GHz
=================================  ================  ================
setup at SS, to an output          +117.5            +6.5
setup at SS, to a register         +117.7            +6.7
hold at FF                         +7.5              +7.5
hold at SS                         +16.5             +16.5
``core_clk`` port window, SS       30.9 (of 55.6)    30.9 (of 50.0)
``core_clk`` port window, TT, FF   37.5, 41.7        37.5 (of 50), 41.7 (of 50)
clock pin slew at TT               49.5 (of 60)      49.5 (of 60)
IR drop, VDD                       0.73%             0.80%
power                              50.08 mW          51.71 mW
cell area                          10,208 um2        10,208 um2
wire length                        715,534 um        715,534 um
cells at synthesis (size check)    54,742            54,742
coverage, lines and branches       99.9%, 99.4%      99.9%, 99.4%
mutants, all and control           100%, 95%         100%, 95%
=================================  ================  ================

The own checks of the third start all passed: floorplan, reset4 (6,120
samples over 408 cycles), scan (16 chains, 11,515 flops), SLVT 1,669 of
72,404 cells (2.3%, limit 32%), ``check-retiming``, the clock report at each
grade, and idle power at 900 MHz 0.829 of 8.943 mW (9.3%) and at 1.0 GHz
0.906 of 9.922 mW (9.1%) (limit 15%). The make ended with exit status 0
after 49 min 56 s (19:45 to 20:35).

4. What it shows
----------------

- The 1.0 GHz grade closes on the release 1.1 RTL and tree, with the
  detailed route and the closing stage. Setup at SS went from -7.6 ps at the
  global route to +1.1 ps after the detailed route, to -4.7 ps after the
  routed repair, and to +6.7 ps after the closing stage's 22 flavour
  changes.
- Hold at FF is held by the routed repair (+12.0 ps on its estimates, +4.1 ps
  on the extraction) and is +7.5 ps at sign-off. The routed repair still
  loses about 8 ps between its estimates and the routed database.
- The port-register window is met at every corner with 8.3 ps or more to
  spare at 1.0 GHz (41.7 of 50 ps at FF), where run 32's tree missed at
  900 MHz.
- The routed repair's DRT-1231 stops are the largest single cost of the
  build, and the committed list of pins without access point does not carry
  over to a new placement (``route_time.rst``).

5. Before and after
-------------------

The following tables set run 37's final database beside run 32's, the
baseline (``baseline_1ghz.rst``), with the same scripts: ``make
baseline-record``'s setup and clock parts (``scripts/setup_classes.tcl``,
``scripts/report_clocks.tcl``) run on run 37's final database with its final
extraction, the own idle power check of the third start at each grade, and
the stage logs. Times are in ps.

Setup at SS at 1.0 ns, in the functional mode, by class: failing endpoints
and WNS.

=====================  ================  ================
Class                  Run 32            Run 37
=====================  ================  ================
SRAM read              45, -82.8         0, +10.2
SRAM write             18, -97.4         0, +56.6
annotator              0, +71.3          0, +51.7
index                  7, -100.7         0, +33.3
packer                 9, -96.3          0, +6.7
trace buffer           0, +244.9         0, +252.6
fetch port             6, -97.4          0, +6.5
retire port            0, +5.4           0, +20.0
resets and crossings   100, -104.1       0, +14.2
clock-gate enables     5, -92.4          0, +14.6
other                  9, -101.6         0, +56.8
all                    199, -104.1       0, +6.5
TNS                    -7,064.7          0.0
=====================  ================  ================

At 1.111 ns run 37 has no failing endpoint either, and its worst class is
the fetch port at +117.5 ps (run 32: +6.9 ps, resets and crossings).

Clock trees at SS (insertion is the late arrival at the register clock
pins; the window is that of the port registers against the mean arrival
that the port budgets count from).

=================================  ====================  ====================
Figure                             Run 32                Run 37
=================================  ====================  ====================
``core_clk`` insertion, mean       541.1                 384.9
``core_clk`` insertion, range      466.5 to 640.7        248.6 to 543.6
``core_clk`` levels                14 to 18 (mean 15.0)  4 to 9 (mean 7.4)
``core_clk`` window, SS            -63.9 to +29.8        -25.5 to +30.9
``core_clk`` window, TT            -47.6 to +29.5        -18.5 to +37.5
``core_clk`` window, FF            -37.6 to +31.1        -15.6 to +41.7
``axi_clk`` insertion, mean        533.5                 372.8
``axi_clk`` levels                 17 to 20              11 to 14
``axi_clk`` window, SS             -20.0 to +19.7        -26.6 to +7.3
``core_clk`` clock cells           1,968 (409.3 um2)     1,566 (405.6 um2)
``axi_clk`` clock cells            168 (32.5 um2)        68 (14.3 um2)
=================================  ====================  ====================

Hold buffers by stage, from the stage logs (functional repair, then shift
repair): run 32 cts 4,829, grt 1,169, repair 370, 6,368 in all; run 37 cts
5,791 (5,749 + 42), grt 556 (282 + 274), repair 256 (245 + 11), 6,603 in
all.

Power rows of the own idle check at TT, standard cells only, in mW.

=======  ========  ==========================  ==========================
Grade    Run       Run 32 (seq, comb, clock)   Run 37 (seq, comb, clock)
=======  ========  ==========================  ==========================
900 MHz  workload  2.958, 2.691, 2.904: 8.553  2.983, 2.561, 3.398: 8.943
900 MHz  idle      0.104, 0.028, 0.899: 1.031  0.108, 0.030, 0.691: 0.829
1.0 GHz  workload  3.286, 2.988, 3.214: 9.488  3.314, 2.843, 3.764: 9.922
1.0 GHz  idle      0.116, 0.029, 0.986: 1.131  0.120, 0.031, 0.754: 0.906
=======  ========  ==========================  ==========================

Idle is 9.3% of the workload at 900 MHz and 9.1% at 1.0 GHz (run 32: 12.1%
and 11.9%). The new tree's clock row is lower when idle and higher under
load. Sign-off's power figure is 50.08 mW at 900 MHz and 51.71 mW at
1.0 GHz (run 32 at 900 MHz: 49.35 mW); its leakage is 2.44 mW at both.
