Release 1.3
===========

Release 1.3 adds a 1.1 GHz speed grade (``clk`` at 909 ps) to the 1.0 GHz
grade and signs both off on one layout, built with the 909 ps constraints at
the outlines, pins and pin order of release 1.1.1 (run P15). The function
and the testbench are those of release 1.2, and the sign-off's ``lock``
check holds the testbench and the limits of both grades.

Release run
-----------

The release run used commit ``37426b1``. The checkout was cloned fresh, with
its history, beside the locked files, which were copied in first; its
``build`` was a link to an empty folder, and it stayed at that commit until
the last run ended. The commands were::

    make signoff THREADS=8 SIGNOFF_JOBS=4
    signoff run signoff/lsu_bank.toml --release -j 3 --out build/signoff/lsu_bank_release
    signoff run signoff/lsu_bank_1100.toml --release -j 3 --out build/signoff/lsu_bank_1100_release
    signoff run signoff/caldera_lsu.toml --release -j 3 --out build/signoff/caldera_lsu_release
    signoff run signoff/caldera_lsu_1100.toml --release -j 3 --out build/signoff/caldera_lsu_1100_release

The banks' release runs started once ``make signoff`` had written the
hand-off, and the top's once both bank sign-offs in ``make signoff`` had
their verdicts, since each top configuration reads its grade's bank run.

=================================== ==================== ========================
Step                                Start (UTC)          End (UTC)
=================================== ==================== ========================
``make signoff``                    2026-12-25 05:06:03  07:01:42, exit 0
Release run of ``lsu_bank``         05:18:33             05:51:03, exit 0
Release run of ``lsu_bank_1100``    05:18:33             05:50:50, exit 0
Release runs of both tops, first    05:45:03             07:02:38 and 07:04:15,
                                                         exit 1 (no disk space)
Release run of ``caldera_lsu``      07:13:15             07:52:07, exit 0
Release run of ``caldera_lsu_1100`` 07:13:15             07:52:38, exit 0
=================================== ==================== ========================

The first release runs of both tops ran out of disk space while they copied
the project for their faults: five of the nine faults of each ended with
"No space left on device" in the copy, and every other check passed. Older
build folders on the machine were deleted, and both runs were started again
on the same build and checkout, which had not changed, with 6 cores each.

``make synth handoff`` took 12 min: both levels synthesized, laid out and
written to the hand-off. The final DEFs are the same bytes as those of run
P15's run A (bank ``88a12f7f...``, top ``b78b4271...``), so the figures of
run P15 are those of this release.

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
bank), so PARTIAL is their passing verdict. ``lock`` passed in all four
configurations, and ``record`` compared each with ``runs/signoff.csv`` and
passed (20 items in a bank, 21 at the top). The ``levels`` check of
``caldera_lsu_1100`` read ``build/signoff/lsu_bank_1100/report.json``. The
project's checks passed, among them::

    INPUT HOLD PASS
    FLAT TIMING PASS      (GRADE=1000: func SS setup 37.6 ps, FF hold 5.4 ps)
    FLAT TIMING PASS      (GRADE=1100: func SS setup 5.7 ps, FF hold 5.4 ps)
    MACRO MARGIN PASS     (both grades; 173.5 ps out, 223.5 ps in at 909 ps)
    ABSTRACT PASS lsu_bank: size, 405 pins in order and their shapes as released
    ABSTRACT PASS caldera_lsu: size, 1911 pins in order and their shapes as released
    HANDOFF DOCS PASS
    HANDOFF PASS

The release runs::

    SIGNOFF PASS lsu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS lsu_bank_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS caldera_lsu: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS caldera_lsu_1100: 31 passed; not applicable: frozen, antenna, rebuilt

Each bank release run planted its three faults and each top release run its
nine, among them ``input_hold_bar_above_slack`` and the grade's three flat
timing faults, and every one failed as expected.

Figures
-------

=================================== ==================== ====================
Item                                1.0 GHz              1.1 GHz
=================================== ==================== ====================
Top setup / hold                    +48.7 / +6.8 ps      +1.6 / +6.8 ps
Bank setup / hold                   +44.2 / +5.0 ps      +44.2 / +5.0 ps
Flat setup / hold                   +37.6 / +5.4 ps      +5.7 / +5.4 ps
Input hold at FF, least group       18.1 ps (request)    18.1 ps
Top power, functional / MBIST, SS   185.82 / 216.61 mW   203.77 / 241.24 mW
Bank power, functional / MBIST, SS  41.98 / 53.45 mW     46.04 / 59.56 mW
Top IR, functional / MBIST          1.180% / 1.322%      1.296% / 1.473%
Bank IR, functional / MBIST         0.544% / 0.519%      0.598% / 0.570%
Mutants caught, all / control       30 / 19 top,         the same
                                    29 / 20 bank
Coverage, lines / branches          100% / 100%          100% / 100%
=================================== ==================== ====================

The top's functional power at 1.0 GHz meets its goal of 232.0 mW. Run P15
gives the cells by kind, the threshold mix, the clock figures and the power
by group.

Duplicated code
---------------

The duplicates tool, run against release 1.2's commit, lists one pair that
this release adds: the lines that read the environment at the start of the
input hold check and the port path report. After the release commit, the
reading of the final layout that both had written out became one procedure
that they share (the layout and its figures are unchanged by it). Over the whole tree it lists 124 pairs,
most of them the explicit instances of the banks and the testbench's cases.

CI time
-------

``make ci`` passed with an empty HOME and an empty build folder at commit
``37426b1`` in 11 min 10 s, beside the release run.
