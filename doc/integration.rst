Caldera-LSU integration guide
=============================

``caldera_lsu`` is a hard block that holds four hardened ``lsu_bank``
partitions around a vertical spine. Its signal pins lie on the north and the
south edge, and only the core clock enters from the west. You place it as one
abstract, feed its supply from bumps at fixed sites over it, and balance your
clock tree to the insertion delay given below. The ports and their behaviour
are in the Caldera-LSU interface specification, and the build of the layout
in Caldera-LSU floorplan.

Every figure names the run that made it. Run P11 is the layout of release
1.0, with the clock pin on the west edge. Release 1.1 keeps its outline,
floorplan and pins, and rebuilds both levels with spare cells, decap fill,
scan chains restitched after the clock tree and no root buffer ahead of the
top's clock entry (run P12). Release 1.1.1 changes the top in the metal
layers alone (run P13). Release 1.2 rebuilds both levels for lower power at
the same outlines, pins and pin order, so the abstracts are those of release
1.1.1 (run P14). Release 1.3 adds a 1.1 GHz speed grade, with ``clk`` at
909 ps beside the 1.0 GHz grade at 1,000 ps. Both grades are signed off on
one layout, which is built with the 909 ps constraints and keeps the
outlines, pins and pin order of release 1.1.1 (run P15; Changes in release
1.3, below). Release 1.4 recovers standard-cell area at the same outlines,
pins, function and grades (run P16; Changes in release 1.4, below). The
clock arrivals, port hold margins, power and drop below come from the
release 1.4 layout, and other figures from that of run P15 unless a row or a
sentence names another. Where a figure differs by grade, both are given.

Outline and layers
------------------

=================== ================================================ =====
Item                Value                                            Run
=================== ================================================ =====
Outline             211.194 x 420.390 um (88,784 um2), origin at the P11
                    south-west corner
Banks               four of 85.59 x 186.03 um, ``u_bank0``           P11
                    north-west, ``u_bank1`` north-east,
                    ``u_bank2`` south-west, ``u_bank3`` south-east
Signal routing      M2 to M7, clock M4 to M7                         P11
Supply              M1, M2 and M5 to M9, pins on M9                  P11
Signal pins         1,909, on M4, M5 and M7                          P11
=================== ================================================ =====

The abstract blocks M1 to M9 over the whole outline, so you can route no wire
of your own across the block. Its own signals stop at M7, and its supply grid
covers the die with straps on M8 (east to west) and M9 (north to south), both
1.6 um wide at a pitch of 10.8 um. Only your bumps may stand over the block,
at the sites given under Supply. Route around the block, and leave room
outside the north and the south edge to reach the pins on their layers. The
east edge has no pins. The sign-off configuration holds the block to M7 as
its top routing layer and M9 as its top supply layer.

Pins
----

The signal pins of run P11 stand on the edges as follows. Spans are measured
from the west corner on the north and south edges and from the south corner
on the west edge.

====== ============================================= ================= ====== =====
Edge   Ports                                         Span (um)         Layers Pins
====== ============================================= ================= ====== =====
north  ``rast_*``                                    34.7 to 39.9      M5, M7 40
north  ``ret_*``                                     44.2 to 192.2     M5, M7 531
north  ``req_*``                                     62.9 to 146.9     M5, M7 562
south  ``tile_*``                                    57.3 to 156.8     M5, M7 528
south  ``scan_in``, ``scan_out``, ``scan_en``        0.7 to 210.4      M5, M7 209
south  ``ring_*``, ``ring_clk``, ``ring_rst_n``,     99.3 to 106.7     M5, M7 38
       ``rst_n``, ``scan_mode``
west   ``clk``                                       206.268           M4     1
====== ============================================= ================= ====== =====

Neighbouring pins on an edge alternate between M5 and M7. Pins on one layer
stand at least 0.288 um apart on M5 and 0.256 um on M7 (run P11).

Clocks
------

Core clock
~~~~~~~~~~

``clk`` enters on M4 at the west edge, 206.268 um from the south corner, in
the middle of the 8.088 um channel between ``u_bank2`` and ``u_bank0``
(run P11). From the pin a plain wire runs along the channel to the spine,
where the block's own tree begins (Caldera-LSU floorplan, Top clock trees).

