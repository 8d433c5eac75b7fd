#!/usr/bin/env python3
"""Pair sweep driver: writes the case lists, runs the harness in shards and reports the worst figures."""

import argparse
import concurrent.futures
import itertools
import os
import random
import re
import subprocess
import sys
import time

MODES = range(35)
ALL_PAIRS = [(luma, chroma) for luma in MODES for chroma in MODES]

# Availability, bits 17:1 of the command in hex
LEFT_UNITS = {4: 0x10, 8: 0x10, 16: 0x30, 32: 0xF0}
BELOW_LEFT_UNITS = {4: 0x1, 8: 0x1, 16: 0x3, 32: 0xF}
ABOVE_UNITS = {4: 0x100, 8: 0x100, 16: 0x300, 32: 0xF00}
ABOVE_RIGHT_UNITS = {4: 0x1000, 8: 0x1000, 16: 0x3000, 32: 0xF000}

# Configuration packet bits of a case, and TU flags (command bits 27:23) above bit 16 of the
# availability field
STRONG = 1
ACT = 2
DPCM = 4
BOUNDARY_OFF = 1 << 17
COLOUR_TRANSFORM = 1 << 18
TRANSFORM_SKIP = 7 << 19


def line(name, width, config, late, tus):
    fields = [name, str(width), str(config), str(late), str(len(tus))]
    for size, x, y, luma, chroma, avail in tus:
        fields += [str(size), str(x), str(y), str(luma), str(chroma), format(avail, "x")]
    return " ".join(fields)


def setting(config, flags):
    """Name suffix of a case outside the plain configuration"""
    text = f"@c{config}" if config else ""
    if any(flags):
        text += "@f" + ".".join(f"{flag >> 17:x}" for flag in flags)
    return text


def random_setting(rng, count):
    """Any configuration packet and any flags for each of count TUs"""
    return rng.randrange(8), tuple(rng.randrange(32) << 17 for _ in range(count))


def random_pair(rng):
    """Modes 10 and 26 a quarter of the time, since only they turn implicit DPCM on"""
    return tuple(rng.choice((10, 26)) if rng.random() < 0.25 else rng.randrange(35) for _ in range(2))


# Independent 32x32 pairs. "mid": the second TU is not at the top of a CTU row, so its fill starts a
# cycle after the first TU starts predicting. "top": both at the top of the row, so the second waits
# for the first TU's pending corner. "scan" adds a first pass (strong smoothing and above units
# marked available), and those cases are timing only, since the above units were not sent.
def independent(group, first, second, config=0, flags=(0, 0)):
    name = f"{group}:{first[0]}/{first[1]}-{second[0]}/{second[1]}{setting(config, flags)}"
    top = group.startswith("top")
    scan = group.endswith("scan")
    place_a = (0, 0) if top else (32, 0)
    place_b = (32, 0) if top else (0, 32)
    avail = 0xF00 if scan else 0
    return line(name, 64, int(scan) | config, 0,
                [(32, *place_a, *first, flags[0]), (32, *place_b, *second, avail | flags[1])])


# The mid pair behind a 32x32 TU at (0,0), so that the first TU of the pair starts on a reference file
# and transpose path already in use
def led(lead, first, second):
    name = f"lead{lead[0]}/{lead[1]}:{first[0]}/{first[1]}-{second[0]}/{second[1]}"
    return line(name, 64, 0, 0, [(32, 0, 0, *lead, 0), (32, 32, 0, *first, 0), (32, 0, 32, *second, 0)])


# A pair where the second TU reads nothing of the first by its bits, in a 32-wide picture, where the
# second TU at the top of a CTU row still waits for the first because it holds p[N-1][-1]
def corner_rule(first, second):
    name = f"w32:{first[0]}/{first[1]}-{second[0]}/{second[1]}"
    return line(name, 32, 0, 0, [(32, 0, 32, *first, 0), (32, 0, 64, *second, 0)])


# The same pair with the settings that can change its time. With strong smoothing ("w32s") a second
# TU whose luma mode is filtered gets a first pass over all eight chunks, and as it is handed over
# only after the last beat of the first, the pass adds to the interval. "w32lead" puts a 32x32 TU at
# (0,0) ahead of the pair, whose above units the first TU of the pair then may read. "w32set" draws
# any configuration, any TU flags and the above-right units beyond the width of the second TU.
def corner_rule_set(group, first, second, config, flags=(0, 0), lead=None, above=0, beyond=0):
    name = f"{group}:{first[0]}/{first[1]}-{second[0]}/{second[1]}{setting(config, flags)}"
    tus = [(32, 0, 32, *first, above | flags[0]), (32, 0, 64, *second, beyond | flags[1])]
    if lead is not None:
        name = f"{group}{lead[0]}/{lead[1]}:{name.split(':', 1)[1]}"
        tus.insert(0, (32, 0, 0, *lead, 0))
    return line(name, 32, config, 0, tus)


