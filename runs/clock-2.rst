Top clock trunk
===============

route-top-4 clocked the top's registers up to 1,038 ps after the ``clk`` pin
at SS. Its clock paths showed where the time went::

   u_part3/clk path   clkbuf_0_clk (306.8, 220.9)       280.8 ps  root in the north strip
                      9 balance buffers in the channel   566.4 ps
                      u_gate_part3.u_icg/GCLK            747.7 ps
   latest register    u_gate_top.u_icg/GCLK              412.1 ps
                      max_length14890 (456.7, 222.5)     754.6 ps
                      wire14889 (602.6, 142.3)           909.4 ps  one BUFx12f over 226 um
                      clkbuf_3_0__f__35143__gate/GCLK  1,036.0 ps

The tree builder's root stood in the north strip, 527 um of wire from the pin,
the partition branches went back down to the south channel, and below the top's
gate the tree had six levels of small buffers, some of them driving 200 um.

The trunk
---------

``flow/prp_top/clock_trunk.tcl`` now builds the distribution before the tree
builder runs, and the builder grows only the trees below its branches:

* BUFx24 buffers along the south channel at the foot of each channel
  (x = 1, 158.1, 306.3 and 454.5 um), with each partition gate on the segment
  under its pin.
* Risers up the three channels to the north strip and up the east column, each
  to a landing that drives a copy of the top's datapath gate and, through one
  more buffer, the region's ungated registers.
* The gates that synthesis infers from register enables, copied once for every
  group of up to 16 registers and placed among them as ICGx8DC.

The trials ran the tree stage on place-top-10 (cts-top-19 to cts-top-24), and
cts-top-25 ran it in the flow on the placement with the new partition views.
The figures are the stage's own estimate at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - balanced to (ps)
     - balance buffers
     - what held it
   * - cts-top-17
     - the builder's tree from the pin
     - 928
     - 640
     - root in the north strip, long hops below the top's gate
   * - cts-top-19
     - trunk, three regions
     - 858
     - 586
     - the part 0 enable register in the northwest corner, 300 um from its
       landing
   * - cts-top-20
     - a fourth riser, partition enables down the channel east of each
       partition
     - 863
     - 669
     - enable gates with trees of their own below the region gate, 400 ps
   * - cts-top-21
     - enable gates copied among their registers
     - 1,013
     - 714
     - a branch point over partition 3, legalized into the south channel
   * - cts-top-22
     - builder's buffers lifted off the partitions
     - 1,010
     - 717
     - copies kept the branch of the original gate's region
   * - cts-top-23
     - each copy on the branch of its own region
     - 768
     - 728
     - ICGx1 copies driving 20 registers at 415 ps of slew
   * - cts-top-24
     - ICGx8DC copies, groups of 16
     - 627
     - 360
     - the east column's tree, from a landing at its middle
   * - cts-top-25
     - column landing at the mean height of its loads (flow run)
     - 626
     - 382
     - the east column's tree

In cts-top-25 the latest leaves are in the east column. The trunk reaches the
foot of the column at 331.7 ps and its landing at 387.4 ps, and the gate, two
tree levels and the leaf gate take the rest::

   clock_trunk_3/Y                 (454.5,   3.8)   261.9
   clock_riser_column/Y            (602.6,   4.0)   331.7
   clock_landing_column/Y          (603.7, 129.1)   387.4
   u_gate_top.u_icg_column/GCLK    (603.7, 129.6)   427.7
   clkbuf_0_u_gate_top.gclk_column (621.4, 169.6)   476.9
   clkbuf_leaf_25_...gclk_column   (632.4, 220.9)   587.1

Repair on the trunk
-------------------

The tree repair stage of cts-top-25 ended at -42.3 ps of setup at SS with
placement parasitics (-156.9 ps for cts-top-17), with hold met at 10 ps of
margin after 1,880 hold buffers (3,491 for cts-top-17).

The first shift-mode hold repair in that stage found a single endpoint, because
with ``scan_mode`` held at 1 the timer passes no clock through a gate, so the
registers behind the gates and the partitions' chain inputs went untimed. The
stage now leaves ``scan_mode`` free for that repair. It then found 12 endpoints
and put in 220 buffers. The run with the free ``scan_mode`` is the one that was
routed (route-top-5).

