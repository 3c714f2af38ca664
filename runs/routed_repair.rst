Routed repair and shift hold
============================

1. Shift hold at the scan inputs
--------------------------------

Run 19 missed hold in the shift mode by 75.8 ps at SS, from ``scan_in`` to the
first register of a chain, while the flow's own shift repair had found
nothing to do. The shift constraints hold ``scan_en`` at 1, which also drives
the test enable of every clock gate. OpenSTA passes no clock edge through an
ICG whose test enable is held at 1, so in the flow's sessions every register
behind a gate had no shift timing at all. Sign-off times those registers. A
session with the shift constraints on the clock tree database of run 20
shows it:

.. code-block:: text

   scan_en held at 1:  report_checks -from scan_in[6] -path_delay min
                       No paths found.
   scan_en free:       u_build.u_packer.low_slot[0]_reg/SI   626.22  702.27   76.05 (MET)

The shift constraints now set the case analysis unless
``::scan_enable_free`` is set, and the flow's repair sessions (clock tree,
global route, routed repair) set it and remove the functional case analysis
before they read the shift constraints. Sign-off still reads the file with
``scan_en`` held at 1. In run 20 the shift repair at the clock tree then saw
the scan input paths:

.. code-block:: text

   cts: shift         slow setup WNS  6174.3 ps  TNS        0.0 ps  hold WNS  -115.0 ps  TNS  -1201.8 ps
   cts: shift         fast setup WNS  7411.6 ps  TNS        0.0 ps  hold WNS   -69.3 ps  TNS   -495.7 ps
   [INFO RSZ-0032] Inserted 58 hold buffers.
   cts: shift repaired slow setup WNS  6053.8 ps  TNS        0.0 ps  hold WNS     8.9 ps  TNS      0.0 ps

2. Slew margin at global route
------------------------------

In run 19, 85 data pins slewed over the 320 ps limit at SS once routed (worst
432.6 ps, the far bank pairs' read data), although the repair on the global
route estimate had left none. The repair on the global route now keeps a 20%
slew margin (``ROUTE_SLEW_MARGIN``), which inserted 399 buffers in 223 nets in
run 20.

3. Routed repair stage
----------------------

A new stage between detailed routing and SLVT recovery
(``flow/repair.tcl``) repairs slew and hold on the extracted parasitics of
the routed database, in the functional mode and then in the shift mode. It
locks every cell that the repairs left alone, legalizes the new and resized
cells, removes the wires of every net whose terminals or cells changed,
routes those nets again globally in incremental mode, and runs the detailed
router on the database. Run 19's trial of a routed repair was stopped at
28 GB during track assignment, before its first detailed routing pass ended.

In run 21 (commit cc43a90) the stage read these figures on the routed
parasitics before it repaired anything, and after each repair (the flow's own
session, both corners loaded):

.. code-block:: text

   repair: routed         slow setup WNS  -152.8 ps  TNS     -152.8 ps  hold WNS    17.2 ps  TNS      0.0 ps
   repair: routed         fast setup WNS    -7.5 ps  TNS       -7.5 ps  hold WNS   -22.7 ps  TNS  -6510.6 ps
   repair: routed 27 pins over their slew limit
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0046] Found 1649 endpoints with hold violations.
   repair: func repaired  fast setup WNS    -7.5 ps  TNS       -7.5 ps  hold WNS     5.0 ps  TNS      0.0 ps
   repair: shift          fast setup WNS  7010.0 ps  TNS        0.0 ps  hold WNS   -26.3 ps  TNS    -68.5 ps
   [INFO RSZ-0032] Inserted 12 hold buffers.
   repair: shift repaired fast setup WNS  7010.0 ps  TNS        0.0 ps  hold WNS     5.0 ps  TNS      0.0 ps

The only setup miss at SS is the reset input (section 5).

The first attempt of the stage's detailed route stopped in its third
iteration, about 40 minutes in, on a cell that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_build.u_trace_buffer.entry_main\[729\]_reg/D does not have access point

Its net had kept its wires, and a new or moved cell beside it had taken the
pin's access. The stage now also routes again the nets of every cell within
1 um of a changed cell in its row, or overlapping it in the rows above and
below (clock nets apart), and if the router still stops on such a pin, it
writes the pin's net to ``no_access.nets`` and runs once more with that net
unrouted as well. In run 21 this gave:

.. code-block:: text

   repair: 2997 cells next to changed ones, 4444 of their nets added
   repair: 781 cells new, moved or resized, 5963 nets to route again, 4441 wires removed
   repair: 0 congested places after the incremental global route

