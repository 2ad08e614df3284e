Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, from placement
parasitics and ideal clocks up to placement, and with the built tree after it.
Hold after the tree is the worst of SS and FF. DRC counts come from the router.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - both
     - synthesis, LANES 3 and 2
     -
     -
     -
     -
     -
     - 11,597 and 10,383 (partition), 4,381 (top)
     - ``synth-1.rst``
   * - place-part-1
     - prp_part, LANES 3, first mapping
     - detailed placement
     - -595.2
     - -268.9
     - 31.5
     - 0 estimated
     - not run
     - 13,517
     - ``place-1.rst``
   * - place-top-1
     - prp_top, LANES 3 views
     - detailed placement
     - -652.4
     - -170.9
     - 19.7
     - 1,875 gcell edges estimated
     - not run
     - 5,461
     - ``place-1.rst``
   * - place-part-2
     - prp_part, LANES 2, new mapping
     - detailed placement
     - -225.4
     - -52.9
     - 16.6
     - 0 estimated
     - not run
     - 12,939
     - ``place-2.rst``
   * - place-part-2r
     - prp_part, run 2 with setup repair
     - detailed placement
     - -73.7
     - -12.1
     - not read
     - not read
     - not run
     - not read
     - ``place-2.rst``
   * - place-part-3
     - prp_part, LANES 2, ``make place-part`` from a clean checkout (the CI check of this landing)
     - detailed placement with setup repair
     - -60.7
     - -8.8
     - 9.9
     - 0 estimated
     - not run
     - 12,945
     - ``place-2.rst``
   * - place-part-4
     - prp_part, lane and squarer operand changes
     - detailed placement with setup repair (database lost)
     - -0.1
     - -0.0001
     - 10.2
     - 0 estimated
     - not run
     - 12,724
     - ``place-3.rst``
   * - place-part-5
     - prp_part, chains stitched at placement
     - detailed placement with setup repair
     - -0.4
     - -0.0011
     - 10.0
     - 0 estimated
     - not run
     - 12,540
     - ``place-3.rst``
   * - cts-part-1
     - prp_part, tree on place-part-5
     - clock tree, setup and hold repair
     - -107.3
     - -9.3
     - -18.0
     - not run
     - not run
     - 14,274
     - ``place-3.rst``
   * - place-top-2
     - prp_top, views of place-part-5
     - detailed placement with setup repair
     - -94.9
     - -0.78
     - 12.8
     - 1,113 gcell edges estimated
     - not run
     - 5,926
     - ``place-3.rst``
   * - place-part-6
     - prp_part, core for 53% after routing
     - detailed placement with setup repair
     - +0.1
     - 0
     - 13.9
     - 0 estimated
     - not run
     - 12,345
     - ``place-3.rst``
   * - place-top-3
     - prp_top, views of place-part-6, result port spare
     - detailed placement with setup repair
     - -0.8
     - -0.0009
     - 12.9
     - 1,092 gcell edges estimated
     - not run
     - 5,985
     - ``place-3.rst``
   * - cts-part-3
     - prp_part, tree on place-part-6, chains by leaf
     - clock tree, setup and hold repair
     - -64.4
     - -3.5
     - 15.0
     - not run
     - not run
     - 13,364
     - ``place-3.rst``
   * - place-top-4
     - prp_top, views of cts-part-3, history clear per partition
     - detailed placement with setup repair
     - -2.6
     - -0.0047
     - 12.7
     - 728 gcell edges estimated
     - not run
     - 6,064
     - ``place-3.rst``
   * - cts-top-1
     - prp_top, tree on place-top-4
     - clock tree, repair stopped in legalization
     - -393.3
     - -13.3
     - +10.0 after 8,091 hold buffers
     - not run
     - not run
     - not written
     - ``place-3.rst``
   * - route-part-1
     - prp_part, routing of cts-part-3
     - detailed route, 0 violations, lost in fill
     - -15.2 (global routes)
     - -0.21
     - 10.0
     - 0
     - 0 (router)
     - not read
     - ``route-1.rst``
   * - route-part-1b
     - prp_part, detailed routing restarted, fill, final views, GDS
     - GDS
     - -1.0 (extracted, SS)
     - -0.001
     - 19.5 (SS only)
     - 0
     - 0 (router)
     - 12,627 fill not counted; 54.5% utilization
     - ``route-1.rst``
   * - place-top-5
     - prp_top, views of route-part-1b
     - detailed placement with setup repair
     - -0.4
     - -0.0006
     - 12.7
     - 728 gcell edges estimated
     - not run
     - 6,073
     - ``clock-1.rst``
   * - cts-top-2
     - prp_top, root gates and enable registers beside the clock pin
     - clock tree, repair stopped
     - -904 after repair
     - not read
     - not read
     - not run
     - not run
     - not written
     - ``clock-1.rst``
   * - cts-top-3
     - prp_top, root gates beside their enable registers
     - clock tree, repair stopped
     - -464 before repair (datapath gate enables)
     - -33.4
     - not read
     - not run
     - not run
     - not written
     - ``clock-1.rst``
   * - place-top-6
     - prp_top, trial without datapath gates (taken back)
     - detailed placement with setup repair
     - -173.0
     - -11.1
     - 34.5
     - 1,820 gcell edges estimated
     - not run
     - 6,963
     - ``clock-1.rst``
   * - so-part-1
     - prp_part, sign-off of route-part-1b
     - whole sign-off run
     - -1.0 (SS)
     - -0.001
     - -16.9 (shift, scan_in)
     - 0
     - 0 (deck)
     - 13,296
     - ``signoff-1.rst``
   * - place-part-7
     - prp_part, core for 9% growth, repairs releasing the scan controls
     - detailed placement with setup repair
     - +0.3
     - 0
     - 9.8
     - 0 estimated
     - not run
     - 12,433; 49.8% utilization
     - ``signoff-1.rst``
   * - cts-part-4
     - prp_part, BUFx12f leaves, two buffers behind each scan input
     - clock tree, setup and hold repair
     - -26.5
     - -0.35
     - 10.0
     - not run
     - not run
     - 13,156; 52.2%
     - ``signoff-1.rst``
   * - place-top-7
     - prp_top, result port without gates, views of route-part-1b
     - detailed placement with setup repair
     - -19.9
     - -0.020
     - 12.7
     - 1,456 gcell edges estimated
     - not run
     - 6,103
     - ``clock-1.rst``
   * - cts-top-5
     - prp_top, gates at the leaves, subtree balance
     - clock tree, repair stopped in legalization
     - -119 after repair
     - -10.4
     - +10.0 after 10,993 hold buffers
     - not run
     - not run
     - not written
     - ``clock-1.rst``
   * - cts-top-7
     - prp_top, every leaf balanced, SRAM clocks early
     - clock tree, setup and hold repair
     - -94.7
     - -22.7
     - 10.0 (3,994 hold buffers)
     - not run
     - not run
     - 7,153
     - ``clock-1.rst``
   * - place-top-8
     - prp_top, views of cts-part-4 (outline 143.856 x 210.600 um)
     - detailed placement with setup repair
     - -16.2
     - -0.20
     - 12.7
     - 1,107 gcell edges estimated
     - not run
     - 6,131
     - ``clock-1.rst``
   * - cts-top-9
     - prp_top, partition gates below their pins
     - clock tree, setup and hold repair
     - -117.2
     - -29.2
     - 10.0 (4,549 hold buffers)
     - not run
     - not run
     - 7,229
     - ``clock-1.rst``
   * - route-part-2
     - prp_part, routing of cts-part-4, final views, GDS
     - GDS
     - -7.0 (own extraction, SS)
     - -0.007
     - 14.7 (SS only)
     - 0
     - 0 (router)
     - 13,099; 52.4% utilization
     - ``signoff-1.rst``
   * - so-part-3
     - prp_part, sign-off of route-part-2
     - whole sign-off run, 23 checks passed
     - -5.4 (up_valid output, SS)
     - -0.005
     - -2.6 (FF)
     - 0
     - 0 (deck)
     - 13,099
     - ``signoff-1.rst``
   * - cts-top-11
     - prp_top, views of route-part-2, balance legalized per pass
     - clock tree, setup and hold repair
     - -122.6 (res_ready)
     - -25.3
     - 10.0 (3,970 hold buffers)
     - not run
     - not run
     - 7,090
     - ``clock-1.rst``
   * - fn-4
     - prp_top, result port on two entries
     - lock, design, bench (16 of 16) and mutants
     -
     -
     -
     -
     -
     - 28 of 30 and 18 of 20 mutants caught
     - ``route-2.rst``
   * - route-top-1
     - prp_top, routing of cts-top-11
     - global route, stopped by the landing
     - not read
     - not read
     - not read
     - not cleared after 90 iterations
     - not run
     - 7,090
     - ``route-2.rst``
   * - grt-top-1
     - prp_top, global route of cts-top-11, 5 iterations
     - global route with congestion allowed
     - not read
     - not read
     - not read
     - 1,407 (1,107 from three enables over partitions)
     - not run
     - 7,090
     - ``route-2.rst``
   * - place-top-9
     - prp_top, result port on two entries (outline A)
     - detailed placement with setup repair
     - -24.1 (``core_rst_n`` to ``res_valid``)
     - -0.02
     - 13.3
     - 1,107 gcell edges estimated
     - not run
     - 6,078
     - ``route-2.rst``
   * - place-top-9b
     - prp_top, east column 60.048 um (outline B)
     - detailed placement with setup repair
     - -0.2
     - -0.0003
     - 11.8
     - 1,845 gcell edges estimated
     - not run
     - 6,004
     - ``route-2.rst``
   * - cts-top-12
     - prp_top, enables through channel repeaters (A and B)
     - clock tree, repair stopped in legalization
     - -368.5 (A)
     - -12.3 (A)
     - 10.0 (A, 6,602 hold buffers)
     - not run
     - not run
     - not written
     - ``route-2.rst``
   * - cts-top-13
     - prp_top, repeaters movable (A)
     - clock tree, setup and hold repair
     - -341.6 (``u_gate_part0`` enable)
     - -11.0
     - 10.0 (6,637 hold buffers)
     - not run
     - not run
     - 7,278
     - ``route-2.rst``
   * - cts-top-14
     - prp_top, enable registers beside the north repeaters (A)
     - clock tree, setup and hold repair
     - -107.8 (atmosphere multiply-add, 198 ps skew)
     - -19.3
     - 10.0 (7,384 hold buffers)
     - not run
     - not run
     - 7,315
     - ``route-2.rst``
   * - grt-top-2
     - prp_top, global route of cts-top-14, 50 iterations
     - global route, stopped by its time-out in extra iteration 35
     - not read
     - not read
     - not read
     - not read
     - not run
     - 7,315
     - ``route-2.rst``
   * - grt-top-3
     - prp_top, global route of cts-top-14, clock rules off, 5 iterations
     - global route (diagnosis)
     - not read
     - not read
     - not read
     - 7,013
     - not run
     - 7,315
     - ``route-3.rst``
   * - cts-top-15
     - prp_top, repair of cts-top-14's tree with the SDC read after the parasitics
     - clock tree, setup and hold repair
     - -115.3 (atmosphere multiply-add)
     - -19.3
     - 10.0 (6,686 hold buffers)
     - not run
     - not run
     - 7,264
     - ``route-3.rst``
   * - fn-5
     - prp_top, bench counts SRAM accesses in MBIST
     - lock (not checked in the copy), design, bench (16 of 16) and mutants
     -
     -
     -
     -
     -
     - 29 of 30 and 18 of 20 mutants caught
     - ``bench-4.rst``
   * - place-top-10
     - prp_top, trajectory SRAM below the north strip
     - detailed placement with setup repair
     - -0.2
     - -0.0002
     - 12.6
     - 1,107 gcell edges estimated (the three enable nets, before their repeaters)
     - not run
     - 6,102
     - ``route-3.rst``
   * - cts-top-16
     - prp_top, shared balance delays, SRAM clock buffers, clock nets through the channels
     - clock tree (repair stopped for cts-top-17)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``route-3.rst``
   * - cts-top-17
     - prp_top, stranded clock buffers moved across the row
     - clock tree, setup and hold repair
     - -156.9 (``veh_valid`` input)
     - -3.1
     - 10.0 (3,491 hold buffers)
     - not run
     - not run
     - 6,910
     - ``route-3.rst``
   * - cts-top-18
     - prp_top, partition gates on a south-channel trunk (trial in a copy)
     - clock tree only, balanced to 899 ps
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``route-3.rst``
   * - route-top-2
     - prp_top, routing of cts-top-17
     - global route, stopped while dropping clock rules after 50 iterations
     - not read
     - not read
     - not read
     - not read
     - not run
     - 6,910
     - ``route-3.rst``
   * - grt-top-4
     - prp_top, global route of cts-top-17, clock rules off, 5 iterations
     - global route (diagnosis)
     - not read
     - not read
     - not read
     - 378 (369 on one net over partition 1)
     - not run
     - 6,910
     - ``route-3.rst``
   * - route-top-3
     - prp_top, channel step before global routing
     - global route (zero overflow in 19 minutes), stopped by EST-0104 in repair
     - -150.1 (global routes)
     - -24.8
     - -254.5
     - 0
     - not run
     - 6,912
     - ``route-3.rst``
   * - route-top-4
     - prp_top, clock rules off, SDC read before parasitics
     - routed, final, GDS
     - -193.8 (final extraction)
     - -19.4
     - -69.2 (5,088 hold buffers in all)
     - 0
     - 0
     - 7,062 before fill
     - ``route-3.rst``
   * - so-top-1
     - prp_top, sign-off of route-top-4 without the DRC deck
     - sign-off, 17 checks pass, 8 fail
     - -193.8
     - -19.4
     - -69.2 (func), -759.7 (shift)
     - 0
     - not run
     - 6,905
     - ``signoff-2.rst``
   * - so-top-1f
     - prp_top, function checks beside so-top-1
     - bench 16 of 16, coverage pass, mutants pass, gatesim 0 of 24
     -
     -
     -
     -
     -
     -
     - ``signoff-2.rst``
   * - gs-top-1
     - prp_top, gate-level simulation of route-top-4 with the bench's assertion hold
     - gatesim 24 of 24 (0 of 24 in so-top-1f)
     -
     -
     -
     -
     -
     -
     - ``clock-2.rst``
   * - so-part-4
     - prp_part, whole sign-off of route-part-2 with current RTL and bench
     - sign-off OPEN, 24 checks pass, size, slack, clocks and electrical on the pending list
     - -5.4 (``up_valid`` output)
     - 0.0
     - -2.6 (FF)
     - 0
     - 0 (deck)
     - 13,099
     - ``clock-2.rst``
   * - cts-top-19 to cts-top-24
     - prp_top, clock trunk trials on place-top-10, tree stage only
     - tree, balanced to 858, 863, 1,013, 1,010, 768 and 627 ps
     - not read
     - not read
     - not read
     -
     - not run
     - not read
     - ``clock-2.rst``
   * - cts-top-25
     - prp_top, clock trunk, partition views with scan arcs, shift hold repair
     - tree and repair, balanced to 626 ps
     - -42.3
     - -0.7
     - 10.0 (1,880 and 220 hold buffers)
     -
     - not run
     - 6,747
     - ``clock-2.rst``
   * - route-top-5
     - prp_top, routing of cts-top-25
     - routed (42 minutes), final, GDS
     - -104.0 (final extraction)
     - -10.2
     - -38.2
     - 0
     - 0
     - 6,877 before fill
     - ``clock-2.rst``
   * - so-top-2
     - prp_top, sign-off of route-top-5 without ECO and DRC deck
     - sign-off, 18 pass, structure, constrained and goals fail only on stale pending rows
     - -104.0
     - -9.7
     - -38.2 (func), -180.4 (shift)
     - 0
     - not run
     - 6,721
     - ``clock-2.rst``
   * - so-top-2f
     - prp_top, function checks of route-top-5
     - coverage, gatesim 24 of 24, mutants pass
     -
     -
     -
     -
     -
     -
     - ``clock-2.rst``
   * - eco-part-4
     - prp_part, ECO stage on route-part-2
     - stopped by the out-of-memory killer at 32 GB in detailed route
     - -6.0 (after repair)
     - not read
     - 5.0 (after repair)
     - not read
     - not read
     - not read
     - ``clock-2.rst``
   * - eco-top-5a
     - prp_top, ECO on route-top-5, changed nets' wires only
     - stopped in detailed route at 1.35 million violations
     - -23.8 (after repair)
     - -8.2
     - 5.2 (after repair, both modes)
     -
     - not read
     - not read
     - ``clock-2.rst``
   * - eco-top-5
     - prp_top, ECO on route-top-5, every signal net routed again
     - routed (0 violations, 59 minutes), final, GDS
     - -62.4 (final extraction)
     - -1.6
     - 11.6 at SS
     - 0
     - 0
     - 6,745
     - ``clock-2.rst``
   * - so-top-3
     - prp_top, sign-off of eco-top-5 without the DRC deck, gatesim included
     - sign-off, 22 pass, rtl, slack, clocks, electrical and levels open
     - -62.4
     - -1.2
     - -28.5 (FF, func and shift)
     - 0
     - not run
     - 6,745
     - ``clock-2.rst``
   * - so-top-3d
     - prp_top, DRC deck alone on eco-top-5's GDS, 330 of 1,650 windows
     - drc open, M4.W.3 (3,332) and V1.S.2 (3)
     -
     -
     -
     -
     - 3,335
     -
     - ``clock-2.rst``
   * - eco-part-5
     - prp_part, threshold swaps on route-part-2 (24 cells), final, GDS, views
     - GDS, every wire kept
     - +5.6 (own extraction, SS)
     - 0
     - 14.7 (SS only)
     - 0
     - 0 (router)
     - 13,099
     - ``eco-1.rst``
   * - so-part-5
     - prp_part, sign-off of eco-part-5
     - whole sign-off run, 24 checks pass, size and clocks open
     - +5.9
     - 0
     - +0.1 (FF)
     - 0
     - 0 (deck)
     - 13,099
     - ``eco-1.rst``
   * - eco-top-6
     - prp_top, ECO on route-top-5 with launch skew
     - routed (0 violations, 50 minutes), final
     - -121.4 (final extraction)
     - -4.2
     - 6.7 at SS
     - 0
     - 0 (router)
     - not read
     - ``eco-1.rst``
   * - eco-top-7
     - prp_top, ECO on route-top-5, gates with a tied enable, clock pin slew
     - routed (0 violations, 54 minutes), final, GDS
     - -44.7 (final extraction)
     - -1.1
     - 21.5 at SS
     - 0
     - 0 (router)
     - not read
     - ``eco-1.rst``
   * - so-top-5d
     - prp_top, DRC deck alone on eco-top-7's GDS, stopped at 151 of 330 windows
     - no M4.W.3 marker, 4 V1.S.2
     -
     -
     -
     -
     - 4 of the failing rules
     -
     - ``eco-1.rst``
   * - eco-top-8
     - prp_top, as eco-top-7 with the partition clock pins balanced
     - routed (0 violations, 54 minutes), final, GDS
     - -63.3 (final extraction)
     - -2.2
     - 19.2 at SS
     - 0
     - 0 (router)
     - 6,759
     - ``eco-1.rst``
   * - so-top-5w
     - prp_top, sign-off of eco-top-8 in a second checkout without the
       documents, model and bench
     - layout checks only (design, bench, gatesim, power and ir could not
       run); its outputs fed the flat check
     - -63.3
     - -2.1
     - -3.4 (FF)
     - 0
     - not run
     - 6,759
     - ``eco-1.rst``
   * - so-top-6
     - prp_top, sign-off of eco-top-8 without the DRC deck, gatesim included
     - sign-off, 22 pass, rtl, slack, clocks, electrical and levels open
     - -63.3
     - -2.1
     - -3.4 (FF, func and shift)
     - 0
     - not run
     - 6,759
     - ``eco-1.rst``
   * - so-top-6d
     - prp_top, DRC deck alone on eco-top-8's GDS, 330 of 1,650 windows
     - drc open, V1.S.2 (3); no M4.W.3
     -
     -
     -
     -
     - 3
     -
     - ``eco-1.rst``
   * - eco-top-9
     - prp_top, first ECO round on route-top-5 with useful skew and the gate
       access moves
     - routed (0 violations, 51 minutes, 19.2 GB), final, GDS
     - -34.0 (final extraction)
     - -0.55
     - 24.5 at SS
     - 0
     - 0 (router)
     - 6,780
     - ``eco-2.rst``
   * - so-top-7
     - prp_top, sign-off of eco-top-9 without the DRC deck, gatesim included
     - sign-off, 22 pass, rtl, slack, clocks, electrical and levels open
     - -34.0
     - -0.51
     - -6.5 (FF, func and shift)
     - 0
     - not run
     - 6,780
     - ``eco-2.rst``
   * - so-top-7d
     - prp_top, DRC deck alone on eco-top-9's GDS, 330 of 1,650 windows
     - drc open, V1.S.2 (1)
     -
     -
     -
     -
     - 1
     -
     - ``eco-2.rst``
   * - eco-top-10
     - prp_top, second ECO round on eco-top-9, 15 ps setup margin
     - routed (0 violations, 48 minutes, 18.4 GB), final, GDS
     - -25.2 (final extraction)
     - -0.14
     - 22.9 at SS
     - 0
     - 0 (router)
     - 6,794
     - ``eco-2.rst``
   * - so-top-8
     - prp_top, sign-off of eco-top-10 without the DRC deck, gatesim included
     - sign-off, 22 pass, rtl, slack, clocks, electrical and levels open
     - -25.2
     - -0.14
     - -1.1 (FF, func and shift)
     - 0
     - not run
     - 6,794
     - ``eco-2.rst``
   * - so-top-8d
     - prp_top, DRC deck alone on eco-top-10's GDS, 330 of 1,650 windows
     - drc open, V1.S.2 (1)
     -
     -
     -
     -
     - 1
     -
     - ``eco-2.rst``
   * - route-part-3
     - prp_part, routing stage of cts-part-4 again at twelve threads, alone on
       the machine, for its run time
     - routed (0 violations, 33 minutes, 32.9 GB), not kept
     - -10.8 (global routes after repair)
     - -0.141
     - 10.0 (global routes)
     - 0
     - 0 (router)
     - not read
     - ``eco-2.rst``
   * - rtl-top-1
     - prp_top, top synthesis with ``-nordff``, sign-off's rtl check alone on
       its floorplan database
     - rtl, 4 of 6,427 registers differ (``u_seq.window_left[3:0]``)
     -
     -
     -
     -
     -
     - 4,996 (synthesized, partitions aside)
     - ``synth-2.rst``
   * - rtl-top-2
     - prp_top, rtl-top-1 with ``window_next[3:0]`` listed as retimed
     - rtl, every item but the pending row passes
     -
     -
     -
     -
     -
     -
     - ``synth-2.rst``
   * - synth-2
     - prp_part, Sklansky and Han-Carlson final adders against Kogge-Stone
     - synthesis, 72,951 and 74,762 cells without buffers and ties (81,798)
     -
     -
     -
     -
     -
     - 11,495 (Han-Carlson, scan flops counted)
     - ``synth-2.rst``
   * - cts-part-5
     - prp_part, Sklansky adders, SRAM clock leaves, four threads
     - tree stage
     - -40.1
     - -4.160
     - 3.6
     - not read
     - not run
     - 12,777
     - ``synth-2.rst``
   * - cts-part-6
     - prp_part, Han-Carlson adders, SRAM clock leaves, four threads
     - tree stage, worst register clock slew 32.9 ps at TT (placement
       parasitics)
     - -6.4
     - -0.017
     - 10.0
     - not read
     - not run
     - 12,531
     - ``synth-2.rst``
   * - cts-top-26
     - prp_top, ``-nordff`` synthesis on cts-part-6's views, die 638.496 x
       238.680 um, four threads (placement is place-top-12, 0.0 ps)
     - tree stage
     - -18.0
     - -0.053
     - 10.0
     - 1,080 congested edges after placement
     - not run
     - 6,772
     - ``synth-2.rst``
   * - ms-1
     - both, ``make signoff`` on d15f33d from a clean clone, eight threads
     - partition routed, ECO, GDS and sign-off (52 minutes to its views);
       top routed, stopped in its ECO (an access-move gate with no free
       site)
     - 0.0 (partition final), -54.5 (top tree stage)
     - -0.256 (partition tree stage)
     - 9.2 (partition final, SS)
     - 0
     - 0 (router, both)
     - 13,092 (partition)
     - ``signoff-3.rst``
   * - so-part-6
     - prp_part, sign-off of ms-1's partition, beside the top's layout
     - sign-off FAIL on one hold endpoint, size and clocks open
     - +5.6
     - 0
     - -0.8 (FF, an SRAM input)
     - 0
     - 0 (router)
     - 13,092
     - ``signoff-3.rst``
   * - eco-part-6
     - prp_part, ECO threshold swaps on ms-1's routed partition with the
       hold swap passing over RVT cells
     - ECO (31 RVT and 92 SLVT swaps), not signed off
     - +5.6 (ECO extraction)
     - 0
     - -0.0 (FF, ECO extraction; -3.8 before)
     -
     -
     -
     - ``signoff-3.rst``
   * - ms-2
     - both, ``make signoff`` on 1dd06fc from a clean clone, twelve threads
     - partition routed, ECO, GDS and sign-off (44 minutes to its views); top
       routed (2,079 s), then stopped
     - 0.0 and -12.1 (partition final, own SDC order), -18.0 (top tree stage)
     -
     - 6.1 (partition final, SS)
     - 0
     - 0 (router, both)
     - 12,478 (partition)
     - ``signoff-3.rst``
   * - so-part-7
     - prp_part, sign-off of ms-2's partition
     - sign-off FAIL on setup (1 endpoint), one output, scan-enable slew and
       the recorded figures; size, clocks and hold pass
     - -2.4
     - -0.002
     - +0.5 (FF)
     - 0
     - 0 (router)
     - 12,478
     - ``signoff-3.rst``
   * - eco-part-7
     - prp_part, ECO threshold swaps on ms-2's routed partition with the SDC
       read after the parasitics
     - ECO (232 SLVT and 3 RVT swaps), not signed off
     - -2.4 (ECO extraction; -6.3 before)
     - -0.002
     - +0.5 (FF, ECO extraction)
     -
     -
     -
     - ``signoff-3.rst``
   * - grt-part-1
     - prp_part, routing stage to global routes on ms-2's tree, ten setup
       passes and 20% slew margin (a); the same with pin swaps (b)
     - global route with repair, 0 overflow
     - 0.0 (a), -18.1 (b); -19.4 in ms-2
     - 0 (a), -0.866 (b)
     - 7.4 (a), 7.7 (b)
     - 0
     - not run
     -
     - ``signoff-3.rst``
   * - route-part-4
     - prp_part, the committed routing, ECO and final stages on ms-2's clock
       tree, twelve threads
     - routed (1,541 s, 30.5 GB), ECO (15 SLVT and 6 RVT swaps), GDS
     - +6.5 (final, SS)
     - 0
     - 21.8 (final, SS)
     - 0
     - 0 (router)
     - 12,485
     - ``signoff-3.rst``
   * - so-part-8
     - prp_part, sign-off of route-part-4 with ``--record``
     - sign-off FAIL on scan-enable slew at FF only (14 pins, 0.330 ns); 25
       checks pass, setup and hold among them
     - +6.5
     - 0
     - +2.8
     - 0
     - 0 (router)
     - 12,485
     - ``signoff-3.rst``
   * - eco-top-11
     - prp_top, the committed ECO, first round, on ms-2's routed top, eight
       threads
     - ECO and final timing (2,087 s, 17.7 GB), 0 access moves, 7 launch
       moves and 165 capture buffers
     - -86.4 (-122.8 before)
     - -6.775
     - 27.2 (final, SS)
     - 0
     - 0 (router)
     - not read
     - ``signoff-3.rst``
   * - route-part-5 and so-part-9e
     - prp_part, route-part-4 with a 30% slew margin on global routes; the
       electrical check alone
     - routed, ECO, GDS; electrical open, 20 scan-enable pins at FF, worst
       0.3317 ns (not kept)
     - +6.1 (final, SS)
     - 0
     - 21.5 (final, SS)
     - 0
     - 0 (router)
     -
     - ``signoff-3.rst``
   * - rx-2
     - both, synthesized netlists, merge flags reset
     - ``check-reset-x`` (Icarus, 39 s): PASS, no control output unknown in
       400 cycles after reset
     -
     -
     -
     -
     -
     -
     - ``signoff-4.rst``
   * - se-part-1
     - prp_part, scan-enable split on ms-2's clock tree, placement only
     - 175 nets split behind 354 BUFx4, legal, at most 1.5 um of
       displacement, 0.0% more wire length; not routed
     -
     -
     -
     -
     -
     -
     - ``signoff-4.rst``
   * - ms-3
     - both, ``make signoff`` on e1f5fcc from a clean clone, twelve threads
     - every stage, both sign-off runs and every project check, 11,635 s
       (exit status 2)
     - +6.5 (partition final), -78.7 (top final)
     -
     - 21.8 and 27.3 (finals, SS)
     - 0
     - 0 (router, both)
     - 12,485 (partition), 6,855 (top)
     - ``signoff-4.rst``
   * - so-part-10
     - prp_part, sign-off in ms-3
     - SIGNOFF OPEN, electrical alone (14 SE pins at 0.330 ns at FF)
     - +6.5
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 12,485
     - ``signoff-4.rst``
   * - route-top-6
     - prp_top, routing stage in ms-3 (tree stage cts-top-27)
     - routed, 1,881 s, 17.5 GB
     - -17.0 (tree), -160.7 and -212.0 (global routes, before and after
       repair)
     - -8.593
     - 3.9 (global routes)
     - 0
     - 0 (router)
     -
     - ``signoff-4.rst``
   * - eco-top-12 and eco-top-13
     - prp_top, the two ECO rounds in ms-3
     - partition pins 112 to 141 ps earlier, 2 registers launching earlier
       and 142 capturing later, then 1 and 5; 1,535 s and 1,573 s, 18.8 GB
     - -196.5, -122.5 (before each round), -78.7 (final)
     -
     - 27.3 (final, SS)
     - 0
     - 0 (router)
     - 6,855
     - ``signoff-4.rst``
   * - so-top-9
     - prp_top, sign-off in ms-3
     - SIGNOFF FAIL: slack, electrical, levels, gatesim, equiv, rtl,
       crossings, power, ir, rebuilt, record
     - -78.7
     - -0.999
     - -3.4 (FF)
     - 0
     - 0 (deck on 308 of 1,536 windows)
     - 6,855
     - ``signoff-4.rst``
   * - grt-top-5
     - prp_top, tree stage with the partition's final-timing latency, to
       global route, on ms-3's placement, four threads
     - repaired on global routes
     - -66.5 (tree), -126.2 and -77.3 (global routes)
     -
     - 5.3 (global routes)
     - 0
     -
     -
     - ``signoff-4.rst``
   * - grt-top-6
     - prp_top, grt-top-5 with clock wires estimated on M5 (not kept)
     - repaired on global routes
     - -147.6 (tree), -181.6 and -130.3 (global routes)
     -
     - -6.1 (global routes)
     - 0
     -
     -
     - ``signoff-4.rst``
   * - grt-top-7
     - prp_top, a down bus loaded beside ``u_part3`` (taken back out), from
       synthesis on ms-3's partition, four threads
     - placed, tree, stopped in global route repair
     - -272.7 (placement), -151.5 (tree), -352.8 (global routes before
       repair)
     -
     - -177.8 (global routes)
     -
     -
     -
     - ``signoff-4.rst``
   * - route-top-7, eco-top-14 and eco-top-15
     - prp_top, top2: the tree latency, chain tail and scan-enable split
       changes from synthesis on ms-3's partition, eight threads, scratch
       script
     - routed (2,320 s), two ECO rounds (2,051 s and 1,704 s, the second run
       again after the access move fix), GDS
     - -145.7 and -131.8 (global routes), -115.8, -130.6 (before each
       round), -82.0 (final)
     -
     - 27.8 (final, SS)
     - 0
     - 0 (router)
     -
     - ``signoff-4.rst``
   * - so-top-10
     - prp_top, sign-off on top2 without DRC, LVS, bench, coverage and
       mutants; ``check-ir`` with so-part-10
     - crossings, equiv, gatesim, rtl, power, ir pass; slack open; clocks
       fail (port skew 65.9 ps); combined IR 2.512% PASS
     - -82.0
     - -2.378
     - +1.2 (FF)
     - 0
     - not run
     -
     - ``signoff-4.rst``
   * - ms-4
     - both, ``make signoff`` from a clean clone of edc6b4e, twelve threads
     - stopped by hand after the partition's views (55 min), to start ms-5
       with the RTL changes below; partition final timing +4.4 ps setup,
       +19.8 ps hold, clock latency 295.4 to 363.6 ps at SS
     - +4.4 (partition)
     -
     - +19.8 (partition)
     - 0
     -
     -
     - ``signoff-5.rst``
   * - bench-top-s11
     - prp_top, ``signoff --only bench`` on the reversed down bus and the
       port reset synchronizer
     - bench 16 of 16, pass cycles 768, LANES 2
     -
     -
     -
     -
     -
     -
     - ``signoff-5.rst``
   * - place-top-s11 and grt-top-8
     - prp_top, both RTL changes and the result registers held by their
       pins, on ms-3's partition, three threads, scratch script
     - global route with repair
     - +0.8 (placement), -19.1 (tree), -114.2 and -98.1 (global routes)
     - -20.090 (global routes)
     - -30.8 (global routes)
     - 0
     -
     - 6,022.5 (placement)
     - ``signoff-5.rst``
   * - eco-test-s11
     - prp_top, the ECO's port register window and leaf copies on top2's
       routed database and extraction, no routing
     - ``u_seq.eph_valid_q`` and ``veh_valid_q`` 676 to 623 ps, port mean
       598 ps
     -
     -
     -
     -
     -
     -
     - ``signoff-5.rst``
   * - flat-shift-1
     - both, ``check-flat`` at SS in shift on ms-3's sign-off outputs with
       the ICG condition taken out of the Liberty copy
     - 0 unclocked pins (46,990 before)
     - +214.1
     -
     - +21.8
     -
     -
     -
     - ``signoff-5.rst``
   * - grt-top-9
     - prp_top, place-top-s11 with the loader's staging load taken from the
       buffer state, three threads, scratch script
     - global route with repair
     - -16.6 (placement), -41.6 (tree), -112.1 and -85.5 (global routes)
     - -0.531 (global routes)
     - +8.6 (global routes)
     - 0
     -
     -
     - ``signoff-5.rst``
   * - ptree-s11
     - prp_part, 17 clock tree trials at the tree stage on ms-4's placement,
       three threads, scratch folder
     - tree stage with repair for the chosen tree
     - +0.1 (chosen), -6.4 (baseline)
     -
     - +10.0
     -
     -
     -
     - ``signoff-5.rst``
   * - ms-5 and so-part-12
     - both, ``make signoff`` from a clean clone of 4e90cca, run again in the
       same folder at a71890b after a stop in the top's tree stage; partition
       sign-off in the second run
     - partition SIGNOFF PASS (28 passed)
     - +4.4 (partition)
     - 0
     - +5.0 (partition, FF)
     - 0
     - 0 (sign-off DRC)
     - 12,520.2 (partition)
     - ``signoff-5.rst``
   * - so-top-11
     - prp_top, sign-off in ms-5's second run
     - SIGNOFF FAIL: electrical (tie net slew), levels (stale row); open:
       slack, clocks (port skew 60.3 ps), record
     - -23.9
     - -0.298
     - +2.5 (FF)
     - 0
     - 0 (sign-off DRC)
     - 6,796.0
     - ``signoff-5.rst``
   * - tie-s11
     - prp_top, placement with a tie cell for each tie load on grt-top-9's
       floorplan, three threads, scratch folder
     - placed, 13 TIEHIx1 cells each within 2 um of its load
     - -0.8
     -
     - +12.5
     -
     -
     -
     - ``signoff-5.rst``
   * - view-s12
     - prp_part, views of ms-5's final database written again with and
       without the extraction read back, one thread, scratch folder
     - views; FF hold at ``scan_in[0]`` 58.6 ps without the SPEF, 113.2 ps
       with it, 129.5 ps needed flat
     -
     -
     -
     -
     -
     -
     - ``signoff-6.rst``
   * - leaves-s12
     - prp_top, clock arrival of every register on ms-5's tree stage and on
       its final database with the sign-off SPEF, one thread
     - report; routed leaves 589 to 696 ps at SS against 633 to 681 ps at
       the tree stage
     -
     -
     -
     -
     -
     -
     - ``signoff-6.rst``
   * - bal-s12
     - prp_top, the first ECO round's leaf balance on ms-5's routed database,
       without routing, two threads
     - 2 balance buffers out, 133 delay buffers on 127 early leaves
     -
     -
     -
     -
     -
     -
     - ``signoff-6.rst``
   * - trunk-s12
     - prp_top, the eight trunk and riser nets alone, detailed routing on
       ms-5's global routes with their long guides on M6 and M7, then with a
       0.16 um rule, three threads
     - routed on M6 and M7, R 28 to 32% lower, C 14 to 39% higher; the rule
       changed nothing
     -
     -
     -
     -
     - 0
     -
     - ``signoff-6.rst``
   * - pir-s12
     - prp_part, ``signoff --only power,ir`` on the bench run ``partial``, on
       ms-5's partition, two jobs
     - SIGNOFF PARTIAL, IR 0.435% at 41.4 mW, 845 s
     -
     -
     -
     -
     -
     -
     - ``signoff-6.rst``
   * - so-part-13
     - prp_part, sign-off in ms-6 (6b35180)
     - SIGNOFF PASS, 27 passed
     - +4.0
     - 0
     - +4.4 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,441.8 (cells), 52.60% utilization
     - ``signoff-6.rst``
   * - ms-6 top
     - prp_top, ``make signoff`` stages in ms-6 (6b35180), twelve threads
     - final: global routes -9.3 ps after repair, -4.9 ps before the second
       ECO round, -2.4 ps at the end
     - -2.4
     - -0.002
     - +14.3 (SS)
     - 0
     - 0
     - 6,785.6
     - ``signoff-6.rst``
   * - so-top-12
     - prp_top, sign-off in ms-6
     - SIGNOFF FAIL on three pending rows with nothing under them
       (electrical, clocks, record); open: slack
     - -2.4
     - -0.002
     - +4.9 (FF)
     - 0
     - 0 (sign-off DRC)
     - 6,785.6
     - ``signoff-6.rst``
   * - ms-6b
     - prp_top, both ECO rounds and sign-off again on ms-6's routed top with
       a 25 ps setup margin in the second round (278c834), twelve threads,
       scratch folder; sign-off stopped by hand
     - final: -8.9 ps after the second round's new routes (it had repaired
       to +15.7 ps)
     - -8.9
     - -0.029
     - +15.6 (SS)
     - 0
     - 0
     -
     - ``signoff-6.rst``
   * - flat6-s12
     - both, ``scripts/flat_timing.sh`` on ms-6's sign-off outputs with
       unloaded drivers counted apart, three threads
     - FAIL: skew 101.8 ps at SS, hold -14.0 ps at FF; latency 599.8 ps at
       SS, 476.8 at TT, 407.9 at FF
     - -2.4
     -
     - -14.0 (FF)
     -
     -
     -
     - ``signoff-6.rst``
   * - scan6-s12
     - both, ``scripts/sim_scan_shift.sh`` on ms-6's final netlists with the
       ICGx2 model
     - PASS, 4 chains of the partition and 20 of the top
     -
     -
     -
     -
     -
     -
     - ``signoff-6.rst``
   * - pir6-s12
     - both, ``signoff --only power,ir`` on the bench run ``partial``, on
       ms-6, three jobs each
     - SIGNOFF PARTIAL; IR 1.524% (top) and 0.437% (partition), 2.452%
       added at 1.25 times
     -
     -
     -
     -
     -
     -
     - ``signoff-6.rst``
   * - ms-6c
     - prp_top, threshold swaps after ms-6's second ECO round (7a78f18), on
       a copy of ms-6's build, twelve threads
     - 61 cells swapped; final setup +10.3 ps, hold +14.3 ps at SS
     - +10.3
     - 0
     - +14.3 (SS)
     - 0
     - 0
     -
     - ``signoff-6.rst``
   * - flat7-s12
     - both, ``scripts/flat_timing.sh`` on ms-6c's final top netlist and SPEF
       with ms-6's partition, three threads
     - FAIL: skew 101.8 ps at SS, hold -12.7 ps at FF; setup +9.5 ps at SS
     - +9.5
     -
     - -12.7 (FF)
     -
     -
     -
     - ``signoff-6.rst``
   * - so-top-14
     - prp_top, sign-off of ms-6c with the slack row still pending, stopped
     - every slack item met; FAIL on the stale row
     - +10.3
     - 0
     - +4.9 (FF)
     -
     -
     - 6,785.6
     - ``signoff-6.rst``
   * - so-top-15
     - prp_top, sign-off of ms-6c (1fbbfe9), ``--record``
     - SIGNOFF PASS, 29 passed
     - +10.3
     - 0
     - +4.9 (FF)
     - 0
     - 0 (sign-off DRC)
     - 6,785.6
     - ``signoff-6.rst``
   * - eco-s13a
     - prp_top, first ECO round with the partitions' mean latency less their
       port driver, on a copy of ms-6's routed top, three threads, stopped
       in detailed routing
     - leaf balance: 2 buffers out, leaves -26 to +41 ps around the
       partitions' mean before routing
     -
     -
     -
     -
     -
     -
     - ``signoff-7.rst``
   * - eco-s13e
     - prp_top, first ECO round up to the leaf balance, with every late leaf
       walked, on a copy of ms-6's routed top
     - leaf balance: 111 buffers out, leaves -33 to +36 ps before routing
     -
     -
     -
     -
     -
     -
     - ``signoff-7.rst``
   * - so-part-14
     - prp_part, sign-off in ms-7 (c340d07), ``--record``
     - SIGNOFF PASS, 27 passed
     - +4.0
     - 0
     - +4.4 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,441.8 (cells), 52.60% utilization
     - ``signoff-7.rst``
   * - ms-7 top, first pass
     - prp_top, ``make signoff`` stages in ms-7 (ac22a90 from the ECO on),
       twelve threads
     - final: -30.5 ps before the second ECO round, -25.9 ps before the
       threshold swap, +11.6 ps at the end
     - +11.6
     - 0
     - +24.3 (SS)
     - 0
     - 0
     - 6,767.6
     - ``signoff-7.rst``
   * - so-top-16
     - prp_top, sign-off of ms-7's first pass, ``--record``
     - SIGNOFF FAIL: hold -2.3 ps at FF (2 endpoints), clock pin slew
       86.2 ps at TT (6 pins), one V1.S.2 marker
     - +11.6
     - 0
     - -2.3 (FF)
     - 0
     - 1 (sign-off DRC)
     - 6,767.6
     - ``signoff-7.rst``
   * - flat8-s13
     - both, ``scripts/flat_timing.sh`` on ms-7's first-pass top netlist and
       SS extraction with so-part-14's partition, three threads
     - FAIL: hold -5.0 ps at FF; skew 81.2, 79.3 and 82.6 ps, insertion
       594.7, 469.0 and 403.4 ps at SS, TT and FF
     - +9.4
     -
     - -5.0 (FF)
     -
     -
     -
     - ``signoff-7.rst``
   * - ms-7 top, second pass
     - prp_top, both ECO rounds again with a6b9213, then the swaps, final
       and GDS
     - final: -22.5 ps before the second ECO round, -25.3 ps before the
       threshold swap, +13.5 ps at the end
     - +13.5
     - 0
     - +22.3 (SS)
     - 0
     - 0
     - 6,772
     - ``signoff-7.rst``
   * - so-top-17
     - prp_top, sign-off of ms-7's second pass, ``--record``
     - SIGNOFF PASS, 29 passed
     - +13.5
     - 0
     - +7.5 (FF)
     - 0
     - 0 (sign-off DRC)
     - 6,772
     - ``signoff-7.rst``
   * - check-flat in ms-7
     - both, ``make check-flat`` on so-part-14 and so-top-17
     - PASS in both modes at every corner: skew 81.7, 82.8 and 83.1 ps,
       insertion 595.2, 472.5 and 403.7 ps at SS, TT and FF
     - +9.4
     -
     - +1.6 (FF, shift)
     -
     -
     -
     - ``signoff-7.rst``
   * - so-part-15
     - prp_part, ``--release`` in ms-7's clone at ff2b5ea
     - SIGNOFF PASS, 28 passed
     - +4.0
     - 0
     - +4.4 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,442
     - ``signoff-8.rst``
   * - so-top-18
     - prp_top, ``--release`` in ms-7's clone, beside so-part-15
     - SIGNOFF FAIL on levels and record: the partition's sign-off folder
       was emptied by so-part-15 while this run read it
     - +13.5
     - 0
     - +7.5 (FF)
     - 0
     - 0 (sign-off DRC)
     - 6,772
     - ``signoff-8.rst``
   * - so-top-19
     - prp_top, ``--release`` in ms-7's clone after so-part-15
     - SIGNOFF PASS, 30 passed
     - +13.5
     - 0
     - +7.5 (FF)
     - 0
     - 0 (sign-off DRC)
     - 6,772
     - ``signoff-8.rst``
   * - ms-8
     - both, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
       ff2b5ea (release 1.0), twelve threads
     - exit status 0 after 12,461 s: both levels SIGNOFF PASS, every
       project check passed, 24 hand-off views
     - +4.0 and +13.5
     - 0
     - +4.4 and +7.5 (FF)
     - 0
     - 0 (router and sign-off DRC)
     - 12,442 and 6,772
     - ``signoff-8.rst``
   * - so-part-16
     - prp_part, sign-off of ms-8, ``--release``
     - SIGNOFF PASS, 28 passed
     - +4.0
     - 0
     - +4.4 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,442
     - ``signoff-8.rst``
   * - so-top-20
     - prp_top, sign-off of ms-8, ``--release``
     - SIGNOFF PASS, 30 passed
     - +13.5
     - 0
     - +7.5 (FF)
     - 0
     - 0 (sign-off DRC)
     - 6,772
     - ``signoff-8.rst``
   * - check-flat in ms-8
     - both, ``make check-flat`` on so-part-16 and so-top-20
     - PASS in both modes at every corner: skew 81.7, 82.8 and 83.1 ps,
       insertion 595.2, 472.5 and 403.7 ps at SS, TT and FF
     - +9.4
     -
     - +1.6 (FF, shift)
     -
     -
     -
     - ``signoff-8.rst``
   * - fn-6
     - prp_top, CI on 510ca11 (bench with the port-fault phases)
     - lock, design, bench 16 of 16, coverage 99.73% and 99.47%, mutants
       28 of 30 and 17 of 20, placement of the partition, 1,772 s
     -
     -
     -
     -
     -
     -
     - ``bench-5.rst``
   * - top-9a
     - prp_top, ms-9's first top (RTL of c2421ad)
     - global routes, then stopped in detailed routing
     - -170.9 (``u_traj.current`` and its gate enables)
     - -98.0
     - -17.8
     - 0 after extra iterations
     - not run
     -
     - ``signoff-9.rst``
   * - part-9a
     - prp_part, ms-9's partition sized from the netlist (141.264 x
       206.280 um)
     - GDS and views
     - +4.2
     - 0
     - +5.6
     - 0
     - 0 (router)
     - 52.7% utilization
     - ``signoff-9.rst``
   * - so-part-17
     - prp_part, sign-off of part-9a at 1320f3b, ``--record`` (record not
       kept)
     - SIGNOFF FAIL, 26 passed, goals failed: die 29,140 um2 against at most
       28,900
     - +4.2
     - 0
     - +3.9 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,598
     - ``signoff-9.rst``
   * - top-9b
     - prp_top, ms-9's second top (RTL of ec2c365) on part-9a's views
     - routed, stopped in the first ECO round
     - -121.8 (extracted, before the ECO rounds)
     - -6.41
     - -6.9
     - 0
     - 0 (router)
     -
     - ``signoff-9.rst``
   * - fn-7
     - prp_top, CI on 1320f3b (one initial block per bench run)
     - bench 16 of 16, mutants 28 of 30 and 17 of 20, 802 s
     -
     -
     -
     -
     -
     -
     - ``bench-5.rst``
   * - part-9b
     - prp_part, ms-9's partition on the kept outline (140.832 x 205.200
       um), e0477f5
     - GDS and views
     - +4.4
     - 0
     - +21.8
     - 0
     - 0 (router)
     - 52.9% utilization
     - ``signoff-9.rst``
   * - so-part-18
     - prp_part, sign-off of part-9b at e0477f5, ``--record``
     - SIGNOFF PASS, 27 passed
     - +4.4
     - 0
     - +4.0 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,541
     - ``signoff-9.rst``
   * - top-9c
     - prp_top, ms-9's top on part-9b's views (288d3ff)
     - tree stage and its repair, then routing, ended with the session
     - -12.4
     - -0.084
     - +10.0
     - not read
     - not run
     -
     - ``signoff-9.rst``
   * - top-10
     - prp_top, top-9c routed and through its ECO rounds and swaps in ms-10
       (``make signoff SIGNOFF_FLAGS=--record`` at d746151)
     - GDS
     - +0.4
     - 0
     - +21.2 (SS)
     - 0
     - 0 (router)
     - 7,648
     - ``signoff-10.rst``
   * - so-part-19
     - prp_part, sign-off of part-9b at d746151, ``--record``
     - SIGNOFF PASS, 28 passed, the figures of so-part-18
     - +4.4
     - 0
     - +4.0 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,541
     - ``signoff-10.rst``
   * - so-top-21
     - prp_top, sign-off of top-10, ``--record``
     - SIGNOFF FAIL, 29 passed, port skew 52.2 to 55.4 ps (at most 50)
     - +0.4
     - 0
     - +0.06 (FF)
     - 0
     - 0 (sign-off DRC)
     - 7,648
     - ``signoff-10.rst``
   * - check-flat in ms-10
     - both, ``make check-flat`` on so-part-19 and so-top-21
     - FAIL: insertion 615.9 ps at SS, skew 104.3 ps and hold -8.6 ps at FF
     - +0.4
     -
     - -8.6 (FF)
     -
     -
     -
     - ``signoff-10.rst``
   * - leaves-10a
     - prp_top, leaf copies moved on top-10's second round, only the changed
       nets routed again
     - stopped in detailed routing, 769,882 violations at 30% of the first
       pass
     -
     -
     -
     -
     - 769,882 (router, 30%)
     -
     - ``signoff-10.rst``
   * - leaves-10b
     - prp_top, the same with every signal net routed again, then the
       flavour stage and the swaps
     - GDS, not signed off: a scan enable net at 327.5 ps of slew (at most
       320)
     - +6.6
     - 0
     - +3.2
     - 0
     - 0 (router)
     -
     - ``signoff-10.rst``
   * - top-10c
     - prp_top, top-10's second round with the leaves stage (slew and hold
       repair, every net routed again) and the flavour stage, 17f9ece
     - GDS
     - +5.9
     - 0
     - +20.2 (SS)
     - 0
     - 0 (router)
     -
     - ``signoff-10.rst``
   * - so-part-20
     - prp_part, sign-off of part-9b at 17f9ece, ``--release``
     - SIGNOFF PASS, 29 passed
     - +4.4
     - 0
     - +4.0 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,541
     - ``signoff-10.rst``
   * - so-top-22
     - prp_top, sign-off of top-10c, ``--release``
     - SIGNOFF FAIL: routing (patches dropped) and LVS (six M2 shapes
       missing from the GDS); stopped in its DRC
     - +5.9
     - 0
     - +8.9 (FF)
     - 0
     - not finished
     -
     - ``signoff-10.rst``
   * - top-10d
     - prp_top, top-10c with the flavour swaps made on the routed database
       (d35d34b)
     - GDS
     - +5.9
     - 0
     - +20.2 (SS)
     - 0
     - 0 (router)
     -
     - ``signoff-10.rst``
   * - so-top-23
     - prp_top, sign-off of top-10d at d35d34b, ``--release``
     - SIGNOFF PASS, 31 passed
     - +5.9
     - 0
     - +8.9 (FF)
     - 0
     - 0 (sign-off DRC)
     - 7,653
     - ``signoff-10.rst``
   * - check-flat in ms-10, release
     - both, ``make check-flat`` on so-part-20 and so-top-23
     - PASS in both modes at every corner: skew 68.7, 67.8 and 73.6 ps,
       insertion 596.9, 467.7 and 397.1 ps at SS, TT and FF
     - +5.9
     -
     - +3.0 (FF, shift)
     -
     -
     -
     - ``signoff-10.rst``
   * - fn-8
     - prp_top, CI on d96b88f (bench with the five-channel phase)
     - lock, design, bench 16 of 16, coverage, mutants 28 of 30 and 17 of
       20, placement of the partition, 587 s
     -
     -
     -
     -
     -
     -
     - ``bench-6.rst``
   * - fn-8a, fn-8b
     - prp_top, bench of d96b88f at LANES = 2 and 3
     - bench 16 of 16 each, 768 and 512 cycles a pass, five channels 240
       and 160 cycles apart
     -
     -
     -
     -
     -
     -
     - ``bench-6.rst``
   * - fn-8c
     - prp_top, release 1.0.1's RTL with the bench of d96b88f, LANES = 3
     - bench 15 of 16, ``partial`` failed (passes 192 cycles apart)
     -
     -
     -
     -
     -
     -
     - ``bench-6.rst``
   * - part-11
     - prp_part, the pass fix from a clean clone of 08237c8
     - GDS and views
     - +15.5
     - 0
     - +6.2
     - 0
     - 0 (router)
     - 53.2% utilization
     - ``signoff-11.rst``
   * - so-part-21
     - prp_part, sign-off of part-11 at 08237c8, ``--release``
     - SIGNOFF FAIL, 27 passed, record failed: power 42.81 mW against
       41.886 +- 0.838
     - +15.5
     - 0
     - +6.2 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,608
     - ``signoff-11.rst``
   * - so-part-22
     - prp_part, sign-off of part-11 at 08237c8, ``--record``
     - SIGNOFF PASS, 27 passed
     - +15.5
     - 0
     - +6.2 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,608
     - ``signoff-11.rst``
   * - so-part-23
     - prp_part, sign-off of part-11 at 2f58d73, ``--release``
     - SIGNOFF PASS, 28 passed
     - +15.5
     - 0
     - +6.2 (FF)
     - 0
     - 0 (sign-off DRC)
     - 12,608
     - ``signoff-11.rst``
   * - top-11
     - prp_top, the pass fix from a clean clone of 08237c8
     - final database and GDS; run stopped before sign-off
     - -55.2 (trajectory gate enables)
     - -1.26
     - +24.4 (SS)
     - 0
     - 0 (router)
     -
     - ``signoff-11.rst``
