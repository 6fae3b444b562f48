Builds with spare cells
=======================

Release 1.3 is release 1.2's layout of both levels with groups of spare
cells added before detailed placement (Forestay-PIM plan, Spare cells).
Every build below started from release 1.2's RTL, floorplan, limits and
flow, closed at 8.138 ns, in a build folder of its own. The starting point
is the layout of record of release 1.2, and each figure is given against it.

Partition
---------

Commit 88856b3, with synthesis and the stages up to global placement equal
to release 1.2's. The spare script found the band and the corner by their
row runs and laid out 20 groups:

.. code-block:: text

   spares: band from 238.14 to 827.82 um, to 899.64 um beside the accumulator
   spares: band, 6 x 3 groups over 1311.36 x 661.50 um, every point within 219.5 um
   spares: corner, 2 x 1 groups over 432.00 x 223.02 um, every point within 219.5 um
   spares: 20 groups

Legalization moved no cell by more than 25.1 um, the same as without the
spares. The clock tree took the 40 spare flops as sinks of ``clk``, whose
register tree grew from 227 to 267 sinks and from 38 to 62 clusters, since
the spares lie away from the functional ``clk`` registers. The chains are
release 1.2's in length (468, 468, 468 and 467 flops) and in order: the
traced chain order views of both builds are the same line for line.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2
     - with spares
   * - after the tree, setup / fast hold (placement estimate)
     - -0.014 / +0.100
     - -0.006 / +0.099
   * - global route, setup / fast hold
     - -0.085 / +0.102
     - -0.098 / +0.104
   * - routed and extracted, before the ECO, setup / fast hold
     - +0.160 / +0.026
     - +0.099 / +0.036
   * - the ECO
     - nothing to repair
     - nothing to repair
   * - sign-off at 8.51 ns, setup / hold
     - +0.616 / +0.026
     - +0.675 / +0.036
   * - sign-off at 8.138 ns, setup / hold
     - +0.244 / +0.026
     - +0.303 / +0.036
   * - utilization after detailed placement, without / with the spares
     - 55.43%
     - 55.43% / 56.09%
   * - cell area at sign-off (spares)
     - 416,425 um²
     - 428,229 um² (8,927 um²)
   * - placed cells at sign-off (spares)
     - 31,424
     - 32,192 (720)
   * - power at the workload, 117.5 / 122.88 MHz
     - 35.02 / 36.42 mW
     - 36.66 / 38.14 mW (+4.7%)
   * - IR drop VSS / VDD, 117.5 MHz
     - 0.124% / 0.095%
     - 0.112% / 0.095%
   * - IR drop VSS / VDD, 122.88 MHz
     - 0.129% / 0.099%
     - 0.117% / 0.099%

Utilization and areas are from ``scripts/spares/areas.tcl`` on the
``3_5_place_dp`` and ``6_final`` databases. Setup at 8.138 ns keeps +0.303
ns against the target of +0.08 ns, and hold +0.036 ns against +0.025 ns.

