# Fanon-RAST

Fanon-RAST is one slice of the exact-area coverage rasterizer and blend unit of a vector graphics GPU, built on
ASAP7 for a 1.06 GHz compute clock. Set-up triangles enter on a 256-bit stream, sixteen hardened coverage lanes
(`rast_lane`) in two rows clip each triangle to their pixel and measure the covered area, two blenders compose the
result into eight 64x64 SRAMs, and finished 16x16 tiles leave on a 128-bit stream. Registers sit on a 32-bit
AHB-Lite port on a 400 MHz fabric clock.

![Routed top level: two rows of eight lanes with the channel between them, ingress and dispatch west, blenders and the SRAM columns east](runs/fanon_rast_routed.png)

The specification is doc/plan.rst, with the ports, registers and bus layouts in doc/interface.rst and the
design review in doc/design_review.rst.

## Status

**Release 1.4.1** is the latest release. It completes release 1.4 (spare cells in both levels, balanced scan
chains, the power and clock figures that release 1.3 gave up): the lane's timing views now agree with flat
timing on every pin, the `hclk` tree is back to three levels, and four faults of the flow found on the way are
fixed (runs/release-1.4.1.rst). The figures below come from the release 1.4.1 run: `make signoff
SIGNOFF_FLAGS=--record`, `make handoff` and `make pictures` from a clean checkout of commit `4ab881f`, with an
empty build folder. The commits after `4ab881f` change documents, run records, runs/signoff.csv, the pictures
and the pending list's wording. Release 1.4.1 is tagged `release-1.4.1`; release 1.4 (`release-1.4`,
runs/release-1.4.rst), release 1.3 (`release-1.3`), release 1.2 (`release-1.2`, runs/recovery.rst) and release
1.1 (`release-1.1`) come before it.

The lane (`rast_lane`) is **signed off**: SIGNOFF PASS, 27 checks. The top (`fanon_rast`) ends
**SIGNOFF OPEN**: 28 checks pass, and the one open item is the parasitics check, a fault of the check
(listed in signoff/pending). It counts the 5,586 nets between abutted lanes, which join pin to pin with no wire,
as unrouted. The project's seam-nets check stands in for it: those nets are exactly the 14 seams of 399 pins,
none of them wired and no other net unwired, on the same layout. Every own check passes: scan shift, four-state reset, SLVT share, flat timing, model agreement, IR sum, seam nets, bump feed points, bump currents and spare cells.

