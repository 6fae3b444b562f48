Forestay-PIM plan
=================

Forestay-PIM finds the delay of passive intermodulation (PIM) on each of the
four receive branches of an FDD radio unit. Each branch correlates a
512-sample window of uplink IQ against a third-order reference made from 256
samples of its own downlink, x|x|^2, rotated onto the receive band by a shared
NCO. The correlation is formed by forward transforms of both signals, a
bin-by-bin conjugate multiply and an inverse transform. |c|^2 of the 256
valid lags is summed over a programmed number of blocks, and the largest sum
marks the delay. The top sorts the four branch peaks, refines each to a
fraction of a sample, converts it to distance, and sends the results to the
canceller.

The design is built on IHP SG13G2 with the kit's SRAM macros, closed at a
122.88 MHz core clock and signed off at 117.5 MHz too (Core clock grades).
Each per-branch array is built from two 512x32 single-port macros
(RM_IHPSG13_1P_512x32_c2_bm_bist), because the 512x64 macro is withdrawn.
``make setup`` removes every view of RM_IHPSG13_1P_512x64_c2_bm_bist from the
installed kit, and ``make check-macros`` shows that no netlist binds it.

The block is closed and signed off on the kit's current standard-cell
Liberty, release 0.1.4 (``libs.ref/sg13g2_stdcell/lib`` in the PDK), at the
corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Synthesis, the
repair steps, the partition's timing views, the sign-off command and the
project's own timing checks all read these files by path. The flow
platform's own copy is the older release 0.1.3 and is read by nothing.

This document is the specification. Ports, registers and the behaviour seen
at them are in Forestay-PIM interface. The reference model
(``model/pim_model.py``) implements every formula below bit for bit.

RTL freeze
----------

The RTL of both levels (``rtl/`` and the file lists in ``designs/``) is
frozen as it stands at commit d9f0fd1, the RTL that both levels were routed
from and signed off with. From here on an RTL change needs a reason from a
sign-off report, a design review finding or a failing test, and the reason
is given with the change.

Two changes have been made since, both for setup at the slow corner with
the standard-cell Liberty 0.1.4. The result link's ``res_ready`` fanned out
through about 3.6 ns of buffers and gates to every data register of the
link, the top's worst setup path (+0.089 ns at the slow corner with the
standard-cell Liberty 0.1.3, +0.051 ns in flat timing of the same layout
with 0.1.4). The link now samples ``res_ready`` into one register, as
described under Top ``forestay_pim``. The NCO's quarter-table lookup, from
the angle register through the index fold and the table to the magnitude
register, missed by 0.127 ns in the routed top. The fold now sits ahead of
the register, which holds the quadrant and both table indices, so that each
index bit drives one table. The NCO's latency and outputs are unchanged.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - top
     - ``forestay_pim``
     - 1
   * - partition, hardened
     - ``pim_branch``
     - ``u_branch0`` to ``u_branch3``, north to south

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.51 ns (117.5 MHz) or 8.138 ns (122.88 MHz)
     - streams, partitions, NCO, trigger, combiner, result link, register bank
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - AHB-Lite slave and the ``hclk`` half of the register crossing

In the ``shift`` mode the tester drives both clock ports at 25 MHz,
``test_mode`` is 1 and ``scan_en`` is 1.

Number formats
--------------

Samples are 16-bit two's complement I and Q. ``sat16(x)`` clamps an integer
to -32768..32767. ``>>`` is an arithmetic shift right (floor). Rounding is
always "add half, then shift", so ties round up.

Reference path
~~~~~~~~~~~~~~

For each downlink sample x = (I, Q):

* p = (I*I + Q*Q) >> 16, an unsigned 16-bit value (at most 32768),
* cubic: u_re = sat16((I*p + 2^14) >> 15), u_im = sat16((Q*p + 2^14) >> 15).

The NCO phasor for downlink sample n is (cos, sin) of phase phi(n), where
phi(0) = 0 at reset and phi(n+1) = phi(n) + NCO_FREQ modulo 2^32, with
NCO_FREQ as it stands when the NCO takes sample n. The top 10
bits k of phi select the angle 2*pi*(k + 0.5)/1024. The quarter table holds
q[i] = floor(32767*sin(2*pi*(i + 0.5)/1024) + 0.5) for i from 0 to 255.
With k = 256*quadrant + i:

