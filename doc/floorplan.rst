Caldera-LSU floorplan
=====================

The top level ``caldera_lsu`` holds four hardened copies of ``lsu_bank``, two
on each side of a vertical spine, with a port band along the north and the
south edge. The west pair mirrors the east pair, and every bank turns its lane
pins towards the crossbar at the die centre. The bank outline follows from its
macros and its measured cell area, and the die follows from the bank outline.
This guide gives the sizes, the pin plan and the power grid of both levels, and
shows how you rebuild them.

Bank floorplan
--------------

The bank is drawn in its own frame with the spine edge on the west. Its eight
``fakeram_256x64`` macros (16.72 x 42.0 um each, pins on the west side of the
macro on M4) stand in two columns of four that run the full core height. From
west to east the core is divided as follows.

============== ================= ==============================================
Region         Width             Contents
============== ================= ==============================================
Strip          W - 63.44 um      input buffer, decision stage, uniform flags,
                                 interlock, replay queue
West column    16.72 um          macros of half 0, orientation MY, pins east
Logic channel  30.0 um           BIST collars, write-data fan-out, sample
                                 select, hold buffers for the macro pins
East column    16.72 um          macros of half 1, orientation R0, pins west,
                                 flush with the east core edge
============== ================= ==============================================

.. figure:: images/lsu_bank_placed.png
   :width: 40%

   The placed bank in its own frame, spine edge on the west.

The floorplan script finds the macros by their master name and takes them in
name order, so macro ``m`` (``u_ram<m>``) holds half ``m % 2`` of sample
``m / 2``. Sample 0 sits at the south end, next to the lane pins.

========= ============ ======== =============
Macros    Column       y (um)   Samples
========= ============ ======== =============
0, 1      west, east   0        0
2, 3      west, east   48       1
4, 5      west, east   96       2
6, 7      west, east   144      3
========= ============ ======== =============

Rows are cut 1 um beside every macro and 3 um above and below it. The 6 um
gaps between stacked macros therefore keep no row over either column and hold
no cells, which the floorplan check verifies. Tap cells (``TAPCELL_ASAP7_75t_R``,
also used as end caps) are placed every 25 um. Because both columns touch the
north and south core edges and the east column touches the east edge, no row
piece shorter than 14 um is left beside a macro, so every row keeps its taps.

Bank outline
~~~~~~~~~~~~

The height comes from the macro stack. Four macros and three gaps need
4 x 42 + 3 x 6 = 186 um, which is rounded up to 689 rows of 0.27 um, so the
core is 186.03 um high. The macros stand at a pitch of 48 um, which is exactly
1,000 M4 tracks, so every macro pin lies on an M4 track. The stack then ends
0.03 um below the north edge, which is less than a row.

The width follows from the starting utilization of 54%::

    W = (A_cells + A_macros) / (0.54 x H)

``A_cells`` is the standard-cell area of the netlist after scan replacement
and ``A_macros`` is 8 x 702.24 = 5,618 um2. The result is rounded up to a whole
site of 0.054 um, and W never falls below 2 x 16.72 + 30 + 20 = 83.44 um, which
keeps a strip of at least 20 um.

The outline was fixed at RTL freeze. The frozen netlist has 2,978 um2 of cells,
so W = 8,596 / (0.54 x 186.03) = 85.57 um, rounded up to 85.590 um. The core
is therefore 85.590 x 186.030 um (15,922 um2, which is also the die, within
the die-area goal of 15,930 um2), the strip is 22.15 um wide and the aspect
ratio is about 1:2.2. The bank's floorplan settings hold these two values,
and the floorplan step measures ``A_cells`` on every run and stops when the
netlist needs a wider core at 54%. The width of 85.536 um that an earlier
netlist of 2,974 um2 gave would no longer hold the frozen netlist.

Bank pin plan
~~~~~~~~~~~~~

Every bank pin is on the west edge and on M4. With a single pin layer one
small shift puts a mirrored copy's pins on the top's tracks. Pins on M4 and M6
together could not all land on track, because the two pitches (0.048 and
0.064 um) would need different shifts.

========================================== ==================================
Ports                                      Place on the west edge (from south)
========================================== ==================================
``lane_in_*``, ``lane_out_*``              2 to 80 um
``order_*``, ``bist_*``                    84 to 184 um
``rst_n``, ``scan_en``, ``scan_mode``      84 to 184 um
``scan_in[k]``, ``scan_out[k]``            (k + 0.5) x H / 16, 0.48 um below
                                           and above
