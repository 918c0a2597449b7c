import argparse
import sys

FAILURE_STARTS = ("ERROR", "FATAL", "%Error", "%Fatal")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit-code", type=int, required=True)
    parser.add_argument("--pass-line", required=True)
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    except OSError as error:
        print(f"verdict: {error}")
        return 1
    words = [line for line in lines if line.strip()]
    problems = []
    if args.exit_code == 124:
        problems.append("the simulation timed out")
    elif args.exit_code != 0:
        problems.append(f"the simulation exited with {args.exit_code}")
    if not words or words[-1] != args.pass_line:
        problems.append(f"the last line is {words[-1]!r}, not {args.pass_line!r}" if words else "the log is empty")
    fail_line = args.pass_line.replace("PASS", "FAIL")
    errors = [line for line in lines if line.startswith(FAILURE_STARTS) or fail_line in line]
    if errors:
        problems.append(f"{len(errors)} error lines, the first: {errors[0]}")
    for problem in problems:
        print(f"verdict: {problem}")
    print(f"verdict: {'FAIL' if problems else 'PASS'} ({args.log})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
