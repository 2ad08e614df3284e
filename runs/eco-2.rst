Useful skew in the top's ECO
============================

so-top-6 left the top 63.3 ps short of setup at SS on two groups of paths,
and every one of them ran between clock leaves about 100 ps apart. The worst
launches from ``_65804_`` on a leaf of the top's datapath gate, behind a
balance buffer, and captures on the west gate's branch::

   balance15030/Y (BUFx4)              0.5987
   clkbuf_leaf_19_top_clk_regs/Y       0.6253
   _65804_/CLK                         0.6298   launch
   ...
   _65769_/GCLK (ICGx8DC)              1.5305
   down_data[16]$_DFF_P_/CLK           1.5309   capture
                                      -0.0633   slack (VIOLATED)

The merge's ``turn[0]`` register to the result entries is the same case
(launch at 0.598 ns, capture at 0.485 ns). The tree had put balance buffers in
front of most of the top's leaves to meet the partition pins, so a register
that launches such a path can be clocked earlier by hanging it on the net
ahead of its leaf, and one that captures such a path can be clocked later by
a buffer of its own.

Step
----

``flow/lib/useful_skew.tcl`` runs in the ECO stage after the partition pins
are balanced and before slew, setup and hold repair. In three rounds it takes
the failing setup paths and:

* moves each launching register onto the net ahead of its leaf buffer, or
  further up through buffers that drive only the next one, never past a clock
  gate, as far as it needs plus 10 ps;
* puts one or more BUFx4 (about 25 ps each at SS) between each capturing
  register and its leaf.

Each move is held within the hold slack and the setup slack of the register's
other paths, less 10 ps, and a port register stays within 40 ps of the port
registers' mean arrival. Hold on a scan input is left out of the launch limit,
because a hold buffer mends it without touching a functional path. This is
the difference from the launch skew of eco-top-6 (``eco-1.rst``), which took
balance buffers out of whole leaves and left hold misses on functional paths
that hold repair then filled with chains of buffers.

A trial on eco-top-8's final database with sign-off's parasitics
(OpenROAD, before any repair) moved six launching registers and gave 21
capturing registers a buffer::

   worst slack max -63.29  (before)
   down_data[16]   -13.7   u_seq.veh_accept_ready -10.8   (after)
   hold: three scan inputs at -23.0, -16.7 and -4.0 ps

Gate clock access (V1.S.2)
--------------------------

``eco-1.rst`` put the three V1.S.2 markers of so-top-6d between two gates
stacked in adjacent rows. Read against the ICGx8DC abstract, the first lies
inside the upper gate of its pair. At (423.414, 229.857) to
(423.424, 229.878) um, the router's V1 on the M1 shape of that gate's CLK pin
stands 10 nm left of and 21 nm below the cell's own CLK V1 (local x 2.332 to
2.350 um), inside the deck's 23 nm corner to corner. The technology LEF carries no such rule,
and the access point follows the cell's place on the M1 tracks, which is why
the markers came back after a full reroute. The ECO's first round moves the
three gates (``_65784__copy2``, ``_65737_``, ``_65781__copy6``) by one site,
which moves their pins by half an M1 pitch against the tracks.

Runs
----

eco-top-9 is the first round on route-top-5 with the step. It moved seven
launching registers (``_65804_`` by 112 ps, ``turn[1]`` by 59 ps,
``turn[0]`` by 30 ps) and gave 164 capturing registers a buffer, after which
setup repair ended at +0.06 ps. Hold repair put 548 buffers in func, most of
them on scan inputs, and 94 in shift. The router finished with no violations
in 51 minutes (19.2 GB). so-top-7 then read it as follows::

   slack    setup/func/SS -0.034049 ns, turn[0] to entry_data[154]; 48 of 13872 endpoints
            output_setup/func/SS -0.033641 ns, core_rst_n to res_valid; 42 of 142
            hold/func/FF -0.006451 ns, u_atm.u_sram_iono.test_check to tropo_bist_fail; 11 endpoints
   clocks   port_skew/func/SS/clk 0.067434 ns, u_merge.entry_valid[1]; 2 of 665
            slew/func/TT 126.2 ps, _65804_/CLK; 3 of 6366 pins
   electrical  slew/func/SS: 8 pins over, worst wire19173/Y 0.3663 ns

The routed setup came out 34 ps worse than the ECO's own figure. The changed
nets had no parasitics during the repair (EST-0027), and a register moved up
the tree had no wire to its new net there, so the repair saw the clock moves
too early. ``_65804_`` on the BUFx12f net ahead of its leaf read 126 ps of
clock slew. A second round therefore runs on eco-top-9's routed database
(eco-top-10, ``eco2.odb``), where its extraction shows the moves as routed,
and repairs setup to a margin of 15 ps.

eco-top-10 moved five more launching registers (``_65799_`` and ``_65805_``
ahead of the down bus, ``core_rst_n``, ``u_atm.queue_count[2]`` and
``entry_read``) and gave six capturing registers a buffer. The clock pin step
put ``_65804_`` behind a leaf buffer of its own. Setup repair reached
+15.0 ps, mostly by threshold swaps (203 of 219 resized cells), and hold
repair added 101 buffers. The router again finished clean, in 48 minutes
(18.4 GB), and the final extraction read -25.2 ps. so-top-8 agrees::

   slack    setup/func/SS -0.025232 ns, u_atm.tau[23] to u_mac_tropo.high_product[25]; 13 of 13872 endpoints
            output_setup/func/SS -0.017567 ns, core_rst_n to res_valid; 1 of 142
            hold/func/FF -0.001123 ns, eph_valid to u_seq.eph_valid_q; 1 endpoint
   clocks   port_skew/func/SS/clk 0.06605 ns, u_merge.entry_valid[1] at 0.6263, mean 0.5603; 2 of 665
   electrical  slew/func/SS: 1 pin over, wire14934/A 0.3736 ns

