======================
Fanon-RAST interface
======================

The slice has two stream ports on ``clk`` and one register port on ``hclk``.
Set-up triangles come in on a 256-bit AXI4-Stream slave, two beats each.
Finished 16x16 tiles go out on a 128-bit AXI4-Stream master, two RGBA16 pixels
a beat. Configuration and status use a 32-bit AHB-Lite slave. Inside, the
hardened lane ``rast_lane`` has two forwarded buses, one for jobs and one for
results. Everything seen at these ports is specified here. The arithmetic and
timing behind it are in *Fanon-RAST plan*.

Bit fields are given as ``[msb:lsb]``. Signed fields are two's complement.
"Reserved" fields are sent as 0 and ignored on receipt.


Top ports
=========

``fanon_rast`` has the parameter ``LANES`` (12, 14 or 16). Its default is 16,
and 12 in the 12-lane derivative, which is built with the define
``FANON_L12=1``. The ports do not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 10 48

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - north
     - compute clock, 0.943 ns
   * - ``rst_n``
     - in
     - async
     - north
     - compute reset, active low
   * - ``hclk``
     - in
     -
     - north
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - ``hclk``
     - north
     - fabric reset, active low, deasserted on an ``hclk`` edge
   * - ``tri_tvalid``
     - in
     - ``clk``
     - west
     - triangle beat valid
   * - ``tri_tready``
     - out
     - ``clk``
     - west
     - triangle beat accepted
   * - ``tri_tdata[255:0]``
     - in
     - ``clk``
     - west
     - triangle beat
   * - ``tri_tlast``
     - in
     - ``clk``
     - west
     - last triangle of a tile
   * - ``res_tvalid``
     - out
     - ``clk``
     - east
     - resolve beat valid
   * - ``res_tready``
     - in
     - ``clk``
     - east
     - resolve beat accepted
   * - ``res_tdata[127:0]``
     - out
     - ``clk``
     - east
     - two pixels
   * - ``res_tlast``
     - out
     - ``clk``
     - east
     - last beat of a tile
   * - ``ahb_hsel``
     - in
     - ``hclk``
     - north
     - slave select
   * - ``ahb_haddr[31:0]``
     - in
     - ``hclk``
     - north
     - address, decoded on ``[4:2]``
   * - ``ahb_htrans[1:0]``
     - in
     - ``hclk``
     - north
     - transfer type
   * - ``ahb_hwrite``
     - in
     - ``hclk``
     - north
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - ``hclk``
     - north
     - transfer size
   * - ``ahb_hwdata[31:0]``
     - in
     - ``hclk``
     - north
     - write data
   * - ``ahb_hready``
     - in
     - ``hclk``
     - north
     - previous transfer done
   * - ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - north
     - read data
   * - ``ahb_hreadyout``
     - out
     - ``hclk``
     - north
     - always 1 (no wait states)
   * - ``ahb_hresp``
     - out
     - ``hclk``
     - north
     - always 0 (OKAY)
   * - ``scan_en``
     - in
     -
     - south
     - scan shift enable, also the clock-gate test enable
   * - ``test_mode``
     - in
     -
     - south
     - bypasses the reset synchronizer
   * - ``scan_in[7:0]``
     - in
     -
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - south
     - scan chain outputs

The scan chains behind ``scan_in`` and ``scan_out`` are listed in
*Fanon-RAST plan*, section Modes, scan and test. In RTL the top's own chain
outputs are tied to 0, because chains are stitched after placement.


