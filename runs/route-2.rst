Top routing
===========

Route-top-1
-----------

Route-top-1 took the cts-top-11 database into ``flow/lib/route.tcl`` on eight
threads. Global routing did not converge: it ran 50 extra iterations, dropped
the non-default rule of one clock net, and was in a second round of extra
iterations when the landing stopped it, after about two hours. Nothing was
written.

A global route of the same database with five extra iterations and
``-allow_congestion`` (grt-top-1, four threads, 4 minutes) gave the overflow
that the router could not clear::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M3       1256051   222747     17.73%        0 /  6 / 1155
   Total    5340805   859559     16.09%        8 /  9 / 1407

Binned by position, 1,107 of the 1,407 overflows lay in three columns of 369
gcells each, at x = 210.9, 363.1 and 490.8 um. Each held one net with
capacity 0 and usage 1 over the whole height of a partition. The three nets
were the enables of the partition clock gates of ``u_part1`` to ``u_part3``:
the enable register sits in the north strip and the gate below the
partition's clock pin in the south channel, so the wire crosses the
partition, where the abstract blocks M1 to M6. The router kept it on M3 in
every iteration.

The remaining 300 overflows were horizontal, at the north end of the east
column between ``u_part3`` and the trajectory SRAM (x 575 to 625 um,
y 200 to 240 um). Cell area per 10 um bin there reached 93% after the tree
and hold repair, with the vehicle and ephemeris pins above it.

Fixes
-----

* ``flow/prp_top/clock_root.tcl`` now sends each partition gate's enable
  through two repeaters, one at each end of the channel west of the
  partition, and marks the wire between them dont_touch, so that the long
  wire runs down the channel. A first version also marked the repeaters
  dont_touch, and repair_design then stopped with RSZ-3006 on the net in
  front of them.
* Two outlines were built from the same netlist side by side: the planned
  one (A, east column 50.112 um, die 650.592 x 244.080 um) and one with a
  60.048 um east column (B, die 660.528 x 244.080 um), to give the north end
  of the east column more room.

The same netlist also carries the new result port (two entries on a
registered read pointer, see the specification's section on the up bus and
merge), which takes ``res_ready`` off the 278 port and spare flops that made
cts-top-11's worst paths (-122.6 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - place-top-9 (A)
     - place-top-9b (B)
   * - die (um)
     - 650.592 x 244.080
     - 660.528 x 244.080
   * - setup WNS (ps, placement parasitics)
     - -24.1 (``core_rst_n`` to ``res_valid``)
     - -0.2
   * - hold (ps)
     - 13.3
     - 11.8
   * - cells
     - 46,519
     - 45,784

Clock tree with the channel repeaters
-------------------------------------

cts-top-12 stopped in both outlines. In A, repair_design first stopped with
RSZ-3006 on the net in front of a dont_touch repeater, and with that taken
off, the final legalization stopped with DPL-0033: the part 0 north repeater
had been resized to BUFx16f while fixed and overlapped a tap cell. In B,
legalization stopped with DPL-0036 on 82 flops of the trajectory unit at the
north end of the east column. The repeaters are now movable and not
dont_touch, and B was not taken further.

cts-top-13 (A) completed with 6,637 hold buffers, but its worst setup path
was the enable of ``u_part0``'s gate, at -341.6 ps::

   u_gate_part0.enable$_SDFF_PN1_/CLK                          844.12
   wire16679/Y (BUFx16f_ASAP7_75t_SL)        121.38  1324.72
   u_gate_part0_u_icg_enable_north/Y         113.16  1559.83
   u_gate_part0_u_icg_enable_south/Y         111.51  1712.91
   u_gate_part0.u_icg/CLK                                     1432.02
   slack (VIOLATED)                                           -341.65

The enable register stood where the placer had left it, several hundred
microns east of the west column, so the enable crossed half the north strip
before it turned down. The register and its inverter now move to the north
repeater of their channel in ``flow/prp_top/clock_root.tcl``.

The result port's own paths no longer lead the list. The worst of them at
placement was ``core_rst_n`` to ``res_valid`` (-24.1 ps in place-top-9),
because the output is qualified by the core reset from the west column.

cts-top-14 (A, enable registers beside the north repeaters) took the gate
enables off the list. Its worst paths are now in the atmosphere
multiply-adds, where the launching ``tau`` flops are clocked 198 ps after
the product flops::

   u_atm.tau[17]$_DFF_P_/CLK                                   920.17
   u_atm.u_mac_tropo.high_product[42]$_SDFFE_PP0P_/CLK        1721.85
   slack (VIOLATED)                                           -107.81

The register latencies spread from 455.5 ps (``u_atm.changed[4]``) to
964.5 ps (``u_traj.current[0][103]``), so the leaf balance of
``flow/prp_top/clock_leaves.tcl`` no longer holds on this netlist, and hold
repair took 7,384 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-top-11
     - cts-top-13
     - cts-top-14
   * - setup WNS (ps)
     - -122.6 (``res_ready``)
     - -341.6 (part 0 enable)
     - -107.8 (atmosphere multiply-add)
   * - setup TNS (ns)
     - -25.3
     - -11.0
     - -19.3
   * - hold buffers
     - 3,970
     - 6,637
     - 7,384
   * - latest register clock (ps)
     - 862.6
     - 970.3
     - 964.5
   * - cell area (um2)
     - 7,090
     - 7,278
     - 7,315

Not run
-------

The hold buffers rose from 3,970 (cts-top-11) to 7,384, led by the
trajectory unit's input registers (-178 ps before repair in cts-top-13).
The spread of register latencies is the likely cause, and it was not traced
further. Detailed routing of the top was not started.

A global route of cts-top-14 with 50 extra iterations and congestion allowed
(grt-top-2, eight threads) was stopped by its own 25-minute time-out in extra
iteration 35, each iteration slower than the last, and wrote nothing. It is
therefore not known whether the channel repeaters and the north end of the
east column leave any overflow.
