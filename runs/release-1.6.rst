Release 1.6
===========

Release 1.6 adds a 1,200 MHz grade of the slice beside the 1.06 GHz design of release 1.5, which stays released as
it is. The grade's levels are ``rast_lane_1200`` and ``fanon_rast_1200``: the modules ``rast_lane`` and
``fanon_rast`` built under the define ``FANON_GRADE_1200`` with ``clk`` at 0.833 ns and the same absolute port
budgets (*Fanon-RAST plan*, section 1,200 MHz grade). Release 1.5 now builds from a checkout without history.

Runs
----

The release 1.6 run of the grade is a clean checkout of commit ``d991a38`` built with ``make signoff-1200
SIGNOFF_FLAGS=--record`` from an empty build folder: both levels from their sources to GDS, the lane signed off
(SIGNOFF PASS) and the top signed off once, which failed on two slew pins of ``test_mode``. The same build folder
was then taken on with checkouts of three later commits, each time rebuilding only the stages whose inputs changed:
``908c4db`` (port slew stage; signed off OPEN, but its placement had 35 of the 75 spare clusters, see the spare
rows below), ``110b60a`` (the grade's spare rows; the top laid out again from placement, which failed sign-off on
six repeater nets' slew) and ``8909ce8`` (the slew stage doubles those repeaters' drive; only that stage and the GDS
were rebuilt). At ``8909ce8`` the top was signed off with ``--record`` and the own checks, ``make handoff-1200``,
``make pictures-1200``, ``make path-classes-1200`` and ``make top-ir-placed-1200`` were run. The lane's sign-off
is the first one, on the same lane. The grade's figures below come from that run unless a row says otherwise; the
grade's bump pitch analysis ran on the build of ``908c4db``, and the own checks' damaged cases were run for the grade
on the trial builds, not on the final one.

The release 1.6 run of the 1.06 GHz design is a checkout of commit ``a0647ac`` without history (``git archive``)
built with ``make signoff`` from an empty build folder. Its routed DEFs and netlists, both levels, base and metal
revision, and its synthesized netlists are byte-identical (SHA-256) to the release 1.5 run's. ``rast_lane`` SIGNOFF
PASS (28 checks), ``fanon_rast`` SIGNOFF OPEN with the parasitics row alone (30 checks passed, ``frozen``,
``equiv`` and ``rtl`` among them), and every own check passed (``make signoff`` exit 0). A second checkout without
history, of commit ``ef76eca``, run on that build folder with ``make lane-final top-final lane-views``, synthesized
again and found every layout stage up to date, so the later commits leave the 1.06 GHz design's inputs as they
were.

Trial at the grade's clock
--------------------------

Both levels were synthesized and placed from the RTL of release 1.5 at 0.833 ns, with scan flops, clock gates, OCV
and uncertainty in; ``make path-classes-1200`` (``flow/trial``) reads the worst placed setup slack of each class of
paths at SS, one path an endpoint. The lane's first trial had 73.44 um of height (see G-7), the top's first trial
the 1.06 GHz lane views, its second the grade's.

.. list-table:: Lane, ps
   :header-rows: 1

   * - class
     - trial placed
     - release placed
     - release sign-off
   * - clip low product, S0 to S1
     - +10.9
     - +12.0
     - +17.4
   * - clip high product, S1 to S2
     - +15.4
     - +15.4
     - +19.0
   * - clip pair select to S0
     - +20.5
     - +38.2
     - +47.4
   * - shoelace cross products
     - +23.2
     - +31.4
     - +38.6
   * - shoelace 40-bit accumulate
     - +70.5
     - +85.7
     - +67.4
   * - shoelace magnitude and round
     - +175.5
     - +134.8
     - +59.8
   * - clip clamp and write
     - +62.2
     - +81.3
     - +88.8

Every lane class met at placement, the worst at +10.9 ps (``left_clip.s0_slope[8]`` to ``s1_low_part[25]``;
the 1.06 GHz lane read +14.55 ps there with 0.943 ns), so the lane's RTL is the same in both grades. Sign-off
classes come from the lane's SS timing table (``--signoff``); a class's worst path there need not be the placed one.

