First synthesis
===============

Both levels were synthesized at SS with the LVT, RVT and SLVT libraries (LVT flops only), the
functional-mode constraints and registers kept by name. The top was first synthesized with the lane
as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area (um2)
     - slack estimate (ps)
   * - rast_lane
     - 24,745
     - 6,233
     - 3,789
     - -3 (vout port path)
   * - fanon_rast, first RTL
     - 35,594
     - 8,117
     - 7,218 (SRAMs 1,835)
     - -2 (blend)
   * - fanon_rast, reciprocal rework
     - 29,648
     - 6,540
     - 6,283
     - +1
   * - fanon_rast, against the lane's timing view
     - 29,701
     - 6,540
     - n/a
     - +3

The top came out at twice its planned 18,000 cells. The largest unit was the reciprocal of the
dispatcher, a divider pipelined to take one edge a cycle (about 9,300 cells and 1,460 flops). The
dispatcher sets up one triangle at a time, so at most three divisions are ever in flight and the
pipelining bought nothing. Three iterative radix-4 dividers, one per edge, give the same quotients in
fewer cycles (19 from the second beat to the first job, against 26) for about 2,000 cells. The
blenders now multiply the 8-bit color and fold the factor of 257 into the rounding sum.

LANES follows the plan's rule at first synthesis: 16 x 24,745 + 29,701 = 425,621 cells against
about 375,400 with 14 lanes, so LANES stays 16. The lane's equivalence with its RTL was proved
(scan enable held at 0). A run on a netlist with one inverter swapped for a buffer was refused, as
it must be.
