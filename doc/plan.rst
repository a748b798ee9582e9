=================
Fanon-RAST plan
=================

Fanon-RAST is one slice of the exact-area coverage rasterizer and blend unit of
a vector graphics GPU. Set-up triangles enter on the west edge. A dispatcher
walks each triangle over the 4x4 pixel groups of its 16x16 screen tile and sends
one job per pixel to two rows of hardened coverage lanes. Each lane clips the
triangle to its pixel square and measures the area that is left. Two blenders
compose the colored coverage into double-buffered SRAM, and finished tiles
leave on the east edge as a stream of premultiplied RGBA16 pixels.

The slice is built on ASAP7 for a compute clock of 1.06 GHz (0.943 ns). It has
16 lanes and synthesizes to about 426,400 cells plus eight 64x64 SRAM macros.
It finishes one 4x4 group every 8 cycles, which is two coverage results per
cycle. A second grade of the same function runs at 1,200 MHz (0.833 ns), and
section 1,200 MHz grade gives what differs. A 12-lane derivative with two rows
of six lanes gives up to 1.5 results a cycle, and section 12-lane derivative
gives what differs in it. Elsewhere this document describes the 1.06 GHz design.

This document is the specification of the slice, together with its floorplan
and clocking. The ports, bit layouts, registers and the outcome of colliding
requests are specified in *Fanon-RAST interface*.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 28 18 22 32

   * - level
     - module
     - instances
     - planned cells
   * - lane (hardened macro)
     - ``rast_lane``
     - ``LANES``, two rows
     - about 24,800 each
   * - top
     - ``fanon_rast``
     - 1
     - about 29,400, plus 8 SRAMs

The 1,200 MHz grade builds the same two modules as the levels
``rast_lane_1200`` and ``fanon_rast_1200`` (section 1,200 MHz grade). The
12-lane derivative is the level ``fanon_rast_l12``, a top with twelve of the
released lanes (section 12-lane derivative).

The lane count is the parameter ``LANES`` of ``fanon_rast``. Its legal values
are 12, 14 and 16, always split into two equal rows of ``P = LANES/2`` lanes.
``LANES`` is the value whose total at first synthesis (``LANES`` x lane cells +
top cells) is nearest 402,000. We do not pad or cut function to reach the
size. The first synthesis at SS gave the lane 24,745 cells (6,233 flops,
3,789 um\ :sup:`2`) and the top 29,701 cells, with the top synthesized against
the lane's timing view. The two candidates nearest the target are:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - total at first synthesis
     - results per cycle
   * - 14
     - about 375,400 (14 x 24,745 + about 29,000)
     - 1.75
   * - 16
     - 425,621 (16 x 24,745 + 29,701)
     - 2.0

``LANES`` therefore stays 16. The top first came out at 35,594 cells with the
lanes as black boxes, and at 29,648 after the reciprocal rework described in
section tile_dispatch. Removing the blend forwarding (section blend_unit)
brought it to 28,697.

Synthesis of the top maps its adders without the kit's full-adder cells
(``FAx1_ASAP7_75t_*``). After the clock tree the blenders' 16x8 products missed
setup by 110 ps through chains of these cells, which the synthesis estimate had
passed. Without them the top grew to 32,942 cells. With its holding register
groups clock gated (*Fanon-RAST design review*, row C-1), the lane's straps
registered and the last lane reset stage one register a lane, the current RTL
synthesizes to 29,569 cells, and the lane to 24,671. The ``LANES`` rule counts
the first synthesis, so these later counts do not reopen it.

Synthesis maps some functions onto wider cells with two inputs on one net (an
AO22 function as an AO32 with A2 and A3 joined). The layout tool times joined
pins as switching together and sign-off's timer each pin alone, so such a cell
on a lane's port path puts the layout tool's delay into the lane's timing view
(*Fanon-RAST design review*, row C-13). After mapping, every instance with
joined inputs takes the library cell of the same function over its distinct
nets, of the same drive and flavour, where the library has one: 1,510 in the
lane and 1,359 in the top, with 1,476 and 2,311 kept. Cell counts do not
change.

Note that the routed slice is larger than the synthesized one: 16 x 27,660 +
39,990 = 482,550 cells against 16 x 24,671 + 29,569 = 424,305 (the release 1.3
run, *Fanon-RAST release 1.3*). The census of the cells that layout
adds (``make buffer-count``) gives, at the routed lane and the top after its
ECO:

.. list-table::
   :header-rows: 1

   * - class
     - lane
     - top
     - main cause
   * - hold buffers and delay cells
     - 924
     - 3,712
     - lane: the job bus into the capture registers, whose seam budget
       takes data from 24 ps before the mean arrival; top: flop-to-flop hops
       between the leaves of an 11-level tree at the ECO's 15 ps shift-mode
       margin, and the ports into the ingress beats
   * - repair buffers and inverters
     - 805
     - 5,067
     - the top's timing-driven placement, which starts 430 ps short; the scan
       enable tree
   * - port buffers
     - 807
     - 390
     - one on every port that switches
   * - clock buffers
     - 272
     - 520
     - clock tree, with the top's 34 clock gates and the lanes' trunk
   * - rebuilt logic, tie cells, lockup latches
     - 679
     - 1,049
     - logic that repair wrote anew; tie cells on the SRAMs' unused write
       masks (512)
   * - synthesized cells removed
     - -498
     - -317
     -
   * - added in all
     - 3,487
     - 10,738
     -

The scan chains are ordered again leaf by leaf after the clock tree, hold
repair pads with the kit's delay cells, and the top's tree is held to 20 ps
of skew, so that neither the chains nor the gated ingress registers take hold
buffers for skew. The planned size of the routed slice is therefore about
485,000 cells.

The accumulation SRAM is the kit's ``fakeregfile_64x64`` register file (64 words
of 64 bits, one read and one write port, 8.36 x 28.0 um, every signal pin on its
west edge on M4). It has only a typical Liberty view, so timing through it
carries a 10% derate and every figure that rests on it is an estimate. It is
always used through the wrapper ``accum_ram`` with our own behavioral model,
because the kit's Verilog model has different ports.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - value
     - measured by
   * - lane latency L
     - constant, at most 64 cycles
     - lane testbench (``latency_cycles``)
   * - throughput
     - at least 0.975 x ``LANES``/8 results per cycle (1.95 at 16 lanes)
     - top testbench, workload run (``results_per_cycle``)
   * - cells
     - at most twice the planned count of each level
     - sign-off
   * - lane utilization, aspect
     - 58%, 3:2
     - floorplan check
   * - SLVT share
     - at most 25% of cells
     - Vt script
   * - static IR drop
     - 0.5% in the lane, 2.5% in the top
     - sign-off at each level, IR sum script

The throughput figure counts results written by the blenders over the cycles
from the first result to the last. The cell ceiling guards against runaway
synthesis only. The size target itself is met through ``LANES``.


Data flow
=========

Units are placed west to east in the order of the data flow:

* ``tri_ingress`` takes the triangle stream and pairs its beats.
* ``tile_dispatch`` computes the bounding box, selects the slopes, computes the
  reciprocals and walks the groups. It issues up to ``P`` jobs in each 8-cycle
  window to each row.
* The two rows of lanes each forward jobs east one lane per cycle. Every lane
  takes the job addressed to it and puts its result on the row's result bus in
  a fixed time slot.
* ``blend_unit`` (one per row) takes the row's results at its east end and
  blends them into ``accum_buffer``.
* ``resolve_unit`` reads finished tiles out of ``accum_buffer`` onto the resolve
  stream.
* ``ahb_regs`` holds the registers on the fabric clock ``hclk``.


Top units
=========

tri_ingress
-----------

The triangle stream enters a skid buffer, so ``tri_tready`` is a register and
no port path is combinational. Beats are paired by their first-beat mark and
protocol errors are handled as given in *Fanon-RAST interface*, section
Triangle stream. A completed pair goes into a two-entry triangle FIFO that
keeps only the used fields (182 bits of beat 0, 144 bits of beat 1 and
``tri_tlast``, 327 bits an entry). The FIFO decouples the stream from the
dispatcher's window boundaries and credit waits.

``tri_tready`` is the AND of the skid buffer's ready, the ``rst_n`` port and a
flag that the compute side holds a clear color received since its last reset.
The ``rst_n`` term is asynchronous and gates the port only. It takes effect
within the time given in *Fanon-RAST interface*, section Resets. The skid
buffer can still take a beat in the cycles before the synchronized reset
arrives, and that beat is dropped with the rest of the compute domain's state.

tile_dispatch
-------------

Set-up of a triangle computes, from the vertices in 1/256 pixel units:

* the bounding box in whole pixels, ``xmin = floor(min x)`` by an arithmetic
  shift right by 8, and likewise ``xmax``, ``ymin`` and ``ymax``,
* the clamp to the tile ``[T, T+15]`` with ``T = 16 * tile``, giving
  ``x0 = max(xmin, Tx)``, ``x1 = min(xmax, Tx+15)`` and the same in y,
* the group range ``gx`` from ``(x0-Tx)>>2`` to ``(x1-Tx)>>2`` and ``gy`` from
  ``(y0-Ty)>>2`` to ``(y1-Ty)>>2``. The box is empty when ``x0 > x1`` or
  ``y0 > y1``.

The walk visits ``gy`` in the outer loop and ``gx`` in the inner loop, both
ascending. The group index is ``g = {gy[1:0], gx[1:0]}``. Each triangle is
walked in the tile named by its own ``tile_x`` and ``tile_y``.

**Slope selection.** The setup unit delivers both slopes of each edge in signed
8.16, saturated at 128. Near an axis one of the two is useless, so we keep the
well-conditioned one and compute the other as its reciprocal. For edge ``e``,
with delivered ``dydx_e`` and ``dxdy_e``:

* If ``|dydx_e| <= |dxdy_e|`` the edge is x-major. The job carries
  ``dydx_e`` sign-extended to 34 bits and ``dxdy = recip(dydx_e)``.
* Otherwise the edge is y-major. The job carries ``dxdy_e`` sign-extended and
  ``dydx = recip(dxdy_e)``.

Magnitudes are those of the two's complement values, so ``-2^23`` has magnitude
``2^23``. Both job slopes are signed 17.16 in 34 bits.

**Reciprocal.** ``recip(m)`` takes ``a = |m|``, with 0 taken as 1, and computes
``r = floor((2^33 + a) / (2a))``, which is ``2^32/a`` rounded half up and never
exceeds ``2^32``. The result is ``-r`` for negative ``m`` and ``r`` otherwise.
Three iterative radix-4 dividers (``slope_recip``, one per edge) compute the
three reciprocals of a triangle while the previous triangle is still being
walked. The dispatcher sets up one triangle at a time, so a pipelined divider
would gain nothing. Set-up takes 19 cycles from the acceptance of the second
beat to the first job, and 5 for a triangle without groups, whose set-up ends
with the box. A walk of three or more groups hides it. A triangle
of fewer than three groups can leave idle windows, and we accept this as a
limitation of the throughput.

**Windows.** Jobs are issued in 8-cycle windows. A triangle's pixel slots are
numbered ``i = 8k + p`` for walk group ``k`` and pixel ``p = 0..7``. Window
``w`` of the triangle carries slots ``w*P`` to ``w*P + P - 1``, and cycle ``c``
of the window (``c < P``) carries slot ``w*P + c`` on ``vin_lane = c``, if that
slot exists. The job's group is the group of its slot and its rotation is
``start = (p - c) mod 8``. With 16 lanes every window is one group and
``start`` is 0. Both rows receive the same job in the same cycle on their own
job buses, and each lane derives its own pixel from its row strap.

