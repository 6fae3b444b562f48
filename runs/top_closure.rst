Top: timing closure and sign-off
================================

Runs: ``make top-final`` with the flow of commit adabc86 on the partition's
routed views of commit 5cee4be, then ``signoff run
signoff/forestay_pim.toml --record`` (28 min 47 s at ``-j 8``), whose
figures are the forestay_pim rows of ``runs/signoff.csv``. The first
routed top (commit 0242199, runs/top_route_signoff.rst) is the run before.

The first routed top missed setup by 2.77 ns in the NCO's quarter-table
lookup, although the flow's estimate after global routing was -0.34 ns. The
band of 93 rows held the top's cells at 69% once repair, the tree and the
diodes were in, and detailed routing took the table's nets round the full
rows to about twice their placed length. The band now has 116 rows
(438.48 um), which leaves the routed cells at 53%, and the block grows to
4,751.46 um. The NCO path is now met without an RTL change, so the NCO
latency stays L = 4.

Repair before routing also saw too little wire at the slow corner. Sign-off
extracts with the kit's nominal rules and scales capacitance by 1.12 at the
slow corner and 0.88 at the fast one. ``layer_rc.tcl`` gives the flow's
estimates the same scaling, corner by corner.

The other misses had causes of their own:

* Hold on the stream inputs (-0.042 ns, ``ul0_valid`` into ``u_branch0``)
  and 314 slew misses were left by the flow's fill step, which ran straight
  after detailed routing. ``eco.tcl`` now repairs slew, setup and hold on the
  routed design, extracted at both corners, reroutes what changed and places
  the fill.
* The worst slew pins were the partitions' scan outputs, whose port buffers
  the placer left up to 4 mm from their south pins. ``scan_stitch.tcl`` moves
  every south port buffer beside its pin before repair.
* The TM2.bR marker was a narrow TopMetal2 strap that pdngen added in the
  south margin, 4.78 um from the first core strap. ``pdn_trim.tcl`` removes
  these straps, whose pieces of grid stay fed through the Metal1 rails. The
  project's own TopMetal2 check had passed that layout because it took the
  wide-line threshold from the requirements (5 um) instead of the kit's
  (2.5 um). It now uses the kit's.
* Chains of four or more rebuffer cells are stripped after each repair,
  since repair strung them along side branches that then failed.

.. code-block:: text

   timing: 4_cts slow: setup worst slack 0.021 ns, TNS 0.000 ns; hold worst slack 0.357 ns
   timing: 4_cts fast: hold worst slack 0.063 ns, TNS 0.000 ns
   timing: 5_1_grt slow: setup worst slack -0.141 ns, TNS -0.185 ns; hold worst slack 0.403 ns
   timing: 5_2_route slow: setup worst slack -0.033 ns, TNS -0.033 ns; hold worst slack -0.053 ns, TNS -0.242 ns
   timing: 5_2_route fast: hold worst slack -0.071 ns, TNS -0.430 ns
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   timing: 5_3_eco slow: setup worst slack 0.019 ns, TNS 0.000 ns; hold worst slack 0.262 ns
   timing: 5_3_eco fast: hold worst slack 0.082 ns, TNS 0.000 ns

Global routing ended with no overflow (Metal2 44%, Metal3 42% used), and
detailed routing and the ECO's reroute with 0 violations.

Sign-off gave SIGNOFF PASS with 30 checks passed. Frozen, rebuilt and faults
had nothing to judge, and record wrote the figures instead of comparing
them.

.. code-block:: text

   setup/func/slow_1p08V_125C   0.029917 ns (at least 0), res_ready to res_data[32]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C    0.07412 ns (at least 0), dl3_q[13] to u_branch3/dl_q[13]
   slew/func/slow_1p08V_125C    0 pins over; worst output654/A 0.9872 ns (at most 1)
   drop/VDD                     0.11525 % (at most 1), 1.38 mV at clkbuf_1_0_5_clk
   drop/VSS                     0.10225 % (at most 1), 1.23 mV at clkbuf_6_40__f_clk_regs
   port_skew/func/slow/clk      0.036237 ns (at most 0.5)
   mutants all                  27 of 30 caught (2 others proved equivalent)
   mutants control              16 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - 0242199
     - adabc86
   * - block height (um)
     - 4,664.52
     - 4,751.46
   * - setup slack, slow (ns)
     - -2.766
     - +0.030
   * - hold slack, fast / typ (ns)
     - -0.042 / -
     - +0.074 / +0.145
   * - slew pins over 1 ns
     - 314
     - 0
   * - DRC markers
     - 1 (TM2.bR)
     - 0
   * - LVS
     - clean
     - clean
   * - static IR drop, VDD / VSS
     - 0.11%
     - 0.115% / 0.102%
   * - top's placed cells, cell area (um²)
     - 20,594, 346,149
     - 20,190, 340,565
   * - power at the workload, whole block (mW)
     - 164.5
     - 163.5
   * - clock latency, skew, slew at typ
     - 2.45 ns, 0.089 ns, 46 ps
     - 2.33 ns, 0.050 ns, 51 ps