.. list-table:: Top, ps
   :header-rows: 1

   * - class
     - first trial
     - second trial
     - release placed
     - release sign-off
     - what moved it
   * - scan into top flops (SI)
     - -29.4
     - +165.7
     - +203.9
     - +108.0
     - west chains start beside their heads (G-6)
   * - lane to lane seams
     - +8.7
     - +34.5
     - +111.1
     - +50.7
     - scan pins at the lane's ends (G-6)
   * - blender rounding and products
     - +14.0
     - +12.7
     - +26.6
     - +19.7
     -
   * - reciprocal
     - +15.8
     - +35.1
     - +32.3
     - +40.5
     -
   * - ingress
     - +19.7
     - +37.1
     - +42.3
     - +41.1
     -
   * - ``res_tready`` into resolve
     - +68.4
     - +60.3
     - +111.2
     - +2.6
     - output queue (G-1), port ECO (G-8)
   * - resolve outputs
     - +110.7
     - +125.0
     - +112.9
     - +260.6
     -
   * - ``tri_tready``
     - +109.9
     - +212.6
     - +158.3
     - +364.8
     -
   * - dispatcher
     - +159.0
     -
     - +124.1
     - +107.4
     -

``res_tready`` meets at placement only while the clocks are ideal. Release 1.5's sign-off timed it into
``u_resolve.entry1[105]`` at +24.6 ps with 0.943 ns, about 85 ps short at 0.833 ns, and that line called for the
new output queue. The grade's RTL froze at ``52853e0`` with the queue as its one change.

Changes and the lines that called for them
------------------------------------------

.. list-table::
   :header-rows: 1

   * - line
     - change
     - result
   * - trial top: ``row[1].column[3].u_lane/scan_out[1]`` to ``blend[1].u_blend.stage7_source[14]/SI``, -29.4 ps
     - each west chain starts at the ``clk`` flop nearest its head pin (``SCAN_NEAR_HEADS``)
     - +165.7 ps at the second trial
   * - first top route: DRT-0073, 854 lane pins without access point
     - lane height rounded up to an odd multiple of 1.08 um (74.52 um)
     - top routed; 1.06 GHz lane unchanged
   * - first top tree: ``row[1].column[5]`` ``scan_out[0]`` to ``column[6]`` ``scan_in[0]``, -16.2 ps
     - lane scan inputs at the west end, outputs at the east end (``SCAN_PINS_AT_ENDS``)
     - the hop has no wire across the lane
   * - release 1.5 sign-off: ``res_tready`` to ``u_resolve.entry1[105]``, +24.6 ps at 0.943 ns
     - output queue with a head register; ``res_tready`` on 134 registers instead of 394
     - the grade's first sign-off +3.4 ps, the release sign-off +2.6
   * - first grade sign-off: ``res_tready`` to ``u_resolve.head[95]``, +3.4 ps, with hold +38.4 ps at FF
     - port ECO stage: hold buffers off the port's stem while FF hold stays at 15 ps
     - the release build's stem held no hold buffer (33.1 ps of hold at FF); an earlier build of the same RTL had one taken off (22.7 ps)
   * - kept resolve nets: netlist unreadable at the top's floorplan (STA-0171)
     - the joined-pin rewrite keeps the space that ends an escaped name
     - 1.06 GHz netlists byte-identical
   * - release build's first sign-off: ``test_mode`` at ``_38803_/B1`` and ``_38801_/A``, 349.5 ps against 320 ps
     - port slew stage: one buffer halfway from the port
     - electrical passes (13 of 13) with the drive of six repeaters doubled in the same stage

Attempts that did not help
--------------------------

- IR on the placed top through sign-off's power and IR checks: sign-off's extraction found no routed net and both
  checks stopped. The layout tool's grid analysis (``make top-ir-placed``) stands in; on the routed top it came
  within 0.1 mV of sign-off at the SRAMs.
- ``repair_design -case_ports`` for ``test_mode``: it could not mend the port's own net, since the port's driver is
  fixed, and it resized and buffered 26 other nets, taking the top's flow slack from +19.4 to +14.2 ps. The port
  slew stage inserts one buffer instead.
- The first grade top, before the keep attributes and the port ECO, signed off at +3.4 ps; kept, that layout
  would have stood, but with the thinnest margin of any release.

Both grades side by side
------------------------