The table gives the arrival of the rising edge at the register clock pins,
counted from the pin. It was timed on the final layout of release 1.4.2 with
the extracted parasitics of each corner, the functional constraints and
propagated clocks. The clock tree is the same at both grades, and so are
these arrivals. Early arrivals carry the constraints' derate of 0.95 and
late arrivals that of 1.05. The banks' registers are their clock pin's late
arrival plus the mean of the bank view's early and late clock tree paths
(164.4 ps at SS, 99.9 ps at FF). The first two rows use the driver that the
constraints put on every input (``BUFx4_ASAP7_75t_R``, which gives the pin a
slew of 69.5 ps at SS and 31.4 ps at FF), and the last two an ideal edge.

====== ======== ============ =========== =========== ============= ===========
Corner Driver   Spine, early Spine, late Spine, late Bank pins,    Bank
                min (ps)     mean (ps)   max (ps)    late (ps)     registers,
                                                                   mean (ps)
====== ======== ============ =========== =========== ============= ===========
SS     BUFx4    291.4        350.3       358.2       172.2 to      336.6 to
                                                     199.6         364.1
FF     BUFx4    170.3        208.4       215.8       102.7 to      202.6 to
                                                     117.0         216.9
SS     ideal    254.6        308.7       316.6       130.7 to      295.1 to
                                                     158.0         322.4
FF     ideal    156.5        193.0       200.4       87.3 to       187.1 to
                                                     101.6         201.5
====== ======== ============ =========== =========== ============= ===========

Every port budget counts from the mean late arrival at the block's registers
(Bank port budgets, Split of the cycle). Treat the clock pin as one sink whose
insertion delay is that mean, 350.3 ps at SS and 208.4 ps at FF with the
constraints' driver, so that your registers on the far side of each port are
clocked with the block's. With a driver of your own, time the block's Liberty
view, which carries the tree in its arcs. The banks' registers lie from
13.6 ps ahead of the spine's mean to 13.8 ps behind it at SS and from 5.9 ps
ahead to 8.4 ps behind at FF. No port needs a clock of its own, since these
are paths inside the block. In release 1.4.1 the spine's mean was 344.8 and
204.4 ps.

The block's delay does not scale between the corners as your tree does, so
balance at one corner and time the other. The spine's mean arrival grows
1.68 times from FF to SS (208.4 to 350.3 ps), so a tree of yours balanced to
the block at SS that grows 1.6 times misses the block's mean by about 10 ps
at FF.

The ports hold at FF by the margins below, which are all the skew that your
side of each port may take. Hold does not depend on the period, so the
margins are the same at both grades. Every port has a minimum delay of 0. An
input therefore holds as long as your launching register is clocked no
earlier than the block's mean arrival less your shortest path to the pin. An
output holds as long as your capturing register is clocked no later than
that mean plus your shortest path from the pin.

=============== ========= ========= ================ ========= =========
Inputs          Hold at   Hold at   Outputs          Hold at   Hold at
                FF (ps),  FF (ps),                   FF (ps),  FF (ps),
                1.4.2     1.4.1                      1.4.2     1.4.1
=============== ========= ========= ================ ========= =========
``req_*``       17.6      18.3      ``req_ready``    80.2      97.7
``ring_in_*``   23.4      26.3      ``ring_out_*``   47.5      47.8
``rast_*``      17.9      16.9      ``rast_*``       71.2      73.6
``tile_*``      41.9      23.8      ``tile_*``       66.9      73.0
``scan_in*``    18.3      22.3      ``ret_*``        75.6      78.9
=============== ========= ========= ================ ========= =========

The inputs' figures come from ``make check-input-hold``, which finds the
same margins in the functional and the MBIST mode, and the outputs' from
``make report-port-paths PORT_PATHS_MODE=func``. Both time the banks by their
views, as sign-off does. Each column was measured on its release's layout.
The layout flow repairs the inputs' hold against each corner's own reference
register with 10 ps to spare, which is the chip's share of clock skew at the
block's pins. The input hold check fails when any input holds by less than
10 ps at FF, and ``make signoff`` runs it, so every input leaves you at least
that much. Against release 1.4.1, ``req_ready`` holds by 17.5 ps less, the
tile outputs by 6.1 ps less, the scan inputs by 4.0 ps less, the return
outputs by 3.3 ps less, the ring inputs by 2.9 ps less, the raster outputs by
2.4 ps less, the request inputs by 0.7 ps less and the ring outputs by 0.3 ps
less; the raster and tile inputs hold by more.

