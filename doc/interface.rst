Caldera-LSU interface specification
===================================

Caldera-LSU serves per-sample loads and stores of the shader core from a tile
buffer of 32x32 pixels at 4x MSAA, 128 bits a sample, and orders them against
the rasterizer's fragments pixel by pixel. This document gives what you see at
every port and register, which is enough to verify the block from. The
implementation plan (Caldera-LSU implementation plan) gives the structure
behind it.

Conventions
-----------

Every port except the ring and the scan ports is synchronous to ``clk``. A
transfer on a valid/ready port happens at a rising edge of ``clk`` at which
both valid and ready are 1. Once valid is asserted, it must stay asserted with
the payload unchanged until the transfer. A valid-only port transfers at every
edge at which valid is 1. Ready outputs come from registers, so ready may be 1
in a cycle in which valid is 0. Bit fields of lane ``i`` are
``[128*i +: 128]`` for data, ``[2*i +: 2]`` for samples and statuses, and
``[3*i +: 3]`` for tickets.

Ports
-----

Request port (from load-store issue)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =============================================
Signal              Width Dir    Meaning
=================== ===== ====== =============================================
req_valid           1     in     request offered
req_ready           1     out    request can be accepted
req_data            512   in     store data, four lanes of 128
req_tag             10    in     tag, copied to every return of the request
req_op              2     in     0 LOAD, 1 STORE, 2 STORE_PIXEL, 3 reserved
req_lane_en         4     in     enabled lanes
req_x, req_y        5, 5  in     anchor pixel
req_shape           2     in     0 QUAD, 1 ROW, 2 COLUMN, 3 PIXEL
req_sample          8     in     sample of each lane
req_ticket          12    in     fragment ticket of each lane
=================== ===== ====== =============================================

Lane ``i`` addresses pixel ``(x + i[0], y + i[1])`` for QUAD,
``(x + i, y)`` for ROW, ``(x, y + i)`` for COLUMN and ``(x, y)`` for PIXEL,
with both coordinates taken modulo 32.

Return port (to the register file)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== === =======================================================
Signal      Width Dir Meaning
=========== ===== === =======================================================
ret_valid   1     out a return (valid only, no back-pressure)
ret_data    512   out load data of each lane
ret_tag     10    out the request's tag
ret_status  8     out status of each lane
=========== ===== === =======================================================

====== ====== ===============================================================
Status Name   Meaning
====== ====== ===============================================================
0      idle   lane not enabled, or no final status in this return
1      done   performed; a load lane carries its data
2      retry  not performed because the replay queue was full or MBIST began
3      error  not performed: ticket not in flight, or reserved operation
====== ====== ===============================================================

``ret_data`` of a lane is zero unless the lane is a load with status done.

