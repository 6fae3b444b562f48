Benches at both core clocks
===========================

Runs: ``make test`` on commit d0ba217, which runs ``signoff run
signoff/forestay_pim.toml --only lock,design,bench,coverage,mutants`` and
``signoff run signoff/pim_branch.toml --only lock,design,bench`` at
117.5 MHz, the same bench checks of both levels with ``-D
designs=build/designs/122m88`` at 122.88 MHz, ``make partition-runs`` and
``make test-bench-pattern``. Also ``signoff run signoff/NAME.toml --only
function`` of both levels on the same commit, and ``make signoff
SIGNOFF_FLAGS=--release`` in a clone of that commit whose ``build/`` held
the release 1.0 layouts.

The block's next grade runs the core clock at 122.88 MHz (8.138 ns), twice
the 61.44 Msps sample rate, so every branch's valid comes in every second
cycle. Both benches drove only the 117.5 MHz pattern before. They now take
the clock from ``+period_ns``, which the sign-off command gives last to every
run from the design description's first clock, and choose the pattern from
it. A period with no pattern is refused at time 0 with ``BENCH FAIL``. Every
wait, watchdog and lead that stands for a length of time follows the clock.
Latencies and bounds that the specification gives in cycles do not.

Each run now checks the pattern that it drives. The stream driver times
every pattern valid in simulated time, within each stretch of a running
pattern, and the mean spacing must be 16.276 ns (1/61.44 MHz) within 0.1%,
over at least 1,000 intervals. At 8.51 ns the mean is 16.2747 to
16.2761 ns, because 8.51 ns is 117.509 MHz. At 8.138 ns it is 16.2760 ns.

The sign-off runs read design descriptions of the faster grade that ``make
grade-designs`` writes into ``build/designs/122m88`` from the committed ones,
with only the core clock changed. The configurations take the folder from
``-D designs``, so the release's runs read ``designs/`` as before.

Bad inputs
----------

``make test-bench-pattern`` builds both benches as the sign-off command
builds them and runs them on bad inputs. The 117.5 MHz pattern forced on
the 8.138 ns clock (``+pattern_mhz=117.5``) fails the pattern check, and
nothing else, on both benches::

   stream pattern of 117.50 MHz forced on a clk period of 8.138 ns
   stream pattern: 5100 intervals, mean 15.5643 ns, expected 16.2760 ns within 0.1%
   MISMATCH at 81017.9 ns (cycle 9955): stream pattern: mean spacing 15.5643 ns, expected 16.2760 ns within 0.1%
   BENCH FAIL

A period of 8.0 ns is refused before any stimulus::

   no stream pattern for a clk period of 8.000 ns, only for 8.51 ns (117.5 MHz) and 8.138 ns (122.88 MHz)
   BENCH FAIL
   - Verilator: $finish at 0s; walltime 0.000 s; speed 0.000 s/s

The same forced pattern, in a design description of the grade run with the
same benches through ``signoff run --only design,bench``, gave ``FAIL bench``
and ``SIGNOFF FAIL`` (exit 1), so a bench that fails at 122.88 MHz fails
``make test``.

Results
-------

Every run of both benches ends in ``BENCH PASS`` at both clocks. The top
bench's runs are those of the sign-off command's bench check, the
partition bench's those of ``make partition-runs``.

.. list-table::
   :header-rows: 1

   * - run
     - 117.5 MHz
     - 122.88 MHz
     - valid spacing at 122.88 MHz (ns)
   * - ``test=workload``
     - pass
     - pass
     - 16.2760 over 27,739 intervals
   * - ``test=case``, cases ``basic``, ``blocks3``, ``edges``, ``fullscale``,
       ``strong``, ``shallow``
     - pass, each
     - pass, each
     - 16.2760 over 4,865 to 15,085
   * - ``test=resets``
     - pass
     - pass
     - 16.2760 over 45,438
   * - ``test=align``
     - pass
     - pass
     - 16.2760 over 12,539
   * - ``test=link``
     - pass
     - pass
     - 16.2760 over 428,777
   * - ``test=regs``
     - pass
     - pass
     - 16.2760 over 23,436
   * - ``test=r4``
     - pass
     - pass
     - 16.2760 over 1,316,145
   * - partition bench, ``+case=shallow``
     - pass
     - pass
     - 16.2760 over 11,235
   * - partition bench, ``+case=blocks3 +branch=2``
     - pass
     - pass
     - 16.2760 over 31,675

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz
     - 122.88 MHz
   * - block time, slowest branch (``FIGURE block_cycles``)
     - 9,056
     - 9,100
   * - longest result-to-result period, back-to-back mode
     - 9,073
     - 9,118
   * - pass-through, branches 0 to 3 (``FIGURE passthrough_cycles``)
     - 3, 3, 3, 3
     - 3, 3, 3, 3

