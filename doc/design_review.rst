==========================
Fanon-RAST design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and who worked from the requirements and the plan alone. They worked concrete
cases through it, recomputed its budgets and reported only faults they could
show with a failing case. Every adopted fix is part of *Fanon-RAST plan* and
*Fanon-RAST interface*.

Rows DR-1 to DR-11 are the findings of that review. Rows R2-1 to R2-5 are a
second round of cases, found by reading the plan and the requirements, with no
run. Row D-1 is a change to the plan made during design. It was checked by
reasoning and by the testbench, with no separate review run.

Testbench runs are named by their test, for example lane ``+test=vectors`` or
top ``+test=workload``. Layout figures come from the first full pass of both
levels through the flow and the sign-off command.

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
     - flat timing and hierarchy skew scripts: hold at FF +5.1 ps flat, neighbouring lanes within 8.6 ps at SS
   * - DR-9
     - Point feeds on an M9 grid can drop 2.7% in the top alone at the
       slice's estimated 1.4 to 1.8 W/mm\ :sup:`2`, leaving nothing for the lane.
     - serious (estimate)
     - IR is split 0.5% to the lane and 2.5% to the top. The top is fed under
       each bump and analyzed placed, with the workload's power.
     - sign-off IR at both levels and the IR sum script: lane 0.44%, top 2.16% at worst, sum 2.59%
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

The first round also checked these and found them sound: result bus slotting,
the bank and word map, the 40-bit shoelace width, seven vertices in an 8-cycle
frame, 16 tags against the triangles in flight, lane edge pin capacity, the top
outline, the 595 ps insertion sum, the port budgets, the 40-bit accumulate at
SS, the SRAM read with its derate, and the 402,000-cell total.
