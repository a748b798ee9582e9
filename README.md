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

**Release 1.4.2** is the latest release. It closes the two targets that release 1.4.1 missed: the routed slice
now holds 477,721 cells other than spares (limit 482,550), and the lanes' clock pins are reached 230.3 to 235.3
ps after the port at SS (plan: 245 ps), with neighbouring lanes within 3.0 ps (runs/release-1.4.2.rst). The
figures below come from the release 1.4.2 run: `make signoff SIGNOFF_FLAGS=--record`, `make handoff`, `make
pictures` and `make bump-pitch-analysis` from a clean checkout of commit `5f083b8`, with an empty build folder.
The commits after `5f083b8` change documents, run records, runs/signoff.csv, the pictures and the pending list's
wording. Release 1.4.2 is tagged `release-1.4.2`; release 1.4.1 (`release-1.4.1`, runs/release-1.4.1.rst),
release 1.4 (`release-1.4`, runs/release-1.4.rst), release 1.3 (`release-1.3`), release 1.2 (`release-1.2`,
runs/recovery.rst) and release 1.1 (`release-1.1`) come before it.

The lane (`rast_lane`) is **signed off**: SIGNOFF PASS, 27 checks. The top (`fanon_rast`) ends
**SIGNOFF OPEN**: 28 checks pass, and the one open item is the parasitics check, a fault of the check
(listed in signoff/pending). It counts the 5,586 nets between abutted lanes, which join pin to pin with no wire,
as unrouted. The project's seam-nets check stands in for it: those nets are exactly the 14 seams of 399 pins,
none of them wired and no other net unwired, on the same layout. Every own check passes: scan shift, four-state reset, SLVT share, flat timing, model agreement, IR sum, seam nets, bump feed points, bump currents and spare cells.

