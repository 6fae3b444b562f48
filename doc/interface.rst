Forestay-PIM interface
======================

This document gives everything that is seen at the ports and registers of
Forestay-PIM, at both levels, in enough detail to verify the block from it.
The plan (Forestay-PIM plan) gives the internal pipeline, the number formats
and the block schedule.

All ports of the `clk` domain are sampled and launched on the rising edge of
`clk`. A "cycle" is one period of `clk` unless `hclk` is named.

Top level, ``forestay_pim``
---------------------------

Ports
~~~~~

For each branch ``b`` from 0 to 3:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``ul<b>_i``, ``ul<b>_q``
     - in
     - 16
     - ``clk``
     - uplink sample, two's complement
   * - ``ul<b>_valid``
     - in
     - 1
     - ``clk``
     - uplink sample valid
   * - ``dl<b>_i``, ``dl<b>_q``
     - in
     - 16
     - ``clk``
     - downlink sample, two's complement
   * - ``dl<b>_valid``
     - in
     - 1
     - ``clk``
     - downlink sample valid
   * - ``pt<b>_i``, ``pt<b>_q``, ``pt<b>_valid``
     - out
     - 16, 16, 1
     - ``clk``
     - uplink pass-through, ``ul<b>_*`` delayed by exactly 3 cycles
   * - ``frame_sync``
     - in
     - 1
     - ``clk``
     - radio frame start, a pulse of one cycle
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - result link handshake
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result beat
   * - ``hclk``
     - in
     - 1
     - 
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 117.5 or 122.88 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted and released asynchronously
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20, 20
     - 
     - scan chains, used in the ``shift`` mode only

Chains 0 to 15 belong to the partitions (chain ``4b + k`` is chain ``k`` of
``u_branch<b>``). Chains 16 to 18 hold the top's ``clk`` flops and chain 19
holds the ``hclk`` flops. In functional operation ``scan_out`` carries no
information.

Streams and pass-through
~~~~~~~~~~~~~~~~~~~~~~~~

The decimation chain asserts all eight stream valids in the same cycles. At
61.44 Msps on a 117.5 MHz clock this is about 11 valids in 21 cycles, mostly
two cycles apart and never two in a row more than once between gaps. On a
122.88 MHz clock (8.138 ns), the faster grade at which the testbenches also
run, a valid comes in every second cycle. Sample data is sampled only in
cycles where its valid is high.

``pt<b>_i``, ``pt<b>_q`` and ``pt<b>_valid`` repeat ``ul<b>_i``, ``ul<b>_q`` and
``ul<b>_valid`` exactly 3 cycles later, in every cycle, valid or not, on all
four branches alike. While the core is in reset ``pt<b>_valid`` is 0.

Capture trigger
~~~~~~~~~~~~~~~

A block starts at a capture trigger. ``frame_sync`` arms the trigger. With an
offset of 0 it fires on the cycle after ``frame_sync`` is sampled. With an
offset, it counts the cycles with ``dl0_valid`` high after the
``frame_sync`` cycle, and fires on the cycle after the ``TRIG_OFFSET``-th of
them is sampled, so that ``ctl_trigger`` follows that sample by ``T_TRIG``.
A count keeps the offset that it started with, and START or STOP ends it.
In back-to-back mode the trigger also fires, without ``frame_sync``, as soon
as every partition has finished the previous block (see CTRL).

The trigger fires only when no partition is busy. A ``frame_sync`` that
arrives while a partition is busy, or while the trigger is still counting
an offset, is ignored. A ``frame_sync`` is ignored from the cycle after the
trigger fires to cycle A of the block. In the 16 cycles after cycle A it may
be taken or ignored.

Each partition starts its captures on the first cycle after the trigger in
which it sees both ``ul_valid`` and ``dl_valid`` high. The window holds 512
uplink samples and the reference 256 downlink samples, both starting at that
sample.

Results
~~~~~~~

At the end of each search the top sends one result set on the result link:
four beats, one per branch, in rank order (rank 0 has the largest peak
power; equal powers are ranked by lower branch number first). A beat is
transferred in a cycle in which ``res_valid`` and ``res_ready`` are both high.
``res_valid`` stays high and ``res_data`` stays unchanged until the beat is
taken. Beats of one set follow each other as fast as ``res_ready`` allows.
``res_ready`` is sampled by one register at the pin, and no path runs from
``res_ready`` to ``res_valid`` or ``res_data`` within a cycle, so the
canceller may drive ``res_ready`` from a register or from logic, with the
input delay given in the timing budgets.

