#!/usr/bin/env python3
import argparse
import cmath
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cfp_model as model  # noqa: E402

LANES = 6
PIXELS = LANES * 256
MAX_FRAMES = 16
HEADER = "// written by model/gen_cases.py\n"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Schedule entry kinds, as tb/cfp_tb.sv reads them
CHECKED = 0       # every output compared
ABANDONED = 1     # cut short by an early iq_first, history consumed, no output
MISSING = 2       # cut beats (a whole group when 0) without iq_first, discarded
EITHER = 3        # the whole group matches the expected or the alternative configuration
UNDERRUN = 4      # each pixel matches the expected or the zero-history word
CUT = 5           # may be cut short by a core reset
LONG = 6          # checked, then cut surplus beats of the same group arrive without iq_first

# History pacing
HIST_FULL = 0
HIST_GAPS = 1
HIST_CHUNKS = 2
HIST_STARVED = 3
HIST_SLOW = 4

# Events before a group
EVENT_NONE = 0
EVENT_LOAD = 1
EVENT_SWEEP_CORE = 2
EVENT_SWEEP_RING = 3
EVENT_LOAD_SHIFT = 4

# Schedule word, most significant field first (160 bits)
FIELDS = (
    ("spare", 2), ("lone", 1), ("held", 1), ("history", 1), ("event", 4), ("arg", 4), ("hist", 4), ("kind", 4),
    ("cut", 12), ("pool", 4), ("frames", 5), ("alt", 59), ("cfg", 59),
)


# STIMULUS

def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def scene(rng):
    # One group of sixteen frames: tones of random amplitude, Doppler step and noise per pixel
    frames = [[[0] * 256 for _ in range(LANES)] for _ in range(MAX_FRAMES)]
    for lane in range(LANES):
        silent = set()
        for _ in range(2):
            start = rng.randrange(256)
            silent.update(range(start, min(256, start + rng.randrange(1, 9))))
        for a in range(256):
            if a in silent:
                continue
            amplitude = 2.0 ** rng.uniform(0.0, 14.9)
            step = rng.choice((0.0, rng.uniform(-0.3, 0.3), rng.uniform(-3.1, 3.1)))
            noise = amplitude * rng.choice((0.0, 0.05, 0.3, 1.0))
            phase = rng.uniform(0, 2 * math.pi)
            for n in range(MAX_FRAMES):
                x = amplitude * cmath.exp(1j * (phase + n * step))
                i = clamp16(x.real + rng.gauss(0, noise))
                q = clamp16(x.imag + rng.gauss(0, noise))
                frames[n][lane][a] = model.sample_join(i, q)
    return frames


def full_scale(rng):
    # Extreme samples in patterns that drive R1re, R1im and R0 into both saturation limits
    top, bottom = 32767, -32768
    frames = [[[0] * 256 for _ in range(LANES)] for _ in range(MAX_FRAMES)]
    for lane in range(LANES):
        for a in range(256):
            pattern = rng.randrange(6)
            for n in range(MAX_FRAMES):
                if pattern == 0:
                    i, q = bottom, bottom
                elif pattern == 1:
                    i, q = (top, top) if n % 2 else (bottom, bottom)
                elif pattern in (2, 3):
                    turn = n if pattern == 2 else -n
                    i, q = ((top, bottom), (top, top), (bottom, top), (bottom, bottom))[turn % 4]
                elif pattern == 4:
                    i, q = rng.choice((top, bottom)), rng.choice((top, bottom))
                else:
                    i, q = top, rng.choice((top, bottom, 0))
                frames[n][lane][a] = model.sample_join(i, q)
    return frames


