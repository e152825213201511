#!/usr/bin/env python3
import argparse
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as gen
import occ_model as model
from occ_model import ModelError

CASES = model.ROOT / "tests" / "cases"
FILES = ("beats", "reqs", "expect", "end")
PAUSE = 1500               # cycles between frame 1's last request and frame 2's first

# OFFSET SWEEP
# The frames of late_word, with frame 1's word offered OFFSET cycles after the
# request for frame 1's last position but one. sweep16_p6 is late_word itself.
SWEEP_OFFSETS = {
    16: [-600, -200, -100, -40] + list(range(-20, 13, 2)),
    8: [-600, -100, -40] + list(range(-8, 8)),
}

# SIZE VARIANTS
# Blocks of frames 0, 1 and 2, each played at every offset of VARIANT_OFFSETS.
VARIANTS = {
    "base": [(16, 4), (16, 4), (16, 4)],
    "wider_next": [(16, 4), (16, 4), (32, 6)],
    "widest_next": [(16, 4), (16, 4), (240, 4)],
    "taller_next": [(16, 4), (16, 4), (16, 20)],
    "narrower_next": [(32, 6), (32, 6), (16, 4)],
    "shorter_next": [(16, 8), (16, 8), (16, 4)],
    "short_middle": [(24, 8), (20, 4), (36, 5)],
    "all_differ": [(16, 4), (24, 5), (40, 8)],
}
VARIANT_OFFSETS = [-32, -20, -16, -12, -8, -4, 0, 4, 6, 8, 12]
VARIANT_SETTINGS = [(51, 2, 3), (102, 5, 1), (0, 0, 7)]


def offset_name(offset):
    return f"{'m' if offset < 0 else 'p'}{abs(offset)}"


def late_segment(frames, counts, spacing, offset, reach):
    before = gen.regular(800, counts[0] + counts[1], spacing)
    word_release = before[-2] + offset
    requests = before + gen.regular(before[-1] + PAUSE, counts[2], 8)

    def hold_word(items, raster):
        for item in items:
            if item.kind == "config" and item.frame == 1:
                item.release = word_release

    segment = gen.build_segment(frames, requests, reach, release=hold_word, frame_end_margin=0)
    first = counts[0] + counts[1]
    gen.require_clean("late word", segment, first, first + min(4 * reach + 8, counts[2]))
    return segment


def sweep_case(spacing, offset, reach):
    configs, frames = gen.short_frames(random.Random(103))
    configs, frames = configs[:3], frames[:3]
    counts = [4 * config.width * config.height for config in configs]
    return late_segment(frames, counts, spacing, offset, reach)


def variant_case(sizes, offset, reach):
    rng = random.Random(103)
    configs = gen.linked(sizes, VARIANT_SETTINGS)
    scenes = [gen.random_scene(rng, width, height) for width, height in sizes]
    frames = gen.frame_plans(rng, configs, scenes)
    counts = [4 * width * height for width, height in sizes]
    return late_segment(frames, counts, 16, offset, reach)


def cases():
    for spacing, offsets in SWEEP_OFFSETS.items():
        for offset in offsets:
            yield f"sweep{spacing}_{offset_name(offset)}", f"late_word frames, requests {spacing} apart", \
                lambda reach, spacing=spacing, offset=offset: sweep_case(spacing, offset, reach), offset
    for variant, sizes in VARIANTS.items():
        for offset in VARIANT_OFFSETS:
            text = ", ".join(f"{width}x{height}" for width, height in sizes)
            yield f"{variant}_{offset_name(offset)}", text, \
                lambda reach, sizes=sizes, offset=offset: variant_case(sizes, offset, reach), offset


def command(reach):
    return f"python3 model/late_word_cases.py --reach {reach}"


def generate(root, reach, quiet=False):
    root.mkdir(parents=True, exist_ok=True)
    names = []
    for name, text, build, offset in cases():
        segment = build(reach)
        gen.write_run(root / name, [segment], command(reach))
        names.append(name)
        if not quiet:
            print(f"{name:22s} {text}, offset {offset:+d}: {len(segment.requests)} requests")
    return names


def compare(expected_root, actual_root, names):
    problems = []
    actual_names = sorted(path.name for path in actual_root.iterdir() if path.is_dir()) \
        if actual_root.is_dir() else []
    for extra in sorted(set(actual_names) - set(names)):
        problems.append(f"{extra} is not generated")
    problems += gen.compare(expected_root, actual_root, names)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the late configuration word cases of occ for one REACH.")
    parser.add_argument("--reach", type=int, help="window reach (default: the package's OCC_REACH)")
    parser.add_argument("--cases", help="case folder (default: tests/cases/late_word_reachN)")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--list", action="store_true", help="print the case names in order and write nothing")
    arguments = parser.parse_args()
    if arguments.list:
        print("\n".join(name for name, *_ in cases()))
        return 0

    try:
        reach = arguments.reach if arguments.reach is not None else model.default_reach()
        root = Path(arguments.cases) if arguments.cases else CASES / f"late_word_reach{reach}"
        if arguments.check:
            with tempfile.TemporaryDirectory() as folder:
                names = generate(Path(folder), reach, quiet=True)
                problems = compare(Path(folder), root, names)

                # At the package's REACH the sweep's +6 cycles at 16 apart must be late_word itself.
                if reach == model.default_reach():
                    for kind in FILES:
                        ours = Path(folder) / "sweep16_p6" / f"seg0_{kind}.hex"
                        theirs = CASES / "late_word" / f"seg0_{kind}.hex"
                        if not theirs.is_file() or ours.read_text().split("\n", 2)[2] != \
                                theirs.read_text().split("\n", 1)[1]:
                            problems.append(f"sweep16_p6/seg0_{kind}.hex differs from late_word")
            for problem in problems:
                print(f"stale: {problem}")
            if problems:
                print(f"FAIL {len(problems)} case file(s) differ from the generator at REACH {reach}")
                return 1
            print(f"PASS {len(names)} late word cases in {root} match the generator at REACH {reach}")
        else:
            names = generate(root, reach)
            stale = sorted(set(path.name for path in root.iterdir() if path.is_dir()) - set(names))
            for name in stale:
                print(f"warning: {root / name} is not generated, remove it")
            print(f"{len(names)} cases written to {root} at REACH {reach}")
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
