#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from brf import formats, refit  # noqa: E402

BUILD = ROOT / "build" / "unit" / "refit"
BENCH = "tb/unit/brf_refit_tb.sv"
FIELD_BITS = (formats.C0_BITS, formats.C1_BITS, formats.C2_BITS)
SCALES = (4096, 5461, 7282, 0, 65535)


def draw_shifts(rng, count):
    kind = rng.integers(3)
    if kind == 0:
        return [int(v) for v in rng.integers(-1024, 1025, count)]
    if kind == 1:
        return [int(v) for v in rng.integers(-32768, 32768, count)]
    return [int(rng.choice([-32768, -1, 0, 1, 32767])) for _ in range(count)]


def draw_scale(rng):
    return int(rng.choice(SCALES)) if rng.integers(2) else int(rng.integers(0, 65536))


def pack(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def make_case(count, seed, directory):
    rng = np.random.default_rng(seed)
    # abandonments are drawn apart, so the fits stay those of the seed
    drops = np.random.default_rng(seed + 1).random(count) < 0.1
    start = [int(high) << 32 | int(low) for high, low in rng.integers(0, 1 << 32, (256, 2))]
    jobs = []
    for _ in range(count):
        job = dict(smile=None, keystone=None, band=int(rng.integers(128)), ok=bool(rng.random() < 0.85),
                   smooth=0 if rng.integers(2) else int(rng.integers(8)),
                   scale1=draw_scale(rng), scale2=draw_scale(rng), dropped=bool(drops[len(jobs)]))
        if rng.random() < 0.3:
            job["smile"] = draw_shifts(rng, 5)
        if job["smile"] is None or rng.random() < 0.8:
            job["keystone"] = draw_shifts(rng, 6)
        jobs.append(job)

    directory.mkdir(parents=True, exist_ok=True)
    lines = []
    for job in jobs:
        word = pack(job["keystone"] or [0] * 6)
        word |= pack(job["smile"] or [0] * 5) << 96
        word |= job["band"] << 176
        word |= int(job["ok"]) << 183
        word |= int(job["smile"] is not None) << 184
        word |= int(job["keystone"] is not None) << 185
        word |= job["smooth"] << 186
        word |= job["scale1"] << 189
        word |= job["scale2"] << 205
        word |= int(job["dropped"]) << 221
        lines.append(f"{word:064x}")
    (directory / "jobs.hex").write_text("\n".join(lines) + "\n")
    (directory / "coef.hex").write_text("".join(f"{w:016x}\n" for w in start))
    (directory / "params.hex").write_text(f"{count:08x}\n{60:08x}\n{seed:08x}\n{0:08x}\n")
    return jobs, start


def unlimited(g, scale1, scale2):
    curvature = g[2] * scale2
    return (g[0], ((g[1] * scale1 + (1 << 11)) >> 12) + ((curvature + (1 << 21)) >> 22),
            (curvature + (1 << 10)) >> 11)


# Each job is a frame, and a keystone job's count is published when the next keystone job
# starts, unless its frame was abandoned. Its write is made either way, because the
# measurement had ended.
def expected_counts(jobs):
    counts = []
    published = 0
    open_count = None
    for job in jobs:
        if job["keystone"] is not None:
            if open_count is not None:
                published = open_count
            open_count = None if job["dropped"] else int(job["ok"])
        counts.append(published)
    return counts


def expected(jobs, start):
    memory = list(start)
    writes = []
    limited = {}
    committed = None
    for job in jobs:
        fits = []
        if job["smile"] is not None:
            g = refit.fit_smile(job["smile"])
            committed = refit.scale(g, job["scale1"], job["scale2"])
            fits.append(("smile", g, job))
        if job["keystone"] is not None and job["ok"]:
            g = refit.fit_keystone(job["keystone"])
            fits.append(("keystone", g, job))
            targets = [(2 * job["band"], refit.scale(g, job["scale1"], job["scale2"]))]
            if committed is not None:
                targets.append((2 * job["band"] + 1, committed))
            for address, fields in targets:
                memory[address] = refit.smooth(memory[address], fields, job["smooth"])
                writes.append((address, memory[address]))

        # which side of each field's range the fit reached
        for kind, g, fit_job in fits:
            for field, (value, bits) in enumerate(zip(unlimited(g, fit_job["scale1"], fit_job["scale2"]), FIELD_BITS)):
                side = "high" if value >= 1 << (bits - 1) else "low" if value < -(1 << (bits - 1)) else "inside"
                limited[(kind, field, side)] = limited.get((kind, field, side), 0) + 1
    return writes, limited


def build(source, jobs):
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "brf_refit_tb", "-j", str(jobs), "-Mdir", str(BUILD / "obj_dir"),
               "-o", "brf_refit_tb", str(source), str(ROOT / BENCH)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / "obj_dir" / "brf_refit_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--revision", help="test rtl/brf_refit.sv as it was at this commit")
    parser.add_argument("--wrong", action="store_true", help="corrupt one expected word to see the check fail")
    args = parser.parse_args()

    source = ROOT / "rtl" / "brf_refit.sv"
    if args.revision:
        source = BUILD / "brf_refit_revision.sv"
        BUILD.mkdir(parents=True, exist_ok=True)
        source.write_text(subprocess.run(["git", "show", f"{args.revision}:rtl/brf_refit.sv"], cwd=ROOT,
                                         check=True, capture_output=True, text=True).stdout)
    binary = build(source, args.jobs)
    directory = BUILD / "case"
    jobs, start = make_case(args.count, args.seed, directory)
    want, limited = expected(jobs, start)
    if args.wrong:
        address, word = want[len(want) // 2]
        want[len(want) // 2] = (address, word ^ (1 << 22))

    run = subprocess.run([str(binary), f"+case={directory}"], cwd=ROOT, capture_output=True, text=True)
    (directory / "sim.log").write_text(run.stdout + run.stderr)
    got = []
    counts = []
    latency = []
    errors = []
    finished = False
    for line in run.stdout.splitlines():
        field = line.split()
        if field and field[0] == "WRITE":
            got.append((int(field[1]), int(field[2], 16)))
        elif field and field[0] == "COUNT":
            counts.append(int(field[2]))
        elif field and field[0] == "LATENCY":
            latency.append(int(field[1]))
        elif field and field[0] == "END":
            finished = True
        elif "BENCH FAIL" in line or "Assertion failed" in line:
            errors.append(line.strip())

    if not finished:
        errors.append("simulation did not finish")
    if len(got) != len(want):
        errors.append(f"{len(got)} coefficient writes, {len(want)} expected")
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            errors.append(f"write {index}: word {a[0]} = {a[1]:016x}, expected word {b[0]} = {b[1]:016x}")
    want_counts = expected_counts(jobs)
    if len(counts) != len(want_counts):
        errors.append(f"{len(counts)} REFIT_COUNT readings, {len(want_counts)} expected")
    for index, (a, b) in enumerate(zip(counts, want_counts)):
        if a != b:
            errors.append(f"REFIT_COUNT after job {index} is {a}, expected {b}")
            break

    # the limits must be reached on both sides of every field, and left alone as well
    for kind in ("keystone", "smile"):
        for field in range(3):
            for side in ("low", "inside", "high"):
                if not limited.get((kind, field, side)):
                    errors.append(f"no {kind} fit with field c{field} {side} its range")

    fits = sum(limited.get(("keystone", 0, side), 0) for side in ("low", "inside", "high"))
    dropped = sum(1 for job in jobs if job["dropped"] and job["keystone"] is not None)
    print(f"{len(jobs)} jobs, {fits} keystone fits, {len(got)} coefficient writes, {dropped} frames abandoned")
    for kind in ("keystone", "smile"):
        counts = ", ".join(f"c{f} {limited.get((kind, f, 'low'), 0)}/{limited.get((kind, f, 'inside'), 0)}/"
                           f"{limited.get((kind, f, 'high'), 0)}" for f in range(3))
        print(f"{kind} fits below/inside/above the range: {counts}")
    if latency:
        print(f"FIGURE refit_event_to_request_cycles {min(latency)} to {max(latency)}")
    for error in errors[:40]:
        print("MISMATCH", error)
    print("BENCH PASS" if not errors else "BENCH FAIL")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
