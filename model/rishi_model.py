#!/usr/bin/env python3
# ============================================================================
# rishi_model.py  Bit-exact reference model of Rishi-ACQ
# ============================================================================

import collections
import math

POINTS = 1024
HALF = POINTS // 2
STAGES = 10
WORDS = 256
OFFSETS = 64

# Register addresses
ADDRESS = {
    "ID":            0x000,
    "IRQ_STATUS":    0x004,
    "IRQ_ENABLE":    0x008,
    "LINK":          0x00C,
    "CTRL":          0x100,
    "DWELL":         0x104,
    "NCO_STEP":      0x108,
    "WINDOW":        0x10C,
    "STATUS":        0x110,
    "ACTIVE_WINDOW": 0x114,
    "BLOCK_CYCLES":  0x118,
    "WINDOW_SUM":    0x11C,
    "REPORT0_LO":    0x120,
    "REPORT0_HI":    0x124,
    "REPORT1_LO":    0x128,
    "REPORT1_HI":    0x12C,
    "REF_ADDR":      0x130,
    "REF_DATA_LO":   0x134,
    "REF_DATA_HI":   0x138,
    "HYP_ADDR":      0x140,
    "HYP_DATA_LO":   0x144,
    "HYP_DATA_HI":   0x148,
}

CTRL_ENABLE = 1 << 0
CTRL_RECENTER = 1 << 1


# ============================================================================
# Saturation
# ============================================================================

# Clamp events by place, read by the case generator to prove coverage
saturations = collections.Counter()


def clamp(value, low, high, place):
    if value < low:
        saturations[place] += 1
        return low
    if value > high:
        saturations[place] += 1
        return high
    return value


def sat8(value, place="sat8"):
    return clamp(value, -128, 127, place)


def sat16(value, place="sat16"):
    return clamp(value, -32768, 32767, place)


def usat16(value, place="usat16"):
    return clamp(value, 0, 65535, place)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


REVERSE10 = [bit_reverse(p, STAGES) for p in range(POINTS)]


# ============================================================================
# Sine table
# ============================================================================

def sine_table(amplitude=2047):
    return [math.floor(amplitude * math.sin(math.pi * i / 512) + 0.5)
            for i in range(257)]


def angle_tables(table):
    sine = []
    for e in range(POINTS):
        quadrant = e >> 8
        r = e & 255
        if quadrant == 0:
            sine.append(table[r])
        elif quadrant == 1:
            sine.append(table[256 - r])
        elif quadrant == 2:
            sine.append(-table[r])
        else:
            sine.append(-table[256 - r])
    cosine = [sine[(e + 256) % POINTS] for e in range(POINTS)]
    return sine, cosine


def use_sine_table(table):
    global SINE_TABLE, SIN, COS
    SINE_TABLE = list(table)
    SIN, COS = angle_tables(SINE_TABLE)


use_sine_table(sine_table())


# ============================================================================
# Front end
# ============================================================================

def unpack_sample(word):
    return sign_extend(word, 12), sign_extend(word >> 16, 12)


def pack_sample(i, q, spare=0):
    return (i & 0xFFF) | ((q & 0xFFF) << 16) | (spare & 0xF000F000)


def mix(i, q, phase):
    e = (phase >> 14) & 1023
    c = COS[e]
    s = SIN[e]
    yi = i * c + q * s
    yq = q * c - i * s
    return sat8((yi + 16384) >> 15, "mixer"), sat8((yq + 16384) >> 15, "mixer")


def front_end(words, nco_step, phase=0):
    """Mix sample words from the given phase; returns (I8, Q8) list and next phase."""
    mixed = []
    for word in words:
        i, q = unpack_sample(word)
        mixed.append(mix(i, q, phase))
        phase = (phase + nco_step) & 0xFFFFFF
    return mixed, phase


# ============================================================================
# Word layouts
# ============================================================================

def pack_field(i8, q8):
    return (i8 & 0xFF) | ((q8 & 0xFF) << 8)


def unpack_field(field):
    return sign_extend(field, 8), sign_extend(field >> 8, 8)


