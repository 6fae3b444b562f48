Partition: clock tree, routing and sign-off
===========================================

Runs: ``make branch-final branch-views`` (flow run 2) at commit 5cee4be's
scripts, then ``signoff run signoff/pim_branch.toml``. Run 1 was the same
flow before the hold margin and the ECO stage.

Run 1 signed off everything but three items:

.. code-block:: text

   structure    test_mode is an unread input of the partition
   constrained  scan_out has no output delay in the func mode
   slack        hold/func/fast_1p32V_m40C  -0.0066 ns
                at u_power_acc.u_accumulator.u_macro/A_DIN[8]

The partition does not use ``test_mode`` (its clock gates take ``scan_en``),
so an ``[[allow]]`` entry gives the reason. The func SDC now gives
``scan_out`` an output delay. The hold miss came from the flow's estimate,
which read fast-corner hold about 80 ps better than the extracted layout.
The hold margin of the post-tree repair was raised to 0.1 ns, and an ECO
stage now extracts the routed database as sign-off does and repairs only if
a corner misses. Tried on run 1's database, the ECO added 4 hold buffers and
gave +0.026 ns; in run 2 it found nothing to repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup slack, slow (ns)
     - +0.126
     - +0.361
   * - hold slack, slow / fast (ns)
     - +0.071 / -0.0066
     - +0.169 / +0.047
   * - global-route overflow
     - 0
     - 0
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - clean
   * - static IR drop, VDD / VSS
     - 
     - 1.09 mV / 1.10 mV (0.09% each, limit 2%)
   * - power at the workload
     - 
     - 34.2 mW
   * - clock latency, skew, slew (slow)
     - 
     - 1.894 ns, 0.316 ns, 78 ps
   * - cells, cell area
     - 30,604, 406,279 um²
     - 30,665, 407,405 um²

Hold at the SRAM inputs (design review R7): after the tree the worst slow
figure was +0.25 ns (``u_array_b.u_half0.u_macro/A_DIN[31]``) and the worst
fast one +0.10 ns; after routing, extracted, +0.17 ns slow and +0.05 ns fast
at ``u_array_a.u_half0.u_macro/A_DIN[17]``. The final netlist holds 375
delay cells.

Run 2's stage times: synthesis 89 s, floorplan and placement about 7 min,
tree 110 s, global route 345 s, detailed route 1,209 s on 8 threads, final
stage and GDS about 2 min; sign-off 24.6 min.

Not checked by these runs: the flow's own vectorless IR estimate (168 mW,
2.65% on VDD) is not a sign-off figure and was not used.

.. image:: pim_branch_routed.png
   :width: 600

The routed partition: arrays A and the accumulator in the north row, array B
in the south row, the logic band between them.
