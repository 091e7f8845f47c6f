.. ----------------------------------------------------------------------
.. route-09.rst
.. Main's RTL with split balancing chains, judged at global route
.. ----------------------------------------------------------------------

===============================================================
Main's RTL with split balancing chains, judged at global route
===============================================================

1. Run
======

The RTL is main's of commit c31d73a: route-08's result unit and the reset
of the stations' and short queue's control fields (route-08 record, section
5). The flow is route-08's with four changes:

- the port-register set of the skew moves holds the timer's names (commit
  c588b67; route-08 record, section 7),
- the tree stage hangs a port register more than 35 ps from the port
  registers' mean on a nearby net of its own branch (commit e455076),
- every balancing and skew chain drives at most 10 clock pins within a
  half-perimeter of 24 um, split at the median of the longer side (commit
  e5c8fbd): route-08's worst clock pin on the flow's extraction at SS read
  68.5 ps behind a balancing BUFx4f that drove 14 registers over 11.9 x
  38.9 um,
- the repair on the final global route takes a slew margin of 25% in
  place of 10% (commit 198a06e; route-08 record, section 8).

Seven threads a stage, build folder of its own.

2. Placement and tree stage
===========================

Placement gave 100,996 cells. The tree stage's report::

    tree buffers                           9215
    hold buffers                           3003
    balancing buffers                      6172
    skew buffers                            481
    port registers as built: 895 port registers, mean 565.2 ps, worst 21.3 ps off, 0 over 35 ps, 0 over 50 ps

against route-08's 6,252 tree, 2,838 hold and 3,546 balancing buffers.
Every port register stood within 21.3 ps of the mean, so the new move had
nothing to do. Setup after the stage's repair read -34.8 ps and TNS -0.98
ns at SS, hold +0.7 ps at FF (route-08: -31.4 ps, -0.80 ns, +4.9 ps).

3. Global route
===============

The stage took 3,948 s. Its report (setup at SS and FF, placement of the
repair as in route-08)::

    Timing after repair, before routing again
      setup  slow   WNS    -411.8 ps
      setup  fast   WNS    -366.2 ps
    Timing after the second repair, with its nets routed again
      setup  slow   WNS    -588.6 ps   TNS     -1871.8 ps
      hold   slow   WNS      -6.1 ps   TNS        -9.9 ps
      setup  fast   WNS    -544.5 ps   TNS     -1036.4 ps
      hold   fast   WNS     -20.1 ps   TNS       -39.1 ps

The worst endpoints are AXI address outputs, which miss even at FF::

     1   90.5   17.6   24.3  655.8 ^ output377/Y (BUFx16f_ASAP7_75t_SL)
              2760.2  916.5 1572.3 ^ axi_awaddr[12] (out)

The output buffer stands about 251 um east and 53 um north of its pin at the south-west
corner in both runs. In route-08 the net had 26 route guides; here it has
626, a staircase of M2 and M3 along the die's south
edge. Counted over the guides that start within 280 x 24 um of that corner,
clock guides rose from 1,529 to 2,795 on M4 and from 588 to 1,133 on M5
(signal guides on M4 rose by 18%), while the die's total use of each layer
changed by less than two points. The split chains put more clock nets,
which route on M4 to M7, among the port registers beside the interface
pins, and the output nets went down to M2 and M3. Route-08's clock slew
had met the 60 ps limit at TT in its sign-off run without the split (the
68.5 ps of section 1 is at SS, where no clock slew limit applies).

4. Decision
===========

Not routed. The split is taken out again (commit 2bccb1d) and run route-10
starts from this run's placement with the other three changes. Route-10's
global route showed the same misses without the split (route-10 record),
so the split was not their only cause.
