Whole sign-off from a clean clone
=================================

Release 1.3 gate
----------------

Run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a fresh
clone of commit 5576ca2 with an empty ``build/`` folder, on 27 December
2026, on this machine (15 cores, 47 GB), with the flow pinned at 4 threads
(8 for detailed routing, the ECO and the mend stage). It built both levels
with their spare groups to GDS at ``CORE_PERIOD_NS`` = 8.138 ns, ran the
sign-off command with the release bars on the four runs of
``SIGNOFF_GRADES`` (``pim_branch`` and ``forestay_pim`` at 8.51 ns,
``pim_branch-122m88`` and ``forestay_pim-122m88`` at 8.138 ns), then every
own check, the spare check of both levels among them. ``make handoff`` and
``make test-handoff`` ran in the same clone while the own checks ran, and
``make worst-paths``, ``make pin-order`` and ``make pictures`` after them.
No other run shared the machine.

``make signoff`` took 142.4 min (16:00:44 to 18:23:05) and ended with exit
status 0.

.. list-table::
   :header-rows: 1

   * - step
     - end (clock time)
     - minutes
   * - partition, synthesis to GDS
     - 16:20:59
     - 20.3
   * - partition views, top's synthesis
     - 16:22:21
     - 1.4
   * - top, placement to GDS with the ECO and the mend stage
     - 17:31:47
     - 69.4
   * - ``signoff run`` ``pim_branch`` with ``--release``
     - 17:39:03
     - 7.3
   * - ``signoff run`` ``forestay_pim`` with ``--release``
     - 17:46:19
     - 7.3
   * - ``signoff run`` ``pim_branch-122m88`` with ``--release``
     - 17:53:16
     - 7.0
   * - ``signoff run`` ``forestay_pim-122m88`` with ``--release``
     - 18:00:34
     - 7.3
   * - own checks: scan shift at both levels, four-state reset simulation
     - 18:03:32
     - 3.0
   * - own check: flat timing at 8.51 ns
     - 18:06:35
     - 3.1
   * - own check: flat timing at 8.138 ns
     - 18:09:38
     - 3.1
   * - own check: floorplan targets and TopMetal2 spacing
     - 18:09:40
     - 0.0
   * - own check: stricter antenna deck, partition GDS
     - 18:14:01
     - 4.4
   * - own check: stricter antenna deck, top GDS
     - 18:23:01
     - 9.0
   * - own check: spare groups of both routed levels
     - 18:23:05
     - 0.1
   * - ``make handoff`` (alongside the own checks, from 18:10:00)
     - 18:15:45
     - 5.8
   * - ``make test-handoff``
     - 18:16:42
     - 1.0

The top's mend stage ran, as in the build of record: the ECO's last reroute
left one net over the slew limit, the stage took its driver ``wire11265``
from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, routed every net again and then
found no gate over the antenna limit and no pin over the slew limit.

.. code-block:: text

   SIGNOFF PASS pim_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS forestay_pim: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pim_branch-122m88: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS forestay_pim-122m88: 31 passed; not applicable: frozen, rebuilt, faults
   signoff-own: scan-shift PASS, xprop PASS, flat-sta PASS, flat-sta-122m88 PASS, targets PASS, antenna-pim_branch PASS, antenna-forestay_pim PASS, spares-pim_branch PASS, spares-forestay_pim PASS
   flat-sta:   func   slow_1p08V_125C  setup  WNS    0.675 ns  TNS     0.000 ns   (8.51 ns)
   flat-sta:   func   slow_1p08V_125C  setup  WNS    0.303 ns  TNS     0.000 ns   (8.138 ns)
   flat-sta:   func   fast_1p32V_m40C  hold   WNS    0.036 ns  TNS     0.000 ns   (both)
   spares: PASS, forestay_pim: 12 groups of 36 cells and 11 of 32 without flops, 20 flops on clk and 4 on hclk, every logic cell within 236.5 um of a group
   handoff: pim_branch: 19 files, grades plain, 122m88
   handoff: forestay_pim: 21 files, grades plain, 122m88
   canceller: Liberty and routed top agree within 0.010 ns (latest 0.0010, setup 0.0000, hold 0.0000)

The flat timing lines are three of the sixteen that the check printed; the
grade's period in brackets is added here. The canceller line was printed
once for each period, the same both times.

Both levels rebuilt to the layout of record. The routed databases
``6_final.odb`` of both levels have the same SHA-256 as that build's
(16c74e6a for ``pim_branch``, 3869e336 for ``forestay_pim``), so the gate's
runs judged the same layout as the recorded runs.

