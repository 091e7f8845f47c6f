.. ----------------------------------------------------------------------
.. route-02.rst
.. Clock tree and routing of the frozen RTL
.. ----------------------------------------------------------------------

==========================================
Clock tree and routing of the frozen RTL
==========================================

1. Run
======

The placed database of place-08 (RTL 5eddf62) went through ``make`` to the
GDS, at seven threads a stage, with the clock tree stage buffering
``scan_en`` and the global-route stage without repair, as decided in
route-01. A first attempt on the placement of place-07 was stopped in
global routing when place-08 met its target.

Before routing, the sign-off command was run on the clock tree database for
its logic and layout groups (``--only logic,layout,timing``), to find what
does not need wires.

2. Result
=========

The figures of each stage are given in the following table.

=====================  ==========  ==========  ===========================================
Stage                  Time        Peak        Result
=====================  ==========  ==========  ===========================================
Clock tree             903 s       2.48 GB     2,478 tree buffers, 13,310 hold buffers
Global route           530 s       3.66 GB     0 overflow, 23.5% usage (M3 38.7%)
Detailed route         stopped     32 GB       first pass 31,363 markers (section 4)
=====================  ==========  ==========  ===========================================

Slack after the clock tree and after global route is compared in the
following table (WNS in ps, TNS in ns).

==================  ==================  ==================
Check               After tree repair   After global route
==================  ==================  ==================
Setup, SS           -83.3 / -11.4       -274.8 / -51.7
Hold, SS            -61.6 / -0.5        -70.1 / -0.6
Setup, FF           +108.6              +29.0
Hold, FF            -53.8 / -4.0        -59.8 / -6.1
==================  ==================  ==================

The own clock measure (``scripts/measure_clock.tcl``) on the clock tree
database gave the figures in the following table, over 20,436 registers and
16 SRAM clock pins.

==========  ==============  ==============  ========
Corner      Insertion min   Insertion max   Skew
==========  ==============  ==============  ========
FF          281.3 ps        536.3 ps        255.0 ps
SS          419.2 ps        713.9 ps        294.7 ps
==========  ==============  ==============  ========

The sign-off checks that need no wires passed on the clock tree database:
``size`` (84,954 synthesized cells), ``structure``, ``crossings``, ``equiv``
and ``rtl`` (the final netlist against the synthesized one and the RTL),
``placement`` and ``macros``. ``grid`` failed on 30,418 supply pins of
cells added by repair, which the final stage connects. Timing, power and IR
drop need extracted wires and did not run.

3. Cause
========

The skew comes from the clock gates' subtrees and from the SRAM clock
buffers, as in route-01. The bank SRAMs sit at both ends of the spread
(bank 2 earliest, bank 1 latest), because each SRAM buffer is fed from the
nearest free-clock leaf whatever its arrival. Hold repair then adds about
13,000 buffers and still leaves about 60 ps of hold misses on scan links
between branches. Setup loses 190 ps from the clock tree to global route,
on the result merge and on paths that cross the skew.

The next tree should feed each SRAM buffer from a leaf by its arrival, put
delay ahead of the early clock gates, and stitch scan chains within one
branch, so that hold repair has little left to do.

4. Detailed route
=================

The full detailed route (64 passes) took 38 minutes and 32 GB for its
first pass, which left 31,363 markers, and about 35 minutes for a third of
the second. It was stopped, because the session could not hold the passes
that remained, and started again with ``DROUTE_END_ITER=1`` to give a dirty
routed database for a first whole sign-off run. That setting runs passes 0
and 1, not one pass. The second pass reached 23,362 markers at 30%.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31363.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 23362 violations.

The two passes took 89.8 minutes and left 4,003 rule markers. The final
stage (fill, supply connection, views, extraction) took 304 s, and the GDS
was streamed from its DEF in 25 minutes with the stage's command. The
extracted timing of the final stage is given in the following table (WNS in
ps, TNS in ns), for 122,246 cells without taps or fill.

==================  ==================
Check               Extracted
==================  ==================
Setup, SS           -278.9 / -41.8
Hold, SS            -64.5 / -0.6
Setup, FF           +73.8
Hold, FF            -55.5 / -5.7
==================  ==================

5. Not checked
==============

The routed database holds 4,003 rule markers, and no sign-off run was made
on it, because the session ended first. Its files are the first input for
the whole sign-off run of the next session.