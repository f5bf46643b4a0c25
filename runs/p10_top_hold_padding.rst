P10: hold buffers of the top
============================

As placed, the top holds 44,762 cells against about 22,600 from synthesis,
and the whole design 128,922 against the planned 112,000. Counted on the
routed top of the present flow, 11,809 of its cells are hold buffers. The
repair's log shows where most of them come from::

    [INFO RSZ-9495] 3812 endpoints meet hold too narrowly for coupling and
    variation. They are padded for up to 0.6 % of the area ...
    [INFO RSZ-0032] Inserted 2793 hold buffers.

With a hold margin of 0 or more, the repair pads the ends that already meet
it. The clock stage (2 ps) found 1,280 ends short and inserted 4,723
buffers, and the first repair on the global routes found 86 ends and
inserted 4,220.

Each change below was built from the same netlists and bank views, and the
top was judged at its detailed route. Cells are counted without taps and
fill, on the routed top for the first and last rows and at the global route
for the others. The two margins are those after the tree and on the global
routes.

=================================== ======== ======== ======== =====================
Top, hold repair                    Cells    Hold     Setup /  Outcome
                                             buffers  hold at
                                                      route
                                                      (ps)
=================================== ======== ======== ======== =====================
Present flow (margins 2 and 0)      44,766   11,809   +15.8 /  signed off in P9
                                                      +5.3
Delay cells HB1-HB4 free for hold   46,886            at global more padding, not
                                                      route     kept
Margins -0.5 and -0.5               37,227            +13.1 /  hold missed
                                                      -3.2
Margins -0.5 and 0                  42,222            +11.4 /  little gained
                                                      +4.1
Only missed ends (2 and 0), ECO     35,707   2,750    +6.7 /   flat setup -0.0 ps,
at 2 ps                                               +1.3     not kept
=================================== ======== ======== ======== =====================

The last row passed the sign-off command's slack, clock and electrical
checks at the top (setup +5.2 ps, hold +0.7 ps), but the project's flat
check read -0.0 ps of setup in ``func`` and ``mbist`` at SS, from
``rast_release_cover[2]`` to ``u_raster_port.release_cover_q[2]``. The ends
that miss hold after routing lie on the rasterizer's input paths, whose
budget leaves a narrow window, and an ECO hold margin of 5 ps there cost 22 ps
of setup (+25.7 to +3.1 ps, ``rast_issue_valid`` to
``u_raster_port.issue_quad_q[2]``). With the bank also repaired only at missed
ends, its new views moved the top's routed setup to -5.1 ps.

Removing the 16 idle buffers that scan stitching leaves in each bank (the old
drivers of ``scan_out``) changed the bank's placement enough to take its
routed setup from +22.2 to +5.0 ps, and the top's to +1.8 ps after its ECO.

None of these changes was kept. The flow stays as signed off in P9, the top
keeps its hold buffers, and the cell count over the plan stays listed in the
README with this cause. Not run: a whole sign-off of any of these variants.
