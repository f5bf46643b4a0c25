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
     - A beat needs an input credit in every bank and a return credit, and every bank entry (null entries included) needs a result slot credit. Each replay entry and each PIXEL-load entry before the last also takes a return credit, so the return path never runs behind the banks. Return assembly merges a beat across the banks' result queues.
     - Bench ``conflicts`` (sustained quads with periodic expansions and wake-ups, and with lanes woken or PIXEL loads read in several banks at once, every return and the latency checked). Bench ``workload``.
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
     - Floorplan check in CI. Cell counts in the run records of the releases.
   * - S1. Four one-lane stores of different tags park in the four banks and are released together, which owes four returns in one cycle. Eight such quads owe 32 returns in 8 cycles.
     - high
     - Covered by the fix of R3. A bank replays a lane only with a result slot credit, so the banks wait while the return port drains their queues. Each replayed lane takes a return credit, so the request port stops for one cycle for each, and the loads accepted after the woken lanes have returned take 7 cycles again.
     - Bench ``conflicts``, review case a, and a stream of quads in which one release wakes lanes in two, three and four banks.
   * - S2. Non-uniform PIXEL loads rotating over the banks keep each bank busy for four cycles and owe four returns a cycle.
     - high
     - Covered by the fix of R3. The busy bank runs out of input credits and stops every beat, and the PIXEL load's entries merge into one return. Each of its entries before the last takes a return credit, so PIXEL loads read in several banks at once cost the request port one cycle for each such entry.
     - Bench ``conflicts``, review case b, and non-uniform PIXEL loads in two and three banks within a stream of quads.
   * - S3. Ready gated by the asynchronous reset falls between clock edges, inside the setup window of a neighbour that is not in reset, and a transfer that the neighbour counts is dropped.
     - high
     - Reset assertion is synchronized too. The ready registers clear at a clock edge, with no asynchronous gate on any ready output.
     - Every bench run samples the ready outputs just after each edge and just before the next. Bench ``reset_core`` (passes).
   * - S4. The top-level IR check has no power figure for the four banks, so it sees only the spine's cells.
     - medium
     - None needed. The sign-off command counts each hardened bank at the top with the power of its own run (55.9 mW, which includes its eight macros at 3.5 mW each), as the top run notes.
     - Top-level IR of run P9, which passes at that load.

Clock distribution review
-------------------------

The clock plan of both levels (Caldera-LSU floorplan, Bank clock tree and Top
clock trees) was reviewed on the final layout of run P11. Both levels were
timed flat, each bank from its own netlist and parasitics, with the
functional, shift and MBIST constraints, the sign-off's extraction and one
corner a session. The layout tool's timer and OpenSTA, which the sign-off
command uses, were both run. Arrivals below are those of the rising edge
from the ``clk`` pin, late unless the row says early, with the 5% derates
and the ``BUFx4_ASAP7_75t_R`` driver of the constraints.

======================================== ================ ================
Point                                    SS (ps)          FF (ps)
======================================== ================ ================
End of the trunk (``clkbuf_0_clk/A``)    37.1             20.7
Entry buffer output, last common point   95.5             51.1
Tap output                               136.5            74.4
Bank feed buffer outputs                 135.7 to 138.9   78.3 to 81.3
Spine registers, mean                    334.3            196.0
Spine registers, early min to late max   273.6 to 347.0   158.4 to 204.5
Bank registers, mean of each bank        325.7 to 332.6   199.0 to 203.7
Ring registers, mean                     121.2            68.1
Spine mean as sign-off read it           284.1            165.0
Bank means as sign-off read them         298.3 to 305.9   180.5 to 185.9
======================================== ================ ================

The last two rows differ because of finding C1. With the two trunk nets
renamed in a copy of the netlist and the parasitics, OpenSTA gives the other
rows to within 2 ps of the layout tool. The worst flat slacks with the trunk
read in full are 27.3 ps of setup at SS (``rast_issue_valid``) and 5.0 ps of
hold at FF (a scan path inside ``u_bank2``). The other bank-link and port
figures in the table below come from the same runs. Gate-level simulations,
equivalence proofs and the whole sign-off were not run in this review.