RTL freeze stands at commit `962f0ea`; releases 1.4.1 and 1.4.2 change no RTL (the joined-input pass of release
1.4.1 works on the synthesized netlist, and the lane's equivalence check proves the result).

| target | specification | measured | source |
|---|---|---|---|
| compute clock | 1.06 GHz at SS, 0.63 V, 100 C; hold at every corner | lane setup +25.1 ps, hold +7.0 ps; top setup +24.8 ps, hold +15.0 ps (sign-off); flat setup +17.3 ps at SS, hold +7.1 ps at FF | runs/release-1.4.2.rst |
| shift mode | 200 MHz | setup lane +886.7 ps, top +709.3 ps (sign-off); flat setup +706.8 ps, hold +7.1 ps | runs/release-1.4.2.rst |
| lane latency | one constant, at most 64 cycles | 47 cycles for all 16 strap values | lane testbench |
| throughput | at least 1.95 results a cycle with 16 lanes | 1.959 | top testbench, +test=workload |
| lane clock | insertion at most 350 ps, skew at most 80 ps | 179.7 / 12.2 ps at SS, 106.0 / 12.5 ps at FF | flat timing script |
| clock through the hierarchy | insertion at most 595 ps, skew at most 100 ps, neighbours within 10 ps | 416.3 ps and 31.4 ps at SS, 271.5 ps and 30.5 ps at FF; neighbouring lanes within 2.5 ps at SS and 3.0 ps at FF | flat timing script |
| port to lane pin | at most 245 ps (specification's clock budget) | 230.3 to 235.3 ps at SS | flat timing script |
| `hclk` arrival | (release 1.2: 85.2 ps) | mean 70.6 ps at SS at the register block's port registers, three levels | sign-off clocks |
| model agreement | lane views within 10 ps of flat timing, both modes, SS, TT and FF | every pin within 4.4 ps | model-agreement script |
| slew, capacitance, fanout | Liberty limits | no miss at any corner | sign-off electrical |
| IR drop | 3% per rail, lane 0.5%, top 2.5%, the top fed under the bump array | lane 0.36% (VDD) and 0.35% (VSS), top 1.49% and 2.11%, sums 1.85% and 2.46% | sign-off, IR sum script |
| bump currents | recorded | 8.4 to 35.4 mA a VDD bump, 10.1 to 49.1 mA a VSS bump; worst M8 segment 3.9 mA, M9 3.2 mA | bump-currents script |
| bump pitch (analysis) | the top's 2.5% share | 4.21% / 4.00% at 100 um; within 2.5% up to 65 um of the pitches run (release 1.4.2 layout) | bump pitch analysis |
| spare cells | 1 to 3% of cell area, every logic cell near a cluster | lane 32 clusters (480 cells, 1.37%), top 75 (1,125 cells, 2.45%); farthest logic cell 15.4 um and 24.7 um (Manhattan) | spare check |
| scan | full scan, every chain shifts, none over 10% above the mean | 10 chains shift a random pattern intact at 5 ns; top chains 13,240 to 13,245 flops (mean 13,242.4), 13,245 shift cycles a pattern (release 1.3: 24,952) | scan shift script |
| SLVT share | at most 25% of cells | lane 14.45%, top 13.27%, whole design 14.35% | SLVT script |
| clock gating | throughout | lane 3,297 of 6,019 flops behind 15 gates (55%), top 2,748 of 6,178 behind 34 gates (44%) | synthesis counts, runs/closure.rst |
| size | about 402,000 placed cells | synthesis 16 x 24,637 + 29,270 = 423,462; routed 16 x 27,873 + 40,558 = 486,526, of which 8,805 spare cells (477,721 others; limit 482,550) | make buffer-count, spare check |
| lane outline | at most 7,880 um2 | 108.864 x 72.36 um = 7,877 um2 | sign-off |
| top outline | at most 153,030 um2 | 972.0 x 156.6 um = 152,215 um2 | sign-off |
| channel between rows | at most 10 um | 7.56 um | flow/check_floorplan.py |
| lane pins | west and east twins at one position and layer | 399 pairs matched | flow/check_floorplan.py |
| reset | no control output unknown after reset | all known for 400 cycles after both resets | four-state reset script |
| coverage | 90% of lines and branches | lane 100% and 98.1%, top 98.7% and 98.1% | sign-off |
| mutants | 26 of 30 and 14 of 20 | lane 29 and 19, top 26 and 17 | sign-off |
| power | reported | 288.4 mW at TT on the workload (release 1.4.1: 288.7 mW); a lane 13.58 mW | sign-off |


The release 1.4.2 changes, each with its fault and result (runs/release-1.4.2.rst; *Fanon-RAST design review*,
rows C-17 and C-18):

| change | fault | result |
|---|---|---|
| the top's setup repair on the global routes sizes cells and adds no buffers; slew is repaired on the extracted wires | that repair buffered for slew on the global routes while it sized every cell (5,954 buffers for 32 ends) | 477,721 routed cells other than spares (release 1.4.1: 483,291; limit 482,550); top setup +24.8 ps |
| the first ECO round moves the lane trunk's root buffer toward the later half by the routed wire gap and routes its nets again | the east spans carry more coupling capacitance, so the east half came about 20 ps late at SS and FF alike, which flavour steps cannot cancel at both corners | root moved 19.0 um; lanes' clock pins 230.3 to 235.3 ps at SS; neighbouring lanes within 2.5 ps at SS and 3.0 ps at FF |

Against release 1.3's limits (issue of release 1.4, item 5), release 1.4.2 gives nothing back, and every target of
that issue is met (runs/release-1.4.2.rst). The releases 1.4 and 1.4.1 records give the spare plan, the chains and
the traced causes.

Open:

- the parasitics check's count of the abutted seam nets (a fault of the check; the seam-nets check stands in);
- the routed slice holds 486,526 cells in all, 21% over the planned 402,000 (synthesis alone gives 423,462);
- the lane trunk's balance rests on the ECO's root move and flavour step, sized from the flow's extraction;
  flat timing is the check of the result, and a layout whose routed gap exceeds what a move of a tenth of the
  root spans can take would need a look of its own;
- 1,476 lane and 2,311 top cells keep joined inputs, for want of a library cell of their function; inside each
  level the layout tool and sign-off time them apart by a few ps, and nine of them lie on lane port paths (one
  `rin_data` bit and `rst_n`), where model agreement passes;
- the top's control-mutant score moves between 80% and 85% from run to run: the sign-off command's follow-up
  proof of mutant 111 runs under a CPU-time limit that its first query sometimes exceeds (runs/recovery.rst);
- the clock gates open on `scan_en` only; test mode keeps the functional enables (design review, row C-1);
- IR drop is static; the bump array is the slice's assumption of the chip, which must place the slice on it;
  the top kept its share only up to about a 65 um pitch on the release 1.4.2 layout (analysis);
- in shift mode the tester must drive `clk` and `hclk` from one source, in phase, for chain 7's step between
  them;
- no timing run has been made with a spare cell in use;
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
