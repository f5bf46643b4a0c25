P14: power recovery
===================

The breakdown ``make report-power-lsu_bank`` and ``make
report-power-caldera_lsu`` times a level's final layout at SS and at TT,
each corner in a session of its own, with its own extraction and the
``workload`` activity that the sign-off's power check simulated on the final
netlist. It gives every instance's internal, switching and leakage power,
groups the instances (every instance in exactly one group, or the report
stops), attributes them to the RTL units, and splits the clock pins of the
flip-flops and macros off by timing each register a second time with its
other pins idle. At SS its Liberty total must lie within 2% of the sign-off's
figure. It reads the layout's own extraction, which carries 6 to 7% more wire
capacitance than the sign-off's, so its switching power lies about 3% above
the sign-off's. With the sign-off's extraction it matched the sign-off to
0.00% at both levels.

Before
------

On the release 1.1.1 build (commit ``836a0ff``, run record Release 1.1.1),
in mW:

=================================== ========== ========== ============ ============
Group                               Bank SS    Bank TT    Spine SS     Spine TT
=================================== ========== ========== ============ ============
Macro clock pins                    21.520     21.520
Macros, other pins and leakage      1.335      1.337
Flip-flop clock pins                1.030      1.297      2.476        3.130
Clock buffers                       1.276      1.607      2.290        2.869
Clock gates                         0.108      0.122      0.470        0.550
Flip-flops, other pins              0.871      1.070      2.591        3.205
Combinational logic and remap       1.712      1.955      2.340        2.850
Repair buffers                      0.797      0.986      6.876        8.561
Port buffers                        0.215      0.261      0.702        0.871
Hold buffers                        0.106      0.135      0.467        0.593
Liberty total                       28.973     30.289     18.213       22.632
Leakage in it                       1.177      1.049      0.209        0.022
=================================== ========== ========== ============ ============