.. list-table::
   :header-rows: 1
   :widths: 42 8 34 16

   * - Finding
     - Severity
     - What the plan must do
     - Measured or read
   * - C1. ``clock_buffer_at`` gives the entry buffer and the tap buffer
       nets of the same name as the instances (``spine_clock_entry``,
       ``spine_clock_tap_0``). OpenSTA reads the internal nodes of these nets
       in the SPEF as pins of the instances and drops them, with 1,001
       ``STA-1652`` warnings in every top-level sign-off session (the
       warning limit). Sign-off therefore timed the trunk and the tap net
       with pin loads only (11.3 and 6.7 fF against 29.8 and 27.4 fF in the
       SPEF). Its clock arrivals are 50 ps early at SS and 31 ps at FF, its
       banks look 14 to 22 ps late against the spine, and its top slacks of
       run P11 (23.4 ps setup, 2.5 ps hold) do not describe the layout. The
       hold path that it reports (``u_return.write_ptr_q[0][1]`` to
       ``[0][2]/SI``) has 10.5 ps in both timers once the nets are read. The
       6.6 ps by which sign-off read scan paths worse than the flow in run
       P11, which set the ECO hold margin to 8 ps, is most likely the same
       error, since both timers agree once the nets are read. The hand-off
       SPEF carries the same clash.
     - high, blocks sign-off
     - Name every net that the flow creates apart from its driver (as
       ``feed_block_clocks`` already does with ``_out``). Make the flow, the
       views and the flat timing check fail on any ``STA-1652`` or
       unannotated net. Rebuild, run the whole sign-off again, and set the
       ECO hold margin from a correct comparison.
     - Measured, both timers, SS and FF.
   * - C2. Bank link. The bank registers are 1.7 to 8.6 ps ahead of the
       spine's mean at SS and 3.0 to 7.7 ps behind it at FF, within the plan's
       15 ps. Launch and capture share the path only up to the entry buffer
       output, so the CRPR credit is 11.8 ps at SS and 6.1 ps at FF. The
       worst bank-link hold at FF is 21.3 ps out of the banks, into the
       result queues, and 65.2 ps into the banks. Every bank-link setup
       slack at SS is above 120 ps. The flow decided the delay buffers on
       placement estimates, which put the banks 4.9 to 12.0 ps behind at
       SS, and it can only add delay. It added none.
     - low
     - Handled. Record the bank offsets from flat timing of the routed
       layout, since the view-based figures of run P11 (-1 to +4 ps at SS)
       differ from it by up to 8 ps.
     - Measured.
   * - C3. Raster port. The pins are at the west end of the north edge,
       about 200 um from the clock pin, but their registers hang on the centre
       tap and sit at the spine's mean (333.5 against 333.3 ps at SS). The
       budgets count from a reference register at the mean. Its early arrival
       launches the input and the capture is late, with no CRPR credit,
       which costs 52.7 ps at SS and 26 ps at FF on hold, and as much on
       setup. Hold is 14.9 ps at FF and 43.3 ps at SS, and setup 27.3 ps at
       SS. The setup-critical ``rast_issue_valid`` path carries two hold
       buffers (56 ps at SS).
     - medium
     - Handled for the block. The 14.9 ps at FF is all that is left for the
       chip's skew to the rasterizer (see C9). Every picosecond taken off
       the insertion delay (C7) gives back a tenth of one on both checks.
     - Measured.
   * - C4. Shift mode, ring chain. ``scan_in[103]`` feeds and
       ``scan_out[103]`` is fed by ``ring_clk`` flip-flops, but every scan
       port is timed against ``clk``. The crossing constraints cut hold
       between the clocks, so neither end of the ring chain has a hold check
       in any mode, and its setup is bounded by the crossing's maximum delay
       only. The spine chains' ends hold by 45.6 ps at FF.
     - medium
     - Time ``scan_in[103]`` and ``scan_out[103]`` against ``ring_clk`` in
       the top's port budgets and run the shift mode again.
     - Measured, no hold path in either timer.
   * - C5. Shift mode, chains across clock gate copies. The chains are
       stitched before the tree, so neighbours in a chain often hang on
       different branches below the tap. The worst hold at FF is 6.0 ps in
       the spine and 5.0 ps in a bank, and 851 spine and 1,232 bank scan ends
       lie under 10 ps, against 132 other ends. No chain crosses between the
       clocks or between a bank and the spine, since the bank chains run from
       the top pins to the bank pins, so no lockup latch is needed. At
       100 MHz every shift path has more than 7 ns of setup.
     - medium
     - Handled by hold repair, with little margin. Reorder each chain after
       the tree by leaf buffer, or keep the ECO margin once C1 is fixed.
     - Measured.
   * - C6. Clock gate copies. The top holds 298 gates (245 copies of 53) of
       14 masters, 89 of them ``DC`` variants, and each bank 302 (270 in
       the netlist). Every top copy's ``ENA`` and ``SE`` trace through
       buffers to its original's driver, and ``SE`` is 1 on all 298 in shift.
       The bank copies were not traced. The equivalence proof of the placed
       netlist reads the netlist before the tree, so the copies and all later
       repair are outside it. The netlist simulations were last run on run
       P9. The kit's RVT models cover every master used. The x-propagation
       and MBIST checks use flip-flop models that update at once, and the
       copies put gates at new depths of the tree.
     - high, blocks sign-off
     - Prove the final netlist of both levels equal to the RTL, and run the
       x-propagation, MBIST and scan shift checks on the run P11 netlists.
       Move them to edge-modelled flip-flops where they race. Update the gate
       count in the project checks (Clock gates in shift mode).
     - Copies traced (top). Proof and simulations read, not run.
   * - C7. Trunk and clock pin. The pin is on M4 in the 8.1 um channel. A
       plain wire of 86.7 um reaches the tree builder's own root buffer
       (``clkbuf_0_clk``, ``BUFx12f``), which drives the entry buffer 0.9 um
       away. The port's net was not kept out of the build, and the builder
       put its root buffer on it. The pin's slew with the constraints'
       driver is 68.9 ps at SS and 31.1 ps at FF, and 71.0 and 40.2 ps at
       the end of the trunk, whose wire adds about 9.5 ps. The tree builder
       reports at most 40.3 ps at a register.
     - low
     - Keep ``clk`` out of the tree build as well, or drop the entry
       buffer, which should take about 25 ps off the insertion delay at SS
       (the stage takes 28.1 ps now). Change the floorplan document, which
       names the entry buffer as the first cell
       and still lists ``clk`` at the middle of the south edge on M5 or M7
       (Top pin plan).
     - Measured and read.
   * - C8. Ring clock. The tree has 8 buffers for 107 registers, with its
       root 45 um from the pin on the south edge. The registers lie at
       121.2 ps at SS and 68.1 ps at FF with under 2 ps of skew. The crossings
       are bounded by one core period with latency ignored, which suits
       asynchronous clocks. Hold at ``ring_in_*`` is 9.9 ps at FF.
     - low
     - Handled, apart from C4.
     - Measured.
   * - C9. Corner scaling and the chip. The spine scales by 1.71 from FF to
       SS, the banks by 1.64 and the ring by 1.78. The banks' offset
       therefore moves by about 10 ps between corners, and no fixed delay
       cancels it. A chip tree balanced to the block at SS that scales by
       1.6 misses the block's mean by about 13 ps at FF, nearly all of the
       raster port's hold. The Liberty view gives only the extremes of the
       tree (244 to 347.5 ps at SS), and an OpenSTA-based tool would read
       the hand-off SPEF about 50 ps early at SS because of C1.
     - medium
     - Give the integrator the mean of each corner from the corrected
       parasitics, and a skew allowance at FF for each port group (raster
       about 14 ps, request about 16 ps, tile about 26 ps in this layout).
     - Measured. Request and tile figures with the flow's extraction.
   * - C10. Derates on the uncommon part. A bank-link path parts at the entry
       buffer, about 240 ps before its registers at SS. The derates take
       about 23 ps at SS and 13 ps at FF from such a hold check. A spine path
       parts at the tap output or below it. The port budgets get no CRPR
       credit at all (C3). The shorter LVT tree (334 ps against 555 ps in
       run P9) cuts this by two fifths.
     - low
     - Handled.
     - Measured on single paths.
   * - C11. Records. The run record of P11 gives 223 top copies, against 245
       in the layout. The flow's clock skew report counts the bank pins as
       sinks and prints 227 ps of setup skew.
     - low
     - Correct the record, and report the bank registers' offset instead of
       the skew to the bank pins.
     - Read.