.. list-table::
   :header-rows: 1

   * - quadrant
     - sin
     - cos
   * - 0
     - q[i]
     - q[255-i]
   * - 1
     - q[255-i]
     - -q[i]
   * - 2
     - -q[i]
     - -q[255-i]
   * - 3
     - -q[255-i]
     - q[i]

The rotated reference is r = u * (cos + j sin):

* r_re = sat16((u_re*cos - u_im*sin + 2^14) >> 15),
* r_im = sat16((u_re*sin + u_im*cos + 2^14) >> 15).

Window and reference for one block: w[n] is uplink sample n of the capture,
n from 0 to 511; r[n] is the rotated reference of downlink sample n for n
from 0 to 255, and 0 for n from 256 to 511.

Transform
~~~~~~~~~

Twiddles: tw[e] = (floor(32767*cos(2*pi*e/512) + 0.5),
-floor(32767*sin(2*pi*e/512) + 0.5)) for e from 0 to 255. The forward
transform uses tw[e], the inverse its conjugate.

A complex product with a twiddle, b*t, is kept at full precision (real and
imaginary parts of b_re*t_re - b_im*t_im and b_re*t_im + b_im*t_re).

Forward transform, 9 passes s = 0..8, constant geometry (decimation in
frequency). Pass s reads positions j and j+256 for j = 0..255 and writes
positions 2j and 2j+1 of the other array, with e = (j >> s) << s:

* y[2j]   = sat16((a + b + 1) >> 1),
* y[2j+1] = sat16(((a - b)*tw[e] + 2^15) >> 16),

for each of the window and the reference. The output at position p holds bin
bitrev9(p) scaled by 1/512.

Conjugate multiply, for each position p: P[p] = W[p] * conj(R[p]), scaled
by the programmed shift S (CORR_SHIFT, 0 to 15) with h = 2^(S-1), or 0 for
S = 0:

* P_re = sat16((W_re*R_re + W_im*R_im + h) >> S),
* P_im = sat16((W_im*R_re - W_re*R_im + h) >> S).

S sets the gain of the correlation. The forward transforms halve at every
pass so that a full-scale tone cannot overflow, which leaves noise-like
signals small; a low S restores their level, and saturation bounds the
error when a strong tone meets a low S.

Inverse transform, 9 passes s = 0..8, constant geometry (decimation in
time). Pass s reads positions 2j and 2j+1 for j = 0..255 and writes positions
j and j+256, with e = (j >> (8 - s)) << (8 - s) and t = conj(tw[e]):

* y[j]     = sat16((a*2^15 + b*t + 2^15) >> 16),
* y[j+256] = sat16((a*2^15 - b*t + 2^15) >> 16).

The input is in bit-reversed order, so the output at position p is the
correlation c[p] = 2^-(18+S) * sum over n of w[n + p] * conj(r[n]), taken
circularly, with the rounding and saturation above. The three transforms
halve 27 times in all, and the inverse's sum over 512 bins gives back 2^9. Lags 0 to 255 do not wrap, because
r[n] = 0 for n of 256 and more.

Accumulation and peak
~~~~~~~~~~~~~~~~~~~~~

For lag p from 0 to 255, m = c_re^2 + c_im^2 (at most 2^31). With K blocks
per search and g = ceil(log2 K) (0 for K = 1), block k of the search updates

* A[p] = m >> g for k = 0,
* A[p] = min(A[p] + (m >> g), 2^32 - 1) for k > 0.

Each term is at most 2^31 and at most 2^g terms are added, so the sum
cannot reach the saturation value; the clamp stays as a guard.

After the last block the peak is the lag with the largest A, the lowest lag
among equals. Its record carries A at the peak and at both neighbours, with 0
for a missing neighbour, and the edge flag for lag 0 or 255.

Interpolation and distance
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a record with peak y0 at lag L and neighbours ym (below) and yp (above),
as signed 34-bit values:

