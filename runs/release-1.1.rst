Release 1.1
===========

Release 1.1 is the closure state. Its run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 259f530, with an empty build folder, followed by ``make handoff`` (the closure run of
:doc:`lane-clock`). It built both levels from their sources to GDS, ran the sign-off command on the lane and
then on the top, and then every own check. ``--record`` wrote the run's main figures to runs/signoff.csv,
which is committed with the closure records.

Verdicts
--------

The lane is signed off. The top is OPEN on one item, the parasitics check, a fault of the check::

    SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  parasitics   0 of 3 items passed, 104 s
            fail SS: 5586 of 54003 loaded nets have no or partial parasitics (unrouted or open?)
    PASS  drc          3 of 3 items passed, 1158 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN fanon_rast (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna,
      rebuilt, faults, record

The 5,586 nets are the abutted lane seams, 14 seams of 399 pins, which join pin to pin with no wire. The
sign-off's routing check traces no open on them, and the floorplan check holds every west pin to the height
and layer of its east twin. The seam-nets check, run on the same layout, stands in for the open item (see
Own checks).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rast_lane
     - fanon_rast
   * - setup slack, SS, functional
     - +16.8 ps
     - +5.0 ps (``res_tready`` to ``u_resolve.entry1[68]``)
   * - hold slack, worst mode and corner
     - +5.1 ps
     - +12.6 ps (shift and functional, FF)
   * - setup slack, SS, shift
     - +889.2 ps
     - +644.0 ps
   * - clock latency and skew at SS (own registers)
     - 164.2 ps, 13.3 ps
     - 399.2 ps, 39.9 ps
   * - port register spread about the mean, SS
     - 6.7 ps
     - 17.2 ps (limit 47.2 ps)
   * - IR drop, VDD and VSS
     - 0.44%, 0.43%
     - 1.84%, 1.97%
   * - power, workload at TT
     - 15.4 mW
     - 316.6 mW, of which 304.7 mW in the lanes and SRAMs
   * - synthesized cells
     - 24,812
     - 29,350 (sign-off's count)
   * - placed cells
     - 28,933
     - 47,577
   * - die
     - 108.864 x 72.36 um (7,877 um\ :sup:`2`)
     - 972.0 x 156.6 um (152,215 um\ :sup:`2`)
   * - coverage, lines and branches
     - 100%, 98.1%
     - 98.7%, 98.1%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 16 of 20
   * - throughput and latency
     - 47 cycles
     - 1.959 results a cycle

Own checks
----------

Every own check passes on the closure run's layouts.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan shift
     - PASS
     - 10 chains: lane 3,117 and 3,116 flops, top 24,936, 24,928, 24,936, 24,928 (through the lanes), 1,982 three
       times and 186, each shifted intact at 5 ns
   * - four-state reset
     - PASS
     - 6 of 6 outputs known for 400 cycles after release
   * - SLVT share
     - PASS
     - lane 17.13%, top 14.86%, whole design 16.92% (limit 25%)
   * - IR sum
     - PASS
     - VDD 2.286%, VSS 2.398% (limit 3%)
   * - seam nets
     - PASS
     - 5,586 nets in 14 seams, none wired, no other unwired net, the sign-off's count 5,586
   * - flat timing
     - PASS
     - setup +5.2 ps (func, SS), +642.6 ps (shift, SS); hold +5.1 ps (FF, both modes); insertion 438.5 ps and
       skew 46.1 ps at SS, 277.3 ps and 45.7 ps at FF; lane alone 186.7 ps and 13.1 ps at SS; lanes' clock pins
       251.2 to 257.5 ps after the port at SS, neighbours within 4.8 ps at SS and 4.6 ps at FF, against 10 ps
   * - model agreement
     - PASS
     - all 12,050 timed lane pins within 6.9 ps of flat timing, in both modes at SS, TT and FF, setup and hold;
       worst ``row[0].column[2].u_lane/vin_lane[1]``, functional setup at SS
   * - cells added by layout
     - reported
     - lane 4,121, top 18,227; 510,529 routed cells in all

The own checks all ran in the one build, with no session run again.

``make handoff`` then wrote every view into build/handoff: for the lane its GDS, abstract, Liberty at SS, TT
and FF, netlist, parasitics under each corner's name and the constraints of both modes; for the top its GDS,
abstract, netlist with and without the lanes' netlists, parasitics and constraints.

Why 1.1 supersedes 1.0
----------------------

Release 1.0 fails two acceptance checks that the closure run passes (:doc:`release-1.0`). In flat timing,
neighbouring lanes' clock pins were up to 14.8 ps apart at SS and 16.9 ps at FF, against 10 ps. In model
agreement, 12 lane pins differed from flat timing by more than 10 ps. The lanes' clock trunk closed the first,
and counting the flat session's port budgets from the view session's reference registers closed the second
(:doc:`lane-clock`).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - neighbouring lanes' clock pins, SS / FF
     - 14.8 / 16.9 ps (FAIL)
     - 4.8 / 4.6 ps
   * - lane pins beyond 10 ps in model agreement
     - 12 (FAIL)
     - none, worst 6.9 ps
   * - lanes' clock pins after the port, SS
     - 217.6 to 242.6 ps
     - 251.2 to 257.5 ps
   * - top setup slack, SS
     - +12.5 ps
     - +5.0 ps
   * - top placed cells
     - 43,090
     - 47,577
   * - top power, workload at TT
     - 316.2 mW
     - 316.6 mW

The lane's figures are the same in both releases.

The tagged commit
-----------------

The tag ``release-1.1`` is on the commit that adds this record, whose README carries the closure run's
figures. The commits after 259f530 up to it change only documents and records: the README, the
specification, the integration notes, the run records with runs/signoff.csv and the routed picture, and the
pending list. The tagged commit itself was not rebuilt, since its sources, constraints and flow are those of
259f530.

Open items
----------

* The parasitics check counts the 5,586 abutted seam nets as unrouted, a fault of the check. The seam-nets
  check stands in for it.
* The lanes' clock pins are 251.2 to 257.5 ps from the clock port at SS, 6 to 12 ps past the 245 ps budget of
  the specification's clock structure, because the trunk's first span is 218 um long and takes 52 ps of wire
  at SS. Insertion and skew through the hierarchy stay within their limits.
* Top setup at sign-off is +5.0 ps (+12.5 ps at release 1.0), on the port ``res_tready`` into the resolve
  registers.
* The lane's view keeps both arcs of its ``vin_lane``/``strap_col`` compare, while flat timing of a column-0
  lane sees one, since its straps are tied to zero. The pins agree within 6.9 ps on this layout.
* One control mutant of the top's draw was killed in a run of the same layout in the working build and survived
  in this run (control mutants 85% and 80%, both over the bar). It was not traced.
* The clock gates open on ``scan_en`` only, and test mode keeps the functional enables (design review, row
  C-1).
* The routed slice holds 510,529 cells, 27% over the planned 402,000, mostly hold buffers behind clock gates
  and on scan links, and 5,330 buffers that global-route repair added in its last pass.
* The top's mutant draw leaves survivors (7, 12, 19, 20) that the testbench reasons equivalent under the
  protocol.

Not run or not checked
----------------------

* IR drop is static, with ideal supplies over every M9 strap of the top, not under a bump array.
* The SRAM's Liberty is typical only. Every figure through it carries a 10% derate and is an estimate, and the
  read paths from ``rdata_out`` were not timed apart on this layout.
* No ATPG pattern set exists. The scan check shifts random patterns through every chain.
* No formal equivalence check was run between the RTL before and after clock gating. A lock-step simulation
  stands in for it.
* Every flat timing session notes 212 drivers without parasitics. They were not traced for this record.
