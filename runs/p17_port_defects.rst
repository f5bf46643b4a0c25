P17: the MBIST drain and the woken lane's bank cycles
=====================================================

Two defects of release 1.4 showed at the ports. After an MBIST start the
block could keep its ports closed for good, and a lane woken by a release
cost its bank two or three cycles instead of one, so loads returned later
than the latency bound of the interface specification (Returns). Both were
mended in the RTL, the testbench took a test of each, and both levels were
laid out again from synthesis.

MBIST drain
-----------

The MBIST controller waits until the spine and the banks are empty before
the March begins. Its condition included the raster port's queue of
accepted issues. An issue to a pixel with seven fragments in flight stays in
that queue until a release frees one. The release can need a store of the
oldest fragment, which the closed request port refuses, so the drain never
ended and the ports stayed closed.

The queue is no longer part of the condition. The March does not touch the
ticket table, and releases are still accepted while MBIST runs, so the
waiting issue gets its ticket from a later release, during or after the
March. The other terms are the request intake, the tile commands, the return
slots, the tile response queue and each bank's idle flag. Each of them ends
on its own or once L2 takes the tile responses, which the MBIST section
requires, so none of them waits for a release or a new transfer.

Woken lane
----------

A release reaches a bank's replay queue in one of two ways. It matches a
lane already in the queue, or it matches the lane that the decision stage is
writing into the queue in that cycle. In release 1.4 every new lane of the
bank was held in the release cycle, and in the second case also in the next
one, because the lane was then woken but not yet selected. The replay took
one more cycle. Tile beats and lanes of other pixels waited too, and return
assembly merges a beat only when all four banks have delivered it, so a load
in other banks waited as well.

The mend has two parts:

- A lane woken while it is written is selected at the next edge when no
  older lane is woken. Its age bits are written only at that edge, so it
  joins the age comparison afterwards.
- In the release cycle only a new request lane to which the release gives
  the head of its pixel waits. Such a lane carries the woken lane's ticket
  and must not overtake it. A newer fragment's lane of that pixel parks in
  that cycle, as it would without the release.

The interlock flags the waiting lane from its pixel's head alone (its ticket
one above the head, on the released pixel). The count needs the release's
own table read, which would lengthen the hold path. The flag is used only
with a release that wakes a lane, and that pixel always has fragments in
flight.

Forms tried
-----------

The bank's core is fixed at the RTL-freeze width of 85.590 um, and the
floorplan step fails when the netlist needs more at 54% starting
utilization (Caldera-LSU floorplan, Bank outline). Release 1.4's netlist
needed 85.572 um, which leaves about 2 um2 of cell area. Synthesis moves the
area by up to 20 um2 between netlists that differ by a few gates, so each
form was judged by synthesis, the floorplan check and placement.

.. list-table::
   :header-rows: 1

   * - Hold in the release cycle
     - Width needed at 54% (um)
     - Placement setup (ps)
     - Result
   * - Release 1.4 (every new lane)
     - 85.572
     - +9.4
     - bound overrun (below)
   * - Lane of the released pixel that the full oldest check passes
     - 85.569
     - -82.3
     - exact; the check's table reads reach the decision's enable
   * - Tickets kept in the queue and compared with the lane's
     - 85.797
     - not placed
     - exact; over the frozen core
   * - Every new request lane of the released pixel
     - 85.527
     - +8.1
     - overran the bound by one cycle in the newer-fragment sweep
   * - Lane's ticket equal to the head plus one
     - 85.602
     - not placed
     - exact; over the frozen core
   * - Lane's ticket less the head equal to one (taken)
     - 85.493
     - -39.2
     - exact; fits

The last two rows are the same function, written as a sum and as a
difference. Synthesis gave the second 11 um2 less area. The placement
figure is the bank's place stage at 909 ps before the tree and the repairs
after it. All rows select the lane woken while it is written at the next edge,
except release 1.4's.

Tests
-----

The testbench takes both tests inside existing runs (Caldera-LSU testbench,
Runs). Each fails on the release 1.4 RTL and passes on the mended RTL.

