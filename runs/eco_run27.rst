Run 27: the reworked ECO stage on run 26's database, first round stopped
=========================================================================

1. Run
------

Run 27 is ``make eco`` in run 26's clone and build folder, on run 26's final
database (``NUM_THREADS=8``, commit 46a3d12), started once run 26's final
stage and GDS were written. Its first round ran the reworked stage:

- the changed nets get placement estimates over the start's extraction,
  one complete SPEF file a corner (``flow/parasitics.tcl``,
  ``flow/spef_merge.py``);
- the start cells on rewired nets may change in the first round too;
- the setup repair neither inserts nor removes buffers;
- repair, legalisation and new estimates repeat until the changed ends
  meet on legal places (three passes at most);
- the new registers of each leaf get a copy of that leaf's buffer.

Trials of this first round up to its detailed route, on a global route of
run 26's clock tree database made for the purpose, came first. They showed
that OpenSTA's ``read_spef`` drops the estimates of the nets that the file
lacks (a net's capacitance fell from 0.601 to its pin capacitance of 0.579
fF when a one-net file was read), that the setup repair's buffering strung
60 ``BUFx3`` cells in series at one start register's output (SS setup
-222.2 ps after three passes), and that its buffer removal stopped on
GRT-0703 once the hold repair's delay buffers stood in front of the
changed ends. The committed stage avoids all three.

2. First round
--------------

The edits were those of run 25 (1,457 cells added, three of them the new
leaf buffers, and 582 removed). The first round's own lines, in ps:

.. code-block:: text

   eco_netlist: 3 leaf buffers for 12 new registers
   eco: edits: 2005 changed nets estimated, the others keep their extraction
   eco: 1087 start cells on rewired nets may change
   eco: changed func     slow setup WNS  -557.9 ps  TNS    -4375.0 ps  hold WNS     6.1 ps  TNS      0.0 ps
   eco: changed func     fast setup WNS   332.7 ps  TNS        0.0 ps  hold WNS    -3.2 ps  TNS     -4.7 ps
   eco: pass1 setup      slow setup WNS    23.8 ps  TNS        0.0 ps  hold WNS    46.8 ps  TNS      0.0 ps
   eco: pass1 placed     slow setup WNS     0.0 ps  TNS        0.0 ps  hold WNS    47.8 ps  TNS      0.0 ps
   eco: pass1 placed     fast setup WNS   519.3 ps  TNS        0.0 ps  hold WNS    12.2 ps  TNS      0.0 ps
   eco: 1480 cells new or moved, 2041 nets changed, 4135 nets to route again with their neighbours', 2668 wires removed

Before any repair the changed ends read -557.9 ps at SS, where run 25's
first round had read +55.6 ps on the start's extraction alone and its
routed database -416.2 ps. One pass met the changed ends on legal places,
with 0.0 ps of setup slack left at SS and 12.2 ps of hold slack at FF; the
legalisation took 23.8 ps of setup slack, which the repair's own figure
had not shown.

The detailed route stopped in its second optimization pass, about an hour
into the round, on a pin that the round had not changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_build.u_trace_buffer.entry_main\[2093\]_reg/D does not have access point

The tool's own log lacked the router's last lines, so the stage found no
pin there and made no second attempt. ``make eco-views``, which the run's
script called next, started the stage again from its first step; it was
stopped before its detailed route, since the machine's memory could not
hold it beside the sign-off run of run 26.

The make recipes now read such pins from the tool's standard output, the
ECO keeps pins rather than nets in its retry file, and the first round
starts with this pin (``flow/eco_no_access.pins``, commit 6f5c365). The
first round was not run again in this session, so the routed figures of the
reworked stage, its second round and the ``otc_eco`` sign-off on run 26's
database are not known; ``signoff/pending`` keeps run 25's figures.
