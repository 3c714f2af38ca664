==========================
Ozamiz-TC specification
==========================

1. Design
=========

Ozamiz-TC sits between a core's retire unit and its front end. It counts taken
backward branches by target, and once a target is hot it records the retired
path that starts there as a trace of up to 32 micro-ops. Register dependences
inside the trace are resolved to producer slots while it is recorded. The trace
is stored in SRAM banks behind a 512-entry index, and the front end reads it
back one four-op group per cycle.

The block is one flat level in ASAP7 at 900 MHz. Its top module is ``otc`` and
its sign-off configuration is ``signoff/otc.toml``. The late change is taken as
a second configuration, ``otc_eco``, on the signed-off database of ``otc``.

The names in the following table are used unchanged by the limits, the
constraints, the testbench and the flow.

=============================  ===================================================
Item                           Name
=============================  ===================================================
level and top module           ``otc``
late-change configuration      ``otc_eco``
clocks                         ``core_clk`` (1.111 ns), ``axi_clk`` (2.222 ns)
resets                         ``core_rst_n``, ``axi_rst_n`` (active low, synchronous)
modes                          ``func``, ``shift`` (scan shift, both clocks at 10 ns)
port prefixes                  ``retire_`` (west), ``fetch_req_`` and ``fetch_rsp_``
                               (north), ``s_axi_`` and ``scan_`` (south)
size parameter                 ``BANKS`` in ``otc_pkg``, even, 6 to 10, planned 8
testbench figures              ``fetch_first_group_cycles``,
                               ``fetch_groups_per_cycle``, ``build_ops_per_cycle``
=============================  ===================================================

Ports, registers, events and the behaviour seen at the pins are specified in
Ozamiz-TC interface. This document covers the function behind them, the physical design
and the budgets.

2. Units and size
=================

2.1 Units
---------

The block is built from the units below, listed in data-flow order. Flop
counts are those of the frozen RTL (commit 4250efb), synthesized with the
hierarchy kept (``make synth-units``). The flat netlist, which optimizes across
unit boundaries, has 11,418 flops.

==========================  ============================================  ==========================  ============
Unit                        Function                                      Memories                    Flops
==========================  ============================================  ==========================  ============
intake (B0, B1)             port register, class flags, compares,         none                               1,362
                            branch targets
profiler                    hash, read-increment-write, threshold, arm    4 x 256x32                           270
assembler (B2, B3)          start, positions, continuity, trace end       none                               1,213
annotator (B4)              64-entry last-writer table, source tagging    none                                 440
trace buffer (B4, B5)       32 annotated ops with PC and taken bit        none                               3,652
packer and exit writer      store groups, end cut, record, write          none                               1,192
                            register, commit
store slice (4)             bank pair and record SRAM                     2 x 256x128, 1 x 256x64           0 each
index                       2 ways, 256 sets, valid, pair copy, replace   2 x 256x64                         2,350
fetch                       request, lookup, stream control, response     none                                 414
registers                   AXI4-Lite slave, configuration, counters      none                                 579
other                       reset pipelines, build-level valid and        none                                  18
                            event registers
total                                                                     18 SRAMs                          11,490
==========================  ============================================  ==========================  ============

The large items are the trace buffer (32 entries of 64 + 48 + 1 bits), the index
flops (512 valid bits, 1,536 pair-copy bits and 256 replacement bits), the two
port registers of the intake (456 bits each) and the 13 event counters of 32
bits.

2.2 Size parameter
------------------

``BANKS`` is planned at 8, which gives four bank pairs and 4,096 micro-ops
(512 per bank). The values 6 to 10 are accepted, and an even value is
required because banks work in pairs. The planned size stays at the estimate
of 50,000 cells, and ``BANKS`` is set to the value that comes nearest it after
the first synthesis.

The frozen RTL synthesizes to 55,489 cells, the 18 SRAMs included, against the
estimate of 50,000 and the ceiling of 100,000. An earlier count per unit
(60,683 cells) is kept in ``runs/synth_cells.txt``, and the choice of the ABC
script, which maps for delay at 11% more cells, is recorded in
``runs/synth_mapping.rst``. ``BANKS`` stays at 8. A store slice is only its
three SRAMs, a clock gate and about 35 cells of enables, so the bank count
barely moves the logic. Synthesis of the frozen RTL with ``BANKS`` at 6 and at
10 gives 55,765 and 56,066 cells, both further from 50,000 than the 55,489 of
8 banks, and the floorplan of section 11 is drawn for 8 banks.

3. Pipelines
============

3.1 Build pipeline
------------------

A retire group takes the stages below, counted from the cycle in which it
transfers at the retire port (cycle 0). Each stage holds at most one group,
and no stage stalls, so retire is never held back by the builder or the store.

=====  =====  ==================================================================
Cycle  Stage  Work
=====  =====  ==================================================================
0      B0     group transfers and is registered at the west pins, with the
              class flags of each op decoded on the way in
1      B1     continuity compares with the expected next PC, and compares with
              the armed target and with the target of an incoming arm, all
              without carry chains, taken targets as a registered
              carry-select, and the taken backward branches registered for the
              profiler
2      B2     flags picked for an arm taken in cycle 1, and the outcome of a
              start in this group precomputed
3      B3     start, trace positions, limit, trace end or abandon, with the
              group register keeping the lanes unshifted and a position per
              lane
4      B4     last-writer table read and update (64:1 reads, in-group
              forwarding), and the op written to the trace buffer except its
              source fields
5      B5     annotated source fields written to the trace buffer
=====  =====  ==================================================================

The intake holds B0 and B1, the assembler B2 and B3, and the annotator B4. The
expected next PC is kept as the op's PC and an addend, and a compare checks
bit by bit whether the sum equals the other PC, so no compare waits on an
adder. The table update of B4 is a one-cycle loop per four-op group (section
6.5).

The profiler receives the branches of B1 in cycle 2. A branch that retires in
cycle 0 and makes its target hot arms the builder in time for a group that
retires in cycle 5 to start there, so the retire-to-arm latency is 5 cycles.
The profiler's lookup waits while the index serves a fetch lookup or an index
write (section 7.3), and the arm comes later by as many cycles. The reference
model and the test cases allow any retire-to-arm latency from 3 to 12 cycles
and any delay of 0 to 9 cycles from the last store write to the index write,
so no test result depends on these latencies.

Once the trace has ended in cycle t (the B3 cycle of its end op), the packer
takes it over. The following table gives its cycles when no step waits.

