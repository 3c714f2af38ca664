Run 32: the baseline of the 1.0 GHz grade
=========================================

1. Database
-----------

Run 32 builds the shipped function with release 1.0's flow and constraints at
900 MHz, from synthesis on, in a clone at commit ae4e50e. Its
netlist is the patched RTL's synthesis (netlist F, 55,518 cells). Its
databases give the figures that the 1.0 GHz grade is compared against, and
every figure in this record is run 32's.

The figures come from run 32's final database (10:48), with its final
extraction and netlist, from the logs of its five stages after placement, and
from its sign-off report (11:48, SIGNOFF FAIL with 25 checks passed). The
placement figures come from its placed database with estimated wires. An
earlier draft of this record used the routed database before the routed
repair, because the final database did not exist yet.

2. Record
---------

The record is made by one target, which reads a build folder and writes a
text report (``build/record/baseline.txt``):

.. code-block:: text

   make baseline-record RECORD_BUILD=BUILD_FOLDER

The following table lists what each part reads and which script reads it.

=========================  =====================================================  ==============================
Part                       Input                                                  Script
=========================  =====================================================  ==============================
setup by class             final database and extraction, placement               ``scripts/setup_classes.tcl``
clock trees                final database and extraction                          ``scripts/report_clocks.tcl``
hold buffers               logs of the stages cts, grt, repair, recover, final    ``scripts/baseline_record.py``
idle and workload power    final netlist and extraction, at both grades           ``scripts/idle_power.py``
sign-off power             ``build/signoff/otc/report.json``                      ``scripts/baseline_record.py``
=========================  =====================================================  ==============================

The target stops before any tool runs when an input is missing, and the
report fails when a section is missing or a line cannot be read. A failed
report is kept as ``baseline.txt.incomplete``. On run 32's build folder at
07:25, before its final stage, the target stopped at once:

.. code-block:: text

   record: FAIL /var/cache/run32-build/otc/final/otc.odb not found
   record: FAIL /var/cache/run32-build/otc/final/otc.spef not found
   record: FAIL /var/cache/run32-build/otc/final/otc.v not found
   record: FAIL /var/cache/run32-build/otc/../signoff/otc/report.json not found
   record: FAIL /var/cache/run32-build/otc/repair not found
   record: FAIL /var/cache/run32-build/otc/recover not found
   record: FAIL /var/cache/run32-build/otc/final not found
   make: *** [flow/record.mk:36: record-inputs] Error 1

On the finished build folder the target read every input and wrote the
report without a failure:

.. code-block:: text

   make baseline-record RECORD_BUILD=/var/cache/run32-build/otc RECORD_DIR=/var/cache/record32

3. Setup classes
----------------

Setup is timed in OpenSTA at SS in one session for each mode and period, with
the committed constraints (``OTC_GRADE=1000`` and ``OTC_GRADE=900``). Every
endpoint's worst path takes the first class whose rule it meets, in the order
of the following table. A unit is the instance prefix of a register in the
flat netlist. Where synthesis named a register after a parent's net, the name
is followed through the RTL's port connections to the unit that drives it
(``u_build.annotated_source[3]_reg`` is the annotator's). Port groups are those
of ``constraints/otc_ports.sdc``.

=====================  ====================================================================
Class                  Rule
=====================  ====================================================================
clock-gate enables     the path ends at an ICG input other than its clock
SRAM write             the path ends at an SRAM pin
SRAM read              the path starts at an SRAM
retire port            the path starts or ends at a retire port
fetch port             the path starts or ends at a fetch port
resets and crossings   the path starts at a reset port or a reset register
annotator              the path ends in ``u_build.u_annotator``
index                  the path ends in ``u_index``
packer                 the path ends in ``u_build.u_packer``
trace buffer           the path ends in ``u_build.u_trace_buffer``
resets and crossings   the launch and capture clocks differ
other                  any other path, listed endpoint by endpoint where it fails
=====================  ====================================================================

The worst path of each class is timed again after ``unset_timing_derate``.
Its clock skew is the capture clock arrival minus the launch arrival, plus the
CRPR credit, and the derate's share is the skew with derates minus the skew
without. An input port's launch arrival is that of the register that the
constraints chose as the reference of the port budgets. The cell delay
includes the launch register's (or SRAM's) clock-to-output delay. Shift is
timed with scan enable free, as in the flow's repairs, because OpenSTA passes
no clock edge through a gate whose test enable is held at 1.