The sign-off gave 56.88 mW for the bank (28.88 mW of Liberty power and the
8 x 3.5 mW macro allowance) and 245.42 mW for the top (4 x 56.88 mW and the
spine's 17.90 mW). The macros' clock pins draw three quarters of a bank's
Liberty power: the macro's view charges 1.345 pJ on every edge of its clock
pin, and every macro was clocked on every edge although the workload enables
the sample 0 macros in 59.8% of the cycles and the others in 15.6 to 16.2%.
In the spine the largest group is the repair buffers (8,484 cells, mostly the
return data and the lane crossbar towards the banks), whose power is mostly
the switching of the wires that they drive.

Fixes
-----

The plan's power section (Caldera-LSU implementation plan, Power) weighs
each cause. Two fixes went into the rebuild, with three changes to the flow
that the rebuild needed.

- Each tile macro is clocked through a clock gate of its own, enabled by its
  chip enable (``tile_ram``). The macro ignores an edge without ``ce_in``, so
  the function is unchanged, and the gate's test enable is tied low, since no
  scan chain passes a macro. The bank's tree now reaches the macros through
  their gates like the registers' gates, so the flow no longer detaches the
  macro clock pins and hangs them on buffers of their own.
- The raster port's quad and cover registers are clocked through gates
  enabled by the accepted issue and by the release valid, instead of holding
  their value through an enable mux (Raster input, below).
- Both levels' pins are placed from tables of release 1.1.1's abstracts
  (``flow/abstracts``), since the pin placer's choice follows the netlist: on
  the first rebuild it moved 1,653 of the top's 3,941 pin lines and 369 of
  the bank's 1,019. ``make check-abstract-BLOCK`` holds each abstract to its
  table and passes at both levels.
- The top's setup repair on global routes keeps to the cells of failing
  paths (Repair buffers, below).
- The routed ECO stage buffers the nets over their slew limit (Slew, below).

The estimate before routing was made from the release 1.1.1 activity: a
macro's clock pin draws 2.690 mW when clocked on every edge, so gating it by
its enable was to leave 2.690 mW times its enable duty, 15.75 mW less a bank
and 63.0 mW less at the top. The bank's clock stage met setup by 24.5 ps and
hold by 5.1 ps in the flow, so the bank went on to routing.

After
-----

On the build of commit ``2a8d555``, which has the RTL, flow and
configuration of release 1.2 (the breakdown's rules are those of commit
``dca8450``), in mW:

=================================== ========== ========== ============ ============
Group                               Bank SS    Bank TT    Spine SS     Spine TT
=================================== ========== ========== ============ ============
Macro clock pins                    5.766      5.766
Macros, other pins and leakage      1.329      1.331
Flip-flop clock pins                1.031      1.300      2.350        2.973
Clock buffers                       1.699      2.139      2.606        3.275
Clock gates                         0.197      0.208      0.652        0.775
Flip-flops, other pins              0.846      1.039      2.420        2.996
Combinational logic and remap       1.718      1.977      2.254        2.747
Repair buffers                      0.819      1.009      6.747        8.332
Port buffers                        0.218      0.265      0.531        0.657
Hold buffers                        0.125      0.158      0.193        0.245
Liberty total                       13.749     15.193     17.754       21.999
Leakage in it                       1.192      1.051      0.220        0.023
=================================== ========== ========== ============ ============

The macro clock pins of a bank draw 5.77 mW instead of 21.52 mW, since each
now toggles only in the cycles that enable its macro (1.195 edges a ns at
the sample 0 macros, 0.314 at the others, from 2.000). The bank's tree has
121 more buffers and 121 more gates, which take 0.51 mW of the 15.75 mW
saved. In the spine the hold buffers fell from 1,662 to 687, and the repair
buffers, though more in number (12,267 against 8,484), draw 0.13 mW less.

The sign-off figures, by the sign-off command on the same build:

====================================== =============== ===============
Figure                                 Release 1.1.1   This build
====================================== =============== ===============
Bank functional power, SS (mW)         56.88           41.65
Top functional power, SS (mW)          245.42          184.07
Top goal, at most (mW)                 232.0           232.0
Spine's own power, SS (mW)             17.90           17.45
Bank Liberty internal / switching /    24.60 / 3.10 /  9.19 / 3.28 /
leakage (mW)                           1.18            1.19
Spine internal / switching / leakage   8.99 / 8.71 /   8.42 / 8.82 /
(mW)                                   0.21            0.22
Bank / top at TT, breakdown (mW)       58.29 / 255.79  43.19 / 194.77
Bank / top setup, all modes (ps)       +45.2 / +5.0    +17.8 / +17.2
Bank / top hold, all modes (ps)        +3.7 / +6.9     +5.1 / +2.1
Static IR, bank / top (%)              0.552 / 1.424   0.516 / 1.293
Wire length, bank / top (um)           255,967 /       238,233 /
                                       697,762         705,898
Cell area, bank / top (um2)            3,298 / 6,753   3,384 / 6,627
Outline, bank / top (um2)              15,922 / 88,784 15,922 / 88,784
====================================== =============== ===============

The top's TT figure counts each bank at its own TT breakdown (the
breakdown's TT total adds the banks at their SS sign-off power). The goal
asks for 10% of the 133.4 mW above the macros' allowance, 13.4 mW. The top
fell by 61.4 mW, of which 60.9 mW comes from the four banks and 0.45 mW from
the spine. The MBIST-mode figures are those of the release 1.2 run (run record
Release 1.2).

Raster input
------------

In release 1.1.1 the top's worst setup path ran from ``rast_release_valid``
to ``u_raster_port.release_quad_q[2]`` (5.0 ps at sign-off). The register
held its value through an AO32 enable mux whose select was the release
valid. Three hold buffers sat on the path, one after the input pin and two
after the mux, on the D pin. The sign-off times input budgets from a
reference register at the mean clock arrival of each corner, and a reference
pin gets no clock reconvergence credit against the capturing register. At
FF the reference register (``u_tile_port.g_rsp[4].entry_q[116]``) was
clocked at 158.9 ps early and the raster registers at 192.5 ps late, so a
direct input path with a minimum delay of 0 needs about 40 ps of delay with
the hold time and uncertainty. The hold repair had placed that delay on the
D pin, where the release quad bit (a direct path) and the release valid (the
mux select, a setup path of 650 ps budget plus logic) meet. At SS the same
reference arrived at 321.0 ps late against the capture's 276.1 ps early,
leaving the release valid 5.8 ps.

The quad and cover registers now sit behind clock gates enabled by the
accepted issue and the release valid. Their D pins see the input bits
alone, which take the hold delay, and the valid goes to the gate's enable.
``make report-port-paths PORT_PATHS_MODE=func``, raster inputs:

=================================== ============= =============
Path group, corner                  Release 1.1.1 This build
=================================== ============= =============
``rast_release_*`` setup, SS (ps)   5.8           61.5
``rast_issue_*`` setup, SS (ps)     18.5          30.8
Raster inputs hold, SS (ps)         52.4          26.6
Raster inputs setup, FF (ps)        154.4         162.5
Raster inputs hold, FF (ps)         16.9          6.6
=================================== ============= =============

The raster inputs now end on ``rast_issue_ready`` at SS, a path through the
credit logic. Their hold at FF is the chip's skew allowance on those inputs
and fell from 16.9 to 6.6 ps, because the padding that the enable mux's
output carried is gone.

Repair buffers
--------------

The first rebuild with the release pins started its setup repair on global
routes at -19.2 ps on three ends. Its default ends by sizing every cell of
the design, which inserted 11,658 buffers and resized 22,988 cells, and the
top came out with 24,103 repair buffers and 10.6% SLVT cells. The top now
passes its layout tool the option that keeps this repair to the cells of
failing paths (``tools/pnr.mk``). The next build started the repair at +14.1
ps, resized 38 cells and added none.

Slew
----

The first sign-off of that build failed its electrical check on one pin:
``rebuffer7643/A`` at 349 ps of slew at SS against 320 ps, after a weak
``OAI21x1`` that the route stage's repair rebuilt. A full design repair in
the ECO stage buffered thousands of nets by the estimates of unrouted wires
and took setup to -109 ps, so the stage kept the routed database. The ECO
stage now buffers only the nets over their limit (two nets, six pins in the
flow's extraction) and ends at setup +17.7 ps, hold +8.1 ps with no pin
over its limit.

Cells by kind
-------------

``make report-cells-BLOCK``, without decap, tap and filler cells:

================= ============ ============ ============ ============
Kind              Bank, 1.1.1  Bank, now    Top, 1.1.1   Top, now
================= ============ ============ ============ ============
Logic             10,447       10,522       12,176       11,935
Scan flip-flops   4,568        4,568        10,380       10,381
Clock cells       477          719          723          745
Hold buffers      450          537          1,662        687
Port buffers      402          402          1,160        1,100
Repair buffers    1,945        1,789        8,532        12,443
Spare and tie     250          258          570          570
Standard cells    18,539       18,795       35,203       37,861
================= ============ ============ ============ ============

The four banks and the spine place 113,041 standard cells (109,359 in
release 1.1.1). The flip-flop of START_IGNORED is on a scan chain again,
since the top is synthesized from the RTL.

Clock
-----

``make report-clock-BLOCK`` with the constraints' driver, late arrivals:

=========================== ============== ==============
Figure                      Release 1.1.1  This build
=========================== ============== ==============
Bank registers, SS (ps)     190.9 to 270.4 211.9 to 226.0
Bank registers, FF (ps)     113.0 to 150.8 122.6 to 136.4
Spine mean, SS / FF (ps)    320.7 / 184.2  331.4 / 193.3
Banks against the spine's   +1.8 to +4.9   -23.3 to -11.0
mean, SS (ps)
Banks against the spine's   +4.6 to +7.7   -8.1 to +2.7
mean, FF (ps)
Clock gates, bank / top     286 / 273      407 / 342
Clock buffers, bank / top   191 / 450      312 / 403
=========================== ============== ==============

The bank's latest arrivals were its macro clock pins, which now sit behind
their gates among the registers. The banks' registers lead the spine's mean
at SS by 11 to 23 ps, which the sign-off's bank-to-spine paths meet (top
setup +17.2 ps). The macro margin check passes with 187.9 ps in and 259.6
ps out (182.3 and 210.5 ps before).

Left out and open
-----------------

- The fixes that the plan weighs and did not take (write-data hold, more
  operand isolation, the clock tree's drive and threshold, the threshold of
  cells off the critical paths) were not tried.
- The input hold at FF, which is the chip's skew allowance on each port,
  fell for ``req_*`` from 12.3 to 5.4 ps and for the raster inputs from 16.9
  to 6.6 ps. The flow repairs hold against its own reference register, not
  the sign-off's per-corner one.
- The top's sign-off hold is +2.1 ps (``req_data[71]`` into the request
  intake's skid register at FF).
- The breakdown reads the layout's own extraction, whose switching power
  lies about 3% above the sign-off's, and attributes unnamed synthesized
  cells to units by their loads.
