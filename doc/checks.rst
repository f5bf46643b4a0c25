Caldera-LSU project checks
==========================

Sign-off covers the testbench, timing of each level, layout and the physical
decks. Six short checks of the project cover what it does not: unknown
control outputs after reset, MBIST in netlist simulation, scan shift through
every chain, the setup margin at the SRAM pins, the SLVT share and timing of
the whole chip with the banks flat. Each check prints its progress, ends with
a line ``NAME PASS`` or ``NAME FAIL``, and exits non-zero when it fails or
cannot run.

Running the checks
------------------

Every check is a make target that takes ``BUILD`` (where synthesis and the
layout flow wrote their results) and ``BLOCK``. Results go to
``$(CHECK_BUILD)/<block>/``, which defaults to ``$(BUILD)/checks``.

Each check reads the latest result of a level. Where the layout flow has
written ``final/<block>.v`` and ``final/<block>.def``, the checks use those,
and the layout is timed with its own slow-corner SPEF from ``views/``.
Otherwise the simulations use the synthesized netlists, the scan check uses
``pnr/place.v`` and the layout checks use the latest DEF under ``pnr/``. A
final netlist is never a make prerequisite, so a check does not start the
layout flow again.

To check a final build that you must not write into, set ``CHECK_BUILD`` to
a folder of your own:

.. code-block:: sh

   F=/var/cache/caldera/work/pnr2/build_final
   C=/var/cache/caldera/work/checks2/final
   make check-xprop        BUILD=$F CHECK_BUILD=$C
   make check-mbist-gates  BUILD=$F CHECK_BUILD=$C
   make check-scan-shift   BUILD=$F CHECK_BUILD=$C BLOCK=lsu_bank
   make check-scan-shift   BUILD=$F CHECK_BUILD=$C BLOCK=caldera_lsu
   make check-macro-margin BUILD=$F CHECK_BUILD=$C BLOCK=lsu_bank
   make check-slvt         BUILD=$F CHECK_BUILD=$C BLOCK=lsu_bank
   make check-slvt         BUILD=$F CHECK_BUILD=$C BLOCK=caldera_lsu
   make check-flat-timing  BUILD=$F CHECK_BUILD=$C

The floorplan check (``check-lsu_bank`` and ``check-caldera_lsu``) belongs
to the layout flow. Its rule depends on ``pnr/place.odb``, and make would
write new stage sums into the build and could start placement again. Run it
in a folder of links to the build's ``pnr/place.*`` and ``views/`` files, and
tell make to leave the placement alone:

