P3: bank global route
=====================

With a uniform layer adjustment of 0.25 the bank's global route left 144
tracks over the reserved capacity on 141 gcell edges, all of them east to
west. They lay over the west macro column between y = 120 and 160 um,
at the column's east edge and in the gap between macros 4 and 6. Over a
macro only M6 crosses the column east to west, and its M6 straps take part
of those tracks, so the 25% reserve cut each gcell to six tracks::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (37.0500, 121.4100) - (37.6200, 121.9800) on Layer -

The reserve on M6 was lowered first and then the one on M2 to M5. A soft
placement blockage at both mouths of every gap between stacked macros was
also tried, to keep cells away from where the strip's wires enter the gaps.
It made the excess larger, because the wires that need the gap stayed, so it
was taken out again.

=========================== ============ ============ ============
Adjustment (M2-M5, M6)      Tracks over  Edges        Router
=========================== ============ ============ ============
0.25, 0.25                  144          141          accepts
0.25, 0.1                   7            7            accepts
0.2, 0.05                   5            5            accepts
0.15, 0 (kept)              1            1            accepts
0.15, 0 with mouth blocks   10           10           accepts
=========================== ============ ============ ============

The global route stage now ends with a global route that may not leave
congestion, so the router itself refuses overflow, and it stops where the
worst setup slack is below -50 ps. The tracks over the reserve are only
counted. The detailed route of every such state ended with no violation.
