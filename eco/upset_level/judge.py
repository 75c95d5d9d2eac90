#!/usr/bin/env python3
"""Judges a log of the upset testbench against what the run is expected to show."""

import argparse
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL) (\S+): (.*)$")
SUMMARY = re.compile(r"^upset: (\d+) passed, (\d+) failed$")
SOURCE = re.compile(r"(\S+\.sv):(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--scenarios", required=True, help="NAME,NAME as the run was given them")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--expect", choices=("pass", "fail", "caught"), required=True)
    parser.add_argument("--reason", default="", help="text that every failed upset must show")
    parser.add_argument("--label", default="upset")
    arguments = parser.parse_args()
    label = arguments.label

    scenarios = [name for name in arguments.scenarios.split(",") if name]
    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {label}: no log ({error})")
        return 1

    verdicts = {}
    for line in lines:
        match = VERDICT.match(line)
        if match:
            verdicts[match.group(2)] = (match.group(1), match.group(3))
    missing = [name for name in scenarios if name not in verdicts]
    ended = bool(lines) and SUMMARY.match(lines[-1])
    if not scenarios or missing or not ended:
        print(f"FAIL {label}: the run did not finish (exit {arguments.status}, no verdict for "
              f"{', '.join(missing) or 'the summary'}), see {arguments.log}")
        return 1

    # simulator errors, counted by source line
    sources = {}
    for line in lines:
        if line.startswith("ERROR"):
            match = SOURCE.search(line)
            key = f"{match.group(1)}:{match.group(2)}" if match else line.strip()
            sources[key] = sources.get(key, 0) + 1

    # An expected failure is shown with the testbench's own messages.
    for name in scenarios:
        print(f"  {verdicts[name][0]} {name}: {verdicts[name][1]}")
        if arguments.expect == "fail":
            for line in lines:
                if line.startswith(f"  {name}: "):
                    print(f"    {line.strip()[len(name) + 2:]}")
    for source, count in sorted(sources.items()):
        print(f"  simulator error at {source}, {count} times")

    controls = [name for name in scenarios if name.endswith("_none")]
    upsets = [name for name in scenarios if name not in controls]
    failed = [name for name in upsets if verdicts[name][0] == "FAIL"]
    passed = [name for name in scenarios if verdicts[name][0] == "PASS"]
    uncaptured = [name for name in upsets if "level 3 captured" not in verdicts[name][1]]

    if arguments.expect == "pass":
        if len(passed) == len(scenarios) and arguments.status == 0 and not sources:
            print(f"PASS {label}: {len(scenarios)} scenarios pass")
            return 0
        print(f"FAIL {label}: {len(scenarios) - len(passed)} of {len(scenarios)} scenarios fail, "
              f"simulator exit {arguments.status}")
        return 1

    if arguments.expect == "caught":
        if failed:
            print(f"PASS {label}: caught by {', '.join(failed)}")
            return 0
        print(f"FAIL {label}: survived every scenario")
        return 1

    # an expected failure: the controls pass, and every upset is taken and fails for the stated reason
    problems = []
    problems += [f"{name} fails" for name in controls if verdicts[name][0] != "PASS"]
    problems += [f"{name} passes" for name in upsets if verdicts[name][0] == "PASS"]
    problems += [f"{name} never took the upset" for name in uncaptured]
    if arguments.reason:
        problems += [f"{name} does not show '{arguments.reason}'" for name in failed
                     if arguments.reason not in verdicts[name][1]]
    if problems:
        print(f"FAIL {label}: not the expected failure ({'; '.join(problems)})")
        return 1
    print(f"PASS {label}: fails as expected in {len(failed)} of {len(upsets)} upsets, "
          f"{len(controls)} control passes, simulator exit {arguments.status}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