========  ======================================================================
Cycle     Work
========  ======================================================================
t + 1     trace handed over to the packer
t + 2     allocation (section 7.2), with a pair move and reclaim when needed, the
          end cut of section 6.7, and the split into store groups found for
          every trace buffer entry
t + 3     first group formed, and one more group every cycle after it
t + 4     entry, row and lane selects of the group registered
t + 5     fields of the op that carries the record read
t + 6     exit type and low half of the target
t + 7     high half of the target, record and window read into the write
          register
t + 8     first group in the write register, written in the first cycle in
          which fetch does not read its pair and the reclaim guard is clear
========  ======================================================================

Each group passes one stage a cycle, and a group held in the write register
holds the stages behind it. The end cut may take one cycle of its own ahead of
the split, which moves the rows from t + 2 on by one cycle. After the last group is written, the index entry
is written and the pair's pointer advances.

``build_can_arm`` is low from the start of a trace until its index write or
abandon, so the builder takes a new arm only once the previous trace is
committed or abandoned. A lookup made before the index write would miss the
trace being committed, and the same loop would be built twice. A start is
also blocked in the cycle after an accepted arm that finds the builder idle
or changes the armed target, because the group then in B3 had its flags
picked in B2 against the target held before the arm. An arm for the
target already armed leaves those flags valid and blocks no start, so a loop
that is armed again at each back-edge starts at its next candidate op.

3.2 Fetch pipeline
------------------

Fetch takes one request at a time. The following table gives its stages. Fn is
the nth cycle after the cycle F0 in which the request transfers.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
F0     request transfers (``fetch_req_valid`` and ``fetch_req_ready``) and is
       registered at the north pins
F1     set index to both index SRAMs and to the index set register
F2     valid bits and replacement bit selected by the registered set, tag
       compare on both ways, way select, hit, pair, row, length and path
       registered