With 8 lanes a row a triangle always begins in a fresh window, and windows
follow one another with no gap while work is ready. A lane therefore receives
at most one job in any 8 cycles, which is the rate its 8-cycle clip frames can
take. With fewer lanes a row a triangle continues the window of the job before
it, as section 12-lane derivative gives.

**Tile end.** The last job of a tile, which is the last issued job of the
triangle that carried ``tri_tlast``, has ``tile_end`` set on both rows. When
that triangle has no groups (an empty clamped box or a degenerate triangle),
the dispatcher still issues one window holding a single job in cycle 0 with
``vin_lane`` 0, group 0, ``start`` 0, all vertex coordinates 0, all slopes 0,
``tile_end`` 1 and a tag as usual. Its polygon is degenerate, so its coverage
is exactly 0 and the blend leaves the pixel unchanged, but the tile still
resolves. A triangle without groups and without ``tri_tlast`` issues nothing.
With fewer than 8 lanes a row the tile-end job takes the next slot like any
first job (section 12-lane derivative).

**Tags.** Every triangle that issues at least one job (the tile-end job
included) gets a 4-bit tag, allocated round-robin from 0 after reset. When the
triangle's first job issues, its RGBA8 color is written into the 16-entry color
table at that tag. The color table sits at the east end beside the blenders,
and the write reaches it through the channel pipeline.

No tag return path is needed. An earlier version of this plan returned each tag
to the dispatcher once the triangle's last result was written. We removed that
path because reuse is safe by construction:

* With 8 lanes a row every tagged triangle occupies at least one whole window,
  and a triangle starts in a fresh window. A tag is therefore written again no
  sooner than 16 windows (128 cycles) after the start of the window that
  carried the last job of the triangle that held it, which is at least 121
  cycles after that job issued. Section 12-lane derivative gives the bound for
  continued windows.
* The latency from a job's issue to the blender's color-table read is the
  dispatcher-to-row delay, plus ``L + P - 1``, plus the channel and blend-side
  delays. With L at most 64 this is well under 100 cycles.

An assertion in the top checks that every color-table read comes less than 121
cycles after its job issued. Credit waits only lengthen the time between two
uses of a tag, so they cannot break the argument.

**Buffer credits.** The dispatcher holds two buffer credits after reset. Tiles
use buffers 0, 1, 0, 1 and so on, starting with 0 after reset. At a tile's
first issued job the dispatcher takes the credit of that tile's buffer. If the
credit is not there, no job issues until it returns. The credit-take event
reaches ``accum_buffer`` through the channel pipeline 3 cycles after the first
job issues. There the buffer's written mask is cleared and its clear color is
latched from the committed clear color held in the ``clk`` domain, so a commit
captured in those 3 cycles already applies to the tile. Every job and result
carries the buffer bit. A buffer's credit returns when the last beat of its
resolve has been accepted.

A buffer swap needs no drain. Tile B's first jobs can follow tile A's last jobs
in the next window, and the results of both tiles are in flight together in
different buffers. The credits are the only back-pressure on the lanes' input.

**Sustained rate.** A buffer is free again when its tile's last result has been
written (about 75 cycles after the last job issued) and the tile has been
resolved (128 cycles at full ``res_tready``). A tile therefore sustains the
full rate when its jobs take at least about 205 cycles a row. Two full layers
over the tile (256 cycles) do.

blend_unit
----------

Row ``r``'s results leave the east end of row ``r`` and go to blender ``r``.
For each result the blender reads the color at the result's tag and computes,
with ``cov`` in 0..4096 and each channel ``c8`` in 0..255:

* ``cov16 = floor((cov * 65535 + 2048) / 4096)``
* ``c16 = c8 * 257``
* ``mul(x, y) = floor(x * y / 65535 + 1/2)``, for 16-bit ``x`` and ``y``
  (65535 is odd, so no ties exist)
* ``src = mul(c16, cov16)`` for R, G, B and A, and ``inv = 65535 - src_A``
* ``out = min(65535, src + mul(dst, inv))`` for each channel

The product is exact at 0 and at 65535, so a zero-coverage blend leaves the
pixel unchanged and a full-coverage opaque source replaces it. Every blend
writes the pixel and sets its written-mask bit, also when the coverage is 0.

The destination ``dst`` is the buffer's latched clear color when the pixel's
mask bit is 0, and the stored SRAM word otherwise. There is no forwarding
between blends in flight.

The blender is an 8-stage pipeline. A result is captured in stage 1, reads the
color table in stage 2 and presents the SRAM read address in stage 3. The
source product finishes in stage 5, the destination multiply and round take
stages 6 and 7, and the saturated sum is written into the buffer at the end of
stage 8. A result therefore sees the stored pixel whenever the previous result
for the same buffer and address entered the blender at least 6 cycles
earlier.

Results of one row for one pixel arrive at least 8 cycles apart, so the rule
always holds. Each lane takes at most one job in an 8-cycle window, a triangle
starts in a fresh window, the tile-end job has a window of its own, and the two
buffers alternate and are resolved before they are used again. In the 12-lane
derivative the spacing is at least 10 cycles (section 12-lane derivative).
Blends of one pixel are thus applied one after the other in arrival order, each
on the value stored by the one before. An assertion in ``blend_unit`` checks
the 6-cycle rule on every read.

accum_buffer
------------

The accumulator holds two tile buffers of four banks each. Every bank is one
``accum_ram`` of 64 words, and every word holds one pixel as RGBA16 (layout in
*Fanon-RAST interface*, section Resolve stream). The bank map for pixel
``(x, y)`` in the tile is:

* bank ``{y[1], x[0]}``
* word ``{y[3:2], y[0], x[3:1]}``
* buffer ``f`` bank ``b`` is SRAM ``4f + b``

Row 0 covers the pixels with ``y[1] = 0``, so blender 0 owns banks 0 and 1 and
blender 1 owns banks 2 and 3. Resolve reads ``(x, y)`` and ``(x+1, y)`` from two
different banks of the same word. No bank sees two reads or two writes in one
cycle, and the blenders and the resolve never use the same buffer at once.

Each buffer has a 256-bit written mask and a latched clear color, so the SRAMs
are never cleared. A result with ``tile_end`` marks the row's part of the
buffer's tile as done once it is written. When both rows are done, the buffer
is queued for resolve, and resolves run in tile order.

resolve_unit
------------

Resolve reads two banks each cycle, substitutes the latched clear color for
every pixel whose mask bit is 0, and packs two pixels into a 128-bit beat. The
output is a skid buffer, so ``res_tvalid`` is a register, forced low by the
``rst_n`` port as given in *Fanon-RAST interface*, section Resets. A tile is
128 beats in raster order. After the last beat is accepted, the buffer's credit
returns to the dispatcher and the resolved tile count (register ``TILES``)
advances. The acceptance is the handshake that the port shows, so it is
qualified with the ``rst_n`` port like ``res_tvalid``. A last beat offered
inside while ``rst_n`` is low is neither counted nor given its credit.

The beat counter is reset. The last-beat flag follows it into the output queue
even while no tile is under way, so without the reset ``res_tlast`` would be
unknown from reset until the first tile.

ahb_regs
--------

``ahb_regs`` is a zero-wait-state AHB-Lite slave on ``hclk``. It holds the
clear color staging and committed registers and reads the status of the
compute domain, collected by ``clk_status``, through synchronizers, and reads
``TILES`` as 0 while the compute domain's reset level is seen. It is the ``hclk`` side of the
four-phase clear-color handshake. The compute side of the handshake
(``config_receiver``) sits beside the dispatcher, which is where the committed
color is latched. The register map and the handshake are in
*Fanon-RAST interface*.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - wrapper
     - contents and use
   * - ``accum_ram``
     - One ``fakeregfile_64x64`` with the write mask tied to all ones. Read
       data is valid the cycle after ``rd_en`` and holds until the next read.
       A read and a write of one word in the same cycle return the old word.
   * - ``clock_gate``
     - One ``ICGx1_ASAP7_75t_R``, with ``test_enable`` driven by ``scan_en``.
       Every gated clock in the design comes from this wrapper.
   * - ``sync_2ff``
     - Two flops in the destination domain for a level. Used for every
       single-bit crossing and for each bit of a Gray-coded count. Its flops
       are not reset.
   * - ``reset_sync``
     - Two flops on ``clk`` that release ``rst_n``. Assertion passes through
       at once. With ``test_mode`` at 1 the reset passes straight through.


Lane
====

The lane computes the exact area of one triangle inside one pixel. Its ports
and bus layouts are fixed because it is hardened (*Fanon-RAST interface*,
section Lane ports). A lane takes the job whose ``vin_lane`` equals its
``strap_col``, and forwards both buses through one register whether or not it
takes the job.

Function
--------

The arithmetic below is normative. The model, the RTL and the testbenches
agree on it bit for bit.

**Pixel.** The lane's pixel index is ``p = (start + strap_col) mod 8``. Inside
the group it takes ``lx = p[1:0]`` and ``ly = 2 * strap_row + p[2]``, so the
screen pixel is ``px = 16 * tile_x + 4 * gx + lx`` and
``py = 16 * tile_y + 4 * gy + ly``. Its address in the tile is
``{4*gy + ly, 4*gx + lx}`` (4 + 4 bits).

**Local coordinates.** Every vertex coordinate is reduced by ``px << 8`` or
``py << 8`` to a 24-bit signed value in 1/256 pixel. The pixel square is then
``[0, 256] x [0, 256]``.

**Polygon.** The polygon is a list of up to 8 vertices ``(x, y, line)``. The
line number is the original edge (0 to 2) on which the segment from this vertex
to the next lies, or 3 for a segment made by a clip, which is always
axis-parallel. Edge ``e`` runs from vertex ``e`` to vertex ``(e+1) mod 3``. The
initial polygon is ``(v0, 0), (v1, 1), (v2, 2)``. Either winding is allowed.

**Clipping.** Four stages run in this order: left (keep ``x >= 0``), right
(keep ``x <= 256``), bottom (keep ``y >= 0``) and top (keep ``y <= 256``). The
boundary counts as inside. A stage with input ``V[0..n-1]`` takes each pair
``P = V[k]``, ``Q = V[(k+1) mod n]`` in turn and:

* emits ``P`` unchanged when ``P`` is inside,
* emits the crossing ``I`` when exactly one of ``P`` and ``Q`` is inside. The
  line of ``I`` is 3 when ``P`` is inside (``I`` starts a clip-made segment) and
  ``P.line`` otherwise.

For an x-clip at ``X`` (0 or 256) the crossing is:

* ``I = (X, P.y)`` when ``P.line`` is 3,
* otherwise, for edge ``e = P.line`` with anchor ``A`` (original vertex ``e``,
  local) and ``s`` the job's ``dydx`` of edge ``e``:
  ``d = X - A.x``, ``t = (d * s + 2^15) >>> 16`` (arithmetic shift, so
  ``d * s / 2^16`` rounded half up), ``y = A.y + t``, then ``y`` is clamped to
  ``[min(P.y, Q.y), max(P.y, Q.y)]`` and ``I = (X, y)``.

A y-clip at ``Y`` is the same with x and y exchanged and ``s`` the job's
``dxdy`` of edge ``e``.

