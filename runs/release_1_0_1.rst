Release 1.0.1
=============

Release 1.0.1 keeps the RTL and the floorplans of release 1.0 and closes four
items that release left open: the ring chain's scan ports had no hold check,
no project step failed on a misread SPEF, the testbench left survivors and an
excluded branch and ran a short workload, and the bank's outline followed the
netlist on every run.

Ring chain scan ports
---------------------

``scan_in[103]`` and ``scan_out[103]`` end the chain of the 107 ``ring_clk``
flip-flops, but their delays were set against ``clk``. The crossing
constraints cut hold between the two clocks, so neither end had a hold check
in any mode. The port budgets now time these two ports against ``ring_clk``
in every mode and the other 206 scan ports against ``clk``. The flow's hold
repair sees the two paths as well, so the top was rebuilt. The bank's
constraints did not change and its layout was rebuilt byte for byte (DEF,
netlist, abstract, Liberty views and SPEF; the GDS differs only in its time
stamps).

``make report-port-paths`` (levels timed with the banks' views, as sign-off
times them) and the flat check gave these slacks in shift mode::

    port paths: caldera_lsu shift FF scan_in[103] hold slack 18.6 ps, from scan_in[103] to u_ring_reset_sync.u_sync.meta_q$_DFF_P_/SI
    port paths: caldera_lsu shift FF scan_out[103] hold slack 67.7 ps, from u_reg_ring.in_data_q[10]$_DFF_P_/QN to scan_out[103]
    flat timing: port scan_in[103] hold slack 18.6 ps, from scan_in[103] to u_ring_reset_sync.u_sync.meta_q$_DFF_P_/SI
    flat timing: port scan_out[103] hold slack 67.7 ps, from u_reg_ring.in_data_q[10]$_DFF_P_/QN to scan_out[103]

============================= ================ ================ ================
Shift mode, hold (ps)         Release 1.0, FF  Rebuilt top, FF  Rebuilt top, SS
============================= ================ ================ ================
From ``scan_in[103]``         7.0              18.6             51.7
To ``scan_out[103]``          68.0             67.7             154.6
============================= ================ ================ ================

The release 1.0 column times the release 1.0 layout with the new
constraints, at the block and flat alike. Its flow never saw these paths,
and the input end held by 7.0 ps after the 8 ps hold uncertainty without any
repair. The rebuilt top's flow, which now sees the path, gives 18.6 ps.
The sign-off crossings check then failed its entry for the ring chain's scan
output ("matches no crossing"), because that path now stays in ``ring_clk``.
The entry was dropped, and the check passes 9 of 9.

Rebuilt top
-----------

The new constraints reach the placer (timing-driven) and every repair, so the
rebuilt top differs from release 1.0 beyond the two ports. Its tree came out
with more buffers and gate copies, the spine's registers about 10 ps later
and the banks' registers ahead of them instead of behind. Sign-off's clock
checks pass on it. The figures below were taken by
``scripts/clock_figures.tcl`` and ``make report-port-paths`` on the release
1.0 layout (rebuilt from commit ``a9a47f2``) and on the release 1.0.1 layout,
which the release build gave again byte for byte (final DEF, netlist, SPEF
and views).

=============================================== ============== ==============
Figure                                          Release 1.0    Release 1.0.1
=============================================== ============== ==============
Spine registers behind ``clk``, SS (ps)         324.2 to 342.3 336.1 to 354.3
Spine mean, SS / FF (ps)                        333.3 / 194.0  343.4 / 200.9
Bank pins, SS (ps)                              142.5 to 147.6 141.1 to 144.3
Bank registers against the spine's mean, SS     -1.2 to +3.9   -12.7 to -9.5
(ps)
Same at FF (ps)                                 +4.7 to +8.4   -3.6 to -0.3
Top cells / hold buffers                        35,185 / 2,485 35,597 / 2,617
Top clock buffers / clock gates                 405 / 298      504 / 311
Input hold at FF, ``req_*`` / ``ring_in_*``     13.2 / 10.0    11.1 / 11.2
(ps)
Input hold at FF, ``rast_*`` / ``tile_*`` (ps)  15.6 / 23.5    12.5 / 19.9
Sign-off setup / hold, top (ps)                 +21.3 / +6.0   +42.4 / +4.8
=============================================== ============== ==============

Parasitics
----------

The clock review (C1) found that the sign-off timer had read two clock nets
named after their buffers as those buffers' pins (``STA-1652``). The layout
tool reads such a net by its pins, right and without a warning, so a check
on the warning alone cannot see the fault in the project's own steps. Every
step that reads a SPEF now stops on ``STA-1652``, on any net that carries the
full name of a cell, and (where the step times the whole level) on any driver
with a load and no parasitics. Each stop was seen to fail on a copy of the
bank's routed netlist and SPEF:

============================================ ============== ======================================
Bad input                                    Timer          Result
============================================ ============== ======================================
``u_ram0.u_macro_clock_buffer_out`` renamed  layout tool    fails, 1 net carries a cell's name;
to its buffer's name                                        read right, no warning
The same                                     OpenSTA        fails, 3 ``1652`` warnings; 2 drivers
                                                            left without parasitics
That net's section deleted from the SPEF     layout tool    fails, 1 driver with a load has no
                                                            parasitics
============================================ ============== ======================================

The old naming of the spine's entry net is planted at the top as the release
fault ``flat_net_named_as_driver``.

Testbench
---------

