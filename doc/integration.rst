Forestay-PIM integration notes
==============================

Forestay-PIM is delivered as one hard block, ``forestay_pim``, which you place
between the decimation chain on its west side and the canceller on its east
side. It holds four copies of the hardened partition ``pim_branch``, stacked
from ``u_branch0`` in the north to ``u_branch3`` in the south, and the top's
logic in a band along the north edge. It has one supply, VDD and VSS,
which it takes from TopMetal2 straps across its whole width.

The figures here come from the routed databases and sign-off runs of commit
91e3d1d, which timed the cells with the flow platform's standard-cell
Liberty release 0.1.3. The block is being closed again on the kit's current
release 0.1.4, and its figures will change. Each figure from a run therefore
stands in a table with a source column, whose keys are explained in Sources
of the figures at the end.

Outline and pins
----------------

The origin is the block's south-west corner. Each signal pin is 0.30 um
wide along its edge and 1.00 um deep, and you reach it from outside the
outline on the pin's layer. Each stream and pass-through pin lies at the
height of the partition pin that it serves, so each branch has a span
of the west and east edges. The canceller's pins are listed one by one, in
order, in Forestay-PIM canceller pin order, which ``make pin-order`` writes
from the routed top.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
     - source
   * - block outline
     - 1,450.56 x 4,751.46
     - database 91e3d1d
   * - core area
     - x 4.80 to 1,445.76, y 3.78 to 4,747.68
     - database 91e3d1d
   * - partition outline, four copies
     - 1,342.08 x 1,065.96
     - database 91e3d1d
   * - partitions' south-west corners, ``u_branch0`` to ``u_branch3``
     - (19.20, 3,239.46), (19.20, 2,165.94), (19.20, 1,092.42), (19.20, 18.90)
     - database 91e3d1d

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - pin centres (um)
     - source
   * - west
     - ``ul<b>_*``, ``dl<b>_*``, ``frame_sync``
     - 265
     - Metal3
     - y 570.78 to 4,528.44 (``frame_sync`` northmost)
     - database 91e3d1d
   * - east
     - ``pt<b>_*``, ``res_valid``, ``res_ready``, ``res_data``
     - 198
     - Metal3
     - y 664.02 to 4,610.34
     - database 91e3d1d
   * - east
     - ``clk``, ``rst_n``
     - 2
     - Metal3
     - y 2,375.94 and 2,373.42
     - database 91e3d1d
   * - north
     - ``hclk``, ``hresetn`` and the AHB-Lite slave
     - 88
     - Metal2
     - x 516.48 to 934.08 (``hclk`` at 770.88)
     - database 91e3d1d
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 42
     - Metal2
     - x 1,244.16 to 1,440.96
     - database 91e3d1d

Power
-----

The block's supply pins are its TopMetal2 straps. They run from the west
edge to the east edge in pairs of VSS and VDD, and TopMetal1 straps take the
supply down to the partitions' TopMetal1 pins and to the Metal1 rails of the
top's cells. The SRAM macros' array and periphery supplies are tied to VDD
inside the partitions. TopMetal2 is the kit's top metal, so you cannot cross
the block with your grid. You must join every strap at the west and
east edges, where each strap carries a pin shape 2 um long.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - straps per rail
     - 63
     - database 91e3d1d
   * - strap width
     - 8.0 um
     - database 91e3d1d
   * - space between the VSS and the VDD strap of a pair
     - 8.0 um
     - database 91e3d1d
   * - pitch of the pairs
     - 75.6 um
     - database 91e3d1d
   * - VSS straps, lower edge
     - y = 19.78 + 75.6 k um, k = 0 to 62
     - database 91e3d1d
   * - VDD straps, lower edge
     - y = 35.78 + 75.6 k um, k = 0 to 62
     - database 91e3d1d
   * - pin shapes per rail
     - 189 (each strap whole, and 2 um at each of its ends)
     - database 91e3d1d
   * - power at the testbench's sustained workload, whole block
     - 163.5 mW, of which the four partitions 136.7 mW
     - sign-off 91e3d1d

