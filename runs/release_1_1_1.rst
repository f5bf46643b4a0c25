Release 1.1.1
=============

Release 1.1.1 adds read bit 3 of MBIST_CTRL, START_IGNORED (Caldera-LSU
interface specification, Ring registers), to the RTL of the ring node and
makes the change in the top's layout in the metal layers alone, on the
routed release 1.1 top, with five spare cells of cluster 20 (run P13). The
bank's layout is release 1.1's, byte for byte.

Release run
-----------

The release run used commit ``836a0ff``. The checkout was cloned fresh, with
its history, beside the locked limits (so that the sign-off's ``lock`` check
ran and passed at both levels), its ``build`` was a link to an empty folder,
and it stayed at that commit until the last run ended. ``make signoff``
rebuilt the release 1.1 base from that release's commit (``git archive`` of
``2cf0503``, laid out by its own make), this build's bank, and the top as the
metal-only ECO stage on the base. The commands were::

    make signoff THREADS=4
    signoff run signoff/lsu_bank.toml --release -j 4 --out build/signoff/lsu_bank_release
    signoff run signoff/caldera_lsu.toml --release -j 4 --out build/signoff/caldera_lsu_release

The bank's release run started once ``make signoff`` had written the
hand-off and begun the bank's sign-off, and the top's once the bank's
sign-off in ``make signoff`` had its verdict, since the top reads that run's
report.

=================================== ==================== ====================
Step                                Start (UTC)          End (UTC)
=================================== ==================== ====================
``make signoff``                    2026-12-24 16:26:56  2026-12-24 18:45:50,
                                                         exit 0
Release run of ``lsu_bank``         16:53:56             17:22:03, exit 0
Release run of ``caldera_lsu``      17:21:26             18:27:35, exit 0
=================================== ==================== ====================

``make synth handoff`` took 27 min: both levels synthesized, the base laid
out from synthesis on in its own folder, this build's bank laid out, the ECO
stage run on the base's top, and the views and hand-off of both levels
written.

The last lines of the sign-off runs in ``make signoff``::

    SIGNOFF PASS lsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL lsu_bank_mbist (not signed off): 3 passed; not run: lock, design, bench, ...
    SIGNOFF PASS caldera_lsu: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PARTIAL caldera_lsu_mbist (not signed off): 2 passed; not run: lock, design, bench, ...

The MBIST-mode configurations run ``--only power,ir`` (and ``lvs`` in the
bank), so PARTIAL is their passing verdict. They read 53.46 mW and 0.475% of
drop in the bank and 216.15 mW and 1.322% at the top (53.47 mW, 0.476%,
216.19 mW and 1.322% in release 1.1: the bench's ``mbist`` run, whose window
they count, changed its ring accesses with the new checks). The project's
checks ended::

    pass  spares used: 5 spares connected by a metal fix: spare_20_sdff_0, spare_20_oai21_0, spare_20_aoi21_0, spare_20_inv_0, spare_20_ao22_0
    XPROP PASS
    XPROP PASS
    mbist: MBIST_FAIL_HI 0000, MBIST_FAIL_LO 0000, MBIST_CYCLES 2564
    MBIST PASS
    mbist: MBIST_FAIL_HI 0020, MBIST_FAIL_LO 0000, MBIST_CYCLES 2564
    MBIST PASS
    SLVT PASS
    FLAT TIMING PASS
    paths written to build/checks/caldera_lsu/port_paths_shift_FF.log
    SCAN PASS
    SCAN PASS
    MACRO MARGIN PASS
    DECAP REPORT DONE
    DECAP REPORT DONE
    RELEASE FILES PASS: 15 files
    timing eco func slow: setup 10.8 ps (total 0.0 ps), hold 20.4 ps (total 0.0 ps)
    timing eco func fast: setup 157.1 ps (total 0.0 ps), hold 8.2 ps (total 0.0 ps)
    ...
    HANDOFF PASS