* num = yp - ym, den = 2*(2*y0 - ym - yp),
* if the edge flag is set, or den <= 0: fraction f = 0 and no_fraction = 1,
* else f = clamp(sign(num) * floor((2*|num|*256 + den) / (2*den)), -128, 128),
  which is round(num*256/den) with halves away from zero, computed by a
  serial divider on |num|*256 and den.

Because the lowest lag wins among equal sums, ym < y0 and yp <= y0 away from
the edges, so den > 0 and f lies in -128..128 for records that a partition
sends. The guards for den <= 0 and the clamp cover records that the
partition cannot produce.

delay = 256*L + f, 16 bits unsigned (an edge peak has f = 0, so the delay is
never negative).

distance = ((((delay * VF) >> 16) * 62457) + 2^15) >> 16 centimetres, where
62457 is c/(2 * 61.44 MHz) = 243.97 cm per sample in units of 1/256. The
factor of 2 turns the round trip into the one-way distance to the PIM
source.

Ranking: the four records are sorted by y0, larger first, the lower branch
number first among equals.

Partition ``pim_branch``
------------------------

The partition works one block at a time. A block captures the window and the
reference into array A, runs the transforms by ping-pong between arrays A and
B, and adds |c|^2 into the accumulator. The transform engine does one
radix-2 butterfly per cycle, which is also the most that an array built from
two 512x32 macros can feed: it moves one 64-bit word per cycle.

Array words
~~~~~~~~~~~

An array word has two halves, each one complex value (I in bits 15:0, Q in
bits 31:16). Half 0 is the first 512x32 macro, half 1 the second.

.. list-table::
   :header-rows: 1

   * - phase
     - array read
     - array written
     - word layout
   * - capture
     - 
     - A
     - word n: half 0 w[n], half 1 r[n]
   * - forward pass s
     - A if s even, else B
     - the other
     - word p: half 0 window position p, half 1 reference position p
   * - conjugate multiply
     - B (after 9 passes)
     - A
     - reads words 2m and 2m+1, writes word m: half 0 P[2m], half 1 P[2m+1]
   * - inverse pass s
     - A if s even, else B
     - the other
     - word m: half 0 position 2m, half 1 position 2m+1
   * - accumulate
     - B (after 9 passes)
     - accumulator
     - word m gives lags 2m and 2m+1, m = 0..127

During capture the halves have separate write addresses, because the
reference reaches the array later than the window through its cubic and
rotation stages. During the passes both halves share the address.

A forward pass reads word j and then word j+256 on consecutive cycles, forms
the window butterfly and the reference butterfly from them, and writes words
2j and 2j+1. It takes 512 cycles. An inverse pass reads word j (positions
2j, 2j+1) and word j+1, forms two butterflies, and writes word j/2 and word
j/2+128, so it takes 256 cycles. Reads and writes go to different arrays, so
each single-port macro sees one access a cycle.

Block schedule
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - capture, 512 uplink samples at 117.5/61.44 cycles a sample
     - 979
   * - forward transforms, 9 passes of 512
     - 4,608
   * - conjugate multiply, 512 reads
     - 512
   * - inverse transform, 9 passes of 256
     - 2,304
   * - accumulate, 256 lags, one read and one write each
     - 512
   * - pipeline drain, 20 passes of at most 8
     - 160
   * - total
     - about 9,075, against a bound of 9,500

The first block of a search writes the accumulator without reading it.

Only the capture follows the sample rate. On the 122.88 MHz clock of the
faster grade it takes 1,024 cycles, two a sample, so a block takes about
9,120 cycles against the same bound of 9,500. The testbench measures 9,056
cycles at 117.5 MHz and 9,100 at 122.88 MHz (run record Benches at both
core clocks).

Pass-through and stream alignment
---------------------------------

The uplink pass-through is registered inside the partition only, so the
latency (3 cycles) is equal on all branches by construction.

The NCO steps on ``dl0_valid`` and its phasor for downlink sample n reaches
every partition's ``nco_*`` pins L = 4 cycles after that sample's valid at
the top pin. Each partition delays its downlink by the matching number of
stages, so that the phasor of sample n meets the cubic of sample n at the
rotator. A partition pulses ``sts_align_err`` when ``ul_valid`` and
``dl_valid`` differ, or when its delayed ``dl_valid`` differs from
``nco_valid`` at the rotator.

