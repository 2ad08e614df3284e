Bench 7: selected-segment write with one channel at LANES = 3
=============================================================

The pass fix of bench 6 lets a pass that reuses a bank be fixed 56 cycles
before the bank frees. With one enabled channel in a partition at
LANES = 3, passes limited by the banks then start 64 and 128 cycles apart,
in turn, and each computation reads its segment for 156 cycles. The
channel's selected segment was never free, so a write to it waited at the
head of the partition's write buffer for as long as the passes ran. The
buffer filled behind it and ``eph_ready`` stayed low. Release 1.0.1 fixed a
pass only once its bank was free, which made the long spacing longer than
the read. Release 1.0 was not run with the new phase.

The fix (8148424) holds the issue of a channel with a segment while the
partition's oldest word writes that segment. The write lands after the
computations already issued, two at most, and the held computation sees it.
The target of the head entry is kept in a register, so the hold adds one
compare ahead of ``issue``. Design review case 53 gives the change.

Bench
-----

The ``partial`` run gains a phase at the end. With E = 1, both segments of
every channel loaded and segment 0 selected, it waits three passes, sends an
ORBIT word for channel 0's selected segment and 24 words for its idle
segment. It runs once with channel 0 alone and once with channels 0, 16, 32
and 48. It checks that the 25 words are taken within one read time and 25
write times (1,156 cycles at LANES = 3, 782 at LANES = 2), that
``eph_ready`` is never low for more than one read and one write time, that
channel 0 uses the new word within three computations, and that every
enabled channel ends on its final ephemeris. The phase adds about 25 us of
simulated time, so the run's time limit is 90 us.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - LANES
     - result
   * - fn-9a
     - 9cf9244
     - 2
     - bench 16 of 16, 768 cycles a pass, 25 words in 73 cycles
   * - fn-9b
     - 9cf9244, copy with the package changed
     - 3
     - bench 16 of 16, 512 cycles a pass, five channels 160 cycles apart,
       25 words in 89 and 90 cycles
   * - fn-9c
     - f5b662e's RTL with the new bench
     - 3
     - bench 15 of 16, ``partial`` failed

fn-9c took 7 of the 25 words in 4,000 cycles in both cases::

   ERROR [partial] enables 0000000000000001: eph_ready low for more than 196 cycles behind the selected-segment write
   ERROR [partial] ephemeris word 1fd00efffffc6f01 waited more than 600 cycles
   ERROR [partial] enables 0000000000000001: 7 of 25 words accepted in 4000 cycles, bound 1156
   ERROR [partial] enables 0000000000000001: channel 0 did not use the selected-segment write within 4000 cycles

The same bench on f5b662e's RTL at LANES = 2 passed with the figures of
fn-9a, since the long spacing there leaves a gap.

Weak points
-----------

* The bounds are loose against the measured figures (89 against 1,156
  cycles, 39 against 196 cycles of stall), so a fix that made the write wait
  for one or two more computations would still pass. Only the check of three
  computations is close to the behaviour.
* The moment the word arrives against the passes is fixed by the seed.
* The 24 later words all go to channel 0's idle segment.
