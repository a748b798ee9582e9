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

**Release 1.0** is the commit tagged `release-1.0`, which adds runs/release-1.0.rst. Its figures come from
the release run: `make signoff SIGNOFF_FLAGS=--record` and `make handoff` from a clean checkout of commit
`d5e352b`, with an empty build folder. The commits after `d5e352b` change documents, run records, the reasons
of the pending rows and three make details (a pictures target, four own timing sessions at a time instead of
six, and `.DELETE_ON_ERROR` for the own checks), none of which changes a built file. The tagged commit was
then rebuilt from a clean checkout in the same way (`make signoff`, with the record compared, and
`make handoff`): it gave the same routed layouts (identical DEFs), SIGNOFF PASS for the lane with 28 checks,
SIGNOFF OPEN for the top with 29 checks passing and only the parasitics item open, and the same own-check
verdicts.

The lane (`rast_lane`) is **signed off**: SIGNOFF PASS, 27 checks. The top (`fanon_rast`) ends
**SIGNOFF OPEN**: 28 checks pass, and the one open item is the parasitics check, a fault of the check
(listed in signoff/pending). It counts the 5,586 nets between abutted lanes, which join pin to pin with no wire,
as unrouted. The project's seam-nets check stands in for it: those nets are exactly the 14 seams of 399 pins,
none of them wired and no other net unwired, on the same layout, while the sign-off's routing check traces no
open and the floorplan check holds every west pin to the height and layer of its east twin. Two of the project's own checks fail and are listed
there too: model agreement (12 of 12,050 timed lane pins beyond 10 ps) and flat timing's neighbouring-lane target
(clock pins up to 16.9 ps apart against 10 ps), while flat setup and hold pass in both modes.

RTL freeze stands at commit `1d0303a`, the last commit that changes rtl/ (clock gating of the top).

| target | specification | measured | source |
|---|---|---|---|
| compute clock | 1.06 GHz at SS, 0.63 V, 100 C; hold at every corner | lane setup +16.8 ps, hold +5.1 ps; top setup +12.5 ps, hold +9.3 ps (sign-off); flat setup +6.3 ps at SS, hold +5.1 ps at FF | runs/release-1.0.rst |
| shift mode | 200 MHz | setup lane +889.2 ps, top +702.7 ps (sign-off); flat setup +699.0 ps, hold +5.1 ps | runs/release-1.0.rst |
| lane latency | one constant, at most 64 cycles | 47 cycles for all 16 strap values | lane testbench |
| throughput | at least 1.95 results a cycle with 16 lanes | 1.959 | top testbench, +test=workload |
| lane clock | insertion at most 350 ps, skew at most 80 ps | 186.7 / 13.1 ps at SS, 110.3 / 12.4 ps at FF | flat timing script |
| clock through the hierarchy | insertion at most 595 ps, skew at most 100 ps, neighbours within 10 ps | 417.3 ps and 38.1 ps at SS, 262.1 ps and 39.1 ps at FF; neighbouring lanes up to 14.8 ps at SS and 16.9 ps at FF: **open** | flat timing script |
| model agreement | lane views within 10 ps of flat timing, both modes, SS, TT and FF | 12 of 12,050 timed pins beyond 10 ps (scan ports at the chain ends up to 15.4 ps, vin_lane of the column-0 lanes 12.7 ps); every other pin within 9.4 ps: **open** | model-agreement script |
| slew, capacitance, fanout | Liberty limits | no miss at any corner | sign-off electrical |
| IR drop | 3% per rail, lane 0.5%, top 2.5% | lane 0.44% (VDD) and 0.43% (VSS), top 1.84% and 1.97%, sums 2.28% and 2.40% | sign-off, IR sum script |
| SLVT share | at most 25% of cells | lane 17.1%, top 11.6%, whole design 16.7% | SLVT script |
| clock gating | throughout | lane 3,297 of 6,019 flops behind 15 gates (55%), top 2,748 of 6,178 behind 34 gates (44%) | synthesis counts, runs/closure.rst |
| size | about 402,000 placed cells | synthesis 16 x 24,812 + 29,374 = 426,366; routed 16 x 28,933 + 43,114 = 506,042 | make buffer-count |
| lane outline | at most 7,880 um2 | 108.864 x 72.36 um = 7,877 um2 | sign-off |
| top outline | at most 153,030 um2 | 972.0 x 156.6 um = 152,215 um2 | sign-off |
| channel between rows | at most 10 um | 7.56 um | flow/check_floorplan.py |
| lane pins | west and east twins at one position and layer | 399 pairs matched | flow/check_floorplan.py |
| scan | full scan, every chain shifts | 10 chains (lane 3,117 and 3,116 flops; top 186 to 24,936 with the lanes) shift a random pattern intact at 5 ns | scan shift script |
| reset | no control output unknown after reset | all known for 400 cycles after both resets | four-state reset script |
| coverage | 90% of lines and branches | lane 100% and 98.1%, top 98.7% and 98.1% | sign-off |
| mutants | 26 of 30 and 14 of 20 | lane 29 and 19, top 26 and 17 | sign-off |
| power | reported | 316.2 mW at TT on the workload, 11.4 mW of it in the top's own cells | sign-off |

Open:

- the parasitics check's count of the abutted seam nets (a fault of the check; the seam-nets check stands in);
- model agreement: scan_out of the column-7 lanes differs by up to 14.5 ps, because the lane's view times each
  chain's lockup latch as a falling-edge register; scan_in and vin_lane of the column-0 lanes differ by up to
  15.4 and 12.7 ps, not yet traced;
- neighbouring lanes' clock pins differ by up to 16.9 ps at FF against the 10 ps target since the top's tree was
  rebuilt with its clock gates; the seams' flat hold still passes (+5.1 ps);
- the clock gates open on `scan_en` only; test mode keeps the functional enables (design review, row C-1);
- IR drop is static, with ideal supplies over every M9 strap, not fed under a bump array;
- the routed slice holds 506,042 cells, 26% over the planned 402,000, mostly hold buffers behind clock gates
  and on scan links (runs/closure.rst);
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
