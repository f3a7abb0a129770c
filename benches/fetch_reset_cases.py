#!/usr/bin/env python3
import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import cfp_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

SEED = 109


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the handshake bench's fetchreset run.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    args = parser.parse_args()

    if not args.check:
        write(args.folder)
        return

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        write(fresh)
        names = sorted(path.name for path in fresh.iterdir())
        _, mismatch, errors = filecmp.cmpfiles(fresh, args.folder, names, shallow=False)
        for name in mismatch + errors:
            print(f"differs: {args.folder / name}")
        if mismatch or errors:
            sys.exit(1)
        print(f"{len(names)} files match")


def write(folder):
    # Two configurations loaded in turn. The first group after a core reset may run on the one in
    # the shadow or on the defaults, so each is written with the defaults as its alternative.
    rng = random.Random(SEED)
    pool = cases.make_pool()
    items = [cases.entry(cases.random_config(rng, 8), index, kind=cases.EITHER, alt=dict(model.DEFAULTS))
             for index in (1, 3)]

    schedule, history, expected, alternative = [], [], [], []
    for item in items:
        hist = cases.random_history(rng)
        schedule.append(cases.schedule_word(item))
        history += [model.hb_word(h, b) for h, b in hist]
        expected.append(cases.outputs(pool, item, item["cfg"], hist))
        alternative.append(cases.outputs(pool, item, item["alt"], hist))

    # Every pixel must tell the three configurations apart
    for index in range(len(items)):
        same = sum(a == b for a, b in zip(expected[index], alternative[index]))
        if same:
            sys.exit(f"entry {index}: {same} pixels equal on the defaults")
    same = sum(a == b for a, b in zip(expected[0], expected[1]))
    if same:
        sys.exit(f"{same} pixels equal on the two configurations")

    folder.mkdir(parents=True, exist_ok=True)
    cases.write_hex(folder / "fetchreset_sched.hex", 40, [len(items)] + schedule)
    cases.write_hex(folder / "fetchreset_hist.hex", 5, history)
    cases.write_hex(folder / "fetchreset_out.hex", 5, [word for group in expected for word in group])
    cases.write_hex(folder / "fetchreset_alt.hex", 5, [word for group in alternative for word in group])


if __name__ == "__main__":
    main()
