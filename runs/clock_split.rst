Clock leaves split by span
==========================

1. Cause
--------

Sign-off of run 21 counted 224 of 11,418 clock pins over 60 ps at TT (worst
159.9 ps at ``index_write_entry[50]_reg/CLK``). The tree builder clusters the
registers only of nets with 200 or more sinks, so the gated nets get no
clusters. Their leaf buffers drove registers up to 107 um apart
(``trace_way_reg`` lay 106 um from its buffer), or stood 35 to 43 um from a
compact group. Moving each clock gate to the centre of its registers before
the tree changed nothing, because the tree builder already moves a gate to the
root of its own tree (the packer gate went from x = 42.8 um to 95.1 um).

The depth was read on run 21's tree too. The deepest branch runs from the
port through three top-level buffers, the packer gate, three buffers of the
packer's tree, one of the 64 nested trace buffer entry gates and three buffers
below it: 13 cells, about 515 ps at SS. Every other branch is padded to it.
The tree builder added 86 delay buffers (13 in a row ahead of the 49 ungated
``core_clk`` registers), and the flow's branch balancing 51 more, so about a
third of the levels are padding. ``axi_clk`` reaches its registers in about
260 ps on its own and is delayed at its root to meet ``core_clk``.

2. Fix
------

After the tree is built, ``flow/cts.tcl`` cuts the registers of each leaf in
halves along the longer side until every group spans at most
``CTS_LEAF_SPAN`` (40 um, width plus height). The group nearest the buffer
keeps it, and each other group gets a copy of the buffer at its centre, fed
from the same net. A leaf that stays whole and stands more than 20 um from
the centre of its registers moves there. Registers on port paths keep their
buffer, and a leaf that drives one never moves, so the port registers stay
near the mean arrival. The split runs before the SRAM step and the branch
balancing.

3. Figures
----------

The table below compares run 21's tree, rebuilt from its own scan database
by the unchanged script, with the split (both at CTS, placement parasitics,
clock wires on M5, the project's clock report).

==================================  =======================  =======================
core_clk                            run 21's tree            split at 40 um
==================================  =======================  =======================
SS insertion mean (min to max)      514.7 (474.3 to 558.4)   522.5 (485.1 to 563.7)
SS skew                             84.1                     78.6
levels                              13 to 18, mean 14.5      13 to 18, mean 14.7
TT clock pins over 60 ps            199 (worst 112.1)        1 (70.5)
SS clock pins over 60 ps            282                      2
port registers from the mean, SS    -17.1 / +37.6            -9.5 / +41.7
post-tree hold at FF                +4.5 ps                  +3.3 ps
post-tree setup at SS               -104.5 ps                -96.5 ps
==================================  =======================  =======================

On run 21's placement 243 of 802 leaves were split, with 431 copies, and 24
leaves moved. The one pin left over 60 ps at TT and the +41.7 ps port register
are ``u_core_reset.pin_stage_reg``, which the reset change moves to
``axi_clk``. Spans of 30 and 25 um held FF hold at +4.4 and +4.6 ps but put
the port register ``u_build.rst_reg`` 33.6 ps early at SS, the side that
failed in run 20b, so 40 um was kept. Setup at SS is the reset input in both
columns.

4. Not done
-----------

The tree is no shallower, and mean insertion rose by about 8 ps, because the
faster split leaves took six more head delays in the balancing. The depth
comes from the trace buffer's entry gates nested under the packer gate.
Merging or cloning those gates so that one gated tree replaces the two was
not tried. The figures above are placement estimates; the routed figures come
from sign-off of run 22.
