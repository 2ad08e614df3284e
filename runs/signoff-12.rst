Sign-off 12: the issue hold and the staged sample word
======================================================

ms-12 laid out both levels on the issue hold of the partition (design
review case 53) and the staged sample word of the trajectory buffer (case
54), with the flow changes that sign-off 11 asked for, in the build folder
of the working tree with twelve threads. It was not a clean-clone release
run. The partition passed every sign-off check but the mutants. The top
was laid out on part-11's views, ahead of the new partition, to see whether
it closes.

Partition
---------

part-12 is the partition of a21ae4f. Its first layout of 61a69d4 read
-87.0 ps after the tree stage on the hold's read flag
(``u_write.entry_op[10]`` to ``u_write.target_read``), whose cone ran from
the pop through the next head's entry mux into the stage compares. a21ae4f
works the flag out for the head staying and for a pop side by side, and the
pop only selects. The layout of a21ae4f then ended at -4.3 ps on the output
``bist_fail[3]``, whose register the swap stage had passed over because of
its bus index. d5a3d55 finds instances through the timer's database pins,
and the stages from the swap on were made again from the same routed
database.

.. list-table::
   :header-rows: 1

   * - step
     - part-12 setup / hold (ps)
     - part-11 setup / hold (ps)
   * - placement
     - -0.6 / +11.0
     - +0.1 / +10.1
   * - clock tree and repair
     - -24.8 / +10.0
     - -20.3 / +10.0
   * - global routes, after repair
     - -22.1 / +10.0
     - -1.6 / +10.0
   * - routed and extracted
     - -4.4 / +5.4
     - +15.5 / +6.2
   * - final, after 23 threshold swaps
     - +7.9 / +6.4
     - +15.5 / +6.2

The routing stage took 1,758 s and 31.4 GB. so-part-24 ran the whole
partition sign-off with ``--record`` on these databases (four jobs,
1,761 s) and passed every check but the mutants::

   FAIL  mutants      1 of 2 items passed, 1755 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL prp_part (not signed off): 27 passed; failed: mutants

The new RTL changed the draw. Three of the six survivors lie in the issue
hold (17, 25 and 26), and three in older logic (8, 19 and 24). Its record
(setup +7.9 ps, hold +5.4 ps, 42.85 mW, 12,735 um2 of cells, 80,048
synthesized cells) is in ``runs/signoff.csv`` (d6b82a9).

