import math
import re

import numpy as np

SIZE = 64
PHASES = 64
ONE = 1 << 14
TERM_LIMIT = 1 << 29

REGISTER_ADDRESSES = {
    "ROW_STEP": 0x10,
    "ROW_SHEAR": 0x11,
    "COL_SHEAR": 0x12,
    "COL_STEP": 0x13,
    "SHIFT_X0": 0x14,
    "SHIFT_Y0": 0x15,
    "GAIN_XX": 0x16,
    "GAIN_XY": 0x17,
    "GAIN_YX": 0x18,
    "GAIN_YY": 0x19,
}

REGISTER_WIDTHS = {name: 16 for name in REGISTER_ADDRESSES}
REGISTER_WIDTHS["SHIFT_X0"] = 32
REGISTER_WIDTHS["SHIFT_Y0"] = 32

RESET_VALUES = {name: 0 for name in REGISTER_ADDRESSES}
RESET_VALUES["ROW_STEP"] = ONE
RESET_VALUES["COL_STEP"] = ONE


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(-TERM_LIMIT, min(TERM_LIMIT - 1, value))


def register(regs, name):
    return signed(regs.get(name, RESET_VALUES[name]), REGISTER_WIDTHS[name])


def rtl_taps(path):
    with open(path) as source:
        match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", source.read())
    if match is None:
        raise ValueError(f"no TAPS parameter in {path}")
    return int(match.group(1))


# per-frame terms

def frame_terms(regs, scan_x, scan_y):
    scan_x = signed(scan_x, 16)
    scan_y = signed(scan_y, 16)
    tx = saturate(register(regs, "SHIFT_X0")
                  + register(regs, "GAIN_XX") * scan_x
                  + register(regs, "GAIN_XY") * scan_y)
    ty = saturate(register(regs, "SHIFT_Y0")
                  + register(regs, "GAIN_YX") * scan_x
                  + register(regs, "GAIN_YY") * scan_y)
    row_start = saturate(tx - ((register(regs, "ROW_SHEAR") * ty) >> 14))
    return row_start, ty


# filter

def round_clamp(acc, shift):
    acc = np.asarray(acc, dtype=np.int64)
    rounded = (acc + (1 << (shift - 1))) >> shift
    return np.where(acc <= 0, 0, np.minimum(rounded, 65535)).astype(np.int64)


def poly_filter(samples, positions, coef, shift):
    # samples and positions are indexed [line][index]
    coef = np.asarray(coef, dtype=np.int64)
    taps = coef.shape[1]
    offset = taps // 2 - 1
    positions = np.asarray(positions, dtype=np.int64)
    index = positions >> 16
    phase = (positions >> 10) & 63

    window = index[..., None] - offset + np.arange(taps)
    inside = (window >= 0) & (window < SIZE)
    line = np.arange(samples.shape[0])[:, None, None]
    values = np.where(inside, samples[line, np.clip(window, 0, SIZE - 1)], 0)
    acc = np.sum(coef[phase] * values, axis=-1)
    return round_clamp(acc, shift)


def row_pass(image, regs, row_start, coef_row):
    image = np.asarray(image, dtype=np.int64) & 0xFFF
    step = 4 * register(regs, "ROW_STEP")
    shear = 4 * register(regs, "ROW_SHEAR")
    y = np.arange(SIZE, dtype=np.int64)[:, None]
    u = np.arange(SIZE, dtype=np.int64)[None, :]
    positions = row_start + shear * y + step * u
    return poly_filter(image, positions, coef_row, 10)


def col_pass(intermediate, regs, col_start, coef_col):
    columns = np.asarray(intermediate, dtype=np.int64).T
    step = 4 * register(regs, "COL_STEP")
    shear = 4 * register(regs, "COL_SHEAR")
    u = np.arange(SIZE, dtype=np.int64)[:, None]
    v = np.arange(SIZE, dtype=np.int64)[None, :]
    positions = col_start + shear * u + step * v
    return poly_filter(columns, positions, coef_col, 14).T


def process_frame(image, regs, scan_x, scan_y, coef_row, coef_col):
    row_start, col_start = frame_terms(regs, scan_x, scan_y)
    intermediate = row_pass(image, regs, row_start, coef_row)
    output = col_pass(intermediate, regs, col_start, coef_col)
    return output.T.reshape(-1)


# host helpers

def to_s114(value, name="value"):
    code = round(value * ONE)
    if not -(1 << 15) <= code < (1 << 15):
        raise ValueError(f"{name} = {value} is outside S1.14")
    return code


def program_matrix(a, b, c, d):
    if d == 0:
        raise ValueError("d must not be 0")
    p = a - b * c / d
    q = b / d
    return (to_s114(p, "p"), to_s114(q, "q"), to_s114(c, "c"), to_s114(d, "d"))


def program_shift(tx0, ty0, kxx=0.0, kxy=0.0, kyx=0.0, kyy=0.0):
    codes = {}
    for name, value in (("SHIFT_X0", tx0), ("SHIFT_Y0", ty0)):
        code = round(value * 65536)
        if not -(1 << 31) <= code < (1 << 31):
            raise ValueError(f"{name} = {value} is outside 32 bits")
        codes[name] = code
    for name, value in (("GAIN_XX", kxx), ("GAIN_XY", kxy), ("GAIN_YX", kyx), ("GAIN_YY", kyy)):
        code = round(value * 65536)
        if not -(1 << 15) <= code < (1 << 15):
            raise ValueError(f"{name} = {value} is outside 16 bits")
        codes[name] = code
    return codes


def registers(a, b, c, d, tx0=0.0, ty0=0.0, kxx=0.0, kxy=0.0, kyx=0.0, kyy=0.0):
    p, q, c_code, d_code = program_matrix(a, b, c, d)
    regs = {"ROW_STEP": p, "ROW_SHEAR": q, "COL_SHEAR": c_code, "COL_STEP": d_code}
    regs.update(program_shift(tx0, ty0, kxx, kxy, kyx, kyy))
    return regs


def register_writes(regs):
    writes = []
    for name, address in REGISTER_ADDRESSES.items():
        data = register(regs, name) & ((1 << REGISTER_WIDTHS[name]) - 1)
        writes.append((address, data))
    return writes


def window_weight(distance, half_width, window):
    if abs(distance) >= half_width:
        return 0.0
    t = distance / half_width
    if window == "hann":
        return 0.5 + 0.5 * math.cos(math.pi * t)
    if window == "blackman":
        return 0.42 + 0.5 * math.cos(math.pi * t) + 0.08 * math.cos(2 * math.pi * t)
    if window == "lanczos":
        return 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
    raise ValueError(f"unknown window {window}")


def sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


def windowed_sinc_table(taps, phases=PHASES, window="hann"):
    offset = taps // 2 - 1
    half_width = taps / 2
    table = []
    for phase in range(phases):
        fraction = phase / phases
        weights = []
        for k in range(taps):
            distance = k - offset - fraction
            weights.append(sinc(distance) * window_weight(distance, half_width, window))
        total = sum(weights)
        codes = [round(weight / total * ONE) for weight in weights]

        # put the rounding residue on the largest tap so every phase sums to exactly 1.0
        largest = max(range(taps), key=lambda k: abs(codes[k]))
        codes[largest] += ONE - sum(codes)
        table.append(codes)
    return table