With ``--release`` the command's record check compared each run's figures
with runs/signoff.csv as committed at 5576ca2, and passed in all four
runs: no figure was missing from the file and none differed from its row.
The lock check compared the project with the locked files and passed in
all four runs.

The own checks repeated the record runs' results: scan shift through 4 and
20 chains of release 1.2's lengths, no X after reset or in traffic, flat
timing +0.675 / +0.303 ns setup and +0.036 ns hold at the fast corner in
both modes, 53.61% at the start of placement, IR drop 0.112% and 0.106%
within the split, no antenna ratio over 200 in the partition's GDS and
200.1 and 200.2 at the same two gates of the top's east channel, which
stand, and every logic cell within 221.4 um (partition) and 236.5 um (top)
of a spare group.

The hand-off's SDC files gave every port's slack within 0.0000 ns of the
project's SDC in both modes at both periods, its spare lists named 720 and
784 spares, and each of the nine hand-off checks refused its bad input in
``make test-handoff``. The canceller pages came out the same but for the
commit in their header. ``make worst-paths`` (18:36:35 to 18:39:47), then
``make pin-order`` and ``make pictures`` (to 18:40:05), wrote the four
worst-path records, the canceller pin order and the four layout pictures
again, and each came out the same, byte for byte, as the file committed at
5576ca2.

Release 1.2 gate
----------------

Run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a fresh
clone of commit 8a7d7df with an empty ``build/`` folder, from 26 to 27
December 2026, on this machine
(15 cores, 47 GB), with the flow pinned at 4 threads (8 for detailed
routing and the ECO). It built both levels to GDS at ``CORE_PERIOD_NS`` =
8.138 ns, ran the sign-off command with the release bars on the four runs
of ``SIGNOFF_GRADES`` (``pim_branch`` and ``forestay_pim`` at 8.51 ns,
``pim_branch-122m88`` and ``forestay_pim-122m88`` at 8.138 ns), then every
own check. ``make handoff`` and ``make test-handoff`` ran in the same clone
while the own checks ran, and ``make worst-paths``, ``make pin-order`` and
``make pictures`` after them. No other run shared the machine.

``make signoff`` took 215.0 min (23:29:11 to 03:04:08) and ended with exit
status 0.

.. list-table::
   :header-rows: 1

   * - step
     - end (clock time)
     - minutes
   * - partition, synthesis to GDS
     - 00:10:45
     - 41.6
   * - partition views, top's synthesis
     - 00:13:25
     - 2.7
   * - top, placement to GDS with the ECO
     - 01:15:04
     - 61.7
   * - ``signoff run`` ``pim_branch`` with ``--release``
     - 01:30:25
     - 15.3
   * - ``signoff run`` ``forestay_pim`` with ``--release``
     - 01:44:40
     - 14.3
   * - ``signoff run`` ``pim_branch-122m88`` with ``--release``
     - 01:59:33
     - 14.9
   * - ``signoff run`` ``forestay_pim-122m88`` with ``--release``
     - 02:16:47
     - 17.2
   * - own checks: scan shift at both levels, four-state reset simulation
     - 02:21:55
     - 5.1
   * - own check: flat timing at 8.51 ns
     - 02:28:51
     - 6.9
   * - own check: flat timing at 8.138 ns
     - 02:35:23
     - 6.5
   * - own check: floorplan targets and TopMetal2 spacing
     - 02:35:27
     - 0.1
   * - own check: stricter antenna deck, partition GDS
     - 02:45:07
     - 9.7
   * - own check: stricter antenna deck, top GDS
     - 03:04:08
     - 18.9
   * - ``make handoff`` (alongside the own checks, from 02:27:29)
     - 02:38:44
     - 11.3
   * - ``make test-handoff``
     - 02:40:27
     - 1.7

.. code-block:: text

   SIGNOFF PASS pim_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS forestay_pim: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pim_branch-122m88: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS forestay_pim-122m88: 31 passed; not applicable: frozen, rebuilt, faults
   signoff-own: scan-shift PASS, xprop PASS, flat-sta PASS, flat-sta-122m88 PASS, targets PASS, antenna-pim_branch PASS, antenna-forestay_pim PASS
   flat-sta:   func   slow_1p08V_125C  setup  WNS    0.616 ns  TNS     0.000 ns   (8.51 ns)
   flat-sta:   func   slow_1p08V_125C  setup  WNS    0.244 ns  TNS     0.000 ns   (8.138 ns)
   flat-sta:   func   fast_1p32V_m40C  hold   WNS    0.026 ns  TNS     0.000 ns   (both)
   handoff: pim_branch: 18 files, grades plain, 122m88
   handoff: forestay_pim: 20 files, grades plain, 122m88
   canceller: Liberty and routed top agree within 0.010 ns (latest 0.0008, setup 0.0000, hold 0.0000)

