P19: return credits for the return path's own cycles
====================================================

Release 1.4.1 let the return path fall behind the banks after lanes were
replayed, or non-uniform PIXEL loads were read, in more than one bank at
about the same time. While requests kept arriving one a cycle, every later
load returned one to three cycles late, so loads with none of the causes of
the latency bound took 8 to 10 cycles against the 7 of the interface
specification (Returns) and the 8 that the requirements allow. The serializer now holds return credits, the testbench
took five cases of the defect, and the top was laid out again from
synthesis. The bank's netlist did not change.

Cause
-----

Return assembly completes one beat a cycle and takes one result entry from
each bank a cycle. It sends a replayed lane's entry on its own, holding the
beat back meanwhile, and a non-uniform PIXEL load writes one result entry
for each of its reads, so each replayed lane and each PIXEL read after the
first holds the return path for one cycle, bank after bank. The serializer
throttled the request side with each bank's three lane credits, a beat
taking one from every bank, and with a bank's result-slot credits only once
its eight-slot result queue was nearly full. When several banks spent their
extra cycles in the same cycles, their lane-credit shortfalls overlapped and
the serializer skipped one beat for all of them together. The return path
got fewer free cycles than it had spent, the difference stayed in the
result queues as entries, and a stream of single-beat requests kept the
queues that much deeper until the stream left a cycle free. With one bank,
or two causes in one bank, the skipped beats matched the cycles spent and
no delay stayed.

Mend
----

The serializer holds a signed count of return credits, seven at reset
(Caldera-LSU implementation plan, Lanes into the bank). A beat takes one when it is
sent. Each result entry that holds the return path for a cycle of its own
takes one as it leaves its bank (``lane_out_valid`` with ``lane_out_replay``
set or ``lane_out_beat_end`` clear); return assembly counts them, up to four
in an edge (``return_owed``). Return assembly gives one back, registered, for
every beat it completes and every such entry it takes (``return_credit``).
The serializer sends only while the count is above zero, and the count goes
below zero when several banks owe cycles in the same edge. The request port
then stops for one cycle for each cycle that the return path spends on a
woken lane or a later PIXEL read, and one stop serves all banks that owe a
cycle at that time.

The count of seven is a beat's round trip from the serializer through the
banks and return assembly back to the count. It was set by the testbench:

====================== ================================================
Return credits         Testbench (twelve runs)
====================== ================================================
6                      ``workload`` fails: 857 quads in 1,000 cycles;
                       ``conflicts`` fails with 28 errors, among them a
                       review case whose lane no longer parks
7 (taken)              all twelve runs pass
8                      ``conflicts`` fails with 20 errors: loads with no
                       cause at 8 cycles in every return-lag case, and
                       one request-port stop fewer than the causes
====================== ================================================

Each row is a copy of the RTL with the count at reset changed, run with
``tb/run_bench.sh`` (``BENCH_RTL`` set to the copy).

The change is in the spine alone (``conflict_serializer``,
``return_assembly`` and their wiring in ``caldera_lsu``): eleven flip-flops
(the seven-bit count, its flag and the three-bit credit register) and two
adders. The banks' RTL and netlist are unchanged.

Tests
-----

The testbench took the five cases in the ``conflicts`` run, written from the
interface specification by an engineer other than the RTL's author
(Caldera-LSU testbench, Return lag). Each case offers a stream of
conflict-free QUAD loads back to back, wakes lanes in two, three or four
banks with one release, or offers non-uniform two-lane PIXEL loads to two or
three banks at consecutive edges, and holds every load to the bound as
written, every QUAD load with no cause counted to the seventh edge, and the
request port to one acceptance a cycle once the causes have returned. The
run list stays at twelve.

Both columns come from ``tb/run_bench.sh`` with the new testbench, the first
on the release 1.4.1 RTL (``3ab7e0a``) and the second on the mended RTL:

================= ======================= =======================
Case              Release 1.4.1 RTL       Mended RTL
================= ======================= =======================
wake-up, 2 banks  8 cycles, 1 stop        7 cycles, 2 stops
wake-up, 3 banks  9 cycles, 2 stops       7 cycles, 3 stops
wake-up, 4 banks  10 cycles, 3 stops      7 cycles, 4 stops
PIXEL, 2 banks    8 cycles, 1 stop        7 cycles, 2 stops
PIXEL, 3 banks    9 cycles, 2 stops       7 cycles, 3 stops
Verdict           ``conflicts`` fails     12 of 12 runs pass
                  with 31 errors, the
                  other 11 runs pass
================= ======================= =======================

The cycles are the largest latency of a QUAD load with no cause counted,
the stops are the request-port stops of the case.

