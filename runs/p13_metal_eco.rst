P13: START_IGNORED made in the metal layers alone
==================================================

The Caldera-LSU interface specification (Ring registers, MBIST_CTRL) gains
read bit 3, START_IGNORED: set by a start written while MBIST runs, cleared
by a start that is taken and by the core reset. The RTL of the ring node
(``rtl/spine/reg_ring.sv``) has one new register, ``start_ignored_q``, loaded
with ``mbist_running`` on each ``mbist_start`` and cleared by ``rst_n``, and
its read of MBIST_CTRL gains the bit. The bank is unchanged.

The top's layout is not rebuilt. The metal-only ECO stage
(``flow/common/metal_eco.tcl``, with the change in
``flow/caldera_lsu/eco_start_ignored.tcl``) reads the routed release 1.1 top,
maps the difference onto five spare cells of one cluster, routes only the
nets whose pins changed and stops on any added, removed, moved or resized
cell, on a router marker, or on slack under the flow's ECO margins. ``make
signoff`` rebuilds the release 1.1 base from that release's own commit
(``flow/eco.mk``) and runs the stage on it; ``make check-release-base`` holds
the rebuilt base and this build's bank to the release run's checksums.

The figures below come from a build of the RTL, flow and configuration of
commit ``599dc7f`` in a build folder of its own, and from a sign-off run of
the top on that build (``signoff run signoff/caldera_lsu.toml -j 8``). The
folder started with copies of the release 1.1 build's bank and base; ``make
synth handoff`` synthesized both levels again, laid the base out again from
synthesis on (its stage sums hold the base's own path), found this build's
bank stages unchanged, and ran the ECO. This is not the release run of
release 1.1.1, which has not been made.

Base
----

``make check-release-base`` on that build::

    release files: base/build/lsu_bank/final/lsu_bank.gds: same bytes as the release's lsu_bank/final/lsu_bank.gds
    release files: base/build/lsu_bank/views/lsu_bank.lef: same bytes as the release's lsu_bank/views/lsu_bank.lef
    release files: base/build/caldera_lsu/final/caldera_lsu.def: same bytes as the release's caldera_lsu/final/caldera_lsu.def
    release files: base/build/caldera_lsu/final/caldera_lsu.gds: same bytes as the release's caldera_lsu/final/caldera_lsu.gds
    release files: base/build/caldera_lsu/final/caldera_lsu.v: same bytes as the release's caldera_lsu/final/caldera_lsu.v
    ...
    RELEASE FILES PASS: 15 files

The other ten files are this build's bank: GDS, abstract, DEF, netlist and
the Liberty views and SPEF of all three corners, each the same bytes as
release 1.1's. The check fails on a checksum file with one digit changed
(``tests/cases/release_1_1_wrong.sha256``, the top's release fault
``release_base_checksum``).

Mapping onto spares
-------------------

The stage compares the resynthesized netlist with the base, finds
``u_reg_ring.start_ignored_q`` as the one new register, prints its next-state
logic and that of ``read_data_q[3]``, and finds in the base the nets that the
change joins: ``mbist_start`` inverted (the flip-flops have ``QN`` alone),
``mbist_running`` through its existing inverter, the ring node's ``rst_n``,
the select of MBIST_CTRL and the read data bit 3 of the other core registers.
Cluster 20 is the nearest (125.3 um in all from its centre to the six cells
that the fix joins; cluster 18 150.7 um, cluster 21 175.6 um).

===================== ==================== ==========================================
Spare cell            Cell                 Function and distances
===================== ==================== ==========================================
``spare_20_sdff_0``   SDFHx1_ASAP7_75t_R   ``start_ignored_q``; CLK on leaf
                                           ``clknet_leaf_78``, 14.2 um from its
                                           buffer; SE and SI stay tied low
``spare_20_oai21_0``  OAI21x1_ASAP7_75t_R  clear term, ``~rst_n | mbist_start &
                                           ~mbist_running``; inputs 18.2, 19.8 and
                                           15.5 um from their drivers
``spare_20_aoi21_0``  AOI21x1_ASAP7_75t_R  next state of ``start_ignored_q``; 18.6
                                           um from ``mbist_start``, 1.6 and 0.4 um
                                           from the cluster's own cells
``spare_20_inv_0``    INVx2_ASAP7_75t_R    ``start_ignored_q`` from ``QN``, 1.0 um
``spare_20_ao22_0``   AO22x1_ASAP7_75t_R   read data bit 3 with MBIST_CTRL bit 3
                                           added; 20.8 and 25.9 um from its
                                           drivers, 26.9 um to its load
===================== ==================== ==========================================

The clock leaf was chosen as the nearest of the eight leaves of the ring
node's area (13.8 um to its nearest sink; the next 16.6 um). The new
flip-flop stays off the scan chains: joining one would need a chain's link
cut and rerouted through the spare's SI and QN, which changes the chain
order that the hand-off and the scan check give. Its five cells' pins carry
about 40 stuck-at faults that scan cannot then control or observe; no ATPG
was run to count the loss exactly.

Nets
----

Thirteen nets changed pins: ``_10343_`` (``mbist_start`` inverted),
``_22123_`` (``mbist_running``), ``_22124_`` (MBIST_CTRL select), ``_22151_``
(read data bit 3 of the other registers), ``net10339`` (``rst_n``), the leaf
``clknet_leaf_78_spine_clock_tap_0_out``, the cluster's tie nets
``spare_20_low`` and ``spare_20_high``, and the new nets
``eco_start_ignored_next``, ``eco_start_ignored_clear``,
``eco_start_ignored_qn``, ``eco_start_ignored_q`` and ``eco_read_data_3``.
The router redrew 18 nets: those 13 and five untouched neighbours
(``_10294_``, ``_15516_``, ``_21970_``, ``_22255_``, ``net15620``) that had to
make way. It left no marker.

Frozen check
------------

The top's sign-off configuration starts ``[frozen]`` from the rebuilt routed
release 1.1 top and keeps ``base_layers``, ``placement``, ``pins``,
``pin_order`` and ``outline``. It needed no ``except``.

The check passed its five items with these figures: 0 cells added, 0
removed, 0 resized, 0 moved, and 18 nets rerouted, the same 18 that the
stage counted.

Timing
------

The stage's own timing (both corners in one session) and ``make
metal-eco-timing-caldera_lsu`` (each mode with its own constraints, both
corners) gave the same worst slacks on the base and on the ECO'd layout in
every mode: func and mbist setup 10.8 ps at SS and hold 8.2 ps at FF, shift
setup 7,299.9 ps and hold 8.2 ps. The worst paths lie elsewhere. The paths
through the used cells keep 389.7 ps of setup at SS (into
``read_data_q[3]``), 461.1 ps into the new flip-flop, and 37.0 ps of hold at
FF on its own loop.

Sign-off of the top
-------------------

The top's sign-off run on that build passed 29 checks, among them
``frozen``, ``equiv`` and ``rtl`` on the ECO'd netlist with ``files.synth``
the top resynthesized from the changed RTL, ``slack`` (54 of 54),
``clocks``, ``constrained``, ``sdc``, ``lvs``, ``drc``, ``gatesim``,
``coverage`` (100% lines and branches), ``mutants`` (30 of 30, control 19 of
20) and ``record`` (21 of 21), and ended ``SIGNOFF FAIL`` on ``levels``
alone::

    fail lsu_bank: build/signoff/lsu_bank/report.json says PASS, but changed since: rtl/spine/reg_ring.sv

The bank's report in that build was a copy of the release 1.1 run's, made
before the ring node's RTL changed, and the bank's inputs name every RTL
file. The bank's sign-off was then run on the same build (``SIGNOFF PASS
lsu_bank: 28 passed``, ``lock`` not applicable outside the project's
checkout, figures equal to release 1.1's but for the bench's MBIST done),
and ``signoff run signoff/caldera_lsu.toml --only levels`` passed (1 of 1).
The top's whole run was not repeated on this build, so no single run of the
top ended ``SIGNOFF PASS`` on this change here. The release run of release
1.1.1 (commit ``836a0ff``, the run record Release 1.1.1) was that run: there
the top's sign-off passed whole (31 checks, ``frozen`` and ``levels``
among them) on a layout whose DEF and GDS are the same bytes as this
build's.

