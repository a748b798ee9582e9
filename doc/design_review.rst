==========================
Fanon-RAST design review
==========================

The plan was checked before design work by working concrete cases through it
against the requirements, recomputing its budgets, and keeping only faults that
could be shown with a failing case. Every adopted fix is part of *Fanon-RAST
plan* and *Fanon-RAST interface*.

Rows DR-1 to DR-11 are the findings of that check. Rows R2-1 to R2-5 are a
second round of cases, found by reading the plan and the requirements, with no
run. Row D-1 is a change to the plan made during design. It was checked by
reasoning and by the testbench, with no separate review run. Rows C-1 to C-6
come from reading the first full pass of both levels through the flow and the
sign-off command, and were fixed during closure. Rows C-7 and C-8 come from the
model-agreement check of release 1.2 and were fixed in release 1.3, with no
separate review run. Rows C-9 to C-12 come from reading release 1.3 as a chip
integrator would, and were settled in release 1.4, each checked by the release
1.4 run as its row says. Rows C-13 to C-16 come from tracing release 1.4's
open items and the builds that closed them, and were settled in release 1.4.1,
each checked by the release 1.4.1 run. Rows C-17 and C-18 come from the two
targets that release 1.4.1 missed, and were settled in release 1.4.2, each
checked by the release 1.4.2 run. Rows M-1 to M-4 belong to release 1.5, the
first metal revision, and are each checked by the release 1.5 run as the row
says. Rows G-1 to G-5 come from a review of the 1,200 MHz grade's plan against
its budgets and were adopted before design work on the grade began. Rows G-6
to G-9 were found while laying the grade out. Each G row is checked by the
release 1.6 run as the row says, G-9 by the release 1.6.1 run. Rows M-5 and
M-6 come from reads of ``TILES`` around ``rst_n`` and were fixed in release
1.6.2, in both grades, each checked by the release 1.6.2 run. Row G-10 was
found in the release 1.6.2 run and row G-11 in the release 1.6.3 run, and
both were fixed in release 1.6.3, each checked by the release 1.6.3 run.

Testbench runs are named by their test, for example lane ``+test=vectors`` or
top ``+test=workload``. Layout figures come from the first full pass of both
levels through the flow and the sign-off command, unless a row names a later
run.

