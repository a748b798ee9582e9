Top placement
=============

The top was floorplanned from its synthesized netlist with the lane's placed abstract and slow timing
view: two rows of eight lanes, row 0 mirrored about x, a 30-row channel (8.1 um), ingress and
dispatcher in a west region, blenders, buffers, resolve and registers in an east region between two
SRAM columns that face each other. The grid has M7 straps over the lanes' M6 straps and an M8/M9 mesh.

First run
---------

WNS was -611 ps on scan_en to the lanes and hundreds of flops, and scan_in to far flops. The flow left
scan_en free in functional mode, so the 943 ps period applied to a net of over 8,000 scan enables.
Functional mode now holds scan_en and test_mode at 0 in the flow too, and the test ports get 0 ps
budgets in that mode (the specification budgets them in shift mode only). Hold of the shift paths is
left to a pass of its own at the clock tree.

Second run
----------

WNS -277 ps, TNS -32 ns. The worst paths ran from the ingress queue to the dispatcher's bounding box
and from tri_tdata pins to the ingress, through chains of 10 to 19 buffers::

    Startpoint: u_ingress.read_slot$_DFFE_PP_
    Endpoint: u_dispatch.box_min_y[1]$_DFFE_PP_
                                -276.7   slack (VIOLATED)

The layout picture showed ingress and dispatcher flops spread along the channel as far as the east
end: the west region was sized at 50% from the area before scan swap, and the placer's cell padding
filled it, so cells flowed out along the only free space, the channel. The stream pins were also
spread over the whole west edge.

Fix: the west region is sized at 30%, the top places without padding, the triangle pins gather within
40 um of the middle of the west edge (resolve pins within 24 um of the middle of the east edge), and
rst_n enters beside clk at the middle of the north edge, since it must reach both ends.

Third run
---------

With the reworked reciprocal (29,701 cells) and the lane's view, WNS is -19.1 ps and TNS -63 ps,
within the 47 ps (5% of the period) aimed at for placement. The remaining misses all run from a
blender's forwarding select to its destination product (stage 5 to stage 6)::

    Startpoint: blend[1].u_blend.u_hazard.forward_select[1]$_DFF_P_
    Endpoint: blend[1].u_blend.g_destination[3].stage6_high[22]$_DFF_P_
                                -19.1   slack (VIOLATED)

The bench showed that the forwarding branches can never be reached: results for one pixel arrive at
least 8 cycles apart, and the buffer is read at stage 3 and written at the end of stage 8, so the stored
value is always current. The forwarding datapath was removed (28,697 cells).

Fourth run
----------

WNS -149.7 ps, TNS -17.8 ns. The repair log started from a worst end on a scan input::

    0 | ... | -470.086 |   -37874.1 |    276 | blend[0].u_blend.stage7_source[43]$_DFF_P_/SI

The scan flops' SI setup arcs are timed in functional mode too, and the first flop of each of the top's
chains lay far from its scan_in pin, which the pin placer had put anywhere on the south edge. Repair
spent itself on those ends and stopped at -143 ps on a blend product, which it never reached.

Fix: after stitching, each scan port moves along the south edge to below the cell that it feeds or is fed
by (a chain's first flop, its lockup latch, or the lane at the row's end).

Fifth run
---------

WNS +15.4 ps, TNS 0. The worst paths are the blenders' source rounding (stage 4 to 5) and the
destination products (stage 5 to 6). The top holds 39,496 placed cells against 28,697 synthesized,
mostly buffers on the channel crossings and at the ports.

Open: some dispatcher cells sit in the west part of the channel, which the plan keeps for the clock
trunk, resets, scan and the color crossing. Hold, the clock tree and routing are not run yet.

.. image:: fanon_rast_placed.png
