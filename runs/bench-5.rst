Bench 5: five port faults of release 1.0
=========================================

Five cases with legal inputs at the ports broke the interface note on
release 1.0 (ff2b5ea). Each needed an RTL change, described in the
specification (sections Partition pipeline, Top units and Pass sequencer and
trajectory buffer) and in design review cases 38 to 42.

* INTERVAL shortened while the next pass waited for its vehicle sample. The
  position request had already taken every sample up to the old epoch, so
  the pass waited for a sample after the old epoch and then took positions
  from samples later than its new one.
* With the result port stalled and 16, 4, 1 and 0 channels in the
  partitions, one partition's full atmosphere FIFO held back every other
  partition's words while passes kept starting, and a correction took a
  stale word.
* With the result port stalled and one channel in a partition, more passes
  started than the merge's pass queue holds.
* A flush after a lone low beat kept the beat pairing.
* MBIST started right after ``run`` was cleared, while passes still read the
  SRAMs.

The bench has twelve runs at most, so the new phases joined two runs. The
``restart`` run now ends with the interval phases (INTERVAL shortened while
pass 2 waits, INTERVAL halved and doubled eight times with 16 samples ahead
per interval, and a flush after a low beat taken with room in the buffer and
at a full buffer). The ``backpressure`` run ends with the stall phases
(16/4/1/0 channels, all channels then one per partition after a stall, one
channel, one channel per partition with an enable write during the stall,
and MBIST requested behind stalled passes). Each phase starts from a core
reset. Samples are moved off their straight track by up to 6 m, so that a
position from the wrong sample shows in the phases.

Results
-------

``signoff run signoff/prp_top.toml --only bench`` on the mended RTL gave 16 of
16 at LANES = 2 (fn-6a, 768 cycles a pass) and at LANES = 3 (fn-6b, a copy
with the package changed, 512 cycles). The same bench on release 1.0's RTL
(fn-6c) failed both runs::

   fail run/test=backpressure: %Error: prp_part_atm.sv:65: Assertion failed in prp_tb.dut.u_part2.u_atm
   fail run/test=restart: BENCH FAIL ... ERROR [restart] 2 of 5 passes after 6000 cycles

A run stops at its first failing phase, so each phase was also run alone on
release 1.0 at both LANES values and seeds 1 to 3, in a copy of the bench
that is not kept. Every phase failed, with these first messages:

.. list-table::
   :header-rows: 1

   * - phase
     - first failing check on release 1.0
   * - INTERVAL shortened while waiting
     - ``2 of 5 passes after 6000 cycles``, then phase mismatches for pass 2
   * - INTERVAL halved and doubled
     - ``pass 10 channel 3 element 0 ...: phases ... expected ...``
   * - flush after a low beat
     - ``pass 0 channel 1 ... phases ... expected ...``
   * - stall, 16/4/1/0 channels
     - ``pass 1 channel 16 element 0: rates ... valid 0, expected ... valid 1``
   * - stall, then one channel per partition
     - ``pass 9 channel 0 ... phases ... expected ...``
   * - stall, one channel
     - ``29 passes started and 21 passes delivered`` (36 and 28 at LANES = 3)
   * - stall with an enable write
     - ``pass 1 result 1: channel 32, expected 16``
   * - MBIST behind stalled passes
     - ``BIST_STATUS 00000001 while pass 1 still owes results``

CI on 510ca11 (fn-6, ``.ci/run`` in a clean clone beside the layout run of
ms-9) passed: bench 16 of 16, coverage 99.73% of lines and 99.47% of
branches, mutants 28 of 30 and 17 of 20 in control. It took 1,772 s, against
about 660 s before. Verilator had built every test of the bench into the main
block's coroutine, which doubled to 46 MB of C++ with the new phases, and
every mutant builds the bench again. Each run now starts from an initial block
of its own, and the double reset, whose fork-join the split code could not
build, waits for its frame with a flag. The bench then built and ran in 50 s
instead of 653 s, with the same figures, and CI on 1320f3b (fn-7, beside the
top's layout) passed in 802 s with the same mutant results.

Mutant survivors
----------------

The draw follows the netlist, so the numbers differ from ``bench-4.rst``. 28,
90 and 101 are the same mutants as there and keep that verdict. The two new
survivors were read against the RTL. No probe was run for them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - 16
     - ``hdr_enable[3]`` stuck at 1 in ``u_down.pass_targets``, so partition 0
       always gets PASS words
     - survives. A partition with no enabled channel then starts an empty
       pass, which issues nothing and sends no result, and the merge does not
       wait for it. It would overwrite a bank still in use only if its last
       channels were still computing two passes later, which needs passes
       shorter than a computation while the partition is being disabled. No
       bench run has that.
   * - 103
     - ``BIST_GUARD`` 15 read as 11 in ``u_seq``
     - survives, not observable. The guard hides done flags left from an
       earlier test. A done flag is cleared within 6 cycles of the start
       (partition input register, engine start, done register, the
       sequencer's input register), so 11 cycles hide it too.

Not done: the unit testbenches under ``tests/unit`` were run on the mended RTL
(all pass) but not on release 1.0, whose ports they no longer fit.
