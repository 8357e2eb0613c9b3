Step response with the image canceller
======================================

The image canceller is a recursion of gain rho inside the sum loop, and the
bit-accurate comparison of design and model could not show whether the
closed loop still settles with it, because both share the behaviour. The
testbench's ``step`` run now closes the loop through the cavity stand-ins at
2, 5 and 10 MHz, where the canceller is on, steps the program amplitude from
2,000 to 6,000 in one frame and measures settling and overshoot of the vector
sum from the design's post-mortem buffer (see ``tb/README.rst``, Step
response). The design is compared with the model on every cycle as in the
other runs.

Bound
-----

The bound in the specification (Sum loop, Step response) is 1.5 times the
figures of the same loop without any image. We worked those out with
``scripts/step_response.py``, a floating-point cycle model of the stand-ins,
the demodulator, the CIC, the canceller, the calibration, the PI and the
split, with every register edge of the specification. In the plain case the
sample is an analytic signal, so demodulation leaves no image and the model
is a sampled PI loop. The loop gain from D to the sum is 0.5 at 30 degrees,
the PI gains are 0.25 and 0.125 per frame, and a change of D first reaches
the sum four frames later. The offset removal adds one cycle ahead of the
mixer, and the bound is taken with it (``--offset-removal``).

========= ============ ================ ============= ================
f (MHz)   Plain loop   Plain loop       Bound         Bound
          settling     overshoot (%)    settling      overshoot (%)
          (frames)                      (frames)
========= ============ ================ ============= ================
2         79           26.8             119           41
5         39           14.8             59            23
10        40           15.0             60            23
========= ============ ================ ============= ================

The stand-ins' phases in this run are 0.02, 0.05, 0.08 and 0.03 turns. With
the phases of the other runs (0.05, 0.15, -0.10 and 0.30), the doubled phases
cancel in pairs, and so do the four images and the canceller's mirror terms
in the vector sum. The model then gives the same figures with and without the
canceller, even at 2 MHz where the image is 68% of the wanted value, so a run
with those phases could not have shown the effect that the review asked
about.

Measured
--------

``+test=step`` on the RTL of af1ecfb, which has no offset removal yet, in
Verilator as sign-off builds the bench (0.74 s of wall time, 430 us
simulated), with the offsets at 0. The model columns come from ``scripts/step_response.py`` without
``--offset-removal``, to match that RTL. The canceller cannot be switched off
by register in the sweep range, so the columns without it are from the model
alone.

========= ========= ========= ============ ============ ============ ============
f (MHz)   Measured  Measured  Model,       Model,       Model,       Model,
          settling  overshoot canceller    canceller    no canceller no canceller
          (frames)  (%)       settling     overshoot    settling     overshoot
========= ========= ========= ============ ============ ============ ============
2         88        31.2      86           33.5         never        143
5         37        15.0      37           14.2         never        22.1
10        40        14.3      39           14.5         never        15.9
========= ========= ========= ============ ============ ============ ============

::

    FIGURE step_settle_frames_2MHz 88
    FIGURE step_overshoot_pct_2MHz 31.2
    FIGURE step_settle_frames_5MHz 37
    FIGURE step_overshoot_pct_5MHz 15.0
    FIGURE step_settle_frames_10MHz 40
    FIGURE step_overshoot_pct_10MHz 14.3
    BENCH PASS

After the offset removal landed (c5028af, RTL and model), the stand-ins
pair the drive and sample angles one cycle further apart, and the step run
adds converter offsets of +37, -23, +11 and -41 LSB to the four samples. The
model columns are then those of ``--offset-removal``.

========= ========= ========= ============ ============ ========== ==========
f (MHz)   Measured  Measured  Model,       Model,       Bound      Bound
          settling  overshoot canceller    canceller    settling   overshoot
          (frames)  (%)       settling     overshoot    (frames)   (%)
========= ========= ========= ============ ============ ========== ==========
2         100       36.0      99           37.2         119        41
5         39        15.1      38           14.0         59         23
10        40        15.1      41           15.3         60         23
========= ========= ========= ============ ============ ========== ==========