``clk``                                    H / 2
========================================== ==================================

The lane pins lie at the south end of the edge in the bank's own frame. After
mirroring they face the crossbar at the die centre in every quadrant.

Up to release 1.1.1 the pin placer chose each pin's place inside these
spans, and its choice follows the netlist. Since release 1.2 the floorplan
places every pin of both levels at its release 1.1.1 place, from the tables
in ``flow/abstracts``, so that the abstracts stay the same.

Bank power grid
~~~~~~~~~~~~~~~

========= =========================================== ======= ======= ========
Layer     Use                                         Width   Pitch   Offset
                                                      (um)    (um)    (um)
========= =========================================== ======= ======= ========
M1, M2    rails along the rows                        0.018   0.27    rows
M5        VDD and VSS straps north to south, also     0.12    5.4     0.3
          over the macros, joined by V4 to their
          M4 supply bars
M6        VDD and VSS straps east to west, the        0.288   5.4     0.5
          bank's supply pins
========= =========================================== ======= ======= ========

The M6 straps are the only supply pins of the bank. Signals cross the west
column on M6 between the straps, since M5 runs along the column. The static
drop inside the bank must stay within 1.0% of the supply, measured from the M6
pins, with 3.5 mW on every macro.

Bank scan chains
~~~~~~~~~~~~~~~~

After the floorplan every plain flip-flop (``DFFHQN``) is replaced by its
``SDFH`` twin with ``SE`` on ``scan_en``. ``SDFH`` has only ``QN``, so every
stage inverts. The 16 chains are stitched after a first global placement. The
flops are sorted by height into 16 strips of equal count, and each chain leaves
the west edge along the lower half of its strip and returns along the upper
half, so that it enters and leaves on the spine edge. With the present netlist
the 4,568 flops give chains of 285 or 286, under the limit of 300. Repair may
later share buffers and inverters of the logic with a chain, which the check
follows.

This first order takes no account of the clock tree, which is not built yet.
Neighbours in a chain often hang on different leaves of the tree, and the skew
between two leaves can leave the shift path between them with little hold
slack, which hold repair then pads. The clock stage therefore stitches the
chains again, after the tree is built and the macros are clocked and before
the constraints are read again for timing repair. A flop's clock leaf is the
net that drives its ``CLK`` pin, from a leaf buffer of the tree or from a
clock gate. The restitching works as follows.

#. The flops are grouped by clock leaf. The leaves are sorted by the height
   of their centre and cut into 16 chains of the same lengths as before, so a
   leaf is split between two chains only where one chain ends.
#. The chains are matched to the port bits in the order of their heights.
#. Within a chain the leaves nearer the south form the outward leg, sorted
   from west to east, and the others the return leg. The flops of a leaf are
   visited in turn, each time the nearest one first.
#. Runs of the chain are reversed wherever this shortens the wire without
   adding a link between two leaves.
#. The chain is connected from the output of the ``scan_in`` port buffer to
   the input of the ``scan_out`` port buffer, so both port buffers stay in
   place. Buffers and inverters that the old links leave idle are removed,
   and repair then buffers any new link that is too long for its slew or load.

The clock stage prints the new lengths in the same ``scan: chain lengths``
line as the place stage, and the scan check holds a final netlist to the clock
stage's line. The stage also prints the scan wire before and after, which is
the sum over all links of the Manhattan distance from the driving ``QN`` pin
or ``scan_in`` port to the next ``SI`` pin or ``scan_out`` port, and the
number of links between two leaves. The restitched chains need more wire than
the strips, because the flops of one leaf are spread over a wider area than a
strip.

Bank clock tree
~~~~~~~~~~~~~~~

One tree is built from ``clk`` for the registers and clock gates, with
buffers of ``BUFx4``, ``BUFx8`` and ``BUFx12f`` and a ``BUFx16f`` root, all
LVT, no inverters and a skew limit of 25 ps. Clock wires are estimated on M5,
because the kit's default clock resistance is nearly three times that
layer's. The tree builder may copy a clock gate whose registers lie far apart
and size the copies, in RVT and LVT only. The bank's 270 clock gates each
gate 6 to 180 registers of the strip or the logic channel, and a gate whose
registers lie on both sides of a macro column otherwise heads a tree that
crosses it.

The tree of run P9 (RVT, no copies) put the registers 277 to 349 ps behind
the clock pin at the slow corner, through seven levels of ``BUFx12f`` at
about 50 ps each, one of them the clock gate. The pin at mid-height on the
spine edge is not the cause, since no register is more than 93 um above or
below it. With LVT buffers and gate copies (run P11) the registers lie 189 to
217 ps behind the pin, and the bank holds 190 clock buffers instead of 622.

