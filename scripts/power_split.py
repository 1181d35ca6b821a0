#!/usr/bin/env python3
"""Power split of a sign-off run by kind."""

import argparse
import csv
import json
import sys
from pathlib import Path


def fail(message):
    print(f"power_split: {message}")
    print("power_split: FAIL")
    sys.exit(1)


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs (assumed power of their views)"
    if name.startswith("hold"):
        return "Hold buffers"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "Registers"
    if cell.startswith("ICG") or name.startswith(("clkbuf", "clkload", "clknet", "sram_clock", "hclk_delay")):
        return "Clock tree and clock gates"
    if cell.startswith(("FILLER", "TAP", "DECAP")):
        return "Taps and fillers"
    if cell.startswith("ulc_lane"):
        return "Lanes (their timing views)"
    return "Logic and other buffers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder, holding report.json and power/instances.tsv")
    args = parser.parse_args()
    run = Path(args.run)
    report_path = run / "report.json"
    table_path = run / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"missing input: {path}")

    figures = json.loads(report_path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} has no power figure")
    total = figures["power_mw"]

    # Add up the instances by kind
    sums = {}
    rows = 0
    with table_path.open() as table:
        reader = csv.DictReader(table, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{table_path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except ValueError:
                fail(f"unparsed line {reader.line_num} of {table_path}")
            kind = kind_of(row["instance"], row["cell"])
            entry = sums.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(watts):
                entry[index + 1] += value
            rows += 1
    if not rows:
        fail(f"{table_path} holds no instance")

    # The lanes are hard macros at the top, and their power comes with the macros' in the run's figures
    lanes = sums.pop("Lanes (their timing views)", None)
    if lanes:
        if "macro_power_mw" not in figures:
            fail(f"{report_path} has no macro power figure for the lanes")
        sram_watts = sums.get("SRAMs (assumed power of their views)", [0, 0.0, 0.0, 0.0, 0.0])[4]
        lanes[4] = figures["macro_power_mw"] / 1e3 - sram_watts
        sums["Lanes (macro power less the SRAMs)"] = lanes

    # Report, and check that the parts add up to the run's total
    print(f"power_split: {run.name}, {figures.get('workload_ns', 0):.0f} ns of workload, total {total:.2f} mW")
    print(f"power_split: {'Kind':40s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    part_sum = 0.0
    for kind in sorted(sums, key=lambda key: -sums[key][4]):
        count, internal, switching, leakage, watts = sums[kind]
        part_sum += watts * 1e3
        parts = [f"{value * 1e3:9.3f}" for value in (internal, switching, leakage)]
        if kind.startswith("Lanes"):
            parts = [f"{'':9s}"] * 3
        print(f"power_split: {kind:40s} {count:8d} {' '.join(parts)} {watts * 1e3:9.3f}")
    print(f"power_split: {'Sum':40s} {rows:8d} {'':9s} {'':9s} {'':9s} {part_sum:9.3f}")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "leakage_power_mw"):
        if key in figures:
            print(f"power_split: sign-off's {key} {figures[key]:.3f}")
    if abs(part_sum - total) > 0.01 * total:
        fail(f"the instances add up to {part_sum:.2f} mW, not the run's {total:.2f} mW")


if __name__ == "__main__":
    main()