.. code-block:: sh

   P=/var/cache/caldera/work/checks2/floorplan_build
   for block in lsu_bank caldera_lsu; do
     mkdir -p $P/$block/pnr $P/$block/views
     ln -sf $F/$block/pnr/place.* $P/$block/pnr/
     ln -sf $F/$block/views/* $P/$block/views/
   done
   make check-lsu_bank check-caldera_lsu BUILD=$P \
     -o $P/lsu_bank/pnr/place.odb -o $P/caldera_lsu/pnr/place.odb

The simulations use the kit's RVT cell models, written once more for the LVT
and SLVT names at run time, with empty modules for taps and fillers, and the
SRAM model ``fakeram_256x64`` of the testbench folder. That model reads and
writes one word a cycle, keeps its read data while idle and spoils the array
on an unknown enable. It takes a stuck cell at run time, named by the end of
the instance path:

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
start, once on the RTL and once on the netlists (the top netlist with the
bank netlist for all four banks). Both clocks run at their functional
periods and every input is 0. Both resets are held low together for their
minimum length (40 ns, which is 40 cycles of ``clk`` and 8 of ``ring_clk``,
as the interface specification requires in Resets). For 300 cycles of
``clk`` after release, the testbench samples between edges and fails if any
of these outputs is unknown or floating:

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

``check-mbist-gates`` runs MBIST on the netlists as the ring master would.
After reset it reads ID, writes 1 to MBIST_CTRL, polls MBIST_CTRL until the
done bit is set, and reads MBIST_FAIL_LO, MBIST_FAIL_HI and MBIST_CYCLES
(see the interface specification, Register ring). The first run passes when
every fail flag is clear, MBIST_CTRL reads done and not failed, and
MBIST_CYCLES lies between 2,560 and 2,999. The second run gives macro 21
(``u_bank2/u_ram5/u_macro``) a stuck cell, and passes only when exactly fail
bit ``HI[5]`` and the failed bit of MBIST_CTRL are set. Set
``FAULT_INSTANCE`` and ``FAULT_MACRO`` to try another macro of the
Macro-to-BIST map.

This shows March C- on all 32 macros at full speed in the gates, and that
the fail flags follow the map. The March's coverage of coupling faults and
the IR drop of the mode are not checked here.

Scan shift check
----------------

``check-scan-shift`` works on the stitched netlist of the block. For the
top, the bank's own netlist is read with it, so that the bank chains are
followed through the bank. It first traces every chain backwards from
``scan_out[i]`` through flops, buffers and inverters to ``scan_in[i]``, and
fails when a chain is broken, starts at another input, is empty or holds
more than 300 flops. Where the flow's placement log holds its ``scan: chain
lengths`` line, the traced lengths must match it. Each ASAP7 scan flop
drives its chain from QN, so a chain inverts once for each flop and each
inverter on it. The trace records that parity for each chain.

The testbench then holds ``scan_en`` and ``scan_mode`` at 1 and the resets
inactive, clocks every clock port at 100 MHz, and shifts a pseudo-random
stream into every chain for the longest chain's length plus 64 cycles.
Every bit that leaves a filled chain must equal the bit that entered it
that many cycles earlier, inverted where the chain inverts.

The flip-flops are modelled here as edge-triggered processes with
nonblocking updates. The kit's flip-flop models update at once, so a clock
that passes more zero-delay buffers or a clock gate would see the new value
of its neighbour on the same edge.

The check proves that every chain is connected, within length, and shifts
through its clock gates. It says nothing about capture, lockup needs between
clocks with real skew, or fault coverage. Whether each bank's chains enter
and leave on its spine edge is judged by the floorplan check.

Macro margin check
------------------

``check-macro-margin`` runs ``scripts/check_macro_margin.tcl`` in OpenROAD on
the latest layout of the block (``final``, ``eco``, ``route``, ``clock`` or
``place``), or on its synthesized netlist without wires when no layout
exists. It reads the slow-corner Liberty and the functional SDC, takes wire
parasitics from the final layout's ``views/<block>_SS.spef`` (or from a SPEF
given as ``MARGIN_SPEF``, else from the placement), and propagates the
clocks once the tree is built. For every ``fakeram_256x64`` instance it
reports the worst setup slack of the paths that end at its inputs and of the
paths that start at it. A slack below 40 ps, or a macro with no constrained
path on either side, fails, with the full path printed. Run it on
``lsu_bank``, because at the top the macros sit inside the bank abstracts.

SLVT check
----------

``check-slvt`` counts the standard cells of the latest DEF of the block by
master name, leaving out taps, fillers, decaps, macros and banks, and fails
when more than 35% of them are SLVT.

Flat timing check
-----------------

Sign-off times the top against the bank's Liberty view, so no path inside a
bank is timed together with the top's clock tree. ``check-flat-timing``
closes that gap. It runs ``scripts/flat_timing.tcl`` once for each mode
(``func``, ``shift``, ``mbist``) and corner (SS, FF), one corner in each
session, because a session with several corners mixes their clock
latencies. Each session:

1. reads the kit's Liberty of the corner and ``fakeram_256x64``,
2. reads ``final/lsu_bank.v`` and ``final/caldera_lsu.v`` and links
   ``caldera_lsu``, so that each bank is its own netlist and not its view,
3. reads the top's SPEF from ``caldera_lsu/views`` and the bank's SPEF from
   ``lsu_bank/views`` once for each instance, with ``-path u_bank0`` to
   ``-path u_bank3``,
4. reads the mode's SDC from ``constraints/caldera_lsu`` with the clock tree
   marked as built, and propagates every clock,
5. reports the worst setup and hold slack and writes the five worst paths of
   each kind to ``<mode>_<corner>.rpt``.

The SRAM has a typical view only. Once it is loaded, the SDC derates its
cell delays by 10% on both sides.

A session fails on a negative slack, on a mode with no constrained path, on
any error, and when a driver with a load has no parasitics after all SPEFs
are read. Such drivers are counted by the level whose SPEF should hold them.
An output pin that drives no load has no wire in the layout. Those pins are
left out and counted in the log (119 in this build, which are unused sum
outputs of full adders and buffers whose output was left unconnected).

The port budgets in the SDC refer to the mean clock arrival of the
registers. Flat, that mean includes the bank registers, so the top's port
slacks can differ by a few picoseconds from those of sign-off.

The target ends with a table of the six sessions and writes the logs and
path reports to ``$(CHECK_BUILD)/caldera_lsu/flat/``. Set ``FLAT_MODES`` or
``FLAT_CORNERS`` to run fewer sessions, and ``CHECK_SDC`` to time another
SDC in their place. The layout tool runs each session in about 7 seconds
(see ``tools/``). The script holds OpenSTA commands only, and
``FLAT_STA="sta -no_splash -exit"`` runs it in OpenSTA, which took 4.4
minutes and 4.2 GB for one session.

A bank's hold slack can read 4 to 6 ps worse flat than when the bank is
timed alone, because the top's clock tree reaches the bank pins with its own
skew and slew. Keep that much hold margin in the bank.

Results
-------

These runs used the final build at
``/var/cache/caldera/work/pnr2/build_final``, with the checks at commit
``0e878ec``.

===================== ================================ ==========================
Check                 Input                            Result
===================== ================================ ==========================
check-xprop           RTL                              pass, every control output
                                                       known from 9 ns
check-xprop           final netlists                   pass, known from 14 ns
check-mbist-gates     final netlists                   pass, 2,564 cycles, fault
                                                       in macro 21 gives exactly
                                                       HI[5] (``0020``)
check-scan-shift      bank final netlist               pass, 16 chains of 285 and
                                                       286 flops
check-scan-shift      top and bank final netlists      pass, 104 chains, 64 bank
                                                       chains of 285 and 286, 40
                                                       spine chains of 107 to 264
check-macro-margin    bank final DEF, SS SPEF,         pass, 137.8 ps in
                      propagated clocks                (``u_ram5``), 226.5 ps out
                                                       (``u_ram0``)
check-slvt            bank final DEF                   pass, 16.2% of 20,310
check-slvt            top final DEF                    pass, 4.5% of 46,500
check-flat-timing     final netlists and SPEFs         pass, see below
check-lsu_bank        bank ``pnr/place.def``           pass, 36 checks
check-caldera_lsu     top ``pnr/place.def``            pass, 66 checks
===================== ================================ ==========================

Flat timing gave these worst slacks:

====== ====== ========== =========
Mode   Corner Setup (ps) Hold (ps)
====== ====== ========== =========
func   SS     24.8       21.2
func   FF     153.8      6.6
shift  SS     7,339.9    21.2
shift  FF     7,617.2    6.6
mbist  SS     24.8       21.2
mbist  FF     153.8      6.6
====== ====== ========== =========

The worst setup path in ``func`` and ``mbist`` runs from the input
``rast_issue_cover[1]`` to ``u_raster_port.rast_issue_ready``. The worst
hold path at FF lies inside ``u_bank3``, from
``u_pipe.lane_out_data[106]`` to the scan input of ``u_flags.flags[121]``.
Sign-off of the bank alone read 7.0 ps of hold at FF, so the flat figure is
0.4 ps worse. OpenSTA gave the same hold and 25.9 ps of setup in ``func`` at
SS.

The floorplan check runs on the placement (``check-<block>``) and on the
final DEF (``check-routed-<block>``), and ``make signoff`` runs both. It reads
each routed wire through a wire decoder, layer by layer. A copy of the final
bank DEF with one signal wire moved from M6 to M7 fails its wire-layer item.

Each check was also seen to fail on a bad input:

- MBIST: a stuck cell in macro 21 with no fail expected, and with macro 20
  expected (wrong flag).
- Scan shift: ``tests/cases/scan_small_tied_gate.v``, a copy of
  ``tests/cases/scan_small.v`` whose clock gate has its test enable tied low.
  The good case passes.
- Macro margin: the bank final layout with ``CHECK_MARGIN_PS=150``
  (``u_ram5`` at 137.8 ps fails), and the top, which holds no macro.
- SLVT: ``tests/cases/slvt_heavy.def``, with 40% SLVT cells.
- Flat timing: ``CHECK_SDC=tests/cases/flat_tight.sdc``, which adds setup
  uncertainty (``func`` at SS fails with -45.2 ps), a bank SPEF with its
  first 20 nets removed (20 drivers without parasitics in each bank), and a
  missing bank SPEF (a read error).