with the floorplan checks of both levels (the top's placed on the base and
routed on the ECO'd layout, with the five used spares), the cell and clock
reports of both levels and the ECO's mode timing, whose worst slacks on the
base and on the ECO'd top were the same in every mode and corner, passing
too (each ``make`` step of ``make signoff`` ended with exit 0).

The release runs ended::

    PASS  faults       3 of 3 items passed, 72 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       5 of 5 items passed, 149 s
    ...
    PASS  drc          3 of 3 items passed, 3838 s
    PASS  mutants      2 of 2 items passed, 3864 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 100 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS caldera_lsu: 32 passed; not applicable: antenna, rebuilt

The top's nine release faults are release 1.1's seven and two of the
metal-only change: a checksum file with one digit changed
(``release_base_checksum``, caught by ``RELEASE FILES FAIL``) and a used
spare misnamed in the list that the routed floorplan check reads
(``spares_used_misnamed``, caught by ``FAIL  spare outputs``).

Frozen check
------------

The top's ``[frozen]`` check started from the base's routed top DEF, rebuilt
in the same run, and kept ``base_layers``, ``placement``, ``pins``,
``pin_order`` and ``outline`` with no ``except``. Its five items passed with
0 changes each, and its figures were 0 cells added, 0 removed, 0 resized, 0
moved and 18 nets rerouted, as in run P13. ``equiv`` and ``rtl`` passed on
the ECO'd netlist, with ``files.synth`` the top resynthesized from the
changed RTL.

Base and bank
-------------

``make check-release-base`` in ``make signoff`` found all 15 files the same
bytes as the release 1.1 run's (``flow/release_1_1.sha256``)::

    release files: base/build/lsu_bank/final/lsu_bank.gds: same bytes as the release's lsu_bank/final/lsu_bank.gds
    release files: base/build/lsu_bank/views/lsu_bank.lef: same bytes as the release's lsu_bank/views/lsu_bank.lef
    release files: base/build/caldera_lsu/final/caldera_lsu.def: same bytes as the release's caldera_lsu/final/caldera_lsu.def
    release files: base/build/caldera_lsu/final/caldera_lsu.gds: same bytes as the release's caldera_lsu/final/caldera_lsu.gds
    release files: base/build/caldera_lsu/final/caldera_lsu.v: same bytes as the release's caldera_lsu/final/caldera_lsu.v
    release files: lsu_bank/final/lsu_bank.gds: same bytes as the release's lsu_bank/final/lsu_bank.gds
    release files: lsu_bank/views/lsu_bank.lef: same bytes as the release's lsu_bank/views/lsu_bank.lef
    ...
    RELEASE FILES PASS: 15 files

The bank's sign-off therefore stands on the same GDS, abstract, netlist,
Liberty views and SPEF as release 1.1's, and passed again in this run on the
changed RTL (the bench and mutants run the whole design).

The ECO'd top's DEF and GDS have the same SHA-256 sums as those of the build
of run P13 (``80d274ad...`` and ``e8a9f233...``).

Main figures
------------

============================================ ============== ==============
Figure                                       ``lsu_bank``   ``caldera_lsu``
============================================ ============== ==============
Setup / hold slack, worst of all modes (ps)  +45.2 / +3.7   +5.0 / +6.9
Flat setup at SS / hold at FF (ps)                          +5.2 / +6.4
Power, functional / MBIST (mW)               56.88 / 53.46  245.42 / 216.15
Static IR drop, functional / MBIST (%)       0.552 / 0.475  1.424 / 1.322
Die area (um2)                               15,922         88,784
Standard-cell area (um2)                     3,298          6,753
Wire length (um)                             255,970        697,760
Placed cells without decap, tap and filler   18,539         35,203
Spare cells (in use)                         208 (0)        494 (5)
Mutants caught, all / control                29 / 20        30 / 19
Coverage, lines / branches                   100% / 100%    100% / 100%
Bench: MBIST March (cycles) / done (ns)      2,564 / 2,922  2,564 / 2,922
============================================ ============== ==============

The top's worst setup path is still ``rast_release_valid`` into
``u_raster_port.release_quad_q[2]`` in functional and MBIST mode at SS. It
lost 2.5 ps against release 1.1 (7.4 ps) on every input path alike, not on
the change's nets: the sign-off timer counts input budgets from a reference
register at the mean clock arrival, and with the used flip-flop clocked that
register changed (run P13). The worst hold, 6.9 ps at FF, is on a scan
shift path inside ``u_return``, as in release 1.1.

The one surviving mutant of each level is the one that release 1.1 kept:
survivor 17 in the bank (an idle entry's lane mask) and survivor 107 in the
top (the reset of a bank interlock's ``order_ticket_valid``), each with its
reason in the testbench guide (Mutants). No mutant of the new logic
survived.

The top's DRC ran the deck on 190 of the die's 946 windows and left 170,188
markers unjudged in 16 rules that the sign-off command names as broken by
stock blocks too (170,180 in release 1.1).

After the release run
---------------------

These ran on the release build once every release step had ended, with the
checkout still at commit ``836a0ff``; they are no part of the release's
verdicts.

``make report-port-paths PORT_PATHS_MODE=func PORT_PATHS='req_* req_ready
ring_in_* ring_out_* rast_* tile_* ret_*'`` timed every port group's hold at
FF, and the same command on the release 1.1 build gave the release 1.1
figures of the integration guide's table (Caldera-LSU integration guide,
Clocks). The paths are the same in both builds. Every ``clk`` input holds
0.8 ps more (``req_*`` 12.3, ``rast_*`` 16.9, ``tile_*`` 32.8 ps;
``ring_in_*`` 9.5 ps as before), and the outputs moved by -7.5 to +4.3 ps
(``rast_*`` 64.0 to 56.5 ps, ``ret_*`` 62.3 to 58.3, ``tile_*`` 63.2 to
67.5, ``req_ready`` 94.6 to 95.3, ``ring_out_*`` 49.9 as before): the
reference register of the port budgets changed from
``u_return.g_gather[0].gather_q[21]`` to
``u_return.g_queue[3].g_slot[1].entry_q[143]`` at FF, and an output's hold
takes the clock reconvergence credit of the clock path that its register
shares with the reference (16.1 ps before and 7.9 ps after on the
``rast_ticket[4]`` path, whose data arrival stayed 240.8 ps).

The sign-off DRC samples windows of the die. It was run again on other
draws (``signoff run signoff/LEVEL.toml --only drc --seed N``): the bank's
with N = 2 to 6 on 2 cores each, 36 windows a draw, and the top's with N = 2
to 5 on 4 or 5 cores, 190 windows a draw. Every draw passed (``PASS  drc  3
of 3 items``). With the release run's draws they covered 84 of the bank's
171 windows and 386 of the top's 946, counted by the windows' positions in
the clipped GDS files; the markers of rules that stock blocks break too
numbered 17,647 to 18,530 a bank draw and 167,410 to 169,784 a top draw, in
13 rules in the bank and 16 or 17 at the top, and were not judged.

Verdicts
--------

Release 1.1.1 is commit ``836a0ff``. ``make signoff`` ran once, as one
command, from a fresh clone of that commit with its history, beside the
locked limits, into an empty build folder, and the checkout stayed at that
commit until every run had ended. The release runs of both levels started
from the same build once its layout, and for the top the bank's sign-off,
existed.

============================================ ==============================
Run                                          Verdict
============================================ ==============================
Sign-off of ``lsu_bank``                     SIGNOFF PASS, 29 passed
                                             (``lock`` included)
Release run of ``lsu_bank`` (``--release``)  SIGNOFF PASS, 30 passed,
                                             3 release faults caught
Sign-off of ``caldera_lsu``                  SIGNOFF PASS, 31 passed
                                             (``frozen`` included)
Release run of ``caldera_lsu``               SIGNOFF PASS, 32 passed,
                                             9 release faults caught
MBIST-mode power and IR, bank / top          power and IR pass in both,
                                             LVS in the bank
The project's 13 own checks                  all pass
The project's 6 layout reports               all pass
The ECO's timing report                      pass
Flat timing reports added to the hand-off    pass
============================================ ==============================

START_IGNORED was added to the Caldera-LSU interface specification and to the
testbench as well as to the ring node's RTL. The metal-only change rewired
the five spare cells of cluster 20 and changed the pins of 13 nets, and the
router redrew 18. ``make signoff`` took 2 h 19 min on 4 threads, with the two
release runs beside it.

.. image:: ../doc/images/caldera_lsu_eco.png
   :width: 320px
   :alt: The spine around cluster 20 with the five used spare cells and the thirteen nets on their pins

The picture shows 63 x 61 um of the spine around cluster 20 (``make
eco-picture-caldera_lsu``): the five used spares (green), the nets on their
pins alone (yellow) and the other spare cells (cyan). The bank at the left is
``u_bank2``.