Since release 1.2 each macro is clocked through a clock gate of its own,
opened by its chip enable (run P14), and the tree reaches these gates as it
reaches the registers' gates. Up to release 1.1.1 the macros' clock pins were
taken off the net while the tree was built, since the tree builder would
otherwise give them a tree of their own and clock them far earlier than the
registers, and each macro got a ``BUFx4`` of its own fed from the input net
of its nearest register's leaf buffer. In release 1.2 the bank's registers
and macros lie 211.9 to 226.0 ps behind the bank's clock pin at SS.

Setup and hold are repaired after the tree at the slow and the fast corner
together, with 10 ps of setup and 5 ps of hold in hand, at ends that miss the
margin only, because sign-off reads the port paths a few picoseconds worse than the flow, and flat timing reads
hold inside the bank worse than the bank alone. A larger hold margin padded
the input paths with hold buffers until their setup failed. The port budgets
count from the mean arrival of the built tree, so the constraints are read
again before the repair.

Top floorplan
-------------

The die is built from the bank outline, in whole rows and sites. From south to
north it holds the following.

=================== ========= ========== ======================================
Band                Rows      Height     Contents
                              (um)
=================== ========= ========== ======================================
South port band     60        16.20      tile port, ring, scan, ring clock
                                         and resets
South banks         689       186.03     ``u_bank2`` (west), ``u_bank3``
                                         (east)
Gap                 30        8.10       plain channel, no rows
North banks         689       186.03     ``u_bank0`` (west), ``u_bank1``
                                         (east)
North port band     89        24.03      request, return, raster (west end)
=================== ========= ========== ======================================

.. figure:: images/caldera_lsu_placed.png
   :width: 50%

   The placed top with the four banks as abstracts.

The height is 420.39 um. Across, the die holds a bank, the spine of 741 sites
(40.014 um) and a bank, so with the frozen bank it is 2 x 85.590 + 40.014 =
211.194 um wide.

======== ============ ============ ===================================
Bank     Quadrant     Orientation  Lane pins face
======== ============ ============ ===================================
u_bank0  north-west   MY           south-east, towards the centre
u_bank1  north-east   R0           south-west, towards the centre
u_bank2  south-west   R180         north-east, towards the centre
u_bank3  south-east   MX           north-west, towards the centre
======== ============ ============ ===================================

The banks are placed with ``place_macro`` without ``-exact``, which moves a
mirrored copy by up to half a track (0.018 um here) so that its M4 pins land on
the top's tracks.

Band heights and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

Over the banks the top has only M7, which runs north to south, so the request
and return wires must turn towards the spine inside the north band, on M4 and
M6. M4 gives 20.8 tracks a micron and M6 gives 15.6, 36.4 together. About 470
wires on each side of the spine need 470 / 36.4 = 13 um of band, and 24.03 um
keeps half of the band's tracks for its own registers, the M6 straps and vias.
The south band carries the tile port (about 530 wires), the ring and the scan
ports, about 380 wires a side, which take 64% of the 590 tracks of 16.2 um.

The gap between the north and south banks is 8.1 um. The halo of 4.1 um above
and below each bank removes every row from it, so it is a plain channel with no
cells, and it stays under the 10 um limit for plain channels. The spine is
40 um wide. Its width is set by routing and must be confirmed at the first
global route of the top.

Spine scan chains
~~~~~~~~~~~~~~~~~

The spine's flip-flops are replaced and stitched like the bank's, on every
scan port above the banks' 64, which is ``scan_in[103:64]`` and
``scan_out[103:64]`` for the present RTL, with the strips running north from
the south edge. The 10,273 flops on ``clk`` give 39 chains of 263 or 264, and
the 107 on ``ring_clk`` one chain. Each clock gets its own chains, in proportion to its flops and
at least one, so that no chain crosses from ``clk`` to ``ring_clk``. A chain
never ends on the first stage of a synchronizer (``meta_q`` of ``sync_cell``).
The banks' chains reach their banks straight from ``scan_in[63:0]``.

The clock stage restitches the spine's chains by clock leaf in the same way as
the bank's, with the leaves sorted from west to east and each chain running
north and back. Each clock keeps the number of chains that the stitching gave
it, so the ``ring_clk`` chain stays on bit 103, and the synchronizer rule
still holds. A clock's chains are matched to its port bits in the order of
their ``scan_in`` pins from west to east. The chains on ``scan_in[63:0]`` are
not touched.