The flat timing lines are three of the sixteen that the check printed; the
grade's period in brackets is added here. The canceller line was printed
once for each period, the same both times.

Both levels rebuilt stage for stage to the recorded layout. The flow's
timing lines at both corners (3 stages of the partition and 5 of the top,
from clock tree to the ECO) equal those of the build of record (run
record Builds of the faster grade), and the routed databases
``6_final.odb`` of both levels have the same SHA-256 as that build's
(0fa5565a for ``pim_branch``, aba00599 for ``forestay_pim``). The hand-off
GDS files of both levels, read record by record against that build's,
differ only in the dates of their library and structure headers.

With ``--release`` the command's record check compared each run's figures
with runs/signoff.csv as committed at 8a7d7df, and passed in all four runs.
Read from the four reports, each of the 14 recorded figures of each
partition run and 15 of each top run equals its row to the digits that the
file holds. The lock check compared the project with the locked files and
found none missing or changed.

The own checks repeated the record runs' results: scan shift through 4 and
20 chains, no X after reset or in traffic, flat timing +0.616 / +0.244 ns
setup and +0.026 ns hold at the fast corner in both modes, 53.61% at the
start of placement, IR drop 0.124% and 0.108% within the split, and
antenna ratios of 205.7 and 200.2 at the same four gates of the
partition, in its own GDS and in the top's, which stand, and none over
220.

The hand-off's SDC files gave every port's slack within 0.0000 ns of the
project's SDC in both modes at both periods, and its views of each level
equal the sign-off runs' extraction and netlist. Each of the seven
hand-off checks refused its bad input in ``make test-handoff``. The
canceller pages came out the same but for the commit in their header.
``make worst-paths`` (03:10:12 to 03:16:57), then ``make pin-order`` and
``make pictures`` (to 03:17:24), wrote the four worst-path records, the
canceller pin order and both layout pictures again, and each came out the
same, byte for byte, as the file committed at 8a7d7df.

Sign-off of record, release 1.0
-------------------------------

Runs, in a fresh clone of commit ea17dbb with an empty ``build/`` folder, on
this machine (15 cores, 48 GB), with the flow pinned at 4 threads (8 for
detailed routing and the ECO):

1. ``make signoff SIGNOFF_FLAGS="--record --release" SIGNOFF_JOBS=12`` built
   both levels to GDS, from 06:02:13 to 07:40:51 (98.6 min). The sign-off
   command then refused the two flags together at both levels ("CI and
   releases compare figures with the record; write it in a run of your
   own"), and the own checks that read a whole sign-off run (flat timing,
   floorplan targets) failed for want of one. The run was stopped at 07:56,
   in the antenna check. A ``make test`` in another clone shared the machine
   from 06:13 to 06:40.
2. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in the same
   clone, from 07:56:38. Every layout stage was up to date by the content
   stamps of its inputs, so it ran the sign-off command whole at both levels
   with the release bars, then every own check.
3. ``make handoff``, ``make worst-paths``, ``make pin-order`` and
   ``make pictures`` in the same clone.
