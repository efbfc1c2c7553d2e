# Reference model tests

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model  # noqa: E402
import imd_model as model  # noqa: E402
import vectors  # noqa: E402


# intraPredAngle of H.266 Table 8-8, modes -14 to 80 (0 for planar and DC)
ANGLE_TABLE = dict(zip(range(-14, 81), (
    512, 341, 256, 171, 128, 102, 86, 73, 64, 57, 51, 45, 39, 35,
    0, 0,
    32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0,
    -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32,
    -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0,
    1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32,
    35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512)))


def table_inverse_angle(angle):
    # invAngle = Round(512 * 32 / intraPredAngle)
    return int(512 * 32 / angle + (0.5 if angle > 0 else -0.5))


def test_angle_table_matches_the_model():
    for mode in list(range(-14, 0)) + list(range(2, 81)):
        assert model.intra_pred_angle(mode) == ANGLE_TABLE[mode], mode
        if ANGLE_TABLE[mode]:
            assert model.inverse_angle(ANGLE_TABLE[mode]) == table_inverse_angle(ANGLE_TABLE[mode])


def reference_from_sides(left, corner, top, log2w, log2h, chroma=False):
    count = 2 << log2h
    return model.build_reference(left, top, corner, [True] * count,
                                 [True] * (2 << log2w), True, log2w, log2h,
                                 chroma)


def direct_prediction(ref, dc, log2w, log2h, chroma, mode):
    # per-sample transcription of H.266 8.4.5.2.11 to 8.4.5.2.13
    width, height = 1 << log2w, 1 << log2h
    plain = np.asarray(ref[:2 * width + 2 * height + 1])
    smooth = model.filter_reference(plain)

    def left(y, source):
        return int(source[2 * height - 1 - y])

    def top(x, source):
        return int(source[2 * height + 1 + x])

    out = np.zeros((height, width), dtype=np.int64)
    if mode == 1:
        out[:] = dc
        return out
    if mode == 0:
        source = smooth if not chroma and width * height > 32 else plain
        for y in range(height):
            for x in range(width):
                vertical = ((height - 1 - y) * top(x, source)
                            + (y + 1) * left(height, source)) << log2w
                horizontal = ((width - 1 - x) * left(y, source)
                              + (x + 1) * top(width, source)) << log2h
                out[y, x] = (vertical + horizontal + width * height) >> (
                    log2w + log2h + 1)
        return out

    mode = model.wide_angle_mode(mode, log2w, log2h)
    integer = ANGLE_TABLE[mode] % 32 == 0 and ANGLE_TABLE[mode] != 0
    source = smooth if integer and not chroma and width * height > 32 else plain
    angle = ANGLE_TABLE[mode]
    gauss = (not integer and min(abs(mode - 50), abs(mode - 18))
             > model.DISTANCE_THRESHOLD[(log2w + log2h) >> 1])
    vertical = mode >= 34
    main, side = (width, height) if vertical else (height, width)
    along = top if vertical else left
    across = left if vertical else top
    line = {}
    for k in range(0, 2 * main + 1):
        line[k] = along(k - 1, source)
    line[2 * main + 1] = line[2 * main + 2] = line[2 * main + 3] = line[2 * main]
    if angle < 0:
        inverse = table_inverse_angle(angle)
        for k in range(-side, 0):
            line[k] = across(-1 + min((k * inverse + 256) >> 9, side), source)
    for y in range(height):
        for x in range(width):
            a, b = (x, y) if vertical else (y, x)
            whole = ((b + 1) * angle) >> 5
            fraction = ((b + 1) * angle) & 31
            if chroma:
                value = ((32 - fraction) * line[a + whole + 1]
                         + fraction * line[a + whole + 2] + 16) >> 5
            else:
                taps = (model.GAUSS_FILTER if gauss else model.CUBIC_FILTER)[fraction]
                total = sum(int(taps[i]) * line.get(a + whole + i, 0)
                            for i in range(4) if taps[i])
                value = min(max((total + 32) >> 6, 0), model.SAMPLE_MAX)
            out[y, x] = value
    return out


