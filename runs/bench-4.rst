Mutant survivors of fn-4
========================

fn-4 (the result port on two entries) left four survivors on the top netlist:
16, 28, 90 and 101. We read each against the RTL and the specification and
ran the bench and the mutant check again from a copy of the repository
(fn-5: ``signoff run signoff/prp_top.toml --only lock,design,bench,mutants
-j 3``). The copy had no locked limits beside it, so ``lock`` was not checked
in fn-5.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - 16
     - ``u_part0.u_sram_clock.test_enable`` stuck at 1
     - caught by runs ``idle`` and ``mbist``. The clock SRAM is then read at
       address 0 in the five drain cycles after the last sweep, while
       ``bist_ce`` is low. ``bist_fail`` cannot change, since the check is
       already off, so the bench now counts SRAM accesses over each MBIST run
       against March C- (five reads and five writes a word). The mutant gives
       8,965 enables and 4,485 reads in ``u_part0`` against 8,960 and 4,480.
   * - 28
     - bit 3 of ``u_atm.u_mac_tropo.low_product`` stuck at 0 when loaded
     - survives, not observable. Bits 11 to 0 of the product are exactly
       those of ``low_product``, so clearing bit 3 never borrows, and only
       product bits 54 to 23 are kept. A Yosys SAT miter found product bits
       55 to 4 equal for all inputs, and a counterexample for bits 55 to 3.
   * - 90
     - ``atm_valid`` left out of ``u_down.pending[2]``
     - survives, not observable. The term is never the only reason to hold
       partition 2's gate open: a word for partition 2 exists only in a pass
       that includes it, and the pass or the partition's own busy flag covers
       it until the word is taken. A probe over every bench run counted no
       cycle in which it alone held the gate.
   * - 101
     - ``square_valid_next`` in ``u_part0.u_sched`` stuck at 1
     - survives, not observable. The squarer accumulates in the idle cycles
       too, but each triple still starts afresh, and the square root loads
       its radicand before the extra step lands.

fn-5 results: bench 16 of 16; mutants 29 of 30 and 18 of 20. The bad-input
patch ``tests/cases/bench/bist_drain_reads.patch`` (the wrapper enables the
SRAM for the whole test) is rejected by ``+test=mbist``.

Not done: gate-level simulation and coverage with the new check. The miter
and the probe for 28 and 90 ran outside the repository and are not kept.
