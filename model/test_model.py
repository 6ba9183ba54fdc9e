#!/usr/bin/env python3
# ============================================================================
# test_model.py  Self-checks of the Rishi-ACQ reference model
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import rishi_model as model

failures = []


def check(name, condition, detail=""):
    print("%-5s %s%s" % ("PASS" if condition else "FAIL", name,
                         (": " + detail) if detail else ""))
    if not condition:
        failures.append(name)


# ============================================================================
# Deliberate faults
# ============================================================================

def fault_twiddle():
    model.use_sine_table(model.sine_table(1900))


def fault_inverse():
    forward_only = model.twiddle
    model.twiddle = lambda e, inverse: forward_only(e, False)


def fault_saturation():
    model.sat8 = lambda value, place="sat8": model.clamp(value, -128, 128, place)


def fault_layout():
    model.bin_of_field = lambda address, field: (
        2 * address + (field & 1) + 256 * (field >> 1))


def fault_rotation():
    model.reference_index = lambda k, d: (k + d) % model.POINTS


FAULTS = {
    "twiddle":    fault_twiddle,
    "inverse":    fault_inverse,
    "saturation": fault_saturation,
    "layout":     fault_layout,
    "rotation":   fault_rotation,
}


# ============================================================================
# Transforms against a floating-point DFT
# ============================================================================

def by_frequency(positions):
    values = [0j] * model.POINTS
    for p, (re, im) in enumerate(positions):
        values[model.REVERSE10[p]] = complex(re, im)
    return values


def transform_error(inverse, inputs):
    """Worst ratio of error to its bound over all outputs."""
    exact = gen_cases.fft([complex(*value) for value in inputs], inverse)
    fixed = by_frequency(model.transform(inputs, inverse))
    worst = 0.0
    for reference, value in zip(exact, fixed):
        reference /= model.POINTS
        # Ten roundings of half an LSB a component, and the 2047/2048 twiddle gain
        bound = 10 * 0.5 * math.sqrt(2) + 0.01 * abs(reference)
        worst = max(worst, abs(value - reference) / bound)
    return worst


def test_transforms():
    rng = random.Random(11)
    noise = [(rng.randint(-16000, 16000), rng.randint(-16000, 16000))
             for _ in range(model.POINTS)]
    tone = [(int(round(20000 * math.cos(2 * math.pi * 37 * n / 1024))),
             int(round(20000 * math.sin(2 * math.pi * 37 * n / 1024))))
            for n in range(model.POINTS)]
    for inverse, name in ((False, "forward"), (True, "inverse")):
        worst = max(transform_error(inverse, noise), transform_error(inverse, tone))
        check("%s transform against DFT / 1024" % name, worst <= 1.0,
              "worst error %.2f of bound" % worst)


# ============================================================================
# Saturation points
# ============================================================================

def test_saturation():
    table = model.sine_table()
    check("sine table T[0], T[128], T[256]",
          (table[0], table[128], table[256]) == (0, 1447, 2047))

    model.saturations.clear()
    points = [
        ("I = 2047 at phase 0",          (2047, 0, 0),           (127, 0)),
        ("I = Q = 2047 at e = 128",      (2047, 2047, 128 << 14), (127, 0)),
        ("I = -2048 at phase 0",         (-2048, 0, 0),          (-128, 0)),
        ("I = Q = -2048 at e = 128",     (-2048, -2048, 128 << 14), (-128, 0)),
        ("I = 1000 at phase 0, no clamp", (1000, 0, 0),          (62, 0)),
    ]
    for name, (i, q, phase), expected in points:
        result = model.mix(i, q, phase)
        check("mixer " + name, result == expected, "gives %s" % (result,))
    check("mixer clamps three of the five points", model.saturations["mixer"] == 3,
          "%d" % model.saturations["mixer"])

    check("magnitude of 8064 at MAG_SHIFT 16", model.magnitude(8064, 0, 16) == 992)
    check("magnitude below 256 at MAG_SHIFT 16", model.magnitude(181, 180, 16) == 0)
    check("accumulation saturates", model.accumulate([65000], [600], False) == [65535])


# ============================================================================
# Word layouts
# ============================================================================

def test_layouts():
    rng = random.Random(12)

    samples = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(1024)]
    words = model.pack_capture(samples)
    placed = all(((words[n >> 2] >> (16 * (n & 3))) & 0xFFFF)
                 == ((samples[n][0] & 0xFF) | ((samples[n][1] & 0xFF) << 8))
                 for n in range(1024))
    check("capture layout and round trip",
          placed and model.unpack_capture(words) == samples)

    words = model.pack_bins(samples)
    placed = all(((words[(k % 512) >> 1] >> (16 * ((k & 1) + 2 * (k >> 9)))) & 0xFFFF)
                 == ((samples[k][0] & 0xFF) | ((samples[k][1] & 0xFF) << 8))
                 for k in range(1024))
    check("spectrum and reference layout and round trip",
          placed and model.unpack_bins(words) == samples)

    values = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
              for _ in range(1024)]
    banks = model.pack_data(values)
    check("data pair round trip", model.unpack_data(banks) == values)

    # Every full stage meets each bank of a pair once a cycle
    disjoint = True
    for j in range(256):
        reads = {model.data_location(j)[0], model.data_location(j + 256)[0]}
        writes = {model.data_location(2 * j)[0], model.data_location(2 * j + 1)[0]}
        disjoint &= reads == {0, 1} and writes == {0, 1}
        disjoint &= model.data_location(2 * j)[0] == (j >> 7) & 1
    check("data pair banks disjoint in every two-lane cycle", disjoint)

    hypotheses = [[rng.randint(0, 65535) for _ in range(64)] for _ in range(16)]
    words = model.pack_hypothesis(hypotheses)
    placed = all(((words[16 * b + (t >> 2)] >> (16 * (t & 3))) & 0xFFFF)
                 == hypotheses[b][t] for b in range(16) for t in range(64))
    check("hypothesis layout and round trip",
          len(words) == 256 and placed
          and model.unpack_hypothesis(words, 16) == hypotheses)

    window = model.pack_window(1020, -3)
    check("window register round trip",
          window == 0xFD03FC and model.unpack_window(window) == (1020, -3))