.. list-table:: ``res_data`` beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - rank
     - 0 to 3
   * - 3:2
     - branch
     - 0 to 3
   * - 4
     - align_error
     - the branch flagged an alignment error from the start of the search to
       cycle A + 1 of its last block, waits included
   * - 5
     - edge
     - the peak lies at lag 0 or lag 255, so a neighbour is missing
   * - 6
     - no_fraction
     - the fraction was forced to 0 (edge peak, or a denominator of zero or
       less)
   * - 7
     - last
     - 1 on the rank 3 beat
   * - 31:8
     - power
     - bits 31:8 of the peak's accumulated power
   * - 47:32
     - delay
     - delay in 1/256 of a sample, unsigned (lag x 256 + fraction)
   * - 63:48
     - distance
     - one-way distance in centimetres, unsigned

A core reset while a set is partly sent drops the rest of the set; the first
beat after the reset is the rank 0 beat of a new set. A search that
completes while the previous set is still not fully sent drops its own set
from the link and increments ``DROPPED``. The result registers and SEARCHES
still take it. A search completes in the cycle before its rank 0 beat would
show on an empty link, ``T_RESULT`` - 1 cycles after cycle A (see Latencies
seen at the ports). A search that completes in the cycle in which the last
beat of the previous set is taken keeps its set, and its rank 0 beat follows
in the next cycle. If that last beat is not taken in that cycle, the new set
is dropped, and ``DROPPED`` counts it one cycle later than a set dropped in
any other cycle. While the core is in reset ``res_valid`` is 0 and
``res_ready`` is ignored.

Latencies seen at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - value
     - from, to
   * - pass-through
     - 3 cycles
     - ``ul<b>_*`` at the pin to ``pt<b>_*`` at the pin
   * - NCO path ``L``
     - 4 cycles
     - ``dl0_valid`` sampled at the top pin to the phasor of that sample
       at every partition's ``nco_*`` pins
   * - ``T_TRIG``
     - 2 cycles
     - ``frame_sync`` high at the top pin in cycle t0 (offset 0) to
       ``ctl_trigger`` high at the partition pins in cycle t0 + 2; with an
       offset, t0 is the cycle of the last counted ``dl0_valid`` sample
   * - capture start
     - 
     - the first sample whose valid is high at the top pins in cycle
       t0 + 3 or later
   * - block time
     - at most 9,500 cycles
     - ``ctl_trigger`` at the partition pins in cycle T to the cycle A at
       whose end the last accumulator write of the block is performed
   * - ``T_RESULT``
     - 74 cycles
     - cycle A of the last block of a search (slowest branch) to the first
       cycle with ``res_valid`` high, with the link empty and ``res_ready``
       high

A testbench measures the block time at the ports as the number of cycles
from ``frame_sync`` to ``res_valid`` of a one-block search, less ``T_TRIG``
and ``T_RESULT``.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave takes 32-bit transfers (``hsize`` = 2) at word-aligned addresses.
Every transfer is answered after wait states, because each register access
crosses to the ``clk`` domain and back. A transfer answered with ERROR has no
effect. The slave answers ERROR for:

* a transfer whose ``hsize`` is not 2, or whose address is not a multiple of 4,
* an address that no register decodes,
* any transfer whose data phase overlaps a core reset (see Resets).