Crossings are always computed from the edge's original anchor, never from a
clip-made vertex, so rounding errors do not compound. The clamp keeps every
crossing between the endpoints of the segment being clipped. This matters for
long, shallow edges, where the reciprocal of a small quantized slope can put
the unclamped crossing far outside the pixel. The arithmetic has no overflow.
The RTL may saturate ``t`` to 26 bits signed before the add, because any larger
``t`` lands outside every 24-bit bound and the clamp gives the same result.

Vertices emitted beyond the eighth are dropped. This cannot happen for a convex
input. An empty input list gives an empty output, and lists of one or two
vertices follow the same rule. After the four stages every vertex lies in
``[0, 256]^2`` and fits 9 bits unsigned.

**Area.** The shoelace sum ``S = sum(x[k] * y[k+1] - x[k+1] * y[k])`` over
``k = 0..n-1``, indices mod ``n``, is taken in 40-bit two's complement. With
``a = |S|``, ``q = a >> 5`` and ``r = a & 31``, ``q`` is incremented when
``r > 16``, or when ``r = 16`` and ``q`` is odd (round to nearest even). The
coverage is ``min(q, 4096)`` in unsigned 1.12. An empty polygon has coverage 0.
Taking the magnitude before rounding makes both windings give the same area.

**Error bound.** For every pixel,
``|coverage - 4096 x exact area| <= 16 + D/16`` LSB, where ``D`` is the larger
axis extent of the triangle's longest edge in pixels. The model's self-test
checks this bound against an exact-area reference over 3,000 triangles of ten
edge classes in both windings, plus special cases. With exact slopes and
crossings the model's area equals the exact area. Apart from the final rounding
to 1.12, the error therefore comes only from the 8.16 slopes, the reciprocal
and the rounding of each crossing to 1/256 pixel. Triangles whose edges are all
16 pixels or shorter stay within 17 LSB, the bound at ``D`` = 16. The long,
shallow edge through pixel
(4000, 10) gives 2048 against an exact 2016.

The bound assumes that the set-up unit rounds its slopes to nearest. A set-up
unit that truncates them roughly doubles the ``D`` term.

Schedule and latency
--------------------

The lane runs a fixed schedule, so its latency L is one constant for every
instance, every job and every vertex count. L counts the cycles from a job on
``vin_*`` at the lane's input to its result on ``rout_*`` at the same lane's
output, and must not exceed 64. The lane testbench measures L = 47 and reports
it as its ``latency_cycles`` figure. Cycles in the table count from the cycle
in which the job is on ``vin_*``.

.. list-table::
   :header-rows: 1
   :widths: 56 16 16

   * - step
     - cycles
     - length
   * - job capture
     - 0
     - 1
   * - pixel setup (pixel, local coordinates)
     - 1
     - 1
   * - left clip, pairs at 2 to 4, then multiply-round-clamp
     - 2 to 7
     - 3 + 3
   * - right clip, pairs at 8 to 11
     - 8 to 14
     - 4 + 3
   * - bottom clip, pairs at 15 to 20
     - 15 to 23
     - 6 + 3
   * - top clip, pairs at 24 to 31
     - 24 to 34
     - 8 + 3
   * - shoelace, terms at 35 to 42, products and 40-bit accumulate
     - 35 to 44
     - 8 + 2
   * - absolute value
     - 45
     - 1
   * - round, clamp and merge onto ``rout_*``
     - 46
     - 1
   * - total, result on ``rout_*`` in cycle 47
     -
     - 47

Each clip stage reads one vertex pair a cycle and writes its output through a
3-cycle multiply-round-clamp pipeline into one of two banks, which it
alternates from job to job. The next stage loads 3 cycles after the last pair.
The output arrays of the left, right, bottom and top stages hold 4, 6, 8 and 8
vertices. The left and right stages emit their inside vertices and at most two
crossings, and they cross only when a triangle vertex lies outside. The left
clip therefore gives at most 4 vertices. The right clip gives at most 5,
because the two crossings made by the left clip lie at x = 0 and count as
inside. Each crossing is one multiply of a 25-bit distance by a 34-bit slope,
split over the pipeline. The shoelace takes one term per cycle. Its 40-bit
accumulate with the clear and feedback mux is one cycle and is the lane's
critical loop.

**Result timing.** A job sent to lane 0 of a row at cycle ``s`` reaches lane ``c`` at
``s + c``. Its result reaches the row's east end (the ``rout_*`` of lane
``P-1``) at ``s + L + P - 1``, whatever ``c`` is. Jobs leave the dispatcher at
most one per cycle on each row, so two results never meet on one bus cycle, and results leave the
row in issue order. An assertion in the lane checks that its own result and a
valid ``rin`` never meet, from the end of the lane's first reset on.

Lanes never stall. Nothing in the lane waits on anything downstream.


Floorplan
=========

Sizes below are derived from the synthesized cell area of each level.

Lane outline
------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - quantity
     - derivation
     - value
   * - cell area
     - lane netlist at floorplan
     - 3,796 um\ :sup:`2`
   * - scan flop growth
     - 6,233 flops x 0.0729 um\ :sup:`2` (SDFHx1 over DFFHQNx1)
     - 454 um\ :sup:`2`
   * - core area
     - (3,796 + 454) / 0.58
     - 7,328 um\ :sup:`2`
   * - core at 3:2
     - width = sqrt(1.5 x 7,328)
     - 104.8 x 69.9 um
   * - die
     - core inset 1.728 um in x and 1.08 um in y, rounded up to 1.728 um in
       x and 0.54 um in y
     - 108.864 x 72.36 um
   * - placed utilization
     - after placement and repair
     - 60%
   * - bus pins on west edge
     - 4 + 367 (job) + 1 + 27 (result)
     - 399
   * - bus pin span
     - 399 x 0.096 um on M4
     - 38.3 of 72.36 um

The long side runs along x, which is the data flow. The job port and its
forwarding registers sit at the west edge, the clip stages follow in order
along x, and the shoelace and the result port sit at the east edge. Every bus
pin is on M4, two tracks (0.096 um) from the next, and every ``vin``/``rin``
pin is at the height of its ``vout``/``rout`` twin, so lanes abut in rows with
the buses connected pin to pin. M6 takes no signal pins because it carries the
lane's supply straps, which are also its supply pins. Clock, reset, strap and
scan pins are on the south edge on M3, which has no straps. The lane routes
signals on M2 to M6 and has no signal above M6.

Top outline
-----------

The top is arranged west to east as ingress and dispatcher, the two rows of
lanes, and then the blenders, color table, SRAMs, resolve and ``ahb_regs``.

* Each row is ``P`` lanes abutted. At 16 lanes a row is 8 x 108.864 = 870.9 um
  long.
* Row 0 is mirrored about x, so both rows face one central channel with their
  south-edge pins. The channel is 28 placement rows (7.56 um) wide and holds
  only the clock tree, the reset pipeline, the ``scan_en`` tree, strap ties,
  scan stitching, and the pipelines between west and east (color-table write,
  credit take with its clear color, credit return).
* With 28 rows, row 1 starts at 2.16 + 72.36 + 7.56 = 82.08 um, a multiple of
  2.16 um. There the cell rows meet the M4 tracks, so every lane pin lies on a
  track. The SRAMs are placed on the same 2.16 um grid, which puts their M4 pins
  on tracks as well.
* The two rows and the channel are 2 x 72.36 + 7.56 = 152.28 um high.
* The west region holds the ingress and the dispatcher (597 um\ :sup:`2`) at
  20% density, which gives 20.736 um. At 30% the router could not clear the
  crowding of the stream pins and the dispatcher's outputs to both rows at the
  west end of the channel.
* The east region holds the rest of the top's logic (4,202 um\ :sup:`2`) at
  50% density between two SRAM columns of four, with a 2 um halo round each
  SRAM, which gives 81.216 um. The columns face each other with their pin
  edges, so the west column is mirrored about y.

Region widths are rounded up to 1.728 um. With a 2.16 um margin all round, the
top outline is 20.736 + 870.912 + 81.216 + 4.32 = 977.184 um by
152.28 + 4.32 = 156.6 um.

The triangle stream (259 pins) is on the west edge, the resolve stream (131
pins) on the east edge, the AHB-Lite port, clocks and resets on the north edge,
and the test ports on the south edge. The top routes signals up to M7.


Clocking
========

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - everything except the register interface
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - ``ahb_regs`` and the ``hclk`` side of the crossings

Setup is closed at SS (0.63 V, 100 C). Hold is closed at FF and every other
corner. Uncertainty is 30 ps for setup and 10 ps for hold in every mode, and
OCV is 5%.
The 1,200 MHz grade runs ``clk`` at 0.833 ns with the same ``hclk``
(section 1,200 MHz grade).

Clock structure
---------------

``clk`` enters at the middle of the north edge and drops to the channel. There
a balanced binary tree, equal in wire length and in buffer stages to every tap,
feeds the ``clk`` pin of each lane. Neighboring lanes then differ only by
variation. A trunk run out from the middle would not do, because in one half of
each row it runs with the data and adds about 29 ps per lane pitch at FF to the
seam hold. The top's registers that talk to the lanes (the dispatcher's job
outputs, the blenders' result inputs) are balanced to the lanes' internal
arrival. ``hclk`` serves only ``ahb_regs`` and the ``hclk`` side of the
crossings.

The tree builder does not build that tree by itself: given the lanes' pins
with the top's registers, it hung them on levels of fan-out two to four whose
branch points zig-zag along the channel. The layout therefore builds it in a
stage of its own after the clock tree (``flow/fanon_rast/lane_clock.tcl``): the
pins come off the tree builder's tree, and a BUFx12f at the midpoint of each
pair of columns drives both columns' four pins, one at the midpoint of each
quad drives two of those, and one at the middle, tapped from the clock port's
net, drives the quads. The trunk's seven buffers are SLVT, since its 218 um
spans are resistive and larger LVT buffers only load them more. The top's
clock nets route on M5 to M7, so that the spans keep to M6 in the channel. The
router still gives the two halves' spans different jogs and neighbours: the
east half of the channel carries more of the long east-west nets, and its spans
more coupling capacitance, so the east half comes late by about the same time at
SS and FF. The first ECO round therefore compares the halves' arrival at both
corners with the routed parasitics and moves the root buffer toward the later
half, by the mean gap over the gradient of the root spans' delay (which grows as
a span's length squared), and routes its two nets again. The second ECO round
gives the earlier half's quad buffer and its two column buffers the LVT or RVT
flavor of their cells where that leaves the larger corner's gap smaller, the
pair that leaves it smallest. The top's own tree is built of SLVT buffers too, so that the
top's registers sit near the lanes' internal arrival. Each synchronizer's first
stage is placed onto its second stage, and the register block's ``cfg_data``
registers within the box of the cells that ``hclk`` clocks directly, which
keeps the ``hclk`` tree local to the register block.

.. list-table::
   :header-rows: 1

   * - budget
     - target
     - limit
     - as built (release 1.4 run, SS)
   * - lane insertion
     - 250 ps
     - 350 ps
     - 181.5 ps (flat timing, lane alone)
   * - lane skew
     - 50 ps
     - 80 ps
     - 12.7 ps (flat timing, lane alone)
   * - top clock port to lane ``clk`` pin
     -
     - 245 ps
     - 233.8 to 236.5 ps (flat timing)
   * - insertion through the hierarchy
     -
     - 595 ps (245 + 350)
     - 415.4 ps (flat timing)
   * - skew through the hierarchy
     - 70 ps
     - 100 ps
     - 29.2 ps (flat timing)
   * - neighbouring lanes' ``clk`` pins
     - 10 ps
     -
     - up to 2.2 ps at SS and 2.3 ps at FF (flat timing)

