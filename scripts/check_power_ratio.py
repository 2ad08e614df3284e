#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.45
PARTITIONS = 4


def cell_power(folder):
    # Standard cells only: SRAMs and the partition blocks carry their own figures.
    table = Path(folder) / "power" / "instances.tsv"
    if not table.is_file():
        raise RuntimeError(f"{table} is missing")
    total = 0.0
    rows = 0
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise RuntimeError(f"{table}: unparsed row {row}")
            if "_ASAP7_75t_" in row["cell"]:
                total += watts
            rows += 1
    if rows == 0:
        raise RuntimeError(f"{table} has no instances")
    return total * 1e3


def main():
    parser = argparse.ArgumentParser()
    for level in ("top", "part"):
        for load in ("full", "idle", "partial"):
            parser.add_argument(f"--{level}-{load}", required=True,
                                help=f"sign-off output folder of the {level} at {load} load")
    args = parser.parse_args()

    try:
        power = {(level, load): cell_power(getattr(args, f"{level}_{load}"))
                 for level in ("top", "part") for load in ("full", "idle", "partial")}
    except RuntimeError as error:
        print(f"check_power_ratio: ERROR {error}")
        return 2

    # The partition figures are those of u_part0. In the partial-load window it is the one
    # enabled partition, and the other three are gated as in idle.
    full = power["top", "full"] + PARTITIONS * power["part", "full"]
    idle = power["top", "idle"] + PARTITIONS * power["part", "idle"]
    partial = power["top", "partial"] + power["part", "partial"] + (PARTITIONS - 1) * power["part", "idle"]
    if full <= 0.0:
        print("check_power_ratio: ERROR full-load power is zero")
        return 2

    for (level, load), value in sorted(power.items()):
        print(f"{level:4} {load:8} {value:9.3f} mW")
    failed = False
    for name, value, limit in (("idle", idle, IDLE_LIMIT), ("partial", partial, PARTIAL_LIMIT)):
        ratio = value / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:8} {value:9.3f} mW of {full:.3f} mW at full load: {100 * ratio:.1f}% "
              f"(at most {100 * limit:.0f}%) {verdict}")
    print("check_power_ratio: FAIL" if failed else "check_power_ratio: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
