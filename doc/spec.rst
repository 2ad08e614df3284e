Keila-PRP specification
=======================

Keila-PRP computes code and carrier observables for the 64 satellite channels
of a GNSS constellation simulator. For every pass it takes the receiver
position at the pass epoch, runs a three-iteration light-time loop per channel
against stored orbit polynomials, applies clock and atmosphere corrections,
and differences the result against the same antenna element's previous pass to
get rates. It is built in ASAP7 for 1.0 GHz as four identical hardened
partitions ``prp_part`` (``u_part0`` to ``u_part3``, 16 channels each) and a
top ``prp_top`` that feeds and collects them.

What is seen at the top's ports (streams, ring, registers, result format and
ordering rules) is in the interface note. This document is the plan of record
for what lies behind them. The bit-accurate reference model is
``model/prp_model.py``.

Computation
-----------

Notation: ``>>>`` is an arithmetic shift right (towards minus infinity),
``x[a:b]`` is a bit field taken as signed when the result is called signed,
and every sum wraps at the width of its result. Partition p holds global
channels 16p to 16p + 15, local channel j = c mod 16.

Pass parameters
~~~~~~~~~~~~~~~

For pass k with epoch t (64-bit tu) and element e, the receiver position
R = (Rx, Ry, Rz) is the interpolator's result (interface note, vehicle stream).

Light-time loop
~~~~~~~~~~~~~~~

For channel c with selected segment s, mid epoch T_mid (tu), orbit
coefficients X_k, Y_k, Z_k and clock words a_0, a_1, a_2, g:

1. tau_rx = (t - T_mid)[51:16], 36-bit signed, normalized time with LSB
   2^-24 s (one unit is 2048 s / 2^35).
2. tau_0 = tau_rx - 1,258,291 (75 ms, the initial guess of the signal's
   travel time).
3. For i = 1, 2, 3:

   * S_a = H8(a, tau_{i-1}) for each axis a
   * d_a = S_a - R_a, 41-bit signed
   * q = dx^2 + dy^2 + dz^2, 82-bit unsigned
   * rho_i = floor(sqrt(q)), 41-bit unsigned
   * tau_i = tau_rx - ((rho_i x 3,755,598) >>> 40), 36-bit

The Horner chain H8 starts from acc = 0 and for k = 7 down to 0 takes
acc = ((acc x tau) >>> 35) + C_k, where acc x tau is the full 76-bit signed
product and the sum wraps at 40 bits. The constant 3,755,598 is
round(2^50 / 299,792,458), which turns range units into normalized time.

Corrections
~~~~~~~~~~~

* clk = H3(a, tau_3): acc = 0, then k = 2, 1, 0 as above, 40 bits
* ion = iono >>> 10 and trp = tropo >>> 10, the atmosphere delays turned into ru
* P = rho_3 - clk + g + ion + trp, 44-bit signed
* L = rho_3 - clk - ion + trp, 44-bit signed
* code phase = ((P x CODE_SCALE) >>> 28)[31:0]
* carrier phase = ((L x CARRIER_SCALE) >>> 28)[31:0]

The scales are unsigned 32-bit register values, so their products are signed
76-bit.

Atmosphere
~~~~~~~~~~

For pass epoch t and reference epoch T_atm, tau_a = (t - T_atm)[51:28],
24-bit signed. Each table's delay for satellite c is acc = 0, then for k = 3
down to 0, acc = ((acc x tau_a) >>> 23) + b_k, wrapping at 32 bits.

Rates
~~~~~

If the history entry (j, e) is valid, dc = code - old code, taken as 32-bit
signed, and code rate = ((dc x RATE_RECIP) >>> 24)[31:0]. Carrier rate is
formed the same way. Otherwise both rates are 0 and ``res_rate_valid`` is 0.
The entry then takes the new phases and becomes valid.

Error budget
~~~~~~~~~~~~

The model's test compares this arithmetic with a double-precision light-time
solution of the same quantized polynomials, on random GPS-like orbits
(26,560 km radius, 3.9 km/s) and receivers within 1,000 km of the Earth's
surface. The worst case adds up as follows.

