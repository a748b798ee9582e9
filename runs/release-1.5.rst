Release 1.5
===========

Release 1.5 is the first metal revision of release 1.4.2. It adds ``STATUS`` bit 3, which reads 1 once the slice
holds no work, and sets the metal revision in ``ID`` (0x46520101), and it makes both with spare cells in the metal
and via layers alone. The base layers are release 1.4.2's, rebuilt in the same run from the RTL frozen at
``962f0ea``. The revision's RTL froze at ``fe497dd``.

The release 1.5 run is a clean checkout of commit ``b1235d2`` built with ``make signoff SIGNOFF_FLAGS=--record``,
``make handoff``, ``make pictures`` and ``make spare-check-fails reset-check-fails`` from an empty build folder.
The same build was then signed off again at commit ``1200402``, which adds only the frozen layers to the top's
sign-off configuration, with ``make signoff SIGNOFF_FLAGS=--record``; no stage was rebuilt. The figures below
come from that second sign-off and the own checks of the run. The bump pitch analysis was not run again.

The change
----------

*Fanon-RAST interface*, section Registers, subsection Idle, defines bit 3 and its guarantee: 1 within 6 ``clk``
plus 3 ``hclk`` cycles (13.2 ns) of the last ``res_tlast`` beat, and never 1 while work accepted more than 2
``clk`` plus 3 ``hclk`` cycles (9.4 ns) before the read's data phase is still held. The slice holds work while
ingress holds a beat, a tile is open, or a tile holds a buffer credit (*Fanon-RAST design review*, rows M-1 and
M-2). ``ID`` now has fields: part code, base layer revision and metal revision. The RTL adds five registers:

.. list-table::
   :header-rows: 1

   * - RTL register
     - spare flop
     - clock
     - scan
   * - ``u_ingress.stream_tile_open``
     - ``spare_c17_flop_1``
     - ``clk``
     - chain 2, ahead of ``u_dispatch.pixel[0]``
   * - ``u_status.work_seen``
     - ``spare_c17_flop_0``
     - ``clk``
     - chain 2, ahead of ``u_dispatch.job_tile_end``
   * - ``u_status.slice_busy``
     - ``spare_c37_flop_0``
     - ``clk``
     - chain 2, ahead of ``return_pipe_valid[0]``
   * - ``u_regs.idle_sync.capture_stage``
     - ``spare_c73_flop_0``
     - ``hclk``
     - off, as every synchronizer (*Fanon-RAST plan*, section Modes, scan and test)
   * - ``u_regs.idle_sync.settle_stage``
     - ``spare_c73_flop_1``
     - ``hclk``
     - off

The metal stage (``make top-metal``, ``flow/fanon_rast/metal_eco.tcl``) checks first that the revision's
synthesis adds exactly these registers and removes none::

    METAL registers added by the revision: u_ingress.stream_tile_open u_regs.idle_sync.capture_stage
      u_regs.idle_sync.settle_stage u_status.slice_busy u_status.work_seen; removed: none
    METAL scan: spare_c17_flop_1 joins the chain ahead of u_dispatch.pixel\[0\]$_DFFE_PP_ (1.6 um more wire)
    METAL scan: spare_c17_flop_0 joins the chain ahead of u_dispatch.job_tile_end$_DFF_P_ (1.1 um more wire)
    METAL scan: spare_c37_flop_0 joins the chain ahead of return_pipe_valid\[0\]$_SDFF_PP0_ (4.2 um more wire)
    METAL 47 spares used, 96 nets routed again

Spares used by cluster
----------------------

The cones were mapped by hand onto the spare kinds; the stage takes the nearest free spare of each kind. The list
is ``build/fanon_rast/metal/used_spares.tsv``, and the routed picture (runs/fanon_rast_routed.png) rings each used
cell.

