# Fanon-RAST

Fanon-RAST is one slice of the exact-area coverage rasterizer and blend unit of a vector graphics GPU, built on
ASAP7 for a 1.06 GHz compute clock, with a 1,200 MHz grade of the same function beside it. Set-up triangles enter on a 256-bit stream, sixteen hardened coverage lanes
(`rast_lane`) in two rows clip each triangle to their pixel and measure the covered area, two blenders compose the
result into eight 64x64 SRAMs, and finished 16x16 tiles leave on a 128-bit stream. Registers sit on a 32-bit
AHB-Lite port on a 400 MHz fabric clock.

![Routed top level: two rows of eight lanes with the channel between them, ingress and dispatch west, blenders and the SRAM columns east](runs/fanon_rast_routed.png)

![Routed top level of the 1,200 MHz grade (release 1.6.3 run)](runs/fanon_rast_1200_routed.png)

The specification is doc/plan.rst, with the ports, registers and bus layouts in doc/interface.rst and the
design review in doc/design_review.rst.

## Status

**Release 1.6.3** is the latest release. It closes the **1,200 MHz grade**, which release 1.6.2 had left open:
the grade is laid out again (`ID` 0x46520300), with the lane clock trunk's root move trimmed in the second ECO
round by the delay per micron that the first move gave, each root span bounded in routing by its own length, and
RVT root buffers that bring the lanes' clock toward the top's own tree (runs/release-1.6.3.rst; design review row
G-10). Every own check passes on the grade. The **1.06 GHz design** is release 1.6.2's second metal revision,
unchanged (`ID` 0x46520102). Release 1.6.2 (runs/release-1.6.2.rst) mended `TILES` around a compute reset in
both grades; release 1.6.1 rebuilt the grade's lane clock trunk, and release 1.6 added the grade beside the
1.06 GHz design of release 1.5. `make signoff` builds and signs off the 1.06 GHz design, `make signoff-1200` the
grade; every `*-1200` target is its namesake for the grade.

The grade's figures come from the release 1.6.3 run: in the build folder of the release 1.6.2 run, the grade's
top was synthesized and laid out again from the sources at commit `aa64508`, its top signed off with
`signoff run signoff/fanon_rast_1200.toml --record`, its own checks run, and `make handoff-1200` and `make
pictures-1200` run; commit `9f62453` changes only the reason text of the grade's pending row, which that
sign-off read. The grade's lane (`rast_lane_1200`) was up to date and keeps its release 1.6.2 sign-off. The
1.06 GHz design's figures come from the release 1.6.2 run (commit `7a7f024`); its stages whose scripts changed
here (lane clock, both ECO rounds) were rebuilt and came out byte-identical. Later commits change documents,
run records, runs/signoff.csv and the pictures. The test command (`bash .ci/run`) passed on a clean clone of
`9f62453` with an empty home folder, 21 of 21 steps.

**Toward release 1.7 (open):** the 12-lane derivative `fanon_rast_l12` (two rows of six released `rast_lane`
macros at 1.06 GHz; the specification's section 12-lane derivative) has its function in rtl/ under the define
`FANON_L12` (`LANES` 12, `ID` 0x464C0100, a continued dispatch window at fewer than 8 lanes a row, a lane spacing
assertion), with release 1.6.2's `TILES` mend, the model's continued window (1.488 results a cycle on the locked
workload against the 1.4625 goal; vectors unchanged), the top testbench taking lane count, floor, `ID` and window
arithmetic from the define (its runs and `make bench-skew` pass at 12 lanes), `make dispatch-check`, and a trial
placement of release 1.6.1's RTL: 754.272 x 156.6 um (118,119 um2, limit 120,000), +24.5 ps of setup at SS in its
worst class. Not done: the derivative's clock tree, trunk, routing, sign-off configuration, own checks, bump
array, hand-off and CI; release 1.7 is not declared.

Both lanes are **signed off**: `rast_lane` and `rast_lane_1200` SIGNOFF PASS. Both tops end **SIGNOFF OPEN**, each
with the parasitics check as its one open item, a fault of the check (listed in signoff/pending): it counts the
5,586 nets between abutted lanes, which join pin to pin with no wire, as unrouted. It was run again on the release
1.6.3 layout of the grade and counted the same nets. The project's seam-nets check stands in for it on both
grades. Own checks: every own check passes on both grades (scan shift, four-state reset, SLVT share, flat timing,
model agreement, IR sum, seam nets, bump feed points, bump currents and spare cells).

RTL freeze: the 1.06 GHz base layers are built from rtl/ under the define `FANON_BASE`, which selects the RTL
frozen at `962f0ea` in the files that the metal revisions changed; the revisions' RTL (release 1.5 and release
1.6.2) froze at `c63c108`, and the grade's at `e24dc2b` (release 1.6.3's `ID`).