4. Setup at 1.0 ns
------------------

The figures of this section and the next were made again on the same
database after ``scripts/setup_classes.tcl`` was changed to read the
extraction before the constraints, as sign-off does, since the port
budgets' reference register is chosen on the timed tree. The first reading
had the constraints first: it put the reference register's arrival 5.0 ps
early and so gave the fetch and retire port classes and the shift mode
5.0 ps more or less than they have (fetch port -102.4 ps, retire port
+10.4 ps, all TNS -7,084.7 ps). No other class changed.

The following table gives run 32's final database at SS, with its final
extraction, at both periods. Times are in ps, and TNS is the sum over the
failing endpoints.

=====================  =========  =======  ========  ==========  =======  ========
Class                  Endpoints  Failing  WNS       TNS         Failing  WNS
                                  1.0 ns   1.0 ns    1.0 ns      1.111    1.111
=====================  =========  =======  ========  ==========  =======  ========
SRAM read              76         45       -82.8     -2,162.6    0        +28.2
SRAM write             1,698      18       -97.4     -487.3      0        +13.6
annotator              880        0        +71.3     0.0         0        +182.3
index                  4,694      7        -100.7    -305.4      0        +10.3
packer                 2,397      9        -96.3     -535.0      0        +14.7
trace buffer           7,303      0        +244.9    0.0         0        +355.9
fetch port             380        6        -97.4     -293.0      0        +13.6
retire port            477        0        +5.4      0.0         0        +116.4
resets and crossings   1,051      100      -104.1    -2,694.2    0        +6.9
clock-gate enables     105        5        -92.4     -195.2      0        +18.6
other                  5,958      9        -101.6    -391.9      0        +9.4
all                    25,019     199      -104.1    -7,064.7    0        +6.9
=====================  =========  =======  ========  ==========  =======  ========

The following table lists the nine failing endpoints of class other at
1.0 ns. Six are in the assembler, two are bits of the armed PC in the
profiler, and one is an event register of the build unit.

=======  =========  ========================================================================
Slack    Unit       Start and end
=======  =========  ========================================================================
-101.6   assembler  ``u_build.u_assembler.room_hit[2]_reg`` to ``u_build.group_valid_reg``
-52.9    assembler  ``u_build.u_assembler.room_hit[2]_reg`` to ``u_build.trace_ready_reg``
-51.1    assembler  ``u_build.intake_lanes[0]_reg`` to ``u_build.u_assembler.start_length[1]_reg``
-48.4    profiler   ``u_profiler.g_bank[0].update_tag[9]_reg`` to ``arm_pc[19]_reg``
-46.6    assembler  ``u_build.intake_lanes[0]_reg`` to ``u_build.u_assembler.start_length[2]_reg``
-41.3    assembler  ``u_build.u_assembler.room_hit[2]_reg`` to ``u_build.u_assembler.recording_reg``
-29.9    profiler   ``u_profiler.g_bank[0].update_tag[9]_reg`` to ``arm_pc[18]_reg``
-10.9    build      ``u_build.u_assembler.room_hit[2]_reg`` to ``build_events[15]_reg``
-9.2     assembler  ``u_build.intake_lanes[0]_reg`` to ``u_build.u_assembler.start_length[0]_reg``
=======  =========  ========================================================================