IDLE and BUSY transfers get a zero-wait OKAY. ERROR is the AHB two-cycle
response (``hreadyout`` low with ``hresp`` high, then both high).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50494D31
     - fixed identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] START, write 1 to start a search, reads 0; [1] STOP, write 1 to
       stop, reads 0; [5:4] TRIG_MODE, taken only with START: 0 single, 1
       every frame, 2 back to back, 3 reserved (acts as 0)
   * - 0x008
     - BLOCKS
     - RW
     - 1
     - [7:0] blocks per search, 1 to 255; a write of 0 stores 1
   * - 0x00C
     - TRIG_OFFSET
     - RW
     - 0
     - [15:0] downlink samples from ``frame_sync`` to the capture trigger
   * - 0x010
     - NCO_FREQ
     - RW
     - 0
     - [31:0] NCO phase step per downlink sample, in 1/2^32 of a turn
   * - 0x014
     - VF
     - RW
     - 0xD99A
     - [15:0] cable velocity factor, unsigned, in 1/65536 (reset 0.85)
   * - 0x018
     - STATUS
     - RO, W1C
     - 0
     - [0] RUNNING; [7:4] BUSY per branch; [11:8] ALIGN_ERR per branch,
       sticky, write 1 to clear; [12] RESULT_VALID, a result set has been
       stored since reset
   * - 0x01C
     - DROPPED
     - RO, clear on write
     - 0
     - [15:0] result sets dropped on the link, saturating
   * - 0x020
     - SEARCHES
     - RO
     - 0
     - [15:0] searches completed, wrapping
   * - 0x024
     - CORR_SHIFT
     - RW
     - 8
     - [3:0] right shift S of the conjugate multiply (see plan)
   * - 0x040 + 16 r
     - RES<r>_POWER
     - RO
     - 0
     - [31:0] accumulated peak power of rank r
   * - 0x044 + 16 r
     - RES<r>_DELAY
     - RO
     - 0
     - [15:0] delay in 1/256 sample; [17:16] branch; [18] edge;
       [19] no_fraction; [20] align_error
   * - 0x048 + 16 r
     - RES<r>_DIST
     - RO
     - 0
     - [15:0] distance in centimetres
   * - 0x04C + 16 r
     - RES<r>_SEQ
     - RO
     - 0
     - [15:0] SEARCHES including the search that gave this set (1 for the
       first)

Writes to RO registers and to reserved bits have no effect, and reserved
bits read 0.

Search control. A write of START (with the new TRIG_MODE in the same write)
clears the partitions' block counters and arms the trigger. A search starts
when START acts or, if a block is still running then, when that block ends.
A repeated search starts when the last block of the one before it ends. In
single mode (0) the search's blocks start at consecutive frame triggers, and
the trigger disarms after the last block's capture. In every-frame mode (1)
searches repeat, each block at a frame trigger. In back-to-back mode (2) the
first block starts at a frame trigger and every later block starts as soon
as all four partitions have finished the previous block and sent any peak
record, so searches repeat without pause. STOP disarms the trigger at once;
a block already capturing finishes, and its search is abandoned. From cycle
A of a search's last block until its set completes, a START or STOP either
abandons the search or lets its set complete. RUNNING is 1 while the trigger
is armed or any partition is busy. START while running restarts the search
from block 0.

Result snapshot. The result registers (0x040 to 0x07F) read a snapshot. A
read of RES0_POWER (0x040) copies the latest complete result set into the
snapshot before returning it; reads of the other result registers return the
snapshot unchanged. All words read after one read of 0x040 therefore come
from one search, which RES<r>_SEQ identifies. Before the first read of
0x040, the snapshot holds zeros.

Requests that meet:

* A result set that completes in the same cycle as a read of 0x040 is not in
  the snapshot; the snapshot takes the set that was complete one cycle
  before.
* A write of STOP and START in one write acts as START.
* A ``frame_sync`` during a START write may be taken or ignored.
* A clear of DROPPED in the same cycle as a drop leaves 1.
* A W1C write to ALIGN_ERR in the same cycle as a new alignment error of
  that branch leaves the bit set.
* A write to BLOCKS, TRIG_OFFSET, NCO_FREQ or VF while running takes effect
  at once, but a trigger count keeps the offset that it started with. A set
  that is being converted may take the new VF on some of its beats only.
  BLOCKS and CORR_SHIFT are taken by the partitions at the start of each
  search, so a change during a search applies from the next search.

Resets
~~~~~~

``rst_n`` resets the core domain: the partitions, the NCO, the trigger, the
combiner and result path, and the register bank. It is asserted
asynchronously and released to the core logic through a two-stage
synchronizer (bypassed when ``test_mode`` is 1). ``hresetn`` resets the AHB
slave and the ``hclk`` half of the register crossing only.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n`` alone
     - 5 ``hclk`` periods (100 ns), with both clocks running
     - core registers to their reset values; a register access in flight
       ends with ERROR and is not performed, or was performed before the
       reset; stream and result outputs drop at once; any partly sent
       result set is lost
   * - ``hresetn`` alone
     - 2 ``hclk`` periods (40 ns)
     - the slave returns to idle; an access in flight may or may not have
       been performed in the core, and its response is lost; core
       processing and registers are unaffected
   * - both
     - the longer of the two
     - both of the above

