Runs
====

One row a run that decided something, newest last. Slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, from placement parasitics and ideal clocks unless the stage says otherwise. Hold is judged from the
clock tree on, so placement rows leave it out. Overflow is the global placer's final overflow.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`first-synthesis`
     - rast_lane
     - synthesis
     - -3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,745
     - 3,789
   * - :doc:`first-synthesis`
     - fanon_rast
     - synthesis
     - -2 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,594
     - 7,218
   * - :doc:`lane-placement`
     - rast_lane
     - global and detailed placement
     - -453.6 (scan_out)
     - -895.7
     - n/a
     - 0.099
     - n/a
     - not recorded
     - 4,401
   * - :doc:`lane-placement`
     - rast_lane
     - global and detailed placement
     - +11.8
     - 0
     - n/a
     - 0.099
     - n/a
     - 26,964
     - 4,458
   * - :doc:`top-placement`
     - fanon_rast
     - global and detailed placement
     - -611.4 (scan_en)
     - -1,073,630
     - n/a
     - not recorded
     - n/a
     - not recorded
     - 137,720
   * - :doc:`top-placement`
     - fanon_rast
     - global and detailed placement
     - -276.7
     - -32,324
     - n/a
     - not recorded
     - n/a
     - not recorded
     - 135,607
   * - :doc:`top-placement`
     - fanon_rast
     - global and detailed placement
     - -19.1
     - -63.2
     - n/a
     - 0.099
     - n/a
     - 40,569
     - 133,971
   * - :doc:`top-placement`
     - fanon_rast
     - global and detailed placement
     - -149.7
     - -17,752
     - n/a
     - not recorded
     - n/a
     - not recorded
     - 133,755
   * - :doc:`top-placement`
     - fanon_rast
     - global and detailed placement
     - +15.4
     - 0
     - n/a
     - 0.099
     - n/a
     - 39,496
     - 133,781
   * - :doc:`lane-signoff`
     - rast_lane
     - routed, extracted (layout flow)
     - +5.4
     - 0
     - +5.1
     - n/a
     - 0
     - 28,933
     - 4,698
   * - :doc:`lane-signoff`
     - rast_lane
     - sign-off
     - +16.8
     - 0
     - +5.1
     - n/a
     - 0
     - 28,933
     - 4,667 (cells)
   * - :doc:`top-signoff`
     - fanon_rast
     - routed, west region at 30%
     - n/a
     - n/a
     - n/a
     - 789 (global)
     - 37, stopped
     - not recorded
     - not recorded
   * - :doc:`top-signoff`
     - fanon_rast
     - routed, extracted (layout flow)
     - +37.7
     - 0
     - +5.3
     - 22 edges
     - 0
     - 42,179
     - 134,243
   * - :doc:`top-signoff`
     - fanon_rast
     - first sign-off
     - n/a
     - n/a
     - -17.7 (shift)
     - n/a
     - 0
     - 42,179
     - n/a
   * - :doc:`top-signoff`
     - fanon_rast
     - ECO on the routed database
     - +23.9
     - 0
     - +14.8
     - n/a
     - 0
     - 43,369
     - n/a
   * - :doc:`top-signoff`
     - fanon_rast
     - second sign-off
     - +29.9
     - 0
     - +13.2
     - n/a
     - 0
     - 43,369
     - 6,280 (cells)
   * - :doc:`closure`
     - rast_lane
     - routed, seam inputs from -14 ps
     - +5.9
     - 0
     - +2.5
     - n/a
     - 0
     - 29,171
     - n/a
   * - :doc:`closure`
     - fanon_rast
     - ECO, clock gated, repair on global routes at 20%
     - +4.7
     - 0
     - +15.2 (shift)
     - n/a
     - 0
     - 47,436
     - n/a
   * - :doc:`closure`
     - fanon_rast
     - ECO, repair on global routes at 5%
     - +13.4
     - 0
     - +14.1 (shift)
     - n/a
     - 0
     - 48,245
     - n/a
   * - :doc:`closure`
     - fanon_rast
     - ECO, no repair on global routes, ECO repair at 20%
     - -48.2
     - n/a
     - +15.3 (shift)
     - n/a
     - 0
     - n/a
     - n/a
   * - :doc:`closure`
     - fanon_rast
     - ECO at 10% with functional setup and hold repair
     - +6.0
     - 0
     - +15.2 (shift)
     - n/a
     - 0
     - 43,114
     - n/a
   * - :doc:`release-1.0`
     - rast_lane
     - release sign-off (SIGNOFF PASS)
     - +16.8
     - 0
     - +5.1
     - n/a
     - 0
     - 28,933
     - 4,667 (cells)
   * - :doc:`release-1.0`
     - fanon_rast
     - release sign-off (SIGNOFF OPEN, parasitics only)
     - +12.5
     - 0
     - +9.3 (shift)
     - n/a
     - 0
     - 43,090
     - 6,133 (cells)
   * - :doc:`lane-clock`
     - fanon_rast
     - closure sign-off with the lanes' clock trunk (SIGNOFF OPEN, parasitics only)
     - +5.0
     - 0
     - +12.6
     - n/a
     - 0
     - 47,577
     - 6,440 (cells)
   * - :doc:`release-1.1`
     - rast_lane
     - release 1.1 sign-off, the closure run (SIGNOFF PASS)
     - +16.8
     - 0
     - +5.1
     - n/a
     - 0
     - 28,933
     - n/a
   * - :doc:`release-1.1`
     - fanon_rast
     - release 1.1 sign-off, the closure run (SIGNOFF OPEN, parasitics only)
     - +5.0
     - 0
     - +12.6 (shift)
     - n/a
     - 0
     - 47,577
     - 6,440 (cells)
   * - :doc:`recovery`
     - rast_lane
     - working build: scan chains ordered again after the clock tree
     - n/a
     - n/a
     - +4.9
     - n/a
     - n/a
     - 28,568
     - n/a
   * - :doc:`recovery`
     - rast_lane
     - release 1.2 sign-off, the recovery run (SIGNOFF PASS)
     - +16.8
     - 0
     - +5.6
     - n/a
     - 0
     - 27,784
     - 4,587 (cells)
   * - :doc:`recovery`
     - fanon_rast
     - release 1.2 sign-off, the recovery run (SIGNOFF OPEN, parasitics only)
     - +18.2
     - 0
     - +14.5
     - n/a
     - 0
     - 40,869
     - 6,042 (cells)
   * - :doc:`release-1.3`
     - rast_lane
     - working build: straps registered, forwarding registers as placed (lane sign-off)
     - -7.3
     - n/a
     - +4.0
     - n/a
     - 0
     - 27,224
     - n/a
   * - :doc:`release-1.3`
     - rast_lane
     - working build: forwarding inverters beside their registers (lane sign-off)
     - +8.1
     - n/a
     - +4.9
     - n/a
     - 0
     - 27,117
     - 4,534 (cells)
   * - :doc:`release-1.3`
     - rast_lane
     - working build: forwarding registers at the east edge (lane sign-off)
     - +20.6
     - n/a
     - +5.1
     - n/a
     - 0
     - 28,053
     - n/a
   * - :doc:`release-1.3`
     - fanon_rast
     - working build: M8 at half the density, IR fed under the bumps (power, IR and slack only)
     - +12.0
     - n/a
     - +14.7
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release-1.3`
     - rast_lane
     - release 1.3 sign-off, the release 1.3 run (SIGNOFF PASS)
     - +20.6
     - 0
     - +5.5
     - n/a
     - 0
     - 27,660
     - 4,621 (cells)
   * - :doc:`release-1.3`
     - fanon_rast
     - release 1.3 sign-off, the release 1.3 run (SIGNOFF OPEN, parasitics only)
     - +16.3
     - 0
     - +14.5
     - n/a
     - 0
     - 39,966
     - 5,914 (cells)
   * - :doc:`release-1.4`
     - rast_lane
     - working build: seam split 200/713 ps, forwarding registers and inverters placed by the placer (slack and power only)
     - +24.8
     - n/a
     - +5.7
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release-1.4`
     - rast_lane
     - working build: seam split 200/713 ps, inverters beside their registers, kept (slack and power only)
     - +30.1
     - n/a
     - +5.5
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release-1.4`
     - rast_lane
     - working build: with spare clusters, hold margins 5 ps (tree) and 6 ps (routing)
     - +33.4
     - 0
     - +4.9
     - n/a
     - 0
     - 27,846
     - 4,599 (cells)
   * - :doc:`release-1.4`
     - rast_lane
     - working build: tree skew bound 20 ps, not kept (skew 8.6 ps, insertion 25 ps longer)
     - +22.5
     - n/a
     - +6.1
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release-1.4`
     - rast_lane
     - working build: hold margins 3 ps (tree) and 7 ps (routing), kept (slack only)
     - +29.1
     - n/a
     - +6.4
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release-1.4`
     - fanon_rast
     - working build: balanced chains, spares, SLVT trunk, LVT tree (flat skew 104.8 ps, not kept)
     - +15.6
     - 0
     - +14.4
     - n/a
     - 0
     - 40,851
     - 6,081 (cells)
   * - :doc:`release-1.4`
     - fanon_rast
     - working build: SLVT tree, trunk balance, ECO setup margin 19 ps (slack only)
     - +26.3
     - n/a
     - +15.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release-1.4`
     - rast_lane
     - release 1.4 sign-off, the release 1.4 run (SIGNOFF PASS)
     - +29.1
     - 0
     - +6.4
     - n/a
     - 0
     - 27,806
     - 4,595 (cells)
   * - :doc:`release-1.4`
     - fanon_rast
     - release 1.4 sign-off, the release 1.4 run (SIGNOFF OPEN, parasitics only)
     - +26.3
     - 0
     - +15.2
     - n/a
     - 0
     - 40,851
     - 6,097 (cells)
   * - :doc:`release-1.4.1`
     - rast_lane
     - release 1.4.1 sign-off, the release 1.4.1 run (SIGNOFF PASS)
     - +25.1
     - 0
     - +7.0
     - n/a
     - 0
     - 27,873
     - n/a
   * - :doc:`release-1.4.1`
     - fanon_rast
     - release 1.4.1 sign-off, the release 1.4.1 run (SIGNOFF OPEN, parasitics only)
     - +20.0
     - 0
     - +15.0
     - n/a
     - 0
     - 46,128
     - n/a
   * - :doc:`release-1.4.2`
     - fanon_rast
     - build C, route stage without buffering (trunk halves 22.6 ps apart at SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,533
     - n/a
   * - :doc:`release-1.4.2`
     - rast_lane
     - release 1.4.2 sign-off, the release 1.4.2 run (SIGNOFF PASS)
     - +25.1
     - 0
     - +7.0
     - n/a
     - 0
     - 27,873
     - 4,607 (cells)
   * - :doc:`release-1.4.2`
     - fanon_rast
     - release 1.4.2 sign-off, the release 1.4.2 run (SIGNOFF OPEN, parasitics only)
     - +24.8
     - 0
     - +15.0
     - n/a
     - 0
     - 40,558
     - 6,022 (cells)
   * - :doc:`release-1.5`
     - fanon_rast
     - trial metal stage, both work registers by the ingress (single-cycle path through 430 um of channel)
     - -85.0 (flow extraction)
     - -85.0
     - +15.6
     - n/a
     - 0
     - 40,558
     - n/a
   * - :doc:`release-1.5`
     - rast_lane
     - release 1.5 sign-off, the release 1.5 run (SIGNOFF PASS), layout of release 1.4.2
     - +25.1
     - 0
     - +7.0
     - n/a
     - 0
     - 27,873
     - 4,607 (cells)
   * - :doc:`release-1.5`
     - fanon_rast
     - release 1.5 sign-off, the release 1.5 run (SIGNOFF OPEN, parasitics only), metal revision on 47 spares
     - +24.6
     - 0
     - +15.0
     - n/a
     - 0
     - 40,558
     - 6,022 (cells)
   * - :doc:`release-1.6`
     - rast_lane_1200
     - release 1.6 sign-off of the grade, the release 1.6 run (SIGNOFF PASS)
     - +17.4
     - 0
     - +6.4
     - n/a
     - 0
     - 28,806
     - 4,711 (cells)
   * - :doc:`release-1.6`
     - fanon_rast_1200
     - first sign-off of the release build at d991a38 (failed: two test_mode slew pins)
     - +23.3
     - 0
     - +15.7
     - n/a
     - 0
     - n/a
     - 6,075 (cells)
   * - :doc:`release-1.6`
     - fanon_rast_1200
     - release 1.6 sign-off of the grade at 8909ce8 (SIGNOFF OPEN, parasitics only)
     - +2.6
     - 0
     - +14.9
     - n/a
     - 0
     - 42,087
     - 6,166 (cells)
   * - :doc:`release-1.6`
     - fanon_rast
     - release 1.6 run of the 1.06 GHz design, checkout of a0647ac without history (SIGNOFF OPEN, parasitics only)
     - +24.6
     - 0
     - +15.0
     - n/a
     - 0
     - 40,558
     - 6,022 (cells)
   * - :doc:`release-1.6.1`
     - fanon_rast_1200
     - attempt 2b (one flavour, spaced trunk held to M6-M7, root move), routed, flow extraction; neighbours 14.8 / 13.5 ps at SS / FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`release-1.6.1`
     - fanon_rast_1200
     - release 1.6.1 sign-off of the grade at f9cff3b, before the scan hold step (SIGNOFF OPEN, parasitics only)
     - +9.5
     - 0
     - +13.7
     - n/a
     - 0
     - n/a
     - n/a
   * - :doc:`release-1.6.1`
     - fanon_rast_1200
     - release 1.6.1 sign-off of the grade at 829d61b (SIGNOFF OPEN, parasitics only); neighbours 6.2 / 6.0 ps at SS / FF
     - +10.4
     - 0
     - +16.6
     - n/a
     - 0
     - 42,444
     - 6,166 (cells)
   * - :doc:`release-1.6.1`
     - fanon_rast
     - release 1.6.1 run of the 1.06 GHz design, checkout of a76668d without history (SIGNOFF OPEN, parasitics only)
     - +24.6
     - 0
     - +15.0
     - n/a
     - 0
     - 40,558
     - 6,022 (cells)
   * - :doc:`release-1.6.2`
     - fanon_rast
     - release 1.6.2 sign-off at a116900, first metal revision 2 patch (SIGNOFF OPEN, parasitics only); own flat timing failed on an unloaded buffer
     - +24.6
     - 0
     - +15.0
     - n/a
     - 0
     - 40,558
     - 6,022 (cells)
   * - :doc:`release-1.6.2`
     - fanon_rast
     - release 1.6.2 sign-off at 7a7f024, metal revision 2 (SIGNOFF OPEN, parasitics only); every own check passes
     - +24.6
     - 0
     - +15.0
     - n/a
     - 0
     - 40,558
     - 6,022 (cells)
   * - :doc:`release-1.6.2`
     - fanon_rast_1200
     - release 1.6.2 sign-off of the grade's new layout (SIGNOFF OPEN, parasitics only); neighbours 11.9 / 11.9 ps at SS / FF (missed), bump checks fail
     - +21.2
     - 0
     - +15.5
     - n/a
     - 0
     - 42,156
     - 6,263 (cells)
   * - :doc:`release-1.6.3`
     - fanon_rast_1200
     - release 1.6.3 first new layout (ID 0x46520300, root trim, root spans bounded apart; SIGNOFF OPEN, parasitics only); neighbours 2.9 / 2.3 ps at SS / FF, hierarchy skew 105.2 ps at SS (missed)
     - +21.7
     - 0
     - +15.8
     - n/a
     - 0
     - 41,741
     - 6,196 (cells)
   * - :doc:`release-1.6.3`
     - fanon_rast_1200
     - release 1.6.3 sign-off of the grade with RVT trunk roots, relaid from the lane clock stage (SIGNOFF OPEN, parasitics only); every own check passes
     - +21.7
     - 0
     - +15.8
     - n/a
     - 0
     - 41,496
     - 6,187 (cells)
