Sign-off 4: reset flags and the third full run
==============================================

Reset flags of the result port
------------------------------

The four-state reset check (``check-reset-x``) on the synthesized netlists
failed in every checked cycle::

  reset_x: FAIL 400 of 400 cycles with an unknown control output

The unknown outputs were ``res_last`` and ``res_rate_valid``. Both are read
from the merge's two result entries, and only the entries' valid bits had a
reset, so the two flags stayed unknown until the first result was written.
We now reset the two flag bits of each entry with the valid bits (four
registers, RTL change after the freeze, reason this failing check). The data,
channel and element fields keep no reset, since they are read only while
``res_valid`` is 1.

On the synthesized netlists of the change (rx-2) the check passes::

  reset_x: before the first clock edge, unknown: res_last res_rate_valid ring_out
  reset_x: PASS no control output unknown in 400 cycles from 32 cycles after reset

The merge's unit testbench passes unchanged (32,366 results in 1,082 passes).
The top bench runs in sign-off's bench check, in CI and in the full run below.

ms-3
----

ms-3 ran ``make signoff`` on commit e1f5fcc from a fresh clone, with an
empty ``HOME`` and a new build folder, at twelve threads, with nothing else
heavy on the machine but the CI run of the same commit (656.9 s, passed)
during the partition's tree repair.

.. list-table::
   :header-rows: 1

   * - stage
     - prp_part (s)
     - prp_top (s)
   * - synthesis
     - 31
     - 14
   * - floorplan
     - 54
     - 110
   * - placement
     - 330
     - 219
   * - clock tree
     - 33
     - 84
   * - tree repair
     - 525
     - 218
   * - routing
     - 1,492 (30.6 GB)
     - 1,881 (17.5 GB)
   * - ECO
     - 94 and 3 (threshold swaps)
     - 1,535 and 1,573 (18.8 GB)
   * - final views and GDS
     - 74, 12 and 3 x 37 (abstracts)
     - 59 and 28
   * - sign-off
     - 2,101 (12.1 GB), beside the top's layout
     - 2,031 (15.8 GB), DRC the longest check

The partition reached its views 46 minutes after the clone. Its routing,
ECO and final timing repeat route-part-4 exactly (setup +6.5 ps, hold
+21.8 ps at SS in the final report, 0 router violations), since ms-2's tree
and the committed flow are the same at twelve threads.

so-part-10
----------

The partition's sign-off in ms-3 reads OPEN with one open item, the one
listed in ``signoff/pending``::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/FF: 14 pins over; worst u_correct.carrier_operand[13]$_DFF_P_/SE 0.33 ns (at most 0.32)
   SIGNOFF OPEN prp_part (not signed off): 26 passed; open: electrical

Setup +6.5 ps at SS, hold +2.8 ps at FF, 74,762 cells against the bar of
78,000, clock pin slew 51.4 ps at TT, IR drop 0.43% of 0.5%, 41.5 mW,
mutants 90% and 100% in control logic, DRC and LVS clean.

A timing run on so-part-8's database and FF extraction shows where the
slew comes from. The net has one BUFx24 driver and 72 SE pins in an area of
about 18 x 11 um, 70 to 87 fF of pin capacitance and 11.5 fF of wire::

   wire11629/Y                                ^ 20.34:22.24
   u_correct.carrier_operand[13]$_DFF_P_/SE   ^ 280.42:329.49

The driver is strong, and the slew builds up along the wire, whose
resistance the global-route estimate does not show. The routing stage now
splits every net of more than 36 SE pins into groups of nearby pins behind
BUFx4 buffers of their own (``flow/lib/scan_enable_split.tcl``). On ms-2's
clock tree this gave 354 buffers on 175 nets, all legal after detailed
placement with at most 1.5 um of displacement and 0.0% more wire length.
That flow has not been routed yet.

Top routing and ECO in ms-3
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold (ps)
     - parasitics
   * - tree stage (cts-top-27)
     - -17.0
     - +10.0
     - placement estimate
   * - global route, before repair
     - -160.7
     - -53.0
     - global routes
   * - global route, after repair (route-top-6)
     - -212.0
     - +3.9
     - global routes
   * - ECO round 1, before (eco-top-12)
     - -196.5
     - -57.8
     - extracted
   * - ECO round 2, before (eco-top-13)
     - -122.5
     - -2.8
     - extracted
   * - final timing
     - -78.7
     - +27.3
     - extracted