At 1.111 ns no endpoint fails, and the worst is the fetch reset copy
(``u_fetch.rst_reg`` to ``fetch_rsp_uop[127]_reg``, +6.9 ps), the setup
figure of the final stage. Shift at 10 ns, which is the same in both grades,
has no failing endpoint among 36,587 (worst +6,028.3 ps, a scan enable path
into ``u_build.u_intake.g_lane[3].uop[8]_reg``).

5. Worst paths
--------------

The following table splits the worst path of each class of run 32's final
database at 1.0 ns into its parts, in ps. The uncertainty is 33 ps in every
row. The setup column holds the output delay for a path that ends at a port.
The worst paths at 1.111 ns are the same paths with the same parts.

=====================  ======  ======  =======  =======  =====  ======  =====  =====
Class                  Slack   Skew    Derate   Setup    Input  Cell    Wire   Cycle
=====================  ======  ======  =======  =======  =====  ======  =====  =====
SRAM read              -82.8   -58.2   -9.1     27.0     0      900.8   63.9   1,000
SRAM write             -97.4   -2.9    -50.2    50.0     0      952.5   59.0   1,000
annotator              +71.3   -19.7   -14.5    40.0     0      816.3   19.7   1,000
index                  -100.7  -36.5   -49.7    38.6     0      881.1   111.5  1,000
packer                 -96.3   -86.6   -24.9    39.0     0      925.3   12.3   1,000
trace buffer           +244.9  -34.3   -36.1    67.7     0      503.9   116.2  1,000
fetch port             -97.4   +20.5   +1.0     550.0    0      389.8   145.2  1,000
retire port            +5.4    -112.1  -48.2    32.7     500    313.3   3.5    1,000
resets and crossings   -104.1  -9.5    -49.5    45.8     0      853.2   162.6  1,000
clock-gate enables     -92.4   -142.5  -35.9    36.2     0      843.0   37.7   1,000
other                  -101.6  -96.9   -50.0    25.9     0      883.7   62.2   1,000
=====================  ======  ======  =======  =======  =====  ======  =====  =====

The paths are the following.

=====================  ======================================================================================
Class                  Start and end
=====================  ======================================================================================
SRAM read              ``u_profiler.g_bank[2].u_counter.u_macro/rd_out[13]`` to ``arm_pc[4]_reg``
SRAM write             ``u_profiler.rst_reg`` to ``u_profiler.g_bank[2].u_counter.u_macro/addr_in[6]``
annotator              ``u_build.group_source_lower[9]_reg`` to ``u_build.annotated_source[4]_reg``
index                  ``cfg_build_enable_reg`` (``axi_clk``) to ``u_index.read_valid_bits[0]_reg``
packer                 ``u_build.u_trace_buffer.entry_main[2775]_reg`` to ``u_build.u_packer.end_length[0]_reg``
trace buffer           ``u_build.group_rotation[3]_reg`` to ``u_build.u_trace_buffer.entry_main[589]_reg``
fetch port             ``clearing_reg`` to ``fetch_req_ready``
retire port            ``retire_uop[128]`` to ``u_build.u_intake.port_add_length[2]_reg``
resets and crossings   ``u_fetch.rst_reg`` to ``fetch_rsp_uop[127]_reg``
clock-gate enables     ``u_profiler.g_bank[0].update_tag[9]_reg`` to ``u_regs.u_event_gate.u_icg/ENA``
other                  ``u_build.u_assembler.room_hit[2]_reg`` to ``u_build.group_valid_reg``
=====================  ======================================================================================

6. What the classes show
------------------------

Eight classes fail at 1.0 ns, other included, and the annotator, the trace
buffer, the retire port and shift leave room. Of the 199 failing endpoints,
100 are in resets and crossings and 45 in SRAM read, and every class that
fails has a worst path between -82.8 and -104.1 ps.

