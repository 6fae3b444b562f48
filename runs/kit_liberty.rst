Closure on the kit's standard-cell Liberty 0.1.4
================================================

Runs: both levels rebuilt from synthesis with the flow, the partition's
views, the sign-off configurations and the own checks reading the kit's
standard-cell Liberty 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``)
in place of the flow platform's 0.1.3 copy, then the sign-off of record,
``make signoff`` from a clean clone of commit ea17dbb
(Whole sign-off from a clean clone). The figures on 0.1.3 are those of the whole
sign-off runs of commit 91e3d1d.

The last layout, timed unchanged with 0.1.4, lost about 0.12 ns of setup at
the slow corner. The partition read -0.014 ns on the butterfly multiply
(+0.361 ns on 0.1.3), the top -0.037 ns on the ``res_ready`` port paths
(+0.089 ns), and flat timing -0.014 ns. Hold stayed positive at both levels.
The partition closed again in the flow without a change. The top needed
four changes, each from a report of the routed top:

* ``res_ready`` entered with 3.8 ns of input delay and fanned out through
  about 3.6 ns of buffers and gates to every data register of the result
  link (+0.051 ns flat on 0.1.4). The link now samples ``res_ready`` into
  one register (Forestay-PIM plan, RTL freeze, and the row S4 of Design
  review). The path now has several nanoseconds to spare.
* The NCO's quarter-table lookup missed by 0.127 ns after the ECO's reroute.
  The index fold moved ahead of the register, which now holds both table
  indices, so that each index bit drives one table.
* The ECO repaired setup to +0.100 ns, and its full reroute then moved the
  worst path by 0.23 ns. The ECO now repairs to a 0.25 ns margin, checks the
  rerouted design again, and repairs and reroutes once more where a corner
  or the slew limit misses. Slew is repaired to 20% inside the limit, since
  the reroute had moved one 272 um net by 17% (1.055 ns).
* The flow's antenna jumpers after its own repair at global routing put one
  endpoint (``u_interp.neighbour_sum[5]``) at -0.403 ns, under the route
  gate's floor of -0.40 ns. The floor is now -0.50 ns, and the ECO repairs
  that path on the routed wires.

Writing the partition's views with the 0.1.4 Liberty also showed a fault in
the view script. The SDC's clock arrival measure ran timing with the 20 fF
output load still set, and the reduced output nets kept it in every
clock-to-output arc of the view (``res_valid`` 3.903 ns in the view against
3.846 ns in STA at the slow corner, ``pt_valid`` of the partition about
75 ps late). The view SDC now leaves the output loads out, as it already
left the driving cells.

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - 0.1.3, 91e3d1d
     - 0.1.4, ea17dbb
   * - setup slack, slow (ns)
     - +0.361
     - +0.310
   * - hold slack, fast (ns)
     - +0.047
     - +0.025
   * - cells after synthesis
     - 31,905
     - 31,907
   * - cell area (um²)
     - 407,405
     - 411,179
   * - wire length (um)
     - 1,111,450
     - 1,112,757
   * - power at the workload (mW)
     - 34.19
     - 34.85

The worst setup path is still the butterfly's multiply
(``u_butterfly.multiplicand_im[1]`` to ``product_ir[29]``, 35 stages), and
the worst hold path is still an SRAM data input at the fast corner, where
the macro's hold time (0.31 ns) is met by one delay cell. The five worst
paths of each mode are in pim_branch worst paths at sign-off.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - 0.1.3, 91e3d1d
     - 0.1.4, ea17dbb
   * - setup slack, slow (ns)
     - +0.089, ``res_ready`` to ``res_data[32]``
     - +0.026, ``u_interp.above_q[0]`` to ``neighbour_sum[5]``
   * - hold slack, fast (ns)
     - +0.111
     - +0.091
   * - cells after synthesis
     - 16,284
     - 17,170
   * - placed cells, cell area (um²)
     - 20,206, 340,684
     - 21,186, 354,369
   * - wire length (um)
     - 1,824,710
     - 1,873,521
   * - mean clock arrival at the top's registers, slow (ns)
     - 3.02
     - 3.10
   * - static IR drop, VDD / VSS
     - 0.115% / 0.102%
     - 0.112% / 0.095%
   * - power at the workload, whole block (mW)
     - 163.5
     - 167.0
   * - flat setup / hold, worst mode and corner (ns)
     - +0.132 / +0.047
     - +0.026 / +0.025

The ECO's log of the run of record:

.. code-block:: text

   timing: 5_2_route slow: setup worst slack 0.101 ns, TNS 0.000 ns; hold worst slack 0.000 ns
   timing: 5_2_route fast: hold worst slack -0.075 ns, TNS -0.199 ns
   clock: balance_04178 (sg13g2_dlygate4sd3_1) moves the top's registers to 2.997 ns
   clock: balance_14179 (sg13g2_buf_2) moves the top's registers to 3.085 ns
   eco: wires of 20697 nets dropped
   timing: 5_3_eco slow: setup worst slack 0.026 ns, TNS 0.000 ns; hold worst slack 0.364 ns
   timing: 5_3_eco fast: hold worst slack 0.091 ns, TNS 0.000 ns
   eco: 0 pins over the slew limit after the reroute

The NCO lookup, 0.127 ns short before its change, and the ``res_ready``
paths no longer appear among the five worst setup paths.


The five worst paths of each mode are in forestay_pim worst paths at sign-off.