# ============================================================================
# Weak-signal acquisition against floating point
# ============================================================================

BINS = 16
BLOCKS = 4
NCO_STEP = 0x0123AB
TRUE_BIN = 3
TRUE_DELAY = 611
DOPPLER_START = TRUE_BIN - 6
DELAY_START = TRUE_DELAY - 25


def float_hypotheses(words, reference):
    """Exact mixer, transforms and products, with the model's scaling."""
    totals = [[0.0] * model.OFFSETS for _ in range(BINS)]
    for block in range(BLOCKS):
        mixed = []
        for n in range(model.POINTS):
            index = block * model.POINTS + n
            i, q = model.unpack_sample(words[index])
            phase = (index * NCO_STEP) % (1 << 24)
            rotation = cmath.exp(-2j * math.pi * phase / (1 << 24))
            mixed.append(complex(i, q) * rotation * 2047 / 32768 * 256)
        spectrum = [value / model.POINTS / 16 for value in gen_cases.fft(mixed)]
        for b in range(BINS):
            d = DOPPLER_START + b
            products = [spectrum[k] * reference[(k - d) % model.POINTS].conjugate()
                        for k in range(model.POINTS)]
            delays = gen_cases.fft(products, inverse=True)
            for t in range(model.OFFSETS):
                y = delays[(DELAY_START + t) % model.POINTS] / model.POINTS
                totals[b][t] += abs(y) ** 2
    return totals


def peak_of(hypotheses):
    b, t, _ = model.find_peak(hypotheses)
    return b, t


def clearance(hypotheses, b, t):
    """Peak over the largest hypothesis outside its 3 x 3 neighbourhood."""
    rest = max(value for bb, row in enumerate(hypotheses) for tt, value in enumerate(row)
               if abs(bb - b) > 1 or abs(tt - t) > 1)
    return hypotheses[b][t] / max(rest, 1e-30)


def test_acquisition(quick):
    rng = random.Random(13)
    code = gen_cases.spreading_code(rng)
    scaled, rounded = gen_cases.reference_spectrum(code)
    reference_words = model.pack_bins(rounded)
    amplitudes = [256, 64, 32, 16, 8] if quick else [256, 128, 64, 48, 32, 24, 16, 12, 8, 6]

    for noise in (32, 128, 512):
        weakest = None
        compared = 0
        matched = True
        print("noise %d:" % noise)
        for amplitude in amplitudes:
            words = gen_cases.signal_words(
                rng, code, 0, BLOCKS * model.POINTS, amplitude, TRUE_DELAY,
                TRUE_BIN + gen_cases.nco_bins(NCO_STEP), noise, spare=True,
                phase=rng.uniform(0, 2 * math.pi))
            exact = float_hypotheses(words, scaled)
            exact_peak = peak_of(exact)
            ratio = clearance(exact, *exact_peak)

            # MAG_SHIFT as firmware would set it for this peak level
            mag_shift = 0
            while exact[exact_peak[0]][exact_peak[1]] / (1 << mag_shift) > 40000:
                mag_shift += 1
            config = {
                "CTRL":     model.CTRL_ENABLE,
                "DWELL":    model.pack_dwell(BLOCKS, BINS, mag_shift),
                "NCO_STEP": NCO_STEP,
                "WINDOW":   model.pack_window(DELAY_START, DOPPLER_START),
            }
            result = model.run_acquisition(config, reference_words, words)
            fixed = model.unpack_hypothesis(result["hypothesis"], BINS)
            fixed_peak = peak_of(fixed)

            clear = ratio >= 2.0
            same = fixed_peak == exact_peak
            print("  amplitude %4d  float peak %-8s clearance %7.2f  model peak %-8s %s"
                  % (amplitude, "%d/%d" % exact_peak, ratio, "%d/%d" % fixed_peak,
                     ("match" if same else "differ") if clear else "not clear"))
            if clear:
                compared += 1
                matched &= same
                if same:
                    weakest = amplitude
        check("acquisition at noise %d" % noise, compared > 0 and matched,
              "weakest matching amplitude %s of %d compared"
              % (weakest, compared))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="run with a deliberate model fault")
    parser.add_argument("--quick", action="store_true", help="fewer amplitudes")
    arguments = parser.parse_args()

    if arguments.fault:
        FAULTS[arguments.fault]()
        print("fault: %s" % arguments.fault)

    groups = [test_transforms, test_saturation, test_layouts,
              lambda: test_acquisition(arguments.quick)]
    for group in groups:
        try:
            group()
        except Exception as error:
            check("no exception", False, repr(error))

    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
