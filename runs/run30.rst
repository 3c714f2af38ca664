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

The ECO's tree and synthesis were made by 19:19, and its first round
started then. This section was written while the first round ran.