.. image:: forestay_pim_routed.png
   :width: 160

Clock balance
-------------

Flat timing of that top (``make check-flat-sta``) failed setup by 0.449 ns
at the slow corner, on 117 endpoints, all of them paths from ``res_ready``
to the result link's data registers. No path between registers failed.
Sign-off counts port budgets from the mean clock arrival at the top's own
registers (2.33 ns), and flat timing from the mean over every register of
the block, the partitions' included (about 2.93 ns). The two differed
because the top's registers clocked 0.65 ns ahead of the partitions'
registers, although the tree builder had balanced them: its placement
estimate put the top's tree at 2.94 ns and the extracted tree at 2.35 ns.

``clock_balance.tcl``, in the ECO, now measures both on the extracted wires
and puts a delay cell ahead of the top's register tree. Rerouting after the
ECO's repair then moved six slews from under 1 ns to 1.031 ns, so the repair
now keeps 10% inside the slew limit, and setup is repaired to a 0.1 ns
margin to cover the small difference left between the two references.

.. code-block:: text

   clock: partitions' registers at 3.006 ns (view insertion 1.882 ns), top's registers at 2.351 ns, slow corner
   clock: top register tree starts at delaybuf_0_clk/A
   clock: balance_03924 (sg13g2_dlygate4sd3_1) moves the top's registers to 3.020 ns
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0038] Inserted 16 buffers in 16 nets.
   [INFO RSZ-0094] Found 9 endpoints with setup violations.

The ECO then reported +0.078 ns of setup at the slow corner and +0.111 ns
of hold at the fast one. The whole sign-off run of commit 91e3d1d, with
``--record``, gave SIGNOFF PASS with 30 checks passed, and its figures
replaced the top's rows of ``runs/signoff.csv``. A first whole run of this
layout was started while the partition's own run was still rewriting its
folder; its DRC read a merged GDS 30% larger than the layout's and ran for
over an hour, so it was stopped and the run repeated.

.. code-block:: text

   setup/func/slow_1p08V_125C   0.088646 ns (at least 0), res_ready to res_data[32]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C    0.11101 ns (at least 0), u_result_link.queue[149]$_DFFE_PN0P_/Q to u_result_link.queue[67]$_DFFE_PN0P_/SCD
   slew/func/slow_1p08V_125C    0 pins over; worst _23580_/A1 0.9234 ns (at most 1)
   drop/VDD                     0.11458 % (at most 1), 1.37 mV
   drop/VSS                     0.10233 % (at most 1), 1.23 mV

.. list-table::
   :header-rows: 1

   * - figure
     - adabc86
     - 91e3d1d
   * - mean clock arrival at the top's registers, slow (ns)
     - 2.33
     - 3.02
   * - setup slack, slow (ns)
     - +0.030
     - +0.089
   * - hold slack, fast / typ (ns)
     - +0.074 / +0.145
     - +0.111 / +0.213
   * - flat setup / hold, worst mode and corner (ns)
     - -0.449 / +0.020
     - +0.132 / +0.047
   * - clock skew, slew at typ
     - 0.050 ns, 51 ps
     - 0.055 ns, 51 ps
   * - top's placed cells, cell area (um²)
     - 20,190, 340,565
     - 20,206, 340,684
   * - power at the workload, whole block (mW)
     - 163.5
     - 163.5

What this run leaves unchecked:

* The IR drop is static and fed ideally over all 189 TopMetal2 pin shapes of
  each rail, since the block has no pads of its own. The chip's real feed
  points are not modelled.
* Antenna repair was judged by ``check_antennas`` and the kit's deck. The
  stricter copy of the antenna deck that counts only diodes as protection
  was not run.
* The partition's views come from the flow platform's standard-cell Liberty
  (release 0.1.3). With the kit's 0.1.4 Liberty the partition's own slow
  setup reads -0.231 ns; the top was not timed with it.
* Mutant survivors of this draw are listed in runs/mutants.rst.

After this run ``make signoff-own`` passed: scan shift through all 4 + 20
chains, the four-state reset simulation, flat timing (+0.132 ns setup,
+0.047 ns hold, worst over both modes and corners) and the floorplan targets
with the TopMetal2 spacing.
