P5: bank to GDS
===============

With the lane clock-gate enables registered in the RTL, the bank met timing
through every stage. The ECO found timing met and handed on the routed
database, and the detailed route ended with no violation. The first
sign-off run of slack, electrical, clocks, placement and routing failed only
on port buffers::

    fail port_buffers: 16 ports meet logic with no buffer or pad between:
        bist_ce, bist_clear, bist_flush, lane_in_valid, lane_out_credit and 11 more
    figures: setup_slack_ns=0.011852 hold_slack_ns=0.008023

The placement now puts a buffer on every port before it repairs the design.
The buffers cost the input ports about 15 ps, and sign-off then read the
order ports 1.6 ps short::

    fail setup/func/SS: -0.001569 ns (at least 0), order_issue_addr[0] to
        u_interlock.issue_addr[0]$_DFF_P_/D; 2 of 9988 endpoints miss

These paths run from the port through its buffer and three or four hold
buffers to the pin register. The port budget counts from the mean clock
arrival, and the 5% derates on a 300 ps tree take about 30 ps of the 250 ps
share on each such path, while the fast corner asks for the hold buffers,
which cost twice their fast delay at the slow corner. A setup margin of 10 ps
from the clock tree on and a hold margin of 5 ps in place of 10 ps did not
move them, and the ECO, with every placed cell locked, found no move on them.
Later repairs leave the port buffers as they are, and the default port
buffer was a slow ``BUFx2`` (52 ps at the slow corner on these paths). The
ports now get ``BUFx4_ASAP7_75t_L``.

======================== ========== ========== ========== ========== ==========
Figure                   Enables    Port       Setup      Hold       Fast port
                         registered buffers    margin 10  margin 5   buffers
======================== ========== ========== ========== ========== ==========
Global route WNS (ps)    +3.2       +0.1       +0.7       -27.1      +7.3
Routed WNS (ps)          +16.2      +1.8       -4.8       -3.3       +13.5
Routed hold WNS (ps)     +8.2       +8.6       +9.6       +8.0       +6.6
Router violations        0          0          0          0          0
Cell area (um2)          9,251      9,301      9,286      9,259      9,176
Sign-off setup (ns)      +0.0119    -0.0016               -0.0060    +0.0172
Sign-off hold (ns)       +0.0080                          +0.0073    +0.0070
Sign-off port buffers    fail       pass                  pass       pass
======================== ========== ========== ========== ========== ==========

With the fast port buffers, slack, electrical, clocks, placement and routing
all passed at sign-off, with 17.2 ps of setup and 7.0 ps of hold. Not yet
checked on this layout: drc, lvs, power and IR drop, which are left to the
full sign-off.
