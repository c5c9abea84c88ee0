#!/usr/bin/env python3
"""Where the time of the function step goes: model builds, bench runs and mutant runs.

Reads the sign-off output folder of the CI's function step (build/ci/signoff-matcher by default).
Build times are taken from file times, run times from the simulator's own report in each log.
"""
import glob
import os
import re
import sys
from collections import defaultdict


def stamp(path):
    return os.path.getmtime(path) if os.path.exists(path) else None


def walltime(log):
    with open(log, errors="replace") as text:
        match = re.search(r"walltime ([0-9.]+) s", text.read())
    return float(match.group(1)) if match else None


def run_name(command):
    with open(command) as text:
        words = text.read().split()
    plusargs = [word[1:] for word in words if word.startswith("+") and not word.startswith(("+verilator", "+period_ns", "+signoff"))]
    return ",".join(plusargs)


def build_span(folder):
    """Seconds from the model's build command to its finished binary."""
    start = stamp(os.path.join(folder, "build.log.cmd"))
    binaries = [path for path in glob.glob(os.path.join(folder, "obj", "*")) if os.access(path, os.X_OK) and os.path.isfile(path)]
    if start is None or not binaries:
        return None
    return max(stamp(path) for path in binaries) - start


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/ci/signoff-matcher"
    if not os.path.isdir(out):
        sys.exit(f"ci_times: {out} is missing")

    print("Model builds (command to binary)")
    for name, folder in [("bench", "bench"), ("mutants", "mutants/bench0")]:
        span = build_span(os.path.join(out, folder))
        print(f"  {name:10s} {span:7.0f} s" if span is not None else f"  {name:10s} not found")
    for folder in sorted(glob.glob(os.path.join(out, "coverage", "*"))):
        span = build_span(folder)
        if span is None:
            for inner in sorted(glob.glob(os.path.join(folder, "*"))):
                if os.path.isdir(inner) and build_span(inner) is not None:
                    span = build_span(inner)
        label = "coverage/" + os.path.basename(folder)
        print(f"  {label:10s} {span:7.0f} s" if span is not None else f"  {label:10s} not found")

    draw_start = stamp(os.path.join(out, "mutants", "mutated.log.cmd"))
    draw_end = stamp(os.path.join(out, "mutants", "mutated.v"))
    if draw_start and draw_end:
        print(f"Mutant draw and model: {draw_end - draw_start:.0f} s")

    print("\nBench runs (simulator walltime)")
    for log in sorted(glob.glob(os.path.join(out, "bench", "run.*.log"))):
        name = os.path.basename(log)[4:-4]
        seconds = walltime(log)
        print(f"  {name:24s} {seconds:7.2f} s" if seconds is not None else f"  {name:24s} no walltime")

    runs = glob.glob(os.path.join(out, "mutants", "runs", "*.log"))
    by_run = defaultdict(lambda: [0, 0.0])
    times = []
    for log in runs:
        seconds = walltime(log)
        command = log + ".cmd"
        if seconds is None or not os.path.exists(command):
            continue
        entry = by_run[run_name(command)]
        entry[0] += 1
        entry[1] += seconds
        times.append(stamp(log))
    print(f"\nMutant runs: {len(runs)} logs")
    if times:
        starts = [stamp(log + ".cmd") for log in runs if os.path.exists(log + ".cmd")]
        print(f"  first start to last end: {max(times) - min(starts):.0f} s")
    for name, (count, seconds) in sorted(by_run.items(), key=lambda item: -item[1][1]):
        print(f"  {name:24s} {count:4d} runs {seconds:8.1f} s")
    proofs = os.path.join(out, "mutants", "proofs")
    if os.path.isdir(proofs):
        files = [os.path.join(proofs, name) for name in os.listdir(proofs)]
        if files:
            print(f"Proof files: first {min(map(stamp, files)) - draw_start:.0f} s, "
                  f"last {max(map(stamp, files)) - draw_start:.0f} s after the draw started")


if __name__ == "__main__":
    main()
