Release 1.6.3
=============

Release 1.6.3 closes the 1,200 MHz grade's layout, which release 1.6.2 had left open on neighbouring lanes' clock
arrivals. The grade is laid out again from the floorplan on (``ID`` 0x46520300). The 1.06 GHz design and both lanes
are unchanged.

Cause
-----

The grade's lane clock trunk is balanced after routing by moving its split root toward the later half. The first
ECO round sized the move from the root spans' own delays, 0.764 ps/um on release 1.6.2's netlist, and moved the root
12.0 um for a gap of 9.2 ps; the rerouted spans gave 1.76 ps/um, and the gap turned to -12.0 ps (neighbouring lanes
11.9 ps apart at columns 3 and 4). A rerouted span does not keep the gradient read before the move.

Fix
---

- The second ECO round trims the move (flow/eco.tcl, section LANE CLOCK TRUNK ROOT TRIM). The first round writes the
  gap it read and its move to ``trunk_move.tsv``; on the grade the second round reads the gap left on the first
  round's extracted wires and moves the root again by it, over the delay per micron that the first move gave (the
  gap before less the gap after, over the move). A move that took the gap away from 0 stops the stage.
- Each root span is bounded in routing by its own pins' box plus 3%, given again from the moved pins after each
  move (tools/trunk_layers.tcl). Before, both spans took the longer span's bound, and in a trial of the trim on
  release 1.6.2's netlist the shorter span came 15 um longer than its own box after the second move, which left
  the halves 7.5 ps apart at SS.
- The split root's two buffers are RVT (flow/fanon_rast/lane_clock.tcl, ``TRUNK_ROOT_CELL``). See below.
- ``ID`` reads 0x46520300, since the grade's base layers differ from release 1.6.2's (0x46520200). The top bench
  and the dispatch bench expect the new value.

Runs
----

All runs used the build folder of the release 1.6.2 run, where the grade's lane and the 1.06 GHz design were up to
date. Layout stages are rebuilt when the content of their inputs changes.

1. A trial of the trim on release 1.6.2's netlist (``ab29d7f``, before the routing bounds and the new ``ID``): the
   first round's database came out byte-identical, and the second round read ``TRUNK TRIM gap -12.1/-11.9 ps (mean
   -12.0) after a move of 11.99 um from 9.2 ps, 1.762 ps/um: move -6.80 um``. Read on its routed parasitics, the
   east root span came 229.6 um long against 214 um between its pins (its bound was the west span's, 238.3 um), and
   the halves came 7.5 ps apart at SS and 5.6 ps at FF. This led to the bound of each span by its own box.
2. The first new layout (``e24dc2b``): the grade's top synthesized again (30,133 cells) and laid out from the
   floorplan on. The outline came out 985.824 x 160.92 um, release 1.6.1's. The ECO logs read ``TRUNK ROOT gap
   21.4/19.0 ps (mean 20.2), root spans 91.1 ps over 436.2 um, 0.835 ps/um: move 24.14 um`` and ``TRUNK TRIM gap
   1.5/0.7 ps (mean 1.1) after a move of 24.14 um from 20.2 ps, 0.790 ps/um: move 1.40 um``. Sign-off: SIGNOFF
   OPEN on the parasitics row alone (28 passed), setup +21.7 ps, hold +15.8 ps. Own checks: neighbouring lanes at
   most 2.9 ps at SS and 2.3 ps at FF, but flat timing failed on the hierarchy's skew: ``FAIL: SS flat skew: 105.2
   ps, limit <= 100``. The top's own tree reached its flops 414.0 to 461.2 ps after the port at SS, about 25 ps
   later than release 1.6.2's (the colour table's flops about 40 ps later), and the lanes' earliest flops 356.0 ps
   (clock pins 202.7 to 205.6 ps). Every other own check passed. On this layout, with its routed parasitics, RVT
   root buffers delayed every lane's pin by 23.6 ps at SS and 7.8 ps at FF, LVT roots by 8.4 and 2.4 ps, LVT quad
   buffers by 11.1 and 3.7 ps; RVT roots left no slew violation.
3. The release layout (``aa64508``): the split root's buffers RVT, the grade rebuilt from the lane clock stage on.
   The ECO logs read ``TRUNK ROOT gap 11.5/10.3 ps (mean 10.9), root spans 86.0 ps over 436.2 um, 0.788 ps/um:
   move 13.82 um`` and ``TRUNK TRIM gap -3.4/-2.6 ps (mean -3.0) after a move of 13.82 um from 10.9 ps, 1.005
   ps/um: move -2.97 um``. ``signoff run signoff/fanon_rast_1200.toml --record``: SIGNOFF OPEN on the parasitics
   row alone (28 passed; the same 5,586 seam nets), then every own check of the grade, ``make
   top-trunk-stages-1200``, ``make pictures-1200`` and ``make handoff-1200``. Last, ``make GRADE=1200
   -j2 bump-pitch-analysis ANALYSIS_CORES=4`` (not sign-off): the top's drop stays within 2.5% at a 50 um pitch
   only (VDD 1.46%, VSS 1.15%); 65 um: 2.25% and 2.52%, 70 um: 3.78% and 3.76%, 100 um: 4.94% and 4.79%.

