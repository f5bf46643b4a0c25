P7: top to GDS
==============

The first detailed route of the top ended with 165 violations, all of them
at the north and south die edges and all against the supply nets. The core
reached the die edges there, so the M5 straps, their via stacks down to the
rails and the M9 straps ended at the edge, among the port pins on M5 and M7::

    Short            M5  north edge  13      Metal Spacing    M5  north edge  15
    Outside Die      M9  both edges  78      Lef58EolKeepOut  M4, M5           31

The extraction then refused the layout, because 27 port nets touched supply
metal.

The core now ends one row inside the north and south edges, and the next
detailed route ended with no violation.

With the banks balanced by their delay cells (P6), the global route still
failed at first. After the setup repair had reached +7.9 ps, the tool took
that repair back because it cost hold slack, and ``scan_in[13]`` to
``u_bank0/scan_in[13]`` stayed at -152 ps. With hold repaired first on the
global routes, setup was repaired as well.

=========================== =============== ===============
Top, global route stage     Setup, hold,    Hold, setup,
                            setup           hold (kept)
=========================== =============== ===============
WNS at the start (ps)       -183.0          -183.0
WNS after repair (ps)       -154.8          +19.5
Hold WNS (ps)               -11.2           +3.5
Tracks over the reserve     44              17
Overflow                    none            none
=========================== =============== ===============

After the detailed route the extracted timing of both corners read +27.9 ps
of setup and +7.5 ps of hold, with no router violation, and the GDS was merged
with the four bank copies.

Built again on the bank with fast port buffers (P5), the top's global route
met timing (+26.1 ps) but the router refused it for overflow, with 92 edges
over the 25% reserve in the spine beside the north banks. With 15% kept on
every layer, one edge there used one track of the reserve, and the top routed
with no violation at +33.3 ps of setup and +8.2 ps of hold. In single-corner sessions without driving cells,
as the views are written, the top reads -25.6 ps of hold at the slow corner,
from the ports' undriven edges. With the SDC's drivers the slow corner reads
+4.0 ps. Sign-off was not run on the top.
