"""Registers that an equivalence report names as unequal, one a line.

Reads the report of a run that ended not equivalent and prints each failing
point of the candidate as REGISTER PIN, with the golden's leaves behind it.
A report without a failing point is an error, since the caller expects one.
"""
import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    if report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"unequal points: verdict {report.get('verdict')!r}, not NOT-EQUIVALENT")
    failing = report.get("diagnosis", {}).get("failing", [])
    if not failing:
        sys.exit("unequal points: the report names no failing point")
    for point in failing:
        register, _, pin = point["candidate"].rpartition(":")
        leaves = " ".join(sorted(name.rpartition(":")[0] for name in point.get("leaves", {})))
        print(f"{register} {pin} {leaves}")


if __name__ == "__main__":
    main()