.. list-table:: Figures of the release 1.5 run (1.06 GHz; reproduced byte-identically by the release 1.6 run of the
   1.06 GHz design) and of the release 1.6 run of the grade
   :header-rows: 1

   * - figure
     - 1.06 GHz
     - 1,200 MHz grade
   * - sign-off setup / hold, lane (ps)
     - +25.1 / +7.0
     - +17.4 / +6.4
   * - sign-off setup / hold, top (ps)
     - +24.6 / +15.0
     - +2.6 ps / +14.9 ps
   * - flat setup at SS / hold at FF, functional (ps)
     - +17.3 / +7.1
     - +4.1 / +7.0
   * - flat setup at SS / hold at FF, shift (ps)
     - +707.5 / +7.1
     - +709.5 / +7.0
   * - lane insertion / skew at SS (ps)
     - 179.7 / 12.2
     - 180.8 ps / 19.1 ps
   * - hierarchy insertion / skew, SS and FF (ps)
     - 416.3 / 31.4, 271.6 / 30.6
     - 432.7 ps / 60.9 ps, 289.9 ps / 48.7 ps
   * - port to lane pin at SS (ps)
     - 230.3 to 235.3
     - 252.2 to 257.4 ps (over the 245 ps budget)
   * - neighbouring lanes, SS / FF (ps)
     - 2.5 / 2.9
     - 2.9 ps at SS and 11.9 ps at FF (columns 3 and 4 of row 0, over the 10 ps limit)
   * - model agreement, worst pin (ps)
     - 4.4
     - 6.6 ps
   * - IR top VDD / VSS
     - 1.49 / 2.11%
     - 1.45% / 1.09%
   * - IR lane VDD / VSS
     - 0.36 / 0.35%
     - 0.45 / 0.37%
   * - IR sums VDD / VSS
     - 1.85 / 2.46%
     - 1.90% / 1.46%
   * - IR on the placed top VDD / VSS
     - not run
     - 1.46% / 1.37%
   * - bump pitch analysis
     - within 2.5% up to 65 um (release 1.4.2 run)
     - within 2.5% at 50 um only; 2.21 / 2.53% at 65 um (first release build)
   * - SLVT share, whole design
     - 14.35%
     - 18.64% (lane 19.05%, top 14.16%)
   * - lane outline, utilization
     - 108.864 x 72.36 um, 7,877 um2
     - 110.592 x 74.52 um, 8,241 um2
   * - top outline
     - 972.0 x 156.6 um, 152,215 um2
     - 985.824 x 160.92 um, 158,639 um2
   * - cells at synthesis, lane / top
     - 24,637 / 29,270
     - 25,695 / 30,323
   * - cells routed, slice (spares)
     - 486,526 (8,805)
     - 502,983 (8,805)
   * - hold cells, lane / top
     - 923 / 3,279
     - lane 862, top 4,045
   * - lane latency
     - 47 cycles
     - 47 cycles
   * - throughput
     - 1.959 results a cycle
     - 1.959 results a cycle
   * - workload power at TT, energy a result
     - 288.4 mW at 0.943 ns, 138.8 pJ
     - 329.6 mW at 0.833 ns, 140.2 pJ a result

Verdicts
--------

- ``rast_lane_1200``: SIGNOFF PASS, 27 checks (the record check not applicable at the first recording).
- ``fanon_rast_1200``: SIGNOFF OPEN, 28 checks passed, open on parasitics alone (the pending list's ``tool:`` row); setup +2.6 ps, hold +14.9 ps, power 329.6 mW.
- ``rast_lane`` (1.06 GHz, checkout without history): SIGNOFF PASS, 28 checks; ``fanon_rast``: SIGNOFF OPEN, 30
  checks passed, open on parasitics alone (the pending list's ``tool:`` row), ``frozen``, ``equiv`` and ``rtl``
  passing.
- Own checks of the grade: scan shift (10 chains), four-state reset, SLVT (18.64%), model agreement (within 6.6 ps), IR sum (1.90 / 1.46%), seam nets, bump feed points, bump currents (8.7 to 42.6 mA a VDD bump, 10.2 to 38.0 mA a VSS bump) and spare cells (75 clusters) pass; flat timing fails on one item, the neighbouring lanes at FF (11.9 ps at columns 3 and 4 of both rows, limit 10 ps), with setup +4.1 ps and hold +7.0 ps passing.
- Damaged cases: the grade's resolve lock-step and proof fail on three damaged queues (``make
  resolve-check-fails``); the own checks' damaged cases were run for the grade by the checks' own edits
  (scan, reset, SLVT, floorplan, IR sum, bump sources and currents), see the integration of the checks below.

The grade's top was signed off three times on the release build. At ``d991a38`` (first sign-off of the release
build, port ECO without the slew stage) it failed on two ``test_mode`` pins at 349.5 ps. At ``110b60a`` (the top
laid out again from placement with the grade's spare rows) it failed on six repeater nets at 325 to 356 ps and read
``res_tready`` at +2.5 ps. At ``8909ce8`` the slew stage doubles those repeaters' drive; its verdict is the one
above.

Not run or not checked
----------------------

- The bump pitch analysis of the grade ran on the build of ``908c4db`` (the first release build, whose top had 35
  of its 75 spare clusters); the final top differs from it in its placement and spare rows, not in its grid or
  outline, and the analysis was not run again on it.
- The port ECO found no hold buffer on ``res_tready``'s stem in the final build, so the stage ran but changed
  nothing there; it did take one off in the build of ``908c4db``.
- Static IR only; the SRAMs are a typical view only, as in release 1.5.
- No flat timing of the first grade builds was kept; the figures are the final build's.
