Demodulation image across the sweep
===================================

A second reading of the plan found that real demodulation leaves an image at
twice the NCO frequency, which the CIC removes only near its nulls. The
specification now states the sweep range (2 to 10 MHz) and the permitted
ripple (1% of the calibrated voltage's magnitude for a constant gap voltage),
and ``make check-image`` measures it on the RTL (``tests/image_tb.sv``). Each
point drives all four cavities with a constant gap voltage at exactly the NCO
frequency, lets the CIC settle, freezes the capture buffers and reads 256
frames of calibrated voltage from each.

============ ====================== ============= =========
f (MHz)      CIC gain at 2f (%)     Measured (%)  Verdict
============ ====================== ============= =========
2            67.95                  71.41         miss
3            40.59                  42.99         miss
4            18.27                  19.00         miss
5            5.42                   5.50          miss
6            0.714                  0.754         pass
7            0.002                  0.036         pass
8            0.108                  0.148         pass
9            0.670                  0.773         pass
10           1.165                  1.181         miss
============ ====================== ============= =========

The measured ripple sits 0.01 to 0.1 points above the CIC's gain at twice the
frequency, from the sample's rounding and the 10-bit NCO angle, so the cause
is the one the reading found. The limit is crossed near 5.9 MHz and again
near 9.5 MHz. The check's self-test passes: at 7.1875 MHz, where the image
falls on a CIC null, it reads 0.0000%, and a 2% amplitude modulation there
reads 2.02% and fails.

No fix is built. A rejection that follows the frequency word must fit in the
11 reserve cycles of the loop latency budget. The miss stands in
``signoff/pending``. Only R = 8 and the RTL were run; the effect on the vector
sum, the drive and the tuning phase was not measured.

Canceller
---------

The specification now has an image canceller behind the CIC (section
"Image canceller"). It subtracts rho * conj(u_(k-1)) * E_k from each
decimated value, where rho is the CIC's gain at twice the NCO frequency,
taken from a 65-point table by the frequency word, and E_k the phasor of the
NCO at the CIC's middle tap. ``make check-image`` on the RTL of 5cb9183:

============ ============== =========
f (MHz)      Measured (%)   Verdict
============ ============== =========
2            0.384          pass
3            0.190          pass
4            0.082          pass
5            0.074          pass
6            0.067          pass
7            0.036          pass
8            0.045          pass
9            0.109          pass
10           0.046          pass
============ ============== =========

A floating-point copy of the chain gives 0.36% at 2 MHz with the NCO's
10-bit angle and no ripple with an exact angle, so what is left comes from
the angle. The reference model gives the same figures with the canceller
and 71.35% at 2 MHz without it. With the sign of E_q flipped the model gives
101%, so the check sees a wrong phasor.

The first version of the table had its gain 1 at DC. The workload run's
latency sweep, which runs at a frequency word of 0, then failed 16 times,
because a step never decays in a loop of gain 1. The canceller is now off
below 1.8 MHz. The effect on the vector sum, the drive and the tuning phase
over a sweep was not measured beyond the testbench's runs.
