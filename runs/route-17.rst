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

The stage (6,060 s at 4.5 GB) repeated route-16's figure for figure: no
overflow, a demand of 1,827,955 on 6,294,891 resources after repair
(29.04%), and the report (setup at SS, hold at FF; WNS in ps, TNS in ns)::

  First global route                               -293.4 / -46.09
  After repair, before routing again                 +0.8 / 0.0, hold +5.0
  Final global route                               -288.2 / -12.54, hold -59.8
  Setup repair on it, legalized and routed          -45.6 / -1.21, hold -57.8
  After the hold repair, its nets routed again      -45.6 / -1.55, hold +10.0

The hold at SS is +12.6 ps at the end. The clock network's latency at SS
reads 438.3 to 780.2 ps on these estimates. The worst paths are those of
route-16 (its record, section 2).

4. Detailed route
=================

The detailed route ended with no marker after 157.0 minutes, at a peak of
43.2 GB. Its passes left 39,173, 6,429, and at the end 269, 78, 1 and 0
markers; route-16's first two passes had left 39,014 and 6,405, so the
detailed router does not repeat exactly at seven threads. Its memory rose
from 3.4 GB to 30 GB within the first 30% of the first pass, and to
42.7 GB in the second.

5. Sign-off run
===============

The final and swap stages, ``make views-commit`` (into the run's own
work tree, not committed) and ``scripts/signoff.sh`` then ran on
``8_swap.odb``. The sign-off command (version 1.6d) gave::

  SIGNOFF FAIL mme (not signed off): 26 passed; failed: clocks, electrical;
  open: slack; not applicable: frozen, antenna, levels, faults, record

The own checks passed 8 steps and failed 3: the command's verdict, and
the clock measure (``scripts/measure_clock.tcl``) at both corners on the
swap stage's database and extraction, against the own targets of 50 ps
of skew and 400 ps of insertion:

==========  ==============  ==============
Corner      Skew            Insertion, max
==========  ==============  ==============
SS          not read        759.6 ps
FF          170.0 ps        463.8 ps
==========  ==============  ==============

The items behind the failures of ``clocks`` and ``electrical``, the setup
and hold figures of the sign-off run and the skew at SS were not read,
and the build folder was not kept, so they are not known.