def pack_capture(samples):
    words = [0] * WORDS
    for n, (i8, q8) in enumerate(samples):
        words[n >> 2] |= pack_field(i8, q8) << (16 * (n & 3))
    return words


def unpack_capture(words):
    return [unpack_field(words[n >> 2] >> (16 * (n & 3))) for n in range(POINTS)]


def bin_of_field(address, field):
    return 2 * address + (field & 1) + HALF * (field >> 1)


def pack_bins(values):
    """Spectrum or reference words from 1,024 (re, im) values by bin."""
    words = []
    for address in range(WORDS):
        word = 0
        for field in range(4):
            word |= pack_field(*values[bin_of_field(address, field)]) << (16 * field)
        words.append(word)
    return words


def unpack_bins(words):
    values = [None] * POINTS
    for address in range(WORDS):
        for field in range(4):
            values[bin_of_field(address, field)] = unpack_field(words[address] >> (16 * field))
    return values


def data_location(m):
    """Bank (0 or 1 of a pair) and address of data word m."""
    return ((m & 1) ^ ((m >> 8) & 1)), (m >> 1) & 255


def pack_data(values):
    """Data pair contents from 1,024 16-bit (re, im) positions."""
    banks = [[0] * WORDS, [0] * WORDS]
    for m in range(HALF):
        low = (values[m][0] & 0xFFFF) | ((values[m][1] & 0xFFFF) << 16)
        high = (values[m + HALF][0] & 0xFFFF) | ((values[m + HALF][1] & 0xFFFF) << 16)
        bank, address = data_location(m)
        banks[bank][address] = low | (high << 32)
    return banks


def unpack_data(banks):
    values = [None] * POINTS
    for m in range(HALF):
        bank, address = data_location(m)
        word = banks[bank][address]
        values[m] = (sign_extend(word, 16), sign_extend(word >> 16, 16))
        values[m + HALF] = (sign_extend(word >> 32, 16), sign_extend(word >> 48, 16))
    return values


def pack_hypothesis(hypotheses):
    """Words 16*b + t/4 from hypotheses[b][t]."""
    words = []
    for row in hypotheses:
        for t in range(0, OFFSETS, 4):
            word = 0
            for field in range(4):
                word |= (row[t + field] & 0xFFFF) << (16 * field)
            words.append(word)
    return words


def unpack_hypothesis(words, bins):
    return [[(words[16 * b + (t >> 2)] >> (16 * (t & 3))) & 0xFFFF
             for t in range(OFFSETS)]
            for b in range(bins)]


# ============================================================================
# Butterfly stages
# ============================================================================

def twiddle(e, inverse):
    """Real part and imaginary part of w."""
    if inverse:
        return COS[e], SIN[e]
    return COS[e], -SIN[e]


def butterfly_stage(re, im, stage, inverse):
    mask = ~((1 << (stage - 1)) - 1)
    out_re = [0] * POINTS
    out_im = [0] * POINTS
    for j in range(HALF):
        ar = re[j]
        ai = im[j]
        br = re[j + HALF]
        bi = im[j + HALF]
        wr, wi = twiddle(j & mask, inverse)

        out_re[2 * j] = sat16((ar + br + 1) >> 1, "butterfly")
        out_im[2 * j] = sat16((ai + bi + 1) >> 1, "butterfly")

        vr = ar - br
        vi = ai - bi
        tr = vr * wr - vi * wi
        ti = vr * wi + vi * wr
        out_re[2 * j + 1] = sat16((tr + 2048) >> 12, "butterfly")
        out_im[2 * j + 1] = sat16((ti + 2048) >> 12, "butterfly")
    return out_re, out_im


def transform(values, inverse):
    """Ten stages on 1,024 (re, im) positions; position p ends at bitrev10(p)."""
    re = [value[0] for value in values]
    im = [value[1] for value in values]
    for stage in range(1, STAGES + 1):
        re, im = butterfly_stage(re, im, stage, inverse)
    return list(zip(re, im))


# ============================================================================
# Forward transform and spectrum
# ============================================================================

