============================
Ozamiz-TC integration notes
============================

1. Block
========

Each core has one ``otc`` block between its retire unit and its front end. The
block is flat, with its SRAMs inside, and is handed over twice: as the frozen
design (configuration ``otc``) and after the late change (configuration
``otc_eco``). Both have the same outline, pins and macro placement, so the
second replaces the first without a change at chip level. The function and
the ports are specified in Ozamiz-TC specification and Ozamiz-TC interface.

The block is 308.34 x 154.17 um (47,537 um2), with its long side north. This
outline is fixed from the RTL freeze (Ozamiz-TC specification, section 11).

2. Clocks
=========

The block takes two clocks, both at its south edge, as listed in the
following table.

============  ==========  ==========  ==============================================
Clock         Frequency   Period      Source
============  ==========  ==========  ==============================================
``core_clk``  900 MHz     1.111 ns    core clock
``axi_clk``   450 MHz     2.222 ns    ``core_clk`` divided by 2 outside the block
============  ==========  ==========  ==============================================

``axi_clk`` must arrive in phase with ``core_clk``, so that every rising edge
of ``axi_clk`` coincides with a rising edge of ``core_clk``. The block has no
synchronizers, and its crossings between the two domains are timed as
single-cycle paths of 1.111 ns. Any skew between the two clocks at the block
pins therefore counts against those paths, and the chip clock tree must match
the insertion delay of the two clocks at the pins. The AXI4-Lite port is timed
against ``axi_clk`` at the block boundary, so the interconnect that drives it
must be clocked by the same divided clock, or by its phase.

In scan shift both clocks run at 10 ns, and ``scan_en`` is high. In functional
mode ``scan_en`` must be held at 0.

3. Resets
=========

``core_rst_n`` and ``axi_rst_n`` are synchronous and active low. The SoC's
reset controller must launch both on rising edges of ``axi_clk``, so that each
pin changes only after a rising edge of ``axi_clk``, and both must meet the
900 ps input budget against ``axi_clk``. Neither may be driven
asynchronously. Each must stay asserted for at least two ``axi_clk`` cycles.
Both pins are registered by ``axi_clk`` flops, and ``core_rst_n`` then takes
one more ``core_clk`` register into the core domain. A core reset therefore
reaches the core logic two ``core_clk`` edges after the ``axi_clk`` edge that
samples the pin, and an AXI reset reaches the AXI logic one ``axi_clk`` edge
after it.

A ``core_rst_n`` launched after a ``core_clk`` edge that is not an ``axi_clk``
edge leaves only 211 ps to the next ``axi_clk`` edge, which the block's
sign-off does not see, because it times the pin from ``axi_clk`` edges alone.

The two resets can be asserted and released in any order, together or alone,
after any rising edge of ``axi_clk``. The rules that follow from them at chip level are listed below.

1. The front end's fetch state must be reset by ``core_rst_n``, because a
   core reset ends any fetch stream without its last group.
2. The AXI master must be reset by ``axi_rst_n``, because a transaction in
   flight at the reset gets no response.
3. The retire unit must wait on ``retire_ready``. It is low through a core
   reset and for the 256-cycle profiler clear after it, up to ``core_clk``
   edge 258 counted from the ``axi_clk`` edge that samples the release.
4. After an AXI reset, building and profiling stay off until software writes
   CONTROL.

What each reset alone does, and the first cycle in which each port accepts a
transfer again, is given in Ozamiz-TC interface, section 7.

4. Port budgets
===============

The port budgets are given in the following table. Input and output delays are
the share of the cycle outside the block, counted from the mean clock arrival
at the block's port registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF. Minimum input and output
delays are 0.

====================================  =====  =====  ============  =============  ==============
Interface                             Edge   Pins   Input delay   Output delay   Clock
====================================  =====  =====  ============  =============  ==============
``retire_*``                          west   457    500 ps        500 ps         ``core_clk``
``fetch_req_*``, ``fetch_rsp_*``      north  379    450 ps        550 ps         ``core_clk``
``s_axi_*``                           south  112    900 ps        900 ps         ``axi_clk``
clocks, resets, ``scan_*``            south  37     900 ps        900 ps         own clock
every port in scan shift              all    985    900 ps        900 ps         10 ns
====================================  =====  =====  ============  =============  ==============

