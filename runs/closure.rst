Closure
=======

Closure started from the first full pass at commit 819df3e: the lane signed off, the top OPEN on its
parasitics row and five slew misses, and the model agreement check failing. The findings and their fixes are
rows C-1 to C-6 of *Fanon-RAST design review*. This record gives the runs that decided them. The figures
after closure come from the release run (see :doc:`release-1.0`).

Model agreement
---------------

The lane's timing views disagreed with flat timing by up to 52.1 ps on the result bus (SS setup), 31.8 ps on
``rst_n`` (FF hold) and 70.9 ps in shift mode. One result bus pin and one ``rst_n`` pin were put side by side,
stage by stage. On ``row[0].column[4].u_lane/rin_data[19]`` the view's clock to ``rout`` arc (246.3 ps with
the top's 5% late derate) matched the flat path (245.2 ps to the pin). The view's setup arc at ``rin`` was
49.7 ps, where the flat path gives 67.4 ps: 187.7 ps of late-derated data inside the lane, 18.2 ps of setup and
138.5 ps of early-derated capture clock. Without the derates the flat figure is 51.2 ps. The ``rst_n`` hold
arc differed in the same way (25.1 ps against 32.8 ps). The views had been written without the derates, on the
reasoning that the top applies them again. The model writer does leave them out of its delay arcs, but it
puts them into its setup and hold arcs, so the top lost the lane's own 5% on every path that ends inside a
lane.

Two faults of our own check added to the gap:

* The flat session read each lane pin's slack from the pin's slack property. On the result bus this read up
  to 35 ps better or worse than the worst path through the pin (631.1 ps against 596.0 ps on the pin above).
  Pins that differ from the view by more than 5 ps are now timed again by path.
* In shift mode OpenSTA passes no clock through a clock gate whose test pin is held at 1, so every register
  behind a gate went untimed in the flat session (a job capture register of the lane reported no path at all).
  The own sessions, the top's shift hold stage and its ECO now hold the gates' test pins at 0.

The shift-mode gap had a third cause: the views were written with ``scan_en`` held at 0, so they carried no
scan arcs. They are now written with ``scan_en`` free and carry the arcs of both modes.

On the layouts of the first full pass, with the new views, the functional mode agreed as below (view minus
flat, worst pin of each group; SS setup):

.. list-table::
   :header-rows: 1

   * - pins
     - before
     - after
   * - job bus (``vin_``, ``vout_``)
     - -7.2 to +0.5 ps
     - -7.2 to +0.6 ps
   * - result bus (``rin_``, ``rout_``)
     - -52.1 to +20.3 ps
     - -0.8 to +4.9 ps
   * - ``rst_n`` (FF hold)
     - -31.8 to -17.6 ps
     - -0.7 to -0.2 ps
   * - scan ports
     - -15.6 to +14.8 ps
     - -10.5 to +9.8 ps

On the release layouts the check compares the 12,050 lane pins with timed paths, in both modes at SS, TT and
FF, setup and hold. Twelve stay beyond 10 ps. ``scan_out`` of the column-7 lanes, where the chains leave the
rows, reads up to 14.5 ps better in the view, which times each chain's lockup latch as a register on the
falling edge (its clock to ``scan_out`` arc is 239.6 ps on ``row[1].column[7]``), where flat timing times a
latch. ``scan_in`` of the column-0 lanes reads up to 15.4 ps worse in the view, and ``vin_lane[1:0]`` of the
same lanes 12.7 ps worse; these two were not traced. Every other pin agrees within 9.4 ps.

Clock gating at the top
-----------------------

The top had no clock gate. 34 gates now clock the register groups that hold under a load enable (row C-1).
Counted by synthesis at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top cells
     - 32,280
     - 29,374
   * - top registers
     - 6,178
     - 6,178
   * - gated registers
     - 0
     - 2,748 (44%)
   * - clock gates
     - 0
     - 34
   * - lane gated registers
     - 3,297 of 6,019 (55%)
     - unchanged

