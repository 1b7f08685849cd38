#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("func", "shift", "capture", "mbist")
KINDS = ("setup", "hold")
# the timing reports give slack to 0.1 ps
SLACK_TOLERANCE = 0.0001


class Missing(Exception):
    pass


def check_lines(report):
    lines = []
    verdicts = {"pass": [], "fail": [], "open": [], "n/a": []}
    for name, check in report["checks"].items():
        status = check.get("status")
        if status not in verdicts:
            raise Missing(f"check {name} has no known status ({status})")
        verdicts[status].append(name)
        items = check.get("items", [])
        if status == "n/a":
            notes = check.get("notes", [])
            summary = notes[0] if notes else "nothing to judge"
        else:
            passed = sum(1 for item in items if item.get("status") == "pass")
            summary = f"{passed} of {len(items)} items passed, {check.get('seconds', 0.0):.0f} s"
        lines.append(f"{status.upper():5} {name:12} {summary}")
        for item in items:
            if item.get("status") != "fail":
                continue
            if "name" not in item or "text" not in item:
                raise Missing(f"a failing item of check {name} has no name or text")
            line = f"        fail {item['name']}: {item['text']}"
            if item.get("pending"):
                line += f" [open: {item['pending']}]"
            lines.append(line)
    verdict = f"verdict {report['verdict']} ({len(verdicts['pass'])} passed"
    for status, label in (("fail", "failed"), ("open", "open"), ("n/a", "not applicable")):
        if verdicts[status]:
            verdict += f"; {label}: {', '.join(verdicts[status])}"
    lines.append(verdict + ")")
    if report.get("not_run"):
        lines.append(f"not run: {', '.join(report['not_run'])}")
    return lines


def own_lines(path):
    # a project check's lines with a verdict, and its last line, which carries the overall one
    if not os.path.isfile(path):
        raise Missing(f"no log at {path}")
    with open(path) as handle:
        text = [line.rstrip() for line in handle if line.strip()]
    if not text:
        raise Missing(f"{path} is empty")
    return [line for line in text[:-1] if re.search(r"\b(pass|PASS|FAIL|MISS)\b", line)] + [text[-1]]


def paths(report_path):
    # each path of an OpenSTA report, from its Startpoint line to its slack line
    found = []
    current = None
    with open(report_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Startpoint:"):
                current = [line]
            elif current is not None:
                current.append(line)
                match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
                if match:
                    found.append((float(match.group(1)), current))
                    current = None
    return found


def worst_path(folder, figures, mode, kind):
    pattern = re.compile(rf"^{kind}_slack_{mode}_(.+)_ns$")
    corners = {match.group(1): value for key, value in figures.items() if (match := pattern.match(key))}
    if not corners:
        raise Missing(f"report.json has no {kind} slack figure for {mode}")
    corner = min(corners, key=lambda name: corners[name])
    report_path = os.path.join(folder, "timing", mode, corner, f"{kind}.rpt")
    if not os.path.isfile(report_path):
        raise Missing(f"no timing report at {report_path}")
    found = paths(report_path)
    if not found:
        raise Missing(f"no path in {report_path}")
    slack, lines = min(found, key=lambda path: path[0])
    if abs(slack - corners[corner]) > SLACK_TOLERANCE:
        raise Missing(f"the worst path in {report_path} has {slack} ns, report.json {corners[corner]} ns")
    return [f"== {mode}, {corner}, {kind}"] + lines


def main():
    parser = argparse.ArgumentParser(description="committed excerpt of a sign-off run")
    parser.add_argument("folder", help="the sign-off's output folder, with report.json and timing/")
    parser.add_argument("--own", nargs="*", default=[], metavar="LOG", help="logs of the project's own checks")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--out", help="file to write; standard output without it")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.folder, "report.json")
    try:
        if not os.path.isfile(report_path):
            raise Missing(f"no report at {report_path}")
        with open(report_path) as handle:
            try:
                report = json.load(handle)
            except json.JSONDecodeError as error:
                raise Missing(f"{report_path} cannot be read: {error}")
        for key in ("verdict", "checks"):
            if key not in report:
                raise Missing(f"report.json has no {key}")
        figures = {key: value for key, value in report.get("figures", {}).items() if isinstance(value, (int, float))}

        lines = [f"Excerpt of the sign-off in {arguments.folder}, written by scripts/signoff_excerpt.py from its",
                 "report.json and timing reports: every check with its failing items, then the worst setup and hold",
                 "path of each mode at the corner where it is worst.", ""]
        lines += check_lines(report)
        if arguments.own:
            lines.append("")
            for log in arguments.own:
                lines += own_lines(log)
        for mode in arguments.modes:
            for kind in KINDS:
                lines.append("")
                lines += worst_path(arguments.folder, figures, mode, kind)
    except Missing as error:
        print(f"signoff_excerpt: cannot write the excerpt: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
