#!/usr/bin/env python3
import cmath
import random

import cfp_model as model

FULL = 1 << 18


def tone_frames(frames, amplitude, step):
    return [[model.sample_join(round(amplitude * cmath.exp(1j * (n * step + 0.01 * a)).real),
                               round(amplitude * cmath.exp(1j * (n * step + 0.01 * a)).imag))
             for a in range(256)] for n in range(frames)]


def lane_d(frames):
    return [model.normalize(*pixel)[0] for pixel in model.window(model.correlate(frames))]


def test_rne():
    assert [model.rne(x, 1) for x in (1, 3, 5, 7)] == [0, 2, 2, 4]
    assert [model.rne(x, 1) for x in (-1, -3, -5, -7)] == [0, -2, -2, -4]
    assert model.rne(-3, 2) == -1 and model.rne(-2, 2) == 0 and model.rne(-6, 2) == -2
    assert model.rne(-9, 0) == -9
    assert [model.rne_div(n, 2) for n in (1, 3, 5)] == [0, 2, 2]
    assert model.rne_div(7, 3) == 2 and model.rne_div(5, 3) == 2


def test_word_layout():
    word = (model.sample_join(-2, 3), -5, 7, 9)
    assert model.word_unpack(model.word_pack(word)) == word
    assert model.word_pack(word) & 0xFFFFFFFF == 0x0003FFFE


def test_saturation():
    corner = model.sample_join(-32768, -32768)
    words = model.correlate([[corner] * 256] * 16)
    assert words[0][1:] == ((1 << 31) - 1, 0, (1 << 32) - 1)
    sr, si, s0 = model.window(words)[128]
    assert s0 == 5 * ((1 << 32) - 1)
    assert model.normalize(sr, si, s0)[1] == 34


def test_zero_power():
    assert model.normalize(0, 0, 0) == (0, 0, True)
    assert set(lane_d([[0] * 256] * 8)) == {0}
    assert model.contrast(0, 0, True, 16, 1024) == 0


def test_tone_and_noise():
    # A perfectly correlated ensemble of N frames leaves D = 1/N, because R0 has one term more than R1
    for frames in (8, 16):
        assert all(abs(d - FULL // frames) < 64 for d in lane_d(tone_frames(frames, 20000, 0.7)))

    generator = random.Random(5)
    noise = [[model.sample_join(generator.randint(-30000, 30000), generator.randint(-30000, 30000))
              for _ in range(256)] for _ in range(16)]
    values = lane_d(noise)
    assert sum(values) / len(values) > 0.8 * FULL


def test_contrast_curve():
    assert model.contrast(FULL - 1, 34, False, 16, 1024) == 1023
    assert model.contrast(FULL // 4, 31, False, 16, 0) == model.CURVE[4]
    assert model.contrast(61425, 16, False, 16, 4095) == 0


def test_sigma_filter():
    line = [100] * 256
    line[50] = 900
    line[51] = 120
    filtered = model.sigma_filter(line, 64)
    assert filtered[50] == 900
    assert filtered[51] == model.rne_div(100 * 3 + 120, 4)
    assert filtered[0] == 100 and filtered[255] == 100
    assert model.sigma_filter(line, 1023)[50] == model.rne_div(900 + 120 + 300, 5)


def test_persistence():
    assert model.persist_blend(800, 100, 0, 64, 96, 192)[0] == 800
    level, steps = 800, 0
    while level > 10:
        level = model.persist_blend(0, level, 0, 64, 96, 192)[0]
        steps += 1
    assert 10 < steps < 30

    # Rounding to even holds a small history value, so decay stops at 2 with alpha 64
    assert model.persist_blend(0, 2, 0, 64, 96, 192)[0] == 2
    assert model.persist_blend(400, 800, 0, 64, 96, 192)[0] == 700
    assert model.persist_blend(50, 0, 200, 64, 96, 192) == (50, 800)
    assert model.persist_blend(1000, 0, 0, 64, 96, 256 - 1) == (1000, 996)


def test_configuration():
    segment = model.ring_segment(model.DEFAULTS)
    assert segment < 1 << 59 and segment & 31 == 8 and segment >> 51 == 192
    assert [model.clamp_ens(v) for v in (0, 8, 12, 16, 31)] == [8, 8, 12, 16, 16]
    assert model.out_word(1023, 1) == 0xFFC01 and model.hb_word(1, 255) == 0x3FC01


def test_group():
    frames = tone_frames(8, 12000, 0.3)
    iq = [[frame, frame, frame] for frame in frames]
    results = model.process_group(iq, [(0, 0)] * 768, {}, 3)
    assert len(results) == 768 and results[:256] == results[256:512]


if __name__ == "__main__":
    for name, test in list(globals().items()):
        if name.startswith("test_"):
            test()
    print("model self-checks passed")