The Liberty views of run P15 give clock tree paths from ``clk`` of 255.9 to
316.9 ps at SS and 156.9 to 198.8 ps at FF, for a rising edge at zero input
slew (233.6 to 327.6 ps and 142.7 to 197.3 ps in release 1.1). They are the
view's own extremes over the block's registers and not the mean that the
port budgets count from, so balance to the mean in the table above.

Ring clock
~~~~~~~~~~

``ring_clk`` (200 MHz) enters on M7 at the south edge, 99.28 um from the west
corner (run P11). It is asynchronous to ``clk`` and clocks only the 107
registers of the ring node, so you need not balance it against ``clk``. The
ring ports count from the mean arrival at those registers, so balance your
ring neighbours to it.

====== ======== ============ =========== =========== =====
Corner Driver   Early min    Late mean   Late max    Run
                (ps)         (ps)        (ps)
====== ======== ============ =========== =========== =====
SS     BUFx4    85.4         99.7        100.7       P15
FF     BUFx4    46.8         54.6        55.6        P15
SS     ideal    54.5         64.5        65.5        P15
FF     ideal    34.0         40.1        41.1        P15
====== ======== ============ =========== =========== =====

Resets
------

Both resets are active low and may be asserted and released asynchronously.
Inside, each passes a two-flip-flop synchronizer on its own clock, so both
clocks must run while a reset is low. The minimum lengths and the full
behaviour are in the Caldera-LSU interface specification, Resets.

============== ========================= ============================================
Reset          Minimum low               Effect when asserted alone
============== ========================= ============================================
``rst_n``      40 cycles of ``clk`` and  clears every request, command, ticket, flag
               8 of ``ring_clk``         and parked lane, and stops a running MBIST.
                                         The ring keeps forwarding and answering,
                                         and core registers read zero. Ready outputs
                                         rise within 8 cycles after release.
``ring_rst_n`` 8 cycles of ``ring_clk``  holds ``ring_out_valid`` at 0 and ignores
               and 40 of ``clk``         ring input from the third edge of
                                         ``ring_clk`` after it falls. The response
                                         of the access in flight is lost, and a
                                         write may already have taken effect, so
                                         read the register before you repeat a
                                         write. The core keeps serving, its
                                         registers keep their values, and MBIST
                                         runs on.
============== ========================= ============================================

When you reset the core, your rasterizer and shader must drop their fragments
in flight and L2 its commands. With ``scan_mode`` at 1 both reset pins bypass
their synchronizers and reach the registers directly. Shifting was checked
with both resets high, so hold them high while you shift.

Modes
-----

============ =========== ============= =========== ============ ===========================
Mode         ``scan_en`` ``scan_mode`` ``clk``     ``ring_clk`` Entered by
============ =========== ============= =========== ============ ===========================
``func``     0           0             1.0/1.1 GHz 200 MHz      release of the resets
``shift``    1           1             100 MHz     100 MHz      the two pins, resets high
``mbist``    0           0             1.0/1.1 GHz 200 MHz      a write over the ring
============ =========== ============= =========== ============ ===========================

``scan_en`` and ``scan_mode`` are static in every mode and carry no timing.
Change them only while the block is idle, because their effect during traffic
is not defined.

Running MBIST
~~~~~~~~~~~~~

MBIST runs March C- on all 32 SRAM macros at once and is driven from the
register ring. An access is a header flit followed by a data flit in the next
``ring_clk`` cycle. The header holds the kind in bits 15:14 (0 read, 1 write),
the number of nodes still to pass in bits 13:8 and the address in bits 7:0.
To start MBIST in a node with ``hops`` 0, for example, send 0x4008 and then
0x0001. Keep one access outstanding and wait for its response (a header of
0x8000 plus the address, then the data), which leaves within 64 ``ring_clk``
cycles. The register map is in the Caldera-LSU interface
specification, Register ring.

1. Keep the core out of reset, and keep L2 taking tile responses, since MBIST
   begins only when the block has drained.
2. Write 0x0001 to MBIST_CTRL (0x08). The request, tile command and raster
   issue ports close before the response to the write leaves the node, parked
   lanes return retry, and the March starts once the block is empty. Releases
   are still accepted, and an issue that waits for a release of its pixel
   gets its ticket during or after the March.
3. Read MBIST_CTRL until bit 1 (done) is set. The March takes 2,560 cycles of
   ``clk``.
4. Bit 2 of MBIST_CTRL tells whether a macro failed. MBIST_FAIL_LO (0x09) and
   MBIST_FAIL_HI (0x0A) hold one fail flag a macro, and the Macro-to-BIST map
   of the interface specification names the instance of each bit.