Top ``forestay_pim``
--------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``pim_ahb_slave``
     - 32-bit AHB-Lite slave in ``hclk``, ERROR while the core is in reset
   * - ``pim_reg_cdc``
     - four-phase request and acknowledge between ``hclk`` and ``clk`` for
       each register access
   * - ``pim_regs``
     - register bank in ``clk``, with the result snapshot
   * - ``pim_nco``
     - 32-bit phase accumulator stepped once a downlink sample, quarter-wave
       table, cos and sin to every partition
   * - ``pim_trigger``
     - frame-aligned capture trigger and search sequencing
   * - ``pim_combiner``
     - collects the four peak records and ranks them
   * - ``pim_interp``
     - parabolic interpolation with a serial divider
   * - ``pim_distance``
     - delay to distance through the velocity factor
   * - ``pim_result_link``
     - valid/ready link to the canceller, one set at a time
   * - ``pim_reset_sync``, ``pim_sync``, ``pim_clock_gate``
     - reset synchronizer, two-flop synchronizer and kit clock gate

The NCO and trigger step on branch 0's downlink valid, taken from the
``dl0_valid`` pin beside partition 0. Every ``ctl_*`` and ``nco_*`` signal is
registered in the top band and again at the partition's pins, and every
``sts_*`` and ``pk_*`` signal at both ends too, because the route to
``u_branch3`` is about 3.8 mm long.

The result link samples ``res_ready`` into a single register, so the pin
loads one flop and its 3.8 ns input budget leaves the rest of the cycle to
that flop alone. The link holds up to five beats. Its outputs show the head
beat, or the one behind it when the sampled ready says that the head was
taken at the last edge, and the beats move up one cycle later. This keeps
one beat a cycle and adds no cycle to ``T_RESULT``. A set that completes
while the last beat of the previous set is shown is loaded behind that beat
and kept only if the beat was taken at the same edge, which is the rule in
Forestay-PIM interface, Results.

Core clock grades
-----------------

One layout of each level serves two core clock grades: 117.5 MHz (8.51 ns)
and 122.88 MHz (8.138 ns), twice the 61.44 Msps sample rate, where each
branch's valid comes every second cycle. Both levels are closed at 8.138 ns
and signed off at both clocks. The uncertainty (0.26 ns setup, 0.05 ns
hold), the 5% derates and the port budgets, which are given in ns, are the
same at both, so setup met at 8.138 ns is met at 8.51 ns, and hold and the
25 MHz ``shift`` mode do not depend on the core period.

The core period is the flow's one variable, ``CORE_PERIOD_NS`` (8.138 by
default). The SDC of both modes reads it, and every bound that follows the
core period follows it: the ``rst_n`` bound and both directions of the
register crossing. Each sign-off run takes its grade from its configuration's
variables:

.. list-table::
   :header-rows: 1

   * - runs
     - core clock
     - design descriptions
     - bench pattern
   * - ``pim_branch``, ``forestay_pim``
     - 8.51 ns
     - ``designs/``
     - 117.5 MHz
   * - ``pim_branch-122m88``, ``forestay_pim-122m88``
     - 8.138 ns
     - ``designs/122m88/``, written from ``designs/`` by
       ``make grade-designs``
     - 122.88 MHz

Each top run names the partition run of its own grade under ``[[macro]]
report``, so that its levels check never reads the other grade's run of the
same GDS. The project's own target for the layout is +0.08 ns of setup at
the slow corner at 8.138 ns (1% of the period) at both levels, and hold no
worse than +0.025 ns at every corner. Nothing in the RTL, the latencies or
the floorplan differs between the grades.

Clocks and resets
-----------------

``clk`` enters on the east edge at mid-height. Its tree runs along the east
channel to each partition's clock pin and into the top band. The top
balances its own flops against the insertion delay that each partition's
timing view gives. The tree builder balances them on placement estimates,
which put the top's own tree about 0.65 ns slower at the slow corner than
its extracted wires do. The routed design's ECO therefore measures both
means on extracted wires and puts delay cells ahead of the top's register
tree until the two lie within a few tens of picoseconds. Flat timing then
counts port budgets from the same point as the top's sign-off does. The
kit's fanout limit of 8 binds every tree.

