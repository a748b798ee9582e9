Lane clock trunk and port budget references
===========================================

After release 1.0 two of the project's own checks still failed: flat timing on its neighbouring-lane target,
and model agreement on 12 lane pins. This record gives the runs that closed both, the attempts that did not
help, and what the closure cost. Its figures come from ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 259f530 with an empty build folder (the closure run), unless a row says otherwise.

Neighbouring lanes' clock pins
------------------------------

At release 1.0 the lanes' ``clk`` pins were reached 217.6 to 242.6 ps after the clock port at SS (flat timing),
and neighbouring lanes differed by up to 14.8 ps at SS and 16.9 ps at FF against the 10 ps target
(*Fanon-RAST specification*, section Clock structure).

Cause, read from the tree at the clock-tree stage: the tree builder put the sixteen lane pins on the same tree as
the top's registers. Each column's pair of pins had a leaf buffer of its own, but the levels above them had
fan-outs of two, three and four and branch points that zig-zagged along the channel (column 4's path ran from
x = 485 um to 607, 688, 592 and back to 512 um). The placement estimate already showed the spread: 27.5 ps at SS
and 29.9 ps at FF, column 2 earliest and columns 0 and 6 latest. ``-balance_levels`` had no effect in the
release work.

Fix: a stage of its own after the clock tree, ``flow/fanon_rast/lane_clock.tcl``, as the specification's clock
structure plans it. It takes the sixteen pins off the tree builder's tree (eight buffers left without loads go)
and drives them from a binary trunk in the channel: a BUFx12f at the midpoint of each pair of columns, which
drives both columns' four pins, one at the midpoint of each quad, and one at the middle, tapped from the clock
port's net. Each pin then sees the same cells and the same wire lengths. The stage repairs setup and hold
again, since the lanes' arrival moved.

.. list-table::
   :header-rows: 1

   * - run
     - lane pins, SS (ps)
     - spread SS / FF (ps)
     - neighbours, worst (ps)
     - note
   * - release 1.0, tree builder, placement estimate
     - 252.6 to 280.2
     - 27.5 / 29.9
     - n/a
     - the clock-tree stage's database
   * - release 1.0, flat timing, routed
     - 217.6 to 242.6
     - 25.0 / 27.2
     - 14.8 / 16.9
     - the release run
   * - trunk with a buffer a column (four levels), placement estimate
     - 303.2 to 304.6
     - 1.4 / 1.3
     - n/a
     - scratch run, 34 ps later than the tree: one level too many
   * - trunk of three levels, placement estimate
     - 291.9 to 293.8
     - 1.9 / 1.8
     - n/a
     - the stage as committed
   * - trunk of three levels, flat timing, routed
     - 251.2 to 257.5
     - 6.3 / 5.8
     - 4.8 / 4.6
     - closure run

The first build of the stage named each new net after its buffer. Sign-off then read the parasitics' name map
with one name twice and annotated none of the seven trunk nets: it counted 5,593 nets without parasitics
instead of 5,586, timed the lanes about 120 ps early, and failed hold by 89 ps on 48 lane-to-top paths. The nets
now have names of their own; the count is back to 5,586, exactly the seams.

Costs:

- The lanes' pins are now 251.2 to 257.5 ps from the port at SS, 6 to 12 ps past the 245 ps that the
  specification's clock budget allows from the port to a lane pin. Insertion through the hierarchy is 438.5 ps
  (limit 595) and skew 46.1 ps (limit 100), both within their limits. The trunk's first span is 218 um long and
  takes 52 ps of wire at SS. Double width and spacing on the trunk (a non-default rule on its two upper levels)
  was tried: it brought the lanes 32 ps earlier at the placement estimate, but the routed wire delay was the same
  (root to quad 52 ps either way) and the ECO ended 3.6 ps short of setup, so it was taken back. The budget is
  listed as open.
