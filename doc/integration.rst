Forestay-PIM integration notes
==============================

Forestay-PIM is delivered as one hard block, ``forestay_pim``, which you place
between the decimation chain on its west side and the canceller on its east
side. It holds four copies of the hardened partition ``pim_branch``, stacked
from ``u_branch0`` in the north to ``u_branch3`` in the south, and the top's
logic in a band along the north edge. It has one supply, VDD and VSS,
which it takes from TopMetal2 straps across its whole width.

The figures here are those of the release 1.3 layout, the layout that is
handed over. They come from its release gate, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 5576ca2, which
rebuilt both levels, timed the cells with the kit's standard-cell Liberty
release 0.1.4 and ran the four sign-off runs, one for each level and core
clock grade. Each figure from a run stands in a table with a source
column, whose keys are explained in Sources of the figures at the end.
Where the two grades differ, both are given, 117.5 MHz (8.51 ns) first.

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
     - database 1.3
   * - core area
     - x 4.80 to 1,445.76, y 3.78 to 4,747.68
     - database 1.3
   * - partition outline, four copies
     - 1,342.08 x 1,065.96
     - database 1.3
   * - partitions' south-west corners, ``u_branch0`` to ``u_branch3``
     - (19.20, 3,239.46), (19.20, 2,165.94), (19.20, 1,092.42), (19.20, 18.90)
     - database 1.3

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
     - database 1.3
   * - east
     - ``pt<b>_*``, ``res_valid``, ``res_ready``, ``res_data``
     - 198
     - Metal3
     - y 664.02 to 4,610.34
     - database 1.3
   * - east
     - ``clk``, ``rst_n``
     - 2
     - Metal3
     - y 2,375.94 and 2,373.42
     - database 1.3
   * - north
     - ``hclk``, ``hresetn`` and the AHB-Lite slave
     - 88
     - Metal2
     - x 516.48 to 934.08 (``hclk`` at 770.88)
     - database 1.3
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 42
     - Metal2
     - x 1,244.16 to 1,440.96
     - database 1.3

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
     - database 1.3
   * - strap width
     - 8.0 um
     - database 1.3
   * - space between the VSS and the VDD strap of a pair
     - 8.0 um
     - database 1.3
   * - pitch of the pairs
     - 75.6 um
     - database 1.3
   * - VSS straps, lower edge
     - y = 19.78 + 75.6 k um, k = 0 to 62
     - database 1.3
   * - VDD straps, lower edge
     - y = 35.78 + 75.6 k um, k = 0 to 62
     - database 1.3
   * - pin shapes per rail
     - 189 (each strap whole, and 2 um at each of its ends)
     - database 1.3
   * - power at the testbench's sustained workload, whole block, 117.5 MHz
     - 174.47 mW, of which the four partitions 146.65 mW (36.66 mW each)
     - ``forestay_pim``, ``pim_branch``
   * - power at the testbench's sustained workload, whole block, 122.88 MHz
     - 181.54 mW, of which the four partitions 152.56 mW (38.14 mW each)
     - ``forestay_pim-122m88``, ``pim_branch-122m88``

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
estimates it. It is not a run. It takes the workload power as 145 mA
(117.5 MHz) or 151 mA (122.88 MHz) at 1.2 V shared evenly by the 63 straps,
the technology's 0.0145 ohm per square for TopMetal2 and an even load along
each strap fed at both ends.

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
     - 0.095% (1.14 mV), 0.099% (1.19 mV)
     - ``pim_branch``, ``pim_branch-122m88``
   * - VSS
     - partition
     - 2%
     - 0.112% (1.34 mV), 0.117% (1.40 mV)
     - ``pim_branch``, ``pim_branch-122m88``
   * - VDD
     - top
     - 1%
     - 0.107% (1.28 mV), 0.111% (1.33 mV)
     - ``forestay_pim``, ``forestay_pim-122m88``
   * - VSS
     - top
     - 1%
     - 0.103% (1.23 mV), 0.107% (1.29 mV)
     - ``forestay_pim``, ``forestay_pim-122m88``
   * - each, along a strap fed at both edges
     - top
     - 
     - about 0.06% (0.76 mV), 0.07% (0.79 mV), estimate
     - database 1.3 and the power of ``forestay_pim`` and
       ``forestay_pim-122m88``