Top pin plan
~~~~~~~~~~~~

========================================= ======= =============================
Ports                                     Edge    Span (from the west corner)
========================================= ======= =============================
``rast_*``                                north   2 to 40 um
``req_*``, ``ret_*``                      north   44 um to 2 um short of the
                                                  east corner
``tile_*``, ``ring_*``, ``scan_*``        south   whole edge
``rst_n``, ``ring_clk``, ``ring_rst_n``   south   whole edge
``clk``                                   west    in the channel between
                                                  ``u_bank0`` and ``u_bank2``
========================================= ======= =============================

The north and south pins use M5 and M7 and stand at least 0.25 um apart, and
``clk`` is on M4, so that the wide
buses spread along their edges instead of crowding the spine.

Top power grid
~~~~~~~~~~~~~~

========= ============================================ ======= ======= ========
Layer     Use                                          Width   Pitch   Offset
                                                       (um)    (um)    (um)
========= ============================================ ======= ======= ========
M1, M2    rails along the rows of spine and bands      0.018   0.27    rows
M5, M6    straps as in the bank, where cells stand     as bank as bank as bank
M7        ladder straps that join M6 (and the banks'   0.544   10.8    3.0
          M6 pins) to M8
M8        straps east to west over the whole die       1.6     10.8    1.0
M9        straps north to south over the whole die,    1.6     10.8    1.0
          the top's supply pins
========= ============================================ ======= ======= ========

M6 and M8 both run east to west, so the narrow M7 ladder is needed to join
them. It takes about 10% of the M7 tracks over the banks. The cuts from M6 to
M7 are placed at a pitch of 0.078 um and those from M8 to M9 at 0.114 um,
because the default via arrays break the V6 and V8 spacing rules of the kit.

The grid is fed at VDD and VSS bump sites on M9, in a regular array of 36 um
pitch:

============ ============================================================
Item         Value
============ ============================================================
Columns      x = 15 + 36 i um, i = 0 to 5
Rows         y = 12 + 36 j um, j = 0 to 11
Net          VDD where i + j is even, VSS where it is odd
Pad          16 um square, centred on the site
Feed points  the M9 straps of the pad's own net under the pad
============ ============================================================

This gives 36 sites of each net, each 50.9 um from its nearest neighbour of
the same net. Every pad covers at least one M9 strap of its own net. The
top's supply pins are exactly those pieces of the M9 straps under the pads
(60 for each net), so a drop analysis from the pins feeds the grid where the
bumps are. The drop
from the bumps to the bank pins must stay within 2.0% of the supply, so that
with the bank's own 1.0% the total stays within 3%.

Top clock trees
~~~~~~~~~~~~~~~

The clock pin ``clk`` is on the west edge, on M4, in the middle of the 8.1 um
channel between ``u_bank0`` and ``u_bank2``. From there the trunk reaches the
spine's west edge in 85.6 um and the spine's centre, where the crossbar is, in
105 um. The middle of the south edge, the other candidate, is about 200 um from
the centre and would put the whole south half of the spine's tree ahead of the
north half. The east edge serves equally well, and the west edge is taken
because the raster port is at the west end of the north edge. The channel has
no rows, so the trunk is a plain wire, and its first cell stands where the
channel meets the spine. The tree builder roots every clock net that it
builds, and puts a root buffer of its own on the pin's net just ahead of the
entry buffer. The flow removes that buffer again once the tree is built, so
the pin drives the entry buffer through the trunk (clock review, C7).

The distribution is built by ``flow/caldera_lsu/clock.tcl`` in the following
order.

1. The banks' clock pins are taken off ``clk``.
2. An entry buffer (``BUFx16f``) is placed where the trunk meets the spine,
   and a tap buffer (``BUFx12f``) at the spine's centre, at the middle height
   of its registers. Both are kept out of later repair.
3. Every register and clock gate of the spine is hung on the tap.
4. The tree builder builds the tree below the tap with a skew limit of 25 ps,
   and its root buffer on ``clk`` is removed again.
   It may copy a clock gate whose registers lie far apart and size the copies
   (RVT and LVT only), so that each copy stands among its own registers. The
   spine has 53 clock gates in the netlist, and their registers each span
   about 100 um of the spine, so without copies every gate's own tree is as
   long as the spine's half.