=============================================== ============================= ==========================
Check                                           Release 1.4 RTL               Mended RTL
=============================================== ============================= ==========================
``mbist``, waiting issue, release after March   March not ended 3,150 cycles  ports open after 2,567
                                                after the closing             cycles, ticket 7 after the
                                                                              release
``mbist``, waiting issue, release in the March  not ended after 3,105 cycles  ports open after 2,567
                                                                              cycles, ticket 7 at once
``conflicts``, woken lane meeting               load after 12 cycles, bound   after 10 cycles, bound 11
                                                11
``conflicts``, sweep, lane in the queue         least margin 0                least margin 1
``conflicts``, sweep, newer lane ahead          least margin 0                least margin 0
``conflicts``, sweep, two lanes                 11 cycles against 10          least margin 2
``conflicts``, sweep, newer pair                6 of 28 timings over          least margin 1
=============================================== ============================= ==========================

The form that held every new request lane of the released pixel failed the
newer-pair sweep at one timing (11 cycles against 10). All twelve runs pass
on the mended RTL in 29 s.

Layout
------

Both levels were built again from synthesis with the release flow at 8
threads (``make synth handoff``, commit ``6e7247f``). The flow, the
constraints and the outlines are those of release 1.4. The flow's own stage
reports at SS and 909 ps give:

============================ ============= ============ =============
Stage                        Bank setup    Bank hold    Top setup
============================ ============= ============ =============
Place                        -39.2 ps      +29.5 ps     -213.2 ps
Clock tree                   +15.1 ps      +5.2 ps      +0.4 ps
Global route                 +14.5 ps      +4.8 ps      -0.6 ps
Detailed route               +25.6 ps      +2.0 ps      -18.4 ps
ECO                          +25.6 ps      +5.1 ps      +5.0 ps
============================ ============= ============ =============

The top's ECO ends with +8.2 ps of hold. The candidate build and the release
build gave the same bank DEF and LEF, byte for byte.

Cells by kind (``make report-cells-BLOCK``), against release 1.4:

========================= ======== ========== ======== ==========
Kind                      Top 1.4  Top 1.4.1  Bank 1.4 Bank 1.4.1
========================= ======== ========== ======== ==========
Logic                     12,132   12,013     10,345   10,266
Scan flip-flops           10,381   10,381     4,568    4,568
Clock buffers and gates   730      708        517      535
Hold buffers              1,402    1,511      550      377
Port buffers              1,907    1,907      402      402
Repair buffers            6,466    5,632      1,809    2,121
Repair logic              91       74         289      276
Spare and tie cells       570      570        241      241
Standard cells            33,679   32,796     18,721   18,786
========================= ======== ========== ======== ==========

The top now meets the aim of at most 6,274 repair buffers that release 1.4
missed, and the bank misses its aim of at most 1,819. Neither came from a
change aimed at buffers. The flow is unchanged, and the netlists differ by
the mend alone, so these counts move with the placement of a slightly
different netlist.

Top setup at 1.1 GHz
--------------------

The sign-off's figure checks on this build (``--only`` with ``--record``,
runs of ``caldera_lsu`` and ``caldera_lsu_1100``) passed at 1.0 GHz and
failed ``slack`` at 909 ps on one end::

    setup/func/SS: -0.001002 ns (at least 0), tile_cmd_data[89] to u_tile_port.main_q[89]$_DFF_P_/D; 1 of 21851 endpoints miss

Two more input ends lay within 12 ps (``rast_issue_valid`` to the issue
clock gate at +1.2 ps, ``tile_cmd_valid`` to the skid clock gate at +11.1
ps). The failing path runs from the pin through its input buffer and three
``BUFx2`` slew buffers over a long wire (slews up to 120 ps) into an AO32
before ``main_q[89]``. The flow's ECO had started at -18.4 ps and ended at
+5.0 ps, under its 10 ps margin. Its setup repair found 8 ends under the
margin and took no step on them, and the router's log gave the reason: each
further step gained less than it cost in area by the tool's own balance
(1% of the period worth 2.7% of area at that slack). The flow's own timing
of the input paths also reads about 6 ps above the sign-off's, which refers
the ports to a register at the mean clock arrival.