def direct_pdpc(ref, log2w, log2h, chroma, mode, predicted):
    # per-sample transcription of H.266 8.4.5.2.15
    width, height = 1 << log2w, 1 << log2h
    plain = np.asarray(ref[:2 * width + 2 * height + 1])
    smooth = model.filter_reference(plain)
    large = not chroma and width * height > 32
    if mode >= 2:
        mode = model.wide_angle_mode(mode, log2w, log2h)
    if mode == 0 or (mode not in (0, 1) and ANGLE_TABLE[mode] % 32 == 0
                      and ANGLE_TABLE[mode] != 0 and large):
        source = smooth if large else plain
    else:
        source = plain

    def p(x, y):
        if x == -1:
            return int(source[2 * height - 1 - y])
        return int(source[2 * height + 1 + x])

    if mode in (0, 1, 18, 50):
        scale = (log2w + log2h - 2) >> 2
        inverse = 0
    else:
        angle = ANGLE_TABLE[mode]
        if angle <= 0:
            return predicted
        inverse = table_inverse_angle(angle)
        side = log2h if mode > 50 else log2w
        scale = min(2, side - int(np.floor(np.log2(3 * inverse - 2))) + 8)
        if scale < 0:
            return predicted
    out = predicted.copy()
    for y in range(height):
        for x in range(width):
            pred = int(predicted[y, x])
            if mode in (0, 1):
                ref_left, ref_top = p(-1, y), p(x, -1)
                weight_top = 32 >> min(31, (y << 1) >> scale)
                weight_left = 32 >> min(31, (x << 1) >> scale)
            elif mode in (18, 50):
                ref_left = p(-1, y) - p(-1, -1) + pred
                ref_top = p(x, -1) - p(-1, -1) + pred
                weight_top = 32 >> min(31, (y << 1) >> scale) if mode == 18 else 0
                weight_left = 32 >> min(31, (x << 1) >> scale) if mode == 50 else 0
            elif mode < 18:
                reach = x + (((y + 1) * inverse + 256) >> 9)
                ref_left, weight_left = 0, 0
                ref_top = p(reach, -1) if y < (3 << scale) else 0
                weight_top = 32 >> min(31, (y << 1) >> scale) if y < (3 << scale) else 0
            else:
                reach = y + (((x + 1) * inverse + 256) >> 9)
                ref_top, weight_top = 0, 0
                ref_left = p(-1, reach) if x < (3 << scale) else 0
                weight_left = 32 >> min(31, (x << 1) >> scale) if x < (3 << scale) else 0
            value = (ref_left * weight_left + ref_top * weight_top
                     + (64 - weight_left - weight_top) * pred + 32) >> 6
            out[y, x] = min(max(value, 0), model.SAMPLE_MAX)
    return out


def test_flat_reference_predicts_flat_for_every_mode():
    for log2w, log2h, chroma in vectors.BLOCK_SIZES:
        size = 2 * (1 << log2w) + 2 * (1 << log2h) + 1
        ref = np.zeros(model.REF_LEN, dtype=np.int64)
        ref[:size] = 700
        blocks = model.predict_blocks(ref, 700, log2w, log2h, chroma)
        assert (blocks == 700).all(), (log2w, log2h, chroma)


def test_dc_with_pdpc():
    # nScale 0: (400 * 0 + 800 * 32 + 32 * 600 + 32) >> 6 at (3, 0)
    ref, dc = reference_from_sides([400] * 8, 600, [800] * 8, 2, 2)
    assert dc == 600
    block = model.predict_block(ref, dc, 2, 2, False, 1)
    assert block[0, 3] == 700
    assert block[0, 0] == 600
    assert block[3, 0] == 500
    assert block[3, 3] == 600