* Horner truncation: each of the seven lossy steps loses less than one ru, so
  each axis is within 7 ru of the exact polynomial, and the range within
  sqrt(3) x 7 ru (0.74 mm).
* Time quantization: tau has an LSB of 59.6 ns. It is truncated twice, in
  tau_rx and in the scaled delay, and the satellite moves at most 0.23 mm in
  one LSB, so 0.46 mm in all.
* Light time: after three iterations from a 75 ms guess the transmit time is
  within 10 ns of the fixed point, less than 0.1 mm of range.
* Square root and the differences add at most 2 ru (0.12 mm).

So rho_3 lies within 1.5 mm of the double-precision range. The test holds it to
that bound and reports the measured maximum (0.46 mm over 4,000 cases with
seed 7). The phases then carry the configured scale's own quantization, which
is the host's choice.

Partition interface
-------------------

The partition's ports are ``clk``, ``rst_n``, ``down_*``, ``up_*``, ``bist_*``
and ``scan_*``. Every input is registered in the partition before use and
every output comes straight from a register, so the top owns the whole
boundary delay.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - gated core clock from the partition's root gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered at the top
   * - ``down_valid``
     - in
     - 1
     - down-bus word for this partition
   * - ``down_op``
     - in
     - 3
     - operation
   * - ``down_addr``
     - in
     - 10
     - address
   * - ``down_data``
     - in
     - 64
     - data
   * - ``down_wr_credit``
     - out
     - 1
     - one write-buffer entry freed
   * - ``down_atm_credit``
     - out
     - 1
     - one atmosphere entry freed
   * - ``up_valid``
     - out
     - 1
     - result beat valid
   * - ``up_data``
     - out
     - 32
     - result beat
   * - ``up_chan``
     - out
     - 4
     - local channel
   * - ``up_elem``
     - out
     - 2
     - element
   * - ``up_rate_valid``
     - out
     - 1
     - rates valid
   * - ``up_last``
     - out
     - 1
     - last result of this partition in the pass
   * - ``up_credit``
     - in
     - 1
     - the merge freed one skid entry
   * - ``up_busy``
     - out
     - 1
     - writes pending, channels of a started pass still to issue or in flight,
       results held or MBIST running
   * - ``up_bank_busy``
     - out
     - 2
     - a pass bank is still in use
   * - ``up_bank_busy_ahead``
     - out
     - 2
     - a pass bank is still in use 56 cycles on
   * - ``bist_start``
     - in
     - 1
     - start March C- on the four SRAMs
   * - ``bist_done``
     - out
     - 1
     - test finished
   * - ``bist_fail``
     - out
     - 4
     - mismatch on X, Y, Z, clock SRAM
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

Down-bus operations
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - op
     - name
     - address
     - data
     - path
   * - 1
     - ORBIT
     - {axis[1:0], j[3:0], s, k[2:0]}
     - [39:0] coefficient
     - write buffer
   * - 2
     - CLOCK
     - {j, s, k[1:0]}
     - [39:0] word
     - write buffer
   * - 3
     - EPOCH
     - {j, s}
     - [39:0] mid epoch / 2^24 tu, kept as 40 bits
     - write buffer
   * - 4
     - SELECT
     - {j}
     - [0] segment
     - write buffer
   * - 5
     - PASS
     - field [2:0]
     - see below
     - next bank
   * - 6
     - ATMOS
     - {changed, j[3:0]}
     - [31:0] iono, [63:32] tropo
     - atmosphere FIFO

PASS fields are 0 epoch, 1 to 3 receiver x, y, z (40-bit), 4 {carrier scale,
code scale}, 5 {clear, element[1:0], enables[15:0], rate scale[31:0]} at bits
50, 49:48, 47:32 and 31:0. Field 5 is sent last and starts the pass. Clear is
set on the first pass after a rising edge of ``run`` or a change of INTERVAL,
element count, CODE_SCALE or CARRIER_SCALE, and for a partition that took no
part in the previous pass (none of its channels enabled), because its history
then has a gap. A scale change counts from the pass whose field 4 first
carries the new scale, so the clear always goes with the scales that the
pass uses. The sequencer sends each partition's clear in bit 51 + p, and
the down bus moves it into bit 50 of that partition's word. The write buffer
has 4 entries and the atmosphere FIFO 8, and the top holds one credit for each
entry. The top sends a pass's ATMOS words in slot order, one for each enabled
local channel. They leave from the pass's fix, so they can reach a partition
before the pass's PASS words, and they usually arrive before its field 5. The
words of the next pass may follow before the partition has issued every
channel of the current one.