The specification allows a static drop of 3% per rail. Because the drops of
the two levels add, the limit is shared as 2% inside a partition, from its
TopMetal1 pins to its cells, and 1% in the top, from its TopMetal2 pins to
the partitions' pins and the top's cells. The 3% is measured from the
block's pins, so the drop in your grid up to the block's edges is not part
of it.

Both analyses were static and held each pin shape of their level at the
ideal supply, 189 shapes per rail at the top and 54 VSS and 51 VDD shapes on
TopMetal1 at the partition. Each TopMetal2 strap was therefore held at the
supply along its whole length, and the drop along a strap from the edges
where you feed it is not in the measured figures. The last row below
estimates it. It is not a run. It takes the workload power as 136 mA at
1.2 V shared evenly by the 63 straps, the technology's 0.0145 ohm per square
for TopMetal2 and an even load along each strap fed at both ends.

.. list-table::
   :header-rows: 1

   * - rail
     - level
     - limit
     - drop
     - source
   * - VDD
     - partition
     - 2%
     - 0.091% (1.09 mV)
     - sign-off 91e3d1d
   * - VSS
     - partition
     - 2%
     - 0.092% (1.10 mV)
     - sign-off 91e3d1d
   * - VDD
     - top
     - 1%
     - 0.115% (1.37 mV)
     - sign-off 91e3d1d
   * - VSS
     - top
     - 1%
     - 0.102% (1.23 mV)
     - sign-off 91e3d1d
   * - each, along a strap fed at both edges
     - top
     - 
     - about 0.06% (0.7 mV), estimate
     - database 91e3d1d and sign-off 91e3d1d

Clocks
------

``clk`` (117.5 MHz, 8.51 ns) enters at the middle of the east edge, and its
tree runs along the east channel to each partition's clock pin and into the
top band. ``hclk`` (50 MHz, 20 ns) enters on the north edge and clocks only
the AHB slave and its half of the register crossing. The two clocks are
asynchronous, and the block needs no relation between them.

The block's port budgets count from the mean clock arrival at its
registers, not from the clock pins. You should use the mean arrivals below
as the block's insertion delays, so that the registers on your side of each
interface clock together with the block's registers.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - slow
     - typical
     - fast
     - source
   * - ``clk``, mean arrival at the block's registers
     - 3.023
     - 1.962
     - 1.373
     - sign-off 91e3d1d
   * - ``hclk``, mean arrival at the block's registers
     - 0.677
     - 0.432
     - 0.298
     - sign-off 91e3d1d
   * - ``clk``, largest distance of a port register from the mean
     - 0.040
     - 0.031
     - 0.027
     - sign-off 91e3d1d
   * - ``hclk``, largest distance of a port register from the mean
     - 0.025
     - 0.017
     - 0.012
     - sign-off 91e3d1d

The top's own registers and the partitions' registers share one mean. The
tree builder balanced them on placement estimates, and on extracted wires
the top's registers clocked about 0.65 ns ahead of the partitions'. The
top's ECO measures both means on extracted wires at the slow corner and puts
a delay cell ahead of the top's register tree (Forestay-PIM plan, Clocks and
resets, and Top: timing closure and sign-off, Clock balance). Flat timing
across the hierarchy was then met in both modes at all three corners.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - before the balance
     - after the balance
     - source
   * - mean arrival at the partitions' registers (ns), with 1.882 ns of
       insertion in the partition's timing view
     - 3.006
     - 3.006
     - ECO 91e3d1d
   * - mean arrival at the top's registers (ns)
     - 2.351
     - 3.020
     - ECO 91e3d1d
   * - delay cell ahead of the top's register tree
     - none
     - ``balance_03924`` (sg13g2_dlygate4sd3_1)
     - ECO 91e3d1d
   * - flat timing, worst setup and hold over modes and corners (ns)
     - -0.449 and +0.020 (commit adabc86)
     - +0.132 and +0.047
     - own checks 91e3d1d

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB slave with the
``hclk`` half of the register crossing. The two are independent, so you can
assert and release them in any order. Both are active low and asserted
asynchronously. ``rst_n`` is also released asynchronously, and the block
synchronizes its release with two stages, which ``test_mode`` bypasses.
``hresetn`` must be released synchronously to ``hclk``, because the block
times it like the AHB inputs.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - condition
   * - ``rst_n`` alone
     - 5 ``hclk`` periods (100 ns)
     - ``clk`` and ``hclk`` running
   * - ``hresetn`` alone
     - 2 ``hclk`` periods (40 ns)
     - ``hclk`` running
   * - both
     - the longer of the two
     - both clocks running