5. MBIST_CYCLES (0x0B) must read at most 2,999. It read 2,564 in the netlist
   simulation of the release run.
6. Bit 3 of MBIST_CTRL (START_IGNORED) reads 1 when the last start written
   found MBIST running and was ignored, and 0 after a start that was taken
   and after a core reset. It is in the RTL and in the top's layout from
   release 1.1.1 on (Changes in release 1.1.1, below); the release 1.1
   layout reads it as 0.

Afterwards the ports open again, the tile contents are undefined and every
uniform flag is clear.

Scan
----

The block has 104 scan chains of SDFH flip-flops, stitched after placement
and restitched by clock leaf after the clock tree, with the same lengths and
port bits. No chain crosses between ``clk`` and ``ring_clk``.

=========================== =================== ======= ============ =====
Bits of ``scan_in`` and     Domain              Chains  Flip-flops   Run
``scan_out``                                            a chain
=========================== =================== ======= ============ =====
``[16*b +: 16]``            ``clk``, bank ``b`` 16 a    285 or 286   1.1
                                                bank
``[102:64]``                ``clk``, spine      39      263 or 264   1.1
``[103]``                   ``ring_clk``, spine 1       107          1.1
=========================== =================== ======= ============ =====

The lengths are those of the restitching in the release 1.1 layout. The
scan check of the release run traced the 104 chains (longest 286) and shifted
a stream through each. The order of the flip-flops in a chain changed from
release 1.0.1, so take it from the final netlist.
Every flip-flop drives its chain from ``QN``, so a chain inverts once for each
flip-flop and each inverter on it. Take order and parity from the final
netlist. Shift with both clocks at 100 MHz. In shift mode the scan ports are
timed at 20% of the ``clk`` period, 2,000 ps at 10 ns, which also covers a
chain end that runs on to a bank pin (Bank port budgets, Scan ports). Time
``scan_in[103]`` and ``scan_out[103]`` against ``ring_clk`` and every other
scan port against ``clk``, as the block's own constraints do, so that both
ends of the ring chain get their hold checks in your timing too.

Supply
------

``VDD`` and ``VSS`` are pins on M9, 60 pieces of each, which are exactly the
M9 straps under the bump pads (run P11). The grid is fed only there, so your
VDD and VSS bumps must stand on the block's sites:

============ ============================================================
Item         Value
============ ============================================================
Columns      x = 15 + 36 i um, i = 0 to 5
Rows         y = 12 + 36 j um, j = 0 to 11
Net          VDD where i + j is even, VSS where it is odd
Pad          16 um square, centred on the site
Sites        36 of each net
============ ============================================================

The static drop may take 1.0% of the supply inside a bank and 2.0% from the
bumps to the bank pins, 3% in all. Your package and bump drop come on top.
Power is taken at SS (0.63 V, 100 C), with every macro at 3.5 mW on top of
its Liberty power. The top's figures include its four banks.

===== ===== ========= ========= ========= ========= ============================
Level Mode  Power at  Worst     Power at  Worst     Run
            1.0 GHz   drop at   1.1 GHz   drop at
            (mW)      1.0 GHz   (mW)      1.1 GHz
                      (%)                 (%)
===== ===== ========= ========= ========= ========= ============================
bank  func  42.06     0.578     46.11     0.635     release 1.4.2 run, sign-off of
                                                    ``lsu_bank``
top   func  184.62    1.162     202.40    1.275     release 1.4.2 run, sign-off of
                                                    ``caldera_lsu``
bank  mbist 53.20     0.550     59.35     0.604     release 1.4.2 run, MBIST-mode
                                                    configurations
top   mbist 215.36    1.316     240.15    1.468     release 1.4.2 run, MBIST-mode
                                                    configurations
===== ===== ========= ========= ========= ========= ============================

At 1.1 GHz the MBIST-mode power is taken over the first March of
the testbench's ring run (1,790 to 4,120 ns at 909 ps). The testbench's MBIST run cannot serve at that
period, since its end sweep places a second start at fixed 1 ns offsets and
fails at 909 ps. The top's functional power at 1.0 GHz stays under its goal
of 232.0 mW. Both levels together drop at most 1.75% in functional mode at
1.0 GHz and 1.92% at 1.1 GHz, and in MBIST mode 1.87% at 1.0 GHz and 2.07%
at 1.1 GHz (release 1.4: 1.81%, 1.99%, 1.87% and 2.09%). The decap
cells that fill the free sites add about 0.088 nF a bank and 0.240 nF in the
top between the rails, and the sign-off power figures do not count their
leakage (about 0.30 and 0.81 uW at TT).