F3     row address to the two banks and the record SRAM of the pair (the first
       read of a hit, which wins over the builder's write register)
F4     read data through the pair select to the response register by the north
       edge
F5     first group on ``fetch_rsp_*``
=====  ==========================================================================

Group g of a hit is read in F3 + g and appears in F5 + g. A miss reads no
SRAM, and its single response carries zero data. The port timing and the ready
rules are given in Ozamiz-TC interface, section 3.

3.3 Fetch ready
---------------

``fetch_req_ready`` is high when fetch is not busy, the core domain is out of
reset and the profiler clear of section 5 is over. The clear register sits
with the profiler in the west strip, while the port is on the north edge with
550 ps outside the block, so the port is driven directly by a register placed
at the north pins. That register loads the next values of the three terms, as
given in the following table, and therefore shows the same level in every
cycle as the combination of the present values would.

=========  ================================================  ======================
Term       Next value                                        Formed in
=========  ================================================  ======================
busy       0 in reset, 1 when a request transfers, 0 after   fetch
           the last read of a hit or in F2 of a miss, else
           kept
reset      the core reset's crossing flop, which every unit  reset pipeline
           copy of the core reset follows one cycle later    (section 8.2)
clearing   1 in reset, 0 after row 255 is written, else      profiler
           kept
=========  ================================================  ======================

The register loads 0 at the edge that brings the reset to fetch and 1 at the
end of the clear, and both can come with no fetch traffic. The fetch gate
therefore opens in the cycle before each of these edges, from the crossing flop
and from the last cycle of the clear. It stays shut through the rest of the
clear, because the ready is low throughout, so the clear costs no clock power
in fetch.

4. Formats
==========

4.1 Micro-op
------------

A micro-op is 64 bits. The following table gives its fields, as in ``otc_pkg``.

=======  ================  ===================================================
Bits     Field             Content
=======  ================  ===================================================
4:0      class             see the class table below
5        dst valid         the op writes a register
11:6     dst               destination register, 0 to 63
12       src0 valid        the op reads source 0
13       src0 in-trace     source 0 holds a producer slot (written by the block)
19:14    src0              register number, or producer slot 0 to 31
20       src1 valid        the op reads source 1
21       src1 in-trace     as for source 0
27:22    src1              as for source 0
31:28    length            bytes of the guest instruction, 0 means 16
32       last              last micro-op of its guest instruction
63:33    imm               31-bit immediate, the signed displacement for branches
=======  ================  ===================================================

The classes are listed in the following table. Codes not listed behave as
PLAIN.

====  ========  ===========================================  ====================
Code  Name      Meaning                                      Taken
====  ========  ===========================================  ====================
0     PLAIN     any other op                                 never
1     LOAD      load                                         never
2     STORE     store                                        never
4     COND      direct conditional branch                    ``retire_taken``
5     JUMP      direct unconditional jump                    always
6     CALL      direct call                                  always
7     INDIRECT  indirect jump or call                        always
8     RETURN    return                                       always
9     SERIAL    serializing op                               never
====  ========  ===========================================  ====================

The taken target of a direct branch is its PC plus the sign-extended
displacement. Its fall-through is its PC plus its length. The targets of
INDIRECT and RETURN are unknown to the block.

The expected next PC after an op follows these rules, in order:

1. If its last bit is 0, the next op belongs to the same instruction and has
   the same PC.
2. A taken direct branch (COND taken, JUMP or CALL) continues at its target.
3. INDIRECT and RETURN accept any next PC.
4. Every other op continues at its fall-through.

4.2 Index entry
---------------

The index has two ways of 256 sets, one 256x64 SRAM per way. A start PC maps to
set PC[7:0] XOR PC[15:8] and is tagged with PC[47:8], so the pair of set and
tag identifies the PC exactly. The entry layout is given in the following table.

=======  ========  =================================================
Bits     Field     Content
=======  ========  =================================================
39:0     tag       start PC[47:8]
45:40    path      taken bits of the first six COND ops of the trace
48:46    pair      bank pair holding the trace
56:49    row       row of the first group
62:57    length    number of groups minus one (0 to 32)
63       spare     written 0
=======  ========  =================================================

Flops beside the SRAMs hold a valid bit and a copy of the pair field for each
entry, and one replacement bit per set. An entry counts only while its valid
bit is set.

4.3 Side-exit record
--------------------

Each store group has a 64-bit record in the record SRAM of its pair, at the
same row. The following table gives its fields.

=======  ==========  ========================================================
Bits     Field       Content
=======  ==========  ========================================================
47:0     target      off-trace target, checked target or continuation PC
49:48    slot        slot of the target-bearing op in the group (0 if none)
51:50    exit        exit type, see the table below
54:52    ops         micro-ops in the group, 0 to 4
55       last        last group of the trace
56       reason      end reason on the last group (0 back-edge, 1 any other
                     end), 0 on other groups
58:57    end         end type on the last group, see the second table below,
                     0 on other groups
59       check       target holds the followed target of an INDIRECT or
                     RETURN op, which the front end checks on replay
63:60    reserved    written 0
=======  ==========  ========================================================

The exit types are given in the following table.

====  ===============  =========================================================
Code  Name             Meaning
====  ===============  =========================================================
0     EXIT_NONE        no side exit (target 0, or the checked target when
                       check is set)
1     EXIT_TAKEN       the recorded COND was not taken, so the trace is left
                       when it is taken, at the taken target
2     EXIT_NOT_TAKEN   the recorded COND was taken, so the trace is left when
                       it is not taken, at the fall-through
3     EXIT_END         the trace ends here by length or at a serializing op,
                       and fetch continues at the target
====  ===============  =========================================================

The end types are given in the following table. RETURN counts as an indirect
branch, because the block has no return stack and so knows its target no
better than that of an INDIRECT op, and the op's own class in the group tells
the front end which of the two it is.

====  ============  ============================================================
Code  Name          Meaning
====  ============  ============================================================
0     END_NONE      back-edge or length end, as given by reason, and every
                    group but the last
1     END_INDIRECT  the end instruction holds an INDIRECT or RETURN op
2     END_SERIAL    the end instruction holds a SERIAL op and no INDIRECT or
                    RETURN op
3     (none)        never written
====  ============  ============================================================

5. Profiler
===========

The profiler holds 1,024 counters in four 256x32 SRAMs. A branch reaches it
when it is a taken backward direct branch, that is a COND with
``retire_taken`` set or a JUMP, with a negative displacement. CALL does not
count. Branches are fed to the profiler whether or not a trace is being
recorded.

A target T selects counter i = T[9:0] XOR T[19:10], in bank i[1:0] and row
i[9:2]. The counter word holds a 20-bit tag T[39:20] in bits 31:12 and a
12-bit count in bits 11:0.

Each bank does a read-modify-write in two cycles. It accepts a branch in one
cycle (read) and writes the new count in the next, so it takes at most one
branch every two cycles. Among branches for one bank in one cycle, the lowest
slot wins. Every branch that arrives while profiling is enabled is counted in
EV_BRANCHES, and each one not accepted is dropped and counted in EV_DROPS. The
profiler never holds back retire.

The update follows these rules:

1. If the tag matches, the new count is the old count plus one, saturating at
   4,095. Otherwise the tag is replaced and the new count is 1.
2. The target is hot when the new count is at least the threshold. A threshold
   of 0 acts as 1.
3. A hot target issues an index lookup when building is enabled, the builder
   can take an arm, no lookup is pending and its bank is the lowest-numbered
   hot bank in that cycle. Its count is then written back as 0 with the tag
   kept.
4. Otherwise the new count is written back, so a hot target that could not
   issue keeps its count and issues at a later update.

A lookup waits for the index (section 7.3) and returns hit and way one cycle
after it is accepted. The index accepts a lookup at the earliest in the cycle
after its issue, so with no fetch lookup or index write a lookup is pending for
two cycles, and another hot target can issue from the third cycle after the
issue. A lookup is pending from the cycle after its issue up to and including
the cycle in which hit and way return. A miss gives a one-cycle arm with the
target and the way chosen by the index, provided building is still enabled and
the builder can still take an arm. A hit gives nothing, so a
loop that already has a trace is not rebuilt. A target that is already armed
issues lookups like any other, and each miss arms it again (section 6.1).
EV_LOOKUPS counts lookups issued and EV_ARMED counts arms given, these
included.

After every core reset the profiler writes zero to all 256 rows of all four
banks, one row a cycle. No branch is counted and no lookup is made during this
clear. While profiling is disabled the counters are neither updated nor read,
and their contents are kept.

6. Trace recording
==================

6.1 Arming and start
--------------------

The builder is idle, armed, recording or packing. It can take an arm while it
is idle or armed and building is enabled, so it takes none from the start of a
trace until that trace is committed or abandoned. An arm sets the armed target and way.
An arm for another target while a target is armed replaces it and blocks a
start in the next cycle (section 3.1). An arm for the target already armed
keeps that target, takes the way chosen by its own lookup and blocks no start,
so the trace starts at the next op that qualifies. If a trace starts in the
same cycle as an arm, the start wins and the arm is dropped.
Clearing the build enable drops the armed target.

While armed, the trace starts at the first retired op whose PC equals the armed
target and whose preceding retired op has its last bit set. The preceding-op
bit is tracked across groups at all times, also while idle, and is 1 after
reset. Ops of the starting group before the start slot are not in the trace.
EV_STARTED counts starts.

6.2 Recording and continuity
----------------------------

The start op takes position 0, and every retired op after it is appended in
retire order, up to position 31. Each op's PC must equal the expected next PC of the op before it in the
trace (section 4.1). A mismatch, such as a trap or an interrupt taken during
recording, abandons the trace.

6.3 Trace end
-------------

The trace ends at the first of these events:

1. Back-edge. A taken direct branch (COND taken or JUMP) whose target equals
   the start PC ends the trace after that op. The end reason is back-edge, and
   the front end continues at the start PC. A back-edge at the limit position
   is a back-edge end.
2. Length. When the trace holds L ops, the trace ends after the last op at
   position L-1 or lower that has its last bit set and is not INDIRECT or
   RETURN. L is the LIMIT register, where 0 and values above 32 mean 32. Ops
   after the end op are discarded. If no such op exists, the trace is
   abandoned. The end reason is length.

A length end is never placed after an INDIRECT or RETURN op, because its
continuation is unknown, and never inside a guest instruction, so the
continuation is always an instruction boundary.

The trace that these rules give is the recorded trace. The packer then ends it
earlier at its first INDIRECT, RETURN or SERIAL op, as given in section 6.7.

6.4 Abandon
-----------

A trace is abandoned on a continuity mismatch, on a length end with no
boundary, on a flush, on the build enable going to 0, and on a core reset.
A flush abandons the trace when it comes at any time from the B3 cycle of the
start op (section 3.1) up to and including the cycle of the index write, and
a disable does the same from the cycle after that B3 cycle. A disable in the
B3 cycle of the start op drops the armed target, so the trace does not start.
An abandoned trace writes no index entry and does not advance the pair
pointer, so rows already written are reused by the next trace. EV_ABANDONED
counts abandoned traces, except one that a core reset abandons.

6.5 Annotation
--------------

The annotator takes one four-op group a cycle in retire order. Its
last-writer table holds, for each of the 64 registers, a valid bit and the
position of the last trace op that wrote it, and it is cleared at each start.
For every valid source register r of the op at position k, if an earlier op of
the trace (in the same group or before) wrote r, the source field becomes that
producer's position with bit 5 at 0 and the in-trace bit set. Otherwise the
register number stays and the in-trace bit is 0. The in-trace bit of an
invalid source is written 0 and its register field is kept. In-trace bits
arriving at the retire port are ignored.

The table update depends only on the destination fields and positions, so the
loop is a register decode and a priority select, and one group is annotated
every cycle whatever its branches. A 32-op trace of full groups is therefore
annotated in 8 cycles.

6.6 Store groups
----------------

The packer forms one store group a cycle from the trace buffer. A group takes
up to four ops in order, but holds at most one target-bearing op (COND,
INDIRECT or RETURN), so a second one closes the group before it. Op slot s of
a group is bits 64s+63:64s of the 256-bit group, and unused slots are written
zero. Group g of a trace is stored at row start + g.

The record of each group is formed by the rules below.

=========================  ==============  ============================  =====
Target-bearing op          exit            target                        check
=========================  ==============  ============================  =====
COND, taken in the trace   EXIT_NOT_TAKEN  its fall-through              0
COND, not taken            EXIT_TAKEN      its taken target              0
INDIRECT or RETURN         EXIT_NONE       PC of the next recorded op    1
none                       EXIT_NONE       0                             0
=========================  ==============  ============================  =====

The last group has last set and carries the end reason. A back-edge end adds
nothing more, and a COND back-edge keeps its EXIT_NOT_TAKEN exit. For a length
end, the continuation is the expected next PC of the end op (its target for a
taken direct branch, else its fall-through). If the last group holds no
target-bearing op, its exit is EXIT_END with the continuation as target.
Otherwise one more group with no ops follows, with EXIT_END, the continuation
and last set, and the group before it has last at 0. A trace therefore has at
most 33 groups.

The next recorded op of an INDIRECT or RETURN op is the op after it in the
recorded trace (section 6.3), which can lie beyond an indirect end. The group
with last set carries the end type of section 6.7, and every other group has
end at 0.

The branch path of the index entry has bit i equal to the taken bit of the ith
COND op of the trace, for i = 0 to 5, and 0 beyond the last COND.

6.7 Indirect and serializing ends
---------------------------------

A trace also ends at an indirect branch or a serializing op. These ends were
added to the signed-off design as a late change (configuration ``otc_eco``),
and are formed in the packer and exit writer, beside the record SRAMs. The
assembler, the annotator and the trace buffer record the trace as before, and
the packer cuts the recorded trace when it takes it over.

The cut follows these rules:

1. The end-causing op is the first INDIRECT, RETURN or SERIAL op of the
   recorded trace, at position k.
2. The end op is the first op at position k or later that has its last bit
   set, that is the last op of the end-causing op's guest instruction (the end
   instruction). The trace ends after it.