The one surviving mutant is the one that release 1.1 also kept (survivor
107, the reset of ``order_ticket_valid`` in a bank's interlock, equivalent
under the specified minimum core reset; testbench guide, Mutants). No mutant
of the new logic survived.

============================================ ============== ==============
Figure (top)                                 Release 1.1    After the ECO
============================================ ============== ==============
Setup / hold, worst of all modes (ps)        +7.4 / +6.9    +5.0 / +6.9
Power, functional / MBIST (mW)               245.42 /       245.42 /
                                             216.19         216.19
Static IR drop, functional / MBIST (%)       1.424 / 1.322  1.424 / 1.322
Placed cells without decap, tap and filler   35,203         35,203
Wire length (um)                             697,634        697,762
Bench: MBIST done seen over the ring (ns)    2,872          2,922
============================================ ============== ==============

The MBIST figures come from the MBIST-mode configuration, run on the same
build with the bank's MBIST run of release 1.1 (its files are unchanged).
The setup slack fell by 2.5 ps on every input path alike, not on the ECO's
nets: the sign-off timer counts input budgets from a reference register at
the mean clock arrival, and with the new flip-flop clocked it took
``u_return.g_ret[2].lane_data_q[59]`` in place of
``u_return.g_queue[3].g_slot[2].entry_q[115]``. The worst path is still
``rast_release_valid`` into ``u_raster_port.release_quad_q[2]``. Input hold
at FF rose by 0.35 ps the same way (``req_data[53]``, 12.5 to 12.9 ps).

