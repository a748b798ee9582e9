Area and power recovery (release 1.2)
=====================================

Release 1.1 (the closure run of commit 259f530) met timing with 510,529 routed cells, 20% more than synthesis
wrote. This record takes the cells that layout adds class by class, names the cause of each class as far as it
was read, and gives the fix, the figure it gained and the attempts that did not help. Its "after" figures come
from ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 3200f5e with an empty build folder
(the recovery run), unless a row says otherwise; the "before" figures are those of the closure run. Figures
from the working build say so.

Census
------

``make buffer-count`` counts every cell that synthesis did not write, by the name that its step gives it. The
tables below are the recovery run's census. (In a working build the top's clock-tree repair once rebuilt 126
cells under netlist-style names, which matched no class; commit d96276d gives such cells a class of their own.
The recovery run has none of them, and the census at d96276d gives it the same tables.)

.. list-table:: Lane, routed
   :header-rows: 1

   * - class
     - closure
     - recovery
   * - hold buffers and delay cells
     - 1,560
     - 972 (524 buffers, 448 delay cells)
   * - repair inverters
     - 1,183
     - 546
   * - repair buffers (rebuffer, load and slew)
     - 328
     - 219
   * - port buffers
     - 807
     - 807
   * - clock buffers
     - 282
     - 266
   * - rebuilt logic and inverters
     - 36
     - 412
   * - tie cells, lockup latches
     - 64
     - 64
   * - synthesized cells removed
     - -139
     - -314
   * - logic cells in all
     - 28,933
     - 27,784

.. list-table:: Top, after the ECO
   :header-rows: 1

   * - class
     - closure
     - recovery
   * - hold buffers and delay cells
     - 6,906
     - 4,721 (4,052 buffers, 669 delay cells)
   * - load and slew buffers
     - 4,923
     - 252
   * - placement rebuffers
     - 4,613
     - 4,685
   * - clock buffers and the lanes' trunk
     - 479
     - 516
   * - max-length buffers
     - 275
     - 64
   * - port buffers
     - 388
     - 388
   * - rebuilt logic and inverters
     - 235
     - 807
   * - tie cells, lockup latches
     - 640
     - 640
   * - synthesized cells removed
     - -232
     - -503
   * - logic cells in all
     - 47,601
     - 40,893

The whole slice holds 16 x 27,784 + 40,893 = 485,437 routed cells (closure 510,529), against 426,366 from
synthesis.

Causes and fixes
----------------

Scan links stitched before the clock tree
  Placement stitches the chains by location before the tree exists. In the closure lane, 688 of the hold
  buffers' endpoint counts were on scan inputs, and 400 of 400 sampled buffered links joined flops on
  different leaf nets, often behind different clock gates. Each such link pays the skew and the on-chip
  variation of the branches that it spans. Fix: ``flow/scan_restitch.tcl``, sourced from the clock-tree stage,
  orders every chain again once the tree stands: each chain keeps its flops and its last flop, opens at the
  flop nearest to the cell that drives its first link (the scan input's port buffer, or a buffer that repair put
  on that net), and visits the leaves in columns, the flops of a leaf one after the other.
  First run in the working build: lane hold buffers 1,560 to 1,113, of which scan links 688 to 69 endpoint
  counts; top 6,906 to 4,994. Chain lengths are unchanged and the scan shift check passes.

Hold padded in 11 ps steps
  The lane's seam inputs need about 30 ps of hold delay at FF on each of 367 job-bus bits, which BUFx2 gives in
  three cells. Fix: hold repair (``repair_hold`` in flow/libs.tcl) may use the kit's HB3xp67 and HB4xp67 delay
  buffers; every other repair keeps them barred with the other weak cells. Working build: lane 1,119 to 841
  with HB3/HB4 (926 with all four HB sizes allowed, where the repair took HB1 for most bits).

The top's global-route finishing pass
  In the closure run, setup repair after global routing ended with one end, the scan output ``scan_out[3]``,
  0.4 ps under its 3 ps margin (2.6 ps positive), and its finishing pass then sized and buffered the whole
  top: 5,330 buffers and 17,451 resized cells. Fix: the top's routing stage runs that repair without its
  finishing pass (``ROUTE_SKIP_FINISH``); a path that stays short is left to the ECO, which repairs on the
  extracted wires. Recovery run: no setup buffer at the top's global-route repair, load and slew buffers
  4,923 to 252.

Ingress slot registers late at the top
  With the top's tree held to 40 ps of skew, the 654 ingress slot registers behind their clock gates came
  20.1 ps after the mean arrival at FF (working build), and every beat bit into them took hold buffers. Fix:
  the top's tree is held to 20 ps; the slot registers came 2.5 ps (working build) and 4.7 ps (recovery run)
  after the mean. Working build: top hold 4,460 to 3,839 in the run that made the change.

