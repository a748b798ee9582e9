Release 1.4.2
=============

Release 1.4.2 closes the two targets that release 1.4.1 missed: the routed slice's cells other than spares
(483,291 against release 1.3's 482,550) and the lanes' clock pins against the plan's 245 ps share (245.2 ps).
It changes two steps of the top's layout and nothing else: the lane is built exactly as in release 1.4.1. Its run
is ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff``, ``make pictures`` and ``make bump-pitch-analysis``
from a clean checkout of commit 5f083b8 with an empty build folder (the release 1.4.2 run).

Builds A to G below started from the release 1.4.1 run's database after the top's clock tree stage, with the
change named applied to the stages after it (8 threads, as the release run). They were stopped once they had
shown what they were run for. Build G's layout is the release layout: the release run reproduced its trunk
figures to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - trunk halves as routed, SS / FF (ps)
     - what it showed
   * - A
     - trunk nets on a rule of triple spacing on M5 to M7
     - 222.8/243.9, 157.0/176.4
     - the root span left M6 for M4 over 103 um in the west and 35 um in the east; gap 21.1 ps
   * - B
     - A, and the route stage's repair adds no buffers
     - 224.2/221.4, 158.3/155.5
     - balanced by chance: 103 um of the west root span on M4 slowed that half; top 39,389 cells other
       than spares
   * - C
     - the route stage's repair adds no buffers
     - 226.4/249.0, 158.4/177.6
     - every span on M6 as in release 1.4.1, the east half 22.6 ps late at SS and 19.2 ps at FF; the best
       flavour pair left 10.5 ps
   * - D
     - C, and double spacing on M6
     - 218.7/227.0, 152.7/159.9
     - spans again partly on M4
   * - E
     - C, and the root buffer placed 20 um east of the middle by the trunk stage
     - 225.3/232.2, 157.9/163.1
     - one LVT step left 2.4 ps; the offset is fixed, whatever routing gives
   * - F
     - C, and the first ECO round moves the root by the measured gap, at 0.83 ps/um
     - 241.2/234.2, 172.1/164.3
     - a 25.3 um move overshot: the gap changed by 1.12 ps/um
   * - G
     - F, at twice the root spans' delay per micron (1.10 ps/um)
     - 232.5/230.5, 165.1/161.8
     - a 19.0 um move, no flavour change needed; commits 017bbc9 and 5f083b8

Verdicts
--------

::

    SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fanon_rast (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna,
      rebuilt, faults, record

The open item is the parasitics check's count of the 5,586 abutted seam nets, as in every release since 1.1. It
was run again on this layout with the sign-off command at version 1.6d and finds the same nets, and the
seam-nets check passes. Every own check passes: scan shift, four-state reset, SLVT share, flat timing, model
agreement, IR sum, seam nets, bump feed points, bump currents and spare cells. The lane's layout, views and
sign-off figures are those of release 1.4.1.

Routed cells
------------

The route stage's setup repair on the global routes meets 32 ends short of its 3 ps margin at the top. Once any
end misses, the repair sizes every cell together before detailed routing, and in release 1.4.1 it also buffered
for slew on the global routes::

    [INFO RSZ-0040] Inserted 5954 buffers.
    [INFO RSZ-0051] Resized 12029 instances: 6049 up, 0 up match, 1741 down, 4239 VT

The cell census of that run counts 5,713 ``load_slew`` and 241 ``max_length`` buffers added at the route stage.
The top's repair there now sizes cells and adds no buffers. On the same layout (build C), sizing alone met every
end (5,919 cells resized), and the first ECO round's slew and capacitance repair on the extracted wires took 322
buffers::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     45722
        final |     +0.0% |     330 |     322 |           309 |         0

The release run repeats build C's route stage exactly (5,919 cells resized, 765 hold buffers, no other buffer).
The top has 40,558 placed cells (release 1.4.1: 46,128), of which 1,125 spare cells, and the routed slice
holds 16 x 27,393 + 39,433 = 477,721 cells other than spares, 4,829 under release 1.3's 482,550 (486,526 in
all). Hold cells stay within their limits: lane 923 (924), top 3,279 (3,712). Top setup at sign-off is +24.8 ps
(release 1.4.1: +20.0 ps) and hold +15.0 ps, and the workload draws 288.4 mW (288.7 mW).

Lane clock trunk
----------------

With every span on M6 (build C), the east half of the trunk came 22.6 ps late at SS and 19.2 ps at FF. Timed
stage by stage at SS, 11.1 ps of it lies on the root's east span and 9.0 ps on the east quad buffer and its
spans; the extracted
wire capacitance of the quad spans is 43.2 fF in the east and 31.6 fF in the west, on the same 217 um of M6. The
east half of the channel carries more of the long east-west nets, so the east spans have more coupling
neighbours. That difference is wire, alike at both corners, while a flavour step of a trunk buffer slows a half
by about 12 ps at SS and 5 ps at FF. Rules of wider spacing (builds A, B and D) moved parts of the spans to M4,
in either half, and gave gaps from 2.8 to 21.1 ps by where that happened.

The first ECO round now moves the root buffer toward the later half, which lengthens the earlier half's root
span and shortens the later one's by the same length. A span's delay grows as its length squared, so the gap
changes by twice the sum of the two root spans' delays per micron of span: 119.9 ps over 435.5 um gives 1.10 ps
a micron. Build F, at three quarters of that, moved 25.3 um for a 20.9 ps mean gap and overshot, the west half now 7.0 ps late at SS and 7.8 ps at
FF, which puts the measured gradient at 1.12 ps/um. The round routes the root's two nets again, and the second round
tries the flavours as before::

    TRUNK ROOT gap 22.6/19.2 ps (mean 20.9), root spans 119.9 ps over 435.5 um, 1.101 ps/um: move 19.01 um
    TRUNK BALANCE as built: SS 232.5/230.5, FF 165.1/161.8, gap 3.3 ps
    TRUNK BALANCE kept lane_clk_trunk_1_1 BUFx12f_ASAP7_75t_SL, columns BUFx12f_ASAP7_75t_SL, gap 3.3 ps

Flat timing of the release 1.4.2 run puts the lanes' ``clk`` pins 230.3 to 235.3 ps after the port at SS (release
1.4.1: 238.3 to 245.2 ps), within the plan's 245 ps, and 161.9 to 168.7 ps at FF. Neighbouring lanes differ by
at most 2.5 ps at SS and 3.0 ps at FF (2.8 and 10.0 ps), against the 10 ps target. Insertion through the
hierarchy is 416.3 ps with 31.4 ps of skew at SS, and 271.5 ps with 30.5 ps at FF.