The core leaves reset at a fixed point. Counting the first rising edge of
``clk`` at which ``rst_n`` is high as edge 1, the synchronized core reset
rises after edge 2, and edge 3 is the first edge at which the core samples
its inputs. The pass-through is empty after a core reset: ``pt<b>_valid`` is
0 until the sample taken at edge 3 reaches the output, three cycles later.

The slave keeps a core-in-reset flag. ``rst_n`` low sets its first stage
asynchronously, and the slave uses the flag after two more ``hclk`` stages.
The flag clears through the same stages after ``rst_n`` rises. Every data
phase that starts while the synchronized flag is set, or during which it
becomes set, ends with ERROR. An access in the first ``hclk`` cycles after
``rst_n`` rises therefore gets ERROR until the flag has cleared, at most 5
``hclk`` cycles after ``rst_n`` rises. An access in the first cycle after
``hresetn`` rises is served normally.

Partition, ``pim_branch``
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's synchronizer: asserted asynchronously,
       released synchronously
   * - ``ul_i``, ``ul_q``, ``ul_valid``
     - in
     - 16, 16, 1
     - uplink stream
   * - ``dl_i``, ``dl_q``, ``dl_valid``
     - in
     - 16, 16, 1
     - downlink stream
   * - ``pt_i``, ``pt_q``, ``pt_valid``
     - out
     - 16, 16, 1
     - uplink pass-through, 3 cycles after ``ul_*``
   * - ``nco_valid``, ``nco_re``, ``nco_im``
     - in
     - 1, 16, 16
     - phasor for the downlink sample that this branch received L cycles
       earlier at the top pin; ``nco_re`` is the cosine, ``nco_im`` the
       sine, both in 1/32768
   * - ``ctl_start``
     - in
     - 1
     - pulse: clear the block counter and take ``ctl_blocks`` and
       ``ctl_shift``
   * - ``ctl_trigger``
     - in
     - 1
     - pulse: capture trigger
   * - ``ctl_blocks``
     - in
     - 8
     - blocks per search, 1 to 255 (the top never sends 0)
   * - ``ctl_shift``
     - in
     - 4
     - conjugate multiply shift S, taken with ``ctl_blocks``
   * - ``sts_busy``
     - out
     - 1
     - high from the cycle after an accepted trigger until the block has
       ended and any peak record has been sent
   * - ``sts_align_err``
     - out
     - 1
     - high for one cycle for each cycle in which ``ul_valid`` and
       ``dl_valid`` differ, or the delayed ``dl_valid`` differs from
       ``nco_valid`` at the rotator
   * - ``pk_valid``, ``pk_data``
     - out
     - 1, 32
     - peak record beat
   * - ``pk_ready``
     - in
     - 1
     - grant for one whole record
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains; the RTL ties ``scan_out`` to 0 and scan insertion
       connects it

The top pulses ``ctl_start`` once before the first trigger of every search,
including each repeated search of the every-frame and back-to-back modes.
The partition counts blocks from 0 after ``ctl_start`` and, after the last
block of the search, sends its peak record and waits for the next
``ctl_start``; a trigger before it is ignored. A trigger that arrives while
``sts_busy`` is high is ignored. The top keeps
every ``ctl_*`` signal and the phasor registered at its side, and the
partition registers them again at its own pins.

Peak record
~~~~~~~~~~~

After the last block of a search the partition sends a record of four beats
on ``pk_*``, in order:

.. list-table::
   :header-rows: 1

   * - beat
     - ``pk_data``
   * - 0
     - accumulated power at the peak lag
   * - 1
     - accumulated power at the lag below the peak, 0 at lag 0
   * - 2
     - accumulated power at the lag above the peak, 0 at lag 255
   * - 3
     - [7:0] peak lag; [8] edge (lag 0 or 255); [9] an alignment error was
       seen during the search, over the cycles that the ``res_data`` field
       align_error gives (Results); [31:10] 0

``pk_ready`` high, as the partition samples it at its input register, grants
one whole record. The partition sends the four beats on four consecutive
cycles, ``pk_valid`` high for exactly one cycle per beat, and sends no beat
without a grant. The top raises ``pk_ready`` only when it has room for all
four beats of that branch, and drops it within 2 cycles of receiving beat 0.
Records of one partition are at least 9,000 cycles apart, so a grant that the
partition still sees after sending is never used twice. ``sts_busy`` stays
high until the record is sent.
