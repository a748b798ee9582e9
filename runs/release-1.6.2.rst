Release 1.6.2
=============

Release 1.6.2 mends two faults that let a ``TILES`` read near an ``rst_n`` assertion return a count that the slice
never held, in every build made from rtl/: the 1.06 GHz design, the 1,200 MHz grade and the 12-lane derivative. The
1.06 GHz design takes the mend as its second metal revision on the spare cells of release 1.4.2's base layers
(``ID`` 0x46520102). The grade is synthesized and laid out anew (``ID`` 0x46520200). The lanes are unchanged.

Cause
-----

- A last beat that the port refused was counted. The ``res_tvalid`` port is the queue's valid ANDed with the raw
  ``rst_n``, but the queue's ``tile_resolved`` register took ``res_tready && entry_valid[0] && last`` without it.
  With ``rst_n`` falling in the half ``clk`` cycle before the edge that would take beat 127, the port transferred
  nothing at that edge, the count still advanced one edge later, and the synchronized reset cleared it one edge
  after that, so a ``TILES`` read returned N+1 and then 0. Both output queues (the 1.06 GHz queue and the grade's)
  had it.
- The Gray count was cleared in one step. At the synchronized reset every bit at 1 fell together, and each bit
  reaches the ``hclk`` capture flop at its own time within the crossing bound of one ``clk`` period, so an
  ``hclk`` edge inside that spread could take a mix of old and new bits (15 from 10, 1023 from 1000). The plan's
  claim that the Gray code is always read whole held for increments only.

Fix
---

- ``resolve_unit`` qualifies ``tile_resolved`` with the ``rst_n`` port (``port_open``), in both queues, so a last
  beat counts only where the port showed it. The path keeps the two-period bound of the ``res_tvalid`` gate. A
  bound of one period was tried first and dropped: the test-mode bypass of the reset synchronizer gives the timer a
  path from ``rst_n`` to that register in the base netlist too, and the constraint moved the base's placement.
- ``clk_status`` clears the count eight ``clk`` edges after it sets ``compute_in_reset``, through a shift register
  of seven stages that fill with ones during reset (7.5 ns at 1.06 GHz, 6.7 ns at 1,200 MHz). The in-reset level
  reaches the ``hclk`` settle stage within 5.9 ns, and ``ahb_regs`` returns 0 for ``TILES`` while that stage holds
  it. The clear of ``TILES`` ends 12 ``clk`` edges after the fall (11.3 ns at 1.06 GHz), inside the 24 ns minimum.
- The ``rst_n`` comments of both functional constraint files, the crossing reasons of both sign-off
  configurations and the plan's sections Port timing and Crossings say what ``rst_n`` reaches: the two ports'
  gates and the count, not the ingress accept.

Tests
-----

Two tests of the top testbench, written from the interface's sections Resolve stream, Registers and Resets:

- ``reset_lastbeat`` (in the sign-off runs, in the registers run of each design, since sign-off takes at most 12
  runs): 48 trials with ``res_tready`` at 1. When a tile's beat 127 is on the port, ``rst_n`` falls at a distance
  swept from 1 ps before the edge that would take it to the ``clk`` falling edge before that. ``TILES`` is read in
  every ``hclk`` cycle from before the fall to after the release and one more tile, and may read only the bench's
  own count of last beats transferred at the port, or 0, and 0 until the new tile once it has read 0. The port
  must transfer nothing at that edge.
- ``reset_tiles_skew`` (``make bench-skew``): the synchronizer is replaced by a testbench model
  (tests/top/sync_2ff_skew.sv) in which each bit reaches its capture flop after its own random delay, drawn at each
  change, of up to one ``clk`` period, the crossing bound. Counts of 10, 21 and 85 (Gray 0x0F, 0x1F, 0x7F) are
  cleared by ``rst_n`` at random phases in 48 trials, with ``TILES`` read in every ``hclk`` cycle; only the count
  or 0 may be read. The target also runs ``reset_lastbeat`` under the model, on all three designs.

Both fail on the RTL before the mend (commit ``950fa4f``) on all three designs: ``reset_lastbeat`` with ``TILES
read 2 at 441.697 ns, expected 1 or 0`` (18 of 48 trials read N+1 in a run that counted instead of stopping),
``reset_tiles_skew`` with ``trial 2, count 10: TILES read 9 at 5020.049 ns, expected 10 or 0`` (8 of 48 trials).
Without the model the skew test refuses to run, and with ideal synchronizers the old RTL passes it, which is the
case that a two-state simulation hides. On the mended RTL both pass on all three designs. The existing runs of
both grades' benches pass unchanged (12 of 12, 1.959 results a cycle), and ``make resolve-check`` (lock-step and
proof between the two queues, both now driven with ``port_open``) passes, with its damaged cases failing.

Runs
----

The build folder started empty (the machine's earlier build folders were gone). The first build, of commit
``950fa4f`` (before the mend), laid out both lanes and the 1.06 GHz base through its ECO stages; its folder was
then taken on in the working tree at ``c63c108`` (the RTL) and the later commits, where every stage whose inputs
changed was built again. The base synthesis under ``FANON_BASE`` came out byte-identical, and with the constraint
files' comments changed the base's placed, routed and ECO DEFs and its netlist are byte-identical (``cmp``) to the
``950fa4f`` build's (routed base DEF SHA-256 ``7e2913d2...``, netlist ``c128997e...``). The grade's lane stages
were up to date; its top was synthesized and laid out from the floorplan on.

Sign-off: ``make signoff SIGNOFF_FLAGS=--record`` at ``a116900`` gave ``rast_lane`` SIGNOFF PASS (27 checks) and
``fanon_rast`` SIGNOFF OPEN on the parasitics row alone (29 passed), but its own flat-timing check failed: the
metal stage's first copy of a shared NOR2 (below) had left five buffers driving nothing, and the check found
``rebuffer4764/Y`` without parasitics. After the fix (``7a7f024``) the metal stage and the GDS were rebuilt,
``signoff run signoff/fanon_rast.toml --record`` gave SIGNOFF OPEN on the parasitics row alone again (29 passed),
and the own checks ran again. ``make signoff-1200 SIGNOFF_FLAGS=--record``: ``rast_lane_1200`` SIGNOFF PASS
(27), ``fanon_rast_1200`` SIGNOFF OPEN on the parasitics row alone (28 passed); three own checks failed (below).
``make handoff`` and ``make pictures`` ran on the same build. The parasitics row, tried again on both layouts,
counted the same 5,586 seam nets.

1.06 GHz design: metal revision 2
---------------------------------

The stage (flow/fanon_rast/metal_eco.tcl) builds both revisions on the routed base. The second revision's part:

.. list-table::
   :header-rows: 1

   * - clusters
     - cells
     - function
   * - c63
     - NAND2, INVx1, NOR2
     - ``tile_resolved`` ANDed with the ``rst_n`` port (branch ``net9281``, a sink 44.7 um away); the count's
       copy of the shared NOR2
   * - c67, c68, c72, c74
     - 7 flops, 7 NOR2
     - ``u_status.clear_delay[1]`` to ``[7]``, each joined to the nearest scan chain link
   * - c73
     - BUFx4, INVx4
     - the clear and its complement to eight pins of the count's logic
   * - c67, c71, c72
     - 2 INVx1, 3 NAND2, 1 BUFx4
     - ``TILES`` masked while the in-reset level is seen: 15 read terms through the OR group net they share
       (``net1314``), bit 8 at its own pin
   * - c69, c73, c74
     - 2 INVx1, 1 NAND2, 1 AOI21
     - ``ID`` bit 1 at address 0 (the first revision's bit 0 patch, moved)

The count registers' logic took the synchronized reset at nine pins. Eight feed only the count and take the clear.
The ninth, a NOR2 of the reset and ``tile_resolved`` in the channel (``remap11737``, 250 um west of the count),
also feeds the credit return. A first copy at its place missed setup by 159 ps, with the clear sent out there
through an unbuffered wire, and by 130 ps through five repeaters. The second copy stood beside the count on the
last buffer of the chain that carried the NOR2's output east, and left the chain before it driving nothing, which
the own flat-timing check caught. The copy now stands there and the chain carries the NOR2's other input,
``tile_resolved``, to it, so every buffer keeps its load. The stage logs::

    METAL count clear: remap11737 copied beside load_slew9176, its buffers from rebuffer4760 carry net11190
    METAL TILES mask on net1314, in the OR group of 15 of 16 read terms
    METAL TILES bit 8 masked at its own term (_36064_)
    METAL 71 spares used, 145 nets routed again

Sign-off's ``frozen`` check: 14 of 14 items, 0 cells added, removed, resized or moved, 147 nets rerouted, base
layers, clock tree and the layers V0, V7 to V9, M8, M9 and Pad unchanged. ``equiv`` proves 6,205 of 6,205
registers' next states and 165 outputs equal to the revision's synthesized netlist.

New paths at sign-off's corners, from a session on the metal layout with the flow's extraction (ps of slack):

.. list-table::
   :header-rows: 1

   * - path
     - SS setup
     - FF setup
     - SS hold
     - FF hold
   * - clear stage to clear stage
     - 664.9
     - 803.2
     - 81.7
     - 31.2
   * - last clear stage to the count
     - 514.8
     - 714.3
     - 180.8
     - 77.7
   * - ``tile_resolved`` to the count
     - 606.3
     - 749.8
     - 127.6
     - 60.8
   * - ``rst_n`` to ``tile_resolved`` (1,886 ps maximum delay)
     - 773.6
     - 1210.1
     - no check
     - no check
   * - in-reset settle stage to ``ahb_hrdata``
     - 683.2
     - 965.4
     - 198.8
     - 92.4

From ``rst_n`` the path to ``tile_resolved``'s data takes 657 ps at SS and 399 ps at FF, and the path to the
``res_tvalid`` port 669 and 334 ps.

1,200 MHz grade: new layout
---------------------------

The grade's top was synthesized from the mended RTL (29,916 cells against 30,323) and laid out with release
1.6.1's scripts. Sign-off: setup +21.2 ps at SS (``res_tready`` into ``u_resolve.entry_valid[2]``; release
1.6.1: +10.4 ps), hold +15.5 ps at FF. The floorplan rounds each region's width to 1.728 um from its cell area,
and the outline came out one step narrower, 984.096 x 160.92 um.

Three own checks fail:

- Flat timing: neighbouring lanes at columns 3 and 4 (either side of the split trunk root) differ by 11.9 ps
  (row 0) and 11.5 ps (row 1) at SS, and 11.9 and 11.6 ps at FF, against 10 ps. The east half is early. The ECO
  read ``TRUNK ROOT gap 10.3/8.0 ps (mean 9.2), root spans 83.4 ps over 436.5 um, 0.764 ps/um: move 11.99 um``,
  and the move gave about 21 ps, nearly three times the estimate; in release 1.6.1 a 19.6 um move gave 16.8 ps.
  The delay per micron of the root's spans is not a property that holds across a move that reroutes them. All
  other flat figures pass: setup +10.8 ps at SS, hold +7.0 ps at FF, shift +713.3 / +7.0 ps, insertion and skew
  422.7 / 67.5 ps at SS.
- Bump feed points and bump currents: the committed array was generated centred on release 1.6.1's outline and is
  0.864 um west of centre on this one (``FAIL: feed point (25.16, 20.46) lies under no bump``). It was not
  regenerated, since sign-off's IR drop ran with it.

The grade is therefore not closed in release 1.6.2.

Results
-------

.. list-table:: Sign-off and own checks of the release 1.6.2 run
   :header-rows: 1

   * - figure
     - 1.06 GHz, release 1.5
     - 1.06 GHz, release 1.6.2
     - grade, release 1.6.1
     - grade, release 1.6.2
   * - verdicts (lane, top)
     - PASS 28, OPEN 30
     - PASS 27, OPEN 29 (with ``--record``)
     - PASS 27, OPEN 28
     - PASS 27, OPEN 28
   * - top setup at SS, hold at FF (sign-off)
     - +24.6, +15.0 ps
     - +24.6, +15.0 ps
     - +10.4, +16.6 ps
     - +21.2, +15.5 ps
   * - flat setup at SS, hold at FF
     - +17.3, +7.1 ps
     - +17.4, +7.1 ps
     - +10.8, +7.0 ps
     - +10.8, +7.0 ps
   * - hierarchy insertion / skew at SS
     - 416.3 / 31.4 ps
     - 416.3 / 31.3 ps
     - 429.9 / 67.8 ps
     - 422.7 / 67.5 ps
   * - neighbouring lanes, SS / FF (limit 10 ps)
     - 2.5 / 2.9 ps
     - 2.5 / 2.9 ps
     - 6.2 / 6.0 ps
     - **11.9 / 11.9 ps**
   * - model agreement
     - 4.4 ps
     - 4.4 ps
     - 5.0 ps
     - 5.0 ps
   * - IR sums, VDD / VSS (limit 3%)
     - 1.85 / 2.46%
     - 1.85 / 2.46%
     - 1.90 / 1.46%
     - 1.91 / 1.45%
   * - SLVT share
     - 14.35%
     - 14.35%
     - 18.77%
     - 19.13%
   * - top cells routed (spares included)
     - 40,558
     - 40,558
     - 42,444
     - 42,156
   * - mutants, top (all, control)
     - 26, 16
     - 26, 17
     - 26, 17
     - 26, 16
   * - bump feed points and currents
     - pass
     - pass
     - pass
     - **fail** (array off centre by 0.864 um)

The mutant draw is the same as before and none of its survivors lies in the changed logic: survivors 7
(``data_write`` under ``ahb_hready``, reasoned equivalent since release 1.4.2), 12, 20, 21, 90, 93 and 110, and
on the grade 111, which another run proves equivalent (the control score's run-to-run step).

Not done or not met
-------------------

- The grade's neighbouring lanes and bump checks, above. Its trunk analysis by stage and both grades' bump pitch
  analyses were not run on these layouts.
- The window in which the count and the ``res_tvalid`` port can disagree is the difference of two path delays and
  the clock arrivals at the register and at the chip's receiver; no simulation with delays covers it.
- Two tables that predate this release, the grade's IR drop in the plan and the power table in the integration
  notes (set right here with the new figures), were malformed for a reStructuredText reader.
- CI (``.ci/run``) passed on a clean clone of ``be29599`` with an empty home folder, 21 of 21 steps, exit 0.
