Top: one net that sign-off's extraction reads open
==================================================

The first ``make signoff`` from a clean checkout of bdcbdca gave SIGNOFF PASS
for the partition, and the top's run failed ``parasitics`` at every corner::

    fail slow_1p08V_125C: 1 of 32227 loaded nets have no or partial parasitics (unrouted or open?): _05328_

The net joins an or2 (``_28051_``) to five gates in the top's strip. Its
drawn wires are whole: the router reports no violation, the flow's own
extraction of the routed database joins all six pins, and sign-off's LVS of
the GDS passes. In sign-off's SPEF the net's resistors split into two parts,
with the input ``A`` of ``_29115_`` left on a piece of its own::

    8 *105276:A *5638:44 21.1044

Cause
-----

Sign-off builds its database from the DEF with OpenROAD's reader, which
rebuilds each net's wire from the order of its paths. The router wrote the
Metal2 branch up to ``_29115_/A`` (from (1820.16, 1710.66) to
(1820.16, 1712.97)) before the segment that reaches its first point from
below. We swapped those two lines in a copy of the DEF and extracted both
copies in the same way, with OpenROAD, the kit's rules and sign-off's via
resistances. The copy reads the net whole, with the same resistances and
every other net unchanged::

    8 *5638:19 *105276:A 21.1044

Attempts
--------

================================================ ===================================
Attempt                                          Nets read partly open
================================================ ===================================
The DEF as the router wrote it                   1 (``_05328_``)
The two paths swapped by hand (diagnosis only)   0
The net's wires destroyed and routed again       1: the router drew the same wires,
in the repair stage                              in the same order
Every net's paths reordered so that each starts  1, and 70 other nets changed their
on a point drawn before it (segments reversed    resistance or capacitance, so the
where needed)                                    reader's rule is not this one
================================================ ===================================

Neither a change to the design nor a rewrite of the router's DEF is made
for this. The item stays open in ``signoff/pending`` as a fault of sign-off's
reader, and ``make check-spef-nets`` stands in for it: every net of both
levels' final SPEFs, from the flow's extraction, must join all its pins
through its resistors. It passes on the layout of bdcbdca (32,227 nets at the
top, 0 split) and fails on sign-off's SPEF of the same layout and on a copy
of the flow's SPEF with one net's resistors taken out (its self-test).

Not checked: whether other DEF readers share the fault, and why OpenROAD's
reader joins the 149,232 other paths of this DEF that start ahead of their
branch point but not this one.

Tried again
-----------

``signoff run signoff/anhinga.toml --only parasitics`` on the layout of
``make signoff`` at 2a35bff, with sign-off 1.6d, still reads ``_05328_``
partly open at all three corners (110 s). The reader rebuilds each net's
connectivity from its shapes, joining every pair of touching segments and
then removing the loops that this makes. At the point (1820.16, 1710.66)
four Metal2 segments and a Via1 of ``_05328_`` meet, so many of those
joins are redundant, and which of them survive depends on the path order;
with the router's order the branch to ``_29115_/A`` is left without one.
This reading comes from the reader's source, not from a trace of the run.

On the layout of 10cd2a0
------------------------

The flow now extracts its routed stages with OpenROAD as sign-off does and
reads the port budgets again on each stage's wires
(``wire_model.rst``), which changed the placement and the routes of the top.
On that layout sign-off's ``parasitics`` passes at all three corners, in the
timing groups run on the layout and in the whole run of ``make signoff`` at
10cd2a0, so the row was taken out of ``signoff/pending``. Nothing was done
to the layout or the DEF for this. The fault is the reader's, and another
layout can meet it again; ``make check-spef-nets`` still checks every net of
the hand-off SPEF files, which come from the router's own extraction.
