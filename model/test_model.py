import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gangway_model as model

TAPS = 6
OFFSET = TAPS // 2 - 1


def single_tap_table(code, tap=OFFSET, taps=TAPS):
    row = [0] * taps
    row[tap] = code
    return [list(row) for _ in range(model.PHASES)]


def identity_regs(**changes):
    regs = model.registers(1.0, 0.0, 0.0, 1.0)
    regs.update(changes)
    return regs


def ramp(x, y):
    return 40 * x + 20 * y + 100


def ramp_image():
    y, x = np.mgrid[0:64, 0:64]
    return ramp(x, y)


# rounding and clamp

@pytest.mark.parametrize("shift", [10, 14])
def test_round_clamp(shift):
    half = 1 << (shift - 1)
    one = 1 << shift
    cases = [
        (0, 0),
        (half - 1, 0),
        (half, 1),
        (one + half - 1, 1),
        (one + half, 2),
        (-1, 0),
        (-half, 0),
        (-half - 1, 0),
        (-(1 << 40), 0),
        (65534 * one + half, 65535),
        (65535 * one + half - 1, 65535),
        (65535 * one + half, 65535),
        (1 << 40, 65535),
    ]
    for acc, expected in cases:
        assert int(model.round_clamp(acc, shift)) == expected, (acc, shift)


def test_row_pass_rounds_ties_away_from_zero():
    image = np.zeros((64, 64), dtype=np.int64)
    image[:, 0] = 512
    image[:, 1] = 511
    image[:, 2] = 1536
    regs = identity_regs()
    out = model.row_pass(image, regs, 0, single_tap_table(1))
    assert list(out[0, :4]) == [1, 0, 2, 0]


def test_row_pass_clamps_both_ends():
    image = np.full((64, 64), 4095, dtype=np.int64)
    regs = identity_regs()
    high = model.row_pass(image, regs, 0, [[32767] * TAPS] * 64)
    low = model.row_pass(image, regs, 0, [[-32768] * TAPS] * 64)
    assert (high == 65535).all()
    assert (low == 0).all()


def test_col_pass_rounds_and_clamps():
    intermediate = np.zeros((64, 64), dtype=np.int64)
    intermediate[0, :] = 8192
    intermediate[1, :] = 8191
    intermediate[2, :] = 65535
    regs = identity_regs()
    out = model.col_pass(intermediate, regs, 0, single_tap_table(1))
    assert list(out[:3, 0]) == [1, 0, 4]
    out = model.col_pass(intermediate, regs, 0, single_tap_table(-16384))
    assert (out == 0).all()
    out = model.col_pass(intermediate, regs, 0, single_tap_table(32767))
    assert out[2, 0] == 65535


# samples outside the frame

def test_samples_outside_read_zero():
    image = np.full((64, 64), 0xF000 | 100, dtype=np.int64)
    regs = identity_regs()

    shifted = model.row_pass(image, regs, -(1 << 16), single_tap_table(model.ONE))
    assert (shifted[:, 0] == 0).all()
    assert (shifted[:, 1:] == 1600).all()

    # all-ones window at index 0 keeps taps 2 to 5 only
    flat = model.row_pass(image, regs, 0, [[model.ONE] * TAPS] * 64)
    assert flat[0, 0] == (TAPS - OFFSET) * 1600
    assert flat[0, 63] == (OFFSET + 1) * 1600

    columns = model.col_pass(shifted, regs, 63 << 16, single_tap_table(model.ONE))
    assert (columns[0, 1:] == 1600).all()
    assert (columns[1:, :] == 0).all()


