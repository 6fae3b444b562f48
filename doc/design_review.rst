Design review
=============

The plan was reviewed against the requirements before design work started.
Each row gives a case that failed on the plan as first written, its
severity, the fix now in the specification, and the test or run that covers
it. Rows R1 to R7 and S1 to S3 come from that review. Row S4 was found
later, in sign-off timing after the move to the kit's current standard-cell
Liberty. Rows G1 to G5 come from the review of the faster grade's plan
(Forestay-PIM plan, Core clock grades), and rows P1 to P3 from the review of
the plan of the spare cells (Forestay-PIM plan, Spare cells). Test names are runs of the
top-level testbench (``+test=NAME``, and
``+test=case +case=NAME`` written ``case=NAME``); run records are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The fabric releases ``hresetn`` and issues a write at once. A slave
       behind a two-flop reset synchronizer is still in reset, answers OKAY,
       and the write is lost. A read whose acknowledge is crossing when
       ``rst_n`` falls completes OKAY with data from a register being reset.
     - high
     - The slave and the ``hclk`` half of the crossing use ``hresetn``
       directly. A core-in-reset flag ends every data phase that meets a core
       reset with ERROR.
     - ``test=resets``: ``rst_n`` and ``hresetn`` falling every 5 ns
       across a read and a write, and an access in each of the first three
       ``hclk`` cycles after each reset
   * - R2
     - ``nco_valid`` reaches a partition 1 to 4 cycles after its own
       ``dl_valid``. With the real valid pattern an odd offset never
       coincides and every branch flags an alignment error; an even offset
       rotates about one sample in 11 by the previous phasor.
     - medium
     - The NCO path latency is fixed at L = 4 cycles, and each partition
       delays its downlink to meet the phasor of the same sample.
     - ``test=align``; every bit-exact run, since the model rotates sample n
       by phasor n
   * - R3
     - A branch's ``ul_valid`` arrives one cycle after its ``dl_valid``. A
       trigger between them starts the reference one sample late, a silent
       one-lag bias.
     - medium
     - All eight valids are specified in the same cycles. Captures start on
       the first cycle with both valids high, and a partition flags any
       cycle where they differ.
     - ``test=align``
   * - R4
     - Two full-scale blocks wrap the 32-bit accumulator. Saturated
       neighbours give a zero denominator. A block count of 0 never ends.
     - medium
     - A write of 0 stores 1. Each term is shifted by ceil(log2 K) and the sum
       saturates. The lowest lag wins ties. A zero or negative denominator,
       or an edge peak, gives fraction 0 and a flag.
     - ``test=r4`` (255 blocks of a full-scale tone), ``case=fullscale``,
       ``case=edges`` (plateau, lags 0 and 255), ``test=regs`` (count 0)
   * - R5
     - A core reset after the canceller has taken two beats leaves it
       counting beats two off. ``res_ready`` held low while the next search
       completes has no defined result.
     - medium
     - Every beat carries rank, branch and a last-beat flag. A core reset
       drops a partly sent set. A search completing while a set is unsent
       drops its own set from the link and increments ``DROPPED``; the
       result registers still take it.
     - ``test=resets`` (a core reset in each beat of a set), ``test=link``
   * - R6
     - A 1,300 by 900 um partition at 53% leaves 14 um² per cell, but the
       kit has no full adder and a scan flop takes 63.5 um², so the logic
       needs about 57% there.
     - medium
     - The partition outline is sized from the first synthesis's cell area,
       with macro gaps and core margins of about 15 um set by the floorplan
       script.
     - runs/branch_first_synthesis.rst
   * - R7
     - SRAM input hold is about 0.85 ns at the slow corner and 0.34 ns at
       the fast one. Padding sized at the fast corner leaves every macro
       input short at slow.
     - medium
     - Hold repair runs with both corners, so the slow corner sets the
       padding beside each macro input. A_BM is tied high.
     - runs/branch_route_signoff.rst (worst SRAM-input hold +0.05 ns at
       the fast corner after routing, extracted)
   * - S1
     - ``rst_n`` falls just before an ``hclk`` edge during a data phase. A
       core-in-reset flag set asynchronously changes inside the setup window
       of the slave's state and response flops, so the slave can give a
       one-cycle ERROR or hang without raising ``hreadyout``.
     - high
     - The flag passes two more ``hclk`` flops before any slave logic uses
       it, and an access ends only on acknowledge or on that synchronized
       flag. The minimum ``rst_n`` length (5 ``hclk`` periods) covers the
       delay.
     - ``test=resets`` (``rst_n`` falling every 5 ns across an access,
       four-state response check on every ``hclk`` edge)
   * - S2
     - In back-to-back mode a new result set arrives about every 9,100
       cycles. Software reads one search's power and, after the next search
       completes, another search's delay, with no sign of the mix.
     - medium
     - A read of RES0_POWER takes a snapshot of the latest complete set, and
       the other result registers read the snapshot, with the search number
       in RES<r>_SEQ.
     - ``test=regs``
   * - S3
     - ``pk_valid`` and ``pk_ready`` are registered at both ends of a 3.8 mm
       route. If the combiner lowers ready after beat 1, beats 2 and 3 are
       already launched; under a per-beat valid/ready rule they are lost, or
       beat 0 is taken several times when ready rises again.
     - medium
     - ``pk_ready`` grants one whole four-beat record, given only when the
       top has room for all four. The partition sends each beat once, with
       ``pk_valid`` high for one cycle per beat.
     - every search of the top-level testbench sends its records under
       this rule. The top grants within a few cycles, so the partition
       testbench (``tb/pim_branch_tb.sv``, ``+case=shallow`` and
       ``+case=blocks3 +branch=2``) withholds ``pk_ready`` for 1,500 cycles
       after a search and checks that no beat leaves until one grant brings
       the whole record
   * - S4
     - ``res_ready`` arrives 3.8 ns into the cycle and fanned out to every
       data register of the result link, about 3.6 ns of buffers and gates
       at the slow corner. The top's setup margin on those paths was
       +0.089 ns with the standard-cell Liberty 0.1.3, and the slower
       release 0.1.4 left +0.051 ns in flat timing of the same layout.
     - medium
     - ``res_ready`` loads one register. The link holds up to five beats,
       shows the next one while the register says the head was taken, and
       keeps a set that completes on a shown last beat only if that beat was
       taken at the same edge (Forestay-PIM interface, Results).
     - ``test=link``: every repeating ``res_ready`` pattern of period 1 to
       4, random ready, ready low for about 14,750 cycles with 0, 2 and 3
       beats taken, and both outcomes of a completion that meets a shown
       last beat
   * - G1
     - The top's ECO reroutes every net, because the router cannot read its
       own wires back at the ports and partition pins (DRT-1010), and a
       partial reroute left 270,000 markers. The worst paths move by up to
       0.25 ns between the ECO's repair and its reroute, more than the
       grade's setup margin of +0.08 ns.
     - high
     - The full reroute stays. The repair aims at the margin plus that move
       (+0.33 ns), and a rerouted design under +0.08 ns of setup or
       +0.025 ns of hold at any corner is repaired and rerouted again.
     - run record Builds of the faster grade, top: +0.371 ns after the
       repair and +0.256 ns after the reroute at 8.138 ns, so no second
       round
   * - G2
     - Signing off the new layout under the release's run names fails the
       record check, or overwrites the rows that the layout of record is
       judged against, and the 122.88 MHz runs have no rows.
     - high
     - The new layout's runs are named ``NAME-117m5`` and ``NAME-122m88``
       until it passes at both clocks. It then becomes the default build,
       and its four runs (``pim_branch``, ``forestay_pim`` at 8.51 ns,
       ``pim_branch-122m88``, ``forestay_pim-122m88`` at 8.138 ns) are
       recorded in runs of their own.
     - the four runs' rows in runs/signoff.csv (run record Builds of the
       faster grade, sign-off), and the release gate, ``make signoff
       SIGNOFF_FLAGS=--release`` in a clean clone of commit 8a7d7df: all
       four runs passed against these rows (run record Whole sign-off from
       a clean clone, Release 1.2 gate)
   * - G3
     - The clock step was credited with skew that clock reconvergence
       pessimism removal already takes off: 0.118 ns against the butterfly
       and 0.082 ns against the top's worst path, not 0.26 and 0.38 ns.
     - high
     - Skew is counted as launch minus capture minus CRPR, and each failing
       class gets its own share and fix from static timing of the release
       layout at 8.138 ns.
     - run record Release layout at 122.88 MHz (``make timing-classes``),
       with launch, capture and CRPR of each class's worst path
   * - G4
     - The partition starts at 53.6% utilization against 53% within one
       point, which leaves about 5,300 um² for any synthesis change.
     - medium
     - Every synthesis change is measured at the floorplan before routing.
       The ABC period of 8,138 ps changed no cell, since the flow's area
       script has no delay target, and no other synthesis change was made.
     - run record Builds of the faster grade, partition: 359,747 um² of
       cells and 53.61% at the start of placement, equal to the release
   * - G5
     - The top's levels check takes the newest whole partition run on the
       same GDS, so the top's verdict at one clock could rest on the
       partition's run at the other.
     - medium
     - Each top run names the partition report of its own grade under
       ``[[macro]] report`` (``build/signoff/pim_branch-122m88_full`` for
       ``forestay_pim-122m88``).
     - the levels item of each top run (run record Builds of the faster
       grade, sign-off)
   * - P1
     - Every scan script and check picks scan flops by the cell pattern
       ``sg13g2_sdf*`` and expects each on a chain. With 40 spare
       ``sg13g2_sdfrbp_1`` off the chains, the partition's and the top's
       layout views stop. Made in the global placement hook, the spares fail
       CI's placement check. Made before stitching, they are stitched with SCE
       tied low and break their chains.
     - high
     - The spares are created before detailed placement, after the chains are
       stitched. Every scan script and check leaves out ``spare_*`` by name
       and counts the spares on their own, and a spare flop must sit on its
       group's tie nets with nothing on its outputs.
     - ``make check-scan-shift`` on the layout with spare cells, every chain
       at release 1.2's length and order (run record Builds with spare
       cells, and Whole sign-off from a clean clone, Release 1.3 gate), and
       ``make test-scan-exclusion``
   * - P2
     - The partition's band between the macro rows is 592 um tall, and
       standard cells also stand in its south-east corner, about 395 um from
       the nearest group of a 6 x 4 grid. At the top, four channel groups
       cover about 1,670 of the channel's 4,290 um, and the west and south
       margins' port buffers lie 570 to over 1,000 um from any group.
     - medium
     - The partition takes 6 x 3 groups over the band and the rows beside the
       accumulator, and 2 in the corner. The channel takes 11 groups. The
       margins hold only port buffers and diodes and are left out of the
       check by region, with that reason.
     - ``make check-spares`` on both routed levels, with the largest distance
       of each region (run record Builds with spare cells), and again in the
       release 1.3 gate
   * - P3
     - A change in the AHB slave that needs one more state bit finds only
       ``clk`` spare flops, so the new bit is an unsynchronized crossing.
       Stitching a used spare into the nearest chain can put a ``clk`` flop
       on the ``hclk`` chain, or after a synchronizer's first stage.
     - medium
     - The flops of the two band groups nearest the AHB slave are clocked by
       ``hclk``. A used spare flop is stitched into a chain of its own clock,
       at a link that does not follow a synchronizer's first stage
       (Forestay-PIM integration notes, Changes in metal).
     - ``make check-spares`` naming each spare flop's clock, and the
       hand-off's spare lists (run record Builds with spare cells, and Whole
       sign-off from a clean clone, Release 1.3 gate)