3. If the recorded trace holds no such end op, nothing is cut and the end
   type is END_NONE. This happens only when a back-edge op with its last bit
   at 0 ends the recorded trace inside the end instruction.
4. Ops after the end op are discarded, together with their COND taken bits.
   The index length, the branch path and the advance of the pair pointer count
   only the kept ops and their groups.
5. The end type is END_INDIRECT if the end instruction holds an INDIRECT or
   RETURN op, else END_SERIAL.
6. Reason stays 0 only when the end op is the back-edge op that ended the
   recorded trace. Every other cut sets reason to 1.

The records then follow section 6.6, with the end types below. The following
table gives the last group of each end.

=============  ======  ============  ==========================================
End            Reason  End           Last group
=============  ======  ============  ==========================================
back-edge      0       END_NONE      as in section 6.6, front end continues at
                                     the start PC
length         1       END_NONE      EXIT_END with the continuation, in an
                                     empty group after a target-bearing op
serializing    1       END_SERIAL    as for a length end, with the expected
                                     next PC of the end op as continuation
indirect       1       END_INDIRECT  no continuation and no empty group, and an
                                     INDIRECT or RETURN end op keeps EXIT_NONE,
                                     check 1 and the PC of the next recorded op
either, on a   0       END_SERIAL    as for a back-edge end
back-edge              or
end op                 END_INDIRECT
=============  ======  ============  ==========================================

An INDIRECT or RETURN end op keeps its checked target because the recorded
trace always holds the op after it. A length end never falls after such an op
(section 6.3), and a back-edge op is a direct branch. An INDIRECT or RETURN op
that is not the last op of its instruction has its own PC as checked target,
because the next op of its instruction has the same PC, so only the checked
target of an end op is a continuation that the front end can use.

The cases at the edges of these rules are given in the following table.

+-------------------------------------+------------------------------------------------+
| Case                                | Outcome                                        |
+=====================================+================================================+
| the end-causing op is the start op  | a trace of the end instruction alone, which is |
|                                     | committed, so that the profiler does not arm   |
|                                     | the same target again after every threshold    |
+-------------------------------------+------------------------------------------------+
| the end-causing op is not the last  | the trace ends after the last op of its        |
| op of its guest instruction         | instruction, and an INDIRECT or RETURN op      |
|                                     | later in that instruction makes the end        |
|                                     | END_INDIRECT                                   |
+-------------------------------------+------------------------------------------------+
| INDIRECT or RETURN with no          | not part of the trace, because the length end  |
| boundary after it up to position    | falls at the boundary before it, so the trace  |
| L-1, for example at position L-1    | is a length end (END_NONE) whose continuation  |
| (op 32 at the default limit)        | is the PC of that op                           |
+-------------------------------------+------------------------------------------------+
| SERIAL with its last bit set at     | a serializing end after it, which differs from |
| position L-1                        | the length end of the recorded trace only in   |
|                                     | its end type                                   |
+-------------------------------------+------------------------------------------------+
| the end instruction crosses         | not part of the trace, and the length end      |
| position L-1                        | falls at the boundary before it (END_NONE)     |
+-------------------------------------+------------------------------------------------+
| a COND before the end-causing op in | an INDIRECT or RETURN op starts a new group,   |
| the same store group                | because a group holds one target-bearing op. A |
|                                     | SERIAL op stays in the COND's group, and the   |
|                                     | continuation goes into an empty group after it |
+-------------------------------------+------------------------------------------------+
| the back-edge op before the         | the recorded trace ends first, and the end is  |
| end-causing op                      | a back-edge end as before                      |
+-------------------------------------+------------------------------------------------+
| the back-edge op after the end op,  | cut after the end op, so the back-edge op is   |
| in the same retire group or later   | discarded and reason is 1                      |
+-------------------------------------+------------------------------------------------+
| the back-edge op is the end op      | reason 0, with the end type of the end         |
|                                     | instruction                                    |
+-------------------------------------+------------------------------------------------+
| the empty continuation group        | only length and serializing ends have it. It   |
|                                     | holds no op and carries last, reason and the   |
|                                     | end type, while the group before it has all    |
|                                     | three at 0                                     |
+-------------------------------------+------------------------------------------------+
| a mismatch, a missing boundary, a   | the trace is abandoned (section 6.4), also     |
| flush or a disable after the end op | when it comes after the end op, because the    |
|                                     | assembler records and checks the whole         |
|                                     | recorded trace                                 |
+-------------------------------------+------------------------------------------------+

