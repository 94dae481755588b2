#!/usr/bin/env python3
"""Half-band interpolator coefficients for fhb_pkg (Q1.17)."""

import numpy as np

OUTPUT_RATE = 30.72e6
PASSBAND_EDGE = 4.68e6
STOPBAND_EDGE = OUTPUT_RATE / 2 - PASSBAND_EDGE
FRACTION_BITS = 17
COEF_MIN = -(1 << FRACTION_BITS)
COEF_MAX = (1 << FRACTION_BITS) - 1
PHASE_SUM = 1 << (FRACTION_BITS - 1)
LENGTHS = (19, 23, 27, 31)


def kaiser_beta(taps):
    # Kaiser's estimate of the attenuation that this length reaches over the
    # transition band, and the beta for it (the formula for more than 50 dB)
    transition = (STOPBAND_EDGE - PASSBAND_EDGE) / OUTPUT_RATE
    attenuation = 7.95 + (taps - 1) * 14.36 * transition
    return 0.1102 * (attenuation - 8.7)


def design(taps):
    coefs = (taps + 1) // 4
    centre = 2 * coefs - 1
    beta = kaiser_beta(taps)

    # Windowed sinc, cut off at a quarter of the output rate
    offsets = np.arange(taps) - centre
    impulse = 0.5 * np.sinc(offsets / 2) * np.kaiser(taps, beta)

    # c_i = 2 h[2i], c_0 outermost
    ideal = 2 * impulse[0:2 * coefs:2]
    quantized = np.round(ideal * (1 << FRACTION_BITS)).astype(np.int64)

    # The pre-adder uses each coefficient twice, so a sum of 2^16 gives the
    # FIR phase a DC gain of exactly 1
    largest = int(np.argmax(np.abs(quantized)))
    adjustment = PHASE_SUM - int(quantized.sum())
    quantized[largest] += adjustment
    assert quantized.min() >= COEF_MIN
    assert quantized.max() <= COEF_MAX
    return beta, largest, adjustment, quantized


def response(taps, quantized):
    coefs = len(quantized)
    centre = 2 * coefs - 1

    # Output-rate impulse response, delay phase exactly 1
    filter_taps = np.zeros(taps)
    filter_taps[0:2 * coefs:2] = quantized / (1 << FRACTION_BITS)
    filter_taps[taps - 1:centre:-2] = quantized / (1 << FRACTION_BITS)
    filter_taps[centre] = 1.0

    # Zero stuffing halves the gain
    frequency = np.linspace(0.0, OUTPUT_RATE / 2, 8193)
    phase = np.exp(-2j * np.pi * np.outer(frequency / OUTPUT_RATE, np.arange(taps)))
    gain = np.abs(phase @ filter_taps) / 2
    passband = gain[frequency <= PASSBAND_EDGE]
    stopband = gain[frequency >= STOPBAND_EDGE]
    ripple = 20 * np.log10(passband.max() / passband.min())
    attenuation = -20 * np.log10(stopband.max())
    return ripple, attenuation


def main():
    print(f"passband to {PASSBAND_EDGE / 1e6:.2f} MHz, stopband from "
          f"{STOPBAND_EDGE / 1e6:.2f} MHz at {OUTPUT_RATE / 1e6:.2f} Msps")
    for taps in LENGTHS:
        beta, largest, adjustment, quantized = design(taps)
        ripple, attenuation = response(taps, quantized)
        print()
        print(f"taps {taps}  K {len(quantized)}  beta {beta:.3f}  "
              f"c_{largest} adjusted by {adjustment:+d}  "
              f"ripple {ripple:.4f} dB  attenuation {attenuation:.1f} dB")
        print("   i        c_i          value")
        for index, value in enumerate(quantized):
            print(f"  {index:2d}  {value:9d}  {value / (1 << FRACTION_BITS):+.7f}")


if __name__ == "__main__":
    main()
