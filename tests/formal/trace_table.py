#!/usr/bin/env python3
import argparse
import sys

SIGNALS = [
    "reset",
    "cfg_mode",
    "casc_in_valid",
    "casc_in_data",
    "old_slice.m2_pass",
    "old_slice.a3_pass",
    "old_slice.pass_valid",
    "new_slice.pass_valid",
    "old_casc_out_valid",
    "new_casc_out_valid",
    "old_casc_out_data",
    "new_casc_out_data",
    "old_fab_result_valid",
    "new_fab_result_valid",
]

STEP_TIME = 10


def read_vcd(path):
    names = {}
    scope = []
    changes = []
    time = 0
    in_header = True
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    full = ".".join(scope[1:] + [words[4]])
                    names.setdefault(words[3], []).append(full)
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            if words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "bB":
                changes.append((time, words[1], words[0][1:]))
            elif words[0][0] in "01xz":
                changes.append((time, words[0][1:], words[0][0]))
    return names, changes


def main():
    parser = argparse.ArgumentParser(description="print a counterexample of the slice miter by step")
    parser.add_argument("vcd")
    args = parser.parse_args()

    names, changes = read_vcd(args.vcd)
    code_of = {}
    for code, full_names in names.items():
        for full in full_names:
            code_of[full] = code
    missing = [signal for signal in SIGNALS if signal not in code_of]
    if missing:
        sys.exit("trace_table: not in the trace: " + ", ".join(missing))

    last_time = max(time for time, _, _ in changes)
    steps = last_time // STEP_TIME + 1
    values = {}
    rows = []
    position = 0
    for step in range(steps):
        while position < len(changes) and changes[position][0] <= step * STEP_TIME:
            _, code, value = changes[position]
            values[code] = value
            position += 1
        row = [str(step)]
        for signal in SIGNALS:
            bits = values.get(code_of[signal], "x")
            row.append(format(int(bits, 2), "x") if set(bits) <= {"0", "1"} else bits)
        rows.append(row)

    header = ["step"] + [signal.replace("_slice.", ".") for signal in SIGNALS]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))


if __name__ == "__main__":
    main()