The derates take 25 to 50 ps from the skew of every failing path from a
register to a register or an SRAM, and 36 ps from that of the gate enable,
because the launch and capture clock paths share little of a tree 14 to 18
cells and over 500 ps deep at SS. The packer and assembler paths lose 86.6
and 96.9 ps to skew in all, because their launch registers are clocked at
607.7 and 549.5 ps against 484.9 and 452.6 ps at capture. The event-counter
gate enable loses 142.5 ps to skew, because the gate is clocked at 369.4 ps
against 522.0 ps at its launch register in the profiler. Cells make most of the rest: 843 to 953 ps on the SRAM read,
SRAM write, index, packer, reset, gate-enable and assembler paths, each of
which needs faster cells or fewer levels. Wire is a large share only on
paths that cross the die: 112 ps on the index path from the ``axi_clk``
build enable to the set's valid bits, 145 ps on ``fetch_req_ready`` from the
``clearing`` register in the west to the north pin, and 163 ps on the fetch
reset copy that reaches the response registers.

The SRAM read and write classes and the resets fail by 83 to 104 ps,
although the budgets of the specification (section 12.3) leave several
hundred ps on their paths at 1,111 ps. Their worst paths are not those
budgets' paths: they are the profiler's counter SRAM into the armed PC and
the reset copies of the profiler and the fetch unit.

7. Placement
------------

The following table gives run 32's placement at SS with estimated wires and
ideal clocks, so that skew and derate on clock paths are zero. Times are in ps.

=====================  =========  =======  ========  ========  ========
Class                  Endpoints  Failing  WNS       TNS       WNS
                                  1.0 ns   1.0 ns    1.0 ns    1.111 ns
=====================  =========  =======  ========  ========  ========
SRAM read              79         3        -9.8      -15.8     +101.2
SRAM write             1,698      3        -30.4     -67.7     +80.6
annotator              440        0        +110.0    0.0       +221.0
index                  2,350      3        -69.9     -202.4    +41.1
packer                 1,204      8        -33.8     -126.2    +77.2
trace buffer           3,652      0        +325.5    0.0       +436.5
fetch port             379        1        -47.2     -47.2     +63.8
retire port            477        0        +114.7    0.0       +225.7
resets and crossings   1,035      14       -31.4     -140.5    +79.6
clock-gate enables     105        0        +59.7     0.0       +170.7
other                  2,185      0        +35.9     0.0       +146.9
all                    13,604     32       -69.9     -599.7    +41.1
=====================  =========  =======  ========  ========  ========

The placement has no scan chains yet, so its endpoints are the D and SRAM pins
only. Its index figure at 1.111 ns (+41.1 ps, at
``u_index.read_valid_bits[0]_reg``) is close to that of the frozen RTL's
placement on the same endpoint (40.0 ps, the specification, section 12.3).
Shift at 10 ns has no failing endpoint among the placement's 25,140 (worst
+6,568.8 ps).

8. Clock trees
--------------

The following table gives run 32's trees on the final database with its
extraction. Insertion is the late arrival at the register clock pins (SRAMs
aside), and skew is the spread of those arrivals. The setup and hold skews
are those that OpenSTA reports. Times are in ps.

========  ======  ======  =====  =====  =====  =====  =====  ======  ========  =====
Clock     Corner  Sinks   Mean   Min    Max    Skew   Setup  Hold    Levels    Mean
                                                      skew   skew              level
========  ======  ======  =====  =====  =====  =====  =====  ======  ========  =====
core_clk  SS      10,927  541.1  466.5  640.7  174.2  304.1  -199.5  14 to 18  15.0
core_clk  TT      10,927  416.7  358.9  500.1  141.3  257.1  -160.8  14 to 18  15.0
core_clk  FF      10,927  348.3  300.9  417.3  116.4  229.4  -137.4  14 to 18  15.0
axi_clk   SS      504     533.5  511.3  562.4  51.1   221.3  -158.8  17 to 20  17.9
axi_clk   TT      504     384.2  367.1  404.4  37.3   179.4  -114.3  17 to 20  17.9
axi_clk   FF      504     300.1  285.7  315.3  29.7   155.9  -89.4   17 to 20  17.9
========  ======  ======  =====  =====  =====  =====  =====  ======  ========  =====