.. list-table::
   :header-rows: 1

   * - clusters
     - cells
     - function
   * - c16 to c19, by the ingress and the dispatcher's credits
     - 2 flops, 7 NAND2, 5 NOR2, 3 INVx1, 1 INVx4, 1 AOI21
     - open-tile register and its cone (push, load or keep, reset); first work register and its cone
   * - c20, c23, c26, c29, c32, c35
     - 6 BUFx4
     - channel repeaters to the second work register, about 65 um apart
   * - c37
     - 1 flop
     - second work register, halfway along the die
   * - c38, c40 to c58 (every third), c68
     - 1 INVx4, 8 BUFx4
     - the crossing to the register block, about 510 um
   * - c68, c69, c72 to c74, beside the register block
     - 2 flops, 2 NAND2, 1 NOR2, 5 INVx1, 2 AOI21
     - synchronizer (clock pins moved to ``hclk`` leaf 1), address decode, ``ahb_hrdata[3]`` and ``[0]``

The spare check accepts the 47 listed spares and gives what is left::

    Spare cells of fanon_rast: 75 clusters (75 expected), 1125 cells, 47 used by build/fanon_rast/metal/used_spares.tsv, 1078 unused
    AOI21x1 75/3/72  BUFx2 75/0/75  BUFx4 75/14/61  ICGx1 75/0/75  INVx1 75/8/67  INVx4 75/2/73
    NAND2x1 150/9/141  NOR2x1 150/6/144  OAI21x1 75/0/75  SDFHx1 150/5/145  TIEHIx1 75/0/75  TIELOx1 75/0/75
    spare area 147.623 um2 (unused 142.184 um2), ... spares 2.45 % of the two (unused 2.36 %)

(count/used/unused, condensed from the check's table). Its damaged cases, run by ``make spare-check-fails``, fail
as they must, the two new ones included: an unlisted spare inverter driving logic (``FAIL: spare_c16_inv1/Y: on
_01970_ ... (spare_c16_inv1 is not listed as used)``) and the list without its first row.

Layers and nets
---------------

Sign-off's ``frozen`` check compares the routed top with the base routed in the same run (7 + 7 items, all
passed): ports, base layers (every cell and fill cell in place), pins, pin order, outline, clock tree, and the
layers V0, V7, M8, V8, M9, V9 and Pad unchanged. Its figures: 0 cells added, removed, resized or moved, 97 nets
rerouted. The clock-tree item allows two changes, the synchronizer's flops moved from ``clk`` leaf 38 to ``hclk``
leaf 1 (row M-3), with the reason in the configuration. A scratch run of the check, holding M1 to M7 and V1 to V6
as well, failed on each of them, with these counts of changed nets: M1 89, V1 89, M2 96, V2 90, M3 90, V3 70,
M4 71, V4 45, M5 45, V5 27, M6 27, V6 12, M7 12. The revision therefore changes 13 masks, M1 to M7 and V1 to V6.

The base is release 1.4.2 exactly: the run's routed base DEF and netlist and the lane's routed DEF have the same
SHA-256 as the release 1.4.2 run's, and the base synthesis from the history's RTL is byte-identical to it.

New paths
---------

Sign-off slack of the new paths (ps; SS setup, FF hold, functional mode):

.. list-table::
   :header-rows: 1

   * - path
     - SS setup
     - FF setup
     - FF hold
   * - ingress registers to ``work_seen`` (``u_ingress.main_valid``)
     - 393.9
     - 680.6 (from ``count[0]``)
     -
   * - reset synchronizer to ``stream_tile_open``
     - 316.0
     - 563.7
     -
   * - ``work_seen`` to ``slice_busy`` (430 um)
     - 232.5
     - 559.1
     -
   * - ``slice_busy`` to ``capture_stage`` (crossing, 943 ps maximum delay)
     - 163.9
     - 553.5
     - no hold check (crossing)
   * - ``capture_stage`` to ``settle_stage``
     - 2,336.0
     - 2,405.5
     -
   * - ``data_index`` to ``ahb_hrdata[0]`` / ``[3]``
     - 624.7 / 643.7
     - 943.7 / 953.7
     -
   * - scan links into and out of the new flops
     - 724.4 and more
     -
     - 23.3 (``u_dispatch.job_lane[2]`` to ``spare_c17_flop_0/SI``)

