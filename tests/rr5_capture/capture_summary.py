#!/usr/bin/env python3
# Capture test summary

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--expect", required=True)
parser.add_argument("--faults", type=int, required=True)
parser.add_argument("logs", nargs="+")
args = parser.parse_args()

fault_line = re.compile(r"^capture: fault (\d+) (\S+) stuck-at-([01]), (\d+) captured flops changed, (detected|undetected)$")
results = {}
problems = []

# read every run's log
for log in args.logs:
    try:
        lines = open(log).read().splitlines()
    except OSError:
        problems.append(f"{log} is missing")
        continue
    if "simulator exit status 0" not in lines:
        problems.append(f"{log}: the simulator did not exit with 0")
    if "CAPTURE DONE" not in lines:
        problems.append(f"{log}: the run did not finish")
    for line in lines:
        if line.startswith(("ERROR", "CAPTURE FAIL")):
            problems.append(f"{log}: {line}")
        match = fault_line.match(line)
        if match:
            number = int(match.group(1))
            if number in results:
                problems.append(f"fault {number} reported twice")
            results[number] = line

# list the faults in order
for number in sorted(results):
    print(results[number])
missing = [number for number in range(args.faults) if number not in results]
if missing:
    problems.append(f"{len(missing)} faults not reported, the first {missing[0]}")
for problem in problems:
    print(f"capture: {problem}")

# totals and verdict
detected = sum(line.endswith(" detected") for line in results.values())
undetected = len(results) - detected
print(f"capture: {args.faults} faults, {len(results)} reported, {detected} detected, {undetected} undetected")
print(f"FIGURE capture_detected {detected}")
print(f"FIGURE capture_undetected {undetected}")
if problems:
    print("CAPTURE FAIL: the runs did not all finish cleanly")
    sys.exit(1)
if args.expect == "detected" and undetected == 0:
    print("CAPTURE PASS: every fault detected, as expected")
elif args.expect == "undetected" and detected == 0:
    print("CAPTURE PASS: no fault detected, as expected")
elif args.expect not in ("detected", "undetected"):
    print(f"CAPTURE FAIL: CAPTURE_EXPECT must be detected or undetected, not '{args.expect}'")
    sys.exit(1)
else:
    print(f"CAPTURE FAIL: {detected} of {args.faults} faults detected, expected {args.expect}")
    sys.exit(1)