Clock gates (``pim_clock_gate``, an sg13g2_slgcp_1 with its test enable on
``scan_en``) stop the transform engine, the reference pipeline and the
accumulator logic while a partition waits for a trigger. The stream
registers and the pass-through are never gated.

The core domain has one reset synchronizer in the top, bypassed when
``test_mode`` is 1, and the partitions receive the synchronized reset. The
AHB fabric releases ``hresetn`` synchronously to ``hclk``, so the slave and
the ``hclk`` half of the register crossing use it directly, timed against
the 10 ns input budget. The reset rules seen at the ports, with each reset's
minimum length, are in Forestay-PIM interface, Resets.

The minimum ``rst_n`` length of 5 ``hclk`` periods is derived from the
core-in-reset flag. Its asynchronous first stage and two synchronizing
stages need up to 3 ``hclk`` edges before the slave sees the reset, and the
flag must be seen before ``rst_n`` rises so that an access in flight ends
with ERROR. Two more periods cover the clear path's own stages, so the flag
is never released before it was seen. The core's own pipelines need only
the asynchronous assertion, and 100 ns is 11 ``clk`` periods. ``hresetn``
needs 2 ``hclk`` periods, one to reach the slave's flops and one to drop the
request; the four-phase handshake then waits for the old acknowledge to
fall before the next request.

Scan
----

Scan is full: every flop of the logic in both domains is on a chain, and no
chain mixes domains. The spare flops (Spare cells) are on no chain. Each
partition has four chains, declared as ports in its RTL. The top has three
chains for its ``clk`` flops and one for its ``hclk`` flops. Every chain
reaches a top scan port. In the ``shift`` mode ``test_mode`` is 1, which
releases the core reset synchronizer and enables every clock gate through
its test input while ``scan_en`` is 1.

Floorplan
---------

The block is 1,450.56 um wide and 4,751.46 um tall, 3.3 times as tall as
it is wide. The top's own logic is a band of 116 rows, 438.48 um tall, along
the north edge, under the AHB pins, with ``frame_sync`` at its west end and the result
link at its east end. The four partitions are stacked below it,
``u_branch0`` at the north, 7.56 um apart. A vertical channel 89.28 um wide
between the partitions' east edges and the block's east edge carries the
NCO bus, control, peak records, reset, scan and the clock trunk, with rows
for repeaters. Stream and pass-through wires cross the edge margins straight
to the partition pins at the same height.

The channel was planned at about 70 um. There, global routing overflowed
5,272 times where the 200-odd channel nets beside ``u_branch0`` spilled over
the partition, and at 89.28 um it overflows none. The block is taller than
the 4,250 um first planned because the partition is 1,065.96 um tall (see
below) and the band is 88 um taller than the 350 um first planned. The
band's fence holds the top's cells at 53% once they are routed: about
310,000 um² with scan flops, repair buffers, the clock tree and antenna
diodes, against 231,000 um² from synthesis. A band of 93 rows (343.98 um)
held them at 69%, and detailed routing there took the NCO table's nets to
twice their placed length, which missed setup by 2.77 ns.

A partition is sized at 53% utilization from the cell area of the first
synthesis (cells and macros over the core). The width is set by the north
macro row, three macros of 416.64 um (1,249.92 um), plus six gaps of
15.36 um between macros, from macro to core and from core to die, which
gives 1,342.08 um. The height follows from the area. The first synthesis
gave 350,711 um² of cells after buffer removal and scan replacement, and
368,370 um² of macros, so the core is 1,311.36 x 1,035.72 um and the
partition 1,342.08 x 1,065.96 um, 116 um taller than the 950 um of the
first estimate (design review R6). Its five macros sit in two rows, each
macro's pin edge facing the logic band in the middle.

.. code-block:: text

   north   [ A half 0 ][ A half 1 ][ accumulator ]   R0, pins south
   west    ul_*, dl_*  ->  logic band  ->  pt_*, nco_*, ctl_*, pk_*, scan   east
   south   [ B half 0 ][ B half 1 ]   logic           MX, pins north

