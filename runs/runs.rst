.. ----------------------------------------------------------------------
.. runs.rst
.. Table of flow runs of the MME
.. ----------------------------------------------------------------------

==============
MME run table
==============

Each row below is one run that decided something. Its record, of the same
name, gives the tool's own lines, the cause and the fix. Setup figures are at
the slow corner (SS, 0.63 V, 100 C) and hold figures at the fast corner, with
ideal clocks in placement runs and the built tree in route runs (route-01,
route-07, route-09, route-10 and route-14 to route-17 at global routing (route-14 on its final route, before the repair on it, route-15 to route-17 after that repair), route-02 to route-05 extracted after
detailed routing; the hold of route-03, route-06, route-08, route-11, route-18, eco-guard-02 and route-19 and the setup
of route-06, route-08, route-11, eco-guard-01, route-18, eco-guard-02 and route-19 are the sign-off run's). Tree-01, route-12, route-13 and clock-01 give the tree stage's figures
after repair, on placement estimates, and route-13 the overflow of a diagnostic route without timing. Scan-en-01 gives only the paths from
``scan_en`` in shift mode.

=============  ===========  =====  =============  ==========  ========  ========  =====  ===========================
Run            Stage        Banks  WNS (ps)       TNS (ns)    Hold      Overflow  DRC    Area
=============  ===========  =====  =============  ==========  ========  ========  =====  ===========================
synth-first    synthesis    8      -151.2         -18.9       -14.5     n/a       n/a    155,214 cells, 19,256 um2
place-01       placement    8      -382.6         -2,128.5    -13.0     n/a       n/a    158,598 cells, 55.1% util.
place-02       placement    8      -569.9         -3,083.9    -11.6     n/a       n/a    178,408 cells, 58.3% util.
place-03       placement    8      -273.8         -1,728.7    -11.7     n/a       n/a    178,756 cells, 58.5% util.
place-04       placement    8      -417.1         -217.9      -12.1     n/a       n/a    117,632 cells, 57.5% util.
place-05       placement    6      -118.8         -54.5       -11.7     n/a       n/a    103,108 cells, 57.8% util.
place-06       placement    6      -321.5         -190.0      -11.5     n/a       n/a    102,823 cells, 57.7% util.
place-07       placement    6      -204.8         -32.2       -11.5     n/a       n/a    98,873 cells, 57.2% util.
place-08       placement    6      -44.9          -2.1        -12.2     n/a       n/a    103,075 cells, 57.7% util.
route-01       route        6      -418.2         -267.6      -57.6     0         n/a    trial on place-06, detailed route stopped
route-02       route        6      -278.9         -41.8       -55.5     0         4,003  two router passes, 122,246 cells, extracted
route-03       route        6      -101.2         -26.6       -12.2     0         0      balanced tree, 126,219 cells, sign-off run
route-04       route        6      -105.5         -16.3       -8.0      0         0      skew for setup, 126,650 cells, extracted
synth-seq      synthesis    6      not run        not run     not run   n/a       n/a    85,083 cells, 26,614 um2
eco-01         timing ECO   6      -25.4          -0.42       +5.0      0         n/a    on route-04, repair only, not routed
eco-patch-01   ECO patch    6      n/a            n/a         n/a       0         n/a    on route-03: 836 cells added, 619 removed
route-05       route        6      -83.8          -4.13       -9.0      0         0      chains ordered on the tree, 115,623 cells, extracted
eco-02         timing ECO   6      -14.8          -0.065      +5.0      0         n/a    on route-05, route stopped at DRT-1231
eco-03         timing ECO   6      -82.1          -4.07       -17.3     0         0      on route-05, full route, sign-off run; -33.8 before it
place-09       placement    6      -9.3           -0.11       -12.0     n/a       n/a    merge match registers, 103,006 cells; -125.0 before them
tree-01        clock tree   6      -89.4          -7.22       +4.9      n/a       n/a    no tree-builder delay buffers; -46 ps insertion, not kept
route-06       route        6      -69.5          -0.51       -16.7     0         0      commit 25fb586, one route, swaps, sign-off run; -82.1 before swaps
route-07       route        6      -58.8          -2.66       +4.5      0         n/a    24 loads a net, hold repaired twice, global route; not routed
route-08       route        6      +3.3           0.0         -2.9      0         0      result pick from registers, repair on final route, sign-off run; -11.4 before swaps
route-09       route        6      -588.6         -1.87       -20.1     0         n/a    main's RTL, split balancing chains, global route; not routed
eco-04         timing ECO   6      +3.3           0.0         +2.1      0         n/a    on route-08, delay cells; route over kept wires stopped at 37 GB
route-10       route        6      -136.9         -0.92       -4.2      0         n/a    route-09 without split chains, global route; not routed
route-11       route        6      -18.8          -0.70       -7.2      0         0      repeaters on nets over 100 um, 118,685 cells, sign-off run; -42.7 before swaps
eco-guard-01   late change  6      -410.6         -30.59      +4.8      0         0      overflow guard on route-11, full route, sign-off run; +5.4 on the global route, -705.3 before swaps
route-12       clock tree   6      -17.1          -0.89       +4.2      yes       n/a    main's flow fixes, tree-stage figures; the first global route overflowed over the result buffer's clock gates and was stopped after 3 h
scan-en-01     shift mode   6      +4,697.5       0.0         +27.8     n/a       n/a    scan_en paths only, on route-12's tree database, placement estimates
route-13       clock tree   6      -53.0          -1.28       +4.9      66        n/a    main's RTL, channel under the staging SRAMs at 40%, 102,129 cells; overflow at the read staging SRAM's pin corners (diagnostic route), stage route stopped after 1 h
route-14       route        6      -225.8         -17.20      -43.8     0         n/a    escape zones beside the staging SRAMs, tree rule off, 102,628 cells; final global route; its repair stopped with GRT-0228, and on a second start ended at -113.9 and -102.9 (hold)
route-15       route        6      -149.7         -10.39      -5.7      0         n/a    route-14's tree database, unchanged cells locked in the last legalization; hold met at SS, setup lost in that legalization
route-16       route        6      -45.6          -1.55       +10.0     0         n/a    constraints read on routed wires, each repair on the final route legalized in turn; detailed route started
route-17       route        6      -45.6          -1.55       +10.0     0         0      main's flow again from synthesis, detailed route, sign-off run: clocks and electrical fail; databases not kept
clock-01       clock tree   6      -18.3          -0.64       -11.5     n/a       n/a    main's tree stage again; own clock measure 226.8 ps skew, 719.7 ps insertion at SS
route-18       route        6      -27.9          -0.075      -0.2      0         0      main's flow from clock-01's tree, 118,439 cells, sign-off run: setup, hold (scan_en in shift mode -25.7) and clock slew miss
eco-guard-02   late change  6      -267.9         -17.74      +2.4      0         0      main's patch on route-18, cones beside their registers, sign-off run; -90.0 on the global route, -586.6 before swaps
route-19       route        6      -20.3          -0.061      +3.2      0         0      leaf buffers beside their registers, scan_en's early budget in the repairs, 118,647 cells, sign-off run: setup and one clock pin's slew miss
=============  ===========  =====  =============  ==========  ========  ========  =====  ===========================
