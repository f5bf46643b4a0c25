Caldera-LSU implementation plan
===============================

Caldera-LSU is the tile-memory load-store unit of one shader core. It holds a
32x32-pixel tile at 4x MSAA, 128 bits a sample (64 KB), in 32 macros of 256x64
(``fakeram_256x64``) spread over four identical bank partitions. It serves
quad-wide per-sample loads and stores at one conflict-free quad a cycle at
1.0 GHz, or at 1.1 GHz in the faster speed grade, and orders them against the rasterizer's fragments pixel by pixel.
This document is the specification of the implementation: levels, pipeline,
clocks, the link between the spine and the banks, the floorplan and the main
sizes and margins. What is seen at the ports and registers is given in the
interface specification (Caldera-LSU interface specification).

Levels and names
----------------

============================== ===========================================
Item                           Name
============================== ===========================================
Top level                      ``caldera_lsu``
Hardened partition, 4 copies   ``lsu_bank`` as ``u_bank0`` to ``u_bank3``
Core clock, 1.0 or 1.1 GHz     ``clk``, reset ``rst_n``
Ring clock, 200 MHz            ``ring_clk``, reset ``ring_rst_n``
Modes                          ``func``, ``shift``, ``mbist``
Sizing parameter               ``REPLAY_DEPTH`` in ``lsu_bank``, 10
============================== ===========================================

Pixel interleave
----------------

Pixel (x, y) of the tile lives in bank ``b = 2*y[0] + x[0]`` at bank address
``a = {y[4:1], x[4:1]}``, so an aligned quad puts pixel ``i = 2*dy + dx`` in
bank ``i`` and every bank address is a quad number. In each bank, macro
``m = 2*sample + half`` holds bits ``[64*half +: 64]`` of that sample at
address ``a``. The global macro number is ``8*b + m``.

Units
-----

=================== ====== ==================================================
Unit                Level  Contents
=================== ====== ==================================================
req_intake          spine  request register and skid buffer, lane decode
conflict_serializer spine  beat schedule, bank credits, tile arbitration
lane_crossbar       spine  4x4 crossbar of 128-bit lanes each way
return_assembly     spine  result queues, beat merge, replay returns
raster_port         spine  issue split, issue credits, ticket gathering
tile_port           spine  command register, response queue
mbist_ctrl          spine  drain sequence, March C- sequencer
reg_ring            spine  ring node (``ring_clk``), registers, crossing
bank_pipe           bank   input buffer, decision, macro access, select
uniform_flags       bank   256 flags, read and updated in one cycle
order_interlock     bank   issue buffer, per-pixel head and count
replay_queue        bank   parked lanes, wake-up on release
bist_collar         bank   one a macro: input mux, compare, fail flag
tile_ram            both   wrapper of ``fakeram_256x64``
clock_gate          both   wrapper of the ICG cell
sync_cell           both   two-flop synchronizer
reset_sync          both   reset synchronizer
=================== ====== ==================================================

Pipeline
--------

A beat is the set of lanes that the serializer sends to the four banks in one
cycle: at most one lane a bank, and a null entry for a bank that gets no lane.
An uncontended load is accepted at edge 0 and is seen on the return port at
edge 7, which leaves one cycle of the required eight in reserve.

==== ===================== ============= =====================================
Edge Register              Place         Work before it
==== ===================== ============= =====================================
0    request intake        north band    port input, 450 ps budget
1    bank input buffer     bank pins     serializer, crossbar, spine travel
2    decision              bank          flag read and update, interlock,
                                         replay select
3    macro inputs (macro)  macro pins    address, enables, data, collar mux
4    bank output           bank pins     macro read, sample select
5    result queue          spine centre  bank-to-spine travel
6    return output         north band    merge, return crossbar, travel
==== ===================== ============= =====================================

The macro is itself the register of edge 3. An expansion reads sample 0 at one
macro edge and writes all four samples at the next, with the write data taken
from the read data of the first (``rd_out`` to ``wd_in`` through the collar
mux in one cycle).

Bank link
---------

Every port of ``lsu_bank`` is registered inside the bank. The spine side may
use the bank's outputs without a register of its own.

Lanes into the bank
~~~~~~~~~~~~~~~~~~~