The mutants step was then run again on a bench with two new checks
(9135bf5): a result may not use an ephemeris word sent later than one read
time before it, and SELECT and idle-segment words may not move the spacing
of bank-limited passes. It caught 26 of 30 (86.7%) and 20 of 20 in control,
in a run of ``--only mutants`` outside the layout. A third check (2348f69)
sends bursts of words to the selected segments of three channels and wants
each word used no later than the pass after the word ahead of it. With it
the partition's mutants step caught 27 of 30 (90%) and 20 of 20, and the
top's 28 of 30 and 16 of 20, where mutant 26 of the partition (address bit
3 of the entry behind the head cleared in the hold's target) and 102 of the
top (the staying head's target never valid) no longer survive. Top mutant
104 (the same-cycle issue dropped from the wait for segment 1) survives: a
sweep of offsets never put the word at the head in the issue cycle. A
reading of the partition's other three survivors gives these reasons, which
no run has confirmed: 8 resets
``read_pending`` high, but the wrapper's check flag resets on the same edge
and the flag reloads low on the next, 19 adds a lane step whose result is
overwritten before any chain reads it, and 24 leaves a pass bank shown free
between its fields 0 and 5, while the sequencer is in SEND for that whole
window.

Top
---

top-12 is the top of 9cf9244 (staged sample word, with the flow changes of
df18315) on part-11's views, made in a separate build folder while part-12
was laid out.

.. list-table::
   :header-rows: 1

   * - step
     - top-12 setup / hold (ps)
     - top-11 setup / hold (ps)
   * - placement
     - 0.0 / +17.9
     - -0.7 / +12.6
   * - clock tree and repair
     - -16.3 / +10.0
     - -21.8 / +10.0
   * - global routes, after repair
     - -408.5 / -16.1
     - -55.0 / 0.0
   * - routed and extracted, before the ECO rounds
     - -159.5 / -42.7
     - -110.0 / -35.1

Placement came out with 400,133 um of wire against 377,154 um for 471 more
synthesized cells, and the global-route repair ended with 106 slew
violations (10 in top-11). Read on the routed database with its extraction
(OpenROAD, slow corner), the worst paths were:

* ``u_traj.request_epoch`` through the head compare and the pop into the
  ``stored`` counter, -159.5 ps, with a 312 ps stretch of wire from the
  epoch register to the compare. With the gate enables taken off the
  compare, the pointers and counters became its slowest loads.
* ``run`` through the commit to the gates of the committed samples
  (``_72771_`` and copies), -124.5 ps, the gates clocked 180 ps before
  ``run``.
* ``u_merge.turn[0]`` over the result mux, -104.3 ps, one buffer of its
  tree driving 214 ps of wire.
* ``u_traj.request_elem`` through the chosen-sample mux, -96.5 ps.

388ed2c retimes all four: the head decision acts a cycle later, the
committed copy follows the commit by a cycle, the chosen copy and the
merge's result select are one-hot registers. A reading and a lockstep
simulation against f5b662e found no change at the ports but the position's
latency (27 + 3n cycles for n pops, against 26 + 2n).

The first ECO round of top-12 stopped twice. First, taking the stream
inputs' hold buffers out after the incremental global route had started
failed with GRT-0703. With that moved ahead of it, the round repaired hold
with 1,491 buffers behind the input buffers (552 in top-11's round), and
its global route stopped with GRT-0232 (congestion too high). The trial of
sign-off 11 had not routed its result. The step was removed (9bad5db), and
top-12 was not continued, since its RTL had been superseded.

top-13 is the top of 9bad5db (the retimed trajectory buffer and merge
select, without the stream-input step) on part-12's views, made in the
working tree's build folder once part-12 was done. It ran to its final
database and GDS: -52.3 ps after the first ECO round, -54.5 ps after the
second and the leaves stage, -39.0 ps after the flavour swaps (40 cells,
latest register 682.1 ps before and 670.0 ps after, against the 637 ps
that the stage aims at) and -18.7 ps final, hold +26.6 ps at SS. Its
sign-off and flat timing were not run.

.. list-table::
   :header-rows: 1

   * - step
     - top-13 setup / hold (ps)
     - top-12 setup / hold (ps)
     - top-11 setup / hold (ps)
   * - placement
     - -17.5 / +12.7
     - 0.0 / +17.9
     - -0.7 / +12.6
   * - clock tree and repair
     - -28.6 / +10.0
     - -16.3 / +10.0
     - -21.8 / +10.0
   * - global routes, after repair
     - -81.3 / +3.1
     - -408.5 / -16.1
     - -55.0 / 0.0
   * - routed and extracted, before the ECO rounds
     - -78.6 / -32.6
     - -159.5 / -42.7
     - -110.0 / -35.1

Routed, the top of the new RTL reads 31 ps better than top-11 and 5.5 ps
worse than ms-10's top at this point (-73.1), which its ECO rounds brought
to +5.9. The worst paths, read as above:

* ``u_seq.bank_busy_q[1]`` to the gate enable of partition 3
  (``u_gate_part3.enable``), -78.6 ps, with four wire buffers across the
  die at its end.
* ``u_merge.read_entry[0]`` through the skid's entry select to
  ``u_merge.entry_data``, -75.1 ps. The turn's select is off this path now,
  and the per-partition entry pointer takes its place.
* The enables of the gates ``_67016_``, ``_66999_`` and ``_67017_`` and
  their copies, -57.2 ps and less.
* ``u_traj.occupancy[5]``, -30.7 ps.

Hold at FF was -2.9 ps at worst on ``down_data``, which the ECO rounds
repair.

What was not run: top-13's sign-off, flat timing, the project checks and
``make handoff``, and the clean-clone release run. Its latest register at
670.0 ps late points to a flat insertion delay over 600 ps. The flavour stage's driver above the leaf and the 20 ps of
added hold uncertainty at the partitions' clock pins were tried on top-11's
databases only.
