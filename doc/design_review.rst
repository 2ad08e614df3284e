Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it by reading and calculation, with no flow run. A second reading added
cases 12 to 17. Cases 18 to 20 came from the bench and from placement and
clock tree runs. The clock plan that case 20 changed was then read again
against the requirements in the same way, which gave cases 21 to 26. The
clock trunk that replaced the tree builder's top tree was read once more, with
only the requirements and the clocking section of the specification, which
gave cases 27 to 32. Cases 33 and 34 came from sign-off runs. Their fixes,
the down bus reversal and the stream port reset, were read against the
requirements and the changed specification, with short simulations of the bus
alone and a synthesis of two synchronizers, which gave cases 35 and 36. Case 37
came from writing the down bus testbench. Cases 38 to 42 came from
simulations of release 1.0 with legal port inputs that its bench had not
tried. Their fixes changed the pass sequencer, the trajectory buffer and the
partitions' issue rule, and the changed specification and interface were read
once more with only the requirements, which gave cases 43 to 48. Cases 49 and
50 came from the layout runs of those fixes. Case 51 came from a simulation of
release 1.0.1 at LANES = 3 with five channels in one partition. Its fix was
read against the requirements, the specification and the interface, with no
flow run, which gave case 52. Case 53 came from a simulation at LANES = 3
with one channel in a partition, case 54 from the top's layout runs, and
case 55 from a simulation of case 54's fix with dense vehicle samples, and
case 56 from the top's layout of that fix. Every case below held for the plan as first written, and
the plan has been changed for each or the case says why not. The last column names the test or run that
must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Pass k serves element k mod E. With a single rate history per
       channel, pass 1 is differenced against pass 0 of another element, and
       a quarter-cycle carrier offset over a 9.5 cm baseline reads as
       488 kHz at a 512 ns pass interval.
     - high
     - Passes, vehicle samples and results carry an element number. The
       history holds one entry per channel and element (16 x 4 per
       partition).
     - bench run ``workload`` (E = 4, distinct element positions, rates
       checked per element)
   * - 2
     - Channel 15 issues at cycle 480 and still needs the receiver position
       at about 580, but pass k + 1 writes its position at 512.
     - medium
     - Two banks of pass parameters, chosen by a pass-parity bit in the
       channel context.
     - bench run ``workload`` (moving receiver, consecutive passes checked)
   * - 3
     - The 128-word clock SRAM holds 8 words per channel, all clock
       coefficients, so the group delay has no address and an update can land
       between a channel's clock reads.
     - medium-high
     - Two segments of four words (three coefficients and the group delay),
       switched with the orbit segment. Lane slots become 75 of 96.
     - bench run ``ephupdate``
   * - 4
     - 64 channels x 2 polynomials x 4 steps is 512 steps a pass on one
       multiply-add, 100% busy at LANES = 3.
     - medium
     - One multiply-add per atmosphere SRAM, each 50% busy.
     - ``FIGURE pass_cycles`` of run ``workload`` against the locked goal
   * - 5
     - A zero rate on the first pass cannot be told from zero Doppler, and a
       restart 1000 intervals later gives a rate about 991 times too large,
       marked valid.
     - medium
     - ``res_rate_valid`` on the result stream. History cleared at enable,
       reset, ``run`` start and changes of epoch, interval or element count.
     - bench run ``restart``
   * - 6
     - A toggle handshake reset on one side only can report a lost write as
       done, see a false edge after a core reset, or load zeros after a ring
       reset.
     - high
     - Each reset is synchronized into the other domain, both ends clear on
       either reset, the ring holds an access while the core is in reset,
       the core leaves reset with ``run`` = 0, and a ring reset leaves the
       core alone.
     - bench runs ``reset_core``, ``reset_ring``, ``reset_both``
   * - 7
     - The ring scan chain starts and ends on ``ring_clk`` flops, so timing its
       ports against ``clk`` leaves them unconstrained or times unrelated
       clocks together.
     - low
     - The ring chain's scan ports are timed against ``ring_clk``.
     - ``signoff run --early`` and the whole run in mode ``shift``
   * - 8
     - At about 2.5 W/mm2 with a 50 um checkerboard, a thin M8/M9 grid fed at
       one point per bump drops about 5.5% in the top.
     - high
     - Bumps are given as points over their pad footprint, M8 and M9 straps
       cover about half of each layer, and the budget is split 0.5% partition
       and 1.9% top.
     - early IR run of the top grid, then ``ir`` at both levels and the
       combined IR script
   * - 9
     - 26,000 cells at 0.101 um2 fill an 80 x 120 um partition only at 53%.
       With scan flops and hold buffers a cell averages 0.135 um2, which gives
       62%.
     - medium
     - Partition outline rederived from the first synthesis with scan flops
       counted.
     - first synthesis in ``runs/`` and the floorplan check
   * - 10
     - At LANES = 4 each orbit SRAM is read in all 24 cycles of a channel
       period, so ephemeris writes starve.
     - medium
     - LANES is 2 or 3.
     - bench run ``ephupdate`` (``eph_ready`` returns within a bounded time)
   * - 11
     - A merge credit is held about 175 cycles, so about 6 results a
       partition must be stored somewhere, and the plan had no room for them.
     - low
     - A 6-entry result buffer in each partition and a two-result skid per
       partition in the merge.
     - bench run ``backpressure`` and the synthesis cell counts
   * - 12
     - With one enabled channel per partition a pass lasts 32 cycles, but a
       channel computes for about 150. Pass 2 reuses bank 0 at cycle 64 while
       pass 0's channel still reads its receiver position.
     - medium
     - A partition shows each bank busy until the last channel issued with it
       has finished, and the sequencer starts a pass only into a free bank.
     - bench run ``fewchan``
   * - 13
     - Channel 15 of pass k still reads segment 0 at cycle 600, but its
       select changed to segment 1 at 512, so new words for segment 0 can
       land in its second iteration.
     - medium
     - A write to segment (j, s) waits while a computation issued with that
       segment still reads it.
     - bench run ``ephupdate`` (writes aimed at the last channel's window)
   * - 14
     - The atmosphere tables have no idle set, so an evaluation can combine
       two old and two new coefficients of one polynomial.
     - medium
     - The loader stages all four coefficients and commits them at once
       between evaluations.
     - bench run ``ephupdate``
   * - 15
     - Ephemeris words for a partition whose root clock gate is closed are
       lost, and a gated ready register can stay high.
     - medium
     - Pending down-bus and stream words open the gates they need, words are
       sent only two cycles after the gate opens, and ready is low while its
       logic is gated.
     - bench run ``partial`` (words for gated partitions, then enabled)
   * - 16
     - After the host fills the vehicle buffer and restarts at an earlier
       epoch, the pass waits for samples that cannot enter the full buffer.
     - medium
     - ``CTRL.flush`` empties the buffer and drops arriving samples while
       ``run`` is 0.
     - bench run ``restart``
   * - 17
     - A segment change or new atmosphere coefficients give a step in range
       that the rate unit turns into a false rate marked valid (1 mm at
       0.512 us reads as 1,950 m/s).
     - medium
     - Both events clear the channel's history for every element.
     - bench run ``ephupdate``
   * - 18
     - A partition whose channels are all disabled gets no pass words, so
       when its channels are enabled again it differences against the pass
       before the gap and marks the rate valid. A CODE_SCALE or CARRIER_SCALE
       write while running leaves the history in the old scale.
     - medium
     - The sequencer sends each partition its own clear in the PASS field 5
       word, set after a pass the partition sat out, and clears every
       history when either scale changes.
     - bench run ``live``
   * - 19
     - ``res_ready`` arrives 550 ps into the cycle and fed the merge's order
       logic, which cannot close at 1 GHz (-94.9 ps at the top's placement).
     - medium
     - ``res_ready`` steers only the read pointer and valid bits of two
       result entries that drive the port through a mux. A stall holds one
       result more.
     - bench run ``backpressure`` (30 results held), place-top-4
   * - 20
     - The root gates sit at the clock pin and their enable registers at the
       balanced latency, several hundred picoseconds later, and the wire
       between them took 320 ps of the gating check. Datapath gates sit a
       tree level ahead of their flops and take enables from ``res_ready``,
       the trajectory SRAM and the sequencer late in the cycle (-528 ps).
     - high
     - Root gates beside their enable registers. Datapath gates cloned onto
       their leaf nets, every leaf balanced, and the result port loaded
       through a mux.
     - clock tree runs cts-top-1 to cts-top-7 and the top's sign-off slack
   * - 21
     - The enable registers, clocked 0.57 of a period after their gates as
       first planned, land 100 to 170 ps after every other flop, outside the
       100 ps skew target and the 600 ps insertion target.
     - medium
     - The registers stay on the tree at the balanced latency. With the gate
       beside its register the enable still has most of a cycle.
     - the top's tree run and the flat skew check
   * - 22
     - The plan listed the ungated branch without the core register file, so
       a ring write in idle would wait for a closed gate. It also left out the
       reset tail and the results still owed a credit from the conditions that
       hold a gate open.
     - low
     - Wording only. The register file and its end of the handshake are on
       the ungated branch, and the gates already stay open for 7 cycles after
       reset and until every credit is back.
     - bench runs ``ring``, ``idle``, ``reset_core`` and ``backpressure``
   * - 23
     - Moving the root gates to the sequencer makes each trunk start in the
       north strip and cross the partition's height to its south pin, about
       415 um more for ``u_part3``.
     - medium
     - None yet. The balance adds delay to every other leaf anyway, so the
       longer trunk sets the insertion delay only where it is the latest leaf.
     - the top's insertion delay, flat
   * - 24
     - The partition budgets (700 ps in, 800 ps out) and the top's shares add
       to the whole 970 ps, with nothing left for the 5% derates on two long,
       separate branches of the tree (about 55 ps at SS).
     - medium
     - Closed. Flat timing across both levels meets setup (+9.4 ps at SS)
       and hold at every corner in both modes (``check-flat`` in ms-8), with
       the derates applied on each branch.
     - ``make check-flat``
   * - 25
     - In shift, a chain that starts behind a gate sees its first flop
       clocked several hundred picoseconds after the scan input, with no
       minimum input delay, and the flow's timer passes no clock through a
       gate held open by its test pin.
     - medium
     - Two buffers behind each scan input in the flow. Sign-off times the
       gates, and its shift hold figures decide whether more is needed.
     - the sign-off runs' shift hold
   * - 26
     - No document shares the 600 ps insertion delay between the trunk, the
       gates and the partition tree.
     - medium
     - The specification now gives the budget of the trunk (Clocks and
       resets). The routed top of route-top-4 clocked its registers up to
       1,038 ps after the pin at SS, and the trunk was built for that.
     - ``runs/clock-1.rst``, ``runs/route-3.rst``, ``runs/clock-2.rst``
   * - 27
     - The budget adds to 625 ps at the east column's latest register, and a
       partition balanced on its mean latency of 212.5 ps reaches 676.5 ps at
       its latest register, 77 ps over the 600 ps target.
     - high
     - Closed in ms-8: 595.2 ps at SS (``check-flat``). Flat timing of
       eco-top-5 read 727.3 ps at SS, with the
       partitions' registers later than the top's. The ECO now balances the
       partition pins against the partition's own timing, which gave
       618.1 ps (eco-top-8). Its useful skew then put delay buffers on
       capturing registers with no cap on their arrival, and eco-top-10
       reads 678.4 ps. The step is now bounded by the top's latest register
       before it, and the partition's own mean latency fell from 327 to
       295 ps at SS with its smaller outline and SRAM clock leaves
       (so-part-7). The ECO's first round now brings each partition to
       within one 20 ps step before the top's mean, with the partition's
       latency taken as its register mean less the port buffer's load
       (``runs/signoff-7.rst``).
     - ``make check-flat``, latency
   * - 28
     - The partition's view gives 162 to 263 ps inside the partition, 101 ps
       apart, so with the partition balanced on its mean the flat skew
       exceeds 100 ps before the top's own spread is added.
     - high
     - Closed in ms-8: 81.7, 82.8 and 83.1 ps at SS, TT and FF
       (``check-flat``), with a partition's registers over 54.9 ps at SS.
       Flat timing measured a partition's registers over 78 ps at SS
       (check-flat on so-top-1 and so-part-3), less than the view's 101 ps,
       whose extremes were not traced. The flat skew was 204.9 ps at SS on
       eco-top-5, mostly the offset between the partitions and the top of
       case 27, 104.7 ps once the partition pins were balanced (eco-top-8),
       and 164.9 ps after the ECO's useful skew (eco-top-10), which is now
       bounded by the top's earliest and latest register before the step.
       With its smaller outline and SRAM clock leaves the partition's own
       spread on placement parasitics fell from 86 to 59 ps at SS (cts-part-6
       against ms-1).
     - ``make check-flat``, skew
   * - 29
     - Every leaf balanced near 626 ps leaves no room for the 550 ps output
       budget on the result port.
     - none
     - No change. Stream budgets count from the mean clock arrival (the
       constraints note), so the result paths pay only the 5% derates on the
       latency, about 63 ps between launch and capture.
     - sign-off slack, output setup
   * - 30
     - The clocking section did not say that shift opens every gate. A gate
       whose enable register shifts a 0 would stop its part of a chain.
     - low
     - Wording only. The test pin of every gate and of every copy is
       ``scan_mode``.
     - ``make check-scan`` on the final netlists
   * - 31
     - A chain input has a minimum input delay of 0 against the clock pin,
       and its first register is clocked about 630 ps (top) to 680 ps
       (partition) after the pin, so the path needs about 700 ps of delay
       for hold in shift.
     - medium
     - The tree repair stage repairs hold once more with the shift
       constraints, on every chain input, the partitions' included.
     - sign-off slack, hold in shift
   * - 32
     - The budget table used 295 ps for 600 um of trunk but stated
       0.45 ps/um, which gives 270 ps.
     - low
     - The rate is 0.49 ps/um, from the tree stage's estimate (cts-top-25).
     - the specification's budget table
   * - 33
     - The down bus was loaded beside ``u_part0`` at the west end, from the
       atmosphere evaluator in the east column and the sequencer and
       ephemeris loader in the north strip, so a word crossed about 550 um
       in one cycle. The 37 setup misses of so-top-9 (-78.7 ps at SS) all
       end on that first stage.
     - high
     - Stage s now serves partition 3 - s. The bus is loaded beside
       ``u_part3``, next to its sources, and a word moves west, one
       partition a cycle. Field 5 picks up each partition's enables and
       history clear in the new order.
     - ``tests/unit/top`` (down bus, with its delivery latency now 4 - p
       cycles, pass words to every partition and ``pending`` checked in
       every cycle), the top bench, the next sign-off slack
   * - 34
     - ``res_valid`` was gated by ``core_rst_n`` from the synchronizer in the
       west column, about 600 um from its pin, and missed its output budget
       by 16.2 ps (so-top-10).
     - medium
     - A second synchronizer of ``rst_n`` gates ``veh_ready``, ``eph_ready``
       and ``res_valid`` and is placed beside the result pins with the
       merge's result registers.
     - the top bench's reset runs, the next sign-off slack
   * - 35
     - The two synchronizers have the same clock and input, and synthesis
       merged the stream ports' copy into the core's, which put the ports
       back on ``core_rst_n``.
     - medium
     - Synthesis keeps the reset synchronizers' flops.
     - both synchronizers in the top's netlist, the next sign-off slack
   * - 36
     - The two copies of the core reset can be released one cycle apart, and
       no simulation releases them apart.
     - low
     - None in the RTL. Either order holds the ports, since
       ``top_clock_on`` stays low for 7 cycles after the core reset ends and
       the merge's entries are cleared in reset.
     - not covered by a test
   * - 37
     - The specification did not define ``pending`` and ``busy`` of the down
       bus or its delivery latency.
     - low
     - Both are defined under the down bus in the specification.
     - ``tests/unit/top`` (down bus)
   * - 38
     - INTERVAL is shortened while the next pass waits for its vehicle
       sample. The position request has already taken every sample up to
       the old epoch, so the pass waits for a sample after the old epoch and
       then takes positions from samples later than its new epoch.
     - high
     - A setting written before the pass is fixed cancels the request. The
       trajectory buffer keeps a committed head and committed current
       samples, gives back what the request took, and commits at the fix.
     - bench run ``restart`` (interval phases), ``tests/unit/top``
       (trajectory, cancelled requests)
   * - 39
     - With the result port stalled and 16, 4, 1 and 0 channels in the
       partitions, partition 0's full atmosphere FIFO holds back every
       other partition's words, passes keep starting on free banks, and a
       correction takes a stale word.
     - high
     - A channel issues only with its word in the FIFO, which holds 8
       words. A pass is fixed 64 cycles before it starts, so at full load
       the first words still arrive before their issue.
     - bench run ``backpressure`` (stall phases), ``tests/unit/part``
   * - 40
     - With the result port stalled and one channel in a partition, banks
       free long before results leave, and more passes start than the
       merge's pass queue (4) and the evaluator's waiting place (1) hold.
     - high
     - A pass is fixed only with room in both.
     - bench run ``backpressure`` (stall phases), ``tests/unit/top``
       (sequencer)
   * - 41
     - A flush after the low beat of a sample keeps the beat pairing, so the
       next run pairs every sample wrongly.
     - medium
     - A flush clears the pairing.
     - bench run ``restart`` (flush phase), ``tests/unit/top`` (trajectory)
   * - 42
     - MBIST written right after ``run`` is cleared starts while passes are
       in progress and clears the SRAMs that they still read.
     - high
     - The start waits until the sequencer is idle, no pass is active, the
       evaluator is idle and no partition is busy.
     - bench run ``backpressure`` (MBIST phase), ``tests/unit/top``
       (sequencer)
   * - 43
     - The plan let a pass be fixed 64 cycles before the previous pass's
       window ends, which with one channel is before the previous pass
       starts, so two passes could be fixed at once.
     - high
     - None in the RTL, which prepares a pass only after the previous one
       has started. The specification now says so.
     - ``tests/unit/top`` (sequencer, pass words checked at every start)
   * - 44
     - A partition with a started pass whose channel waits for its word
       could have its gate closed when ``run`` is cleared.
     - high
     - None in the RTL, since ``up_busy`` is high while a started pass has
       channels to issue. The partition interface table now says so.
     - bench run ``backpressure`` (stall phases); a clear of ``run`` during
       such a wait is not tested
   * - 45
     - Clearing ``run`` between a pass's fix and its field 5 was not
       defined.
     - medium
     - None in the RTL. A fixed pass always starts, and the interface says
       so.
     - not covered by a test
   * - 46
     - An ephemeris word or vehicle beat still on its way when MBIST
       starts could reach an SRAM during the test.
     - low
     - None. The wrappers ignore functional accesses during the test, so
       the word is lost, which the rule to reload and flush after a test
       already covers. The interface says so.
     - not covered by a test
   * - 47
     - The plan did not say whether a pass's rate clear follows the scales
       at its fix or at its start.
     - low
     - None in the RTL. The clear goes with the scales of the pass's field
       4, and the specification says so.
     - bench run ``live`` (scale writes while running)
   * - 48
     - The plan did not say what ``run`` set while MBIST waits does.
     - low
     - None in the RTL. Passes wait until the test is done, and the
       interface says so.
     - not covered by a test
   * - 49
     - The first form of the cancel loaded the committed copy into the
       current samples, and synthesis made the head compare the select of
       all 912 of their muxes (-170.9 ps on the top's global routes in
       ms-9).
     - high
     - A cancel marks the elements as restored, and they read the committed
       copy until their next pop. The chosen sample is copied a cycle after
       the head decision.
     - the next top layout's global routes; ``tests/unit/top`` (trajectory)
   * - 50
     - The partition's floorplan sized the outline afresh from each netlist,
       so the fixes' 1.0% more cell area gave a 29,140 um2 die against the
       specification's 28,900, and the top's die followed it (so-part-17).
     - medium
     - The outline is kept at 140.832 x 205.200 um, and the floorplan stops
       if a netlist would fill it past 54.5%.
     - CI's placement and floorplan check of the partition, the next
       sign-off's goals
   * - 51
     - With five channels in a partition at LANES = 3, a pass reuses the
       bank of the pass before the previous one, which frees shortly before
       the issue window ends. The fix waited for that bank, so the
       first atmosphere word came about 30 cycles later, after the first
       issue point, and every second pass started 32 cycles late (160 and
       192 cycles alternating). Passes limited by the banks slowed the same
       way (3 channels 138.7 cycles a pass against 124.4).
     - medium
     - Partitions also report each bank busy 56 cycles on
       (``up_bank_busy_ahead``). A pass is fixed once its bank frees within
       56 cycles and sends field 0 once it is free, and the code and carrier
       scales are taken at the fix.
     - bench run ``partial`` (five-channel phase) at LANES = 3; the spacing
       probe in ``runs/bench-6.rst``
   * - 52
     - RATE_RECIP is taken when field 5 is sent, as the pass starts and up
       to 64 cycles after the fix, but the interface applied every setting
       from the next pass fixed after its write. A RATE_RECIP write that
       lands between a pass's fix and its start reaches that pass.
     - low
     - The interface says that RATE_RECIP is taken when the pass starts. The
       ports cannot tell this from a take at the fix, since the fix is not
       seen there, and the RTL is unchanged.
     - not covered by a test
   * - 53
     - With one enabled channel in a partition at LANES = 3, passes limited
       by the banks issue that channel 64 and 128 cycles apart, in turn, and
       each computation reads its segment for 156 cycles. The segment is
       never free, so a write to the selected segment waits for as long as
       the passes run, the write buffer fills behind it and ``eph_ready``
       stays low.
     - high
     - While the oldest word of a partition writes the selected segment of
       a channel and a computation still reads it, that channel issues no
       further computation with that segment. The write lands after the
       computations already issued, two at most. A free segment does not
       hold the channel, since a lost issue slot delays every later pass at
       full load, and the candidate takes the select with the head's SELECT
       applied, so that a write to the segment just left is not taken for a
       write to the selected one.
     - bench run ``partial`` (selected-segment write phase) at LANES = 3,
       partition unit bench (free segment at full load, SELECT then a
       write to the segment just left, SELECT alone, one channel)
   * - 54
     - The head compare of the sample buffer follows the SRAM's access time
       and drove the gate enables of the current samples. After the top's
       ECO rounds those enables missed setup by 55.2 ps at SS (52
       endpoints, top-11). With only the enables moved, the compare then
       drove the pointers and counters (-159.5 ps routed, top-12), ``run``
       the committed copy's gates (-124.5 ps) and the requested element the
       chosen-sample mux (-96.5 ps).
     - medium
     - The returning word is registered with the decision on it, which acts
       a cycle later on the pointers, counters and current samples. A
       commit waits for a pending pop, and the committed copy is taken a
       cycle after the commit. The chosen copy is selected one-hot from a
       register.
     - unit bench of the trajectory buffer, every bench run, the top's setup
       at sign-off
   * - 55
     - Case 54's fix made each read of the sample buffer wait for the
       decision on the word before it, so a pop took three cycles and a
       request that pops n samples gave its position 27 + 3n cycles after
       it was raised. With more than about 40 samples in a pass interval,
       which the interface allows up to 63, full-load passes were fixed too
       late and took 816 to 864 cycles at LANES = 2 and 576 at LANES = 3.
     - medium
     - Reads go out every cycle, each to the head plus the words whose
       decisions have not yet moved it, and the word read after the one that
       ends the request is dropped. The position comes 27 + n cycles after
       the request, and the decision stays registered.
     - bench run ``workload`` (dense-sample phase, 63 samples a pass
       interval) at LANES = 2 and 3, unit bench of the trajectory buffer,
       the top's setup at sign-off
   * - 56
     - On the top of case 55's fix (top-14, routed), the atmosphere
       evaluator's head pointer selected its 71 output bits through a 4:1
       mux behind a 287 ps wire into the down bus stage (-122.2 ps), and
       ``eph_valid`` reached the enables of the ephemeris input buffer's
       clock gates, which need 93 ps of setup on an early clock (-106.7 ps).
     - medium
     - The output buffer keeps its head word in a register, loaded on a pop
       or from the arriving word. Its 71 flops load through a mux and are
       left out of clock gating, since the gated head word missed by
       101.7 ps after the next top's tree (top-15). The input buffer's fix
       is case 57.
     - every bench run, unit bench of the atmosphere evaluator, the top's
       setup at sign-off, ``check-clock-gates``
   * - 57
     - On case 56's top (top-16), ``eph_valid``, 400 ps into the cycle,
       reached the 112 mux selects of the ephemeris input buffer 51.1 ps
       late after the tree, and ``veh_valid`` reached the gate enables of
       the trajectory buffer's 128 flops of the second beat 91.2 ps late
       after a first ECO round.
     - medium
     - Both streams are registered at the ports without an enable. The
       second beat is written to the sample SRAM from its port register, and
       the ephemeris port register is the newest place of the input buffer,
       which a word leaves at once when the two entries are empty. Words are
       taken and used in the same cycles as before.
     - every bench run, unit bench of the ephemeris loader, the top's setup
       and port skew at sign-off