The block takes 44 cycles more at 122.88 MHz, all in the capture of 512
samples at two cycles a sample. The 9,500-cycle bound leaves 400 cycles.
The 12 top runs took 23 to 33 s of RTL simulation together at either clock,
depending on the machine's load, under the 40 s that the sign-off command
allows.

At 117.5 MHz the function checks of both levels (``--only function``) give
the release's verdicts with the changed benches: coverage of 99.4% of lines
and 99.2% of branches at the top, 99.2% and 99.0% in the partition, and
mutants caught 27 of 30 and 16 of 20 at both levels (28 of 30 in the
partition with its own bench), as in release 1.0. The same seven survivors
remain at the top, and the partition's draw leaves six. Gate simulation
passes on both netlists of both levels.

``make signoff SIGNOFF_FLAGS=--release`` on commit d0ba217, in a clone whose
``build/`` held the release 1.0 layouts, rebuilt nothing and gave SIGNOFF
PASS for ``pim_branch`` (30 checks) and ``forestay_pim`` (31 checks), and
every own check passed, in 75 min. Every figure of both runs equals that of
the sign-off of record, the simulation times aside::

   SIGNOFF PASS pim_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS forestay_pim: 31 passed; not applicable: frozen, rebuilt, faults

Block time and pass-through by branch
-------------------------------------

The interface defines the block time at the ports from ``frame_sync`` to
the first ``res_valid`` of a one-block search, less ``T_TRIG`` and
``T_RESULT``. Since the result waits for the slowest branch, the workload's
figure is that of the slowest branch. For each branch alone, the one-block
searches of ``test=case`` (``basic``, ``strong``, ``shallow``) and of the
clean search at the end of ``test=resets`` now read STATUS from 8,600 cycles
after the trigger until every BUSY bit is low. A branch's BUSY bit falls only
after its last accumulator write and its peak record, so the first read that
finds it low bounds that branch's block time from above. The reads are about
40 cycles apart.

.. list-table::
   :header-rows: 1

   * - branch
     - 117.5 MHz, BUSY high / low (cycles after the trigger)
     - 122.88 MHz, BUSY high / low
   * - 0
     - 9,050 / 9,088
     - 9,092 / 9,131
   * - 1
     - 9,050 / 9,088
     - 9,092 / 9,131
   * - 2
     - 9,050 / 9,088
     - 9,092 / 9,131
   * - 3
     - 9,050 / 9,088
     - 9,092 / 9,131

The table gives, over the four searches, the latest read that found the
branch busy and the latest cycle by which a read found it idle. Every
branch's block time is therefore at most 9,088 cycles at 117.5 MHz and 9,131
at 122.88 MHz, against the bound of 9,500.

Each bound lies within one read of the slowest branch's figure, and all
four branches turn idle in the same read. They see the same valids and run
the same fixed schedule after the capture, so they finish together.

What was not run
----------------

* No timing, layout or power figure exists for 122.88 MHz. The constraints,
  the limits and the layout are those of 117.5 MHz, and the faster grade is
  not signed off.
* The mutant draw, coverage and gate simulation run at 117.5 MHz only.
* The sign-off command runs the partition's own bench only for coverage and
  mutants, at the design description's clock. Its runs at both clocks are
  those of ``make partition-runs``, outside the command.
* The BUSY reads bound each branch's block time to within one read. They do
  not give the cycle of the last accumulator write.