The down bus is loaded beside ``u_part3``, next to the loader, the sequencer and
the atmosphere evaluator, and words move west through one register stage per
partition. A word taken at a clock edge reaches partition p 4 - p cycles later,
never stalls, and arrives in the order taken. A PASS word with no enabled
channel in a partition is not delivered there. ``pending[p]`` is high while a
word for partition p is offered at the bus inputs, or taken and not yet
delivered, up to and including the cycle in which it is presented to p. The
sequencer keeps that partition's gate open while it is high. ``busy`` is high
while any stage holds a word.

Up bus and merge
~~~~~~~~~~~~~~~~

A result is four consecutive beats (code phase, code rate, carrier phase,
carrier rate) with the side fields held for all four. The merge keeps a skid
of two results per partition and returns ``up_credit`` as it sends each on
``res_*``, so a partition starts with two credits. The port is driven from
two result entries through a mux on a registered read pointer. ``res_ready``
arrives 550 ps into the cycle, so it reaches only that pointer and the two
entries' valid bits. The merge sends from a skid whenever the entry at the
write pointer is empty, so a stall holds both entries, the skids and the partitions'
result buffers. A partition issues a channel
only with a free slot in its result buffer, and the slot is freed when the
result's last beat leaves. The buffer holds 6 results at LANES = 3 and 5 at
LANES = 2. A slot is held 201 cycles at LANES = 2, from the issue decision to
the fourth beat, which is more than 4 x 48.

Partition pipeline
------------------

The partition issues its enabled channels in local order, one every
96 / LANES cycles (the channel period P, 32 at LANES = 3), starting when a
pass's field 5 arrives. A channel issues only with a free result slot and
with its atmosphere word in the FIFO. The correction takes the word at the
head 184 cycles after the issue at LANES = 2 (158 at LANES = 3) and cannot
wait, so the word must be there before the issue. Up to 4 channels are then
in flight at LANES = 2 (5 at LANES = 3), and the other FIFO entries hold the
words of the next channels, which at full load arrive ahead of their issue.
Each issued channel holds a context for its whole
computation: pass bank, element, segment, tau_rx, current tau, and the rate
clear flag. The LANES parameter is set once in ``prp_pkg``. It is 2, the
setting that brings the partition nearest its cell estimate (see Sizing), so
the channel period is 48 cycles and a full-load pass takes 768.

Lanes
~~~~~

A lane is a two-stage multiply-add. Stage 1 forms acc x tau[35:18] and
acc x tau[17:0] as two products. Stage 2 adds them with the shift and adds the
coefficient. A lane takes one Horner step per cycle, and a chain's next step
can enter two cycles after the last, so each lane serves two chains at once,
one in each cycle phase. A chain slot is a (lane, phase) pair. The
accumulator input is always the lane's own last result. A first step loads
tau = 0 into the lane's operand register instead, so the product is zero and
the step gives its coefficient, with no select in front of the multiplier.
The result register is cleared in reset for the same reason.

A channel needs 3 iterations x 3 axes x 8 steps = 72 orbit steps and 3 clock
steps, 75 of the 96 lane slots in a channel period (78%).

Schedule
~~~~~~~~

The schedule is static and repeats every P cycles. Channel n is issued at
cycle nP, its iteration i starts at nP + O_i, and each axis chain runs 16
cycles on its chain slot. The range unit then needs at most 32 cycles to
return the next tau. Each iteration is therefore 16 + 32 = 48 to 64 cycles,
within the 64-cycle limit on the light-time loop.

.. list-table::
   :header-rows: 1

   * - LANES
     - P
     - O_1, O_2, O_3
     - X, Y, Z chain slots (lane, phase, start offset)
     - clock chain
   * - 3
     - 32
     - 0, 48, 101
     - it1 and it2 (0,0,0) (1,0,0) (2,0,0); it3 (0,1,0) (1,1,0) (2,1,0)
     - lane 0, phase 1, after it3
   * - 2
     - 48
     - 0, 64, 128
     - (0,0,0) (1,0,0) (0,1,1) in every iteration
     - lane 1, phase 1, after it3

