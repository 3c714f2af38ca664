Run 28: the release run, both designs from an empty build folder
=================================================================

1. Run
------

Run 28 is one ``make signoff NUM_THREADS=8`` in a clean clone of the
repository with an empty build folder, started at 05:51 at commit de102c5.
At 08:37, during the clock leaves stage and before any ECO target had
started, the clone was moved on to commit ab17367, whose changes touch
only the ECO's scripts (``flow/eco.tcl``, ``flow/eco_common.tcl``,
``flow/eco_repair.tcl``), from what run 29 showed (``runs/eco_run29.rst``).
No input of an ``otc`` stage differs between the two commits, so the
stages of ``otc`` are those that ab17367 builds; make's stamps compare the
content of each stage's inputs, so the ECO stages were built with
ab17367's scripts.

Run 29's detailed route ran beside this run's stages and would not have
fit in memory beside this run's own detailed route, so this run's detailed
route was stopped (SIGSTOP) for 23 minutes at its start (06:42 to 07:05)
and then let go on. The stage times below include that wait.

2. otc
------

.. code-block:: text

   stage                  time        peak memory
   synthesis              about 1 min
   floorplan, placement   about 5 min
   clock tree             339 s       1.7 GB
   global route           2,203 s     2.8 GB
   detailed route         6,187 s     29.3 GB   (23 minutes of it stopped)
   clock leaves           27 + 63 s   2.1 GB
   routed repair          25 + 4,223 s 31.2 GB
   recovery               39 + 174 s  2.9 GB
   final, GDS             172 + 21 s  4.3 GB

The GDS was written at 09:44, 3 h 53 min after the start (3 h 30 min
without the wait), and the views at 09:44. The final database's DEF and
netlist are byte for byte those of run 26 (``runs/run26.rst``), which was
built from the same ``otc`` inputs at the same thread count, and the final
stage's figures are run 26's: SS setup +10.2 ps, FF hold +9.5 ps.

3. otc_eco, first round
-----------------------

The ECO's tree and synthesis were made at 09:44, and its first round
(``flow/eco.tcl``) ran from about 09:50 to 11:13 (4,425 s, 31.5 GB peak).
Its figures before routing are those of the first-round trial in
``runs/eco_run29.rst``, since the start and scripts were the same:

.. code-block:: text

   eco: signal wire estimates at 0.04201 ohm/um and 0.2253 fF/um (1.30 times the kit's)
   eco: changed func     slow setup WNS  -846.6 ps  TNS    -6968.1 ps  hold WNS    10.3 ps
   eco: design repair stopped: RSZ-3006
   eco: pass 1 on legal places: changed ends setup 3.7 ps, hold 12.2 ps, shift hold 12.2 ps
   eco: 1478 cells new or moved, 2029 nets changed, 4062 nets to route again with their neighbours', 2612 wires removed
   eco: 0 DRC markers
   eco: 0 unrouted signal nets

The second round's timing of the routed first round, on its extraction:

.. code-block:: text

   eco_repair: routed func      slow setup WNS  -187.2 ps  TNS    -1346.8 ps  hold WNS    24.1 ps
   eco_repair: routed func      fast setup WNS   214.4 ps  TNS        0.0 ps  hold WNS   -16.6 ps  TNS   -176.3 ps
   eco_repair: 34 endpoints miss in either mode, 91 pins over their slew limit

So the larger wire estimates made the first round repair more (from
-846.6 ps, where run 29 started from -557.9 ps), but its routed database
missed setup by as much as run 29's did (-187.2 against -185.1 ps): a wire
scale that is right for the changed nets in total does not reach the worst
paths, whose nets came out up to 2.8 times their estimates in run 29. The
worst paths of this route were not read.

4. otc_eco, second round
------------------------

The second round (``flow/eco_repair.tcl``) repaired 850 changed endpoints
and 19 more that missed, with 22 nets at those endpoints freed. One pass
met them on legal places, on the extraction with estimates for the nets
that it changed:

.. code-block:: text

   eco_repair: pass 1 on legal places: changed ends setup 11.4 ps, hold 11.8 ps, shift hold 11.8 ps
   eco_repair: 139 cells new or moved, 211 nets changed, 1345 nets to route again with their neighbours', 1215 wires removed

Its detailed route started at about 11:40, and the make ended at 12:58
(7 h 7 min after the start) with exit status 2, because ``eco-signoff``
failed. This section was first written before the run ended, and was
corrected from the run's output afterwards.

5. Sign-off and own checks
--------------------------

``signoff run signoff/otc.toml`` inside this make: SIGNOFF PASS, 29 passed.
The own checks on ``otc`` ran beside it; their log lines were not read
for this record.

``signoff run signoff/otc_eco.toml`` inside this make: SIGNOFF FAIL, 26
passed. Its lines, shortened:

.. code-block:: text

   fail pending/setup/func/SS: nothing fails under the pending row otc_eco:slack:setup/func/SS: remove the row
   fail hold/func/FF: -0.000824 ns, u_build.u_packer.low_valid_reg/QN to index_write_entry[45]_reg/D; 2 of 24649 endpoints miss
   fail pending/slew/func/TT: nothing fails under the pending row otc_eco:clocks:slew/func/TT: remove the row
   fail slew/func/SS: 1 pins over; worst place9035/A 0.3245 ns (at most 0.32)
   fail setup_slack_ns: 0.001689, recorded as -0.1116 (within 0.0222)

So the ECO's setup at SS (+1.7 ps) and its clock pin slew now meet their
limits; hold at FF misses by 0.8 ps at two endpoints and one data pin is
4.5 ps over the SS slew limit. The pending rows of setup and clock slew
were removed and the others given these figures. The recorded setup figure
of ``otc_eco`` (run 25's) was not recorded again, so the record check
still fails until a ``signoff run signoff/otc_eco.toml --record``.

Own checks on the ECO's database in this make: floorplan, reset (6,120
samples), scan (16 chains, 11,431 flops), SLVT (3.1%), clocks and idle
power (12.6%, limit 15%) passed. ``make eco-signoff`` rewrote the frozen
exceptions of ``signoff/otc_eco.toml`` from this run's report, and that
file is committed as the run wrote it.

Release 1.0 is not made: ``otc_eco`` is not signed off.
