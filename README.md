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

**Release 1.1.** The figures below come from the closure run: `make signoff
SIGNOFF_FLAGS=--record` and `make handoff` from a clean checkout of commit `259f530`, with an empty build folder
(runs/lane-clock.rst). The commits after `259f530` change only documents, run records, runs/signoff.csv and the
pending list. This state is release 1.1, tagged `release-1.1` (runs/release-1.1.rst); release 1.0
(`release-1.0`, runs/release-1.0.rst) fails two acceptance checks that the closure run passes.

The lane (`rast_lane`) is **signed off**: SIGNOFF PASS, 27 checks. The top (`fanon_rast`) ends
**SIGNOFF OPEN**: 28 checks pass, and the one open item is the parasitics check, a fault of the check
(listed in signoff/pending). It counts the 5,586 nets between abutted lanes, which join pin to pin with no wire,
as unrouted; run again with the sign-off command at version 1.6d, it counts the same nets. The project's
seam-nets check stands in for it: those nets are exactly the 14 seams of 399 pins, none of them wired and no
other net unwired, on the same layout, while the sign-off's routing check traces no open and the floorplan
check holds every west pin to the height and layer of its east twin. Every own check passes: scan shift,
four-state reset, SLVT share, IR sum, seam nets, flat timing (now with neighbouring lanes within 4.8 ps) and
model agreement (every timed lane pin within 6.9 ps).

RTL freeze stands at commit `1d0303a`, the last commit that changes rtl/ (clock gating of the top).

| target | specification | measured | source |
|---|---|---|---|
| compute clock | 1.06 GHz at SS, 0.63 V, 100 C; hold at every corner | lane setup +16.8 ps, hold +5.1 ps; top setup +5.0 ps, hold +12.6 ps (sign-off); flat setup +5.2 ps at SS, hold +5.1 ps at FF | runs/lane-clock.rst |
| shift mode | 200 MHz | setup lane +889.2 ps, top +644.0 ps (sign-off); flat setup +642.6 ps, hold +5.1 ps | runs/lane-clock.rst |
| lane latency | one constant, at most 64 cycles | 47 cycles for all 16 strap values | lane testbench |
| throughput | at least 1.95 results a cycle with 16 lanes | 1.959 | top testbench, +test=workload |
| lane clock | insertion at most 350 ps, skew at most 80 ps | 186.7 / 13.1 ps at SS, 110.3 / 12.4 ps at FF | flat timing script |
| clock through the hierarchy | insertion at most 595 ps, skew at most 100 ps, neighbours within 10 ps | 438.5 ps and 46.1 ps at SS, 277.3 ps and 45.7 ps at FF; neighbouring lanes within 4.8 ps at SS and 4.6 ps at FF | flat timing script |
| port to lane pin | at most 245 ps (specification's clock budget) | 251.2 to 257.5 ps at SS: **open** | flat timing script |
| model agreement | lane views within 10 ps of flat timing, both modes, SS, TT and FF | every timed lane pin within 6.9 ps | model-agreement script |
| slew, capacitance, fanout | Liberty limits | no miss at any corner | sign-off electrical |
| IR drop | 3% per rail, lane 0.5%, top 2.5% | lane 0.44% (VDD) and 0.43% (VSS), top 1.84% and 1.97%, sums 2.29% and 2.40% | sign-off, IR sum script |
| SLVT share | at most 25% of cells | lane 17.1%, top 14.9%, whole design 16.9% | SLVT script |
| clock gating | throughout | lane 3,297 of 6,019 flops behind 15 gates (55%), top 2,748 of 6,178 behind 34 gates (44%) | synthesis counts, runs/closure.rst |
| size | about 402,000 placed cells | synthesis 16 x 24,812 + 29,374 = 426,366; routed 16 x 28,933 + 47,601 = 510,529 | make buffer-count |
| lane outline | at most 7,880 um2 | 108.864 x 72.36 um = 7,877 um2 | sign-off |
| top outline | at most 153,030 um2 | 972.0 x 156.6 um = 152,215 um2 | sign-off |
| channel between rows | at most 10 um | 7.56 um | flow/check_floorplan.py |
| lane pins | west and east twins at one position and layer | 399 pairs matched | flow/check_floorplan.py |
| scan | full scan, every chain shifts | 10 chains (lane 3,117 and 3,116 flops; top 186 to 24,936 with the lanes) shift a random pattern intact at 5 ns | scan shift script |
| reset | no control output unknown after reset | all known for 400 cycles after both resets | four-state reset script |
| coverage | 90% of lines and branches | lane 100% and 98.1%, top 98.7% and 98.1% | sign-off |
| mutants | 26 of 30 and 14 of 20 | lane 29 and 19, top 26 and 16 (17 in an earlier run of the same layout) | sign-off |
| power | reported | 316.6 mW at TT on the workload, 11.9 mW of it in the top's own cells | sign-off |

Open:

- the parasitics check's count of the abutted seam nets (a fault of the check; the seam-nets check stands in);
- the lanes' clock pins are 251.2 to 257.5 ps from the clock port at SS, 6 to 12 ps past the 245 ps budget of
  the specification's clock structure, since the balanced trunk's 218 um spans take 52 ps of wire; insertion
  and skew through the hierarchy stay within their limits (runs/lane-clock.rst);
- top setup at sign-off is +5.0 ps (+12.5 ps at release 1.0), on the port `res_tready` into the resolve
  registers;
- weakness: the lane's view keeps both arcs of its `vin_lane`/`strap_col` compare, while flat timing of a
  column-0 lane sees one (its straps are tied to zero); at release 1.0 that made the view 12.7 ps pessimistic
  there, at the closure layout 6.9 ps at most;
- one control mutant of the top's sign-off draw was killed in one run and survived in the other of the same
  commit (control mutants 85% and 80%, both over the bar); not traced;
- the clock gates open on `scan_en` only; test mode keeps the functional enables (design review, row C-1);
- IR drop is static, with ideal supplies over every M9 strap, not fed under a bump array;
- the routed slice holds 510,529 cells, 27% over the planned 402,000, mostly hold buffers behind clock gates
  and on scan links, and 5,330 buffers that global-route repair added in its last pass at the closure
  (runs/closure.rst, runs/lane-clock.rst);
- the SRAM has a typical Liberty view only, so every figure through it is an estimate;
- the top's mutant draw leaves survivors (7, 12, 19, 20) that the testbench reasons equivalent under the
  protocol.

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
    make pictures               the layout pictures in runs/
    make lane-signoff           lane clock tree, routing, GDS and the whole sign-off run
    make top-signoff            the same for the top, with the lane's views and GDS
    make scan-check reset-check scan shift and four-state reset simulations
    make lane-picture top-picture
    bash .ci/run                the landing checks (the test command)

Every result goes to build/, which a clean checkout starts without. A stage is redone only when the content of its
inputs changes.
