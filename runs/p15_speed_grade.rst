P15: the 1.1 GHz speed grade
============================

The faster bin runs ``clk`` at 909 ps, with each port group keeping its
share of the cycle (Caldera-LSU implementation plan, 1.1 GHz speed grade).
This run builds one layout of both levels with the 909 ps constraints and
times it at both grades.

Before
------

The routed release 1.2 layout (commit ``4e5e2b1``, run record Release 1.2)
was timed flat with the 909 ps constraints (``make report-timing-classes
GRADE=1100`` on that build, bar 0 ps). Functional and MBIST mode gave the same
list at SS. Shift mode has one set of constraints for both grades, so its
figures are those of release 1.2 (flat setup 7,267 ps at SS, hold 6.0 ps at
FF). Every failing end is setup at SS; at FF the layout has 123.4 ps
of setup and 6.0 ps of hold. Clock arrivals are late at launch and early at
capture, in ps.

================================ ===== ========= ======== ====== ======= ======== ======= =======
Class                            Ends  TNS ps    Worst ps Levels Buf/inv Wire um  Launch  Capture
================================ ===== ========= ======== ====== ======= ======== ======= =======
Spine to spine                   315   -6,978.1  -73.3    15     10      388.2    337.0   288.7
Clock-gate enable in the spine   13    -427.5    -43.8    18     12      432.1    337.8   260.4
Bank to spine                    2     -49.0     -42.6    13     8       238.0    338.5   286.4
Inside a bank                    3,733 -35,359.2 -42.3    24     4       181.8    342.8   291.1
Clock-gate enable in a bank      172   -2,881.9  -38.1    17     5       295.0    335.6   258.9
Output, return                   26    -351.3    -33.3    8      8       189.3    330.3
Spine to bank                    54    -472.8    -30.4    15     10      215.2    334.0   291.9
Input, tile                      5     -80.6     -24.3    5      4       247.3            286.7
Output, scan                     2     -8.7      -5.7     10     10      361.3    340.4
Input, raster                    1     -5.6      -5.6     7      4       110.7            286.9
Input, scan                      1     -4.1      -4.1     12     12      324.6            293.5
================================ ===== ========= ======== ====== ======= ======== ======= =======

The worst path of each class:

- Spine to spine: ``u_return.read_ptr_q[3][6]`` to
  ``u_return.tile_rsp_push_data[56]``. The read pointer bit selects 148 bits
  in each of 8 slots and reaches them through rebuffers with fanouts of 15
  to 18 on BUFx2. The capturing register sits behind the tile response's
  clock gate and is clocked 48 ps before the launching one; the
  reconvergence credit gives back 16.4 ps of it.
- Clock-gate enables in the spine: the same pointers, into the return
  gates' enables (``g_ret[3]``), whose clock pins lie 77 ps ahead of the
  launching register.
- Inside a bank: ``u_replay.select[5]`` to ``u_replay.select[6]``, the
  replay queue's select chain, 24 levels and 810 ps of cells.
- Clock-gate enables in a bank: ``u_interlock.release_addr[5]`` to the gate
  of ``g_pixel[165]``.
- Across the bank pins: ``u_bank2/u_interlock.order_ticket_valid`` to
  ``u_raster_port.ticket_count_q[2][3]``, and ``u_serializer.sent_q[0]`` to
  ``u_bank2/u_pipe.g_buffer[1].data[24]``.
- Ports: ``ret_data[334]`` from ``u_return.g_ret[2].lane_data_q[78]``,
  ``tile_cmd_data[255]`` into ``u_tile_port.main_q[255]``.
- Macros: no macro pin fails.

