Builds of the faster grade
==========================

The faster grade is one layout of each level closed at 8.138 ns and signed
off at both clocks. Each build below started from the release's RTL, floorplan
and limits, with ``CORE_PERIOD_NS=8.138``, in a build folder of its own. The
starting point is the run record Release layout at 122.88 MHz, which classes
the release layout's misses at 8.138 ns.

Partition, first build
----------------------

Commit 131a008 (the partition's inputs are those of f8400b9: the release's
RTL and flow, with the core period as one variable). Synthesis gave the same
netlist as the release: 27,173 cells and 359,747 um² at the floorplan, 53.61%
of the core at the start of placement (the project's check allows 53% within
one point, so up to about 5,300 um² more). The ABC period moved from 8,510 ps
to 8,138 ps, and, in a trial, to 7,058 ps and 6,138 ps, and none of them
changed a cell, since ORFS's area script (``strash; dch; map -B 0.9`` and
sizing) holds no ``{D}`` for Yosys to fill in. The ABC period is therefore
no lever here, and no synthesis change was made.

What changed in the layout is the repair. At 8.51 ns the butterfly's
multiplies had +0.310 ns and the repair never touched them; at 8.138 ns they
are under the margin and the repair sizes their fanout buffers and the Booth
select logic.

.. list-table::
   :header-rows: 1

   * - stage
     - release at 8.51 ns
     - first build at 8.138 ns
   * - after the tree, setup / fast hold (placement estimate)
     - +0.036 / +0.101
     - -0.014 / +0.100
   * - global route, setup / fast hold
     - -0.036 / +0.091
     - -0.085 / +0.102
   * - routed and extracted, before the ECO, setup / fast hold
     - +0.310 / +0.025
     - +0.160 / +0.026
   * - the ECO
     - nothing to repair
     - nothing to repair
   * - sign-off at 8.51 ns, setup / hold (``pim_branch-117m5``)
     - +0.310 / +0.025
     - +0.616 / +0.026
   * - sign-off at 8.138 ns, setup / hold (``pim_branch-122m88``)
     - -0.062 / +0.025
     - +0.244 / +0.026
   * - cell area at sign-off
     - 411,180 um²
     - 416,420 um² (+1.3%)
   * - power at the workload, one partition
     - 34.8 mW
     - 35.0 mW at 117.5 MHz, 36.4 mW at 122.88 MHz

The butterfly's share (0.142 ns) was met by the repair at the grade's period,
with 0.164 ns to spare over the grade's margin, so the partition has no RTL
change. Both sign-off runs passed every check but the record check, which has
no rows for these run names yet and stands open in tb/pending.

Top, first build
----------------

Commit 2e29b89, with the partition's first build. Three changes came from the
record of the release layout at 8.138 ns:

* Buffer chains after global routing. The repair after global routing had
  strung 40 ``rebuffer`` cells in series ahead of
  ``u_interp.neighbour_sum[5]``, and nothing stripped them. The post-route
  hook now strips chains of four or more outside an incremental session,
  routes every net globally again and repairs setup by sizing and pin swaps
  alone (``-skip_buffering``), which strings no buffers. The ECO does the
  same after its repair. This build made no chains at all.
* Timing-driven global placement. RSZ-2008 came from the placer's first
  timing-driven pass, which it starts once the mean overflow of its two
  regions falls under 64%. The band's fence was still 98% full, with 47 of
  one net's 52 loads on one point, so every buffer position broke the fanout
  limit of 8. The net reweighting now runs at 25% and 15% of the mean
  overflow, which is the band's own 40% and 20%, after its routability
  passes. In a trial through the clock tree on the release's partition
  views, the 2,313 fanout buffers (2,307 of them ``sg13g2_buf_1``) gave way
  to about 3,300 timing-driven buffers of all sizes, ``branch_index`` to
  ``set_power[20]`` went from +0.105 to +2.486 ns after the tree, and the
  endpoints under +0.33 ns from 269 to 82.
* The ECO's repair target. It aims at the grade's margin plus the move of
  its full reroute (+0.08 + 0.25 = +0.33 ns) and repairs and reroutes again
  when the rerouted design is under +0.08 ns of setup or +0.025 ns of hold at
  any corner. It reports the slack it reached before each reroute.

The global-route gate stopped the build once, on fast hold at
``peak_data_q[15]`` (-0.026 ns against a floor of -0.02 ns). That register
takes a partition output, whose hold at the top's registers is short until
the ECO balances the top's clock against the partitions, and the repair
could not mend it without setup (RSZ-0064). The floor is now -0.05 ns. The
flow's own view also reads -0.10 ns on the SCE pins of the ``hclk``
registers from ``scan_en``, which the flow SDC times as a ``clk`` input under
the register crossing's core-period bound. Sign-off holds ``scan_en`` by case
analysis and never times these paths, and the ECO mended them to +0.35 ns.