====================== ===== =================================================
Signal                 Width Meaning
====================== ===== =================================================
lane_in_valid          1     an entry of a beat (a lane or a null)
lane_in_active         1     0 for a null entry
lane_in_tile           1     the entry is a tile-port beat half
lane_in_op             2     0 load, 1 store, 2 store-pixel
lane_in_addr           8     bank address (quad number)
lane_in_lanes          4     request lanes that the entry serves; several
                             only for a PIXEL load; for a tile beat, bit 0
                             (even pixel) or bit 1 (odd pixel)
lane_in_samples        8     sample of each lane, 2 bits a lane
lane_in_ticket         3     fragment ticket (request entries only)
lane_in_data           128   store data
lane_in_tag            10    request tag; for a tile beat, bit 0 is 1 for
                             a read
lane_in_last           1     last beat of its request or tile command
lane_in_credit (out)   1     one input buffer entry freed
====================== ===== =================================================

The input buffer has three entries (``LANE_CREDITS``), which are the pin
registers of the lane signals. The free entry at the write pointer is loaded
in every cycle, and ``lane_in_valid`` only decides whether the write pointer
moves on and the entry is marked valid. The clock gates of the entries
therefore see registered state only. The serializer starts
with three credits for each bank and sends a beat only while every bank has a
credit, since every beat puts one entry into every bank. A credit taken in
one cycle is back at the serializer three cycles later, so three entries
carry exactly one beat a cycle. A bank that spends a cycle on anything else
(an expansion's write, a replayed lane, a further read of a PIXEL load) falls
one entry behind, and the serializer then skips one beat for all four banks.
This is the empty cycle that pays for the bank's extra cycle and keeps the
banks aligned, so the delay of later loads does not build up. A fourth
entry would let a bank stay one entry behind for good.

The banks work side by side, but return assembly spends a cycle of its own on
every replay entry and on every entry of a PIXEL load before its last, one bank
after another. When several banks owe such cycles at once, the one beat that
realigns the banks does not pay for all of them. The serializer therefore also
holds seven return credits. A beat takes one when it is sent, and each such
entry takes one as it leaves its bank (``lane_out_valid`` with
``lane_out_replay`` set or ``lane_out_beat_end`` clear). Return assembly gives
one back, registered, for every beat that it completes and every such entry
that it takes. Seven credits carry exactly one beat a cycle, so every cycle
that the return path owes costs one beat, and a beat skipped for a bank also
pays for a cycle that the return path owes while the gap is on its way. The
count goes below zero when several banks owe cycles in the same edge, and the
serializer waits until it is back above zero.

Results out of the bank
~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ================================================
Signal                  Width Meaning
======================= ===== ================================================
lane_out_valid          1     a result entry
lane_out_replay         1     a replayed or flushed parked lane, returned alone
lane_out_tile           1     result of a tile-port beat half
lane_out_lanes          4     request lanes that this entry answers
lane_out_status         2     idle, done, retry or error (for every lane in
                              ``lane_out_lanes``)
lane_out_data           128   read data (zero for other operations)
lane_out_tag            10    request tag
lane_out_beat_end       1     this bank's last entry of the beat
lane_out_last           1     last beat of its request or tile command
lane_out_credit (in)    1     one result queue slot freed
======================= ===== ================================================

The serializer never interleaves a request's beats with a tile beat. After a
request's last beat the tile port has the next turn, and after a tile beat the
request port.

A beat entry gives one result entry with ``lane_out_beat_end`` set, except a
non-uniform PIXEL load, which gives one entry a lane and sets
``lane_out_beat_end`` on the last. A null entry gives a result entry with no
lanes. A parked lane gives its beat entry with status idle at once, and later
a replay entry (``lane_out_replay`` set) with its final status. Return
assembly sends replay entries ahead of the current beat, lowest bank first,
and gathers the entries of one replayed PIXEL load up to its
``lane_out_beat_end`` into one return.

Each bank has eight slots (``RESULT_SLOTS``) in its result queue in
``return_assembly``, and holds a credit for each. The decision stage takes a
credit for every entry that it sends on, null and replay entries included, and
waits while it has none. A slot is freed when return assembly takes the entry
from the queue, and its credit is back at the decision stage six edges after it
was taken, so eight slots carry one entry a cycle. This bounds every queue: a
bank that falls behind stops the serializer through its input credits, and a
return port that is busy with replay returns stops the banks through their
result credits. Nothing is dropped, and the return port never owes more than
its one return a cycle.

Bank decision stage
~~~~~~~~~~~~~~~~~~~

Each cycle the decision stage takes a woken parked lane (oldest first) or, if
none waits, the head of the input buffer. A woken lane is selected at the
edge after the release that wakes it, whether it was already in the replay
queue or was being written into it, so it costs its bank one cycle, the
replay. In the cycle of that release only a new request lane of the woken
ticket and the released pixel waits, because it must not overtake the woken
lane. A request lane is checked against ``head`` and ``count`` after the
release of the same cycle. The uniform flag
is read and written in this stage, and the flag write of one decision is seen
by the next.

A replay queue entry keeps the distance of its ticket from its pixel's head
rather than the ticket. Every release of that pixel counts it down, the
release that arrives while the lane is being written included, and a distance
of one means that the release makes the ticket the head. This takes the head
table off the wake-up path. A woken lane is performed without a second check,
and its entry is freed when the decision stage has finished it. From
``bist_flush`` until MBIST has ended, every parked lane and every lane that
would park returns retry, except an entry already selected for replay, whose
ticket is the head.

Order events
~~~~~~~~~~~~

========================= ===== ==============================================
Signal                    Width Meaning
========================= ===== ==============================================
order_issue_valid         1     a raster issue for one pixel of this bank
order_issue_addr          8     its bank address
order_issue_credit (out)  1     one issue buffer entry freed
order_ticket_valid (out)  1     a ticket, in issue order
order_ticket (out)        3     the ticket given to the pixel
order_release_valid       1     a release of one pixel of this bank
order_release_addr        8     its bank address
order_error (out)         1     sticky: a release found nothing in flight
order_error_clear         1     clears ``order_error``
========================= ===== ==============================================

The spine keeps one issue credit for each entry of a bank's issue buffer and
charges it when the event leaves for the bank. Because the returned credit
crosses the die from the farthest bank, the spine registers
``order_issue_credit`` before its credit counters. For an issue accepted at
edge 0 whose event leaves the issue buffer at once, the credit travels as
follows.

==== ====================================== =======
Edge Step                                   Place
==== ====================================== =======
0    issue register loaded                  spine
1    ``order_issue_valid`` pin register     bank
2    issue buffer entry written             bank
3    ``order_issue_credit`` set             bank
4    returned credit registered             spine
5    ``rast_issue_ready`` counts the credit spine
6    next issue accepted on that credit     port
==== ====================================== =======

A credit is therefore out for six cycles, and the issue buffer holds six
events (``ISSUE_CREDITS``), so one issue a cycle is accepted even when every
issue covers all four banks. An event whose pixel already has seven fragments
in flight waits at the head of the buffer until a release frees one.

Test and MBIST
~~~~~~~~~~~~~~

========================= ===== ==============================================
Signal                    Width Meaning
========================= ===== ==============================================
bist_flush                1     pulse: return every parked lane with retry
bist_idle (out)           1     input buffer, pipeline and replay queue empty
bist_active               1     the collars own the macros
bist_ce                   1     March access enable
bist_we                   1     March write
bist_addr                 8     March address
bist_wdata                1     data background written (all zeros or ones)
bist_check                1     compare the read of this access
bist_expect               1     expected background of that read
bist_clear                1     clear the fail flags
bist_fail (out)           8     sticky fail flag of each macro, bit ``m``
scan_en                   1     scan shift enable, also the clock gates'
                                test enable
scan_in, scan_out         K     bank scan chains, ``K = SCAN_CHAINS``
clk, rst_n                1     clock, and reset already synchronized in the
                                spine (active low, registered at the pin)
========================= ===== ==============================================

The March signals arrive at every bank in the same cycle, pass the bank's pin
register and reach the macros at the next edge. ``bist_check`` and
``bist_expect`` arrive one cycle after the read that they judge, so every
collar compares ``rd_out`` in the cycle after the read and sets its flag at the
next edge.

Resets
------

``rst_n`` and ``ring_rst_n`` are synchronized in both directions by
``reset_sync`` (two flip-flops), because every flip-flop but the synchronizers'
has a synchronous reset or none. In the core domain the synchronized reset
first clears the ready registers of the ports at one edge, and resets the rest
of the logic from the next edge, so a handshake that completes at the edge on
which ready falls still finds its logic awake. The banks receive the logic
reset through their pin register, one edge later. The minimum lengths and what
each reset does alone are in the interface specification.

Clocks and modes
----------------

``clk`` feeds the spine, the banks and the macros. ``ring_clk`` feeds only the
ring node. Register accesses cross between them by a four-phase request and
acknowledge handshake through ``sync_cell``, with the data held stable while
the request is high.

======== ============================== ======================================
Mode     Clocks                         Case analysis
======== ============================== ======================================
func     ``clk`` 1.0 or 0.909 ns,       ``scan_en`` 0, ``scan_mode`` 0
         ``ring_clk`` 5.0 ns
shift    both 10 ns                     ``scan_en`` 1, ``scan_mode`` 1
mbist    ``clk`` 1.0 or 0.909 ns,       ``scan_en`` 0, ``scan_mode`` 0,
         ``ring_clk`` 5.0 ns            BIST-active register at 1
======== ============================== ======================================

Clock gating uses ``clock_gate`` with its test enable on ``scan_en``, except
the gate in front of each macro, whose test enable is tied low because no scan
chain passes a macro. Full scan
uses SDFH flip-flops in chains of at most 300, and each bank's chains enter
and leave on its spine edge. The top has ``K = 104`` chains: ``[16*b +: 16]``
are bank ``b``'s own 16 chains and ``[103:64]`` are the spine's 40 (39 on
``clk`` and one on ``ring_clk``). With 4,568 flip-flops in a bank and 10,380 in
the spine, the longest chain holds 286.

Measured sizes
--------------

The sizes below come from the final layouts of commit ``cbfcdd4`` (sign-off
runs of run P9). The floorplan, the pin plan, the power grid and the bump
sites are in the Caldera-LSU floorplan document, which derives the outlines.

================================ ============== ================
Item                             ``lsu_bank``   ``caldera_lsu``
================================ ============== ================
Cells at synthesis               15,570         22,673
Cells placed (no fill or taps)   21,040         44,762
Standard-cell area (um2)         3,518          7,080
Macro area (um2)                 5,618 (8)      4 banks
Outline (um)                     85.59 x 186.03 211.2 x 420.4
Die area (um2)                   15,922         88,784
Utilization at the floorplan     54%            80%
================================ ============== ================

The bank's width was derived from its measured cell area at 54% starting
utilization and has been fixed since RTL freeze, and the die from the bank, a
40 um spine, a 24 um north band and a 16 um south band. The four banks and the
spine hold 128,922 placed cells.

Power
-----

At SS the release 1.1.1 layout drew 56.88 mW a bank and 245.42 mW in the
top, of which the macros' fixed allowance is 8 x 3.5 mW a bank. The power
breakdown of run P14 split the rest by group: the macros' clock pins drew
21.5 of a bank's 29.0 mW of Liberty power, because every macro was clocked
on every edge, and the spine's largest group was its repair buffers (6.9 of
18.2 mW). The table gives each cause, its expected saving and whether it was
taken.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 40

   * - Cause
     - Expected saving, top at SS (mW)
     - Fix
     - Cost and risk
   * - Macro clocks toggle in idle cycles
     - 63.0
     - A clock gate in front of each macro, enabled by its chip enable
     - 8 gates a bank. The macro clock moves behind its gate, so the macro margin is checked again. The function is unchanged, because a macro ignores an edge without ``ce_in``.
   * - Raster inputs padded for hold on the shared enable mux
     - about 0.1
     - Clock gates on the raster port's quad and cover registers
     - Two gates. The valid then times to a gate's enable instead of a D pin.
   * - Repair buffers on the return and crossbar data
     - at most 2
     - Not taken
     - Their switching is mostly the wire to and from the banks, which stays. Fewer or larger buffers trade slew and setup at the bank pins.
   * - Write data and collar muxes toggling on reads
     - under 0.5
     - Not taken
     - A hold gate on 64 bits of each of 32 macros costs more area than the pins draw, since the macro charges its data pins almost nothing.
   * - Lane and return registers with no valid request
     - under 1
     - Not taken
     - 83% of the bank's and 94% of the spine's flip-flops already sit behind gates.
   * - Clock tree drive and threshold
     - under 1
     - Not taken
     - The LVT tree keeps the derated skew that the port budgets need.
   * - Hold buffers
     - about 0.5
     - Only the raster ones
     - The rest protect the port hold at FF against the derated clocks.
   * - Threshold of cells off the critical paths
     - under 0.5
     - Not taken
     - Leakage outside the macros is 0.8 mW in all.