Port budgets
------------

Each port group gives your side a share of the cycle, counted from the
block's mean clock arrival. On an input it is the time by which your data
must reach the pin, and on an output the time that you need from the pin to
your register. The block takes the setup uncertainty of 30 ps and the hold
uncertainty of 8 ps on its side, and it is timed with a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.

Each group keeps the same share of the ``clk`` period at both grades, in the
functional and the MBIST mode: 45% for the request port, 50% for return, 65%
for the raster port, 40% for the tile port and 20% for the scan ports. The
ring ports take 2,000 ps of the 5,000 ps ``ring_clk`` period at both grades.
Shift mode has one constraints file for both grades, which keeps the
budgets of the 1.0 GHz grade and times the scan ports at 20% of the 10 ns
shift clock (2,000 ps).

============================= ====== ============ ============== ============== =======
Ports                         Dir    Clock        Your share at  Your share at  Minimum
                                                  1.0 GHz (ps)   1.1 GHz (ps)
============================= ====== ============ ============== ============== =======
``req_*``                     in     ``clk``      450            409.05         0
``req_ready``                 out    ``clk``      450            409.05         0
``ret_*``                     out    ``clk``      500            454.5          0
``rast_*``                    in/out ``clk``      650            590.85         0
``tile_*``                    in/out ``clk``      400            363.6          0
``ring_in_*``, ``ring_out_*`` in/out ``ring_clk`` 2,000          2,000          0
``scan_in[102:0]``            in     ``clk``      200            181.8          0
``scan_out[102:0]``           out    ``clk``      200            181.8          0
``scan_in[103]``              in     ``ring_clk`` 200            181.8          0
``scan_out[103]``             out    ``ring_clk`` 200            181.8          0
``rst_n``, ``ring_rst_n``     in     none         asynchronous   asynchronous   none
============================= ====== ============ ============== ============== =======

The shares above are those of the block's own constraints, which you receive
as one constraints file for each mode and grade (Hand-off, below). Paths
between the spine and the banks split the cycle as described in Bank port
budgets, Split of the cycle, and take nothing from your share.

The sign-off of run P15 gave these worst slacks over all modes:

=========== ======= =========== ========== =====================================
Level       Grade   Setup (ps)  Hold (ps)  Worst path
=========== ======= =========== ========== =====================================
caldera_lsu 1.0 GHz +48.7 (SS)  +6.8 (FF)  setup from ``rast_issue_cover[3]``
                                           to ``u_raster_port.rast_issue_ready``
caldera_lsu 1.1 GHz +1.6 (SS)   +6.8 (FF)  setup from
                                           ``u_return.read_ptr_q[3][1]`` to
                                           ``u_return.g_ret[3].lane_data_q[8]``
lsu_bank    both    +44.2 (SS)  +5.0 (FF)  setup from ``lane_in_data[10]`` to
                                           ``u_pipe.g_buffer[2].data[10]``
=========== ======= =========== ========== =====================================

The top's worst hold lies at both grades on a scan path inside the tile
port (``u_tile_port.g_rsp[0].entry_q[67]`` to
``u_tile_port.g_rsp[6].entry_q[246]``), not at a port. Of the ports, the
request inputs keep the least hold, so clock your request registers no more
than 20.1 ps plus your shortest path ahead of the block's mean arrival.

Spare cells
-----------

Both levels hold clusters of spare cells, so that a late logic fix can be
made in the metal layers alone. A cluster holds 13 RVT cells and its own
``TIELOx1`` and ``TIEHIx1``, in two rows 3.834 um long. The mix and the
reasons for it are in the Caldera-LSU floorplan, Spare cells.

=============== ======== ================================================ =====
Level           Clusters Place                                            Cells
=============== ======== ================================================ =====
``caldera_lsu`` 38       8 across the south band, 8 across the north      570
                         band, 2 x 11 up the spine
``lsu_bank``    16 each  8 up the west strip, 8 up the logic channel      240
                         between the macro columns                        each
=============== ======== ================================================ =====