def test_windows_wholly_outside_read_zero():
    image = np.full((64, 64), 4095, dtype=np.int64)
    table = [[model.ONE] * TAPS] * 64
    minify = model.to_s114(-1.9)
    regs = identity_regs(ROW_STEP=minify, COL_STEP=minify)

    for start in (-80 << 16, -(model.TERM_LIMIT), 67 << 16, 200 << 16):
        assert (model.row_pass(image, identity_regs(), start, table) == 0).all()
        assert (model.col_pass(image * 16, identity_regs(), start, table) == 0).all()

    # start -80 with step -1.9 ends near -190 and must never fold back into the frame
    assert (model.row_pass(image, regs, -80 << 16, table) == 0).all()
    assert (model.col_pass(image * 16, regs, -80 << 16, table) == 0).all()


# per-frame terms

def test_frame_terms_formula():
    regs = identity_regs(SHIFT_X0=3 << 16, SHIFT_Y0=-(5 << 16), GAIN_XX=1024, GAIN_XY=-512,
                         GAIN_YX=256, GAIN_YY=2048, ROW_SHEAR=model.to_s114(0.25))
    tx = (3 << 16) + 1024 * 100 - 512 * -40
    ty = -(5 << 16) + 256 * 100 + 2048 * -40
    assert model.frame_terms(regs, 100, (-40) & 0xFFFF) == (tx - ((4096 * ty) >> 14), ty)


def unsaturated_frame(image, regs, scan_x, scan_y, coef):
    scan_x = model.signed(scan_x, 16)
    scan_y = model.signed(scan_y, 16)
    value = lambda name: model.register(regs, name)
    tx = value("SHIFT_X0") + value("GAIN_XX") * scan_x + value("GAIN_XY") * scan_y
    ty = value("SHIFT_Y0") + value("GAIN_YX") * scan_x + value("GAIN_YY") * scan_y
    row_start = tx - ((value("ROW_SHEAR") * ty) >> 14)
    intermediate = model.row_pass(image, regs, row_start, coef)
    return model.col_pass(intermediate, regs, ty, coef).T.reshape(-1)


def test_saturation_changes_no_output():
    generator = random.Random(7)
    image = np.random.default_rng(7).integers(0, 4096, (64, 64))
    coef = model.windowed_sinc_table(TAPS)
    saturated = 0
    nonzero = 0

    # offsets and gains at their limits: a 32-bit wrap would put tx and ty back inside the frame
    cases = [({"SHIFT_X0": (1 << 31) - 1, "GAIN_XX": -(1 << 15), "GAIN_XY": -(1 << 15),
               "SHIFT_Y0": -(1 << 31), "GAIN_YX": -(1 << 15), "GAIN_YY": -(1 << 15)},
              0x8000, 0x8000)]
    for _ in range(60):
        regs = {name: generator.randrange(-(1 << 15), 1 << 15) for name in model.REGISTER_ADDRESSES}
        regs["SHIFT_X0"] = generator.randrange(-(1 << 31), 1 << 31)
        regs["SHIFT_Y0"] = generator.randrange(-(1 << 31), 1 << 31)
        cases.append((regs, generator.randrange(1 << 16), generator.randrange(1 << 16)))
    for _ in range(20):
        regs = {name: generator.randrange(-600, 600) for name in model.REGISTER_ADDRESSES}
        regs["ROW_STEP"] = model.to_s114(generator.uniform(-1.9, 1.9))
        regs["COL_STEP"] = model.to_s114(generator.choice([-1, 1]) * generator.uniform(0.25, 1.9))
        regs["ROW_SHEAR"] = model.to_s114(generator.uniform(-1, 1))
        regs["COL_SHEAR"] = model.to_s114(generator.uniform(-1, 1))
        regs["SHIFT_X0"] = generator.randrange(-20 << 16, 80 << 16)
        regs["SHIFT_Y0"] = generator.randrange(-20 << 16, 80 << 16)
        cases.append((regs, generator.randrange(-3000, 3000) & 0xFFFF, generator.randrange(-3000, 3000) & 0xFFFF))

    for regs, scan_x, scan_y in cases:
        exact = unsaturated_frame(image, regs, scan_x, scan_y, coef)
        actual = model.process_frame(image, regs, scan_x, scan_y, coef, coef)
        assert (exact == actual).all(), (regs, scan_x, scan_y)
        row_start, col_start = model.frame_terms(regs, scan_x, scan_y)
        limits = (-model.TERM_LIMIT, model.TERM_LIMIT - 1)
        saturated += row_start in limits or col_start in limits
        nonzero += bool(actual.any())

    assert saturated >= 10
    assert nonzero >= 10