.. list-table::
   :header-rows: 1
   :widths: 7 30 10 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Tile B's first results land in tile A's buffer, because the buffer swap
       waits for A's tile-end result about 77 cycles after B's first jobs left
       the dispatcher.
     - serious
     - Every job and result carries a buffer bit. The dispatcher takes one of
       two buffer credits at a tile's first job and waits without one. A
       credit returns when its resolve ends.
     - top ``+test=workload``, ``onegroup``, ``random``
   * - DR-2
     - Edge (100, 0)-(104, 800) has dy/dx 200, delivered saturated at 128, so
       the left clip at x = 102 crosses at y = 256 instead of 400 and the
       fully covered pixel (102, 390) gets coverage 0.
     - serious
     - Crossings use each edge's well-conditioned slope or its reciprocal,
       computed once per edge by the dispatcher, always from the edge's
       original start vertex. The error bound against exact area is measured.
     - model self-test, lane ``+test=vectors``
   * - DR-3
     - A zero-coverage blend over 0xFFFF gives 0xFFFE, so every group that a
       bounding box touches loses one LSB.
     - serious
     - Every product is x * y / 65535 rounded half up, exact at 0 and 0xFFFF,
       and the sum saturates at 0xFFFF.
     - model self-test, top ``+test=zerocov``
   * - DR-4
     - After a clear-color change, and after power-on, the first two tiles use
       the old color because the buffers were cleared with it.
     - serious
     - No SRAM clear pass. Each buffer has a written mask and a latched clear
       color. After either reset the compute side requests the registers and
       ``tri_tready`` stays 0 until they arrive.
     - top ``+test=clearcolor``, ``reset_compute``, ``reset_fabric``
   * - DR-5
     - With 7 lanes a row and one job a cycle, a lane gets a second job inside
       its 8-cycle frame.
     - serious
     - The dispatcher sends ``LANES``/2 jobs a row in each 8-cycle window. The
       throughput goal is 0.975 x ``LANES``/8.
     - ``LANES`` 12/14 script, lane ``+test=stream``
   * - DR-6
     - A compute reset mid-stream lets a beat be accepted and then dropped, so
       every later beat is paired with the wrong one.
     - serious
     - ``tri_tready`` and ``res_tvalid`` are forced to 0 within two ``clk``
       periods of ``rst_n`` falling, and a beat taken in that time is dropped
       with the domain's state. A first-beat mark lets ingress resynchronize
       and flag the error.
     - top ``+test=reset_compute``, ``malformed``
   * - DR-7
     - An AHB write in the first ``hclk`` cycle after ``hresetn`` is
       acknowledged and lost, because the registers leave reset two cycles
       later through a synchronizer.
     - serious
     - ``hresetn`` is used directly as a synchronous reset on ``hclk``,
       without a synchronizer.
     - top ``+test=reset_fabric``, ``registers``
   * - DR-8
     - A clock trunk run out from the middle adds about 29 ps per lane pitch at
       FF, against a 10 ps neighbor budget, and the seam hold sum of 35 to
       54 ps exceeds the 30 ps margin.
     - serious
     - A balanced binary tree in the channel feeds every lane. The lane's
       ``vin_*`` and ``rin_*`` minimum input delay is 50 ps below the
       neighbor's fastest clock-to-output at FF.
     - flat timing and hierarchy skew scripts, release 1.3 run: hold at FF +5.6 ps flat, neighbouring lanes within 7.5 ps at SS
   * - DR-9
     - Point feeds on an M9 grid can drop 2.7% in the top alone at the
       slice's estimated 1.4 to 1.8 W/mm\ :sup:`2`, leaving nothing for the lane.
     - serious (estimate)
     - IR is split 0.5% to the lane and 2.5% to the top. The top is fed only
       under each bump of the bump array that the plan states, and its M8 and
       M9 straps are 2 um wide on a 6 um pitch, with dense M6 and M7 straps
       over each SRAM. Fed so, the earlier grid (1.6 um straps on 21.6 um)
       dropped 8.2% at the corner SRAM in a working build.
     - sign-off IR at both levels and the IR sum script, release 1.3 run: lane 0.38%, top 2.10% at worst (VSS, corner SRAM), sum 2.48%
   * - DR-10
     - A lane of 72,000 cells passes a cell limit of twice the planned size.
     - serious (as reported)
     - Not adopted. The limit guards against runaway synthesis only. The size
       target is met through ``LANES`` after the first synthesis, and the
       planned sizes are corrected then.
     - first synthesis cell counts (*Fanon-RAST plan*, section Levels and
       names)
   * - DR-11
     - A clockwise triangle gets zero coverage, though no winding is required.
     - minor
     - The magnitude of the shoelace sum is taken before rounding.
     - model self-test, lane ``+test=vectors``
   * - R2-1
     - Edge (0, 10-19/256)-(4000.5, 10+4/256) with third vertex (4000.5, 20)
       gives pixel (4000, 10) coverage 1.0 instead of 0.49, because the
       crossing from the reciprocal of the quantized slope lands far outside
       the pixel.
     - serious
     - Every crossing is clamped to the endpoints of the segment being
       clipped.
     - model self-test, lane ``+test=vectors``
   * - R2-2
     - A new clear color is ignored by the next two tiles, because each
       buffer latches its color when its credit returns.
     - serious
     - The color is latched when the dispatcher takes the credit for a new
       tile.
     - top ``+test=clearcolor``
   * - R2-3
     - A tile whose last triangle produces no job never resolves.
     - serious
     - Such a triangle issues one tile-end job with zero coverage to each row.
     - top ``+test=emptylast``
   * - R2-4
     - With the planned clock insertion at the port registers, the resolve
       stream's 470 ps output budget cannot be met if budgets count from the
       clock pin.
     - serious (as reported)
     - None needed. Port budgets count from the mean clock arrival at the port
       registers, so the insertion cancels. The integration notes carry the
       insertion for the chip clock tree.
     - sign-off slack and clocks checks at the top, with port budgets from the mean arrival (passed)
   * - R2-5
     - A reset of one domain alone can leave the toggle handshake of the clear
       color out of step, so a commit is lost or the compute side waits
       forever.
     - serious
     - Four-phase handshake of levels, a compute-side request after either
       reset, and minimum reset lengths.
     - top ``+test=reset_min``, ``reset_fabric``, ``reset_compute``
   * - D-1
     - The plan's blender had a read-modify-write loop of about 9 cycles with a
       live forwarding compare. As built, the loop from the read at stage 3 to
       the write at the end of stage 8 is 6 cycles, shorter than the 8-cycle
       spacing of one pixel's results, so forwarding could never be reached
       and its logic was dead. A broken forwarding compare survived every
       test.
     - minor
     - Forwarding and ``blend_hazard`` are removed. An assertion in
       ``blend_unit`` holds the rule that results for one buffer and address
       enter the blender at least 6 cycles apart.
     - top ``+test=hazard``, the ``blend_unit`` assertion
   * - C-1
     - The top had no clock gate. Its register groups that hold under a load
       enable were fed back through multiplexers, against the requirement of
       clock gating throughout.
     - serious
     - 34 gates through ``clock_gate`` now clock the ingress slots and beats,
       the dispatcher's fields, the dividers, the colour table, the clear
       colours, the configuration receiver and the register file on ``hclk``.
       The gates open for shift on ``scan_en``, as the lane's do. Test mode
       keeps the functional enables, because the top keeps its function in
       test mode (the reset bypass carries traffic), and a gate forced open
       there would load every gated register on every cycle.
     - top bench, coverage and mutants; lock-step simulation against the
       previous RTL, with and without test mode
   * - C-2
     - The lane's timing views disagreed with flat timing by up to 52 ps on the
       result bus and 32 ps on ``rst_n``. The views were written without the
       derates, but the model writer leaves the derates out of its delay arcs
       in any case and only its setup and hold arcs take them, so the top
       lost the lane's own 5% on every path that ends inside a lane. In shift
       mode the views had no scan arcs at all.
     - serious
     - The views are written with the derates and with ``scan_en`` free, so
       that one view carries the arcs of both modes.
     - model agreement check, both modes at SS, TT and FF
   * - C-3
     - OpenSTA passes no clock through an integrated clock gate whose test pin
       is held at 1. In shift mode every register behind a gate went
       untimed in the flow's shift hold repair and in the flat timing check,
       while sign-off times them.
     - serious
     - The flow's shift hold stage, its ECO and the own timing checks hold the
       gates' test pins at 0 after reading the shift constraints. The gate is
       open either way, so the clock's path is the same.
     - flat timing and model agreement in shift mode; top shift hold at
       sign-off
   * - C-4
     - The kit ships two versions of the fast SIMPLE RVT library, and every
       stage read both.
     - minor
     - Every stage and own check reads the version that sign-off reads. The
       lane's rebuilt layout was byte-identical, since the first version read
       had been the one linked.
     - rebuilt lane layout (unchanged DEF)
   * - C-5
     - Both modes hold ``scan_en`` by case analysis, so repair left its wires
       over the lanes alone until the post-route ECO, and five pins still
       missed the slew limit after it.
     - serious
     - Placement frees ``scan_en`` and ``test_mode`` while ``repair_design``
       runs, so their buffer tree along the channel and over the lanes is
       built before the clock tree, and the post-route ECO repairs what
       routing changes. A second repair on the global routes was tried and
       dropped, because it buffered about 6,000 nets, nearly all of them
       functional nets into or over the lanes. A pipelined enable was not
       chosen, because it would change the test protocol at the ports.
     - sign-off electrical check at the top
   * - C-6
     - The seam hold budget counted the 10 ps hold uncertainty twice: once in
       the 50 ps margin and again through the clock's own uncertainty.
     - minor
     - None kept. A lane laid out with the seam inputs from -14 ps instead of
       -24 ps had 892 hold buffers on ``vin_data`` against 817, within the
       placement's own variation. Those buffers serve the job capture
       registers, which sit behind the capture gate and are clocked 21 ps (FF)
       after the mean arrival that the budgets count from, so the budget is
       not what places them. The 10 ps stay as margin.
     - lane layout with the seam inputs from -14 ps
   * - C-7
     - The lane's view kept both senses of the ``vin_lane`` compare against
       ``strap_col``, while flat timing of a lane with tied straps saw one:
       the column-0 lanes read up to 15.3 ps apart at SS setup.
     - serious
     - The lane loads its straps into registers during reset, and the
       compare and the pixel set-up read the registers. The straps must be
       stable for one edge in reset and change only in reset.
     - model agreement check; lane bench (straps change only in reset)
   * - C-8
     - One register drove all sixteen lane ``rst_n`` pins through a chain of
       repair buffers. The far lanes got a slower edge, and the view's hold
       arc read up to 11.3 ps more pessimistic than flat timing there.
     - serious
     - The last lane reset stage is one register a lane, placed in the
       channel under its lane. The depth stays three registers.
     - model agreement check; top bench reset tests
   * - C-9
     - Neither level had spare cells, so the first logic fix after tape-out
       would need new base layers, and a fix in the lane changes all sixteen
       copies.
     - serious
     - Spare clusters of 15 cells (gates of both polarities and two
       strengths, two scan flops on the nearest register's clock, a clock
       gate and both tie cells) on a grid over each level: 32 in the lane
       (1.4% of its cell area), 75 in the top (2.4%), every logic cell within
       20 um (lane) or 30 um (top) of a cluster, Manhattan.
     - spare check of the release 1.4 run (types, clusters, tied inputs, open
       outputs, reach); flat timing lists the open outputs
   * - C-10
     - Four top chains passed eight lanes each (24,952 flops) and the other
       four held only the top's own flops, so a pattern took nearly twice the
       shift cycles that the same eight ports allow.
     - serious
     - The top's stitching cuts each row's lane chains between columns 3 and
       4 and gives every chain four lane chains and an equal share of the
       top's flops; chain 7 ends in the ``hclk`` flops behind a lockup latch
       on ``clk``, timed in ``shift`` with both clocks from one source.
     - scan check of the release 1.4 run (every chain shifts intact, none
       over 10% above the mean); sign-off ``shift`` timing of the lockup step
   * - C-11
     - The seam split gave the sending lane 120 ps and the receiver 793 ps,
       of which the receiver used under 300. Repair sized every forwarding
       register to SDFHx4 to meet the sender's share.
     - minor
     - The split is 200/713 ps. The seam paths are timed whole by the flat
       timing check.
     - lane sign-off and flat timing of the release 1.4 run; workload power
   * - C-12
     - A synchronizer's first stage could be placed anywhere along the net
       from the other clock's register to its second stage; one ``hclk``
       status flop stood 380 um away, the ``hclk`` tree grew to eight levels,
       and the stage spent 606 ps of its resolution time in wire.
     - minor
     - Placement puts every first stage onto its second stage, and detailed
       placement sets it beside it.
     - ``hclk`` insertion in the release 1.4 run's sign-off and flat timing
   * - C-13
     - Synthesis mapped some functions onto wider cells with two inputs on
       one net (1,503 AO32 cells with A2 and A3 joined in the lane, for an
       AO22 function). The layout tool times joined pins as switching
       together, sign-off's timer each pin alone; the lane's view, written by
       the layout tool, read ``rin_data[0]`` (into such a cell) up to 18.8 ps
       more pessimistic than flat timing.
     - minor
     - After mapping, every instance with joined inputs takes the library
       cell of the same function over its distinct nets, of the same drive
       and flavour, where one exists (1,510 in the lane, 1,359 in the top;
       the rest are kept and listed). The lane's equivalence check proves the
       result.
     - model agreement check of the release 1.4.1 run; lane equivalence
   * - C-14
     - The 64 ``cfg_data`` registers behind the register block's transfer
       gate followed their ``clk`` readers south in placement, so the
       ``hclk`` sinks spanned 48 um instead of 36, and the tree builder made
       one level more (``hclk`` at 103.4 ps against 85.2 in release 1.2).
     - minor
     - Placement keeps them within the box of the cells clocked by ``hclk``
       itself; the ``clk`` side of the crossing has a 943 ps bound.
     - ``hclk`` arrival in the release 1.4.1 run's sign-off
   * - C-15
     - The flow read a second mode's constraints into a session that held the
       first's, and the functional hold false paths (from ``rst_n``, between
       the clocks) stayed in the shift sessions of the tree stage and the
       ECO, so ``rst_n``'s shift hold into the reset synchronizer was never
       repaired (sign-off +10.4 ps in a build of this release).
     - minor
     - The exceptions of the clocks and the input ports are taken back before
       another mode is read. Paths from input ports are held to 20 ps in
       shift by delay cells after the ECO's repair.
     - top hold in the release 1.4.1 run's sign-off
   * - C-16
     - The lane trunk's halves, balanced before routing, came 18 to 45 ps
       apart after it: the router put parts of the east spans on M4, and on
       M6 the east spans carried up to 40% more capacitance. One LVT step of
       the earlier half's quad buffer balanced SS only, since the gap is wire
       and alike at both corners while the step is 12 ps at SS and 5 ps at FF.
     - serious
     - The top's clock nets route on M5 to M7. The ECO tries the SLVT, LVT and
       RVT flavours of the earlier half's quad buffer and column buffers and
       keeps the pair whose larger corner gap is smallest.
     - flat timing of the release 1.4.1 run (neighbouring lanes at SS and FF,
       clock pins against the 245 ps budget)
   * - C-17
     - The top's setup repair on the global routes, once any end missed its
       margin, sized every cell and also buffered for slew on the global
       routes: 5,954 buffers for 32 ends, and the routed slice came to
       483,291 cells other than spares, 741 over release 1.3.
     - minor
     - At the top that repair sizes cells and adds no buffers; slew is
       repaired on the extracted wires in the first ECO round.
     - cell census of the release 1.4.2 run's routed netlists
   * - C-18
     - Even with every span on M6, the trunk's east spans carried more
       coupling capacitance than the west ones (43.2 against 31.6 fF on the
       quad spans), so the east half came about 20 ps late at SS and FF
       alike. Flavour steps left 7 to 11 ps at one corner, and the slowed
       west lanes reached 245.2 ps against the 245 ps budget.
     - serious
     - The first ECO round moves the trunk's root buffer toward the later
       half by the wire gap, and routes its nets again; the flavour step
       follows in the second round where it still helps.
     - flat timing of the release 1.4.2 run (neighbouring lanes at SS and FF,
       clock pins against the 245 ps budget)

   * - M-1
     - Software could not tell that the slice had drained: ``TILES`` counts
       tiles, but nothing showed a triangle, job, blend or tile still held.
     - minor
     - ``STATUS`` bit 3 reads idle: no beat or open tile in ingress and both
       buffer credits at the dispatcher. Every job, blend and resolve belongs
       to a tile that holds a credit until four cycles after its
       ``res_tlast`` beat, so these three terms cover all work. Guarantee: 1
       within 6 ``clk`` + 3 ``hclk`` cycles of the last ``res_tlast`` beat,
       and never 1 while work accepted more than 2 ``clk`` + 3 ``hclk``
       cycles before the read is held (*Fanon-RAST interface*, section Idle).
     - top ``+test=registers,idle`` on the RTL and both netlists (sign-off bench and
       gatesim), reset check, release 1.5 run
   * - M-2
     - A tile whose first triangles are all dropped for having no groups takes
       no buffer credit until its first triangle with groups, so the credits
       alone read idle inside an open tile.
     - minor
     - Ingress keeps its own open-tile register, set by a queued triangle
       without ``tri_tlast`` and cleared by one with it.
     - top ``+test=registers,idle`` (leading dropped triangles and a pause), release
       1.5 run
   * - M-3
     - The metal revision needs two ``hclk`` flops, but every spare flop of the
       top is on ``clk``: each cluster took the clock of its nearest register,
       a ``clk`` register for all 75, although the plan expected ``hclk`` by
       the register block.
     - minor
     - The two flops of cluster c73 beside the register block move onto the
       nearest ``hclk`` leaf by their clock pins' wiring; the sign-off's
       frozen check lists the two sinks as its only clock-tree exception. The
       plan now states how the spare flops are clocked.
     - sign-off ``frozen`` (clock tree) and ``crossings``, release 1.5 run
   * - M-4
     - With both work registers by the ingress, the single-cycle path from the
       ingress registers through the cone and 430 um of channel wire missed by
       85 ps at SS in a trial metal stage: one hop of ``BUFx4`` and 65 um takes
       about 77 ps.
     - serious
     - The work level is registered twice in the RTL. The second register is
       a spare flop halfway along the channel, so the crossing to the register
       block, which has a full ``clk`` period of maximum delay, carries the
       other half of the wire. The guarantees grew by one ``clk`` cycle.
     - sign-off ``slack`` and flat timing of the release 1.5 run (paths into
       and out of ``spare_c37_flop_0``)
   * - G-1
     - Release 1.5's sign-off timed ``res_tready`` into
       ``u_resolve.entry1[105]`` at +24.6 ps with 0.943 ns, through the pop
       logic into all three queue entries (394 registers). At 0.833 ns that
       path is about 85 ps short.
     - serious
     - Under ``FANON_GRADE_1200`` a head register drives the port, and the
       entries behind it wait in a two-slot store written in arrival order,
       with no read pointer. ``res_tready`` reaches 134 registers and at
       each selects between two next states computed from registers alone.
       ``keep`` on the four candidate nets stops synthesis from merging
       ``res_tready`` into the select ahead of its fan-out tree. Row G-8 is
       the layout part.
     - ``make resolve-check`` (lock-step bench against the 1.06 GHz queue,
       induction proof), ``make resolve-check-fails``, and sign-off
       ``slack`` of the release 1.6 run (``res_tready`` paths)
   * - G-2
     - The top's VSS drop at 0.943 ns was already 2.11% of its 2.5% share
       (release 1.5 run), and the workload power grows with the clock. The
       stated bump array is centred on release 1.2's outline, not on the
       grade's wider one.
     - serious
     - The grade has its own array, 20 x 3 bumps centred on its outline
       with the same pitch, pads and rails, a chip assumption like the
       1.06 GHz array. IR is run on the placed top at the grade's workload
       power with the layout tool's grid analysis before routing (``make
       top-ir-placed-1200``). The east-end straps were left as drawn: the grade's array puts its last bump column over the east SRAM column, and sign-off read the worst VDD drop there at 1.45% of the 2.5% share.
     - release 1.6 run: placed IR 1.46% (VDD) and
       1.37% (VSS), top sign-off 1.45% and 1.09%, lane
       sign-off 0.45% (VDD) and 0.37% (VSS), IR sum 1.90% and 1.46%, and the
       bump pitch analysis, which kept the 2.5% share at 50 um only (65 um: VDD 2.21%, VSS 2.53%; 100 um: 4.92% and 4.80%), run on the first release build of the grade, and again on the release 1.6.1 build (65 um: 2.19% and 2.53%; 100 um: 4.91% and 4.80%)
   * - G-3
     - A register stage added to the top to meet 0.833 ns would lengthen the
       dispatcher's set-up (19 cycles, hidden only by a walk of three or
       more groups) or the credit loop, and lose throughput against the
       1.95 target.
     - minor
     - No top stage is added. Set-up stays at 19 cycles at most, and every
       RTL change of the grade runs top ``+test=workload``.
     - top ``+test=workload`` at the grade (1.959 results a cycle), sign-off
       bench of the release 1.6 run
   * - G-4
     - A blender made deeper to meet 0.833 ns would move its write later
       against its read, and of two results for one pixel 8 cycles apart the
       second could read the pixel before the first is written (*Fanon-RAST
       plan*, section blend_unit).
     - serious
     - The blender is unchanged in the grade.
     - the blender's 6-cycle assertion in every top run and top
       ``+test=hazard`` at the grade, release 1.6 run
   * - G-5
     - A grade whose cycle counts differed from release 1.5's (buffer take at
       the 22nd ``clk`` edge, credit back at E+4, idle from E+6, the reset
       windows) would fail the locked top testbench, which sign-off runs
       unchanged.
     - serious
     - Every cycle count is kept. The grade's function group of sign-off
       runs the locked benches.
     - sign-off function group of the release 1.6 run: bench (12 runs),
       gatesim, coverage, mutants 26 of 30 and 17 of 20 (lane 29 and 19), rtl
   * - G-6
     - In the trial placement at 0.833 ns the half-period hop from a lane's
       lockup latch to a share of top flops east of the lanes missed by
       29.4 ps (``row[1].column[3].u_lane/scan_out[1]`` to
       ``blend[1].u_blend.stage7_source[14]/SI``). After the top's clock
       tree the hop across a lane's 65 ps of buffers to its neighbour's first
       flop missed by 16.2 ps (``row[1].column[5]`` to ``column[6]``).
     - serious
     - Each west chain of the top starts at the ``clk`` flop nearest its
       head pin, in the channel (``SCAN_NEAR_HEADS``, +165.7 ps in the
       trial). The grade's lanes have their scan inputs at the west end and
       outputs at the east end of the south edge (``SCAN_PINS_AT_ENDS``),
       with the scan ports split 560/243 ps. The 1.06 GHz design is
       unchanged.
     - sign-off ``slack`` and the scan check of the release 1.6 run (every
       chain shifts intact)
   * - G-7
     - At a lane height of 73.44 um all 854 bus pins of the grade's lanes
       stood half an M4 track off in the mirrored row 0, and the top's
       detailed route stopped.
     - serious
     - The lane's die height is rounded up to an odd multiple of 1.08 um,
       74.52 um in the grade. The rule is shared, and the 1.06 GHz lane's
       72.36 um is unchanged.
     - floorplan check and top sign-off routing check, release 1.6 run
   * - G-8
     - The flow's two-corner sessions time a port against one reference
       register for both corners, and sign-off against each corner's own.
       On the grade's first routed top the flow read ``res_tready``'s hold
       at FF as +4.9 ps against sign-off's +38.4 ps, and its two hold
       buffers on the port's stem cost 53 ps of setup at SS. Sign-off then
       read ``res_tready`` into ``u_resolve.head[95]`` at +3.4 ps, the top's
       worst path.
     - minor
     - A port ECO stage after the ECO rounds (``make top-port-eco``) loads
       FF alone, as sign-off does, and takes each hold buffer off the stem
       while hold in both modes stays at 15 ps or more. On that layout both
       came off, with 18.3 ps of hold after routing. On the release build
       the stem held no hold buffer, with 33.1 ps of hold at FF.
     - sign-off ``slack`` of the release 1.6 run (``res_tready`` setup at SS,
       hold at FF in both modes)
   * - G-9
     - Release 1.6's lane clock trunk met the 10 ps between neighbouring
       lanes at SS (2.9 ps) and missed it at FF (11.9 ps, columns 3 and 4),
       and put the lanes' pins 252.2 to 257.4 ps after the port at SS against
       the 245 ps share. Read stage by stage on its routed parasitics, the
       east root span took 75.0 ps at SS against the west span's 63.3 ps
       after the ECO's root move rerouted it over 24.4 um of M2 and 28.6 um
       of M4, and the east quad span carried 30.3 fF of coupling against the
       west's 16.0 fF. The flavour step then slowed the west column buffers
       by 21.5 ps at SS but only 7.9 ps at FF, so the gap closed at one
       corner alone and the whole trunk came out about 20 ps late.
     - serious
     - The grade's trunk keeps one flavour (SLVT) on both halves and has no
       flavour step. Its nets are spaced at twice the layers' spacing and
       held to M6 and M7, the root is split into one buffer a half at the
       middle, so that each half's root span is a net of its own, the
       quad and column nets of both halves are routed to one length, and
       the root move after routing, read at both corners, stays. The
       attempts and their figures are in the release 1.6.1 run record.
     - flat timing's neighbouring lanes at SS and FF, port to lane pin and
       hierarchy clock figures of the release 1.6.1 run; ``make
       top-trunk-stages-1200`` for the arrival by stage
   * - M-5
     - A last beat that the port refused was counted. ``res_tvalid`` at the
       port is gated by the raw ``rst_n``, the queue's ``tile_resolved`` was
       not, so ``rst_n`` falling in the half cycle before the edge that would
       take beat 127 made ``TILES`` read N+1, then 0.
     - moderate
     - ``tile_resolved`` takes the ``rst_n`` port as a qualifier in both
       queues, under the two-period bound of the ``res_tvalid`` gate.
     - top ``+test=reset_lastbeat`` (in the registers run) on the three
       designs; ``make resolve-check``
   * - M-6
     - The Gray tile count was cleared in one step, so its bits fell together
       and could reach the ``hclk`` capture flops apart within the crossing
       bound: ``TILES`` read 15 from 10, or 1023 from 1000, before 0. The
       plan's claim that the code is always read whole held for increments.
     - moderate
     - ``clk_status`` clears the count eight ``clk`` edges after it sets
       ``compute_in_reset``, and ``ahb_regs`` reads ``TILES`` as 0 while the
       in-reset level is seen.
     - ``make bench-skew`` (``+test=reset_tiles_skew`` with a synchronizer
       model whose bits arrive apart)
   * - G-10
     - The grade's layout of release 1.6.2 (a new netlist) put neighbouring
       lanes 11.9 ps apart at columns 3 and 4, either side of the split
       root, at SS and FF. The ECO's root move, sized at 0.764 ps/um from the
       gap it read (9.2 ps), moved the root 12.0 um and gave about 21 ps.
     - serious
     - The first ECO round writes the gap it read and its move; on the
       grade the second round reads the gap that the move left on the
       extracted wires and moves the root again by it, over the delay per
       micron that the first move gave (the gap before less the gap after,
       over the move). The root level's two spans are each bounded in
       routing by their own pins' box, given again from the moved pins after
       each move; bounded by the longer span's box, the shorter span had
       come 15 um longer than its own box after a second move. Release 1.6.3
       lays the grade out again with both (``ID`` 0x46520300): the first
       move of 13.82 um took the gap from 10.9 to -3.0 ps, and the trim moved
       the root back 2.97 um.
     - flat timing's neighbouring lanes at SS and FF of the release 1.6.3
       run (5.5 and 4.9 ps); ``make top-trunk-stages-1200``
   * - G-11
     - The first layout of release 1.6.3 balanced the halves (neighbouring
       lanes 2.9 ps apart at most) but read 105.2 ps of skew through the
       hierarchy at SS: its top tree reached the colour table's flops
       461.2 ps after the port, about 40 ps later than release 1.6.2's, and
       the lanes' earliest flops 356.0 ps, with the lanes' clock pins 39 ps
       inside their 245 ps.
     - serious
     - The split root's two buffers are RVT, on both halves alike, which
       delays every lane's clock pin by the same amount and leaves the
       halves' balance as it was. On the release layout the pins are 233.4
       to 241.0 ps after the port and the skew is 73.1 ps, above the 70 ps
       target.
     - flat timing's hierarchy skew and lane pins of the release 1.6.3 run

The first round also checked these and found them sound: result bus slotting,
the bank and word map, the 40-bit shoelace width, seven vertices in an 8-cycle
frame, 16 tags against the triangles in flight, lane edge pin capacity, the top
outline, the 595 ps insertion sum, the port budgets, the 40-bit accumulate at
SS, the SRAM read with its derate, and the 402,000-cell total.
