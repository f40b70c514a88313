#!/usr/bin/env python3
"""Run the bench's workload over seeds and rounds ahead of its windows, and tabulate both schedules' figures."""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import statistics
import subprocess
import sys

FIGURES = ("flits_per_cycle", "flits_per_cycle_link_balanced",
           "host_flits_per_cycle", "host_flits_per_cycle_link_balanced")


def run(simulator, files, top, seed, rounds, out, folder):
    log = os.path.join(out, f"workload.{seed}.{rounds}.log")
    words = [files, top, str(seed), "+test=workload", f"+seed={seed}", f"+rounds={rounds}",
             f"+rounds_balanced={rounds}"]
    command = " ".join([simulator] + [shlex.quote(word) for word in words])
    with open(log, "w") as target:
        status = subprocess.run(command, shell=True, stdout=target, stderr=subprocess.STDOUT,
                                cwd=folder).returncode
    with open(log) as source:
        text = source.read()
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    verdicts = re.findall(r"^BENCH (PASS|FAIL)(.*)$", text, re.M)
    if status != 0 or verdicts != [("PASS", "")]:
        return seed, rounds, None, f"no pass (exit code {status}), see {log}"
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        return seed, rounds, None, f"no FIGURE {' '.join(missing)}, see {log}"
    return seed, rounds, {name: float(figures[name]) for name in FIGURES}, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL, models and bench files, in compile order")
    parser.add_argument("--top", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list, a top, a seed and plusargs")
    parser.add_argument("--seeds", type=int, default=32, help="seeds 1 to this")
    parser.add_argument("--rounds", type=int, nargs="+", default=[1, 4, 8, 16])
    parser.add_argument("--workload", help="schedule file to run in place of tests/cases/workload.hex")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.sources:
        if not os.path.isfile(path):
            print(f"FAIL workload sweep: {path} is missing")
            return 1
    os.makedirs(args.out, exist_ok=True)

    # the bench reads its schedules from tests/cases under the folder it runs in
    folder = os.getcwd()
    if args.workload:
        if not os.path.isfile(args.workload):
            print(f"FAIL workload sweep: {args.workload} is missing")
            return 1
        folder = os.path.abspath(os.path.join(args.out, "run"))
        cases = os.path.join(folder, "tests", "cases")
        os.makedirs(cases, exist_ok=True)
        for name in os.listdir(os.path.join("tests", "cases")):
            if name.startswith("workload"):
                shutil.copyfile(os.path.join("tests", "cases", name), os.path.join(cases, name))
        shutil.copyfile(args.workload, os.path.join(cases, "workload.hex"))

        # paths in the simulator command are relative to the project's root
        for name in os.listdir("."):
            link = os.path.join(folder, name)
            if name not in ("tests", "build") and not name.startswith(".") and not os.path.lexists(link):
                os.symlink(os.path.abspath(name), link)
    files = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(files, "w") as target:
        for path in args.sources:
            target.write(os.path.abspath(path) + "\n")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run, args.simulator, files, args.top, seed, rounds, args.out, folder)
                for rounds in args.rounds for seed in range(1, args.seeds + 1)]
        results = [job.result() for job in jobs]

    failed = [(seed, rounds, reason) for seed, rounds, _, reason in results if reason]
    with open(os.path.join(args.out, "figures.csv"), "w") as target:
        target.write("seed,rounds," + ",".join(FIGURES) + "\n")
        for seed, rounds, figures, _ in sorted(results, key=lambda item: (item[1], item[0])):
            if figures:
                target.write(f"{seed},{rounds}," + ",".join(f"{figures[name]:.3f}" for name in FIGURES) + "\n")

    print("figure                              rounds  runs  mean   median  worst  best")
    for name in FIGURES:
        for rounds in args.rounds:
            values = [figures[name] for _, ahead, figures, _ in results if figures and ahead == rounds]
            if values:
                print(f"{name:34}  {rounds:6}  {len(values):4}  {statistics.mean(values):.3f}  "
                      f"{statistics.median(values):.3f}   {min(values):.3f}  {max(values):.3f}")
    for seed, rounds, reason in failed:
        print(f"FAIL workload sweep: seed {seed}, {rounds} rounds ahead: {reason}")
    if failed:
        return 1
    print(f"PASS workload sweep: {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
