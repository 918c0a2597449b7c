"""Judges a bench run on planted RTL: the fault is caught only when the
simulation ran to its end (exit code 0), the bench's last line is its
BENCH FAIL verdict, and an error line holds the expected text. A crash, a
time-out, a compile error or a pass is no catch.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit-code", type=int, required=True)
    parser.add_argument("--expect", required=True, help="file holding the text an error line must hold")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    try:
        with open(args.expect) as handle:
            expect = handle.read().strip()
        with open(args.log, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    except OSError as error:
        print(f"fault {args.name}: {error}")
        return 1
    if not expect:
        print(f"fault {args.name}: no expected text")
        return 1
    words = [line for line in lines if line.strip() and not line.startswith("warning:")]
    problems = []
    if args.exit_code != 0:
        problems.append(f"the simulation exited with {args.exit_code}")
    if not words or not words[-1].startswith("BENCH FAIL"):
        problems.append(f"the last line is {words[-1]!r}, not a BENCH FAIL verdict" if words else "the log is empty")
    errors = [line for line in lines if line.startswith("ERROR")]
    if not any(expect in line for line in errors):
        problems.append(f"no error line holds {expect!r} ({len(errors)} error lines)")
    for problem in problems:
        print(f"fault {args.name}: {problem}")
    if problems:
        print(f"fault {args.name}: NOT CAUGHT ({args.log})")
        return 1
    print(f"fault {args.name}: caught, {len(errors)} error lines, the first: {errors[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
