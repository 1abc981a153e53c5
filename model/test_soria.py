# soria-mdr model tests

import time
from fractions import Fraction

import numpy as np
import pytest

from model import soria
from model.soria import (
    LAGS, Aligner, average, bit_reverse, correlate, correlation_start, data_window_address,
    data_window_words, half_up_shift, memory_words, pack_word, process, records, rhe_shift,
    sat, tone_beats, tone_entry, transform, twiddle_table, unpack_word,
)

MAX32 = 2**31 - 1
MIN32 = -2**31
ORDER = [bit_reverse(n) for n in range(1024)]


def lanes(word):
    return soria.signed(word, 32), soria.signed(word >> 32, 32)


def spectrum(re, im):
    return np.fft.fft(np.array(re, dtype=float) + 1j * np.array(im, dtype=float)) / 1024


def unity_tone_table(bins):
    table = [tone_entry(k, 0x4000, 0) for k in bins]
    return table + [(0, 0)] * (256 - len(table))


# Rounding and saturation

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2), (5, 2, 1), (-7, 2, -2),
    (0x8000, 16, 0), (0x18000, 16, 2), (-0x8000, 16, 0), (-0x18000, 16, -2),
    (7, 0, 7), (-7, 0, -7),
])
def test_rhe_shift_corners(value, shift, expected):
    assert rhe_shift(value, shift) == expected


def test_rhe_shift_against_exact_rounding():
    for shift in range(1, 6):
        for value in range(-200, 201):
            assert rhe_shift(value, shift) == round(Fraction(value, 2**shift)), (value, shift)


@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1), (8192, 14, 1), (-8192, 14, 0), (8191, 14, 0),
])
def test_half_up_shift(value, shift, expected):
    assert half_up_shift(value, shift) == expected


def test_sat():
    assert sat(2**40, 32) == MAX32
    assert sat(-2**40, 32) == MIN32
    assert sat(MAX32, 32) == MAX32
    assert sat(200, 8) == 127
    assert sat(-129, 8) == -128
    assert sat(-5, 8) == -5


# Sample words

def test_word_layout():
    word = pack_word(1, -2, 3, -32768)
    assert word == 0x8000_0003_FFFE_0001
    assert unpack_word(word) == (1, -2, 3, -32768)


# Aligner

def test_aligner_reset_passes_samples():
    aligner = Aligner()
    for word in [pack_word(5, -6, 32767, -32768), pack_word(-1, 2, -3, 4)]:
        assert aligner.step(True, word) == word


@pytest.mark.parametrize("sample, expected", [(1, 1), (-1, 0), (3, 2), (-3, -1), (2, 1), (-2, -1)])
def test_aligner_rounds_half_up(sample, expected):
    aligner = Aligner()
    aligner.set_coefs([0x2000, 0, 0, 0])
    _, _, y0, y1 = unpack_word(aligner.step(True, pack_word(0, 0, sample, sample)))
    assert y0 == expected
    assert y1 == expected


@pytest.mark.parametrize("coef, sample, expected", [
    (0x7FFF, 32767, 32767), (0x7FFF, -32768, -32768),
    (-0x8000, -32768, 32767), (-0x8000, 32767, -32768), (0x8000, -32768, 32767),
])
def test_aligner_saturates(coef, sample, expected):
    aligner = Aligner()
    aligner.set_coefs([coef, 0, 0, 0])
    _, _, y0, _ = unpack_word(aligner.step(True, pack_word(0, 0, sample, 0)))
    assert y0 == expected


def test_aligner_history_advances_on_valid_only():
    aligner = Aligner()
    aligner.set_coefs([0, 0x4000, 0x4000, 0x4000])
    assert unpack_word(aligner.step(True, pack_word(7, 8, 100, 200))) == (7, 8, 0, 100)

    # Filter an invalid word with the history but leave the history as it is
    assert unpack_word(aligner.step(False, pack_word(9, 10, 1000, 2000))) == (9, 10, 300, 1300)
    assert unpack_word(aligner.step(True, pack_word(0, 0, 10, 20))) == (0, 0, 300, 310)
    assert aligner.history == [20, 10, 200]


# Averager

def test_average_rotates_test_pairs():
    periods, rotation = 2, 5
    words = []
    for period in range(periods):
        for w in range(512):
            words.append(pack_word(w + period, -w, 2 * w + period, 2 * w + 1))
    ref_sums, test_sums = average(words, periods, rotation)
    for n in range(1024):
        w = n // 2
        assert ref_sums[n] == (2 * w + 1 if n % 2 == 0 else -2 * w)
        expected = 4 * w + 1 if n % 2 == 0 else 2 * (2 * w + 1)
        assert test_sums[(n + 2 * rotation) % 1024] == expected


def test_average_full_scale_fits():
    words = [pack_word(-32768, -32768, 32767, 32767)] * (512 * 4)
    ref_sums, test_sums = average(words, 4, 511)
    assert set(ref_sums) == {-32768 * 4}
    assert set(test_sums) == {32767 * 4}


# Correlator

def test_correlate_matches_circular_correlation():
    rng = np.random.default_rng(3)
    shift = 6
    ref_sums = [int(v) for v in rng.integers(-12000, 12000, 1024)]
    test_sums = [int(v) for v in rng.integers(-12000, 12000, 1024)]
    start = [int(v) for v in rng.integers(-1000, 1000, LAGS)]
    ref8 = np.clip(np.array(ref_sums) >> shift, -128, 127)
    test8 = np.clip(np.array(test_sums) >> shift, -128, 127)
    for lag_start in (0, 17, 1020):
        sums = correlate(ref_sums, test_sums, lag_start, shift, start)
        for k in range(LAGS):
            expected = start[k] + int(np.dot(ref8, np.roll(test8, -(lag_start + k))))
            assert sums[k] == expected, (lag_start, k)


def test_correlate_saturates_every_cycle():
    ref_sums = [127] * 1024
    test_sums = [127, 127] + [-1] * 1022

    # Saturate high in the first cycle, then fall by 254 in each of the other 511
    sums = correlate(ref_sums, test_sums, 0, 0, [MAX32 - 1000] * LAGS)
    assert sums[0] == MAX32 - 254 * 511

    sums = correlate([-128] * 1024, [127] * 1024, 0, 0, [MIN32 + 1000] * LAGS)
    assert sums == [MIN32] * LAGS


def test_correlate_cuts_inputs_to_8_bits():
    ref_sums = [1 << 30] * 1024
    test_sums = [-(1 << 30)] * 1024
    assert correlate(ref_sums, test_sums, 0, 0, [0] * LAGS) == [-127 * 128 * 1024] * LAGS
    assert correlate(ref_sums, test_sums, 0, 24, [0] * LAGS) == [-64 * 64 * 1024] * LAGS
    assert correlate(ref_sums, test_sums, 0, 31, [0] * LAGS) == [-64 * 64 * 1024] * LAGS
    assert correlate([-1] * 1024, [-1] * 1024, 0, 24, [0] * LAGS) == [1024] * LAGS


def test_correlation_start():
    kept = [1, 2, 3, 4, 5, 6, 7, 8]
    assert correlation_start(kept, 16, 16, False, False, 0) == kept
    assert correlation_start(kept, 16, 24, False, False, 0) == [0] * LAGS
    assert correlation_start(kept, None, 16, False, False, 0) == [0] * LAGS
    assert correlation_start(kept, 16, 16, True, False, 0) == [0] * LAGS
    assert correlation_start(kept, 16, 16, True, True, 0xFFFFFFFE) == [-2] * LAGS
    assert correlation_start(kept, 16, 24, False, True, 99, lags=6) == [99] * 6


# Transform

def test_twiddle_table():
    table = twiddle_table()
    assert len(table) == 256
    assert table[0] == 0x0000_7FFF
    assert table[128] == 0x5A82_5A82
    angles = 2 * np.pi * np.arange(256) / 1024
    cosines = np.minimum(np.round(32768 * np.cos(angles)), 32767)
    sines = np.minimum(np.round(32768 * np.sin(angles)), 32767)
    for e, word in enumerate(table):
        assert soria.signed(word, 16) == cosines[e]
        assert soria.signed(word >> 16, 16) == sines[e]


@pytest.mark.parametrize("amplitude", [2**15, 2**20])
def test_transform_matches_numpy(amplitude):
    rng = np.random.default_rng(amplitude)
    twiddles = twiddle_table()
    for _ in range(3):
        re = [int(v) for v in rng.integers(-amplitude, amplitude, 1024)]
        im = [int(v) for v in rng.integers(-amplitude, amplitude, 1024)]
        out_re, out_im = transform(re, im, twiddles)
        expected = spectrum(re, im)[ORDER]
        assert np.max(np.abs(np.array(out_re) - expected.real)) <= 4
        assert np.max(np.abs(np.array(out_im) - expected.imag)) <= 4


def test_transform_unity_inputs():
    twiddles = twiddle_table()
    out_re, out_im = transform([1] * 1024, [-1] * 1024, twiddles)
    assert (out_re[0], out_im[0]) == (1, -1)
    assert set(out_re[1:]) == {0} and set(out_im[1:]) == {0}

    impulse = [1024] + [0] * 1023
    out_re, out_im = transform(impulse, [0] * 1024, twiddles)
    assert set(out_re) == {1} and set(out_im) == {0}


def test_transform_reads_table_as_given():
    rng = np.random.default_rng(5)
    re = [int(v) for v in rng.integers(-2**20, 2**20, 1024)]
    im = [int(v) for v in rng.integers(-2**20, 2**20, 1024)]
    twiddles = twiddle_table()
    reference = transform(re, im, twiddles)

    # Check that entry 0 is never read
    changed = list(twiddles)
    changed[0] = 0x1234_5678
    assert transform(re, im, changed) == reference

    # Clear entry 1, which serves W^1 and W^257
    changed = list(twiddles)
    changed[1] = 0
    assert transform(re, im, changed) != reference


def test_transform_saturates_lower_output():
    re = [0] * 1024
    im = [0] * 1024
    re[128] = im[128] = MAX32
    re[640] = im[640] = MIN32
    out_re, out_im = transform(re, im, twiddle_table())

    # Stage 1 saturates (a - b) W^128 / 2 to 2^31 - 1, and nine exact halvings follow
    assert out_re[:512] == [0] * 512 and out_im[:512] == [0] * 512
    for value_re, value_im in zip(out_re[512:], out_im[512:]):
        assert sorted([abs(value_re), abs(value_im)]) == [0, 2**22]


def test_transform_is_fast():
    rng = np.random.default_rng(7)
    re = [int(v) for v in rng.integers(MIN32, MAX32, 1024)]
    im = [int(v) for v in rng.integers(MIN32, MAX32, 1024)]
    begin = time.perf_counter()
    transform(re, im, twiddle_table())
    assert time.perf_counter() - begin < 0.5


# Tone unit

def test_tone_beats_separate_bins():
    n = np.arange(1024)
    bins = [0, 3, 100, 512, 1000]
    ref = 4e6 * np.cos(2 * np.pi * 3 * n / 1024 + 0.3) + 2e6 * np.sin(2 * np.pi * 100 * n / 1024) + 1e5
    test = 3e6 * np.cos(2 * np.pi * 3 * n / 1024 - 1.1) + 5e5 * np.cos(2 * np.pi * 512 * n / 1024)
    ref_sums = [int(v) for v in np.round(ref)]
    test_sums = [int(v) for v in np.round(test)]
    gains = [(0x4000, 0), (0x2000, -0x1000), (-0x4000, 0x7FFF), (0x3000, 0x3000), (0, -0x8000)]
    table = [tone_entry(k, *gain) for k, gain in zip(bins, gains)]
    table[1] = (table[1][0] | 0xFFFF_FC00, table[1][1])
    table += [(0xFFFF_FC00, 0)] * (256 - len(table))

    re, im = transform(ref_sums, test_sums, twiddle_table())
    beats = tone_beats(re, im, table, len(bins), 0x8000_0001)
    assert len(beats) == 4 * len(bins)
    ref_bins = np.fft.fft(ref_sums) / 1024
    test_bins = np.fft.fft(test_sums) / 1024
    for tone, k in enumerate(bins):
        header, ref_beat, test_beat, error_beat = beats[4 * tone:4 * tone + 4]
        assert header == 0x8000_0001 << 32 | k << 8 | tone
        ref_re, ref_im = lanes(ref_beat)
        test_re, test_im = lanes(test_beat)
        assert abs(ref_re - ref_bins[k].real) <= 4 and abs(ref_im - ref_bins[k].imag) <= 4
        assert abs(test_re - test_bins[k].real) <= 4 and abs(test_im - test_bins[k].imag) <= 4

        # Check the residual exactly from the bins that were sent
        gain_re, gain_im = gains[tone]
        product_re = (gain_re * ref_re - gain_im * ref_im + 2**13) >> 14
        product_im = (gain_re * ref_im + gain_im * ref_re + 2**13) >> 14
        assert lanes(error_beat) == (test_re - product_re, test_im - product_im)


@pytest.mark.parametrize("reference, test, first_re, first_im, residual", [
    (-32768, 32767, MIN32, 2_147_418_112, MAX32),
    (32767, -32768, 2_147_418_112, MIN32, MIN32),
])
def test_full_scale_residual_saturates(reference, test, first_re, first_im, residual):
    # Constant samples over 65,536 periods sum to 65,536 times the sample in every bin
    ref_sums = [reference * 65536] * 1024
    test_sums = [test * 65536] * 1024
    result = process(ref_sums, test_sums, 0, 24, [0] * LAGS, twiddle_table(),
                     unity_tone_table([0]), 1, 7)

    assert (result["re"][0], result["im"][0]) == (first_re, first_im)
    assert set(result["re"][1:]) == {0} and set(result["im"][1:]) == {0}
    header, ref_beat, test_beat, error_beat = result["beats"]
    assert header == 7 << 32
    assert lanes(ref_beat) == (first_re, 0)
    assert lanes(test_beat) == (first_im, 0)
    assert lanes(error_beat) == (residual, 0)
    assert result["corr"] == [sat(reference >> 8, 8) * sat(test >> 8, 8) * 1024] * LAGS


# Record sequence and layout

def test_records_split_valid_words():
    words = list(range(512 * 2 * 3 + 100))
    split = records(words, 2, first_number=40)
    assert [number for number, _ in split] == [40, 41, 42]
    assert split[1][1][0] == 1024 and len(split[2][1]) == 1024


def test_memory_layout():
    values = list(range(1024))
    values[5] = -1
    words = memory_words(values)
    assert len(words) == 512
    assert words[(0, 0)] == 1 << 32 | 0
    assert words[(1, 0)] == 3 << 32 | 2
    assert words[(0, 1)] == 0xFFFF_FFFF << 32 | 4
    assert words[(1, 255)] == 1023 << 32 | 1022
    assert data_window_words(values)[5] == 0xFFFF_FFFF
    assert data_window_address(1, 1, 1023) == 0x7FFC
