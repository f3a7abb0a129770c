#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import cfp_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

SEED = 113


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the handshake bench's loadaround run.")
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    # Two configurations loaded in turn. The first group after the core reset may run on the
    # configuration loaded before it, so each is written with the other as its alternative.
    rng = random.Random(SEED)
    pool = cases.make_pool()
    configs = [cases.random_config(rng, 8) for _ in range(2)]
    items = [cases.entry(configs[index], pool_index, kind=cases.EITHER, alt=dict(configs[1 - index]))
             for index, pool_index in enumerate((1, 3))]

    schedule, history, expected, alternative = [], [], [], []
    for item in items:
        hist = cases.random_history(rng)
        schedule.append(cases.schedule_word(item))
        history += [model.hb_word(h, b) for h, b in hist]
        expected.append(cases.outputs(pool, item, item["cfg"], hist))
        alternative.append(cases.outputs(pool, item, item["alt"], hist))

    # About a tenth of the pixels come out equal on both configurations. A group on either one
    # still differs from the other in most pixels, which is all the bench needs.
    for index in range(len(items)):
        same = sum(a == b for a, b in zip(expected[index], alternative[index]))
        if same > len(expected[index]) // 4:
            sys.exit(f"entry {index}: {same} pixels equal on the two configurations")

    args.folder.mkdir(parents=True, exist_ok=True)
    cases.write_hex(args.folder / "loadaround_sched.hex", 40, [len(items)] + schedule)
    cases.write_hex(args.folder / "loadaround_hist.hex", 5, history)
    cases.write_hex(args.folder / "loadaround_out.hex", 5, [word for group in expected for word in group])
    cases.write_hex(args.folder / "loadaround_alt.hex", 5, [word for group in alternative for word in group])


if __name__ == "__main__":
    main()
