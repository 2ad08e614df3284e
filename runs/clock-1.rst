Clock tree of the top
=====================

Cts-top-1 had failed with -393 ps at ``_65915_/ENA`` and 8,091 hold buffers
that did not fit (``place-3.rst``). Its record took ``_65915_`` for a root
gate. It is one of the gates that synthesis made from register enables in the
top's datapath, and the runs below show that those gates, the builder's
coarse balance between gated and free branches, and the long tree set the
worst slack and the hold buffer count. All figures are at SS with placement
parasitics and the built tree, read with the partition views of route-part-1b.

Root gates
----------

The root gates (``u_gate_part0`` to ``u_gate_part3``, ``u_gate_top``) stay on
the clock port's own net and are upsized to ICGx4 by
``flow/prp_top/clock_root.tcl``. Their enable registers stay on the tree at
the balanced latency.

* cts-top-1 left the gates where the placer put them. The wire from each
  enable register to its gate took 320 ps before repair.
* cts-top-2 placed the gates and their registers in a column beside the clock
  pin, with each register on its gate's own clock net. The sequencer logic in
  front of ``top_gate_enable`` then had to cross the die in a few hundred
  picoseconds, and repair stopped at -904 ps there.
* cts-top-3 to cts-top-7 moved each gate beside its register and hung the
  register 0.57 of a period after the gate. The enables met with +20 to
  +221 ps, but the five registers landed 100 to 170 ps after every other flop,
  outside the skew target, so they went back onto the tree.
* cts-top-8 kept every gate beside its register in the north strip. The
  partitions' trunks then had to go round the partitions to their south pins,
  partition 0 became the latest leaf at 954 ps, and the balance took 6,393
  buffers.
* Since cts-top-9 each partition's gate stands just below its partition's
  clock pin in the south channel. The gate is clocked about 400 ps before its
  register, so the enable has most of a cycle for the wire across the
  partition, and the latest leaf is 762 ps.

Datapath gates
--------------

Cts-top-3 still missed by 464 ps before repair, at fifteen of the top's
datapath gates. The builder puts each gate a tree level ahead of its flops
(gate clocks at 650 to 850 ps against flops at 880 to 1,030 ps), while the
enables come late in the cycle: ``res_ready`` (550 ps budget) at the gates of
the result port and its spare (-528 and -312 ps), the trajectory SRAM's read
data (-320 ps), ``veh_valid`` (-75 ps) and sequencer state (up to -313 ps).

A trial without any gate in the datapath (place-top-6, cts-top-4) removed
those misses, but placement lost 173 ps and gained 9,700 cells and 1,092
congested gcell edges, because every register with an enable then loads
through a mux. It was taken back. The flow now does three things instead.

* Synthesis leaves only the result port and its spare (278 flops, named in
  ``flow/prp_top/setup.tcl``) without a gate, since a gate can never take an
  enable that arrives 550 ps into the cycle.
* ``flow/prp_top/clock_leaves.tcl`` replaces every other datapath gate by one
  gate on the same enable at each leaf net of its tree (100 gates became 494
  in cts-top-7), so that each gate is clocked with its flops.
* The same script takes out the builder's delay buffers, moves the SRAM clock
  pins to a net of their branch about 75 ps ahead of the flops, which clears
  hold on their inputs, and then brings every leaf, and each partition pin
  with the partition's mean internal latency from its view, up to the latest
  leaf with chains of BUFx4 (2,679 buffers in cts-top-7).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top flops (ps)
     - worst before repair (ps)
     - after repair (ps)
     - hold buffers
   * - cts-top-3
     - root gates beside their enable registers
     - 880 to 1,030
     - -464, datapath gate enable
     - -341, stopped
     - not reached
   * - cts-top-5
     - result port without gates, gates at the leaves, subtree balance
     - 760 to 900
     - -251, leaf gate enable
     - -119
     - 10,993, did not fit
   * - cts-top-7
     - builder's delay buffers out, every leaf balanced, SRAM clocks early
     - 763 to 833
     - -110
     - -95, ``res_data[114]/D``
     - 3,994
   * - cts-top-9
     - partition gates below their pins, three balance passes
     - 748 to 789 (one leaf 867)
     - not read
     - -117, ``u_atm`` to ``u_eph``
     - 4,549
   * - cts-top-10
     - views of the routed partition
     - 749 to 867
     - not read
     - -92, ``u_atm`` to ``u_eph``
     - 4,742

Cts-top-9 and cts-top-10 measured their leaves while the inserted balance
buffers were still stacked at their insertion points. Legalization in the
repair stage spread them, and a loader leaf then sat 80 ps before the
atmosphere leaf that feeds it. The balance now legalizes before each of its
three passes (cts-top-11: 1,825 balance buffers, leaves at 750 to 863 ps).

The result port itself stays the worst place: ``res_ready`` reaches 278 flops
of the port register and its spare through a mux, and misses by 50 to 75 ps
after repair. A port register that loads from a two-entry queue on a
registered read pointer would take ``res_ready`` off those flops.

Insertion delay
---------------

The partitions' flops sit at their pin arrival plus 162 to 263 ps inside (the
routed partition's view), and the tree stages from cts-top-7 on clock every
flop of the design 750 to 870 ps after the ``clk`` pin, well over the 600 ps
target. The tree enters at the southwest pin and spans a 651 um die, and 230 ps of it is the wire from the pin to the tree's root near
the middle of the die. With 5% derates on both sides of a tree this long, a
port register clocked 90 ps after the register that sets the input reference
misses hold, which is most of the remaining hold buffers. A shorter tree
needs its root at the middle of the die, fed by a wide trunk from the pin.