5. Each bank's clock pin gets a ``BUFx12f`` of its own on the trunk, halfway
   along its wire. The trunk is the earliest point in the spine, and the bank's
   registers lie about 180 ps (slow corner) behind its clock pin, so a bank fed
   from the trunk meets the spine's registers within about 15 ps. ``BUFx4``
   cells are then added in front of a bank while that brings its registers
   nearer the spine's mean arrival in the corner where they are furthest from
   it.

.. figure:: images/caldera_lsu_clock.png
   :width: 50%

   The routed clock nets of the top (run P11): the trunk from the west edge
   through the channel, the spine's tree, and ``ring_clk`` from the south edge.

Every clock cell is LVT. The shorter delay leaves less to the 5% derates on
the part of a path that launch and capture do not share, and the port
budgets, which count from the mean arrival, lose the derate on the whole
insertion delay.

A balanced tree of eight taps at fixed heights along the spine, each with a
local tree, was built and measured too (run P11). Because the clock gates'
registers span several taps, the gates had to stand above the taps, and the
tree builder balances only within one net, so the eight tap trees came out
between 48 and 218 ps deep. Fixed taps would need every clock gate copied
once per tap by the script. The tree builder's own balanced tree below the
centre tap, with its gate copies, is kept.

Hold is repaired only at ends that miss the margin (``-hold_missed_only``):
2 ps after the tree, none on the global routes, and 8 ps in the ECO stage on
the extracted routed wires, because sign-off read scan shift paths up to
6.6 ps worse than the flow's extraction (run P11). Without that option the repair also pads
every end that meets the margin narrowly, which took about 9,000 of the
11,800 hold buffers of run P9. Hold is repaired first on the global routes,
because the setup repair takes itself back where it costs hold slack.

Layers
------

=========== ================ ================ ==========================
Level       Signal routing   Clock routing    Supply
=========== ================ ================ ==========================
lsu_bank    M2 to M6         M4 to M6         M1, M2, M5, M6 (pins M6)
caldera_lsu M2 to M7         M4 to M7         M1, M2, M5 to M9 (pins M9)
=========== ================ ================ ==========================

Routing
-------

Global routing keeps a share of each layer's tracks in reserve for the
detailed router. In the bank only M6 crosses the west macro column east to
west, and the gaps between its macros carry the strip's wires to the logic
channel, so the bank keeps 15% of M2 to M5 and nothing of M6. The top keeps
15% of every layer, because with 25% the spine beside the north banks ran out
of tracks in one of its runs.

The global route stage repairs setup and hold on the global routes, routes
the changed nets again and then judges the result before any detailed
routing. The final global route may not leave overflow, which the router
itself refuses, and the worst setup slack must be at least -50 ps (5% of the
period). Otherwise the stage stops and leaves its state in
``global_route_rejected.odb``. Gcell edges that use part of the reserve are
counted in the log but do not stop the stage.

At the top's first global route no gcell edge overflowed, and one edge in the
spine beside the north banks (x = 118 um, y = 270 um) used one track of the
reserve. No edge in the north or the south band reached its reserve. With 25%
kept, about 250 edges in the same part of the spine (y = 258 to 396 um) used
part of the reserve, nearly all north to south, where the request and return
buses run between the north band and the crossbar. The 40 um spine and the
24.03 um north band are therefore kept.

.. figure:: images/caldera_lsu_congestion.png
   :width: 50%

   Congestion of the top's first global route. The banks show as full, because
   their abstract blocks M1 to M6 over the whole bank.

After antenna repair on the global routes, and before the detailed route,
every free site of the rows is filled. Decap cells (``DECAPx10``, ``x6``,
``x4``, ``x2`` and ``x1``) go in first, the widest that fits each gap, and
``FILLER`` and ``FILLERxp5`` cells take what is left, which is a gap of one to
three sites. The fill takes the threshold flavour of the gap's neighbours,
because each flavour has its own implant layer, so all three flavours of both
kinds are offered. The router sees the decap cells, which carry metal 1 of
their own, so no wire is drawn where they stand. Decap goes only where rows
are. The channel between the north and south banks, which carries the clock
trunk, and the cut rows around each macro (1 um beside it and 3 um above and
below) hold none. The core of the top ends one row inside the north and south
die edges, so that its straps and their via stacks stop short of the port
pins there.

After routing, an ECO stage times the extracted wires of both corners. Where
setup has less than 10 ps or hold fails, it removes the fill, repairs with
every placed cell locked, fills the rows again as above, takes the wires off
every net whose pins changed or moved, and routes them again. It keeps its result only if setup, hold and the router's markers
are no worse than before, and otherwise hands on the routed database.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a late logic fix can be
made in the metal layers alone. The clusters are fixed in the rows before
placement, every input is tied through the cluster's own tie cells and every
output is left open. Every spare cell is RVT (``_ASAP7_75t_R``), the flavour
of most of the netlist. A fix cannot change a cell's threshold without new
base layers, and RVT leaks less than LVT and SLVT.