Proof for LANES = 3: residues of the iteration windows modulo 32 are
[0, 16), [16, 32) and [5, 21). It1 and it2 never overlap and share phase 0;
it3 overlaps both and uses phase 1. The clock chain starts at an odd residue
after it3 has left phase 1. The squarer, which takes three values per
iteration, sees them at residues 17 to 19, 1 to 3 and 22 to 24, which are
distinct. Each orbit SRAM feeds only its own lane, and is read 24 times a
period, leaving 8 cycles for writes. The clock SRAM is read 4 times.

Proof for LANES = 2: residues modulo 48 are [0, 16), [16, 32), [32, 48) (Z
one cycle later), so iterations never overlap, and each uses three of the four
chain slots. The clock chain uses the fourth. Lane 0 reads X and Z, at
opposite phases, so each SRAM is still read at most once a cycle.

The exact cycle of every SRAM read and range-unit stage follows from these
offsets and is tabulated in ``rtl/prp_sched.sv``. A testbench assertion checks that no chain
slot, squarer slot or SRAM port is claimed twice in one cycle.

Range unit
~~~~~~~~~~

One squarer takes dx, dy and dz on consecutive cycles and accumulates q. It
registers the selected difference before its partial products, so q is ready
four cycles after dz enters. Each
iteration index has its own square-root unit, a radix-4 digit recurrence of 21
cycles, because the three norms of a period overlap in time. A shared
two-stage multiplier forms rho x 3,755,598, and a subtractor forms the next
tau.

Correction and rate units
~~~~~~~~~~~~~~~~~~~~~~~~~

After the clock chain, one two-stage multiplier is shared over the period for
the code scale, the carrier scale and the two rate products. The history is
16 channels x 4 elements x 2 phases x 32 bits in flops, with one valid bit per
entry.

Pass banks and segments
~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps two banks of pass parameters and writes each new pass into
the bank after the last. ``up_bank_busy[b]`` is high from the pass's field 0
until the last channel issued with bank b has finished its computation.
``up_bank_busy_ahead[b]`` is the same flag 56 cycles on: it is high while a
pass is written into bank b, waits in it or has channels to issue from it,
and while a channel of it still has more than 56 cycles of its computation
left. The sequencer fixes a pass only when every partition that takes part
shows the bank free 56 cycles on, and sends it only when each of them shows
that bank free, so a bank is never overwritten while a channel reads it,
however few channels are enabled.

A segment (j, s) is in use from the issue of a computation of channel j with
segment s until its last orbit and clock read. A write buffer entry for
(j, s) waits at the head of the buffer while the segment is in use, and while
it waits for a computation that still reads (j, s), channel j does not issue
with segment s. Without that hold, passes limited by the banks at LANES = 3
with one channel in a partition issue that channel 64 and 128 cycles apart,
so its segment is read without a break and the write, and every word behind
it, would wait for as long as the passes run. A free segment does not hold
the channel, because an issue slot lost at full load is never won back. The
target of the head entry and whether a computation reads it are kept in
registers loaded from the next head, so the hold adds one compare to the
issue. SELECT sets the channel's select when it reaches the head, and each
computation takes the select at its issue, including the SELECT that leaves
the head in the cycle before. A select taken at the pass start instead would let
writes queued behind a SELECT land in the old segment before a late channel of
that pass issues with it. The segment-changed rate clear compares the select
with that of the channel's previous computation.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - job
   * - register ring
     - ``prp_ring.sv``
     - frame, shadow of an access, toggle handshake to the core
   * - core registers
     - ``prp_regs.sv``
     - register file, status, handshake core side
   * - pass sequencer
     - ``prp_seq.sv``
     - epochs, elements, pass start, clock gate enables
   * - trajectory interpolator
     - ``prp_traj.sv``
     - sample buffer in ``fakeram7_64x256``, current samples, position
   * - ephemeris loader
     - ``prp_eph.sv``
     - decode, partition writes with credits, atmosphere staging
   * - atmosphere evaluator
     - ``prp_atm.sv``
     - two ``fakeram7_256x32`` and one multiply-add each
   * - down bus
     - ``prp_down.sv``
     - arbitration between pass words and writes, one register stage per
       partition, loaded beside ``u_part3`` so that a word moves west
   * - merge
     - ``prp_merge.sv``
     - skids, fixed order, credits
   * - MBIST
     - ``prp_mbist.sv``
     - March C- engine, one in each partition and one at the top