The gates open for shift on ``scan_en`` only. Opening them on ``test_mode`` as well failed the mutant bar
(25 of 30), and without the old load conditions kept inside the gated blocks it changed the function in test
mode, which the reset bypass run exercises. The bench, coverage (98.7% of lines, 98.1% of branches) and
mutants (26 of 30, 17 of 20, the same survivors) pass on the gated RTL. A lock-step simulation against the
previous RTL, three seeds of 400,000 cycles with and without test mode, showed no port difference. No formal
equivalence check was run between the two RTL versions.

Layout found a cost. The tree builder leaves the gated branches later than the free ones (the clock tree stage
reports that ``clk`` reaches a clock gate 179.4 ps before its last register at SS). The ingress beats, which
take the triangle stream straight from the ports, are clocked about 42 ps after the port registers' mean at
FF, so the clock tree stage put 2,344 hold buffers on those inputs. The routed top holds 7,045 hold buffers
against 3,044 before. Building the tree with ``-balance_levels`` changed nothing, and was dropped.

Scan enable
-----------

The five slew misses of the first pass were on the ``scan_en`` tree, which both modes hold by case analysis,
so placement never repaired it. Placement now frees ``scan_en`` and ``test_mode`` while ``repair_design``
runs. A second repair on the global routes was tried: at a 20% margin it buffered 4,471 nets, and at 5% it
buffered 6,008, nearly all of them functional nets into or over the lanes, so it was dropped. Without it, the
ECO's repair at 20% buffered 438 nets and broke setup by 48 ps; at 10% it buffered 262, and a functional setup
and hold repair now follows it in the ECO. The routed top then met setup by +6.0 ps and shift hold by
+15.2 ps in the flow, and the sign-off's electrical check passed with no slew, capacitance or fanout miss.

Library versions
----------------

Every stage and own check now reads exactly the library versions that sign-off reads. The rebuilt lane's routed
DEF was byte-identical to the one before (SHA-256 26b34f8b...), so the slack change is zero: the first version
read had always been the one linked.

Cells added by layout
---------------------

``make buffer-count`` counts the cells that each stage adds, by instance class. The lane's figures are the
same as at the first pass (its layout did not change); the top's are after clock gating:

.. list-table::
   :header-rows: 1

   * - class
     - lane
     - top, first pass
     - top, after closure
   * - hold buffers
     - 1,560
     - 3,044
     - 7,045
   * - repair buffers and inverters
     - 1,511
     - 7,736
     - 5,170
   * - port buffers
     - 807
     - 377
     - 388
   * - clock buffers
     - 282
     - 268
     - 480
   * - tie cells, remapped logic, lockup latches
     - 100
     - 1,136
     - 806
   * - synthesized cells removed
     - -139
     - -345
     - -149
   * - routed cells
     - 28,933
     - 44,496
     - 43,114

The largest lane class is the 817 hold buffers on ``vin_data``, which feed the job capture registers behind
the capture gate. Their clock arrives 21 ps after the port registers' mean at FF (107.9 against 87.0 ps on
``job[328]``), so the ports' budget of -24 ps is spent there. The seam budget counts the 10 ps hold
uncertainty twice (row C-6), so a lane was laid out with the seam inputs from -14 ps: it placed 892 hold
buffers on ``vin_data`` against 817, within the placement's own spread, and the budget was put back.

Not done
--------

* The scan chains are stitched by location before the tree exists. Ordering them by clock arrival after the
  tree would remove most of the scan-link hold buffers (616 a lane, 2,132 at the top's ECO). It was not tried.
* The gated branches were not balanced to the free ones by hand.
* The top's tree, rebuilt with its clock gates, now reaches neighbouring lanes' clock pins up to 16.9 ps apart
  at FF (9.3 ps before), against the 10 ps that the seam budget plans. Flat hold across every seam still
  passes (+5.1 ps), but the margin is smaller than planned. The tree was not rebuilt in this release.