Bump pitch analysis
-------------------

``make bump-pitch-analysis`` ran on the release 1.4.2 layout after sign-off (the 70 and 100 um runs were started
by their own make targets beside the others, in the same build). Each run is the top's power and IR check with an
analysis array in place of the stated one; its figures are not sign-off::

    pitch 50 um: VDD 1.4916 %, VSS 2.1124 % (within 2.5 %)
    pitch 65 um: VDD 1.9183 %, VSS 2.2464 % (within 2.5 %)
    pitch 70 um: VDD 3.2899 %, VSS 3.1229 % (over 2.5 %)
    pitch 100 um: VDD 4.2136 %, VSS 3.9974 % (over 2.5 %)

As on the release 1.4 layout, the top keeps its 2.5% share up to 65 um of the pitches run, and a 70 um array,
which loses the third row of bumps, does not.

Figures against release 1.4.1 and release 1.3's limits
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (limit from release 1.3)
     - release 1.4.1
     - release 1.4.2
   * - lane sign-off setup / hold (+20.6 / +5.5 ps)
     - +25.1 / +7.0 ps
     - +25.1 / +7.0 ps
   * - top sign-off setup / hold (+16.3 / +14.5 ps)
     - +20.0 / +15.0 ps
     - +24.8 / +15.0 ps
   * - flat setup (SS) / hold (FF)
     - +21.4 / +7.1 ps
     - +17.3 / +7.1 ps
   * - shift setup, top sign-off / flat
     - +644.7 / +642.1 ps
     - +709.3 / +706.8 ps
   * - insertion / skew through the hierarchy, SS (595 / 100 ps)
     - 419.6 / 34.7 ps
     - 416.3 / 31.4 ps
   * - lanes' ``clk`` pins after the port, SS (plan: 245 ps)
     - 238.3 to 245.2 ps
     - 230.3 to 235.3 ps
   * - neighbouring lanes, SS / FF (10 ps)
     - 2.8 / 10.0 ps
     - 2.5 / 3.0 ps
   * - lane alone, insertion / skew at SS
     - 179.7 / 12.2 ps
     - 179.7 / 12.2 ps
   * - model agreement (10 ps)
     - 4.7 ps
     - 4.4 ps (``rin_valid`` and ``rout_valid`` at FF setup)
   * - ``hclk`` at the register block, SS
     - 70.6 ps
     - 70.6 ps
   * - IR top VDD / VSS (2.5%), lane (0.5%), sums (3%)
     - 1.50 / 2.12%, 0.36 / 0.35%, 1.86 / 2.47%
     - 1.49 / 2.11%, 0.36 / 0.35%, 1.85 / 2.46%
   * - bump currents VDD / VSS
     - 8.4-35.5 / 10.1-49.3 mA
     - 8.4-35.4 / 10.1-49.1 mA
   * - lane / top hold cells (924 / 3,712)
     - 923 / 3,190
     - 923 / 3,279
   * - routed cells other than spares (482,550)
     - 483,291 (16 x 27,393 + 45,003)
     - 477,721 (16 x 27,393 + 39,433)
   * - SLVT share (25%)
     - 14.44% (lane 14.45%, top 14.36%)
     - 14.35% (lane 14.45%, top 13.27%)
   * - spare cells, share and farthest logic cell
     - lane 1.37%, 15.4 um; top 2.31%, 24.7 um
     - lane 1.37%, 15.4 um; top 2.45%, 24.7 um
   * - workload power (300.4 mW)
     - 288.7 mW
     - 288.4 mW
   * - die, top (153,030 um2)
     - 972.0 x 156.6 um = 152,215 um2
     - 972.0 x 156.6 um = 152,215 um2

Flat setup at SS is 4.1 ps below release 1.4.1's, on ``res_tready`` into the resolve entries (+17.3 ps), and stays
positive. The spare cells' share of the top rises because the top's other cells fell.

Not checked
-----------

- The root move is sized from the flow's extraction and timer; sign-off's flat timing is the check of the
  result. Its limit (a tenth of the root spans' length, 43.6 um here) was not reached.
- The 1,476 lane and 2,311 top cells that keep joined inputs are timed differently by the layout tool and by
  sign-off, inside each level, as in release 1.4.1.
- Timing of the design with a spare cell in use: a metal ECO will need its own timing run.
- The bump array against the chip's real grid; the pitch analysis is static IR of one layout.