The atmosphere evaluator takes each pass when the sequencer fixes it and
evaluates the enabled channels in slot order (slot, then partition), four
cycles a channel with the chains of four channels interleaved. At 64 channels
it is busy 256 of 768 cycles. It holds one fixed pass while it works on the
previous one, and a word leaves it only with a credit for its partition's
FIFO, so a partition whose FIFO is full holds back the words behind its own.
That delays the other partitions' issues but never their corrections. Its
four-word output buffer keeps the head word in a register of its own, so the
down bus takes the word straight from flops across the die. That register
loads through a mux rather than a clock gate, because a gate needs its
enable ahead of the clock at the gate, and the head word loads on a pop,
which the down bus decides late in the cycle from the word's partition and
its credits.

``veh_valid`` and ``eph_valid`` arrive 400 ps into the cycle, too late for
a wide enable, so both streams are registered at the ports without an
enable. The trajectory buffer moves a first beat from its port register to
the low half of the sample a cycle later, and writes a sample to the SRAM
from the low half and the port register in the cycle after its second beat.
The ephemeris loader's port register is the
newest place of its input buffer. Its word moves into the two entries in the
next cycle, or leaves at once when they are empty, and the buffer's count
covers all three places. The port registers therefore add no cycle to
either stream.

Pass sequencer and trajectory buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer prepares a pass once the previous pass has started, and at
most 160 cycles before that pass's issue window ends. It adds the interval to
the last epoch, requests the receiver position, and fixes the pass once the
position is known, 64 cycles before the window ends at the earliest. Only one
pass is between its preparation and its start at any time, so passes are
fixed and started in order. Fixing takes the epoch, element, code and
carrier scales and enables and hands the pass to the atmosphere evaluator.
RATE_RECIP is read as field 5 is sent. PASS fields 0 to 4 follow once
the bank that the pass will use is free in every partition that takes part.
Field 5 follows when the window ends and starts the pass, which the merge then
queues. The 64 cycles let the evaluator deliver the first channels' words
before they issue, so a full-load pass still takes 768 cycles. A pass is
fixed only when that bank frees within 56 cycles in every partition that
takes part, the evaluator's waiting place is free and the merge's pass queue
(4 passes) has room. The 56 cycles leave 8 for fields 0 to 4 and the
registers on the way, so a fixed pass starts at most 64 cycles after its fix.
A pass that reuses the bank of the pass before the previous one, as with
five channels in a partition at LANES = 3, is therefore fixed before that bank
frees. While the result port is stalled, passes stop once the queue is full,
and no unit that follows passes can overflow.

A fixed pass always starts, also when ``run`` is cleared after the fix. A
write to INTERVAL, CTRL or ENABLE that lands before the pass is fixed
cancels the position request and prepares the pass again. The samples that a
request takes stay in the buffer until the pass is fixed. The buffer keeps a
committed head and a committed copy of the four current samples. A cancel
returns the head to the committed one and marks every element as restored,
so that it reads the committed copy until its next pop, and the pass takes
exactly the samples up to its new epoch. Every word that the sample SRAM
returns is registered with the head decision on it, and the decision acts a
cycle later: a pop moves the head, the counters and the current sample, and
a later word starts the position. Reads do not wait for the decisions. Each
goes to the head plus the words whose decisions have not yet moved it, and
the word read after the one that ends the request is dropped. A popped
sample therefore takes one cycle, or two while the host writes a sample
every other cycle, and a request that pops n samples gives its position
27 + n cycles after it is raised. At full load the request goes out 157
cycles before the window ends, so a request of up to 65 pops is fixed 64
cycles before the window ends. One pass interval holds at most 63 samples,
and a host that sends whenever ``veh_ready`` allows refills the buffer with
them in the 600 cycles between the previous fix and the request. A
full-load pass therefore takes 768 cycles (512 at LANES = 3) with every
sample count that the interface allows. Samples that arrive at full rate
during the request halve the pop rate, and the fix then holds up to 32
pops. A later position still starts the pass on time if it comes a few
cycles before the window ends. A commit waits for a pending pop, and the committed copy is
taken a cycle after the commit. The head compare, which follows the macro's
access time, therefore ends at two flags, and ``run`` and the fix reach the
committed copy's gate enables only through a register. The interpolator
copies the chosen sample, selected by a one-hot choice registered at the
decision, a cycle after it. Fixing, or clearing ``run``, commits
them and frees their entries. A request that has taken all 64 entries is
committed at once, since no later sample could enter to end it. A flush
clears the pointers, both copies of the current samples and the beat pairing.

