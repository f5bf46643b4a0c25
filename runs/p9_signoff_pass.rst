P9: sign-off of both levels
===========================

After the fixes of run P8, both levels were rebuilt from the synthesized
netlists in an empty build folder at commit ``cbfcdd4`` and judged by a whole
sign-off run each, with ``--record``, the bank first. Both runs passed::

    SIGNOFF PASS lsu_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS caldera_lsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures are in ``runs/signoff.csv``. With that file committed, ``make
signoff`` was then run from a clean checkout of the same commit into an empty
build folder. It rebuilt both levels from synthesis, and gave the same
verdicts with the record check passing too::

    SIGNOFF PASS lsu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS caldera_lsu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top counts each bank with the 55.9 mW of the bank's own run, which includes its eight macros at 3.5 mW
each, so its IR figure covers the load of MBIST, in which every macro is
accessed every cycle.

======================================= ============== ===============
Figure                                  ``lsu_bank``   ``caldera_lsu``
======================================= ============== ===============
Setup slack, worst mode and corner (ps) +24.5          +10.3
Hold slack, worst mode and corner (ps)  +3.3           +8.0
Static IR drop (share of the supply)    0.54% of 1.0%  1.39% of 2.0%
Power at SS, workload (mW)              55.9           236.7
Clock latency / skew (ps)               270 / 42       530 / 18
DRC markers beyond a stock block's      0              0
Router violations                       0              0
Placed cells                            21,040         44,762
Coverage, lines / branches              100% / 100%    100% / 100%
Mutants, all / control                  26 / 19        28 / 15
======================================= ============== ===============

The project's own checks on the same build all passed: flat timing across
both levels (worst setup +8.8 ps in func and mbist at SS, worst hold +6.8 ps
at FF), the reset X check, MBIST in netlist simulation (2,564 cycles, and the
stuck cell in macro 21 sets only MBIST_FAIL_HI bit 5), scan shift through all
104 chains (longest 286 flip-flops), macro margin (202.2 ps in, 218.5 ps out)
and SLVT share (12.7% in the bank, 1.7% in the top).

The flat setup slack (+8.8 ps, ``rast_release_quad`` into the raster port) is
below the top's own (+10.3 ps) because the flat run's mean clock arrival,
which the port budgets count from, includes the banks' registers. Not
checked: the ``lock`` check, which has nothing to compare in a checkout
without the lock, and static IR in the ``mbist`` mode as a run of its own,
which the macro load above stands for.