The bank's own worst path fell from +45.2 ps in release 1.1.1 to +17.8 ps in
release 1.2 (sign-off of ``lsu_bank``, func mode at SS). In release 1.1.1 it
ran from ``bist_addr[7]`` into ``bist_addr_q[7]``. In release 1.2 it runs
from ``lane_in_data[31]`` into ``u_pipe.g_buffer[1].data[31]``: the input
budget counts from the reference register ``u_pipe.g_buffer[0].op[0]``,
clocked at 216.9 ps (205.0 ps in release 1.1.1, since the tree now also
reaches the macros' gates), while the capturing input-buffer register sits
behind its entry's clock gate at 184.9 ps. The path carries an input buffer
and four hold buffers (125 ps), which the same early capture needs at FF.

Fixes
-----

The plan's section on the grade weighs each class (Caldera-LSU
implementation plan, 1.1 GHz speed grade). Run A put these into one build:

- The layout flow reads the 909 ps constraints in every stage from placement
  on, and the spine is synthesized at 909 ps. The bank keeps its 1.0 GHz
  netlist: synthesized at 909 ps it needs 85.716 um of core width at the 54%
  starting utilization, over the outline fixed at RTL freeze (85.590 um), and
  the floorplan step stopped there.
- The inputs are repaired against each corner's own reference register with
  the chip's 10 ps allowance (Caldera-LSU implementation plan, 1.1 GHz speed
  grade, and below).

Run B added a copy of the return read pointer for each 32-bit part of the
head (160 flip-flops in all) to run A's flow, reusing run A's bank. The
testbench passed on it, but the spine placed at -97.5 ps (-6.9 ps in run A),
and global routing overflowed on 44 gcell edges, up to 119% near (99.2,
271.3) um in the return assembly, with -43.1 ps after repair, so the flow
stopped before detailed routing. It was not kept, and the RTL is unchanged.

After
-----

Run A, bar 30 ps (``make report-timing-classes GRADE=1100 CLASS_BAR=30``):
no end fails, and 22 ends lie within 30 ps.

================================ ===== ======== ====== ======= ======== ======= =======
Class                            Ends  Worst ps Levels Buf/inv Wire um  Launch  Capture
================================ ===== ======== ====== ======= ======== ======= =======
Input, raster                    11    5.7      7      3       54.6             292.0
Spine to spine                   2     13.0     12     7       344.1    353.4   295.4
Output, return                   9     19.0     8      8       199.5    343.2
================================ ===== ======== ====== ======= ======== ======= =======

The raster path runs from ``rast_issue_cover[3]`` to
``u_raster_port.rast_issue_ready`` within its 591 ps budget. The flow's own
figures: the bank ended its ECO stage at +22.7 ps setup and +5.1 ps hold, and
the top at +13.0 ps and +8.2 ps, with no global-route overflow at either
level.

Figures
-------

Run A's layout, whose final DEFs are the same bytes as those of the release
1.3 run at commit ``37426b1`` (bank ``88a12f7f...``, top ``b78b4271...``).
Sign-off figures are those of run A's own sign-off runs.

================================== ==================== ====================
Item                               1.0 GHz              1.1 GHz
================================== ==================== ====================
Top setup / hold (sign-off)        +48.7 / +6.8 ps      +1.6 / +6.8 ps
Bank setup / hold (sign-off)       +44.2 / +5.0 ps      +44.2 / +5.0 ps
Flat setup, func and MBIST, SS     +37.6 ps             +5.7 ps
Flat hold, every mode, FF          +5.4 ps              +5.4 ps
Macro margin out / in              264.5 / 314.5 ps     173.5 / 223.5 ps
Top power, functional, SS          185.82 mW            203.77 mW
Bank power, functional, SS         41.98 mW             46.04 mW
Top / bank power, MBIST, SS        216.61 / 53.45 mW    241.24 / 59.56 mW
Top IR, functional / MBIST         1.180% / 1.322%      1.296% / 1.473%
Bank IR, functional / MBIST        0.544% / 0.519%      0.598% / 0.570%
================================== ==================== ====================