route-top-5 and so-top-2
------------------------

route-top-5 routed cts-top-25 in 42 minutes on eight threads, with zero
global-route overflow and no detailed-route violations after its last
iteration (route-top-4 took 56 minutes). Sign-off of it without the ECO
stage and the DRC deck (so-top-2, 1,746 s, and so-top-2f beside it):

.. list-table::
   :header-rows: 1

   * - figure
     - so-top-1 (route-top-4)
     - so-top-2 (route-top-5)
   * - setup at SS
     - -193.8 ps, 326 endpoints
     - -104.0 ps, 277 endpoints
   * - result outputs at SS
     - -17.2 ps
     - -60.4 ps (``res_valid`` from ``core_rst_n``)
   * - hold, func
     - -69.2 ps, 251 endpoints at FF
     - -41.3 ps at FF, 28 endpoints (``ring_update``)
   * - hold, shift
     - -759.7 ps (``scan_in[17]``)
     - -180.4 ps (``scan_in[8]`` to ``u_part2/scan_in[0]``)
   * - clock pin slew at TT
     - 218.3 ps, 65 pins
     - 79.1 ps, 6 pins
   * - port skew
     - 50.7 ps, 3 registers
     - 50.7 ps, 1 register
   * - slew at SS
     - 82 pins
     - 164 pins
   * - shift endpoints unconstrained
     - 16
     - 0
   * - gatesim
     - 0 of 24
     - 24 of 24
   * - full-load power
     - 206.24 mW
     - 200.04 mW

After the tree stage's shift repair (220 buffers on placement parasitics),
the partitions' chain inputs were still up to 180 ps short at the routed
extraction, and the ring inputs 41 ps short of functional hold. The cause of
the first gap was not traced. The ECO stage repairs both against the
extraction.

ECO stage
---------

``flow/lib/eco.tcl`` repairs the routed database against its own extraction,
both corners loaded. A trial on route-top-4 (three threads, stopped in its
detailed route) showed its timer in line with sign-off before any repair::

   hold, func   -69.205 ps  u_down.stage_mask[2][3]$_DFF_P_/SI   (so-top-1: -69.2)
   hold, shift -768.541 ps  u_gate_part0.enable$_SDFF_PN1_/SI    (so-top-1: -759.7)

Setup went from -193.8 to -79.7 ps (2,221 resized, mostly threshold swaps),
and 530 and 1,236 hold buffers closed hold in the two modes at 5 ps of margin.

The first ECO on route-top-5 (eco-top-5a) destroyed the wires of the 795 nets
that it changed and kept the rest. The detailed router read guides for every
net (353,620) and routed each net again over its own wires::

   Completing 30% with 606104 violations.
   Completing 90% with 1348799 violations.

It was stopped, and the stage now takes every signal wire out and routes the
whole block again on the guides. The same had happened to the partition's ECO
of an earlier session (``signoff-1.rst``).

The second ECO on route-top-5 (eco-top-5) took every signal wire out and
routed again on the guides. Its repairs matched eco-top-5a (setup -104.0 to
-23.8 ps at the start of routing, 46 hold buffers in func and 167 in shift, 17
resized and 25 inserted for slew, one leaf buffer upsized for clock slew), and
the detailed router reached 0 violations in 46.7 minutes (59 minutes for the
whole stage, 17.9 GB). Its final extraction read -62.4 ps of setup and +11.6 ps
of hold at SS.

The stage on the partition (eco-part-4, wires of the 129 changed nets only)
repaired hold at the SRAM inputs with 60 buffers and upsized four leaf
buffers, but left ``up_valid`` at -6.0 ps, and its detailed route grew to
32 GB at 20% of the first pass and was stopped by the system's out-of-memory
killer. The partition has no ECO stage in the flow, and route-part-2 stays its
database.

so-top-3: sign-off after the ECO
--------------------------------