On the release 1.4.1 RTL with four banks, the woken lanes return at E+8 to
E+11 after the release at edge E. The loads accepted at E+12 and E+13
return after 10 cycles against a bound of 8, and every later load after 8.
The three PIXEL loads accepted from edge A return at A+8, A+10 and A+12, the
loads accepted at A+13 and A+14 after 9 cycles, and the later ones after 8.
Among the errors of that run::

    [6159] ERROR wake-up in 4 banks: tag 885 op 0 shape 0 (30,28) lanes 1111 accepted at 6101 returned after 10 cycles, bound 8: 0 extra bank cycles of its own, 0 of 10 requests ahead, 0 tile commands, 0 wake-ups and 0 lanes woken before it, not yet returned
    [6159] ERROR wake-up in 4 banks: no request accepted at 2 edges after the causes returned at edge 6100, the first at edge 6103, one a cycle required
    [6362] ERROR PIXEL loads in 3 banks: tag 22 op 0 shape 0 (0,28) lanes 1111 accepted at 6306 returned after 9 cycles, bound 8: 0 extra bank cycles of its own, 0 of 9 requests ahead, 0 tile commands, 0 wake-ups and 0 lanes woken before it, not yet returned

The sign-off's mutants check on the new RTL caught 29 of 30 mutants and 19
of 20 control mutants at the top, with the two survivors of release 1.4.1
(Caldera-LSU testbench, Mutants). Its draw placed none in the new lines, so
four changes were made to them by hand, each in a copy of the RTL, and the
twelve runs were run on each:

========================================== =================================
Change                                     Runs that fail
========================================== =================================
``return_owed`` held at 0                  ``conflicts``, ``order``,
                                           ``mbist`` and ``random`` seed 3:
                                           requests held off for 300
                                           cycles, loads never completed
Credits of replayed and non-final entries  ten of twelve: loads not
not given back (``return_credit`` counts   completed within 400 cycles
beats alone)
A beat sent with the count at zero         ``conflicts``: 20 errors, loads
(``>= 0`` for ``> 0``)                     with no cause at 8 cycles
A sent beat takes no credit                eleven of twelve, ``workload``
                                           among them: requests held off,
                                           loads never completed
========================================== =================================

Layout
------

The top was laid out again from synthesis with the release 1.4.1 flow at 8
threads in the release run (run record Release 1.4.2). The flow, the
constraints, the outlines and the pins are unchanged. The bank's build ran
every stage again and gave the same DEF (``46a98e10...``) as runs P17 and
P18. The flow's own stage reports for the top at SS and 909 ps:

============================ ================= =================
Stage                        Release 1.4.1     Release 1.4.2
============================ ================= =================
Place                        -213.2 ps         -210.0 ps
Clock tree                   +0.4 ps           +12.9 ps
Global route                 -0.6 ps           +11.2 ps
Detailed route               -18.4 ps          +13.4 ps
ECO, setup / hold            +7.8 / +6.9 ps    +13.4 / +8.2 ps
============================ ================= =================

The ECO inserted 215 hold buffers and resized two instances in its hold
repair. Its setup steps, among them the clock-gate and buffer steps of run
P18 with their 20 ps margin on input paths, run only when the worst end
misses the ECO's 10 ps setup margin; the ECO began at +13.5 ps, so they did
not run.

Cells by kind in the top (``make report-cells-caldera_lsu``):

========================= ============= =============
Kind                      Release 1.4.1 Release 1.4.2
========================= ============= =============
Logic                     12,013        12,052
Scan flip-flops           10,381        10,392
Clock buffers and gates   708           699
Hold buffers              1,508         1,157
Port buffers              1,907         1,906
Repair buffers            5,632         5,875
Repair logic              74            277
Spare and tie cells       570           570
Standard cells            32,793        32,928
========================= ============= =============

The repair buffers stay under the aim of 6,274. The netlists differ by the
mend alone, so these counts move with the placement of a slightly different
netlist.

Sign-off
--------

The release run signed off both levels at both grades (run record Release
1.4.2). Against release 1.4.1, the top's figures at SS (flat setup from
``make check-flat-timing``, the others from the sign-off):

=========================== =================== ===================
Figure                      Release 1.4.1       Release 1.4.2
=========================== =================== ===================
Setup, 1.0 / 1.1 GHz        +47.8 / +16.0 ps    +63.3 / +31.3 ps
Hold                        +5.1 ps             +7.6 ps
Flat setup, 1.0 / 1.1 GHz   +40.3 / +8.4 ps     +49.0 / +17.1 ps
Power, 1.0 / 1.1 GHz        184.49 / 202.26 mW  184.62 / 202.40 mW
Standard-cell area          6,201.85 um2        6,174.03 um2
Synthesized cells           22,538              22,739
Wire                        708,849 um          713,383 um
=========================== =================== ===================

The figure checks of the sign-off (``--only`` with ``--record``: placement,
size, structure, routing, slack, exceptions, constrained, sdc and power at
1.0 GHz; size, placement, routing, slack and power at 1.1 GHz) ran on a copy
of the release build, with the release run's bank sign-offs, and wrote the
sign-off's figures into ``runs/signoff.csv``. The 1.1 GHz run left out the exceptions,
constrained and sdc checks, whose figures did not move at 1.0 GHz.
