import argparse
import importlib.util
import os

import numpy as np

# the coefficient tables and file format of revision 3's unit benches
REVISION3_DATA = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "lp", "bench", "gen_unit_data.py")
spec = importlib.util.spec_from_file_location("revision3_unit_data", REVISION3_DATA)
revision3 = importlib.util.module_from_spec(spec)
spec.loader.exec_module(revision3)

TAPS_VALUES = (4, 5, 6, 8)

# pass settings whose positions drive the filter reads: register prefix,
# step, shear, start in pixels and the first row or column
PASSES = [
    ("ROW", 0x4000, 0x0000, 0.0, 0),
    ("ROW", 0x4000, 0x0400, 0.3, 0),
    ("ROW", 0x7999, 0x0C00, -5.4, 3),
    ("ROW", 0x17AE, -0x0733, 63.6, 10),
    ("COL", -0x4000, 0x0111, 62.95, 0),
    ("COL", 0x2345, -0x1F00, -1.55, 40),
]
LINES = 4


def pass_phases(model, prefix, step, shear, start, first_line):
    # positions as the model's passes form them, phase from the top six fraction bits
    regs = {f"{prefix}_STEP": step & 0xFFFF, f"{prefix}_SHEAR": shear & 0xFFFF}
    step = 4 * model.register(regs, f"{prefix}_STEP")
    shear = 4 * model.register(regs, f"{prefix}_SHEAR")
    line = np.arange(first_line, first_line + LINES, dtype=np.int64)[:, None]
    index = np.arange(model.SIZE, dtype=np.int64)[None, :]
    positions = round(start * 65536) + shear * line + step * index
    return ((positions >> 10) & 63).reshape(-1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="folder of gangway_model.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    model = revision3.load_model(args.model)
    os.makedirs(args.out, exist_ok=True)

    phases = np.concatenate([pass_phases(model, *setting) for setting in PASSES])
    for taps in TAPS_VALUES:
        table = revision3.distinct_table(model, taps, "hann", 1000 + taps)
        revision3.write_words(os.path.join(args.out, f"coef_taps{taps}.hex"),
                              revision3.coefficient_words(table), 4)

        # each filter read: its phase, then the coefficients it must return
        reads = []
        for phase in phases:
            reads += [int(phase)] + list(table[phase])
        revision3.write_words(os.path.join(args.out, f"reads_taps{taps}.hex"), [len(phases)] + reads, 4)


if __name__ == "__main__":
    main()
