Anhinga-LLRF specification
==========================

Anhinga-LLRF is the vector-sum and phase-program distributor of the
synchrotron LLRF SoC. The ring has twelve ferrite cavities in three groups of
four, and one SoC serves one group. The block demodulates the gap voltage of
its four cavities, sums the calibrated voltages, closes an I/Q loop on the sum
and sends each cavity a 16-bit drive stream and a 16-bit tuning bias. It is
built on IHP SG13G2 with the fab's yield-approved cell list. Release 1.3 runs
its core clock at 125 MHz (8.000 ns); the requirements' 115 MHz and every
earlier release ran at 8.695 ns, and release 1.3's layouts meet that period
as well.

The ports, the register map and the outcome of every access are given in
:doc:`interface`. This document gives the structure, the arithmetic and the
timing, exactly enough for a bit-accurate and cycle-accurate model.

Levels
------

The design has two levels. The cavity partition (module and level ``cavity``)
holds everything that runs per cavity. It is hardened once and placed four
times as ``u_cavity0`` to ``u_cavity3``. The top (module and level ``anhinga``)
holds the program sequencer, the sum loop, the counterphasing split, the
register port, the post-mortem buffer and the event, reset and test control.

The partition is instantiated without parameter overrides. The loop
decimation ratio R is the package constant ``LOOP_RATIO`` in
``rtl/anhinga_pkg.sv``, and every unit, the model and the testbench read it
from there. R may be any integer from 4 to 8. The value chosen for the design
is 8 (see the synthesis runs in ``runs/``).

Data flow
---------

Each cavity delivers one 14-bit gap-voltage sample per core cycle. The
partition mixes it down with the cosine and sine of its NCO, and a third-order
CIC filter decimates the I/Q result by R. Calibration multiplies the decimated
voltage by the complex gain of the current frequency bin, and the four
calibrated voltages go to the top once per frame of R cycles.

The top adds the four voltages and compares the sum with the program
setpoint. The I/Q PI loop on the error gives the total drive D. The
counterphasing split turns D into one setpoint per cavity and sends it back to
the partitions, where the upconverter mixes it with the NCO to make the drive
samples. In each partition the tuning loop measures the phase of the gap
voltage against the drive setpoint and produces the bias setpoint.

The split gives cavities 0 and 2 the setpoint D/4 + Q and cavities 1 and 3 the
setpoint D/4 - Q, so the four always add up to D. Q is the quadrature term
Q = K j u m, where u is the program's unit phasor, m = sqrt(Amin^2 - h^2) while
the per-cavity share h of the program amplitude is below Amin (and 0 above),
and K is the programmable complex drive-per-voltage factor. Q is computed from
the program, off the loop path, so the split on the loop path is one addition.
With the loop settled and K matching the drive-to-voltage gain of the
cavities, every cavity runs at Amin below the threshold. K is needed because
the loop settles the voltage sum, not the drive, so a term added to the drive
must be scaled by the gain from drive to calibrated voltage.

Conventions
-----------

All quantities are two's complement unless called unsigned. ``a >>> n`` is an
arithmetic shift right, which rounds towards minus infinity. ``satN(a)``
clamps a to the N-bit signed range [-2^(N-1), 2^(N-1) - 1]. Products and sums
are exact in enough bits unless a width is stated. A complex value is written
(real, imaginary) or with suffixes _i and _q. Angles are in turns: a 16-bit
angle counts 65,536 to the full circle and a 32-bit phase 2^32.

Time is counted in core_clk rising edges. Edge t = 0 is the first edge at
which the core registers leave reset (the fourth rising edge at which
core_rst_n is sampled high, see `Resets`_). For a register X, X(t) is its value
just after edge t, and X(-1) is its reset value. A register updated "at edge
t" takes its new value from values just after edge t - 1.

Frame k starts at edge kR. The decimation edge of frame k is T_k = kR + 2,
for k = 0, 1, 2 and so on. Every per-frame quantity below is given by its
update edge relative to T_k, and only frames k >= 0 exist: a strobe such as
volt_valid is never high for an edge that would belong to k = -1. An input
register read before edge 0 (fw(T_0 - 4), for example) holds its reset value,
so frame 0 uses bin 0 when the reset values apply.

Frame strobe
~~~~~~~~~~~~

The top's frame counter is 0 after reset, counts core cycles and wraps at R.
The top's ``frame`` output is high just after edge t exactly when
t mod R = 0. The partition registers it, and its comb stage captures at the
edge after the one where the registered strobe rose, which is T_k.

Cavity partition
----------------

Inputs
~~~~~~

The partition registers all its inputs. y(t) is the ``sample`` pin as
captured at edge t, fw(t) the ``freq_word`` pin and sp(t) the
(``setpoint_i``, ``setpoint_q``) pins, captured the same way.

Offset removal
~~~~~~~~~~~~~~

A converter offset on the sample would pass the mixer as a tone at the NCO
frequency in the I/Q values, which the CIC and the image canceller do not
remove. A first-order tracker follows the sample's mean and subtracts it one
cycle after the input register. It runs from reset, whether or not the cavity
runs, so it has settled long before a program starts::

    m(t) = (A(t) + 2^11) >>> 12                          15-bit
    A(t) = A(t-1) + y(t-1) - m(t-1)                      27-bit, A(-1) = 0
    x(t) = sat14( y(t-1) - m(t-1) )                      14-bit, x(-1) = 0

A stays within +-(2^25 + 2^14), so 27 bits never wrap. The tracker is a
high-pass filter with its corner at f_clk / (2 pi 4096), 4.9 kHz at 125 MHz
(4.5 kHz at 115 MHz), and a time constant of 4,096 cycles (33 us, 36 us at
115 MHz). In the sweep it shifts the phase of the
gap voltage by at most 0.13 degrees (at 2 MHz), which the calibration table
absorbs with the rest of the partition's phase. Because A integrates
y - m, the mean of x is 0 in steady state as long as x does not saturate, and
for a constant input with a fractional offset m steps between two
neighbouring values. A gap voltage that starts abruptly leaves a decaying
error in m of up to its amplitude times f_clk / (2 pi f 4096), 10 LSB for an
amplitude of 4,096 at 2 MHz and 125 MHz (9 LSB at 115 MHz), which decays
with the same time constant.

NCO
~~~

The phase accumulator runs from reset, whether or not the cavity runs, so the
four NCOs stay coherent::

    acc(t) = (acc(t-1) + fw(t-1)) mod 2^32,      acc(-1) = 0, fw(-1) = 0
    ang(t) = bits 31:22 of (acc(t) + PHASE_OFFSET(t) * 2^16) mod 2^32