The detailed route then ended clean in its first attempt, in 3,844 s for
the whole stage at a peak of 30.7 GB (8 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8228.
   [INFO DRT-0199]   Number of violations = 1664.
   [INFO DRT-0199]   Number of violations = 1418.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   repair: 0 DRC markers
   repair: 0 unrouted signal nets

On the routed database that followed, the SLVT recovery stage read (flow
session, both corners loaded, its own extraction):

.. code-block:: text

   recover: routed    slow setup WNS   -97.0 ps  TNS      -97.0 ps  hold WNS    31.4 ps  TNS      0.0 ps
   recover: routed    fast setup WNS     9.6 ps  TNS        0.0 ps  hold WNS    -2.8 ps  TNS     -8.7 ps

Sign-off of run 21 (one corner at a time) read hold at FF -2.8 ps on 5
endpoints, in both modes, against 233 endpoints and -13.0 ps in run 19, and
passed shift hold at SS and TT, which run 19 had missed by 75.8 ps. The
repair's 5 ps hold margin was not enough for what the reroute of 5,963 nets
took back. Data slew at SS fell from 85 pins over 320 ps (run 19) to 19, but
15 pins at TT and 14 at FF are over as well now, most on one net of 23 loads
(``signoff/pending``).

4. Wide clock leaves (trial at global route)
--------------------------------------------

Run 19 had 272 register clock pins over the 60 ps limit at TT, worst
182.2 ps at ``u_build.armed_pc[21]_reg/CLK``. The tree builder clusters the
sinks only of the large gated clocks. The smaller ones (each trace buffer
entry, the arming registers, the packer's registers) get no leaf clusters,
and the last buffers of their trees drive registers far apart:

.. code-block:: text

   [INFO CTS-0098] Clock net "u_build.u_assembler.arm_clk"
   [INFO CTS-0099]  Sinks 51
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 92.04 um

On run 20's clock tree, the leaf net of ``armed_pc[21]`` runs from its buffer
at x = 63 um to registers at x = 142 to 169 um, with 98 ps of slew at TT on
the placement estimate. A trial (run 20b) cut each such leaf, right after the
tree was built and before the branches were balanced, into halves along the
longer side until each group spanned at most 40 um in width plus height, and
gave each group a copy of the leaf buffer at its centre on the same input net.
It split 259 leaves with 470 buffers. The following table compares it with
run 20 at global route, after repair, at SS.

=====================================  ================  ================
Figure                                 Run 20            Run 20b
=====================================  ================  ================
clock pins over 70 ps at SS            190               21
worst clock pin slew at SS             170.8 ps          146.5 ps
registers over 40 ps port skew         0                 1 (-56.2 ps)
slow setup WNS                         -97.9 ps          -108.5 ps
fast hold WNS                          -2.8 ps           +1.9 ps
overflow                               0                 0
=====================================  ================  ================

The split removes most of the slow clock pins, but it moved one fetch port
register 56.2 ps ahead of the clock's mean arrival, past the 55.6 ps that the
specification's 5% of the period allows, and its detailed route would not
have ended in this session, so it was not routed and is not in the flow.


5. Reset input paths in SLVT
----------------------------

The reset input ``core_rst_n`` reaches the first register of its
synchroniser through the input buffer, an inverter and hold buffers. On run
21's clock tree, with placement parasitics, the path missed setup at SS by
121.7 ps while it kept 23.8 ps of hold at FF. Without the hold buffers it
would meet setup by about 79 ps and miss hold at FF by about 55 ps. The input
budget of 900 ps counts from the registers' mean clock arrival, and both
clocks take their 5% derate, so the window is narrow (``signoff/pending``).

The hold buffers that repair inserts are RVT, whose delay is about 2.6 times
larger at SS than at FF (BUFx2: 28.8 ps against 11.1 ps on this path). SLVT
buffers have a ratio of about 2.0, so each RVT cell turned SLVT gives back
more setup at SS than it takes hold at FF. A session on run 21's clock tree
database gave, with the cells of the path turned SLVT one after another:

.. code-block:: text

   PROBE base setup_SS -121.711975 hold_FF 23.849089
   PROBE 7 SL setup_SS -35.606407 hold_FF 1.895345
   PROBE input SL setup_SS -31.599945 hold_FF 0.940775
   PROBE inv SL setup_SS -26.931902 hold_FF -0.480643

No mix of flavours meets both. The routed repair now turns the path's cells
SLVT one at a time, from the register back to the port, while setup at SS
misses, and keeps a swap only where hold at FF stays at 1 ps or more
(``flow/port_vt.tcl``). The three flavours share one layout, so no wire
changes. In run 21:

.. code-block:: text

   port_vt: core_rst_n, 9 cells on the path, 5 turned SLVT: setup -111.1 ps, hold 35.5 ps before, setup -55.3 ps, hold 21.9 ps after
   repair: reset paths    slow setup WNS   -55.3 ps  TNS      -55.3 ps  hold WNS    31.3 ps  TNS      0.0 ps

The stage's own worst slack at SS read -152.8 ps just before the swaps,
while the script's first search from the port read -111.1 ps; after the
swaps both read -55.3 ps. The cause of that difference was not found. Four
of the nine cells were left as they were, although hold at FF kept 21.9 ps,
so the script rejected those swaps for want of a setup gain or found them
SLVT already; which of the two was not read.

After the detailed route the worst setup at SS in the SLVT recovery
stage's session, with its own extraction, read -97.0 ps on a single
endpoint, and sign-off read -54.8 ps, against -129.2 ps
in run 19. The flow's session and sign-off differ here by 42 ps; the reason
was not read. The path stays in ``signoff/pending``.