Lane ports
==========

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - south
     - compute clock
   * - ``rst_n``
     - in
     - south
     - synchronous reset, active low, from the top's reset pipeline
   * - ``strap_row``
     - in
     - south
     - row, tied at the top, sampled on each ``clk`` edge with ``rst_n`` low
   * - ``strap_col[2:0]``
     - in
     - south
     - lane number in the row, west to east from 0, tied at the top, sampled
       like ``strap_row``
   * - ``scan_en``
     - in
     - south
     - scan shift enable
   * - ``scan_in[1:0]``
     - in
     - south
     - chain inputs
   * - ``scan_out[1:0]``
     - out
     - south
     - chain outputs, tied to 0 in RTL
   * - ``vin_valid``, ``vin_lane[2:0]``, ``vin_data[366:0]``
     - in
     - west
     - job bus from the west neighbor or the dispatcher
   * - ``vout_valid``, ``vout_lane[2:0]``, ``vout_data[366:0]``
     - out
     - east
     - job bus to the east neighbor
   * - ``rin_valid``, ``rin_data[26:0]``
     - in
     - west
     - result bus from the west neighbor (0 at the first lane)
   * - ``rout_valid``, ``rout_data[26:0]``
     - out
     - east
     - result bus to the east neighbor or the blender

Each west bus pin has an east twin at the same position and layer.

The lane loads ``strap_row`` and ``strap_col`` into registers on every ``clk``
edge with ``rst_n`` low, and holds them otherwise. The straps must therefore be
stable for at least one such edge before ``rst_n`` rises, and may change only
while ``rst_n`` is low. Job capture and the pixel set-up read the registers, so
every lane has the same timing whatever its tie-offs.


Triangle stream
===============

A triangle is exactly two beats, beat 0 then beat 1, told apart by the
first-beat mark in bit 255. Coordinates are signed 14.8 pixel units (22 bits,
8 fraction bits). Pixel ``(px, py)`` covers the square ``[px, px+1] x
[py, py+1]``. Either winding is accepted.

.. list-table:: Beat 0
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[21:0]``
     - v0.x
   * - ``[43:22]``
     - v0.y
   * - ``[65:44]``
     - v1.x
   * - ``[87:66]``
     - v1.y
   * - ``[109:88]``
     - v2.x
   * - ``[131:110]``
     - v2.y
   * - ``[139:132]``
     - color R, premultiplied RGBA8
   * - ``[147:140]``
     - color G
   * - ``[155:148]``
     - color B
   * - ``[163:156]``
     - color A
   * - ``[172:164]``
     - ``tile_x``, unsigned, tile origin x = 16 x ``tile_x``
   * - ``[181:173]``
     - ``tile_y``, unsigned, tile origin y = 16 x ``tile_y``
   * - ``[254:182]``
     - reserved
   * - ``[255]``
     - first-beat mark, 1

Edge ``e`` (0, 1, 2) runs from vertex ``e`` to vertex ``(e+1) mod 3``. Slopes
are signed 8.16 (24 bits, 16 fraction bits) and saturated by the setup unit.

.. list-table:: Beat 1
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[23:0]``
     - edge 0 dy/dx
   * - ``[47:24]``
     - edge 0 dx/dy
   * - ``[71:48]``
     - edge 1 dy/dx
   * - ``[95:72]``
     - edge 1 dx/dy
   * - ``[119:96]``
     - edge 2 dy/dx
   * - ``[143:120]``
     - edge 2 dx/dy
   * - ``[254:144]``
     - reserved
   * - ``[255]``
     - first-beat mark, 0

``tri_tlast`` is 1 only on beat 1 of the last triangle of a tile. A tile is the
run of triangles up to and including the one with ``tri_tlast``. Each triangle
is walked in the tile named by its own ``tile_x`` and ``tile_y``, and the
triangles of one tile should carry the same coordinates. Tiles are resolved in
the order they arrive, and the resolve stream carries no coordinates.

Ingress keeps one of two states and handles beats as follows. Every error case
sets the sticky stream error (``STATUS`` bit 0).

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - state
     - beat
     - action
   * - expect first
     - mark 1, ``tri_tlast`` 0
     - held as beat 0, next state expect second
   * - expect first
     - mark 0
     - dropped, error
   * - expect second
     - mark 0
     - completes the triangle, next state expect first
   * - expect second
     - mark 1, ``tri_tlast`` 0
     - held beat 0 dropped, error, the new beat is held as beat 0
   * - either
     - mark 1, ``tri_tlast`` 1
     - the beat and any held beat 0 dropped, error, next state expect first

