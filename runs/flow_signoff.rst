Flow and sign-off timing
========================

1. Reset input, 42 ps apart
---------------------------

On run 21's final database (commit cc43a90) the flow's last timing step read
-97.0 ps of setup at SS on ``core_rst_n`` to ``u_core_reset.pin_stage_reg/D``,
and sign-off read -54.8 ps on the same path. Sessions of OpenROAD on that
database, with one corner (SS) loaded, found the cause. The capture clock
path and the data path were the same to 0.1 ps in both tools. The only
difference was the port budget's reference register, which the constraints
choose as the register nearest the mean clock arrival:

.. code-block:: text

   sign-off              reference u_index.pair_copy[425]_reg/CLK at 519.1 ps   input external delay 1419.1   slack  -54.8
   flow, constraints     reference u_build.u_packer.operand_ops[0]_reg/CLK      input external delay 1461.2   slack  -96.9
     read before SPEF      at 561.2 ps on the extracted tree
   flow, constraints     reference u_index.pair_copy[425]_reg/CLK               slack  -54.79
     read after SPEF

Sign-off reads the parasitics before the constraints. Every routed stage of
the flow (repair, recovery, final) read the constraints first, so the
reference register was chosen on a clock tree without wires and was 42 ps
late once the SPEF was in. The global route stage did the same before its
first routed estimate. The stages now read the constraints again after the
parasitics (commit 3b7410d), and the comparison above with the constraints
after the SPEF gives sign-off's figure to 0.01 ps.

2. Hold at FF and slew
----------------------

The flow's final step and sign-off agreed on run 21 where the reference
register plays no part:

.. code-block:: text

   flow  final: fast setup WNS 9.6 ps  hold WNS -2.8 ps  TNS -8.7 ps
   sign-off     hold/func/FF -2.8 ps on 5 endpoints, TNS -8.7 ps
   flow  max slew  place9660/A  320.00  373.98  -53.98 (VIOLATED)
   sign-off SS     place9660/A  slew 374.0 ps

A trial that gave the extraction the platform's via resistances was dropped,
because the two extractions already gave the same slews.

3. Why the routed repair left the slew misses
---------------------------------------------

The routed repair stage read 27 pins over their slew limit on the extracted
wires, yet its ``repair_design`` resized 4 cells and inserted no buffer:

.. code-block:: text

   repair: routed 27 pins over their slew limit
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0039] Resized 4 instances.

On a routed database ``repair_design`` does not see the SPEF and falls back
to a wire load model, so nets whose slew comes from the routed wire pass it.
The routes of the two worst nets were read from the database:

===========  ======================  =====  ============  ====  =================================
Net          Driver                  Loads  Wire (um)     Vias  Layers (um)
===========  ======================  =====  ============  ====  =================================
net10758     place10758 BUFx5 (L)    23     181.5         175   M2 42.7, M3 66.1, M4 23.3, M5 34.0
net9661      place9661 BUFx2 (L)     1      166.2         116   M4 70.3, M3 35.9, M7 28.7
===========  ======================  =====  ============  ====  =================================

Both routes are about twice the span of their pins (60 um and 79 um), on the
lower layers with many vias, which the estimates at placement and global
route did not foresee. The routed repair stage now reads the pins over their
limit from the extracted timing and puts a buffer at the centre of the loads
that lie beyond the median distance from the driver, or halfway for a single
load (``flow/slew_buffers.tcl``). On run 21's database with sign-off's TT
parasitics it buffered four nets: net9661, net10758 (12 of 23 loads),
net10021 and net9585. The figures after routing come from the next full run.
