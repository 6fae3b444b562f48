Mutants at RTL
==============

Runs: ``signoff run signoff/forestay_pim.toml --only mutants`` before and
after the tests of commit 165c9fc, and ``signoff run
signoff/pim_branch.toml --only mutants`` on the same commit; the whole
sign-off run of the top on commit adabc86; ``signoff run
signoff/pim_branch.toml --only bench,coverage,mutants`` with the case
``shallow`` and the partition testbench.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - top, before
     - top, after
     - partition
   * - all modules
     - 26 of 30
     - 24
     - 27
     - passed
   * - control logic
     - 14 of 20
     - 17
     - 17
     - passed

Three survivors of the top's first draw were reachable and now fail a run:

* ``u_combiner.slot_below[88]`` stuck at 0 (bit 24 of branch 2's lower
  neighbour): no case had non-edge peaks with neighbours of 2^24 or more, and
  result beats carry only power bits 31:8. The ``strong`` case and the full
  32-bit comparison of RES<r>_POWER catch it.
* ``u_cubic.square_i[7]`` stuck at 0: it changes the power by a few units.
  The full-power comparison catches it on the ``strong`` case.
* ``u_core_reset.stage1`` never reset: the core leaves reset one edge early.
  ``test=resets`` now checks the edge at which the core leaves reset.

The other survivors of that draw cannot be caught by any run that keeps to
the specification:

* ``u_passthrough.middle_valid`` never reset: it is loaded from the stream
  input register, which is 0 in reset, and the synchronized reset always
  spans clock edges, so the register is 0 when the core leaves reset.
* ``u_interp`` overflow step constant: it matters only for a quotient of 256
  or more, which needs |yp - ym| >= den; the lowest-lag rule keeps the
  quotient at 128 or less.
* A clock gate's SCE stuck at 1: the gate is then always open, and every
  register behind it loads only under its own enable.

The sign-off run of the routed top (commit adabc86, runs/top_closure.rst)
drew again, since its bench had grown: 27 of 30 over all modules and 16 of
20 in control logic, with 2 of each proved equivalent. The three survivors
over all modules are the three above. The four control survivors cannot
change an output either. Each was applied by hand to a copy of the RTL and
run through all 12 runs of the bench, and again beside an unchanged copy of
the design with every output port compared on every edge of both clocks:
no run failed and no output differed. A control mutant of the same
sequencer (``issue_read_a`` stuck at 0) failed both ways, so the comparison
can fail.

* ``u_fft_seq.issue_read_a`` stuck at 1 (partition 0): array A is then read
  in every cycle that the engine clock runs. A read with a write is a
  write-through on the macro, so every write still lands, and the butterfly
  takes array A's data only at a valid operand tap of a pass that reads A,
  where the read is the one the sequencer issues anyway. It breaks only the
  one access a cycle of the plan, which shows in power, not at a port.
* ``u_combiner`` result write enable stuck at 1 for ``set_align_error``:
  the flag at ``rank[branch_index]`` is then rewritten every cycle with the
  slot's own flag. Once the ranks are loaded each such write stores the value
  that the flag ends up with, and the result link and the result registers
  read the flags only in the ``set_done`` cycle.
* ``u_fft_seq.acc_read`` stuck at 1 outside a clear (partition 3): the extra
  accumulator reads either meet a write, which lands as a write-through, or
  load ``stored`` in cycles whose sum is never written. Every written sum
  still comes from the genuine lag read.
* ``u_butterfly.first_result`` loaded without ``result_valid`` (partition 0):
  a word takes ``first_result`` only when ``word_valid`` is high, which
  implies ``result_valid`` at the edge before, so the extra loads are
  overwritten before any word uses them.

These four were shown only on the bench's stimuli from a zero start. The
command's own proof timed out on them, so they stay survivors.

Two survivors of the partition's first draw were reachable and now fail a
run:

* ``u_power_acc.previous[0]`` stuck at 1 (bit 0 of the peak's lower
  neighbour): the case ``shallow`` has peaks a few hundred above their
  neighbours, each lower neighbour even, chosen so that setting its bit 0
  moves the fraction (branch 0: peak 1268, neighbours 914 and 968, fraction
  11, which becomes 10). ``case=shallow`` fails with the mutant on a delay
  one unit short.
* ``u_peak_out.ready_q`` stuck at 1: the top grants a record within a few
  cycles of its arrival, so no run of the top's bench can make a record wait.
  The partition's own bench, ``tb/pim_branch_tb.sv``, listed under
  ``[[extra_bench]]`` in the partition's sign-off configuration, withholds
  ``pk_ready`` for 1,500 cycles after a search and checks that no beat leaves
  meanwhile and that one grant then brings the whole record. With the mutant
  it fails on the first beat sent while the grant was withheld. An extra bench
  does not count at a release, where the partition's draw stays at 27 of 30.

The partition's draw with these tests catches 28 of 30 over all modules and
16 of 20 in control logic (2 proved equivalent). Its six survivors cannot
change an output of ``pim_branch``. Each was run, as the command's own
mutated netlist, beside an unchanged copy for 2 to 3 million cycles on 6
seeds, with random starts, grants, block counts and a core reset every
2,000 to 32,000 cycles, comparing every output port on every cycle: no
output differed, while caught mutants and a planted fault that only a reset
in mid-search exposes failed at once.

* ``u_engine_gate.enable`` stuck at 1, and ``running`` set at
  ``block_done`` (a subset of it): the engine clock runs while the
  sequencer is idle with every pipeline tap at 0, so no array access,
  write or ``block_done`` follows, and the registers that load every cycle
  are rewritten within 6 cycles of the next accept, long before they are
  read.
* ``u_fft_seq.stage`` never reset: ``stage`` is read only while draining,
  and the accept that leaves idle loads it with 0. After a reset the engine
  clock stays stopped until that accept.
* ``u_fft_seq.acc_read_lag`` never reset: it addresses the accumulator only
  for reads, which need ``power``, and the accept's clear loads it first.
  Until then the accumulator's clock is stopped.
* ``reference_on`` set on a start that abandons a block: the extra
  reference clock edges load only the reference pipeline, whose values are
  written only in the capture state, after the next accept.
* ``forward`` stuck at 0 in the logic of ``inverse``: at most one of
  ``forward``, ``multiply``, ``inverse`` and ``power`` is 1, which was
  proved by k-induction with SBY on a copy of ``pim_fft_seq``, so with
  ``forward`` high ``inverse`` already holds 0.

The command's own proof cuts out the macros and so compares their idle pins,
which is why it does not set these aside.

The whole sign-off runs of the sign-off of record (``make signoff`` with
``--release`` from a clean clone of commit ea17dbb, after the result link's
ready register and the NCO's index register) drew 27 of 30 and 16 of 20 at
both levels. At the top the survivors are the three over all modules and the
four control mutants given above for the routed top's draw. At the partition
they are the six listed just above and ``u_peak_out.ready_q``, which the
partition's own bench catches but a release does not count. No mutant of the
result link or the NCO survived.