RTL freeze stands at commit `962f0ea`; release 1.4.1 changes no RTL (the joined-input pass works on the
synthesized netlist, and the lane's equivalence check proves the result).

| target | specification | measured | source |
|---|---|---|---|
| compute clock | 1.06 GHz at SS, 0.63 V, 100 C; hold at every corner | lane setup +25.1 ps, hold +7.0 ps; top setup +20.0 ps, hold +15.0 ps (sign-off); flat setup +21.4 ps at SS, hold +7.1 ps at FF | runs/release-1.4.1.rst |
| shift mode | 200 MHz | setup lane +886.7 ps, top +644.7 ps (sign-off); flat setup +642.1 ps, hold +7.1 ps | runs/release-1.4.1.rst |
| lane latency | one constant, at most 64 cycles | 47 cycles for all 16 strap values | lane testbench |
| throughput | at least 1.95 results a cycle with 16 lanes | 1.959 | top testbench, +test=workload |
| lane clock | insertion at most 350 ps, skew at most 80 ps | 179.7 / 12.2 ps at SS, 106.0 / 12.5 ps at FF | flat timing script |
| clock through the hierarchy | insertion at most 595 ps, skew at most 100 ps, neighbours within 10 ps | 419.6 ps and 34.7 ps at SS, 275.1 ps and 33.9 ps at FF; neighbouring lanes within 2.8 ps at SS and 10.0 ps at FF | flat timing script |
| port to lane pin | at most 245 ps (specification's clock budget) | 238.3 to 245.2 ps at SS (0.2 ps over) | flat timing script |
| `hclk` arrival | (release 1.2: 85.2 ps) | mean 70.6 ps at SS at the register block's port registers, three levels | sign-off clocks |
| model agreement | lane views within 10 ps of flat timing, both modes, SS, TT and FF | every pin within 4.7 ps | model-agreement script |
| slew, capacitance, fanout | Liberty limits | no miss at any corner | sign-off electrical |
| IR drop | 3% per rail, lane 0.5%, top 2.5%, the top fed under the bump array | lane 0.36% (VDD) and 0.35% (VSS), top 1.50% and 2.12%, sums 1.86% and 2.47% | sign-off, IR sum script |
| bump currents | recorded | 8.4 to 35.5 mA a VDD bump, 10.1 to 49.3 mA a VSS bump; worst M8 segment 3.9 mA, M9 3.2 mA | bump-currents script |
| bump pitch (analysis) | the top's 2.5% share | 4.18% / 3.95% at 100 um; within 2.5% up to 65 um of the pitches run (release 1.4 layout) | bump pitch analysis |
| spare cells | 1 to 3% of cell area, every logic cell near a cluster | lane 32 clusters (480 cells, 1.37%), top 75 (1,125 cells, 2.31%); farthest logic cell 15.4 um and 24.7 um (Manhattan) | spare check |
| scan | full scan, every chain shifts, none over 10% above the mean | 10 chains shift a random pattern intact at 5 ns; top chains 13,240 to 13,245 flops (mean 13,242.4), 13,245 shift cycles a pattern (release 1.3: 24,952) | scan shift script |
| SLVT share | at most 25% of cells | lane 14.45%, top 14.36%, whole design 14.44% | SLVT script |
| clock gating | throughout | lane 3,297 of 6,019 flops behind 15 gates (55%), top 2,748 of 6,178 behind 34 gates (44%) | synthesis counts, runs/closure.rst |
| size | about 402,000 placed cells | synthesis 16 x 24,637 + 29,270 = 423,462; routed 16 x 27,873 + 46,128 = 492,096, of which 8,805 spare cells (483,291 others) | make buffer-count, spare check |
| lane outline | at most 7,880 um2 | 108.864 x 72.36 um = 7,877 um2 | sign-off |
| top outline | at most 153,030 um2 | 972.0 x 156.6 um = 152,215 um2 | sign-off |
| channel between rows | at most 10 um | 7.56 um | flow/check_floorplan.py |
| lane pins | west and east twins at one position and layer | 399 pairs matched | flow/check_floorplan.py |
| reset | no control output unknown after reset | all known for 400 cycles after both resets | four-state reset script |
| coverage | 90% of lines and branches | lane 100% and 98.1%, top 98.7% and 98.1% | sign-off |
| mutants | 26 of 30 and 14 of 20 | lane 29 and 19, top 26 and 17 | sign-off |
| power | reported | 288.7 mW at TT on the workload (release 1.4: 291.8 mW); a lane 13.58 mW | sign-off |


The release 1.4.1 changes, each with its fault and result (runs/release-1.4.1.rst; *Fanon-RAST design review*,
rows C-13 to C-16):

| change | fault | result |
|---|---|---|
| cells with inputs joined on one net replaced after synthesis by the cell of the same function (1,510 in the lane, 1,359 in the top) | the layout tool times joined pins as switching together, sign-off each pin alone; the lane's view read `rin_data[0]` up to 18.8 ps off | every lane pin within 4.7 ps of flat timing, both modes, SS, TT and FF |
| the lane's hold mended on the extracted wires by delay cells in place of hold buffers | detailed routing took hold to +3.4 ps at sign-off, with 923 hold cells | lane hold +7.0 ps, 923 hold cells |
| the register block's `cfg_data` registers kept within its `hclk` flops | they followed their `clk` readers 17 um south; the `hclk` tree took four to five levels | three levels; mean arrival 70.6 ps at SS (release 1.2: 85.2, release 1.4: 103.4) |
| a mode's path exceptions taken back before another mode is read; input ports held to 20 ps in shift by delay cells | the functional hold false path from `rst_n` stayed in the flow's shift sessions (sign-off +10.4 ps) | top hold +15.0 ps |
| clock nets on M5 to M7; the trunk balance judged at SS and FF over three buffers | the router put parts of the trunk's east spans on M4 (neighbouring lanes 43.0 ps apart, clock pins up to 269.6 ps) | neighbouring lanes within 2.8 ps at SS and 10.0 ps at FF; clock pins 238.3 to 245.2 ps at SS |

Against release 1.3's limits (issue of release 1.4, item 5), release 1.4.1 gives back one: the routed slice holds 483,291 cells other than spares against 482,550 (+741): the top's route-stage
repair sized the whole top on this layout (5,954 buffers), and holding it to failing paths gave a trunk that
could not be balanced (build E). Against the plan's budget, the lanes' clock pins reach 245.2 ps, 0.2 ps over
245 ps. Everything else of item 5 holds (runs/release-1.4.1.rst).

Open:

- the parasitics check's count of the abutted seam nets (a fault of the check; the seam-nets check stands in);
- the routed slice holds 483,291 cells other than spares, 741 over release 1.3's 482,550 (the top's route
  repair on this layout), and 492,096 in all, 22% over the planned 402,000 (synthesis alone gives 423,462);
- the lanes' clock pins reach 238.3 to 245.2 ps after the port at SS, 0.2 ps over the plan's 245 ps share:
  the trunk's east spans carry up to 40% more capacitance than the west ones on M6, and balancing slows the
  west half to the east one;
- neighbouring lanes' clock pins are 10.0 ps apart at FF, at the limit;
- 1,476 lane and 2,311 top cells keep joined inputs, for want of a library cell of their function; inside each
  level the layout tool and sign-off time them apart by a few ps, and nine of them lie on lane port paths (one
  `rin_data` bit and `rst_n`), where model agreement passes;
- the top's control-mutant score moves between 80% and 85% from run to run: the sign-off command's follow-up
  proof of mutant 111 runs under a CPU-time limit that its first query sometimes exceeds (runs/recovery.rst);
- the clock gates open on `scan_en` only; test mode keeps the functional enables (design review, row C-1);
- IR drop is static; the bump array is the slice's assumption of the chip, which must place the slice on it;
  the top kept its share only up to about a 65 um pitch on the release 1.4 layout (analysis);
- in shift mode the tester must drive `clk` and `hclk` from one source, in phase, for chain 7's step between
  them;
- no timing run has been made with a spare cell in use;
- the integration notes (doc/integration.rst) still give the release 1.4 run's figures; this release's are in
  runs/release-1.4.1.rst and runs/signoff.csv;
- the SRAM has a typical Liberty view only, so every figure through it is an estimate; the IR check counts
  each SRAM at its Liberty power (5.86 mW) plus the specification's 1.5 mW;
- the top's mutant draw leaves survivors that the testbench reasons equivalent under the protocol.

## Building

Required tools: the `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools listed with their versions in tools/README.rst (which says which tool runs each step),
plus Verilator, KLayout's Python module, Python 3 and GNU make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

    make model                  reference model self-test
    make bench                  sign-off function checks of both testbenches
    make lane-place             lane synthesis, floorplan and placement
    make top-place              lane views, top synthesis, floorplan and placement
    make vectors                regenerate tests/cases from the reference model (vectors-check compares)
    make signoff                both levels from sources to GDS, the sign-off command on each, the own checks
    make handoff                the integration views of both levels into build/handoff
    make buffer-count           census of the cells that layout adds, by class and stage
    make seam-nets              the top's unwired nets against the abutted seams (after sign-off)
    make spare-check            the spare cell clusters of both routed levels: ties, open outputs, reach
    make bump-sources           the top's feed points under the bump array, from the routed layout
    make bump-currents          each bump's current and the worst M8 and M9 segment (after sign-off)
    make bump-pitch-analysis    the top's IR drop with the bumps at coarser pitches, an analysis (after sign-off)
    make pictures               the layout pictures in runs/
    make lane-signoff           lane clock tree, routing, GDS and the whole sign-off run
    make top-signoff            the same for the top, with the lane's views and GDS
    make scan-check reset-check scan shift and four-state reset simulations
    make lane-picture top-picture
    bash .ci/run                the landing checks (the test command)

Every result goes to build/, which a clean checkout starts without. A stage is redone only when the content of its
inputs changes.
