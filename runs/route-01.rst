.. ----------------------------------------------------------------------
.. route-01.rst
.. First clock tree and routing trial
.. ----------------------------------------------------------------------

=====================================
First clock tree and routing trial
=====================================

1. Run
======

The stages after placement were first run on the placed database of
place-06 (RTL 296f61e, setup WNS -321.5 ps), in a build folder of their own
at seven threads, to make the stages work and learn their run times. The
clock tree stage ran through make, and the routing stages were started by
hand on its database.

2. Result
=========

The figures of each stage are given in the following table.

=====================  ==========  ==========  ===========================================
Stage                  Time        Peak        Result
=====================  ==========  ==========  ===========================================
Clock tree             918 s       2.65 GB     2,520 tree buffers, about 12,600 hold
                                               buffers; skew 197 ps at FF, 309 ps at SS
Global route           1,880 s     3.55 GB     0 overflow, 23.4% usage (M3 38.3%),
                                               1.05 m of wire on 120,055 nets
Detailed route         stopped     31.9 GB     7,051 markers at half of the first pass,
                       at 2,431 s              when it was stopped
=====================  ==========  ==========  ===========================================

Slack after the clock tree and after global route is compared in the
following table (WNS in ps, TNS in ns).

==================  ==================  ==================
Check               After tree repair   After global route
==================  ==================  ==================
Setup, SS           -310.3 / -184.2     -418.2 / -267.6
Hold, FF            -49.1 / -11.9       -57.6 / -17.6
Hold, SS            -38.7 / -1.4        -38.8 / -2.2
Setup, FF           +56.9               -1.0
==================  ==================  ==================

3. Findings
===========

``scan_en`` reached global routing as one net of 20,568 loads, with a slew
of 815 ns at the scan-enable pins. It is held constant by case analysis in
placement, so the placement repair never buffered it. The repair of the
global-route stage then made no progress on it in an hour. The clock tree
stage now buffers ``scan_en`` when it first leaves case analysis, and the
global-route stage does no repair.

The 199 clock gates get a subtree of their own, whose pins arrive 168 to
285 ps after the root at FF, so the registers spread over 250 to 337 ps.
The remaining hold misses are scan links between branches with 116 to 136
ps of skew, on which hold repair gives up (RSZ-0064). The bank SRAMs' clock
buffers are fed from the nearest free-clock leaf, 41 to 69 um away, and are
clocked early against the gated bank registers.

Detailed routing took 32 GB, so it cannot run beside another detailed
route on this machine.

4. Not checked
==============

No routed database, GDS or sign-off run came out of this trial. Antenna, IR
drop and DRC were not measured.
