Whole sign-off from a clean clone
=================================

Run: ``make signoff`` in a fresh clone of commit adabc86 with an empty
``build/`` folder, on this machine (15 cores, 48 GB), with the default
thread counts (4 for the flow, 8 for detailed routing and for each sign-off
run). The clone was brought to commit aec2dcb while the partition's flow
ran, which adds the top's row to ``runs/signoff.csv`` and changes no input
of the flow. Other runs shared the machine for parts of the time.

The run took 151 min 47 s of wall time (722 min of CPU time) and ended with
exit status 2, because flat timing failed.

.. list-table::
   :header-rows: 1

   * - step
     - end (clock time)
     - minutes
   * - partition, synthesis to GDS
     - 18:15
     - 31
   * - partition views, top's synthesis
     - 18:17
     - 2
   * - top, placement to GDS with the ECO
     - 19:07
     - 50
   * - sign-off of pim_branch
     - 19:35
     - 28
   * - sign-off of forestay_pim
     - 20:05
     - 30
   * - own checks
     - 20:16
     - 11

.. code-block:: text

   SIGNOFF PASS pim_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS forestay_pim: 30 passed; not applicable: lock, frozen, rebuilt, faults
   scan-shift: PASS, pim_branch, 4 chains shifted through in exactly their lengths, no X
   scan-shift: PASS, forestay_pim, 20 chains shifted through in exactly their lengths, no X
   xprop: PASS, no control output of forestay_pim is X or Z after reset or in traffic
   flat-sta:   func   slow_1p08V_125C  setup  WNS   -0.449 ns  TNS   -15.188 ns
   flat-sta:   func   fast_1p32V_m40C  hold   WNS    0.020 ns  TNS     0.000 ns
   targets: PASS, utilization, channels, aspect, IR-drop split and TopMetal2 spacing

Both levels rebuilt to the figures recorded in ``runs/signoff.csv``: the
record check, which compares the main figures within 2%, passed at both
levels.

The lock check found no lock folder beside the clone and compared nothing.
Flat timing failed on 117 endpoints, all of them paths from
the ``res_ready`` input to the result link's data registers. The reason,
and the fix in the top's ECO, are in runs/top_closure.rst, Clock balance.
