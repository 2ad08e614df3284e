Keila-PRP interface
===================

The propagator ``prp_top`` takes vehicle trajectory samples and ephemeris
words from the host on two valid/ready streams, and sends one 128-bit result
per enabled channel and pass on a third. Configuration and status are reached
through a register ring on its own clock. This note gives everything that can
be seen at the top's ports, with the outcome wherever two requests can meet on
one address or resource.

Number formats
--------------

We use three units throughout. Every value is a two's complement or unsigned
integer of the stated width, and all arithmetic wraps at that width unless a
rule below says otherwise.

.. list-table::
   :header-rows: 1

   * - unit
     - LSB
     - notes
   * - time unit (tu)
     - 2^-40 s
     - epochs are 64-bit unsigned, so they wrap after 2^24 s
   * - range unit (ru)
     - 2^-14 m
     - positions and orbit coefficients are 40-bit signed (range +-2^25 m)
   * - atmosphere unit
     - 2^-24 m
     - atmosphere coefficients and delays are 32-bit signed

Ports
-----

Every stream uses the usual valid/ready rule: a word moves on a rising edge of
``clk`` where both valid and ready are high, and the sender holds valid and
data until then. Ready may depend on nothing but registers. While ``rst_n`` is
low or its synchronized release has not yet reached the core, every ready and
``res_valid`` output is low, and no transfer takes place.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``veh_valid``
     - in
     - 1
     - clk
     - vehicle beat valid
   * - ``veh_ready``
     - out
     - 1
     - clk
     - vehicle beat accepted
   * - ``veh_data``
     - in
     - 128
     - clk
     - vehicle beat, two beats a sample
   * - ``eph_valid``
     - in
     - 1
     - clk
     - ephemeris word valid
   * - ``eph_ready``
     - out
     - 1
     - clk
     - ephemeris word accepted
   * - ``eph_data``
     - in
     - 64
     - clk
     - ephemeris word
   * - ``res_valid``
     - out
     - 1
     - clk
     - result valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - result accepted
   * - ``res_data``
     - out
     - 128
     - clk
     - code phase, code rate, carrier phase, carrier rate
   * - ``res_chan``
     - out
     - 6
     - clk
     - global channel number
   * - ``res_elem``
     - out
     - 2
     - clk
     - antenna element of the pass
   * - ``res_rate_valid``
     - out
     - 1
     - clk
     - rates are differences against the same element's previous pass
   * - ``res_last``
     - out
     - 1
     - clk
     - last result of its pass
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - serial frame input
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - serial frame output
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - shift the frame by one bit
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - start a register access with the frame
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - clk, ring_clk
     - scan chain inputs (bit 19 is the ring chain)
   * - ``scan_out``
     - out
     - 20
     - clk, ring_clk
     - scan chain outputs, 0 while ``scan_mode`` is 0

Vehicle stream
--------------

A sample is two beats, low half first. The beats form the 256-bit word W.

.. list-table::
   :header-rows: 1

   * - bits of W
     - field
     - format
   * - 55:0
     - sample time t_s
     - unsigned, LSB 2^-32 s (the epoch t_s x 2^8 tu)
   * - 57:56
     - antenna element
     - 0 to 3
   * - 63:58
     - reserved
     - ignored
   * - 103:64, 143:104, 183:144
     - position x, y, z
     - 40-bit signed ru
   * - 207:184, 231:208, 255:232
     - velocity x, y, z
     - 24-bit signed, LSB 2^-10 m/s

Samples must arrive in non-decreasing time order over all elements. The
buffer holds 64 samples, and ``veh_ready`` is low while it is full or while
the second beat of a sample cannot be taken. ``veh_ready`` is also low while
the top's datapath clock is gated (idle), and rises within 4 cycles of
``veh_valid`` while the buffer has room.

For a pass with epoch t, the interpolator takes samples from the head of the
buffer while the head's time (t_s x 2^8) is at most t, and keeps the last one
taken for each element as that element's current sample. The pass waits until
the head's time is greater than t, so the host must stay at least one sample
ahead of the pass epochs. An element that has no current sample since reset or
flush reads as all zeros.

The samples that a pass takes stay in the buffer, and count towards its 64
entries, until the pass is fixed (see Pass sequence). If a written setting
changes the pass's epoch or element before then, they are given back and the
pass takes samples again for its new epoch. A pass that has taken all 64
entries keeps them, so the host keeps fewer than 64 samples between two
consecutive pass epochs.

The receiver position of element e at epoch t is, for each axis,

* dt = t - t_s x 2^8, 64-bit wrap
* dq = dt[43:16], 28-bit signed (LSB 2^-24 s)
* p(t) = p + ((v x dq) >>> 20), 40-bit wrap

so the host keeps ``|dt|`` below 8 s. Here ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity.

Setting ``CTRL.flush`` while ``CTRL.run`` is 0 empties the buffer, clears every
current sample and the pairing of beats, and takes and drops arriving beats.
The first beat taken after ``flush`` is cleared is therefore a low half, even
when a low half was taken before the flush without its high half. The host
clears ``flush`` before it sends the next run's samples. Setting ``flush``
while ``run`` is 1 has no effect until ``run`` is cleared.