- Global-route repair ended its setup pass with a last pass over all cells that sized 17,451 cells and added
  5,330 buffers, to mend one output path 0.4 ps short (the release run's pass added none). The top holds
  47,577 placed cells against 43,090 at release. Limiting that pass to the cells of failing paths
  (``-few_cells``) was tried: global route then added no setup buffers and ended at +28.2 ps, but after the ECO's
  hold buffers and routing the blend's stage-2 to stage-3 paths missed setup by 11.3 ps (1.2 ps with a 15 ps
  ECO setup margin), so that was taken back too.
- Top setup slack at sign-off fell from +12.5 ps to +5.0 ps (port ``res_tready`` into the resolve
  registers, against the mean of the top's registers, which now arrive 392 to 426 ps after the port at SS
  instead of 379 to 406 ps).

Model agreement at the chain ends
---------------------------------

At release 1.0, ``scan_in`` of the column-0 lanes differed from flat timing by up to 15.4 ps and ``scan_out`` of
the column-7 lanes by up to 14.5 ps, at SS and TT. Cause, read by putting the flat path beside the view's path
for ``row[1].column[0].u_lane/scan_in[0]`` (shift mode, TT, setup and hold): the data paths agreed stage by
stage, and the only difference was the clock arrival of the register that the port budget counts from. The SDC
counts its port budgets from the mean clock arrival at the registers. In the view session (and at sign-off,
which times the top with the lanes' views) that mean is over the top's registers
(``blend[1]...stage6_high[10]``, 299.3 ps); in the flat session it took the lanes' 99,728 registers in as well
and picked a lane register 15.7 ps away (283.5 ps). With the references matched, every scan port of the lanes
agrees within 1.2 ps, so the earlier reading, that the view times the lockup latch as a falling-edge
register, does not hold.

Fix, in the project's checks only: the view session writes the reference registers that the SDC resolves, by
pin name, and the flat session reads the SDC with those references in place of ``at_mean_arrival``. A flat
session given a reference file without ``hclk``'s stops with an error (``make flat-timing-fails``, seen once on
the closure layout).

``vin_lane[1:0]`` of the column-0 lanes (12.7 ps at release) was traced as well, on
``row[0].column[0].u_lane/vin_lane[1]`` at SS: the lane compares ``vin_lane`` with ``strap_col`` in an XNOR
ahead of its capture gate's enable. The top ties ``strap_col`` of column 0 to zero, so flat timing sees only the
inverting arc, while the view, written for every position, keeps both. With the rising edge arriving 20 ps after
the falling one at that pin (the top's long drive from the dispatcher, 99.5 ps slew), the view's extra arc
was 12.7 ps pessimistic. This is a property of one view for sixteen positions, not a fault of the view: at the
closure layout those pins agree within 6.9 ps, but a layout whose drive of the column-0 lanes is more
uneven in rise and fall can take them past 10 ps again. It is listed as a weakness.

Result
------

Own checks on the closure run's layouts:

- flat timing PASS: functional setup +5.2 ps at SS, hold +5.1 ps at FF; shift setup +642.6 ps, hold +5.1 ps;
  neighbouring lanes within 4.8 ps at SS and 4.6 ps at FF; insertion 438.5 ps and skew 46.1 ps at SS,
  277.3 ps and 45.7 ps at FF; the lane alone 186.7 ps and 13.1 ps at SS.
- model agreement PASS: every timed lane pin within 6.9 ps of flat timing in both modes at SS, TT and FF
  (worst ``row[0].column[2].u_lane/vin_lane[1]``, functional setup at SS).

Sign-off of the top, closure run: OPEN with the parasitics item alone (5,586 nets, the seams); setup +5.0 ps,
hold +12.6 ps (shift and functional, FF), IR drop 1.84% and 1.97%, 316.6 mW on the workload, 47,577 placed
cells. Top mutants: 26 of 30 and control 16 of 20 in the closure run, where a run of the same layout in the
working build killed 17 control mutants; the one that differs is not traced. The parasitics item was run again with the sign-off command at version 1.6d on the release layout
before any change: the same 5,586 nets.