The lane's timing views are written from its routed database and carry its
clock tree path. The top's own registers see the clock 386.2 to 415.4 ps after
the port at SS, and ``hclk`` reaches its register block's port registers with a
mean of 103.4 ps (sign-off). In the release 1.4.1 run the lanes' pins are 238.3
to 245.2 ps after the port, neighbouring lanes within 2.8 ps at SS and 10.0 ps
at FF, and ``hclk`` reaches the port registers at 70.6 ps in three levels. In
the release 1.4.2 run, with the root buffer moved 19.0 um east, the lanes' pins
are 230.3 to 235.3 ps after the port at SS, and neighbouring lanes within 2.5 ps
at SS and 3.0 ps at FF (flat timing).

Lane seams
----------

A lane-to-lane hop is flop to flop with almost no wire, and the top cannot add
delay between abutted lanes. Each lane's constraints therefore split the period
at its bus and scan ports, so that every copy of the lane closes the seam
alone.

.. list-table::
   :header-rows: 1

   * - ports
     - maximum delay
     - minimum delay
   * - ``vin_*``, ``rin_*`` (input)
     - 200 ps
     - -24 ps
   * - ``vout_*``, ``rout_*`` (output)
     - 713 ps
     - 24 ps
   * - ``scan_in`` (input)
     - 650 ps
     - -24 ps
   * - ``scan_out`` (output)
     - 263 ps
     - 24 ps

The sender's share of 200 ps covers the clock to QN of an SDFHx1 at SS
(77 ps), the inverter after it, the wire from the forwarding register to the
east pins, the port buffer and the abutment wire. The receiver gets the rest
less the setup uncertainty, 943 - 30 - 200 = 713 ps, so a seam path counts the
uncertainty once. The split follows the seam's real path: with 120/793 ps the
receiver's input side kept over 500 ps unused, while the sender's share made
repair size all 399 forwarding registers to SDFHx4 (release 1.3 run). Flat timing confirms the seam
paths across abutted lanes. A scan chain leaves the lane through a lockup latch that
opens on the falling edge, at 471 ps, so the scan ports are split 650/263 ps
instead. Functional mode holds the lane's ``scan_en`` at 0.

At FF the hold requirement on a seam is the sum of:

* the difference in arrival at the two lanes' ``clk`` pins, held to 10 ps by
  the balanced tree (planned),
* the OCV gap between the two lanes' separate trees, about 11 ps (5% early on
  one and 5% late on the other, over the lane's clock tree path of at most
  112 ps at FF),
* the hold uncertainty, 10 ps.

That is 31 ps. Flat timing reads 4 to 6 ps worse than the lane alone, which
brings it to about 37 ps. The lane closes this itself. The fastest clock to QN
at FF is 26 ps, and inputs are taken from 50 ps before that (-24 ps). The
router then inserts the hold delay inside every lane, identically, and about
13 ps of margin remain.

The sender's side of the same check is only that its outputs do not change
before -24 ps, which any flop meets, so the outputs carry a minimum delay of
24 ps. Asking the sender to hold until 26 ps as well would count the margin
twice and put hold cells on every output. Flat timing at FF runs on every seam
path before the lane is frozen.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - input and output delay
   * - triangle stream ``tri_*``
     - west
     - ``clk``
     - 380 ps
   * - resolve stream ``res_*``
     - east
     - ``clk``
     - 470 ps
   * - AHB-Lite ``ahb_*``
     - north
     - ``hclk``
     - 1.25 ns
   * - test ports in ``shift``
     - south
     - both
     - 1.5 ns

Functional mode holds ``scan_en`` and ``test_mode`` at 0. The test ports carry
no data there and get budgets of 0 ps, because they are budgeted in ``shift``
only.

Ports are driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Every stream
port is registered. The only combinational port paths are the asynchronous
gating of ``tri_tready`` and ``res_tvalid`` by ``rst_n``, which carry a maximum
delay instead of a clocked budget. Two ``clk`` periods (1,886 ps) bound the
paths from ``rst_n`` to the gates that force the two handshakes low at the
ports, which meets the rule in *Fanon-RAST interface*, section Resets. The
ingress accept is not gated (section tri_ingress). The path to ``tile_resolved``
in ``resolve_unit``, which counts a last beat only while ``rst_n`` is high,
has the same bound as the ``res_tvalid`` gate, so that both see a fall at about
the same time. The count and the port can disagree only for a fall within the
difference of the two paths' delays. The register can go metastable when
``rst_n`` falls at its edge, and its loads, the tile count and the credit
return, leave it most of a cycle to settle. The path to the first stage of
``reset_sync`` gets one period, so that the release falls inside one of its
capture cycles.

Port budgets count from the mean clock arrival at the port registers, which is
the sign-off convention. The block's clock insertion therefore cancels and does
not eat into the 380 ps and 470 ps budgets. Inside the block, an input has
943 - 380 - 30 = 533 ps to reach its register and an output has
943 - 470 - 30 = 443 ps from its register's clock to the pin. The integration
notes give the insertion at the port registers, which the chip clock tree must
balance. Port registers of one interface are kept close to their mean arrival,
which the sign-off port skew check holds.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - signal
     - direction
     - structure
   * - clear color data, 64 bits
     - ``hclk`` to ``clk``
     - held stable while ``req`` is high, captured under the handshake
   * - ``req``
     - ``hclk`` to ``clk``
     - ``sync_2ff``
   * - ``ack``, clock-side request
     - ``clk`` to ``hclk``
     - ``sync_2ff``
   * - ``hresetn`` seen
     - ``hclk`` to ``clk``
     - ``sync_2ff``
   * - stream error, compute in reset
     - ``clk`` to ``hclk``
     - ``sync_2ff``
   * - resolved tile count, 16 bits
     - ``clk`` to ``hclk``
     - Gray code, ``sync_2ff`` on each bit
   * - slice busy (``STATUS`` bit 3, idle, inverted)
     - ``clk`` to ``hclk``
     - ``sync_2ff``

Every crossing path has a maximum delay of one ``clk`` period with clock
latency ignored, and no hold check. The count advances at most once per tile,
far slower than the synchronizer, so each increment changes one bit and is
read whole. The clear at ``rst_n`` changes every bit that is 1 at once, so
``clk_status`` clears the count only eight ``clk`` edges after it sets
``compute_in_reset`` (7.5 ns at 1.06 GHz, 6.7 ns at 1,200 MHz). By then the
in-reset level has crossed: it reaches the capture stage within one ``clk``
period and the settle stage within two more ``hclk`` edges, 5.9 ns in all at
most. ``ahb_regs`` returns 0 for ``TILES`` while the settle stage holds the
level, so no read sees the bits fall.


Power
=====

The static IR drop limit of 3% per rail is split 0.5% to the lane and 2.5% to
the top, because the drop of the lane adds to the drop of the top grid under
it. The analysis takes 1.5 mW per SRAM and the activity of the workload run.

