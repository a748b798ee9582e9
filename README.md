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

The design is **not signed off**. The lane (`rast_lane`) passes the sign-off command whole: SIGNOFF PASS,
28 checks. The top (`fanon_rast`) ends SIGNOFF OPEN: 27 checks pass and two stay open in signoff/pending.
The parasitics check counts the 5,586 pin-to-pin nets between abutted lanes as unrouted, which is a fault
of the check (the routing check finds no open, and the floorplan check holds every pin to its twin). Five
pins stay over the slew limit after the ECO (worst 0.419 ns against 0.32 ns). The project's
model-agreement check also fails and is listed there. Both levels were built from one clean flow to GDS;
the top's GDS holds the lanes' own layout.

RTL freeze is declared at commit `282cb73`, the last commit that changes rtl/. The figures below come
from the sign-off runs and own checks of the flow at commit `f718672`.

| target | specification | measured | source |
|---|---|---|---|
| compute clock | 1.06 GHz at SS, 0.63 V, 100 C, hold at FF | lane setup +16.8 ps, hold +5.1 ps; top setup +26.4 ps, hold +15.4 ps (sign-off); flat setup +2.8 ps, hold +5.1 ps | runs/lane-signoff.rst, runs/top-signoff.rst |
| shift mode | 200 MHz | flat setup +742.7 ps, hold +5.1 ps | flat timing script |
| lane latency | one constant, at most 64 cycles | 47 cycles for all 16 strap values | lane testbench, FIGURE latency_cycles |
| throughput | at least 1.95 results a cycle with 16 lanes | 1.959 | top testbench, +test=workload |
| lane clock | insertion at most 350 ps, skew at most 80 ps | 186.7 / 13.1 ps at SS, 110.3 / 12.4 ps at FF | flat timing script |
| clock through the hierarchy | insertion at most 595 ps, skew at most 100 ps | 471.2 ps, 34.3 ps at SS; neighbouring lanes within 7.0 ps | flat timing script |
| model agreement | lane views within 10 ps of flat timing | job bus within 7.2 ps; result bus and shift mode beyond 10 ps: **open** | model-agreement script |
| slew | Liberty limits | 5 pins over at SS, worst 0.419 ns: **open** | sign-off electrical |
| IR drop | 3% per rail, lane 0.5%, top 2.5% | lane 0.44%, top 1.95% (VDD) and 2.16% (VSS), sums 2.39% and 2.59% | sign-off, IR sum script |
| SLVT share | at most 25% of cells | lane 17.1%, top 20.8%, whole design 17.5% | SLVT script |
| size | about 402,000 placed cells | synthesis 16 x 24,812 + 32,280 = 429,272; routed 16 x 28,933 + 44,496 = 507,424 | runs/first-synthesis.rst, SLVT script |
| lane outline | about 3:2 at 58% | 108.864 x 72.36 um, 63% routed | runs/lane-placement.rst |
| top outline | about 840 x 145 um planned | 977.184 x 156.6 um | doc/plan.rst, Floorplan |
| channel between rows | at most 10 um | 7.56 um | flow/check_floorplan.py |
| lane pins | west and east twins at one position and layer | 399 pairs matched | flow/check_floorplan.py |
| scan | full scan, every chain shifts | 10 chains (186 to 24,936 flops) shift a random pattern intact at 5 ns | scan shift script |
| reset | no control output unknown after reset | all known for 400 cycles after both resets | four-state reset script |
| mutants | the sign-off bars | lane 29 of 30 and 19 of 20; top passes both bars | sign-off |

Open:

- the parasitics check's count of the abutted seam nets (a fault of the check);
- five slew misses left by the ECO's scan-enable repair; a wider repair margin broke setup;
- model agreement: the lane views' result bus and shift-mode arcs differ from flat timing by more than
  10 ps, cause not yet found;
- IR drop is judged with ideal supplies over every M9 strap, not fed under a bump array;
- the routed cell count is 26% over the planned 402,000, mostly clock, hold and repair buffers;
- the clock segment from the port to the lanes' pins is about 279 ps against the planned 245 ps, inside
  the 595 ps total;
- the flow reads both versions of the kit's SIMPLE RVT fast library, taking delays from the later one;
- the top's mutant draw leaves survivors that the testbench reasons equivalent under the protocol.

## Building

Required tools: the `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools listed with their versions in tools/README.rst (which says which tool runs each step),
plus Verilator, KLayout's Python module, Python 3 and GNU make. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

    make model                  reference model self-test
    make bench                  sign-off function checks of both testbenches
    make lane-place             lane synthesis, floorplan and placement
    make top-place              lane views, top synthesis, floorplan and placement
    make signoff                both levels from sources to GDS, the sign-off command on each, the own checks
    make lane-signoff           lane clock tree, routing, GDS and the whole sign-off run
    make top-signoff            the same for the top, with the lane's views and GDS
    make scan-check reset-check scan shift and four-state reset simulations
    make lane-picture top-picture
    bash .ci/run                the landing checks (the test command)

Every result goes to build/, which a clean checkout starts without. A stage is redone only when the content of its
inputs changes.
