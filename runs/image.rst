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

Table tolerance, sample offset and harmonics
--------------------------------------------

A second look at the canceller found three things that the sweep did not
cover. E_k is the product of two NCO table words, which software loads, so
a table of magnitude a leaves an image of about rho (1 - a^2), and no
document limited the table. A DC offset on the sample leaves the mixer at
-f, where the CIC passes most of it and the canceller adds to it, and a
second harmonic of the gap voltage gets a mirror term. The canceller is also
built for R = 8 only.

The partition now removes the offset ahead of the mixer (RTL of 79fe95f,
specification section "Offset removal"), and the model follows it. The
specification states the table's tolerance (every word between 0.998 and 1
of 32768), the offset behaviour and the harmonic content for which the limit
holds, and that the limit is met at R = 8 only. ``make check-image`` now runs
four simulations:

============ ============================================ =================
Run          Stimulus                                     Points (MHz)
============ ============================================ =================
sweep        as before                                    2 to 10, step 1
table        NCO table scaled by 0.998                    2 to 10, step 1
offset       40 LSB added to every sample                 2 and 5
harmonic     0.5% second harmonic, table scaled by 0.998  2
============ ============================================ =================

The testbench gained the plusargs ``+table_scale=``, ``+offset_lsb=``,
``+harmonic_pct=`` and, for the self-test, ``+hold_offset_removal``, which
forces the removal's accumulator to 0 in all four partitions. Two changes
follow from the offset removal. A sample captured at edge t now meets the
table angle of acc(t - 3), one edge later than before. And the removal sees a
constant sample until the NCO starts, so its mean can be some 400 LSB off at
that moment. Every point now waits 12 time constants (49,152 cycles) before
its records, where it waited 16 frames. The whole check takes 8 to 12 s at
4 threads, and the self-test 5 s.

The runs before the change used the RTL of af1ecfb, which has no offset
removal, with the new testbench set back to acc(t - 4) and without the hold.
The runs after it used the RTL of 79fe95f with the testbench and model of
this change. Figures in %, worst of the four cavities:

========================================= ========= ============ ============
Run and point                             af1ecfb   79fe95f      Verdict
========================================= ========= ============ ============
sweep, 2 MHz                              0.3937    0.3786       pass
sweep, 3 MHz                              0.2005    0.2206       pass
sweep, 4 MHz                              0.0779    0.0874       pass
sweep, 5 MHz                              0.0724    0.0731       pass
sweep, 6 MHz                              0.0730    0.0715       pass
sweep, 7 MHz                              0.0359    0.0439       pass
sweep, 8 MHz                              0.0443    0.0471       pass
sweep, 9 MHz                              0.1137    0.1110       pass
sweep, 10 MHz                             0.0403    0.0467       pass
table 0.998, 2 MHz                        0.5096    0.5237       pass
table 0.998, 3 MHz                        0.2220    0.2285       pass
table 0.998, 4 to 10 MHz, worst (9 MHz)   0.1088    0.1077       pass
table 0.99, 2 MHz (self-test)             1.4061    1.4069       fail, as meant
offset 40 LSB, 2 MHz                      2.7879    0.3786       pass after
offset 40 LSB, 5 MHz                      1.1409    0.0731       pass after
offset 40 LSB, removal held, 2 MHz        \-        2.7879       fail, as meant
offset 40 LSB, removal held, 5 MHz        \-        1.1409       fail
harmonic 0.5%, table 0.998, 2 MHz         0.9789    0.9841       pass
========================================= ========= ============ ============

With the removal settled, a 40 LSB offset gives exactly the figures of the
sweep, because an integer offset only shifts the removal's accumulator by
4,096 times itself. With the accumulator held at 0 the figures equal those of
af1ecfb to the last digit, since the testbench, which meets the later angle
with its samples, then puts the same products into the mixer at the same
edges. The sweep moved by up to 0.02 points against the record
above (0.3842 at 2 MHz at 5cb9183), because the records are now taken from
a later stretch of the NCO's phase.

The table's words at 0.998 have magnitudes of 0.99795 to 0.99799, just under
the tolerance, so the point covers its low end (the check holds the largest
of them to at most 0.998). The full-scale table has 0.99995 to 0.99999.

The harmonic content was found at 2 MHz, the worst point of a sweep with
0.5% (0.93 at 2 MHz down to 0.06 at 10 MHz on 79fe95f). On 79fe95f, with a
full-scale table, 0.50% gives 0.9338, 0.55% gives 0.9949 and 0.60% gives
1.0484. With the table at 0.998, 0.50% gives 0.9841 and 0.52% gives 1.0133.
The specification states 0.5%, which holds at both ends of the table's
tolerance. The harmonic is applied as cos(2 theta) of the fundamental's
angle theta. On af1ecfb at 2 MHz, 0.5% and a full-scale table, eight phases
of it gave 0.9438 (0), 0.8873 (45 degrees), 0.7958 (90), 0.7659 (135),
0.9097 (180), 0.9402 (225), 0.7907 (270) and 0.7613 (315), so the phase the
check uses is the worst of those.

At R = 4 the canceller is off, and the image check fails by far at every
point. It was run once on a copy of the RTL of 79fe95f with ``LOOP_RATIO``
set to 4, with the same testbench and the nominal sweep:

====== ====== ====== ====== ====== ====== ====== ====== ======
2      3      4      5      6      7      8      9      10
====== ====== ====== ====== ====== ====== ====== ====== ======
92.87  84.18  72.55  58.90  44.81  31.63  20.51  12.03  6.19
====== ====== ====== ====== ====== ====== ====== ====== ======

The figures follow the CIC's image gain at R = 4 (0.91 at 2 MHz), and the
verdict is IMAGE FAIL. Ratios 5 to 7 were not run.

The sign-off testbench (``signoff run signoff/anhinga.toml --only
design,bench``) on the RTL of 79fe95f with the new model passes design (14
of 14) and 9 of the 11 bench runs, and no run reports a difference between
design and model. Two runs fail on expectations of the testbench itself:

* ``counterphase``: "cavity 0 gap voltage 2406.4 at program amplitude 3000,
  expected 2047.7". The testbench's cavity stand-in computes the calibration
  from 5 cycles between drive and mixer, and there are now 6. That is 22.5
  degrees at the run's 7.1875 MHz. With 6 in a scratch copy of the testbench
  the run passes.
* ``workload``: "design did not return to the shadow model after the step at
  phase 0", at every phase. The latency sweep steps one sample by 8,000
  against a shadow model that never sees it. The step now stays in the
  removal's accumulator for thousands of cycles, so the design does not
  return to the shadow within the 320 cycles the sweep allows. The measured
  latency then reads 0 at every phase, so the loop latency is not measured
  by this run until the testbench changes.

The testbench was not changed here. With the model as it was before this
change, 7 of the 11 runs fail on differences between design and model
(for example "cavity 0 drive 1254, model 1256" in ``counterphase``).

Not covered: the table at its top end is only the full-scale table
(0.99995 to 0.99999), the offset only as an integer and constant, the
harmonic only at 2 MHz in the check and with the eight phases above, and
offset and harmonic together not at all. A table, offset and harmonic were
run on the RTL only, not on the netlists.