# Dependent pairs of size N. "left": B at (N,0) reads A at (0,0) through its left units. "right": B at
# (0,N) reads A at (N,0) through its above-right units, with its above units marked as well.
# "full" also marks the below-left units, so that no first pass is needed; the units that A does not
# hold were not sent, so those cases are timing only.
def dependent(size, geometry, full, first, second, config=0, flags=(0, 0), group="dep"):
    name = (f"{group}{size}_{geometry}{'_full' if full else ''}:{first[0]}/{first[1]}-{second[0]}/{second[1]}"
            f"{setting(config, flags)}")
    if geometry == "left":
        place_a, place_b = (0, 0), (size, 0)
        avail = LEFT_UNITS[size]
    else:
        place_a, place_b = (size, 0), (0, size)
        avail = ABOVE_RIGHT_UNITS[size] | ABOVE_UNITS[size]
    if full:
        avail |= BELOW_LEFT_UNITS[size] | LEFT_UNITS[size]
    return line(name, 64, config, 1, [(size, *place_a, *first, flags[0]), (size, *place_b, *second, avail | flags[1])])


def checked(rng, count):
    """Legal pairs with residuals, scored against the model."""
    cases = []
    for number in range(count):
        first = (rng.randrange(35), rng.randrange(35))
        second = (rng.randrange(35), rng.randrange(35))
        kind = number % 3
        if kind == 0:
            cases.append(independent("mid", first, second))
        elif kind == 1:
            cases.append(independent("top", first, second))
        else:
            size = (4, 8, 16, 32)[number % 4]
            cases.append(dependent(size, "left", False, first, second))
    return cases


def checked_settings(rng, count):
    """Legal pairs in any configuration and with any flags, scored against the model"""
    cases = []
    for number in range(count):
        config, flags = random_setting(rng, 2)
        first = random_pair(rng)
        second = random_pair(rng)
        kind = number % 3
        if kind == 0:
            cases.append(independent("midset", first, second, config, flags))
        elif kind == 1:
            cases.append(corner_rule_set("w32set", first, second, config, flags, beyond=rng.randrange(16) << 12))
        else:
            size = (4, 8, 16, 32)[number % 4]
            cases.append(dependent(size, "left", False, first, second, config, flags, group="depset"))
    return cases