Disposition of the clock review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== ===========================================================================
Item  Disposition
===== ===========================================================================
C1    Fixed. The flow names the entry and tap nets apart from their buffers
      (``_out``). Every project step that reads a SPEF now fails on
      ``STA-1652``, on a net that carries a cell's name and on a driver
      with a load left without parasitics (Caldera-LSU project checks,
      Parasitics), and the old naming is a release fault of the flat check.
C2    Handled, as found.
C3    Handled for the block. The inputs' hold at FF is stated by port group
      in the Caldera-LSU integration guide as the chip's allowance. The
      rebuilt top of release 1.0.1 holds the raster inputs by 12.5 ps and
      the request inputs, the least, by 11.1 ps.
C4    Fixed. ``scan_in[103]`` and ``scan_out[103]`` are timed against
      ``ring_clk`` in every mode. In shift mode at FF the rebuilt top holds
      by 18.6 ps from ``scan_in[103]`` and 67.7 ps to ``scan_out[103]``,
      the same in the flat check (7.0 and 68.0 ps on the release 1.0
      layout, whose flow did not see these paths).
C5    Fixed in release 1.1. The clock stage restitches every chain by clock
      leaf after the tree (run P12). Links between two leaves fell from
      3,228 to 392 in a bank and from 8,106 to 546 in the spine, and the
      shift ends under 10 ps of hold at FF from 285 to 10 in a bank and
      from 670 to 13 in the spine, by the flat timing check on the release
      1.0.1 and 1.1 layouts. The 8 ps ECO hold margin stays.