Timing-driven placement kept its own buffering (lane)
  Timing-driven placement buffered and sized as it went and kept it: 994 inverters a lane at placement in the
  closure run, most of them pairs on nets that the repair after placement did not need. Fix: it keeps none
  (``-keep_resize_below_overflow 0``), and the repair after placement adds what timing needs. Working build:
  lane 28,277 to 27,784 cells; repair inverters 1,238 to 546. Without the routing stage's finishing pass the
  lane's setup ended 5 ps short after routing, so the lane keeps that pass (44 buffers, 1,397 resized cells in
  the recovery run).

Shift-mode hold against functional setup (top ECO)
  The ECO repairs shift-mode hold with a 15 ps margin in a session that times setup at 5 ns, and in both modes
  hold is checked on D. Its buffers landed on functional paths that were short of time at 943 ps: after the
  shift hold the functional setup fell to -29 ps on ``res_tready`` into the resolve entries (working build).
  Fix: the ECO repairs functional setup again after the shift hold, without taking buffers out, for up to three
  rounds, and runs twice (stages eco1 and eco), the second time on the first one's extracted wires, which took a
  -39 ps miss that routing made on a clock gate's enable back to +16.5 ps (working build). Recovery run: top
  sign-off setup +18.2 ps (closure +5.0 ps).

A port's buffer lost to rebuilt logic (top)
  Once the finishing pass was off, global-route repair rebuilt a cone of logic straight onto ``res_tready``'s
  net and its port buffer went; the sign-off's electrical check failed (``port_buffers``). Fix: after the port
  buffers are placed, the top's data ports' nets are kept as they are.

The lane's routing hold margin
  The scan restitch left the lane's sign-off hold at +4.9 ps (laypnr, against +5.1 ps at the closure). The
  routing stage's hold margin of the lane is 6 ps (the top keeps 3 ps). Recovery run: lane hold +5.6 ps.

Attempts that did not help
--------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - why
   * - lane: leaves that clock mostly port registers moved one or two levels up the tree
     - hold 1,744 and 1,946 against 1,119
     - the upper nets' buffers stand far off, so their new loads made the job registers 13 ps later, not
       earlier
   * - lane: port registers given a -25 ps pin latency for the tree builder to build as skew
     - hold 1,937
     - the builder could not keep that skew within its limit and balanced the tree instead
   * - lane: tree held to 20 ps of skew
     - hold 844 against 832, 216 more cells
     - the lane's seam hold does not come from skew (below)
   * - top: timing-driven placement without its own buffering
     - 43,150 cells against 40,958, setup -41 ps after the ECO
     - the top starts 430 ps short at placement and needs that buffering
   * - lane: placement's repair at a 10 ps setup margin, routing without the finishing pass
     - route setup -5.0 ps
     - the finishing pass was put back for the lane
   * - top: setup repair in the ECO at a 0 ps margin
     - -1.9 ps (working build)
     - routing the touched nets took back about 9 ps; the margin is 15 ps

Timing and the own checks
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - closure
     - recovery
   * - lane sign-off setup / hold
     - +16.8 / +5.1 ps
     - +16.8 / +5.6 ps
   * - top sign-off setup / hold
     - +5.0 / +12.6 ps
     - +18.2 / +14.5 ps
   * - flat setup (func SS) / hold (FF)
     - +5.2 / +5.1 ps
     - +10.4 / +5.8 ps
   * - flat shift setup (SS)
     - +642.6 ps
     - +751.5 ps
   * - insertion / skew through the hierarchy, SS
     - 438.5 / 46.1 ps
     - 439.6 / 33.6 ps
   * - lanes' clock pins from the port, SS
     - 251.2 to 257.5 ps
     - 247.3 to 254.6 ps
   * - neighbouring lanes' clock pins, SS / FF
     - 4.8 / 4.6 ps
     - 5.9 / 4.7 ps
   * - lane clock inside a lane, SS: insertion / skew
     - 186.7 / 13.1 ps
     - 178.1 / 11.5 ps
   * - model agreement, worst pin
     - 6.9 ps
     - 15.3 ps (fails on 10 pins)
   * - IR sum VDD / VSS
     - 2.29 / 2.40%
     - 2.21 / 2.28%
   * - SLVT share, whole slice
     - 16.9%
     - 15.7%

Scan shift (10 chains, same lengths), four-state reset, SLVT, IR sum and seam nets pass.

Model agreement fails on 10 of the lanes' timed pins. On all of them the view is the pessimistic side, its slack
the lower one:

- the six ``vin_lane`` pins of the two column-0 lanes at func and shift SS setup, up to 15.3 ps (closure 6.9 ps).
  This is the listed weakness of the view: the lane's ``vin_lane``/``strap_col`` compare keeps both arcs in the
  view, while a column-0 lane's straps are tied to zero in flat timing, which sees one.