The scan links from the die corners are repair buffers too, but scan nets hold
still in functional mode, so they draw only leakage there.

Run P14 measured the two fixes taken. The macro gates brought a bank from
56.88 to 41.65 mW and the top from 245.42 to 184.07 mW at SS, and the raster
gates took the release valid's setup at SS from 5.8 to 61.5 ps.

1.1 GHz speed grade
-------------------

The faster bin runs ``clk`` at 909 ps, and every port keeps its share of the
cycle. One layout is signed off at both grades, so it is built with the
909 ps constraints. Timed at 909 ps, the release 1.2 layout failed by 73.3 ps
flat at SS, with 4,324 failing ends (run P15, Before). The table gives each
class with its cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 18 10 34 38

   * - Class
     - Ends, worst
     - Cause
     - Fix, cost and risk
   * - Inside a bank
     - 3,733, -42.3 ps
     - Logic depth: the replay queue's select chain runs 24 levels (810 ps of cells). The bank's port paths count from a reference register clocked 32 ps after the gated input-buffer registers, and carry four hold buffers.
     - The bank is repaired at 909 ps from placement on. Its netlist stays synthesized at 1.0 GHz, because the 909 ps netlist needs 85.716 um of core width at 54% and the outline is fixed at RTL freeze. Cost: 510 more repair buffers a bank and SLVT from 3.4% to 7.2%.
   * - Spine to spine
     - 315, -73.3 ps
     - All in return assembly. Each bit of a result queue's read pointer selects 148 bits in 8 slots, so the select runs through four rebuffers with fanouts of 15 to 18 (10 of the path's 15 levels). The capturing register sits behind a clock gate and is clocked 48 ps before the launching one.
     - Synthesis and every repair at 909 ps. A copy of the read pointer for each 32-bit part of the head was tried and not kept: the 160 more flip-flops crowded the return assembly, and global routing overflowed on 44 gcell edges at -43.1 ps.
   * - Clock-gate enables
     - 13 spine and 172 bank, -43.8 ps
     - An enable ends at the gate, which is clocked ahead of its registers by its own subtree (about 77 ps in the spine). In the spine the enables come from the same read pointers.
     - Repair at 909 ps. Gates sit among their registers already, since the tree builder copies them.
   * - Spine to bank and bank to spine
     - 56, -42.6 ps
     - The spine's share of a path across the bank pins falls from 720 to 629 ps, since the bank keeps its share in picoseconds (Bank port budgets, Split of the cycle).
     - The top is repaired against the bank's views at 909 ps.
   * - Port groups
     - 35, -33.3 ps (return)
     - Each budget shrinks with the period: return 500 to 455 ps, tile 400 to 364 ps, raster 650 to 591 ps.
     - Repair at the new budgets.
   * - Macro in and out
     - none
     - The macro pins had 187.9 ps of margin at 1.0 GHz.
     - None. At 909 ps they keep 173.5 ps out and 223.5 ps in (run P15).