def test_pdpc_mode_58_reads_far_down_the_left_column():
    # 16x16, invAngle 1365, nScale 1, so columns 0 to 5 are filtered; the
    # tile at samples (0, 12) reads p[-1][15] at (0, 12) and p[-1][26] at (3, 15)
    left = [10 * y for y in range(32)]
    ref, dc = reference_from_sides(left, 500, [500] * 32, 4, 4)
    block = model.predict_block(ref, dc, 4, 4, False, 58)
    assert block[12, 0] == (32 * 150 + 32 * 500 + 32) >> 6 == 325
    assert block[15, 3] == (4 * 260 + 60 * 500 + 32) >> 6 == 485
    assert block[15, 5] == (1 * 310 + 63 * 500 + 32) >> 6 == 497
    assert (block[:, 6:] == 500).all()
    _, left_index, _, _, _, _ = model.pdpc_plan(4, 4, False, 58)
    assert 2 * 16 - 1 - left_index[12:16, 0:4].min() == 26


def test_pdpc_planar_16x16():
    # filtered references: p[-1][2] 400, p[1][-1] 800; planar 588 at (1, 2),
    # nScale 1 gives wT 8 and wL 16
    ref, dc = reference_from_sides([400] * 32, 600, [800] * 32, 4, 4)
    block = model.predict_block(ref, dc, 4, 4, False, 0)
    assert block[2, 1] == (400 * 16 + 800 * 8 + 40 * 588 + 32) >> 6 == 568
    assert block[0, 0] == (450 * 32 + 750 * 32 + 32) >> 6 == 600


def test_pdpc_after_wide_angle_replacement():
    # 8x4 luma: mode 2 becomes 67, invAngle 468, nScale 0, columns 0 to 2
    left = [100 + 50 * y for y in range(8)]
    ref, dc = reference_from_sides(left, 500, [500] * 16, 3, 2)
    block = model.predict_block(ref, dc, 3, 2, False, 2)
    assert block[2, 1] == (8 * 300 + 56 * 500 + 32) >> 6 == 475
    assert block[3, 2] == (2 * 400 + 62 * 500 + 32) >> 6 == 497
    assert (block[:, 3:] == 500).all()


def test_pdpc_clips_modes_18_and_50():
    # 4x4 mode 50 at (0, 0): 1023 + ((32 * 1023 + 32) >> 6) clips to 1023,
    # and 0 + ((32 * -1023 + 32) >> 6) = -511 clips to 0
    ref, dc = reference_from_sides([1023] * 8, 0, [1023] * 8, 2, 2)
    assert model.predict_block(ref, dc, 2, 2, False, 50)[0, 0] == 1023
    ref, dc = reference_from_sides([0] * 8, 1023, [0] * 8, 2, 2)
    assert (32 * -1023 + 32) >> 6 == -511
    assert model.predict_block(ref, dc, 2, 2, False, 50)[0, 0] == 0


def test_pdpc_mode_2_reads_the_filtered_row():
    # 8x8 mode 2 (integer slope, area 64) filters its references, PDPC too:
    # at (0, 0) it reads p[1][-1], 500 after [1 2 1] of 900, 100, 900
    top = [900 if x % 2 == 0 else 100 for x in range(16)]
    ref, dc = reference_from_sides([500] * 16, 500, top, 3, 3)
    block = model.predict_block(ref, dc, 3, 3, False, 2)
    assert block[0, 0] == 500


def test_pdpc_chroma_vertical():
    # 4x4 chroma, mode 50: pred + ((wL * (p[-1][y] - p[-1][-1]) + 32) >> 6)
    left = [300 + 100 * y for y in range(8)]
    top = [600 + 10 * x for x in range(8)]
    ref, dc = reference_from_sides(left, 500, top, 2, 2, chroma=True)
    block = model.predict_block(ref, dc, 2, 2, True, 50)
    assert block[1, 0] == 600 + ((32 * -100 + 32) >> 6) == 550
    assert block[2, 1] == 610
    assert block[3, 1] == 610 + ((8 * 100 + 32) >> 6) == 623
    assert block[3, 3] == 630