# two-pass warp against the direct affine map

MATRICES = [
    (1.0, 0.0, 0.0, 1.0, 2.3, -1.7),
    (0.95, -0.087, 0.087, 0.95, 1.5, 3.25),
    (0.9962, -0.1736, 0.1736, 0.9962, 6.0, -4.0),
    (1.1, 0.3, -0.2, 0.8, -3.4, 5.6),
    (0.7, -0.25, 0.35, -1.2, 20.0, 60.0),
    (-1.0, 0.1, 0.05, 0.5, 60.0, 10.0),
    (1.6, 0.5, -0.4, 1.3, -8.0, 2.0),
]


def footprint_inside(regs, row_start, col_start, taps):
    u = np.arange(64)[:, None]
    v = np.arange(64)[None, :]
    offset = taps // 2 - 1
    column_positions = col_start + 4 * model.register(regs, "COL_SHEAR") * u + 4 * model.register(regs, "COL_STEP") * v
    first_row = (column_positions >> 16) - offset
    inside = (first_row >= 0) & (first_row + taps - 1 <= 63)
    for k in range(taps):
        y = np.clip(first_row + k, 0, 63)
        row_positions = row_start + 4 * model.register(regs, "ROW_SHEAR") * y + 4 * model.register(regs, "ROW_STEP") * u
        first_column = (row_positions >> 16) - offset
        inside &= (first_column >= 0) & (first_column + taps - 1 <= 63)
    return inside


def affine_error(output, inside, a, b, c, d, tx, ty):
    u = np.arange(64)[:, None]
    v = np.arange(64)[None, :]
    expected = 16 * ramp(a * u + b * v + tx, c * u + d * v + ty)
    return np.abs(output - expected)[inside] / 16


def warp_regs(a, b, c, d, tx, ty):
    # split the shift between offset and gains so the header path is exercised too
    return model.registers(a, b, c, d, tx - 0.5, ty + 0.25, kxx=1 / 256, kyy=-1 / 512)


@pytest.mark.parametrize("taps", [4, 6, 8])
@pytest.mark.parametrize("matrix", MATRICES)
def test_two_pass_matches_affine_map(matrix, taps):
    a, b, c, d, tx, ty = matrix
    regs = warp_regs(*matrix)
    table = model.windowed_sinc_table(taps)
    row_start, col_start = model.frame_terms(regs, 128, 128)
    output = model.process_frame(ramp_image(), regs, 128, 128, table, table).reshape(64, 64)

    inside = footprint_inside(regs, row_start, col_start, taps)
    assert inside.sum() >= 150
    # the phase keeps 1/64 pixel in each pass, worth up to about 1.2 on this ramp
    error = affine_error(output, inside, a, b, c, d, tx, ty)
    assert error.max() < 1.5, error.max()


def test_matrix_rows_used_directly_fail():
    a, b, c, d, tx, ty = MATRICES[2]
    table = model.windowed_sinc_table(TAPS)
    direct = {"ROW_STEP": model.to_s114(a), "ROW_SHEAR": model.to_s114(b),
              "COL_SHEAR": model.to_s114(c), "COL_STEP": model.to_s114(d)}
    row_start = round(tx * 65536)
    col_start = round(ty * 65536)
    intermediate = model.row_pass(ramp_image(), direct, row_start, table)
    output = model.col_pass(intermediate, direct, col_start, table).T

    inside = footprint_inside(direct, row_start, col_start, TAPS)
    assert inside.sum() >= 150
    error = affine_error(output, inside, a, b, c, d, tx, ty)
    assert error.max() > 10.0, error.max()


