P12: a base layout for metal-only fixes
=======================================

Release 1.0.1 had no spare cells, filled its free sites with filler cells
only, and stitched its scan chains after the first global placement without
reordering them after the clock tree (clock review, C5). A late logic fix
would have needed new base layers, and thousands of shift paths held by less
than 10 ps at FF. The top also carried the tree builder's root buffer on the
``clk`` pin's net, back to back with the spine's entry buffer (clock review,
C7). This run rebuilds both levels at the same RTL, outline and pins with the
following changes, and is the layout of release 1.1.

- Spare cells (Caldera-LSU floorplan, Spare cells): 16 clusters in each bank
  and 38 in the top, 13 RVT cells and a tie pair each, fixed in the rows
  before the first global placement, every register within 30 um of a
  cluster.
- Decap fill: after antenna repair on the global routes and before the
  detailed route, the free sites take decap cells, the widest first, and
  filler cells only where no decap fits (Caldera-LSU floorplan, Routing).
- Scan chains restitched after the tree by clock leaf, at both levels, with
  the same lengths and port bits (Caldera-LSU floorplan, Bank scan chains
  and Spine scan chains).
- The tree builder's root buffer on ``clk`` is removed once the tree is
  built, so the pin drives the entry buffer through the trunk.

The "after" figures come from the release run of release 1.1 (commit
``2cf0503``, run record Release 1.1). Its sign-off figures were recorded in
``runs/signoff.csv`` from a build of commit ``e2a5813`` before the release
run, and the release commit changes only the GDS writer. The "before" figures come from
the release run of release 1.0.1 (commit ``f7c9189``). Cells, clock
arrivals and decap are counted on the final layouts by ``make
report-cells-<level>``, ``report-clock-<level>`` and
``report-decap-<level>``, scan-end hold by the flat timing check in shift
mode at FF, and timing, power and IR drop by the sign-off command.

Placed cells
------------

========================= ============ ============ ============ ============
Kind                      Bank before  Bank after   Top before   Top after
========================= ============ ============ ============ ============
Logic                     10,426       10,447       12,187       12,176
Scan flip-flops           4,568        4,568        10,380       10,380
Clock buffers and gates   492          477          815          723
Hold buffers              1,011        450          2,617        1,662
Port buffers              401          402          1,186        1,160
Repair buffers            2,059        1,945        8,408        8,532
Spare cells               0            208          0            494
Tie cells                 10           42           0            76
Macros or banks           8            8            4            4
Placed cells (sign-off)   18,975       18,547       35,597       35,207
Decap cells               0            23,484       0            55,018
Tap cells                 3,101        3,101        4,306        4,306
Filler cells              199,457      11,336       502,199      20,626
========================= ============ ============ ============ ============

Counted as for release 1.0.1 (four banks and the top, each bank also once
as a block of the top), the layout holds 109,395 placed cells against the
planned 112,000, 111,497 before. Among them are 1,326 spare cells and 244
tie cells (204 of them in the spare clusters), and 148,954 decap cells stand
beside them. Hold buffers fell by 561 in each bank and by 955 in the top.

Decap
-----

============ ======= ============ ============== ================
Level        Cells   Area (um2)   C at TT (nF)   Leakage at TT
============ ======= ============ ============== ================
lsu_bank     23,484  5,501        0.0891         0.28 uW
caldera_lsu  55,018  14,011       0.229          0.72 uW
============ ======= ============ ============== ================

The top's figures leave out the banks, which hold their own. The kit's
Liberty has no decap cell, so neither the timer nor the sign-off's power
figure sees them. The capacitance and leakage come from the decap table
(Caldera-LSU project checks, Layout reports). Decap stands only where rows
are. The 8.1 um channel between the north and south banks, which carries the
clock trunk, and the cut rows around every macro hold none.

Clock
-----

Late arrivals at the registers in ps, with the constraints' driver on the
clock pin, macros and banks left out of the register counts.

===================================== ========== ========== ========== ==========
Figure                                SS before  SS after   FF before  FF after
===================================== ========== ========== ========== ==========
Spine registers, mean                 343.4      320.7      200.9      184.2
Spine registers, spread               18.2       21.3       16.4       17.4
Spine registers, mean, ideal edge     303.8      274.9      186.0      166.7
Banks' registers against the spine    -12.7 to   +1.8 to    -3.6 to    +4.6 to
                                      -9.5       +4.9       -0.3       +7.7
