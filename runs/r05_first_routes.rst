First detailed routes
=====================

Two detailed routes, each from a global route of r04, both finished with no
router violation and no antenna violation. Each was extracted with the
platform's OpenRCX rules and timed with one corner loaded (``make timing``
with the routed database and its SPEF).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Router
     - WNS, slow (ns)
     - TNS, slow (ns)
     - Failing endpoints
     - Hold, fast (ns)
   * - a
     - before the BIST address fix (r04 run e)
     - 16 min, 0 violations
     - -1.84
     - -41.86
     - 68
     - -0.02
   * - b
     - with the BIST address fix (r04 run f)
     - 23 min, 0 violations
     - -1.77
     - -19.79
     - 45
     - -0.08

Extraction against the estimates
--------------------------------

Run b passed the global-route gate at -0.41 ns, yet extracted at -1.77 ns.
The worst path is the read select across the band::

     1    0.095    1.902    1.302    7.267 ^ _16097_/Y (sg13g2_a221oi_1)
     1    0.192    1.994    2.420    9.688 v _16103_/Y (sg13g2_nand2_1)
                   1.999    0.084    9.772 v u_core.u_record_buffer.read_record[46]$_DFF_PN0_/D
                                    -1.768   slack (VIOLATED)

Global routing had put 0.042 pF on the ``a221oi_1`` output and the path at
+0.15 ns, so no repair touched it. Over a sample of 845 nets the extracted
wire capacitance is 1.13 times the global-route estimate and 1.18 times the
placement estimate in sum, but single long nets reach 2 to 3.4 times. The
gap binds only on the long nets of the record buffer: the read select, the
bank addresses from the write pointer (``fanout2242``, a ``buf_1`` on
0.381 pF) and the bank data.

Fixes
-----

- RTL: the read select is registered in two halves of the band (commit
  "Read select in two halves of the band, one cycle more of read latency").
- Flow: an ECO stage (``make eco``, flow/eco.tcl) extracts the routed
  database, repairs slew, load, setup and hold against the extracted wires,
  and routes the design again on the updated guides.

Two ECO attempts failed before that form. With only the changed nets
unrouted, the router stopped reading its own wires into the banks' off-grid
pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(452.9, 830.13) end=(453.12, 829.5), layer Metal2 on net net4868

With those nets also unrouted, the router found a guide for every net and
routed all of them over the old wires, with 251,238 violations after the
first pass, and the run was stopped.

Extraction also warned about pins that do not exist::

   [WARNING STA-1652] 6_final.spef line 684473, pin clock_balance_30_1:34 not found.

The clock trunk and balance scripts gave a new net the name of the buffer
that drives it, so the SPEF name map held one name for a net and an
instance, and the reader dropped the coupling of those clock nets. The nets
now take the suffix ``_net``.
