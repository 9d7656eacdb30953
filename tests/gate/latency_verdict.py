#!/usr/bin/env python3
"""Judge the latency run's log: every lane measured, within both bounds, and BENCH PASS."""
import argparse
import re
import sys

LANE = re.compile(r"^lane (\d+): write-back latency (\d+) cycles over (\d+) lines, "
                  r"snoop latency (\d+) cycles over (\d+) snoops$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--write-back", type=int, required=True, help="bound in cycles")
    parser.add_argument("--snoop", type=int, required=True, help="bound in cycles")
    parser.add_argument("--lanes", type=int, default=4)
    options = parser.parse_args()

    try:
        lines = [line.rstrip() for line in open(options.log)]
    except OSError as error:
        sys.exit(f"latency: FAIL, {error}")

    errors = []
    lanes = {}
    for line in lines:
        match = LANE.match(line)
        if match:
            lane, write_back, lines_seen, snoop, snoops = map(int, match.groups())
            if lane in lanes:
                errors.append(f"lane {lane} reported twice")
            lanes[lane] = (write_back, lines_seen, snoop, snoops)

    print(f"{'lane':>4}  {'write-back':>10}  {'lines':>5}  {'snoop':>5}  {'snoops':>6}")
    for lane in range(options.lanes):
        if lane not in lanes:
            errors.append(f"lane {lane}: no latency line")
            continue
        write_back, lines_seen, snoop, snoops = lanes[lane]
        print(f"{lane:>4}  {write_back:>10}  {lines_seen:>5}  {snoop:>5}  {snoops:>6}")
        if lines_seen == 0:
            errors.append(f"lane {lane}: no write-back measured")
        if snoops == 0:
            errors.append(f"lane {lane}: no snoop measured")
        if write_back > options.write_back:
            errors.append(f"lane {lane}: write-back latency {write_back} cycles, over {options.write_back}")
        if snoop > options.snoop:
            errors.append(f"lane {lane}: snoop latency {snoop} cycles, over {options.snoop}")

    ending = [line for line in lines if line.strip()]
    if not ending or ending[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        errors.append("the bench did not end with BENCH PASS")

    for error in errors:
        print(f"latency: {error}")
    if errors:
        print(f"latency: FAIL (bounds {options.write_back} and {options.snoop} cycles)")
        return 1
    print(f"latency: PASS, every lane within {options.write_back} cycles to write-back and {options.snoop} to the snoop response")
    return 0


if __name__ == "__main__":
    sys.exit(main())
