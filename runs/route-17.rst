.. ----------------------------------------------------------------------
.. route-17.rst
.. Main's flow rebuilt from synthesis, toward the first layout of main
.. ----------------------------------------------------------------------

==================================================================
Main's flow rebuilt from synthesis, toward the first layout of main
==================================================================

1. Run
======

Route-16's databases were not kept, so main's flow of commit 7254f25
(route-16's, with route-14's stages up to the tree) was run again from
synthesis in a new build folder, seven threads a stage. The run goes
through the detailed route and the final and swap stages
(``make build/mme/8_swap.odb build/mme/8_swap.gds``), copies the small
views of the result into the repository (``make views-commit``), so that
the sign-off run's ``rebuilt`` check compares them with the layout they
come from, and then runs ``scripts/signoff.sh``, the whole ``signoff run``
and the own checks, as ``make signoff`` does.

2. Placement and tree stage
===========================

Synthesis, placement and the tree stage repeated route-14's exactly, as
runs at a fixed thread count do: 102,628 cells at 58.5% utilization and
-6.5 ps at SS on placement estimates; the tree stage (1,382 s at 2.6 GB)
put in 6,112 tree, 2,957 hold, 3,250 balancing and 299 skew buffers, kept
all 897 port registers within 31.3 ps of their mean, and read after its
repair::

  After repair
    setup  slow   WNS     -18.3 ps   TNS      -641.6 ps
    hold   slow   WNS     -17.0 ps   TNS       -17.0 ps
    setup  fast   WNS     185.1 ps   TNS         0.0 ps
    hold   fast   WNS     -11.5 ps   TNS       -11.5 ps

3. Global-route stage
=====================

Started at 07:16 UTC.