The macro model of the RTL bench can now hold one data bit stuck for one
macro over a time window, and the ``mbist`` run holds bit 9 of bank 0's
macro 6 over its second March. The bench checks that only that macro's flag
is set, that MBIST_CTRL reports the failure, that the next start clears the
flags while the March runs, and that the March after it ends clean. The
coverage exclusion of the collar's mismatch branch was dropped at both
levels. The ``workload`` run issues 256 covered quads and then 20,480
fragment quads (13,991 loads, 4,491 per-sample stores and 1,998 PIXEL stores,
1,463 of them expanding), and runs 22,180 cycles against 1,826 before.
Directed checks in the ``order`` and ``ring`` runs catch six of the ten
mutants that survived release 1.0. Details and the remaining survivors are
in the testbench guide (Mutants).

Bank outline
------------

The bank's settings hold the core of RTL freeze, 85.590 x 186.030 um
(15,922 um2). The floorplan step measures the netlist and stops when it no
longer fits at 54%. The frozen netlist needs 85.573 um. With the width set to
85.536 um, the width that the floorplan document gave for an earlier netlist,
the step stopped::

    Error: run.tcl, 16 floorplan: the netlist needs 85.573 um at 54% utilization, more than the core's width of 85.536 um fixed at RTL freeze

Release run
-----------

The release run used commit ``f7c9189``. The checkout was cloned fresh beside
the locked limits (so that the sign-off's ``lock`` check ran and passed at
both levels), its ``build`` was a link to an empty folder, and it stayed at
that commit until the last run ended. The commands were::

    make signoff THREADS=4
    signoff run signoff/lsu_bank.toml --release -j 4 --out build/signoff/lsu_bank_release
    signoff run signoff/caldera_lsu.toml --release -j 4 --out build/signoff/caldera_lsu_release

The bank's release run started once ``make signoff`` had written the
hand-off (``HANDOFF PASS``), and the top's once the bank's sign-off in
``make signoff`` had its verdict, since the top reads that run's report.

=================================== ==================== ====================
Step                                Start (UTC)          End (UTC)
=================================== ==================== ====================
``make signoff``                    2026-12-24 03:07:21  2026-12-24 04:56:20,
                                                         exit 0
Release run of ``lsu_bank``         03:18:21             03:42:17, exit 0
Release run of ``caldera_lsu``      03:40:29             04:39:08, exit 0
=================================== ==================== ====================

The last lines of the sign-off runs in ``make signoff``::

    SIGNOFF PASS lsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL lsu_bank_mbist (not signed off): 3 passed; not run: lock, design, bench, ...
    SIGNOFF PASS caldera_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL caldera_lsu_mbist (not signed off): 2 passed; not run: lock, design, bench, ...

The MBIST-mode configurations run ``--only power,ir`` (and ``lvs`` in the
bank), so PARTIAL is their passing verdict. They read 53.67 mW and 0.493% of
drop in the bank and 217.26 mW and 1.327% at the top. The project's checks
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
    HANDOFF PASS

and the release runs::

    PASS  faults       3 of 3 items passed, 66 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  drc          3 of 3 items passed, 3261 s
    PASS  mutants      2 of 2 items passed, 3379 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 136 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS caldera_lsu: 31 passed; not applicable: frozen, antenna, rebuilt

The top's faults include ``flat_net_named_as_driver``, caught by its message
"nets carry the name of a cell". Main figures of the release run:

============================================ ============== ==============
Figure                                       ``lsu_bank``   ``caldera_lsu``
============================================ ============== ==============
Setup / hold slack, worst of all modes (ps)  +46.7 / +5.0   +42.4 / +4.8
Flat setup at SS / hold at FF (ps)                          +35.7 / +5.2
Power, functional / MBIST (mW)               57.16 / 53.67  246.76 / 217.26
Static IR drop, functional / MBIST (%)       0.534 / 0.493  1.431 / 1.327
Die area (um2)                               15,922         88,784
Standard-cell area (um2)                     3,311          6,724
Mutants caught, all / control                29 / 20        30 / 19
Coverage, lines / branches                   100% / 100%    100% / 100%
SLVT share of cells                          10.0%          1.0%
============================================ ============== ==============

``make signoff`` checks the top's SLVT share, and the bank's was taken with
the same script on the release build afterwards. The functional power and IR
drop rose from release 1.0 (55.7 and 236.8 mW)
because the activity now comes from the 22,180-cycle workload.

An earlier attempt at commit ``026e5f1`` (started 02:24:56) passed the bank's
sign-off and release runs but failed the bank's MBIST-mode configuration:
the configurations named the ``mbist`` run with its window as
``4000:6700``, and the sign-off command names runs with ``:`` written ``_``.
The name was corrected at ``f7c9189``, both configurations were run on the
same layout and passed, and the release run was started again from a fresh
checkout. ``make ci`` at ``026e5f1`` took 10 min 56 s from an empty build
folder and an empty ``HOME``, beside the first attempt's layout build.

Verdicts
--------

Release 1.0.1 is commit ``f7c9189``. ``make signoff`` ran once, as one
command, from a clean checkout of that commit beside the locked limits into
an empty build folder, and the checkout stayed at that commit until every run
had ended. The release runs of both levels started from the same build once
its layout, and for the top the bank's sign-off, existed.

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
Flat timing reports added to the hand-off    pass
============================================ ==============================

Release 1.0.1 changes no RTL, floorplan, pin or bank layout of release 1.0,
and it gives each area column of the run table one meaning. ``make signoff``
took 1 h 49 min on 4 threads, with the two release runs beside it.