The fetch response has the larger output delay because it crosses the front
end's decode in the same cycle. The block's own clock insertion delay is
recorded in the run records with each routed database.

5. Pins
=======

Signal pins are on M4 along the west edge, spread evenly over its whole
length, and on M5 along the north and south edges, four routing tracks apart.
The east edge has no pins. The pin
order is written by ``flow/place_pins.py`` and is kept from freeze through the
late change. It runs as in the following table.

=====  ==================  ======================================================
Edge   Direction of order  Order
=====  ==================  ======================================================
west   south to north      retire slot 0 (uop, PC, taken), slot 1, the handshake
                           and count, slot 2, slot 3
north  west to east        ``fetch_rsp_uop``, ``fetch_rsp_exit``, valid, hit,
                           last, ``fetch_rsp_path``, then ``fetch_req_ready``,
                           ``fetch_req_valid``, ``fetch_req_pc``
south  west to east        ``scan_in``, ``scan_en``, ``core_rst_n``,
                           ``core_clk``, ``axi_clk``, ``axi_rst_n``, AXI write
                           address, write data, write response, read address,
                           read data, ``scan_out``
=====  ==================  ======================================================

Buses run from bit 0 upward in the direction of the order. The north pins are
centred over the fetch channel and the index SRAMs, and the south pins are
centred at 70% of the core width. The LEF view gives the exact positions.

6. Hand-off views
=================

``make handoff`` writes the views of the frozen design into
``build/otc/handoff/``, and ``make handoff-eco`` writes those of the late
change into ``build/otc_eco/handoff/``, with the same file names. The views are
listed in the following table.

=======================  ==================================================================
File                     Content
=======================  ==================================================================
``otc.gds``              layout, with the SRAMs as references only (section 8)
``otc.lef``              abstract: outline, signal pins, M9 supply pins, obstructions
``otc_ss.lib``           timing model at SS, 0.63 V, 100 C
``otc_tt.lib``           timing model at TT, 0.70 V, 25 C
``otc_ff.lib``           timing model at FF, 0.77 V, 0 C
``otc.v``                final netlist, with scan inserted
``otc.spef``             parasitics extracted from the routed database
``otc_func.sdc``         functional constraints
``otc_shift.sdc``        scan shift constraints
=======================  ==================================================================

The views are built from the checkout and the installed tools, and none of
them is committed.

7. Power
========

The block has one supply, VDD, and its ground, VSS. Both are brought out as
M9 straps at a 20 um pitch across the whole block, which are the block's
supply pins and the feed points of its IR analysis. The chip grid must connect
to every M9 strap. Signals inside the block use M2 to M7. M8 and M9 hold the
block's mesh, so a chip route over the block on those layers must run between
its straps.

The block is signed off at a static drop of at most 3% per rail, counted from
its M9 pins at the typical corner (21 mV at 0.70 V). The chip's own drop from
its supply to those pins adds to the block's, so a cell inside the block sees
the sum. The chip's limit for a cell must therefore leave these 3% to the
block, and the chip grid takes only the rest. For planning, the SRAMs draw 47 mA per rail at full
access, 33 mA of it in the north band, and the standard-cell current is the
workload power in the run records.

8. SRAM models
==============

The 18 SRAMs are the kit's ``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_256x32``, behind the wrappers ``otc_sram_256x128``,
``otc_sram_256x64`` and ``otc_sram_256x32``. Their views have the following
limits, and every figure that rests on them is an estimate:

1. The Liberty views are typical only (TT, 0.70 V, 25 C) and are used at every
   corner, with 10% OCV on their delays. Setup and hold at SS and FF through
   the SRAMs are therefore estimates.
2. Their power tables are generated figures, not measured ones. The IR
   analysis takes 2.5 mW per 256x128, 1.5 mW per 256x64 and 1.0 mW per 256x32
   at full access instead. Power and IR figures are estimates.
3. The kit has no layout for them. The block GDS refers to them by name, and
   their footprint comes from the LEF, which obstructs M1 to M4 over the whole
   macro. DRC and LVS inside the SRAMs are not checked, and the chip must
   merge real SRAM layout of the same footprint and pins.
4. The simulation model makes the read data unknown after any cycle without a
   read. The block uses the read data only in the cycle after a read.

A foundry SRAM that replaces them must keep the LEF footprint and pin
positions, and the timing of the block must be checked again with its
Liberty views at every corner.