After a compute reset the state is expect first. ``tri_tready`` is forced to 0
by ``rst_n`` as given in section Resets, and after either reset it stays 0
until the compute side has received the register values (see Clear-color
handshake).


Job bus
=======

The dispatcher drives the job bus of each row at its west end, and every lane
forwards it east through one register. ``vout_*`` is ``vin_*`` delayed by
exactly one cycle, for every beat whether the lane took it or not. A lane takes
the job when ``vin_valid`` is 1 and ``vin_lane`` equals ``strap_col``. Between
resets, lane ``c`` of a row receives a job at most once in any 8 cycles. A
reset of any length ends every job in the lane, and a job cut off this way
never produces a result. The first job after a reset can therefore follow the
last job before it by fewer than 8 cycles.

A cycle in which ``rst_n`` is low clears ``vout_valid`` and ``rout_valid`` for
the next cycle, whatever ``vin_valid`` and ``rin_valid`` were. A job offered in
that cycle, to this lane or another, is neither taken nor passed on, and a
result passing through is dropped. ``vout_lane``, ``vout_data`` and
``rout_data`` still follow their inputs. At the top all lanes get the same
reset in the same cycle, so the jobs and results of a row are dropped
together.

The width is 6 x 22 (vertices) + 6 x 34 (slopes) + 9 + 9 + 4 + 3 + 4 + 1 + 1 =
367 bits.

.. list-table:: ``vin_data``
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - ``[131:0]``
     - v0.x, v0.y, v1.x, v1.y, v2.x, v2.y, 22 bits each, in the order and format
       of beat 0
   * - ``[132+68e +: 34]``
     - edge ``e`` job dy/dx, signed 17.16 (``e`` = 0, 1, 2)
   * - ``[166+68e +: 34]``
     - edge ``e`` job dx/dy, signed 17.16
   * - ``[344:336]``
     - ``tile_x``
   * - ``[353:345]``
     - ``tile_y``
   * - ``[357:354]``
     - group ``{gy[1:0], gx[1:0]}``
   * - ``[360:358]``
     - ``start``
   * - ``[364:361]``
     - tag
   * - ``[365]``
     - buffer
   * - ``[366]``
     - ``tile_end``

For each edge, one of the two job slopes is the delivered slope, sign-extended,
and the other is its reciprocal. The rule and the walk are given in
*Fanon-RAST plan*, section tile_dispatch.


Result bus
==========

The result bus of each row starts at the west end with ``rin_valid`` 0 and ends
at the row's blender. ``rout_*`` is one register. It takes the lane's own result
in the cycle the result is ready and ``rin_*`` in every other cycle. A lane's
own result and a valid ``rin`` never meet in one cycle, and the lane asserts
this. The assertion judges only after the lane's first reset has ended,
because until then the flops hold whatever they started with (as in gate
simulation from random or all-ones states). If the two do meet, ``rout_*``
carries the lane's own result and the passing one is lost. The width is 13 +
8 + 4 + 1 + 1 = 27 bits.

.. list-table:: ``rin_data``
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - ``[12:0]``
     - coverage, unsigned 1.12 (0 to 4096)
   * - ``[20:13]``
     - pixel address in the tile, ``{y[3:0], x[3:0]}``
   * - ``[24:21]``
     - tag
   * - ``[25]``
     - buffer
   * - ``[26]``
     - ``tile_end``

The time from a job to its result on the row's east ``rout_*`` is given in
*Fanon-RAST plan*, section Schedule and latency.


Resolve stream
==============

A resolved tile is 128 beats. Beat ``b`` carries the pixels ``(x, y)`` and
``(x+1, y)`` of the tile with ``y = b >> 3`` and ``x = 2 * (b & 7)``, so beats
run in raster order. ``res_tlast`` is 1 on beat 127 only. Beats follow the
AXI4-Stream rules, so data is held while ``res_tvalid`` is 1 and ``res_tready``
is 0.

.. list-table:: ``res_tdata``
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - ``[63:0]``
     - pixel ``(x, y)``
   * - ``[127:64]``
     - pixel ``(x+1, y)``

