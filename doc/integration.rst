==============================
Fanon-RAST integration notes
==============================

Fanon-RAST is one slice of the coverage rasterizer and blend unit, and the GPU
holds four of them. Each slice is a hard block: the top ``fanon_rast`` with its
sixteen ``rast_lane`` macros in two abutted rows of eight and eight
``fakeregfile_64x64`` SRAMs, on ASAP7 for a 0.943 ns compute clock ``clk`` and a
2.5 ns fabric clock ``hclk``. The slice is delivered as GDS, LEF, netlists, SPEF
and constraints for both levels, plus the lane's Liberty views. Release 1.5 is
the first metal revision of release 1.4.2. It keeps the base layers and the
lane of release 1.4.2 and rewires spare cells of the top in the metal and via
layers. A 1,200 MHz grade of the same function has views of its own
(section 1,200 MHz grade). These notes give what those views do not show:
where the slice's clocks, resets and supplies enter, what the port budgets
mean for the chip's clock tree, how the slice is tested, which masks the metal
revision changes, where its spare cells stand, and what rests on the SRAM
model.

Section 1,200 MHz grade takes its figures from the release 1.6.3 run. Every
other measured figure comes from one run, the release 1.5 run: a clean
checkout of commit b1235d2 built with ``make signoff SIGNOFF_FLAGS=--record``,
``make handoff``, ``make pictures`` and ``make spare-check-fails
reset-check-fails`` from an empty build folder. The same build was then signed
off again at commit 1200402, which only adds frozen layers to the top's
sign-off configuration, with ``make signoff SIGNOFF_FLAGS=--record``. That
second sign-off rebuilt no stage. The delivered views are the ones that
``make handoff`` wrote in that build. Each figure names the check of that run
that gave it, in a column of its own or in parentheses, and the checks are
listed in section Sources of the figures. The bump pitch analysis in section
Supply and IR drop was not run again. Its figures are those of the release
1.4.2 run (commit 5f083b8), whose base layers and M8 and M9 grid the release
1.5 layout keeps unchanged, and it is an analysis, not a sign-off. The ports
and their behavior are specified in *Fanon-RAST interface*, and the budgets
are derived in *Fanon-RAST plan*, section Clocking.


Outline and layers
==================

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - item
     - value
     - source
   * - slice die
     - 972.0 x 156.6 um (152,215 um\ :sup:`2`)
     - top sign-off
   * - slice core
     - 967.68 x 152.28 um, 2.16 um margin all round
     - top sign-off
   * - lane die
     - 108.864 x 72.36 um (7,877 um\ :sup:`2`)
     - lane sign-off
   * - lane core
     - 105.408 x 70.2 um
     - lane sign-off
   * - west region (ingress, dispatcher)
     - 20.736 um wide
     - top floorplan
   * - lane rows
     - 2 x 8 lanes, 870.912 um long, row 0 mirrored about x, 7.56 um channel
     - top floorplan
   * - east region (blenders, SRAMs, resolve, registers)
     - 76.032 um wide, SRAMs in two columns of four
     - top floorplan
   * - placed cells
     - top 40,558, each lane 27,873, spare cells included
     - top sign-off, lane sign-off
   * - power, workload activity, TT
     - 288.4 mW, with each lane at the 13.58 mW of its own sign-off (estimate,
       see section SRAM model)
     - top sign-off

Note that the die is 5.184 um narrower than the 977.184 um derived in
*Fanon-RAST plan*, section Top outline. The east region is sized from the cell
area of the current netlist, 3,792.2 um\ :sup:`2` against the 4,202 um\ :sup:`2`
of the plan (top floorplan).

Pins
----

All signal pins stand on the die edge, the west and east ones on M4 and the north
and south ones on M5. The supply pins are the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 8 48

   * - ports
     - edge
     - layer
     - pins
     - position (routed top)
   * - ``tri_*``
     - west
     - M4
     - 259
     - y = 58.3 to 98.3 um, around the middle of the edge
   * - ``res_*``
     - east
     - M4
     - 131
     - y = 68.6 to 90.2 um
   * - ``ahb_*``, ``hresetn``
     - north
     - M5
     - 107
     - x = 852.1 to 962.0 um, over the register block
   * - ``clk``
     - north
     - M5
     - 1
     - x = 486.012 um, the middle of the edge
   * - ``rst_n``
     - north
     - M5
     - 1
     - x = 486.972 um, beside ``clk``
   * - ``hclk``
     - north
     - M5
     - 1
     - x = 942.012 um
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - south
     - M5
     - 18
     - x = 5.4 to 947.1 um, each scan port below the cell it feeds or is fed by
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 161 shapes each
     - straps 2 um wide, one pair every 6 um

Every scan input, ``scan_in[7]`` included, is a ``clk`` input in both modes.
``scan_out[0]`` to ``scan_out[6]`` are ``clk`` outputs and ``scan_out[7]`` is an
``hclk`` output, since chain 7 ends in the register block's flops (section
Test).

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signals
     - supply
   * - lane
     - M2 to M6, clock M4 to M6, nothing above M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - top
     - M2 to M7, clock M5 to M7, nothing above M7
     - M7 straps that land on the lanes' M6 pins, M8 and M9 mesh, pins on M9
   * - SRAM
     - pins on M4, obstruction on M1 to M4
     - M4 rails, fed by the top's M5 (0.216 um on a 1.44 um pitch), M6
       (0.288 um on 1.08 um) and M7 (0.544 um on 2.7 um) straps over each SRAM,
       which take the place of the core's M6 and M7 straps there

M8 and M9 carry only the supply mesh, straps 2 um wide on a 6 um pitch, and the
routed top has no signal wire on either (top sign-off, routing check). M7
carries both the top's signals and its supply straps (0.544 um on a 10.8 um
pitch outside the SRAMs).

Supply and IR drop
------------------

The slice has one supply pair, ``VDD`` and ``VSS``. The static IR drop limit of 3%
per rail is split between the levels, because the lane's drop adds to the drop of
the top grid above it (*Fanon-RAST plan*, section Power).

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - level
     - share
     - VDD
     - VSS
     - source
   * - lane
     - 0.5%
     - 0.36% (2.54 mV)
     - 0.35% (2.44 mV)
     - lane sign-off
   * - top
     - 2.5%
     - 1.49% (10.4 mV)
     - 2.11% (14.8 mV)
     - top sign-off
   * - sum
     - 3%
     - 1.85%
     - 2.46%
     - IR sum script