* Lane: M1 and M2 rails along the rows, M5 and M6 straps, power pins on M6.
* Top: M7 straps that land on the lanes' M6 pins, and an M8 and M9 mesh of
  2 um straps (the kit's widest) on a 6 um pitch. M8 and M9 carry only power.
  Each SRAM gets M5, M6 and M7 straps of its own, close together, because it
  draws over 10 mA a rail on 234 um2.
* The top is fed on its M9 straps under each bump of the bump array, not at
  bare points. IR is run on the placed top with the workload's power before
  routing.

Bump array
----------

The slice assumes that the chip supplies it through an array of bumps over the
slice, with the pitch, positions and rails below. Every bump of the array is a
supply bump. The chip must place the slice so that its bump grid falls on these
positions. They center the array on the outline of release 1.2 (970.272 um
wide) and are kept for later outlines.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - pitch
     - 50 um in x and in y
   * - first bump (column 0, row 0)
     - x = 35.136 um, y = 28.3 um from the slice's lower-left corner
   * - array
     - 19 columns by 3 rows, 57 bumps
   * - rails
     - VDD where column + row is even, VSS where it is odd (29 VDD, 28 VSS)
   * - pad
     - 25 um across, joined to every M9 strap of its own rail under it

The top's IR check feeds each rail only at its bumps, at points 2 um apart on
the centre line of each M9 strap of the bump's rail under the pad
(flow/fanon_rast/bump_sources.py writes them from the routed layout).

The IR sum script adds the drops of both levels and holds the total to 3%.

The drop at coarser pitches is an analysis of one layout, not part of this
assumption. *Fanon-RAST integration notes*, section Supply and IR drop, gives
it with the layout that it was run on.


Resets
======

Each domain has its own reset, and either can be asserted alone.

* ``rst_n`` resets the compute domain. It is asserted asynchronously and
  released through ``reset_sync`` (two ``clk`` flops). Logic uses the
  synchronized reset synchronously, because no ASAP7 scan flop has an
  asynchronous reset. The lanes get a pipelined copy on their ``rst_n`` pins,
  three registers deep in the channel. The last stage is one register a lane,
  placed next to the lane's pin, so that every lane gets the same sharp edge.
  A single last stage drove all sixteen pins through a chain of repair buffers,
  and the far lanes then got a slower edge, at which the lane's timing view of
  the reset input read up to 11.3 ps more pessimistic than flat timing.
* ``hresetn`` resets the fabric domain. It is deasserted on an ``hclk`` edge, as
  AHB-Lite requires, and ``ahb_regs`` uses it directly as a synchronous reset
  with no synchronizer. It is timed as an ``hclk`` input, so an access in the
  first ``hclk`` cycle after reset is served.
* Only control state is reset. Datapath registers are qualified by valid bits
  that are reset, and the SRAMs are never cleared.

What a reset of one domain alone does at the ports is specified in
*Fanon-RAST interface*, section Resets.

Minimum lengths
---------------

``rst_n`` must be asserted for at least 24 ns:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - time
   * - ``reset_sync``, two flops plus the arrival phase (3 ``clk``)
     - 2.8 ns
   * - lane reset pipeline and the lane's input register (4 ``clk``)
     - 3.8 ns
   * - ``ack`` and the reset status seen in ``hclk`` (3 ``hclk``)
     - 7.5 ns
   * - ``hclk`` side responds (1 ``hclk``)
     - 2.5 ns
   * - ``req`` seen in ``clk`` (3 ``clk``)
     - 2.8 ns
   * - sum
     - 19.4 ns

The last three rows are one round trip of the four-phase handshake. The reset
must outlast it, so that the ``hclk`` side is idle, with ``req`` and the
synchronized ``ack`` low, before the compute side asks again after release. The
sum is rounded up to 24 ns, which leaves about two ``hclk`` cycles of margin.
The clear of ``TILES`` runs beside these steps: ``reset_sync`` (3 ``clk``),
``compute_in_reset`` (1 ``clk``) and the eight edges given in section
Crossings, 12 ``clk`` in all (11.3 ns at 1.06 GHz), well inside 24 ns.

``hresetn`` must be asserted for at least 4 ``hclk`` cycles (10 ns). One edge
resets ``ahb_regs``. The compute side must see the assertion through its
synchronizer, which takes three ``clk`` edges (2.8 ns) and fits within two
``hclk`` cycles. One more cycle is margin. The ``hclk`` side's synchronizers of
``ack`` and of the compute side's request are not reset, so they show the far
side's true level as soon as the reset ends, and no transfer starts while
``ack`` is still high.


Modes, scan and test
====================

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.943 ns, ``hclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - both 5.0 ns

Scan is full, with SDFH flops. These have only a QN output, so a chain may
invert between its ends. Chains are stitched after placement, in placement
order, and ordered again once the clock tree stands: each chain keeps its
flops and its last flop, opens at the flop nearest the cell that drives its
first link, and takes the flops of one clock leaf one after the other, so that
few links cross branches of the tree. In RTL the lane's ``scan_out`` is tied to
0, and the top wires lane ``c`` ``scan_out[k]`` to lane ``c+1`` ``scan_in[k]``
along each row, from ``scan_in[2r+k]`` to ``scan_out[2r+k]``. The chains are
cut and joined anew at the top's scan stitching, after the first placement.

* Each lane has K = 2 chains of 3,119 and 3,118 flops, and each ends in a
  negative-level lockup latch. The next lane in the row has its own clock
  tree, and the latch gives the hop between them half a cycle of hold margin.
  Every lane keeps its ``scan_in[1:0]`` and ``scan_out[1:0]`` pins on its south
  edge, next to the clock, reset and strap pins.
* The top has 8 scan ports, the count of the test interface. Each top chain
  passes one lane chain of four lanes of a row, and then a share of the top's
  own flops, so that the eight chains differ by a few flops only (the lane's two
  chains differ by one).
* A row's lane chain ``k`` is cut between columns 3 and 4. The west half keeps
  ``scan_in[2r+k]``, and the east half starts at ``scan_in[4+2r+k]``. Each half
  leaves its last lane on a net of the top's that runs to its first top flop.
* The top's ``clk`` flops are taken in location order, up and down 5.4 um
  columns from west to east, and shared out in that order. Chains 0 to 3, whose
  lane part ends in the middle of the rows, take the western shares and run
  west; chains 4 to 7 take the eastern ones.
* Chain 7 ends with the 186 ``hclk`` flops. Its last ``clk`` flop feeds a
  negative-level lockup latch on ``clk``, whose output is the first ``hclk``
  flop's scan input. In ``shift`` the tester drives both clocks from one
  source, so this step's hold is timed with the latencies of both trees,
  and the latch gives it half a cycle of hold margin. Its setup falls under
  the 5 ns bound that the shift constraints put on every path between the
  clocks. Every top
  chain ends in a lockup latch on its last flops' clock.

.. list-table::
   :header-rows: 1

   * - top chain
     - lanes
     - top flops
   * - 0, 1
     - row 0, columns 0 to 3, lane chains 0 and 1
     - ``clk``
   * - 2, 3
     - row 1, columns 0 to 3, lane chains 0 and 1
     - ``clk``
   * - 4, 5
     - row 0, columns 4 to 7, lane chains 0 and 1
     - ``clk``
   * - 6
     - row 1, columns 4 to 7, lane chain 0
     - ``clk``
   * - 7
     - row 1, columns 4 to 7, lane chain 1
     - ``clk``, then ``hclk`` behind a lockup latch

No chain may be longer than the mean (all scan flops of the slice over the 8
chains) by more than 10%, and the scan check holds them to it. The longest
chain sets the shift cycles of every pattern. Release 1.3 joined eight lanes
to each of four chains (24,952 flops) and gave the top's own flops the other
four, so a pattern took 24,952 shift cycles.

The flops of every two-flop synchronizer (``sync_2ff``: the reset
synchronizer and the crossings of section Crossings) stay off the chains, as
plain ``DFFHQNx1`` flops or, in the metal revision, spare scan flops with their
scan pins tied low, so that no chain runs through a synchronizer. The reset
synchronizer is bypassed by ``test_mode``. Clock gates are enabled by
``scan_en`` in ``shift``. Unused spare flops are on no chain (section Spare
cells); the metal revision joins its three ``clk`` flops to chain 2 (section
Metal revision).

Vt mix
======

SLVT cells may be at most 25% of the cells at each level. LVT is unrestricted.
The Vt script counts the share on the routed netlist.


Spare cells
===========

Both levels carry spare cells from their first full placement, so that a logic
fix after tape-out can be made in the metal layers alone. A fix inside the lane
changes all sixteen copies at once, and a fix in the top uses the clusters near
the unit that it mends.

A cluster holds 15 cells, 1.97 um\ :sup:`2` in all:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
   * - ``SDFHx1`` scan flop
     - 2
   * - ``ICGx1`` clock gate
     - 1
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each

All cells are of the RVT flavor, which leaks least while idle. Every input is
tied to the cluster's ``TIELOx1``, so the outputs are static, and every output
is left open. ``TIEHIx1`` gives a fix a constant 1 on the spot. The clock gate's
clock input is tied low as well. The two flops take the clock of the nearest
functional register, so that they sit on a leaf of the tree and a fix that
uses one needs no new clock wire and gets the skew of its neighbors. In the
top that register is a ``clk`` register for all 75 clusters, the one beside
the register block included, so no spare flop is on ``hclk``; a fix that needs
one moves a flop's clock pin onto an ``hclk`` leaf in metal (section Metal
revision). They stay off the scan chains,
because a spare flop on a chain would change the chains' lengths with every
fix that takes one; a fix that needs a spare flop scanned joins it to a chain in
metal. Their clock pins cost power (section Power).

The clusters stand on a grid over each level's standard-cell area. Distances
are Manhattan, from a logic cell to the mean position of a cluster's cells.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - clusters
     - spare area
     - farthest logic cell (limit)
   * - lane
     - 8 columns by 4 rows, 13.18 by 17.55 um, evenly over the core
     - 32 (480 cells)
     - 63.0 um\ :sup:`2`, 1.4% of the cell area
     - 15.3 um (20 um)
   * - top
     - rows 19.575 um apart, the fourth along the channel; a column down the
       west region, one every 21.6 um along the channel, and four in the east
       region, taken from the SRAM columns' edges (in the gap west of the
       first, at the thirds between the two, in the gap east of the second)
     - 75 (1,125 cells)
     - 147.6 um\ :sup:`2`, 2.4% of the cell area
     - 25.9 um (30 um)

Utilization, with spares and without: the lane's cells fill 62.1% and 61.3% of
its 7,399.6 um\ :sup:`2` core, and the top's own cells 31.8% and 31.0% of the
19,184 um\ :sup:`2` that the lanes and SRAMs leave in its core (spare check and
sign-off placement, release 1.4 run); in the release 1.4.2 run the top's are
31.0% and 30.2% of 19,447 um\ :sup:`2`, the lane's unchanged. Both outlines are unchanged by the
spares.

Industry practice puts 1 to 3% of a block's cell area into spares. The lane
takes the low end, since each cluster is paid sixteen times and a fix to one
unit of the lane (a clip stage or the shoelace) still finds a few tens of gates
and four or more flops within two grid steps. The top takes more, because its
logic lies in narrow regions (the 20.7 um west region with the ingress and the
dispatcher, the 7.56 um channel along 871 um of rows, the east region between
the SRAM columns with the blenders and scoreboard, the color table, resolve and
the register block) and every cell must have a cluster within a short wire.

The placement script creates the clusters after global placement, before any
repair, and the detailed placer legalizes them beside the logic. Their
combinational and tie cells are kept from repair, and the flops are left free
for the tree builder, which does not take a kept sink. After legalization every
spare cell is fixed in place, so later placement leaves it where it is. The
spare check reads both routed netlists and DEFs, counts the cells by type and
cluster, finds the largest distance from a logic cell to its nearest cluster,
and fails on a cluster missing, a spare input left floating or a spare cell
driving logic. The flat timing check lists the spares' open outputs by name.

Metal revision
==============

Release 1.5 is the first metal revision of release 1.4.2. It adds ``STATUS``
bit 3 (idle) and the metal revision in ``ID`` (*Fanon-RAST interface*, section
Registers), and it changes only metal and via layers. Release 1.6.2 is the
second. It makes ``TILES`` read only counts that the slice held around an
``rst_n`` assertion (section Crossings, and *Fanon-RAST interface*, section
Registers), and ``ID`` reads 0x46520102. Both revisions are built together on
the same base.

Sources
-------

The base layers are those of release 1.4.2, whose RTL froze at commit
``962f0ea``. In the five top files that the revision changes, the define
``FANON_BASE`` selects that RTL, and the build synthesizes ``rtl/`` under it
and lays it out as release 1.4.2 did, so the routed base is rebuilt in every
run; its synthesized netlist is identical to release 1.4.2's. ``rtl/`` holds the revision's RTL, frozen at commit
``fe497dd``, which is synthesized on its own (``make top-revision-synth``). That netlist adds five registers to the
base and removes none, and the metal stage stops unless these are the five
that it builds, with the seven of the second revision (section Second
revision). It is the reference for the equivalence check, and the RTL
for the RTL check.

.. list-table::
   :header-rows: 1

   * - register
     - function
     - clock
     - spare flop
     - scan
   * - ``u_ingress.stream_tile_open``
     - a tile is open
     - ``clk``
     - ``spare_c17_flop_1``
     - chain 2
   * - ``u_status.work_seen``
     - work held, first stage
     - ``clk``
     - ``spare_c17_flop_0``
     - chain 2
   * - ``u_status.slice_busy``
     - work held, second stage
     - ``clk``
     - ``spare_c37_flop_0``
     - chain 2
   * - ``u_regs.idle_sync.capture_stage``
     - synchronizer, first stage
     - ``hclk``
     - ``spare_c73_flop_0``
     - off (synchronizer)
   * - ``u_regs.idle_sync.settle_stage``
     - synchronizer, second stage
     - ``hclk``
     - ``spare_c73_flop_1``
     - off (synchronizer)

Metal stage
-----------

``make top-metal`` starts from the top's routed database after the ECO
rounds (``build/fanon_rast/eco``). The fan-in cone of each new register and
the two changed read data bits are mapped by hand onto the spare kinds, and
the script takes for each gate the free spare of its kind nearest to a given
point, or to its inputs' drivers. It connects them, routes the touched nets
again (incremental global route, then detailed route) and extracts. No cell is
added, removed, moved or resized, and fill is left as it was. The list of the
spares used, with each one's role and new net, is ``used_spares.tsv``, and the
spare check reads it.

* The open-tile register and the first work register, with their 16 gates,
  take clusters c16 to c19 by the ingress and the dispatcher's credits, whose
  outputs (``QN``, the complement, and existing inverters) they read. The
  reset of the open-tile register comes from the branch of the synchronized
  compute reset nearest to the ingress.
* The first work register drives an ``INVx4`` and six ``BUFx4`` along the
  channel (clusters c20 to c35, about 65 um apart) to the second one in
  cluster c37, halfway along the die. With both stages at one end, the
  single-cycle path from the ingress registers missed by 85 ps at SS, the
  wire alone taking 470 ps; the second register moves half of the wire into
  the crossing, which has a full ``clk`` period of maximum delay.
* The second register's complement crosses to the register block through an
  ``INVx4`` and eight ``BUFx4`` (c38 to c68), about 510 um from cluster
  c37 to c73.