The top's worst setup path at 1.1 GHz runs from ``u_return.read_ptr_q[3][1]``
to ``u_return.g_ret[3].lane_data_q[8]``, the class that run B's pointer
copies aimed at. The flat check reads it at +13.0 ps; the top's sign-off,
with its own extraction and the banks as views, at +1.6 ps. The top's
functional power at 1.0 GHz, 185.82 mW, meets the goal of 232.0 mW (184.07
mW in release 1.2).

The bank's worst setup path is a lane input at both grades, because the
bank's share of a path across its pins stays 250 ps. Its worst path that
does not start at a port is an output path at +53.0 ps at 909 ps.

Power by group at SS (``make report-power-BLOCK GRADE=...`` on the release
1.3 build, which holds the same layout), in mW. The bank's rows are its
Liberty power without the macros' allowance; the spine's rows leave the banks
out.

=================================== ========= ========= ========= =========
Group                               Bank 1.0  Bank 1.1  Spine 1.0 Spine 1.1
=================================== ========= ========= ========= =========
Macro clock pins                    5.766     6.337
Macros, other pins and leakage      1.325     1.354
Flip-flop clock pins                1.056     1.161     2.359     2.589
Clock buffers                       1.776     1.953     2.409     2.645
Clock gates                         0.245     0.268     0.533     0.584
Flip-flops, other pins              0.851     0.932     2.403     2.635
Combinational logic and remap       1.852     2.022     2.124     2.328
Repair buffers                      0.907     0.993     7.290     7.980
Port buffers                        0.220     0.241     0.573     0.628
Hold buffers                        0.081     0.088     0.512     0.562
Liberty total                       14.079    15.350    18.596    20.384
=================================== ========= ========= ========= =========

Level totals, with the macros' allowance (3.5 mW at 1.0 GHz, 3.85 mW at
1.1 GHz) and the banks at their sign-off power: bank 42.08 and 46.15 mW at
SS, 43.49 and 47.72 mW at TT; top 186.12 and 204.11 mW at SS, 190.10 and
208.51 mW at TT. The sign-off's own figures are 41.98, 46.04, 185.82 and
203.77 mW at SS; the breakdown reads about 0.1 to 0.2% more with the layout's
own extraction. In MBIST mode the sign-off gives 53.45 and 216.61 mW at
1.0 GHz and 59.56 and 241.24 mW at 1.1 GHz for the bank and the top. The
MBIST-mode power was not broken down by group and not taken at TT: the
breakdown reads the functional workload's activity, and the MBIST-mode
configurations give SS figures only.

Input hold at FF (``make check-input-hold``), functional and MBIST mode
alike, against release 1.2:

============ ============= ========
Group        Release 1.2   Run A
============ ============= ========
Request      5.4 ps        18.1 ps
Raster       6.6 ps        19.8 ps
Tile         37.9 ps       35.0 ps
Ring         10.9 ps       25.6 ps
Scan         14.2 ps       21.4 ps
============ ============= ========

Cells by kind (``make report-cells-BLOCK``), a bank and the top, with release
1.2 in parentheses:

=============== ================ ==================
Kind            Bank             Top
=============== ================ ==================
Logic           10,249           11,702
Scan flip-flops 4,568            10,381
Clock           591              668
Hold buffers    371 (537)        1,832 (687)
Port buffers    402              1,144
Repair buffers  2,299 (1,789)    13,359 (12,443)
Spares, ties    208, 50          494, 76
Standard cells  18,738 (18,795)  39,656 (37,861)
=============== ================ ==================

In all 114,608 standard cells (113,041 in release 1.2). SLVT is 7.2% of a
bank's cells and 6.3% of the top's (3.4% and 1.9% in release 1.2). The
outlines and pins are those of release 1.1.1 (``check-abstract``).

The bank's registers lie 210.1 ps behind its clock pin at SS on average
(217.9 ps in release 1.2) and 120.7 ps at FF, with the constraints' driver.

The MBIST-mode runs at 1.0 GHz and the power breakdown by group were made
by the release run (run record Release 1.3). The pictures of both levels in
the documents were drawn from run A's layout.