The following table gives the window of the registers on port paths. Each
register is taken midway between its early and late arrival and placed
against the mean register arrival that the port budgets count from. Times are
in ps.

========  ======  =========  =====  ========  ======
Clock     Corner  Registers  Mean   Earliest  Latest
========  ======  =========  =====  ========  ======
core_clk  SS      858        508.6  -63.9     +29.8
core_clk  TT      858        392.0  -47.6     +29.5
core_clk  FF      858        327.9  -37.6     +31.1
axi_clk   SS      67         501.8  -20.0     +19.7
axi_clk   TT      67         361.7  -15.4     +17.3
axi_clk   FF      67         282.8  -13.2     +15.4
========  ======  =========  =====  ========  ======

The ``core_clk`` window at SS (63.9 ps) is the figure with which sign-off's
clock check failed.

The following table gives the clock cells of each tree, from the clock port
to the register pins, with their area.

========  =============  ===========  ==========  ==================
Clock     Buffers        Inverters    Gates       All
========  =============  ===========  ==========  ==================
core_clk  1,700 (366.9)  177 (15.9)   91 (26.5)   1,968 (409.3 um2)
axi_clk   127 (26.4)     27 (2.0)     14 (4.1)    168 (32.5 um2)
========  =============  ===========  ==========  ==================

9. Hold buffers
---------------

The following table gives the hold buffers that each stage of run 32 inserted,
read from its log (the functional repair, then the shift repair).

=======  ============  ===============================
Stage    Hold buffers  Repairs
=======  ============  ===============================
cts      4,829         4,795 + 34
grt      1,169         1,147 + 22
repair   370           362 + 8
recover  not found     no hold repair line in its log
final    not found     no hold repair line in its log
all      6,368         stages with a line only
=======  ============  ===============================

10. Power
---------

The following table gives the rows of the project's idle power check on run
32's final netlist, with its final extraction, at TT and at each grade's
period. The SRAMs are left out of the standard-cell rows. Figures are in mW.

=======  ========  ==========  =============  =====  =====  =====
Grade    Run       Sequential  Combinational  Clock  Cells  SRAMs
=======  ========  ==========  =============  =====  =====  =====
900 MHz  workload  2.958       2.691          2.904  8.553  7.746
900 MHz  idle      0.104       0.028          0.899  1.031  2.723
1.0 GHz  workload  3.286       2.988          3.214  9.488  8.348
1.0 GHz  idle      0.116       0.029          0.986  1.131  2.768
=======  ========  ==========  =============  =====  =====  =====

Idle is 12.1% of the workload at 900 MHz and 11.9% at 1.0 GHz, against the
limit of 15%, and the activity covers every pin in each run. Release 1.0's
final netlist gave 1.013 mW of 8.030 mW (12.6%) at 900 MHz in run 30. The
clock row is 87% of idle at both grades.

The following table gives sign-off's power figures from its ``report.json``,
at run 32's period of 1.111 ns over a workload of 4,400.671 ns
(217.153 nJ). Figures are in mW.

============================  ======
Figure                        mW
============================  ======
``power_mw``                  49.346
``internal_power_mw``         10.744
``switching_power_mw``        3.154
``leakage_power_mw``          2.447
``clock_power_mw``            3.034
``sequential_power_mw``       2.863
``combinational_power_mw``    2.673
``macro_power_mw``            40.776
``pad_power_mw``              0.0
============================  ======

11. Not run
-----------

Run 32 was signed off at 900 MHz only, so sign-off's power figures and
checks are those of the 1.111 ns period. The figures at 1.0 ns are OpenSTA's
and the idle check's on the same database and netlist with the 1.0 GHz
grade's constraints, and no sign-off run was made on them. Hold was not
split by class. The placement figures rest on estimated wires and ideal
clocks.
