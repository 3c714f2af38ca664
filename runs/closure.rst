Run 22: reset timing change and closure
=======================================

1. What changed since run 21
----------------------------

Run 22 is a whole ``make`` from an empty build folder on a clean clone of
commit 964010e (flow stages), at ``NUM_THREADS=8``. Against run 21 it holds
the following changes:

- both resets timed against ``axi_clk``, with the core reset's pin register
  on ``axi_clk`` and one ``core_clk`` register after it (commit 3b7410d);
- the port budgets' reference registers chosen after the parasitics in every
  routed stage and at global route (``flow_signoff.rst``);
- clock leaves split by span (``clock_split.rst``);
- routed nets over their slew limit buffered in the routed repair stage, hold
  repaired there with a 12 ps margin, and the neighbours' nets routed again
  only after a DRT-1231 stop.

2. Stages
---------

The following table gives each stage's own closing lines (SS setup, FF hold,
functional mode, after the stage's repairs).

==============  ==========  ========  ========  =================================
Stage           Setup (ps)  Hold (ps) Time (s)  Note
==============  ==========  ========  ========  =================================
placement       -24.5       +14.3               ideal clocks, 55,134 cells
clock tree      +11.7       +4.7      360       105 clock gates
global route    +9.6        +2.4      2,510     overflow 0
detailed route                        5,097     28.2 GB, 21,439 to 0 violations
==============  ==========  ========  ========  =================================

At global route the ``axi_clk`` port registers came out up to 46.6 ps early
against the mean arrival (49 over the flow's 40 ps target, against the
specification's 55.6 ps), and the worst register clock pin slewed 143.9 ps at
SS on the estimate (25 pins over 70 ps).

3. Routed repair
----------------

On the extracted parasitics of the routed database the repair stage read:

.. code-block:: text

   repair: routed         slow setup WNS    17.9 ps  TNS        0.0 ps  hold WNS    22.8 ps
   repair: routed         fast setup WNS   221.1 ps  TNS        0.0 ps  hold WNS    -9.5 ps  TNS   -213.8 ps
   repair: routed 2 pins over their slew limit
   slew_buffers: net u_build.u_trace_buffer.g_entry\[22\].u_main_gate.enable, 1 of 1 loads behind slew_buffer_1
   slew_buffers: net net8965, 1 of 1 loads behind slew_buffer_2
   [INFO RSZ-0032] Inserted 752 hold buffers.
   repair: func repaired  fast setup WNS   221.1 ps  TNS        0.0 ps  hold WNS    12.0 ps  TNS      0.0 ps
   repair: 768 cells new, moved or resized, 1494 nets to route again, 726 wires removed

The reset input no longer limits setup. The first attempt routed only the
changed cells' nets and stopped in its detailed route's second optimization
pass, 47 minutes in (2,830 s, 31.0 GB), on two cells that it had not changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_build.intake_pc\[108\]_reg/D does not have access point
   [ERROR DRT-1231] Pin u_build.u_annotator.writer_pos\[2\]\[2\]_reg/SI does not have access point

The second attempt routed those two nets again as well, with the nets of the
changed cells' neighbours (6,417 nets in all), and stopped in the same pass,
42 minutes in, on a third cell:

.. code-block:: text

   [ERROR DRT-1231] Pin u_build.u_trace_buffer.entry_main\[999\]_reg/SI does not have access point

It wrote no new net for the third attempt, because the log did not yet hold
the router's last lines when the stage read it, so the third attempt would
have repeated the second. It was stopped. The stage now keeps such pins by
pin, reads them from the router's error message as well, keeps them while the
routed database stays the same, and ends when an attempt finds no new pin
(commit 43249d8). The three pins above were written by hand into the stage's
pin file from the two logs, as the stage would have written them, and the
stage was started again on the same routed database.

The restarted stage routed the 6,418 nets clean in one attempt (3,371 s,
30.8 GB peak, 9,343 to 0 violations, 0 unrouted nets). SLVT recovery and the
final stage then read:

.. code-block:: text

   recover: 53 SLVT cells to RVT or LVT, 16 kept
   final: slow setup WNS    10.8 ps  TNS        0.0 ps  hold WNS    23.4 ps  TNS      0.0 ps
   final: fast setup WNS   219.4 ps  TNS        0.0 ps  hold WNS     3.6 ps  TNS      0.0 ps

The reroute of the 6,418 nets took 8.4 ps of the 12 ps hold margin at FF
(run 21: 7.8 ps of 5 ps, on 5,963 nets). Design area 26,787 um2 (59% of the
core).

4. Sign-off
-----------

``signoff run signoff/otc.toml --record`` on run 22's build (commit ae76104,
with ``signoff/pending`` empty) passed 27 checks and failed one:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 73.347 ps (at most 60), u_build.armed_pc[29]_reg/CLK; 10 of 11419 pins over
         fail slew/shift/TT: 73.347 ps (at most 60), u_build.armed_pc[29]_reg/CLK; 10 of 11419 pins over
   figures: ... synth_cells=55116 ... setup_slack_ns=0.010792 hold_slack_ns=0.003607 timed_endpoints=50006

The port registers stayed within the skew limit (``core_clk`` at SS
47.1 ps of 55.6, ``axi_clk`` 41.2 ps). The two clock slew rows went to
``signoff/pending`` (commit 7532b4c), and the figures to ``runs/signoff.csv``.
The own checks on the final database:

=================  ======================================================
Check              Result
=================  ======================================================
floorplan          PASS, utilization 53.53%, 11,419 scan flops
four-state reset   PASS, 6,120 samples over 408 cycles
scan shift         PASS, 16 chains, 11,419 flops, longest 728
SLVT share         PASS, 1,949 of 67,559 cells (2.9%)
clock report       PASS; core_clk at SS 515.5 ps mean insertion, skew
                   158.8 ps, 13 to 17 levels, 16 pins over 60 ps
idle power         PASS, 1.015 of 8.034 mW (12.6%), TT, final SPEF
=================  ======================================================

Against run 21 the clock pins over 60 ps at TT fell from 224 to 10, the
reset input and the FF hold misses are gone, and the data slew misses are
gone. The ten pins left over were not read.

A second pass on the same build at commit 7532b4c, with those rows pending,
gave the verdict:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN otc (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

5. Not done
-----------

The late change's ECO stage was not run on run 22's database: the routed
repair's two stops took the time it needed (about 90 minutes with its
detailed route). The ECO stage has run only on stand-in databases from run
21, none of them through a complete detailed route.