def forward_transform(samples):
    """Stage 10 output by position for one captured block."""
    return transform([(i8 << 8, q8 << 8) for i8, q8 in samples], inverse=False)


def spectrum_from_positions(positions):
    spectrum = [None] * POINTS
    for p, (xr, xi) in enumerate(positions):
        spectrum[REVERSE10[p]] = (sat8((xr + 8) >> 4, "spectrum"),
                                  sat8((xi + 8) >> 4, "spectrum"))
    return spectrum


# ============================================================================
# Multiply pass and inverse transform
# ============================================================================

def reference_index(k, d):
    return (k - d) % POINTS


def multiply_pass(spectrum, reference, d):
    products = []
    for k in range(POINTS):
        sr, si = spectrum[k]
        rr, ri = reference[reference_index(k, d)]
        products.append((sat16(sr * rr + si * ri, "product"),
                         sat16(si * rr - sr * ri, "product")))
    return products


def inverse_at_delays(products, delay_start):
    """Inverse transform output for the 64 window delays, by offset."""
    positions = transform(products, inverse=True)
    return [positions[REVERSE10[(delay_start + t) % POINTS]] for t in range(OFFSETS)]


def magnitude(yr, yi, mag_shift):
    return usat16((yr * yr + yi * yi) >> mag_shift, "magnitude")


def correlate(spectrum, reference, d, delay_start, mag_shift):
    products = multiply_pass(spectrum, reference, d)
    return [magnitude(yr, yi, mag_shift)
            for yr, yi in inverse_at_delays(products, delay_start)]


def accumulate(row, magnitudes, first):
    if first:
        return list(magnitudes)
    return [usat16(h + m, "accumulate") for h, m in zip(row, magnitudes)]


# ============================================================================
# Peak, report and re-centring
# ============================================================================

def pack_window(delay_start, doppler_start):
    return (delay_start & 0x3FF) | ((doppler_start & 0xFF) << 16)


def unpack_window(value):
    return value & 0x3FF, sign_extend(value >> 16, 8)


def pack_dwell(blocks, bins, mag_shift):
    return (blocks & 0xFF) | ((bins & 0x1F) << 8) | ((mag_shift & 0x1F) << 16)


def unpack_dwell(value):
    return value & 0xFF, (value >> 8) & 0x1F, (value >> 16) & 0x1F


def find_peak(hypotheses):
    """Bin, offset and value of the first strictly greatest hypothesis."""
    best = (0, 0, hypotheses[0][0])
    for b, row in enumerate(hypotheses):
        for t, value in enumerate(row):
            if value > best[2]:
                best = (b, t, value)
    return best


def neighbours(hypotheses, b, t):
    """Early, late, lower and upper neighbours, 0 outside the window."""
    bins = len(hypotheses)
    early = hypotheses[b][t - 1] if t > 0 else 0
    late = hypotheses[b][t + 1] if t < OFFSETS - 1 else 0
    lower = hypotheses[b - 1][t] if b > 0 else 0
    upper = hypotheses[b + 1][t] if b < bins - 1 else 0
    return early, late, lower, upper


def report_beats(dwell, delay_start, doppler_start, hypotheses):
    b, t, value = find_peak(hypotheses)
    early, late, lower, upper = neighbours(hypotheses, b, t)
    number = dwell & 0x7F
    doppler = (doppler_start + b) & 0xFF
    delay = (delay_start + t) % POINTS
    first = ((number << 56) | (doppler << 48) | (delay << 32)
             | (value << 16) | early)
    second = (1 << 63) | (number << 56) | (late << 32) | (lower << 16) | upper
    return first, second


def window_sum(hypotheses):
    """Unsigned sum of every hypothesis of the window, WINDOW_SUM[25:0]."""
    return sum(sum(row) for row in hypotheses)


def recentre(delay_start, doppler_start, bins, hypotheses):
    """WINDOW after a dwell: the peak in the middle, the window within
    the rotations -128 to +127."""
    b, t, _ = find_peak(hypotheses)
    doppler = max(-128, min(128 - bins, doppler_start + b - (bins >> 1)))
    return pack_window((delay_start + t - 32) % POINTS, doppler)