The front end sees shorter traces and the end field. A trace holds no op past
the end instruction of its first INDIRECT, RETURN or SERIAL op, and an INDIRECT
or RETURN op appears only in the end instruction. After a serializing end the
front end continues at the EXIT_END target, or at the start PC when reason is
0, once the serializing op allows. After an indirect end it continues where
the end instruction's branch resolves, and the checked target of an INDIRECT
or RETURN end op is the target followed when the trace was recorded. No event
counter, register or port timing changes, and traces without these ops are
stored exactly as before.

7. Store, index and reclaim
===========================

7.1 Store slices
----------------

Each bank pair p is a store slice with bank 2p (ops 0 and 1, group bits
127:0), bank 2p + 1 (ops 2 and 3, group bits 255:128) and a 256x64 record
SRAM, all three at the same row. A slice does one read or one write per cycle.
Fetch reads win, so a group waits in the write register while fetch reads its
pair, and each cycle it waits counts in EV_WRITE_STALLS. Reads and writes to
different pairs proceed in the same cycle.

7.2 Allocation and reclaim
--------------------------

Each pair is a log with its own pointer (row 0 to 255). One pair is current.
After reset pair 0 is current and every pointer is 0. When the packer takes a
trace, the trace is placed at the current pointer if 33 rows fit, that is if
the pointer is at most 223. Otherwise the builder moves to the next pair in
turn (modulo the number of pairs), sets its pointer to 0 and reclaims it. No
trace crosses row 255. After the index write the pointer advances by the
number of groups and EV_COMMITTED counts the trace.

A reclaim clears, in one cycle, the valid bit of every index entry whose pair
copy names the reclaimed pair, and counts in EV_RECLAIMS. This avoids stale
index entries without a reverse map. A fetch that read the index before the
reclaim may still be streaming that pair. The first write into the reclaimed
pair is therefore not made before the first cycle after the reclaim in which
the fetch busy signal (high from F1 to the last read of a stream) is low, and
can be made in that cycle. A fetch that looks up the index after the reclaim
misses on the cleared entries.

7.3 Index access
----------------

The index SRAMs take one access per cycle for both ways, with fetch lookups
first, then the builder's index write, then the profiler's lookup. A lookup
reads both ways with the valid bits and uses what it read, even when a flush or
a reclaim clears those bits at the same edge. If both ways hit, way 0 is used.

A profiler lookup also chooses the way for the later index write. On a hit it
is the hit way. On a miss it is an invalid way (way 0 first), else the way named
by the set's replacement bit. An index write sets the entry's valid bit and
pair copy, and points the set's replacement bit at the other way.

A reclaim and an index write never come in the same cycle.

The set of an access is registered with the SRAM address. The valid bits and
the replacement bit are selected from their flops by that register in the
following cycle, beside the SRAM read, so the 256-to-1 select does not follow
the set hash of a lookup PC that comes from the profiler in the west strip.

The set register holds the set decoded rather than in binary. The set is
taken as a quarter (set[7:6]), a group of 16 sets within the quarter
(set[5:4]) and a row within the group (set[3:0]). The register holds a
one-hot row select for each quarter, which is zero in the three quarters that
the set is not in, and one one-hot group select shared by the quarters, as
the following table shows.

=====================  =====  ===========================================
Register               Flops  Bit i is set when
=====================  =====  ===========================================
``read_row_select``    64     i = 16 x set[7:6] + set[3:0]
``read_group_select``  4      i = set[5:4]
=====================  =====  ===========================================

Set s is selected by the row select bit 16 x s[7:6] + s[3:0] and the group
select bit s[5:4]. The select is therefore an AND-OR of 16 sets in each group
followed by an AND-OR of the 16 groups, and each select flop drives 12 gates
(four groups for each valid bit and for the replacement bit). The decode sits
ahead of the register, where the set arrives early in the cycle.

The flops themselves take every clear, index write and reclaim one cycle after
the index receives it, from an update register that holds the clear, the set,
way and pair copy of the write, and the reclaimed pair. The select therefore
sees exactly the bits of the access cycle, as the following table shows for a
lookup in cycle A.

=========  ==================================================  ===============
Cycle      Lookup                                              Flops hold the
                                                               bits of cycle
=========  ==================================================  ===============
A          set hash, SRAM address, set decode and register     A - 1
A + 1      SRAM data, select by the registered set, tag        A
           compare, hit and way
=========  ==================================================  ===============

A write in cycle A - 1 is seen by a lookup in cycle A, and a flush or reclaim
in cycle A is not, as stated above. An index write
never shares cycle A with a lookup, because it waits for a fetch lookup and a
profiler lookup waits for it. Reset goes through the same register, so the
valid flops are cleared at the second edge of a reset. The only lookup that
could read them before that edge is one in the reset cycle itself, and the
reset cancels it.

7.4 Flush
---------

A write of 1 to COMMAND bit 0 invalidates the whole index. The register side
raises a one-cycle level on ``axi_clk``, which the index turns into a
one-cycle pulse on ``core_clk``. The pulse comes in the first ``core_clk``
cycle after the write cycle (Ozamiz-TC interface, section 4.2). It clears
every valid bit, and it refuses an index write in the same cycle, so the trace
under construction is abandoned (section 6.4). Traces are then rebuilt as
their targets become hot again. Store contents are not erased.

8. Clocks and resets
====================

8.1 Clocks
----------

``core_clk`` runs at 900 MHz (1.111 ns) at SS, 0.63 V and 100 C. ``axi_clk``
runs at 450 MHz. It is divided from ``core_clk`` outside the block and arrives
in phase on its own port, so every ``axi_clk`` rising edge coincides with a
``core_clk`` rising edge. Both clocks are created on their ports. Crossings
between the domains are synchronous and are timed as single-cycle paths of
1.111 ns, so the two clock trees are balanced against each other and their
skew at crossing registers counts against those paths. Nothing in the block is
asynchronous.

