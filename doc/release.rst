Release 1.0
===========

Release 1.0 of Anhinga-LLRF is commit 10cd2a0, tagged ``v1.0``. It holds the
block of the specification at a core clock of 115 MHz, the top ``anhinga``
with its four ``cavity`` partitions, closed on IHP SG13G2 with the approved
cell list. ``make signoff`` ran from a clean checkout of that commit, and
``signoff run --release`` then ran on the same build at both levels
(``runs/closure.rst``).

Contents
--------

The repository holds the RTL, the testbench, the constraints, the flow and
the documents. ``make handoff`` builds the package for the chip from a clean
checkout into ``build/handoff``, and ``make check-handoff`` reads it back:

* GDS, final scan-inserted netlist and LEF abstract of each level;
* Liberty views of each level at the slow, typical and fast corners;
* SPEF of each level at each corner, and the constraints of each mode
  (func, shift, capture);
* the approved-list report of each level, the south pin list, and a
  manifest with each file's size, SHA-256 and build.

None of these files is committed. :doc:`integration` describes the package
for the chip integrator, :doc:`interface` the register port and its map, and
:doc:`specification` the design.

Sign-off
--------

============ ============================================ =================
Level        Run                                          Verdict
============ ============================================ =================
cavity       ``signoff run signoff/cavity.toml --record`` SIGNOFF PASS (29)
             in ``make signoff``
anhinga      ``signoff run signoff/anhinga.toml           SIGNOFF PASS (30)
             --record`` in ``make signoff``
cavity       ``signoff run signoff/cavity.toml            SIGNOFF PASS (30)
             --release``
anhinga      ``signoff run signoff/anhinga.toml           SIGNOFF PASS (31)
             --release``
============ ============================================ =================

Every own check of ``make signoff`` passed as well, and ``signoff/pending``
is empty.

Main figures of the ``make signoff`` run at 10cd2a0:

================================== ================== ==================
Figure                             cavity             anhinga
================================== ================== ==================
Setup slack, slow corner           +0.869 ns          +0.890 ns
Hold slack, worst mode and corner  +0.071 ns          +0.073 ns
Static IR drop, worst rail         0.043%             0.183%
DRC markers, LVS                   0, clean           0, clean
Power, typical corner              12.9 mW            65.1 mW
Cells after synthesis              22,620             25,680
================================== ================== ==================

Loop latency is 33 cycles against 43, and the image ripple 0.38% at 2 MHz
against 1%. Every own check passed in the same run: scan shift, reset from
an unknown state, flat timing in every mode and corner, the hold-buffer
share, the SPEF nets, the cells of both levels, the floorplans, the image
check and the hand-off read-back.

What it leaves open
-------------------

The README's list of open items holds at this release. In short:

* The image canceller needs NCO table words of magnitude 0.998 to 1, and the
  ripple limit holds for a second harmonic of the gap voltage up to 0.5%.
* The step-response bound holds for the testbench's cavities at R = 8.
* Timing before routing reads long, tightly coupled nets light, by up to
  0.6 ns at global routing; the repair after routing works on the same
  extraction as sign-off.
* Sign-off's DEF reader has cut a net of an earlier layout; this layout
  reads whole, but a new layout can meet the fault again.
* Six mutants survive, three at each level, and the testbench notes give for
  each why no test written from the specification sees it
  (``tb/README.rst``).