* The synchronizer takes both flops of cluster c73, beside the register
  block. Their clock pins move from ``clk`` leaf 38 onto the nearest ``hclk``
  leaf, the only clock change, which the sign-off's frozen check lists as an
  exception with this reason. An inverter between the stages restores the
  true value, as in the other synchronizers.
* Read data: ``ahb_hrdata[3]`` becomes the old bit ORed with address 3 and
  the synchronized idle, ``ahb_hrdata[0]`` the old bit ORed with address 0,
  each ahead of its port buffer (9 gates in clusters c68 to c74).
* Each new ``clk`` flop joins the chain link with the least added wire on
  its own clock leaf, with the enable of the flop that follows it. All three
  fall on chain 2 (13,245 flops before, 13,248 after), which stays within 10%
  of the mean.

Second revision
---------------

The second revision's RTL changes ``resolve_unit``, ``clk_status`` and
``ahb_regs`` outside ``FANON_BASE``, so the base is still release 1.4.2's. Its
registers are ``u_status.clear_delay[1]`` to ``[7]``, on ``clk``, in spare
flops of clusters c67, c68, c72 and c74 beside ``clk_status``, and each joins
the scan chain link nearest to it. The stage adds, after the first revision:

* A ``NAND2`` and an inverter ahead of ``tile_resolved``'s data, with the
  ``rst_n`` port taken from the branch of its buffer tree nearest to the
  register (cluster c63).
* The seven clear stages, each a ``NOR2`` of the synchronized reset and the
  stage before, with ``compute_in_reset`` as the first stage. The last stage's
  complement drives a ``BUFx4`` and an ``INVx4`` (cluster c73).
* The clear in place of the synchronized reset at every pin where the count
  registers' logic took it, found by tracing their cones back to the reset
  tree (nine pins). One of them is on a ``NOR2`` that also feeds the credit
  return, so that gate is copied for the count beside the count registers, on
  the last buffer of the chain that carried its output. The chain now carries
  the gate's other input, ``tile_resolved``, to the copy, so no buffer is left
  without a load. A copy at the original gate, 250 um west in the channel,
  missed setup by 130 ps.
* The read terms of ``TILES``: the in-reset settle stage's complement is ORed
  into a net that 15 of the 16 terms share in their OR group, and bit 8, whose
  term also serves ``ID``, is masked at its own pin (clusters c67 to c72).
* The first revision's ``ID`` patch moves from bit 0 to bit 1.

In all, the two revisions use 71 spares and route 145 nets again.

The sign-off's ``frozen`` check compares the result with the rebuilt base
and keeps ports, base layers, pins, pin order, outline and clock tree;
``equiv`` proves the routed netlist equal to the revision's netlist, and
``rtl`` to the revision's RTL. Run figures, the paths and the spares by
cluster are in *Fanon-RAST release 1.5* and *Fanon-RAST release 1.6.2*.


1,200 MHz grade
===============

The 1,200 MHz grade is the slice built for a ``clk`` period of 0.833 ns. It
keeps the function, ports, registers and cycle counts of the 1.06 GHz design
and differs in one RTL unit, its constraints and a few layout settings. Both
are built from the same sources. The define ``FANON_GRADE_1200=1`` selects the
grade's RTL. The design descriptions of its levels
(``designs/rast_lane_1200.json``, ``designs/fanon_rast_1200.json``) give it to
synthesis and to every simulator run of sign-off.

The module names stay ``rast_lane`` and ``fanon_rast``. The suffix ``_1200``
names the levels ``rast_lane_1200`` and ``fanon_rast_1200`` and with them the
sign-off configurations (each includes the locked limits of its name), the
functional constraints, the design descriptions, the build folders and the
hand-off files. ``make signoff-1200`` builds the grade, and every ``*-1200``
target is its namesake with ``GRADE=1200``.

Budgets
-------

Setup is closed at SS (0.63 V, 100 C) and hold at FF and every other corner,
with the uncertainties of section Clocking. ``hclk`` (2.5 ns) and the shift
clocks (5.0 ns) are unchanged. The port budgets keep the same absolute times,
so the chip sees the same interfaces in both grades and the 110 ps come off the
slice's side.

==================================================  ============  ============
budget                                              1.06 GHz      1,200 MHz
==================================================  ============  ============
``clk`` period                                      943 ps        833 ps
``tri_*``, what the slice keeps after the input     380, 533 ps   380, 423 ps
``res_*``, what the slice keeps before the output   470, 443 ps   470, 333 ps
``ahb_*``                                           1.25 ns       1.25 ns
lane seam, sender and receiver                      200, 713 ps   200, 603 ps
lane scan hop, sender and receiver                  650, 263 ps   560, 243 ps
==================================================  ============  ============

The slice's parts follow as 833 - 30 - 380 and 833 - 30 - 470 ps. The seam
sender keeps its 200 ps, because its register, inverter, wire and port buffer
do not shrink with the period. A lane chain's lockup latch opens at 416.5 ps,
hence the 560/243 ps scan split. Shift mode uses the 1.06 GHz shift
constraints.

Function and ID
---------------

The grade carries the function of the 1.06 GHz design's latest metal revision,
and ``ID`` reads 0x46520300, its base-layer layout of release 1.6.3 (*Fanon-RAST
interface*, section Registers). The grade is
synthesized and laid out whole from ``rtl/``, so it has no metal stage, and
the base define ``FANON_BASE`` (section Metal revision, Sources) plays no part
in it.

``ID``'s base layer field differs between the grades (0x01 and 0x03) only as
long as neither gets another base-layer layout, and no register names the
grade. An integrator tells them apart by the hand-off views: the ``_1200`` file names,
the 0.833 ns clock of the timing views and the lane's Liberty views. A chip
whose software needs the grade must record it in its own configuration.

What differs
------------

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - item
     - 1.06 GHz design
     - 1,200 MHz grade
   * - RTL
     - ``rtl/``, base layers under ``FANON_BASE``
     - ``rtl/`` under ``FANON_GRADE_1200``, which changes the output queue
       of ``resolve_unit`` only
   * - constraints
     - ``rast_lane.func.sdc``, ``fanon_rast.func.sdc``
     - ``rast_lane_1200.func.sdc``, ``fanon_rast_1200.func.sdc``
   * - lane floorplan and pins
     - 108.864 x 72.36 um, scan pins beside the clock pin
     - 110.592 x 74.52 um, scan inputs at the west end and outputs at the
       east end of the south edge (``SCAN_PINS_AT_ENDS``)
   * - top scan stitch
     - top flops shared out in location order
     - the same shares, each west chain starting at the ``clk`` flop nearest
       its head pin (``SCAN_NEAR_HEADS``)
   * - port stages
     - none, the last stage is the metal stage
     - ``make top-port-eco`` and ``make top-port-slew`` after the ECO rounds
   * - bump array
     - 19 x 3 from (35.136, 28.3) um
     - 20 x 3 from (17.912, 30.46) um

Resolve output queue
--------------------

Release 1.5's sign-off timed ``res_tready`` into ``u_resolve.entry1[105]`` at
+24.6 ps with 0.943 ns, through the pop logic into all three queue entries. At
0.833 ns that path is about 85 ps short (*Fanon-RAST design review*, row G-1).

In the grade a 130-bit head register (buffer, last, 128 data bits) drives
``res_tdata`` and ``res_tlast``, and ``res_tvalid`` is ``entry_valid[0]``. The
entries behind it wait in a two-slot store that is written in arrival order at
``write_slot``, which never looks at ``res_tready``. The second entry's slot
follows from ``write_slot`` and ``entry_valid[2]``, so there is no read pointer
register. ``res_tready`` reaches 134 registers (head 130, ``entry_valid`` 3,
``tile_resolved`` 1) instead of 394, and at each it selects between two next
states computed from registers alone, one 2:1 choice a bit. The four candidate
nets carry ``keep`` attributes, because synthesis otherwise merged
``res_tready`` into the select ahead of its fan-out tree.

The ports behave cycle for cycle as with the 1.06 GHz queue. A lock-step
testbench (``make resolve-check``) runs both queues on random traffic and
compares every output every cycle, for 2 million cycles with two states and
1 million with four. An induction proof of the two queues under a state mapping
closes at length 1 (two-state, from an all-zero start with ``rst_n`` free). A
plain miter's induction did not close, because stalls hold state pairs that
cannot be reached. Three damaged copies fail both (``make
resolve-check-fails``).

Schedule and latency
--------------------

The grade adds no top stage, and set-up stays at 19 cycles, so every cycle
count of the slice is the 1.06 GHz design's. The locked top testbench passes
12 of 12 runs on the grade, the reset windows of *Fanon-RAST interface*,
section Resets, included.

=================================================================  =====================
measure                                                            1,200 MHz grade
=================================================================  =====================
lane latency L, constant                                           47 cycles
throughput                                                         1.959 results a cycle
buffer take, from the second beat of a first triangle with groups  22nd ``clk`` edge
credit back, idle read, from the last ``res_tlast`` (E)            E+4, from E+6
=================================================================  =====================

The lane bench of ``rast_lane_1200``'s sign-off measures L, the top bench
``+test=workload`` the throughput, and the locked top testbench the rest.

Trial at 0.833 ns
-----------------

Before the RTL of the grade froze, trial builds placed both levels at 0.833 ns,
the top first with the views of the 1.06 GHz lane and then with those of the
grade. ``make
path-classes-1200`` reads the worst placed setup slack of each class of paths
at SS, one path per endpoint, with scan flops, clock gates, OCV and uncertainty
in. Figures are in ps.

================================  ======
lane class                        trial
================================  ======
clip low product, S0 to S1        +10.9
clip high product, S1 to S2       +15.4
clip pair select to S0            +20.5
shoelace cross products           +23.2
seam outputs                      +39.6
clip clamp and write              +62.2
shoelace 40-bit accumulate        +70.5
shoelace vertex read              +114.6
reset                             +174.4
shoelace magnitude and round      +175.5
================================  ======

Every lane class met. The worst path runs from ``left_clip.s0_slope[8]`` to
``s1_low_part[25]``, where the 1.06 GHz lane read +14.55 ps at placement with
0.943 ns, so the lane's RTL is the same in both grades.

================================  ======  ======  ===========================
top class                         first   second  change
================================  ======  ======  ===========================
scan into top flops               -29.4   +165.7  ``SCAN_NEAR_HEADS`` (G-6)
lane to lane seams                +8.7    +34.5
blender rounding and products     +14.0   +12.7
reciprocal                        +15.8   +35.1
ingress                           +19.7   +37.1
``res_tready`` into resolve       +68.4   +60.3   output queue (G-1)
into SRAMs                        +88.2
``tri_tready``                    +109.9  +212.6
resolve outputs                   +110.7  +125.0
triangle inputs                   +139.2
into lanes                        +147.2
dispatcher                        +159.0
SRAM read into blender            +194.8
lanes into blenders               +242.0
register bus                      +593.5
================================  ======  ======  ===========================

The second trial's worst path, in a blender at +12.7 ps, bounds the classes
left blank. The first trial's scan miss ran from
``row[1].column[3].u_lane/scan_out[1]`` to
``blend[1].u_blend.stage7_source[14]/SI``, a half-period hop from a lane's
lockup latch across the east half of the rows, so the west chains now start at
the ``clk`` flop nearest their head pin, in the channel. ``res_tready`` passes
here only while its clocks are ideal, and the new queue answers release 1.5's
sign-off path above. The other classes needed nothing.