Cluster contents
~~~~~~~~~~~~~~~~

The mix follows the fixes that this design's logic would need. Most of the
netlist is and-or logic in front of registers with load enables and
synchronous resets, so a fix usually adds a term to a next-state or select
function, qualifies an enable, or adds a register bit.

====== ==================== ===== ====== =====================================
Kind   Master               Count Inputs Use in a fix
====== ==================== ===== ====== =====================================
inv    ``INVx2``            2     low    invert a term, the ``QN`` of a spare
                                         flip-flop or the select of the mux
buf    ``BUFx2``            1     low    drive a net that the fix lengthens,
                                         or delay a path that it shortens
nand2  ``NAND2x1``          2     high   qualify an enable or a valid with a
                                         new term
nor2   ``NOR2x1``           2     low    the same for active-low terms
aoi21  ``AOI21x1``          1     low    add a term to a next-state or select
                                         function, in the and-or form that
                                         synthesis chose for most of them
oai21  ``OAI21x1``          1     high   the same in or-and form
xor2   ``XOR2x1``           1     low    invert a bit on a condition, or
                                         compare two bits
ao22   ``AO22x1``           1     high   a 2:1 mux, with one ``inv`` on the
                                         select
sdff   ``SDFHx1``           1     low    a new register bit without reset
dffr   ``DFFASRHQNx1``      1     low    a new register bit with a reset
tielo  ``TIELOx1``          1            the inputs tied low, 18 pins
tiehi  ``TIEHIx1``          1            the inputs tied high, 13 pins
====== ==================== ===== ====== =====================================

The kit has no 2:1 mux cell, so ``ao22`` serves as one. Both flip-flops have
``QN`` only, and a fix that needs ``Q`` takes the second inverter. ``SDFHx1``
is the scan flip-flop that every register of the design becomes after the
scan swap, so a spare one can later join a chain. ``DFFASRHQNx1`` resets
while ``RESETN`` is low and sets while ``SETN`` is low, so both pins are tied
high. The design's own registers reset synchronously. A fix that uses
``dffr`` must therefore take its reset from a synchronized reset of the
level, and the timer then checks its recovery and removal. ``dffr`` has no
scan twin and cannot join a chain.

The inputs of ``nand2``, ``oai21`` and ``ao22`` and the set and reset pins
are tied high and all others low, so each tie net stays below the flow's
fanout limit of 24. The clock pins of both flip-flops are tied low.

A cluster is two abutted rows 3.834 um (71 sites) long. The lower row holds
the tie cells and the gates from ``inv`` to ``xor2`` in the order of the
table, and the upper row holds ``ao22`` and the two flip-flops. Every object
of a cluster is named as follows.

=========== ==========================================================
Object      Name
=========== ==========================================================
Spare cell  ``spare_<cluster>_<kind>_<n>``, for example ``spare_12_nand2_1``
Tie cells   ``spare_<cluster>_tielo`` and ``spare_<cluster>_tiehi``
Tie nets    ``spare_<cluster>_low`` and ``spare_<cluster>_high``
=========== ==========================================================

Grid and count
~~~~~~~~~~~~~~

The flow takes each run of rows with the same ends as an area. It divides the
area into the nearest whole number of steps of the level's pitch, at least
one in each direction, and places a cluster at the free place nearest the
centre of each step.

=========== ============================== ============ ======= ========
Level       Area of rows (um)              Pitch (um)   Grid    Clusters
=========== ============================== ============ ======= ========
lsu_bank    west strip, 21.11 x 186.03     30 x 23.25   1 x 8   0 to 7
lsu_bank    logic channel, 27.92 x 186.03  30 x 23.25   1 x 8   8 to 15
caldera_lsu south band, 211.19 x 11.61     25 x 36      8 x 1   0 to 7
caldera_lsu north band, 211.19 x 19.44     25 x 36      8 x 1   8 to 15
caldera_lsu spine, 37.96 x 388.80          25 x 36      2 x 11  16 to 37
=========== ============================== ============ ======= ========

Within an area the clusters are numbered west to east along each row of the
grid, and the rows south to north.