One attempt was made to close it. The top's ECO let its setup repair spend
more area for time (``set_opt_config -area_per_period 20`` before the repair,
in the range that the tool names). The repair then valued 1% of the period at
14.5% of area and again took no step on the 8 ends, and the ECO ended at
+5.0 ps as before. The change was not kept. The miss stays open: the flow's
repair under the ECO's placement lock finds no step on these input paths, and
the flow times the ports about 6 ps more kindly than the sign-off does.

Sign-off run
------------

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran from a fresh clone beside the
locked files, with ``build`` linked to an empty folder, started at commit
``b22e94b`` at 22:09:55 UTC. The banks' figures from the candidate's figure
checks were committed in ``ae35902`` and pulled into the clone by a
fast-forward after the layout was built and before the bank's sign-off
began. That commit changes ``runs/signoff.csv`` alone, which the build does
not read. The build gave the candidate's bank DEF and LEF byte for byte.
The top's figures were not recorded, because the candidate's top runs read a
bank run without a judged GDS and so left the banks out of the top's power
(16.2 mW); the top's record check compares with release 1.4's figures.

Both bank configurations passed, and their MBIST-mode runs (``power``,
``ir`` and ``lvs``) passed too::

    SIGNOFF PASS lsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsu_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================== ================= =================
Bank                               1.0 GHz           1.1 GHz
================================== ================= =================
Setup / hold                       +22.2 / +5.5 ps   +22.2 / +5.5 ps
Power, functional, SS              42.06 mW          46.11 mW
Static IR, functional (VSS)        0.578%            0.635%
Power, MBIST mode, SS              53.20 mW          59.35 mW
Static IR, MBIST mode (VSS)        0.550%            0.604%
Standard-cell area                 3,336.78 um2      the same
================================== ================= =================

The banks' release runs were started beside it at 22:47 and stopped at
23:45, after their bench check had passed, to give the machine to the
sign-off runs. Release 1.4.1 is not made (Top setup at 1.1 GHz, above).

The project's checks that need no sign-off run were run on the candidate
build, whose final DEFs and LEFs equal the sign-off run's byte for byte::

    ABSTRACT PASS lsu_bank: size, 405 pins in order and their shapes as released
    ABSTRACT PASS caldera_lsu: size, 1911 pins in order and their shapes as released
    SLVT PASS (top 4.8%), XPROP PASS
    MBIST PASS (u_bank2.u_ram5 stuck, MBIST_FAIL_HI 0020, MBIST_CYCLES 2564)
    SCAN PASS (bank 16 chains, top 104 chains, longest 286 flops)
    check-routed-lsu_bank: 42 checks, 0 failed; check-routed-caldera_lsu: 72 checks, 0 failed

The checks that read the sign-off runs of the top (flat timing, input hold,
macro margin, port paths, power breakdown, clock and decap reports) did not
run, since the session ended before the top's sign-off runs did.

The top's two sign-off runs began at 00:04 UTC. When this record was
written they had not ended, and these checks had passed:

- ``caldera_lsu``: lock, placement, size, structure, design, grid,
  crossings, equiv, lvs, macros, rtl, parasitics, electrical, corners,
  slack, coverage, bench, power, routing, ir, gatesim, clocks, exceptions,
  constrained and sdc.
- ``caldera_lsu_1100``: the same, with slack failing on the one end above
  in the functional and the MBIST mode at SS::

    fail setup/func/SS: -0.001002 ns (at least 0), tile_cmd_data[89] to u_tile_port.main_q[89]$_DFF_P_/D; 1 of 21851 endpoints miss
    fail setup/mbist/SS: -0.001002 ns (at least 0), tile_cmd_data[89] to u_tile_port.main_q[89]$_DFF_P_/D; 1 of 21846 endpoints miss

The remaining checks (drc, mutants, levels, goals and record) and the top's
MBIST-mode runs were not seen to end.
