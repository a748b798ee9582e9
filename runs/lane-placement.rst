Lane placement
==============

The lane was floorplanned from its synthesized area at 58% and 3:2 (108.864 x 72.36 um), with every
vin/rin pin at the height and layer of its vout/rout twin, the south-edge pins on M3, taps, the M1/M2
rails with M5 and M6 straps, and scan flops swapped in. Global placement was followed by scan
stitching by location into two chains, each ending in a lockup latch, then repair and detailed
placement.

First run
---------

Internal paths met with 32 ps to spare, but both scan outputs missed by about 450 ps::

    Startpoint: scan_lockup_1 (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[1] (output port clocked by clk)
                                -453.6   slack (VIOLATED)

The constraints gave the scan ports the flop-to-flop seam split (120/793 ps). A chain leaves through a
latch that opens on the falling edge, so its output can never be due 150 ps after the rising edge.
The hop to the next lane's first scan flop really has half a period.

Fix
---

The scan ports got a split of their own, 650 ps for the sender (latch open at 471 ps plus about
100 ps) and 263 ps for the receiver. Functional mode now holds scan_en at 0 in the flow as well as at
sign-off. Chains are ordered up and down 5.4 um columns from west to east, so each starts near the
south edge. Port buffers were added.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - before
     - -453.6
     - -895.7
     - 59%
   * - after
     - +11.8
     - 0
     - 60%

The worst path is now the right clip's split crossing multiply (s1 slope to s2 offset), with 11.8 ps
to spare. The early sign-off run on this layout passed lock, placement (taps), sdc, constrained and
exceptions once the lane's port budgets were stated in its configuration. Hold, the clock tree and
routing are not run yet.

.. image:: rast_lane_placed.png