| target | specification | 1.06 GHz (release 1.6.2, metal revision 2) | 1,200 MHz grade (release 1.6.3) |
|---|---|---|---|
| compute clock | 0.943 / 0.833 ns at SS, 0.63 V, 100 C; hold at every corner | lane setup +25.1 ps, hold +7.0 ps; top +24.6 ps, +15.0 ps (sign-off) | lane +17.4 ps, +6.4 ps; top +21.7 ps (`tri_tdata[134]`), +15.8 ps |
| flat timing | positive, both modes | setup +17.4 ps at SS, hold +7.1 ps at FF; shift +707.5 / +7.1 ps | setup +10.8 ps at SS, hold +7.0 ps at FF; shift +698.3 / +7.0 ps |
| lane latency | one constant, at most 64 cycles | 47 | 47 |
| throughput | at least 1.95 results a cycle | 1.959 | 1.959 |
| lane clock | insertion at most 350 ps, skew at most 80 ps | 179.7 / 12.2 ps at SS | 180.8 / 19.1 ps at SS, 107.5 / 17.4 ps at FF |
| clock through the hierarchy | insertion 595 ps, skew 100 ps, neighbours 10 ps | 416.3 / 31.3 ps at SS, 271.6 / 30.5 ps at FF; neighbours 2.5 / 2.9 ps | 460.1 / 73.1 ps at SS, 291.4 / 49.2 ps at FF; neighbours 5.5 / 4.9 ps |
| port to lane pin | at most 245 ps | 230.3 to 235.3 ps at SS | 233.4 to 241.0 ps at SS |
| model agreement | within 10 ps | 4.4 ps | 5.0 ps |
| IR drop | top 2.5%, lane 0.5%, sum 3% per rail | top 1.49 / 2.11%, lane 0.36 / 0.35%, sums 1.85 / 2.46% | top 1.46 / 1.15%, lane 0.45 / 0.37%, sums 1.91 / 1.52% |
| bump array | the slice's assumption of the chip | 19 x 3 at 50 um from (35.136, 28.3) um | 20 x 3 at 50 um from (17.912, 30.46) um, centred on the outline |
| bump pitch (analysis) | the top's 2.5% share | within 2.5% up to 65 um (release 1.4.2 layout) | within 2.5% at 50 um only (65 um: 2.25 / 2.52%; release 1.6.3 layout) |
| SLVT share | at most 25% of cells | 14.35% | 18.43% (lane 19.05%, top 11.51%) |
| outlines | lane at most 7,880 / 8,660 um2, top 153,030 / 168,300 um2 | lane 7,877 um2, top 152,215 um2 | lane 110.592 x 74.52 um = 8,241 um2; top 985.824 x 160.92 um = 158,639 um2 |
| size | about 402,000 placed cells | synthesis 16 x 24,637 + 29,113 = 423,305; routed 486,526 (8,805 spares) | synthesis 16 x 25,695 + 30,133 = 441,253; routed 16 x 28,806 + 41,496 = 502,392 (8,805 spares) |
| hold cells | recorded | lane 923, top 3,279 | lane 862, top 3,616 |
| spare cells | 1 to 3% of cell area | lane 32, top 75 clusters; 71 top spares used by the two metal revisions | lane 32, top 75 clusters; farthest logic cell 27.7 um |
| mutants | 26 of 30 and 14 of 20 | lane 29 and 19, top 26 and 17 | lane 29 and 19, top 26 and 16 |
| power at TT, workload | reported | 288.4 mW, 138.8 pJ a result | 329.8 mW at 0.833 ns, 140.2 pJ a result |

Open:

- the grade's lanes' `clk` pins are reached 233.4 to 241.0 ps after the port at SS, 4 ps inside the 245 ps
  budget, and the hierarchy's skew is 73.1 ps at SS, above the plan's 70 ps target and inside the 100 ps limit.
  The RVT root buffers trade the one for the other: on the layout before them the lanes' earliest flops came
  105.2 ps before the top's latest (the colour table's). Their delay was estimated at 23.6 ps at SS on that
  layout and came out about 32 ps on the new one;
- the grade's `clk` balance moves with each of its layouts (mean arrival at the port registers 413.8 ps at SS;
  release 1.6.2 390.0 ps, release 1.6.1 383.4 ps), and its outline is 985.824 um wide again (release 1.6.2:
  984.096 um), so a chip that placed release 1.6.2 of the grade must take the new views;
- around an `rst_n` fall, the count of a last beat and the `res_tvalid` port can disagree for a fall within the
  difference of their paths from `rst_n` (1.06 GHz design: 657 and 669 ps at SS, 399 and 334 ps at FF, from the
  metal layout with the flow's extraction; not measured on the grade), as any asynchronous input sampled twice can;
- the parasitics check's count of the abutted seam nets, on both tops (a fault of the check; the seam-nets check
  stands in);
