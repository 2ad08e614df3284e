Keila-PRP constraints
=====================

Both levels are timed on two clocks. ``clk`` runs the core at 1.0 GHz in
functional operation and at 100 MHz during scan shift. ``ring_clk`` runs the
register ring at 100 MHz in both modes and is asynchronous to ``clk``. The
constraints are in ``constraints/``, one SDC per level and mode, in ps and fF.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
   * - ``prp_part.func.sdc``
     - partition
     - functional, MBIST and scan capture
   * - ``prp_part.shift.sdc``
     - partition
     - scan shift
   * - ``prp_top.func.sdc``
     - top
     - functional, MBIST and scan capture
   * - ``prp_top.shift.sdc``
     - top
     - scan shift

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func (ps)
     - shift (ps)
   * - ``clk``
     - ``clk``
     - 1000
     - 10000
   * - ``ring_clk``
     - ``ring_clk``
     - 10000
     - 10000

Every clock carries 30 ps of setup and 10 ps of hold uncertainty. Cell and
net delays are derated by 5% early and late. The fakeram views are typical
only, so the macro cells get 10% instead. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. The gated clocks of the
root gates and of the gates that synthesis infers need no generated clock,
because the timer propagates ``clk`` through the ICG cells.

Each SDC sets ``set_propagated_clock`` once ``::clock_tree_built`` is 1. The
flow sets that variable and reads the SDC again between clock tree synthesis
and timing repair, so that the port budgets move to the mean clock arrival of
the built tree. Before the tree they count from the ideal edge.

Modes
-----

The modes differ only in the clock period and in case analysis on the two
scan controls.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - what is timed
   * - func
     - 0
     - 0
     - every functional path, MBIST, and capture into the scan flops
   * - shift
     - 1
     - 1
     - the chains, with every clock gate held open

The stream and ring budgets apply in both modes. Note that in shift mode
OpenSTA passes no rising edge through an ICG whose test pin is held at 1, so
the flow's own timer leaves the registers behind the gates untimed in that
mode. Sign-off times them.

Top budgets
-----------

The stream budgets are the specification's and count from the mean arrival
of ``clk`` at the registers (``at_mean_arrival clk``). The ring and scan
budgets count from the clock pin.

Flat timing takes that mean over the partitions' registers too, and at FF it
lies about 17 ps before the top's own mean (flat8-s13). The top's ECO
therefore repairs the stream inputs' hold against a minimum input delay of
-25 ps instead of 0. This margin lives in the ECO script only, and the SDC and
sign-off keep the budget of the table below.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - max in and out (ps)
     - min (ps)
   * - vehicle and ephemeris streams
     - ``veh_*``, ``eph_*``
     - ``clk``, mean
     - 400
     - 0
   * - result stream
     - ``res_*``
     - ``clk``, mean
     - 550
     - 0
   * - register ring
     - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - ``ring_clk``, pin
     - 4000
     - 0
   * - core scan chains (shift)
     - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``, pin
     - 4000
     - 0
   * - ring scan chain (shift)
     - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``, pin
     - 4000
     - 0

In functional mode ``scan_out`` is gated to 0 by ``scan_mode``, and the
chains are held off by ``scan_en``. The scan inputs are held at 0 by case
analysis in that mode too, so no functional path starts or ends at a scan
port. A scan flop's SI pin is timed whatever ``scan_en`` says, and without
the case analysis the 4000 ps shift budget would count against a 1 ns cycle.
The links between flops stay timed in functional mode, so their hold is
repaired with the functional paths.

Partition budgets
-----------------

Every partition input is registered at its pin and every output comes
straight from a register, so the top owns the boundary. The partition keeps
only what its port register needs, and we derive its budgets from the core
cycle.

* A path from a top register to a partition register, both at the mean
  arrival, has 1000 - 30 = 970 ps.
* An output needs the clock-to-output of the port register and an output
  buffer driving 5 fF, about 100 ps at the slow corner. We keep 170 ps for it,
  so the top gets 800 ps for the up bus from ``u_part0`` across about 400 um of
  buffered wire to the merge and the setup of its capture register.