so-top-3 signed off eco-top-5 without the DRC deck in 1,540 s, with gate-level
simulation in the same run (22 checks pass; rtl, slack, clocks, electrical and
levels are on the pending list; coverage and mutants are so-top-2f's, on the
same RTL and bench).

.. list-table::
   :header-rows: 1

   * - figure
     - so-top-2 (route-top-5)
     - so-top-3 (eco-top-5)
   * - setup at SS
     - -104.0 ps, 277 endpoints
     - -62.4 ps, 76 endpoints
   * - result outputs at SS
     - -60.4 ps
     - -37.6 ps, 138 of 142
   * - hold, func and shift
     - -41.3 ps (func), -180.4 ps (shift)
     - -28.5 ps at FF, 5 chain links in the sequencer
   * - clock pin slew at TT
     - 79.1 ps, 6 pins
     - 81.0 ps, 6 pins
   * - port skew
     - 50.7 ps
     - 50.1 ps
   * - slew at SS
     - 164 pins
     - 43 pins
   * - gatesim
     - 24 of 24
     - 24 of 24

The hold misses are chain links that the ECO had closed at 5 ps of margin on
the old wires and that its new routing took back.

Project checks on eco-top-5 with route-part-2
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 20 chains
     - PASS
   * - clock gates, whole design
     - PASS, 98.5% (47,033 of 47,770 flops), the top's own 88.4%
   * - SLVT share of the top
     - PASS, 7.2%
   * - idle and partial load, standard cells
     - PASS, 5.3% and 35.0% of 70.06 mW (top 2.75 and 8.89 mW, a partition
       0.24 mW idle and 14.88 mW enabled)
   * - combined IR at 1.25 times load
     - PASS, 1.828% (top 1.189%, partition 0.273%), an estimate, since the
       SRAM views are typical only
   * - flat timing, SS func
     - FAIL: setup -91.7 ps, hold -26.6 ps, latency 727.3 ps, skew 204.9 ps,
       16 unclocked

Flat timing shows why the latency target is still missed. The top's own
registers are clocked 522.5 to 615.9 ps after the pin at SS, but the
partitions' registers 607.1 to 727.3 ps, and the later the nearer the pin
(medians 696.6 ps in ``u_part0`` and 654.3 ps in ``u_part3``). The balance put
the partition pins at the latest leaf's estimate less the partition's mean
latency from its view, and its chains in front of the gates (up to nine
BUFx4 for ``u_part0``) came out slower at extraction than estimated. The next
step is to balance the partition pins again in the ECO stage against the
extracted latency, which would take about 100 ps off the partitions and bring
the flat figure near the top's 616 ps. It was not run in this pass.

Other fixes in this pass
------------------------

- Gate-level simulation of the top stopped in every run on an assertion of
  the partition RTL at the first clock edge, because the partition's reset is
  a top register that starts at an arbitrary value there (so-top-1f)::

     [1000] %Error: prp_sched.sv:279: Assertion failed in prp_tb.dut.u_u_part0.u_sched

  The bench now holds the design's assertions off until its first reset.
  A gatesim run of route-top-4 alone (gs-top-1) then passed 24 of 24, as did
  so-top-2f and so-top-3. Guarding the assertions in the RTL instead changed
  the partition's synthesized netlist (its generated names shifted), so it
  was not taken.
- The partition views are written without the functional case analysis, so
  they carry the scan arcs, and the top's 16 chain outputs through the
  partitions are timed in shift (unconstrained in so-top-1, constrained
  passes in so-top-2 and so-top-3).
- The partition was signed off again with the current RTL and bench
  (so-part-4, 24 checks pass, size, slack, clocks and electrical open as in
  so-part-3).

DRC of the top (so-top-3d)
--------------------------

The deck ran alone on eco-top-5's GDS, on 330 of the die's 1,650 windows
(2,738 s on twelve jobs). Two rules that stock blocks do not break failed::

   rule/M4.W.3: 3332 markers, first at (591.51, 147.11) and (592.25, 146.72)
   rule/V1.S.2: 3 markers, at (423.42, 229.87), (470.55, 235.27), (565.92, 239.39)

The first M4.W.3 markers lie over partition 3, near its east edge. Neither
rule was traced to its shapes in this pass.
