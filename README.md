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

The block is built on IHP SG13G2 at a 117.5 MHz core clock (8.51 ns). It is a
top, `forestay_pim`, holding four copies of one hardened partition,
`pim_branch`, each with four RM_IHPSG13_1P_512x32 and one
RM_IHPSG13_1P_256x32 macro: 20 macros in all, none of the withdrawn 512x64
shape.

![pim_branch, routed](runs/pim_branch_routed.png)

*The routed partition: arrays A and the accumulator in the north row, array
B in the south row, the logic band between them.*

## Status

**Signed off at both levels.** The partition `pim_branch` and the top
`forestay_pim` each have a SIGNOFF PASS from a whole `signoff run` on their
routed databases, and the project's own checks pass. Figures come from
commit 91e3d1d and the runs recorded in `runs/`: the partition's
layout from commit 5cee4be, the top's from the ECO with the clock balance
(runs/top_closure.rst, sign-off of commit 91e3d1d). RTL freeze is declared at commit d9f0fd1
(Forestay-PIM plan, RTL freeze).

`make signoff` from a clean clone of commit adabc86 (runs/make_signoff.rst)
rebuilt both levels to their recorded figures and passed both sign-off runs
in 151 min 47 s. Its flat timing failed by 0.449 ns on the `res_ready` port
paths, which led to the clock balance in the top's ECO. The top was then
rebuilt from its ECO stage on, both levels' whole sign-off runs were
repeated on commit 91e3d1d, and `make signoff-own` passed on them. A
`make signoff` from a clean clone of commit 91e3d1d has not been run.
`make test` passed on a clean clone of commit 91e3d1d with "9 passed, 0
failed" in 18 minutes.

| target | limit | measured | run |
|---|---|---|---|
| block time, trigger to last accumulator write | 9,500 cycles | 9,056 | bench `test=workload` |
| pass-through latency, equal on all branches | 5 cycles | 3, equal | bench `test=workload` |
| setup at 8.51 ns, slow corner, partition / top | 0 ns | +0.361 / +0.089 | runs/branch_route_signoff.rst, runs/top_closure.rst |
| hold, every corner, partition / top | 0 ns | +0.047 / +0.111 | same |
| slew, capacitance, fanout | 1 ns, 300 fF, 8 | 0 pins over at both levels | same |
| DRC markers, partition / top | 0 | 0 / 0 | same |
| LVS, partition / top | clean | clean / clean | same |
| static IR drop, partition / top | 2% / 1% | 0.09% / 0.115% | same |
| partition cells (estimate 18,000) | 36,000 | 31,905 after synthesis | runs/branch_first_synthesis.rst |
| top's own cells (estimate 15,000) | 30,000 | 16,284 after synthesis (14,943 logic) | runs/top_place.rst |
| cells at all levels, logic only (estimate 87,000) | | 114,835 | top sign-off |
| partition utilization at start | 53% | 53.6% | `make check-targets` |
| channels between partitions | 30 um | 7.56 um | `make check-targets` |
| outline, partition / block | | 1,342.08 x 1,065.96 um / 1,450.56 x 4,751.46 um | top sign-off |
| macros of the withdrawn shape | 0 | 0 in every netlist | `make check-macros` |
| mutants caught, all / control, top | 26 of 30 / 14 of 20 | 27 / 16 | top sign-off |
| mutants caught, all / control, partition | 26 of 30 / 14 of 20 | 28 / 16 (27 / 16 without the partition bench) | partition sign-off |
| line and branch coverage | 90% | 99.4% / 99.2% at the top | top sign-off |
| scan shift through every chain | | 4 + 20 chains pass | `make check-scan-shift` |
| flat timing across the hierarchy | 0 ns | +0.132 setup, +0.047 hold | `make check-flat-sta` |
| power at the workload, whole block | | 163.5 mW | top sign-off |

What is closed: the specification and review table, the bit-exact
reference model, the RTL of both levels (frozen), the self-checking
testbenches (12 runs at the top, 2 more of the partition alone), both
levels routed to GDS and signed off, the project's own checks, and a
whole `make signoff` from a clean clone with its wall time.

What is open or weak:

* The cell count at all levels is about a third over the plan's estimate of
  87,000, because each partition holds 24,973 logic cells against 18,000
  estimated. The block is 4,751 um tall against about 4,250 um planned,
  because the partition and the top band each came out taller (Forestay-PIM
  plan, Floorplan). The east channel is 89.28 um wide, against about 70 um
  planned, because global routing overflowed at 70 um.
* The top's setup margin is thin (+0.089 ns on the `res_ready` port paths).
* The flow and sign-off read the flow platform's standard-cell Liberty
  (release 0.1.3). With the kit's 0.1.4 Liberty the partition's slow setup
  reads -0.231 ns; the top was not timed with it.
* Timing-driven global placement is off at the top, because the placer's
  rebuffering stops on this netlist (RSZ-2008).
* Static IR drop is fed ideally over all TopMetal2 pin shapes of each rail.
  The chip's real feed points are not modelled.
* The stricter antenna deck, which counts only diodes as protection, was not
  run on either GDS.
* Thirteen mutant survivors at the two levels cannot change an output under
  the bench's stimuli; runs/mutants.rst gives each reason. The command's own
  proof did not settle them, so they stay survivors.
* The scan stitching and view scripts of the two levels repeat each other in
  part.
* `make signoff` has not been run from a clean clone on the final commit,
  only on adabc86 and then incrementally from the top's ECO stage.

## Use

The project needs the installed tools of the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `make setup` must run first:
it removes every view of the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist from
the installed kit, and every other target depends on it.

| command | what it does | time |
|---|---|---|
| `make test` | the test command: kit set-up, model self-test, testbenches, coverage and mutants at RTL, the partition through global placement with its floorplan, scan and macro checks, placed-stage partition views and the top's synthesis, and early sign-off of both levels | about 20 min |
| `make branch-place`, `make top-place` | each level through detailed placement | minutes |
| `make signoff` | both levels to GDS, the sign-off command at both levels, and the project's own checks | about 2.5 h |
| `make signoff-own` | scan shift through every chain, four-state reset simulation, flat timing across the hierarchy, floorplan targets and TopMetal2 spacing | about 11 min |
| `make test-signoff-own` | each own check fed a bad input, which it must refuse | minutes |
| `make pictures` | the layout pictures in `runs/` | 1 min |
| `make worst-paths` | tables of the five worst setup and hold paths of each level's sign-off run, by mode, in `runs/` | 3 min |

`build/` holds every result. It can be a link to a cache folder; each stage
is redone when the content of its inputs changes.

![forestay_pim, routed](runs/forestay_pim_routed.png)

*The routed block: the top band along the north edge, the four partitions
below it, the east channel with the clock trunk and control wires.*

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification), the interface, the review table |
| `rtl/` | SystemVerilog: `common/` wrappers, `branch/` the partition, `top/` the top |
| `tb/` | the self-checking top-level testbench and the partition's own testbench |
| `model/` | the bit-exact reference model and its self-test |
| `tests/cases/` | test inputs and expected results written by the model, and bad inputs for the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | flow settings and Tcl hooks by level, and the make fragments |
| `scripts/` | kit set-up, macro and floorplan checks, own sign-off checks, test runner |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |
