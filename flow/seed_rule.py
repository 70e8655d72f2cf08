import argparse
import sys
from pathlib import Path


def verdict(run):
    summary = Path(run) / "summary.txt"
    status = Path(run) / "status"
    if not (Path(run) / "routed.json").is_file():
        return "not routed"
    if not summary.is_file() or not status.is_file():
        return "no summary"
    lines = summary.read_text().splitlines()
    timing = [line for line in lines if line.startswith("timing: ")]
    if len(timing) != 1:
        return "summary has no timing line"
    if status.read_text().strip() != "0" or timing[0] != "timing: PASS":
        return timing[0].removeprefix("timing: ")
    return "met"


# Every seed must be routed and tabled, and every clock met, hold included, on the committed
# seed and on at least one other.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True, help="run folder of the committed seed")
    parser.add_argument("others", nargs="+", help="run folders of the other seeds")
    args = parser.parse_args()

    runs = [args.committed] + args.others
    if len({str(Path(run).resolve()) for run in runs}) != len(runs):
        print("seed rule: FAIL, a run folder is named twice")
        return 1
    results = {run: verdict(run) for run in runs}
    for run in runs:
        role = "committed" if run == args.committed else "other"
        print(f"seed rule: {Path(run).name} ({role}): {results[run]}")

    unrouted = [run for run in runs if results[run] in ("not routed", "no summary", "summary has no timing line")]
    others_met = [run for run in args.others if results[run] == "met"]
    if unrouted:
        print(f"seed rule: FAIL, {len(unrouted)} of {len(runs)} seeds without a routed design and its summary")
        return 1
    if results[args.committed] != "met":
        print("seed rule: FAIL, the committed seed misses")
        return 1
    if not others_met:
        print("seed rule: FAIL, no other seed meets every clock")
        return 1
    print(f"seed rule: passed, the committed seed and {len(others_met)} of {len(args.others)} others meet every clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
