Clock tree in SLVT
==================

1. Cause
--------

The whole sign-off run on run 16 (frozen RTL, RVT clock tree, routed and
extracted) failed the port paths at every corner. The port budgets count from
the mean clock arrival at the registers, which sign-off takes from one
reference register. Its clock path and that of a port register share only the
clock port, so the 5% derates apply to both whole paths. With about 780 ps of
insertion at SS, that is about 80 ps taken from each port path:

.. code-block:: text

   fail setup/func/SS: -0.011024 ns (at least 0), scan_in[12] to u_regs.event_now[0][5]_reg/SI
   fail output_setup/func/SS: -0.10775 ns (at least 0), g_slice[0].u_slice.u_record.wdata[5]_reg/QN to scan_out[5]
   fail hold/func/SS: -0.15241 ns (at least 0), scan_in[1] to g_slice[0].u_slice.u_record.wdata[46]_reg/SI
   fail port_skew/func/SS/core_clk: 0.11817 ns (at most 0.05555), fetch_rsp_exit[51]_reg/CLK at 0.8596, mean 0.7414

The reset input (900 ps outside) missed setup by 43.0 ps, with hold buffers on
its input that the fast corner needs. The tree builder itself made most of the
insertion, before any balancing of the flow: with ``-no_insertion_delay`` the
latest register still came at 780 ps, behind the packer gate and the write
register gate, 13 stages of 45 to 70 ps each at SS. The gates are ICGx1 from
the RTL wrapper, and each drives the head of a subtree.

2. Trials of the tree alone
---------------------------

Each trial built both trees on the placement of the frozen netlist (run 12's
stitched database) with the stage's clustering (20 sinks in 50 um), and read
the late arrivals at the register clock pins at SS with placement parasitics,
before any balancing or repair of the flow.

==========================  ==================  ========  ========  ==========
Buffers, gates              core_clk mean (ps)  min (ps)  max (ps)  axi_clk
==========================  ==================  ========  ========  ==========
RVT, ICGx1 (as run 16)      739.8               665.0     807.9     399.3
RVT, ICGx3 RVT              693.9               622.1     752.7     360.5
LVT, ICGx1                  613.0               552.4     685.5     332.0
LVT, ICGx3 LVT              545.9               492.0     596.5     282.9
SLVT, ICGx1                 539.8               494.1     589.5     297.9
SLVT, ICGx3 SLVT            462.1               422.2     513.5     239.8
==========================  ==================  ========  ========  ==========

A delay derate of 0.5 for the builder's balancing buffers changed nothing.

3. Fix
------

The clock tree stage swaps every clock gate to ICGx3 SLVT before the tree and
builds both trees from SLVT buffers (``flow/backend.mk``). The delay cells of
the flow's own balancing stay RVT. The tree holds about 1,300 cells, so the
SLVT share of cells grows by about 2 points.

4. Run 17
---------

Run 17 took the frozen netlist through the new tree and global route (commit
87b6224). The following table compares it with run 12, which had the RVT tree
and the same stages otherwise. Timing is after repair, on the routed estimate.

=====================================  ================  ================
Figure                                 Run 12            Run 17
=====================================  ================  ================
crossing registers, core_clk mean      776.7 ps          505.1 ps
slow setup WNS / TNS                   -64.6 / -705 ps   -52.5 / -357 ps
slow hold WNS                          -119.2 ps         -36.5 ps
fast hold WNS                          not recorded      -19.7 ps
global route overflow                  0                 0
=====================================  ================  ================

Every endpoint that still failed in run 17 was on a port: twelve ``scan_out``
outputs (worst -52.5 ps), fourteen ``scan_in`` inputs in hold (worst -36.5 ps)
and the reset input (-12.5 ps setup, +6.1 ps hold at SS, -1.0 ps hold at FF).
No internal path failed. The fetch response registers lay up to 87 ps after
the mean (99 port registers more than 40 ps from it), because six leaf buffers
sat at the far end of one wire 50 um long.

5. What followed
----------------

Three changes went into the next run (``route.rst``):

- A leaf buffer whose port registers lie more than 40 ps after the mean gets a
  copy of its parent, placed beside the parent, at global route. On run 17's
  route that took the worst port register from +87.0 ps to -34.2 ps.
- The scan ports are held off in the functional mode and timed in shift.
- Hold is repaired at global route with 15 ps of margin, and in shift too.

The reset input has no such way out. Its register is at the pin, with 100.8 ps
from the pin to D at SS (late) and 48.6 ps at FF (early), five hold buffers
among them. Hold at FF needs 1.0 ps more at FF, which is about 2 ps more at SS,
while setup at SS needs 12.5 ps less, so no delay on its input meets both. It
stays open with its figure.
