Partition mutants
=================

The second whole sign-off run of the partition (so-part-2) was the first at
which its bench built, and its mutants check failed: 21 of 30 caught in the
draw over all modules (85% needed) and 19 of 20 in control logic. The bench
was then strengthened from the specification, without touching the RTL. The
figures below come from ``signoff run signoff/prp_part.toml --only mutants``
and ``signoff run signoff/prp_top.toml --only bench,mutants`` on the final
bench files.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - now
   * - 8, 94
     - SRAM wrapper of ``g_orbit``: read check reset stuck, test write
       stuck at 1
     - caught by ``idle`` with a fault injected into ``u_part0.g_orbit``,
       through the final BIST_STATUS check
   * - 10
     - ``u_mbist.second`` stuck at 1
     - caught by a BIST_STATUS read about 1,000 ns into every MBIST, which
       must already show every expected fail bit
   * - 29
     - ``up_busy`` stuck at 1
     - caught by ``idle``: ``eph_ready`` must be low after 100 cycles, since
       the datapath gate has closed
   * - 17
     - orbit address bit 7 lost for channels above 7
     - caught by ``ephupdate``: channel 12 gets fast-moving coefficients and
       a mid epoch 2,000 s before the passes, so that an error in the first
       light-time iteration still reaches the result
   * - 27
     - epoch write taken from an empty write buffer
     - caught by ``ephupdate``: a stale mid epoch is left as the oldest entry
       of the drained buffer
   * - 26
     - per-channel history clear lost for one channel
     - caught by ``restart``: channels 0, 5 and 9 are disabled and enabled
       again while partition 0 stays in every pass
   * - 7
     - reset value of ``read_pending`` in the clock SRAM wrapper inverted
     - survives. The same reset clears the compare's other input, and the
       register reloads from an input that is 0 in the first cycle after
       reset. A k-induction miter on the wrapper (rdata and reset free,
       start from zeros) proves the outputs equal.
   * - 18
     - a lane runs a step in every free cycle
     - survives. Extra steps only fill the unused phase, every real step
       loads its own operand and first flag, and the range and clock units
       read a lane result only in the cycle a real step writes it.
   * - 23
     - part of ``up_bank_busy`` and ``up_busy`` removed between two fields of
       a pass
     - survives at the top's ports. The sequencer's own send state and issue
       window hold the pass status and the gates over that interval, and the
       bench cannot see inside the partition.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - partition, all
     - 21 of 30 (70%)
     - 27 of 30 (90%)
   * - partition, control
     - 19 of 20
     - 20 of 20
   * - top, all
     - 28 of 30
     - 28 of 30
   * - top, control
     - 17 of 20
     - 17 of 20

Open points:

* The SRAM models inject only a read stuck at 1 on bit 0, so the r1 reads of
  March C- are not tested against a fault.
* The 100-cycle settling time before the idle ``eph_ready`` check is the
  bench's own margin. The specification only says that a gate closes two
  cycles after ``up_busy`` falls.
* The top's survivors 16, 28, 90, 100 and 110 have not been analysed again.
* Gate-level simulation of the partition with the new checks has not been
  run yet.
