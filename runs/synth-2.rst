Adders, register names and SRAM clock leaves
============================================

Three items of the RTL freeze were left to the flow: the partition's cell
count (81,798 against the sign-off bar of 78,000), the top's rtl check (1,535
registers not matched) and the partition's clock pin slew (69.7 ps at TT
against 60 ps on 9 pins). The RTL is unchanged. Each fix below was run
through the clock tree stage of both levels in scratch copies of the flow. No
routed database, extraction or sign-off run exists for them yet.

Top register names
------------------

Yosys's ``memory_dff`` merged the registers in front of four small arrays
(``u_traj.current``, ``u_atm.out_word``, ``u_down.wr_credits`` and
``u_eph.entry``) into their read ports. The registers then sat behind the read
mux under names such as ``$\u_traj.current$rdreg[0]$q[1]``, and
``rename -wire`` left seven of them as ``_65799_`` to ``_65805_``. The rtl check
found no partner for them or for the RTL's address registers, and everything
that they feed was unmatched. The top's synthesis now runs ``synth -nordff``
(``flow/prp_top/setup.tcl``). The partition keeps the merge, since its rtl
check passes.

rtl-top-1 ran the sign-off command's rtl check alone on the placed netlist of
the new synthesis (floorplan database, scan flops in, chains not stitched)::

   OPEN  rtl  5 of 6 items passed, 74 s
     fail registers: 4 of 6427 registers' next states differ from the RTL:
          u_seq.window_left[0] ... u_seq.window_left[3]
     note: 4 registers of the RTL have no partner: u_seq.window_next[3] ... [0]

``window_next`` loads ``enabled_max * PERIOD - 1`` and has no reset. PERIOD is
48, so its low four bits only ever load ones, and synthesis ties them off.
They are listed under ``[[retimed]]`` in ``signoff/prp_top.toml`` with that
reason. rtl-top-2, with the entry::

   FAIL  rtl  7 of 8 items passed, 138 s
     fail pending/*: nothing fails under the pending row prp_top:rtl: remove the row
     note: not a full proof: 4 of 20076 compare points rest on 20000 random
           cycles (u_seq.window_left[0] ... [3])

The row is removed. The top's own netlist has 6,359 flops against 6,366 and
the same area (4,995.9 against 4,998.1 um2 without the partitions).

Partition adders
----------------

The final adders were mapped to Kogge-Stone prefix trees. synth-2 compared the
other two prefix maps that Yosys ships, with nothing else changed:

.. list-table::
   :header-rows: 1

   * - prefix map
     - cells without buffers and ties
     - buffers and ties
     - synthesized area with scan flops (um2)
   * - Kogge-Stone (so-part-5)
     - 81,798
     - 4,371
     - 12,128
   * - Sklansky
     - 72,951
     - 4,453
     - not read
   * - Han-Carlson
     - 74,762
     - 4,276
     - 11,495

Both were taken through placement and the tree stage (cts-part-5 and
cts-part-6, four threads, the SRAM clock leaves below included), against the
partition of ms-1 at eight threads (the committed flow of that time):

.. list-table::
   :header-rows: 1

   * - run
     - WNS after placement (ps)
     - WNS after the tree (ps)
     - TNS after the tree (ns)
     - hold (ps)
     - utilization
   * - ms-1, Kogge-Stone
     - 0.0
     - -13.3
     - -0.256
     - 10.0
     - 52.2%
   * - cts-part-5, Sklansky
     - -0.2
     - -40.1
     - -4.160
     - 3.6
     - 54.2%
   * - cts-part-6, Han-Carlson
     - 0.0
     - -6.4
     - -0.017
     - 10.0
     - 52.6%

Sklansky's wide fan-out nodes cost 27 ps after the tree. Han-Carlson is the
partition's map now (``flow/prp_part/setup.tcl``), and the top keeps
Kogge-Stone. Note that the runs differ in thread count as well, so the 7 ps
between ms-1 and cts-part-6 is not all the adders' doing.

The partition core is sized from the netlist, so the outline shrinks to
140.832 x 205.200 um and the die to 638.496 x 238.680 um
(``doc/floorplan.rst``). On the smaller die, pdngen reported five M5 to M6
vias not inserted on VSS at y = 157.78 um in the east column (PDN-0110); the
grid check of that floorplan still found every shape connected. Not traced.

SRAM clock leaves
-----------------

The tree stage hangs each SRAM's clock pin on the nearest leaf net after the
tree is built. Read with placement parasitics at TT, ms-1's partition after
the tree shows the cost::

   g_orbit[2].u_sram.u_macro/clk     105.8 ps
   u_sram_clock.u_macro/clk           73.1
   g_orbit[0].u_sram.u_macro/clk      72.3
   u_correct.valid_4$_DFF_P_/CLK      70.0   (so-part-5: 69.7 ps, the same pin)
   g_lane[1].u_lane.acc[27]/CLK       56.1

Each failing register shares its leaf with an SRAM, whose clock pin on the
macro's west edge adds a long wire. The stage now gives each SRAM a leaf
buffer of its own type, fed from the input net of that nearest leaf and
placed at the macro's pin. In cts-part-6 the worst register clock pin reads
32.9 ps and the SRAM pins 19.4 to 20.1 ps, with no pin over 55 ps. The same
step runs at the top, where its three SRAMs then get balance buffers like any
other leaf.

Top with both changes
---------------------

place-top-12 and cts-top-26 took the new top synthesis with partition views
written from cts-part-6 (placed parasitics) through placement and the tree
stage at four threads:

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - WNS after placement (ps)
     - WNS after the tree (ps)
     - hold after the tree (ps)
     - congested edges
   * - ms-1 (committed flow of that time, eight threads)
     - 650.592 x 244.080
     - 0.0
     - -54.5
     - -22.8
     - 1,476
   * - place-top-12, cts-top-26
     - 638.496 x 238.680
     - 0.0
     - -18.0
     - 10.0
     - 1,080

Not run
-------

Detailed routing, extraction, the ECO rounds and sign-off of either level with
these changes. The eco stage's list of gates moved for pin access belongs to
the old netlist, and two of its three names no longer exist; the stage now
reports and skips them, and the list must be rebuilt from the first DRC run of
the new layout.