The spine's registers lie about 331 ps behind the clock pin at SS. The part
of that insertion that launch and capture do not share takes the late derate
at launch and the early one at capture, 5% each. On the worst path before
the fix the two arrivals differed by 48 ps, of which the reconvergence credit
returned the trunk's 16 ps. A shallower tree was not tried, because
the tree was rebuilt in run P11 and the clock checks of the sign-off pass
with it. Skew between banks and spine is left as it is: the banks are fed
from the trunk and delayed to meet the spine's mean, and after the fix no
path across the bank pins is within 30 ps of failing in the flat check. The repairs' own
threshold swaps keep the SLVT share at 6.3% in the top and 7.2% in a bank,
well under the 35% limit.

The fixes cost hold buffers too. The inputs are now repaired against each
corner's own reference register with the chip's 10 ps allowance, which took
the top's hold buffers from 687 to 1,832 and the request inputs' hold at FF
from 5.4 to 18.1 ps. The top's functional power at 1.0 GHz stays under its
232.0 mW goal, and run P15 gives both grades' power by group.

Area
----

Release 1.3 held 12,549 repair buffers, 1,832 hold buffers and 1,144 port
buffers in the top, beside 11,609 logic cells and 10,381 scan flip-flops,
and 2,009 repair buffers in a bank (run P16, Before). Repair buffers are the
cells that the flow's repairs insert as buffers, and planned repeaters
(``repeater_*``) the cells that a project script would place. Remapped logic
(``remap*``) is counted apart. Most of the top's repair buffers were put in
during timing-driven placement: its repair passes ran on a half-spread
placement under ideal clocks, with every signal wire at the kit's average of
32 ohm/um, and left 12,423 buffers that the later repairs kept.