The macros block Metal1 to Metal4 over their whole area, so only Metal5
crosses them, and nothing of the streams is routed over them. The capture
writes array A from the west, the engine sits in the middle between the two
arrays, and the accumulator and peak logic sit at the east end near the
peak-record pins. Each array's read-data registers sit within about 30 um
of its macro pins.

Partitions route signals on Metal1 to Metal5 and have their grid on Metal5
and TopMetal1, with supply pins on TopMetal1. The macros' VDD!, VDDARRAY!
and VSS! pins run on Metal4 and are crossed by Metal5 stripes in a macro
grid. The top routes signals up to TopMetal1 and carries the chip's power on
TopMetal2, joined to the partitions' TopMetal1 pins. The static IR-drop
limit of 3% per rail is shared as 2% in a partition and 1% in the top. Wide
TopMetal2 straps keep 5 um apart where they run side by side for over
50 um.

Timing budgets
--------------

The 512x32 macro's clock-to-output is 6.45 ns at the slow corner. With the
5% derate, 0.26 ns uncertainty and the register's setup, the read path needs
about 7.2 ns of the 8.138 ns period, so the read-data register sits at the
macro pins and the butterfly's multiplies follow in the next stage. The
macros' input hold times are larger at the slow corner than at the fast one
(about 0.85 ns against 0.34 ns at A_ADDR and A_DIN), and delay cells slow
down only about two times between the corners, so hold repair runs with both
corners and the slow corner sets about 0.7 ns of padding at each macro
input, beside the macro pins. A_BM is tied high, since a width-split array
never writes part of a word.

Spare cells
-----------

From release 1.3 on, both levels carry groups of spare cells, so that a
later change of function can be made in the metal and via layers while the
base layers stay as taped out. A group holds the cells of one small change,
such as a register with its enable and next-state logic, a read-data bit or
a compare bit. Every group contains the same cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area of one cell (um²)
     - area (um²)
   * - ``sg13g2_sdfrbp_1``, the design's scan flop with reset
     - 2
     - 68.9472
     - 137.8944
   * - ``sg13g2_nand2_1``
     - 4
     - 7.2576
     - 29.0304
   * - ``sg13g2_nor2_1``
     - 4
     - 7.2576
     - 29.0304
   * - ``sg13g2_inv_2``
     - 2
     - 7.2576
     - 14.5152
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 2 each
     - 9.0720
     - 36.2880
   * - ``sg13g2_xor2_1``
     - 2
     - 14.5152
     - 29.0304
   * - ``sg13g2_mux2_1``
     - 2
     - 18.1440
     - 36.2880
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_2``
     - 2 each
     - 9.0720
     - 54.4320
   * - ``sg13g2_xnor2_1``
     - 1
     - 14.5152
     - 14.5152
   * - ``sg13g2_tielo``
     - 8
     - 7.2576
     - 58.0608
   * - ``sg13g2_tiehi``
     - 1
     - 7.2576
     - 7.2576
   * - group
     - 36
     - 
     - 446.3424

The areas are those of the kit's standard-cell Liberty.

Connection and clocks
~~~~~~~~~~~~~~~~~~~~~

A spare is named by its group, its copy within the group (from 0) and its
cell, as ``spare_g<group>_<copy>_<cell>``. For example
``spare_g3_1_nand2_1`` is the second NAND2 of group 3. Every gate input is
tied low, and a flop's D, SCD and SCE are tied low and its RESET_B high.
That is 58 inputs low and 2 high. The kit's Liberty limits every net to a
fanout of 8, tie nets included, so the group has one tie cell for each eight
inputs, eight ``sg13g2_tielo`` and one ``sg13g2_tiehi``. Each tie cell
drives a net named after it, ``spare_g3_low_0`` for ``spare_g3_0_tielo`` and
``spare_g3_high_0`` for ``spare_g3_0_tiehi``. No spare input is tied
straight to a rail, and every spare output is left unconnected.