4. The clone was brought to commit 4533e01, which changes only the
   hand-off scripts (the hand-off SDC with its port budgets resolved, and
   the canceller timing check by output edge). ``make signoff
   SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` ran again from 09:39:04: every
   layout stage was up to date, and the sign-off command and every own
   check ran whole (Last run at commit 4533e01, below).
5. ``make handoff``, ``make test-handoff``, ``make worst-paths``,
   ``make pin-order`` and ``make pictures`` at commit 4533e01 in the same
   clone.

With ``--release`` the command's record check compares each level's
figures with runs/signoff.csv as committed at ea17dbb. That file holds the
figures that ``--record`` wrote in the whole sign-off runs of an earlier
clean clone of commit d05c333, whose own checks were cut short by a restart
of the machine. Commit ea17dbb differs from d05c333 only in that file and in
the two layout pictures.

Wall time of ``make signoff``: 175.9 min, that is 98.6 min of layout in
the first invocation and 77.3 min for the second, whose sign-off runs and
own checks make up the whole result. The first invocation's refused
sign-off and stopped own checks took another 15.8 min. The hand-off and the
records after it took 8.6 min.

.. list-table::
   :header-rows: 1

   * - step
     - end (clock time)
     - minutes
   * - partition to GDS (first invocation, from 06:02:13)
     - 06:34:59
     - 32.8
   * - top to GDS, with its ECO
     - 07:40:51
     - 65.9
   * - sign-off refused, own checks stopped (not counted)
     - 07:56:27
     - 15.6
   * - ``signoff run`` ``pim_branch`` with ``--release`` (second invocation, from 07:56:38)
     - 08:12:54
     - 16.3
   * - ``signoff run`` ``forestay_pim`` with ``--release``
     - 08:28:48
     - 15.9
   * - own checks: scan shift at both levels, four-state reset simulation
     - 08:35:29
     - 6.7
   * - own check: flat timing
     - 08:42:21
     - 6.9
   * - own check: floorplan targets and TopMetal2 spacing
     - 08:42:25
     - 0.1
   * - own check: stricter antenna deck, partition GDS
     - 08:52:31
     - 10.1
   * - own check: stricter antenna deck, top GDS
     - 09:13:56
     - 21.4
   * - ``make handoff``
     - 09:18:05
     - 4.1
   * - ``make worst-paths``
     - 09:21:58
     - 3.9
   * - ``make pin-order``, ``make pictures``
     - 09:22:31
     - 0.6

.. code-block:: text

   first invocation, at both levels:
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   second invocation:
   figures: bench_block_cycles=9056 bench_passthrough_cycles=3 synth_cells=31907 die_area_um2=1.4306e+06 core_area_um2=1.3582e+06 cell_area_um2=4.1118e+05 wire_length_um=1.1128e+06 power_mw=34.847 period_ns=8.51 setup_slack_ns=0.30992 hold_slack_ns=0.025455 timed_endpoints=8534 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS pim_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_block_cycles=9056 bench_passthrough_cycles=3 synth_cells=17170 die_area_um2=6.8923e+06 core_area_um2=6.8358e+06 cell_area_um2=3.5437e+05 wire_length_um=1.8735e+06 power_mw=166.97 period_ns=8.51 setup_slack_ns=0.025953 hold_slack_ns=0.090939 timed_endpoints=16921 exceptions=20 excepted_endpoints=5408 max_delays_ns=28.51
   SIGNOFF PASS forestay_pim: 31 passed; not applicable: frozen, rebuilt, faults
   scan-shift: PASS, pim_branch, 4 chains shifted through in exactly their lengths, no X
   scan-shift: PASS, forestay_pim, 20 chains shifted through in exactly their lengths, no X
   xprop: PASS, no control output of forestay_pim is X or Z after reset or in traffic
   flat-sta: PASS, every mode and corner meets setup and hold flat
   targets: PASS, utilization, channels, aspect, IR-drop split and TopMetal2 spacing
   antenna: PASS, pim_branch: 2 antenna ratios between 200 and 220 stand, none over
   antenna: PASS, forestay_pim: 2 antenna ratios between 200 and 220 stand, none over
   signoff-own: scan-shift PASS, xprop PASS, flat-sta PASS, targets PASS, antenna-pim_branch PASS, antenna-forestay_pim PASS

Both levels passed every check with the release bars, and the record check
found every figure within 2% of runs/signoff.csv: each figure above equals
the committed one to the digits that the file holds, so ``--record`` was
not run again. The layout repeated the earlier clean run of d05c333 stage
for stage: the top read -0.403 ns at global routing, +0.101 ns and
-0.075 ns (fast hold) after detailed routing, placed the same two clock
balance cells and ended its ECO at +0.026 ns setup and +0.091 ns hold.

Flat timing over the whole hierarchy, from the sign-off runs' netlists and
parasitics:

.. code-block:: text

   func   slow_1p08V_125C  setup  WNS    0.026 ns  TNS     0.000 ns
   func   slow_1p08V_125C  hold   WNS    0.120 ns  TNS     0.000 ns
   shift  slow_1p08V_125C  setup  WNS    6.957 ns  TNS     0.000 ns
   shift  slow_1p08V_125C  hold   WNS    0.120 ns  TNS     0.000 ns
   func   fast_1p32V_m40C  setup  WNS    2.887 ns  TNS     0.000 ns
   func   fast_1p32V_m40C  hold   WNS    0.025 ns  TNS     0.000 ns
   shift  fast_1p32V_m40C  setup  WNS    7.947 ns  TNS     0.000 ns
   shift  fast_1p32V_m40C  hold   WNS    0.025 ns  TNS     0.000 ns

The stricter antenna deck found the same two gates in both GDS, inside the
partition at (221.190, 887.817) and (221.190, 889.630) um, each at a ratio
of 217.7 on Metal3 and above; no net of the top's own logic is over 200.
Up to 220 may stand against the limit of 200, so both stand.

``make handoff`` wrote 14 files for ``pim_branch`` and 15 for
``forestay_pim`` and listed them in ``build/handoff/MANIFEST`` with
commit ea17dbb. Its canceller timing check found the hand-off Liberty and
the routed top within 0.0008 ns. ``make pin-order`` found all 198 canceller
ports on Metal3 on the east edge, in the same places as before; of
Forestay-PIM canceller pin order only the database's hash changed. The worst-path
records (pim_branch worst paths at sign-off, forestay_pim worst paths at
sign-off) and the page Canceller timing were written by this run, and the
layout pictures equal the committed ones.

Last run at commit 4533e01
--------------------------

In the same clone, brought to commit 4533e01, with the builds above.
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` took 78.6 min
(09:39:04 to 10:57:37) and rebuilt no stage. A ``make test`` in another
clone shared the machine until about 09:57.

