Bench 6: pass spacing with five channels at LANES = 3
====================================================

Release 1.0.1 fixed a pass only when the bank that it would use was free in
every partition taking part. With five channels in a partition at
LANES = 3, a pass reuses the bank of the pass before the previous one, and
that bank frees shortly before the issue window ends. The fix therefore came
late, the first atmosphere word reached the partition after the first issue
point, and the first channel waited one channel period, since the issue grid
does not restart while channels are in flight. That pass then freed its own
bank late, so every second pass started 32 cycles late. Release 1.0 sent
its PASS words 6 cycles before the window ended, started the atmosphere words
at the start and issued without waiting for them, so it showed no such gap.

The fix (d96b88f) keeps the fix 64 cycles ahead of the start. Each partition
reports its banks a second time as they will be 56 cycles on
(``up_bank_busy_ahead``). The sequencer fixes a pass once its bank frees
within 56 cycles, and sends field 0 only when the bank is free. The code and
carrier scales are now taken at the fix, because field 4 can leave up to 60
cycles after it. Design review case 51 gives the change, and case 52 a fault
that the reading of it found in the rate scale and that stays open.

Bench
-----

The ``partial`` run gains a phase with channels 0 to 4 enabled and one
element. It takes 14 passes and checks that the first results of passes 1 to
13 are exactly 5 x PERIOD cycles apart.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - LANES
     - result
   * - fn-8a
     - d96b88f
     - 2
     - bench 16 of 16, 768 cycles a pass, five channels 240 cycles apart
   * - fn-8b
     - d96b88f, copy with the package changed
     - 3
     - bench 16 of 16, 512 cycles a pass, five channels 160 cycles apart
   * - fn-8c
     - release 1.0.1 (3ad0e63) with the new bench
     - 3
     - bench 15 of 16, ``partial`` failed

fn-8c failed on every second pass::

   ERROR [partial] five channels: pass 2 began 192 cycles after pass 1, expected 160
   ERROR [partial] five channels: pass 4 began 192 cycles after pass 3, expected 160
   five channels: 14 passes, first results 176 cycles apart from pass 1 to pass 13

Spacing probe
-------------

A copy of the bench, not kept, replaced the ``partial`` run with 12 passes at
each of 1 to 5 channels in partition 0 and printed the mean spacing of first
results from pass 2 to pass 11. The same copy ran on release 1.0 (ff2b5ea),
release 1.0.1 and d96b88f.

.. list-table::
   :header-rows: 1

   * - channels
     - 1.0, LANES 3
     - 1.0.1, LANES 3
     - d96b88f, LANES 3
     - all three, LANES 2
   * - 1
     - 92.4
     - 106.7
     - 92.4
     - 112.0
   * - 2
     - 106.7
     - 120.9
     - 106.7
     - 138.7
   * - 3
     - 124.4
     - 138.7
     - 124.4
     - 165.3
   * - 4
     - 142.2
     - 156.4
     - 142.2
     - 192.0
   * - 5
     - 160.0
     - 174.2
     - 160.0
     - 240.0

A second copy of the bench, also not kept, watched the sequencer and printed
the longest time from a fix to the start of a pass with channels. It was
64 cycles at LANES = 2 and 3 on the RTL of d96b88f, in every run that
starts a pass with channels.

Not run: the unit testbenches on release 1.0.1. The mended RTL passes
``tests/unit/top``, ``tests/unit/part`` and the scan cases.