C6    The sign-off command's equivalence, RTL and gate-level simulation
      checks passed on the final bank netlist with its copies, and the
      project's x-propagation and MBIST checks passed on the run P11
      netlists of both levels. The release run repeats them.
C7    Fixed in release 1.1. The flow removes the tree builder's root buffer
      on ``clk`` once the tree is built, so the pin drives the entry buffer
      through the trunk. The spine's mean insertion delay fell from 343.4 to
      320.7 ps at SS and from 200.9 to 184.2 ps at FF (run P12).
C8    Handled.
C9    The per-corner means are given in the Caldera-LSU integration guide.
C10   Handled.
C11   Run record corrected. The clock stage's skew report still counts the
      bank pins.
===== ===========================================================================

1.1 GHz speed grade review
--------------------------

The job of a 1.1 GHz speed grade on the release 1.2 layout was read against
the requirements and the sign-off command's documentation before the work.
Its five findings are numbered S1 to S5 within this section.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. With the 1.1 GHz items pending, a release run of a 1.1 GHz configuration fails on any open item, and an open bank opens the top's ``levels`` check.
     - high
     - If the grade is missed, its items are listed under the 1.1 GHz configurations' full names, and the release runs go to the two 1.0 GHz configurations alone.
     - Run record Release 1.3, which gives each configuration's verdict.
   * - S2. The 1.1 GHz top reads the 1.0 GHz bank's sign-off, so ``levels`` passes on the wrong bank and each bank counts its power at 3.5 mW a macro. The testbench runs at 1.0 ns unless told.
     - high
     - ``caldera_lsu_1100`` and its MBIST-mode configuration read ``lsu_bank_1100``'s runs, and the power workloads of the grade pass ``+period_ns=0.909``. All four configurations are recorded.
     - Sign-off of ``caldera_lsu_1100``, whose ``levels`` item names the 1.1 GHz bank run (run record Release 1.3).
   * - S3. Nothing holds the inputs to the chip's 10 ps of skew. The sign-off holds a port to 0, and release 1.2 passed with the request inputs at 5.4 ps.
     - high
     - The flow repairs input hold against each corner's own reference register with a 10 ps allowance, and ``make signoff`` runs ``check-input-hold`` with a 10 ps bar on every input group at FF.
     - ``check-input-hold`` in the release run; it failed on the release 1.2 layout and on the fault ``input_hold_bar_above_slack``.
   * - S4. A grade that cannot be met spoils the 1.0 GHz layout: built with 909 ps constraints, every path stays under repair, as in run P14, where an unbounded repair added 11,658 buffers.
     - medium
     - If the grade is missed, the release layout is built at the shortest period at which both levels close flat.
     - Run P15, which gives that period and its worst path.
   * - S5. Release 1.2 no longer passes ``lock`` from its own commit, which lacks the new limits files.
     - medium
     - The README's note on rebuilding release 1.2 copies the locked files in first.
     - README, Building.