The bench's MBIST done, seen over the ring, comes 50 ns later, since the
``mbist`` run's ring accesses during its first March changed with the new
checks; the March itself still takes 2,564 cycles (``bench_mbist_cycles``). All changed figures lie within the record check's
bounds, so ``runs/signoff.csv`` was not recorded again.

Project checks
--------------

On the same build the other project checks of ``make signoff`` that read the
top passed: ``check-xprop`` (RTL and netlists), ``check-mbist-gates`` (clean,
and the stuck cell of macro 21 setting only its flag), ``check-scan-shift``
of the top (the chains as in release 1.1, the new flip-flop on none),
``check-caldera_lsu`` on the base's placement, ``check-routed-caldera_lsu``
with the five used spares listed, ``check-slvt``, ``report-port-paths``,
``report-cells``, ``report-decap``, ``report-clock`` (spine mean 320.7 ps at
SS, as in release 1.1) and ``check-handoff-docs``.

Flat timing
-----------

``make check-flat-timing`` on that build passed in all three modes at SS and
FF, with 0 unclocked register pins and 203 tied spare clock pins (204 in
release 1.1; the used flip-flop is now clocked):

====== ====== ================== =================
Mode   Corner Setup (ps), 1.1    Setup (ps), ECO
====== ====== ================== =================
func   SS     6.8                5.2
func   FF     149.2              148.9
shift  SS     7,308.9            7,309.9
shift  FF     7,576.0            7,589.1
mbist  SS     6.8                5.2
mbist  FF     149.2              148.9
====== ====== ================== =================

Hold stayed at 20.4 ps at SS and 6.4 ps at FF in every mode, and the ring
chain's scan ports hold by 20.1 ps (in) and 65.9 ps (out) at FF in shift
mode, as in release 1.1. The flat setup at SS fell by 1.6 ps; its worst
path was not compared with release 1.1's here.