MBIST starts only when every gate is open, the sequencer is idle, no pass is
in progress, the evaluator is idle and no partition is busy, so the passes in
progress finish with the ephemeris that they started with and their results
leave before the test clears the SRAMs. While a test waits or runs, no pass
is prepared. The SRAM wrappers ignore functional accesses during the test,
so a word or sample that reaches an SRAM then is lost, not written into the
test pattern.

Clocks and resets
-----------------

``clk`` enters at the southwest corner. One clock gate drives each partition
and one the top's datapath, and an ungated branch drives the sequencer, the
gate enables, the core register file with its end of the ring handshake, the
stream input registers and the synchronizers. A gate is open while its domain
has enabled channels and ``run`` is 1, has a pending down-bus word, a pending
stream word, busy work, MBIST, or results whose credits have not come back,
and while it is in reset and for 7 cycles after the reset ends. Idle is
configured with ``run`` at 0, so every gate is closed then. The loader sends
to a partition only after its gate has been open for two cycles, and a gate
closes only after ``up_busy`` has been low for two cycles.

The clock is distributed by a trunk of BUFx24 buffers built by the flow
rather than by the tree builder:

* The trunk runs east along the south channel, with a buffer at the foot of
  each channel between partitions. Each partition's gate sits below its
  partition's clock pin on the trunk segment that passes there.
* Risers go up the three channels to the north strip on M7, and one goes up
  the east column to the mean height of its registers. The routing stage
  moves the long guides of the trunk to M6 and of the risers to M7, since the
  global router otherwise keeps clock nets on M4 and M5 at about 20 ohm/um.
* Each landing drives one region of the top: a copy of the top's datapath gate
  (all copies share its enable) and, through one more buffer, the region's
  ungated registers. The tree builder grows only the trees below these two
  branches of each region.
* The gates that synthesis infers from register enables are copied once for
  every group of up to 16 of their registers. Each copy (ICGx8DC) stands
  among its group and drives it directly.
* Every leaf, and each partition's clock pin with the partition's internal
  latency added, is then balanced to the latest leaf with buffer chains. The
  internal latency is taken from the partition's own final timing, with a
  BUFx4 on its clock port.

At both levels the SRAMs' clock pins are left out of the tree builder's run.
Each is then driven by a leaf buffer of its own, fed from the input of the leaf
nearest to it, so that the macro's long pin wire does not slow the edges at
that leaf's registers.

The test pin of every gate, copies included, is ``scan_mode``, so every gate
is open in shift.

A partition gate's enable comes from the north strip and goes through two
repeaters at the ends of the channel east of the partition, because over a
partition only M7 is free. Its enable register stands beside the north
repeater, at the balanced latency, so the enable has most of a cycle for the
wire.

Clock arrivals at SS, routed, from flat timing of ms-10 (the mean of the
derated early and late arrivals):

.. list-table::
   :header-rows: 1

   * - point
     - arrival (ps)
   * - ``u_part0`` registers (mean 549.2)
     - 531.9 to 566.2
   * - ``u_part1`` registers (mean 552.8)
     - 535.5 to 569.8
   * - ``u_part2`` registers (mean 555.3)
     - 538.0 to 572.2
   * - ``u_part3`` registers (mean 558.1)
     - 540.8 to 575.1
   * - top registers (mean 559.9)
     - 528.2 to 596.9
   * - SRAM clock pins, top and partitions
     - 491.3 to 570.9
   * - target
     - 600, with 100 of skew

