"""Require a verdict of a sign-off report, with every check that ran passed."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verdict", required=True, help="the verdict required, such as PARTIAL")
    parser.add_argument("report", help="report.json of the run")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
        statuses = {name: check["status"] for name, check in report["checks"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {args.report}: unreadable report ({error})")
        return 1

    # a check with nothing to judge reports n/a with its reason, which the verdict allows
    missed = [f"{name} {status}" for name, status in statuses.items() if status not in ("pass", "n/a")]
    if not statuses:
        missed.append("no check ran")
    if verdict != args.verdict:
        missed.append(f"verdict {verdict}, not {args.verdict}")
    if missed:
        print(f"FAIL {args.report}: " + ", ".join(missed))
        return 1
    passed = [name for name, status in statuses.items() if status == "pass"]
    print(f"PASS {args.report}: {verdict}, {len(passed)} checks passed ({', '.join(passed)}), "
          f"{len(statuses) - len(passed)} with nothing to judge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