def test_dc_uses_the_longer_side():
    ref, dc = reference_from_sides([100] * 8, 0, [900] * 16, 3, 2)
    assert dc == 900
    ref, dc = reference_from_sides([100] * 16, 0, [900] * 8, 2, 3)
    assert dc == 100


def test_gaussian_angular_sample():
    # mode 65 on 8x8 luma: angle 29, distance 15 > 14, so the fG filter;
    # column 7 lies beyond the PDPC columns (nScale 1)
    top = [200 + 10 * x for x in range(16)]
    ref, dc = reference_from_sides([100] * 16, 100, top, 3, 3)
    block = model.predict_block(ref, dc, 3, 3, False, 65)
    assert block[0, 7] == (2 * 260 + 18 * 270 + 30 * 280 + 14 * 290 + 32) >> 6
    assert block[0, 7] == 279


def test_cubic_angular_sample():
    # mode 3 on 4x4 luma: angle 29, distance 15 <= 24, so the fC filter;
    # row 3 lies beyond the PDPC rows (nScale 0)
    left = [300 + 20 * y for y in range(8)]
    ref, dc = reference_from_sides(left, 100, [500] * 8, 2, 2)
    block = model.predict_block(ref, dc, 2, 2, False, 3)
    assert block[3, 0] == (-1 * 340 + 7 * 360 + 60 * 380 - 2 * 400 + 32) >> 6
    assert block[3, 0] == 378


def test_pure_directions_copy_the_reference():
    left = [10 * y for y in range(32)]
    top = [500 + 3 * x for x in range(32)]
    ref, dc = reference_from_sides(left, 77, top, 3, 4)
    vertical = model.predict_block(ref, dc, 3, 4, False, 50)
    horizontal = model.predict_block(ref, dc, 3, 4, False, 18)

    # nScale 1 leaves columns (rows) 6 and on unfiltered
    assert (vertical[:, 6:] == np.array(top[6:8])[None, :]).all()
    assert (horizontal[6:, :] == np.array(left[6:16])[:, None]).all()
    assert vertical[0, 0] == 500 + ((32 * (0 - 77) + 32) >> 6) == 462
    assert horizontal[0, 1] == 10 * 0 + ((32 * (503 - 77) + 32) >> 6) == 213


def test_wide_angle_replacement():
    assert model.wide_angle_mode(2, 4, 3) == 67
    assert model.wide_angle_mode(10, 5, 3) == 75
    assert model.wide_angle_mode(10, 4, 3) == 10
    assert model.wide_angle_mode(65, 3, 4) == -2
    assert model.wide_angle_mode(58, 3, 5) == -9
    assert model.wide_angle_mode(56, 2, 5) == -11
    assert model.wide_angle_mode(56, 3, 5) == 56


def test_substitution():
    ref, dc = model.build_reference(range(8), range(100, 108), 50,
                                    [False] * 8, [False] * 8, False, 2, 2, False)
    assert (ref[:17] == 512).all() and dc == 512
    ref, _ = model.build_reference(range(8), range(100, 108), 50,
                                   [False] * 8, [True] * 4 + [False] * 4,
                                   False, 2, 2, False)
    assert list(ref[:17]) == [100] * 9 + [100, 101, 102, 103] + [103] * 4


def test_prediction_matches_direct_transcription():
    rng = np.random.default_rng(5)
    for log2w, log2h, chroma in vectors.BLOCK_SIZES:
        size = 2 * (1 << log2w) + 2 * (1 << log2h) + 1
        ref = np.zeros(model.REF_LEN, dtype=np.int64)
        ref[:size] = rng.integers(0, 1024, size)
        dc = model.dc_value(ref, log2w, log2h)
        blocks = model.predict_blocks(ref, dc, log2w, log2h, chroma)
        for slot, mode in enumerate(model.CANDIDATE_MODES):
            expected = direct_prediction(ref, dc, log2w, log2h, chroma, mode)
            expected = direct_pdpc(ref, log2w, log2h, chroma, mode, expected)
            assert (blocks[slot] == expected).all(), (log2w, log2h, chroma, mode)


def test_satd():
    rng = np.random.default_rng(1)
    tile = rng.integers(0, 1024, (4, 4))
    assert model.satd4x4(tile, tile) == 0
    assert model.satd4x4(tile + 1, tile) == 8
    assert model.satd4x4(np.full((4, 4), 1023), np.zeros((4, 4))) == 8184


def test_mode_bits():
    assert model.mpm_list(0, 0) == (1, 50, 18, 46, 54)
    assert model.mpm_list(50, 50) == (50, 49, 51, 48, 52)
    assert model.mpm_list(18, 50) == (18, 50, 17, 19, 49)
    bits = dict(zip(model.CANDIDATE_MODES, model.mpm_bits(0, 0)))
    assert bits[0] == 2 and bits[1] == 3 and bits[50] == 4 and bits[18] == 5
    assert bits[2] == 6 and bits[3] == 6 and bits[10] == 7


def test_cost_and_ties():
    assert model.block_cost(100, 7, 16) == 107
    assert model.block_cost(model.COST_MAX, 7, 65535) == model.COST_MAX
    assert list(model.rank_candidates(np.array([5, 3, 3, 9, 3]))) == [1, 2, 4]


def test_one_ctu_stream():
    rng = np.random.default_rng(3)
    picture = rng.integers(0, 1024, (64, 64))
    beats = [model.config_beat(64, 64, 300, True)] + model.ctu_beats(picture, 0, 0)

    # a configuration inside the CTU is dropped
    beats.insert(50, model.config_beat(0, 0, 9999, False))
    records, ctus = model.run_picture_stream(beats)
    assert len(records) == 888 and len(ctus) == 1 and ctus[0]["lambda"] == 300
    beats_of = {record["shape"]: record["beats"] for record in records}
    assert beats_of[0] == 3 * (32 + 16) and beats_of[13] == 3
    assert all(record["costs"] == sorted(record["costs"]) for record in records)


def test_bottom_edge_availability():
    # 112 lines: the second CTU row holds 48, so 16x32 blocks stop at line 96
    rng = np.random.default_rng(4)
    state = model.PictureState(128, 112)
    model.search_ctu(state, rng.integers(0, 1024, (64, 64)), 0, 1, 100, 0)
    lines = np.arange(64, 128)
    column = np.full(lines.size, 63)
    tall, _ = state.neighbours(0, 64, column, lines, 1)
    small, _ = state.neighbours(13, 64, column, lines, 1)
    assert list(tall) == [True] * 32 + [False] * 32
    assert list(small) == [True] * 48 + [False] * 16

    # the row above comes from the above line, up to the picture edge
    above, from_line = state.neighbours(5, 64, np.array([70, 127, 128]),
                                        np.array([63, 63, 63]), 1)
    assert list(above) == [True, True, False] and from_line.all()

    # the CTU to the right is never searched before the current one
    fresh = model.PictureState(128, 64)
    model.search_ctu(fresh, rng.integers(0, 1024, (64, 64)), 0, 0, 100, 0)
    right, _ = fresh.neighbours(13, 0, np.array([63, 64]), np.array([10, 10]), 1)
    assert list(right) == [True, False]


def test_cycle_model_meets_the_goal_at_two_lanes():
    row = cycle_model.summary(cycle_model.Timing(2), ctus=1)
    assert row["cycles"] <= row["goal"]


if __name__ == "__main__":
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS", name, flush=True)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error, flush=True)
    print("{} passed, {} failed".format(len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
