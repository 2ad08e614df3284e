Sign-off 11: the pass fix from a clean clone
============================================

ms-11 laid out both levels on the pass fix (d96b88f) with
``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 08237c8, with an
empty build folder and twelve threads. The partition passed every check but
the record. After its record was renewed it passed with the release bars.
The top missed setup by about 55 ps after its ECO rounds and was not signed
off in this run.

Partition
---------

The partition's flow figures (slow corner, with derates), against part-9b of
ms-9 on the same outline:

.. list-table::
   :header-rows: 1

   * - step
     - part-11 setup / hold (ps)
     - part-9b setup / hold (ps)
   * - placement
     - +0.1 / +10.1
     - +0.1 / +10.1
   * - clock tree and repair
     - -20.3 / +10.0
     - -0.1 / +10.0
   * - global routes, after repair
     - -1.6 / +10.0
     - +5.3 / +10.0
   * - routed and extracted
     - +15.5 / +6.2
     - +3.3 / +3.3

The partition's routing took 1,990 s and 31 GB. so-part-21, its sign-off
with the release bars beside the top's layout (four jobs, 2,069 s), failed
only the record check::

   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 42.81, recorded as 41.886 (within 0.838)
   SIGNOFF FAIL prp_part (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The new tree spends 0.77 mW more in the clock (4.32 mW against 3.55), and the
partition's clock skew is 44.6 ps against 34.3. so-part-22 ran with
``--record`` on the same databases from a second clone of 08237c8 (four jobs,
3,000 s beside the top's ECO rounds) and gave the same figures, and its
record went into ``runs/signoff.csv`` (2f58d73). so-part-23, with the release
bars at 2f58d73 on the same databases, passed::

   SIGNOFF PASS prp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - so-part-20 (release 1.0.1)
     - so-part-23
   * - setup, hold at FF (ps)
     - +4.4, +4.0
     - +15.5, +6.2
   * - clock arrival at SS, FF (ps)
     - 281.0, 170.1
     - 284.1, 174.6
   * - power (mW)
     - 41.89
     - 42.81
   * - IR drop
     - 0.390%
     - 0.392%
   * - utilization
     - 52.95%
     - 53.18%
   * - cell area (um2), wire (um)
     - 12,541, 448,763
     - 12,608, 451,176

Top
---

.. list-table::
   :header-rows: 1

   * - step
     - top-11 setup / hold (ps)
     - ms-10's top (top-9c's placement and tree) setup / hold (ps)
   * - placement
     - -0.7 / +12.6
     - -0.1 / +12.4
   * - clock tree and repair
     - -21.8 / +10.0
     - -12.4 / +10.0
   * - global routes, before and after repair
     - -97.7 / -56.1, then -55.0 / 0.0
     - -106.3 / -50.5, then -39.2 / +3.9
   * - routed and extracted, before the ECO rounds
     - -110.0 / -35.1
     - -73.1 / -7.0
   * - after the first round
     - -69.6 / -8.5
     - -52.5 / -1.9
   * - after the second round
     - -47.8 / not read
     - -5.2 / -0.8
   * - final, after the leaves stage and 29 flavour and 57 threshold swaps
     - -55.2 / +24.4 (SS)
     - +5.9 / +20.2 (SS)

The top's detailed route took 3,625 s (2,084 in ms-10), the ECO rounds
2,709 s and 2,539 s. The second round's repair ended at -55.5 ps by its own
estimate, where ms-10's ended at +6.2, and its routed database read -47.8 ps
with its extraction, on the enables of the trajectory gates' copies. The
leaves stage took 2,613 s. The final database's latest register is clocked
642.9 ps after the pin at SS, past the 637 ps that the flavour stage aims at
for the flat insertion limit.

Three paths hold the top back. We read them on the first round's database
with the second round's extraction (OpenROAD, slow corner):

* ``eph_valid`` to the clock gates of the ephemeris loader, -71.6 ps. The
  port's input delay counts from the mean clock arrival (609.7 ps), the
  gates are clocked at 498.6 ps, ICGx8DC takes 95.5 ps of setup, and four
  hold buffers stand between the pin and the input buffer (160 ps at SS). The
  ECO rounds repair the stream inputs' hold against 25 ps less input delay
  than the SDC gives, for flat timing at FF, and a hold buffer on the pin's
  own net delays every load of the input, the gate enables too.
* ``u_traj.u_sram`` read data through the head compare to the 14 copies of a
  trajectory gate, -55.5 ps: 240 ps in the SRAM, 460 ps of logic and
  buffering across the east column, and the gates clocked 52 ps before the
  SRAM.
* ``u_merge.turn[0]``, whose select fans out to about 130 result muxes
  through two BUFx3 with 23 and 35 loads (121 ps each), -51.9 ps.

A trial on the same database removed the 729 hold buffers that stood between
187 stream inputs and their input buffers, set the pins' nets don't-touch and
repaired hold again as the ECO round does. Hold then went behind the input
buffers, only to the loads that need it, and the ``eph_valid`` path read
+56.8 ps, with FF hold at +35.0 ps on the stream inputs. The worst path
became the trajectory gate at -55.5 ps. The trial ran in a session of its own
and wrote nothing back. The next top needs that change in the flow, and
fixes for the other two paths.

The run was stopped once the top's GDS was written, since its sign-off would
fail on setup and take about 50 minutes more. so-top-24 then ran part of the
sign-off on that database from the second clone (``--only`` slack, clocks,
corners, electrical, parasitics, routing, IR, placement, macros, grid and
goals, eight jobs). Setup in the functional mode at SS was the only miss.
Hold (+6.8 ps at worst), port skew, IR drop, routing and the electrical
limits passed, and the goals check could not read the throughput, since the
bench was not in the run::

   FAIL  slack        41 of 42 items passed, 455 s
           fail setup/func/SS: -0.055228 ns (at least 0), u_traj.u_sram.u_macro/rd_out[25] to _72282__copy14/ENA; 52 of 16357 endpoints miss, by 1.257 ns in all
   PASS  clocks       16 of 16 items passed, 781 s
   PASS  ir           2 of 2 items passed, 801 s

Flat timing (``scripts/flat_timing.sh`` on so-top-24 and so-part-23) failed
at SS on the same setup and on the insertion delay, 603.0 ps against 600 at
``u_eph.iono_stage[91]``. That is 6.1 ps more than release 1.0.1's flat
figure, of which 3.1 ps comes from the partition's later clock arrival. Skew was 74.9 ps at SS and 78.8 ps at FF, flat hold +24.4 ps at SS,
+15.3 ps at TT and +6.2 ps at FF in the functional mode. In shift it was
+13.6 ps at SS and +11.3 ps at TT, and at FF it failed by 4.2 ps, from
``scan_in[13]`` into ``u_part3``'s ``g_orbit[0].u_sram.wdata[27]``
(1,012 s for the six runs)::

   corner mode   setup_ps           hold_ps            latency_ps         skew_ps            unclocked      verdict
   SS     func   -55.2 FAIL         24.4 PASS          603.0 FAIL         74.9 PASS          0.0 PASS       FAIL
   FF     func   194.2 reported     6.2 PASS           403.8 PASS         78.8 PASS          0.0 PASS       PASS
   FF     shift  622.3 reported     -4.2 FAIL          403.8 PASS         78.8 PASS          0.0 PASS       FAIL

The gate enables come from ``pop`` in ``prp_traj.sv``, a compare of the SRAM
read data against the request epoch, which loads ``current`` of the popped
element. Registering the read data, or the compare, ahead of the gates would
take the SRAM out of that path for one more cycle per pop.

What was not run: the rest of the top's sign-off (function, equivalence,
DRC, LVS, power and record), the project checks of this layout other than
flat timing, and ``make handoff``.
