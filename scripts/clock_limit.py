#!/usr/bin/env python3
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="register spread of one clock group against a bound, from "
                                                 "clock_report.csv")
    parser.add_argument("report")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--max-skew", type=float, required=True, help="ns")
    arguments = parser.parse_args()
    try:
        with open(arguments.report, newline="") as handle:
            rows = [row for row in csv.DictReader(handle)
                    if (row.get("clock"), row.get("group"), row.get("corner")) ==
                    (arguments.clock, arguments.group, arguments.corner)]
        if len(rows) != 1:
            raise ValueError(f"{len(rows)} rows for {arguments.clock} {arguments.group} at {arguments.corner}")
        skew = float(rows[0]["skew_ns"])
    except (OSError, KeyError, ValueError) as error:
        print(f"clock_limit: FAIL, {arguments.report}: {error}")
        return 1
    verdict = "pass" if skew <= arguments.max_skew else "FAIL"
    print(f"clock_limit: {verdict}, {arguments.clock} {arguments.group} at {arguments.corner}: spread {skew:.3f} ns, "
          f"bound {arguments.max_skew:.3f} ns, from {rows[0]['earliest_pin']} to {rows[0]['latest_pin']}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
