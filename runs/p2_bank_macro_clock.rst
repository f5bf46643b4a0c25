P2: bank macro clocks
=====================

The first bank clock tree took the eight macros off the clock, built the
register tree and then hung each macro on the leaf net of its nearest
register. In the north of the bank the nearest register of some macros was
up to 88 um away, so one leaf (``clknet_leaf_93_clk``) carried three macros
and a long wire. That macro clock arrived 176 ps after its leaf buffer, and
the registers on the same leaf became 90 ps later than the mean, which gave
hold misses into the macros and on the ports::

    u_ram7.u_macro/clk (fakeram_256x64)   175.8  345.8 ^
    Endpoint: u_ram7.u_macro            slack -132.8 (VIOLATED, fast)
    Endpoint: u_interlock.release_addr[7]  slack -72.4 (VIOLATED, slow)

Each macro now gets a buffer of its own (``BUFx4_ASAP7_75t_R``), placed
beside its clock pin and fed from the input net of its nearest register's
leaf buffer. The macro is then clocked with the registers, and the long
wire stays off the registers' leaf.

======================================= ============== ==============
Figure (clock stage, old netlist)       Nearest leaf   Own buffer
======================================= ============== ==============
Worst hold before repair (ps)           -132.8         -32.8
Worst hold end                          macro input    ``scan_in`` port
Hold buffers of the clock stage         4,090          2,579
Setup WNS after repair (ps)             -38.6          -38.7
======================================= ============== ==============

The setup miss in both runs was the lane clock-gate enable path, which the
RTL has since registered.
