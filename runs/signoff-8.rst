Sign-off 8: release 1.0
=======================

Release 1.0 is commit ff2b5ea. It was signed off by ms-8, one ``make signoff
SIGNOFF_FLAGS=--release`` at twelve threads in a clean clone of that commit,
with an empty home folder. The run ended with exit status 0 after 12,461 s
(3 h 28 min). Both levels passed sign-off with the release bars, every project
check passed, and ``make handoff`` wrote all 24 views with their manifest.

Release runs in ms-7
--------------------

The command refuses ``--record`` and ``--release`` in one run, so the first
release runs were made in ms-7's clone once ff2b5ea had landed, since no stage
there differed by content from that commit::

   so-part-15  SIGNOFF PASS prp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   so-top-19   SIGNOFF PASS prp_top: 30 passed; not applicable: lock, frozen, antenna, faults

A first top run (so-top-18) was started beside so-part-15 and failed on
``levels`` and ``record``, with the partition's power read as 30.9 mW against
the 199.2 mW recorded for the top. The top's run reads the partition's
sign-off folder, which so-part-15 had emptied when it started. The two levels
must be signed off one after the other, as ``make signoff`` does.

ms-8
----

Every stage of ms-8 ran once, in the order that ``make signoff`` gives, and
every log line that was compared with ms-7 is the same: the partition's tree
stage (skew 25.8 ps, hold +10.0 ps), the top's first ECO round, and the final
figures of both levels. The flow repeats exactly at a fixed thread count, so
ms-8 gives ms-7's databases.

The two sign-off runs::

   so-part-16  SIGNOFF PASS prp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   so-top-20   SIGNOFF PASS prp_top: 30 passed; not applicable: lock, frozen, antenna, faults

The ``record`` check compared 20 figures of the partition and 22 of the top
with ``runs/signoff.csv`` (written by so-part-14 and so-top-17) and passed.

.. list-table:: figures of ms-8
   :header-rows: 1

   * - figure
     - prp_part (so-part-16)
     - prp_top (so-top-20)
   * - setup at SS (ps)
     - +4.0
     - +13.5
   * - hold at FF (ps)
     - +4.4
     - +7.5
   * - timed endpoints
     - 42,440
     - 28,116
   * - power at full load, TT (mW)
     - 42.08
     - 199.17, the whole die
   * - static drop at full load
     - 0.437%
     - 1.433%
   * - worst clock pin slew at TT (ps)
     - 44.1
     - 50.6
   * - port skew at SS and FF (ps)
     - 19.3 and 9.4
     - 37.9 and 34.1
   * - DRC windows drawn
     - 63 of 315
     - 308 of 1,536

The project checks of ms-8, run by ``make signoff`` three at a time:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flat``
     - PASS in both modes at every corner. Setup +9.4 ps at SS, hold +11.0,
       +10.3 and +5.1 ps at SS, TT and FF, +1.6 ps at FF in shift. Insertion
       delay 595.2, 472.5 and 403.7 ps, skew 81.7, 82.8 and 83.1 ps.
   * - ``check-ir``
     - PASS, 2.337% for both levels added at 1.25 times full load
   * - ``check-power``
     - PASS, 5.2% in idle and 35.4% at partial load, of 69.1 mW of cell power
       at full load. 2.282% combined drop at 1.25 times partial load.
   * - ``check-clock-gates``
     - PASS, 98.4% of the die's flops, 100% of the partition's
   * - ``check-vt``
     - PASS, SLVT 5.7% of the partition's cells and 8.5% of the top's
   * - ``check-utilization``
     - PASS, 52.60%
   * - ``check-reset-x``
     - PASS, no control output unknown in 400 cycles after reset
   * - ``check-scan``
     - PASS, 20 chains (2,587 or 2,588 flops in chains 0 to 15, 2,086 or
       2,087 in chains 16 to 18, 87 on ``ring_clk`` in chain 19)

At SS the flat timing puts the top's registers at 529.7 to 595.2 ps (mean
557.3 ps) and each partition's registers within 513.5 to 577.1 ps (means
546.1, 549.5, 552.2 and 554.8 ps from ``u_part0`` to ``u_part3``).

Stage times of ms-8, in seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis, partition and top
     - 30 and 14
   * - partition floorplan, place, tree, tree repair
     - 54, 333, 203, 375
   * - partition route, swaps, final, GDS
     - 1,413, 95, 71, 12
   * - partition views at SS, TT and FF
     - 61, 54, 54
   * - partition sign-off (so-part-16, beside the top's stages)
     - 2,062
   * - top floorplan, place, tree, tree repair
     - 109, 225, 85, 239
   * - top route
     - 1,779
   * - top ECO rounds
     - 1,446 and 1,483
   * - top swaps, final and GDS
     - 69, 55 and 27
   * - top sign-off (so-top-20)
     - 2,002
   * - project checks, three at a time
     - 1,963
   * - hand-off views
     - 233
   * - the whole run
     - 12,461

The partition reached its GDS 43 minutes after the start, and the top 2 h 18
min after it. The partition's routing stage took 31 GB and the top's ECO
rounds 19 GB.

Not checked in ms-8: the DRC windows that the deck did not draw, and real
SRAM layouts, which neither level has. The mutant survivors 28, 90 and 101
of the top are those of ``runs/bench-4.rst``.