The spare flops are sinks of their clock's tree, so a register added later
in metal is already balanced and neither tree has to change. They are
clocked by ``clk``, except in the two groups of the top band that lie
nearest the centre of the AHB slave's placed cells (``u_ahb_slave``). Those
two groups are clocked by ``hclk``, so that a change in the slave or in the
``hclk`` half of the register crossing finds flops in its own domain and
adds no crossing. In the current layout they are ``g8`` and ``g9``, the
middle two groups of the band's north row, under the AHB pins.

The top's channel groups have no flops, and so have 32 cells: the 25 gates
and seven ``sg13g2_tielo``, about 294 um². The channel's rows run 4.3 mm
south of the band, and with flops there the tree of the band's ``clk``
registers had to reach them as well. In that build its depth grew from 9 to
21 buffers and its latency at the band's registers from 2.6 to 3.2 ns to 4.3
to 9.3 ns, with setup at -3.8 ns after the tree (run record Builds with
spare cells). The channel holds only repeaters of the wires between the band
and the partitions, so a register that a change needs is taken from a band
or partition group, where those wires lead.

The gates, the ties and the tie nets are ``dont_touch``, so that no repair
sizes, buffers or removes them. The flops are not, because the tree builder
stops on a ``dont_touch`` sink (ODB-0370), and the repair must leave them
at their size. The spare flops are on no scan chain, since their outputs
drive nothing. Every scan script and check of the flow leaves out the
``spare_*`` instances by name and counts them separately. The chains
therefore hold the logic's flops alone, in the same lengths as in release
1.2.

Spread
~~~~~~

Every standard cell of a logic region must lie within 250 um (Manhattan) of
a group's centre. A new wire from a spare gate is then at most about 250 um
long on Metal2 to Metal4, the longest wire that the slack of the register
bank's paths absorbs. The grids are laid out to 240 um, so that legalization
can move a group's centre by up to 10 um.

Each region is found in the database by its rows and takes an even grid of
columns by rows over its box. The farthest point of such a box lies half a
pitch from the nearest centre in both directions, so a grid reaches half the
column pitch plus half the row pitch. A narrow region of width w and length
L takes one column of n groups, the fewest that keep the rows' edges within
reach, n = ceil(L / (2 (240 - w/2))).

.. list-table::
   :header-rows: 1

   * - level
     - region
     - box (um)
     - groups
     - pitch (um)
     - reach (um)
   * - ``pim_branch``
     - band, full-width rows from y 238.14 to 827.82 um, with the rows
       beside the accumulator (x 894.72 to 1,326.72 um) up to y 899.64 um
     - 1,311.36 x 661.50
     - 6 x 3, ``g0`` to ``g17``
     - 218.56 x 220.50
     - 219.5
   * - ``pim_branch``
     - south-east corner, rows from x 894.72 to 1,326.72 um and y 15.12 to
       238.14 um
     - 432.00 x 223.02
     - 2 x 1, ``g18`` and ``g19``
     - 216.00 x 223.02
     - 219.5
   * - ``forestay_pim``
     - band, full-width rows from y 4,309.20 to 4,747.68 um
     - 1,440.96 x 438.48
     - 6 x 2, ``g0`` to ``g11``
     - 240.16 x 219.24
     - 229.7
   * - ``forestay_pim``
     - east channel, rows from x 1,363.20 to 1,445.76 um and y 15.12 to
       4,309.20 um
     - 82.56 x 4,294.08
     - 1 x 11, ``g12`` to ``g22``
     - 82.56 x 390.37
     - 236.5

Groups are numbered west to east along each grid row, from the south row to
the north row, and a level's band is numbered first. The accumulator
(256x32) is shorter than the arrays, so the band's rows continue north
beside it in the partition's east third, and the band's grid spans those
rows too. The channel takes ceil(4,294.08 / (2 x (240 - 41.28))) = 11
groups.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare area (um²)
     - share of the level's cell area at release 1.2's sign-off
     - added clock sinks
   * - ``pim_branch``, each copy
     - 20
     - 8,926.85
     - 2.1% of 416,425 um²
     - 40 on ``clk``
   * - ``forestay_pim``
     - 23, of which 11 without flops
     - 8,589.37
     - 2.5% of 344,395 um²
     - 20 on ``clk``, 4 on ``hclk``

