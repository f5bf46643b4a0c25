Release 1.4.1
=============

Release 1.4.1 mends two defects of release 1.4 at the ports (run P17): an
MBIST start no longer waits for an accepted raster issue that only a release
can move, and a lane woken by a release costs its bank one cycle. Both
levels were laid out again from synthesis, and the top's ECO takes late
clock-gate enables to LVT cells and sizes up the buffers of late paths, with
20 ps in hand on paths from the inputs (run P18). The outlines, pins, pin
order, grades and constraints are those of release 1.4.

Release run
-----------

The release run used commit ``6997542``. The checkout was cloned fresh, with
its history, beside the locked files, which were copied in first; its
``build`` was a link to an empty folder. The top's figures from the figure
checks of run P18 were committed in ``2714b8a`` and pulled into the clone by
a fast-forward after the layout was built and before the top's sign-off
began. That commit changes ``runs/signoff.csv``, ``runs/runs.csv``, run
P18's record and two pictures, none of which the build or the sign-off's
checks other than ``record`` read. The commands were::

    make signoff THREADS=8 SIGNOFF_JOBS=4
    signoff run signoff/lsu_bank.toml --release -j 3 --out build/signoff/lsu_bank_release
    signoff run signoff/lsu_bank_1100.toml --release -j 3 --out build/signoff/lsu_bank_1100_release
    signoff run signoff/caldera_lsu.toml --release -j 3 --out build/signoff/caldera_lsu_release
    signoff run signoff/caldera_lsu_1100.toml --release -j 3 --out build/signoff/caldera_lsu_1100_release

The banks' release runs started once ``make signoff`` had written the
hand-off, and the top's once both bank sign-offs in ``make signoff`` had
their verdicts, since each top configuration reads its grade's bank run.

=================================== =================== ========================
Step                                Start (UTC)         End (UTC)
=================================== =================== ========================
``make signoff``                    2026-12-26 02:57:37 06:46:06, exit 2 (below)
Release run of ``lsu_bank``         03:33:43            04:38:54, exit 0
Release run of ``lsu_bank_1100``    03:33:43            04:31:32, exit 0
Release run of ``caldera_lsu``      04:29:08            06:50:05, exit 0
Release run of ``caldera_lsu_1100`` 04:29:08            06:48:51, exit 0
=================================== =================== ========================

The final DEFs are the same bytes as those of run P18's candidate build
(top ``a08774a4...``) and of run P17's (bank ``46a98e10...``), and the
bank's LEF equals run P17's.

The last lines of the sign-off runs in ``make signoff``::

    SIGNOFF PASS lsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsu_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL lsu_bank_mbist (not signed off): 3 passed; not run: lock, design, bench, ...
    SIGNOFF PARTIAL lsu_bank_1100_mbist (not signed off): 3 passed; not run: lock, design, bench, ...
    SIGNOFF PASS caldera_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS caldera_lsu_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL caldera_lsu_mbist (not signed off): 2 passed; not run: lock, design, bench, ...
    SIGNOFF PARTIAL caldera_lsu_1100_mbist (not signed off): 2 passed; not run: lock, design, bench, ...

The MBIST-mode configurations run ``--only power,ir`` (and ``lvs`` in the
bank), so PARTIAL is their passing verdict.

``lock`` passed in all four configurations, ``record`` compared each with
``runs/signoff.csv`` and passed, and ``goals`` held the cell-area goals (bank
3,336.78 against 3,423.4 um2, top 6,201.85 against 6,426.2 um2).

``make signoff`` ended with exit 2 on two steps. The top's power breakdown
failed its agreement check at both grades, as in release 1.4::

    power breakdown: caldera_lsu SS total 184.82 mW, TT total 188.59 mW, SS Liberty 16.57 mW against the sign-off's 16.24 mW (+2.06%), FAIL
    power breakdown: caldera_lsu SS total 202.63 mW, TT total 206.79 mW, SS Liberty 18.17 mW against the sign-off's 17.80 mW (+2.07%), FAIL

