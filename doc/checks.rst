Caldera-LSU project checks
==========================

Sign-off covers the testbench, timing, layout and the physical decks. Five
short checks of the project cover what it does not: unknown control outputs
after reset, MBIST in netlist simulation, scan shift through every chain, the
setup margin at the SRAM pins and the SLVT share. Each check prints its
progress, ends with a line ``NAME PASS`` or ``NAME FAIL``, and exits non-zero
when it fails or cannot run.

Running the checks
------------------

Every check is a make target that takes ``BUILD`` (where synthesis and the
layout flow wrote their results) and ``BLOCK``. Results go to
``$(CHECK_BUILD)/<block>/``, which defaults to ``$(BUILD)/checks``. Set
``CHECK_BUILD`` when ``BUILD`` is a layout folder that you must not write
into.

.. code-block:: sh

   make check-xprop        BUILD=build
   make check-mbist-gates  BUILD=build
   make check-scan-shift   BUILD=build BLOCK=lsu_bank
   make check-macro-margin BUILD=build BLOCK=lsu_bank
   make check-slvt         BUILD=build BLOCK=caldera_lsu

The simulations use the kit's RVT cell models, written once more for the LVT
and SLVT names at run time, and the SRAM model ``fakeram_256x64`` of the
testbench folder. That model reads and writes one word a cycle, keeps its
read data while idle and spoils the array on an unknown enable. It takes a
stuck cell at run time, named by the end of the instance path:

============================== ============================================
Plusarg                        Meaning
============================== ============================================
``+stuck_macro=PATH``          instance path, e.g. ``u_bank2/u_ram5/u_macro``
``+stuck_word=N``              word address of the cell (default 90)
``+stuck_bit=N``               bit of the cell (default 17)
``+stuck_value=V``             value that the cell holds (default 1)
============================== ============================================

Reset check
-----------

``check-xprop`` simulates ``caldera_lsu`` in four states from an unknown
start, once on the RTL and once on the synthesized netlists (the top netlist
with the bank netlist for all four banks). Both clocks run at their
functional periods and every input is 0. Both resets are held low together
for their minimum length (40 ns, which is 40 cycles of ``clk`` and 8 of
``ring_clk``, as the interface specification requires in Resets). For 300
cycles of ``clk`` after release, the testbench samples between edges and
fails if any of these outputs is unknown or floating:

- ``req_ready``, ``rast_issue_ready`` and ``tile_cmd_ready``
- ``ret_valid``, ``rast_ticket_valid`` and ``tile_rsp_valid``
- ``ret_status``
- ``ring_out_valid``, sampled on ``ring_clk``

It proves that the minimum reset clears every register behind a control
output in both domains, on the gates as well as on the RTL. It does not
test a reset of one domain alone, a reset in mid-traffic or a random start,
which the top-level testbench covers, and it does not judge data outputs.

MBIST check
-----------

``check-mbist-gates`` runs MBIST on the synthesized netlists as the ring
master would. After reset it reads ID, writes 1 to MBIST_CTRL, polls
MBIST_CTRL until the done bit is set, and reads MBIST_FAIL_LO, MBIST_FAIL_HI
and MBIST_CYCLES (see the interface specification, Register ring). The first
run passes when every fail flag is clear, MBIST_CTRL reads done and not
failed, and MBIST_CYCLES lies between 2,560 and 2,999. The second run gives
macro 21 (``u_bank2/u_ram5/u_macro``) a stuck cell, and passes only when
exactly fail bit ``HI[5]`` and the failed bit of MBIST_CTRL are set. Set
``FAULT_INSTANCE`` and ``FAULT_MACRO`` to try another macro of the
Macro-to-BIST map.

This shows March C- on all 32 macros at full speed in the gates, and that
the fail flags follow the map. The March's coverage of coupling faults and
the IR drop of the mode are not checked here.

Scan shift check
----------------

