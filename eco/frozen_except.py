#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Cells that the round moves or removes differ from the base's placement. Added
# cells change nothing that was there, and sign-off fails an except name that
# matches no change, so they are left out.
KINDS = ("moved", "removed")


def cells(report):
    if not report.is_file():
        sys.exit(f"frozen_except: {report} is missing")
    names = []
    for number, line in enumerate(report.read_text().splitlines(), 1):
        kind, _, name = line.partition(" ")
        if kind not in KINDS + ("added", "resized") or not name:
            sys.exit(f"frozen_except: {report}:{number}: unreadable line '{line}'")
        if kind in KINDS and name not in names:
            names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", help="speed grade, 150 for signoff/occ_150_eco.toml and build/occ_150_eco")
    parser.add_argument("--name", help="a configuration and build folder of another round, such as occ_fix")
    parser.add_argument("--report", type=pathlib.Path, action="append")
    parser.add_argument("--config", type=pathlib.Path)
    parser.add_argument("--check", action="store_true", help="fail when the configuration differs")
    args = parser.parse_args()
    name = f"occ_{args.grade}_eco" if args.grade else "occ_eco"
    stages = ["antenna"]
    if args.name:
        name = args.name
        stages = ["fix", "fix_antenna"]
        if name.endswith("_spare"):
            # The 133 MHz layouts take a second antenna session (eco/spare.mk).
            stages = ["spare", "spare_antenna"] + ([] if name.startswith("occ_150") else ["spare_antenna2"])
    args.report = args.report or [ROOT / "build" / name / "reports" / f"{stage}.cells.txt" for stage in stages]
    args.config = args.config or ROOT / "signoff" / f"{name}.toml"

    names = []
    for report in args.report:
        names += [name for name in cells(report) if name not in names]
    # Sign-off counts every added flop as a change of the clock tree. A spare flop
    # is added with its clock pin on a tie net, so it is no sink of the tree.
    if name.endswith("_spare"):
        names.append("spare_*_sdfrbpq_*")
    text = args.config.read_text()
    body = "".join(f'  "{name}",\n' for name in names)
    block = f"except = [\n{body}]" if names else "except = []"
    new, count = re.subn(r"^except = \[[^\]]*\]", lambda _: block, text, flags=re.M)
    if count != 1:
        sys.exit(f"frozen_except: {args.config} holds {count} except lists, expected one")
    if args.check:
        if new != text:
            sys.exit(f"frozen_except: the except list of {args.config} differs from {', '.join(map(str, args.report))}")
    else:
        args.config.write_text(new)
    print(f"frozen_except: {len(names)} cells")


if __name__ == "__main__":
    main()
