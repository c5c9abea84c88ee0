#!/usr/bin/env python3
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail_to_run(text):
    print(f"FAIL review table: {text}")
    sys.exit(1)


def read(path):
    try:
        return (ROOT / path).read_text()
    except OSError as error:
        fail_to_run(f"cannot read {path}: {error.strerror}")


# TABLE ROWS
def review_rows(text):
    rows = []
    for table in re.split(r"^\.\. list-table::", text, flags=re.M)[1:]:
        for block in re.split(r"^   \* - ", table, flags=re.M)[1:]:
            cells = re.split(r"^     - ", block, flags=re.M)
            if len(cells) != 5:
                fail_to_run(f"row {cells[0].split()[0] if cells[0].split() else '?'} has {len(cells)} cells, not 5")
            rows.append((cells[0].strip(), " ".join(cells[4].split())))
    return [row for row in rows if row[0] != "#"]


# NAMES THAT EXIST
def bench_runs():
    design = json.loads(read("designs/matcher.json"))
    runs = set()
    for plusargs in design["bench"]["plusargs"]:
        found = re.search(r"\+test=(\w+)", plusargs)
        if not found:
            fail_to_run(f"run {plusargs!r} of designs/matcher.json has no +test=")
        runs.add(found[1])
    return runs


def bench_cases(scenarios):
    body = re.search(r"task automatic run_test\b(.*?)endtask", scenarios, re.S)
    if not body:
        fail_to_run("no run_test task in tb/matcher_scenarios.svh")
    return set(re.findall(r'^\s*"(\w+)":', body[1], re.M))


def make_targets():
    done = subprocess.run(["make", "-pRrq", "--no-print-directory"], cwd=ROOT, capture_output=True, text=True)
    targets, skip = set(), False
    for line in done.stdout.splitlines():
        if line.startswith("# Not a target"):
            skip = True
            continue
        found = re.match(r"([A-Za-z0-9][^$#/\t=:]*):(?!=)", line)
        if found and not skip:
            targets.add(found[1])
        skip = False
    if "test" not in targets:
        fail_to_run("make printed no target list")
    return targets


def rtl_modules():
    return {name for path in sorted((ROOT / "rtl").glob("*.sv")) for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M)}


# CHECK
def check_row(row, cell, known):
    if cell.lower().startswith("none"):
        return [], [f"uncovered  {row}: {cell}"]
    faults, named = [], []
    for runs in re.finditer(r"bench runs? ((?:``\w+``(?:,? and |, )?)+)", cell):
        for name in re.findall(r"``(\w+)``", runs[1]):
            named.append(name)
            if name not in known["runs"]:
                faults.append(f"bench run {name} is not a run of designs/matcher.json")
    for literal in re.findall(r"``([^`]+)``", cell):
        if literal in named:
            continue
        if literal.startswith("make "):
            ok, kind = literal[5:] in known["targets"], "make target"
        elif literal.startswith("+test="):
            ok, kind = literal[6:] in known["cases"], "bench case"
        elif literal.startswith("FIGURE "):
            ok, kind = literal in known["bench_text"], "figure printed by the bench"
        elif ":" in literal:
            ok, kind = literal in known["pending"], "row of the pending list"
        else:
            ok, kind = literal in known["modules"], "RTL module"
        named.append(literal)
        if not ok:
            faults.append(f"{literal} is no {kind}")
    for case in re.findall(r'case "([^"]+)"', cell):
        named.append(case)
        if f'"{case}"' not in known["bench_text"]:
            faults.append(f'case "{case}" is not named in the bench')
    if not named:
        faults.append("names no bench run, case or make target")
    return faults, [] if faults else [f"ok  {row}: {', '.join(named)}"]


def main():
    review = sys.argv[1] if len(sys.argv) > 1 else "doc/design_review.rst"
    rows = review_rows(read(review))
    if not rows:
        fail_to_run(f"no table rows in {review}")
    scenarios = read("tb/matcher_scenarios.svh")
    known = {
        "runs": bench_runs(),
        "cases": bench_cases(scenarios),
        "targets": make_targets(),
        "modules": rtl_modules(),
        "pending": {line.split()[0] for line in read("tb/pending").splitlines() if line.strip()},
        "bench_text": "".join(read(path) for path in ("tb/matcher_tb.sv", "tb/matcher_scenarios.svh")),
    }

    failed = 0
    for row, cell in rows:
        faults, lines = check_row(row, cell, known)
        for line in lines:
            print(line)
        for fault in faults:
            print(f"FAIL  {row}: {fault}")
        failed += bool(faults)
    print(f"{len(rows) - failed} rows pass, {failed} fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
