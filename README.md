# Forestay-PIM

Forestay-PIM finds the delay of passive intermodulation on each of the four
receive branches of an FDD radio front-end. Each branch correlates a
512-sample window of uplink IQ with a third-order reference, x|x|², made from
256 samples of its own downlink and rotated onto the receive band by a shared
NCO. A radix-2 transform engine runs the forward transforms, a conjugate
multiply and an inverse transform, and sums |c|² of 256 lags over a
programmed number of blocks. The top ranks the four branch peaks, refines
each to 1/256 of a sample, converts the delay to distance through the cable
velocity factor, and sends the results to the canceller over a valid/ready
link. Registers are reached over a 32-bit AHB-Lite port.

The block is built on IHP SG13G2, closed at a 122.88 MHz core clock
(8.138 ns) and signed off at 117.5 MHz (8.51 ns) as well. It is a top, `forestay_pim`, holding four copies of one hardened partition,
`pim_branch`, each with four RM_IHPSG13_1P_512x32 and one
RM_IHPSG13_1P_256x32 macro: 20 macros in all, none of the withdrawn 512x64
shape.

<img src="runs/forestay_pim_routed.png" alt="forestay_pim, routed" width="160">

*The routed block, 1,450.56 x 4,751.46 um: the top band along the north
edge, the four partitions below it, the east channel with the clock trunk
and control wires.*

## Status

**Release 1.3, released: release 1.2's layout with spare cells in the base
layers, closed at 122.88 MHz and signed off at both core clocks.** Both
levels carry
groups of spare cells, so that a later change of function can be made in
the metal and via layers alone (Forestay-PIM plan, Spare cells). Each
partition holds 20 groups of 36 cells (two scan flops with reset, 25 gates
and their own tie cells), and the top 12 such groups in its band and 11
groups without flops in its east channel. Every logic cell lies within 250
um of a group. The spare flops are sinks of the clock trees, on `clk`
except two top groups beside the AHB slave on `hclk`, and are on no scan
chain. Everything else is release 1.2's: RTL, testbench, latencies, pins
and pin order, outline, macros, floorplan, the scan chains and their
order, and the limits. The flow closes at 8.138 ns, and the one netlist and
GDS of each level is signed off at 8.51 ns (runs `pim_branch`,
`forestay_pim`) and at 8.138 ns (runs `pim_branch-122m88`,
`forestay_pim-122m88`), each top run reading the partition run of its own
grade.

The spares join before detailed placement, after the chains are stitched,
so the start utilization and the chains are the logic's alone. The
changes from the plan of the spare cells came from the builds and the
limits (run record Builds with spare cells): one tie cell for each eight
tied inputs, since every net is held to a fanout of 8; a partition grid
stretched over the rows beside the accumulator and 11 channel groups at the
top, since the planned grids left cells 272 and 276 um from a group; and no
flops in the channel, since there they deepened the band's register tree
from 9 to 21 buffers. A new stage after the top's ECO sizes up a gate that
the diode rounds leave over the antenna limit, or the driver of a net that
the last reroute leaves over the slew limit, and routes every net again.
It took one band `buf_1` (about 670 um into the channel at 1.041 ns) to a
`buf_2`. `make SPARES=0` still builds release 1.2's layout.