The quarter-wave table (256 x 32) holds in word j the sine (bits 31:16) and
cosine (bits 15:0) of one angle, both signed 16-bit. Software loads it; the
testbench uses round(32767 sin(pi/2 (j + 0.5)/256)) and the matching cosine.
The angle's bits 7:0 select the word and bits 9:8 the quadrant q. With
Ct and St the word's cosine and sine, extended to 17 bits, the folded pair is:

=== =========== ===========
q   cosine      sine
=== =========== ===========
0   Ct          St
1   -St         Ct
2   -Ct         -St
3   St          -Ct
=== =========== ===========

The cosine c(t) and sine s(t) that go with the sample x(t) are the folded
pair of angle ang(t-4) when the run bit was set just after edge t-4
(CONTROL.run(t-4) = 1), and 0 otherwise. The table is read once per cycle
while the cavity runs, and not at all while it is stopped.

Demodulator
~~~~~~~~~~~

Two pipeline stages, 14 x 17-bit products::

    d_i(t) = ( x(t-2) * c(t-2)) >>> 12          18-bit
    d_q(t) = (-x(t-2) * s(t-2)) >>> 12          18-bit

CIC decimator
~~~~~~~~~~~~~

Third order, ratio R, one register stage per integrator, on I and Q alike.
All arithmetic is modulo 2^W with W = 18 + ceil(log2(R^3)) (27 for R = 8,
24 for R = 4)::

    I1(t) = I1(t-1) + d(t-1)
    I2(t) = I2(t-1) + I1(t-1)
    I3(t) = I3(t-1) + I2(t-1)

The combs run once per frame. With S_k = I3(T_k - 1) and all comb registers 0
after reset (``S_-1 = C1_-1 = C2_-1 = 0``)::

    C1_k = S_k - S_(k-1)
    C2_k = C1_k - C1_(k-1)        (C1 and C2 registered at T_k)
    C3_k = C2_k - C2_(k-1)        (W-bit signed)
    v_k  = sat18(C3_k >>> SH)     (into the canceller at T_k + 1)

SH = floor(log2(R^3)): 6 for R = 4 and 5, 7 for R = 6, 8 for R = 7, 9 for
R = 8. The remaining gain R^3 / 2^SH (1 for R = 4 and 8, up to 1.95 for R = 5)
is folded into the calibration gains by software.

Image canceller
~~~~~~~~~~~~~~~

Mixing a real sample with the NCO gives the wanted I/Q value and an image of
equal size at twice the NCO frequency. The CIC's nulls are fixed at multiples
of the frame rate while the NCO sweeps, so the CIC alone passes the image with
a real gain of::

    rho(f) = ( sin(R D) / (R sin D) )^3,      D = 2 pi f / f_clk = 2 pi fw / 2^32

which is 0.722 at 2 MHz, 0.094 at 5 MHz and -0.008 at 10 MHz for R = 8 at
125 MHz (0.680, 0.054 and -0.012 at 115 MHz).
Because the CIC has linear phase, the image leaves it at the phase of its
middle tap. For a gap voltage at the NCO frequency the CIC output is then::

    v_k = B + rho * conj(B) * E_k

where B is the wanted value and E_k is the unit phasor of minus twice the NCO
angle at the middle of the CIC's 3(R - 1) + 1 taps. We subtract an estimate
of the second term, with the previous corrected value standing in for B::

    u_k = v_k - rho_k * conj(u_(k-1)) * E_k

What is left is rho times the change of B over one frame. The loop through
conj(u) has a gain of ``|rho|``, so an error decays by that factor each frame:
at 2 MHz and 115 MHz (rho = 0.68) a step settles to 1% in 12 frames. Near DC the image
falls onto the wanted value and rho nears 1, so the canceller would not
settle, and it is switched off below f_clk / 64 (1.95 MHz at 125 MHz). u_k
takes the place of v_k in every later stage. The canceller
is built for R = 8. At other ratios u_k = v_k and the image passes as the
CIC leaves it.

The sweep range of the ring is 2 to 10 MHz. A constant gap voltage must give
a calibrated voltage whose magnitude stays within 1% of its mean at every
frequency of the sweep.

This ripple limit is met at R = 8 only. The other ratios (4 to 7) are
counted in synthesis, not built. With the canceller off, the image there
misses the limit by far: at R = 4 the ripple is 93% at 2 MHz and still 6.2%
at 10 MHz.

Middle-tap phasor. For R = 8 the middle of the 22 taps falls between the
samples x(T_k - 17) and x(T_k - 16). With (c_a, s_a) and (c_b, s_b) the
cosine and sine that go with those two samples (see `NCO`_)::

    E_i,k = ( c_a * c_b - s_a * s_b ) >>> 15           17-bit
    E_q,k = ( -(s_a * c_b + c_a * s_b) ) >>> 15        17-bit

Gain. With n = bits 31:23 and r = bits 22:12 of fw(T_k - 8)::

    rho_k = G(n) + (((G(n+1) - G(n)) * r) >>> 11)      for 8 <= n < 64
    rho_k = 0                                          for n < 8 or n >= 64

G(n) = round(8192 rho(n / 512)) for n = 8 to 64, a 15-bit signed constant
table with G(8) = 6007 and G(64) = 0. The linear interpolation between its
points is within 0.0007 of rho over the sweep. Below f_clk / 64 (1.95 MHz at 125 MHz)
and from f_clk / 8 (15.625 MHz at 125 MHz) up, the gain is taken as 0.

Correction::

    W_i,k = ( u_i,(k-1) * E_i,k + u_q,(k-1) * E_q,k ) >>> 15     20-bit
    W_q,k = ( u_i,(k-1) * E_q,k - u_q,(k-1) * E_i,k ) >>> 15     20-bit
    P_k   = ( rho_k * W_k ) >>> 13                               20-bit, I and Q
    u_k   = sat18( v_k - P_k )                                   at T_k + 1

with ``u_-1 = 0``. u_k is registered at T_k + 1, the edge at which v_k was
registered before, so the canceller adds no cycle to the loop latency.

Schedule. At R = 8 the canceller and the calibration share two multipliers,
A and B, which take the frame's 15 products in 16 slots. Both are 20 x 17-bit
signed. The first stage registers a product in two parts, split at bit 8 of
the 17-bit factor, and the edge after it adds the two parts and, where a
formula sums two products, the other multiplier's product as well. The
20-bit operand is u (18-bit), W (20-bit), a middle-tap cosine or sine
(17-bit) or the gain table's slope G(n + 1) - G(n) (10-bit). The 17-bit factor
is g (16-bit), E, the other middle tap, rho (15-bit) or r (11-bit, unsigned).
Sums are kept modulo 2^35. That is exact for the calibration, and for the
canceller it gives the 17-bit and 20-bit wrap of the formulas, because each
result is a field of its sum below bit 35. Each shift and each saturation is
applied to the full sum, and the negation of E_q comes before its shift, so
the results are those of the formulas above.

The frame's work is spread over two frames. While frame k is calibrated, the
same slots build the correction of frame k + 1 from u_k and the phasor of
frame k + 2 from the middle taps, which are c(T_k - 1) and s(T_k - 1) (c_a
and s_a, held from T_k) and c(T_k) and s(T_k) (c_b and s_b, held from
T_k + 1). Each row gives what loads at one edge:

========= ================= ================= =====================================
Edge      Multiplier A      Multiplier B      Other registers
========= ================= ================= =====================================
T_k + 1   idle              slope * r         u_k, c_b and s_b, E_q,k+1,
                                              rho_k+1 = G(n), g
T_k + 2   u_i,k * g_i       u_q,k * g_q       rho_k+1 interpolated
T_k + 3   u_i,k * g_q       u_q,k * g_i       real sum of V_k
T_k + 4   u_i,k * E_i,k+1   u_q,k * E_q,k+1   imaginary sum of V_k
T_k + 5   u_i,k * E_q,k+1   u_q,k * E_i,k+1   V_k, W_i,k+1
T_k + 6   c_a * c_b         s_a * s_b         ``volt_i``, ``volt_q``,
                                              ``volt_valid``, W_q,k+1
T_k + 7   rho_k+1 * W_i,k+1 rho_k+1 * W_q,k+1 E_i,k+2
T_k + 8   c_a * s_b         s_a * c_b         P_k+1, c_a and s_a
========= ================= ================= =====================================

n and r are those of fw(T_k), which is fw(T_(k+1) - 8). One adder finishes
the sums at T_k + 3 (A - B), T_k + 4 (A + B), T_k + 5 (A + B), T_k + 6
(A - B), T_k + 7 (A - B) and T_k + 1 (-A - B). At T_k + 8 each multiplier's
product gives one part of P_k+1 on its own, and at T_k + 2 multiplier B's
product is added to the gain. The correction of frame k + 1 is complete at
T_k + 8, one edge before u_k+1 loads. Every output register keeps its edge:
u_k at T_k + 1, V_k at T_k + 5 and the ``volt`` registers at T_k + 6, so the
loop latency does not change.

The real sum of V_k and W_i,k+1 are held in one register. The calibration
takes the sum at T_k + 5, the edge at which W_i,k+1 replaces it, and the
imaginary sum and W_q,k+1 share a second register in the same way.

A core reset clears both first stages and every register in the table, and
the frame phase restarts as after power-up. A reset in mid-frame therefore
drops the products in flight, and no product taken before the reset reaches a
register after it. Edges 0 to 2 end frame -1 and work on cleared registers,
which gives W_0 = 0, P_0 = 0 and E_1 = 0, the values that ``u_-1 = 0`` and the
absent samples before edge 0 give in the formulas. Frame 0 then follows the
table from edge T_0 + 1 = 3.

Table tolerance. E_k is the product of two NCO table words, so it scales
with the square of their magnitude a, while B and its image scale with a.
The canceller then leaves an image of about rho (1 - a^2). Every table word
must have a magnitude sqrt(Ct^2 + St^2) / 32768 between 0.998 and 1. The
worst point is 2 MHz, where a table at 0.998 gives 0.60% at 125 MHz (0.52%
at 115 MHz) and one at 0.99 gives 1.59% (1.41%).

Sample offset. An offset on the sample would leave the mixer at -f, and the
canceller would pass it larger than the CIC alone does. The offset removal
takes it out ahead of the mixer, so once the removal has settled a constant
offset leaves no trace. 40 LSB on a gap amplitude of 4,096 gives the same
ripple as no offset (0.39% at 2 MHz and 125 MHz, 0.38% at 115 MHz), while
without the removal it gives 3.13% at 2 MHz and 125 MHz (2.79% at 115 MHz).

Harmonics. A second harmonic of the gap voltage leaves the mixer at +f and
-3f, and the canceller mirrors one onto the other. The limit holds for a
second harmonic of up to 0.40% of the fundamental in every phase, with the
table at either end of its tolerance. At 2 MHz, the worst point, 0.40%
gives 0.977% at 125 MHz and 0.952% at 115 MHz with a table at 0.998 (the
worst of 32 phases), and 0.788% and 0.832% with a full-scale table. At
0.5%, which earlier releases gave as the bound from eight phases, 15 of 32
phases exceed the limit at 125 MHz (worst 1.088%) and 10 of 32 at 115 MHz
(1.077%).

The figures in this section come from the image check (``make check-image``
and its self-test) on the RTL of commit 79fe95f, the R = 4 figures from the
same check on a copy of that RTL with ``LOOP_RATIO`` set to 4, and the
harmonic figures from ``make check-image`` and ``make
check-image-harmonic-LEVEL`` at 125 and 115 MHz on the RTL of release 1.3.

Frequency bin
~~~~~~~~~~~~~

The calibration and bias tables are indexed by the frequency bin of frame k::

    f     = fw(T_k - 4),  base = BIN_BASE(T_k - 4),  sh = BIN_SHIFT(T_k - 4)
    diff  = f - base                   (both unsigned 32-bit, difference 33-bit signed)
    b_k   = 0                if diff < 0
            min(diff >> sh, 255)  otherwise

The bin is readable in the BIN register, which holds b_k from edge T_k - 3.

Calibration
~~~~~~~~~~~

The calibration table word of bin b_k holds the gain g = (g_i, g_q), g_i in
bits 15:0 and g_q in bits 31:16, signed, 16,384 = 1.0 after the scaling
below. The word is the table content when the datapath reads it, which is
between edges T_k - 3 and T_k. Four cycles::

    V_i,k = sat16((u_i,k * g_i - u_q,k * g_q) >>> 16)
    V_q,k = sat16((u_i,k * g_q + u_q,k * g_i) >>> 16)    (at T_k + 5)

The partition output registers ``volt_i`` and ``volt_q`` take V_k at
T_k + 6, and ``volt_valid`` is high just after T_k + 6 and low otherwise.

The gain word is held from T_k + 1. The real-part products are taken at
T_k + 2 and the imaginary-part products at T_k + 3, their sums load at
T_k + 3 and T_k + 4, and the saturated V_k at T_k + 5. At R = 8 these
products run on the two multipliers of the image canceller, in the slots
given in its schedule (see `Image canceller`_). At other ratios the canceller
is not built, and the calibration has two 18 x 16-bit multipliers of its own
in the same slots.

Tuning loop
~~~~~~~~~~~

The tuning loop works on the frame's calibrated voltage V_k (the output
register just after T_k + 6) and the setpoint input register sp(T_k + 6). The
bias table word of bin b_k holds the feed-forward bias ff (bits 15:0, signed)
and the target phase tgt (bits 31:16, 16-bit angle).

Each of V_k and sp(T_k + 6) goes through CORDIC vectoring, which gives its
angle. With (x0, y0) the 16-bit input, in 18-bit signed arithmetic::

    if x0 < 0:  x = -x0, y = -y0, z = 32768     else: x = x0, y = y0, z = 0
    for i = 0 .. 11:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    angle = z mod 65536

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5 (the
angles atan(2^-i) in 16-bit turns, rounded). Note that (0, 0) gives the sum of
A, the same for both inputs.

The phase error and the PI, once per frame::

    e = (angle(V_k) - angle(sp) - tgt) mod 65536, read as 16-bit signed
    if CONTROL.run and CONTROL.tune_en:
        tacc = sat32(tacc + TUNE_KI * e)
        bias = sat16(ff + ((TUNE_KP * e) >>> 12) + (tacc >>> 16))
    else:
        tacc = 0
        bias = ff

tacc is 32-bit and 0 after reset. The control bits and gains are the register
values just after T_k + 6. The ``tune`` output register takes the bias at
edge T_k + R + 8 and ``tune_valid`` is high for the cycle after that edge, in
every frame. The CORDIC runs as an iterative engine that finishes within R - 1
cycles, so a smaller R makes it wider.

Schedule. The two gain products share one 16 x 16-bit signed multiplier,
whose first stage registers the product in two parts, split at bit 8 of e.
The engines start at T_k + 7 and their angles are ready just after
T_k + R + 5, so the multiplier takes TUNE_KI * e at T_k + R + 6 and
TUNE_KP * e at T_k + R + 7. The KI product is completed into a 32-bit register
at T_k + R + 7. The KP product is never registered whole. Its two parts go
straight into the bias sum at T_k + R + 8, and because the shift by 12 is
taken after the full sum, the bias is the one given above. The ``tune``
output keeps its edge and every value.

======================== ============= =======================================
Edge                     Multiplier    Registers
======================== ============= =======================================
T_k + 4                                bias word of bin b_k
T_k + 7                                TUNE_KP, TUNE_KI, ff, run and tune_en
                                       of frame k, both engines take V_k and
                                       sp(T_k + 6)
T_k + 8 to T_k + R + 5                 engine iterations
T_k + R + 6              TUNE_KI * e
T_k + R + 7              TUNE_KP * e   KI product, ff and the run and
                                       tune_en bits held for the output
T_k + R + 8                            tacc and ``tune`` (``tune_valid``
                                       high just after)
======================== ============= =======================================

The KP product at T_k + R + 7 takes frame k's gain at the same edge at which
frame k + 1's gain loads, so the gains need no second copy. A core reset
clears the first stage and the KI product register with the rest of the loop.
Products taken before T_0 + R + 6 belong to no frame, and the counter that
holds ``tune`` until T_0 + R + 8 keeps them from the output, as it does at
power-up. A reset in mid-frame drops the frame in flight in the same way.

Upconverter
~~~~~~~~~~~

Three stages and the drive output register::

    drive(t) = sat16((sp_i(t-4) * c(t-4) - sp_q(t-4) * s(t-4)) >>> 15)

The ``drive`` pins show the drive register.

Capture buffer
~~~~~~~~~~~~~~

The 256 x 64 capture buffer records one word per frame at edge T_k + 7 while
recording: bits 15:0 V_i,k, 31:16 V_q,k, 47:32 sp_i(T_k + 6) and 63:48
sp_q(T_k + 6). The write pointer is 0 after reset and counts up by one per
record, wrapping at 256. Recording is on after reset. A trigger (the
``capture_trigger`` strobe from the top, or CAPTURE_COMMAND.trigger) lets
exactly CAPTURE_POST more records be written, then freezes the buffer.
CAPTURE_COMMAND.rearm clears the freeze, and recording goes on from the
pointer. A trigger while a trigger is counting or the buffer is frozen is
ignored.

Top
---

Program sequencer
~~~~~~~~~~~~~~~~~

The program table (512 x 64) holds one point per entry: the frequency word F
(bits 31:0, unsigned), the amplitude A (bits 47:32, unsigned) and the phase P
(bits 63:48, 16-bit angle). The program runs through segments from entry j to
entry j + 1, each 2^SEQ_SHIFT frames long, and interpolates linearly. For each
of F, A and P the sequencer keeps the segment's start value X_j, the
difference dX and an exact running sum sX::

    dF = F_(j+1) - F_j              (33-bit signed)
    dA = A_(j+1) - A_j              (17-bit signed)
    dP = (P_(j+1) - P_j) mod 65536, read as 16-bit signed (the short way round)

    F = (F_j + (sF >>> SEQ_SHIFT)) mod 2^32
    A =  A_j + (sA >>> SEQ_SHIFT)
    P = (P_j + (sP >>> SEQ_SHIFT)) mod 65536

The state (running, waiting, j, n, the sums) changes only at the step edges,
which are the decimation edges T_k. F, A and P after edge T_k are the program
values of frame k. After reset the sequencer is stopped with F = A = P = 0.

Commands come from timing events or from SEQ_COMMAND writes. A command waits
as pending until the next step edge, where it is taken in this order:

1. START: the sequencer fetches entries 0 and 1 and, at the following step
   edge, sets j = 0, n = 0, all sums 0 and the differences of segment 0, and
   becomes running and not waiting (stopped at entry 0 if SEQ_LAST = 0). The
   program values are then entry 0. Other commands during the fetch frame
   are dropped.
2. STOP: running = 0, values held, waiting unchanged.
3. ADVANCE: if waiting, waiting = 0 and the steps resume at the next step
   edge. Otherwise it has no effect, and the step of that edge goes on.

Each command is a pending flag of its own, and all pending flags are taken at
the same step edge in the order above. A START and a STOP at one edge
therefore leave the sequencer starting.

At a step edge at which the sequencer is running and not waiting, and takes
no START or STOP: n = n + 1 and each sum adds its difference. When n reaches
or passes 2^SEQ_SHIFT, the segment ends: j = j + 1, n = 0, the sums return to
0, the differences of the next segment are loaded, and the values are exactly
entry j + 1. If j + 1 = SEQ_LAST the sequencer stops there. The entry j
counts modulo 512, so a SEQ_LAST at or below j is reached after the wrap.
Otherwise, with CONTROL.seq_wait set, it waits for ADVANCE before the next
segment.

The program values leave for the partitions and the setpoint path as follows.
The ``freq_word`` output register takes F at T_k + 1, so the partitions see it
in fw(T_k + 2).

Program setpoint and quadrature term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the program values A and P of frame k, the top computes the program
setpoint Sp and the quadrature term Q, which are registered at T_k + 3R. This
path is off the loop and has three frames for CORDIC rotation, square root and
products.

The unit phasor u = (u_c, u_s) comes from CORDIC rotation of P, in 18-bit
signed arithmetic::

    q = bits 15:14 of P,   z = bits 13:0 of P,   x = 19898,  y = 0
    for i = 0 .. 13:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    (cr, sr) = (sat16(x), sat16(y))

with A as in the tuning loop, extended by A[12] = 3 and A[13] = 1, and z an
18-bit signed value. The quadrant then maps (cr, sr) to u as the NCO's fold
maps (Ct, St), with q from P.

The program setpoint is in voltage-sum units (the sum of the four calibrated
voltages), in which A counts two units::

    Sp_i = (A * u_c) >>> 14,   Sp_q = (A * u_s) >>> 14        18-bit

The per-cavity share is h = A >> 1. With AMIN unsigned 16-bit::

    m   = isqrt(AMIN^2 - h^2)   if h < AMIN,   else 0      (isqrt = floor of the square root)
    w_i = (-(m * u_s)) >>> 15,  w_q = (m * u_c) >>> 15      (j u m, 17-bit)
    Q_i = sat16((K_i * w_i - K_q * w_q) >>> 14)
    Q_q = sat16((K_i * w_q + K_q * w_i) >>> 14)

K = (K_i, K_q) is the DRIVE_GAIN register, 16,384 = 1.0. AMIN and K are the
register values just after T_k + 1.

Schedule. The path runs on one shared multiplier with a signed 18-bit operand
a and a signed 17-bit operand b, wide enough for every product below. Its
first stage registers the partial products a * b[7:0] (b[7:0] unsigned) and
a * b[16:8] at the issue edge. At the next edge, the landing edge, its second
stage registers S = P + X into the product's own register, where
P = a * b (35-bit) and X is 0, 2^15 - 1 or the accumulator ACC. The schedule
is built for R = 8. Each frame needs eight products, so the multiplier issues
one in every cycle, and every cycle phase belongs to one product of one of the
three frames in flight.

The four products of K w are reduced to three. With
c = (m * u_s + 2^15 - 1) >>> 15, the ceiling of m u_s / 2^15, we have
w_i = -c exactly, and in exact arithmetic::

    G1  = (w_q - c) * K_i
    G2  = c * (K_i - K_q)
    G3  = -(K_i + K_q) * w_q
    Q_i = sat16((G1 + G3) >>> 14)
    Q_q = sat16((G1 + G2) >>> 14)

This gives the Q of the formulas above for every input, because G1 + G3 and
G1 + G2 are exactly K_i w_i - K_q w_q and K_i w_q + K_q w_i. Each operand
stays in range: w_q - c and -(K_i + K_q) fit 18 bits, and K_i - K_q fits 17.

For frame k, the products are issued and land as follows:

========= ============ ================= ========= ====== ======= ==========================
Product   a            b                 X         Issue  Landing Landing register
========= ============ ================= ========= ====== ======= ==========================
Radicand  AMIN + h     AMIN - h, 0 if    0         T_k+3  T_k+4   radicand = S (32-bit)
                       h >= AMIN
c         m            u_s               2^15 - 1  T_k+13 T_k+14  c = S >>> 15 (17-bit)
w_q       m            u_c               0         T_k+14 T_k+15  w_q = S >>> 15 (17-bit)
Sp_i      A            u_c               0         T_k+16 T_k+17  Sp_i hold = S >>> 14
Sp_q      A            u_s               0         T_k+17 T_k+18  Sp_q hold = S >>> 14
G1        w_q - c      K_i               0         T_k+18 T_k+19  ACC = S (35-bit)
G2        c            K_i - K_q         ACC       T_k+20 T_k+21  Q_q hold = sat16(S >>> 14)
G3        -(K_i + K_q) w_q               ACC       T_k+23 T_k+24  Q_i output = sat16(S >>> 14)
========= ============ ================= ========= ====== ======= ==========================

The operands come from registers that hold frame k long enough for these
issue edges:

=========================== ====== ============================================
Register                    Width  Loads at (frame k)
=========================== ====== ============================================
quadrant, first A stage     2, 16  T_k+1
AMIN + h, AMIN - h          17, 16 T_k+2 (AMIN just after T_k+1)
first K stage (K_i, K_q)    32     T_k+2 (K just after T_k+1)
unit phasor u_c, u_s        17, 17 T_k+9 (CORDIC result, folded)
second A stage              16     T_k+9
second K stage              32     T_k+10
m                           16     T_k+12 (last square root step)
w_q - c                     18     T_k+17
third K stage               51     T_k+17 (K_i, K_i - K_q, -(K_i + K_q))
=========================== ====== ============================================

The square root takes its radicand from the radicand register (T_k+4 to
T_k+12) and runs its steps in the cycles ending T_k+5 to T_k+12, and the
CORDIC runs in the cycles of frame k, as before. Sp and Q are registered at
T_k+24 = T_k+3R: quad_i from the landing of G3, and setpoint_i, setpoint_q and
quad_q from their hold registers.

Seen from one frame of time, the multiplier serves the three frames in flight
as in this table, where the cycle ends at the edge given:

============= =================== ==============================================
Cycle ends at Multiplier issues   Registers that load at that edge
============= =================== ==============================================
T_k+1         Sp_q of frame k-2   Sp_i hold (k-2), w_q - c and third K stage
                                  (k-2), unit phasor and second A stage (k-1),
                                  quadrant and first A stage (k)
T_k+2         G1 of frame k-2     Sp_q hold (k-2), second K stage (k-1),
                                  AMIN + h, AMIN - h and first K stage (k)
T_k+3         radicand of k       ACC (k-2)
T_k+4         G2 of frame k-2     m (k-1), radicand (k)
T_k+5         c of frame k-1      Q_q hold (k-2)
T_k+6         w_q of frame k-1    c (k-1)
T_k+7         G3 of frame k-2     w_q (k-1)
T_k+8         Sp_i of frame k-1   Sp and Q outputs (k-2)
============= =================== ==============================================

A core reset clears every register of the path at once, the partial products,
ACC and the hold registers included, and the frame strobe restarts with
T_0 = 2. The slots of frames -3 to -1 then multiply cleared operands
(c = (2^15 - 1) >>> 15 = 0), so Sp and Q load 0 at edges 2, 10 and 18 and
take frame 0 at edge 26, as without sharing. Nothing of a frame from before
the reset reaches an output.

At the other ratios (4 to 7), which are counted in synthesis only, every
product keeps a multiplier of its own and the schedule above does not apply.

Sum loop
~~~~~~~~

The vector sum is registered at T_k + 7 from the four partitions' volt
registers::

    sum_k = sum over c of volt_c(T_k + 6)             18-bit
    e_k   = sat18(Sp(T_k + 7) - sum_k)

With CONTROL.loop_en just after T_k + 7 set, the PI on two shared
multipliers gives, at T_k + 12, for I and Q alike::

    integ = sat32(integ + ((LOOP_KI * e_k) >>> 4))
    D_k   = sat18(((LOOP_KP * e_k) >>> 12) + (integ >>> 12))

and with loop_en clear, integ = 0 and D_k = Sp(T_k + 7). integ is 0 after
reset. Its register loads at T_k + 11, one edge ahead of D, which only the
saturation flag shows. LOOP_KP and LOOP_KI are the register values just after T_k + 7.

Step response. With the image canceller on, the loop must settle a setpoint
step within 1.5 times the settling time and overshoot of the same loop without
any image. The bound is set for the testbench's cavities (delays of 2 to 5
cycles and a second tap round(f_clk / 4f) cycles later, the two taps solved
for a gain of 0.5 at the tone at phases of 0.02, 0.05, 0.08 and 0.03 turns
of the gain from a partition's setpoint to its voltage with calibration 1.0,
calibrated to a loop gain of 0.5 at 30 degrees) and for
LOOP_KP = 256R and LOOP_KI = 2048R, which give a proportional gain of 0.25 and
an integral gain of 0.125 per frame around the loop. There, an amplitude step
from 2,000 to 6,000 at phase 0x2400 must bring the vector sum to within 1% of
the new Sp within 119, 59 and 60 frames at 2, 5 and 10 MHz, with an overshoot
of at most 41%, 23% and 23% of the step. Settling is counted from the first
frame whose error takes the new Sp. The figures without an image at 115
MHz, 79, 39 and 40 frames and 26.8%, 14.8% and 15.0%, set these bounds and
are kept at 125 MHz, where the same loop without an image gives 86, 40 and
42 frames and 28.2%, 16.3% and 15.6%, and with the canceller the
testbench's step test gives 114, 40 and 42 frames and 39.6%, 16.7% and
16.6% (``make step-125``). The figures come from a cycle model of the
partition and the top in which the sample is an analytic signal
(``scripts/step_response.py --offset-removal``). A drive change first reaches
the sum four frames after the D that carries it, and most of the 2 MHz figure
is the stand-in's second tap, 16 cycles behind the first at 125 MHz.

Counterphasing split
~~~~~~~~~~~~~~~~~~~~

The top's setpoint output registers take, at T_k + 14, with Q the register
value just after T_k + 12::

    cavities 0 and 2:  sat16((D_k >>> 2) + Q)
    cavities 1 and 3:  sat16((D_k >>> 2) - Q)

for I and Q alike. The split has no register of its own. Its sums are formed
in the cycle ending T_k + 14 from D_k, which the sum loop holds from T_k + 12
to T_k + R + 12, and from Q, which changes only at the edges T_j and so still
has its value of just after T_k + 12. The partitions' input registers take
the setpoints at T_k + 15, and the first drive sample from them leaves at
T_k + 19.

Post-mortem buffer
~~~~~~~~~~~~~~~~~~

The 512 x 64 post-mortem buffer records one word per frame at edge T_k + 13
while recording: bits 15:0 sum_i,k >>> 2, 31:16 sum_q,k >>> 2, 47:32
D_i,k >>> 2 and 63:48 D_q,k >>> 2 (each the upper 16 of 18 bits). Its pointer
wraps at 512. Freeze (the PM event or PM_COMMAND.freeze) and rearm work as in
the capture buffer, with PM_POST records after the freeze.

Events
~~~~~~

``evt_strobe`` is synchronized by two registers in the core domain. An event
is decoded at the edge e + 2, where e is the first edge at which the strobe is
sampled high after being sampled low, and ``evt_code`` is captured at that
edge. The strobe must stay high, and the code stable, for at least three core
cycles, and the strobe must then stay low for at least three. The decode
compares the code with the five codes of EVT_CODES and EVT_CODE_CAPTURE. The
decode registers one-cycle pulses just after edge e + 2. A start, stop or
advance match sets its pending sequencer flag, which is taken at the first
step edge at or after e + 3. A post-mortem match freezes the post-mortem
buffer as a trigger taken at edge e + 3. A capture match drives the top's
``capture_trigger`` output high just after e + 2, the partitions register it
just after e + 3, and each capture buffer takes it as a trigger at edge e + 4.
Several codes may be equal, and then every matching action happens. EVT_COUNT
counts every decoded event, matched or not. A strobe that is high when the
core leaves reset is not an event.

A trigger taken at edge e' counts the records written at later edges: exactly
POST of them are written (CAPTURE_POST or PM_POST as read at e'), and the
buffer is frozen just after the last. With POST = 0 it is frozen just after
e'. A record written at edge e' itself is not counted. Rearm clears both the
freeze and a count in progress. A PM_COMMAND or CAPTURE_COMMAND write acts one
edge after it lands, as a trigger or rearm taken at that edge.

Loop latency budget
-------------------

Latency counts core_clk rising edges from the edge at which the partition's
input register captures a sample to the edge that launches the first drive
sample computed from a loop update that includes it. A sample captured at
edge t0 leaves the offset removal at t0 + 1 and first reaches I3 at t0 + 6, so
the first decimation edge that takes it is the first T_k at or after t0 + 7,
and its drive leaves at T_k + 19. The worst
phase waits R - 1 cycles.

=============================================== ======== ======
Stage                                           Level    Cycles
=============================================== ======== ======
Offset removal                                  cavity   1
Demodulation multiply (two stages)              cavity   2
CIC integrators (order 3)                       cavity   3
Frame wait at the worst phase (R - 1)           cavity   7
CIC combs and image canceller output            cavity   2
Calibration complex multiply                    cavity   4
Partition output register                       cavity   1
Vector sum                                      top      1
PI error, gains and integrator                  top      5
D held for the setpoint edge                    top      1
Counterphasing split and top output register    top      1
Setpoint input register                         cavity   1
Upconversion multiply, sum and saturation       cavity   3
Drive output register                           cavity   1
Reserve                                                  10
Total                                                    43
=============================================== ======== ======

The design uses 33 of the 43 cycles at R = 8. Every crossing between a
partition and the top is registered on the partition side, so no
combinational path runs through a partition.

Memories
--------

All 18 SRAMs are the kit's single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` macros
behind one wrapper module each: per cavity the NCO table, the calibration
table and the bias table (256 x 32) and the capture buffer (256 x 64), and at
the top the program table and the post-mortem buffer (512 x 64). A_DLY is tied
high and the BIST port is tied off.

The wrapper registers address, write data, bit mask, write enable and memory
enable at one edge; the macro performs the access at the next edge; the read
data is registered beside the macro at the edge after that. A read therefore
returns its data two edges after the wrapper captured it. The wrapper's
registers have no asynchronous reset, and its enable register is cleared
synchronously while the core reset is asserted, so a reset never moves a
macro pin between edges, and the tables keep their contents across a core
reset.

The datapath owns each SRAM in its own slots, and register accesses take the
free cycles. The NCO table has no free cycle while the cavity runs, so a
register access to it is refused then (see :doc:`interface`).

Resets
------

core_rst_n and reg_rst_n are active low. The top synchronizes each in its own
domain with two registers and a third that drives the domain's reset, all
without asynchronous reset of their own. A reset therefore asserts and
releases on clock edges: the core registers are cleared just after the third
edge at which core_rst_n is sampled low and leave reset at the fourth edge at
which it is sampled high. Because assertion is clocked, the logic in front of
an SRAM wrapper is cleared within one cycle and the wrapper captures either a
whole access or none. The partitions get the top's synchronized core reset.
With test_mode high the pins drive the resets directly.

A reset must be long enough for the other domain to see it. core_rst_n is
held low for at least 8 core_clk cycles (64 ns at 125 MHz), so that the two-register
synchronizer in the reg_clk domain sees the core reset for at least one
reg_clk edge. reg_rst_n is held low for at least one reg_clk cycle, so that
its synchronizer samples it. A shorter core reset can be missed by the
register port. It then may perform an access a second time, and the
acknowledge of that second access can answer the next request, which is
then never performed or is answered with the other access's data. A reset
of L cycles at period P is seen whenever (L + 1) P exceeds two reg_clk
periods, so five cycles are the shortest that lose no access at 125 MHz and
four at 115 MHz, and the eight cycles above leave 32 ns in hand at 125 MHz.

The reg_clk domain sees the core reset through a two-register synchronizer,
and the core domain holds nothing from the reg domain but the request level
and its held address and data.

Clocks and modes
----------------

============ =========================== ======================= =============================================
Clock        Source                      Period                  Domain
============ =========================== ======================= =============================================
core_clk     south edge, converter side  8.000 ns (125 MHz)      everything but the register port front end
reg_clk      north edge                  20 ns (50 MHz)          register port front end, top only
============ =========================== ======================= =============================================

The clocks are asynchronous. They meet in the register port and the event
input only. The decimated logic runs on core_clk with the frame strobe, so
there is no divided clock.

======= ======= ========= =================================
Mode    scan_en test_mode clocks
======= ======= ========= =================================
func    0       0         core_clk 8.000 ns, reg_clk 20 ns
shift   1       1         both 40 ns
capture 0       1         both 40 ns
======= ======= ========= =================================

Setup uncertainty is 0.26 ns and hold uncertainty 50 ps in every mode, with
5% OCV. Setup is closed at the slow corner (1.08 V, 125 C) and hold at the
slow and fast corners.

Scan is full at both levels, and chains never mix clock domains, because the
approved list has no latch for a lockup. The partition has two chains; the top
has two core_clk chains and one reg_clk chain, and brings each partition's
chains to its own scan ports (see :doc:`interface`). Clock gates are the kit's
scan-enabled gate behind the ``clock_gate`` wrapper, with scan_en on its test
enable.

Every register of the design is on a chain, except the registers that a
metal-only change builds on spare flops. The spare flops that the layout
adds from release 1.2 (:doc:`floorplan`, Spare cells) hold no state of the
design: they sit in reset with their clock pins tied, outside the chains,
until a metal-only change uses one, and that change's record says whether
it also splices the flop into a chain. Release 1.2.1 left the registers of
its saturation flags (two in each partition and five at the top, see
`Saturation flags`_) off the chains. From release 1.3 they are laid out
from the RTL like every other register and stand on the chains.

Floorplan and power
-------------------

The partition is a tall block with its four SRAMs in an L along the south and
east edges, the cavity pins in a corridor at the west end of the south edge
and all other pins on the north edge. The four copies stand in a row along
the south edge of the top, 24.96 um apart on the track grid, and the top's
logic and its two SRAMs fill the strip above them. Partition signals use
Metal1 to Metal5 and top signals reach TopMetal1. The partition grid is
Metal1 rails, Metal5 and TopMetal1 stripes, with supply pins on TopMetal1,
and the top joins it from TopMetal2 straps. The static IR-drop limit of 3% is
shared out as 1.5% in the partition and 1.5% at the top, because the drops
add. :doc:`floorplan` derives the outlines, macro positions, pins and grid.

Register read-back
------------------

A register access reaches the core as one ``acc_req`` pulse from the register
port, and top_registers answers it with ``acc_ack`` and ``acc_rdata``. Only one
access is outstanding at a time. In release 1.0 each level read back through
one multiplexer that decoded the held address and chose among the read data
of every unit in the cycle before its answer register. In the sign-off run
of release 1.0 those multiplexers were the worst setup paths of both levels,
``rb_addr_q[9]`` to ``u_registers.rb_rdata[17]`` in the partition and
``u_post_mortem.request_addr[0]`` to ``u_top_registers.acc_rdata[21]`` at
the top, each on small cells that drive long nets with slow transitions.

From release 1.1 every input of the read-back multiplexers is a register,
and their selects are registers too. The capture buffer, the program table
and the post-mortem buffer register the addressed half of their word one
cycle before they answer, the program table and the post-mortem buffer with
0 outside a read answer. The partition decodes a register read from its
pins into one select per register, which loads with its input registers. The top decodes its own
registers in the cycle after ``acc_req``, with the target, so they answer as
before. The NCO, calibration and bias tables answer from the read register
beside their SRAM, which their acknowledge selects, and the partitions answer
the top from their ``rb_rdata`` output registers. Of the words at the top's
multiplexer only that of the unit being accessed can be nonzero, so it is a
plain OR. No stage takes an SRAM slot, so the slots of the datapath and of register
accesses stay as in release 1.0.

The edges of an access to a register, with ``acc_req`` high just after edge
a:

====== ======================================== ========================================
Edge   Top register                             Partition register
====== ======================================== ========================================
a + 1  target and read selects decoded          target decoded
a + 2  ``acc_ack`` and ``acc_rdata``, a write   ``rb_req`` leaves the top
       lands
a + 3                                           the partition's input registers take the
                                                access, and its read selects load,
                                                decoded from its pins
a + 4                                           ``rb_ack`` and ``rb_rdata``, a write
                                                lands
a + 5                                           ``acc_ack`` and ``acc_rdata``
====== ======================================== ========================================

Every register answers on the edge and with the value of release 1.0. In
the partition the selects are decoded from the pins, one cycle ahead of the
input registers, so they add no cycle. A first form decoded them from the
input registers and answered one edge later, and the testbench's reset_core
run then failed on the partition's netlists (a core reset that fell in the
added cycle had a CONTROL read performed again after it, where release 1.0
had answered it before the reset), so it was not kept.

