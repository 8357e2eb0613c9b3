#!/usr/bin/env python3
"""Step response of the sum loop through the testbench's cavity stand-ins."""

import argparse
import cmath
import math

R = 8
CORE_CLK_MHZ = 125.0
SETTLE_BAND = 0.01

# loop settings of the testbench's step run (register values)
LOOP_KP = 256 * R
LOOP_KI = 2048 * R

# Cavity stand-ins of the step run: gain 0.5, delays of 2 to 5 cycles, and
# phases close together, so that the four images add in the sum; calibrated
# to a loop gain of 0.5 at 30 degrees.
CAVITY_PHASES = [0.02, 0.05, 0.08, 0.03]
CAVITY_GAIN = 0.5
LOOP_PHASE = 30.0 / 360.0


def image_gain(turns):
    d = 2.0 * math.pi * turns
    return (math.sin(R * d) / (R * math.sin(d))) ** 3


def cavity_taps(magnitude, phase, turns, delay, pairing):
    """Two taps that give the stand-in's complex gain at one frequency."""
    omega = 2.0 * math.pi * turns
    theta = 2.0 * math.pi * phase + omega * (delay + pairing)
    target = magnitude * cmath.exp(1j * theta)
    quarter = max(1, min(int(round(0.25 / turns)), 39 - delay))
    b = -target.imag / math.sin(omega * quarter)
    a = target.real - b * math.cos(omega * quarter)
    return [(delay, a), (delay + quarter, b)]


def simulate(mhz, amp_from, amp_to, image, cancel, offset_removal, frames=280, step_frame=120, kp=LOOP_KP,
             phase=0.0, core_clk_mhz=CORE_CLK_MHZ):
    """Sum of the calibrated voltages per frame, as the post-mortem buffer records it.

    image: the sample is real, so demodulation leaves the image at twice the
    frequency; otherwise the sample is the analytic signal and the loop sees
    no image. cancel: the image canceller of the specification runs.
    """
    turns = mhz / core_clk_mhz
    omega = 2.0 * math.pi * turns
    pairing = 6 if offset_removal else 5
    # the canceller's table is 0 below f_clk / 64 and from f_clk / 8 on
    rho = image_gain(turns) if (cancel and core_clk_mhz / 64 <= mhz < core_clk_mhz / 8) else 0.0
    target = CAVITY_GAIN * cmath.exp(2j * math.pi * LOOP_PHASE)
    cavities = []
    for c, cavity_phase in enumerate(CAVITY_PHASES):
        taps = cavity_taps(CAVITY_GAIN, cavity_phase, turns, 2 + c, pairing)
        response = sum(g * cmath.exp(-1j * omega * (d + pairing)) for d, g in taps)
        cavities.append((taps, target / response / 4.0))

    cycles = frames * R + 40
    theta = [omega * t for t in range(cycles)]
    sp = [0j] * cycles
    drive = [[0.0] * cycles for _ in cavities]
    sample = [[0j] * cycles for _ in cavities]
    integ = [[0j] * 3 for _ in cavities]
    comb = [[0j] * 3 for _ in cavities]
    last_u = [0j for _ in cavities]
    loop_integ = 0j
    sums = []
    for k in range(frames):
        t_k = k * R + 2
        setpoint = 2.0 * (amp_to if k >= step_frame else amp_from) * cmath.exp(2j * math.pi * phase)

        # cycles up to the one whose product the integrators take last before T_k
        for t in range(max(0, t_k - R - 1), t_k - 1):
            for c, (taps, _) in enumerate(cavities):
                carrier = cmath.exp(1j * theta[t - 8]) if t >= 8 else 0j
                value = sp[t - 4] * carrier if t >= 4 else 0j
                drive[c][t] = value if not image else value.real
                y = sum(g * drive[c][t - 1 - d] for d, g in taps if t - 1 - d >= 0)
                sample[c][t] = y
                x_t = t - (3 if offset_removal else 2)
                x = sample[c][x_t] if x_t >= 0 else 0j
                mix = 8.0 * x * cmath.exp(-1j * theta[t - 6]) if t >= 6 else 0j
                if not image:
                    mix = mix / 2.0
                i1, i2, i3 = integ[c]
                integ[c] = [i1 + mix, i2 + i1, i3 + i2]

        # decimation, canceller, calibration and sum
        total = 0j
        for c, (_, calibration) in enumerate(cavities):
            s = integ[c][2]
            c1 = s - comb[c][0]
            c2 = c1 - comb[c][1]
            c3 = c2 - comb[c][2]
            comb[c] = [s, c1, c2]
            v = c3 / 2.0 ** 9
            middle = theta[t_k - 21] + theta[t_k - 20] if t_k >= 21 else 0.0
            u = v - rho * last_u[c].conjugate() * cmath.exp(-1j * middle)
            last_u[c] = u
            total += u * calibration
        sums.append(total)

        # PI and split, the new setpoint from T_k + 15
        error = setpoint - total
        loop_integ += LOOP_KI * error / 16.0
        d_total = (kp * error + loop_integ) / 4096.0
        for t in range(t_k + 15, min(cycles, t_k + 15 + R)):
            sp[t] = d_total / 4.0
    return sums, step_frame


def figures(sums, step_frame, amp_from, amp_to, phase=0.0):
    final = 2.0 * amp_to
    start = 2.0 * amp_from
    target = final * cmath.exp(2j * math.pi * phase)
    outside = [k for k in range(step_frame, len(sums)) if abs(sums[k] - target) > SETTLE_BAND * final]
    settle = (outside[-1] - step_frame + 1) if outside else 0
    peak = max(abs(sums[k]) for k in range(step_frame, len(sums)))
    overshoot = max(0.0, 100.0 * (peak - final) / (final - start))
    return settle, overshoot


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from-amp", type=float, default=2000.0)
    parser.add_argument("--to-amp", type=float, default=6000.0)
    parser.add_argument("--phase", type=float, default=0x2400 / 65536.0, help="program phase in turns")
    parser.add_argument("--offset-removal", action="store_true", help="one more cycle ahead of the mixer")
    parser.add_argument("--kp", type=int, default=LOOP_KP)
    parser.add_argument("--margin", type=float, default=1.5, help="bound over the plain loop's figures")
    parser.add_argument("--core-clk-mhz", type=float, default=CORE_CLK_MHZ)
    args = parser.parse_args()

    print(f"{'MHz':>5} {'rho':>7} {'case':<20} {'settle':>6} {'overshoot':>9}")
    for mhz in (2.0, 5.0, 10.0):
        for name, image, cancel in (("plain loop", False, False), ("canceller", True, True),
                                    ("no canceller", True, False)):
            sums, step = simulate(mhz, args.from_amp, args.to_amp, image, cancel, args.offset_removal, kp=args.kp,
                                  phase=args.phase, core_clk_mhz=args.core_clk_mhz)
            settle, overshoot = figures(sums, step, args.from_amp, args.to_amp, args.phase)
            print(f"{mhz:5.1f} {image_gain(mhz / args.core_clk_mhz):7.3f} {name:<20} {settle:6d} {overshoot:8.1f}%")
            if name == "plain loop":
                plain = (settle, overshoot)
        print(f"{mhz:5.1f} {'':7} {'bound':<20} {math.ceil(args.margin * plain[0]):6d} "
              f"{math.ceil(args.margin * plain[1]):8d}%")


if __name__ == "__main__":
    main()
