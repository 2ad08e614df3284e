Sign-off 13: dense vehicle samples
==================================

ms-13 mends the full-load pass period with dense vehicle samples (design
review case 55) and lays out both levels again on a new machine, in the
build folder of the working tree with twelve threads. It was not a
clean-clone release run.

Dense vehicle samples
---------------------

The interface lets the host keep up to 63 samples between two pass epochs.
Since 388ed2c each read of the sample buffer waited for the registered
decision on the word before it, so a pop took three cycles and a request of
n pops gave its position 27 + 3n cycles after it was raised. The workload
run gained a phase with all 64 channels, four elements and 63 samples in
every pass interval (``DENSE_INTERVAL`` of 63 x 2^25 tu), whose first
results of passes 2 to 14 must come 16 channel periods apart. On cfbc8d2
it fails at both LANES values::

   ERROR [workload] dense samples: pass 2 began 816 cycles after pass 1, expected 768
   ERROR [workload] dense samples: pass 3 began 864 cycles after pass 2, expected 768
   ERROR [workload] dense samples: pass 2 began 576 cycles after pass 1, expected 512   (LANES = 3)

09a2e55 lets a read go out every cycle, to the head plus the words whose
decisions have not yet moved it, and drops the word read after the one that
ends the request. The decision stays registered. The phase then gives::

   dense samples: 63 a pass interval, first results 768 cycles apart from pass 1 to pass 14, longest 768
   dense samples: 63 a pass interval, first results 512 cycles apart from pass 1 to pass 14, longest 512

A probe on a scratch copy (printouts in the trajectory buffer and the
sequencer, not kept) measured the position 28 cycles after a request of one
pop and 90 cycles after 63 pops, so 27 + n, and the position of the dense
run 67 cycles before the window ends, where the fix is due at 64. With the
preparation lead cut from 160 to 100 cycles the position came 7 cycles
before the window ends and every pass still took 768 cycles; at 95 it came
2 cycles before, and one pass of the 13 began 816 cycles after the one
before it.

.. list-table::
   :header-rows: 1

   * - samples per pass interval
     - cfbc8d2, LANES 2 / 3
     - 09a2e55, LANES 2 / 3
   * - 1 (workload)
     - 768 / 512
     - 768 / 512
   * - 63 (dense-sample phase)
     - 816 to 864 / 576
     - 768 / 512

The bench passes its 12 runs at LANES = 2 (``signoff run --only bench``) and
at LANES = 3, and the trajectory buffer's unit bench passes. CI on ee49069
passed in 786 s, with the top's mutants at 28 of 30 and 16 of 20 (survivors
16, 28, 90, 100, 103 and 104, as before).

Partition
---------

part-13 is the partition of main (no partition RTL has changed since
a21ae4f) built again from the committed files on the new machine. It gave
the figures of part-12 exactly: setup +7.9 ps and hold +6.4 ps at SS,
routing 1,785 s and 31.2 GB. so-part-25 ran the whole partition sign-off
with the release bars on it (four jobs, 2,170 s)::

   PASS  mutants      2 of 2 items passed, 2162 s
   SIGNOFF PASS prp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants caught 27 of 30 (90%) and 20 of 20 in control. The survivors are 8
(the clock SRAM wrapper's read flag reset), 19 (a lane valid in the
schedule) and 24 (a pass field bit in the issue unit).

Top
---

top-14 is the top of 9c0cf39 on part-13's views.

.. list-table::
   :header-rows: 1

   * - step
     - top-14 setup / hold (ps)
     - top-13 setup / hold (ps)
   * - placement
     - -0.5 / +13.3
     - -17.5 / +12.7
   * - clock tree and repair
     - -17.5 / +10.0
     - -28.6 / +10.0
   * - global routes, after repair
     - -143.6 / -49.7
     - -81.3 / +3.1
   * - routed and extracted, before the ECO rounds
     - -122.2 / -72.4
     - -78.6 / -32.6

Read on the routed database with its extraction:

* ``u_atm.out_head[0]`` through the output buffer's 4:1 head mux into the
  down bus stage (``down_data[200]``), -122.2 ps, with a 287 ps wire from a
  BUFx16f driving 42 loads.