def sparse(rng):
    # Lone weak echoes (one frame of power 9) and loud echoes whose lag-one products are all zero, each
    # loud one beside a weak one. The windows then reach a power sum of exactly 1 and a magnitude far
    # below the power, the two ends of the normalizer's shift ranges.
    frames = [[[0] * 256 for _ in range(LANES)] for _ in range(MAX_FRAMES)]
    for lane in range(LANES):
        a = 0
        while a < 256:
            pattern = rng.randrange(3)
            if pattern == 0:
                frames[0][lane][a] = model.sample_join(rng.choice((3, -3)), 0)
                if rng.randrange(2):
                    frames[1][lane][a] = model.sample_join(rng.choice((2, -2)), 0)
                a += rng.randrange(3, 7)
            elif pattern == 1:
                amplitude = rng.randrange(40, 700)
                for n in range(0, MAX_FRAMES, 2):
                    frames[n][lane][a] = model.sample_join(*rng.choice(((amplitude, 0), (0, amplitude))))
                if a + 1 < 256:
                    frames[0][lane][a + 1] = model.sample_join(3, 0)
                    frames[1][lane][a + 1] = model.sample_join(*rng.choice(((2, 0), (-2, 0), (0, 2), (0, -2))))
                a += rng.randrange(2, 6)
            else:
                a += rng.randrange(1, 4)
    return frames


def make_pool():
    rng = random.Random(2024)
    pool = [scene(rng) for _ in range(4)]
    pool.append(full_scale(rng))
    pool.append(sparse(rng))
    return pool


def random_history(rng):
    return [(rng.getrandbits(10), rng.getrandbits(8)) for _ in range(PIXELS)]


def random_config(rng, ens_len):
    return {
        "ens_len": ens_len,
        "noise_floor": rng.randrange(0, 40),
        "knee_step": rng.randrange(0, 4096),
        "sigma_thr": rng.choice((0, rng.randrange(1, 200), rng.randrange(0, 1024))),
        "persist_alpha": rng.randrange(0, 256),
        "blend_thr": rng.randrange(0, 1024),
        "blend_weight": rng.randrange(0, 256),
    }


# CASES

def entry(cfg, pool, **extra):
    item = {"cfg": dict(cfg), "alt": None, "pool": pool, "kind": CHECKED, "cut": 0,
            "hist": HIST_FULL, "event": EVENT_NONE, "arg": 0, "held": 0, "lone": 0}
    item.update(extra)
    return item


def lost_groups(item):
    # Discarded beats count in groups of the pending length, and only a full count is a lost group
    # that takes its history. The remainder before the next iq_first takes none.
    if item["kind"] != MISSING:
        return 1
    group = model.clamp_ens(item["cfg"]["ens_len"]) * 256
    beats = item["cut"] or group
    assert beats // group <= 1, "one lost group per entry"
    return beats // group


def case_workload(rng):
    return [entry(model.DEFAULTS, g % 4) for g in range(6)]


def case_parity(rng):
    items = []
    for g, ens in enumerate((9, 9, 16, 16, 9)):
        event = EVENT_LOAD if g in (0, 2, 4) else EVENT_NONE
        items.append(entry(random_config(rng, ens) if event else items[-1]["cfg"], g % 4, event=event))
    return items


def case_gaps(rng):
    cfg = random_config(rng, 8)
    return [entry(cfg, g % 4, hist=HIST_GAPS, event=EVENT_LOAD if g == 0 else EVENT_NONE) for g in range(6)]


def case_underrun(rng):
    cfg = random_config(rng, 8)
    items = [entry(cfg, 0, event=EVENT_LOAD)]
    items += [entry(cfg, g, kind=UNDERRUN, hist=HIST_STARVED) for g in (1, 2)]
    items += [entry(cfg, g) for g in (3, 0)]
    return items


def case_config(rng):
    items = []
    for g, ens in enumerate((12, 5, 20, 8, 10, 31)):
        items.append(entry(random_config(rng, ens), g % 4, hist=HIST_CHUNKS, event=EVENT_LOAD))

    # The first group drains on slow history past the end of the second, so the third waits for
    # its bank and starts while the first group's last pixels are in the back end
    queued = [
        entry(random_config(rng, 8), 0, hist=HIST_SLOW, event=EVENT_LOAD),
        entry(random_config(rng, 8), 1, event=EVENT_LOAD),
        entry(random_config(rng, 8), 2, event=EVENT_LOAD, held=1),
    ]

    # Loads in each ring cycle of a transfer round trip, each followed at once by another segment
    # whose bits must not reach the group
    for delay in range(8):
        cfg = random_config(rng, 8)
        items.append(entry(cfg, delay % 4, alt=random_config(rng, 8), event=EVENT_LOAD_SHIFT, arg=delay))
    return queued + items