def build_cases(quick, seed):
    rng = random.Random(seed)
    timing = []

    # Independent 32x32 pairs. The mid group is exhaustive, with the luma and chroma contexts
    # swapped together counted once, since the two contexts are built alike at N = 32.
    if quick:
        sample = rng.sample(list(itertools.product(ALL_PAIRS, ALL_PAIRS)), 3000)
        timing += [independent("mid", a, b) for a, b in sample]
    else:
        for a in ALL_PAIRS:
            for b in ALL_PAIRS:
                if (a[0], a[1], b[0], b[1]) <= (a[1], a[0], b[1], b[0]):
                    timing.append(independent("mid", a, b))

    # Other placements: every second TU after the first TUs that gave the longest mid intervals in
    # the full sweep of this tree, and random pairs
    leaders = [(21, 29), (2, 20), (24, 18), (26, 4), (18, 33), (17, 17), (0, 0), (10, 10)]
    for group in ("top", "mid_scan", "top_scan"):
        for a in (leaders[:2] if quick else leaders):
            timing += [independent(group, a, b) for b in (rng.sample(ALL_PAIRS, 100) if quick else ALL_PAIRS)]
        for _ in range(300 if quick else 4000):
            timing.append(independent(group, rng.choice(ALL_PAIRS), rng.choice(ALL_PAIRS)))
    worst_pairs = [((a, c), (2, 34)) for a in (2, 18, 19, 20, 21, 22, 23, 24, 25) for c in range(27, 35)]
    worst_pairs += [(rng.choice(ALL_PAIRS), rng.choice(ALL_PAIRS)) for _ in range(40 if quick else 400)]
    for lead in ((0, 0), (10, 10), (2, 34), (34, 2)):
        timing += [led(lead, a, b) for a, b in worst_pairs]
    for a in ((0, 0), (10, 26)):
        timing += [corner_rule(a, b) for b in (rng.sample(ALL_PAIRS, 50) if quick else ALL_PAIRS)]

    # Dependent pairs: every second TU after a few first TUs, and every first TU before a few
    # second TUs
    firsts = [(0, 0), (17, 17)] if quick else [(0, 0), (17, 17), (34, 2), (10, 26)]
    for size in (4, 8, 16, 32):
        for geometry in ("left", "right"):
            for full in (False, True):
                for a in firsts:
                    seconds = rng.sample(ALL_PAIRS, 60) if quick else ALL_PAIRS
                    timing += [dependent(size, geometry, full, a, b) for b in seconds]
        for b in ((34, 34), (2, 2), (0, 0), (18, 18)):
            timing += [dependent(size, "left", False, a, b) for a in (rng.sample(ALL_PAIRS, 30) if quick else ALL_PAIRS)]

    # Settings other than the plain configuration, from a generator of their own so that the cases
    # above stay as they were. At width 32 every second TU with strong smoothing after a few first
    # TUs, every first TU before the slowest second TUs, and random settings. In mid-row and for the
    # dependent pairs, every second TU after the worst first TU with strong smoothing, and random
    # settings.
    other = random.Random(seed + 1000)
    firsts = [(0, 0), (10, 26)] if quick else [(0, 0), (10, 26), (34, 34), (1, 1), (26, 10), (2, 18)]
    for a in firsts:
        seconds = other.sample(ALL_PAIRS, 100) if quick else ALL_PAIRS
        timing += [corner_rule_set("w32s", a, b, STRONG) for b in seconds]
    for b in ((0, 34), (34, 34), (2, 34), (34, 2)):
        timing += [corner_rule_set("w32s", a, b, STRONG) for a in (other.sample(ALL_PAIRS, 50) if quick else ALL_PAIRS)]
    for b in (other.sample(ALL_PAIRS, 50) if quick else ALL_PAIRS):
        timing.append(corner_rule_set("w32lead", (0, 0), b, STRONG, lead=(0, 0), above=0xF00))
    for _ in range(300 if quick else 4000):
        config, flags = random_setting(other, 2)
        timing.append(corner_rule_set("w32set", random_pair(other), random_pair(other), config, flags,
                                      beyond=other.randrange(16) << 12))
    for _ in range(50 if quick else 500):
        config, flags = random_setting(other, 2)
        timing.append(corner_rule_set("w32lead", random_pair(other), random_pair(other), config, flags,
                                      lead=random_pair(other), above=other.choice((0, 0xF00)),
                                      beyond=other.randrange(16) << 12))
    for a in ((0, 18), (21, 29)):
        timing += [independent("midset", a, b, STRONG) for b in (other.sample(ALL_PAIRS, 100) if quick else ALL_PAIRS)]
    for _ in range(300 if quick else 4000):
        config, flags = random_setting(other, 2)
        timing.append(independent("midset", random_pair(other), random_pair(other), config, flags))
    for size in (4, 8, 16, 32):
        for geometry in ("left", "right"):
            for full in (False, True):
                if size == 32:
                    seconds = other.sample(ALL_PAIRS, 30) if quick else ALL_PAIRS
                    timing += [dependent(size, geometry, full, (0, 0), b, STRONG, group="depset") for b in seconds]
                for _ in range(20 if quick else 250):
                    config, flags = random_setting(other, 2)
                    timing.append(dependent(size, geometry, full, random_pair(other), random_pair(other), config, flags,
                                            group="depset"))

    return timing, checked(rng, 150 if quick else 1500) + checked_settings(other, 50 if quick else 500)


FIELD = re.compile(r"(\w+)=(-?\d+)")


def parse(text):
    """Records of one shard's log, and the problems found in it."""
    records = []
    problems = []
    done = False
    depth = None
    for raw in text.splitlines():
        if raw.startswith("CASE "):
            parts = raw.split()
            if len(parts) < 3:
                problems.append(f"unparsable: {raw}")
                continue
            fields = dict(FIELD.findall(" ".join(parts[2:])))
            expected = {"first_a", "last_a", "first_b", "interval", "latency_rec", "latency_res",
                        "paced_latency_rec", "late_ok", "mismatches", "hang"}
            if not expected <= fields.keys():
                problems.append(f"unparsable: {raw}")
                continue
            record = {key: int(value) for key, value in fields.items()}
            record["name"] = parts[1]
            records.append(record)
            if record["hang"]:
                problems.append(f"hang: {parts[1]}")
            if record["mismatches"]:
                problems.append(f"{record['mismatches']} mismatches: {parts[1]}")
            if not record["late_ok"]:
                problems.append(f"late residuals did not leave {depth} cycles after the port: {parts[1]}")
        elif raw.startswith("CALIBRATION "):
            fields = dict(FIELD.findall(raw))
            depth = int(fields.get("depth", -1))
        elif raw.startswith("DONE "):
            fields = dict(FIELD.findall(raw))
            done = True
            if int(fields.get("errors", 1)) != 0:
                problems.append(f"harness errors: {raw}")
        elif raw.startswith(("BAD", "ERROR", "%Error", "%Warning")):
            problems.append(raw)
    if not done:
        problems.append("no DONE line")
    return records, problems, depth


