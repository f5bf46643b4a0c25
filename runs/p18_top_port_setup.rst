P18: the top's input paths at 1.1 GHz
=====================================

The layout of run P17 missed setup in the top at 909 ps by 1.0 ps, from
``tile_cmd_data[89]`` into ``u_tile_port.main_q[89]``. This run finds why
the flow's ECO left that end, changes the ECO, and judges each change with
the sign-off's figure checks (``--only slack,electrical`` at both grades,
with the bank sign-off runs of run P17) and with the flat timing check
(``make check-flat-timing``). Each trial starts from the same routed top
(the candidate build of run P17, whose route stage the release build
repeats byte for byte) and reruns only the ECO.

The gap at the failing end
--------------------------

The flow read this end at +9.6 ps after its ECO, the sign-off at -1.0 ps,
from the same routed database:

============================================ =========== ===========
Part of the path at SS, 909 ps               Flow        Sign-off
============================================ =========== ===========
Clock arrival at the port budget's reference 342.1 ps    346.7 ps
Pin to ``main_q[89]/D``                      407.9 ps    416.3 ps
Capture clock at ``main_q[89]``              1208.2 ps   1211.1 ps
Setup time                                   55.0 ps     55.4 ps
Slack                                        +9.6 ps     -1.0 ps
============================================ =========== ===========

The sign-off refers the port budgets to the register nearest the mean
clock arrival in a session of one corner; the flow, in a session of two
corners, took another register, clocked 4.6 ps earlier. The sign-off's
extraction read the path's four ``BUFx2`` stages and the AO32 8.4 ps slower.
The path runs from the pin through the input buffer and three slew buffers,
each a ``BUFx2`` driving 10 to 19 fF of wire, with slews up to 120 ps.

The ECO's setup repair found 8 ends under its 10 ps margin and took no
step. Its table shows why: the worst end, ``ret_data[189]`` at +5.0 ps, did
not move under any step, and the steps that helped other ends were taken
back as gaining less than they cost.

Trials
------

=================================== ============== ================ ============ ============
ECO                                 Flow end,      Sign-off setup   Electrical   Flat setup
                                    setup / hold   1.0 / 1.1 GHz                 at 909 ps
=================================== ============== ================ ============ ============
Run P17                             +5.0 / +8.2    +33.0 / -1.0     pass         not run
Repair closes reachable ends        +5.0 / +8.2    not run          not run      not run
Buffers sized up                    +7.9 / +8.2    +33.5 / +1.6     fails (1)    not run
Buffers sized up, slew bound        +7.9 / +8.2    +33.5 / +1.6     pass         -5.0 (2)
Gate to LVT, buffers sized up       +7.9 / +6.9    not read         not read     -0.7 (3)
Same, 20 ps margin on input paths   +7.8 / +6.9    +47.8 / +16.0    pass         +8.4
=================================== ============== ================ ============ ============

Hold at sign-off was +5.1 ps in the last row, as in run P17. Flat timing
at 1.0 GHz read +40.3 ps setup and both grades +5.8 ps hold in the last
row.

- Repair closes reachable ends: the setup repair told to go on closing the
  ends within reach (``set_opt_config -close_reachable 1`` before it). Its
  table was the same and it took no step; by the tool's help text the option
  acts where the clock is missed, and here only the margin was. Not kept.
- Buffers sized up: after the repair, each buffer on a path still under
  the margin, from the start of the path, takes the size up to ``BUFx6f``
  in its own flavour that gives the end the most slack, if the path keeps
  the hold margin and the other loads of the buffer's input net keep their
  setup slack or the margin. Seven buffers: five output buffers of
  ``ret_data`` and ``ret_status`` bits and the last slew buffer of the
  failing path (+9.8 to +46.3 ps in the flow).
- (1) The larger input of ``output63029`` raised the slew on its input net,
  an INVx1 driving 93 um of wire, to 322.7 ps at sign-off against its
  320 ps limit; the flow read 316 ps there. The sizing now refuses a size
  that raises the slew at any load of the input net above 95% of the limit.
  That buffer stays a ``BUFx2``.
- (2) The flat check failed at 909 ps on ``rast_issue_valid`` into the
  raster issue clock gate's enable: its RVT ``ICGx5p33DC`` takes 123.5 ps of
  setup at that slew. The flat check refers the port budgets to the
  register nearest the mean arrival over both levels, a bank register
  clocked at 355.0 ps, against 346.7 ps for the top's own reference.
- Gate to LVT: a clock gate whose enable is under the margin is taken from
  RVT to the LVT cell of the same size (93 ps of setup there), kept where
  the end gains and neither the setup ends under the margin nor the hold
  ends under the hold margin lack more in sum. The raster issue gate went
  from +8.0 to +39.7 ps in the flow.
- (3) The LVT gate clocks its registers a few ps earlier, and the flat check
  then failed by 0.7 ps on ``rast_issue_cover[0]`` into ``issue_cover_q[0]``,
  a path with two hold buffers, which the flow read at +13.1 ps.
- 20 ps margin on input paths: the ECO's steps (hold buffers taken off,
  gates to LVT, buffers sized up) aim paths from the top's inputs at 20 ps,
  10 ps over the margin, for the later reference of the flat check and the
  sign-off's slower reading of port paths. A second gate went to LVT (the
  tile skid gate's copy, +18.4 to +56.4 ps), one more hold buffer came off
  a late path, and the second hold buffer of ``issue_cover_q[0]`` became a
  ``BUFx6f`` (+13.1 to +23.2 ps). Taken.

The bank's ECO starts above its margins and keeps its routed database, so
it does not reach these steps, and its layout is unchanged.

Left out
--------

The input buffer of ``rast_issue_cover[0]`` (a ``BUFx3`` with a 90 ps slew)
kept its size; the ECO's log does not say which bound refused the larger
sizes, and this was not looked into further.
The flow still reads the input paths more kindly than the sign-off and the
flat check do; the 20 ps margin covers that gap on this layout and was not
tried on another.
