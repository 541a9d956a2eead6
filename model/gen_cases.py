import argparse
import math
import os
import random
import sys

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

import gangway_model as model

ROOT = os.path.dirname(MODEL_DIR)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
TOP_RTL = os.path.join(ROOT, "rtl", "gangway_dcr.sv")


def integers(generator, low, high, count):
    # built on random() alone, whose sequence Python keeps fixed across versions
    return [low + int(generator.random() * (high - low)) for _ in range(count)]


def pixel_words(generator, image, junk):
    words = np.asarray(image, dtype=np.int64) & 0xFFF
    if junk:
        words |= np.array(integers(generator, 0, 16, 4096)).reshape(64, 64) << 12
    return words


def diffraction_image(generator, center_x, center_y, radius, level, background):
    y, x = np.mgrid[0:64, 0:64]
    distance = (16 * x - round(16 * center_x)) ** 2 + (16 * y - round(16 * center_y)) ** 2
    disc = np.where(distance <= round(16 * radius) ** 2, level, 0)
    rim = np.where((distance > round(16 * radius) ** 2) & (distance <= round(16 * radius + 16) ** 2), level // 2, 0)
    noise = np.array(integers(generator, 0, 64, 4096)).reshape(64, 64)
    return np.clip(background + disc + rim + noise, 0, 4095)


def random_image(generator, high=4096):
    return np.array(integers(generator, 0, high, 4096)).reshape(64, 64)


def random_table(generator, taps, low, high):
    return [integers(generator, low, high, taps) for _ in range(model.PHASES)]


def disturbed_table(generator, taps, spread):
    table = model.windowed_sinc_table(taps)
    return [[max(-32768, min(32767, code + noise)) for code, noise in zip(row, integers(generator, -spread, spread, taps))]
            for row in table]


def descan_registers(scale, angle, drift, offset):
    # matrix about the frame center, shift chosen so the disc lands at (31.5, 31.5)
    a = scale * math.cos(angle)
    b = -scale * math.sin(angle)
    c = scale * math.sin(angle)
    d = scale * math.cos(angle)
    tx0 = 31.5 + offset[0] - 31.5 * (a + b)
    ty0 = 31.5 + offset[1] - 31.5 * (c + d)
    return model.registers(a, b, c, d, tx0, ty0, *drift)


def descan_frames(generator, headers, drift, offset, junk):
    kxx, kxy, kyx, kyy = drift
    frames = []
    for scan_x, scan_y in headers:
        center_x = 31.5 + offset[0] + kxx * scan_x + kxy * scan_y
        center_y = 31.5 + offset[1] + kyx * scan_x + kyy * scan_y
        image = diffraction_image(generator, center_x, center_y, 12.0, 2400, 150)
        frames.append((scan_x, scan_y, pixel_words(generator, image, junk)))
    return frames


# cases

def case_identity(taps):
    generator = random.Random(101)
    regs = model.registers(1.0, 0.0, 0.0, 1.0)
    table = model.windowed_sinc_table(taps)
    images = [diffraction_image(generator, 30.25, 33.75, 14.0, 3000, 100),
              random_image(generator),
              np.add.outer(np.arange(64) * 30, np.arange(64) * 34) + 5]
    headers = [(0, 0), (1, -1), (-32768, 32767)]
    frames = [(x, y, pixel_words(generator, image, False)) for (x, y), image in zip(headers, images)]
    return regs, table, table, frames


def case_workload(taps):
    generator = random.Random(202)
    drift = (3 / 96, 0.4 / 96, -0.6 / 64, 2.5 / 64)
    offset = (1.25, -0.75)
    regs = descan_registers(1.03, math.radians(2.0), drift, offset)
    headers = [(x, y) for y in (-64, 64) for x in (-96, 0, 96)]
    frames = descan_frames(generator, headers, drift, offset, False)
    return regs, model.windowed_sinc_table(taps), model.windowed_sinc_table(taps, window="blackman"), frames


def random_registers(generator, gain_range):
    p = generator.uniform(-1.9, 1.9)
    q = generator.uniform(-1.0, 1.0)
    c = generator.uniform(-1.0, 1.0)
    d = generator.choice([-1, 1]) * generator.uniform(0.25, 1.9)
    regs = {"ROW_STEP": model.to_s114(p), "ROW_SHEAR": model.to_s114(q),
            "COL_SHEAR": model.to_s114(c), "COL_STEP": model.to_s114(d)}

    # aim the output center at a random point of the frame so most frames sample inside it
    target_x = generator.uniform(8, 56)
    target_y = generator.uniform(8, 56)
    ty = target_y - 31.5 * (c + d)
    tx = target_x - 31.5 * p - q * target_y + q * ty
    regs["SHIFT_X0"] = round(tx * 65536)
    regs["SHIFT_Y0"] = round(ty * 65536)
    for name in ("GAIN_XX", "GAIN_XY", "GAIN_YX", "GAIN_YY"):
        regs[name] = integers(generator, -gain_range, gain_range, 1)[0]
    return regs


def random_frames(generator, count, high=4096):
    return [(integers(generator, 0, 65536, 1)[0], integers(generator, 0, 65536, 1)[0],
             pixel_words(generator, random_image(generator, high), True)) for _ in range(count)]


def case_random1(taps):
    generator = random.Random(301)
    regs = random_registers(generator, 24)
    coef_row = random_table(generator, taps, -32768, 32768)
    coef_col = random_table(generator, taps, -32768, 32768)
    return regs, coef_row, coef_col, random_frames(generator, 3)


def case_random2(taps):
    generator = random.Random(302)
    regs = random_registers(generator, 16)
    coef_row = disturbed_table(generator, taps, 4096)
    coef_col = disturbed_table(generator, taps, 4096)
    return regs, coef_row, coef_col, random_frames(generator, 3)


def case_random3(taps):
    generator = random.Random(303)
    regs = random_registers(generator, 40)
    coef_row = random_table(generator, taps, -4000, 10000)
    coef_col = random_table(generator, taps, -6000, 12000)
    return regs, coef_row, coef_col, random_frames(generator, 3, 1024)


def case_mirror(taps):
    generator = random.Random(401)
    regs = model.registers(-1.0, 0.0, 0.0, -1.0, 63.0, 63.0, kxx=1 / 64, kyy=-1 / 128)
    table = model.windowed_sinc_table(taps, window="lanczos")
    headers = [(0, 0), (40, -24), (-100, 70)]
    frames = descan_frames(generator, headers, (0.0, 0.0, 0.0, 0.0), (4.0, -3.0), True)
    return regs, table, table, frames


def case_extremes(taps):
    generator = random.Random(501)
    regs = {
        "ROW_STEP": model.to_s114(-1.9),
        "ROW_SHEAR": 0,
        "COL_SHEAR": 0x7FFF,
        "COL_STEP": 0x7FFF,
        "SHIFT_X0": 0x7FFFFFFF,
        "SHIFT_Y0": -0x80000000,
        "GAIN_XX": -0x8000,
        "GAIN_XY": -0x8000,
        "GAIN_YX": 0x7FFF,
        "GAIN_YY": 0x7FFF,
    }
    coef_row = model.windowed_sinc_table(taps)
    coef_col = model.windowed_sinc_table(taps, window="blackman")
    for phase in range(0, model.PHASES, 9):
        coef_col[phase] = [32767 if k % 2 else -32768 for k in range(taps)]

    # tx near 63 px, then both terms saturated (a 32-bit wrap would land inside the frame),
    # then every row window above the frame with tx near 200 px
    headers = [(32767, 32643), (-32768, -32768), (32767, 32369)]
    frames = [(x, y, pixel_words(generator, random_image(generator), True)) for x, y in headers]
    return regs, coef_row, coef_col, frames


def case_far(taps):
    # one pass at a time lands far outside the frame, at each power of two from 64 to 8192 pixels,
    # where only one bit of the sample index above bit 5 is set
    generator = random.Random(701)
    gain = 0x2004
    base = 4096.5
    regs = {"ROW_STEP": model.to_s114(1.03), "ROW_SHEAR": 0, "COL_SHEAR": 0, "COL_STEP": model.to_s114(0.97),
            "SHIFT_X0": round(base * 65536), "SHIFT_Y0": round(base * 65536),
            "GAIN_XX": gain, "GAIN_XY": 0, "GAIN_YX": 0, "GAIN_YY": gain}

    def scan(pixels):
        return round((pixels - base) * 65536 / gain)

    near = scan(0.4)
    headers = [(scan(2 ** k + 0.3), near) for k in range(6, 14)] + [(near, scan(2 ** k + 0.3)) for k in range(6, 14)]
    coef_row = random_table(generator, taps, -4000, 12000)
    coef_col = random_table(generator, taps, -4000, 12000)
    frames = [(x, y, pixel_words(generator, random_image(generator), True)) for x, y in headers]
    return regs, coef_row, coef_col, frames


def case_pair0(taps):
    generator = random.Random(601)
    drift = (-2 / 128, 0.5 / 128, 1 / 128, 1.5 / 128)
    offset = (-2.0, 1.5)
    regs = descan_registers(0.98, math.radians(-1.5), drift, offset)
    frames = descan_frames(generator, [(-128, -128), (127, -128)], drift, offset, False)
    return regs, model.windowed_sinc_table(taps), model.windowed_sinc_table(taps), frames


def case_pair1(taps):
    generator = random.Random(602)
    regs = model.registers(1.2, 0.15, -0.1, 0.9, -4.0, 6.0, kxx=1 / 512, kyx=-1 / 1024, kyy=1 / 256)
    frames = [(1000, -2000, pixel_words(generator, random_image(generator), True)),
              (-3000, 500, pixel_words(generator, diffraction_image(generator, 25.0, 40.0, 9.5, 3500, 50), True))]
    return regs, model.windowed_sinc_table(taps, window="lanczos"), model.windowed_sinc_table(taps, window="blackman"), frames


def pair_random(seed, taps):
    generator = random.Random(seed)
    regs = random_registers(generator, 300)
    coef_row = random_table(generator, taps, -8000, 16000)
    coef_col = disturbed_table(generator, taps, 4096)
    headers = [tuple(integers(generator, -2048, 2048, 2)) for _ in range(3)]
    frames = [(x, y, pixel_words(generator, random_image(generator), True)) for x, y in headers]
    return regs, coef_row, coef_col, frames


def case_pair2(taps):
    return pair_random(603, taps)


def case_pair3(taps):
    # odd COL_STEP, and ty with bit 2 clear in two of the frames
    return pair_random(605, taps)


CASES = {
    "identity": case_identity,
    "workload": case_workload,
    "random1": case_random1,
    "random2": case_random2,
    "random3": case_random3,
    "mirror": case_mirror,
    "extremes": case_extremes,
    "far": case_far,
    "pair0": case_pair0,
    "pair1": case_pair1,
    "pair2": case_pair2,
    "pair3": case_pair3,
}


# files

def lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{value & mask:0{digits}x}\n" for value in values)


def case_files(build, taps, command):
    regs, coef_row, coef_col, frames = build(taps)
    writes = model.register_writes(regs)

    inputs = []
    outputs = []
    for scan_x, scan_y, words in frames:
        inputs += [scan_x, scan_y] + [int(word) for word in np.asarray(words).reshape(-1)]
        outputs += [int(pixel) for pixel in model.process_frame(words, regs, scan_x, scan_y, coef_row, coef_col)]

    coefficients = [code for table in (coef_row, coef_col) for row in table for code in row]
    return {
        "GENERATED": f"generated by {command}\n",
        "info.hex": lines([len(frames), taps, len(writes)], 8),
        "regs.hex": lines([(address << 32) | data for address, data in writes], 10),
        "coef.hex": lines(coefficients, 4),
        "frames.hex": lines(inputs, 4),
        "expect.hex": lines(outputs, 4),
    }


def main():
    parser = argparse.ArgumentParser(description="write the test cases under tests/cases")
    parser.add_argument("--taps", type=int, help="filter taps (default: TAPS of the RTL top)")
    parser.add_argument("--check", action="store_true", help="compare the committed cases, write nothing")
    args = parser.parse_args()

    taps = args.taps if args.taps is not None else model.rtl_taps(TOP_RTL)
    if not 4 <= taps <= 8:
        sys.exit(f"TAPS = {taps} is outside 4 to 8")
    command = "python3 model/gen_cases.py" + (f" --taps {args.taps}" if args.taps is not None else "")

    differences = []
    for name, build in CASES.items():
        folder = os.path.join(CASES_DIR, name)
        for file_name, text in case_files(build, taps, command).items():
            path = os.path.join(folder, file_name)
            if args.check:
                if not os.path.isfile(path) or open(path).read() != text:
                    differences.append(os.path.relpath(path, ROOT))
                continue
            os.makedirs(folder, exist_ok=True)
            with open(path, "w") as output:
                output.write(text)

    if args.check:
        # folders of other tests have no GENERATED mark
        found = os.listdir(CASES_DIR) if os.path.isdir(CASES_DIR) else []
        marked = [name for name in found if os.path.isfile(os.path.join(CASES_DIR, name, "GENERATED"))]
        stray = sorted(set(marked) - set(CASES))
        differences += [os.path.join("tests", "cases", name) for name in stray]
        if differences:
            print("test cases differ from the generator:", " ".join(differences))
            sys.exit(1)


if __name__ == "__main__":
    main()
