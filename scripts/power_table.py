#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

LOADS = ("full", "partial", "idle")
FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw")


def read_run(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise RuntimeError(f"{report} is missing")
    power = json.loads(report.read_text())["checks"]["power"]
    if power["status"] != "pass":
        raise RuntimeError(f"{report}: power check is {power['status']}")
    figures = {}
    for name in FIGURES:
        try:
            figures[name] = float(power["figures"][name]["value"])
        except (KeyError, TypeError, ValueError):
            raise RuntimeError(f"{report}: no figure {name}")
    annotated = [item["text"] for item in power["items"] if item["name"] == "annotated"]
    if len(annotated) != 1:
        raise RuntimeError(f"{report}: no annotated item")
    figures["annotated"] = annotated[0].split(" (")[0]

    return figures


def main():
    parser = argparse.ArgumentParser()
    for level in ("top", "part"):
        for load in LOADS:
            parser.add_argument(f"--{level}-{load}", required=True,
                                help=f"sign-off output folder of the {level} at {load} load")
    args = parser.parse_args()
    try:
        runs = {(level, load): read_run(getattr(args, f"{level}_{load}"))
                for level in ("top", "part") for load in LOADS}
    except RuntimeError as error:
        print(f"power_table: ERROR {error}")
        return 2

    # One row per level and load. The cells are that level's own standard cells. The partition's
    # macros are its SRAMs, and the top's are its SRAMs and the four partitions, so the top's total
    # is the whole die's.
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ("level", "load", "clock network", "sequential", "combinational", "cells total",
              "macros", "total", "annotated")
    print("   * - " + "\n     - ".join(header))
    for level in ("part", "top"):
        for load in LOADS:
            run = runs[level, load]
            cells = run["clock_power_mw"] + run["sequential_power_mw"] + run["combinational_power_mw"]
            row = ("prp_part" if level == "part" else "prp_top", load,
                   f"{run['clock_power_mw']:.2f}", f"{run['sequential_power_mw']:.2f}",
                   f"{run['combinational_power_mw']:.2f}", f"{cells:.2f}", f"{run['macro_power_mw']:.2f}",
                   f"{run['power_mw']:.2f}", run["annotated"])
            print("   * - " + "\n     - ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