- the routed slice holds more cells than the planned 402,000 in both grades (figures above);
- the lane trunk's balance rests on the ECO's root move and, on the grade, its trim in the second round, or, on the
  1.06 GHz design, a flavour step, all sized from the flow's extraction. The trim takes the delay per micron that
  the first move gave for the second, and what the second routing changes stays: on the grade it read a gap of
  -3.0 ps and moved the root 2.97 um. Flat timing is the check of the result;
- the grade's ECO rounds read functional setup at -52.7 ps in their two-corner sessions, on ports timed against
  another reference register, which the later stage that loads SS alone reads at +17.1 ps, and sign-off at
  +21.7 ps; the rounds' setup repair works against that reading;
- cells with joined inputs remain where the library has no cell of their function;
- the top's control-mutant score moves from run to run by one mutant (runs/recovery.rst): 17 of 20 on the 1.06 GHz
  top (release 1.6.2 run) and 16 of 20 on the grade's (release 1.6.3 run), with the same draw;
- the clock gates open on `scan_en` only; test mode keeps the functional enables;
- IR drop is static; each grade's bump array is its own assumption of the chip, and the arrays differ, so a chip
  grid laid out for one grade does not serve the other;
- in shift mode the tester must drive `clk` and `hclk` from one source, in phase, for chain 7's step;
- the idle guarantee is checked in simulation with a two-edge synchronizer only; the specification gives no bound
  after which a dropped malformed beat stops counting as work;
- the SRAM has a typical Liberty view only, so every figure through it is an estimate;
- the top's mutant survivors are reasoned equivalent under the protocol, not proved;
- the grade's lane IR is 0.45% of its 0.5% share on VDD, the tightest margin of either grade;
- the two grades read different `ID`s (0x46520102 and 0x46520300), but the base layer field tells them apart only
  while neither gets another base-layer layout: a new one of the 1.06 GHz design would read 0x465202xx, which
  release 1.6.2's layout of the grade read;
- the grade's trunk and port stages rest on the router's own per-net layer range, length bounds and length
  matching (a hook in tools/);
- the 1.06 GHz design's bump pitch analysis was last run on release 1.4.2's layout (its M8 and M9 are unchanged
  since); the figures in the table name the layouts they come from.

## Building

Required tools: the `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools listed with their versions in tools/README.rst (which says which tool runs each step),
plus Verilator, KLayout's Python module, Python 3 and GNU make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

    make model                  reference model self-test
    make bench                  sign-off function checks of both testbenches
    make bench-skew             the TILES clear with a synchronizer model whose bits arrive apart, three designs
    make lane-place             lane synthesis, floorplan and placement
    make top-place              lane views, top synthesis, floorplan and placement
    make vectors                regenerate tests/cases from the reference model (vectors-check compares)
    make signoff                both levels from sources to GDS, the sign-off command on each, the own checks
    make signoff-1200           the same for the 1,200 MHz grade (rast_lane_1200, fanon_rast_1200)
    make handoff                the integration views of both levels of both grades into build/handoff
    make handoff-1200           the grade's views alone
    make path-classes-1200      the worst placed setup slack of each path class at SS, both levels of the grade
    make top-ir-placed-1200     the grade's placed top IR drop with the layout tool's grid analysis
    make top-port-eco           the grade's port hold ECO; top-port-setup its setup sizing at SS alone;
                                top-port-slew its test ports' slew buffers and scan hops' hold
    make top-trunk-stages-1200  the grade's lane clock trunk by stage, one corner a session, and its nets
    make resolve-check          the grade's resolve queue against the 1.06 GHz queue (lock-step and proof)
    make buffer-count           census of the cells that layout adds, by class and stage
    make seam-nets              the top's unwired nets against the abutted seams (after sign-off)
    make spare-check            the spare cell clusters of both routed levels: ties, open outputs, reach
    make bump-sources           the top's feed points under the bump array, from the routed layout
    make bump-currents          each bump's current and the worst M8 and M9 segment (after sign-off)
    make bump-pitch-analysis    the top's IR drop with the bumps at coarser pitches, an analysis (after sign-off)
    make pictures               the layout pictures in runs/
    make lane-signoff           lane clock tree, routing, GDS and the whole sign-off run
    make top-signoff            the same for the top, with the lane's views and GDS
    make top-revision-synth     synthesis of the metal revision's RTL (rtl/), the equivalence reference
    make top-metal              the metal revision on the routed base, with spare cells (used_spares.tsv)
    make scan-check reset-check scan shift and four-state reset simulations
    make lane-picture top-picture
    bash .ci/run                the landing checks (the test command)

Every result goes to build/, which a clean checkout starts without. A stage is redone only when the content of its
inputs changes.
