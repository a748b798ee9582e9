Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d5e352b, with an empty
build folder, followed by ``make handoff``. It built both levels from their sources to GDS, ran the sign-off
command on the lane and then on the top, and then every own check. ``--record`` wrote the run's main figures
to runs/signoff.csv, which is committed with this record.

Verdicts
--------

The lane is signed off. The top is OPEN on one item, a fault of the sign-off command::

    SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  parasitics   0 of 3 items passed, 117 s
            fail SS: 5586 of 49516 loaded nets have no or partial parasitics (unrouted or open?)
    PASS  drc          3 of 3 items passed, 1171 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN fanon_rast (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna,
      rebuilt, faults, record

The 5,586 nets are the abutted lane seams, which join pin to pin with no wire. The seam-nets check, run on the
same layout, stands in for the open item (see Own checks).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rast_lane
     - fanon_rast
   * - setup slack, SS, functional
     - +16.8 ps
     - +12.5 ps
   * - hold slack, worst mode and corner
     - +5.1 ps
     - +9.3 ps (shift, FF); functional FF +14.4 ps
   * - setup slack, SS, shift
     - +889.2 ps
     - +702.7 ps
   * - clock latency and skew at SS (own registers)
     - 164.2 ps, 13.3 ps
     - 382.2 ps, 24.7 ps
   * - port register spread about the mean, SS
     - 6.7 ps
     - 12.7 ps (limit 47.2 ps)
   * - IR drop, VDD and VSS
     - 0.44%, 0.43%
     - 1.84%, 1.97%
   * - power, workload at TT
     - 15.4 mW
     - 316.2 mW, of which 304.8 mW in the lanes and SRAMs
   * - synthesized cells
     - 24,812
     - 29,350 (sign-off's count)
   * - placed cells
     - 28,933
     - 43,090
   * - die
     - 108.864 x 72.36 um (7,877 um\ :sup:`2`)
     - 972.0 x 156.6 um (152,215 um\ :sup:`2`)
   * - coverage, lines and branches
     - 100%, 98.1%
     - 98.7%, 98.1%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 17 of 20
   * - throughput and latency
     - 47 cycles
     - 1.959 results a cycle

Before closure the top's workload power was 321.0 mW, with the lanes and SRAMs counted the same way, so the
top's own cells went from about 16.3 mW to 11.4 mW with clock gating.

Own checks
----------

One flat timing session (shift mode, SS) was killed out of memory: each takes about 8 GB, and a debugging
session of ours ran beside the six of the release run. It was run again alone in the same build with
``make flat-timing model-agreement``, followed by ``make ir-sum seam-nets``. The own timing sessions now run
four at a time, and ``.DELETE_ON_ERROR`` removes a dead session's partial results.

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
     - lane 17.13%, top 11.62%, whole design 16.66%
   * - IR sum
     - PASS
     - VDD 2.284%, VSS 2.397% (limit 3%)
   * - seam nets
     - PASS
     - 5,586 nets in 14 seams, none wired, no other unwired net, the sign-off's count 5,586
   * - flat timing
     - FAIL
     - setup +6.3 ps (func, SS), +699.0 ps (shift, SS); hold +5.1 ps (FF, both modes); insertion 417.3 ps and
       skew 38.1 ps at SS, 262.1 ps and 39.1 ps at FF; lane alone 186.7 ps and 13.1 ps at SS; neighbouring
       lanes' clock pins up to 14.8 ps apart at SS and 16.9 ps at FF, against 10 ps
   * - model agreement
     - FAIL
     - 12 of the 12,050 timed lane pins beyond 10 ps, at SS or TT: ``scan_out`` of the column-7 lanes up to
       14.5 ps, ``scan_in`` of the column-0 lanes up to 15.4 ps, ``vin_lane`` of the column-0 lanes up to
       12.7 ps; all others within 9.4 ps in both modes at SS, TT and FF
   * - cells added by layout
     - reported
     - lane 4,121, top 13,740; 506,042 routed cells in all

The lane's clock pins sit 217.6 to 242.6 ps after the port at SS, which pairs neighbours such as columns 0 and 1
14.7 ps apart. Before clock gating they were 285.8 to 296.6 ps, within 9.3 ps of each other. The top's tree
was not rebuilt to balance them again in this release.

``make handoff`` then wrote every view into build/handoff: for the lane its GDS, abstract, Liberty at SS, TT
and FF, netlist, parasitics under each corner's name and the constraints of both modes; for the top its GDS,
abstract, netlist with and without the lanes' netlists, parasitics and constraints.

The tagged commit
-----------------

The commit tagged ``release-1.0`` was rebuilt the same way from a clean checkout, with ``make signoff`` (the
record compared, not written) and ``make handoff``. Its routed DEFs were identical to the release run's (the
top's SHA-256 begins 0e0e843c, the lane's 26b34f8b). The lane gave SIGNOFF PASS with 28 checks, the top
SIGNOFF OPEN with 29 checks passing and the parasitics item open, the record check passing at both levels. The
own checks gave the same verdicts and figures: scan shift, four-state reset, SLVT share, IR sum and seam nets
pass; flat timing fails on the same six neighbouring pairs at each corner, and model agreement on the same 12
pins. ``make handoff`` wrote every view.

Not run or not checked
----------------------

* IR drop is static, with ideal supplies over every M9 strap of the top, not under a bump array.
* The SRAM's Liberty is typical only; every figure through it carries a 10% derate and is an estimate.
* No ATPG pattern set exists; the scan check shifts random patterns through every chain.
* No formal equivalence check was run between the RTL before and after clock gating; a lock-step simulation
  stands in for it.