Each class below takes the top's buffers of release 1.3, sorted by the net
that they drive (``make report-buffer-classes-caldera_lsu``, run P16).

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - Class
     - Buffers (repair, hold, port)
     - Cause
     - Fix, cost and risk
   * - Request distribution
     - 1,949, 1,622, 191
     - The hold buffers pad the request inputs. The intake's registers sit behind one clock gate each, with a subtree of three levels, about 30 ps after the reference register at FF, and the inputs hold by the 10 ps allowance against that register.
     - Three ways to clock those registers earlier were tried and none was kept (below). The hold buffers fell with the placement fix alone (run P16).
   * - Tile port and return assembly
     - 3,577 and 2,963 repair
     - The tile port's registers spread from 81 to 272 um up the spine and the return assembly's over 200 um, while their pins lie at the edges. Long runs were repeated for the average wire.
     - Placement repairs left out, long nets held to M4 to M7. Regions for the units were tried and not kept (below).
   * - Scan links and scan enable
     - 1,733 repair
     - Each spine chain runs from the south edge up the spine and back, about 800 um.
     - No change to the chains. Their links are repeated at the placement's wire.
   * - Lanes to and from the banks
     - 759 and 496 repair
     - Lanes run from the spine's units to the bank pins facing the die centre.
     - Placement repairs left out. These nets stay off the layer range (below).
   * - Wide select fanout
     - 21 repair
     - Each return read pointer bit selects 148 bits in 8 slots.
     - No change. A copy of the pointer per slot would add 160 flip-flops for 21 buffers.
   * - Inside a bank
     - 2,009 repair
     - The bank's netlist is synthesized at 1.0 GHz and repaired at 909 ps.
     - The bank keeps the placement's late repair pass only, and holds its long nets to M4 to M6.