Every register of either level lies within 30 um of a cluster's centre,
counted along x plus along y (27.1 um at most in the release 1.1
layout). Cells are named ``spare_<cluster>_<kind>_<n>``, the tie
cells ``spare_<cluster>_tielo`` and ``spare_<cluster>_tiehi``, and their nets
``spare_<cluster>_low`` and ``spare_<cluster>_high``. Inside a bank the names
stand below the bank's instance, as in ``u_bank2/spare_5_ao22_0``.

======== =================== ==========
Kind     Master              A cluster
======== =================== ==========
inv      ``INVx2``           2
buf      ``BUFx2``           1
nand2    ``NAND2x1``         2
nor2     ``NOR2x1``          2
aoi21    ``AOI21x1``         1
oai21    ``OAI21x1``         1
xor2     ``XOR2x1``          1
ao22     ``AO22x1``          1
sdff     ``SDFHx1``          1
dffr     ``DFFASRHQNx1``     1
======== =================== ==========

A fix may use any spare gate or flip-flop of any cluster, but not the tie
cells, which must stay on the inputs that the fix leaves unused. Every input
is tied through the cluster's tie cells and every output is open. To use a
cell, you take the inputs that the fix needs off the tie nets and connect
them and the output to the fix's nets. The cells and the tie nets are marked
dont_touch in the layout database, so clear that mark on the cells that you
change. A 2:1 mux is an ``ao22`` with an ``inv`` on the select, because the
kit has no mux cell.

The spare flip-flops have their clock pins tied low, so they are on no clock
tree and in no scan chain, and your timing lists their clock pins as
unclocked (38 x 2 at the top and 16 x 2 in each bank). A fix that uses one
connects its clock pin to a nearby leaf of the block's tree and must be timed
again. An ``sdff`` can then join a scan chain, which changes that chain's
length and parity, so take both from the fixed netlist. ``dffr`` cannot join
a chain. Its ``RESETN`` and ``SETN`` are active low and tied high, and its
reset must come from a synchronized reset of the level.

Changes in release 1.4.2
------------------------

Release 1.4.2 mends a defect of release 1.4.1 in the return path (run P19).
The ports, the grades, the constraints and the bank are unchanged, and the
top is laid out again from synthesis. For you this means:

- Loads keep the latency bound of the interface specification (Returns) after
  lanes are woken, or non-uniform PIXEL loads read, in several banks at about
  the same time: a load with none of the bound's causes returns at the
  seventh edge again. In release 1.4.1 such loads could return one to three
  cycles late for as long as requests kept arriving one a cycle.
- ``req_ready`` now also falls for one cycle for each cycle that the return
  path spends on a woken lane or on a read of a PIXEL load after its first
  (interface specification, Bank cycles and throughput). Conflict-free quads
  still stream at one a cycle.
- The outlines, the pins and their order are still those of release 1.1.1,
  and ``make check-abstract-BLOCK`` passes at both levels. The bank's layout
  is that of release 1.4.1, the same DEF byte for byte. Every view of the
  top changes, so replace them all.
- The top holds 32,928 standard cells (32,793 in release 1.4.1) in 6,174.0
  um2 (6,201.9), with 5,875 repair buffers (5,632), 1,157 hold buffers
  (1,508) and 1,906 port buffers (1,907).
- The top draws 184.6 mW in functional mode at 1.0 GHz (184.5) and 202.4 mW at
  1.1 GHz (202.3); Supply, above, gives the drop and the MBIST-mode figures.
- Every input still holds by at least 10 ps at FF; the request inputs hold by
  17.6 ps (18.3) and ``req_ready`` by 80.2 ps (97.7) (Clocks, above).
- The spine's mean clock arrival moved from 344.8 to 350.3 ps at SS and from
  204.4 to 208.4 ps at FF. Balance your tree to the new figures.

Changes in release 1.4.1
------------------------

Release 1.4.1 mends two defects of release 1.4 at the ports (run P17). The
ports, the grades and the constraints are unchanged, and both levels are laid
out again from synthesis. For you this means:

- A start of MBIST now begins its March while an accepted issue waits behind
  seven fragments in flight. In release 1.4 the ports could stay closed for
  good in that case. The waiting issue gets its ticket from a release during
  or after the March.
- A lane woken by a release costs its bank one cycle, so loads keep the
  latency bound of the interface specification (Returns) when a release wakes
  a lane in their bank. In release 1.4 they could return one or two cycles
  late.
- The outlines, the pins and their order are still those of release 1.1.1,
  and ``make check-abstract-BLOCK`` passes at both levels. Every other view
  of both levels changes, so replace them all.
