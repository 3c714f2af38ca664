Run 31: the mend by Vt flavour on run 28's second ECO round
===========================================================

1. Run
------

Run 28, the release run (``runs/run28.rst``), left ``otc_eco`` with two
misses at sign-off: hold -0.8 ps at FF at ``index_write_entry[45]_reg/D``
(and -0.6 ps at ``index_write_entry[41]_reg/D``), and one pin,
``place9035/A``, at 324.5 ps against the slew limit of 320 ps at SS. Run 31
reads both causes on that run's database and tries the mend of commit
6f364bb (``mend_routed`` and ``mend_choose`` in ``flow/eco_common.tcl``) on
it.

It ran in run 28's clone and build folder. The second round's output,
``build/otc_eco/repair/otc.odb``, was read by a short session that sources
``flow/eco_common.tcl`` at commit 6f364bb and calls ``mend_routed``, as the
second round now does after its route. The mended database took the place
of the round's output, and ``make eco-signoff NUM_THREADS=8`` then ran in
the clone, at commit ab17367, whose final, GDS, report and sign-off scripts
are the same as 6f364bb's, except that 6f364bb's ``eco.rpt`` also lists
the mend. That covered the final stage, the GDS, ``eco.rpt``, the six own
checks and sign-off. The second round itself was not run again with the
mend inside it. The release run that started at commit 84040b0 (run 30)
is the first to run it there.

2. Causes
---------

Both were read with OpenSTA on the second round's database and the final
stage's extraction, which gave the same figures as sign-off (setup +1.7 ps
at SS, hold -0.8 ps at FF, 324.5 ps at ``place9035/A``).

- **Hold.** The path runs from ``u_build.u_packer.low_valid_reg`` through
  five RVT cells to ``index_write_entry[45]_reg/D``. The capture clock
  arrives 118.5 ps after the launch clock at FF. Its last stage,
  ``clkbuf_3_7__f_u_build.packer_clk_regs`` (``BUFx12`` SLVT, 14 loads,
  28.6 fF), takes 78.8 ps, where the other stages of the tree take 12 to
  33 ps. This is the leaf that run 29 found 25 ps later after the first
  round routed its parent net again (``runs/eco_run29.rst``). The data
  path's cells are already RVT, the slowest flavour, and their setup
  slack is +238 ps.
- **Slew.** ``place9036`` (``BUFx2`` LVT) drives one load, ``place9035/A``,
  on the write data of a bank SRAM (``u_bank_even.wdata[40]``), over a long
  wire. The net's setup slack is +469.8 ps.

3. Mend
-------

The mend's own lines (ps; the second figure is the one after the trial
change):

.. code-block:: text

   eco_mend: routed func      slow setup WNS     1.7 ps  TNS        0.0 ps  hold WNS    23.8 ps  TNS      0.0 ps
   eco_mend: routed func      fast setup WNS   214.3 ps  TNS        0.0 ps  hold WNS    -0.8 ps  TNS     -1.4 ps
   eco_mend: place9035/A                  place9036                    -> BUFx2_ASAP7_75t_SL    -324.48 ->  -297.20
   eco_mend: index_write_entry[45]_reg/D  index_write_entry\[45\]_reg  -> SDFHx1_ASAP7_75t_L      -0.82 ->     0.07
   eco_mend: index_write_entry[45]_reg/D  index_write_entry\[45\]_reg  -> SDFHx1_ASAP7_75t_SL     -0.82 ->    -0.03
   eco_mend: index_write_entry[45]_reg/D  clkbuf_split_433             -> BUFx12_ASAP7_75t_L      -0.82 ->     1.34
   eco_mend: hold at index_write_entry[45]_reg/D 1.34 ps
   eco_mend: hold at index_write_entry[41]_reg/D 1.56 ps
   eco_mend: mended func      slow setup WNS     1.7 ps  TNS        0.0 ps  hold WNS    23.8 ps  TNS      0.0 ps
   eco_mend: mended func      fast setup WNS   214.3 ps  TNS        0.0 ps  hold WNS     1.3 ps  TNS      0.0 ps
   eco_repair: mend: place9036 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   eco_repair: mend: clkbuf_split_433 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L

A capture register of another flavour did not reach the margin of 1 ps
(+0.07 ps in LVT). The launch register's clock buffer,
``clkbuf_split_433``, drives ``low_valid_reg`` and five more registers of
the packer. Moved from SLVT to LVT, it launches them later, and both
endpoints of the miss reach +1.34 and +1.56 ps. Tried before the
mend was written, its RVT flavour gave +6.64 ps. The worst setup slack
from those six registers then fell from +26.6 ps to +19.6 ps in LVT (+5.9
ps in RVT), and the worst hold into them from +17.8 ps to +15.1 ps. The
mend takes the first change that reaches the margin, so it took LVT. The
shift mode had nothing left to mend. The mend took 3 min 19 s on 4
threads, most of it in the extraction.

