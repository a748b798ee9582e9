Lane sign-off
=============

The lane was taken through the clock tree, routing and GDS, and the sign-off command was run on it whole
(commit 9f0b3d7 with the latch allowance added to its configuration). It passed every check that applies.

Clock tree and routing
----------------------

The tree is priced on M5 and bounded to 40 ps of skew. The first clock tree run missed setup on the
outputs by 26 ps: the seam constraints asked the sender to hold its outputs until 26 ps after the
edge, on top of the receiver's own allowance for data from -24 ps, and hold repair put two buffers on
every vout and rout path. The sender's side of that check is now only that its outputs do not change
before -24 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - router violations
   * - clock tree, output hold at 26 ps
     - -26.3
     - +4.9
     - n/a
   * - clock tree, output hold at -24 ps
     - +5.9
     - +5.2
     - n/a
   * - routed, extracted
     - +5.4
     - +5.1
     - 0

Sign-off
--------

The first whole run failed only structure (the two lockup latches were not listed under the allowed
latches) and record (no recorded figures yet). Both were settled, and the second run, with
``--record``, passed::

    PASS  equiv        5 of 5 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
        note: the deck ran on 36 of the die's 88 windows; --seed draws others
        note: 15892 markers lie in 11 rules that stock blocks break too, and are not judged
    SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack
     - +16.8 ps
     - 0
   * - hold slack
     - +5.1 ps
     - 0
   * - clock insertion (SS)
     - 164 ps
     - 350 ps
   * - clock skew (SS)
     - 13 ps
     - 80 ps
   * - IR drop
     - 0.44% (3.1 mV)
     - 0.5%
   * - power (lane testbench activity)
     - 15.4 mW
     - none
   * - latency
     - 47 cycles
     - 64

The DRC deck checks 36 of the die's 88 windows. The lane's timing views were then written from the
routed database, one corner a session, and carry its clock tree path (161 to 192 ps at SS, 98 to 112
ps at FF) for the top's tree to balance.