Clocks
------

``clk`` (117.5 MHz at 8.51 ns, or 122.88 MHz at 8.138 ns) enters at the
middle of the east edge, and its tree runs along the east channel to each
partition's clock pin and into the top band. ``hclk`` (50 MHz, 20 ns) enters
on the north edge and clocks only the AHB slave and its half of the register
crossing. The two clocks are asynchronous, and the block needs no relation
between them.

The block's port budgets count from the mean clock arrival at the top's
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
   * - ``clk``, mean arrival at the top's registers
     - 3.010
     - 1.947
     - 1.360
     - ``forestay_pim``, ``forestay_pim-122m88``
   * - ``hclk``, mean arrival at the top's registers
     - 0.668
     - 0.424
     - 0.291
     - ``forestay_pim``, ``forestay_pim-122m88``
   * - ``clk``, largest distance of a port register from the mean
     - 0.025
     - 0.019
     - 0.017
     - ``forestay_pim``, ``forestay_pim-122m88``
   * - ``hclk``, largest distance of a port register from the mean
     - 0.037
     - 0.022
     - 0.014
     - ``forestay_pim``, ``forestay_pim-122m88``

The arrivals are the same at both grades, since one layout serves both.

The top's own registers and the partitions' registers share one mean. The
tree builder balanced them on placement estimates, and on extracted wires
the top's registers clocked about 0.67 ns ahead of the partitions'. The
top's ECO measures both means on extracted wires at the slow corner and puts
delay cells ahead of the top's register tree until the two lie within a few
tens of picoseconds (Forestay-PIM plan, Clocks and resets, and Top: timing
closure and sign-off, Clock balance). The ECO measures before the new cells'
wires are routed, and on the finished layout sign-off reads the top's mean
as 3.010 ns (table above). The project's own checks then time the whole
hierarchy flat in both modes at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - before the balance
     - after the balance
     - source
   * - mean arrival at the partitions' registers (ns), with 1.897 ns of
       insertion in the partition's timing view
     - 3.000
     - 3.000
     - ECO
   * - mean arrival at the top's registers (ns)
     - 2.326
     - 2.996
     - ECO
   * - delay cells ahead of the top's register tree
     - none
     - ``balance_011257`` (sg13g2_dlygate4sd3_1)
     - ECO
   * - flat timing, worst setup and hold over modes and corners (ns), 8.51
       and 8.138 ns
     - not measured on release 1.3
     - +0.675 and +0.036, +0.303 and +0.036
     - own checks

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

Scan is full. Every flop of the logic is on one of 20 chains, and no chain
mixes the two clock domains. The spare flops (Changes in metal) are on no
chain. Chain 4b + k is chain k of ``u_branch<b>``. To shift, you drive
``clk`` and ``hclk`` at 25 MHz (40 ns), hold ``test_mode`` and ``scan_en``
at 1 and hold ``rst_n`` and ``hresetn`` high. Each chain shifts on the
rising edge of its clock, and none inverts its data. In functional operation
you must tie ``test_mode`` and ``scan_en`` to 0, and ``scan_out`` then
carries no information.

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
     - database 1.3
   * - 16 to 18
     - ``clk``
     - 838, 837, 838
     - the top's ``clk`` flops
     - database 1.3
   * - 19
     - ``hclk``
     - 87
     - the top's ``hclk`` flops
     - database 1.3

The project's scan shift simulation of the final netlists must shift each
chain through in exactly its length with no unknown value. It did so for
all 4 + 20 chains in the own checks of the release 1.3 gate.

Port budgets
------------

The block was closed to the budgets below, which are the specification's
limits, in the functional mode. Delays count from the mean clock arrival at
the top's registers, as described in Clocks.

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
     - at most one core period (8.51 or 8.138) to its loads, no hold check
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
   * - worst setup slack, slow corner, 8.51 and 8.138 ns
     - +0.740 and +0.368 ns, ``u_combiner.u_interp.above_q[0]`` to
       ``u_combiner.u_interp.difference[30]``
     - ``forestay_pim``, ``forestay_pim-122m88``
   * - worst setup slack of an output port, slow corner, 8.51 and 8.138 ns
     - +1.136 and +0.764 ns, ``u_result_link.taken`` to ``res_data[48]``
     - ``forestay_pim``, ``forestay_pim-122m88``
   * - worst hold slack, fast corner
     - +0.094 ns
     - ``forestay_pim``, ``forestay_pim-122m88``
   * - pins over 1 ns slew, 300 fF or a fanout of 8
     - 0
     - ``forestay_pim``, ``forestay_pim-122m88``