- ``rst_n`` of the column-0 and column-1 lanes at SS hold, up to 11.3 ps, on paths with about 400 ps of hold
  slack. Not traced. The lane's reset input now carries four of the kit's delay cells for its own hold budget,
  whose delay depends on the input's slew more steeply than buffers; that the view's tables follow that slew
  less closely at the far columns is an unconfirmed reading.

Targets that stay missed
------------------------

Lane hold buffers, at most 700: 972 in the recovery run. The job bus enters with a minimum delay 24 ps before
the lane's mean clock arrival, which the specification sets so that each lane closes the seam's hold itself
(*Fanon-RAST specification*, section Lane seams). The capturing registers' clocks are within 3 ps of the mean
in the routed lane (midway between early and late); the report's "21 ps after the mean" is the capture clock
taken late against the reference register taken early, 10 ps of on-chip variation on a 100 ps insertion that
the timer does not take back for an input delay. With the 10 ps uncertainty and the 6 ps margin, every one of the
367 bits needs about 30 ps, which the attempts above did not remove: 734 of the 972 cells sit on the job bus.

Top hold buffers, at most 3,500: 4,721 in the recovery run (3,839 in a working build of the same settings but the
lane's placement, which shows the spread between placements). The top's tree is 11 levels deep with 400 ps of
insertion at SS; 5% each way on the branches that two registers do not share leaves flop-to-flop hops between
leaves (ingress beat to slot, beat copies, chain links) short of the 10 ps uncertainty plus the ECO's 15 ps
shift-mode margin, which holds the top's sign-off hold at or above its release figure. Three attempts (restitch, a 20 ps
tree, placement without its own buffering) brought 6,906 to 4,721 at best in a clean run.

Drivers without parasitics in flat timing
-----------------------------------------

Every flat timing session of the closure run reported 212 drivers without parasitics. Listed from the sessions
with ``report_parasitic_annotation -report_unannotated``: 176 are full-adder outputs that drive nothing (in each
lane ten unused carry outputs and one unused sum output of FAx1 cells, whose nets hold only the driver, so
routing leaves no wire and extraction no entry), and 36 are buffers whose outputs are unconnected (two a lane,
four at the top): synthesis drove the scan outputs from a tie through them, and scan stitching freed the ports
without removing them. None is a real wire timed without parasitics; the unused carry outputs are timed at no
wire, which matches the layout. The seams' 5,586 nets all carry a top SPEF entry.

The recovery run's sessions report 209: the same 176 adder outputs, and 17 tie cells (one a lane, one at the
top) that drove those 36 buffers. The scan restitch removes buffers left driving nothing, so the buffers are
gone, but not the tie cells behind them, whose outputs now drive nothing. Listed with the same report on the
recovery run's func SS session; removing such tie cells as well is left to a later change of the restitch.

Control mutant counted differently between runs
-----------------------------------------------

The top's control-mutant score was 85% in one run of the closure layout and 80% in another. The mutant is number
111 of the sign-off's draw (``rtl/lane/rast_shoelace.v`` line 32, the reset of ``term`` held off); the testbench
passes with it in every run, from the default, all-ones and random start states, because ``term`` is read only
while ``active`` is high and ``arm`` loads it in the cycle that ``active`` rises, so no test can catch it. The
difference lies in the sign-off command's own follow-up: for a survivor it tries to prove that the change never
reaches an output, under a CPU-time limit of 83 s a query; the first query took 77 s in one measurement and 93 s
in another, so on a loaded machine it runs out, the next query also does, and the mutant stays a survivor
instead of being set aside and redrawn. The locked testbench and the design are not the cause. The recovery run
gives 80% again.

Power
-----

Workload power at TT from the sign-off command's power check:

.. list-table::
   :header-rows: 1

   * - component (mW)
     - lane, closure
     - lane, recovery
     - top, closure
     - top, recovery
   * - clock
     - 2.073
     - 2.005
     - 3.210
     - 3.555
   * - sequential
     - 7.231
     - 7.341
     - 5.025
     - 5.171
   * - combinational
     - 6.066
     - 4.992
     - 3.629
     - 3.260
   * - leakage
     - 0.079
     - 0.074
     - 1.133
     - 1.158
   * - macros (16 lanes and 8 SRAMs)
     - n/a
     - n/a
     - 304.746
     - 288.254
   * - total
     - 15.369
     - 14.338
     - 316.611
     - 300.240

Leakage is also part of the other rows; the sign-off reports it as its own figure. The lane's combinational
power fell with its 588 fewer hold cells and 637 fewer repair inverters, all of them on switching data; sixteen
lanes give most of the top's 16.4 mW. The top's clock power rose 0.35 mW with the tree held to 20 ps.
