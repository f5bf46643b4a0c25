Release 1.2
===========

Release 1.2 rebuilds both levels from the RTL for lower power at the
outlines, pins and pin order of release 1.1.1, with clock gates in front of
the tile macros and on the raster port's quad and cover registers (run P14).
The function and the testbench are those of release 1.1.1, and the
sign-off's ``lock`` check holds the testbench.

Release run
-----------

The release run used commit ``4e5e2b1``. The checkout was cloned fresh, with
its history, beside the locked limits, its ``build`` was a link to an empty
folder, and it stayed at that commit until the last run ended. The commands
were::

    make signoff THREADS=8
    signoff run signoff/lsu_bank.toml --release -j 4 --out build/signoff/lsu_bank_release
    signoff run signoff/caldera_lsu.toml --release -j 4 --out build/signoff/caldera_lsu_release

The bank's release run started once ``make signoff`` had written the
hand-off, and the top's once the bank's sign-off in ``make signoff`` had its
verdict, since the top reads that run's report.

=================================== ==================== ====================
Step                                Start (UTC)          End (UTC)
=================================== ==================== ====================
``make signoff``                    2026-12-25 01:09:30  02:33:15, exit 0
Release run of ``lsu_bank``         01:24:30             01:56:46, exit 0
Release run of ``caldera_lsu``      01:40:30             02:45:45, exit 0
=================================== ==================== ====================

``make synth handoff`` took about 14 min: both levels synthesized, laid out
and written to the hand-off. The final DEFs and the bank's netlist are the
same bytes as those of the build of run P14 (bank DEF ``486605d6...``, top
DEF ``3b5f9a98...``), so the figures of run P14 are those of this release.

A first attempt at commit ``dca8450`` stopped in ``make synth handoff``
after 14 min: the hand-off document check looked for exactly one instance in
``tile_ram``, which now holds the macro's clock gate too. Commit ``4e5e2b1``
fixes the check, and the run above started again from a fresh clone and an
empty build folder. The layout of the first attempt had the same DEF and
netlist bytes as the build of run P14.

The last lines of the sign-off runs in ``make signoff``::

    SIGNOFF PASS lsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL lsu_bank_mbist (not signed off): 3 passed; not run: lock, design, bench, ...
    SIGNOFF PASS caldera_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL caldera_lsu_mbist (not signed off): 2 passed; not run: lock, design, bench, ...

The MBIST-mode configurations run ``--only power,ir`` (and ``lvs`` in the
bank), so PARTIAL is their passing verdict. The ``record`` check compared
each level's figures with ``runs/signoff.csv`` and passed (20 items in the
bank, 21 at the top). The project's 14 checks and 8 layout reports
passed, among them::

    ABSTRACT PASS lsu_bank: size, 405 pins in order and their shapes as released
    ABSTRACT PASS caldera_lsu: size, 1911 pins in order and their shapes as released
    power breakdown: lsu_bank SS total 41.75 mW, TT total 43.19 mW, SS Liberty 13.75 mW against the sign-off's 13.65 mW (+0.70%)
    power breakdown: caldera_lsu SS total 184.37 mW, TT total 188.61 mW, SS Liberty 17.75 mW against the sign-off's 17.45 mW (+1.72%)
    macro margin: worst setup slack in of the macros 187.9 ps
    FLAT TIMING PASS
    HANDOFF PASS

The release runs beside it ended::

    SIGNOFF PASS lsu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS caldera_lsu: 31 passed; not applicable: frozen, antenna, rebuilt

The bank's release run planted its 3 faults and caught each; the top's
planted its 8 and caught each, the new ``abstract_pin_moved`` among them.

Figures
-------

============================================ =============== ===============
Figure                                       Release 1.1.1   Release 1.2
============================================ =============== ===============
Top functional power, SS (mW), goal 232.0    245.42          184.07
Bank functional power, SS (mW)               56.88           41.65
Top / bank power, MBIST mode (mW)            216.15 / 53.46  215.88 / 53.23
Top / bank power at TT, breakdown (mW)       255.79 / 58.29  194.77 / 43.19
Spine / bank Liberty leakage, SS (mW)        0.209 / 1.177   0.220 / 1.192
Top setup / hold, all modes (ps)             +5.0 / +6.9     +17.2 / +2.1
Bank setup / hold, all modes (ps)            +45.2 / +3.7    +17.8 / +5.1
Flat setup / hold, all modes (ps)            +5.2 / +6.4     +12.2 / +6.0
Static IR, top, functional / MBIST (%)       1.424 / 1.322   1.293 / 1.317
Static IR, bank, functional / MBIST (%)      0.552 / 0.475   0.516 / 0.472
Macro margin, in / out (ps)                  182.3 / 210.5   187.9 / 259.6
Outline, bank / top (um2)                    15,922 / 88,784 15,922 / 88,784
Standard cells, four banks and the top       109,359         113,041
============================================ =============== ===============

