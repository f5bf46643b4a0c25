P1: first placement of both levels
==================================

The first full-size netlists (lsu_bank 15,587 cells with 4,346 flip-flops,
caldera_lsu 23,857 cells with 10,183 flip-flops and the banks as black boxes)
were placed at the slow corner in func mode, with scan flip-flops swapped in
and the RTL's clock gates present. The bank was taken on through the clock
tree and detailed routing to see what the later stages do to it.

============================ ============= ============== ====================
Figure                       lsu_bank      caldera_lsu    Where
============================ ============= ============== ====================
Outline (um)                 84.9 x 186    209.8 x 420    floorplan
Utilization                  55.3%         78.9%          placement
WNS / TNS after placement    +21.3 / 0     -61.5 / -254   placement, SS
WNS / TNS after the tree     -56.4 / -219                 clock stage, SS
SLVT share                   9.9%          7.1%           placement
Router violations            0                            bank, detailed route
============================ ============= ============== ====================

The bank's worst placed path ran from the registered release address through
the head and count tables to the replay select, with 21 ps to spare. After the
clock tree it became a port path: ``lane_in_valid`` went straight into the
enables of the input buffer's clock gates, and those gates are clocked about
170 ps before the registers whose mean arrival the port budget counts from.
The fix went into the RTL: every clock-gate enable of the buffer now comes
from registered state.

At the top the worst paths were ``u_bank3`` to the ``rast_issue_ready``
register (-61.5 ps, across the die to the west end of the north band),
return assembly to the tile response queue (-26 ps) and, in an earlier
placement, the ``tile_rsp_ready`` input fanning out into the shift register
of the response queue (-146 ps). All three were taken into the RTL: the issue
credits and the tile response push are registered once, and
``tile_rsp_ready`` now reaches only the load enable of an output register.

The top's 32 spine chains came out at 325 flip-flops each, over the limit of
300, so the spine gets 40 chains and the top's scan ports grow to 104. The
bank's ECO stage made timing worse (-51.4 ps after its repair against +14.2 ps
before it) and was reworked before being used again.

Not checked in this run: hold at the fast corner, IR drop, and the top's
global route.
