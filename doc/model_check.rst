Caldera-LSU model checking
==========================

The raster-order interlock, the ticket rules, the replay queue and the release
order are checked in two Murphi models before their RTL is written. The
message model (``model/ticket_messages.m``) lets the rasterizer, the shader
and one bank's interlock exchange messages in any order that the rules allow.
The pipeline model (``model/bank_pipeline.m``) steps one bank cycle by cycle
with its tables. Both are checked with Rumur at the smallest size at which
requests meet on one pixel.

Running the models
------------------

You run both models with ``make model``, or directly with
``model/run_models.sh [folder]``. The script installs the Debian package
``rumur`` if it is missing, generates each verifier with four threads,
compiles it with ``cc -O2 -mcx16`` and runs it with a limit of five minutes.
Results and logs go to the folder given, by default
``build/model``.

After the two models, the script runs one copy of a model for each wrong
variant listed below, with that variant's switch set to 1, and requires the
named check to fail. It prints one line for each run and ends with
``model: N passed, N failed``. It exits non-zero if a model reports an error,
a deadlock, a failed invariant or a cover that was never reached, if a
variant is not caught by its check, or if any run exceeds five minutes.

=================== ========= ========
Model               States    Run time
=================== ========= ========
``ticket_messages`` 4,537,322 20 s
``bank_pipeline``   834,624   12 s
=================== ========= ========

The run times were measured with four threads. The whole script, with the 15
wrong variants, takes about one minute.

Message model
-------------

The model holds one pixel of one bank and three kinds of agents:

- The rasterizer issues fragments to the pixel, receives their tickets in
  issue order and releases them in issue order.
- The shader runs each fragment's accesses. A fragment keeps at most one
  request outstanding at the pixel, reissues a retried access before any
  newer one, and reports the fragment finished only when every access has
  returned done.
- The bank's interlock keeps ``head`` and ``count``, takes issues from its
  in-order issue buffer while ``count`` is below seven, parks, wakes and
  replays lanes, and takes releases.

Issues, tickets, releases, requests and returns travel in separate channels.
A message that its receiver does not expect is an error: a return to a free
ticket or to a fragment with nothing outstanding, a second return, a ticket
with no issue waiting, or a ticket that is already in flight. The pixel
contents are modelled by the identity (ticket and access number) of the last
store performed.

==================== ========================================================
Size                 Value
==================== ========================================================
Pixels, banks        1, 1
Tickets              8 (3 bits), at most 7 in flight
Fragments            8 at the rasterizer (for example 6 in flight and two
                     issues back to back)
Accessing fragments  at most 3 at once, 2 accesses each (load or store)
Replay queue         1 entry
Channels             issue 2, tickets 2, releases 2, requests 2
==================== ========================================================

Three accessing fragments and one queue entry are the fewest with which a
non-oldest fragment can be retried while an older one still holds the queue.
The other fragments pass through without accessing the pixel, which keeps the
state count down while the pixel still reaches seven in flight.

The model checks these properties:

- ownership: every access is performed for the oldest fragment in flight as
  the rasterizer sees it;
- data and order: stores are performed in ticket and program order, and a
  load sees the latest earlier store of its own fragment or the value that
  the released fragments left;
- ``count`` equals the fragments in flight as the rasterizer sees them, with
  tickets and releases still in their channels, and ``head`` is the oldest
  ticket not yet released;
- no lane stays parked at ``head`` without a wake-up;
- a lane whose ticket equals ``head`` is never parked or retried, and no
  state is stuck (Rumur's deadlock detection);
- a release is dropped only when it is stale, and then sets the order error;
- covers: two issues waiting at six in flight, an issue waiting at seven,
  tickets wrapping past seven, a retry with the queue full, and a dropped
  stale release.

The model leaves out other pixels and banks (pixels share only the queue's
capacity, and retry covers that), requests with several lanes, uniform flags,
expansions, the tile port, MBIST and the ring. The spine's ticket gathering
and issue credits are reduced to one issue channel. A core reset is taken
only while at most one fragment is in flight, because a reset that can be
taken in every state would lead each stuck state back to the start and hide
it from the deadlock check. While the order error is set, the rasterizer
issues nothing until the ring clears it. Nothing reads the bit, and the
restriction halves the state count.

Rumur's liveness check (a state with nothing in flight reachable from every
state) was tried and dropped. It did not finish within five minutes on a
wrong variant. Deadlock detection, together with the check that a lane at
``head`` is never parked or retried, takes its place. What it does not cover
is a livelock in which lanes are retried forever while other state changes.

Pipeline model
--------------

The model steps one bank cycle by cycle. The tables are ``head`` and
``count`` of one pixel, the input buffer, the replay queue with a woken flag
for each entry, and the decision stage register, which holds a decided lane
and its action (perform, park, retry or error) for one cycle. The inputs of a
cycle are an arriving lane, a release, an issue and an MBIST flush, in every
combination that the rules allow.

In one cycle the model does the following, in this order of dependence:

#. It computes ``head`` and ``count`` after this cycle's release.
#. It completes the lane in the decision stage register. A lane to be parked
   is written into the queue at the end of the cycle, with its woken flag set
   if this cycle's release makes its ticket the head.
#. It selects the oldest woken entry of the queue. If none is woken, it takes
   the first lane of the input buffer, unless this cycle's release wakes a
   parked lane.
#. A flush returns every entry, and the lane being written, with retry.
   Otherwise the release sets the woken flag of every entry whose ticket is
   the new head.
#. It decides the selected lane against ``head`` and ``count`` after the
   release: error if the ticket is not in flight, perform if it is the head,
   retry while MBIST drains or if the queue is full, and park otherwise.
#. It puts the arriving lane into the input buffer.

========================= ===================================================
Size                      Value
========================= ===================================================
Pixels                    1
Tickets                   8, at most 4 fragments in flight
Lanes a fragment sends    2 to the pixel, in lane order (a PIXEL store)
Input buffer              4 entries
Replay queue              3 entries
========================= ===================================================

The model checks these properties:

- no lane stays parked with a ticket equal to ``head`` unless it is woken;
- lanes of one fragment at the pixel are performed in arrival order, where a
  reissued lane arrives anew;
- every access is performed for the oldest fragment in flight;
- the replay queue never overflows, and every lane gets exactly one final
  status;
