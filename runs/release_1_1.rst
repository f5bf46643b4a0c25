Release 1.1
===========

Release 1.1 keeps the RTL, the outlines and the pins of release 1.0.1 and
rebuilds both levels so that a late logic fix can be made in the metal layers
alone: spare cell clusters, decap fill, scan chains reordered after the clock
tree (clock review, C5) and no second root stage on the spine's tree (clock
review, C7). Run P12 gives the figures before and after each change.

Release run
-----------

The release run used commit ``2cf0503``. The checkout was cloned fresh beside
the locked limits (so that the sign-off's ``lock`` check ran and passed at
both levels), its ``build`` was a link to an empty folder, and it stayed at
that commit until the last run ended. The commands were::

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
``make signoff``                    2026-12-24 10:42:17  2026-12-24 12:33:55,
                                                         exit 0
Release run of ``lsu_bank``         10:55:47             11:22:19, exit 0
Release run of ``caldera_lsu``      11:23:47             12:21:12, exit 0
=================================== ==================== ====================

The last lines of the sign-off runs in ``make signoff``::

    SIGNOFF PASS lsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL lsu_bank_mbist (not signed off): 3 passed; not run: lock, design, bench, ...
    SIGNOFF PASS caldera_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL caldera_lsu_mbist (not signed off): 2 passed; not run: lock, design, bench, ...

The MBIST-mode configurations run ``--only power,ir`` (and ``lvs`` in the
bank), so PARTIAL is their passing verdict. They read 53.47 mW and 0.476% of
drop in the bank and 216.19 mW and 1.322% at the top. The project's checks
ended::

    XPROP PASS
    XPROP PASS
    MBIST PASS
    MBIST PASS
    SLVT PASS
    FLAT TIMING PASS
    paths written to build/checks/caldera_lsu/port_paths_shift_FF.log
    SCAN PASS
    SCAN PASS
    MACRO MARGIN PASS
    DECAP REPORT DONE
    DECAP REPORT DONE
    HANDOFF PASS

with the floorplan checks of both levels, placed and routed, and the cell
and clock reports of both levels passing before them (each ``make`` step of
``make signoff`` ended with exit 0). The release runs ended::

    PASS  faults       3 of 3 items passed, 78 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 3221 s
    PASS  drc          3 of 3 items passed, 3322 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 120 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS caldera_lsu: 31 passed; not applicable: frozen, antenna, rebuilt

The top's DRC ran the deck on 190 of the die's 946 windows and left 170,180
markers unjudged in 16 rules that the sign-off command names as broken by
stock blocks too. Main figures of the release run:

============================================ ============== ==============
Figure                                       ``lsu_bank``   ``caldera_lsu``
============================================ ============== ==============
Setup / hold slack, worst of all modes (ps)  +45.2 / +3.7   +7.4 / +6.9
Flat setup at SS / hold at FF (ps)                          +6.8 / +6.4
Power, functional / MBIST (mW)               56.88 / 53.47  245.42 / 216.19
Static IR drop, functional / MBIST (%)       0.552 / 0.476  1.424 / 1.322
Die area (um2)                               15,922         88,784
Standard-cell area (um2)                     3,298          6,753
Placed cells without decap, tap and filler   18,539         35,203
Spare / tie / hold cells                     208 / 42 / 450 494 / 76 /
                                                            1,662
Decap / filler cells                         23,484 /       55,018 /
                                             11,336         20,626
Mutants caught, all / control                29 / 20        30 / 19
Coverage, lines / branches                   100% / 100%    100% / 100%
SLVT share of cells                          4.5%           1.2%
============================================ ============== ==============

``make signoff`` checks the top's SLVT share, and the bank's was taken with
the same script on the release build afterwards.

Checksums
---------

The release build's files have these SHA-256 sums, which the later metal-only
change holds its rebuilt base and bank to (``flow/release_1_1.sha256`` lists
them all)::

    e27ea2184d2db0af6958569977eeb2a37e1462de9d6b9099aa8dd38e9c0e7730  lsu_bank/final/lsu_bank.gds
    7ff564d9bc16b525013b5c00b60ff55fbb4b7ff4a4650412585c2c7959025afe  lsu_bank/views/lsu_bank.lef
    c9c7e36abb7fa56969206439d7524e581ed92c1b4852535dae357ccd14cb472f  caldera_lsu/final/caldera_lsu.def

A build of the same commit on an earlier machine gave the same three sums.
That build's ``make signoff`` had passed both levels' sign-off and the bank's
release run when its machine was shut down during the top's release run; the
run above was made again from the start.

Earlier attempt
---------------

A first release run at commit ``e2a5813`` was stopped about three minutes in:
the merged GDS carried the time of its writing, so that a rebuilt bank could
not be compared with the release's byte for byte. Commit ``2cf0503`` writes it
without time stamps; two merges of the same layout then gave the same bytes.

Verdicts
--------

Release 1.1 is commit ``2cf0503``. ``make signoff`` ran once, as one command,
from a clean checkout of that commit beside the locked limits into an empty
build folder, and the checkout stayed at that commit until every run had
ended. The release runs of both levels started from the same build once its
layout, and for the top the bank's sign-off, existed.

============================================ ==============================
Run                                          Verdict
============================================ ==============================
Sign-off of ``lsu_bank``                     SIGNOFF PASS, 29 passed
                                             (``lock`` included)
Release run of ``lsu_bank`` (``--release``)  SIGNOFF PASS, 30 passed,
                                             3 release faults caught
Sign-off of ``caldera_lsu``                  SIGNOFF PASS, 30 passed
Release run of ``caldera_lsu``               SIGNOFF PASS, 31 passed,
                                             7 release faults caught
MBIST-mode power and IR, bank / top          power and IR pass in both,
                                             LVS in the bank
The project's 12 own checks                  all pass
The project's 6 layout reports               all pass
Flat timing reports added to the hand-off    pass
============================================ ==============================

The spare cell clusters are fixed in the rows before global placement, the
decap cells fill the free sites ahead of the filler cells, the scan chains
are restitched by clock leaf after the clock tree (review, C5), and the
spine's tree is driven from its entry buffer without a second root stage
(review, C7). ``make signoff`` took 1 h 52 min on 4 threads, with the two
release runs beside it.
