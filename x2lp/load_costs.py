#!/usr/bin/env python3
"""Release 2.1's power of the register groups whose load shares the bench counts."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from power_groups import read_activity, read_instances  # noqa: E402

# Load share rows of the bench and the registers that each counts
GROUPS = {
    "block sums, running sum": ["u_detail.u_block_sums.run_q"],
    "block sums, done 0": ["u_detail.u_block_sums.done_0_q"],
    "block sums, done 1": ["u_detail.u_block_sums.done_1_q"],
    "block sums, done 2": ["u_detail.u_block_sums.done_2_q"],
    "block sums, read word": ["u_detail.u_block_sums.sum_read_q"],
    "block sums, read capture": ["u_detail.u_block_sums.sum_capture_q"],
    "block sums, SRAM port": ["u_detail.u_block_sums.ram_wdata_q", "u_detail.u_block_sums.ram_addr_q"],
    "mean ring, read capture": ["u_detail.u_mean_ring.captured_data_q"],
    "blur window, first word ahead": ["u_detail.u_blur_window.ahead_q"],
    "blur window, second word ahead": ["u_detail.u_blur_window.second_q"],
    "blur window, columns": ["u_detail.u_blur_window.before_q", "u_detail.u_blur_window.middle_q",
                             "u_detail.u_blur_window.after_q"],
    "blur window, blurred sums": ["u_detail.u_blur_window.left_s08_q", "u_detail.u_blur_window.right_s08_q",
                                  "u_detail.u_blur_window.select_s08_q"],
    "upsampler, blurred intensity": ["u_detail.u_upsample.blurred_s09_q"],
    "statistics, minimum": ["u_stats.min_q"],
    "statistics, maximum": ["u_stats.max_q"],
    "statistics, sum": ["u_stats.sum_q"],
}
SHARE_LINE = re.compile(r"load share (.+?)\s+flops\s+(\d+)\s+loads\s+(\d+)\s+cycles\s+(\d+)\s+share\s+[\d.]+%$")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
OUTPUTS = ("QN", "Q")


def fail(message):
    sys.exit(f"load costs: {message}")


def read_shares(path):
    if not path.is_file():
        fail(f"no load share log {path}")
    shares = {}
    for line in path.read_text().splitlines():
        if not line.startswith("load share "):
            continue
        match = SHARE_LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line {line}")
        name, flops, loads, cycles = match.group(1), *(int(match.group(index)) for index in (2, 3, 4))
        if flops:
            shares[name] = (flops, loads, cycles)
    if not shares:
        fail(f"{path} holds no load shares of register groups")
    return shares


def group_cells(rows, prefixes):
    patterns = [re.compile(re.escape(prefix) + r"(\[\d+\])?(\$|$)") for prefix in prefixes]
    return [row for row in rows if SEQUENTIAL.match(row[1]) and any(pattern.match(row[0]) for pattern in patterns)]


def pin_rate(activity, instance, pins):
    for pin in pins:
        if f"{instance}.{pin}" in activity:
            return activity[f"{instance}.{pin}"][0]
    fail(f"no activity of {instance} on any of {pins}")


def run(folder):
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    if "pclk" not in activity:
        fail(f"{folder}: no activity of pclk")
    return rows, activity, activity["pclk"][0] / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shares", type=Path, help="log of the bench's load share counters")
    parser.add_argument("signoff", type=Path, help="release 2.1's sign-off folder")
    parser.add_argument("--after", type=Path, help="a later power run of the same form")
    args = parser.parse_args()

    shares = read_shares(args.shares)
    unknown = sorted(set(shares) - set(GROUPS))
    missing = sorted(set(GROUPS) - set(shares))
    if unknown or missing:
        fail(f"groups without registers here: {unknown}; registers without a load share row: {missing}")
    rows, activity, cycles_per_s = run(args.signoff)
    after = run(args.after) if args.after else None

    header = f"{'group':32} {'share':>7} {'flops':>6} {'mW':>7} {'uW/flop':>8} {'out/cycle':>10}"
    if after:
        header += f" {'mW after':>9} {'clk/pclk':>9}"
    print(header)
    misses = []
    total_mw = 0.0
    after_mw = 0.0
    for name, (flops, loads, cycles) in shares.items():
        cells = group_cells(rows, GROUPS[name])
        if len(cells) != flops:
            misses.append(f"{name}: {len(cells)} flops in the power report, the bench counts {flops}")
            continue
        share = loads / cycles
        power_mw = sum(cell[5] for cell in cells)
        total_mw += power_mw
        # A flop can change only in a cycle that loads it, so its output toggles at most
        # once in each of them (two transitions of slack for the reset).
        toggles = max(pin_rate(activity, cell[0], OUTPUTS) for cell in cells) / cycles_per_s
        if toggles > share + 2 / cycles:
            misses.append(f"{name}: an output toggles in {100 * toggles:.2f}% of cycles, "
                          f"above its load share of {100 * share:.2f}%")
        line = (f"{name:32} {100 * share:6.2f}% {flops:6d} {power_mw:7.3f} {1e3 * power_mw / flops:8.2f} "
                f"{100 * toggles:9.2f}%")
        if after:
            later = group_cells(after[0], GROUPS[name])
            if len(later) != flops:
                misses.append(f"{name}: {len(later)} flops in {args.after}, the bench counts {flops}")
                continue
            clock = sum(pin_rate(after[1], cell[0], ("CLK",)) for cell in later) / len(later) / (2 * after[2])
            after_mw += sum(cell[5] for cell in later)
            line += f" {sum(cell[5] for cell in later):9.3f} {100 * clock:8.2f}%"
        print(line)
    print(f"{'all groups':47} {total_mw:7.3f}" + (f" {'':19} {after_mw:9.3f}" if after else ""), flush=True)
    for miss in misses:
        print(f"MISS {miss}", file=sys.stderr)
    if misses:
        fail(f"{len(misses)} misses")
    print(f"load costs: {len(shares)} groups, every flop count equal to the bench's and no output "
          f"faster than its load share", file=sys.stderr)


if __name__ == "__main__":
    main()