The hand-off reports stopped with::

    handoff: the hand-off was written at 699754212782 with 0 paths changed, the checkout differs now, run make handoff again
    HANDOFF FAIL

since the clone had moved to ``2714b8a`` after the hand-off was written.
Once the release runs had ended, ``make handoff handoff-reports`` on the
same build at ``2714b8a`` ran no layout step, wrote the hand-off again (43
files) and passed (``HANDOFF PASS``, 06:50:51). Every other project check
passed, among them::

    INPUT HOLD PASS       (request 18.3 ps, raster 16.9, tile 23.8, ring 26.3, scan 22.3 at FF)
    FLAT TIMING PASS      (GRADE=1000: func SS setup 40.3 ps, FF hold 5.8 ps)
    FLAT TIMING PASS      (GRADE=1100: func SS setup 8.4 ps, FF hold 5.8 ps)
    MACRO MARGIN PASS     (both grades; 174.8 ps out, 139.7 ps in at 909 ps)
    ABSTRACT PASS lsu_bank: size, 405 pins in order and their shapes as released
    ABSTRACT PASS caldera_lsu: size, 1911 pins in order and their shapes as released
    SLVT PASS, SCAN PASS (both levels), MBIST PASS, XPROP PASS
    HANDOFF DOCS PASS

At 909 ps, 45 setup ends of the top lie within 30 ps in 5 classes, the
worst the raster inputs at 8.4 ps (``make report-timing-classes``).

The release runs::

    SIGNOFF PASS lsu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS lsu_bank_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS caldera_lsu: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS caldera_lsu_1100: 31 passed; not applicable: frozen, antenna, rebuilt

Each bank release run planted its three faults and each top release run its
nine, and every one failed as expected.

Figures
-------

================================== ========================= ==================
Item                               1.0 GHz                   1.1 GHz
================================== ========================= ==================
Top setup / hold                   +47.8 / +5.1 ps           +16.0 / +5.1 ps
Bank setup / hold                  +22.2 / +5.5 ps           +22.2 / +5.5 ps
Flat setup / hold                  +40.3 / +5.8 ps           +8.4 / +5.8 ps
Input hold at FF, least group      16.9 ps (raster)          16.9 ps
Macro pins, setup margin out / in  265.8 / 230.7 ps          174.8 / 139.7 ps
Top power, functional / MBIST, SS  184.49 / 215.23 mW        202.26 / 240.02 mW
Bank power, functional / MBIST, SS 42.06 / 53.20 mW          46.11 / 59.35 mW
Top IR, functional / MBIST         1.170% / 1.316%           1.284% / 1.468%
Bank IR, functional / MBIST        0.578% / 0.550%           0.635% / 0.604%
Standard-cell area, top / bank     6,201.85 / 3,336.78 um2   the same
Repair buffers, top / bank         5,632 / 2,121             the same
SLVT share, top / bank             4.8% / 19.5%              the same
Mutants caught, all / control      29 / 19 top, 29 / 20 bank the same
Coverage, lines / branches         100% / 100%               100% / 100%
================================== ========================= ==================

The top's functional power at 1.0 GHz meets its goal of 232.0 mW. The top's
surviving mutants are bit 7 of bank 2's woken-lane hold and, among the
control mutants, bank 0's interlock reset; the testbench guide argues both
(Caldera-LSU testbench, Mutants).

Cells by kind in the top (``make report-cells-caldera_lsu``): 12,013 logic,
10,381 scan flip-flops, 708 clock buffers and gates, 1,508 hold buffers,
1,907 port buffers, 5,632 repair buffers, 74 repair logic cells and 570
spare and tie cells, 32,793 standard cells in all. The bank's are those of
run P17 (Layout).

CI time
-------

``.ci/run`` passed with an empty HOME and an empty build folder in a fresh
clone of ``7c707d4`` (this record's first commit) in 22 min 51 s, after the
release run had ended.