The result link samples ``res_ready`` into one register at the pin
(Forestay-PIM interface, Results), so that input has 2.64 ns (8.51 ns) and
2.27 ns (8.138 ns) of setup slack at the slow corner (``forestay_pim``,
``forestay_pim-122m88``). Of the port paths the result link's outputs have
the least margin, so your side of the result link must keep to its 3.8 ns
budget.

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

Changes in metal
----------------

From release 1.3 on, both levels carry groups of spare cells over their
logic (Forestay-PIM plan, Spare cells), so that a change of function after
tape-out can be made in the metal layers alone. Such a change keeps the
base layers as taped out. These are every layer below Metal1, together with
the cells' own shapes, the fill and the decaps. The change edits only the
wiring on Metal1 and above and the vias, within its level's signal layers
(Routing over the block). The spare flops are already sinks of their clock
trees, so using one changes neither tree nor the insertion delays given in
Clocks.

Finding a group
~~~~~~~~~~~~~~~

Every logic cell lies within 250 um of a group's centre, so you take the
spares for a change from the group nearest the logic that it changes. The
hand-off's spare list gives every spare of each level with its instance,
cell, place, group and clock, as read from the routed database.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - regions
     - clock of the spare flops
   * - ``pim_branch``
     - ``g0`` to ``g19``
     - the logic band and the south-east corner
     - ``clk``
   * - ``forestay_pim``
     - ``g0`` to ``g22``
     - the top band and the east channel
     - ``hclk`` in the two band groups nearest the AHB slave (``g8`` and
       ``g9`` in the current layout), ``clk`` in the other band groups,
       none in the channel groups ``g12`` to ``g22``

A spare is named ``spare_g<group>_<copy>_<cell>``, and each tie cell drives
a net named after it (``spare_g14_low_3`` for ``spare_g14_3_tielo``, at most
eight inputs each). In a session on the
routed database you find a group by a query on these names:

.. code-block:: tcl

   get_cells spare_g14_*
   get_nets spare_g14_*

The partition's spares are in the partition's own database. Because the four
copies are placed from one master, a change in the partition is made once
and applies to all four. The top's west and south margins hold only port
buffers and diodes and have no group. A change to a port's logic is made
where the port's signal is used, in the top band or in a partition.

Using spare gates
~~~~~~~~~~~~~~~~~

Move each input that the change uses from its tie net to its new net,
connect the output to its loads, and leave every unused input on its tie
net. The gates, the ties and the tie nets are ``dont_touch``, and the
database refuses to connect or disconnect a pin of a ``dont_touch`` cell or
net. Your change script must therefore clear the flag (``setDoNotTouch 0``)
on each spare that it rewires and on that group's tie nets, and set it
again on the tie nets afterwards. A cell that the change takes out of the
function stays where it is, because the base layers keep every cell. Its
output is left unconnected and its inputs are tied, so that none floats.

Using spare flops
~~~~~~~~~~~~~~~~~

A spare flop is connected like a gate, and it must also join a scan chain of
its own clock, so that full scan still holds. A ``clk`` flop joins one of
its partition's four chains or one of the top's chains 16 to 18, and an
``hclk`` flop joins chain 19. Insert it at a link that does not follow a
synchronizer's first stage, to avoid a second load on that stage. The first
stages are ``meta`` in ``pim_sync``, ``stage1`` in ``pim_reset_sync`` and
the core-in-reset flag ``reset_seen`` in ``pim_reg_cdc``.

At the chosen link, the net that fed the next flop's SCD drives the new
flop's SCD instead, the next flop's SCD is moved to the new flop's Q, and
the new flop's SCE is moved from the tie net to the scan enable net of its
neighbours. RESET_B stays on the high tie net unless the register needs the
reset of its domain. The chain is then one flop longer than in the table
under Scan, so the scan chain order views must be traced again from the
changed database, and the scan shift simulation must shift every chain
through in its new length.