* An input needs an input buffer, a few microns of wire and the setup of an
  SDFHx1. Against a minimum of 0, hold repair at the fast corner also puts
  delay on these paths, since the port register can be clocked after the
  mean. The first clock tree (cts-part-2) needed about 150 ps of hold buffers
  there at the slow corner, so we keep 270 ps for inputs. The top gets 700 ps,
  which covers its down-bus register beside each partition and its wire to
  the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - max in (ps)
     - max out (ps)
     - min (ps)
   * - ``rst_n``, ``down_*``, ``up_credit``, ``bist_start``
     - 700
     -
     - 0
   * - ``down_*_credit``, ``up_*`` outputs, ``bist_done``, ``bist_fail``
     -
     - 800
     - 0
   * - ``scan_in``, ``scan_out``
     - 5500
     - 6100
     - 0

The same numbers apply in shift mode, where the 10 ns period makes them easy.
The minimum of 0 means that a partition register must hold against an
arrival right at the mean clock edge, and the top keeps the clock-to-output
of its own register as hold margin. ``rst_n`` is an ordinary synchronous input
at this level, because the top registers it for each partition.

The scan budgets come from the top's 4000 ps at its pins.

* An input reaches the partition pin at most 4000 + 1500 = 5500 ps after the
  top's clock pin, where 1500 ps is the allowance for the route from the west
  edge to the farthest partition. The partition's mean clock arrival is later
  than the top's clock pin, so counting 5500 ps from the mean is conservative.
* An output must reach the top's ``scan_out`` pin 10000 - 30 - 4000 = 5970 ps
  after the top's clock pin. Less the same route allowance and up to 600 ps
  of insertion delay, the partition must have ``scan_out`` out 3870 ps after
  its mean arrival, which is an output delay of 10000 - 30 - 3870 = 6100 ps.

These budgets are not locked. They stand as ``[[timing.port]]`` entries in
``signoff/prp_part.toml``, and the top is timed against the partition's own
Liberty views, which carry what the partition actually needs.

Exceptions
----------

There is no false path and no clock group beyond the list below.

.. list-table::
   :header-rows: 1

   * - exception
     - levels and modes
     - reason
   * - ``set_case_analysis`` on ``scan_mode`` and ``scan_en``
     - both, both
     - selects the mode (0 in func, 1 in shift)
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - top, both
     - both resets are asserted asynchronously at their ``prp_reset_sync``.
       The recovery path is bounded by one core period instead of a clocked
       budget, and the release is timed by the synchronizer's two flops
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``clk`` and ``ring_clk``, both directions
     - top, both
     - only the ring handshake crosses (the request and acknowledge toggles
       through ``prp_sync2``, the held frame fields and read data, and the
       cross-domain reset copies). One core period keeps the held words
       settled before the synchronized toggle is seen
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both directions
     - top, both
     - the synchronizers decide the capture cycle, so the two clocks have no
       hold relation

The longest bound is 1000 ps, the specification's limit for a crossing or an
asynchronous input. The crossings themselves are declared in
``signoff/prp_top.toml`` (``[[crossing]]``) with the register names of the
synthesized netlist. The partition has one clock and no asynchronous input,
so it has no exception beyond case analysis.

Flow use
--------

* The early check (``make early-part``, ``make early-top``) reads the SDC with
  ``::clock_tree_built`` at 1 and ideal clocks, so ``at_mean_arrival`` gives
  ``-clock clk`` alone there.
* The partition's timing views are written from a copy of the functional SDC
  without ``set_driving_cell``, because the timing model would otherwise count
  the clock port's driver into every arc. That line must therefore stay a
  single line in the SDC.
* The functional SDCs hold the scan controls by case analysis unless the flow
  sets ``::scan_controls_free`` to 1 before reading them. With the controls
  free, repair sees the scan enable nets (about 10,600 SE pins on
  ``scan_en`` in a partition) and the shift hold paths, which case analysis
  would hide from it. Sign-off always reads the SDCs with the case analysis.
  Repair on estimated wires still left one scan-enable net of 72 pins 3%
  over the slew limit once routed, so the routing stage first splits every
  net of more than 36 SE pins into groups of nearby pins, each behind a
  BUFx4 of its own.
* Before scan stitching the partition's ``scan_out`` ports are tied low and
  its ``scan_in`` ports drive nothing. The early check allows both.