The figures below come from the four sign-off runs of the release 1.3
layout. The partition was built at commit 88856b3 and again, to the same
database, at b2e0452. The top was built at 9f3d2ee and mended at 6bcbc45.
The runs were made with `--record` at commits bf8873c and d0b44b5, whose
changes since the builds touch only the records, documents, hand-off, own
checks and make's defaults. Their rows are in runs/signoff.csv. The rest
come from the project's own checks on the same layout. Every check of every
run passed. The release gate, `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of commit 5576ca2, rebuilt both levels to the same databases
(SHA-256 16c74e6a and 3869e336), its four runs gave SIGNOFF PASS with the
release bars and every figure equal to its row, and every own check passed
(run record Whole sign-off from a clean clone, Release 1.3 gate). The
commits after 5576ca2 change only documents and records.

| target | limit | measured | run |
|---|---|---|---|
| block time, trigger to last accumulator write, slowest branch, 117.5 / 122.88 MHz | 9,500 cycles | 9,056 / 9,100 | bench `test=workload` of the sign-off runs |
| block time of each branch alone, 117.5 / 122.88 MHz | 9,500 cycles | at most 9,088 / 9,131 on every branch | bench `test=case`, STATUS reads, commit d0ba217 (same RTL and bench) |
| pass-through latency, equal on all branches, 117.5 / 122.88 MHz | 5 cycles | 3, equal / 3, equal | bench `test=workload` of the sign-off runs |
| setup at 8.51 ns, slow corner, partition / top | 0 ns | +0.675 / +0.740 | `pim_branch`, `forestay_pim` |
| setup at 8.138 ns, slow corner, partition / top | 0 ns (own target +0.08 ns) | +0.303 / +0.368 | `pim_branch-122m88`, `forestay_pim-122m88` |
| hold, every corner, partition / top | 0 ns (own target: no worse than +0.025 ns) | +0.036 / +0.094 (fast), at both clocks | all four runs |
| slew, capacitance, fanout | 1 ns, 300 fF, 8 | 0 pins over at both levels | all four runs |
| DRC markers, partition / top | 0 | 0 / 0 | all four runs |
| LVS, partition / top | clean | clean / clean | all four runs |
| static IR drop, partition / top, 117.5 / 122.88 MHz | 2% / 1% | 0.112% / 0.106%, 0.117% / 0.111% | all four runs |
| antenna ratio with the stricter deck, partition / top | 200 (up to 220 may stand) | none over 200 / 200.1 and 200.2 at two gates of the east channel, which stand | own check `make check-antenna` |
| flat timing across the hierarchy, 8.51 / 8.138 ns | 0 ns | +0.675 / +0.303 setup, +0.036 hold (fast) at both, both modes, slow and fast corners | own check `make check-flat-sta`, at each grade's period |
| scan shift through every chain | | 4 + 20 chains shift through in their lengths, no X | own check `make check-scan-shift` |
| partition cells (estimate 18,000) | 36,000 | 31,907 after synthesis | all four runs |
| top's own cells (estimate 15,000) | 30,000 | 17,170 after synthesis (15,638 logic) | all four runs |
| cells at all levels, logic only (estimate 87,000) | | 115,546 | `forestay_pim` |
| partition cell area at sign-off, of which spares | | 428,229 um², 8,927 um² of spares (release 1.2: 416,425 um²) | `pim_branch` |
| spare groups, partition / top | | 20 of 36 cells / 12 of 36 cells and 11 of 32 without flops | own check `make check-spares` |
| largest distance from a logic cell to a group, partition / top | 250 um | 221.4 / 236.5 um | own check `make check-spares` |
| partition utilization after detailed placement, without / with the spares | | 55.43% / 56.09% | `scripts/spares/areas.tcl`, run record Builds with spare cells |
| partition utilization at start | 53% | 53.6% | own check `make check-targets` |
| channels between partitions | 30 um | 7.56 um | own check `make check-targets` |
| outline, partition / block | 1,431,000 / 6,893,000 um² | 1,342.08 x 1,065.96 um / 1,450.56 x 4,751.46 um | all four runs |
| macros of the withdrawn shape | 0 | 0 in every netlist | `make check-macros` |
| mutants caught, all / control, top | 26 of 30 / 14 of 20 | 27 / 16, 27 / 16 | `forestay_pim`, `forestay_pim-122m88` |
| mutants caught, all / control, partition | 26 of 30 / 14 of 20 | 28 / 16, 28 / 16 | `pim_branch`, `pim_branch-122m88` |
| line and branch coverage, top | 90% | 99.4% / 99.2% at both clocks | `forestay_pim`, `forestay_pim-122m88` |
| power at the workload, whole block | | 174.5 mW at 117.5 MHz, 181.5 mW at 122.88 MHz (release 1.2: 167.6, 174.4) | `forestay_pim`, `forestay_pim-122m88` |

What is closed: the specification and review table, the bit-exact reference
model, the RTL of both levels, the self-checking testbenches (12 runs at
the top, 2 more of the partition alone), each passing at 117.5 MHz and at
122.88 MHz, both levels with their spare groups routed to GDS at 8.138 ns
and signed off at both clocks on the kit's current Liberty, the project's
own checks on that layout, the spare lists in the hand-off views of both
grades (`make handoff`), the canceller's pin order and timing pages, and
the integration notes with their changes in metal and their figures from
the release 1.3 gate (Forestay-PIM integration notes), and the release 1.3
gate from a clean clone.

What is open or weak:

* Power at the workload with spares is 4.1% over release 1.2's for the
  whole block and 4.7% for the partition, against the plan's estimate of
  about 1%, mostly in the partition clock tree's new branches to the spread
  spare flops.
* The top's ECO reroutes every net, and its last reroute can leave a pin
  over the slew or antenna limit. The mend stage after it sizes such a cell
  up and reroutes every net once more, which cost 10 to 20 minutes and
  passed in the build of record and in the release gate, on the same net
  each time; it checks its own result but does not repeat.
* The block time of each branch alone is an upper bound from STATUS reads
  about 40 cycles apart, since no port shows a branch's last accumulator
  write. The exact figure at the ports is that of the slowest branch.
* The sign-off command runs the partition's own bench only for coverage and
  mutants, at 8.51 ns. Its runs at both clocks are made by `make
  partition-runs`, outside the command.
* The partition's hold margin at the fast corner is +0.036 ns, at an SRAM
  data input.
* The flow's own SDC times `scan_en` as a `clk` input, so the register
  crossing's core-period bound also takes it to the SCE pins of the `hclk`
  registers. The flow read -0.10 ns there before the ECO mended it. Sign-off
  holds `scan_en` by case analysis and never times these paths.
* The top's routability-driven placement still takes its snapshot at the
  placer's first iteration, with the band's cells piled up, and each of
  its passes returns to it.
* The cell count at all levels is about a third over the plan's estimate of
  87,000, because each partition holds 24,977 logic cells against 18,000
  estimated. The block is 4,751 um tall against about 4,250 um planned,
  because the partition and the top band each came out taller (Forestay-PIM
  plan, Floorplan). The east channel is 89.28 um wide, against about 70 um
  planned, because global routing overflowed at 70 um.
* Static IR drop is fed ideally over all TopMetal2 pin shapes of each rail.
  The chip's real feed points are not modelled.
* The draws leave seven mutant survivors at the top and six in the
  partition, the same at both clocks. None can change an output under the
  bench's stimuli; the run record Mutants at RTL gives each reason. The
  command's own proof did not settle them, so they stay survivors. A
  faster clock brings no new survivor, although valids are never back to
  back at 122.88 MHz.
* The hand-off SDC files count each clock's port budgets from one register
  clock pin, chosen on the routed level at the slow corner as the one
  nearest the mean arrival of that clock's registers. The project's SDC
  chooses it again at each corner, so at the typical and fast corners the
  two can differ by the spread of arrivals near the mean. The hand-off
  checks the ports' slacks against the project's SDC at the slow corner only.
* The timing views hold one clock-to-output arc per edge, from the latest
  arrival, so a timer that reads them alone sees the earliest output change
  too late. The canceller timing pages give the earliest times from the
  routed top.
* The scan chain tracing at the two levels still repeats itself in part.
* The top's clock balance in its ECO keeps the last delay cell that it
  tries. In this layout the ECO measured the top's registers at 2.996 ns
  against the partitions' 3.000 ns at the slow corner, before the new
  wires were routed, and sign-off reads the top's mean as 3.010 ns.
* The sign-off command refuses `--record` and `--release` together, so the
  record and the gate are separate invocations of `make signoff`.

Release 1.2's layout, without spare cells, was the layout of record until
this release. Its figures are in the run record Whole sign-off from a clean
clone (Release 1.2 gate) and in the history of runs/signoff.csv, and
`make SPARES=0` builds it.

## Use

The project needs the installed tools of the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `make setup` must run first:
it removes every view of the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist from
the installed kit, and every other target depends on it.

| command | what it does | time |
|---|---|---|
| `make test` | the test command: kit set-up, model self-test, testbenches at both clocks, the pattern check on bad inputs, coverage and mutants at RTL, the partition through global placement with its floorplan, scan and macro checks, placed-stage partition views and the top's synthesis, and early sign-off of both levels | about 30 min |
| `make branch-place`, `make top-place` | each level through detailed placement | minutes |
| `make SPARES=0 ...` | any target on release 1.2's layout, without spare cells, which leaves out the spare checks, lists and pictures; give it a build folder of its own | |
| `make signoff` | both levels to GDS at `CORE_PERIOD_NS` (8.138 ns), the sign-off command at both levels for each grade in `SIGNOFF_GRADES` (8.51 and 8.138 ns), and the project's own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars (the command takes one of the two in a run) | 142 min in the release 1.3 gate, 215 min in release 1.2's |
| `make bench-122m88` | the design and bench checks of both levels at 122.88 MHz, from the grade's design descriptions in `designs/122m88`, which `make grade-designs` writes and `make check-grade-designs` compares with what it would write | 2 min |
| `make timing-classes` | both levels' layouts in `build/` timed at 8.138 ns, every endpoint under the grade's margin classed, with the worst path of each class (run record Release layout at 122.88 MHz) | 10 min |
| `make partition-runs` | the partition's own bench at both clocks | 1 min |
| `make test-bench-pattern` | both benches fed the 117.5 MHz pattern on the 122.88 MHz clock, and a period without a pattern, which they must refuse | 1 min |
| `make signoff-own` | scan shift through every chain, four-state reset simulation, flat timing across the hierarchy at each grade's period, floorplan targets, TopMetal2 spacing, antenna ratios of both GDS with the stricter deck, and the spare groups of both routed levels (`make check-spares`) | 23 min in the release 1.3 gate |
| `make test-signoff-own` | each own check fed a bad input, which it must refuse, the spare check's faults (`make test-check-spares`), and the scan scripts' spare exclusion fed a spare named like a functional flop and the reverse (`make test-scan-exclusion`) | minutes |
| `make pictures` | the layout pictures in `runs/` | 1 min |
| `make worst-paths` | tables of the five worst setup and hold paths of each sign-off run of each grade, by mode, in `runs/` | 6 min |
| `make handoff` | the hand-off views of both levels from their routed databases and sign-off runs, and the canceller timing page of each grade | 6 min in the release 1.3 gate |
| `make test-handoff` | each hand-off check fed a bad input, which it must refuse, among them the 122.88 MHz top SDC set to 8.51 ns, a partition without one spare gate and a top hclk spare flop moved to the clk tree | 3 min |
| `make pin-order` | the canceller's pin order (Forestay-PIM canceller pin order) from the routed top | 1 min |

`make handoff` reads the finished layouts and whole sign-off runs of both
levels and rebuilds nothing. It writes each level's files to
`build/handoff/LEVEL/` and lists them with their sha256 and the commit in
`build/handoff/MANIFEST`. The layout views come once from each level's routed
layout, and the constraints, sign-off reports and canceller timing page once
for each grade in `SIGNOFF_GRADES`, so that both core clocks come side by
side:

| file | contents |
|---|---|
| `LEVEL.gds` | final GDS, the top's with the partitions merged |
| `LEVEL.lef` | abstract, supply pins on TopMetal1 (partition) or TopMetal2 (top) |
| `LEVEL_slow.lib`, `_typ`, `_fast` | timing view at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C |
| `LEVEL_slow.spef`, `_typ`, `_fast` | extracted parasitics of the same corners |
| `LEVEL.v`, `LEVEL.pg.v` | netlist of the final database with its antenna diodes, without and with supplies |
| `LEVEL_spares.txt` | every spare cell of the level's own logic with its cell, lower-left corner and DEF orientation, group, and the clock port that a spare flop's tree leads back to |
| `LEVEL.func.sdc`, `LEVEL.shift.sdc` | constraints of both modes, with the port budgets counted from a named register clock pin and the core period set as a plain value, so that they read without the sign-off command or the environment; another grade's files carry its name (`LEVEL-122m88.func.sdc`) |
| `LEVEL_signoff.json`, `LEVEL_signoff.txt` | the report and verdict of the level's whole sign-off run, one pair for each grade (`LEVEL-122m88_signoff.json` from the run `LEVEL-122m88`) |
| `canceller_timing.rst`, `canceller_timing_122m88.rst` | the top's canceller timing page of each grade, also written to `doc/` |

Each timing view is written in a session of its own with only its corner
loaded. The hand-off stops unless each grade's sign-off run is whole, of the
same database and GDS and timed at the grade's period, every port's slack
under each hand-off SDC alone equals its slack under the project's SDC at
that grade's period at the slow corner, the extracted parasitics and the
netlist equal those of each grade's sign-off run, the GDS places every cell
of the netlist, the supply pins lie on the level's top supply layer alone,
and the spare list names every spare instance once, each group whole, with
both flops of a group on one clock tree. How to place and connect the block
is in Forestay-PIM integration notes.

`build/` holds every result. It can be a link to a cache folder; each stage
is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification), the interface, the review table, the integration notes, the canceller's pin order and timing page (both generated) |
| `rtl/` | SystemVerilog: `common/` wrappers, `branch/` the partition, `top/` the top |
| `tb/` | the self-checking top-level testbench and the partition's own testbench, both run at 117.5 and 122.88 MHz |
| `model/` | the bit-exact reference model and its self-test |
| `tests/cases/` | test inputs and expected results written by the model, and bad inputs for the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | flow settings and Tcl hooks by level, and the make fragments |
| `scripts/` | kit set-up, macro and floorplan checks, own sign-off checks, bench builds and runs at both clocks, hand-off scripts, test runner |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |
