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

**Release 1.5** is the latest release, the first metal revision of release 1.4.2. It adds `STATUS` bit 3, which
reads 1 once the slice holds no work, and the metal revision in `ID` (0x46520101), both made with 47 of the top's
spare cells in the metal and via layers alone: no cell added, removed, moved or resized, 97 nets routed again, 13
masks changed (M1 to M7, V1 to V6), the rest as release 1.4.2 drew them (runs/release-1.5.rst). The figures below
come from the release 1.5 run: a clean checkout of commit `b1235d2` built with `make signoff SIGNOFF_FLAGS=--record`,
`make handoff`, `make pictures` and `make spare-check-fails reset-check-fails` from an empty build folder, and
signed off again at commit `1200402` (frozen layers added to the top's sign-off configuration, nothing rebuilt).
The commits after `1200402` change documents, run records, runs/signoff.csv, the pictures and the pending list's
wording. The bump pitch analysis was not run again; its figures are release 1.4.2's, on the same base layers and
M8/M9 grid. Release 1.5 is tagged `release-1.5`; release 1.4.2 (`release-1.4.2`, runs/release-1.4.2.rst), release
1.4.1 (`release-1.4.1`), release 1.4 (`release-1.4`), release 1.3 (`release-1.3`), release 1.2 (`release-1.2`,
runs/recovery.rst) and release 1.1 (`release-1.1`) come before it.

The lane (`rast_lane`) is **signed off**: SIGNOFF PASS, 27 checks, its layout that of release 1.4.2. The top
(`fanon_rast`) ends **SIGNOFF OPEN**: 29 checks pass, `frozen`, `equiv` and `rtl` among them, and the one open item
is the parasitics check, a fault of the check (listed in signoff/pending). It counts the 5,586 nets between abutted
lanes, which join pin to pin with no wire, as unrouted. The project's seam-nets check stands in for it: those nets
are exactly the 14 seams of 399 pins, none of them wired and no other net unwired, on the same layout. Every own
check passes: scan shift, four-state reset, SLVT share, flat timing, model agreement, IR sum, seam nets, bump feed
points, bump currents and spare cells.

RTL freeze: the base layers are built from the RTL frozen at commit `962f0ea`, which the build writes out of the
repository's history (so a checkout needs its history); the metal revision's RTL in rtl/ froze at commit
`fe497dd`. The specification's section Metal revision says which sources build which.

| target | specification | measured | source |
|---|---|---|---|
| compute clock | 1.06 GHz at SS, 0.63 V, 100 C; hold at every corner | lane setup +25.1 ps, hold +7.0 ps; top setup +24.6 ps, hold +15.0 ps (sign-off); flat setup +17.3 ps at SS, hold +7.1 ps at FF | runs/release-1.5.rst |
| shift mode | 200 MHz | setup lane +886.7 ps, top +709.6 ps (sign-off); flat setup +707.5 ps, hold +7.1 ps | runs/release-1.5.rst |
| lane latency | one constant, at most 64 cycles | 47 cycles for all 16 strap values | lane testbench |
| throughput | at least 1.95 results a cycle with 16 lanes | 1.959 | top testbench, +test=workload |
| lane clock | insertion at most 350 ps, skew at most 80 ps | 179.7 / 12.2 ps at SS, 106.0 / 12.5 ps at FF | flat timing script |
| clock through the hierarchy | insertion at most 595 ps, skew at most 100 ps, neighbours within 10 ps | 416.3 ps and 31.4 ps at SS, 271.6 ps and 30.6 ps at FF; neighbouring lanes within 2.5 ps at SS and 2.9 ps at FF | flat timing script |
| port to lane pin | at most 245 ps (specification's clock budget) | 230.3 to 235.3 ps at SS | flat timing script |
| `hclk` arrival | (release 1.2: 85.2 ps) | mean 70.6 ps at SS at the register block's port registers, three levels | sign-off clocks |
| model agreement | lane views within 10 ps of flat timing, both modes, SS, TT and FF | every pin within 4.4 ps | model-agreement script |
| slew, capacitance, fanout | Liberty limits | no miss at any corner | sign-off electrical |
| IR drop | 3% per rail, lane 0.5%, top 2.5%, the top fed under the bump array | lane 0.36% (VDD) and 0.35% (VSS), top 1.49% and 2.11%, sums 1.85% and 2.46% | sign-off, IR sum script |
| bump currents | recorded | 8.4 to 35.4 mA a VDD bump, 10.1 to 49.1 mA a VSS bump; worst M8 segment 3.9 mA, M9 3.2 mA | bump-currents script |
| bump pitch (analysis) | the top's 2.5% share | 4.21% / 4.00% at 100 um; within 2.5% up to 65 um of the pitches run (release 1.4.2 run; not run again on the metal revision, whose M8 and M9 are unchanged) | bump pitch analysis |
| spare cells | 1 to 3% of cell area, every logic cell near a cluster | lane 32 clusters (480 cells, 1.37%), top 75 (1,125 cells, 2.45%; 47 used by the metal revision in 24 clusters, 1,078 left, 2.36%); farthest logic cell 15.4 um and 24.7 um (Manhattan) | spare check |
| scan | full scan, every chain shifts, none over 10% above the mean | 10 chains shift a random pattern intact at 5 ns; top chains 13,240 to 13,248 flops (mean 13,242.8), 13,248 shift cycles a pattern (release 1.3: 24,952); the metal revision's three `clk` flops on chain 2 | scan shift script |
| SLVT share | at most 25% of cells | lane 14.45%, top 13.27%, whole design 14.35% | SLVT script |
| clock gating | throughout | lane 3,297 of 6,019 flops behind 15 gates (55%), top 2,748 of 6,178 behind 34 gates (44%) | synthesis counts, runs/closure.rst |
| size | about 402,000 placed cells | synthesis 16 x 24,637 + 29,270 = 423,462; routed 16 x 27,873 + 40,558 = 486,526, of which 8,805 spare cells (477,721 others; limit 482,550) | make buffer-count, spare check |
| lane outline | at most 7,880 um2 | 108.864 x 72.36 um = 7,877 um2 | sign-off |
| top outline | at most 153,030 um2 | 972.0 x 156.6 um = 152,215 um2 | sign-off |
| channel between rows | at most 10 um | 7.56 um | flow/check_floorplan.py |
| lane pins | west and east twins at one position and layer | 399 pairs matched | flow/check_floorplan.py |
| reset | no control output unknown after reset | all known for 400 cycles after both resets; `STATUS` bit 3 known and idle in 24 reads from the first `hclk` cycle after `hresetn` | four-state reset script |
| coverage | 90% of lines and branches | lane 100% and 98.1%, top 98.7% and 98.1% | sign-off |
| mutants | 26 of 30 and 14 of 20 | lane 29 and 19, top 26 and 16 | sign-off |
| power | reported | 288.4 mW at TT on the workload (release 1.4.2: 288.4 mW); a lane 13.58 mW | sign-off |


The release 1.5 change, by part (runs/release-1.5.rst; *Fanon-RAST design review*, rows M-1 to M-4):

| part | what | result |
|---|---|---|
| RTL | `STATUS` bit 3 idle: no beat or open tile in ingress and both buffer credits at the dispatcher, registered twice on `clk`, through a two-flop synchronizer; `ID` fields and metal revision 1 | guarantee in *Fanon-RAST interface*, section Idle: 1 within 6 `clk` + 3 `hclk` cycles of the last `res_tlast` beat, never 1 with work held for more than 2 `clk` + 3 `hclk` cycles |
| metal stage | `make top-metal` maps the cones onto spares in clusters c16 to c74, joins the three `clk` flops to chain 2, moves two spare flops onto `hclk`, routes 97 nets again | frozen: 0 cells added, removed, resized or moved; layers V0, V7 to V9, M8, M9 and Pad unchanged; equiv 6,198 of 6,198 registers; new paths +163.9 ps (crossing) and more at SS |
| tests | the registers run is followed by the idle test (`+test=registers,idle`), which judges every `STATUS` read against the bench's own count of work; the reset check reads bit 3 | bench, gatesim on both netlists, coverage and mutants pass; the idle test fails on five damaged RTL copies |

Against release 1.4.2 nothing is given back: sign-off, flat timing, insertion, model agreement, IR, 477,721 cells
other than spares and 923 / 3,279 hold cells are unchanged but for the top's setup, +24.6 ps against +24.8 ps.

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
- the idle guarantee is checked in simulation, where the synchronizer always takes two `hclk` edges, so a `clk`
  side up to two cycles slower than specified would pass; the specification gives no bound after which a dropped
  malformed beat stops counting as work;
- the base layers are built from commit `962f0ea` out of the repository's history, so a checkout without history
  can't build release 1.5;
- the SRAM has a typical Liberty view only, so every figure through it is an estimate; the IR check counts
  each SRAM at its Liberty power (5.86 mW) plus the specification's 1.5 mW;
- the top's mutant draw leaves survivors that the testbench reasons equivalent under the protocol, among them
  survivor 7 in the changed register block (`data_write` under `ahb_hready`), unchanged since release 1.4.2.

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
    make top-revision-synth     synthesis of the metal revision's RTL (rtl/), the equivalence reference
    make top-metal              the metal revision on the routed base, with spare cells (used_spares.tsv)
    make scan-check reset-check scan shift and four-state reset simulations
    make lane-picture top-picture
    bash .ci/run                the landing checks (the test command)

Every result goes to build/, which a clean checkout starts without. A stage is redone only when the content of its
inputs changes.
