Run 3: global placement after the two bench fixes
=================================================

Commit 7c30487 (bonding after a lane reset, and reassembly at the full
fragment rate) was taken from a clean clone through synthesis, floorplan and
global placement, the stages that CI runs, to see that the changed RTL still
goes through the flow and meets the floorplan targets.

.. code-block:: text

   99009 2.12E+04 cells
   check_floorplan: core 161.84 x 215.73 um, height:width 1.333
   check_floorplan: utilization 52.40% in the floorplan, 53.19% placed
   check_floorplan: 26 chains for one in every 600 flops of a domain, 26 scan inputs
   check_floorplan: PASS

Synthesis gave 1,466 more cells than in run 2, most of them the next-frame
bits of the flow record and the promotion of parked slots in reassembly. The
outline grew by 0.6 um in width and 0.8 um in height.

Not run: detailed placement and repair, so no placed timing exists for this
commit yet. Run 2 remains the latest placed timing.