- no lane is parked while MBIST drains, so the bank always becomes idle;
- no state is stuck (Rumur's deadlock detection);
- covers: a full queue, two woken lanes waiting, a lane arriving behind a
  pending lane of its own fragment, and lanes in the input buffer while
  MBIST drains.

The model leaves out other pixels, so the address compare of a release is
not exercised. It also leaves out the uniform flags and the expansion cycle,
the macro and output stages, result credits and the return path, the issue
buffer and the limit of seven (both are in the message model), lanes with a
ticket not in flight, and the March itself, which is taken to end as soon as
the bank is empty. A lane may arrive whenever the input buffer has room,
which allows more than the credit loop does. A retried lane may be reissued
at once, which allows more than the shader's rule does.

Decisions the specification does not state
------------------------------------------

The models needed these choices. The RTL should follow them, and the
interface specification should state those that can be seen at the ports.

- The queue-full test counts the lane in the decision stage register that
  will be written into the queue in the next cycle. Otherwise that lane
  overflows the queue.
- A woken lane leaves its queue entry when it is selected. If it must park
  again, it is written again at the tail of the queue.
- A release wakes only the lanes whose ticket becomes the head, as the
  interface specification states, and this includes the lane being written
  into the queue. The plan woke every lane of the pixel, which gives the same
  order with more replays.
- A release and an issue to the same pixel in one cycle both take effect.
- MBIST needs a drain state in the bank, not only the flush pulse. The flush
  returns the queue's entries and the lane being written with retry, and from
  then until the bank is idle a lane that would park returns retry. A lane
  still in the input buffer when the ports close would otherwise park after
  the flush. Its older fragment can then send nothing, so no release comes
  and the bank never becomes idle.
- In the message model a fragment that the rasterizer already sees as the
  oldest can still receive retry, while the release of its predecessor has
  not yet reached the bank. The rule that the oldest fragment never parks or
  retries holds for the bank's ``head``.
- A stale release after a core reset is modelled as arriving before the
  rasterizer's next issue to that pixel. A stale release that arrives later
  frees a new fragment, and the block cannot tell it apart.

Open point: lane order after a retry
------------------------------------

The interface specification's order table says that two lanes of one request
on one pixel are performed in lane order. The rules cannot keep this once a
lane returns retry. With ``STRICT_LANE_ORDER`` set, the pipeline model shows
it: lane 0 of a PIXEL store of ticket 1 is in the decision stage register on
its way into the queue when MBIST is started, and ticket 0 is released in the
same cycle. Lane 0 returns retry, and lane 1 is performed at the head. A full
queue gives the same result without MBIST. Either the bank must refuse the
later lanes of a request at a pixel once one of them has returned retry, or
the table must say that a retried lane is performed when it is reissued,
after the later lanes of its request. The model runs with arrival order until
that is settled.

Wrong variants and bench cases
------------------------------

Each switch is a constant at the top of its model, 0 in the checked model.
Setting it to 1 makes the failure repeatable. Each bench case describes the
counterexample as a test of the block.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Switch
     - Check that fails
     - Bench case
   * - ``BROKEN_SEVEN_LIMIT``
     - count matches the fragments
     - With six fragments in flight at a pixel, issue two more back to back: the seventh gets ticket head + 6, the eighth gets no ticket until a release of the pixel, and then gets head + 7 (mod 8) (R1).
   * - ``BROKEN_RETRY_ORDER``
     - load misses the latest store
     - Fill the replay queue with a newer fragment's lane while the release of ticket 0 is still on its way, so that the store of ticket 1 returns retry, reissue it, then load the same sample: the load returns the stored data (R7).
   * - ``BROKEN_STALE_RELEASE``
     - count matches the fragments
     - After a core reset alone, release a pixel with nothing in flight: its bank's ORDER_ERROR bit sets, and the next issue to that pixel gets ticket 0 and its load returns done (R5).
   * - ``BROKEN_RELEASE_ORDER``
     - access by a fragment not oldest
     - In the testbench's shader model, assert that a fragment is released only after every lane that carries its ticket has returned a final status.
   * - ``BROKEN_FULL_QUEUE``
     - deadlock
     - With the replay queue full, send a lane of a newer fragment and then a lane of the oldest: the first returns retry at once and the oldest's lane returns done.
   * - ``BROKEN_OLDEST_RETRY``
     - oldest lane retried
     - With the replay queue full, send a lane whose ticket is the head: it returns done, never retry.
   * - ``BROKEN_WAKE_UP``
     - lane parked at head, not woken
     - Park a lane of ticket 1, then release ticket 0: the request returns a second time with that lane done.
   * - ``BROKEN_HEAD_BYPASS``
     - lane parked at head, not woken
     - With tickets 0 and 1 in flight, release ticket 0 in the cycle in which a lane of ticket 1 reaches the decision stage, sweeping the release over the cycles around it: the lane returns done (R2).
   * - ``BROKEN_WRITE_MATCH``
     - lane parked at head, not woken
     - As above with the release one cycle later, while the lane is being written into the queue: the lane is woken and returns done (R2).
   * - ``BROKEN_NEW_LANE_STALL``
     - lane ahead of an earlier lane
     - Send a PIXEL store of ticket 1 with lanes 0 and 1 on one sample, lane 0 parked and lane 1 in the input buffer, then release ticket 0: the sample holds lane 1's data.
   * - ``BROKEN_OLDEST_FIRST``
     - lane ahead of an earlier lane
     - Park both lanes of that PIXEL store, then release ticket 0: lane 0 replays first and the sample holds lane 1's data.
   * - ``BROKEN_FULL_COUNT``
     - replay queue overflow
     - Park ``REPLAY_DEPTH`` - 1 lanes, then send two lanes that must park in consecutive cycles: the second returns retry and every lane gets exactly one final status.
   * - ``BROKEN_FLUSH_WRITE``
     - lane parked while MBIST drains
     - Start MBIST so that the flush falls in the cycle after a lane is decided to park: the lane returns retry and the March starts.
   * - ``BROKEN_DRAIN_PARK``
     - lane parked while MBIST drains
     - Start MBIST with a lane of a non-oldest fragment still in the bank's input buffer: it returns retry and the March starts (R4).
   * - ``STRICT_LANE_ORDER``
     - lane ahead of a lower lane
     - Open point above: start MBIST while lane 0 of a PIXEL store of ticket 1 is being parked and release ticket 0 in that cycle: lane 0 returns retry and lane 1 done.