Counting the first rising ``clk`` edge with ``rst_n`` high as edge 1, the
core samples its inputs first at edge 3. The AHB slave answers ERROR for up
to 5 ``hclk`` cycles after ``rst_n`` rises. What each reset does at the
ports is specified in Forestay-PIM interface, Resets.

Scan
----

Scan is full. Every flop is on one of 20 chains, and no chain mixes the two
clock domains. Chain 4b + k is chain k of ``u_branch<b>``. To shift, you
drive ``clk`` and ``hclk`` at 25 MHz (40 ns), hold ``test_mode`` and
``scan_en`` at 1 and hold ``rst_n`` and ``hresetn`` high. Each chain shifts
on the rising edge of its clock, and none inverts its data. In functional
operation you must tie ``test_mode`` and ``scan_en`` to 0, and ``scan_out``
then carries no information.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - holds
     - source
   * - 0 to 15
     - ``clk``
     - 468, 468, 468, 467 in each partition
     - the partitions' flops
     - database 91e3d1d
   * - 16 to 18
     - ``clk``
     - 812, 811, 812
     - the top's ``clk`` flops
     - database 91e3d1d
   * - 19
     - ``hclk``
     - 87
     - the top's ``hclk`` flops
     - database 91e3d1d

The scan shift simulation of the final netlists shifted each chain through
in exactly its length with no unknown value (own checks 91e3d1d).

Port budgets
------------

The block was closed to the budgets below, which are the specification's
limits, in the functional mode. Delays count from the mean clock arrival at
the block's registers, as described in Clocks.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - ``ul<b>_*``, ``dl<b>_*``, ``frame_sync``
     - ``clk``
     - 3.4 and 0
     - 
   * - ``pt<b>_*``
     - ``clk``
     - 
     - 3.4 and 0
   * - ``res_ready``
     - ``clk``
     - 3.8 and 0
     - 
   * - ``res_valid``, ``res_data``
     - ``clk``
     - 
     - 3.8 and 0
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - 10 and 0
     - 
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 
     - 10 and 0
   * - ``rst_n``
     - none
     - at most 8.51 to its loads, no hold check
     - 
   * - ``scan_in``, ``scan_out``
     - none
     - at most 20, no hold check
     - at most 20, no hold check
   * - ``scan_en``, ``test_mode``
     - 
     - held at 0
     - 

In the shift mode both clocks have a 40 ns period, and each port has 10 ns
of input and output delay against ``clk``, except the AHB ports,
``scan_in[19]`` and ``scan_out[19]``, which count against ``hclk``.
``rst_n`` is bounded at 20 ns there.

Both modes take 0.26 ns of setup and 0.05 ns of hold uncertainty, 5% early
and late derates on cells and wires, and a 1 ns limit on the transition of
every net. Setup and hold are timed at the slow (1.08 V, 125 C), typical
and fast corners. Each input was driven by an sg13g2_buf_4 and each output
loaded with 20 fF, so you must drive the block's inputs at least as
strongly and buffer your long wires close to its output pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - worst setup slack, slow corner
     - +0.089 ns, ``res_ready`` to the result link's data registers
     - sign-off 91e3d1d
   * - worst hold slack, fast corner
     - +0.111 ns
     - sign-off 91e3d1d
   * - pins over 1 ns slew, 300 fF or a fanout of 8
     - 0
     - sign-off 91e3d1d