In shift mode the same links hold 23.3 ps at FF and their setup is above 4.7 ns at SS.

Test changes
------------

The top's testbench gains the idle test. Sign-off's bench takes twelve runs at most, so the idle test follows the
registers test in one run, ``+test=registers,idle +seed=12``: a run may now name several tests, separated by
commas, which follow one another with the traffic dropped between them and the next reset starting 0.1 ns after a
``clk`` edge. The idle test polls ``STATUS`` back to back and a monitor judges every read against the testbench's
own count of work (a waiting first beat, an open tile, tiles closed and not yet resolved, the credit's return),
through a workload with held last beats, ``hresetn`` alone in traffic and at rest, ``rst_n`` alone in traffic,
stream errors at rest and in an open tile, a first beat waiting 200 cycles, an open tile of three triangles without
groups and a pause, commits, and the end of traffic. In the run: 1,295 reads judged busy, 772 idle, 32 inside the
uncertainty window. Changed lines of tests/top, by check:

.. list-table::
   :header-rows: 1

   * - check or task
     - change
   * - module constants
     - ``ID_VALUE`` 0x46520100 to 0x46520101; ``STATUS_IDLE`` (0x8) added
   * - ``check_registers_idle``, "STATUS at rest"
     - expects ``STATUS_IDLE | error_bit``
   * - ``run_reset_compute``, "STATUS after rst_n"
     - expects ``STATUS_IDLE``
   * - ``run_reset_min``, "STATUS after hresetn"
     - expects ``STATUS_IDLE``
   * - ``run_malformed``, "STATUS before any stream error" and "STATUS keeps the stream error"
     - expect ``STATUS_IDLE`` and ``STATUS_IDLE | 1``
   * - ``run_registers``, "STATUS reset value" and "STATUS after a write"
     - expect ``STATUS_IDLE``
   * - section IDLE MODEL (new)
     - the work model, ``judge_idle_bit``, the ``hclk`` read monitor, the poller and ``idle_case``
   * - ``run_idle`` (new)
     - the cases above; it ends with ``ID`` and ``STATUS`` at rest
   * - test selection
     - ``run_test`` and a comma-separated list of tests in ``+test=``

No check was removed or weakened; the bit-mask polls are unchanged. The four-state reset check now reads
``STATUS`` 24 times from the first ``hclk`` cycle after ``hresetn`` and requires bit 3 known and 1 (``STATUS bit 3
idle in 24 reads from 12.500 ns: pass``); its new damaged case, the second work register holding its own value,
fails with ``STATUS bit 3 unknown in 24 of 24 reads``. The idle test was seen to fail on damaged RTL copies: the
open tile left out of ``holding`` (``STATUS bit 3 reads idle at 5236.697 ns (00000009), work held since the clk
edge at 5218.091 ns``), bit 3 tied to 1 and to 0, ``expect_second`` left out, and the credits left out.

Sign-off's function group ran the revised testbench: bench 16 of 16 items, coverage 98.7% of lines and 98.1% of
branches, gatesim on the revision's synthesized netlist and on the metal revision's routed netlist from three
random starts and all ones (24 of 24 items), mutants 26 of 30 and 16 of 20. The draw took mutants in every changed
module (``tile_dispatch.tiles_held`` inverted, ``tri_ingress`` skid and main valid, ``clk_status``, ``ahb_regs``'
``write_rg``), all caught but one: survivor 7 in ``ahb_regs``, ``data_write`` inverted under ``ahb_hready``, which
also survived in release 1.4.2. That register's value reaches a write only together with an address, and
``data_index`` is 0 (``ID``, read only) whenever the last sampled address phase was not an access, which is the case
through every cycle with ``ahb_hready`` low under AHB-Lite; it is listed as reasoned equivalent under the protocol,
not proved.

Attempts
--------

A trial metal stage with both work registers by the ingress (one ``clk`` register in the RTL at the time, the
crossing from its output) missed the single-cycle path from the ingress registers by 85 ps at SS: 136 ps of
clock to output, 260 ps of cone and 470 ps of channel wire in six hops of ``BUFx4``. The RTL took a second register
(commit ``fe497dd``), whose spare flop stands halfway along the channel; the crossing then carries the other half
with 163.9 ps to spare. A first combined bench run failed at the second test's reset, which fell on a ``clk``
edge that the reset monitor samples; the next test now starts 0.1 ns after the edge.

Verdicts
--------

::

    SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fanon_rast (not signed off): 29 passed; open: parasitics; not applicable: antenna, rebuilt,
      faults, record

``frozen``, ``equiv`` (6,198 of 6,198 registers, 165 of 165 outputs proved equal to the revision's netlist) and
``rtl`` (400 of 26,439 compare points rest on random runs, the blenders' restructured multipliers, as before) pass
at the top. The open item is the parasitics check's count of the 5,586 abutted seam nets, the same as in every
release since 1.1; the seam-nets check passes. Every own check passes.

Nothing given back
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (floor)
     - release 1.4.2
     - release 1.5
   * - sign-off setup / hold, lane (ps)
     - +20.6 / +5.5
     - +25.1 / +7.0
     - +25.1 / +7.0
   * - sign-off setup / hold, top (ps)
     - +16.3 / +14.5
     - +24.8 / +15.0
     - +24.6 / +15.0
   * - flat setup SS / hold FF (ps)
     - positive
     - +17.3 / +7.1
     - +17.3 / +7.1
   * - flat shift setup / hold (ps)
     - positive
     - +706.8 / +7.1
     - +707.5 / +7.1
   * - neighbouring lanes, SS / FF (ps)
     - within 10
     - 2.5 / 3.0
     - 2.5 / 2.9
   * - insertion / skew through the hierarchy, SS (ps)
     - 595 / 100
     - 416.3 / 31.4
     - 416.3 / 31.4
   * - model agreement (ps)
     - within 10
     - 4.4
     - 4.4 (lane views unchanged)
   * - IR top VDD / VSS, sums (%)
     - 2.5, 3.0
     - 1.49 / 2.11, 1.85 / 2.46
     - 1.49 / 2.11, 1.85 / 2.46
   * - cells other than spares
     - 482,550
     - 477,721
     - 477,721; spares 8,805 (47 used, 8,758 unused)
   * - hold cells, lane / top
     - 972 / 4,721
     - 923 / 3,279
     - 923 / 3,279
   * - workload power (mW)
     - 300.2
     - 288.4
     - 288.4
   * - longest chain, shift cycles a pattern
     - 24,952
     - 13,245
     - 13,248

The top's setup moved by 0.2 ps on a base path whose neighbours were routed again; the worst ends are the
resolve entries behind ``res_tready`` as before. Flat timing, insertion and model agreement are those of the own
checks of this run.

Open
----

- The parasitics check's seam nets (a fault of the check; the seam-nets check stands in).
- The idle guarantee is tested in simulation, where the synchronizer always takes two ``hclk`` edges: a ``clk``
  side one or two cycles slower than specified would still pass the idle test, three fail.
- The specification gives no bound after which a dropped malformed beat stops counting; the idle test judges no
  read from a stream error at rest until the next tile ends.
- Survivor 7 (``ahb_regs.data_write`` under ``ahb_hready``) is reasoned equivalent under the bus protocol, not
  proved.
- The base layers rest on the repository's history: the build writes the base RTL out of commit ``962f0ea``, so a
  checkout without history can't build release 1.5.