From the second trial on both levels were within 5% of the period at
placement, and the grade's RTL froze at commit ``52853e0`` with the resolve
output queue as its only change.

Floorplan of the grade
----------------------

The lane is sized as in section Lane outline, from its own netlist at 58%,
which gives a core target of 7,522 um\ :sup:`2`, 106.2 x 70.8 um at 3:2. The
die width rounds up to 110.592 um. Row 0 of the top is mirrored about x, and
the bus pins of both rows land on the top's M4 tracks only when the lane's
height is an odd multiple of 1.08 um. On the 0.54 um grid alone the lane of the
grade came to 73.44 um, all 854 bus pins of its lanes stood half an M4 track off
in the mirrored row, and the top's detailed route stopped. The height is
therefore rounded up to 74.52 um (69 x 1.08). The 1.06 GHz lane's 72.36 um
(67 x 1.08) already met the rule. The die is 110.592 x 74.52 um
(8,241.3 um\ :sup:`2` against a limit of 8,660, aspect 1.484).

The lane's scan inputs stand at the west end of the south edge and its scan
outputs at the east end. With the pins beside the clock pin, the hop from a
lane's lockup latch to its neighbour's first flop crossed the lane through
65 ps of buffers and, after the top's clock tree, missed by 16.2 ps
(``row[1].column[5]`` to ``column[6]``, ``scan_out[0]`` to ``scan_in[0]``).

The top keeps the arrangement of section Top outline. A row is
8 x 110.592 = 884.736 um long, the rows and channel are
2 x 74.52 + 7.56 = 156.6 um high, and row 1 starts at 84.24 um, a multiple of
2.16 um. In the release 1.6.3 run the top's die is 985.824 x 160.92 um (158,639 um\ :sup:`2`),
as in releases 1.6 and 1.6.1. The floorplan rounds each region's width to 1.728 um
from its cell area, so a new netlist can change the outline by a step.

Port ECO
--------

The flow's two-corner sessions time a port against one reference register for
both corners, and sign-off against each corner's own mean-arrival register. On
the grade's first routed top the flow read ``res_tready``'s hold at FF as
+4.9 ps, where sign-off read +38.4 ps. The flow's two hold buffers on the
port's stem cost 53 ps of setup at SS, and sign-off read ``res_tready`` into
``u_resolve.head[95]`` at +3.4 ps, the top's worst path. The port ECO stage
(``flow/fanon_rast/port_eco.tcl``) loads FF alone, as sign-off does, and takes
each hold buffer off the stem while hold in both modes stays at 15 ps or more.
On that layout both came off, and hold was 18.3 ps after routing. The release
build's stem held no hold buffer (33.1 ps of hold at FF), so the stage changed
nothing there.

A port slew stage (``flow/fanon_rast/port_slew.tcl``) follows. Both modes hold
``test_mode`` by case analysis, so repair leaves its net alone, while sign-off
judges its slew. On the release build its two loads, the reset bypass in the
channel, stood 320 um east and 80 um north of the port and read 349.5 ps at SS
against the 320 ps limit. A test port whose loads come within 10% of the limit
takes one buffer halfway between the port and its loads.

Clock and power of the grade
----------------------------

The ``clk`` tree of the grade is built as in section Clock structure, except
for the lanes' trunk. Its channel is as crowded as the 1.06 GHz design's on M6
in the east half, and there release 1.6's trunk missed the 10 ps between
neighbouring lanes at FF (11.9 ps) and the 245 ps from the port to a lane's
pin (252.2 to 257.4 ps at SS): the root's east span had been rerouted over M2
and M4 after the root move, and the flavour step that then balanced the halves
at SS slowed the west half's column buffers by 21.5 ps at SS and only 7.9 ps
at FF. The grade's trunk therefore differs in these points:

* Every trunk buffer is a BUFx12f of one flavour on both halves, and there is
  no flavour step. The quad and column buffers are SLVT. The two root buffers
  are RVT, which delays every lane's clock alike (23.6 ps at SS and 7.8 ps at
  FF, read on the layout before the change) toward the top's own tree: with
  SLVT roots the top's latest flops came 105.2 ps after the lanes' earliest at
  SS, against the 100 ps of skew allowed.
* The root is split into two buffers side by side at the middle, one a half,
  both tapped from the clock port's net, so that each half's root span is a
  net of its own. The trunk has eight buffers.
* The trunk's nets are spaced at twice the spacing of M5 to M7 (a non-default
  rule) and held to M6 and M7 by the router's own per-net layer range in every
  routing stage, and the quad and column nets of both halves are routed to one
  length within 2 um, first among the nets. Each root span is bounded by its
  own pins' box plus 3%, given again from the moved pins after each root
  move.
* The root moves twice after routing. The first ECO round moves both root
  buffers by the gap read at SS and FF over the root spans' delay gradient.
  The second reads the gap that the move left on the extracted wires and moves
  them again by it, over the delay per micron that the first move gave (the
  gap before less the gap after, over the move), since a rerouted span does not
  keep the gradient read before the move.