The first ECO round found the partitions' registers 129 to 154 ps after the
top's and took 18 buffers out of the chains in front of the partition gates::

   eco: top registers at 611 ps on average, partition internal latency 328 ps
   eco: u_part0 registers 154 ps after the top's, 5 of 13 chain buffers taken out (141 ps)

The tree stage balances each partition pin with the partition's mean internal
latency from its view (193 ps at SS), while the ECO takes it from the
partition's own final timing, with a BUFx4 on the clock port (328 ps). Flat
timing of eco-top-10 had shown the ECO's figure to hold: the partitions'
registers came 10 ps after the top's on average. The tree stage now takes the
final timing's figure too. grt-top-5 ran the tree, tree repair and global
route stages with that change on ms-3's placed top, at four threads:

.. list-table::
   :header-rows: 1

   * - step
     - route-top-6 (ms-3)
     - grt-top-5
   * - leaves balanced to
     - 627 ps
     - 655 ps
   * - tree stage
     - -17.0
     - -66.5
   * - global route, before repair
     - -160.7
     - -126.2
   * - global route, after repair
     - -212.0
     - -77.3

The tree stage reads worse because its placement estimate of the clock wires
is about 117 ps short of the global-route estimate at the top's registers
(52 to 157 ps, measured on grt-top-5's tree), and 53 ps short at the
partition pins. A trial that estimated clock wires on M5 instead of M6
(grt-top-6) balanced the leaves to 721 ps and brought the registers' spread on
global routes from 716-813 ps to 739-817 ps, but ended repair at -130.3 ps,
so M6 stays.

The worst paths left on global routes in grt-top-5, and the 37 endpoints
that miss in so-top-9, run from the atmosphere evaluator's output head in
the east column through the down bus's load mux to the bus's first stage,
which serves ``u_part0`` at the west end::

   Startpoint: u_atm.out_head[0]$_SDFFE_PN0P_
   Endpoint: down_data[18]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     645.35 ^ u_atm.out_head[0]$_SDFFE_PN0P_/CLK
     ...    data path 964 ps, of which 300 ps in wire buffers
    1572.26 ^ down_data[18]$_DFF_P_/CLK (west region)
                                -78.68   slack (VIOLATED)

One cycle crosses about 550 um here. Neither the ECO nor the tree can mend
it, and the fix is a register stage at the source end of the bus or a bus
that starts at ``u_part3``. That is an RTL change with its own review. The
trial of the second kind is described under Down bus below.

Chain tail fault
----------------

so-top-9 failed gatesim, equiv, rtl and crossings together::

   fail registers: 2 of 6365 registers' next states differ from the synthesised netlist: ring_req, u_regs.u_req_sync.first_stage
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.frame[2] (ring_clk) to u_regs.u_req_sync.first_stage (clk)
   fail final/test=ring: ... ERROR [ring] ring write of address 00: data 00000000, expected 00000002

The ring handshake's synchronizer sampled a ring frame flop instead of
``ring_req``. A comparison of every functional input pin's driver, through
buffers, between the placed database and the tree stage's found the change
in the tree stage, in the chain reorder. The last flop of the ring chain
(``ring_req``) had a repair buffer on its output that fed the scan-out gate
and two functional loads. The reorder took that buffer's input as the chain's
tail link and moved it, with its functional loads, to the new last flop.
The reorder now takes the tail link below any buffer that has other loads.
On ms-3's placed top the same comparison then shows only the four scan-out
gate inputs of the top's chains changed, against six pins before. The
bench's power and IR checks failed with it, since the workload fails on the
final netlist, and the combined IR check could not run.

Other top items
---------------

* ``clocks`` and ``drc`` failed only on their pending rows, since both now
  pass (DRC on 308 of 1,536 windows, none of the V1.S.2 markers of
  so-top-8d). The rows are removed.
* ``rebuilt`` failed because the committed bump sources were from the
  earlier die. The copy is regenerated from the floorplan.
* ``record`` has no row for the top in ``runs/signoff.csv``.

Down bus
--------

The bus has one register stage per partition. Stage p sits beside partition p
and words move east, so the load mux, whose sources are the atmosphere
evaluator in the east column and the sequencer and ephemeris loader in the
north strip, reached stage 0 beside ``u_part0`` in one cycle. In ms-3's
layout the bus registers sat at x = 314 um on average, the sequencer at
390 um, the ephemeris loader at 561 um and the atmosphere evaluator at
553 um. In the trial version, stage s served partition 3 - s, so the bus
was loaded beside ``u_part3`` and a word moved west one partition a cycle,
with each partition's field 5 enables and history clear picked up in the new
order.

A word then reached partition p 4 - p cycles after it was taken, against
p + 1. The unit benches of the down bus and of the sequencer model that
latency and were changed with it; with the old model the down bus bench
failed on the new order (seven clock-on errors, seed 1), and both pass with
the new one. The top bench passed all 16 runs (pass cycles 768, LANES 2). A
separate reading of the change worked the stage masks, a field 5 word with
distinct enables and clear bits for partitions 0 and 2, ``pending`` for each
stage, and the partitions' and sequencer's timing, and found no functional
fault. It noted that the down bus unit bench always enables partition 0 and
never checks ``pending`` while words are in flight, and that words would
move from later-clocked to earlier-clocked stages, which costs each hop its clock
skew on setup. Neither was changed here.

grt-top-7 ran the top from synthesis to global route on the new bus, with
the other flow changes of this record, at four threads. Placement alone
missed by 272.7 ps (-25.0 ps on ms-3's netlist), on paths from
``u_merge.entry_read`` to the ``res_data`` outputs, so the merge no longer
sat by its pins on the east edge. The tree then found gate copies at 853 ps
before the balance and lifted every leaf to them (655 ps in grt-top-5), and
global route read -352.8 ps before repair. The bus change was taken back out
of the RTL. It needs a placement that holds the merge by its result pins,
judged at placement before it comes back.

top2
----

top2 ran the top again from synthesis on ms-3's partition, with the tree's
partition latency, the chain tail fix and the scan-enable split, at eight
threads, by a scratch script rather than by make. Its second ECO round first
stopped on a gate that found no free site for its clock access move::

   Error: eco.tcl, 398 eco: gate _65753__copy1 found no free sites within 40 of its place

The ECO now searches 400 sites and leaves a gate without one in place with a
warning, for the sign-off DRC to judge. The round was run again with that
change, and the gate stayed.

.. list-table::
   :header-rows: 1

   * - step
     - ms-3 (ps)
     - top2 (ps)
   * - global route, before and after repair
     - -160.7 and -212.0
     - -145.7 and -131.8
   * - before ECO round 1
     - -196.5
     - -115.8
   * - before ECO round 2
     - -122.5
     - -130.6
   * - final timing
     - -78.7
     - -82.0

The first round now found the partitions' registers 3 to 27 ps after the
top's (129 to 154 ps in ms-3) and took no chain buffer out. The final miss
is the down bus's first stage again, on 85 endpoints.

so-top-10 ran sign-off on top2 without DRC, LVS, the bench, coverage and
mutants, which do not change with these layout fixes::

   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   13 of 14 items passed   (only the stale pending row)
   OPEN  slack        40 of 42 items passed   (setup -82.0 ps, res_valid -16.2 ps)
   PASS  power        4 of 4 items passed     (196.7 mW)
   PASS  rtl          7 of 7 items passed
   FAIL  clocks       13 of 16 items passed   (port skew 65.9 ps, 2 of 665)
   PASS  ir           2 of 2 items passed     (1.57% of 1.9%)

The chain fault's checks all pass, no pin is over the slew limit, and hold
is met (+1.2 ps at FF). Two port registers, ``u_seq.eph_valid_q`` and one
more, sit 65.9 ps from the mean clock arrival at SS, against 50 ps. With the
partition's full-load run of so-part-10, ``check_ir_combined.py`` gives::

   top 1.574%, partition 0.435% at the workload's power
   combined at 1.25 times load: 2.512% (at most 3.0%)
   check_ir_combined: PASS

The idle and partial-load power ratios were not measured on top2.