The top's figures are static, and each rail is fed only under its own bumps of
the bump array in *Fanon-RAST plan*, section Bump array (57 bumps on a
50 um pitch, 29 for VDD and 28 for VSS). Each bump feeds the M9 straps of its
rail under its 25 um pad, at points 2 um apart along each strap, which gives
1,175 feed points for VDD and 1,194 for VSS (bump feed points). The supply is
held ideal at these points, so the figures cover the slice from its bumps down
and leave out the bumps and whatever feeds them.

The bump-currents check takes the current of each bump, and of the worst M8 and
M9 segment of each rail, from the top's IR results.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 24 20 20

   * - rail
     - bumps
     - in all
     - each bump
     - worst M8 segment
     - worst M9 segment
   * - VDD
     - 29
     - 412.1 mA
     - 8.37 to 35.39 mA
     - 2.81 mA
     - 2.94 mA
   * - VSS
     - 28
     - 412.1 mA
     - 10.06 to 49.11 mA
     - 3.87 mA
     - 3.22 mA

The check holds each rail's sum to the workload's 288.4 mW at 0.7 V and sets
no limit on the current of a single bump or segment.

The drop and the bump currents are largest at the east end, by the SRAMs. The
worst VDD drop of the top is at ``clkbuf_leaf_144_clk``, a leaf buffer of the
``clk`` tree by the east edge, and the worst VSS drop at
``u_accum.g_bank[4]``, the south SRAM of the east column. The bumps of the two
eastmost columns of the array carry 26.5 to 49.1 mA, against 8.4 to 17.8 mA for
the others. These figures therefore rest on the SRAM power assumed in section
SRAM model.

The slice assumes that the chip supplies it through the bump array stated in
*Fanon-RAST plan*, section Bump array, and the figures above hold for that
array only. The chip must place the slice so that the array falls on its own
bumps. To see how much of the top's share rests on the 50 um pitch, we ran the
top's power and IR checks again with arrays of the same rail pattern at coarser
pitches (bump pitch analysis). Each array is centered on the outline that the
stated array is centered on, with as many columns and rows as keep every pad on
that outline, so the 50 um array is the stated one and repeats the top
sign-off's figures. This is an analysis of the release 1.4.2 layout, not a
sign-off, and the run folders in the table belong to the release 1.4.2 run's
build. It was not run again for release 1.5. The analysis read the routed
base DEF that the release 1.5 run rebuilds with the same SHA-256, and the
metal revision leaves M8 and M9 unchanged (frozen check, section Metal
revision). The revision's top sign-off gives the same drops and workload power.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 14 34

   * - pitch
     - bumps
     - VDD
     - VSS
     - within 2.5%
     - run
   * - 50 um
     - 19 x 3 (stated)
     - 1.49%
     - 2.11%
     - yes
     - ``build/analysis/pitch50``
   * - 65 um
     - 15 x 3
     - 1.92%
     - 2.25%
     - yes
     - ``build/analysis/pitch65``
   * - 70 um
     - 14 x 2
     - 3.29%
     - 3.12%
     - no
     - ``build/analysis/pitch70``
   * - 100 um
     - 10 x 2
     - 4.21%
     - 4.00%
     - no
     - ``build/analysis/pitch100``

At a 100 um pitch the top drops 4.21% on VDD and 4.00% on VSS. The coarsest
pitch run that keeps both rails within 2.5% is 65 um. At 70 um the array has
lost its third row, which fits on the 156.6 um height only up to a 65.8 um
pitch. Up to 65 um the worst drops stay where the sign-off finds them, at the
``clk`` leaf buffer by the east edge and the south SRAM of the east column.
With two rows both rails drop most at the east column's SRAMs, VDD at
``u_accum.g_bank[4]`` in the south and VSS at ``u_accum.g_bank[7]`` in the
north. Pitches between those in the table were not run, and a chip grid other
than the stated one needs a run of its own at its real positions.


Clocks
======

``clk`` and ``hclk`` are asynchronous to each other in functional mode. Every
crossing between them goes through a synchronizer or a held handshake
(*Fanon-RAST plan*, section Crossings), so the chip can drive them from
unrelated sources. Shift mode is the exception (section Test).

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - clock
     - period
     - entry
     - serves
   * - ``clk``
     - 0.943 ns
     - north edge, middle, on M5
     - everything except the register interface. It drops into the channel,
       where a balanced trunk feeds the 16 lane ``clk`` pins.
   * - ``hclk``
     - 2.5 ns
     - north edge at the east end, on M5
     - ``ahb_regs`` and the ``hclk`` side of the crossings

The top's ``clk`` and ``hclk`` trees and the lanes' trunk are built of SLVT
buffers (BUFx4f, BUFx6f and BUFx12f), 544 in the trees and 7 in the trunk
(routed netlists, buffer census). The top's clock nets route on M5 to M7.
The trunk's halves are balanced again once the top is routed. The first ECO
round moves the trunk's root buffer toward the later half, by a distance sized
from the gap that the routed wires leave between the halves (19.0 um east in
this run). The second round may then give the earlier half's quad buffer and
its two column buffers a slower flavor, and in this run it kept all seven SLVT
(top ECO rounds). The lanes at the middle
of each row, where the halves meet, differ by at most 1.0 ps at SS and 0.3 ps
at FF at their ``clk`` pins (flat timing).

The first stage of every synchronizer of the base layers is placed beside its
second stage (23 of them), and the 64 ``cfg_data`` registers are placed inside
the box of the flops that ``hclk`` clocks directly (top placement). The
synchronizer that release 1.5 adds takes the two spare flops of cluster c73
beside the register block, 1.9 um apart (routed netlists). The ``hclk`` tree
has three levels: every ``hclk`` flop, these two included, is reached through
three buffers, or in the case of the ``cfg_data`` registers through a buffer,
their clock gate and a buffer (routed netlists). The top's own cells are
13.27% SLVT and the whole slice 14.35% (Vt check, limit 25%).

Release 1.5 adds one crossing, from ``clk`` to ``hclk``. The slice's busy level
(``u_status.slice_busy`` on ``spare_c37_flop_0``) reaches ``STATUS`` bit 3
through that synchronizer, from the middle of the channel to the register
block. The path needs no constraint of its own. It falls under the maximum
delay of one ``clk`` period (943 ps, clock latency ignored) that the
constraints already set on every path from ``clk`` to ``hclk``, and it meets
it with 163.9 ps to spare at SS at ``spare_c73_flop_0/D`` (top sign-off). The
crossings check accepts it as a two-flop synchronizer.

Both clocks pass integrated clock gates on their way to the register groups that
hold under a load enable. The top has 34 of them and each lane 15 (routed
netlists), besides the unused gate of each spare cluster (section Spare
cells). Section Test describes how they behave in test.

Insertion
---------

Figures are in ps. SS is 0.63 V and 100 C. The flat timing check reports the
clock at SS and FF only.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 14 20

   * - ``clk``
     - SS
     - TT
     - FF
     - source
   * - mean arrival at the top's port registers
     - 385.2
     - 298.1
     - 252.3
     - top sign-off
   * - largest distance of a port register from that mean
     - 13.9
     - 13.0
     - 12.3
     - top sign-off (limit 47.15)
   * - the top's own flops
     - 384.9 to 416.3
     - not reported
     - 241.0 to 270.4
     - flat timing
   * - lane ``clk`` pins
     - 230.3 to 235.3
     - not reported
     - 161.9 to 168.7
     - flat timing (budget 245 at SS)
   * - inside a lane, pin to its latest flop
     - 171.7 to 172.7
     - not reported
     - 102.2 to 102.8
     - flat timing
   * - through the hierarchy, latest flop
     - 416.3
     - not reported
     - 271.6
     - flat timing (limit 595)
   * - skew through the hierarchy
     - 31.4
     - not reported
     - 30.6
     - flat timing (limit 100)
   * - neighboring lanes, difference at the ``clk`` pins
     - up to 2.5
     - not reported
     - up to 2.9
     - flat timing (target 10)
   * - lane alone, insertion and skew
     - 179.7, 12.2
     - 131.6, 11.6
     - 106.0, 12.5
     - flat timing (limits 350, 80)
   * - lane alone, mean arrival at its port registers
     - 157.4
     - 115.0
     - 91.8
     - lane sign-off

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 14 20

   * - ``hclk``
     - SS
     - TT
     - FF
     - source
   * - mean arrival at the port registers
     - 70.9
     - 53.0
     - 43.6
     - top sign-off
   * - largest distance of a port register from that mean
     - 3.7
     - 3.7
     - 4.1
     - top sign-off (limit 125)

The lanes' ``clk`` pins are reached 230.3 to 235.3 ps after the ``clk`` port at
SS, inside the planned 245 ps share with 9.7 ps to spare. The whole hierarchy
stays inside its 595 ps insertion limit and its 100 ps skew limit. Neighboring
lanes differ at their ``clk`` pins by at most 2.5 ps at SS and 2.9 ps at FF,
inside the 10 ps target.

Port budgets
------------

Every port budget counts from the mean clock arrival at the slice's own port
registers, which is the sign-off convention. The constraints reference each
interface's delays to the port register nearest that mean, at every corner. The
slice's internal insertion is therefore already inside the budgets. Inside the
slice, a triangle stream input has 943 - 380 - 30 = 533 ps from its pin to its
register, and a resolve output has 943 - 470 - 30 = 443 ps from its register's
clock to its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - ports
     - clock
     - functional mode, max and min (ps)
     - shift mode, max and min (ps)
   * - ``tri_tvalid``, ``tri_tdata``, ``tri_tlast`` in, ``tri_tready`` out
     - ``clk``
     - 380, 0
     - 1,500, 0
   * - ``res_tready`` in, ``res_tvalid``, ``res_tdata``, ``res_tlast`` out
     - ``clk``
     - 470, 0
     - 1,500, 0
   * - ``ahb_*`` in and out, ``hresetn`` in
     - ``hclk``
     - 1,250, 0
     - 1,500, 0
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode`` in, ``scan_out[6:0]`` out
     - ``clk``
     - 100, 0 (held at 0, see below)
     - 1,500, 0
   * - ``scan_out[7]`` out
     - ``hclk``
     - 100, 0 (held at 0)
     - 1,500, 0
   * - ``rst_n`` in
     - none
     - 1,886 to the gates that force ``tri_tready`` and ``res_tvalid`` low,
       943 to the first stage of the reset synchronizer
     - 1,500, 0 on ``clk``

For the chip this means:

* The chip tree must deliver ``clk`` to the slice's ``clk`` pin earlier than to
  the registers that drive ``tri_*`` and take ``res_*``, by the mean arrival
  above (385.2 ps at SS, 298.1 ps at TT, 252.3 ps at FF). Then the slice's port
  registers and their partners see one edge, and the outside path gets its full
  budget. The same holds for ``hclk`` with 70.9, 53.0 and 43.6 ps.
* The insertion does not scale alike over corners in the chip tree and in the
  slice. Whatever differs at a corner counts against the budget of that corner.
* Balancing at the ``clk`` pin instead would leave the resolve outputs
  470 - 385 = 85 ps at SS, and inputs would have to hold for 385 ps after the
  partner's edge (*Fanon-RAST design review*, row R2-4).
* The minimum budget of 0 ps means that data from outside must not change before
  the edge at the port registers.

The closest port path is the resolve stream's ``res_tready`` input into the
result queue (``u_resolve.entry1[105]``), +24.6 ps at SS, and it is also the
top's worst setup path. The resolve outputs have +210.6 ps of setup at SS
(``res_tvalid``). At FF the register inputs have +18.7 ps of hold
(``ahb_haddr[0]``) and the register outputs +70.0 ps (``ahb_hrdata[4]``), all
from the top sign-off. The sign-off gives the worst path of each register only.
Some registers that the triangle stream feeds have a worse path from inside the
ingress, so no setup figure is given here for the triangle stream inputs.

The test ports are held at 0 in functional mode and carry no data there. The
specification budgets them in shift mode only (*Fanon-RAST plan*, section Port
timing), and the functional constraints give them a nominal 100 ps each way so
that every path through them is still timed.

The constraints take their reference registers from a helper of the sign-off
command. A chip-level timer that reads them without it must set the same
references itself.


Resets
======

