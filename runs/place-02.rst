.. ----------------------------------------------------------------------
.. place-02.rst
.. Placement with buffer trees by gain
.. ----------------------------------------------------------------------

=====================================
Placement with buffer trees by gain
=====================================

1. Run
======

The netlist, floorplan and constraints were those of the first placement
(place-01). The only change was in global placement, where
``repair_design -pre_placement -buffer_gain 4.0`` built buffer trees on the
high-fanout nets after the port buffers and before the placer ran, so that
the placer puts each branch near its loads.

2. Result
=========

The figures are compared with the first placement in the following table.

==================================  ==============  ==============
Figure                              place-01        place-02
==================================  ==============  ==============
Buffers from ``repair_design``      12,958          1,338
Buffers by gain before placement    none            31,622
Cells after repair                  158,598         178,408
SLVT share                          9.3%            1.7%
Utilization after repair            55.1%           58.3%
Setup WNS, slow corner              -382.6 ps       -569.9 ps
Setup TNS                           -2,128.5 ns     -3,083.9 ns
Hold WNS, fast corner, ideal clock  -13.0 ps        -11.6 ps
==================================  ==============  ==============

The serial chains were gone, but timing was worse. The worst path is still
the result merge into the FIFO array (``u_result.last_bank[1]_reg`` to
``u_result.buffer[752]_reg``), now 1,516 ps long.

3. Cause
========

The early sizing of ``repair_design -pre_placement`` swapped almost every
SLVT cell of synthesis for an RVT or LVT one. The threshold voltages counted
in the databases are listed in the following table.

===============  ==========  ==========  ==========
Database         RVT         LVT         SLVT
===============  ==========  ==========  ==========
``3_scan``       112,908     33,931      21,187
``4_gpl``        121,999     63,510      191
``4_place``      120,628     63,462      3,090
===============  ==========  ==========  ==========

``repair_timing`` then recovered only 2,900 of them, and every deep path lost
the speed that synthesis had chosen for it. The tool also warns that the
option is on its way out (``[WARNING RSZ-0149] -buffer_gain is deprecated``).

4. Fix
======

The next run keeps the gain trees and sets ``set_opt_config -keep_sizing_vt``
before them, so that the early sizing keeps each cell's threshold voltage.
The RTL fixes named in place-01 still stand.

5. Not checked
==============

As in place-01, clocks are ideal and no global route was run. The floorplan
check and the early sign-off were not rerun on this database.
