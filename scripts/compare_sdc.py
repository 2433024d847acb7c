#!/usr/bin/env python3
"""A speed grade's SDC must equal its base's line for line, but for the title comment,
the pclk period and the one-period bounds (set_max_delay -ignore_clock_latency), which
must be the grade's period wherever the base has its own.

    compare_sdc.py BASE.sdc GRADE.sdc [--periods BASE_PS GRADE_PS | --periods-from BASE_FUNC GRADE_FUNC]
        [--replace OLD NEW ...]

Without either option, each file's own pclk period is used. Shift mode runs pclk at
another period, so its bounds take the periods of the functional SDCs. A derivative
with other SRAM macros names them with --replace, which must match in the base.
"""

import argparse
import difflib
import re
import sys

PERIOD_LINES = [
    re.compile(r"^(create_clock\s+-name\s+pclk\s+-period\s+)(\S+)(\s.*)$"),
    re.compile(r"^(set_max_delay\s+-ignore_clock_latency\s.*\s)(\S+)()$"),
]


def read(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip() for line in handle]
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    body = [(number + 1, line) for number, line in enumerate(lines) if number >= start]
    if not body:
        sys.exit(f"{path}: nothing after the title")
    return body


def pclk_period(path):
    for _, line in read(path):
        match = PERIOD_LINES[0].match(line)
        if match:
            return match.group(2)
    sys.exit(f"{path}: no create_clock -name pclk -period")


def number(text, path):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"{path}: period {text} is not a number")


def expected(line, base_period, grade_period):
    # Only a value equal to the base's period moves, so a bound set to anything
    # else must stay as the base has it.
    for pattern in PERIOD_LINES:
        match = pattern.match(line)
        if match:
            try:
                value = float(match.group(2))
            except ValueError:
                return line, False
            if value == base_period:
                return match.group(1) + grade_period + match.group(3), True
    return line, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("grade")
    periods = parser.add_mutually_exclusive_group()
    periods.add_argument("--periods", nargs=2, metavar=("BASE_PS", "GRADE_PS"))
    periods.add_argument("--periods-from", nargs=2, metavar=("BASE_FUNC", "GRADE_FUNC"))
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="text of the base that the other file has in its place")
    args = parser.parse_args()

    if args.periods:
        base_text, grade_text = args.periods
    elif args.periods_from:
        base_text, grade_text = (pclk_period(path) for path in args.periods_from)
    else:
        base_text, grade_text = pclk_period(args.base), pclk_period(args.grade)
    base_period = number(base_text, args.base)
    number(grade_text, args.grade)

    base = read(args.base)
    grade = read(args.grade)
    moved = 0
    wanted = []
    replaced = {old: 0 for old, _ in args.replace}
    for _, line in base:
        text, changed = expected(line, base_period, grade_text)
        for old, new in args.replace:
            replaced[old] += text.count(old)
            text = text.replace(old, new)
        wanted.append(text)
        moved += changed
    for old, count in replaced.items():
        if count == 0:
            sys.exit(f"{args.base}: \"{old}\" of --replace matches nothing")
    if moved == 0:
        sys.exit(f"{args.base}: no pclk period or one-period bound at {base_text} ps, so the periods are wrong")

    misses = []
    matcher = difflib.SequenceMatcher(None, wanted, [line for _, line in grade], autojunk=False)
    for tag, base_start, base_end, grade_start, grade_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        pairs = min(base_end - base_start, grade_end - grade_start) if tag == "replace" else 0
        for offset in range(pairs):
            base_number, base_line = base[base_start + offset]
            grade_number, grade_line = grade[grade_start + offset]
            want = wanted[base_start + offset]
            note = f', expected "{want}"' if want != base_line else ""
            misses.append(f'{args.grade}:{grade_number} "{grade_line}" differs from '
                          f'{args.base}:{base_number} "{base_line}"{note}')
        for index in range(base_start + pairs, base_end):
            base_number, base_line = base[index]
            misses.append(f'{args.base}:{base_number} "{base_line}" is missing from {args.grade}')
        for index in range(grade_start + pairs, grade_end):
            grade_number, grade_line = grade[index]
            misses.append(f'{args.grade}:{grade_number} "{grade_line}" is not in {args.base}')

    for miss in misses:
        print(f"MISS {miss}")
    verdict = "equal otherwise" if not misses else f"{len(misses)} difference{'s' if len(misses) != 1 else ''}"
    print(f"{args.grade} against {args.base}: {len(grade)} lines after the title, "
          f"{moved} value{'s' if moved != 1 else ''} moved from {base_text} to {grade_text} ps, {verdict}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