In an earlier trial, the acceptance rule refused every change of the
capture register. That rule then kept every other endpoint under the
margin at its own slack, and the LVT register moved
``index_write_entry[41]_reg/D`` from -0.600 to -0.613 ps. The rule now
keeps the sum of the shortfalls under the margin from growing, and lets
no endpoint come under the margin that was not under it before.

4. Final stage and sign-off
---------------------------

The final stage (177.7 s, 4.1 GB) read, on its own extraction:

.. code-block:: text

   final: slow setup WNS     1.7 ps  TNS        0.0 ps  hold WNS    23.8 ps  TNS      0.0 ps
   final: fast setup WNS   214.3 ps  TNS        0.0 ps  hold WNS     1.3 ps  TNS      0.0 ps

and listed no pin over its slew limit. Sign-off (19 min) gave SIGNOFF FAIL,
26 passed. Every check of the design passed. The failures were these:

- the clone's ``signoff/pending`` was commit ab17367's, and none of its
  seven ``otc_eco`` rows had a miss under it any more ("nothing fails
  under the pending row ...: remove the row"), in slack, clocks and
  electrical;
- ``record``: the recorded setup slack was still run 25's (-0.1116 ns
  against +0.001689 ns).

Sign-off's figures:

- Slack: setup +1.689 ps at SS (``index_write_entry[3]_reg/QN`` to
  ``u_index.read_valid_bits[0]_reg/D``); hold +1.336 ps at FF.
- Clocks: pin slew 47.7 ps at TT (limit 60). Port register skew of
  ``core_clk`` 49.4 ps at SS (limit 55.6).
- Electrical: no pin over a limit. The worst slew is 313.2 ps at SS, at
  ``place9402/A``.
- IR drop 0.60%, coverage 99.9% of lines and 99.4% of branches, mutants
  100% and 95% of control.
- Frozen: pins, pin order, outline and placement unchanged; 1,580 cells
  added, 566 removed, 60 resized, 12 moved, 5,567 nets rerouted.
- Equivalence proved, DRC 0, LVS clean.
- Cell area 9,826.8 um2, power 48.86 mW.

The own checks all passed on the mended database:

.. code-block:: text

   check_floorplan: PASS
   check_reset4: PASS netlist build/otc_eco/final/otc.v: every control output known and response data zero, 6120 samples over 408 cycles
   check_scan: PASS 16 chains, 11431 flops, longest 738, 1540 shift cycles, every bit out with its inversion parity
   check_vt: PASS SLVT 2148 of 68569 standard cells = 3.1% (limit 32%), 4.5% of their area
   report_clocks: PASS 2 clocks with a propagated tree, figures above
   check_idle: PASS idle 1.017 mW / full 8.062 mW = 12.6% (limit 15%), standard cells only, TT, parasitics from build/otc_eco/final/otc.spef, netlist build/otc_eco/final/otc.v

5. Record and what follows
--------------------------

``signoff/pending`` has no row left. ``runs/signoff.csv`` holds
``otc_eco``'s slack figures from ``signoff run signoff/otc_eco.toml
--only slack --record`` on this database. The full sign-off with both
files in place is in section 6.

Weaknesses:

- The margins of the mend (1 ps of hold, 5 ps of slew) rest on this run
  alone. The extraction of the final stage and sign-off's timing agreed
  to 0.1 ps here.
- The mend changes a clock buffer, so it changes the launch time of the
  six registers on it. Its own acceptance rule judges that through the
  setup and hold state of the whole design, and sign-off's clock checks
  passed. No other review of it was made.
- Pins that are close to their slew limit without a violation (313.2 ps
  at ``place9402/A``) are not mended.

6. Sign-off with the record and no pending row
----------------------------------------------

With ``signoff/pending`` empty and the recorded slack figures in
``runs/signoff.csv``, the full sign-off ran again on the same database
(``signoff run signoff/otc_eco.toml -j 6`` with the ECO's ``-D``
settings, in run 28's clone, 1,659 s, beside run 30's detailed route):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 508 s
   PASS  electrical   13 of 13 items passed, 503 s
   PASS  frozen       5 of 5 items passed, 295 s
   PASS  drc          3 of 3 items passed, 1592 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS otc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

So ``otc_eco`` on run 28's database with the mend is signed off. The own
checks of section 4 ran on this same final database.

7. Hand-off views
-----------------

``make eco-views NUM_THREADS=8`` then wrote the views of this database in
the same clone (commit ab17367, whose view scripts are unchanged since), and
read each back:

.. code-block:: text

   readback: macro otc, class BLOCK, 308.340 x 154.170 um
   readback: 985 signal pins, by edge: west 457 north 379 south 149 east 0
   readback: SS view, 987 pins, 0 LEF pins missing, 0 pins not in the LEF
   readback: TT view, 987 pins, 0 LEF pins missing, 0 pins not in the LEF
   readback: FF view, 987 pins, 0 LEF pins missing, 0 pins not in the LEF
   readback: otc linked, 587094 instances, 985 ports
   readback: netlist, parasitics and func constraints read
   readback: netlist, parasitics and shift constraints read
   readback: 1 top cells otc, 149 cells, dbu 0.00025 um
   readback: 1396696 instances in otc, GDS read