Every register must lie within 30 um of the centre of a cluster, measured as
the distance along x plus the distance along y, the way a fix's wire runs.
The point of a step farthest from its cluster is a corner, half a step away
in each direction. That gives 27.92 / 2 + 186.03 / 16 = 25.6 um in the
bank's channel and 37.96 / 4 + 388.80 / 22 = 27.2 um in the top's spine, the
largest of each level. By the flow's wire estimate (0.173 fF and 32 ohm a
micron) 30 um of wire adds 5.2 fF and about 2.5 ps of wire delay. The place
stage samples every row at steps of 1.08 um and stops when a sampled site
lies farther than 30 um from its nearest cluster.

The count is held to 1 to 2% of the level's placed cells, tie cells
included. The figures come from the release 1.1 layout (run P12).

=========== ======== ====== ====== ================ =============
Level       Clusters Spare  Tie    Share of placed  Farthest
                     cells  cells  cells            register (um)
=========== ======== ====== ====== ================ =============
lsu_bank    16       208    32     1.29% of 18,547  24.8
caldera_lsu 38       494    76     1.62% of 35,207  27.1
=========== ======== ====== ====== ================ =============

Insertion
~~~~~~~~~

The place stage calls ``insert_spares`` from ``flow/common/spares.tcl`` with
the level's pitch and reach, once the rows, taps and macros exist and before
the first global placement, so that placement works around the clusters.
The procedure reads the areas and the free sites from the rows and the placed
cells in the database, places every cell FIXED in its row's orientation and
ties its inputs. It joins the supply pins before it marks the cells and the
tie nets dont_touch, because the database refuses a new connection to a
dont_touch cell. Repair then neither sizes, buffers nor removes them. The tree
builder accepts the dont_touch flip-flops. After placement ``report_spares``
writes the clusters, the cells by kind, the share and the farthest register
to the stage log.

The spare flip-flops have no clock, so they stay off the clock tree, and scan
stitching, which takes the registers of each clock, leaves them out of the
chains. The timer lists their clock pins as unclocked registers. The place
stage's constraint check accepts ``spare_*/CLK`` for that reason, and the
top's clock stage averages register arrivals over clocked registers only.
Sign-off does not count a register whose clock pin is tied, and its structure
check lists nothing for the open spare outputs, so the sign-off
configurations carry no allowance for the spares. The flat timing check
lists the 204 spare clock pins of the chip (38 x 2 at the top and 16 x 2 in
each bank) apart from the unclocked registers, as long as a tie cell drives
them, and fails on a spare clock pin that floats.

Checks
~~~~~~

The floorplan check (``check-<block>`` and ``check-routed-<block>``) holds
each layout to the plan with the following items. The planned number of
clusters is one of the level's targets in the check, and a change of the
floorplan or the pitch that changes the grid must change it too.

============= ==========================================================
Item          Passes when
============= ==========================================================
spare count   every kind is there in the planned count and master
spare fixed   every spare cell is FIXED
spare ties    every input but a clock is on a tie cell of its own
              cluster, and the set and reset pins are on its TIEHI
spare outputs no spare output has a load
spare clocks  every spare clock pin is on a tie cell of its own cluster
spare reach   every register lies within 30 um of a cluster's centre
============= ==========================================================

``tests/cases/spare_faults.py`` copies a layout DEF with one fault planted.
Each fault fails its own item alone on the bank's placed DEF, and all but
``moved`` on the top's as well.

============ ============================================= =============
Fault        Planted                                       Fails
============ ============================================= =============
``removed``  ``spare_0_nand2_1`` taken out                 spare count
``placed``   ``spare_0_nand2_1`` PLACED instead of FIXED   spare fixed
``untied``   ``spare_0_nor2_0/B`` off its tie net          spare ties
``loaded``   ``spare_0_inv_0/Y`` drives a register's ``D`` spare outputs
``clocked``  ``spare_0_sdff_0/CLK`` on a register's clock  spare clocks
``moved``    cluster 1 moved onto cluster 0                spare reach
============ ============================================= =============

Plant a fault in a copy, never in the build's own DEF, and run the check on
it from the repository's root:

.. code-block:: sh

   python3 tests/cases/spare_faults.py build/lsu_bank/pnr/place.def \
     -o /tmp/untied.def --fault untied
   FLOW_ROOT=$PWD CHECK_BLOCK=lsu_bank CHECK_DEF=/tmp/untied.def \
     openroad -no_splash -exit scripts/check_floorplan.tcl

Building the layout
-------------------