Inside the top, routed in ms-6 without derates, the trunk's first buffer saw
the clock at 4.9 ps and its last, about 520 um east, drove it out at
202.1 ps. The partition pins were at 290.7 to 311.9 ps after their balance
chains and gates, and the region landings at 311.3 ps (column), 336.4 ps
(east), 384.1 ps (west) and 452.4 ps (northwest). A partition's own tree takes
209 to 264 ps from its pin.

The trunk costs about 52 ps for each 145 um segment at SS, half of it in the
BUFx24 and half in the wire and its slew. The top's local trees take 210 to
265 ps from a region gate to its registers, through up to four levels of the
tree builder's buffers, a gate copy and the balance chains, and they set the
latest register. Every partition pin and every top leaf is balanced to the
latest leaf at the tree stage, and again to the partitions' mean in the
first ECO round.

The tree stage takes a partition's internal latency as the midpoint of the
minimum and maximum of its own final timing (290 ps at SS with derates in
ms-6). That figure counts the BUFx4 that the partition's constraints put on
its clock port, about 28 ps, while flat timing reads 266 ps from the pin to
the mean of the partition's registers. The partitions therefore leave the tree
stage early, which keeps their latest registers under the top's latest.

Routed, the top's leaves no longer match the tree stage's estimate: in ms-5
they spread from 589 to 696 ps at SS against 633 to 681 ps before routing,
with the east column's leaves about 40 ps early. The first ECO round therefore
measures on the extraction, in this order:

* A partition's latency is taken as the mean of its registers less the
  arrival at the first load of its clock port (268 ps at SS). Each partition
  is brought to within one 20 ps step before the top's mean register arrival,
  by taking out balance buffers in front of its gate or by BUFx4 cells on its
  clock pin. It is never brought after the top's mean, because its registers
  spread less than the top's and the top's latest register then stays the
  latest of the die.
* Every leaf of the top's registers is brought within 15 ps of the
  partitions' mean. A late leaf loses balance buffers above it, up to its
  region's landing, wherever no leaf below them would come more than 45 ps
  early. An early leaf then gets a BUFx4 in front of its driver for every
  20 ps.

In ms-10 this put the partitions 4 ps before to 7 ps after the top's mean at
the start of the second round, and with the steps below flat timing read
596.9 ps of insertion delay and 68.7 ps of skew at SS
(467.7 and 67.8 ps at TT, 397.1 and 73.6 ps
at FF).

The top's leaves that still stand apart after that balance are used for
setup in the ECO stage. A register that launches a failing path
is moved onto the net ahead of its leaf buffer, and one that captures a
failing path gets a BUFx4 of its own in front of its clock pin. Each move
stays within the hold and setup slack of the register's other paths, no
register moves past its clock gate, and port registers stay within 40 ps of
their mean arrival. No register is delayed past the latest arrival of the
top's registers on ``clk`` before the step, or moved ahead of the earliest,
because without that bound the step raised the flat figures to 678.4 ps and
164.9 ps (so-top-8). The step and its results are in ``runs/eco-2.rst`` and
``runs/eco-3.rst``.

Two steps on the second round's routed database close the clock:

* A copy of a leaf that the slew step put far from the driver of its input
  net moves halfway towards that driver, and the block is routed again. In
  ms-10 a copy 111 um away took 159 ps of input slew and put the stream
  input register 55 ps after the port registers' mean at FF.
* The clock root buffer ahead of the first branch and the leaf drivers of
  the registers later than 637 ps of late arrival at SS take the fast
  flavour, which moves the latest registers earlier without a new route.
  The partitions' latency of 281 ps leaves the top's latest leaves close to
  the 600 ps insertion delay (``runs/signoff-10.rst``).

