import argparse
import os
import random
import sys

import numpy as np

TAPS_VALUES = (4, 6, 8)

# row-pass frames: coefficient table, ROW_STEP, ROW_SHEAR, row start in
# pixels, buffer, input schedule, drop point (row, x, with the pixel), idle
# cycles before the frame
SCHEDULES = {"full": 0, "gaps": 1, "late": 2}

ROW_TABLES = ("hann", "blackman", "lanczos")

ROW_FRAMES = [
    (0, 0x4000, 0x0400, 0.3, 0, "full", None, 20),
    (0, 0x4000, 0x0400, -2.7, 1, "gaps", None, 3),
    (1, -0x4000, -0x0733, 63.6, 0, "late", None, 40),
    (1, -0x4000, -0x0733, 60.2, 1, "full", (9, 37, False), 1),
    (1, -0x4000, -0x0733, 64.9, 1, "late", None, 3),
    (2, 0x7000, 0x0C00, -5.4, 0, "full", None, 40),
    (2, 0x7000, 0x0C00, 3.1, 1, "gaps", (5, 63, True), 200),
    (2, 0x7000, 0x0C00, -1.55, 0, "late", None, 3),
    (2, 0x7000, 0x0C00, 0.45, 1, "full", None, 1),
]


def load_model(folder):
    sys.path.insert(0, os.path.abspath(folder))
    import gangway_model
    return gangway_model


def distinct_table(model, taps, window, seed):
    # the model's table with a small disturbance, so that no two words of the
    # table are equal and a word read from the wrong phase or tap shows
    generator = random.Random(seed)
    table = model.windowed_sinc_table(taps, window=window)
    seen = set()
    result = []
    for row in table:
        codes = []
        for code in row:
            code += int(generator.random() * 401) - 200
            while code in seen:
                code += 1
            seen.add(code)
            codes.append(max(-32768, min(32767, code)))
        result.append(codes)
    return result


def row_image(frame):
    # every pixel of a frame differs, and so do neighbours within a group of four
    y, x = np.mgrid[0:64, 0:64]
    return ((64 * y + x) * 1367 + 311 * frame + 97) % 4096


def write_words(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{int(word) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def coefficient_words(table):
    return [code for row in table for code in row]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="folder of gangway_model.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    model = load_model(args.model)
    os.makedirs(args.out, exist_ok=True)

    for taps in TAPS_VALUES:
        # coefficient memory
        table = distinct_table(model, taps, "hann", 1000 + taps)
        write_words(os.path.join(args.out, f"coef_taps{taps}.hex"), coefficient_words(table), 4)

        # row pass: tables, frame setup, pixels and the model's row pass
        tables = [distinct_table(model, taps, window, 2000 + 10 * taps + index)
                  for index, window in enumerate(ROW_TABLES)]
        write_words(os.path.join(args.out, f"row_taps{taps}_coef.hex"),
                    [word for table in tables for word in coefficient_words(table)], 4)

        setup = [len(ROW_FRAMES)]
        frames = []
        for index, (group, step, shear, start, buffer, schedule, drop, gap) in enumerate(ROW_FRAMES):
            row_start = round(start * 65536)
            drop_row, drop_x, drop_with_pixel = drop if drop else (63, 63, False)
            setup += [group, step, shear, row_start, buffer, SCHEDULES[schedule],
                      int(drop is not None), drop_row, drop_x, int(drop_with_pixel), gap]
            image = row_image(index)
            regs = {"ROW_STEP": step & 0xFFFF, "ROW_SHEAR": shear & 0xFFFF}
            expected = model.row_pass(image, regs, row_start, tables[group])
            frames += list(image.reshape(-1)) + list(np.asarray(expected).reshape(-1))
        write_words(os.path.join(args.out, f"row_taps{taps}_setup.hex"), setup, 8)
        write_words(os.path.join(args.out, f"row_taps{taps}_frames.hex"), frames, 4)


if __name__ == "__main__":
    main()