The layout flow is a make include, ``flow/flow.mk``. Each stage of a block
has its own script in ``flow/<block>/`` or a shared one in ``flow/common/``,
which also holds the shared procedures. ``tools/pnr.mk`` sets the command
line of the place-and-route tool. Build both levels to GDS and the hand-off
views as follows::

    make -f flow/flow.mk gds-lsu_bank views-lsu_bank BUILD=/path/to/build
    make -f flow/flow.mk gds-caldera_lsu handoff BUILD=/path/to/build

The stages of the bank are ``floorplan``, ``pdn``, ``place``, ``clock``,
``global_route``, ``route`` and ``eco``, and those of the top end at
``route``. The netlist is read from ``$(BUILD)/<block>/synth/<block>.v``, and
``lsu_bank_NETLIST`` or ``caldera_lsu_NETLIST`` point elsewhere. The top is
built from the views of the routed bank, so it starts after the bank's GDS
and views.

Every stage writes ``$(BUILD)/<block>/pnr/<stage>.odb``, a DEF and a Verilog
netlist of the same state, a report in ``reports/`` and a log in ``logs/``.
Stages from the detailed route on also write the extracted SPEF. Beside each
database a ``.sum`` file holds the SHA-256 sums of the stage's inputs: the
previous database or the netlist, the stage's script, the block's settings,
the shared procedures, the scan scripts and the block's constraints. The sum
file keeps its date while the content is unchanged, so a later make call
redoes only the stages whose inputs really changed. Touching a file does not
rerun anything. Every run uses four threads.

The flow reads the functional SDC and then frees ``scan_en``, so that the scan
enable gets a buffer tree and shift paths get hold repair. From the clock tree
on, every stage times the slow and the fast corner together, with the macros'
single view derated by 10% in the SDC.

========================== ======================================================
Target                     Result
========================== ======================================================
``<stage>-<block>``        ``$(BUILD)/<block>/pnr/<stage>.odb`` and the stages
                           before it
``gds-<block>``            ``$(BUILD)/<block>/final/<block>.{odb,def,v,gds}``
``views-<block>``          ``$(BUILD)/<block>/views/``: the LEF abstract, the
                           SDC, and Liberty and SPEF for each of SS, TT and FF
``sdc-<block>``            the SDC of each mode (``func``, ``shift``, ``mbist``)
``handoff``                every hand-off view of both levels with a manifest
                           in ``$(BUILD)/handoff/`` (Caldera-LSU integration
                           guide, Hand-off)
``check-<block>``          holds the placed DEF to the floorplan and scan targets
                           (``scripts/check_floorplan.tcl``), exit 1 on a fault
``check-routed-<block>``   the same check on the final DEF
``picture-<block>``        ``doc/images/<block>_placed.png``
``routed-picture-<block>`` ``doc/images/<block>_routed.png``
``clock-picture-<block>``  ``doc/images/<block>_clock.png``, the routed clock
                           nets alone
``congestion-<block>``     ``doc/images/<block>_congestion.png``, from the
                           clock stage
========================== ======================================================

The final files are those of the last stage. The GDS is merged by KLayout
from the final DEF, the kit's cell layouts and, at the top, the bank's own
GDS, whose vias are renamed so that they cannot meet the top's vias of the
same name. ``fakeram_256x64`` has no layout and stays an empty cell. Each
corner's Liberty view is written in a session of its own, from the SDC
without a driving cell, so that neither the other corners' delays nor the
driving cell of the clock port reach its arcs.

The check reads the flow's settings of the block and tests utilization, the
macro columns or quadrants and orientations, the plain channels and keep-outs,
the pin edges, the pin and wire layers, and every scan chain from its input to
its output port. The congestion map is drawn by the open tool from its own
global route of the clock-stage DEF, with the same layers and the same layer
adjustment, because its heat map needs routes in its own session.

Known limits
------------

The bank's order and release inputs run from the port through its buffer and
two or three hold buffers to their pin registers. The fast corner asks for
the hold buffers, which cost about twice their fast delay at the slow corner,
and the derates on the 300 ps tree take about 30 ps of the 250 ps share. With
a slow ``BUFx2`` on the ports sign-off read them up to 6 ps short, so the
ports get ``BUFx4_ASAP7_75t_L``, which later repairs leave as it is. Sign-off
then reads 17 ps of setup and 7 ps of hold on the bank, and these paths keep
the least setup slack.

The top takes about 14,000 hold buffers, nearly all at the fast corner, for
the spine's scan chains and input ports under its 540 ps tree, and ends at
80% utilization. Its flat timing with the banks' parasitics, its IR drop from
the bumps and the decks have not been run on this layout.