def check_window(doppler_start, bins):
    """A window must end at or below rotation +127."""
    if doppler_start + bins - 1 > 127:
        raise ValueError("window from rotation %d with %d bins ends above +127"
                         % (doppler_start, bins))


# ============================================================================
# Acquisition
# ============================================================================

RESET_VALUES = {
    "CTRL":     0,
    "DWELL":    pack_dwell(1, 16, 16),
    "NCO_STEP": 0,
    "WINDOW":   0,
}

MASKS = {
    "CTRL":     0x3,
    "DWELL":    0x1F1FFF,
    "NCO_STEP": 0xFFFFFF,
    "WINDOW":   0xFF03FF,
}


def process_block(spectrum, reference, delay_start, doppler_start, bins, mag_shift,
                  hypotheses, first):
    for b in range(bins):
        magnitudes = correlate(spectrum, reference, doppler_start + b,
                               delay_start, mag_shift)
        hypotheses[b] = accumulate(hypotheses[b], magnitudes, first)


def run_acquisition(config, reference_words, samples, lanes=2, writes=()):
    """Run every complete dwell of a sample stream after CTRL.ENABLE.

    config holds register values by name (CTRL, DWELL, NCO_STEP, WINDOW) as
    written before the start. writes lists later firmware writes as
    (sample_index, name, value), done before that sample is taken. The report
    of dwell N is taken to come after the first sample of dwell N + 1, so a
    WINDOW write within the first block of dwell N + 1 overrides re-centring
    and one at or before its first sample is overwritten by it.
    """
    registers = dict(RESET_VALUES)
    for name, value in config.items():
        registers[name] = value & MASKS[name]
    pending = sorted(writes, key=lambda write: write[0])
    reference = unpack_bins(reference_words)

    result = {
        "reports": [],
        "sums": [],
        "windows": [],
        "hypothesis": [None] * WORDS,
        "capture": None,
        "spectrum": None,
        "config_error": False,
    }

    def apply_writes(upto):
        while pending and pending[0][0] <= upto:
            _, name, value = pending.pop(0)
            registers[name] = value & MASKS[name]

    blocks, bins, _ = unpack_dwell(registers["DWELL"])
    if not registers["CTRL"] & CTRL_ENABLE:
        return result
    if blocks == 0 or bins == 0 or bins > 8 * lanes:
        result["config_error"] = True
        return result

    position = 0
    dwell = 0
    recentred = None
    while True:
        apply_writes(position)
        blocks = unpack_dwell(registers["DWELL"])[0]
        nco_step = registers["NCO_STEP"]
        if position + POINTS * blocks > len(samples):
            break

        # Previous report, then writes that follow it
        if recentred is not None:
            registers["WINDOW"] = recentred
            recentred = None
        apply_writes(position + POINTS)
        _, bins, mag_shift = unpack_dwell(registers["DWELL"])
        window = registers["WINDOW"]
        delay_start, doppler_start = unpack_window(window)
        check_window(doppler_start, bins)
        result["windows"].append(window)

        hypotheses = [[0] * OFFSETS for _ in range(bins)]
        phase = 0
        for block in range(blocks):
            apply_writes(position)
            words = samples[position:position + POINTS]
            captured, phase = front_end(words, nco_step, phase)
            positions = forward_transform(captured)
            spectrum = spectrum_from_positions(positions)
            process_block(spectrum, reference, delay_start, doppler_start, bins,
                          mag_shift, hypotheses, block == 0)
            for index, word in enumerate(pack_hypothesis(hypotheses)):
                result["hypothesis"][index] = word
            result["capture"] = pack_capture(captured)
            result["spectrum"] = pack_bins(spectrum)
            position += POINTS

        result["reports"].append(report_beats(dwell, delay_start, doppler_start,
                                              hypotheses))
        result["sums"].append(window_sum(hypotheses))
        if registers["CTRL"] & CTRL_RECENTER:
            recentred = recentre(delay_start, doppler_start, bins, hypotheses)
        dwell += 1

    if recentred is not None:
        registers["WINDOW"] = recentred
    result["registers"] = registers
    return result
