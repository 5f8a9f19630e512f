#!/usr/bin/env python3
"""Compare the logs of one bench run from two simulators."""
import argparse
import re
import sys

# Lines that hold no timing of their own, compared also where the bench drew its timing at random
OUTCOME_LINES = [
    (re.compile(r"^bench: test "), None),
    (re.compile(r"register accesses, .* lines, .* cycles$"), 2),
    (re.compile(r"requests raised in the first reg_clk cycle"), None),
]


def read_log(path):
    """Return the verdict, the timing and the bench's figure lines of one log."""
    try:
        with open(path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        return {"verdict": f"unreadable ({error.strerror})", "timing": None, "figures": [], "errors": []}

    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR:") or line.startswith("%Error")]
    if not verdicts:
        verdict = "no verdict"
    elif "BENCH FAIL" in verdicts:
        verdict = "FAIL"
    else:
        verdict = "PASS"
    if errors and verdict == "PASS":
        verdict = "FAIL"

    timing = None
    figures = []
    for line in lines:
        if line == "bench: fixed timing":
            timing = "fixed"
        elif line == "bench: random timing":
            timing = "random"
        elif line.startswith("bench: ") or line.startswith("FIGURE "):
            figures.append(split_figures(line))
    return {"verdict": verdict, "timing": timing, "figures": figures, "errors": errors}


def split_figures(line):
    """Split a line into its wording and the values in it."""
    words = []
    values = []
    for token in line.split():
        value = token.strip(",;:()")
        if any(character.isdigit() for character in value):
            words.append(token.replace(value, "#"))
            values.append(value)
        else:
            words.append(token)
    return " ".join(words), values


def outcome_figures(figures):
    """Keep the lines, and the leading values, that do not depend on the run's timing."""
    kept = []
    for wording, values in figures:
        for pattern, count in OUTCOME_LINES:
            if pattern.search(wording.replace("#", "0")):
                kept.append((wording, values if count is None else values[:count]))
                break
    return kept


def compare(name, first_path, second_path):
    """Print one table row and return the number of faults found."""
    first = read_log(first_path)
    second = read_log(second_path)
    faults = []
    for label, log in (("first", first), ("second", second)):
        if log["verdict"] != "PASS":
            faults.append(f"{label} log: {log['verdict']}")
            faults.extend(f"  {line}" for line in log["errors"][:3])
        if log["timing"] is None and log["verdict"] == "PASS":
            faults.append(f"{label} log: no timing line")

    timing = "random" if "random" in (first["timing"], second["timing"]) else "fixed"
    if first["timing"] != second["timing"]:
        faults.append(f"timing differs: {first['timing']} and {second['timing']}")
    first_figures = first["figures"] if timing == "fixed" else outcome_figures(first["figures"])
    second_figures = second["figures"] if timing == "fixed" else outcome_figures(second["figures"])

    equal = 0
    for index in range(max(len(first_figures), len(second_figures))):
        if index >= len(first_figures) or index >= len(second_figures):
            faults.append(f"line count differs: {len(first_figures)} and {len(second_figures)}")
            break
        (first_wording, first_values) = first_figures[index]
        (second_wording, second_values) = second_figures[index]
        if first_wording != second_wording:
            faults.append(f"line {index + 1} differs: '{first_wording}' and '{second_wording}'")
            break
        if first_values != second_values:
            faults.append(f"'{first_wording}': {' '.join(first_values)} and {' '.join(second_values)}")
        else:
            equal += 1

    verdicts = f"{first['verdict']}/{second['verdict']}"
    result = "equal" if not faults else "DIFFERS" if verdicts == "PASS/PASS" else "FAILED"
    print(f"compare: {name:32} {verdicts:10} {timing:7} {equal:3} lines equal  {result}")
    for fault in faults[:8]:
        print(f"compare:   {fault}")
    return len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("NAME", "FIRST_LOG", "SECOND_LOG"), help="one run in both simulators")
    arguments = parser.parse_args()

    failed = 0
    for name, first_path, second_path in arguments.pair:
        if compare(name, first_path, second_path):
            failed += 1
    total = len(arguments.pair)
    if failed:
        print(f"COMPARE FAIL: {failed} of {total} runs failed or differ")
        return 1
    print(f"COMPARE PASS: {total} runs pass in both simulators with equal figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
