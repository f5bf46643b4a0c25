Bank port budgets
=================

Every port of ``lsu_bank`` is registered at its pin inside the bank, and the
spine may use the bank's outputs without a register of its own (Caldera-LSU
implementation plan, Bank link). A path across the bank boundary therefore
runs between a spine register and a bank pin register, and the clock cycle
is split between the two sides. The bank is hardened first, so its
constraints give it a small, fixed share, and the spine gets the rest. One
layout is signed off at two speed grades, 1.0 GHz (1,000 ps) and 1.1 GHz
(909 ps), and each grade has its own mode files. The split in this document
is what you find in the bank's constraints as port delays.

Split of the cycle
------------------

The setup uncertainty (30 ps) is taken once per path, which leaves 970 ps to
share at 1.0 GHz and 879 ps at 1.1 GHz. Budgets count from the mean clock
arrival at the registers, so clock latency is left out on both sides.

On an input, the bank's share holds the port buffer, the wire to the pin
register, room for up to four hold buffers, the write select of the
four-entry input buffer and the register's setup time. That comes to about
190 ps at the slow corner, and the bank gets 250 ps. On an output, the
bank's share holds the clock-to-output time, the inverter behind a QN-only
flip-flop, the port buffer and the wire to the pin, about 110 ps. The bank
gets 200 ps.

The spine's share is the port delay in the bank's constraints, which is the
period less the uncertainty and the bank's share. At 1.0 GHz that gives
720 ps on inputs and 770 ps on outputs, except where the routed bank needed
more. The lane and order outputs give the bank 220 ps and the order inputs
270 ps, because the routed bank missed its 200 ps on ``lane_out_data`` and
its 250 ps on ``order_release_addr`` by a few picoseconds, while the spine's
estimate on these groups leaves it more than 330 ps to spare at either
grade.

At 1.1 GHz the bank keeps the same share in picoseconds, because the work at
its pins does not shrink with the period. The spine gives up the whole
91 ps, and the largest spine estimate (430 ps, on the lane inputs) still
leaves 199 ps of its 629 ps budget. Scan shift mode has one mode file for
both grades, and in it the bank's ports keep their 1.0 GHz budgets.

Flat timing of both levels checks the split. The spine's need for each
group is estimated below from the pipeline (Caldera-LSU implementation plan,
Pipeline) and from the floorplan distances, with a repeated wire on M4 to M6
taken at 35 ps per 100 um and a logic level at 25 ps at the slow corner.
These are first estimates, and the top-level global route replaces them.

===================== ===== ================================================ ======== ======== ======== ======
Group                 Dir   Spine work before or after the bank pin          Spine    Spine    Spine    Bank
                                                                             estimate budget   budget   share
                                                                                      1.0 GHz  1.1 GHz
===================== ===== ================================================ ======== ======== ======== ======
``lane_in_*``         in    edge 0 to 1: serializer, crossbar, about 230 um  430 ps   720 ps   629 ps   250 ps
                            from the north band to the lane pins
``lane_in_credit``    out   230 um to the serializer, credit count           235 ps   750 ps   659 ps   220 ps
``lane_out_*``        out   edge 4 to 5: 50 um to the result queue, slot     310 ps   750 ps   659 ps   220 ps
                            write select, and 230 um to the serializer's
                            return credit count
``lane_out_credit``   in    queue take, 50 um                                145 ps   720 ps   629 ps   250 ps
``order_*``           in    issue split, 400 um from the raster port at the  215 ps   700 ps   609 ps   270 ps
                            west end of the north band
``order_*``           out   400 um back, ticket gathering in issue order     320 ps   750 ps   659 ps   220 ps
``bist_*``            in    March signals from ``mbist_ctrl``, fan-out to    165 ps   720 ps   629 ps   250 ps
                            four banks, 190 um
``bist_*``            out   190 um, fail flags and the drain status of the   145 ps   770 ps   679 ps   200 ps
                            four banks
``rst_n``             in    synchronized reset, fan-out to four banks        165 ps   720 ps   629 ps   250 ps
===================== ===== ================================================ ======== ======== ======== ======

Every minimum delay is 0, so the bank fixes hold at its pin registers
against any spine path, however short.

Scan ports
----------

``scan_in`` and ``scan_out`` are timed in every mode at 30% of the clock
period: 3,000 ps at the 10 ns shift clock, 300 ps at 1.0 GHz and 272.7 ps at
1.1 GHz. The top level times its own scan ports at 20% of the period. A chain
end that runs from a top scan port to a bank pin spends 2,000 ps outside the
die and about 140 ps on 400 um from the south edge, so the bank's 3,000 ps
covers it in both directions. ``scan_en`` and ``scan_mode`` are held by case
analysis and have no delay.

Timing views
------------

The bank's timing views for the top level must be written without the
driving cell on the inputs, because the view would otherwise count it into
every arc. Set the Tcl variable ``driving_cell`` to an empty string before
you source a mode file of the bank, for example in the session that writes
the views:

.. code-block:: tcl

   set driving_cell ""
   source constraints/lsu_bank/func_1100.sdc
