Extraction as sign-off reads it, and repair after routing
==========================================================

At 6535e7b the partition's whole sign-off run failed ``electrical`` on one
pin (``rebuffer702/X``, 323.8 fF against Liberty's 300 fF) and found +0.038 ns
of setup slack, while the router's own report of the same layout read
+0.509 ns and no capacitance violation. The flat view of the chip also
missed hold in the shift and capture modes, by 0.109 ns (slow) and 0.073 ns
(fast), from ``core_rst_n`` to the first stage of the core reset
synchronizer.

Cause
-----

The worst path, ``u_capture.tbl_ack`` to ``u_registers.rb_rdata[12]``, crosses
the partition on weak drivers (a flop's Q at 164 fF, an ``a22oi_1`` at
122 fF), so its delay follows the wire load closely. We extracted the
routed layout with the flow platform's rules and read one SPEF for both
corners. Sign-off extracts with the kit's OpenRCX rules and its own via
resistances, and scales the capacitance by 1.12 at the slow corner and 0.88
at the fast one. On that path the two readings differed by 0.68 ns, and the
buffer's load read 289 fF against sign-off's 324 fF, so no repair saw it.

The hold miss came from the test modes. The flow timed and repaired the
functional mode only, in which ``core_rst_n`` has no hold check. Timed in
shift mode, the top's own view of the 6535e7b layout also missed, by
0.036 ns at the fast corner. The flat view is stricter still,
because its port budgets count from the mean clock arrival over every
register, the partitions' too, which comes 0.085 ns (slow) and 0.037 ns
(fast) earlier than the top's own mean.

Fix
---

* The routed stages extract as sign-off does and read one SPEF per corner
  (``extract_corners`` in ``flow/lib/common.tcl``). The router's reading of
  the partition's worst path went from +0.702 ns to +0.025 ns, against
  sign-off's +0.038 ns, and the capacitance violation appeared.
* Repairing stages and reports can time the shift and capture modes beside
  the functional one, each at the slow and fast corners.
* A new stage, ``9_eco``, repairs the routed database in all three modes:
  capacitance and slew with 5% in hand, setup to 0.10 ns and hold to
  0.03 ns, then routes the touched nets again around the others. It reads
  the parasitics from the route's report session, because extraction drops
  the router's patches from a database that is saved afterwards. At the
  top, the four registers behind ``core_rst_n`` and the core-clock scan
  inputs get 0.15 ns more hold during that repair.

Results
-------

Router's figures, extracted as sign-off does (commit a31f552):

========================== ================ ================ ================ ================
Figure                     cavity 8_route   cavity 9_eco     anhinga 8_route  anhinga 9_eco
========================== ================ ================ ================ ================
Setup WNS, func slow (ns)  +0.025           +0.176           +0.467           +0.467
Hold WNS, func fast (ns)   +0.042           +0.083           +0.079           +0.088
Hold WNS, shift fast (ns)  +0.042           +0.083           -0.002           +0.088
Capacitance violations     1                0                2                0
Hold buffers (share)       2,004 (5.29%)    2,163 (5.61%)    1,606 (3.05%)    1,811 (3.36%)
========================== ================ ================ ================ ================

In the partition the repair resized one cell for capacitance and three for
setup, and added 159 hold buffers. At the top it resized two cells and put
six buffers on three nets for capacitance, and added 205 hold buffers. The
detailed router took each stage to 0 violations and 0 antenna violations.

The partition's whole sign-off run on this layout passes (``signoff run
signoff/cavity.toml --record``, 23 minutes):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 266 s
   PASS  electrical   28 of 28 items passed, 252 s
   PASS  drc          3 of 3 items passed, 1367 s
   figures: ... setup_slack_ns=0.17204 hold_slack_ns=0.11205 ...
   SIGNOFF PASS cavity: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``make check-flat-timing`` passes in every mode and corner: setup +0.176 ns
and hold +0.088 ns in the functional mode, and hold +0.299 ns (slow) and
+0.088 ns (fast) in shift and capture.

What is still rough
-------------------

Before routing the flow still estimates wires with the platform's layer
values and no corner scale. At global routing it read the partition's worst
path at +0.509 ns, where the extraction after routing read +0.025 ns, so
the repair after routing does the work that the earlier stages leave. A
layout with less slack at global routing could need more than one round of
it.

The top's whole sign-off run on the same layout (``signoff run
signoff/anhinga.toml --record`` at ce2bcc5, 67 minutes, the DRC deck's extra
rules included) passes too:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 160 s
   PASS  lvs          11 of 11 items passed, 1060 s
         note: black boxes, not checked inside: cavity (passed in .../signoff/cavity/report.json)
   PASS  drc          3 of 3 items passed, 3629 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.668 hold_slack_ns=0.1008 ...
   SIGNOFF PASS anhinga: 30 passed; not applicable: frozen, rebuilt, faults, record

Its static drop is 0.18% and its power 58.9 mW at the typical corner, the
four partitions included.