Ephemeris stream
----------------

Each word carries an operation, an address and a value.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - op
   * - 59:52
     - reserved, ignored
   * - 51:46
     - channel c (0 to 63), also the satellite of the atmosphere tables
   * - 45:44
     - axis (0 x, 1 y, 2 z)
   * - 43
     - segment s
   * - 42:40
     - index k
   * - 39:0
     - value

.. list-table::
   :header-rows: 1

   * - op
     - name
     - effect
   * - 1
     - ORBIT
     - coefficient k of the axis polynomial of channel c, segment s, 40-bit signed ru; axis 3 is ignored
   * - 2
     - CLOCK
     - word k[1:0] of channel c, segment s: 0 to 2 are clock coefficients a0 to a2, 3 the group delay, 40-bit signed ru
   * - 3
     - EPOCH
     - mid epoch of channel c, segment s: value x 2^24 tu
   * - 4
     - SELECT
     - segment select of channel c: value bit 0
   * - 5
     - IONO
     - coefficient k[1:0] of the ionosphere polynomial of satellite c, value[31:0] in atmosphere units
   * - 6
     - TROPO
     - the same for the troposphere table
   * - 7
     - ATMEPOCH
     - reference epoch of both atmosphere tables: value x 2^24 tu
   * - others
     -
     - accepted and dropped

Fields that an operation does not name are ignored.

Words reach each partition in stream order. With no earlier word still
waiting, a word is written into its partition within 24 cycles of its
transfer at LANES = 2 (40 at LANES = 3), unless its segment is in use. A
channel's SELECT applies to the first computation of that channel issued after
every earlier word for that partition has been written.

A write to a segment waits until no computation of that channel that was
issued with that segment is still reading it, so a computation never sees a
mixture of old and new words. A computation reads its segment for 182 cycles
from its issue at LANES = 2 (156 at LANES = 3), and every later word for the
partition waits behind the write. The host is expected to write the idle
segment and then send SELECT. While a write to the selected segment of an
enabled channel is the partition's oldest waiting word and a computation of
that channel still reads the segment, the channel issues no further
computation with that segment. The write therefore lands after the
computations already issued, two at most, in the first cycle after them in
which its SRAM is free, and the computation after it sees whichever words
had landed at its issue. The held computation, and the rest of its pass in
that partition, issue up to about one read time and one channel period late
(230 cycles at LANES = 2, 188 at LANES = 3). The pass itself starts on time,
and with passes back to back every later pass of that partition issues as
late.

``eph_ready`` is also low while the top's datapath clock is gated (idle), and
rises within 4 cycles of ``eph_valid``.

Atmosphere words are staged. IONO and TROPO words with k of 0 to 2 are held in
the loader, one staging set per table, and the word with k = 3 commits the
four staged coefficients of its satellite to the table at once, at a time when
no evaluation is in progress. The host sends k = 0, 1, 2, 3 of one satellite
before starting the next satellite of the same table. A staged word for
another satellite replaces the earlier one. An evaluation therefore uses either
the old or the new set. Both tables of a satellite are evaluated at the same
moment, so they use the same reference epoch. ATMEPOCH is applied with the
same rule.

``eph_ready`` is low while the loader's buffer is full. At full load a word is
accepted within 600 cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - bits of ``res_data``
     - field
   * - 31:0
     - code phase
   * - 63:32
     - code rate
   * - 95:64
     - carrier phase
   * - 127:96
     - carrier rate

The computation that gives these fields is defined in the specification
(section Computation). Within a pass, results leave in the order of issue
slot, and within a slot in the order of partition. The partition's s-th enabled
channel has slot s. ``res_last`` is high on the final result of each pass.
While ``res_ready`` is low the results wait, with no loss or reordering. Once
each partition's buffer is full the partitions stop issuing channels, and
passes stretch to follow the sink.

Register ring
-------------

The ring is a 41-bit frame register on ``ring_clk``. On each rising edge with
``ring_shift`` high the frame shifts one place towards bit 0, ``ring_in``
enters at bit 40, and ``ring_out`` shows bit 0. A rising edge of
``ring_update`` with ``ring_shift`` low starts an access with the frame

.. list-table::
   :header-rows: 1

   * - bits
     - in (command)
     - out (after completion)
   * - 40
     - write
     - done
   * - 39
     - 0
     - held: the access waited for a core reset to end
   * - 38
     - 0
     - overrun: an update arrived while an access was in progress
   * - 37:32
     - register address[5:0]
     - 0
   * - 31:0
     - write data
     - read data