Each domain has its own reset, and either can be asserted alone, in the middle
of traffic. Only control state is reset. Datapath registers are qualified by
reset valid bits, and the SRAMs are never cleared.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - reset
     - kind
     - minimum length
     - clears
   * - ``rst_n``
     - asynchronous, active low. The release passes a two-flop synchronizer on
       ``clk``, and the lanes get a copy three ``clk`` registers later, the last of
       them one register a lane, in the channel under the lane.
     - 24 ns (*Fanon-RAST plan*, section Minimum lengths)
     - the compute domain: ingress, dispatcher, lanes, blenders, buffers,
       resolve, the stream error and ``TILES``
   * - ``hresetn``
     - synchronous on ``hclk``, active low, deasserted on an ``hclk`` edge,
       with no synchronizer
     - 4 ``hclk`` cycles (10 ns)
     - the registers, so the committed clear color returns to 0

``rst_n`` forces ``tri_tready`` and ``res_tvalid`` to 0 within two ``clk``
periods of its falling edge and holds them there while it is low. A beat taken in
those two cycles is dropped with the rest of the domain's state.

At the ports, a reset of one domain alone does this (*Fanon-RAST interface*,
section Resets):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what the ports show
   * - ``rst_n`` alone
     - Triangles, jobs and tiles in flight are dropped. A resolve in progress
       stops with ``res_tvalid`` at 0 and its partial tile never gets
       ``res_tlast``. The next tile uses buffer 0. The registers keep their
       values and the AHB port serves accesses throughout. After release,
       ``tri_tready`` stays 0 until a clear color has crossed to the compute
       side again (*Fanon-RAST interface*, section Resets, gives which one).
   * - ``hresetn`` alone
     - The registers read their reset values. The compute side asks for the new
       clear color and holds ``tri_tready`` at 0 until it arrives. Tiles in
       flight finish with the clear colors they latched, so the resolve stream
       carries on.
   * - both
     - Each domain as above. The compute side takes the reset values once both
       resets are released.

An access in the first ``hclk`` cycle after ``hresetn`` is served, and a beat
offered in the first cycle in which ``tri_tready`` is 1 is accepted.


Test
====

Scan is full, with the kit's SDFH flops, which have only a QN output. Two mode
pins set the slice up for test.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks and use
   * - functional
     - 0
     - 0
     - ``clk`` 0.943 ns, ``hclk`` 2.5 ns
   * - shift
     - 1
     - 1
     - both 5 ns (200 MHz) from one source, as below
   * - capture
     - 0
     - 1
     - capture pulses from the tester. This mode has no constraints of its own
       (section Open items).

In shift mode the tester must drive ``clk`` and ``hclk`` from one source, with
their edges in phase at the slice's pins. Chain 7 passes from ``clk`` flops to
``hclk`` flops (section Chains), and the shift constraints give both clocks the
same 5 ns waveform at their ports and time the hold of that step with the
latencies of both trees. Its setup falls under the 5 ns bound that the shift
constraints set on every path from ``clk`` to ``hclk``, with clock latency
ignored. Clocks of another phase or frequency are not covered by the sign-off.

``scan_en`` selects the scan input of every flop and opens every clock gate.
It drives the test enable of all 34 functional gates of the top and the 15 of
each lane, and ``test_mode`` does not reach them. With ``scan_en`` low, in
functional mode and in capture alike, each gate follows its functional enable.
A gated register group therefore captures only in a cycle in which its enable is
asserted, and the pattern generator must model the gates and their enable logic
instead of taking every flop as clocked.

``test_mode`` bypasses the reset synchronizer, so the ``rst_n`` port reaches the
compute domain directly and the tester controls the reset in capture. The lanes
still see it through the three pipeline registers, which are on the chains.
``hresetn`` needs no bypass, since it has no synchronizer. The 48 synchronizer
flops of the top, the two spare flops of the idle synchronizer included, and
the unused spare flops stay off the chains. The three spare flops that release
1.5 uses on ``clk`` are on chain 2 (routed netlists, section Chains).

Chains
------

Lengths are counted from the routed netlists by the scan check, and every chain
shifted a random pattern intact at 5 ns in the simulator (scan check). Each row's
lane chains are cut between columns 3 and 4. Every top chain passes one lane
chain of four lanes and then a share of the top's own flops, as the top
placement stitched them. Each lane chain ends in a negative-level lockup latch
(``scan_lockup_0`` and ``scan_lockup_1`` in every lane), which gives the hop to
the next lane's own clock tree half a cycle of hold margin. Each top chain ends
in a lockup latch on the clock of its last flops.

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 16 18

   * - ports
     - contents
     - clock
     - flops
     - last stage
   * - ``scan_in[0]``, ``scan_out[0]``
     - row 0, columns 0 to 3, lane chain 0, then 768 top flops
     - ``clk``
     - 13,244
     - ``scan_lockup_0``
   * - ``scan_in[1]``, ``scan_out[1]``
     - row 0, columns 0 to 3, lane chain 1, then 768 top flops
     - ``clk``
     - 13,240
     - ``scan_lockup_1``
   * - ``scan_in[2]``, ``scan_out[2]``
     - row 1, columns 0 to 3, lane chain 0, then 772 top flops
     - ``clk``
     - 13,248
     - ``scan_lockup_2``
   * - ``scan_in[3]``, ``scan_out[3]``
     - row 1, columns 0 to 3, lane chain 1, then 768 top flops
     - ``clk``
     - 13,240
     - ``scan_lockup_3``
   * - ``scan_in[4]``, ``scan_out[4]``
     - row 0, columns 4 to 7, lane chain 0, then 768 top flops
     - ``clk``
     - 13,244
     - ``scan_lockup_4``
   * - ``scan_in[5]``, ``scan_out[5]``
     - row 0, columns 4 to 7, lane chain 1, then 769 top flops
     - ``clk``
     - 13,241
     - ``scan_lockup_5``
   * - ``scan_in[6]``, ``scan_out[6]``
     - row 1, columns 4 to 7, lane chain 0, then 768 top flops
     - ``clk``
     - 13,244
     - ``scan_lockup_6``
   * - ``scan_in[7]``, ``scan_out[7]``
     - row 1, columns 4 to 7, lane chain 1, then 583 top ``clk`` flops,
       ``scan_lockup_7_clk`` and the 186 ``hclk`` flops
     - ``clk``, then ``hclk``
     - 13,241
     - ``scan_lockup_7``

The top's flops are shared out in location order from west to east. Chains 0 to
3 take the western shares and run west from the middle of the rows, and chains
4 to 7 take the eastern ones. ``scan_lockup_7_clk`` is a negative-level latch on
``clk`` that feeds the first ``hclk`` flop of chain 7. It opens on the falling
edge of ``clk``, half a cycle away from the edge at which the ``hclk`` flops
capture. In shift mode the step holds with 2.76 ns to spare at FF (top
sign-off).