def run_shard(simulator, path, check):
    arguments = [simulator, f"+cases={path}"] + ([] if check else ["+nocheck"])
    result = subprocess.run(arguments, capture_output=True, text=True)
    log = path[:-4] + ".log"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    records, problems, depth = parse(result.stdout + result.stderr)
    if result.returncode != 0:
        problems.append(f"exit status {result.returncode}")
    return records, [f"{os.path.basename(path)}: {p}" for p in problems], depth


def write_shards(folder, stem, cases, count):
    paths = []
    size = (len(cases) + count - 1) // count
    for index in range(count):
        chunk = cases[index * size:(index + 1) * size]
        if not chunk:
            continue
        path = os.path.join(folder, f"{stem}_{index:03d}.txt")
        with open(path, "w") as handle:
            handle.write("\n".join(chunk) + "\n")
        paths.append(path)
    return paths


def worst(records, key, select):
    chosen = [r for r in records if select(r["name"])]
    if not chosen:
        return None, 0
    top = max(chosen, key=lambda r: r[key])
    return top, len(chosen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--out", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--cases", help="run this case file instead of the sweep")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.endswith((".txt", ".log")):
            os.remove(os.path.join(args.out, name))

    start = time.time()
    if args.cases:
        with open(args.cases) as handle:
            cases = [text.rstrip("\n") for text in handle if text.strip() and not text.startswith("#")]
        jobs = [(path, True) for path in write_shards(args.out, "given", cases, args.jobs)]
        total = len(cases)
    else:
        timing, scored = build_cases(args.quick, args.seed)
        shards = args.jobs * (2 if args.quick else 12)
        jobs = [(path, False) for path in write_shards(args.out, "timing", timing, shards)]
        jobs += [(path, True) for path in write_shards(args.out, "checked", scored, args.jobs)]
        total = len(timing) + len(scored)
    print(f"{total} cases in {len(jobs)} shards, {args.jobs} at a time", flush=True)

    records = []
    problems = []
    depths = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_shard, args.sim, path, check) for path, check in jobs]
        for future in concurrent.futures.as_completed(futures):
            shard_records, shard_problems, depth = future.result()
            records += shard_records
            problems += shard_problems
            depths.add(depth)
    if len(records) != total:
        problems.append(f"{total} cases sent, {len(records)} reported")

    print(f"{len(records)} cases in {time.time() - start:.0f} s, residual port to output {sorted(depths)} cycles")
    print()
    print(f"{'Figure':<44} {'Cases':>8} {'Worst':>6}  Pair")
    rows = [
        ("32x32 interval, mid of CTU row", "interval", lambda n: n.startswith("mid:")),
        ("32x32 interval, top of CTU row", "interval", lambda n: n.startswith("top:")),
        ("32x32 interval, mid, first pass", "interval", lambda n: n.startswith("mid_scan:")),
        ("32x32 interval, top, first pass", "interval", lambda n: n.startswith("top_scan:")),
        ("32x32 interval, mid, behind a leading TU", "interval", lambda n: n.startswith("lead")),
        ("32x32 interval, corner rule at width 32", "interval", lambda n: n.startswith("w32:")),
        ("32x32 interval, width 32, strong smoothing", "interval", lambda n: n.startswith("w32s:")),
        ("32x32 interval, width 32, behind a TU", "interval", lambda n: n.startswith("w32lead")),
        ("32x32 interval, width 32, any setting", "interval", lambda n: n.startswith("w32set:")),
        ("32x32 interval, mid, any setting", "interval", lambda n: n.startswith("midset:")),
        ("4x4 dependent interval (tu4_dep_cycles)", "interval", lambda n: n.startswith("dep4_")),
        ("4x4 dependent interval, any setting", "interval", lambda n: n.startswith("depset4_")),
    ]
    for size in (4, 8, 16, 32):
        rows.append((f"{size}x{size} dependent, last rec to first rec", "latency_rec",
                     lambda n, s=size: n.startswith(f"dep{s}_")))
        rows.append((f"{size}x{size} dependent, last residual to first rec", "latency_res",
                     lambda n, s=size: n.startswith(f"dep{s}_")))
        rows.append((f"{size}x{size} dependent, any setting", "latency_res",
                     lambda n, s=size: n.startswith(f"depset{s}_")))
    for title, key, select in rows:
        top, count = worst(records, key, select)
        if top is None:
            print(f"{title:<44} {0:>8} {'-':>6}")
        else:
            print(f"{title:<44} {count:>8} {top[key]:>6}  {top['name']}")

    if problems:
        print()
        print(f"FAIL: {len(problems)} problems")
        for problem in problems[:40]:
            print(f"  {problem}")
        return 1
    print()
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