.. list-table::
   :header-rows: 1

   * - stage (flow's SDC)
     - setup, slow
     - hold, fast
   * - after the tree (placement estimate)
     - -0.104 (``scan_en`` to ``hclk`` SCE pins; ``clk`` group +0.01)
     - +0.064
   * - global route
     - -0.137 (the same)
     - -0.026
   * - routed and extracted, before the ECO
     - +0.281
     - -0.146
   * - ECO, after its repair and clock balance, before the reroute
     - +0.371
     - +0.100
   * - ECO, after the full reroute
     - +0.256 (``u_interp.difference[30]``)
     - +0.100

Review finding G1: the reroute moved the worst setup by -0.115 ns, from
+0.371 to +0.256 ns, so the ECO did not need its second round. The clock
balance put two cells (``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_2``) ahead of
the top's register tree, which then clocks at 3.077 ns against the
partitions' 3.019 ns, slow corner.

The worst top path is the ripple subtraction ``below_q`` to
``difference[30]`` that the release record names, now at +0.256 ns after the
repair sized it. No structure change was needed for it.

.. image:: forestay_pim_routed.png
   :width: 160

Sign-off
--------

The first builds of both levels were signed off under the grade's run names
at commit 2e29b89, with the record check of each run standing open in
tb/pending, since these names had no rows. Every other check passed:

.. code-block:: text

   SIGNOFF OPEN pim_branch-117m5 (not signed off): 29 passed; open: record
   SIGNOFF OPEN pim_branch-122m88 (not signed off): 29 passed; open: record
   SIGNOFF OPEN forestay_pim-117m5 (not signed off): 29 passed; open: levels, record
   SIGNOFF OPEN forestay_pim-122m88 (not signed off): 29 passed; open: levels, record

Each top run's levels item named the partition run of its own grade (review
finding G5), and stood open only because that run was open:

.. code-block:: text

   forestay_pim-117m5   levels  pim_branch: build/signoff/pim_branch-117m5_full/report.json says OPEN
   forestay_pim-122m88  levels  pim_branch: build/signoff/pim_branch-122m88_full/report.json says OPEN

The layout then became the default build, the pending list was emptied, and
the four runs of release 1.2 were made with ``--record`` in runs of their
own, partition first. A first attempt at the top's 8.51 ns run started before
the partition's run had written its report, and its power, IR, DRC, LVS and
levels checks failed on the missing report, so it was made again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pim_branch``
     - ``pim_branch-122m88``
     - ``forestay_pim``
     - ``forestay_pim-122m88``
   * - core clock (ns)
     - 8.51
     - 8.138
     - 8.51
     - 8.138
   * - setup, slow corner (ns)
     - +0.616
     - +0.244
     - +0.628
     - +0.256
   * - hold, worst corner (ns)
     - +0.026
     - +0.026
     - +0.100
     - +0.100
   * - power at the workload (mW)
     - 35.0
     - 36.4
     - 167.6
     - 174.4
   * - static IR drop
     - 0.124%
     - 0.129%
     - 0.108%
     - 0.113%
   * - cell area (um²)
     - 416,425
     - 416,425
     - 344,395
     - 344,395
   * - mutants caught, all / control
     - 28 / 16
     - 28 / 16
     - 27 / 16
     - 27 / 16
   * - verdict
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks

The record runs' levels items read ``build/signoff/pim_branch_full/report.json
says PASS`` and ``build/signoff/pim_branch-122m88_full/report.json says
PASS``.

Against release 1.1 at 8.51 ns, setup grew from +0.310 to +0.616 ns in the
partition and from +0.026 to +0.628 ns at the top, and the top's cells fell
by 9,974 um² with timing-driven placement. Power at 122.88 MHz is 4% over
that at 117.5 MHz, within the plan's estimate of about 5%.

Own checks and hand-off
-----------------------

The project's own checks ran on the same layout, each on its own, from the
record runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, 4 partition chains and 20 top chains shifted through in exactly
       their lengths, no X
   * - four-state reset simulation
     - PASS, no control output of ``forestay_pim`` X or Z after reset or in
       traffic
   * - flat timing at 8.51 ns (runs ``pim_branch``, ``forestay_pim``)
     - PASS, +0.616 ns setup and +0.026 ns hold (fast), both modes
   * - flat timing at 8.138 ns (runs ``pim_branch-122m88``,
       ``forestay_pim-122m88``)
     - PASS, +0.244 ns setup and +0.026 ns hold (fast), both modes
   * - floorplan targets and TopMetal2 spacing
     - PASS, 53.61% at the start of placement
   * - antenna ratios, stricter deck
     - PASS at both levels: 205.7 and 200.2 at four gates of the partition,
       which stand, none over 220, no net of the top's own over 200

``make handoff`` at commit 946c0cd, in the same build folder, wrote 18
files for ``pim_branch`` and 20 for ``forestay_pim``, with the SDC files and
the sign-off report and verdict of both grades, and listed them in
``build/handoff/MANIFEST``. Each hand-off SDC, in both modes and at both
periods, gave every port's slack within 0.0000 ns of the project's SDC (194
ports of the partition, 595 of the top). The canceller timing check found
the hand-off Liberty and the routed top within 0.0008 ns at both periods,
and wrote the pages Canceller timing at 117.5 MHz and at 122.88 MHz. ``make
test-handoff`` then saw each of the hand-off's checks refuse its bad input,
the wrong-period SDC included.
