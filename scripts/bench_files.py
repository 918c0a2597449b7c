import argparse
import glob
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", default="rtl/models", help="folder of the macro and cell models")
    parser.add_argument("--extra", nargs="*", default=[], help="more sources after the bench")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    models = sorted(glob.glob(f"{args.models}/*.sv") + glob.glob(f"{args.models}/*.v"))
    if not models:
        print(f"no models in {args.models}", file=sys.stderr)
        return 1
    for folder in design.get("inc", []) + bench.get("inc", []):
        print(f"-I{folder}")
    for path in models + design["files"] + bench["files"] + args.extra:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
