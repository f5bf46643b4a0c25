Caldera-LSU design review
==========================

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second reading of the plan added cases S1 to S4. Each row gives the failing case, its severity, the change that was made, and the test or run that covers it. Bench runs are named by their ``+test`` argument (Caldera-LSU testbench), and model checks by their model (Caldera-LSU model checks).

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Six fragments are in flight at pixel P and two issues to P arrive in consecutive cycles. The spine cannot see that the first filled P, so the 3-bit count wraps and all seven fragments read as not in flight.
     - high
     - Each bank keeps an in-order issue buffer on a credit link, and an issue to a pixel at seven waits there.
     - Message model with a pixel at seven. Bench ``order`` (eight back-to-back issues to one pixel).
   * - R2. The lane with ticket 1 parks at the edge at which the release of ticket 0 searches the queue. Nothing wakes it, and the pixel and then the issue port stall for good.
     - high
     - The decision stage checks a lane against the head after the same cycle's release, and a release is also matched against the lane being parked.
     - Pipeline model invariant (no parked lane with its ticket at head). Bench ``order`` (a release in each cycle around a park).
   * - R3. One expansion makes bank 0 run a cycle behind. Every later cycle holds lanes of two tags, and the valid-only return port loses returns or halves throughput.
     - high
     - A beat needs an input credit in every bank, and every bank entry (null entries included) needs a result slot credit. Return assembly merges a beat across the banks' result queues.
     - Bench ``conflicts`` (sustained quads with periodic expansions and wake-ups, every return and the latency checked). Bench ``workload``.
   * - R4. MBIST starts with lanes in the buffers, the pipeline and the replay queue. A later wake-up drives a macro that the collar owns.
     - high
     - MBIST closes the ports, returns parked lanes with retry and drains the banks and queues before the collars take the macros. Releases still update head and count.
     - Bench ``mbist`` (start in mid-traffic with parked lanes and releases during the march).
   * - R5. Ready from synchronously reset flip-flops completes a handshake at the first reset edge. Releases are taken during reset, and a stale release after a core reset wraps count to 7.
     - high
     - Resets are synchronized in both directions, and the ready registers clear one edge before the logic behind them. Releases are ignored in reset. A release at count 0 is dropped and sets a sticky error bit.
     - Bench ``reset_core``, ``reset_ring`` and ``reset_both``.
   * - R6. After STORE_PIXEL a tile beat writes sample 2 and clears the flag, so samples 1 and 3 return stale data.
     - high
     - A tile write to a uniform pixel expands it first.
     - Bench ``tile``.
   * - R7. A retried store of a non-oldest fragment is overtaken by the same fragment's next access, which parks and is performed first.
     - medium
     - A fragment keeps one request outstanding for each pixel and reissues a retried one first. The interface specification states the rule.
     - Message model with the replay queue full. Bench ``order``.
   * - R8. A PIXEL load of a uniform pixel takes four cycles and four reads.
     - medium
     - A PIXEL load travels as one transfer with its lanes' samples, and a uniform pixel is read once and broadcast.
     - Bench ``conflicts``.
   * - R9. About 470 wires on each side of the spine must run along a 12 um north band that has about 440 tracks.
     - high
     - North band 24 um and south band 16 um, sized at the first global route.
     - Top-level global route of run P7: no overflow, and nothing in either band reached its reserve. Congestion picture in the floorplan document.
   * - R10. The size ceiling is twice the estimate, so it fires only at three times the planned size.
     - medium
     - None. The ceiling is wide on purpose, and the outline follows the measured area at 54% utilization.
     - Floorplan check in CI. Cell counts in the README.
   * - S1. Four one-lane stores of different tags park in the four banks and are released together, which owes four returns in one cycle. Eight such quads owe 32 returns in 8 cycles.
     - high
     - Covered by the fix of R3. A bank replays a lane only with a result slot credit, so the banks wait while the return port drains their queues.
     - Bench ``conflicts``, review case a (passes).
   * - S2. Non-uniform PIXEL loads rotating over the banks keep each bank busy for four cycles and owe four returns a cycle.
     - high
     - Covered by the fix of R3. The busy bank runs out of input credits and stops every beat, and the PIXEL load's entries merge into one return.
     - Bench ``conflicts``, review case b (passes).
   * - S3. Ready gated by the asynchronous reset falls between clock edges, inside the setup window of a neighbour that is not in reset, and a transfer that the neighbour counts is dropped.
     - high
     - Reset assertion is synchronized too. The ready registers clear at a clock edge, with no asynchronous gate on any ready output.
     - Every bench run samples the ready outputs just after each edge and just before the next. Bench ``reset_core`` (passes).
   * - S4. The top-level IR check has no power figure for the four banks, so it sees only the spine's cells.
     - medium
     - None needed. The sign-off command counts each hardened bank at the top with the power of its own run (55.9 mW, which includes its eight macros at 3.5 mW each), as the top run notes.
     - Top-level IR of run P9, which passes at that load.
