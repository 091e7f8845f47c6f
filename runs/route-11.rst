.. ----------------------------------------------------------------------
.. route-11.rst
.. Main's RTL with repeaters on long nets, judged at global route
.. ----------------------------------------------------------------------

==============================================================
Main's RTL with repeaters on long nets, judged at global route
==============================================================

1. Run
======

Route-10's RTL and flow with one change: design repair puts a repeater on
every net longer than 100 um, at placement, at global route and in the
timing ECO (commit 9aaa13f; route-10 record, sections 3 and 4). Seven
threads a stage, build folder of its own, rebuilt from synthesis.

2. Placement and tree stage
===========================

Placement's design repair found 676 nets over the limit and inserted
1,299 buffers on 678 nets; placement gave 101,791 cells (route-10:
100,996) and the same estimate of setup, -4.5 ps at SS. The tree stage put
in 6,467 tree, 3,064 hold, 3,652 balancing and 253 skew buffers; every one
of 895 port registers stood within 22.2 ps of their mean. Setup after the
stage's repair read -8.7 ps and TNS -0.21 ns at SS and +180.1 ps at FF
(route-10: -24.9 ps, -1.09 ns and +67.1 ps), hold +5.0 ps at FF.

3. Global route
===============

Its report, with route-10's (setup at SS, FF in brackets, hold at FF):

==================================  ======================  ======================
Point                               route-10                route-11
==================================  ======================  ======================
First global route                  -545.8 (-459.2)         -282.8 (+80.3)
After repair, before routing again  -194.5 (-131.2), +5.0   +0.9 (+168.1), +5.0
Final global route                  -533.8 (-443.0), -43.8  -225.7 (+97.9), -57.4
After the second repair             -136.9 (-57.1), -4.2    -30.4 (+114.7), -1.8
Stage time                          3,963 s                 4,084 s
==================================  ======================  ======================

No output misses at FF at any point. On the final route, made from
scratch, the repair on it found 160 slew misses and 219 nets over the
length limit (438 buffers on 288 nets), took setup to +5.0 ps at SS, and
repaired hold on 1,520 endpoints; after the hold repair and the route of
the changed nets, setup read -30.4 ps and TNS -0.28 ns at SS. The worst
paths are the merge's beat select, ``u_result.locked`` to
``u_result.merged_data[62]`` (-30.4 ps), a path of buffer trees and logic
with two RVT cells on it, which route-08's swap stage took from -10.4 ps
to a pass; hold misses by 1.8 ps at FF on one endpoint.

4. Decision
===========

The output ports' misses are gone, and setup is within 31 ps at SS with no
overflow, which route-08's swaps and extraction (-4.6 ps on its global
route, -11.4 ps extracted, +3.3 ps after swaps) suggest is near enough to
route. The detailed route started at 18:12 (UTC), late in the session: at
route-06's pace (166 minutes) its final database would be written just
before the session ends, at route-08's (262 minutes) it would not. Its
result, its swaps and its sign-off run are not part of this record.
