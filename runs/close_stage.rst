Closing stage on the routed database
====================================

Why
---

Nothing in the flow repaired setup after the global route, and the routed
repair works on estimates of the nets that it changes and of the clock
leaves' new nets. Run 32 ended its routed repair at +12.0 ps of hold at FF
on those estimates (``repair_1.log``, "func repaired"), and its recovered
database read -8.0 ps at FF on its own extraction (``recover.log``,
"routed"), which sign-off then confirmed (-8.047 ps at
``g_slice[1].u_slice.u_record.u_macro/wd_in[49]``, 5 endpoints). All cells
on that path were RVT already (``hold21824`` BUFx2, ``_80322_`` INVx2), and
its capture clock passed a leaf buffer that the clock leaves stage had moved
(``clknet_leaf_2_core_clk`` in ``leaves/moved.nets``).

What the stage does
-------------------

``flow/close.tcl`` runs between the SLVT recovery and the final stage
(``make close``). It extracts the recovered database as the final stage
does, and then:

1. It changes cells to another Vt flavour only. The three flavours of a
   cell share one layout, so no cell moves and no wire changes. Slew misses
   get faster drivers, hold misses at FF get slower cells on their short
   paths, and setup misses at SS get faster cells on their long paths. It
   does this in the functional mode and in shift, with the ECO rounds'
   procedures (``flow/eco_common.tcl``, extended by the setup mend). A
   change stands only where no new hold miss comes, the hold deficit does
   not grow, no pin gets a new slew miss, and setup WNS does not fall. A
   clock tree cell keeps its flavour where its clock reaches a port
   register, since sign-off holds those registers to a window round the
   mean arrival.
2. If an endpoint still misses hold at FF, it puts delay buffers
   (``CLOSE_HOLD_BUFFER``) in front of it, up to ``CLOSE_HOLD_MARGIN``
   (5 ps). The buffers are placed, their nets and their neighbours' nets
   are routed again, and the routed result is mended once more as in 1.

What it cannot mend is reported and left to sign-off.

Run 37
------

On run 37's recovered database (1.0 GHz, ``runs/run37.rst``) the stage
found one endpoint under the setup margin at SS,
``u_build.u_assembler.start_length[1]_reg/D`` at -4.69 ps. The 22 cells of
its worst path went one flavour faster, which took it to +56.83 ps and setup
WNS to +6.7 ps; hold at FF stayed at +4.1 ps, and no endpoint was left under
the hold margin, so part 2 did nothing.

The first version of the stage (commit 37b534f) extracted the database in
its own session and then wrote that database. ``extract_parasitics`` drops
the router's patches from the database in memory, so the final database
reached sign-off without a patch: 22,116 M2 minimum-area markers in the
routing check and 23,943 V1 enclosure markers in the DRC deck, at both
grades. Run 19 had met the same trap in the SLVT recovery. Since commit
e50dfb6 the extraction comes from a session of its own
(``flow/extract.tcl``), and the stage reads its SPEF; the mend gave the same
22 changes.

Trials on run 32's recovered database
-------------------------------------

These trials ran the first version of ``flow/close.tcl`` by hand on
``build/otc/recover/otc.odb`` of run 32 (release 1.0's flow and tree, the
folded RTL), with main's constraints at the grade given, 2 threads, and
output to a scratch folder. Slack is read on the stage's own extraction.

=====================================  =================  =================  ======================
Trial                                  before             after part 1       cells changed
=====================================  =================  =================  ======================
900 MHz, without the clock guard       hold FF -8.0 ps    hold FF -1.5 ps    13, 245 s
900 MHz, with the clock guard          hold FF -8.0 ps    hold FF -1.4 ps    13, 230 s
1.0 GHz, without the clock guard       setup SS -104.1    setup SS -36.7     474, 336 s
                                       (TNS -7,064.4)     (TNS -47.7)
=====================================  =================  =================  ======================

- At 900 MHz, setup at SS stayed at +6.9 ps. The mend took
  ``wd_in[49]`` from -8.05 to +1.00 ps by making the leaf buffer that clocks
  its launch register (``clkbuf_leaf_15_u_build.u_packer.u_write_gate.gated_clk``,
  BUFx8) RVT. Two endpoints stayed short: ``u_build.u_packer.conditionals[0]_reg/D``
  and ``u_build.u_packer.cutting_reg/D``. With the guard, the guard's own
  count found 958 port registers, and two ungated register leaves
  (``clkbuf_2_2__f_core_clk_regs``, ``clkbuf_2_3__f_core_clk_regs``) kept their
  flavour.
- Part 2 of the 900 MHz trial with the guard put 2 delay buffers in front of
  the two endpoints that were left. They brought hold at FF to +1.0 ps on
  estimates. The stage placed the buffers, and its incremental global route
  gave guides to all 25 nets to route again. The trial was stopped at the
  start of its detailed route, because memory ran short beside run 37's
  detailed route. The detailed route and the second mend
  (``route_changed``, ``mend_routed``) are the ECO rounds' procedures, which
  ran in release 1.0's runs 28 and 31. No run has yet taken this stage's
  part 2 through to its end.
- At 1.0 GHz the mend is no substitute for closing timing before the route:
  run 32's database misses by 104 ps, and 36.7 ps stayed. The trial shows
  that flavour changes take tens of picoseconds off long paths on a routed
  database, without moving anything.
