Run 30: the release run with the mend, both designs from an empty build folder
===============================================================================

1. Run
------

Run 30 is one ``make signoff NUM_THREADS=8`` in a clean clone of the
repository with an empty build folder, started at 15:04 at commit 84040b0.
The clone was moved on to commit 6f364bb (the mend by Vt flavour) at 15:41,
during synthesis, and to the later commits of this record's series while
the ``otc`` stages ran (last at about 17:20, commit 53e1a31). Between 84040b0 and
53e1a31 only the ECO's scripts (``flow/eco_common.tcl``,
``flow/eco_repair.tcl``, ``flow/eco_report.py``), ``signoff/pending``,
``runs/signoff.csv``, a comment in ``signoff/otc_eco.toml`` and documents
differ. No input of an ``otc`` stage differs, and every ECO stage started
after the last move, so this run builds what a clean checkout of 53e1a31
builds. The make read ``flow/eco.mk`` at its start, and that file is the
same at both ends.

Run 31 (``runs/eco_run31.rst``) and a CI run shared the machine with this
run's first four hours, so its stage times are longer than run 28's. No
process of this run was stopped.

2. otc
------

.. code-block:: text

   stage                  time           peak memory
   clock tree             329 s          1.7 GB
   global route           2,658 s        2.8 GB
   detailed route         6,081 s        27.7 GB
   clock leaves           33 + 85 s      2.1 GB
   routed repair          33 + 4,669 s   30.6 GB
   recovery               37 + 180 s     2.9 GB
   final, GDS             171 + 22 s     4.3 GB

The GDS was written at 19:11, 4 h 8 min after the start, and the views
were read back by 19:17. The final database's DEF and netlist are byte for
byte those of runs 26 and 28 (the same MD5 sums), and the final stage's
figures are theirs: SS setup +10.2 ps, FF hold +9.5 ps.

3. otc_eco
----------

The ECO's tree and synthesis were made by 19:19. The first round
(``flow/eco.tcl``) ran until 20:35 (4,563 s, 31.8 GB peak). Its lines are
those of run 28's first round, figure for figure:

.. code-block:: text

   eco: signal wire estimates at 0.04201 ohm/um and 0.2253 fF/um (1.30 times the kit's)
   eco: changed func     slow setup WNS  -846.6 ps  TNS    -6968.1 ps  hold WNS    10.3 ps
   eco: design repair stopped: RSZ-3006
   eco: pass 1 on legal places: changed ends setup 3.7 ps, hold 12.2 ps, shift hold 12.2 ps
   eco: 1478 cells new or moved, 2029 nets changed, 4062 nets to route again with their neighbours', 2612 wires removed
   eco: 0 DRC markers
   eco: 0 unrouted signal nets

The second round (``flow/eco_repair.tcl``) read the same routed figures as
run 28's and repaired in the same way:

.. code-block:: text

   eco_repair: routed func      slow setup WNS  -187.2 ps  TNS    -1346.8 ps  hold WNS    24.1 ps
   eco_repair: routed func      fast setup WNS   214.4 ps  TNS        0.0 ps  hold WNS   -16.6 ps  TNS   -176.3 ps
   eco_repair: pass 1 on legal places: changed ends setup 11.4 ps, hold 11.8 ps, shift hold 11.8 ps
   eco_repair: 139 cells new or moved, 211 nets changed, 1345 nets to route again with their neighbours', 1215 wires removed

Its detailed route ended with 0 DRC markers, and the mend by Vt flavour
then ran inside the round for the first time. It made run 31's two changes
with run 31's figures:

.. code-block:: text

   eco_mend: place9035/A                  place9036          -> BUFx2_ASAP7_75t_SL    -324.48 ->  -297.20
   eco_mend: index_write_entry[45]_reg/D  clkbuf_split_433   -> BUFx12_ASAP7_75t_L      -0.82 ->     1.34
   eco_mend: mended func      slow setup WNS     1.7 ps  TNS        0.0 ps  hold WNS    23.8 ps  TNS      0.0 ps
   eco_mend: mended func      fast setup WNS   214.3 ps  TNS        0.0 ps  hold WNS     1.3 ps  TNS      0.0 ps
   eco_repair: mend: place9036 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   eco_repair: mend: clkbuf_split_433 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L

The second round took 4,281 s (32.1 GB peak) and ended at 21:47.

4. Sign-off and own checks
--------------------------

``signoff run signoff/otc.toml`` inside this make, at about 22:20:

.. code-block:: text

   SIGNOFF PASS otc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on ``otc`` beside it, from their logs:

.. code-block:: text

   check_floorplan: PASS
   check_reset4: PASS netlist build/otc/final/otc.v: every control output known and response data zero, 6120 samples over 408 cycles
   check_scan: PASS 16 chains, 11419 flops, longest 728, 1520 shift cycles, every bit out with its inversion parity
   check_vt: PASS SLVT 1948 of 67555 standard cells = 2.9% (limit 32%), 4.3% of their area
   report_clocks: PASS 2 clocks with a propagated tree, figures above
   check_idle: PASS idle 1.013 mW / full 8.030 mW = 12.6% (limit 15%), standard cells only, TT, parasitics from build/otc/final/otc.spef, netlist build/otc/final/otc.v

``make eco-signoff`` (sign-off of ``otc_eco`` and its own checks) started
after it. It had not ended when this section was written.

5. otc_eco sign-off and the end of the run
------------------------------------------

``make eco-signoff`` inside this make wrote the frozen exceptions from
this run's ``eco.rpt``, and ``signoff/otc_eco.toml`` came out unchanged.
Its sign-off gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS otc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the own checks on the ECO's database:

.. code-block:: text

   check_floorplan: PASS
   check_reset4: PASS netlist build/otc_eco/final/otc.v: every control output known and response data zero, 6120 samples over 408 cycles
   check_scan: PASS 16 chains, 11431 flops, longest 738, 1540 shift cycles, every bit out with its inversion parity
   check_vt: PASS SLVT 2148 of 68569 standard cells = 3.1% (limit 32%), 4.5% of their area
   report_clocks: PASS 2 clocks with a propagated tree, figures above
   check_idle: PASS idle 1.017 mW / full 8.062 mW = 12.6% (limit 15%)

The make ended at about 22:40 with exit status 0, 7 h 36 min after the
start. Both designs were built from an empty build folder to GDS and views,
both sign-off runs gave SIGNOFF PASS, and every own check passed with the
idle figure met. This is release 1.0.
