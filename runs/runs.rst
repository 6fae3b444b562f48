Runs
====

Each row is one run that reached the stage named. Slack is at the slow
corner with 5% derate and 0.26 ns setup uncertainty; hold is the worst of
both corners. A dash means the stage does not give the figure. A row of
both levels gives the partition's figure first; a row of the faster grade's
layout gives the slack at 8.51 ns first and at 8.138 ns second.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - pim_branch
     - 8dc7062, first synthesis
     - synthesis, floorplan
     - -
     - -
     - -
     - -
     - -
     - 369,061 (30,262 cells)
     - branch_first_synthesis.rst
   * - pim_branch
     - 8dc7062, RTL 4aa349b
     - detailed placement
     - 0.000
     - 0.000
     - -0.393 (not repaired)
     - -
     - -
     - 379,959 (29,731 cells)
     - branch_place.rst
   * - forestay_pim
     - 28eebf1
     - detailed placement
     - -3.27
     - -617.0
     - -
     - 0 at 89.28 um channel, 5,272 at 70 um
     - -
     - 230,892 own cells (14,945)
     - top_place.rst
   * - pim_branch
     - run 1, sign-off
     - GDS, sign-off
     - +0.126
     - 0.000
     - -0.0066 (fast)
     - 0
     - 0
     - 406,279 (30,604 cells)
     - branch_route_signoff.rst
   * - pim_branch
     - run 2 (commit 5cee4be), sign-off
     - GDS, sign-off
     - +0.361
     - 0.000
     - +0.047 (fast)
     - 0
     - 0
     - 407,405 (30,665 cells)
     - branch_route_signoff.rst
   * - forestay_pim
     - 0242199, sign-off
     - GDS, sign-off
     - -2.766
     - -130.1
     - -0.042 (fast)
     - 0
     - 1 (TM2.bR)
     - 346,149 own cells (20,594 placed)
     - top_route_signoff.rst
   * - forestay_pim
     - adabc86, sign-off
     - GDS, sign-off
     - +0.030
     - 0.000
     - +0.074 (fast)
     - 0
     - 0
     - 340,565 own cells (20,190 placed)
     - top_closure.rst
   * - both levels
     - aec2dcb, ``make signoff`` from a clean clone
     - GDS, sign-off, own checks
     - +0.361 / +0.030
     - 0.000
     - +0.047 / +0.074 (fast)
     - 0
     - 0 / 0
     - as recorded
     - make_signoff.rst
   * - forestay_pim
     - 91e3d1d (clock balance), sign-off
     - GDS, sign-off
     - +0.089
     - 0.000
     - +0.111 (fast)
     - 0
     - 0
     - 340,684 own cells (20,206 placed)
     - top_closure.rst
   * - pim_branch
     - f35773a, Liberty 0.1.4, sign-off
     - GDS, sign-off
     - +0.310
     - 0.000
     - +0.025 (fast)
     - 0
     - 0
     - 411,179 (30,938 placed)
     - kit_liberty.rst
   * - forestay_pim
     - 91e3d1d layout timed with 0.1.4
     - sign-off timing only
     - -0.037
     - -
     - +0.091 (fast)
     - -
     - -
     - as 91e3d1d
     - kit_liberty.rst
   * - forestay_pim
     - 1ef15b6, ready register, 0.1.4
     - GDS, sign-off
     - -0.127
     - -0.264
     - +0.090 (fast)
     - 0
     - 0
     - 355,617 (NCO lookup, 2 slew pins)
     - kit_liberty.rst
   * - forestay_pim
     - 3eaeb15, NCO index register
     - global route
     - -0.403
     - -0.734
     - +0.054 (fast)
     - 0
     - -
     - - (route gate)
     - kit_liberty.rst
   * - forestay_pim
     - 7f89829, gate at -0.5 ns
     - ECO, stopped
     - +0.101 (routed)
     - 0.000
     - -0.075 (fast)
     - 0
     - -
     - - (GRT-0703)
     - kit_liberty.rst
   * - forestay_pim
     - e3e4d92, ECO second check
     - GDS, sign-off
     - +0.026
     - 0.000
     - +0.091 (fast)
     - 0
     - 20,568 (minimum area)
     - 354,369 (21,186 placed)
     - kit_liberty.rst
   * - pim_branch
     - ea17dbb, clean ``make signoff``, release bars
     - GDS, sign-off
     - +0.310
     - 0.000
     - +0.025 (fast)
     - 0
     - 0
     - 411,179 (30,938 placed)
     - make_signoff.rst
   * - forestay_pim
     - ea17dbb, clean ``make signoff``, release bars
     - GDS, sign-off
     - +0.026
     - 0.000
     - +0.091 (fast)
     - 0
     - 0
     - 354,369 (21,186 placed)
     - make_signoff.rst
   * - both levels
     - d0ba217, benches at 117.5 and 122.88 MHz
     - RTL benches
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_grades.rst
   * - both levels
     - d0ba217, ``make signoff``, release bars, release 1.0 layouts
     - GDS, sign-off, own checks
     - +0.310 / +0.026
     - 0.000
     - +0.025 / +0.091 (fast)
     - 0
     - 0 / 0
     - as ea17dbb
     - bench_grades.rst
   * - both levels
     - f8400b9, release layouts timed at 8.138 ns
     - static timing
     - -0.062 / -0.346
     - -0.073 / -3.092
     - +0.025 / +0.091 (fast)
     - -
     - -
     - as ea17dbb
     - grade_release_timing.rst
   * - pim_branch
     - 131a008, first build at 8.138 ns
     - GDS, sign-off at both clocks
     - +0.616 / +0.244
     - 0.000
     - +0.026 (fast)
     - 0
     - 0
     - 416,425 (31,424 placed)
     - grade_builds.rst
   * - forestay_pim
     - 2e29b89, first build at 8.138 ns
     - GDS, sign-off at both clocks
     - +0.628 / +0.256
     - 0.000
     - +0.100 (fast)
     - 0
     - 0
     - 344,395 (21,195 placed)
     - grade_builds.rst
   * - pim_branch
     - 8a7d7df, clean ``make signoff``, release bars, both clocks
     - GDS, sign-off at both clocks, own checks
     - +0.616 / +0.244
     - 0.000
     - +0.026 (fast)
     - 0
     - 0
     - 416,425 (31,424 placed)
     - make_signoff.rst
   * - forestay_pim
     - 8a7d7df, clean ``make signoff``, release bars, both clocks
     - GDS, sign-off at both clocks, own checks
     - +0.628 / +0.256
     - 0.000
     - +0.100 (fast)
     - 0
     - 0
     - 344,395 (21,195 placed)
     - make_signoff.rst
   * - pim_branch
     - 88856b3, spare groups
     - GDS, sign-off at both clocks under the layout's own names
     - +0.675 / +0.303
     - 0.000
     - +0.036 (fast)
     - 0
     - 0
     - 428,229 (32,192 placed, 720 spares)
     - spares_builds.rst
   * - forestay_pim
     - 88856b3, spare groups with flops in the channel
     - clock tree, stopped in global routing
     - -3.801 (flow, 8.138 ns)
     - -2,357.9
     - -2.725 (slow)
     - -
     - -
     - -
     - spares_builds.rst
   * - forestay_pim
     - 9f3d2ee, spare groups, the channel's without flops
     - GDS, sign-off at both clocks failed on slew (3 pins, 1.041 ns)
     - +0.271 (flow, 8.138 ns)
     - 0.000
     - +0.094 (fast, flow)
     - 0
     - -
     - 345,239 + 8,589 spares
     - spares_builds.rst
   * - pim_branch
     - bf8873c, ``--record`` of the layout with spare cells
     - sign-off at both clocks
     - +0.675 / +0.303
     - 0.000
     - +0.036 (fast)
     - 0
     - 0
     - 428,229 (32,192 placed, 720 spares)
     - spares_builds.rst
   * - forestay_pim
     - 6bcbc45, mend stage on 9f3d2ee, ``--record`` at d0b44b5 and bf8873c
     - GDS, sign-off at both clocks, own checks
     - +0.740 / +0.368
     - 0.000
     - +0.094 (fast)
     - 0
     - 0
     - 353,868 (22,051 placed, 784 spares)
     - spares_builds.rst
   * - pim_branch
     - 5576ca2, clean ``make signoff``, release bars, both clocks
     - GDS, sign-off at both clocks, own checks
     - +0.675 / +0.303
     - 0.000
     - +0.036 (fast)
     - 0
     - 0
     - 428,229 (32,192 placed, 720 spares)
     - make_signoff.rst
   * - forestay_pim
     - 5576ca2, clean ``make signoff``, release bars, both clocks
     - GDS, sign-off at both clocks, own checks
     - +0.740 / +0.368
     - 0.000
     - +0.094 (fast)
     - 0
     - 0
     - 353,868 (22,051 placed, 784 spares)
     - make_signoff.rst