Uncertainty is 33 ps for setup and 8 ps for hold. OCV is 5% on cells and wires
and 10% on the SRAMs, whose views are typical only. Hold also closes at FF.

8.2 Reset pipeline
------------------

Each domain has its own synchronous reset, active low at its pin. The SoC
launches both resets on rising edges of ``axi_clk``, and both are timed
against ``axi_clk`` at the boundary. Each pin is registered by an ``axi_clk``
flop placed at the pin, which is never gated. The stages that follow are given
in the following table.

==============  ============================================  ===============================
Reset           Stages after the pin register                 Internal reset after edge 0
==============  ============================================  ===============================
``axi_rst_n``   one ``axi_clk`` flop per unit                 ``axi_clk`` edge 1
``core_rst_n``  one ``core_clk`` flop, then one ``core_clk``  ``core_clk`` edge 2
                flop per unit
==============  ============================================  ===============================

Edge 0 is the ``axi_clk`` edge that first samples the pin at its new level,
and it is also a ``core_clk`` edge. The ``core_clk`` flop behind the core
reset's pin register is a synchronous crossing in phase, timed as a single
``core_clk`` cycle like every other crossing (section 8.1). The core domain
keeps its own reset and its own behaviour (section 8.3).

The crossing adds one ``core_clk`` cycle to the core reset's latency compared
with a pin register on ``core_clk``, counted from edge 0. Counted from the
change of the pin, the core logic sees the reset up to two cycles later,
because a ``core_clk`` pin register would also have sampled the pin at the
odd ``core_clk`` edge before edge 0. The pin register moved to ``axi_clk``
because the 900 ps input budget leaves 211 ps of a ``core_clk`` cycle, and the
sign-off run of the frozen RTL missed setup at SS on it by 54.8 ps (run 21 of
the run records). Against ``axi_clk`` the same budget leaves 1,322 ps.

All control registers of a domain are reset by that domain's reset. Datapath
registers whose content is qualified by a reset valid bit have no reset.

8.3 Core reset alone
--------------------

A ``core_rst_n`` reset returns the following to their reset state: every
pipeline and write-register valid bit, the builder and packer state (idle,
nothing armed), the pair pointers and current pair, the index valid bits, the
fetch pipeline and response register, the flush edge detector, and the
core-side event registers. The preceding-op bit becomes 1, and the profiler
clear of section 5 starts when the reset is released.

SRAM contents are kept but unreachable, because every index valid bit is 0.
The ``axi_clk`` domain keeps running, so the configuration and the event
counters keep their values. Building resumes after the clear if the
configuration enables it. The behaviour at the ports is given in Ozamiz-TC
interface, section 7.

8.4 AXI reset alone
-------------------

An ``axi_rst_n`` reset returns the registers and event counters to their reset
values. Profiling and building are then disabled, so a trace in progress is
abandoned and the armed target is dropped, while the profiler keeps its counts.
Fetch keeps serving the committed traces. Core events that arrive during the
reset are not counted.

9. Clock gating
===============

Gating sits close to the root, so that an idle block stops most of its clock
tree. There is one root-level gate per unit, as listed in the following table.
Each drives a large subtree, and its enable comes from a register one cycle
ahead or from a port valid.

=================================  ===============================================
Root gate                          Enable
=================================  ===============================================
intake                             ``retire_valid``, port register valid bit
assembler and annotator            valid bits of the port register, B1, B2 and the
                                   group register, so the gate opens a cycle ahead
                                   of the groups
trace buffer and packer            valid bits of the group register and the
                                   annotated source fields, trace end, packer state
profiler                           branches, pending updates and lookups, clear
index                              fetch lookup, profiler lookup, index write,
                                   reclaim, flush
fetch                              ``fetch_req_valid``, stream state, next core
                                   reset, last cycle of the profiler clear
each store slice                   read or write of its pair
core-side event registers          build and fetch event registers, profiler
                                   branches and arms, pending events
registers (``axi_clk``)            ``s_axi_*valid``, held AW or W, pending B or R,
                                   pending events, flush level
=================================  ===============================================

The core-side event registers take the events of every unit, but their gate is
not enabled by the events. The profiler's lookup event is decided by the tag
compare on a counter SRAM output, and it arrives too late for the setup of the
gate. The enable is formed from registers instead: the build and fetch event
registers, and a profiler flag that is high when a branch reaches the profiler
or an arm is given. A lookup needs an update, and the branch of that update
was counted in EV_BRANCHES a cycle earlier, so the event register that holds
this count keeps the gate open in the cycle of the lookup. The gate is
therefore open whenever an event arrives. In the other cycles that open it, the event registers load the zeros
that they already hold, so the counters see no change. None of these terms is
high in idle.

Register banks below the root gates have their own gates, for example the
intake port register, the last-writer table, each trace buffer entry, the write
register and each event counter. Because every reset is synchronous, the
registered reset of a domain is ORed into every gate enable of that domain, at
root and bank level. Otherwise a reset would miss the flops behind a closed
gate.

Idle means both clocks running with no retire, fetch or register traffic. Then
only the valid and state flops and the gate enables toggle. Every gate is the
wrapper ``otc_clock_gate`` around the ASAP7 integrated clock gate, with its test
enable tied to ``scan_en`` so that every gated clock runs during scan shift.
The choice of few, large gates follows Switched Capacitance Minimization
Approaches, section Clock Gating (CG granularity and CG challenges).

10. Scan
========

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with
``scan_en``. Chain 15 holds the ``axi_clk`` flops, the pin registers of both
resets among them, and chains 0 to 14 hold the ``core_clk`` flops, so no chain
crosses a domain. The scan ports are in the RTL
from the start, with ``scan_out`` tied low and ``scan_in`` unread. Scan flops
are swapped in and stitched after placement, and ``scan_en`` is held at 0 in
the functional mode. In ``shift`` both clocks run at 10 ns, and every port has
900 ps against that period. The SRAMs are not on the chains.

In the functional mode every scan flop takes D, so ``scan_in`` reaches no
register, and ``scan_out`` is not sampled. The functional constraints therefore
hold both off, and the scan ports are timed in ``shift`` alone. The functional
bench drives a changing pattern on ``scan_in`` in every run, so that a gate
netlist in which a register took it would fail.

11. Floorplan
=============

The RTL is frozen at commit 4250efb, which restructured the build front end
for 1.111 ns (section 3.1). The placement of the frozen RTL meets setup at SS
with ideal clocks (run 4 of the run records). From the freeze on, the outline,
the pin order and the macro placement stay fixed, and a later RTL change needs
a reason from a run report, a review finding or a failing test.

11.1 Outline and regions
------------------------

The outline is a 2:1 rectangle with its long side north, and the core sits
2.16 um inside it. Utilization of standard cells and macros over core area
starts at 54%. The outline was computed from the synthesis of the complete
RTL (section 12.1) and is fixed at RTL freeze, with a die of
308.34 x 154.17 um and a core of 304.02 x 149.85 um. The regions are given in
the following table, for 8 banks.

==============================  ================================================
Region                          Contents
==============================  ================================================
west strip, 57.4 um wide        retire pins along the whole west edge, intake,
                                classification, profiler logic
north band, top 84 um           slice 0, slice 1, index column, slice 2, slice 3,
                                west to east
each slice                      bank 2p, a 16 um channel, bank 2p + 1
index column                    a 20 um fetch channel with the request, lookup
                                and response registers, and both index SRAMs
                                stacked east of it
south band, 65.8 um             profiler SRAMs (west), assembler and annotator,
                                trace buffer and packer, the record SRAMs in two
                                facing pairs below the fetch channel beside the
                                exit writer, registers and south pins
                                (centre east)
==============================  ================================================

11.2 Macros
-----------

The SRAM pins are all on one edge, in M4, and read data takes the lowest 37 um
of that edge in the LEF. The macros stay upright (R0, MX, MY or R180), and
their orientations follow from the data flow as in the following table.

+----------------------------+--------------+----------------------------------------------------+
| Macro                      | Orientation  | Reason                                             |
+============================+==============+====================================================+
| bank 2p                    | R180         | pins east into the slice channel, read data at the |
|                            |              | top                                                |
+----------------------------+--------------+----------------------------------------------------+
| bank 2p + 1                | MX           | pins west into the slice channel, read data at the |
|                            |              | top                                                |
+----------------------------+--------------+----------------------------------------------------+
| upper index SRAM (way 0)   | R0           | pins west into the fetch channel, read data at the |
|                            |              | middle of the column                               |
+----------------------------+--------------+----------------------------------------------------+
| lower index SRAM (way 1)   | MX           | pins west into the fetch channel, read data at the |
|                            |              | middle of the column                               |
+----------------------------+--------------+----------------------------------------------------+
| record and profiler SRAMs  | R180 and MX  | facing pairs, the pins of each pair in a shared    |
|                            |              | channel                                            |
+----------------------------+--------------+----------------------------------------------------+

The backs of neighbouring macros are 2 um apart, with a hard placement
blockage between them, and every macro has a 2 um halo. Channels are at least
14 um wide, so that their rows receive tap cells. The exit writer and the
record SRAM area are kept under 50% local density to leave room for the late
change.

11.3 Pins
---------

The retire pins (457) run along the whole west edge on M4. The fetch pins
(379) are on the north edge on M5, centred over the fetch channel and the index
SRAMs. The AXI, clock, reset and scan pins (149) are on the south edge on M5,
centred at 70% of the core width, next to the registers. The order of the pins
within each edge is written by ``flow/place_pins.py`` and is kept from freeze
through the late change.

11.4 Power grid
---------------

The grid has M1 and M2 rails along the rows, M5 and M6 straps at a 5.4 um
pitch over the logic and the SRAMs (whose supply pins are M4 stripes), and an
M8 and M9 mesh at a 20 um pitch, joined to M6 by short M7 straps under the M9
straps. The M9 straps are the block's supply pins and the feed points for the
static IR analysis. Signals route on M2 to M7, and M5 to M7 pass over the SRAMs.

11.5 Clock structure
--------------------

Both clocks enter at the south edge. Each root gate of section 9 sits near the
root of its tree. The gates enabled from port valids are the exception. The
intake port gate is placed at the west pins and the fetch gate at the north
pins, because their enables arrive late (section 12.3).

The port budgets count from the mean clock arrival at the registers, and the
clock path of a port register shares only the clock port with the register
that gives the mean. The 5% derates therefore apply to both whole paths, so
each port path loses about a tenth of the insertion delay. The trees are
built from SLVT buffers, and every clock gate is an SLVT ICGx3, which took the
mean insertion of ``core_clk`` at SS from 740 ps to 462 ps at placement (run
records, clock tree in SLVT). A leaf buffer that clocks port registers more
than 40 ps after the mean is given its own copy of its parent at global route,
so that every port register lies within the 55 ps (5% of the period) that the
limits allow.

11.6 Ten banks
--------------

This floorplan is for 8 banks. At 10 banks the north band needs 14 um slice
channels and a 35 um west strip, and the five record SRAMs no longer form
facing pairs.

12. Sizes and margins
=====================

12.1 Core area
--------------

The core area follows from the cell area of the synthesis of the complete RTL
(7,709 um2 in LEF sizes) and the macro area in the LEF views, at 54%
utilization. The following table gives the derivation, and beside it the areas
that the floorplan reads for the frozen RTL.

==================================  ==============================  ============  ============
Item                                Derivation                      Sized (um2)   Frozen (um2)
==================================  ==============================  ============  ============
standard cells                      LEF sizes of the netlist               7,709       7,556.0
banks, 256x128                      8 x 16.72 x 84.0 um                   11,236      11,235.8
index and records, 256x64           6 x 16.72 x 42.0 um                    4,213       4,213.4
profiler, 256x32                    4 x 8.36 x 42.0 um                     1,404       1,404.5
total                                                                     24,562      24,409.8
core at 54%                         24,562 / 0.54                         45,486
core in 555 rows                    304.02 x 149.85 um                  45,557.4      45,557.4
==================================  ==============================  ============  ============

A 2:1 die with a 2.16 um margin around 45,486 um2 of core needs 554.6 rows of
0.27 um, rounded up to 555. The core is therefore 304.02 x 149.85 um
(45,557.4 um2), from (2.16, 2.16) to (306.18, 152.01), inside a die of
308.34 x 154.17 um (47,537 um2). These values are set in ``flow/floorplan.mk``
and are fixed at RTL freeze. The netlist they were sized from sat at 53.92%,
and the frozen netlist, with 153 um2 fewer cells, sits at 53.58%.

The north band holds four slices of 16.72 + 16 + 16.72 = 49.4 um, three back
gaps of 2 um, the index SRAMs (16.7 um) and the fetch channel (20 um),
240.5 um in all. It is laid from the east core edge, so slice 0 starts 63.5 um
from the west core edge. The profiler SRAMs at the west end of the south band
are the westmost macros and leave a west strip of 57.4 um over the whole
height. The north band takes the top 84 um of the 149.85 um height and the
south band the remaining 65.8 um. With the planned 7,000 um2 of cells, 10
banks would need 20,365 um2 of macros and a core of 50,676 um2
(319 x 159 um), and the band would need 35 + 5 x 47.4 + 36.7 = 309 um with
14 um channels.

12.2 Far-bank read path
-----------------------

Slice 3 is farthest from the response register in the fetch channel. From
the middle of its channel to the middle of the fetch channel is 24.7 um (half
the slice), 49.4 um (slice 2), 16.7 um (index SRAMs), 4 um of back gaps and
10 um (half the fetch channel), about 105 um. Slice 0 is about 86 um away. With
the banks flipped in y, the read-data pins span the top 37 um, so the farthest
read-data pin is about 142 um from the response register by Manhattan
distance. The budget takes 160 um.

With R0 or MY the read data would sit at the bottom of the 84 um bank, and the
far path would grow by about 47 um.

12.3 Timing budget
------------------

The following table estimates the limiting paths at SS against 1,111 ps less
33 ps of uncertainty, with 5% OCV on cells and wires and 10% on the SRAM
delay. The SRAM clock-to-output is 218 ps in its typical-only Liberty view.

+----------------------------------------------------+------------+--------------+
| Path                                               | Estimate   | Slack        |
+====================================================+============+==============+
| F4: SRAM (240 ps), 160 um of buffered wire, pair   | 450 ps     | about 630 ps |
| select, response register                          |            |              |
+----------------------------------------------------+------------+--------------+
| F2: index SRAM (240 ps), 40-bit compare, way       | 400 ps     | about 680 ps |
| select, entry registers                            |            |              |
+----------------------------------------------------+------------+--------------+
| B4: last-writer read and in-group forwarding       | 350 ps     | about 730 ps |
+----------------------------------------------------+------------+--------------+
| retire input: 500 ps outside, pin register         | 600 ps     | about 480 ps |
+----------------------------------------------------+------------+--------------+
| fetch request input: 450 ps outside, pin register  | 550 ps     | about 530 ps |
+----------------------------------------------------+------------+--------------+
| fetch response output: register at the pins, 550   | 650 ps     | about 430 ps |
| ps outside                                         |            |              |
+----------------------------------------------------+------------+--------------+
| reset input: 900 ps outside, pin register on       | 1,000 ps   | about        |
| ``axi_clk`` (2,222 ps)                             |            | 1,190 ps     |
+----------------------------------------------------+------------+--------------+
| core reset crossing: ``axi_clk`` pin register to   | 100 ps     | about 980 ps |
| the ``core_clk`` register beside it                |            |              |
+----------------------------------------------------+------------+--------------+
| ``core_clk`` to ``axi_clk``: event registers to    | 300 ps     | about 780 ps |
| counter low bits                                   |            |              |
+----------------------------------------------------+------------+--------------+
| root gate enable from a register, against the      | 770 ps     | set by       |
| gate's early clock (200 ps) and ICG setup (up to   | available  | placement    |
| 110 ps)                                            |            |              |
+----------------------------------------------------+------------+--------------+
| intake gate enable from ``retire_valid`` (500 ps   | 270 ps     | gate at the  |
| outside)                                           | available  | west pins    |
+----------------------------------------------------+------------+--------------+
| fetch gate enable from ``fetch_req_valid`` (450 ps | 320 ps     | gate at the  |
| outside)                                           | available  | north pins   |
+----------------------------------------------------+------------+--------------+

The AXI ports and both resets have 900 ps outside against 2,222 ps, which
leaves more than 1,100 ps inside. The estimates above leave out the derates on
the clock paths, which take about a tenth of the insertion delay from each
port path (section 11.5). In the frozen RTL the core reset's pin register was
on ``core_clk``, where those derates took about 50 ps of the 211 ps left by
its budget, and its hold at FF needed more input delay than its setup at SS
allowed (run records, clock tree in SLVT). Its pin register is therefore an
``axi_clk`` flop (section 8.2). The pin registers of both resets sit at their
pins, like the other port registers.

The placement of the frozen RTL (run 4 of the run records) leaves 40.0 ps on
its worst path at SS with ideal clocks, from the profiler's lookup register
through the set hash to the index valid-bit select. The core reset input,
then registered on ``core_clk``, has 101.5 ps. The fetch response registers are not among the 500 worst endpoints,
so their slack is above 236 ps.

12.4 IR budget
--------------

The static drop is computed at the typical corner (0.70 V) with the workload's
activity, fed at the M9 pins. The limit of 3% per rail is 21 mV on VDD and
21 mV on VSS. The SRAM share of the current follows from the powers at full
access, as in the following table.

=============================================  ==========  ==============
Load                                           Power       Current per rail
=============================================  ==========  ==============
8 banks x 2.5 mW                               20.0 mW     28.6 mA
6 SRAMs of 256x64 x 1.5 mW                     9.0 mW      12.9 mA
4 SRAMs of 256x32 x 1.0 mW                     4.0 mW      5.7 mA
all SRAMs                                      33.0 mW     47.1 mA
north band (8 banks, 2 index SRAMs)            23.0 mW     32.9 mA
south band (4 record, 4 profiler SRAMs)        10.0 mW     14.3 mA
=============================================  ==========  ==============

If the SRAMs alone used the whole limit, the effective resistance from the M9
pins to their supply pins would have to stay under 21 mV / 47.1 mA = 0.45 ohm.
The SRAM current is concentrated in the north band, where one bank draws
3.6 mA through its M4 stripes, so the north band sets the M5 and M6 strap
pitch. The standard-cell current adds to this at the workload's power, which
is taken from the final netlist.

13. Targets
===========

The targets are given in the following table. The limits stand in
``signoff/otc.limits.toml``.

======================================  ===========================================
Target                                  Limit
======================================  ===========================================
setup and hold                          closed at SS, TT and FF in both modes,
                                        5% OCV
SLVT share                              at most 32% of cells
``fetch_first_group_cycles``            at most 6 (request cycle to first group)
``fetch_groups_per_cycle``              at least 1.0 (first to last group of a
                                        stream)
``build_ops_per_cycle``                 at least 4.0 (trace ops over the cycles
                                        from start op to end op, with fetch
                                        streaming another pair)
idle standard-cell power                at most 15% of the workload's
static IR drop                          at most 3% per rail
======================================  ===========================================

Flops are RVT, and clock buffers and clock gates are SLVT (section 11.5).
Repair may use LVT and SLVT cells. The cell
ceiling of 100,000 guards against synthesis settings, while 50,000 stays the
planned size.