The frame is cleared when the access starts, and loaded with the completion
status and read data when it ends. A write returns the register's value after
the write. An update while an access is in progress is dropped, and sets
overrun in the frame. While the core is in reset an access is held and
completes after the core leaves reset. The host waits at least 8 ``ring_clk``
cycles after an update before it shifts the frame out, and checks done. The
first shift-out may be on the eighth rising edge of ``ring_clk`` after the one
that takes the update. ``ring_clk`` may stop between accesses.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - CTRL
     - rw
     - [0] run, [2:1] element count E - 1, [3] flush
   * - 0x01
     - STATUS
     - ro
     - [0] a pass is in progress, [1] vehicle buffer empty, [2] vehicle buffer full, [3] MBIST running
   * - 0x02
     - EPOCH_LO
     - rw
     - first epoch bits 31:0 (tu)
   * - 0x03
     - EPOCH_HI
     - rw
     - first epoch bits 63:32
   * - 0x04
     - INTERVAL
     - rw
     - pass interval (tu)
   * - 0x05
     - CODE_SCALE
     - rw
     - code phase scale, unsigned
   * - 0x06
     - CARRIER_SCALE
     - rw
     - carrier phase scale, unsigned
   * - 0x07
     - RATE_RECIP
     - rw
     - rate scale, unsigned
   * - 0x08
     - ENABLE_LO
     - rw
     - channel enables 31:0
   * - 0x09
     - ENABLE_HI
     - rw
     - channel enables 63:32
   * - 0x0A
     - BIST_CTRL
     - rw
     - [0] start; ignored while run is 1
   * - 0x0B
     - BIST_STATUS
     - ro
     - [0] done, [1] fail, [20:2] fail per macro (top trajectory, ionosphere, troposphere, then X, Y, Z, clock of partitions 0 to 3)
   * - 0x0C
     - PASS_COUNT
     - ro
     - passes started since run was last set
   * - others
     -
     - ro
     - read 0, writes ignored

Every rw register reads back what was written to its fields. Bits outside the
listed fields read 0 and ignore writes. Core reset clears every register.
After a core reset the host sends the ephemeris again. A ring reset alone
clears only the frame and the ring's side of the handshake, and leaves the
core registers and any pass as they are. The third rising edge of
``ring_clk`` after ``ring_rst_n`` rises is the first that takes
``ring_shift`` or ``ring_update``.

Pass sequence
-------------

A rising edge of ``run`` starts pass 0 at epoch t_0 = first epoch, for element
0. Pass k + 1 has epoch t_k + INTERVAL and element (e_k + 1) mod E. Passes
follow back to back while ``run`` is 1. A pass starts once all of these hold:

* the previous pass has issued its last channel, 32 x n cycles after it
  started (48 x n at LANES = 2), where n is the largest number of enabled
  channels in one partition, and at least 1
* no channel of the pass before the previous one is still computing, since
  each partition keeps two banks of pass parameters
* the receiver position for the epoch is known (see the vehicle stream)
* at most three earlier passes are waiting to begin sending their results
  at ``res_*``, and the atmosphere evaluation of the previous pass has begun

A pass is fixed, with its epoch, element, code and carrier scales and
enables, once its position is known and at most 64 cycles before it starts.
RATE_RECIP is taken when the pass starts. A setting written while ``run`` is
1 applies from the next pass that is fixed after the write, and a
RATE_RECIP write from the next pass that starts after it.
Every pass that starts more than 80 cycles after the write therefore uses
it, and so does a pass that is still waiting for its vehicle sample. A host
that reads PASS_COUNT after the write knows that every later pass uses it.
FIRST_EPOCH applies at the next rising edge of ``run``.

Clearing ``run`` lets passes in progress finish and starts no new pass,
except a pass that is already fixed, which starts within 80 cycles and is
counted in PASS_COUNT. Samples that a waiting pass has taken stay taken when
``run`` is cleared.

Rate history
------------

Each channel keeps the code and carrier phase of its last pass for each
element. A result's rates are differences against that entry, and
``res_rate_valid`` is 1, unless the entry was cleared since. An entry is
cleared, and the next result reports zero rates with ``res_rate_valid`` low, on

* core reset, and every rising edge of ``run``
* a change of INTERVAL, element count, CODE_SCALE or CARRIER_SCALE (every entry)
* every ATMEPOCH word, whatever its value, which counts as a commit for every satellite
* a pass in which the channel is enabled after a pass in which it was not (all its elements)
* a computation whose segment differs from that of the channel's previous computation (all its elements)
* every commit of ionosphere or troposphere coefficients for its satellite, whatever their values (all its elements)

MBIST
-----

Writing BIST_CTRL.start with ``run`` at 0 runs March C- on all 19 SRAMs at
once: (w0) up, (r0, w1) up, (r1, w0) up, (r0, w1) down, (r1, w0) down, (r0)
up, with all-zero and all-one words. The test begins once the passes in
progress have finished and their results have left the partitions, so while
``res_ready`` holds results back it waits, with STATUS bit 3 set. It
then takes about 2,600 cycles and leaves every SRAM cleared. BIST_STATUS.done
rises at the end. A macro's fail bit, and the summary fail bit, are set by
the first mismatching read and can be read while the test is still running,
so a fault seen by the (r0, w1) element shows within its first 768 cycles of
the test. Setting ``run`` while a test waits or runs holds the passes back
until it is done. Ephemeris words and vehicle samples that reach the SRAMs
during the test are lost. Ephemeris words must be written again after a test,
and the vehicle buffer must be flushed.