The top's TT figure counts each bank at its own TT breakdown. MBIST mode
enables every macro in every March cycle, so its power barely falls. The
pictures in ``doc/images`` are drawn from this layout.

What was not run: the sign-off DRC on other draws of its windows, and any
ATPG run.

Verdicts
--------

Release 1.2 is commit ``4e5e2b1``. ``make signoff`` ran once, as one command,
from a fresh clone of that commit with its history, beside the locked limits,
into an empty build folder, and the checkout stayed at that commit until
every run had ended. The release runs of both levels started from the same
build once its layout, and for the top the bank's sign-off, existed.

============================================ ==============================
Run                                          Verdict
============================================ ==============================
Sign-off of ``lsu_bank``                     SIGNOFF PASS, 29 passed
                                             (``lock`` and ``record``
                                             included)
Release run of ``lsu_bank`` (``--release``)  SIGNOFF PASS, 30 passed,
                                             3 release faults caught
Sign-off of ``caldera_lsu``                  SIGNOFF PASS, 30 passed
                                             (``goals`` with power at
                                             most 232.0 mW included)
Release run of ``caldera_lsu``               SIGNOFF PASS, 31 passed,
                                             8 release faults caught
MBIST-mode power and IR, bank / top          power and IR pass in both,
                                             LVS in the bank
The project's 14 own checks                  all pass
The project's 8 layout reports               all pass
Flat timing reports added to the hand-off    pass
============================================ ==============================

The top's functional power at SS fell from 245.4 to 184.1 mW against the goal
of at most 232.0 mW, and a bank's from 56.9 to 41.7 mW, mostly through the
clock gate in front of each tile macro. The macro's Liberty view charges
1.345 pJ on every clock edge, and the workload enables a macro in only 16 to
60% of the cycles. With the raster port's quad and cover registers behind
clock gates, the hold delay of the raster inputs no longer sits on the
release valid's setup path (5.0 ps at sign-off in release 1.1.1). The top's
worst setup is now +17.2 ps, on a return-assembly path. The sign-off's
``[frozen]`` check and the rebuild of the release 1.1 base have left ``make
signoff``, and ``check-abstract`` holds both abstracts to release 1.1.1's
instead. The metal-only ECO stage on the release 1.1 base stays in the flow
(``TOP_FROM_BASE=1``), but the RTL of release 1.2 differs from that base by
more than its spare cells can make. The flip-flop of START_IGNORED is on a
scan chain.

``make signoff`` took 1 h 24 min on 8 threads, with the two release runs
beside it, most of it in the sign-off's DRC, mutant and gate-level checks.
``make synth handoff`` took 14 min of it.

.. image:: ../doc/images/lsu_bank_routed.png
   :width: 160px
   :alt: Routed lsu_bank of release 1.2: eight macros in two columns, logic in the strip and the channel

Targets
-------

The targets as they stood at release, with the run that gave each figure:

.. csv-table::
   :header-rows: 1
   :widths: 30 16 30 24

   Target, Limit, Measured, Run
   "Conflict-free quads per 1,000 cycles", at least 1000, "1000, in a run of 20,480 quads", testbench ``workload``
   Uncontended load latency (cycles), at most 8, 7, testbench ``workload``
   MBIST March C- on all 32 macros (cycles), at most 2999, 2564, testbench ``mbist``
   MBIST pass and fail in netlist simulation, shown, pass; a stuck cell in macro 21 sets only its bit, check-mbist-gates
   MBIST failure report and clearing on RTL and netlists, shown, "a stuck bit in macro 0 sets only its flag, the next start clears it", testbench ``mbist``
   "Setup / hold, every mode, SS, TT and FF, extracted, bank", at least 0, +17.8 ps / +5.1 ps, sign-off of lsu_bank
   "Setup / hold, top with bank views", at least 0, +17.2 ps / +2.1 ps, sign-off of caldera_lsu
   "Flat setup / hold across both levels, every mode, no register unclocked", at least 0, +12.2 ps / +6.0 ps, check-flat-timing
   "Hold at the ring chain's scan ports, shift mode, FF", at least 0, "19.5 ps in, 57.9 ps out", "check-flat-timing, report-port-paths"
   Functional setup margin at every macro pin, at least 40 ps, "187.9 ps in, 259.6 ps out", check-macro-margin
   "Static IR, bank, functional / MBIST", at most 1.0%, 0.516% / 0.472%, "sign-off of lsu_bank, and its MBIST-mode configuration"
   "Static IR, top, functional / MBIST", at most 2.0%, 1.293% / 1.317%, "sign-off of caldera_lsu, and its MBIST-mode configuration"
   "Power, top, functional, SS", at most 232.0 mW (goal), 184.1 mW (245.4 in release 1.1.1), sign-off goal of caldera_lsu
   "Power, bank, functional, SS", below 56.9 mW, 41.7 mW, sign-off of lsu_bank
   "Power, bank / top, MBIST", estimate, 53.2 mW / 215.9 mW, MBIST-mode configurations
   "Outline, bank / top", "at most 15,930 / 88,800 um2", "15,922 / 88,784 um2", sign-off goals
   SLVT share of cells, at most 35%, "3.4% bank, 1.9% top", "check-slvt, layout report"
   Scan chains, at most 300, "at most 286 flip-flops, 16 a bank, 104 at the top", "check-scan-shift, floorplan check"
   "Coverage, lines / branches", at least 90%, "100% / 100%, no exclusion in the bank", "sign-off, both levels"
   "Mutants caught, all / control", 26 of 30 / 14 of 20, "30 / 19 (top), 29 / 20 (bank)", "sign-off, both levels"
   "Outline, pins and pin order against release 1.1.1", same, same at both levels, check-abstract
   DRC and LVS, clean, clean at both levels, "sign-off, both levels"

