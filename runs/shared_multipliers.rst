Shared multipliers in the partition
===================================

The partition's calibration had two 18 x 16-bit multipliers of its own, and
the tuning loop one 16 x 16-bit multiplier for each gain. At R = 8 the image
canceller's two multipliers had a slot free in most phases, so the frame
schedule in the specification (Image canceller, Calibration and Tuning loop)
now gives the calibration's four products to the canceller's pair, widened
to 20 x 17 bits, and both tuning products to one multiplier on consecutive
edges. Every output register keeps its edge and every value. These runs
check the RTL of b786559 (canceller and calibration) and 5e277ba (tuning
loop) against the 1.0 RTL of d9cf1ec.

Synthesis
---------

``make synth-cavity`` at 4 threads, the whole partition flat. Area includes
the four SRAM macros (241,646 um2), and the slack is synthesis' estimate of
the layout at the slow corner. The middle row is a scratch copy of the RTL
with only the canceller and calibration changed.

=================== ======= ========= =========== ================ ============ ==========================
RTL                 Cells   Registers Area (um2)  Cell area (um2)  Slack (ns)   Latest path
=================== ======= ========= =========== ================ ============ ==========================
d9cf1ec (1.0)       22,624  2,497     560,977     319,331          +0.10        tuning CORDIC to KI product
b786559             20,309  2,375     532,833     291,187          +0.07        tuning CORDIC iteration
5e277ba             19,225  2,315     519,660     278,014          +0.04        CIC integrator to comb
=================== ======= ========= =========== ================ ============ ==========================

In all the partition loses 3,399 cells and 41,317 um2, 12.9% of its cell
area, or about 165,000 um2 over the four copies. The calibration sums and
W share their registers, so the calibration row of the area table loses its
two first stages, its adder and its sum registers, while the canceller row
gains the wider multiplier B and the operand multiplexers. The tuning loop
row loses one ``pipelined_product``. The top's synthesis holds the partition
as a box and gives the same 25,686 cells and 659,931 um2 before and after.

The estimate's latest path moved out of the changed units. A first build of
5e277ba had its latest path from the frequency word through the gain table's
slope into multiplier B (+0.06 ns), and with the slope joined after the other
B operands the path left the canceller. A build without that change, with
the tuning loop still at 1.0, had its latest path through the canceller's
adder into a sum register (+0.03 ns). Synthesis' own figure before repair,
with ideal clocks and wires by fan-out, goes from -1.261 ns worst and
-113.5 ns total at d9cf1ec to -1.457 ns and -78.6 ns at 5e277ba. A second
build of d9cf1ec gave the same cells and figures as the first. No placement
or routing was run, so the sign-off slack of the new RTL is not known.

At R = 4 (``make synth-count R=4``) the partition has 24,927 cells and
misses the estimate by 1.69 ns in the tuning CORDIC, as the ratios other
than 8 did before (``loop_ratio.rst``). Lint passes at R = 4 to 8.

Function
--------

* ``make equiv-cavity`` proves the netlist of 5e277ba equal to its RTL.
* The sign-off testbench (``signoff run --only lock,design,bench,mutants``)
  passes all runs at both levels with a loop latency of 33 cycles, so the
  model is unchanged. The lock check had nothing to compare in this working
  copy, and ``tb/`` is unchanged from d9cf1ec.
* ``make units`` passes at R = 4 to 8 and ``make units-selftest`` fails each
  of its three broken copies (``tests/README.rst``).
* The reset check's testbench (``scripts/four_state.py``) passes on the
  synthesized netlist of 5e277ba, with the tables filled with zeros as
  ``make check-reset`` fills them. A variant of it, run once and not kept,
  left the calibration table unknown, set run with a register write and
  drove a constant sample and a 2 MHz frequency word. ``volt_i`` and
  ``volt_q`` were unknown in 275 of 300 cycles, as the table word is, and
  none of the 193 canceller registers (u, correction, phasor, gain and
  middle taps) was ever unknown, so the shared multiplexers do not carry an
  unknown calibration word into the canceller.

Mutants
-------

================ ================ ================ ================
Level            All, 1.0         All, 5e277ba     Control, 1.0 and
                                                   5e277ba
================ ================ ================ ================
cavity           29 / 30          29 / 30          18 / 20, 18 / 20
anhinga          27 / 30          26 / 30          20 / 20, 19 / 20
================ ================ ================ ================

The draw changed with the RTL. In the partition the survivors are those of
1.0 (both SRAM enables held at 1 and the voltage CORDIC's busy flag held at
1), and a load enable of the shared sum register held at 1 was set aside by
sign-off's rule for clock gates. At the top two survivors are new, both in
logic that did not change:

* ``u_cavity1.u_tuning.u_volt_angle.busy`` held at 1 is the partition's
  survivor of 1.0, now drawn at the top as well. It changes nothing while
  the frame strobe keeps its specified timing (``tb/README.rst``).
* The clock inverted at the CLK pin of ``u_program_setpoint.u_gain_gate``
  makes the gated registers load at the falling edge after frame phase 1
  begins, half a cycle before T_k + 2. Their inputs change only at rising
  edges, so they load the same values, and nothing reads them at T_k + 2.
  The radicand multiplier takes its operands in phase 2 and the gain
  multipliers in phase 6. No input can show the change at a pin, so no test
  was added.

The other top survivors (the request synchronizer's first stage, the
``issued`` flag of one multiplier and a partial product's low bit) are
those of 1.0.

Not run
-------

Placement, routing and the sign-off checks after synthesis (timing, power,
gate-level simulation, coverage) were not run on the new RTL. Nothing proves
the new RTL equal to that of 1.0 as a sequential design. The sign-off
testbench against the model and the unit testbenches against the formulas
are what tie them together. A frame strobe that comes early was not
applied, at 1.0 or now.