- The top holds 32,793 standard cells (33,679 in release 1.4) in 6,201.9
  um2 (6,300.2), with 5,632 repair buffers (6,466), 1,508 hold buffers (1,402)
  and 1,907 port buffers. Two of its clock gates are LVT cells (run P18). A
  bank holds 3,336.8 um2 (3,356.3).
- The top draws 184.5 mW in functional mode at 1.0 GHz (184.4) and
  202.3 mW at 1.1 GHz (202.2), a bank 42.1 and 46.1 mW (41.9 and 45.9);
  Supply, above, gives the drop and the MBIST-mode figures.
- Every input still holds by at least 10 ps at FF; the raster inputs hold by
  16.9 ps (21.6) and ``req_ready`` by 97.7 ps (116.9) (Clocks, above).
- The spine's mean clock arrival moved from 341.0 to 344.8 ps at SS and from
  202.5 to 204.4 ps at FF. Balance your tree to the new figures.

Changes in release 1.4
----------------------

Release 1.4 recovers standard-cell area in both levels (run P16). The
function, the testbench, the ports, the grades and the constraints are
unchanged. For you this means:

- The outlines, the pins and their order are still those of release 1.1.1,
  and ``make check-abstract-BLOCK`` passes at both levels. Every other view
  of both levels changes (Liberty, netlist, SPEF, DEF and GDS), so replace
  them all.
- The top holds 33,679 standard cells (39,656 in release 1.3) in 6,300.2 um2
  (6,760.03), with 6,466 repair buffers (12,549), 1,402 hold buffers (1,832)
  and 1,907 port buffers (1,144). A bank holds 3,356.3 um2 (3,367.9).
- The top draws 184.4 mW in functional mode at 1.0 GHz (185.8) and 202.2 mW
  at 1.1 GHz (203.8), a bank 41.9 and 45.9 mW (42.0 and 46.0); Supply, above,
  gives the drop and the MBIST-mode figures.
- Every input still holds by at least 10 ps at FF: the request inputs by
  20.1 ps (18.1) and the tile inputs by 23.5 ps (35.0). The outputs hold by
  2.1 to 28.7 ps less than before (Clocks, above).
- The spine's mean clock arrival moved from 342.9 to 341.0 ps at SS and from
  202.2 to 202.5 ps at FF. Balance your tree to the new figures.

Changes in release 1.3
----------------------

Release 1.3 adds the 1.1 GHz grade (run P15). Both grades are signed off on
one layout, which the layout flow builds with the 909 ps constraints. The
function, the testbench and the ports are unchanged. For you this means:

- The outlines, the pins and their order are still those of release 1.1.1,
  and ``make check-abstract-BLOCK`` passes at both levels. Every other view
  of both levels changes, so replace them all.
- The hand-off carries the constraints of both grades, in files named by
  mode and grade (Hand-off, below). Each port group keeps its share of the
  period at 1.1 GHz (Port budgets, above).
- Every input now holds by at least 10 ps at FF, the request inputs by
  18.1 ps (5.4 ps in release 1.2). The layout flow repairs the inputs
  against each corner's own reference register with 10 ps to spare, and the
  input hold check fails below 10 ps.
- The top holds 1,832 hold buffers (687 in release 1.2) and 13,359 repair
  buffers (12,443).
- The spine's mean clock arrival moved from 331.4 to 342.9 ps at SS and from
  193.3 to 202.2 ps at FF. Balance your tree to the new figures.
- The MBIST-mode power at 1.1 GHz is taken over the first March of the
  testbench's ring run (Supply, above).

Changes in release 1.2
----------------------

Release 1.2 rebuilds both levels from the RTL for lower power (run P14). The
function, the testbench and the ports are unchanged. For you this means:

- The outlines, the pins and their order are those of release 1.1.1:
  ``make check-abstract-BLOCK`` holds each level's abstract to release
  1.1.1's outline and pin shapes, and passes at both levels. The obstructions
  inside the outline change.
- Every view of both levels changes: GDS, netlists, Liberty, SPEF and the
  abstracts' obstructions. Replace them all.
- Each tile macro is clocked through a clock gate of its own, opened by the
  macro's chip enable. The functional power falls from 56.9 to 41.7 mW a
  bank and from 245.4 to 184.1 mW at the top, at SS.
- The raster port's quad and cover registers sit behind clock gates. The
  raster inputs hold at FF by 6.6 ps and the request inputs by 5.4 ps, less
  than in release 1.1.1 (Clocks, above).
