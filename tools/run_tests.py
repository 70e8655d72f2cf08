#!/usr/bin/env python3
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

KNOWN = "tests/known_failures.txt"
TIMEOUT = int(os.environ.get("TEST_TIMEOUT", "1200"))
JOBS = int(os.environ.get("TEST_JOBS", "4"))
PREREQUISITES = os.environ.get("TEST_PREREQUISITES", "")


def load_known(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            target, _, reason = line.partition(" ")
            if not reason.strip():
                sys.exit(f"{path}:{number}: a known miss needs a reason")
            known[target] = reason.strip()
    return known


def main():
    # Targets before "--" run in the background, each on its own, beside the others.
    arguments = sys.argv[1:]
    background = []
    if "--" in arguments:
        split = arguments.index("--")
        background, arguments = arguments[:split], arguments[split + 1:]
    targets = background + arguments
    if not arguments:
        sys.exit("run_tests: no test targets given")
    known = load_known(KNOWN)
    stale = sorted(set(known) - set(targets))
    log_dir = os.path.join(os.environ.get("BUILD", "build"), "test-logs")
    os.makedirs(log_dir, exist_ok=True)

    started = {}
    for target in background:
        log = open(os.path.join(log_dir, target + ".log"), "w")
        started[target] = (subprocess.Popen(["make", "--no-print-directory", target],
                                            stdout=log, stderr=subprocess.STDOUT), time.time(), log)

    # Foreground targets run in a pool of TEST_JOBS workers, after the binaries that
    # several of them share have been built once by make itself.
    def run_one(target):
        log_path = os.path.join(log_dir, target + ".log")
        start = time.time()
        if target in started:
            process, start, log = started[target]
            try:
                code = process.wait(timeout=max(1, TIMEOUT - (time.time() - start)))
            except subprocess.TimeoutExpired:
                process.kill()
                code = "timeout"
            log.close()
        else:
            with open(log_path, "w") as log:
                try:
                    code = subprocess.run(["make", "--no-print-directory", target],
                                          stdout=log, stderr=subprocess.STDOUT,
                                          timeout=TIMEOUT).returncode
                except subprocess.TimeoutExpired:
                    code = "timeout"
        return target, code, time.time() - start, log_path

    def report(target, code, seconds, log_path):
        passed = code == 0
        if passed and target in known:
            verdict = "UNEXPECTED PASS"
        elif passed:
            verdict = "pass"
        elif target in known:
            verdict = "known miss"
        else:
            verdict = "FAIL"
        results.append((target, verdict, seconds, log_path))
        print(f"{verdict:16} {target:28} {seconds:7.1f} s", flush=True)
        if verdict == "FAIL":
            with open(log_path) as log:
                tail = log.readlines()[-40:]
            sys.stdout.write("".join("    " + line for line in tail))

    results = []
    if PREREQUISITES:
        with open(os.path.join(log_dir, PREREQUISITES + ".log"), "w") as log:
            start = time.time()
            # A build that runs out of time is reported, and each test then builds what it lacks.
            try:
                code = subprocess.run(["make", "--no-print-directory", f"-j{JOBS}", "-k", PREREQUISITES],
                                      stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
                verdict = "built" if code == 0 else "build failed"
            except subprocess.TimeoutExpired:
                verdict = "build timed out"
        print(f"{verdict:16} {PREREQUISITES:28} "
              f"{time.time() - start:7.1f} s", flush=True)

    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        for outcome in as_completed([pool.submit(run_one, target) for target in arguments]):
            report(*outcome.result())
    for target in background:
        report(*run_one(target))

    for target in stale:
        print(f"{'STALE ENTRY':16} {target:28} listed in {KNOWN} but not a test target")

    passed = sum(1 for r in results if r[1] == "pass")
    failed = len(results) - passed
    misses = sum(1 for r in results if r[1] == "known miss")
    for target, verdict, _, _ in results:
        if verdict == "known miss":
            print(f"known miss: {target}: {known[target]}")
    print(f"{passed} passed, {failed} failed")
    bad = [r for r in results if r[1] in ("FAIL", "UNEXPECTED PASS")]
    if bad or stale:
        sys.exit(1)
    if misses:
        print(f"all {misses} failures are listed known misses")


if __name__ == "__main__":
    main()