Area recovery review
--------------------

The job of recovering area on the release 1.3 layout (repair, hold and port
buffers cut at their cause, at the same outlines, pins, function and both
grades) was read against the requirements, the plan, the locked limits and
the project's scripts before the work. Its five findings are numbered A1 to
A5 within this section.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1. A repeater placed by a script under a new prefix stops the power breakdown, which fails on a cell that matches no rule, and the cell count files it as logic, so the aim on repair buffers reads as met with no area gained. Release 1.3's 13,359 repair buffers also count the remapped logic.
     - high
     - Cells inserted by a script carry a prefix (``repeater_``) that the cell count and the power breakdown both class as planned repeaters. The aim counts repair buffers and planned repeaters, with remapped logic apart, before and after by the same rule.
     - Cell count and power breakdown of the release 1.3 and release 1.4 layouts in run P16.
   * - A2. A query by hierarchy finds only registers, because synthesis keeps the names of registers and clock gates alone, so a unit region holds none of the logic or buffers. An exclusive fence sends every path out and back, where the 1.1 GHz top has 1.6 ps.
     - high
     - A unit is its registers and gates plus the cells attributed to it by connection. Regions are inclusive, never exclusive, and the record labels unit figures as attributed.
     - Run P16: the placement picture by unit, and the regions tried at placement and after the tree at 909 ps.
   * - A3. Long nets held to M5 to M7 overflow the port bands, since M6 is the only east-west layer left there and the north band gives about 375 M6 tracks for about 470 wires a side.
     - medium
     - The layer range is M4 to M7, so the bands keep M4 and M6, and the bands' tracks are counted before the run.
     - Run P16: the band track count and the global-route overflow of each run.
   * - A4. Placing the whole return assembly at the north edge moves pipeline edge 5 from the die centre and adds about 190 um to the bank-to-spine path inside its 629 ps share at 909 ps.
     - medium
     - The result queues stay by the bank lane pins, and only the return output registers go to the north band. Moving a stage is an architecture change, with both crossing classes timed before and after.
     - Run P16: the regions tried and their timing at 909 ps. No region was kept, so no stage moved.
   * - A5. Wire resistance stated 1,000 times too low. The kit gives resistance in kilohm per um (32 ohm/um on average, M5 19, M6 12, M7 13), so a repeater distance from the stated figures comes out about 32 times too long.
     - medium
     - The figures are corrected, and the distance calculation refuses a resistance in the wrong unit.
     - ``make test-repeater-distance``, whose bad input (an M4 resistance in ohm/um) must fail.
