Gate clock access found from the wires, and a bound on useful skew
==================================================================

Access moves
------------

The top's ECO moved three ICGx8DC gates by one site in its first round, named
from the markers of so-top-6d. That list failed twice. A later DRC run
(so-top-8d) put the remaining marker in a gate that was not on it, and in ms-1
a gate of the list had no free site within 40 sites, which stopped the stage.
A new netlist renames the gate copies in any case.

The CLK pin of ICGx8DC has an M2 bar and six V1 cuts of its own in its LEF.
For every ICGx8DC, the V1 cuts that the router put on the gate's clock net
inside the gate's outline were compared with those six cuts. On route-top-5
five gates have a router V1 there::

   _65752_        18.0 nm  (0 nm across, 18 nm up: side to side)
   _65737_        18.4 nm  (4 nm, 18 nm: corner to corner)
   _65729__copy3  18.4 nm  (4 nm, 18 nm: corner to corner)
   _65784__copy2  20.6 nm  (10 nm, 18 nm: corner to corner)
   _65723_       127.3 nm

The three with a corner-to-corner distance under the deck's 23 nm are exactly
the gates of the three V1.S.2 markers of so-top-6d. On eco-top-9 and
eco-top-10 the same test finds only ``_65729__copy3``, the gate of the one
marker of so-top-7d and of so-top-8d. On ms-1's routed top it finds none.

The ECO now runs this test on its input database, before any wire is removed,
and moves the gates that it finds, in both rounds. Since the router reaches a
pin the same way after a full reroute, the move made on the old wires holds
for the new ones. Not yet seen: a DRC run on a layout made with the test.

Bound on useful skew
--------------------

The useful skew step of the ECO had no bound on the capture delays, and
so-top-8 read 678.4 ps of flat insertion delay and 164.9 ps of skew at SS,
against 618.1 and 104.7 ps before the step. Capture delays now stop at the
latest arrival of the top's registers on ``clk`` before the step, and launch
moves at the earliest. Registers on ``ring_clk`` are left out of that
envelope, since a first version that took every flop found one at 291 ps.

A dry run of the first round on ms-1's routed top (the stage stopped after
the step) gave 6,273 registers on ``clk`` from 566 to 715 ps in the ECO's own
timing, then 8 launch moves and 150 capture buffers, against 8 and 151 with
the stage as ms-1 ran it. These arrivals are the ECO's own and read about
100 ps later than the flat check's for the same kind of layout, which is not
traced. Whether the bound brings the flat figures back to
their level before the step is open until an ECO round is routed and timed
flat.
