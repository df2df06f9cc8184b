Clock trees and global route
============================

Six runs from the placed database of r03 through the clock trees and global
route, each judged at global route before any detailed routing. Detailed
routing starts only where the flow's slack gate passes (setup no worse than
-0.3 ns, hold no worse than -0.05 ns, with global-route parasitics). The
flow's gate reads both corners in one session. Each run was also timed with
one corner loaded (``make timing`` with ``TCF_PARASITICS=global_routing``),
as sign-off times it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gate setup (ns)
     - One corner, slow (ns)
     - Overflow
     - Result
   * - a
     - as committed after r03
     - +0.001
     - -0.15 (placement parasitics)
     - 0
     - gate passes
   * - b
     - 1,720 antenna diodes at the banks
     - -1.31
     - -1.41
     - 0
     - gate fails
   * - c
     - b, with repeaters on nets over 400 um
     - -
     - -
     - not cleared in 30 rounds
     - stopped
   * - d
     - b, repair after the tree with 20% slew and load margin
     - -0.44
     - -0.60
     - 0
     - gate fails
   * - e
     - d, with 0.4 ns of setup margin in that repair
     - -0.50
     - -0.65
     - 0
     - gate fails
   * - f
     - e, with the RTL fix to the BIST address
     - -0.27
     - -0.41
     - 0
     - gate passes

Run b
-----

The diodes moved cells by up to 40 um, and the bank read mux lost its
margin. The worst path left an ``sg13g2_o21ai_1`` driving 800 um::

     2    0.232    3.459    2.794    7.529 ^ _16399_/Y (sg13g2_o21ai_1)
     1    0.050    0.999    1.624    9.154 v _16400_/Y (sg13g2_a221oi_1)
   ...
                                   -1.406   slack (VIOLATED)

The slew of 3.46 ns is over the Liberty limit of 2.51 ns, which the
placement estimate had not shown. Repeaters on every net over 400 um
(run c) put 2,468 buffers into the SRAM channel, and global routing was
still removing horizontal overflow in the channel after 30 rounds, so the
run was stopped. Repair after the tree with a 20% margin on slew and load (run d)
added 240 buffers and cleared it.

Runs d and e
------------

The next worst paths were the record buffer's bank address (a ``buf_1``
fanout buffer on 0.307 pF) and the BIST controller::

     2    0.074    0.477    0.947    3.436 ^ hold6183/X (sg13g2_dlygate4sd3_1)
     3    0.278    1.754    1.955    5.872 ^ hold6184/X (sg13g2_dlygate4sd3_1)
   ...
                                   -0.650   slack (VIOLATED)

``u_mbist.address`` drove both the banks' ``A_BIST_ADDR`` pins and the
controller's own address compare. Hold repair for the banks (about 1 ns at
the slow corner) put 2.9 ns of delay cells on the shared net, inside the
march loop. A setup margin in the repair after the tree (run e) cannot
remove delay that hold repair adds later.

Fix
---

The RTL now gives the banks a separate address register (commit "BIST
address to the banks from a register of its own"), loaded in every march
cycle, so the delay cells stand on the banks' branch alone. Run f then passed
the gate at -0.27 ns (-0.41 ns with one corner, -0.04 ns of hold at the fast
corner on a scan data input), with no overflow, and went on to detailed
routing.