- The spine's mean clock arrival moved from 320.7 to 331.4 ps at SS and from
  184.2 to 193.3 ps at FF. Balance your tree to the new figures.
- The flip-flop of START_IGNORED is on a scan chain. The top has 10,381 scan
  flip-flops in its 104 chains, the longest of 286.
- The spare cells are all free again, since release 1.1.1's metal-only
  change is now part of the synthesized top.

Changes in release 1.1.1
------------------------

MBIST_CTRL gains read bit 3, START_IGNORED (Caldera-LSU interface
specification, Ring registers). The top's layout takes the change in the
metal layers alone: five spare cells of cluster 20, in the spine beside the
ring node, were rewired on the routed release 1.1 top, and no cell of the
base layers was added, removed, moved or resized (run P13). For you this
means:

- The bank's views are those of release 1.1, byte for byte, and the top's
  outline, pins, abstract and base layers are unchanged. Only the top's
  metal and via layers, its netlist, SPEF and timing views change.
- ``spare_20_sdff_0``, ``spare_20_oai21_0``, ``spare_20_aoi21_0``,
  ``spare_20_inv_0`` and ``spare_20_ao22_0`` are in use. Cluster 20 keeps its
  other spares, and the other 37 clusters and the banks' clusters are all
  free. The used flip-flop is clocked from a leaf of the ``clk`` tree, so the
  top's timing lists 75 tied spare clock pins instead of 76.
- The new flip-flop is on no scan chain; the chains, their lengths and
  parities are those of release 1.1.
- The top's worst setup slack fell from 7.4 to 5.0 ps on every input path
  alike, because the timer's reference register for the input budgets moved
  once the used flip-flop was clocked; your share of each port's budget is
  unchanged. Hold, power and drop are those of release 1.1 to within 0.05
  mW and 0.001 points.
- The sign-off of release 1.1.1 passed at both levels, with the top's
  ``[frozen]`` check holding its base layers, placement, pins and outline to
  release 1.1's (run record Release 1.1.1). Replace the top's GDS, netlist,
  SPEF and timing views with release 1.1.1's. The top's abstract is the
  same bytes as release 1.1's in the release 1.1.1 build, and the bank's
  views stay.

Hand-off
--------

``make handoff`` writes the views of both levels to ``build/handoff`` after
it has checked the interface specification and the bank port budgets against
the built design (Caldera-LSU project checks, Hand-off check).

============================================= ===================================
File                                          Contents
============================================= ===================================
``<level>/<level>.gds``                       layout, the top with the four
                                              banks merged
``<level>/<level>.lef``                       abstract
``<level>/<level>.v``                         final netlist
``<level>/<level>_<corner>.lib``              timing view at SS, TT and FF
``<level>/<level>_<corner>.spef``             parasitics at SS, TT and FF
``<level>/<level>_<mode>.sdc``                constraints on the extracted tree,
                                              with ``<mode>`` one of
                                              ``func_1000``, ``mbist_1000``,
                                              ``func_1100``, ``mbist_1100`` and
                                              ``shift`` (both grades)
``doc/``                                      the interface specification, the
                                              bank port budgets and this guide
``flat_timing_<grade>/<mode>_<corner>.rpt``   flat timing of both levels at each
                                              grade (1000 or 1100), added by
                                              ``make handoff-reports`` after the
                                              checks
``manifest.json``                             commit, clean state, and for each
                                              file the step, script, source,
                                              size and SHA-256
``SHA256SUMS``                                the same hashes, for
                                              ``sha256sum -c``
============================================= ===================================

``<level>`` is ``caldera_lsu`` or ``lsu_bank``. For placement and timing at
the chip you need only ``caldera_lsu``. The bank's views serve flat analysis.

Known limitations
-----------------

- ``fakeram_256x64`` has a typical view only, derated by 10%, and no layout.
  It stays an empty cell in the GDS, so you must merge the real macro's
  layout and views. Figures that involve the SRAM are estimates.
- Scan was checked for connection, length and shift through the clock gates.
  Capture, fault coverage and lockup needs between clocks were not checked.
- Power in shift mode was not measured.
- The MBIST check shows March C- at full speed on the netlists, but not its
  coverage of coupling faults.
- Hold on scan shift paths is thin. At FF, 12 scan ends in the spine and 19
  in each bank hold by less than 10 ps, the least by 5.4 ps (run P15, flat
  timing check in shift mode).