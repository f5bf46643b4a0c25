P8: first whole sign-off of both levels
=======================================

The final build of run P7 was judged by a whole sign-off run at each level,
the bank first.

The bank passed every check but ``record``, which needs the run's figures in
``runs/signoff.csv``, so the run was repeated with ``--record``::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS lsu_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top failed on three classes, and every other group that finished passed
(slack, IR, routing, LVS, equivalence, gate simulation, coverage among them)::

    fail unlisted/func: 30 crossings with no [[crossing]] entry: core_rst_n (clk) to u_reg_ring.u_core_reset_sync.meta_q (ring_clk), ...
    fail slew/func/SS: 9 pins over; worst u_bank1/scan_mode 1.029 ns (at most 0.32), u_bank0/scan_mode 1.027 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[103]

The crossings are the ring node's handshake, its fields and the two reset
synchronizers, which the configuration had not yet listed. They are now listed
with their reasons. The slew misses were all on the ``scan_mode`` net, which
the flow holds by case analysis and so never buffers, and which ran across the
die to a pin of every bank that reads nothing. The bank lost that port. The
top's placement now buffers every input that ``buffer_ports`` leaves alone,
which also covers ``scan_in[103]``, whose chain was stitched to a flip-flop
with no buffer. The run was stopped after these findings, before its DRC and
mutant checks had finished.

The rebuilt bank then missed by 3.6 ps on ``lane_out_data`` and
``order_release_addr``. The spine's estimate on those port groups leaves it
over 400 ps (Bank port budgets), so the bank was given 20 ps more on both.

============================== ============== ============== ==============
Figure                         P7 bank        P8 bank        P8 top
============================== ============== ============== ==============
Flow setup after routing (ps)  +13.5          +22.2          +15.8
Flow hold after routing (ps)   +6.6           +3.3           +5.3
Sign-off setup / hold (ps)     +17.2 / +7.0   +24.5 / +3.3   +10.3 / +8.0
Unbuffered ports at the top    1                             0
Slew misses at the top         9                             0
============================== ============== ============== ==============
