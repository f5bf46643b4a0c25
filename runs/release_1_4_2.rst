Release 1.4.2
=============

Release 1.4.2 mends a defect of release 1.4.1 in the return path (run P19):
after lanes were replayed, or non-uniform PIXEL loads read, in more than one
bank at about the same time, the return path stayed behind the banks while
requests kept arriving, and loads with none of the latency bound's causes
returned after 8 to 10 cycles instead of 7. The serializer now holds return
credits, so every cycle that the return path spends on a woken lane or a
later PIXEL read costs the request port one beat. The top was laid out again
from synthesis; the bank's netlist and layout are those of release 1.4.1.
The outlines, pins, pin order, grades, constraints and flow are those of
release 1.4.1.

Release run
-----------

The release run's verdicts are those of commit ``b2306d7``. The checkout was
cloned fresh at ``dd7f9bc``, with its history, beside the locked files, which
were copied in first; its ``build`` was a link to an empty folder. The
commands were::

    make signoff THREADS=8 SIGNOFF_JOBS=4
    signoff run signoff/lsu_bank.toml --release -j 3 --out build/signoff/lsu_bank_release
    signoff run signoff/lsu_bank_1100.toml --release -j 3 --out build/signoff/lsu_bank_1100_release
    signoff run signoff/caldera_lsu.toml --release -j 3 --out build/signoff/caldera_lsu_release
    signoff run signoff/caldera_lsu_1100.toml --release -j 3 --out build/signoff/caldera_lsu_1100_release

``make signoff`` was first started at 09:32:12 at commit ``dd7f9bc``. It
built both levels from synthesis, wrote the hand-off and began the bank's
sign-off. A run of the ``bench`` and ``record`` checks alone on the same
commit then showed that the ``record`` check fails on the ten figures that
the testbench's return-lag cases print, which ``runs/signoff.csv`` did not
hold yet. That start was stopped a few minutes into the bank's sign-off,
and its verdicts were not kept. Commit ``b2306d7`` adds the ten figures at
each configuration, written by ``signoff run ... --only bench --record``,
and changes no other file. The clone was fast-forwarded to it and ``make
signoff`` started again; every layout stage found its inputs unchanged and
ran no step, and the hand-off was written again at ``b2306d7``. The clone
stayed at that commit until the last run ended.

The banks' release runs started once ``make signoff`` had written the
hand-off, and the top's once both bank sign-offs in ``make signoff`` had
their verdicts, since each top configuration reads its grade's bank run.

=================================== =================== ========================
Step                                Start (UTC)         End (UTC)
=================================== =================== ========================
``make signoff``, stopped           2026-12-26 09:32:12 09:51:38
``make signoff``                    09:51:50            12:01:59, exit 2 (below)
Release run of ``lsu_bank``         09:52:55            10:34:17, exit 0
Release run of ``lsu_bank_1100``    09:52:55            10:35:40, exit 0
Release run of ``caldera_lsu``      10:26:56            11:59:49, exit 0
Release run of ``caldera_lsu_1100`` 10:26:56            11:59:44, exit 0
=================================== =================== ========================

The bank's DEF (``46a98e10...``) is the same bytes as that of release 1.4.1
and run P17, and its LEF (``7ff564d9...``) the same as the one recorded for
release 1.1; the top's DEF is ``84f3c699...``.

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
3,336.8 against 3,423.4 um2, top 6,174.0 against 6,426.2 um2) and the top's
power goal (184.62 against 232.0 mW). The file then held release 1.4.1's
figures of the top, which the top's figures of this layout lie within; the
figure checks of run P19 wrote this layout's figures into it afterwards
(``b703c14``).

``make signoff`` ended with exit 2 on one step: the top's power breakdown
failed its agreement check at both grades, as in releases 1.4 and 1.4.1::

    power breakdown: caldera_lsu SS total 184.96 mW, TT total 188.79 mW, SS Liberty 16.71 mW against the sign-off's 16.37 mW (+2.09%), FAIL
    power breakdown: caldera_lsu SS total 202.78 mW, TT total 207.01 mW, SS Liberty 18.33 mW against the sign-off's 17.95 mW (+2.11%), FAIL