``make top-trunk-stages-1200`` reports the arrival at every trunk buffer and
lane pin, one corner a session, and each trunk net's length by layer,
resistance and coupling. The attempts that led here are in the run records. In
the release 1.6.3 run the lane alone reads 180.8 ps of insertion and 19.1 ps
of skew at SS, the lanes' ``clk`` pins are reached 233.4 to 241.0 ps after the
port at SS (the root buffers' RVT cells take 51 ps at SS, SLVT cells 27 ps),
the hierarchy reads 460.1 ps of insertion and 73.1 ps of skew at SS and
291.4 ps and 49.2 ps at FF, and neighbouring lanes differ by at most 5.5 ps at
SS and 4.9 ps at FF (flat timing). The top's own tree reaches its flops 419.1
to 460.1 ps after the port at SS, and its latest are the colour table's.

With the lanes about 40 ps earlier, three late stages of the grade's flow
changed, none of which the 1.06 GHz design runs. The port ECO stage also takes
a port buffer that hold repair made a delay cell back to a buffer, as long as
``res_tready``'s hold at FF stays at 15 ps or more. A stage before it loads SS
alone, as sign-off does, and repairs setup by sizing, since the flow's
two-corner sessions read the ports against another reference register and had
left ``tri_tdata[150]`` 30.6 ps short. The slew stage gives a scan input under
15 ps of hold at FF one buffer.

The IR shares, the SRAM power and the feed at the bumps are those of section
Power. The workload draws 329.8 mW at TT at 0.833 ns (top sign-off of the
release 1.6.3 run), and IR is run at the power of the release 1.6 run on the
placed top with the layout tool's grid analysis (``make top-ir-placed-1200``)
before the clock tree and routing. The supply straps at the east end were left
as drawn: the grade's array puts its last bump column over the east SRAM
column, and sign-off read the worst VDD drop there, at an SRAM of the east
column, at 1.46% of the 2.5% share.

=========================================  ==============  ==============
static IR drop                             VDD             VSS
=========================================  ==============  ==============
placed top, release 1.6 run (limit 2.5%)   1.46%           1.37%
top sign-off, release 1.6.3 (limit 2.5%)   1.46%           1.15%
lane sign-off (limit 0.5%)                 0.45%           0.37%
sum, release 1.6.3 (limit 3%)              1.91%           1.52%
=========================================  ==============  ==============

The grade has a bump array of its own with the pitch, pads and rails of
section Bump array. It has 20 columns by 3 rows (30 VDD, 30 VSS), centred on
the grade's 985.824 x 160.92 um outline, with the first bump at x = 17.912 um,
y = 30.46 um. ``flow/fanon_rast/bump_sources.py --centred`` wrote it from the
grade's routed DEF into
``signoff/fanon_rast_1200.bumps.toml``. Like the 1.06 GHz array, it is an
assumption of the slice that the chip must meet. The bump pitch analysis of the
grade kept the 2.5% share at 50 um only (65 um: VDD 2.21%, VSS 2.53%; 100 um:
4.92% and 4.80%), run on the first release build of the grade, and again on
the release 1.6.1 build (65 um: 2.19% and 2.53%; 100 um: 4.91% and 4.80%), and
on the release 1.6.3 layout (65 um: 2.25% and 2.52%; 70 um: 3.78% and 3.76%;
100 um: 4.94% and 4.79%). It was not run on the release 1.6.2 layout.


12-lane derivative
==================

The 12-lane derivative is the slice with two rows of six lanes.
It gives up to 1.5 results a cycle for chips that need less than the full
slice, at 1.06 GHz and with the ports, registers and constraints of the
1.06 GHz design. It differs in ``ID`` and in one rule of the dispatcher, which
continues a window where the full slice starts a fresh one. Both come from the
same sources. The define ``FANON_L12=1`` selects the derivative, and the design
description of its level (``designs/fanon_rast_l12.json``) gives it to
synthesis and to every simulator run of sign-off, as for the 1,200 MHz grade.

Level and lanes
---------------

The level is ``fanon_rast_l12``, a top alone. Its module stays
``fanon_rast``, whose default ``LANES`` is 12 under the define and 16 without
it. No run overrides the parameter, so the testbench, synthesis and gate
simulation see the same lane count. The suffix ``_l12`` names the level, its
design description, build folder and hand-off files. Clocks (``clk`` 0.943 ns,
``hclk`` 2.5 ns), modes and port budgets are the 1.06 GHz design's, and so for
now is the functional constraint file, ``constraints/fanon_rast.func.sdc``.

The lanes are the released ``rast_lane`` of the 1.06 GHz design, hardened once
and used as they are, with L = 47. The derivative takes that build's abstract,
GDS and three Liberty views, so its closure is the top's alone.

Without the define, the 16-lane levels synthesize byte for byte as in their
release builds. We seeded a build folder from the release builds of both grades
and compared the new netlists with theirs:

=======================================  ======================  ==========
netlist                                  define                  ``cmp``
=======================================  ======================  ==========
``fanon_rast`` base layers (``synth``)   ``FANON_BASE=1``        identical
``fanon_rast`` revision                  none                    identical
``fanon_rast_1200``                      ``FANON_GRADE_1200=1``  identical
=======================================  ======================  ==========

Function and ID
---------------

Function and register map are those of the 1.06 GHz design, apart from ``ID``,
which reads 0x464C0100. The derivative is a part of its own with a new
base-layer layout, so its part code is 0x464C ("FL"), its base layer revision
0x01 and its metal revision 0x00. Later revisions follow the rule in
*Fanon-RAST interface*, section Registers. The 16-lane builds read 0x46520102
(1.06 GHz) and 0x46520300 (1,200 MHz grade), and software tells the parts apart
by ``ID``.

Dispatch
--------

Windows stay 8 cycles long, and cycle ``c < P`` of a window is the slot of
lane ``c``. With 8 lanes a row a window holds one group, so every triangle
starts a fresh window and nothing is lost. With six, a fresh window for every
triangle leaves the rest of a triangle's last window empty. On the locked
workload 7,408 jobs a row then fill 1,287 windows, 1.439 results a cycle before
any set-up bubble, against the goal of 0.975 x 12/8 = 1.4625.

With fewer than 8 lanes a row the dispatcher therefore continues the window:

* A triangle becomes ready when its set-up is done and, at a tile's first
  triangle, its buffer credit is held. If the window of the previous job is
  still running, the triangle's first job takes the first slot left in that
  window after it is ready and after the previous job. The job carries
  ``vin_lane`` = ``c`` and ``start`` = ``(0 - c) mod 8``, and the walk goes on
  through the following windows as in section tile_dispatch.
* Slots that pass while no triangle is ready stay empty.
* A window ends after its 8 cycles unless the walk of its last triangle goes
  on. The next triangle then starts a fresh window at lane 0, in the cycle
  after the window ends or in the cycle that it becomes ready, whichever is
  later. The first job after idle therefore keeps its cycle.
* The tile-end job, also the lone job of a triangle without groups, takes the
  next slot like any first job. A tile can therefore end mid-window, and the
  next tile's first jobs, in the other buffer, can share that window.

``tile_dispatch`` selects the continued start at elaboration when ``P < 8``.
At 8 lanes a row the released logic stands as it was.

Lane ``c`` still gets at most one slot a window, and a fresh window starts only
after the previous window's 8 cycles, so every lane takes at most one job in
any 8 cycles, lane 0 included.

Pixel spacing
-------------

We count slots along the windows that run. A triangle's jobs take consecutive
slots, pixel ``p`` of walk group ``k`` in its slot ``8k + p``, and the next
triangle's first job comes after the previous triangle's last. Two jobs for
the same pixel of one buffer therefore come from two triangles of one tile,
and pixel ``p`` of the later one is at least 8 slots after pixel ``p`` of the
earlier one's last group. Eight slots at six a window are one window and two
slots, which take 10 cycles, or 12 when the two slots pass the empty cycles of
one more window. The blender needs 6 (section blend_unit). The tile-end job
and the next tile's first job can come one slot apart, but they name different
buffers.

Tag reuse
---------

The argument of section tile_dispatch counts a whole window a triangle. With
continued windows a triangle without groups takes one slot, so we count
set-up instead, with the RTL's numbers. Set-up of the next triangle starts in
the cycle after the staged one issues. A triangle with groups issues at least
16 cycles after its set-up starts (15 divider steps and the staging
register), and one without groups, whose set-up ends with the box, at least 2
cycles after. Starts are therefore at least 17 and 3 cycles apart. A triangle
without groups issues only as a tile end.

Take the triangle that holds a tag, and the 16th after it, which takes the tag
again. The first triangle after the holder starts after the holder's last job.

* With at most two triangles without groups among the 15 after that one, the
  16th starts at least 1 + 13 x 17 + 2 x 3 = 228 cycles after the holder's
  last job.
* With three or more, they end as many tiles, and the tile after the second
  of them needs the buffer of the first. Its credit returns only when the first
  tile-end job has passed a lane (47 cycles) and its tile has been resolved
  (128 beats), more than 175 cycles after that job.

A tag is therefore written again at least 176 cycles after the last job of its
previous triangle, plus 4 cycles to the color table, and every read comes
within 121 cycles of its job (the assertion of section tile_dispatch). In the
dispatch testbench, the densest run of tags (15 one-group triangles and two
tile ends without groups, repeated) reused a tag 242 cycles after the previous
triangle's last job.

Schedule and cycle counts
-------------------------

The derivative adds no top stage, and set-up stays at 19 cycles. Every cycle
count of *Fanon-RAST interface* holds at 12 lanes, with one exception. A tile
that waits for its buffer credit issues its first job 1 to 3 cycles after the
credit returns, where the 16-lane design takes 1, because a credit that comes
back while a window still runs waits for that window's next slot. We ran the
released top testbench at 12 lanes (``DUT_LANES=12``, the parameter override
of ``make lanes``, so its ``ID`` checks read the 16-lane value) and the
dispatch testbench (``tests/dispatch``, ``make dispatch-check``) on the
derivative under its define.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - measure
     - 12 lanes
     - run
   * - first job after the second beat, dispatcher idle
     - 19 cycles, lane 0
     - dispatch testbench, every idle start (also at 16 lanes)
   * - buffer take (clear color latched), from the second beat of a first
       triangle with groups
     - 22nd ``clk`` edge
     - top testbench ``clearcolor``
   * - credit back, idle read, from the last ``res_tlast`` (E)
     - E+4, from E+6
     - top testbench ``registers,idle``
   * - reset windows (*Fanon-RAST interface*, section Resets)
     - unchanged
     - top testbench ``reset_compute``, ``reset_fabric``, ``reset_min``
   * - tile waiting for a credit, first job after the return
     - 1 to 3 cycles
     - dispatch testbench: 1, 2 and 3 cycles met 25, 3 and 2 times; 1 in 30
       of 30 at 16 lanes
   * - closest jobs of one pixel
     - 8 slots, 10 cycles
     - dispatch testbench
   * - closest reuse of a tag
     - 242 cycles
     - dispatch testbench

The other runs of the top testbench at 12 lanes passed too (``hazard``,
``zerocov``, ``emptylast``, ``onegroup``, ``random``, ``malformed``), and
``make lanes`` passed its 8 runs at 12 and 14 lanes. The ``workload`` run
measured 1.487 results a cycle and failed, because its floor is the 16-lane
1.95. The top testbench does not yet take its lane count, floor and ``ID``
from the define.

Throughput
----------

The model's dispatcher has the continued window and the set-up timing above,
so it gives each job's slot and cycle as the RTL does. The dispatch testbench
streams the locked workload into the derivative at the full rate of the
triangle port, prints every job, and ``tests/dispatch/compare.py`` replays the
triangles, their arrival and the credit returns through the model. All 7,408
jobs a row matched in cycle, lane, ``start``, group, tag, buffer and
``tile_end``, and the 896 resolve beats matched the locked vectors.

=========================================================  ======================
locked workload at 12 lanes                                results a cycle
=========================================================  ======================
fresh windows, 1,287 windows of 8 cycles (model)           1.439
fresh windows, with set-up (model)                         1.437
continued windows, without set-up bubbles (model)          1.500
continued windows, with set-up (model)                     1.488
RTL, first job to last (dispatch testbench)                1.488 (14,816 results
                                                           over 9,959 cycles)
RTL, top testbench ``workload`` at 12 lanes                1.487
=========================================================  ======================

The model figures come from ``make model``. The goal is 1.4625. Set-up
bubbles cost about 0.012, because a one-group triangle fills its 8 slots in 10
or 12 cycles and set-up takes 17, while two groups hide it.

Synthesis
---------

The derivative's top was synthesized as the revision netlist is, against the
released lane's slow Liberty view, with the define added, into
``build/fanon_rast_l12/synth``. The 16-lane revision netlist is the same
synthesis without the define. Cells count the lanes and SRAMs as one each, and
area counts their Liberty area (lane 4,606.988 um\ :sup:`2`, SRAM
229.324 um\ :sup:`2`).

============================  =====================  =====================
synthesis at SS               16-lane revision       12-lane derivative
============================  =====================  =====================
cells                         29,108                 29,251
lanes, SRAMs                  16, 8                  12, 8
standard cells                29,084                 29,231
registers                     6,198                  6,194
area                          79,910.0 um\ :sup:`2`  61,488.8 um\ :sup:`2`
standard-cell area            4,363.6 um\ :sup:`2`   4,370.4 um\ :sup:`2`
============================  =====================  =====================

The top's own logic differs by 147 cells (0.5%) and 6.8 um\ :sup:`2` (0.2%),
which is within the spread of synthesis. Four lane reset registers go.

Not yet done
------------

The derivative has no floorplan, clock tree, scan stitching, power grid or
layout yet, and no sign-off configuration or run. Its outline, clock tree,
scan chains, bump array and IR figures will come from its own builds.


Verification
============

The model is the reference for both levels. Its self-test checks the
arithmetic and the coverage error bound (section Function). The testbenches
compare the RTL with cases generated from the model. Each run is named by its
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - testbench
     - runs
   * - lane
     - ``vectors``, ``latency``, ``stream``, ``reset``, ``random`` (seeds 1
       and 2)
   * - top
     - ``workload``, ``hazard``, ``zerocov``, ``clearcolor``, ``emptylast``,
       ``onegroup``, ``random``, ``reset_compute``, ``reset_fabric``,
       ``reset_min``, ``malformed``, ``registers``
   * - top at ``LANES`` 12 and 14
     - ``lanes12`` or ``lanes14``, ``hazard``, ``emptylast``, ``random``
   * - dispatch, at 12 lanes under the derivative's define and at 16
     - ``rules``, and at 12 lanes ``workload`` (``make dispatch-check``)

The dispatch testbench checks every job on row 0's bus against the window
rules of section 12-lane derivative: one job a lane in 8 cycles, 8 slots
between two jobs of one pixel, the first slot after a triangle is ready, and
the credit wait. ``tests/dispatch/compare.py`` then compares its job trace
with the model's dispatcher, and the ``workload`` run compares the resolve
stream with the locked vectors. A copy of the dispatcher whose continued start
takes lane 0 makes it fail (``make dispatch-check-fails``).

The top's ``hazard`` run sends chains of triangles over the same pixels at the
closest spacing that the dispatcher allows. The assertion in ``blend_unit`` on
the 6-cycle rule (section blend_unit) is checked in every top run. The blender
has no forwarding compare, so the testbench has none to reach.

The lane testbench gives these results:

.. list-table::
   :header-rows: 1

   * - measure
     - result
   * - mutants caught
     - 29 of 30
   * - control mutants caught
     - 19 of 20
   * - line coverage
     - 100%
   * - branch coverage
     - 98.0%

The two branches not reached are the saturation of a clip stage's vertex count
and the clamp of a coverage above 4096.

The surviving mutant holds the right clip's output bank select at 1 (two
draws of one fault). It is equivalent under the 8-cycle job spacing. The right
clip emits at most 5 vertices, so the bottom clip's last read of a job's output
comes in the cycle before the next job's first write to the same bank.

Lane sign-off
-------------

The routed lane passes the full sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - checks passed
     - 27
     - every applicable check
   * - setup slack
     - +16.8 ps
     - 0
   * - hold slack
     - +5.1 ps
     - 0
   * - clock insertion, SS
     - 164 ps
     - 350 ps
   * - clock skew, SS
     - 13 ps
     - 80 ps
   * - static IR drop
     - 0.44%
     - 0.5%

Scan shift simulation
---------------------

The scan check traces every chain of the routed netlists of both levels from
``scan_out`` back to ``scan_in``, counting flops and inversions. It then
shifts a random pattern of the chain's length plus 64 bits through each chain
at 5 ns in the simulator and compares what comes out, allowing for the chain's
inversions. A chain cut in its middle makes the check fail.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
     - result
   * - lane chains 0 and 1
     - 3,119 and 3,118
     - ``clk``
     - pattern intact
   * - top chains 0 to 7
     - 13,240 to 13,245 (four lane chains each, and 768 or 769 top flops)
     - ``clk``; chain 7 ends in 186 ``hclk`` flops
     - pattern intact

The longest chain, and so the shift cycles of a pattern, went from 24,952 in
release 1.3 to 13,245 (mean 13,242.4), in the release 1.4 run.

Four-state reset simulation
---------------------------

The reset check runs the top RTL from an unknown state through both resets at
their minimum lengths (section Resets) and then watches the outputs for 400
cycles. Every control output (``tri_tready``, ``res_tvalid``, ``res_tlast``,
``ahb_hreadyout``, ``ahb_hresp``) stays known, and so does ``res_tdata``
whenever ``res_tvalid`` is 1. The check found ``res_tlast`` unknown until the
first tile, which the reset of the resolve beat counter fixed (section
resolve_unit). With the reset of the result queue's valid bits removed, the
check fails.
