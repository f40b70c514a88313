#!/usr/bin/env python3
"""Run every test of the bench's run list over many seeds in four states, and list the runs that fail."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys


def fail(text):
    print(f"FAIL bench seeds: {text}")
    sys.exit(1)


def read_runs(path):
    tests = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            names = [word[len("+test="):] for word in words if word.startswith("+test=")]
            if len(names) != 1:
                fail(f"{path}: a line without exactly one +test=: {line.strip()}")
            extra = [word for word in words if not word.startswith(("+test=", "+seed="))]
            tests.append((names[0], extra))
    if not tests:
        fail(f"{path} lists no test")
    return tests


def run(simulator, files, top, test, extra, seed, out):
    log = os.path.join(out, f"{test}.{seed}.log")
    words = [files, top, str(seed), f"+test={test}", f"+seed={seed}"] + extra
    command = " ".join([simulator] + [shlex.quote(word) for word in words])
    with open(log, "w") as target:
        status = subprocess.run(command, shell=True, stdout=target, stderr=subprocess.STDOUT).returncode
    with open(log) as source:
        text = source.read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)(.*)$", text, re.M)
    if status == 0 and verdicts == [("PASS", "")]:
        return test, seed, None
    if verdicts and verdicts[0][0] == "FAIL":
        return test, seed, verdicts[0][1].strip()
    return test, seed, f"no verdict (exit code {status}), see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL, models and bench files, in compile order")
    parser.add_argument("--top", required=True)
    parser.add_argument("--runs", required=True, help="the bench's run list, one +test= a line")
    parser.add_argument("--first-seed", type=int, default=1001)
    parser.add_argument("--seeds", type=int, default=20, help="seeds a test")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--simulator", required=True, help="command that takes a file list, a top, a seed and plusargs")
    parser.add_argument("--include", action="append", default=[], help="include folder of the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-failures", help="file of the runs that must fail, 'TEST SEED' a line")
    args = parser.parse_args()

    for path in args.sources + [args.runs]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    tests = read_runs(args.runs)
    os.makedirs(args.out, exist_ok=True)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as target:
        for folder in args.include:
            target.write(f"-I{os.path.abspath(folder)}\n")
        for path in args.sources:
            target.write(os.path.abspath(path) + "\n")

    # runs
    seeds = range(args.first_seed, args.first_seed + args.seeds)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run, args.simulator, files, args.top, test, extra, seed, args.out)
                for test, extra in tests for seed in seeds]
        results = [job.result() for job in jobs]
    failed = sorted((test, seed, reason) for test, seed, reason in results if reason is not None)
    for test, seed, reason in failed:
        print(f"FAIL bench seeds: {test} seed {seed}: {reason}")

    if args.expect_failures:
        with open(args.expect_failures) as source:
            wanted = sorted(tuple(line.split()) for line in source if line.strip())
        found = sorted((test, str(seed)) for test, seed, _ in failed)
        if found != wanted:
            print(f"FAIL bench seeds: runs {wanted} should fail, {found} did")
            return 1
        print(f"PASS bench seeds catches: {len(wanted)} failing runs of {len(results)} were found")
        return 0
    if failed:
        print(f"FAIL bench seeds: {len(failed)} of {len(results)} runs failed")
        return 1
    print(f"PASS bench seeds: {len(results)} runs, {len(tests)} tests with seeds "
          f"{args.first_seed} to {args.first_seed + args.seeds - 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
