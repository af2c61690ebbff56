import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import humpback_model as hm
import make_cases
import shift_matrices

COEF = shift_matrices.coefficients()
ACC_LOW, ACC_HIGH = -(1 << 21), (1 << 21) - 1


# tile as scheduled, one multiply-accumulate at a time

def literal_tile(references, store, dx, dy, round_intermediate=None):
    """Predicted error from the store words and bank words in the order of the tile's schedule."""
    round_intermediate = round_intermediate or (lambda acc: (acc + 32) >> 6)

    def lanes(word, count, bits):
        return [hm.signed(word >> (bits * n), bits) for n in range(count)]

    def bank_word(block, column, row0):
        word = 0
        for n in range(4):
            word |= (int(block[row0 + n, column]) & 0xFFF) << (12 * n)
        return word

    def store_word(d, part, word):
        return store[16 * (2 * d + part) + word]

    def finish(acc):
        value = round_intermediate(hm.wrap(acc, 22))
        return int(min(max(value, -32768), 32767))

    intermediate = [np.zeros((8, 8), dtype=np.int64) for _ in range(2)]
    for i in range(2):
        for row0, col0 in ((0, 0), (0, 4), (4, 0), (4, 4)):
            acc = [[0] * 4 for _ in range(4)]
            for j in range(2):
                for k in range(8):
                    data = lanes(bank_word(references[i][j], k, row0), 4, 12)
                    coef = lanes(store_word(dx, j, 2 * k + col0 // 4), 4, 16)
                    for a in range(4):
                        for b in range(4):
                            acc[a][b] += (data[a] * coef[b]) >> 5
            for a in range(4):
                for b in range(4):
                    intermediate[i][row0 + a, col0 + b] = finish(acc[a][b])

    prediction = np.zeros((8, 8), dtype=np.int64)
    for row0, col0 in ((0, 0), (0, 4), (4, 0), (4, 4)):
        acc = [[0] * 4 for _ in range(4)]
        for i in range(2):
            for k in range(8):
                data = [int(intermediate[i][k, col0 + a]) for a in range(4)]
                coef = lanes(store_word(dy, i, 2 * k + row0 // 4), 4, 16)
                for a in range(4):
                    for b in range(4):
                        acc[a][b] += (data[a] * coef[b]) >> 10
        for a in range(4):
            for b in range(4):
                value = (hm.wrap(acc[a][b], 22) + 32) >> 6
                prediction[row0 + b, col0 + a] = min(max(value, -32768), 32767)
    return prediction


def random_references(rng, low=-512, high=511):
    return [[rng.integers(low, high + 1, (8, 8)).astype(np.int64) for _ in range(2)]
            for _ in range(2)]


def tile_mismatches(predict, cases=24, seed=7):
    rng = np.random.default_rng(seed)
    store = shift_matrices.words()
    failures = 0
    for case in range(cases):
        dx, dy = int(rng.integers(16)), int(rng.integers(16))
        references = random_references(rng)
        if case == 0:
            references = [[np.full((8, 8), 511 if (i + j) % 2 else -512, dtype=np.int64)
                           for j in range(2)] for i in range(2)]
        if not np.array_equal(predict(references, COEF, dx, dy), literal_tile(references, store, dx, dy)):
            failures += 1
    return failures


# matrix store

def test_matrix_file():
    path = shift_matrices.HEX_PATH
    text = path.read_text().splitlines()
    assert text[0] == shift_matrices.HEADER
    assert len(text) == 513
    assert all(len(line) == 16 for line in text[1:])
    assert shift_matrices.read_hex(path) == shift_matrices.words()
    assert np.array_equal(shift_matrices.coefficients_from_words(shift_matrices.words()), COEF)


def test_matrix_layout():
    # d = 0 is the identity on part 0 and nothing on part 1
    assert np.array_equal(COEF[0, 0], 16384 * np.eye(8, dtype=np.int64))
    assert not COEF[0, 1].any()
    words = shift_matrices.words()
    assert words[0] == 0x4000 and words[1] == 0
    assert words[2] == 0x4000 << 16 and words[3] == 0
    assert words[15] == 0x4000 << 48
    # the two parts of a window add up to a shift of a constant signal's DC
    for d in range(16):
        dc = shift_matrices.float_coefficients()[d, :, 0, 0].sum()
        assert abs(dc - 1) < 1e-12


def test_identity_prediction():
    rng = np.random.default_rng(1)
    references = random_references(rng)
    prediction = hm.predict(references, COEF, 0, 0)
    assert np.array_equal(prediction, 2 * references[0][0])
    assert np.array_equal((prediction + 1) >> 1, references[0][0])


def test_prediction_near_ideal():
    rng = np.random.default_rng(2)
    exact = shift_matrices.float_coefficients()
    worst = 0.0
    for _ in range(50):
        dx, dy = int(rng.integers(16)), int(rng.integers(16))
        references = random_references(rng, -60, 60)
        fixed = hm.predict(references, COEF, dx, dy) / 2
        ideal = hm.predict_ideal(references, exact, dx, dy)
        worst = max(worst, float(np.abs(fixed - ideal).max()))
    assert worst < 0.6, worst


def test_tile_schedule():
    assert tile_mismatches(hm.predict) == 0


# (a) ranges over all 32 matrices

def test_ranges():
    largest_sum = np.abs(shift_matrices.float_coefficients()).sum(axis=(1, 2)).max()
    stored_sum = np.abs(COEF).sum(axis=(1, 2)).max() / 16384
    assert 3.6 < largest_sum < 3.7

    # horizontal bounds per (dx, column): each term takes its worst sign independently
    horizontal_max = np.zeros((16, 8), dtype=np.int64)
    horizontal_min = np.zeros((16, 8), dtype=np.int64)
    prefix = 0
    for dx in range(16):
        for c in range(8):
            terms = COEF[dx, :, :, c].reshape(-1)
            high = np.maximum((511 * terms) >> 5, (-512 * terms) >> 5)
            low = np.minimum((511 * terms) >> 5, (-512 * terms) >> 5)
            horizontal_max[dx, c], horizontal_min[dx, c] = high.sum(), low.sum()
            prefix = max(prefix, high[high > 0].sum(), -low[low < 0].sum())
    assert ACC_LOW <= horizontal_min.min() and horizontal_max.max() <= ACC_HIGH
    assert prefix <= ACC_HIGH
    t_max, t_min = (horizontal_max + 32) >> 6, (horizontal_min + 32) >> 6
    assert t_max.max() <= 32767 and t_min.min() >= -32768

    # vertical bounds from the intermediate ranges, treating every T value as free
    vertical_peak = 0
    p_peak = 0
    for dx in range(16):
        for dy in range(16):
            terms = COEF[dy].transpose(0, 1, 2).reshape(16, 8)
            for c in range(8):
                for r in range(8):
                    column = terms[:, r]
                    high = np.maximum((t_max[dx, c] * column) >> 10, (t_min[dx, c] * column) >> 10)
                    low = np.minimum((t_max[dx, c] * column) >> 10, (t_min[dx, c] * column) >> 10)
                    vertical_peak = max(vertical_peak, high[high > 0].sum(), -low[low < 0].sum())
                    p_peak = max(p_peak, abs((high.sum() + 32) >> 6), abs((low.sum() + 32) >> 6))
    assert vertical_peak <= ACC_HIGH
    assert p_peak <= 32767

    # the worst sign pattern for each output, run through the tile
    traced = {"horizontal": 0, "intermediate": 0, "vertical": 0, "prediction": 0}
    for dx in range(16):
        for dy in range(16):
            for r in range(8):
                for c in range(8):
                    for polarity in (1, -1):
                        references = []
                        for i in range(2):
                            row = []
                            for j in range(2):
                                weight = np.outer(COEF[dy, i][:, r], COEF[dx, j][:, c]) * polarity
                                row.append(np.where(weight >= 0, 511, -512).astype(np.int64))
                            references.append(row)
                        trace = hm.TileTrace()
                        prediction = hm.predict(references, COEF, dx, dy, trace)
                        traced["horizontal"] = max(traced["horizontal"],
                                                   *(int(np.abs(a).max()) for a in trace.horizontal_acc))
                        traced["intermediate"] = max(traced["intermediate"],
                                                     *(int(np.abs(t).max()) for t in trace.intermediate))
                        traced["vertical"] = max(traced["vertical"], int(np.abs(trace.vertical_acc).max()))
                        traced["prediction"] = max(traced["prediction"], int(np.abs(prediction).max()))
    assert traced["horizontal"] <= ACC_HIGH and traced["vertical"] <= ACC_HIGH
    assert traced["intermediate"] < 32767 and traced["prediction"] < 32767

    print(f"largest coefficient-magnitude sum: {largest_sum:.4f} exact, {stored_sum:.4f} stored")
    print(f"horizontal accumulator bound: {max(horizontal_max.max(), -horizontal_min.min())} "
          f"(prefix {prefix}), limit {ACC_HIGH}")
    print(f"intermediate T bound: {max(t_max.max(), -t_min.min())} of 32767 "
          f"({max(t_max.max(), -t_min.min()) / 8:.1f} in integer units)")
    print(f"vertical accumulator bound: {vertical_peak}, limit {ACC_HIGH}")
    print(f"predicted error P bound: {p_peak} of 32767 ({p_peak / 2:.1f} in integer units)")
    print(f"worst sign patterns through the tile: horizontal {traced['horizontal']}, "
          f"T {traced['intermediate']}, vertical {traced['vertical']}, P {traced['prediction']}")


# (b) scan reach into the bottom-right sub-tile

def first_bottom_right(scan):
    return next(index for index, raster in enumerate(scan) if raster // 8 >= 4 and raster % 8 >= 4)


def test_scan_reach():
    assert sorted(hm.ZIGZAG) == list(range(64)) and sorted(hm.ALTERNATE) == list(range(64))
    assert first_bottom_right(hm.ZIGZAG) == 39
    assert first_bottom_right(hm.ALTERNATE) == 42
    assert hm.ZIGZAG[63] == 63 and hm.ALTERNATE[63] == 63


# (c) dequantization and requantization by hand

def block_of(entries):
    levels = [0] * 64
    for index, value in entries.items():
        levels[index] = value
    return levels


def test_dequantize_by_hand():
    flat = [16] * 64
    # intra AC: 2 x 3 x 19 x 8 / 32 = 28.5 and 2 x 5 x 19 x 3 / 32 = 17.8, toward zero
    weights = list(flat)
    weights[1] = 19
    f = hm.dequantize(block_of({0: 100, 1: 3, 2: -5}), hm.ZIGZAG, weights, 8, True, 0)
    assert f[0] == 800 and f[1] == 28 and f[8] == -40
    f = hm.dequantize(block_of({1: 5, 2: -5}), hm.ZIGZAG, weights, 3, True, 3)
    assert f[1] == 17 and f[8] == -15
    # non-intra: 3 x 16 x 8 / 32 = 12, and 5 x 16 x 5 / 32 = 12.5 toward zero
    f = hm.dequantize(block_of({0: 1, 1: -1, 2: 2, 3: -2}), hm.ZIGZAG, flat, 8, False, 0)
    assert (f[0], f[1], f[8]) == (12, -12, 20)
    f = hm.dequantize(block_of({2: 2, 3: -2}), hm.ZIGZAG, flat, 5, False, 0)
    assert (f[8], f[16]) == (12, -12)
    # mismatch: an even sum toggles F[7][7]
    f = hm.dequantize(block_of({0: 1}), hm.ZIGZAG, flat, 8, False, 0)
    assert f[0] == 12 and f[63] == 1 and sum(f) == 13
    f = hm.dequantize(block_of({0: 1, 63: 1}), hm.ZIGZAG, flat, 8, False, 0)
    assert f[63] == 13
    f = hm.dequantize(block_of({0: 1, 63: -1}), hm.ZIGZAG, flat, 8, False, 0)
    assert f[63] == -11
    # an odd sum leaves it
    f = hm.dequantize(block_of({0: 1}), hm.ZIGZAG, flat, 8, True, 3)
    assert f[0] == 1 and f[63] == 0
    # all-zero levels: zero for non-intra, toggled for intra
    assert hm.dequantize([0] * 64, hm.ZIGZAG, flat, 8, False, 0) == [0] * 64
    assert hm.dequantize([0] * 64, hm.ZIGZAG, flat, 8, True, 0)[63] == 1
    # saturation, then the toggle on a saturated value
    f = hm.dequantize(block_of({0: 2047}), hm.ZIGZAG, flat, 8, True, 0)
    assert f[0] == 2047 and f[63] == 0
    f = hm.dequantize(block_of({0: 2047, 63: 2047}), hm.ZIGZAG, [255] * 64, 112, False, 0)
    assert f[0] == 2047 and f[63] == 2046
    f = hm.dequantize(block_of({63: -2048}), hm.ZIGZAG, [255] * 64, 112, False, 0)
    assert f[63] == -2047
    # alternate scan places index 1 at raster 8
    f = hm.dequantize(block_of({1: 2}), hm.ALTERNATE, flat, 8, False, 0)
    assert f[8] == 20 and f[1] == 0


def test_requantize_by_hand():
    level = hm.requantize_level
    # intra, offset 8: 16 x 24 / 128 + 1/2 = 3.5, 16 x 100 / 192 + 1/2 = 8.8
    assert level(24, 128, 8, True) == 3
    assert level(100, 192, 8, True) == 8
    assert level(-100, 192, 8, True) == -8
    assert level(100, 192, 0, True) == 8 and level(100, 192, 15, True) == 9
    # non-intra, offset 8 is c = 0: floor(16 x 20 / 208) = 1
    assert level(20, 208, 8, False) == 1 and level(-20, 208, 8, False) == -1
    assert level(12, 208, 8, False) == 0 and level(13, 208, 8, False) == 1
    # non-intra, offset 0 gives a negative numerator for small values
    assert level(3, 208, 0, False) == 0 and level(-3, 208, 0, False) == 0
    assert level(20, 208, 0, False) == 1 and level(19, 208, 0, False) == 0
    # limit
    assert level(4095, 1, 15, True) == 2047 and level(-4096, 1, 8, False) == -2047


def test_requantize_block_by_hand():
    header = hm.Header(program=0, picture_type=hm.PICTURE_P, picture_start=0, alternate_scan=0,
                       dc_precision=0, intra=0, skipped=0, scale=8, new_scale=13, mb_x=0, mb_y=0,
                       read_frame=0, write_frame=1, mv_x=0, mv_y=0)
    levels = block_of({0: 2, 1: 1})
    prediction = np.zeros(64, dtype=np.int64)
    prediction[0] = 15
    prediction[1] = -3
    prediction[63] = 7
    result = hm.requantize_block(levels, hm.ZIGZAG, [16] * 64, header, prediction, (8, 8))
    # F: 5 x 16 x 8 / 32 = 20, 12, and F[63] = 1 since the sum 32 is even
    assert result.dequantized[0] == 20 and result.dequantized[1] == 12 and result.dequantized[63] == 1
    # G: 20 + 8 = 28, 12 + (-1) = 11, 1 + 4 = 5
    assert result.g[0] == 28 and result.g[1] == 11 and result.g[63] == 5
    # L: floor(16 x 28 / 208) = 2, floor(16 x 11 / 208) = 0, 0
    assert result.levels[:3] == [2, 0, 0] and not any(result.levels[2:])
    # F': 5 x 16 x 13 / 32 = 32.5 toward zero, then the toggle on an even sum
    assert result.reconstructed[0] == 32 and result.reconstructed[63] == 1
    assert result.error[0, 0] == -4 and result.error[0, 1] == 11 and result.error[7, 7] == 4

    # every new level zero reconstructs to zero in a non-intra block
    result = hm.requantize_block(block_of({5: 1}), hm.ZIGZAG, [16] * 64, header, None, (8, 0))
    assert not any(result.levels) and not any(result.reconstructed)
    assert result.error[0, 2] == 12 and result.error[7, 7] == 1


def test_intra_round_trip():
    rng = np.random.default_rng(5)
    for trial in range(200):
        # a step of at least two keeps the truncation of F below half a level
        scale = int(rng.integers(4, 113))
        weights = [int(w) for w in rng.integers(8, 256, 64)]
        levels = [int(v) for v in rng.integers(-40, 41, 64)]
        levels[0] = int(rng.integers(0, 256))
        scan = hm.ALTERNATE if trial % 2 else hm.ZIGZAG
        header = hm.Header(program=0, picture_type=hm.PICTURE_I, picture_start=0,
                           alternate_scan=trial % 2, dc_precision=trial % 4, intra=1, skipped=0,
                           scale=scale, new_scale=scale, mb_x=0, mb_y=0, read_frame=0,
                           write_frame=0, mv_x=0, mv_y=0)
        result = hm.requantize_block(levels, scan, weights, header, None, (8, 8))
        for index in range(64):
            raster = scan[index]
            # only saturation and the mismatch toggle may change a level
            saturated = abs(result.dequantized[raster]) >= 2047
            if result.levels[index] != levels[index]:
                assert raster == 63 or saturated, (trial, index)
        assert result.error[0, 0] == 0


# (d) wrong variants are caught

def test_wrong_variants_fail():
    def floor_intermediate(references, coef, dx, dy):
        return hm.predict(references, coef, dx, dy, round_intermediate=lambda acc: acc >> 6)

    assert tile_mismatches(floor_intermediate) > 0

    original = hm.divide_toward_zero
    hm.divide_toward_zero = lambda numerator, denominator: numerator // denominator
    try:
        caught = False
        try:
            test_dequantize_by_hand()
        except AssertionError:
            caught = True
        assert caught, "floor division passed the dequantization cases"
    finally:
        hm.divide_toward_zero = original


# engine

def test_fence_check():
    case = make_cases.Case("fence", 1)
    common = dict(program=0, scale=4, new_scale=6, mb_y=0)
    case.macroblock([[1] + [0] * 63] * 6, picture_type=hm.PICTURE_I, picture_start=1, intra=1,
                    mb_x=0, write_frame=0, **common)
    case.macroblock([[1] + [0] * 63] * 6, picture_type=hm.PICTURE_P, picture_start=1, intra=1,
                    mb_x=1, read_frame=0, write_frame=1, **common)
    case.macroblock([[0] * 64] * 6, picture_type=hm.PICTURE_P, mb_x=0, read_frame=0,
                    write_frame=1, **common)
    caught = False
    try:
        case.run()
    except ValueError:
        caught = True
    assert caught


def test_skipped_copy_and_b_pictures():
    engine = hm.Engine()
    address = engine.frame_address(1, 2, hm.block_index(1, 3, 4))
    beats = engine.dram.read_burst(address)
    stream = [hm.make_header(program=1, picture_type=hm.PICTURE_P, picture_start=1, skipped=1,
                             mb_x=3, mb_y=4, read_frame=2, write_frame=0, scale=5, new_scale=9),
              hm.make_header(program=1, picture_type=hm.PICTURE_B, skipped=1, mb_x=3, mb_y=4),
              hm.make_header(program=0, picture_type=0, mb_x=0, mb_y=0)] + [0] * 96
    output, writes = engine.run(stream)
    assert len(writes) == 6 and len(output) == 3 + 96
    assert (output[0] >> 46) & 0x7F == 9
    assert writes[4].address == engine.frame_address(1, 0, hm.block_index(1, 3, 4))
    expected = hm.pack_error_block(hm.saturate(hm.unpack_error_block(beats), 10))
    assert writes[4].beats == expected
    assert [w.address for w in writes[:4]] == [
        engine.frame_address(1, 0, 90 * y + x) for y in (8, 9) for x in (6, 7)]


def test_windows():
    header = hm.Header(program=0, picture_type=hm.PICTURE_P, picture_start=0, alternate_scan=0,
                       dc_precision=0, intra=0, skipped=0, scale=1, new_scale=1, mb_x=2, mb_y=1,
                       read_frame=0, write_frame=1, mv_x=-3, mv_y=5)
    # luma block 3 at (40, 24): X = 77, Y = 53
    assert hm.window(header, 3) == (4, 3, 13, 5)
    # chroma (16, 8) with the vector (-1, 2): X = 31, Y = 18
    assert hm.window(header, 4) == (1, 1, 15, 2)
    header.mb_x, header.mb_y, header.mv_x, header.mv_y = 0, 0, -1, -1
    assert hm.window(header, 0) == (-1, -1, 15, 15)
    assert hm.window(header, 5) == (0, 0, 0, 0)
    assert hm.block_index(0, -1, -1) == -91 and hm.block_index(2, 44, 29) == 8099


def test_matrix_beats_apply_in_order():
    engine = hm.Engine()
    header = hm.make_header(program=1, picture_type=hm.PICTURE_B, intra=1, scale=8, new_scale=8)
    block = hm.pack_levels([1, 5] + [0] * 62) + [0] * 80
    stream = [header] + block + [hm.make_matrix_beat(1, 0, 0, [0, 2, 3, 4])] + [header] + block
    output, writes = engine.run(stream)
    assert engine.tables[(1, 0)][:5] == [1, 2, 3, 4, 26] and engine.tables[(0, 0)][:2] == [8, 16]
    assert output[97] == stream[97] and not writes
    # 2 x 5 x 16 x 8 / 32 = 40 before the beat, 2 x 5 x 2 x 8 / 32 = 5 after it
    assert engine.block_log[0][4].dequantized[1] == 40
    assert engine.block_log[6][4].dequantized[1] == 5


def test_cases_match_generator():
    with tempfile.TemporaryDirectory() as folder:
        for name, build in make_cases.CASES.items():
            build().write(folder)
            for file in ("input.hex", "output.hex", "writes.hex", "regs.hex", "counts.hex"):
                committed = make_cases.CASES_DIR / name / file
                assert committed.exists(), committed
                assert committed.read_text() == (Path(folder) / name / file).read_text(), committed


# final revision: offset tables and isolated levels

def final_header(intra, alternate=0, scale=8, new_scale=8, dc_precision=0):
    return hm.Header(program=0, picture_type=hm.PICTURE_I if intra else hm.PICTURE_P,
                     picture_start=0, alternate_scan=alternate, dc_precision=dc_precision,
                     intra=intra, skipped=0, scale=scale, new_scale=new_scale, mb_x=0, mb_y=0,
                     read_frame=0, write_frame=1, mv_x=0, mv_y=0)


def final_block(levels, header, prediction=None, offsets=None, weights=None):
    scan = hm.ALTERNATE if header.alternate_scan else hm.ZIGZAG
    weights = weights or (hm.DEFAULT_INTRA if header.intra else hm.DEFAULT_NON_INTRA)
    offsets = offsets or hm.default_offsets("final")
    return hm.requantize_block(levels, scan, weights, header, prediction, offsets, "final")


def test_final_default_matches_base():
    rng = np.random.default_rng(11)
    for trial in range(40):
        intra = trial % 2
        header = final_header(intra, trial // 2 % 2, 6, 9 + trial % 5, trial % 4)
        levels = [int(v) for v in rng.integers(-9, 10, 64)]
        prediction = None if intra else rng.integers(-300, 300, 64)
        scan = hm.ALTERNATE if header.alternate_scan else hm.ZIGZAG
        weights = hm.DEFAULT_INTRA if intra else hm.DEFAULT_NON_INTRA
        base = hm.requantize_block(levels, scan, weights, header, prediction, (8, 8))
        final = final_block(levels, header, prediction)
        # dense levels leave no level isolated, so both revisions agree
        assert hm.zero_isolated(base.levels, scan) == base.levels
        assert final.levels == base.levels and np.array_equal(final.error, base.error)


def test_alternate_positions():
    # index: raster, zigzag position, and whether a lone level there is zeroed
    expected = {13: (56, 35, True), 14: (57, 36, True), 20: (3, 6, False), 21: (11, 13, False),
                22: (4, 14, False)}
    for index, (raster_position, zigzag_position, zeroed) in expected.items():
        assert hm.ALTERNATE[index] == raster_position
        assert hm.ZIGZAG_POSITION[raster_position] == zigzag_position
        for value in (1, -1):
            levels = block_of({0: 40, index: value})
            kept = hm.zero_isolated(levels, hm.ALTERNATE)
            assert kept[index] == (0 if zeroed else value), (index, value)
            assert kept[0] == 40


def test_block_ends():
    for scan in (hm.ZIGZAG, hm.ALTERNATE):
        assert scan[63] == 63
        for index in (61, 62, 63):
            for value in (1, -1):
                kept = hm.zero_isolated(block_of({0: 5, index: value}), scan)
                assert kept[index] == 0 and kept[0] == 5
        # a neighbour three before the end keeps the last level
        kept = hm.zero_isolated(block_of({60: 2, 63: 1}), scan)
        assert kept[63] == 1
        kept = hm.zero_isolated(block_of({59: 2, 63: -1}), scan)
        assert kept[63] == 0


def test_position_boundary_and_pairs():
    assert hm.zero_isolated(block_of({15: 1}), hm.ZIGZAG)[15] == 1
    assert hm.zero_isolated(block_of({16: -1}), hm.ZIGZAG)[16] == 0
    # two apart and three apart are kept, four apart are both zeroed
    assert hm.zero_isolated(block_of({30: 1, 32: -1}), hm.ZIGZAG) == block_of({30: 1, 32: -1})
    assert hm.zero_isolated(block_of({40: 1, 43: 1}), hm.ZIGZAG) == block_of({40: 1, 43: 1})
    assert hm.zero_isolated(block_of({20: 1, 24: -1}), hm.ZIGZAG) == [0] * 64
    # larger magnitudes are never zeroed and keep their neighbours
    assert hm.zero_isolated(block_of({40: 2, 50: 1, 52: 3}), hm.ZIGZAG) == block_of({40: 2, 50: 1, 52: 3})
    assert hm.zero_isolated(block_of({40: 2}), hm.ZIGZAG) == block_of({40: 2})


def test_only_level_zeroed():
    # inter: a level of 1 at index 45 requantizes to 1 and is zeroed, so the block is all zero
    header = final_header(0)
    result = final_block(block_of({45: 1}), header, np.zeros(64, dtype=np.int64))
    raster_position = hm.ZIGZAG[45]
    assert not any(result.levels) and not any(result.reconstructed)
    # F = 3 x 16 x 8 / 32 = 12, and F[7][7] = 1 from the input's mismatch control
    assert result.error[raster_position // 8, raster_position % 8] == 12
    assert result.error[7, 7] == 1
    base = hm.requantize_block(block_of({45: 1}), hm.ZIGZAG, hm.DEFAULT_NON_INTRA, header,
                               np.zeros(64, dtype=np.int64), (8, 8))
    assert base.levels[45] == 1 and base.error[raster_position // 8, raster_position % 8] == 0

    # intra: with a DC level of 0 the block is all zero, and mismatch control still applies
    header = final_header(1, dc_precision=3)
    result = final_block(block_of({50: -1}), header)
    assert not any(result.levels)
    assert result.reconstructed[63] == 1 and sum(result.reconstructed) == 1
    raster_position = hm.ZIGZAG[50]
    assert result.error[raster_position // 8, raster_position % 8] == result.g[raster_position]


def test_zeroed_error_saturates():
    # intra, new scale 112, weight 83 at (7, 7): D = 9,296 and G = 800 there gives L = 1
    assert hm.DEFAULT_INTRA[63] == 83
    assert hm.requantize_level(800, 83 * 112, 8, True) == 1
    for dc, dc_precision in ((100, 0), (101, 3)):
        header = final_header(1, scale=8, new_scale=112, dc_precision=dc_precision)
        f = hm.dequantize(block_of({0: dc}), hm.ZIGZAG, hm.DEFAULT_INTRA, 8, True, dc_precision)
        # G is set through the prediction input, since no intra level reaches 800 at weight 83
        prediction = np.zeros(64, dtype=np.int64)
        prediction[63] = 2 * (800 - f[63])
        result = final_block(block_of({0: dc}), header, prediction)
        assert result.g[63] == 800 and result.levels[63] == 0
        base = hm.requantize_block(block_of({0: dc}), hm.ZIGZAG, hm.DEFAULT_INTRA, header,
                                   prediction, (8, 8))
        assert base.levels[63] == 1
        # kept, the level reconstructs to 581 (580 after mismatch control) and the error fits
        assert base.reconstructed[63] == (581 if dc_precision == 0 else 580)
        assert base.error[7, 7] == 800 - base.reconstructed[63]
        # F' is 0, or 1 after mismatch control, and the error saturates
        assert result.reconstructed[63] == (1 if dc_precision == 0 else 0)
        assert result.error[7, 7] == 511
        assert 800 - result.reconstructed[63] - 511 == (288 if dc_precision == 0 else 289)


def test_offset_tables():
    rng = np.random.default_rng(12)
    intra_table = [(5 * raster + 3) % 16 for raster in range(64)]
    inter_table = [(11 * raster + 6) % 16 for raster in range(64)]
    for trial in range(20):
        intra = trial % 2
        header = final_header(intra, trial // 2 % 2, 5, 7)
        scan = hm.ALTERNATE if header.alternate_scan else hm.ZIGZAG
        levels = [int(v) for v in rng.integers(-30, 31, 64)]
        prediction = None if intra else rng.integers(-200, 200, 64)
        result = final_block(levels, header, prediction, (intra_table, inter_table))
        weights = hm.DEFAULT_INTRA if intra else hm.DEFAULT_NON_INTRA
        table = intra_table if intra else inter_table
        for index, raster_position in enumerate(scan):
            if intra and raster_position == 0:
                continue
            expected = hm.requantize_level(result.g[raster_position],
                                           weights[raster_position] * 7, table[raster_position],
                                           bool(intra))
            if abs(expected) != 1:
                assert result.levels[index] == expected, (trial, index)
    # register words: row v in word v, column u in bits 4u + 3 to 4u
    words = hm.offset_words(intra_table)
    assert words[0] & 15 == intra_table[0] and (words[7] >> 28) == intra_table[63]
    assert (words[2] >> 12) & 15 == intra_table[19]
    engine = hm.Engine(revision="final")
    assert engine.offsets == (hm.default_offsets("final")[0], [8] * 64)
    for row, word in enumerate(words):
        engine.write_register(hm.REG_INTER_OFFSETS + 4 * row, word)
    engine.write_register(hm.REG_OFFSET, 0x0000_0303)
    assert engine.offsets == ([8] * 64, intra_table)


def test_final_cases_build():
    # each case checks the levels that it was built for as it runs
    for name in ("zeroing", "offsets"):
        case = make_cases.FINAL_CASES[name]("final")
        engine = case.run()
        assert engine.stats["blocks"] == case.coded_blocks
    # a wrong rule is caught by the zeroing case's own levels
    original = hm.ISOLATED_FROM
    hm.ISOLATED_FROM = 15
    try:
        caught = False
        try:
            make_cases.zeroing("final").run()
        except ValueError:
            caught = True
        assert caught, "position 15 zeroed without notice"
    finally:
        hm.ISOLATED_FROM = original


# ECO 1: KEEP_ISOLATED

def test_keep_register():
    final = hm.Engine(revision="final")
    assert not final.register_mapped(hm.REG_KEEP_ISOLATED)
    assert final.read_register(hm.REG_KEEP_ISOLATED) is None
    final.write_register(hm.REG_KEEP_ISOLATED, 3)
    assert final.keep == [False, False]
    assert final.read_register(0x008) is None and final.read_register(0x104) == 0x8888_8888

    engine = hm.Engine(revision="final_eco1")
    assert engine.read_register(hm.REG_KEEP_ISOLATED) == 0
    for value, expected in ((0xFFFF_FFFF, 3), (0xFFFF_FFFC, 0), (1, 1), (0x8000_0002, 2)):
        engine.write_register(hm.REG_KEEP_ISOLATED, value)
        assert engine.read_register(hm.REG_KEEP_ISOLATED) == expected
        assert engine.keep == [bool(expected & 1), bool(expected & 2)]
    for address in (0x008, 0x034, 0x038, 0x03C, 0x070, 0x032):
        assert engine.read_register(address) is None, hex(address)
    assert hm.Engine(revision="base").read_register(hm.REG_KEEP_ISOLATED) is None


def test_keep_leaves_levels():
    rng = np.random.default_rng(13)
    for trial in range(20):
        intra = trial % 2
        header = final_header(intra, trial // 2 % 2)
        scan = hm.ALTERNATE if header.alternate_scan else hm.ZIGZAG
        weights = hm.DEFAULT_INTRA if intra else hm.DEFAULT_NON_INTRA
        levels = [0] * 64
        for index in rng.choice(range(1, 64), 5, replace=False):
            levels[int(index)] = int(rng.choice([-1, 1]))
        prediction = None if intra else np.zeros(64, dtype=np.int64)
        tables = hm.default_offsets("final")
        kept = hm.requantize_block(levels, scan, weights, header, prediction, tables,
                                   "final_eco1", keep=True)
        ruled = hm.requantize_block(levels, scan, weights, header, prediction, tables,
                                    "final_eco1")
        final = hm.requantize_block(levels, scan, weights, header, prediction, tables, "final")
        base = hm.requantize_block(levels, scan, weights, header, prediction, (8, 8))
        assert kept.levels == base.levels and np.array_equal(kept.error, base.error)
        assert ruled.levels == final.levels and np.array_equal(ruled.error, final.error)


def test_keep_by_program():
    # bit 0 set: a lone +1 at index 55 of the Cr block is kept in program 0 and zeroed in program 1
    levels = [0] * 64
    levels[0] = 64
    lone = list(levels)
    lone[55] = 1
    stream = []
    for program in (0, 1):
        stream.append(hm.make_header(program=program, picture_type=hm.PICTURE_I, intra=1,
                                     scale=8, new_scale=8, mb_x=program, write_frame=0))
        for block in range(6):
            stream += hm.pack_levels(lone if block == 5 else levels)
    for setting, expected in ((0, (0, 0)), (1, (1, 0)), (2, (0, 1)), (3, (1, 1))):
        engine = hm.Engine(revision="final_eco1")
        engine.write_register(hm.REG_KEEP_ISOLATED, setting)
        engine.run(stream)
        assert [engine.block_log[6 * program + 5][4].levels[55] for program in (0, 1)] == list(expected)
        assert all(not any(entry[4].levels[1:]) for entry in engine.block_log if entry[1] != 5)


def test_keep_write_between_blocks():
    # a write before coded block k: earlier blocks take the old setting and later ones the new
    old = make_cases.keep().run()
    new = make_cases.keep_swapped().run()
    for k in (0, 49, 77, 130, 179):
        case = make_cases.keep()
        engine = hm.Engine(bases=case.bases, revision="final_eco1")
        for address, value in case.register_writes():
            engine.write_register(address, value)
        engine.schedule_write(k, hm.REG_KEEP_ISOLATED, 2)
        engine.run(case.beats)
        for block, entry in enumerate(engine.block_log):
            side = old if block < k else new
            assert entry[4].levels == side.block_log[block][4].levels, (k, block)
            assert np.array_equal(entry[4].error, side.block_log[block][4].error), (k, block)
    differ = [block for block in range(len(old.block_log))
              if old.block_log[block][4].levels != new.block_log[block][4].levels]
    assert len(differ) >= 120


def test_eco1_cases_build():
    # with KEEP_ISOLATED at 0, the final revision's cases come out unchanged
    for name, build in make_cases.FINAL_CASES.items():
        if name == "offsets":
            continue
        final, eco1 = build("final").run(), build("final_eco1").run()
        assert final.output == eco1.output, name
        assert [(w.address, w.beats) for w in final.writes] == [(w.address, w.beats) for w in eco1.writes], name
    for name in ("keep", "keep_swapped"):
        case = make_cases.ECO1_CASES[name]()
        assert case.run().stats["blocks"] == case.coded_blocks
    # an engine that ignores the switch is caught by the case's own levels
    original = hm.Engine.requantize
    hm.Engine.requantize = lambda self, levels, scan, weights, header, prediction: hm.requantize_block(
        levels, scan, weights, header, prediction, self.offsets, self.revision)
    try:
        caught = False
        try:
            make_cases.keep().run()
        except ValueError:
            caught = True
        assert caught, "the switch was ignored without notice"
    finally:
        hm.Engine.requantize = original


def main():
    failed = 0
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc(limit=-2)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