Figures that involve the SRAM rest on its typical-only Liberty view and are
estimates. The bank's core is 85.6 x 186.0 um and the die 211.2 x 420.4 um.

Cells
-----

The four banks and the top place 113,041 cells against the planned 112,000
(109,359 in release 1.1.1), counted without decap, tap and filler cells.

=================================== ================= =================
Cells                               A bank            Top
=================================== ================= =================
Without decap, tap and filler       18,795            37,861
Spare cells (clusters)              208 (16)          494 (38)
Tie cells (in spare clusters)       50 (32)           76 (76)
Hold buffers (release 1.1.1)        537 (450)         687 (1,662)
Repair buffers (release 1.1.1)      1,789 (1,945)     12,443 (8,532)
Decap cells                         23,086            56,447
Filler cells                        11,309            23,969
=================================== ================= =================

The spare cells are placed by the floorplan's plan (Caldera-LSU floorplan,
Spare cells), and every one is free. Two kinds of cell output drive nothing:
the spare cells' outputs, which stay open until a metal-only fix connects
them, and the unused carry outputs of full adders, which are inherent to the
cell. The sign-off structure check passes on both without an allowance.

Clock
-----

Both levels keep the clock distribution of run P11 (Caldera-LSU floorplan,
Top clock trees). The clock pin sits in the channel between the west banks,
every clock buffer is LVT, the tree builder copies clock gates among their
registers, and hold is repaired only at ends that miss the margin. Every tile
macro now has a clock gate of its own, so the bank's tree reaches the macros
as it reaches the registers' gates. The spine's registers lie 331.4 ps behind
the clock pin at SS on average (193.3 ps at FF), and the banks' registers
11.0 to 23.3 ps ahead of them at SS.

Sign-off DRC
------------

The sign-off DRC ran the kit's deck on a sample of windows: 36 of the bank's
171 and 190 of the top's 946, with the SRAM macros as black boxes (their LEF
pins alone). It left unjudged the markers of rules that stock blocks break
too, 18,966 in 13 rules in the bank and 167,602 in 16 at the top. No run of
the deck over every window is recorded.

Duplicated code
---------------

The duplicates tool lists these pairs of the same shape, which are kept:

- the buffer-and-net creation shared by two procedures of the clock scripts
- two directed test cases of the testbench
- the explicit instance blocks of the four banks and of the eight macros and
  collars, which keep the names of the macro-to-BIST map
- the port maps shared by two of the project's own testbenches
- the skid registers of the request intake and the tile port
- the settings read by the port path report and the flat timing check
- the file digest of the release-files check and of the hand-off collector
- the pin moves of the two groups of spare cells in the metal-only change
- the start of a March in the testbench's quiet MBIST run and its end sweep

Release 1.2 adds three pairs: the session set-up of the power breakdown and
of the port path report, the verdict lines of the abstract check and of the
release-files check, and the naming rules of the power breakdown and of the
placed-cell report.

CI time
-------

``make ci`` on this machine, each from an empty build folder and an empty
``HOME``. It runs three jobs of four threads at once, and the top's mutant
check takes most of the time.

========= ============ ==============================================
Commit    Time         Beside it
========= ============ ==============================================
026e5f1   10 min 56 s  a release run's layout build
854203a   12 min 4 s   nothing
599dc7f   17 min 54 s  a sign-off run of the top on eight threads
1a9fee9   12 min 51 s  nothing
2b632af   14 min 11 s  a sign-off run of the bank on four threads
a25f690   11 min 33 s  a release run's layout build
========= ============ ==============================================