Each pixel is premultiplied RGBA16, the same layout as an accumulation SRAM
word:

.. list-table:: pixel word
   :header-rows: 1
   :widths: 24 76

   * - bits
     - channel
   * - ``[15:0]``
     - R
   * - ``[31:16]``
     - G
   * - ``[47:32]``
     - B
   * - ``[63:48]``
     - A

A pixel that no blend wrote in the tile gives the tile's latched clear color.
``res_tvalid`` is forced to 0 by ``rst_n`` as given in section Resets.
``res_tlast`` is known from reset on, also while ``res_tvalid`` is 0.

The last beat of a tile is held under back-pressure like every other beat,
with ``res_tlast`` at 1. The tile is counted in ``TILES``, and its buffer's
credit returns to the dispatcher, only when that beat is accepted. A tile that
needs the buffer therefore waits at its first job for as long as the last beat
waits, and the ingress fills behind it (see Where requests meet). Beats of the
next tile that are ready queue behind the held beat, and its first beat can
follow in the next cycle. When the last beat is accepted as it is offered, the
stream can be idle for one cycle before the next tile's first beat.


Registers
=========

The AHB-Lite slave has zero wait states. ``ahb_hreadyout`` is always 1 and
``ahb_hresp`` always 0 (OKAY). A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1. The address is decoded on
``ahb_haddr[4:2]`` and all other address bits are ignored. Writes use the byte
lanes given by ``ahb_hsize`` and ``ahb_haddr[1:0]``, and reads return the whole
word. Reads of undefined addresses return 0, and writes to them or to
read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x46520102, 1,200 MHz grade 0x46520300, 12-lane derivative
       0x464C0100
     - identification: ``[31:16]`` part code, 0x4652 ("FR") or in the 12-lane
       derivative 0x464C ("FL"), ``[15:8]`` base layer revision, ``[7:0]``
       metal revision (see below)
   * - 0x04
     - ``CLEAR_RG``
     - RW
     - 0
     - ``[15:0]`` clear R16, ``[31:16]`` clear G16, staging only
   * - 0x08
     - ``CLEAR_BA``
     - RW
     - 0
     - ``[15:0]`` clear B16, ``[31:16]`` clear A16. A write of any size
       commits all four channels, R and G from ``CLEAR_RG``.
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x8
     - see below (bit 3 reads 1 once the synchronizer holds the ``clk``
       side's value, section Idle)
   * - 0x10
     - ``TILES``
     - RO
     - 0
     - ``[15:0]`` resolved tile count, wraps at 65536

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 90

   * - bit
     - meaning
   * - 0
     - stream error. Set by any ingress error when the beat reaches the
       pairing logic, which can wait while the triangle queue is full, and
       held until ``rst_n``.
   * - 1
     - the compute domain is in reset
   * - 2
     - commit pending. 1 while a commit waits or a transfer is in progress,
       and 0 once the compute side has taken the last committed value and its
       acknowledge has been seen on ``hclk``. It also reads 1 during a
       transfer that the ``clk`` side asked for, and while a commit waits
       for the compute side to leave reset.
   * - 3
     - idle. 1 while the slice holds no work (section Idle).

The clear color is premultiplied RGBA16 and goes to the output unchanged for
unwritten pixels. Its reset value 0 is transparent black. ``TILES`` counts
tiles whose last beat was accepted on the resolve stream. It and bits 0 and 1
of ``STATUS`` are read through synchronizers, so they lag the compute domain
by up to three ``hclk`` cycles. ``TILES`` reads 0 while ``STATUS`` bit 1 reads
1. A ``TILES`` read around an ``rst_n`` assertion therefore returns the count
before the reset or 0, and a last beat that ``rst_n`` kept from the port is not
counted.

``ID`` names the part, its base layers and its metal layers. A new layout of
the base layers raises ``[15:8]`` and sets ``[7:0]`` to 0; a change made in the
metal and via layers alone raises ``[7:0]``. Release 1.4.2 read 0x46520100,
its first metal revision (release 1.5) 0x46520101 and its second (release
1.6.2) reads 0x46520102. The 1,200 MHz grade, laid out anew in release 1.6.2
(0x46520200) and again in release 1.6.3, reads 0x46520300. The 12-lane
derivative is a part of its own with part code 0x464C. Its first base-layer
layout reads 0x464C0100, and its revisions follow the same rule.

Idle
----

``STATUS`` bit 3 tells software that the slice has drained. The slice holds
work while any of these holds:

* ingress holds a beat: one taken into the skid or main register, a first
  beat waiting for its second, or a triangle in the two-entry queue;
* a tile is open: from its first accepted triangle until the triangle with
  ``tri_tlast`` is accepted whole, even if every triangle before it was
  dropped for having no groups;
* a tile holds one of the two accumulation buffers: from the dispatch of its
  first triangle, through its jobs in the dispatcher and the lanes, its blends
  and scoreboard entries and its wait for and pass through resolve, until the
  buffer's credit is back at the dispatcher, four ``clk`` cycles after its
  ``res_tlast`` beat is accepted.

Every triangle, job, blend and resolve belongs to a tile, so the slice holds no
work exactly when none of the three holds. The ``clk`` side registers the
condition on every edge, through two registers in series, and the register
slave reads it through a two-flop synchronizer, the fifth crossing listed in *Fanon-RAST plan*, section
Crossings. Cycles below count rising edges; a read's data phase is the
``hclk`` cycle after its address phase.

* Going to 1. Let the ``res_tlast`` beat of the last tile be accepted at
  ``clk`` edge E, with no triangle beat accepted after it and none held. The
  credit is back at edge E+4 and the second register reads idle from edge
  E+6. Every read whose data phase starts at the third ``hclk`` edge after
  E+6 or later returns bit 3 at 1: at most 6 ``clk`` plus 3 ``hclk`` cycles
  (13.2 ns) after the beat. A beat still in the synchronizer when the read
  starts may read either value.
* Never 1 with work held. Let a triangle beat be accepted at ``clk`` edge A.
  From edge A+2 the second ``clk`` register reads busy, and it stays busy
  while that beat, its triangle or its tile is held. A read whose data phase
  starts at the third ``hclk`` edge after A+2 or later, while that work is
  held, returns bit 3 at 0. Only work accepted in the last 2 ``clk`` plus 3
  ``hclk`` cycles (9.4 ns) before the data phase can be missed.
* The synchronizer lags the ``clk`` side by two to three ``hclk`` edges, as
  for bits 0 and 1.

Resets, errors and commits:

* ``rst_n``: the compute domain drops all work, so the second register reads
  idle from the third ``clk`` edge after the synchronized reset takes effect,
  at most 5 ``clk`` edges after ``rst_n`` falls, and stays idle while ``rst_n``
  is low. Bit 3 reads 1 from the third ``hclk`` edge after that. Bit 1 passes
  one ``clk`` register where bit 3 passes two, so it sets about two ``clk``
  edges earlier. After release bit 3 reads 1 until a beat is accepted.
* ``hresetn``: the synchronizer is not reset, so bit 3 goes on following the
  ``clk`` side with the same lag. No read is served while ``hresetn`` is low;
  the first reads after it see the ``clk`` side as above. Work in flight
  keeps bit 3 at 0 through an ``hresetn`` of the fabric alone, and
  ``tri_tready`` held at 0 until the new clear color arrives is no work.
* After both resets from an unknown state bit 3 is known by the third
  ``hclk`` edge after the second ``clk`` register reads idle, within the minimum
  reset lengths (section Resets).
* A stream error: a malformed beat is work while it is in the skid or main
  register and is dropped from there; the error sets bit 0 and changes
  nothing else in bit 3.
* A clear-color commit is no work: bit 2 shows it, and bit 3 is unchanged by
  it.


Clear-color handshake
=====================

The committed clear color (64 bits) crosses from ``hclk`` to ``clk`` by a
four-phase handshake of levels. ``req`` is driven on ``hclk`` and ``ack`` on
``clk``, and each is read on the other side through a two-flop synchronizer.

#. The ``hclk`` side raises ``req`` only while its synchronized ``ack`` is
   low. It loads the data at that moment and holds it stable while ``req`` is
   high.
#. The ``clk`` side captures the data when it sees ``req`` high with ``ack``
   low, and raises ``ack``. It does not capture while it sees ``hresetn``
   asserted, because a ``req`` raised before that reset may still be in its
   synchronizer.
#. The ``hclk`` side drops ``req`` when it sees ``ack`` high.
#. The ``clk`` side drops ``ack`` when it sees ``req`` low.

The ``hclk`` side starts a transfer on a commit, and whenever the ``clk`` side
asks for one. The ``clk`` side asks with a level that it raises after
``rst_n`` is released and after it has seen ``hresetn`` asserted, and that it
holds until it has captured data. ``tri_tready`` stays 0 until the ``clk`` side
holds a value captured since its last reset and since the last ``hresetn`` it
saw. Until then it keeps the value it captured last.

A commit made while a transfer is in progress waits for that transfer to end
and is then sent with the values current at its start. Several commits during
one transfer therefore reach the ``clk`` side as one, carrying the latest
values.


Resets
======

Either reset can be asserted alone, in the middle of traffic. The minimum
length of each is given and derived in *Fanon-RAST plan*, section Resets.

``rst_n`` forces ``tri_tready`` and ``res_tvalid`` to 0 asynchronously, within
two ``clk`` periods of its falling edge, and holds them at 0 while it is low. A
triangle beat taken in those two cycles is dropped with the rest of the compute
domain's state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - outcome
   * - ``rst_n`` alone
     - Triangles, jobs, results and tiles in flight are dropped. A resolve in
       progress stops with ``res_tvalid`` 0 within the two cycles given above,
       and its partial tile never gets ``res_tlast``. Both buffer credits
       return, the next tile uses buffer 0, tags restart at 0 and ingress
       expects a first beat. The stream error and ``TILES`` are cleared. The
       ``hclk`` registers are kept, and the committed clear color crosses
       again after release. A commit made while ``rst_n`` is low waits, with
       ``STATUS`` bit 2 at 1, and crosses after release. ``tri_tready`` can
       return with the values of a transfer under way at the reset before a
       later commit has crossed, so a tile gets the last commit for certain
       once ``STATUS`` bit 2 has read 0.
   * - ``hresetn`` alone
     - The registers return to their reset values, so the committed clear
       color becomes 0. The ``clk`` side asks for the new values and holds
       ``tri_tready`` at 0 until they arrive. ``tri_tready`` is 0 from the
       sixth ``clk`` edge after ``hresetn`` falls (the fifth when the
       synchronizer resolves at once), and beats accepted before then are
       used as usual. Tiles in flight continue with the clear colors
       they latched, also with beats accepted after the new values arrive,
       and a tile whose buffer is taken before the new values arrive latches
       the value captured before.
   * - both
     - Each domain behaves as above. The ``clk`` side captures the reset
       values once both resets have been released.

An access in the first ``hclk`` cycle after ``hresetn`` is served, and a beat
offered in the first cycle that ``tri_tready`` is 1 is accepted.

Transfers on the three ports meet the resets as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - transfer
     - outcome
   * - triangle beat offered while ``rst_n`` falls or is low
     - Not accepted. The master can keep it offered through the reset, and it
       is accepted as a new beat in the first cycle that ``tri_tready`` is 1.
   * - triangle whose first beat was accepted before ``rst_n``
     - Lost. Its second beat, offered after release, meets an ingress that
       expects a first beat, so it is dropped and sets the stream error.
   * - resolve beat while ``rst_n`` falls
     - ``res_tvalid`` goes to 0 without a handshake, as given above, and the
       tile is not continued after release.
   * - AHB transfer while ``rst_n`` is low
     - Served normally.
   * - AHB transfer at an ``hclk`` edge with ``hresetn`` low
     - A transfer whose address phase is sampled at such an edge is ignored,
       also when its data phase comes after the release. A write whose data
       phase ends at such an edge is lost. Read data of these transfers is not
       defined. The master must drive IDLE during the reset, as AHB-Lite
       requires.
   * - triangle or resolve beat while ``hresetn`` is low
     - The compute side runs on. ``tri_tready`` behaves as given in the table
       above, and the resolve stream is not affected.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - one pixel in consecutive triangles
     - The blends are applied one after the other in arrival order, which is
       triangle order, and each reads the value stored by the one before. The
       two rows own disjoint pixels, so order is only defined within a row.
       The spacing that makes this hold is given in *Fanon-RAST plan*, section
       blend_unit.
   * - one pixel in two tiles in flight, also of the same tile coordinates
     - Independent. The tiles use different buffers, so every pixel of the
       second tile starts from its own clear color while the first tile is
       still blended or resolved.
   * - a read and a write of one SRAM word in one cycle
     - Cannot happen for one pixel, because a pixel's results arrive at least
       8 cycles apart and its read comes 5 cycles before its write. A read and
       a write of different words of one bank in one cycle are both served by
       the SRAM's separate read and write ports.
   * - the two blenders on one accumulation bank
     - Cannot happen. Row ``r`` owns the pixels with ``y[1] = r``, which map
       to banks ``{y[1], x[0]}`` of a buffer, so each blender reads and
       writes only its own two banks. Assertions in ``accum_buffer`` check
       this in every cycle.
   * - blends and resolve
     - They never use one buffer at the same time, because a buffer's credit is
       held from its tile's first job until its last resolve beat is accepted.
   * - a tag reused while results of its earlier triangle are in flight
     - Cannot happen, as derived in *Fanon-RAST plan*, section tile_dispatch,
       so a color-table write never meets a read of the same tag. An
       assertion in the top checks it.
   * - a credit return in the cycle of a tile end or a tile start
     - Both take effect. A returned credit can be taken from the next cycle,
       so a tile that waits for it issues its first job one cycle after the
       return. In the 12-lane derivative the first job may also wait for its
       lane's slot, as *Fanon-RAST plan*, section 12-lane derivative, gives.
   * - back-pressure on the last beat of a tile
     - The beat and ``res_tlast`` are held, and ``TILES`` and the buffer's
       credit wait for its acceptance, as given in section Resolve stream.
   * - a clear-color commit while tiles are in flight
     - A tile latches the clear color that the ``clk`` side holds when its
       buffer is taken, 3 cycles after its first job issues, and keeps it.
       With the dispatcher idle and a credit free, the take is at the 22nd
       ``clk`` edge after the one that accepted the second beat of the tile's
       first triangle that issues, or at the 8th when that triangle has no
       groups and issues the tile-end job alone. A commit captured at an earlier edge applies to the
       tile, and one captured at that edge or later applies to the next
       tile. A tile gets a new color for certain when ``STATUS`` bit 2 has
       read 0 before its first beat is offered.
   * - ``CLEAR_RG`` written without a following ``CLEAR_BA`` write
     - No effect on rendering until the next ``CLEAR_BA`` write.
   * - a read directly after a write to the same register
     - The read returns the written value.
   * - an AHB access while the compute domain is in reset
     - Served normally. A committed value crosses after ``rst_n`` is released,
       and ``STATUS`` bit 2 reads 1 until it has.
   * - several commits while one transfer is in progress
     - They cross as one transfer with the values current at its start, as
       given in section Clear-color handshake.
   * - ``tri_tlast`` on a triangle with no group in its tile
     - One tile-end job with zero coverage is issued to each row, so the tile
       is always resolved. Its blend leaves its pixel unchanged.
   * - a triangle with no group in its tile and no ``tri_tlast``
     - Nothing is issued and no tag is used.
   * - triangles of one tile with different tile coordinates
     - Each is walked in its own tile and blended at its in-tile addresses into
       the buffer of the current tile.
   * - a new tile while both buffers are busy
     - The dispatcher waits at the tile's first job until a resolve ends. The
       ingress queue fills and ``tri_tready`` goes to 0. Lanes never stall.
