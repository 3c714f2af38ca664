Run 29: the reworked ECO's first round routed on run 26's database
===================================================================

1. Run
------

Run 29 is ``make build/otc_eco/eco/otc.odb`` (the ECO's first round only)
in run 26's clone and build folder, on run 26's final database, at commit
de102c5 with ``NUM_THREADS=8``. It ran beside the otc stages of run 28 (the
release run, ``runs/run28.rst``). The two detailed routes would not fit in
the machine's memory together, so run 28's detailed route was stopped
(SIGSTOP) for the 23 minutes that run 29's detailed route still had to run,
and then let go on. A stopped process computes nothing, so this does not
change run 28's result.

The round is the one that run 27 stopped in (``runs/eco_run27.rst``),
seeded with run 27's pin without access point (``flow/eco_no_access.pins``).
Its figures before routing are run 27's: -557.9 ps at SS on the changed
ends before repair, 0.0 ps after one pass on legal places, hold +12.2 ps at
FF, 1,480 cells new or moved, 2,041 nets changed and 4,136 nets routed
again with their neighbours'.

2. Detailed route
-----------------

The detailed route ran to the end with no stop: 0 DRC markers and 0
unrouted signal nets. The round took 4,390 s at a peak of 31.1 GB. Its
detailed route took about 63 minutes, most of it in the first two passes
(19.5 and 21.6 minutes, with 8,069 and 1,243 violations after them).

3. Timing on the routed database
--------------------------------

The second round (``make eco-repair``) extracted the routed database and
timed it in both modes before it repaired anything. Its own lines, in ps:

.. code-block:: text

   eco_repair: routed func      slow setup WNS  -185.1 ps  TNS    -1481.5 ps  hold WNS    23.8 ps
   eco_repair: routed func      fast setup WNS   217.4 ps  TNS        0.0 ps  hold WNS   -13.9 ps  TNS   -117.2 ps
   eco_repair: 28 endpoints miss in either mode, 65 pins over their slew limit

The round then stopped in its first setup repair:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm _51236_/B of dont_touch net net9979

So the first round, which had met the changed ends on its estimates, missed
setup by 185.1 ps and hold by 13.9 ps once routed, and the second round,
which should repair that, could not run. Three causes were read, each with
OpenSTA on the routed database and the round's extraction:

- **Estimates short of the routed wires.** The worst path
  (``u_build.trace_length[5]_reg`` to ``u_build.u_packer.end_type[1]_reg/D``)
  read -185.1 ps on the extraction and +43.9 ps on the first round's own
  estimates. Its rewired start nets carried far more wire than estimated:
  18.8 against 30.4 fF, 8.2 against 18.0 fF (an ``INVx1`` then drove 24.6
  fF at 283.8 ps of slew), 9.2 against 15.0 fF, and 3.6 against 10.1 fF on
  a new two-pin net. Over the 2,041 nets that the round had estimated, the
  routed wire capacitance was 1.32 times the estimate in total (median
  1.24, a tenth of the nets above 1.59); over all 69,343 nets of run 26's
  final database, its extraction was 1.10 times a placement estimate made
  on it (median 0.93). A comparison of the two SPEF files' net totals,
  written for this record, gave these ratios.
- **A clock leaf made later on unchanged registers.** The FF hold miss is
  at ``u_build.u_packer.conditionals[2]_reg/D``, an unchanged register,
  whose clock arrived 28.9 ps later than on run 26's database: the stage of
  its leaf buffer ``clkbuf_3_7__f_u_build.packer_clk_regs`` grew from 50.9
  to 76.0 ps. That buffer sits on the net that the new leaf buffer
  ``eco_leaf_0`` joined, which the round routed again. The first round sets
  every endpoint other than the changed ones false, so it could not see
  this. Which part of the stage grew (the buffer's input wire or its load)
  was not read.
- **Pin swap across a held net.** The setup repair's pin swap moved an
  input of ``_51236_``, a cell that may change, off ``net9979``, a net
  that may not, and the database refused it.

4. Changes and their trials
---------------------------

Commit ab17367 changes the rounds so (``flow/eco_common.tcl``,
``flow/eco.tcl``, ``flow/eco_repair.tcl``):

- both rounds estimate changed nets with 1.3 times the kit's signal wire
  resistance and capacitance, from the 1.32 measured above;
- neither round's setup repair swaps pins;
- the second round frees the nets at the pins of the other endpoints that
  miss, so that the hold repair can put delay buffers in front of them,
  and its setup repair may buffer.

Each was tried up to the detailed route (the detailed route replaced by a
stop that writes the database and reports), on run 26's database for the
first round and on run 29's routed first round for the second:

.. code-block:: text

   trial                                  SS setup, changed ends   FF hold
   second round, no pin swap              -17.1 ps after 3 passes  -13.9 ps (RSZ-3017 at 23 pins)
   and the missing ends' nets freed       -17.1 ps                 +11.5 ps
   and buffering in its setup repair      -2.9 ps                  +11.5 ps
   first round at 1.3 times the wire RC   +3.7 ps on legal places  +12.2 ps

The second round's last trial missed at ``u_index.read_valid_bits[0]_reg/D``
(-2.9 ps) and read 0.0 ps at ``u_index.read_replace_reg/D``, both unchanged
registers behind a buffer with 50 loads; it changed or moved 121 cells and
left 1,368 nets to route again. In the first round's trial, the changed ends
read -846.6 ps at SS before repair, and its design repair stopped on RSZ-3006
at the new net ``eco_1415_Y`` (failed to insert a buffer before loads), so
the slew repair of that pass ended there; the stage goes on after such a
stop, and the second round repairs slew again on the extraction.

None of the trials was routed, so none of their figures is a routed one.
The release run (run 28) runs both rounds with these changes; its record
gives the routed result.
