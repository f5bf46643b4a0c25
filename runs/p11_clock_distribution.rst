P11: clock distribution of both levels
======================================

Run P9 put the spine's registers 555 ps behind the top's clock pin at the slow
corner. The pin was at the middle of the south edge, 200 um from the spine's
centre and 400 um from its north end, and the tree builder started its tree
there. Every path inside the spine therefore parted deep in a tree of up to
eleven levels, and the 5% derates on the part that launch and capture do not
share left thousands of hold checks a few picoseconds short. The port budgets
count from the mean arrival, so the derate on the whole insertion delay also
came off the input paths' hold. The repair then padded these ends, and every
end that met hold narrowly as well (``RSZ-9495``), with 11,809 buffers.

The bank's registers were 277 to 349 ps behind its clock pin, through seven
levels of RVT ``BUFx12f`` at about 50 ps each. Its pin at mid-height on the
spine edge is not the cause, since no register lies more than 93 um above or
below it. The depth came from the buffers' speed and from clock gates whose
registers lie on both sides of a macro column.

Changes
-------

- The top's clock pin moved to the west edge, into the channel between the
  west banks, 85.6 um from the spine's edge. An entry buffer stands where the
  trunk meets the spine, and a tap at the spine's centre.
- Every clock buffer of both levels is LVT.
- The tree builder may copy clock gates and place the copies among their
  registers. The top's layout holds 298 gates against 53 in its netlist, and
  a bank's 302 against 270. In the spine the 53 gates
  of the netlist each gate 128 to 560 registers spread over about 100 um.
- Each bank's clock pin is fed from the trunk through a buffer of its own.
- Hold is repaired only at ends that miss the margin (``-hold_missed_only``),
  and the top gained an ECO stage with a hold margin of 8 ps.
- Stitching removes the old drivers of ``scan_out``.

The figures were measured on the final layouts with their own extraction of
each corner by ``scripts/clock_figures.tcl``, P9 on the build of its clean
sign-off and P11 on the layout built from commit 6f5968a. Arrivals are late
arrivals, derates included, from the clock pin with the constraints' driving
cell. Cells are counted without taps and fill.

========================================= ============ ============
Figure                                    P9           P11
========================================= ============ ============
Spine registers behind ``clk``, SS (ps)   543 to 567   324 to 342
Spine registers behind ``clk``, FF (ps)   289 to 305   185 to 201
Spine mean, SS / FF (ps)                  555 / 296    333 / 194
Bank pins, SS (ps)                        289 to 307   143 to 148
Bank registers against the spine's mean,  -15 to +2    -1 to +4
SS (ps)
Same at FF (ps)                           0 to +12     +5 to +8
Bank registers behind its pin, SS (ps)    277 to 349   189 to 217
Bank registers behind its pin, FF (ps)    144 to 187   111 to 158
Bank clock buffers / clock gates          622 / 270    190 / 302
Top clock buffers / clock gates           561 / 53     405 / 298
Bank hold buffers                         2,631        1,011
Top hold buffers                          11,809       2,485
Bank cells                                21,048       18,975
Top cells                                 44,766       35,185
Placed cells in all                       128,958      111,085
Bank setup / hold at sign-off (ps)        +24.5 / +3.3 +46.7 / +5.0
Top setup / hold at sign-off (ps)         +10.3 / +8.0 +23.4 / +2.5
TNS at both levels                        0            0
========================================= ============ ============

The bank's latest clock pins of P11 (up to 273 ps at SS) are the eight
macros', which hang on ``BUFx4`` cells beside them; the registers end at
217 ps. The sign-off figures of P11 come from the command's slack and
electrical checks alone (``--only slack,electrical``); the whole sign-off of
the same flow is recorded in ``runs/signoff.csv``.

A tree of eight taps at fixed heights along the spine was built first. With
the gates' trees built by one call of the tree builder and the tap trees by a
second, the builder balanced each tap net on its own, and the taps' trees came
out between 48 and 218 ps deep (``Latency 47.6 - 47.8`` against ``Latency
208.8 - 217.9``), because the large gated groups fell on some taps only. Taps
at fixed heights would need every gate copied once per tap by the script.
The builder's own tree below one centre tap, with its copies, was kept.

Before the gate copies, with the pin in the channel and the builder's tree
from the centre, the spine's mean was 385 ps at SS and the top still took
about 9,500 hold buffers, 7,000 of them padding (``RSZ-9495: 4140 endpoints
meet hold too narrowly``). The first sign-off of the copies with the ECO hold
margin at 2 ps missed hold by 4.4 ps on 30 scan shift paths between gate
copies (``u_return.g_gather[0].gather_q[84]`` to
``u_return.g_queue[1].g_slot[0].entry_q[67]/SI``), which the flow's
extraction read 6.6 ps better; the ECO margin is now 8 ps.

A review of this layout (Caldera-LSU design review, Clock distribution
review) found that the entry and tap nets carried their buffers' names, so
the sign-off timer took the nets' SPEF nodes for the buffers' pins
(``STA-1652``) and timed both nets with pin loads alone (11.3 and 6.7 fF
against 29.8 and 27.4 fF). Its clock arrivals were then 50 ps early at SS and
31 ps early at FF, and its ``parasitics`` check failed. Timed again with the
two nets renamed, the layout kept positive slack everywhere (worst hold
+5.0 ps at FF, on a scan path in a bank), and the flow now names the nets
apart. The sign-off figures in the table above are those of the misread
layout. The whole sign-off of the renamed layout is the release run.

Not run on this layout by this record: power, IR, DRC and LVS, which the
whole sign-off covers.
