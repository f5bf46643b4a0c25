P6: top clock tree against the banks
====================================

The banks' timing views give the clock tree paths inside a bank: at the slow
corner the earliest register is 217 ps and the latest 325 ps behind the bank's
clock pin. The tree builder balanced each bank by the latest path, so the
spine's registers came out about 60 ps after the banks' registers on average,
at both corners. Bank outputs then missed hold into the spine::

    u_bank0/clk (lsu_bank)                              5.5  125.1 ^
    u_bank0/lane_out_data[39] (lsu_bank)              177.8  302.9 v
    u_return.g_queue[0].g_slot[1].entry_q[39]$_DFF_P_/CLK     332.8 ^
    slack (VIOLATED)                                          -29.1   (fast)

Two ways were tried. The first took the banks off the tree and fed each from a
buffer on the tree net whose arrival let the bank's mean register arrival
(the mean of its view's earliest and latest path, 271 to 288 ps) meet the
spine's. The clock port is at the middle of the south edge, and the north
banks are 240 um away, so even a feed at the tree's root clocked them about
100 ps late. The second keeps the builder's tree and then delays each bank's
clock pin by ``BUFx4`` cells, one at a time, until the bank's registers are no
earlier than the spine's mean at the slow corner. It needed two cells a bank.

====================================== ============ ============ ============
Clock stage, hold ends before repair   Latest path  Banks off,   Delay cells
                                       balanced     own feeds    (kept)
====================================== ============ ============ ============
Spine mean arrival, slow (ps)          588          432          580 to 606
Bank registers against the mean (ps)   -52 to -66   -13 to +101  -8 to +15
Ends from a bank missing hold, slow    1,595        0            41
Ends from a bank missing hold, fast    2,753        0            38
Other ends missing hold, fast          1,511        1,385        1,806
====================================== ============ ============ ============

The spine's own tree is about 400 ps deep, because the die is 420 um high
with the clock port at one edge, and the 5% derates then leave every hold
check between far branches 20 to 40 ps short. With a hold margin of 10 ps the
top took about 7,000 hold buffers at the clock stage and as many again at
global route, where setup fell to -217 ps. The margin is now 2 ps at the
clock stage and 0 at global route.