Of the paths that failed in so-top-6, one down-bus endpoint is left
(``_65804_`` to ``down_data[60]``, -10.5 ps). The other 12 endpoints are the
troposphere multiply-add, new with the second round's routes, since it was
not among the misses of eco-top-9's final report. The port skew of
``entry_valid[1]`` is not the step's work, as no failing path runs through
that register.

.. list-table::
   :header-rows: 1

   * - figure
     - so-top-6 (eco-top-8)
     - so-top-7 (eco-top-9)
     - so-top-8 (eco-top-10)
   * - setup at SS (ps)
     - -63.3 (96 endpoints)
     - -34.0 (48)
     - -25.2 (13)
   * - output setup at SS (ps)
     - -32.2 (121 of 142)
     - -33.6 (42 of 142)
     - -17.6 (1 of 142)
   * - hold at FF (ps)
     - -3.4 (1)
     - -6.5 (11)
     - -1.1 (1)
   * - clock pin slew at TT (ps)
     - 68.1 (2 pins)
     - 126.2 (3 pins)
     - 59.2, met
   * - port skew at SS (ps)
     - 53.0
     - 67.4
     - 66.1
   * - pins over the slew limit at SS
     - 19
     - 8
     - 1
   * - V1.S.2 markers
     - 3
     - 1
     - 1
   * - cell area (um2)
     - 6,759
     - 6,780
     - 6,794

DRC
---

The deck ran alone on each GDS (330 of 1,650 windows, eight jobs). so-top-7d
(3,686 s, beside so-top-7 and the second round) and so-top-8d (3,149 s)
found one V1.S.2 marker each, at the same place::

   rule/V1.S.2: 1 ... at (565.92, 239.39) in prp_top

The two markers at the moved gates are gone. The one left lies inside the
lower gate of its pair, ``_65729__copy3`` (R0, 565.650 to 568.242 um), next
to that cell's first CLK V1 (local x 0.248 to 0.266 um), while the first
round moved the upper one, ``_65781__copy6``. Only the first marker's
geometry had been read when the list was written. Naming
``_65729__copy3`` in the list needs a new first round, which was not run.

Project checks
--------------

On eco-part-5 and eco-top-10: scan shift through all 20 chains PASS, clock
gates 98.4% PASS, SLVT 7.3% of the top PASS, idle 5.2% and partial load
35.0% of 70.16 mW PASS, combined IR drop 1.827% PASS (an estimate, as the
SRAM views are typical only). The flat check fails, and the useful skew is
the cause of most of it::

   corner mode   setup_ps      hold_ps       latency_ps    skew_ps
   SS     func   -25.2 FAIL    14.8 PASS     678.4 FAIL    164.9 FAIL
   TT     func   68.3          9.0 PASS      537.8 PASS    138.3 FAIL
   FF     func   111.8         -10.5 FAIL    457.7 PASS    124.0 FAIL

On eco-top-8 (so-top-6) the same check read 618.1 ps and 104.7 ps at SS,
with skew and hold met at TT and FF. The latest register is now
``u_traj.product_high[26]``, one of the capturing registers given a buffer,
and the earliest (a partition register at 513.5 ps) did not move. The
step's port window guards port registers only, and nothing caps a capturing
register's arrival at the flat latest. The FF hold miss is the ``eph_valid``
input register, which the clock pin slew step put behind a leaf buffer of
its own, and which sign-off of the top alone reads at -1.1 ps.

Routing time
------------

The partition's routing stage ran once more on cts-part-4 at twelve threads
on an otherwise idle machine (route-part-3), to size ``make signoff``. It took
2,001 s and 32.9 GB, with no router violations, against 7,443 s at eight
threads for route-part-2, which ran beside other jobs::

   route-part-2   detailed route passes 30:11, 41:15, 20:15, 8:09 (min:s)
   route-part-3   detailed route passes  8:25,  8:30,  3:10, 1:00

Its first pass did about as much work (16,235 violations against 16,844) in
1 h 27 min of CPU time against 3 h 50 min, so most of the difference was the
load beside it. Its setup after repair on the global routes was -10.8 ps
(-11.5 ps in route-part-2). The database was not kept, and the flow still
runs its late stages on eight threads.

What was not run
----------------

* A run with the capture delays capped at the flat latest arrival, which the
  insertion and skew targets call for. Until then the gain in setup is
  bought with those two targets.
* A third round. The port skew of ``entry_valid[1]`` needs a move of its
  own (the register is 66 ps after the port registers' mean, on
  ``clkbuf_leaf_20_top_clk_regs`` behind two balance buffers), and the gate
  left with V1.S.2 needs to be named in the first round's list.
* ``make signoff`` in one piece. The second round adds about 50 minutes to
  the top. With the partition's routing as fast as in route-part-3, the whole
  run should take about five hours on an otherwise idle machine.
* The partition was not touched in this pass.