.. list-table::
   :header-rows: 1

   * - step
     - end (clock time)
     - minutes
   * - ``signoff run`` ``pim_branch`` with ``--release``
     - 09:55:55
     - 16.9
   * - ``signoff run`` ``forestay_pim`` with ``--release``
     - 10:13:00
     - 17.1
   * - own checks: scan shift at both levels, four-state reset simulation
     - 10:19:18
     - 6.3
   * - own check: flat timing
     - 10:26:44
     - 7.4
   * - own check: floorplan targets and TopMetal2 spacing
     - 10:26:48
     - 0.1
   * - own check: stricter antenna deck, partition GDS
     - 10:36:00
     - 9.2
   * - own check: stricter antenna deck, top GDS
     - 10:57:37
     - 21.6
   * - ``make handoff``
     - 11:05:41
     - 8.1
   * - ``make test-handoff``
     - 11:06:48
     - 1.1
   * - ``make worst-paths``
     - 11:10:03
     - 3.3
   * - ``make pin-order``, ``make pictures``
     - 11:10:29
     - 0.4

.. code-block:: text

   SIGNOFF PASS pim_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS forestay_pim: 31 passed; not applicable: frozen, rebuilt, faults
   signoff-own: scan-shift PASS, xprop PASS, flat-sta PASS, targets PASS, antenna-pim_branch PASS, antenna-forestay_pim PASS
   handoff: PASS, func SDC: 194 ports, each slack within 0.0000 ns of the project's SDC, without sdc.tcl
   handoff: PASS, shift SDC: 194 ports, each slack within 0.0000 ns of the project's SDC, without sdc.tcl
   handoff: PASS, func SDC: 595 ports, each slack within 0.0000 ns of the project's SDC, without sdc.tcl
   handoff: PASS, shift SDC: 595 ports, each slack within 0.0000 ns of the project's SDC, without sdc.tcl
   canceller: Liberty and routed top agree within 0.010 ns (latest 0.0008, setup 0.0000, hold 0.0000)
   handoff: pim_branch: 14 files
   handoff: forestay_pim: 15 files
   test-check-handoff-inputs: PASS, the check refused the bad input
   test-check-handoff-abstract: PASS, the check refused the bad input
   test-check-handoff-spef: PASS, the check refused the bad input
   test-check-handoff-gds: PASS, the check refused the bad input
   test-check-canceller-timing: PASS, the check refused the bad input
   test-check-handoff-sdc: PASS, the check refused the bad input

Every figure of both levels equals that of the run at ea17dbb: the
command's figures lines are the same to the last digit, the flat timing
table is the same, and the antenna deck found the same two gates at 217.7.

The hand-off listed its files in ``build/handoff/MANIFEST`` with commit
4533e01. Of the committed pages only the page Canceller timing changed: its
commit line and the sentence on its check. The pin order, the worst-path
records and the layout pictures came out the same.

An earlier ``make test-handoff`` at commit 0776e4d had failed: the
canceller timing check passed a Liberty whose rising ``res_valid`` arc was
0.1 ns late, because it compared only the later of the rising and falling
arcs, and on this layout the falling arc is the later. Commit 4533e01 makes
the check compare each edge.

Earlier run, commit adabc86
---------------------------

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
