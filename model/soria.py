# soria-mdr reference model

import math

LAGS = 6
POINTS = 1024
PAIRS = 512
MASK32 = 0xFFFFFFFF


# Arithmetic

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def rhe_shift(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def half_up_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bit_reverse(index, bits=10):
    return int(format(index, f"0{bits}b")[::-1], 2)


# Sample words

def pack_word(r0, r1, t0, t1):
    word = 0
    for lane, sample in enumerate((r0, r1, t0, t1)):
        word |= (sample & 0xFFFF) << (16 * lane)
    return word


def unpack_word(word):
    return tuple(signed(word >> (16 * lane), 16) for lane in range(4))


def pair_word(low, high):
    return (high & MASK32) << 32 | (low & MASK32)


# Aligner

class Aligner:
    def __init__(self):
        self.history = [0, 0, 0]
        self.coefs = [0x4000, 0, 0, 0]

    def set_coefs(self, coefs):
        self.coefs = [signed(coef, 16) for coef in coefs]

    def fir(self, samples):
        acc = sum(coef * sample for coef, sample in zip(self.coefs, samples))
        return sat(half_up_shift(acc, 14), 16)

    def step(self, valid, data):
        r0, r1, t0, t1 = unpack_word(data)
        x1, x2, x3 = self.history
        y0 = self.fir((t0, x1, x2, x3))
        y1 = self.fir((t1, t0, x1, x2))
        if valid:
            self.history = [t1, t0, x1]
        return pack_word(r0, r1, y0, y1)


# Averager

def average(words, periods, rotation):
    if len(words) != PAIRS * periods:
        raise ValueError(f"expected {PAIRS * periods} words, got {len(words)}")
    ref_sums = [0] * POINTS
    test_sums = [0] * POINTS
    for index, word in enumerate(words):
        pair = index % PAIRS
        target = (pair + rotation) % PAIRS
        r0, r1, t0, t1 = unpack_word(word)
        ref_sums[2 * pair] += r0
        ref_sums[2 * pair + 1] += r1
        test_sums[2 * target] += t0
        test_sums[2 * target + 1] += t1
    return ref_sums, test_sums


# Correlator

def correlation_start(sums_prev, lag_prev, lag_start, clear, preset, preset_value, lags=LAGS):
    if preset:
        return [signed(preset_value, 32)] * lags
    if clear or lag_prev is None or lag_prev != lag_start:
        return [0] * lags
    return list(sums_prev)


def correlate(ref_sums, test_sums, lag_start, shift, sums_in, lags=LAGS):
    shift = min(shift, 24)
    ref8 = [sat(value >> shift, 8) for value in ref_sums]
    test8 = [sat(value >> shift, 8) for value in test_sums]
    sums = [signed(value, 32) for value in sums_in]

    # Add one reference pair per cycle and saturate after each addition
    for m in range(PAIRS):
        even = ref8[2 * m]
        odd = ref8[2 * m + 1]
        for k in range(lags):
            index = 2 * m + lag_start + k
            products = even * test8[index % POINTS] + odd * test8[(index + 1) % POINTS]
            sums[k] = sat(sums[k] + products, 32)
    return sums


# Transform

def twiddle_table():
    table = []
    for e in range(256):
        angle = 2 * math.pi * e / POINTS
        cosine = min(round(32768 * math.cos(angle)), 32767)
        sine = min(round(32768 * math.sin(angle)), 32767)
        table.append((sine & 0xFFFF) << 16 | (cosine & 0xFFFF))
    return table


def transform(re, im, twiddles):
    re = list(re)
    im = list(im)
    cosines = [signed(word, 16) for word in twiddles]
    sines = [signed(word >> 16, 16) for word in twiddles]

    span = PAIRS
    while span:
        stride = PAIRS // span
        for start in range(0, POINTS, 2 * span):
            for offset in range(span):
                upper = start + offset
                lower = upper + span
                a_re, a_im = re[upper], im[upper]
                b_re, b_im = re[lower], im[lower]
                re[upper] = sat(rhe_shift(a_re + b_re, 1), 32)
                im[upper] = sat(rhe_shift(a_im + b_im, 1), 32)

                # Apply W^0 and W^256 = -j without a multiply
                d_re = a_re - b_re
                d_im = a_im - b_im
                e = offset * stride
                if e == 0:
                    out_re = rhe_shift(d_re, 1)
                    out_im = rhe_shift(d_im, 1)
                elif e == 256:
                    out_re = rhe_shift(d_im, 1)
                    out_im = rhe_shift(-d_re, 1)
                else:
                    # Fold the second quarter onto the table as -j W^(e-256)
                    if e < 256:
                        w_re, w_im = cosines[e], -sines[e]
                    else:
                        w_re, w_im = -sines[e - 256], -cosines[e - 256]
                    out_re = rhe_shift(d_re * w_re - d_im * w_im, 16)
                    out_im = rhe_shift(d_re * w_im + d_im * w_re, 16)
                re[lower] = sat(out_re, 32)
                im[lower] = sat(out_im, 32)
        span //= 2
    return re, im


# Tone unit

def tone_entry(bin_index, gain_re, gain_im):
    return bin_index & 0x3FF, (gain_im & 0xFFFF) << 16 | (gain_re & 0xFFFF)


def tone_beats(re, im, tone_table, tones, record_number):
    beats = []
    for tone in range(tones):
        low, high = tone_table[tone]
        k = low & 0x3FF
        gain_re = signed(high, 16)
        gain_im = signed(high >> 16, 16)

        # Read X[k] and X[-k] from bit-reversed memory
        a = bit_reverse(k)
        b = bit_reverse((POINTS - k) % POINTS)
        a_re, a_im = re[a], im[a]
        b_re, b_im = re[b], im[b]

        # Separate bins
        ref_re = sat(rhe_shift(a_re + b_re, 1), 32)
        ref_im = sat(rhe_shift(a_im - b_im, 1), 32)
        test_re = sat(rhe_shift(a_im + b_im, 1), 32)
        test_im = sat(rhe_shift(b_re - a_re, 1), 32)

        # Subtract the gain product
        product_re = half_up_shift(gain_re * ref_re - gain_im * ref_im, 14)
        product_im = half_up_shift(gain_re * ref_im + gain_im * ref_re, 14)
        error_re = sat(test_re - product_re, 32)
        error_im = sat(test_im - product_im, 32)

        header = (record_number & MASK32) << 32 | k << 8 | tone
        beats += [
            header,
            pair_word(ref_re, ref_im),
            pair_word(test_re, test_im),
            pair_word(error_re, error_im),
        ]
    return beats


# Processing of one set

def process(ref_sums, test_sums, lag_start, shift, corr_in, twiddles, tone_table, tones,
            record_number, lags=LAGS):
    corr = correlate(ref_sums, test_sums, lag_start, shift, corr_in, lags)
    re, im = transform(ref_sums, test_sums, twiddles)
    beats = tone_beats(re, im, tone_table, tones, record_number)
    return {"corr": corr, "re": re, "im": im, "beats": beats}


# Record sequence

def records(valid_words, periods, first_number=0):
    length = PAIRS * periods
    complete = len(valid_words) // length
    return [(first_number + k, valid_words[k * length:(k + 1) * length]) for k in range(complete)]


# Memory and bus layout

def memory_words(values):
    words = {}
    for pair in range(PAIRS):
        words[(pair % 2, pair // 2)] = pair_word(values[2 * pair], values[2 * pair + 1])
    return words


def data_window_address(set_index, channel, n):
    return 0x4000 + 0x2000 * set_index + 0x1000 * channel + 4 * n


def data_window_words(values):
    return [value & MASK32 for value in values]