The offset removal then still settled while the step run wrote its
calibration and program, about 60 cycles after each core reset, and each
point ran inside the tracker's decaying transient. The run now waits after
every reset until the tracker's output is exactly 0 (see ``tb/README.rst``),
as every other run does, and the converter offsets are on in all runs. With
``signoff run signoff/anhinga.toml --only lock,design,bench -j 4`` all twelve
runs passed, and the step figures moved by at most two frames:

========= ================== ================== ================== ==================
f (MHz)   Settling before    Overshoot before   Settling with the  Overshoot with the
          the wait (frames)  the wait (%)       wait (frames)      wait (%)
========= ================== ================== ================== ==================
2         100                36.0               98                 36.0
5         39                 15.1               38                 15.0
10        40                 15.1               40                 15.1
========= ================== ================== ================== ==================

::

    FIGURE step_settle_frames_2MHz 98
    FIGURE step_overshoot_pct_2MHz 36.0
    FIGURE step_settle_frames_5MHz 38
    FIGURE step_overshoot_pct_5MHz 15.0
    FIGURE step_settle_frames_10MHz 40
    FIGURE step_overshoot_pct_10MHz 15.1
    BENCH PASS

In a copy of the testbench with the wait cut back to the former 60 cycles,
seven runs failed on drive or tune mismatches (capture, counterphase, events,
freq_sweep, quadrature, register_map, and workload in its latency sweep),
for example ``cavity 0 drive -5, model 0`` in counterphase. The step run
still passed there, only because of where its writes happened to land.

The workload run failed on c5028af, before any offset was added to it, because
a step of its latency sweep stays in the offset removal's accumulator and the
design never came back to the shadow model. The shadow is now copied from the
model on the edge before each step, and the run gives 26 to 33 cycles over the
eight sample positions (``FIGURE loop_latency_cycles 33``).

The loop settles with the canceller on at every point. At 5 and 10 MHz,
where rho is 0.054 and -0.012, the canceller changes nothing that the figures
show. At 2 MHz (rho = 0.68) it adds about 15 frames of settling and 9 points
of overshoot to the plain loop, about the 12 frames that the canceller's own
recursion needs to settle to 1% there. Without the canceller the image keeps
the sum from ever settling at any of the three points, because with
the images adding in the sum even the 1.2% image at 10 MHz exceeds the band.

Seen to fail
------------

With ``+step_kp=6144`` (three times the run's proportional gain, written to
LOOP_KP by register), the loop rings, and the run fails at every point:

::

    BENCH FAIL [step] ... 2 MHz: 8 of the 8 frames before the step are more than 1% from Sp (2536, 3092)
    FIGURE step_settle_frames_2MHz 160
    FIGURE step_overshoot_pct_2MHz 158.3
    BENCH FAIL [step] ... 2 MHz: not settled to 1% in 160 frames, the bound is 119
    BENCH FAIL [step] ... 2 MHz: overshoot 158.3% of the step, the bound is 41%
    FIGURE step_settle_frames_5MHz 160
    FIGURE step_overshoot_pct_5MHz 46.3
    FIGURE step_settle_frames_10MHz 115
    FIGURE step_overshoot_pct_10MHz 26.9
    BENCH FAIL [step] ... 10 MHz: settling to 1% took 115 frames, the bound is 60
    BENCH FAIL [step] 8 errors

The model agrees that this gain is past the margin. It also shows that the
canceller takes margin away at 2 MHz. The plain loop rings at that gain with
25% overshoot, while with the canceller the 2 MHz step diverges (214%).

Not checked
-----------

* The bound holds for the testbench's stand-ins and loop gains only. A real
  cavity's delay and the loop gains that software sets give other figures.
* Only amplitude steps at one phase were run. The model shows 83 to 86 frames
  and 31.5% to 34% at 2 MHz for program phases of 0 to 0.6 turns.
* The model columns were not recomputed for the settled start.
  ``scripts/step_response.py`` takes the offset removal as one more cycle,
  not as a tracker with a transient.
* Frequencies between the three points, and the band edge at 1.8 MHz where
  rho is largest (0.73), were not run.