Signing off a change
~~~~~~~~~~~~~~~~~~~~

A change in metal is a script on the released routed database of its level.
Any RTL or testbench change goes with it as a patch in ``eco/``, which
``make`` applies to a copy, so that the released RTL and scripts still
rebuild the released database. The change has a sign-off configuration of
its own, with the specification's limits, its own targets and a
``[frozen]`` table. The table's start is the level's routed database as
released, and its ``keep`` list names ``base_layers``. The sign-off
command's frozen check then fails on any cell that was added, removed,
resized or moved, and on any change to the fill. Equivalence is checked
against the patched RTL, resynthesized.

``make check-spares`` (Forestay-PIM plan, Spare cells) shows on the
released databases that every group is complete and unused. On the changed
database it reports each spare that the change used, because those now
break its connection rules, and every other spare must still pass.

What was not checked
--------------------

The following were not run or not modelled, and the figures named here are
estimates:

* Your real feed points. Static drop was analysed with each pin shape held
  at the ideal supply, the drop along the TopMetal2 straps is the estimate
  given in Power, and no dynamic drop was analysed.
* Hold at the fast corner pairs the cells' Liberty at -40 C with the SRAM
  macros' Liberty at -55 C, the coldest that the kit gives for them.
* Timing of the scan capture cycle with ``test_mode`` at 1, and test
  patterns. Only the functional and shift modes are constrained.
* Spacing, density and halo between the block and your layout. DRC and LVS
  were run on the block alone.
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
     - 142 min in the release 1.3 gate
   * - ``make handoff``
     - writes the views below for both levels into
       ``build/handoff/<level>/``
     - 6 min in the release 1.3 gate
   * - ``make pin-order``
     - writes Forestay-PIM canceller pin order from the routed top
     - seconds

``make handoff`` reads the finished builds of ``make signoff`` and writes
these views of ``forestay_pim`` and of ``pim_branch``. One routed layout of
each level serves both core clock grades, so every view but the SDC is the
same for both:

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
     - one per mode, ``func`` and ``shift``, and per grade:
       ``<level>.func.sdc`` at 8.51 ns (117.5 MHz) and
       ``<level>-122m88.func.sdc`` at 8.138 ns (122.88 MHz). The port
       budgets of each clock count from one register clock pin, which the
       file names: the one nearest the mean clock arrival of that clock's
       registers at the slow corner. Each file sets its core period as a
       plain value and reads without any of the project's scripts or
       environment.

The hand-off also holds the sign-off report of each grade's run
(``<level>_signoff.json`` and ``<level>-122m88_signoff.json``) and, for the
top, the canceller timing page of each grade.

Sources of the figures
----------------------

Every figure from a run in this guide comes from the release 1.3 gate,
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
5576ca2 with the kit's standard-cell Liberty 0.1.4 (Whole sign-off from a
clean clone, Release 1.3 gate). It rebuilt the routed databases of both
levels to the same content as the layout of record, and every sign-off
run passed with the release bars. The keys name its steps.

.. list-table::
   :header-rows: 1

   * - key
     - run
   * - database 1.3
     - the routed databases of both levels that this ``make signoff``
       built (``6_final.odb``, SHA-256 16c74e6a11656cbf for ``pim_branch``
       and 3869e3361df1a63f for ``forestay_pim``), read in OpenROAD
   * - ``pim_branch``, ``forestay_pim``
     - the whole sign-off runs of both levels at 8.51 ns (117.5 MHz) in
       this ``make signoff``, whose figures are recorded in the project's
       table of sign-off figures
   * - ``pim_branch-122m88``, ``forestay_pim-122m88``
     - the whole sign-off runs of both levels at 8.138 ns (122.88 MHz) in
       this ``make signoff``, recorded in the same table
   * - ECO
     - the top's ECO stage in this ``make signoff`` (Top: timing closure
       and sign-off, Clock balance), measured on extracted wires at the
       slow corner
   * - own checks
     - ``make signoff-own``, the last step of this ``make signoff``, with
       flat timing at both periods