Chains 0 to 4 and 6 have an even number of inversions from ``scan_in`` to
``scan_out``, so they shift out what was shifted in. Chains 5 and 7 have an odd
number and shift out the complement (scan check). Chain 2 shifted out the
complement in release 1.4.2. The three flops joined to it in release 1.5 each
pass their value on inverted through ``QN``, which made its count of inversions
even. A lane's chain 0 taken alone inverts. ``scan_out`` changes after the
falling edge, when its lockup latch opens.

The longest chain sets the shift time. One pattern takes 13,248 shift cycles,
which is 66.24 us at 5 ns, plus its capture cycle. The unload of one pattern
overlaps the load of the next. The eight chains hold 105,942 scan flops,
13,242.8 on average, and differ by 8 flops at most (scan check). The number of
patterns is not measured, since no pattern set has been generated.

The order inside each chain must be taken from the routed netlists. Once the
clock tree stood, every chain was ordered again leaf by leaf of the tree. It
keeps its flops and its last stage, and it opens at the flop nearest the buffer
that feeds it from its scan input. The metal revision joined its three ``clk``
flops to chain 2 in metal, each ahead of a flop on its own clock leaf:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - register
     - spare flop
     - placed ahead of
   * - ``u_ingress.stream_tile_open``
     - ``spare_c17_flop_1``
     - ``u_dispatch.pixel[0]``
   * - ``u_status.work_seen``
     - ``spare_c17_flop_0``
     - ``u_dispatch.job_tile_end``
   * - ``u_status.slice_busy``
     - ``spare_c37_flop_0``
     - ``return_pipe_valid[0]``

Shift-mode timing closes with +709.6 ps of setup at SS (``scan_out[7]``) and
+15.0 ps of hold at FF (a scan link in the ingress, into
``u_ingress.skid_beat[120]``) in the top sign-off. Flat timing gives
+707.5 ps and +7.1 ps.


Metal revision
==============

Release 1.5 adds ``STATUS`` bit 3 and the metal revision field of ``ID`` to
release 1.4.2. Both are made from spare cells of the top, wired in the metal
and via layers, and the lane is untouched. The run rebuilds the base layers
from the RTL of release 1.4.2, and its routed base DEF and netlist and the
lane's routed DEF have the same SHA-256 as those of the release 1.4.2 run.

Software tells the two releases apart by ``ID``. Its ``[31:16]`` hold the part
code 0x4652, ``[15:8]`` the base layer revision and ``[7:0]`` the metal
revision, so release 1.4.2 reads 0x46520100 and release 1.5 reads 0x46520101
(*Fanon-RAST interface*, section Registers). ``STATUS`` bit 3 reads 1 while
the slice holds no work, with no beat in ingress, no open tile and no tile
holding an accumulation buffer. It reads 1 at most 6 ``clk`` and 3 ``hclk``
cycles after the last ``res_tlast`` beat, and it never reads 1 while the slice
still holds work that it accepted more than 2 ``clk`` and 3 ``hclk`` cycles
before the read (*Fanon-RAST interface*, section Registers, subsection Idle).
Release 1.4.2 reads the bit as 0, so software that relies on it must first
read ``ID`` above 0x46520100.

Release 1.6.2 is the second metal revision of the same base, and reads ``ID``
0x46520102. Around an ``rst_n`` assertion its ``TILES`` returns the count
before the reset or 0: a last beat that ``rst_n`` kept from the port is not
counted, and ``TILES`` reads 0 while ``STATUS`` bit 1 reads 1 (*Fanon-RAST
interface*, section Registers). Earlier releases could return one tile more,
or a value mixed from the count and 0, in the few ``hclk`` cycles after the
fall. The ports, pins and base layers are unchanged.

Masks
-----

The revision changes 13 masks, M1 to M7 and V1 to V6. Every other mask is the
one of release 1.4.2.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - layers
     - release 1.5
     - source
   * - base layers, every cell and fill cell in place
     - unchanged
     - top sign-off, frozen check
   * - M1 to M7, V1 to V6
     - changed
     - frozen check, scratch run
   * - V0, V7, M8, V8, M9, V9, Pad
     - unchanged
     - top sign-off, frozen check

The sign-off's frozen check compares the routed top with the base that the
same build routed. It holds the ports, the base layers, the pins, the pin
order, the outline and the clock tree, and the layers V0, V7, M8, V8, M9, V9
and Pad, and it finds no change on any of them. The clock tree has one listed
exception, the two spare flops of cluster c73, whose clock pins moved from
``clk`` leaf 38 to ``hclk`` leaf 1 by wiring alone. The check counts 0 cells
added, removed, resized or moved and 97 nets rerouted. A scratch run of the
same check on the run's routed top and base, which also held M1 to M7 and V1
to V6, failed on each of them with these counts of changed nets:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - metal
     - nets changed
     - via above
     - nets changed
   * - M1
     - 89
     - V1
     - 89
   * - M2
     - 96
     - V2
     - 90
   * - M3
     - 90
     - V3
     - 70
   * - M4
     - 71
     - V4
     - 45
   * - M5
     - 45
     - V5
     - 27
   * - M6
     - 27
     - V6
     - 12
   * - M7
     - 12
     - V7
     - unchanged

Delivered views
---------------

The lane's views are those of release 1.4.2, apart from the date in the
header of its constraints, and the top's LEF is release 1.4.2's byte for byte.
The top's GDS, netlists and SPEF are new. Its constraints come from the same
source as release 1.4.2's. The files written for the hand-off differ in the
reference register of each clock and, in shift mode, in the list of ``hclk``
endpoints, which now holds the two flops of cluster c73 (hand-off). A
chip-level timer that sets the references itself must take them from the
release 1.5 constraints.


Spare cells
===========

Both levels carry clusters of spare cells for logic fixes in the metal layers
alone. A fix inside the lane changes all sixteen lanes at once, and a fix in the
top uses the clusters near the logic that it mends. Release 1.5 uses 47 of the
top's 1,125 spare cells (section Used and left), and every spare cell of the
lane is still unused.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - level
     - grid
     - clusters (cells)
     - farthest logic cell from a cluster
   * - lane
     - 8 columns by 4 rows, 13.18 by 17.55 um apart, evenly over the core
     - 32 (480)
     - 15.35 um (limit 20 um)
   * - top
     - rows 19.575 um apart, the fourth along the channel, with a column down
       the west region, one every 21.6 um along the channel and four in the
       east region (x = 896.8, 923.9, 939.7 and 966.8 um), beside and between
       the SRAM columns
     - 75 (1,125)
     - 24.67 um (limit 30 um)