def case_reset(rng):
    defaults = dict(model.DEFAULTS)
    first = random_config(rng, 8)
    # Programmed in the first ring cycle after a ring reset, so ens_len keeps its two low bits at zero
    after_ring = random_config(rng, 12)
    items = [
        entry(defaults, 0),                                   # power-up, no ring load
        entry(first, 1, event=EVENT_LOAD),
        entry(first, 2, kind=CUT),                            # core reset mid-stream
        entry(first, 3),                                      # after junk samples
        entry(after_ring, 0),                                 # ring reset mid-stream, then loaded
        entry(after_ring, 1),                                 # core reset, offered at release
        entry(defaults, 2),                                   # both resets
    ]
    for ens in (8, 9, 10, 11):                                # ring resets after even and odd loads
        items.append(entry(random_config(rng, ens), 3, event=EVENT_LOAD))
    for event in (EVENT_SWEEP_CORE, EVENT_SWEEP_RING):
        for delay in range(12):
            base = random_config(rng, 8)
            cfg = random_config(rng, 8)
            items.append(entry(cfg, (delay + event) % 4, kind=EITHER, alt=base, event=event, arg=delay))
    return items


def case_drainreset(rng):
    cfg = random_config(rng, 8)
    return [entry(cfg, 0, event=EVENT_LOAD), entry(cfg, 1, kind=CUT), entry(cfg, 2, kind=CUT), entry(cfg, 3),
            entry(cfg, 0)]                                    # offered at the release of a core reset


def case_fullscale(rng):
    loud = dict(model.DEFAULTS, ens_len=16, noise_floor=0)
    return [
        entry(loud, 4, event=EVENT_LOAD),
        entry(random_config(rng, 8), 4, event=EVENT_LOAD),
        entry(dict(random_config(rng, 16), knee_step=0, sigma_thr=1023), 4, event=EVENT_LOAD),
        # The last beat comes alone after a bubble, and nothing follows it
        entry(dict(random_config(rng, 8), noise_floor=0, persist_alpha=255, blend_thr=0), 5, event=EVENT_LOAD,
              lone=1),
    ]


def case_first(rng):
    cfg = random_config(rng, 8)
    return [
        entry(cfg, 0, event=EVENT_LOAD),
        entry(cfg, 1, kind=ABANDONED, cut=3 * 256 + 100),
        entry(cfg, 2, kind=ABANDONED, cut=17),
        entry(cfg, 3),                                        # mismatch read back, then a core reset
        entry(cfg, 0),
        entry(cfg, 1, kind=MISSING),                          # one lost group
        entry(cfg, 2),
        entry(cfg, 3, kind=ABANDONED, cut=8 * 256 - 1),
        entry(cfg, 0),                                        # core reset after it
        entry(cfg, 1, kind=LONG, cut=4 * 256),                # twelve frames into a block of eight
        entry(cfg, 2),                                        # core reset after it
        entry(cfg, 3),
        entry(cfg, 0, kind=MISSING, cut=8 * 256 + 5 * 256 + 77),   # a lost group and a partial count
        entry(cfg, 1),
        entry(dict(cfg, ens_len=9), 2),                       # core reset and a load before it
        entry(dict(cfg, ens_len=9), 3, kind=ABANDONED, cut=100),
        entry(dict(cfg, ens_len=9), 0),
    ]


CASES = {
    "workload": case_workload,
    "parity": case_parity,
    "gaps": case_gaps,
    "underrun": case_underrun,
    "config": case_config,
    "reset": case_reset,
    "drainreset": case_drainreset,
    "fullscale": case_fullscale,
    "first": case_first,
}


# EXPECTED OUTPUTS

def outputs(pool, item, cfg, hist):
    frames = pool[item["pool"]][:model.clamp_ens(item["cfg"]["ens_len"])]
    return [model.out_word(pn, display) for pn, display in model.process_group(frames, hist, cfg, LANES)]