Bank registers behind the bank pin,   201.8      205.2      120.4      121.7
mean
Bank registers, spread                83.7       79.5       47.5       37.8
===================================== ========== ========== ========== ==========

Removing the root buffer took 22.7 ps at SS and 16.7 ps at FF off the
spine's mean arrival (28.9 and 19.3 ps with an ideal edge).

Scan chains
-----------

============================================= ========= ========= ========= =========
Figure                                        Bank      Bank      Spine     Spine
                                              before    after     before    after
============================================= ========= ========= ========= =========
Scan wire (um)                                12,251    13,006    47,120    57,224
Links between two clock leaves                3,228     392       8,106     546
Scan ends under 10 ps of hold, shift, FF      285       10        670       13
Worst of those (ps)                           5.2       6.7       8.0       8.2
Longest chain                                 286       286       264       264
============================================= ========= ========= ========= =========

The wire figures are the clock stage's own before and after on the same
placement. The chains follow the leaves, whose flip-flops spread wider than
the strips of the first stitching, so the wire grows by 6% in a bank and 21%
in the spine. The spine's port links from the die corners are up to 370 um
long, and the repair after the restitching buffers them: without it the top
showed slews of up to 1.1 ns on them. The 285 and 670 ends of release 1.0.1
were counted by the same check on its build. The figures of 851 and 1,232
quoted from run P11 came from another layout.

Timing, power and IR drop
-------------------------

======================================= ================ ================
Figure                                  Before           After
======================================= ================ ================
Bank setup / hold, sign-off             +46.7 / +5.0 ps  +45.2 / +3.7 ps
Top setup / hold, sign-off              +42.4 / +4.8 ps  +7.4 / +6.9 ps
Total negative slack, both levels       0                0
Flat setup (SS) / hold (FF)             +35.7 / +5.2 ps  +6.8 / +6.4 ps
Bank power, functional                  57.16 mW         56.88 mW
Top power, functional                   246.76 mW        245.42 mW
Bank static IR drop                     0.534%           0.552%
Top static IR drop                      1.431%           1.424%
Outline, bank / top (um2)               15,922 / 88,784  15,922 / 88,784
======================================= ================ ================

The top's setup slack fell to 7.4 ps on the input path from
``rast_release_valid`` to ``u_raster_port.release_quad_q[2]``. The hold
repair put three buffers (about 130 ps at SS) on it, and its capture flop
hangs on a leaf 40 ps ahead of the spine's mean at SS, while the port budget
counts from the mean. Release 1.0.1 had 35.7 ps of flat setup on the same
port group. The builds made while the changes were brought in gave the top
between 10.8 and 45.2 ps of setup at the ECO stage, so the change that cost
the margin was not isolated. The bank's hold at sign-off fell from 5.0 to
3.7 ps. Both still pass.

What failed on the way
----------------------

- Decap alone could not fill a gap whose width is no sum of decap widths
  (``DPL-0002``), so decap and filler cells are offered in one fill.
- RVT decap alone left every gap between LVT or SLVT cells to filler cells,
  because the fill takes the flavour of the gap's neighbours: the bank took
  19,715 decap cells so and 23,381 with all three flavours.
- Removing the root buffer stopped on the entry buffer's dont_touch mark
  (``ODB-0370``). The step now clears the mark for the rewiring and sets it
  again.
- The top's clock stage stopped on the spare flip-flops, whose clock pins
  have no arrival, and the flat timing check failed on their 204 clock pins.
  The stage averages over clocked registers, and the check lists tied spare
  clocks apart but still fails on a spare clock that floats.
- Repair after the tree sized two data inverters on bank chains into
  ``CKINVDCx20`` cells, which the scan check's chain tracer did not follow.
  It does now.
- The sign-off command's structure check lists nothing for the spare cells'
  open outputs or tied inputs, so the sign-off configurations carry no
  allowance for them (an allowance that matches nothing fails).

Not checked in this run: the scan chains' fault coverage, and the
decap cells' effect on dynamic supply noise, which no check here models.