A staged table loads its read stage at the edge after its SRAM read register
holds the word, and its acknowledge rises at the same edge, one edge later
than in release 1.0. The stage samples the word at the edge at which
release 1.0 loaded its answer register, so a table read returns the same
value as before. The latencies of every target and the outcome of a reset or
an update in the stage cycle are given in :doc:`interface`.

Identification and revision
---------------------------

Each level has two read-only registers that name it (:doc:`interface` gives
their addresses).

``ID`` names the register map: the level (``AN`` at the top, ``CA`` in a
partition, in bits 31:16) and the version of the map (bits 15:0, 0x0100 for
map 1.0). Its value stays 0x414E0100 at the top and 0x43410100 in a
partition as long as every address of map 1.0 keeps its meaning. Adding a
register at an address that map 1.0 leaves unmapped keeps the version, so
release 1.2 keeps both values; software tells the map by ``ID``.

``REVISION`` names the release of the design, from release 1.2 on:

=========== ============ ===============================================
Bits        Field        Meaning
=========== ============ ===============================================
31:24                    0
23:16       major        release major number, 1 at release 1.2
15:8        minor        release minor number, 2 at release 1.2, 3 at 1.3
7:0         metal        metal revision, 0 for the first masks of a
                         release, raised by each metal-only change
=========== ============ ===============================================

Release 1.2 reads 0x00010200 at both levels and release 1.3 0x00010300.
A level that has had a
metal-only change reads a metal field of its own, so the top and each
partition report their own revision (the four partitions are one layout and
read alike). Releases 1.0 and 1.1 have no ``REVISION``: the address reads 0,
which no release from 1.2 on gives, since its major field is not 0.

Each of the 24 field bits comes from a revision cell of its own, a tie-high
and a tie-low cell of the approved list standing side by side, with the
bit's net joined to one of the two by wiring below Metal5. A metal-only
change sets any bit to either value by moving that wire to the other cell,
with no cell added, moved or removed. Bits 31:24 are constant 0 and have no
cell. In the RTL each revision cell instantiates both tie cells and takes
the value of its bit from a parameter; the major and minor numbers are
package constants and the metal numbers are the build settings
``ANHINGA_METAL_REVISION`` and ``CAVITY_METAL_REVISION`` (0 unless the build
of a metal-only change sets them), so a change of the metal field needs no
edit of the RTL. Synthesis and the layout keep both cells of every pair and
never fold the bit's constant into the logic that reads it, so the read
multiplexer takes each bit from its net as from any register.

``REVISION`` is read like the other registers of its level: it answers on
the same edge as ``ID`` (:doc:`interface`, Read latency), ignores writes,
and is not reset, since it holds no state.

Saturation flags
----------------

Each level keeps a sticky flag in its ``STATUS`` register that tells
software when its arithmetic clipped. Without it a saturated drive or loop
shows only as a cavity voltage that misses its setpoint.

In a partition, ``drive_sat`` (bit 2) is set for every drive sample that
the upconverter's sat16 changes, that is, whose unclamped form lies outside
the 16-bit range, at the edge at which that sample reaches the ``drive``
register: for drive(t) the flag is set at edge t. The clamp is registered
beside the saturation stage, one edge ahead, and the flag is set from that
register.

At the top, ``loop_sat`` (bit 3) is set for each loop update at which
sat32 of the integrator or sat18 of D changes the value, for I or Q, at the
edge after that update. The integrator loads at T_k + 11 and D at T_k + 12,
so an integrator saturation sets the flag at T_k + 12 and a drive
saturation at T_k + 13. Both sums settle late in the cycle, so each
update's saturation is registered beside its own clamp before it reaches
the flag. With CONTROL.loop_en clear the loop neither integrates nor
saturates, and the flag is not set.

Both flags are 0 after ``core_rst_n`` and cleared by a write of 1 to their
bit, at the edge at which the write lands (`Register read-back`_ gives the
edges). A saturation at the clearing edge leaves the flag set, and one
between a read's sample edge and that edge is cleared with it. A read returns
the flag as it stands just before the edge at which the level's answer
register loads (``rb_rdata`` in a partition, ``acc_rdata`` at the top).

Release 1.2.1 adds both flags to the layout of release 1.2 by a metal-only
change, with spare cells of the level's spare clusters and no new cell,
and reads 0x00010201 in ``REVISION`` at both levels. Release 1.3 lays the
flags out from the RTL with every other register, with the same edges. The
bits were 0 in every release before 1.2.1, so ``ID`` keeps its value.
``loop_sat`` covers the
integrator and D only: the error's sat18 and the split's sat16 are not
flagged.

Register map
------------

The register map, the register port and the outcome of every access are in
:doc:`interface`.