* ``eph_valid`` (400 ps into the cycle) to the enables of the ephemeris
  input buffer's gates (``_67012_``, ``_67011_`` and their copies),
  -106.7 ps, of which 92.9 ps is the gate's setup on a clock 103 ps earlier
  than the launch.
* ``u_merge.entry_data``, -80.0 ps, and gates ``_67070_``, -76.3 ps.

The first ECO round brought setup to +0.4 ps on its estimated parasitics,
then put in 916 hold buffers (worst -72.4 ps at ``u_ring.update_last``) and
178 more for the shift hold of the partitions' scan inputs (-240.7 ps at
``u_part2/scan_in[0]`` with the added hold uncertainty), and its global
route stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 717 GRT-0232

36b5fa2 keeps the atmosphere output's head word in a register and loads the
ephemeris input buffer through a mux (design review case 56). Its top,
top-15, placed at 0.0 ps, and after the tree's repair read -101.7 ps on a
path that the change made: the head word's flops had been gated, and their
enable is the pop, which the down bus decides from the word's partition and
its credits. It ran from ``atm_part[0]`` at 642 ps through 14 cells and a
chain of seven wire buffers to the gate copy ``_68270__copy12`` in the west
column, whose clock comes 97 ps earlier and which needs 85.3 ps of setup.
The run was stopped in its routing stage, and the next commit loads the head
word through a mux as well (top-16).

top-16 is the top of 1735438 on part-13's views.

.. list-table::
   :header-rows: 1

   * - step
     - top-16 setup / hold (ps)
     - top-14 setup / hold (ps)
   * - placement
     - -2.6 / +26.6
     - -0.5 / +13.3
   * - clock tree and repair
     - -51.1 / +10.0
     - -17.5 / +10.0
   * - global routes, after repair
     - -79.5 / -12.9
     - -143.6 / -49.7
   * - routed and extracted, before the ECO rounds
     - -125.3 / -19.4
     - -122.2 / -72.4

After the tree, the worst path ran from ``eph_valid`` to the ungated input
buffer (-51.1 ps): its budget counts from the port reference register at
654 ps, the capturing flop's clock comes at 565 ps, and the valid passes an
input buffer with 150 ps of slew, four gates and two buffers that fan it out
to the 112 mux selects. Routed, the worst paths were:

* ``pass_parts[0]`` to ``part_clock_on[1]``, -125.3 ps, through 16 cells,
  three of them hold buffers that the global-route repair put on it
  (about 150 ps).
* The pop into the atmosphere head word's mux selects (``atm_tropo``,
  ``atm_iono``), -86.8 ps and less.

The first ECO round brought setup to -24.4 ps on its estimated parasitics
(worst ``atm_iono[12]``), put in 607 hold buffers and 151 for the shift hold
of the partitions' scan inputs, and its global route stopped with GRT-0232
again. A copy of the stage that lets the global route finish with congestion
and lists its markers found 13 gcells with an overflow of one track, all at
x = 598 to 604 um and y = 235 to 238 um, at the north edge beside the stream
pins, where the edge leaves those gcells 0 to 7 tracks::

   eco-probe: category Global route markers 13
   eco-probe:  sub Horizontal congestion markers 8
   eco-probe:   marker 599.6 237.1 600.2 237.7 capacity:3 usage:4 overflow:1
   eco-probe:   marker 603.6 235.4 604.2 236.0 capacity:0 usage:1 overflow:1

A second copy of the stage, with the global route let through with that
congestion, routed the round clean in its sixth iteration::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO DRT-0199]   Number of violations = 15493.
   [INFO DRT-0199]   Number of violations = 0.

Its database, extracted and timed at SS on its own (not by the flow's next
stage), read -91.2 ps of setup and -2.0 ps of hold (top-13 after its first
round: -52.3 ps). The worst endpoints:

* the enables of gate ``_68607_`` and its copies, which clock the 128 flops
  of ``u_traj.high_beat`` and take ``veh_valid`` 400 ps into the cycle,
  -91.2 ps, the same case as the ephemeris input buffer;
* ``u_merge.entry_last`` and ``entry_data``, -81.0 ps and -59.4 ps;
* the head word's selects (``atm_tropo``), -64.3 ps.

The ECO stage now lets its global route finish with congestion
(``flow/lib/eco.tcl``), since the detailed router cleared it. The rounds
after the first were not run in ms-13, nor the top's sign-off, flat
timing, the project checks or the clean-clone release run.