Power rose 1.64 mW (4.7%), against the plan's estimate of about 1%. The
sign-off command's power check lists every instance, and summed by kind the
clock buffers went from 8.37 to 9.75 mW, the spare cells take 0.20 mW (the
flops' clock pins) and the rest 0.05 mW. The tree's new branches to the
spread spare flops switch every cycle, and the plan counted only the sinks.

Both partition runs under the layout's own names passed every check but the
record check, which had no rows for those names (tb/pending):

.. code-block:: text

   SIGNOFF OPEN pim_branch-spares (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN pim_branch-spares-122m88 (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

Mutants (28 of 30 and 16 of 20) and coverage are release 1.2's, since the
RTL and bench are unchanged.

Top, first build
----------------

Commit 88856b3, on the partition's views above. The top's spare script
found the band and the east channel by their row runs, left out the west and
south margins, and put the flops of ``g8`` and ``g9`` on ``hclk``, the band
groups nearest the AHB slave's cells at (754.35, 4734.25) um. Every channel
group had its two flops on ``clk``.

The clock tree failed. The 22 flops in the channel, down to 210 um from the
south edge, joined the register tree of ``clk`` with the band's 2,513
registers, and the tree builder balanced them all:

.. code-block:: text

   [INFO CTS-0018]     Created 561 clock buffers.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 21.
   clock clk, slow corner, mean arrival at the top's registers 7.022 ns
   timing: 4_cts slow: setup worst slack -3.801 ns, TNS -2357.904 ns; hold worst slack -2.725 ns, TNS -45.394 ns

Release 1.2 has 451 buffers at a depth of 9 and a mean arrival of 2.928 ns
there. The register tree cannot reach 4.3 mm south and stay balanced with
the band, and a flop in the channel would only serve a change to the
channel's repeaters, whose registers sit in the band or in a partition. The
channel's groups were therefore left without flops (commit 9f3d2ee), and the
run was stopped in global routing.

Top, second build
-----------------

Commit 9f3d2ee. The tree took the band's 24 spare flops and came out as in
release 1.2: 455 buffers at a depth of 9 on ``clk``, a mean arrival of
2.929 ns at the band's registers and 0.703 ns on ``hclk``.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2
     - with spares
   * - after the tree, setup / fast hold (placement estimate)
     - -0.104 / +0.064
     - +0.030 / +0.052
   * - global route, setup / fast hold
     - -0.137 / -0.026
     - -0.016 / +0.051
   * - routed, before the ECO, setup / fast hold
     - +0.281 / -0.146
     - +0.394 / +0.035
   * - after the ECO, setup / fast hold
     - +0.256 / +0.100
     - +0.271 / +0.094
   * - cell area of the top's own cells after detailed placement, logic / spares
     - 313,817 um²
     - 313,619 / 8,589 um²
   * - cell area of the top's own cells at the end, logic / spares
     - 344,395 um²
     - 345,239 / 8,589 um²

The ECO repaired once, rerouted every net, found three pins over the slew
limit on the new wires, repaired again and rerouted a second time. After the
first reroute one repeater of the channel (``place9999``, a ``buf_4`` at
(1,367.04, 3,579.66) um) kept a Metal2 antenna ratio of 207.28 through all
five rounds of diodes, which the router connected above the long wire. The
second reroute left no violation, but a gate can stay over the limit in
some later build, so a stage of its own now follows the ECO
(``flow/forestay_pim/antenna_mend.tcl``). It sizes such a gate up within its
kind, which about doubles the gate area, and routes its nets again. Tried on
the database of the first reroute, it took ``place9999`` to a ``buf_8`` and
left no violation:

.. code-block:: text

   antenna: 1 gates over the limit: place9999
   antenna: place9999 from sg13g2_buf_4 to sg13g2_buf_8
   antenna: 2 nets to route again
   [INFO ANT-0002] Found 0 net violations.

On the second reroute it found nothing and left the database as it was.
The final database was written again after the new stage, with the same
SHA-256 (``ad157dc4``).

Sign-off
--------

Both partition runs under the layout's own names passed as above. The
layout was then run under the plain names with ``--record``, partition
first. Both partition runs passed every check:

.. code-block:: text

   SIGNOFF PASS pim_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pim_branch-122m88: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both top runs failed the electrical check at the slow corner, in both
modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 204 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst place10447/A 1.041 ns (at most 1), ANTENNA_15/A 1.041 ns (at most 1)

The net is driven by ``wire11265``, a ``buf_1`` on the band's south edge at
(998.40, 4,309.20) um, and runs about 670 um to ``place10447`` in the channel
at (1,364.64, 4,010.58) um. The ECO had repaired three such pins after its
first reroute and then routed every net a second time, and it reported no
slew after that. The top runs were stopped once the check had failed, and
their rows were not kept.

The mend stage was given the slew case as well: it sizes up the driver of a
pin over the slew limit, on the slow corner extracted as sign-off takes it.
It took ``wire11265`` to a ``buf_2``. Routing only the changed nets failed,
since the router cannot read back its wires to the ports and the partitions'
pins (DRT-1010), and routing those nets as well left 270,000 violations
against the wires it kept, as the ECO had found. Routing every net afresh
(commit 6bcbc45) left six nets over the antenna limit, one after the first
round of diodes and none after the second, and no pin over the slew limit:

.. code-block:: text

   mend: wire11265 from sg13g2_buf_1 to sg13g2_buf_2, over the slew limit
   mend: wires of 21137 nets dropped
   mend: no gate over the antenna limit and no pin over the slew limit

Both top runs of the mended layout then passed every check:

.. code-block:: text

   SIGNOFF PASS forestay_pim: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS forestay_pim-122m88: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with spares
   * - top setup at 8.51 / 8.138 ns
     - +0.628 / +0.256
     - +0.740 / +0.368
   * - top hold, fast corner
     - +0.100
     - +0.094
   * - top's own cell area
     - 344,395 um²
     - 353,868 um²
   * - power at the workload, whole block, 117.5 / 122.88 MHz
     - 167.6 / 174.4 mW
     - 174.5 / 181.5 mW
   * - top IR drop, 117.5 / 122.88 MHz
     - 0.108% / 0.113%
     - 0.106% / 0.111%

The top's runs under the layout's own names were not made: its first whole
runs were these record runs. The four runs' rows are in runs/signoff.csv,
the partition's from the runs at commit bf8873c.

Own checks and hand-off
-----------------------

The project's own checks ran on the same layout, each on its own, from the
record runs. ``make signoff-own`` was not run as one target here; it ran
as one, with the same results, in the release 1.3 gate (Whole sign-off from
a clean clone, Release 1.3 gate).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make check-scan-shift``)
     - PASS: 4 chains of 468, 468, 468 and 467 flops in the partition and
       20 at the top (the partitions' 16, then 838, 837, 838 and 87), each
       shifted through in exactly its length with no X; release 1.2's
       lengths and order
   * - four-state reset (``make check-xprop``)
     - PASS, no control output X or Z after reset or in traffic
   * - flat timing at 8.51 / 8.138 ns (``make check-flat-sta``)
     - PASS: setup +0.675 / +0.303 ns, hold +0.036 ns (fast), both modes
   * - targets (``make check-targets``)
     - PASS: utilization at the start of placement 53.61%, channels 7.56 um,
       aspect 3.28, IR split and TopMetal2 spacing
   * - antenna with the stricter deck (``make check-antenna``)
     - PASS: none over 200 in the partition (release 1.2: 205.7 and 200.2 at
       four gates); at the top 200.1 and 200.2 at two gates of the east
       channel, which stand
   * - spares (``make check-spares``)
     - PASS on both levels, the largest distances below
   * - bad inputs (``make test-check-spares``, ``make test-scan-exclusion``)
     - PASS: 11 faults refused by the spare check, and the views refused a
       spare named like a functional flop and a chain flop named like a
       spare (on the top before its mend stage, which changed one buffer)

.. list-table::
   :header-rows: 1

   * - level, region
     - logic cells
     - largest distance to a group
   * - partition, band
     - 30,146
     - 221.4 um, ``_47728_`` at (667.44, 463.05) um, from g2
   * - partition, south-east corner
     - 210
     - 215.1 um, from g19
   * - partition, rows beside the accumulator
     - 1,116
     - 211.4 um, from g17
   * - top, band
     - 19,098
     - 235.7 um, ``_16151_`` at (723.12, 4,311.09) um, from g3
   * - top, east channel
     - 1,590
     - 236.5 um, ``place9958`` at (1,365.12, 3,528.63) um, from g21

The top's west margin (530 cells) and south margin (48 cells) hold only
port buffers and their diodes, and are left out by region. The flops of
``g8`` and ``g9`` are on ``hclk``, 233.0 and 189.5 um from the AHB slave's
cells, and every other spare flop is on ``clk``, 15 to 16 tree cells from
the partition's port.

``make handoff`` first stopped at the top's spare list: the list traced each
spare flop's clock through buffers and inverters alone, and the top's clock
balance puts delay cells (``sg13g2_dlygate4sd3_1``) in the tree. With those
allowed, it passed at both levels, 19 and 21 files, the SDC slacks of both
grades within 0.0000 ns of the project's SDC, and each spare list naming
every spare once (720 in the partition, 784 at the top). ``make
pictures``, ``make worst-paths`` and ``make pin-order`` then wrote their
files; the pin order is release 1.2's. ``make test-handoff`` refused all nine bad
inputs.

.. image:: forestay_pim_spares.png
   :width: 160

.. image:: pim_branch_spares.png
   :width: 400

*The spare groups on the routed levels, clk groups red and hclk groups
blue: the top with its band and east channel, and the partition.*
