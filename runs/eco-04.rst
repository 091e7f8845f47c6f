.. ----------------------------------------------------------------------
.. eco-04.rst
.. Last misses mended by new cells on route-08's routed database, a trial
.. ----------------------------------------------------------------------

===========================================================================
Last misses mended by new cells on route-08's routed database, a trial
===========================================================================

1. Run
======

Route-08's sign-off run left hold misses at FF on two endpoints, on paths
whose cells the swap stage could not slow further, and 21 slew misses at
SS (route-08 record, section 8). Neither can be mended without new or
larger cells, and so without routing. This trial asked whether a few such
cells can be routed over the kept wires of the routed block at a cost
below that of routing it again (166 to 262 minutes and 44 GB in route-06
and route-08).

The script ``runs/eco-04.tcl`` (a scratch trial, not a flow stage) read
route-08's ``8_swap.odb`` with its extraction at SS and FF, removed the
fill, repaired design rules with margins of 5% and hold with a margin of
2 ps and the delay cells freed, locked every unchanged cell for the
legalization, removed the wires of every net on a changed cell, routed
those globally and then in detail over the other wires, at seven threads,
beside route-10's placement and tree stages.

2. Result
=========

Repair, on the extracted wires::

    before: setup 3.3 hold-fast -2.9 hold-slow 6.4 slew 25
    after repair: setup 3.3 hold-fast 2.1 hold-slow 6.4 slew 21

Design repair found 19 slew and 2 capacitance misses and inserted 22
buffers on 18 nets (resized 3); hold repair inserted 6 delay cells. Of the
slew misses it mended 4: on annotated wires the repair cannot buffer most
far loads. The legalization moved or changed 31 cells, and 55 nets lost
their wires.

The detailed route's pin access took 6 min 38 s. Its first pass then
worked over the whole die as a full route does: 10% after 6 min 21 s at
21.2 GB and 20% after 10 min 9 s at 37.3 GB, with no marker reported yet.
The machine's free memory reached zero beside the tree stage of route-10,
and the trial was stopped there, so no routed database exists.

3. Decision
===========

A route over kept wires takes the same memory as a full route on this
block, and its first pass the same sweep over the die (as in eco-02, 43.0
GB), however small the change. Mending the last misses with new cells
therefore costs a detailed route of its own, which cannot run beside
another, and was not pursued further in this session. Hold delay cells
fixed both hold misses on the extracted wires; the slew misses need
another remedy than design repair on annotated wires.