# host helpers

def test_program_matrix():
    assert model.program_matrix(1.0, 0.5, 0.5, 1.0) == (12288, 8192, 8192, 16384)
    assert model.program_matrix(-1.0, 0.5, 1.0, -1.0) == (-8192, -8192, 16384, -16384)
    with pytest.raises(ValueError):
        model.program_matrix(1.0, 0.0, 0.0, 0.0)
    with pytest.raises(ValueError):
        model.program_matrix(1.0, 1.5, 1.0, 0.5)
    with pytest.raises(ValueError):
        model.program_shift(0.0, 0.0, kxx=0.5)


@pytest.mark.parametrize("taps", [4, 5, 6, 7, 8])
def test_windowed_sinc_table(taps):
    for window in ("hann", "blackman", "lanczos"):
        table = model.windowed_sinc_table(taps, window=window)
        assert len(table) == 64
        for phase, codes in enumerate(table):
            assert len(codes) == taps
            assert sum(codes) == model.ONE
            assert all(-(1 << 15) <= code < (1 << 15) for code in codes)
        assert table[0][taps // 2 - 1] == model.ONE


# vector model against a plain transcription of the filter equations

def scalar_frame(image, regs, scan_x, scan_y, coef_row, coef_col):
    taps = len(coef_row[0])
    offset = taps // 2 - 1
    row_start, col_start = model.frame_terms(regs, scan_x, scan_y)
    value = lambda name: model.register(regs, name)

    def filter_at(position, sample, coef, shift):
        index = position >> 16
        phase = (position >> 10) & 63
        acc = 0
        for k in range(taps):
            if 0 <= index - offset + k <= 63:
                acc += coef[phase][k] * sample(index - offset + k)
        if acc <= 0:
            return 0
        return min(65535, (acc + (1 << (shift - 1))) >> shift)

    intermediate = [[filter_at(row_start + 4 * value("ROW_SHEAR") * y + 4 * value("ROW_STEP") * u,
                               lambda x: int(image[y][x]) & 0xFFF, coef_row, 10)
                     for u in range(64)] for y in range(64)]
    output = []
    for u in range(64):
        for v in range(64):
            position = col_start + 4 * value("COL_SHEAR") * u + 4 * value("COL_STEP") * v
            output.append(filter_at(position, lambda y: intermediate[y][u], coef_col, 14))
    return output


def test_matches_scalar_transcription():
    generator = random.Random(11)
    image = np.random.default_rng(11).integers(0, 1 << 16, (64, 64))
    for _ in range(3):
        regs = {"ROW_STEP": generator.randrange(-31000, 31000), "ROW_SHEAR": generator.randrange(-16384, 16384),
                "COL_SHEAR": generator.randrange(-16384, 16384), "COL_STEP": generator.randrange(-31000, 31000),
                "SHIFT_X0": generator.randrange(0, 64 << 16), "SHIFT_Y0": generator.randrange(0, 64 << 16),
                "GAIN_XX": generator.randrange(-64, 64), "GAIN_XY": generator.randrange(-64, 64),
                "GAIN_YX": generator.randrange(-64, 64), "GAIN_YY": generator.randrange(-64, 64)}
        coef_row = [[generator.randrange(-8000, 16000) for _ in range(TAPS)] for _ in range(64)]
        coef_col = [[generator.randrange(-8000, 16000) for _ in range(TAPS)] for _ in range(64)]
        scan_x = generator.randrange(1 << 16)
        scan_y = generator.randrange(1 << 16)
        expected = scalar_frame(image, regs, scan_x, scan_y, coef_row, coef_col)
        actual = model.process_frame(image, regs, scan_x, scan_y, coef_row, coef_col)
        assert list(actual) == expected
        assert sum(1 for pixel in expected if 0 < pixel < 65535) > 200