Distances are Manhattan, from a logic cell to the mean position of a cluster's
cells. The spare cells take 63.0 um\ :sup:`2` in the lane and
147.6 um\ :sup:`2` in the top, 1.37% and 2.45% of each level's spare and logic
area together (spare check). Each cluster is named ``spare_cNN``
(``row[r].column[c].u_lane/spare_cNN`` in the lanes), and its cells carry the
cluster's name with the suffix in the table below. All are of the RVT flavor.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cells
     - suffix
     - count
   * - ``NAND2x1``, ``NOR2x1``
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - 2 each
   * - ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``
     - ``inv1``, ``inv4``, ``buf2``, ``buf4``
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``
     - ``aoi21``, ``oai21``
     - 1 each
   * - ``SDFHx1`` scan flop
     - ``flop_0``, ``flop_1``
     - 2
   * - ``ICGx1`` clock gate
     - ``icg``
     - 1
   * - ``TIELOx1``, ``TIEHIx1``
     - ``tielo``, ``tiehi``
     - 1 each

Every input of a cluster except the flops' clock pins is tied to the net
``spare_cNN_low`` of its own ``TIELOx1``, the clock gate's clock included, and
every output is left open. The ``TIEHIx1`` drives nothing and gives a fix a
constant 1. The two flops take the clock of the nearest functional register and
hang on a leaf of its tree. The clock tree put them on a ``clk`` leaf in every
cluster of both levels, so no spare flop of the top was on ``hclk`` in the base
layers. Release 1.5 moved the two flops of cluster c73 onto ``hclk`` leaf 1 for
its synchronizer, and the flops of every other cluster remain on ``clk``
leaves (routed netlists, spare check). A fix that takes a spare flop on the
clock of its cluster needs no new clock wire. The unused spare flops are on no
scan chain. The flat timing check finds the 8,171 open outputs of the unused
spares without parasitics, and a chip-level timer will find them too.

A metal fix takes the cells of the nearest cluster: each input that the fix uses
is cut from ``spare_cNN_low`` and joined to its logic net, and each output that
it uses is wired to its loads. Inputs that stay unused remain on the tie net.
Every spare cell was fixed in place after legalization, so the cells stand
where the routed DEF shows them. A flop that must be scanned after a fix is
joined to a chain in metal, which lengthens that chain by one. A fix in the lane
needs the lane's timing views written again and the top timed with them.

Used and left
-------------

The metal revision uses 47 spare cells of the top in 24 clusters: c16 to c20,
every third cluster from c23 to c35, c37, c38, every third from c40 to c58,
c68, c69 and c72 to c74. The cells by name, with the role and new net of each,
are listed in ``build/fanon_rast/metal/used_spares.tsv`` of the build. The
spare check accepts the cells on this list and fails on any other spare that
drives logic, as its damaged cases show (``make spare-check-fails``). The
lane's 480 spare cells are unchanged. These remain in the top for a later fix
(spare check):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell
     - in the top
     - used in release 1.5
     - left
   * - ``NAND2x1``
     - 150
     - 9
     - 141
   * - ``NOR2x1``
     - 150
     - 6
     - 144
   * - ``INVx1``
     - 75
     - 8
     - 67
   * - ``INVx4``
     - 75
     - 2
     - 73
   * - ``BUFx2``
     - 75
     - 0
     - 75
   * - ``BUFx4``
     - 75
     - 14
     - 61
   * - ``AOI21x1``
     - 75
     - 3
     - 72
   * - ``OAI21x1``
     - 75
     - 0
     - 75
   * - ``SDFHx1`` scan flop
     - 150
     - 5
     - 145
   * - ``ICGx1`` clock gate
     - 75
     - 0
     - 75
   * - ``TIELOx1``, ``TIEHIx1``
     - 75 each
     - 0
     - 75 each
   * - all
     - 1,125
     - 47
     - 1,078

The unused spares take 142.2 um\ :sup:`2`, 2.36% of the top's spare and logic
area together (spare check). 51 clusters are untouched. Clusters c17 and c73
have given both flops and c37 one, so every spare flop left in the top is on a
``clk`` leaf. A later fix that needs an ``hclk`` flop must move a flop's clock
pin onto an ``hclk`` leaf in metal, as the revision did in cluster c73, and
list it as an exception of the frozen check.


SRAM model
==========

The eight accumulation SRAMs are the kit's ``fakeregfile_64x64`` (64 words of 64
bits, one read and one write port, 8.36 x 28.0 um). The kit gives it a typical
Liberty view only, with one value for each arc whatever the slew and load. The
constraints therefore derate its cells by 0.90 early and 1.10 late, twice the 5%
of the standard cells, at every corner. Every figure that rests on it is an
estimate: the slack of the paths that touch it, the power and the IR drop. The
top sign-off counts 58.8 mW for the eight SRAMs. Of this, 46.8 mW (5.851 to
5.865 mW each) comes from the model's Liberty view at the workload's activity,
and 12.0 mW from the 1.5 mW per SRAM that *Fanon-RAST plan*, section Power,
sets.

A real memory can replace it if its views meet the figures below. The limits
keep the slack of the current layout at or above 0. They hold only for this
layout and this placement of the memories. The paths from ``rdata_out`` were not
timed apart on this layout, so the two read arcs have no limit yet (section Open
items).

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 22 22

   * - arc
     - model (kit Liberty)
     - as timed
     - slack with the model
     - a real memory must meet
   * - setup of every input to its clock
     - 50 ps
     - 50 ps
     - +278.6 ps at SS (``raddr_in``, top sign-off)
     - at most 328 ps at SS
   * - hold of every input
     - 50 ps
     - 50 ps
     - +24.4 ps at FF (``wdata_in``, top sign-off)
     - at most 74 ps at FF
   * - ``rclk`` to ``rdata_out``, late
     - 218 ps
     - 239.8 ps
     - not timed on this layout
     - not derived
   * - ``rclk`` to ``rdata_out``, early
     - 218 ps
     - 196.2 ps
     - not timed on this layout
     - not derived

The placement assumes the model's abstract as well:

* every signal pin (208) on one long edge, on M4, 0.096 um apart, from 0.096 to
  25.75 um along the 28.0 um edge. The macros stand on a 2.16 um grid, where
  these pins fall on the M4 tracks.
* the two columns face each other with their pin edges, so the west column is
  mirrored about y.
* obstruction on M1 to M4 only, so that the top's M5 to M7 supply straps and
  its M5 to M7 routes pass over the memory.
* supply pins on M4, reached from those M5 straps.
* a 2 um halo round each memory. A wider memory widens the east region and the
  die.


1,200 MHz grade
===============

The 1,200 MHz grade is the same slice for a ``clk`` period of 0.833 ns. Its
function, ports, registers and cycle counts are those of the 1.06 GHz
design, and ``hclk`` stays at 2.5 ns. It is delivered as views of its own,
built in the release 1.6.3 run (the grade's top signed off and its own checks
run, ``make handoff-1200``), and every measured figure of the grade in this
section comes from that run unless it names another. *Fanon-RAST plan*, section
1,200 MHz grade, gives what differs between the grades and why.

Views
-----

The levels are ``rast_lane_1200`` and ``fanon_rast_1200``, and inside the
files the modules and the lane cell keep the names ``rast_lane`` and
``fanon_rast``. ``build/handoff/rast_lane_1200`` holds the lane's views:

* ``rast_lane_1200.gds`` and ``rast_lane_1200.lef``, 110.592 x 74.52 um,
* ``rast_lane_1200_ss.lib``, ``_tt.lib`` and ``_ff.lib``, the timing views,
* ``rast_lane_1200.v`` and ``rast_lane_1200_ss.spef``, ``_tt.spef``,
  ``_ff.spef``, the routed netlist and its parasitics,
* ``rast_lane_1200.func.sdc`` and ``rast_lane_1200.shift.sdc``.

``build/handoff/fanon_rast_1200`` holds the top's:

* ``fanon_rast_1200.gds`` and ``fanon_rast_1200.lef``, 985.824 x 160.92 um (158,639 um\ :sup:`2`),
* ``fanon_rast_1200.v``, and ``fanon_rast_1200_with_lanes.v`` with the lane's
  netlist,
* ``fanon_rast_1200_ss.spef``, ``_tt.spef`` and ``_ff.spef``,
* ``fanon_rast_1200.func.sdc`` and ``fanon_rast_1200.shift.sdc``.

The functional constraints are written at 0.833 ns, and the shift constraints
from the 1.06 GHz design's at 200 MHz, with the reference registers of this
build. The two grades cannot share one lane view. The grade's lane is larger
than the 1.06 GHz lane (108.864 x 72.36 um), its scan pins stand at the ends of
the south edge, and its timing views describe another layout. Both are the
cell ``rast_lane``, so a chip library holds the lane view of the grade whose
top it places, and that one only.

Port budgets
------------

The budgets are the 1.06 GHz design's in absolute time, and they count from the
mean clock arrival at the slice's own port registers (section Port budgets).
The chip's side of each interface is therefore unchanged, and the slice keeps
what the 0.833 ns period leaves after the budget and the 30 ps setup
uncertainty. The test ports keep their budgets in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - ports
     - functional budget, max and min (ps)
     - left to the slice
   * - ``tri_*`` in, ``tri_tready`` out
     - 380, 0
     - 423 ps from pin to register (833 - 30 - 380)
   * - ``res_tready`` in, ``res_tvalid``, ``res_tdata``, ``res_tlast`` out
     - 470, 0
     - 333 ps from register clock to pin (833 - 30 - 470)
   * - ``ahb_*``, ``hresetn``
     - 1,250, 0 on ``hclk``
     - 1,220 ps (2,500 - 30 - 1,250), as before
   * - ``rst_n``
     - 1,666 to the handshake gates, 833 to the reset synchronizer
     - two and one ``clk`` periods

Clock
-----

The chip tree must deliver ``clk`` to the slice's ``clk`` pin earlier than to
the partner registers of ``tri_*`` and ``res_*`` by the mean arrival below, as
section Port budgets explains. The grade has a tree of its own, so the chip
must set this balance for the grade that it places.

======  ==================  ===================  ===================  ==================
corner  ``clk`` arrival     ``hclk`` arrival     ``clk`` insertion    ``clk`` skew
======  ==================  ===================  ===================  ==================
SS      413.8               73.0                 460.1 ps             73.1 ps
TT      319.6               54.4                 not reported         not reported
FF      270.8               44.6                 291.4 ps             49.2 ps
======  ==================  ===================  ===================  ==================

Figures are in ps, from the release 1.6.3 run. An arrival is the mean at the top's port registers (top
sign-off). Insertion and skew run through the hierarchy to the latest flop
(flat timing, limits 595 and 100 ps). The grade's trunk has two root buffers
on the clock port's net (*Fanon-RAST plan*, section Clock and power of the
grade). Each layout of the grade has a tree of its own: the mean ``clk``
arrival was 373.4 ps at SS in release 1.6, 383.4 ps in release 1.6.1 and
390.0 ps in release 1.6.2, so a chip must set its balance for the release that
it places. The lanes' ``clk`` pins are reached 233.4 to 241.0 ps after the
port at SS (limit 245 ps), and neighbouring lanes differ by at most 5.5 ps at
SS and 4.9 ps at FF (limit 10 ps).

Power, IR drop and bumps
------------------------

=========================  ==========================  ==========================
workload, TT               1.06 GHz (0.943 ns)         1,200 MHz (0.833 ns)
=========================  ==========================  ==========================
power                      288.4 mW                    329.8 mW
energy per result          138.8 pJ                    140.2 pJ
=========================  ==========================  ==========================

The grade's static IR drop is 1.46% on VDD and 1.15% on VSS in the top
(share 2.5%) and 0.45% (VDD) and 0.37% (VSS) in the lane (share 0.5%), 1.91% and
1.52% in sum (limit 3%). These hold for the grade's own bump array only,
20 columns by 3 rows with the pitch, pads and checkerboard rails of the
1.06 GHz array, with the first bump at (17.912, 30.46) um from the slice's
lower-left corner (*Fanon-RAST plan*, section 1,200 MHz grade), centred on the
grade's outline. Like the 19 x 3 array of the 1.06 GHz design it is
an assumption about the chip, which must place the grade so that this array
falls on its own bumps. The two arrays do not coincide, so a chip grid laid out
for one grade does not serve the other. The bump pitch analysis of the grade
kept the 2.5% share at 50 um only (65 um: VDD 2.21%, VSS 2.53%; 100 um: 4.92%
and 4.80%), run on the first release build of the grade, and again on the
release 1.6.1 build (65 um: 2.19% and 2.53%; 100 um: 4.91% and 4.80%), and on
the release 1.6.3 layout (65 um: 2.25% and 2.52%; 70 um: 3.78% and 3.76%;
100 um: 4.94% and 4.79%).