The 1.06 GHz design's lane clock stage and both ECO rounds were rebuilt, since their scripts changed, and came out
byte-identical (``cmp`` of the databases and DEFs; routed ECO DEF SHA-256 ``7e2913d2...``); its base synthesis,
run again because ``rtl/top/ahb_regs.v`` is newer, left every later stage up to date. Nothing of the 1.06 GHz
design was signed off again, and its figures stay those of the release 1.6.2 run.

Tests: the grade's registers run of the top bench (``+test=registers,idle,reset_lastbeat +seed=12``) and the
dispatch bench's rules run pass with the new ``ID``; sign-off's bench (16 of 16), gatesim (24 of 24) and rtl
(7 of 7) checks passed on the grade.

Trunk by stage
--------------

``make top-trunk-stages-1200`` on the release layout, SS:

.. list-table::
   :header-rows: 1

   * - point
     - arrival (ps)
     - slew (ps)
   * - root buffers' inputs (RVT, x 473.310 and 479.358 um)
     - 45.1, 44.8
     - 96.1, 95.8
   * - root buffers' outputs
     - 95.8, 95.8
     - 50.6, 48.9
   * - quad buffers' inputs, west and east
     - 141.1, 139.7
     - 140.9, 136.8
   * - column buffers' inputs
     - 189.1 to 192.1
     - 58.0 to 69.4

The root spans are 231.7 um (west, bound 237.3 um) and 216.4 um (east, bound 213.6 um) long, both on M6 but for
about 11 um; the router kept the east span 2.8 um over its bound.

Results
-------

.. list-table:: The grade in releases 1.6.2 and 1.6.3
   :header-rows: 1

   * - figure
     - release 1.6.2
     - release 1.6.3, first layout
     - release 1.6.3
   * - ``ID``
     - 0x46520200
     - 0x46520300
     - 0x46520300
   * - verdicts (lane, top)
     - PASS 27, OPEN 28
     - lane unchanged, OPEN 28
     - lane unchanged, OPEN 28 (with ``--record``)
   * - top setup at SS, hold at FF (sign-off)
     - +21.2, +15.5 ps
     - +21.7, +15.8 ps
     - +21.7, +15.8 ps
   * - flat setup at SS, hold at FF; shift
     - +10.8, +7.0; +713.3 / +7.0 ps
     - +10.8, +7.0; +708.8 / +7.0 ps
     - +10.8, +7.0; +698.3 / +7.0 ps
   * - hierarchy insertion / skew at SS (limits 595 / 100 ps)
     - 422.7 / 67.5 ps
     - 461.2 / **105.2** ps
     - 460.1 / 73.1 ps
   * - hierarchy insertion / skew at FF
     - 272.9 / 45.2 ps
     - 292.4 / 62.3 ps
     - 291.4 / 49.2 ps
   * - neighbouring lanes, SS / FF (limit 10 ps)
     - **11.9 / 11.9** ps
     - 2.9 / 2.3 ps
     - 5.5 / 4.9 ps
   * - lanes' ``clk`` pins after the port at SS (limit 245 ps)
     - 201.4 to 216.8 ps
     - 202.7 to 205.6 ps
     - 233.4 to 241.0 ps
   * - mean ``clk`` arrival at the port registers, SS / FF (sign-off)
     - 390.0 / 254.5 ps
     - not kept (the report was removed before the rebuild)
     - 413.8 / 270.8 ps
   * - model agreement (limit 10 ps)
     - 5.0 ps
     - 5.0 ps
     - 5.0 ps
   * - IR sums, VDD / VSS (limit 3%)
     - 1.91 / 1.45%
     - 1.91 / 1.63%
     - 1.91 / 1.52%
   * - SLVT share, whole (top)
     - 19.13% (20.00%)
     - 18.43% (11.21%)
     - 18.43% (11.51%)
   * - outline
     - 984.096 x 160.92 um
     - 985.824 x 160.92 um
     - 985.824 x 160.92 um
   * - top cells routed (spares included), hold cells
     - 42,156; 4,309
     - 41,741; 3,478
     - 41,496; 3,616
   * - power at TT, workload
     - 329.9 mW
     - 329.8 mW
     - 329.8 mW
   * - bump feed points and currents
     - **fail** (array off centre)
     - pass
     - pass
   * - mutants, top (all, control)
     - 26, 16
     - 26, 16
     - 26, 16

The mutant draw is unchanged and its survivors are those of release 1.6.2 on the grade: 7, 12, 20, 21, 90, 93,
110 and 111. The committed bump array (``signoff/fanon_rast_1200.bumps.toml``) was written for release 1.6.1's
outline, which is the outline again, and the bump feed point check writes it again from the layout byte for byte.

Not done or not met
-------------------

- The lanes' clock pins stand 4 ps inside their 245 ps budget at SS, and the hierarchy's skew (73.1 ps) is above
  the plan's 70 ps target. The RVT roots' delay was estimated on the first layout (23.6 ps at SS) and came out
  about 32 ps on the release layout (root buffer 51 ps against 27 ps, and slower edges at the quad buffers).
- The 1.06 GHz design was not signed off again; its layout is byte-identical to release 1.6.2's.
- The first layout's sign-off report was removed before the rebuild, so its mean clock arrivals are not given; its
  verdict, slacks and figures line were kept from the run's output.
- CI (``.ci/run``) passed on a clean clone of ``9f62453`` (the last commit before the documents and records) with an
  empty home folder: 21 of 21 steps, exit 0. CI runs both grades through placement and the function checks; the
  layout stages after placement that this release changed run only in the release run above.