``check-scan-shift`` works on the netlist that the layout flow writes after
stitching (``pnr/place.v``). For the top, the bank's own netlist is read with
it, so that the bank chains are followed through the bank. It first traces
every chain backwards from ``scan_out[i]`` through flops, buffers and
inverters to ``scan_in[i]``, and fails when a chain is broken, starts at
another input, is empty or holds more than 300 flops. Where the flow's
placement log holds its ``scan: chain lengths`` line, the traced lengths must
match it. Each ASAP7 scan flop drives its chain from QN, so a chain inverts
once for each flop and each inverter on it. The trace records that parity
for each chain.

The testbench then holds ``scan_en`` and ``scan_mode`` at 1 and the resets
inactive, clocks every clock port at 100 MHz, and shifts a pseudo-random
stream into every chain for the longest chain's length plus 64 cycles. Every bit that leaves
a filled chain must equal the bit that entered it that many cycles earlier,
inverted where the chain inverts.

The flip-flops are modelled here as edge-triggered processes with
nonblocking updates. The kit's flip-flop models update at once, so a clock
that passes more zero-delay buffers or a clock gate would see the new value
of its neighbour on the same edge.

The check proves that every chain is connected, within length, and shifts
through its clock gates. It says nothing about capture, lockup needs between
clocks with real skew, or fault coverage.

Macro margin check
------------------

``check-macro-margin`` runs ``scripts/check_macro_margin.tcl`` in OpenROAD on
the latest layout of the block (``eco``, ``route``, ``clock`` or ``place``),
or on its synthesized netlist without wires when no layout exists. It reads
the slow-corner Liberty, the functional SDC and placement-estimated
parasitics (or a SPEF given as ``MARGIN_SPEF``), propagates the clocks once
the tree is built, and reports the worst setup slack of paths that end at a
``fakeram_256x64`` input and of paths that start at one. Either below 40 ps
fails, with the full path printed. Run it on ``lsu_bank``: at the top, the
macros sit inside the bank abstracts and the check stops with no macro to
judge.

SLVT check
----------

``check-slvt`` counts the standard cells of the latest placed DEF of the
block by master name, leaving out taps, fillers, decaps, macros and banks,
and fails when more than 35% of them are SLVT.

Results
-------

These runs used the netlists and layouts that existed when the checks were
written. The bank and top layouts came from an earlier synthesis than the
netlists that were simulated.

===================== ================================ ==========================
Check                 Input                            Result
===================== ================================ ==========================
check-xprop           RTL                              fail, ``ret_status``
                                                       unknown for all 300 cycles
check-xprop           synthesized netlists             fail, ``ret_status``
check-mbist-gates     synthesized netlists             pass, 2,564 cycles, fault
                                                       in macro 21 gives HI[5]
check-scan-shift      bank after placement             fail, chains 5, 6, 7, 13
                                                       and 15 (16 traced, 271 to
                                                       272 flops)
check-scan-shift      top after placement              fail, spine chains of 325
                                                       flops, and the bank chains
                                                       above
check-macro-margin    bank after ECO, propagated       pass, 212.2 ps in, 228.0
                      clocks, estimated wires          ps out
check-slvt            bank after ECO                   pass, 15.4%
check-slvt            top after placement              pass, 7.1%
===================== ================================ ==========================

``ret_status`` is loaded only with a return and has no reset, so it stays
unknown until the first return. With a reset added to it in a scratch copy
of the RTL, both the RTL and the netlist run passed, with every control
output known within 9 cycles (RTL) and 14 cycles (netlist) of reset.

The failing bank chains each hold flops clocked by clock gates that the
earlier synthesis inferred (``clockgate$_N``), whose test enable is tied
low. Those flops stop during shift. The chains with no such flop passed.
The current synthesis infers no clock gates, so the bank must be laid out
again before this check can pass.

Each check was also seen to fail on a bad input:

- MBIST: a stuck cell in macro 21 with no fail expected, and with macro 20
  expected (wrong flag).
- Scan shift: ``tests/cases/scan_small_tied_gate.v``, a copy of
  ``tests/cases/scan_small.v`` whose clock gate has its test enable tied low.
  The good case passes.
- Macro margin: the bank netlist with a margin of 350 ps, and the top, which
  holds no macro.
- SLVT: ``tests/cases/slvt_heavy.def``, with 40% SLVT cells.