Two changes were taken into the layout flow:

- Timing-driven placement keeps none of its own repair passes in the top
  (``placement_repair_overflow``). The repairs after placement and after the
  tree time the finished placement with the tree's latency, and put in half
  the buffers (run P16, Placement trials).
- Nets longer than 100 um after the first placement keep to M4 to M7 in the
  top, and nets longer than 40 um to M4 to M6 in a bank (``long_nets`` and
  ``keep_net_layers``). The estimates, the repairs and the router then take
  those layers' resistance, about 12 to 20 ohm/um in place of 32, so a long
  net is repeated at its layer's distance (BUFx2 every 149 um on M5 against
  93 um on M2, Caldera-LSU checks, Buffer classes and repeater distance).
  Nets to a bank pin stay free, because the last gcell at the bank's edge
  has no M4 track but the pin's. With them, or from 40 um on in the top,
  global routing overflowed.

Before the range was set, the tracks of the port bands were counted against
the wires that turn there (Caldera-LSU floorplan, Band heights and channels).
The north band is 24.03 um high and gives 500 M4 tracks and 375 M6 tracks,
of which the M6 straps take about 14%. With the router's 15% reserve that
leaves about 700 east-west tracks across each side of the band for about 470
request and return wires. The south band (16.2 um) gives 337 M4 and 253 M6
tracks for the tile wires. Of the 59 overflowing gcell edges in the trials
that overflowed, one lay in the north band, and the rest at the bank edges
and in the spine.

Weighed and not taken:

- Regions for the spine's units at their pipeline places (intake and return
  output registers in the north band, the tile port's registers in the south
  band, serialization and result queues at the centre), as inclusive regions
  of their registers. Every variant cost more buffers and setup after the
  tree than the free placement (run P16). No stage moved.
- Repeaters planned for the long buses by a script. With the layer ranges the
  repair spaces them at the layer's distance, so a script would place about
  as many. The cell rules class ``repeater_*`` cells as planned repeaters all
  the same.
- A copy of the return read pointer per slot. The 21 buffers of that class
  do not pay for 160 flip-flops, and the copy per 32-bit part of run P15
  overflowed global routing.
- The input registers' clock arrival. Their own tap from the trunk, their
  clock gates on the trunk, and their leaf buffers moved up a level were
  tried (run P16). None cut the hold buffers by more than 8%, and two added
  thousands. The 10 ps allowance stays.
- A bank synthesized at 909 ps. It needs 85.716 um of core width at 54%
  against the 85.590 um fixed at RTL freeze, so the floorplan step stops.
  Built at 54.1% for comparison it reached the tree with 1,465 repair
  buffers and the least area of the bank trials (run P16).
- The fanout limit and the buffer cells. Without the limit of 24 the top
  held 360 more repair buffers after the tree. BUFx2 gives the least area
  per mm of repeated wire (0.49 um2/mm on M5, against 0.60 for BUFx3 and
  BUFx4), so the repair keeps its choice of cells.