The four partition copies are placed from one master, so each carries the
same 20 groups. In the partition the spares add 0.66 points to the
utilization after its start (8,926.85 um² over the 1,358,201 um² core). The
block gains 184 clock sinks in all. The partition's power at the workload
rose 4.7%, mostly in the clock tree's new branches to the spread spare flops
(run record Builds with spare cells).

The top's west margin (rows from x 4.80 to 17.28 um) and south margin (rows
from y 3.78 to 15.12 um) get no group. They hold only the stream and scan
port buffers and their antenna diodes, and the west margin's rows are 12.48
um wide, narrower than a spare flop (18.24 um). A change to a port's logic
is made where the port's signal is used, in the top band or in a partition,
so the spread check leaves both margins out by region, with that reason.

Changes from the spare-cell plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group, two grids and the top's channel groups differ from Forestay-PIM
spare cells (Spare group, Spread). The channel groups have no flops, for the
reason given above. The grid changes come from measuring the planned grids against the
placed cells of release 1.2's routed databases (the release gate's build of
commit 8a7d7df, the same databases as the build of record), and both keep
the 250 um rule.

The planned group has one tie cell of each kind, so its low net would carry
58 loads. The kit's Liberty sets a fanout limit of 8 on every pin that gives
none of its own, the tie cells among them, and the sign-off command's
electrical check holds IHP nets to it, so the group takes eight
``sg13g2_tielo`` and one ``sg13g2_tiehi``. It has 36 cells and 446 um² in
place of 29 and 396 um². This follows from the limit as the sign-off
command's help states it, and was not first seen failing in a run.

The spare-cell plan laid the partition's 6 x 3 grid over the band alone,
from y 236.70 to 829.08 um. That grid leaves a tie cell at (1,108.8, 894.0)
um, in the rows beside the accumulator, 272.3 um from every group. The
band's grid is therefore stretched north over those rows to y 899.64 um, and
the partition keeps its 20 groups.

The spare-cell plan put 9 groups in the top's channel at a pitch of about
480 um. That pitch keeps the channel's centre line within 240 um of a group,
but leaves out the channel's half width of 41.28 um. The top therefore has
11 channel groups and 23 groups in all, in place of 21:

.. list-table::
   :header-rows: 1

   * - channel groups
     - pitch (um)
     - reach of the grid (um)
     - farthest logic cell of release 1.2's routed top (um)
   * - 9, as planned
     - 477.12
     - 279.8
     - 276.3, a buffer at (1,366.08, 1,445.85)
   * - 10
     - 429.41
     - 256.0
     - 246.6
   * - 11
     - 390.37
     - 236.5
     - 234.4

Flow
~~~~

The groups are created in the flow's hook before detailed placement
(``PRE_DETAIL_PLACE_TCL``), after global placement and after the scan chains
are stitched. The start utilization (53% within one point) and the chains
are therefore the logic's alone, and the placement check in CI, which runs
on the globally placed partition, sees no spare. Spare flops made in the
global placement hook would fail that check as scan flops on no chain, and
spare flops made before stitching would be stitched with SCE tied low and
break their chains.

A group's cells are laid out in three rows around its centre, and detailed
placement then legalizes them together with their neighbours. At the top the
hook first releases the band's fence. The clock tree then takes the spare
flops as sinks.

Base layers and checks
~~~~~~~~~~~~~~~~~~~~~~

The base layers are every layer below Metal1, together with the cells' own
shapes, the fill and the decaps. A later change keeps them as taped out and
edits only the wiring on Metal1 and above and the vias. Its sign-off
configuration holds it to this with a ``[frozen]`` table that keeps
``base_layers`` (Forestay-PIM integration notes, Changes in metal).

``make check-spares`` reads the routed database of each level and reports,
for every group, its cells by type, place and clock. It is part of
``make signoff-own``, and it fails on any of the following:

* a missing spare cell,
* a spare input on a net other than its group's tie nets,
* a spare output with a load,
* a spare in a scan chain,
* a spare flop off the tree of its clock,
* a standard cell of a logic region more than 250 um from every group.
