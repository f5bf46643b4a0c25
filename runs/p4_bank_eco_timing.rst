P4: bank ECO timing
===================

The first ECO stage extracted the routed wires and read its start from the
timer at once. The extraction reaches the timer only through a SPEF file,
so the start was timed with no wires at all. The incremental global route
that opens the ECO then dropped the parasitics, and the repair estimated
them from the placement::

    eco: starting at setup 7.4 ps, hold -26.6 ps
    eco: ending at setup -37.2 ps, hold 10.2 ps, 0 router markers

The repair therefore worked on placement estimates, and the comparison at
the end held placement estimates against wire-less timing. Every stage from
the detailed route on now writes the extraction to a SPEF file and reads it
back, and the ECO opens the incremental route before it does so. The ECO
repairs only what fails, and keeps the routed database where its round makes
setup, hold or the router's markers worse.

======================== ===================== =====================
Old netlist, route stage Extraction not read   SPEF read back
======================== ===================== =====================
ECO start setup (ps)     7.4 (no wires)        -35.9
ECO start hold (ps)      -26.6 (no wires)      7.6
ECO end setup (ps)       -37.2 (estimates)     -35.9
Outcome                  routed state kept     round kept, no change
======================== ===================== =====================