The ``res_ready`` paths have the least margin, so your side of the result
link must keep to its 3.8 ns budget.

Routing over the block
----------------------

You must treat the whole outline as a routing blockage on every layer. The
top routes its signals on Metal1 to TopMetal1 and carries its supply on
TopMetal2 over its whole area. Inside, the partitions route on Metal1 to
Metal5, with their grids on Metal5 and TopMetal1.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply layers
   * - ``forestay_pim``
     - Metal1 to TopMetal1
     - up to TopMetal2
   * - ``pim_branch``
     - Metal1 to Metal5
     - up to TopMetal1

The kit's TM2.bR rule asks for 5 um between TopMetal2 lines where one of
them is wider than 2.5 um and they run side by side for over 50 um. Your
TopMetal2 near the block's north and south edges must keep it beside the
block's 8 um straps. The block's straps are held to it by the
project's TopMetal2 spacing check.

What was not checked
--------------------

The following were not run or not modelled, and the figures named here are
estimates:

* Timing with the kit's standard-cell Liberty release 0.1.4. With it the
  partition's setup slack at the slow corner reads -0.231 ns, and the
  top was not timed with it. The re-closure on 0.1.4 will replace each
  figure from a run in this guide.
* Your real feed points. Static drop was analysed with each pin shape held
  at the ideal supply, the drop along the TopMetal2 straps is the estimate
  given in Power, and no dynamic drop was analysed.
* The stricter antenna deck, which counts only diodes as protection, on
  either level's GDS.
* Hold at the fast corner pairs the cells' Liberty at -40 C with the SRAM
  macros' Liberty at -55 C, the coldest that the kit gives for them.
* Timing of the scan capture cycle with ``test_mode`` at 1, and test
  patterns. Only the functional and shift modes are constrained.
* Spacing, density and halo between the block and your layout. DRC and LVS
  passed on the block alone.
* A ``make signoff`` from a clean clone of commit 91e3d1d. The last clean
  rebuild was of commit adabc86, and the top was then rebuilt from its ECO
  stage on.
* Power at any activity other than the testbench's sustained workload.

Rebuilding the views
--------------------

The views are rebuilt from a checkout with the installed tools and kit.
``make setup`` must run first, because it removes the withdrawn 512x64 SRAM
macro from the installed kit, and the other targets depend on it.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
     - time
   * - ``make signoff``
     - rebuilds both levels to GDS, runs the sign-off command on each level
       and then the project's own checks
     - about 2.5 h (151 min for commit adabc86)
   * - ``make handoff``
     - writes the views below for both levels into
       ``build/handoff/<level>/``
     - 
   * - ``make pin-order``
     - writes Forestay-PIM canceller pin order from the routed top
     - seconds

``make handoff`` reads the finished builds of ``make signoff`` and writes
these views of ``forestay_pim`` and of ``pim_branch``:

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS
     - the layout, with the partitions merged into the top
   * - LEF
     - the abstract
   * - Liberty
     - one per corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C)
   * - Verilog
     - the netlist
   * - SPEF
     - one per RC corner
   * - SDC
     - one per mode, ``func`` and ``shift``

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - key
     - run
   * - database 91e3d1d
     - the routed top of commit 91e3d1d and the partition's routed layout
       of commit 5cee4be, which the sign-off of commit 91e3d1d judged
   * - sign-off 91e3d1d
     - the whole sign-off runs of both levels on commit 91e3d1d, whose
       figures are recorded in the project's table of sign-off figures and
       in Top: timing closure and sign-off
   * - ECO 91e3d1d
     - the top's ECO stage of commit 91e3d1d (Top: timing closure and
       sign-off, Clock balance)
   * - own checks 91e3d1d
     - ``make signoff-own`` after the sign-off of commit 91e3d1d