Every other project check passed, among them::

    INPUT HOLD PASS       (request 17.6 ps, raster 17.9, tile 41.9, ring 23.4, scan 18.3 at FF)
    FLAT TIMING PASS      (GRADE=1000: func SS setup 49.0 ps, FF hold 5.8 ps)
    FLAT TIMING PASS      (GRADE=1100: func SS setup 17.1 ps, FF hold 5.8 ps)
    MACRO MARGIN PASS     (both grades; 174.8 ps out, 139.7 ps in at 909 ps)
    ABSTRACT PASS lsu_bank: size, 405 pins in order and their shapes as released
    ABSTRACT PASS caldera_lsu: size, 1911 pins in order and their shapes as released
    SLVT PASS (top 4.4%), SCAN PASS (both levels, longest chain 286), MBIST PASS, XPROP PASS
    floorplan and routed floorplan checks: 42 and 72 checks at each level, 0 failed
    HANDOFF DOCS PASS, HANDOFF PASS (43 files)

The hand-off reports passed this time, since the clone did not move after
the hand-off was written. At 909 ps, 11 setup ends of the top lie within 30
ps in 4 classes, the worst the raster inputs at 17.1 ps (``make
report-timing-classes``).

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
Top setup / hold                   +63.3 / +7.6 ps           +31.3 / +7.6 ps
Bank setup / hold                  +22.2 / +5.5 ps           +22.2 / +5.5 ps
Flat setup / hold                  +49.0 / +5.8 ps           +17.1 / +5.8 ps
Input hold at FF, least group      17.6 ps (request)         17.6 ps
Scan ports in shift mode, FF hold  25.4 ps in, 57.1 ps out   the same
Macro pins, setup margin out / in  265.8 / 230.7 ps          174.8 / 139.7 ps
Top power, functional / MBIST, SS  184.62 / 215.36 mW        202.40 / 240.15 mW
Bank power, functional / MBIST, SS 42.06 / 53.20 mW          46.11 / 59.35 mW
Top IR, functional / MBIST         1.162% / 1.316%           1.275% / 1.468%
Bank IR, functional / MBIST        0.578% / 0.550%           0.635% / 0.604%
Standard-cell area, top / bank     6,174.03 / 3,336.78 um2   the same
Repair buffers, top / bank         5,875 / 2,121             the same
SLVT share, top / bank             4.4% / 19.5%              the same
Mutants caught, all / control      29 / 19 top, 29 / 20 bank the same
Coverage, lines / branches         100% / 100%               100% / 100%
================================== ========================= ==================

The bank's figures are those of release 1.4.1, and the bank's SLVT share is
release 1.4.1's for the same layout; ``check-slvt`` reads the top. The top's
functional power at 1.0 GHz meets its goal of 232.0 mW. The top's surviving
mutants are those of release 1.4.1, bit 7 of bank 2's woken-lane hold and,
among the control mutants, bank 0's interlock reset (Caldera-LSU testbench,
Mutants).

Cells by kind in the top (``make report-cells-caldera_lsu``): 12,052 logic,
10,392 scan flip-flops, 699 clock buffers and gates, 1,157 hold buffers,
1,906 port buffers, 5,875 repair buffers, 277 repair logic cells and 570
spare and tie cells, 32,928 standard cells in all (run P19, Layout).

Port figures
------------

On a copy of the release build, with the checkout at ``b2306d7``'s RTL and
scripts, ``make report-port-paths PORT_PATHS_MODE=func PORT_PATHS='req_*
req_ready ring_in_* ring_out_* rast_* tile_* ret_* scan_in* scan_out*'`` and
``make report-clock-caldera_lsu`` gave the hold margins and clock arrivals of
the integration guide (Caldera-LSU integration guide, Clocks). They are no
part of the release's verdicts.

Duplicated code
---------------

``duplicates --change --base 3ab7e0a`` lists one pair of the same shape
that this release adds: the declarations and the latency reading of the
return-lag cases' judging loop in the testbench against the reference
model's ``judge_latency``. Each loop judges other loads and reports other
figures, and they were left as they are.

CI time
-------

``.ci/run`` passed with an empty HOME and an empty build folder in a fresh
clone of ``b703c14`` (the release commit, the top's recorded figures and its
pictures) in 17 min 24 s, after the release run had ended. The commits after
it change run records and documents alone.