def schedule_word(item):
    values = dict(item)
    values["cfg"] = model.ring_segment(item["cfg"])
    values["alt"] = model.ring_segment(item["alt"]) if item["alt"] else 0
    values["frames"] = model.clamp_ens(item["cfg"]["ens_len"])
    values["history"] = lost_groups(item)
    values["spare"] = 0
    streamed = values["frames"] * 256 + item["cut"] if item["kind"] == LONG else item["cut"]
    assert streamed <= MAX_FRAMES * 256, "stream longer than the pool"
    word = 0
    for name, width in FIELDS:
        assert 0 <= values[name] < 1 << width, name
        word = word << width | values[name]
    return word


def write_hex(path, digits, values):
    with open(path, "w") as handle:
        handle.write(HEADER)
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    pool = make_pool()
    write_hex(folder / "iq_pool.hex", 48,
              (sum(group[n][lane][a] << 32 * lane for lane in range(LANES))
               for group in pool for n in range(MAX_FRAMES) for a in range(256)))
    zero_history = [(0, 0)] * PIXELS
    for index, (name, build) in enumerate(CASES.items()):
        rng = random.Random(100 + index)
        items = build(rng)
        schedule, history, expected, alternative = [], [], [], []
        for item in items:
            hist = random_history(rng)
            schedule.append(schedule_word(item))
            history += [model.hb_word(h, b) for h, b in hist]
            if item["kind"] in (ABANDONED, MISSING):
                expected += [0] * PIXELS
            else:
                expected += outputs(pool, item, item["cfg"], hist)
            if item["kind"] == EITHER:
                alternative += outputs(pool, item, item["alt"], hist)
            elif item["kind"] == UNDERRUN:
                alternative += outputs(pool, item, item["cfg"], zero_history)
            else:
                alternative += [0] * PIXELS
        write_hex(folder / f"{name}_sched.hex", 40, [len(items)] + schedule)
        write_hex(folder / f"{name}_hist.hex", 5, history)
        write_hex(folder / f"{name}_out.hex", 5, expected)
        if any(item["kind"] in (EITHER, UNDERRUN) for item in items):
            write_hex(folder / f"{name}_alt.hex", 5, alternative)


def saturation_reached():
    pool = make_pool()
    limits = {"r1re": set(), "r1im": set(), "r0": False}
    for lane in range(LANES):
        words = model.correlate([frame[lane] for frame in pool[4][:16]])
        for _, r1re, r1im, r0 in words:
            if r1re in (-(1 << 31), (1 << 31) - 1):
                limits["r1re"].add(r1re > 0)
            if r1im in (-(1 << 31), (1 << 31) - 1):
                limits["r1im"].add(r1im > 0)
            limits["r0"] |= r0 == model.MASK32
    return limits["r1re"] == {False, True} and limits["r1im"] == {False, True} and limits["r0"]


def extremes_reached():
    pool = make_pool()
    unit = weak = 0
    for lane in range(LANES):
        for sr, si, s0 in model.window(model.correlate([frame[lane] for frame in pool[5][:8]])):
            unit += s0 == 1
            weak += 0 < max(abs(sr), abs(si)) and max(abs(sr), abs(si)) << 13 < s0
    return unit >= 20 and weak >= 20


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()

    if not saturation_reached():
        sys.exit("full-scale group does not reach every accumulator limit")
    if not extremes_reached():
        sys.exit("sparse group does not reach the normalizer's extremes")

    if not args.check:
        generate(args.out)
        return

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        names = sorted(p.name for p in fresh.iterdir())
        stored = sorted(p.name for p in args.out.glob("*.hex")) if args.out.is_dir() else []
        _, mismatch, errors = filecmp.cmpfiles(fresh, args.out, names, shallow=False)
        extra = sorted(set(stored) - set(names))
        for name in mismatch + errors + extra:
            print(f"differs: tests/cases/{name}")
        if mismatch or errors or extra:
            sys.exit(1)
        print(f"{len(names)} files match")


if __name__ == "__main__":
    main()