``rst_n`` and ``ring_rst_n`` each go through their own synchronizer at the top
(asynchronous assertion, two-flop synchronous release). Behind the
synchronizers every register has a synchronous reset. ``rst_n`` has a second
synchronizer beside the stream ports in the east column, which takes
``veh_ready``, ``eph_ready`` and ``res_valid`` low as soon as ``rst_n`` is
asserted. The two copies of the core reset can be released one cycle apart.
Either order is safe, because ``top_clock_on`` stays low for 7 cycles after the
core reset ends and the merge's result entries are cleared in reset. Each domain's reset is
also synchronized into the other domain, and the handshake registers at both
ends clear while either domain is in reset.

Minimum reset length: each reset pin must stay low for at least 40 ns. That
covers two ``ring_clk`` cycles for the ring synchronizer and two more for the
cross-domain copy. The 8 ``clk`` cycles that the registered partition reset
and the down-bus pipeline need run at the same time, within the first of
those ``ring_clk`` cycles.

Sizing
------

The first synthesis of the partition, by module with no optimization across
modules, gave 100,331 cells at LANES = 3 and 89,277 at LANES = 2, against an
estimate of 26,000. The flat netlists have 80,723 and 71,355 cells without
buffers and ties. With the Han-Carlson final adders that the partition now
takes, the flat netlist at LANES = 2 has 74,762 (synth-2). LANES = 2 is the nearer, and meets the throughput goal
(768 cycles x 2 lanes = 1,536). The estimate is missed mainly by the arithmetic
(each lane about 10,300 cells, the squarer 12,700, the correction unit 8,900)
and by the rate history (20,500 cells, of which 4,096 are flops), and not by
control logic. The top has 32,135 cells of its own against 15,000. These
figures are recorded in the runs.

Floorplan
---------

The die, partition outline and pin placement are derived in
``doc/floorplan.rst``.

Power
-----

Power is taken from the bench's ``workload``, ``partial`` and ``idle`` windows
on the final netlists of both levels with their extracted parasitics at TT,
every pin annotated. The partition row is one partition. The top's macros
are its three SRAMs and the four partitions as seen through their views, so
its total is the whole die's. SRAM power is the stated 4 mW for each enabled
macro and 0.2 mW for each disabled one, so every total is an estimate. All
figures are in mW from ms-10, the run of release 1.0.1 (so-part-20,
so-top-23 and ``check-power``, written by ``scripts/power_table.py``). The
last column is the share of the netlist's pins that the bench's activity
annotated:

.. list-table::
   :header-rows: 1

   * - level
     - load
     - clock network
     - sequential
     - combinational
     - cells total
     - macros
     - total
     - annotated
   * - prp_part
     - full
     - 3.55
     - 2.32
     - 8.60
     - 14.47
     - 27.41
     - 41.89
     - 100 %
   * - prp_part
     - partial
     - 3.55
     - 2.32
     - 8.58
     - 14.44
     - 27.41
     - 41.85
     - 100 %
   * - prp_part
     - idle
     - 0.01
     - 0.03
     - 0.18
     - 0.23
     - 16.52
     - 16.74
     - 100 %
   * - prp_top
     - full
     - 7.99
     - 2.34
     - 1.33
     - 11.66
     - 188.01
     - 199.67
     - 100 %
   * - prp_top
     - partial
     - 7.86
     - 2.11
     - 0.42
     - 10.39
     - 188.00
     - 198.39
     - 100 %
   * - prp_top
     - idle
     - 1.63
     - 0.92
     - 0.12
     - 2.67
     - 179.93
     - 182.60
     - 100 %

The standard-cell power of the whole die is the top's cells and four
partitions' cells: 69.5 mW at full load, 25.5 mW at partial load (one
partition at its partial figure, three at idle) and 3.6 mW in idle, so idle
is 5.2% and partial load 36.7% of full load. In idle the root gates of all
four partitions and of the top's datapath are closed, and what remains is
the ungated branch of the sequencer, the gate enables and the
synchronizers, and leakage. At partial load the three partitions without
enabled channels are closed at their root gates, as in idle.

Static IR drop at partial load (``check-power`` in ms-10): 1.215% in the top
and 0.390% in a partition, 2.007% for both added at 1.25 times that
load, against 2.018% at full load (``check-ir`` in ms-10). It is an upper
bound rather than a partial-load figure, because the top's sign-off counts
each partition at the power of its own bench run and every SRAM at the
specification's 4 mW.
