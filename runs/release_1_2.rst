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

