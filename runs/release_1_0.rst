Release 1.0 run
===============

The release run built both levels from a clean checkout into an empty build
folder, ran the sign-off command on each level in its functional and its
MBIST-mode configuration, ran the project's own checks, and ran the release
bars of both levels beside the sign-off runs. Verdicts, below, gives the
commit of each run. The last lines of the four sign-off runs::

    SIGNOFF PASS lsu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsu_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS caldera_lsu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS caldera_lsu: 30 passed; not applicable: lock, frozen, antenna, rebuilt

and of the top's release run::

    PASS  lvs          7 of 7 items passed, 410 s
    PASS  drc          3 of 3 items passed, 3214 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       6 of 6 items passed, 73 s
    PASS  record       21 of 21 items passed, 0 s

The MBIST-mode configurations read 53.7 mW and 0.493% of drop in the bank,
and 217.1 mW and 1.327% at the top. The flat check read +19.1 ps of setup at
SS and +5.2 ps of hold at FF in every mode, with no register unclocked and no
endpoint unconstrained.

The first ``handoff-reports`` refused the hand-off, because it had been
written before the checkout moved to the release commit. ``make handoff`` was
run again at the release commit, which rebuilt nothing, and then
``handoff-reports`` passed. The top's recorded figures had first been taken
with the banks' power missing (14.2 mW for the whole top), because the bank
run that the recording read had judged an earlier GDS of the same layout.
They were recorded again from a run that counted each bank with its own
run's 55.66 mW.

Verdicts
--------

Release 1.0 is commit ``6af1c8d``. From a clean checkout into an empty build
folder, the layout of both levels was built and the steps of ``make signoff``
ran on it, with each level's sign-off beside its release run.

============================================ ============================== =========
Run                                          Verdict                        Commit
============================================ ============================== =========
Sign-off of ``lsu_bank``                     SIGNOFF PASS, 28 passed        55d63b2
Release run of ``lsu_bank`` (``--release``)  SIGNOFF PASS, 29 passed,       6af1c8d
                                             3 release faults caught
Sign-off of ``caldera_lsu``                  SIGNOFF PASS, 29 passed        6af1c8d
Release run of ``caldera_lsu``               SIGNOFF PASS, 30 passed,       6af1c8d
                                             6 release faults caught
MBIST-mode power and IR, bank / top          pass / pass                    55d63b2 /
                                                                            6af1c8d
The project's 11 own checks                  all pass                       6af1c8d
Flat timing reports added to the hand-off    pass, after the hand-off was   6af1c8d
                                             written again at 6af1c8d
============================================ ============================== =========

The build started at commit ``7fb016a``, and the checkout was moved to the
later commits before each run. The commits in between change only documents,
the recorded sign-off figures (``runs/signoff.csv``) and the top's clock pin
in the project's floorplan check, so no stage of the layout ran again. The
bank's own sign-off is the run of commit ``55d63b2``, whose files differ from
the release commit only there.