Raster port (with the rasterizer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== === =============================================
Signal                Width Dir Meaning
===================== ===== === =============================================
rast_issue_valid      1     in  a fragment quad is issued
rast_issue_ready      1     out an issue can be accepted
rast_issue_quad       8     in  quad ``{qy[3:0], qx[3:0]}``
rast_issue_cover      4     in  covered pixels, bit ``i = 2*dy + dx``
rast_ticket_valid     1     out tickets of one issue (valid only)
rast_ticket           12    out ticket of each covered pixel, 3 bits each
rast_release_valid    1     in  a fragment quad is released (valid only)
rast_release_quad     8     in  quad
rast_release_cover    4     in  released pixels
===================== ===== === =============================================

Quad ``q`` covers pixels ``(2*qx + dx, 2*qy + dy)``. The tickets of
uncovered pixels read zero.

Tile port (with L2)
~~~~~~~~~~~~~~~~~~~

================ ===== === ====================================================
Signal           Width Dir Meaning
================ ===== === ====================================================
tile_cmd_valid   1     in  command offered
tile_cmd_ready   1     out command can be accepted
tile_cmd_write   1     in  1 write, 0 read
tile_cmd_index   11    in  beat index
tile_cmd_data    256   in  write data
tile_rsp_valid   1     out read data offered
tile_rsp_ready   1     in  L2 takes the read data
tile_rsp_data    256   out read data
================ ===== === ====================================================

A beat carries sample ``index[1:0]`` of pixels ``(2*index[5:2], index[10:6])``
in bits ``[127:0]`` and ``(2*index[5:2] + 1, index[10:6])`` in bits
``[255:128]``. These lie in two different banks. L2 is the master of both
directions. Reads return on ``tile_rsp_*`` in command order.

Register ring, clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== === ======================================================
Signal          Width Dir Meaning
=============== ===== === ======================================================
ring_in_valid   1     in  flit from the previous node (``ring_clk``)
ring_in_data    16    in  flit
ring_out_valid  1     out flit to the next node (``ring_clk``)
ring_out_data   16    out flit
clk             1     in  core clock, 1.0 or 1.1 GHz by speed grade
rst_n           1     in  core reset, active low
ring_clk        1     in  ring clock, 200 MHz, asynchronous to ``clk``
ring_rst_n      1     in  ring reset, active low
scan_en         1     in  scan shift enable
scan_mode       1     in  test mode
scan_in         K     in  scan chain inputs
scan_out        K     out scan chain outputs
=============== ===== === ======================================================

``K`` is fixed after trial synthesis and given in the implementation plan.
Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation.

Requests
--------

Operations
~~~~~~~~~~

A LOAD lane returns sample ``req_sample[i]`` of its pixel. A STORE lane writes
its 128 bits to sample ``req_sample[i]`` of its pixel. A STORE_PIXEL lane
writes its 128 bits to the whole pixel (all four samples take the value) and
ignores ``req_sample``. A request with the reserved operation performs nothing
and returns once, with status error on every enabled lane, whatever its
tickets. A request with no enabled lane performs nothing and returns once with
every lane idle.

Uniform pixels
~~~~~~~~~~~~~~

Each pixel has a uniform flag. STORE_PIXEL sets it and writes sample 0 only,
so the other samples are no longer stored separately. A load of any sample of
a uniform pixel returns the value of sample 0. A STORE to a uniform pixel
expands it: the three samples that it does not write take the old value of
sample 0, and the flag is cleared. The flag is invisible at the ports except
through timing: a PIXEL load of a uniform pixel is read once, and an
expansion costs one bank cycle. After reset and after MBIST every flag is
clear.

Raster order
~~~~~~~~~~~~

Each pixel has a ticket counter of the fragments in flight: ``head`` (3 bits,
the ticket of the oldest) and ``count`` (0 to 7). A lane may access its pixel
only when its ticket equals ``head`` and ``count`` is not zero. A lane whose
ticket is in flight, that is ``(ticket - head) mod 8 < count``, but is not the
oldest is parked in its bank's replay queue. A parked lane wakes when a
release makes its ticket the oldest, and is then performed ahead of newer
lanes of that bank. Each bank's replay queue holds 10 lanes
(``REPLAY_DEPTH``), and a parked PIXEL LOAD takes one place. A lane that must
park while the queue is full is not performed and returns status retry. A lane whose ticket is not in flight is
not performed and returns status error.

The lanes of a PIXEL request address one pixel and must carry one ticket. A
PIXEL LOAD is checked once, with the ticket of its lowest enabled lane, and
parks or proceeds as a whole.

The shader must keep these rules, which the design relies on:

- a fragment keeps at most one request outstanding for each pixel, and
  reissues a retried request before any newer request of that fragment
  reaches the pixel;
- a fragment is released only after every lane that carries its ticket has
  returned a final status.

Returns
~~~~~~~

Every enabled lane of an accepted request gets exactly one final status (done,
retry or error) in exactly one return, and every accepted request returns at
least once. A request whose lanes are all performed or refused without
parking returns exactly once, with every lane's final status. A request with
parked lanes returns once with those lanes idle, and once more for each
parked lane (or PIXEL load, see below) when it is performed or refused. The
returns of one request may come in any order. The request is complete when
every enabled lane has had its final status.

An uncontended LOAD is accepted at one edge and its return is seen at the
seventh edge after it (at most eight is required). Under contention, a load
that does not park returns within 8 cycles plus one cycle for each of the
following:

- an extra bank cycle of the load itself or of any request accepted before
  it that has not returned in full when the load is accepted (an expansion,
  a read of a non-uniform PIXEL load after its first, or a beat of a request
  after its first);
- a tile command accepted between 8 cycles before the load's acceptance and
  its return;
- a parked lane that wakes before the load's return and has not returned
  when the load is accepted.

A request whose last return is seen at the edge at which the load is accepted
has not returned. A load with none of these is uncontended. The delay does not
build up under sustained traffic, because the request port stops for one cycle
for each extra bank cycle and for each cycle that the return path spends on a
woken lane or on a read of a PIXEL load after its first. One stop serves every
bank and the return path that owe a cycle at that time.

A request that does not park returns within the bound of a load. A woken
lane, an issue's tickets and a tile read's response have no bound beyond
completion.

Bank cycles and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes of a request are sent to the banks in beats, one beat a cycle, each
with at most one lane for each bank. A request takes as many beats as the
largest number of its enabled lanes that fall in one bank. An aligned or
unaligned QUAD takes one beat, a ROW or COLUMN two and a PIXEL four. A PIXEL
LOAD is the exception: it travels to its bank as one beat, the bank reads the
pixel once if it is uniform and returns the value to every enabled lane, and
otherwise reads one lane's sample a cycle. An expansion adds one bank cycle,
and so does each replayed lane. The request port has a skid buffer, so ``req_ready``
can stay high for one more request while a request still has beats to send.
It is low while that buffer is full, which happens while any bank has no room
for another beat and while the return path owes cycles to woken lanes or to
later reads of PIXEL loads. With
conflict-free QUADs offered every cycle and nothing parked, the block accepts
one request and returns one a cycle (1000 quads in every 1000 cycles).

Order at one pixel
~~~~~~~~~~~~~~~~~~

=============================================== ==============================
Case                                            Outcome
=============================================== ==============================
two lanes of one request on one pixel           performed in lane order
                                                (lane 0 first); a later
                                                load sees an earlier store;
                                                a lane that returns retry
                                                or error is skipped, and
                                                the lanes after it are
                                                still performed
two requests on one pixel (same ticket)         performed in acceptance order,
                                                parked or not, unless one
                                                returns retry
requests of different tickets on one pixel      performed in ticket order
parked lane against a newer lane of its ticket  the parked lane first
store against expansion of the same pixel       the expansion completes first
                                                and the store is performed on
                                                the expanded pixel
release in the cycle of a park                  the lane is woken, never
                                                stranded
request lane against tile beat on one pixel     order free (either outcome);
                                                the shader and L2 must not
                                                share a pixel in flight
tile beats on one pixel                         performed in command order
=============================================== ==============================

A tile write is in flight until the response of a tile read accepted after it.

Raster issue and release
------------------------

An issue gives each covered pixel the ticket ``head + count`` (mod 8) and
increments its ``count``. The tickets of one issue appear together on
``rast_ticket``, one ``rast_ticket_valid`` cycle for every accepted issue, in
issue order. A request may carry a ticket from the edge after the one at which
``rast_ticket_valid`` shows it. An issue to a pixel that already has seven
fragments in flight waits inside the block until a release frees one, and
issues behind it wait too. ``rast_issue_ready`` falls when the block has no
room for another issue.

A release increments ``head`` and decrements ``count`` of each released
pixel. Releases are always accepted outside reset. A release of a pixel with
nothing in flight is dropped and sets the sticky error bit of its bank in
register ORDER_ERROR.

The rasterizer must release the fragments of one pixel in issue order, so a
release always frees the oldest.

Tile port
---------

A write beat writes sample ``index[1:0]`` of both pixels. A write to a uniform
pixel expands it first, so the samples that the beat does not carry keep the
uniform value. A read beat returns that sample of both pixels, and a uniform
pixel returns its one value for every sample. Read responses come in command
order. The block holds at most eight read responses. A read command is counted from
its acceptance until its response is taken, and while eight are counted
``tile_cmd_ready`` is 0 for every command. Commands and requests share the banks,
and the block alternates between them when both are waiting.

Register ring
-------------

The ring is a daisy chain of 16-bit flits on ``ring_clk``. An access is a
packet of two flits in consecutive cycles: a header and a data flit.

======= =========== =========================================================
Bits    Field       Meaning
======= =========== =========================================================
15:14   kind        0 read, 1 write, 2 response, 3 reserved
13:8    hops        nodes still to pass
7:0     address     register address
======= =========== =========================================================

A read or write packet with ``hops`` zero is taken by this node. Any other read
or write packet is forwarded with ``hops`` decremented, and a response or
reserved packet is forwarded unchanged. A flit sampled on ``ring_in`` at one
edge of ``ring_clk`` appears on ``ring_out`` after the next edge, because the
node registers the flit both at its input and at its output. The node answers a
taken packet with a response packet (header ``{2'b10, 6'd0, address}``, then
the read data, or zero for a write). The ring master keeps at most one access
outstanding on the ring and waits for its response, so a response never meets
other traffic at this node. A response leaves within 64 cycles of
``ring_clk`` after the data flit arrived. A write has taken effect when its
response leaves the node.

Ring registers
~~~~~~~~~~~~~~

======= ============= ===== ====== ==============================================
Address Name          Reset Access Contents
======= ============= ===== ====== ==============================================
0x00    ID            CA15  R      constant 0xCA15
0x01    RING_STATUS   0000  R      bit 0: the core is in reset
0x08    MBIST_CTRL    0000  R/W    write bit 0 as 1: start MBIST. Read: bit 0
                                   running, bit 1 done since the last taken
                                   start, bit 2 a macro failed, bit 3 start
                                   ignored (START_IGNORED)
0x09    MBIST_FAIL_LO 0000  R      fail flag of macros 0 to 15, bit ``n``
0x0A    MBIST_FAIL_HI 0000  R      fail flag of macros 16 to 31, bit ``n - 16``
0x0B    MBIST_CYCLES  0000  R      cycles of ``clk`` from the collars taking
                                   the macros to the end of the last March run
0x0C    ORDER_ERROR   0000  R/W1C  bit ``b``: bank ``b`` dropped a release of a
                                   pixel with nothing in flight
======= ============= ===== ====== ==============================================

Other addresses read zero and ignore writes. ID and RING_STATUS are in the
ring domain. The others are in the core domain. While the core is in reset,
every core register reads zero and ignores writes. A write whose data flit
arrives before ``rst_n`` rises is ignored, and one that arrives 8 or more
cycles of ``clk`` after the rise is performed.

A start is a write of MBIST_CTRL with bit 0 as 1. A start that finds MBIST
idle is taken and starts a new MBIST, so running rises and done clears. A
taken start also clears bit 2, MBIST_FAIL_LO, MBIST_FAIL_HI and MBIST_CYCLES.
MBIST_CYCLES counts while the March runs, and the fail flags take the March's
result when done is set. A start that arrives while MBIST runs, from a taken
start through the drain to the end of the March, is ignored. START_IGNORED
tells which of the two happened to the last start since the core reset. It is
set by an ignored start and cleared by a taken start and by the core reset.
Bits 1 to 3 are read-only, and a write with bit 0 as 0 changes nothing.

Macro-to-BIST map
~~~~~~~~~~~~~~~~~

Macro ``n`` (0 to 31) is in bank ``b = n / 8`` and holds sample
``s = (n mod 8) / 2`` and half ``h = n mod 2`` (bits ``[64*h +: 64]``). Its
fail flag is bit ``n mod 16`` of MBIST_FAIL_LO (n below 16) or MBIST_FAIL_HI.

=== ==== ====== ==== =========================================== ========
n   Bank Sample Half Instance                                    Fail bit
=== ==== ====== ==== =========================================== ========
0   0    0      0    u_bank0/u_ram0/u_macro                      LO[0]
1   0    0      1    u_bank0/u_ram1/u_macro                      LO[1]
2   0    1      0    u_bank0/u_ram2/u_macro                      LO[2]
3   0    1      1    u_bank0/u_ram3/u_macro                      LO[3]
4   0    2      0    u_bank0/u_ram4/u_macro                      LO[4]
5   0    2      1    u_bank0/u_ram5/u_macro                      LO[5]
6   0    3      0    u_bank0/u_ram6/u_macro                      LO[6]
7   0    3      1    u_bank0/u_ram7/u_macro                      LO[7]
8   1    0      0    u_bank1/u_ram0/u_macro                      LO[8]
9   1    0      1    u_bank1/u_ram1/u_macro                      LO[9]
10  1    1      0    u_bank1/u_ram2/u_macro                      LO[10]
11  1    1      1    u_bank1/u_ram3/u_macro                      LO[11]
12  1    2      0    u_bank1/u_ram4/u_macro                      LO[12]
13  1    2      1    u_bank1/u_ram5/u_macro                      LO[13]
14  1    3      0    u_bank1/u_ram6/u_macro                      LO[14]
15  1    3      1    u_bank1/u_ram7/u_macro                      LO[15]
16  2    0      0    u_bank2/u_ram0/u_macro                      HI[0]
17  2    0      1    u_bank2/u_ram1/u_macro                      HI[1]
18  2    1      0    u_bank2/u_ram2/u_macro                      HI[2]
19  2    1      1    u_bank2/u_ram3/u_macro                      HI[3]
20  2    2      0    u_bank2/u_ram4/u_macro                      HI[4]
21  2    2      1    u_bank2/u_ram5/u_macro                      HI[5]
22  2    3      0    u_bank2/u_ram6/u_macro                      HI[6]
23  2    3      1    u_bank2/u_ram7/u_macro                      HI[7]
24  3    0      0    u_bank3/u_ram0/u_macro                      HI[8]
25  3    0      1    u_bank3/u_ram1/u_macro                      HI[9]
26  3    1      0    u_bank3/u_ram2/u_macro                      HI[10]
27  3    1      1    u_bank3/u_ram3/u_macro                      HI[11]
28  3    2      0    u_bank3/u_ram4/u_macro                      HI[12]
29  3    2      1    u_bank3/u_ram5/u_macro                      HI[13]
30  3    3      0    u_bank3/u_ram6/u_macro                      HI[14]
31  3    3      1    u_bank3/u_ram7/u_macro                      HI[15]
=== ==== ====== ==== =========================================== ========

MBIST
-----

A write of 1 to MBIST_CTRL bit 0 starts MBIST. The block then closes the
request, tile command and raster issue ports (their ready outputs fall before
the response to the write leaves the node), performs or refuses every request
and command already accepted, returns every parked lane with status retry, and
waits until the banks, the return path and the tile response queue are empty.
L2 must keep taking tile responses for MBIST to begin. The collars then take
all 32 macros and run March C- on them at once: up (write 0), up (read 0,
write 1), up (read 1, write 0), down (read 0, write 1), down (read 1,
write 0), up (read 0), with all-zero and all-one words. That is 2,560 cycles, and MBIST_CYCLES must read
at most 2,999. Releases are still accepted and update ``head`` and ``count``.
When the March ends, MBIST_CTRL reads done, the fail flags hold the result,
every uniform flag is clear, the tile contents are undefined and the ports
open again.

Resets
------

Each reset may be asserted and released asynchronously at the pin. Inside,
both its assertion and its release are synchronized by two flip-flops on its
clock, so the block sees a change of ``rst_n`` at the second or third edge of
``clk`` after it.

======================= ====================================================
Item                    Rule
======================= ====================================================
``rst_n`` minimum       low for at least 40 cycles of ``clk`` and at least
                        8 cycles of ``ring_clk``
``ring_rst_n`` minimum  low for at least 8 cycles of ``ring_clk`` and at
                        least 40 cycles of ``clk``
end of ``rst_n``        the core ports may offer a transfer from the first
                        edge after ``rst_n`` rises, and ready rises within
                        8 cycles of ``clk``
end of ``ring_rst_n``   the ring node takes flits from the third edge of
                        ``ring_clk`` after ``ring_rst_n`` rises, when the
                        synchronized reset is released, and ignores flits
                        before it
======================= ====================================================

From the third edge of ``clk`` after ``rst_n`` falls until the logic is out
of reset, ``req_ready``, ``tile_cmd_ready`` and ``rast_issue_ready`` are 0,
``ret_valid``, ``rast_ticket_valid`` and ``tile_rsp_valid`` are 0, and
releases are ignored. A ready output changes only just after a clock edge,
never between edges. A transfer that completes in the first edges after
``rst_n`` falls, while ready is still 1, is discarded with the rest of the
work in flight, since the neighbours drop their own work in flight on a
reset. A reset of the core alone clears every request,
command, ticket, flag and parked lane, and leaves the ring forwarding and
answering. Core registers then read zero. After a core reset the tile
contents are undefined. The rasterizer and the shader must drop their
fragments in flight when the core is reset, and L2 its commands.

From the third edge of ``ring_clk`` after ``ring_rst_n`` falls until the node
leaves reset, ``ring_out_valid`` is 0 and ring input is ignored. A reset of
the ring alone leaves the core serving requests, and the core registers keep
their values. It loses the response of the access in flight, and a write may
already have taken effect, so read the register before you repeat a write.

Meeting requests
----------------

Requests, tile commands, raster events, ring accesses and resets can meet on
one pixel, one bank or one register. The table gives the outcome of each
meeting, or says that the order is free and what you can still rely on. The
last column names the testbench run that covers the meeting, by its ``+test``
argument (Caldera-LSU testbench), or the model by its section in Caldera-LSU
model checking.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Meeting
     - Outcome
     - Covered by
   * - Two lanes of one request on one pixel
     - Performed in lane order, lane 0 first. A lane that returns retry or
       error is skipped, and the lanes after it are still performed.
     - ``conflicts`` and ``random`` compare the data of PIXEL stores and
       loads. ``order`` checks two lanes of a parked PIXEL store on one
       sample, and a three-lane PIXEL store against a full replay queue whose
       lane 0 returns retry while lanes 1 and 2 are done.
   * - Two lanes of one request in one bank on different pixels
     - Sent in separate beats, one a cycle (Bank cycles and throughput).
     - ``conflicts`` compares ROW and COLUMN data and the acceptance spacing
       of each shape.
   * - A STORE lane that expands a uniform pixel and a later lane of its
       request on that pixel
     - The expansion completes first, and the later lane is performed on the
       expanded pixel.
     - ``conflicts`` sends STORE_PIXEL, then a PIXEL STORE to samples 2, 2
       and 0, and compares all four samples.
   * - Two requests of one fragment on one pixel
     - Performed in acceptance order, parked or not, unless one returns
       retry. The shader rules keep one outstanding.
     - ``order`` sends a QUAD store and a QUAD load back to back, at the head
       and parked, and the load must return the stored data.
   * - Requests of different fragments on one pixel
     - Performed in ticket order.
     - ``order`` and ``random``. Message model (ownership, data and order).
   * - A parked lane and a newer lane of its fragment
     - The parked lane first.
     - ``order`` sends three-lane PIXEL stores to one sample with a release
       in each cycle of their beats. Pipeline model.
   * - A release and a lane of the fragment that it makes the oldest
     - A release transferred before the edge at which the request is
       accepted is always seen, and the lane is performed. Otherwise the
       order is free. The lane is performed, or it parks and the release
       wakes it, and it is never stranded.
     - ``order`` (R2) sends a release in each cycle from 3 before to 6 after
       the request, and every lane must end done. Pipeline model (no lane
       stays parked at ``head``).
   * - The same, with the replay queue of the lane's bank full
     - As above, except that a lane that sees the release too late returns
       retry and does not park. It returns once, and it is done when
       reissued.
     - ``order`` fills bank 1's queue and sweeps the release from 2 before to
       4 after a one-lane store and to 5 after a three-lane PIXEL store.
       Message model (retry with the queue full).
   * - A release and an issue to one pixel
     - Both take effect, in either order. The issue's ticket is ``head +
       count`` from before both, which the release does not change, and
       ``count`` ends where it began. With nothing in flight, the release is
       dropped as any release of an empty pixel, and the issue's fragment
       stays in flight. With seven in flight the issue waits for the
       release.
     - ``order`` sweeps the release from 3 before to 4 after the issue with
       two and with seven in flight, compares the ticket, and probes
       ``head`` and ``count`` with loads and a parked store. Message model.
   * - Releases of one pixel in consecutive cycles
     - Each frees the oldest in turn.
     - ``order`` releases one quad five times back to back and compares the
       tickets after them.
   * - A release error and a clear of its bit
     - The bit ends set or clear.
     - Not run.
   * - Returns owed by several banks and replays in one cycle
     - Sent one a cycle, and none is lost. The returns of one request come in
       any order.
     - ``conflicts`` (review cases a and b) checks every return and lane.
   * - A request lane and a tile beat on one pixel
     - Order free. The result is that of one order or the other, each
       performed whole. The shader and L2 must not share a pixel in flight.
     - ``tile`` accepts a store and a tile write, a tile read and a store, a
       load and a tile write, and a STORE_PIXEL and a tile write at one
       edge. Either result passes, and the rest of the beat and the pixel is
       compared.
   * - Tile beats on one pixel
     - Performed in command order.
     - ``tile`` (R6) and a write, read, write and read of one beat back to
       back.
   * - A request and a tile command waiting for the banks
     - The banks alternate between them.
     - ``tile`` offers 120 QUAD loads and 120 tile commands together. At
       most two may be accepted in a row at one port while the other waits.
   * - A tile command while eight reads are counted
     - Waits, write or read.
     - ``tile`` offers four writes behind eight counted reads.
   * - MBIST start and transfers on offer
     - Transfers before the ports close are performed or refused. The rest
       wait until the ports open.
     - ``mbist`` starts while STORE_PIXEL requests, lanes that must park and
       tile commands are offered every cycle.
   * - MBIST start and a release that wakes a parked lane
     - Order free. The lane returns done if it is performed before MBIST
       refuses it, and retry otherwise. It returns once, and the March
       starts.
     - ``mbist`` releases eight parked lanes one a cycle, from 6 edges
       before to 1 after the edge at which ``req_ready`` falls. Pipeline
       model (no lane parked while MBIST drains).
   * - Releases and other ring accesses while MBIST runs
     - Served as outside MBIST. MBIST_CTRL reads running, and a release at
       count 0 sets ORDER_ERROR.
     - ``mbist`` checks the heads after the March, and sets, reads and
       clears ORDER_ERROR during it.
   * - A write of MBIST_CTRL bit 0 while MBIST runs
     - Ignored. START_IGNORED is set and stays set until a start is taken
       or the core is reset.
     - ``mbist`` writes it while MBIST drains and again during the March.
       Done must be seen before a restarted March could have ended, and
       START_IGNORED must read 1 in every later read of the March and after
       it. The next start must clear it. ``ring`` writes every other bit
       during a March. ``reset_core`` writes it before two core resets.
   * - A start written in the cycle in which the March ends
     - The start is synchronized from ``ring_clk``, so its core cycle is not
       seen at the ports. It is either taken (a new MBIST runs and START_IGNORED is
       0) or ignored (no new MBIST, done stays 1 and START_IGNORED is 1),
       never both and never neither.
     - ``mbist`` writes a second start in each of 9 cycles, from 4 before to
       4 after the span from the ports closing to their opening in a quiet
       March, and checks the rule at each.
   * - Core reset and a ring access to a core register
     - The ring answers. A read returns the register or zero, and core
       registers read zero after the reset.
     - ``reset_core`` starts a reset in each of 40 cycles of an access.
   * - Ring reset and a ring access
     - The response of the access in flight is lost, and a write may already
       have taken effect, so read the register before you repeat a write.
       Core registers keep their values.
     - ``reset_ring`` starts a reset in each of 14 half cycles of
       ``ring_clk`` during an access. ``reset_both``.
   * - Core reset during MBIST
     - MBIST stops. Core registers read zero, the ports open as after any
       core reset, and the macros serve requests again.
     - ``reset_core`` resets the core 600 cycles into the March, then reads
       MBIST_CTRL and MBIST_CYCLES and compares stores and loads of eight
       quads. It also reads MBIST_CTRL during a long reset in a March.
   * - Ring reset during MBIST
     - MBIST runs on and ends as usual.
     - ``reset_ring`` resets the ring 600 cycles into the March, then reads
       done and MBIST_CYCLES.
   * - Core reset and transfers on offer
     - Transfers in the first edges after ``rst_n`` falls, while ready is
       still 1, are discarded. Releases during the reset are ignored.
     - ``reset_core`` and ``reset_both`` reset with handshakes pending on
       all three ports and send a release during the reset.
   * - ``scan_en`` or ``scan_mode`` changing during traffic
     - Not defined. Hold both at 0 in functional operation.
     - Not run. Every run holds both at 0.