Telling the grades apart
------------------------

The 1.06 GHz design reads ``ID`` 0x46520102 and the grade, laid out anew in
release 1.6.3, 0x46520300 (its release 1.6.2 layout read 0x46520200). Both
behave alike at every port and register. The
base layer field tells them apart only while neither design gets another
base-layer layout, so a chip whose software needs to know the grade should
also record it in its own configuration. The grade shows in the hand-off views
too: the ``_1200`` file names, the 0.833 ns clock of the timing views and the
lane's Liberty views and outline.


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - item
     - figure
     - pending list row
   * - The parasitics check counts the abutted seam nets as unrouted. The
       seam-nets check finds every one of them on a seam, with no wire, and no
       other unwired net. The routing check traces no open on them, and the
       floorplan check holds every lane pin to its twin.
     - 5,586 nets (14 seams x 399 pins), as the top sign-off counts them
       (seam-nets check)
     - ``fanon_rast:parasitics``
   * - SRAM views typical only
     - every figure of section SRAM model is an estimate
     - no row
   * - SRAM read paths (``rclk`` to ``rdata_out``) not timed apart on this
       layout
     - no slack and no limit for a real memory's read arcs
     - no row
   * - Capture (``scan_en`` 0, ``test_mode`` 1) has no constraint mode of its
       own
     - not timed
     - no row
   * - The bump array is an assumption of the slice, not checked against the
       chip's bump grid. Each grade has its own.
     - each grade's IR figures hold for its own stated array only
     - no row
   * - The 1,200 MHz grade's top sign-off is open on its parasitics check
     - the same 5,586 nets, the 14 seams of 399 pins (seam-nets check, release 1.6.3 run)
     - listed in signoff/pending as a ``tool:`` row

The lane's Liberty views agree with flat timing within 4.4 ps at every lane pin
that the model-agreement check compares, in both modes at SS, TT and FF (limit
10 ps). The strap pins carry no timed path. One view serves all sixteen
positions. A chip layout that drives the lanes' pins differently can move the
figures, and the routed netlists and SPEF of both levels then give the exact
figure.


Sources of the figures
======================

Every source below belongs to the release 1.5 run, except the bump pitch
analysis and the scratch run of the frozen check. The run built both levels
from a clean checkout of commit b1235d2 into an empty build folder: the lane,
the top's base layers from the RTL of release 1.4.2, and the metal stage on
that base. It ran the sign-off command on the lane and then on the top, then
the project's own checks, then wrote the hand-off views and the layout
pictures, and last ran the damaged cases of the spare and reset checks. The
sign-off command then ran again on the same build at commit 1200402, which adds
the frozen layers to the top's configuration. It rebuilt no stage and ran the
own checks again, except the flat timing sessions, which were up to date. Every
own check passed both times, and every damaged case failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - source
     - run
   * - top sign-off
     - the sign-off of the metal stage's routed top, at commit 1200402. The
       sign-off at commit b1235d2 gave the same figures and held no layers in
       its frozen check. It is open on the parasitics row only.
   * - frozen check
     - the frozen check of the top sign-off at commit 1200402, which compares
       the metal stage's routed top with the base routed in the same build
   * - frozen check, scratch run
     - the same check on the run's routed top and base, with M1 to M7 and V1
       to V6 added to the layers it holds, run apart from the sign-off. It
       failed on each of these layers, as it must.
   * - top floorplan
     - the floorplan stage of the base layers in the same build, which
       reports the region widths and cell areas
   * - top placement
     - the placement stage of the base layers in the same build, which
       reports the synchronizer stages and ``cfg_data`` registers it moved,
       the scan stitching and the spare clusters
   * - top ECO rounds
     - the two ECO rounds of the base layers in the same build after routing,
       which report the trunk root's move and the flavors kept for the trunk's
       buffers
   * - routed netlists
     - the routed top of the metal stage and the routed lane of the same
       build. Pin positions and layers are read from the top's DEF.
   * - hand-off
     - the views that ``make handoff`` wrote in the build, compared with those
       of the release 1.4.2 run
   * - lane sign-off
     - the sign-off of the routed lane, release 1.5 run
   * - flat timing
     - the six flat timing sessions (two modes at SS, TT and FF) of the first
       sign-off's own checks and the hierarchy clock check, release 1.5 run
   * - model agreement
     - the model-agreement check of the release 1.5 run's own checks
   * - IR sum script
     - the sum of the two sign-off drops, release 1.5 run
   * - seam-nets check
     - the comparison of the top sign-off's unannotated nets with the abutted
       seams of the routed top's DEF, release 1.5 run
   * - bump feed points
     - the feed points of each bump, written from the routed top's DEF and
       compared with those that the top sign-off was given, release 1.5 run
   * - bump-currents check
     - the current of each bump and the worst M8 and M9 segment of each rail,
       from the top sign-off's IR results, release 1.5 run
   * - bump pitch analysis
     - the power and IR checks of the sign-off command on the routed top of
       the release 1.4.2 run (commit 5f083b8), one run a pitch with its
       analysis array in place of the stated one (``make
       bump-pitch-analysis``, each run in ``build/analysis/pitchP``, the
       figures in ``build/analysis/bump_pitch.tsv``). The 70 and 100 um runs
       were started by their own make targets in the same build, on the same
       routed top (the four reports name one DEF). It was not run again for
       release 1.5. An analysis, not a sign-off
   * - scan check
     - the scan shift simulation of the routed netlists, release 1.5 run
   * - spare check
     - the count, ties, clocks and reach of the spare clusters in the routed
       netlists and DEFs of both levels, with the top's list of used spares,
       release 1.5 run
   * - Vt check
     - the SLVT share of the routed DEFs of both levels, release 1.5 run
   * - buffer census
     - the cells that layout added to each level, by class and stage,
       release 1.5 run
   * - kit Liberty
     - the kit's typical view of ``fakeregfile_64x64``
