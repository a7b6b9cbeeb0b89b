#!/usr/bin/env python3
"""Run make targets as checks and close with 'N passed, N failed'.

Targets are given in stages separated by '/'. The targets of one stage run side by side
(up to --jobs at once), and a stage starts when the one before it has finished. A target
that fails, times out or has no rule counts as failed.
"""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

DEFAULT_TIMEOUT = 1500


def run_target(target, log_dir, timeout):
    log_path = os.path.join(log_dir, target + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(["make", "--no-print-directory", target],
                                       stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            status = process.wait(timeout=timeout)
            verdict = "pass" if status == 0 else "FAIL (exit %d)" % status
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            status = -1
            verdict = "FAIL (timeout after %d s)" % timeout
        except OSError as error:
            status = -1
            verdict = "FAIL (%s)" % error
    return target, status == 0, verdict, time.time() - start, log_path


def tail(path, lines):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()[-lines:]
    except OSError:
        return ["(no log)"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--timeout", type=int, default=DEFAULT_TIMEOUT, help="seconds per target")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    stages = [[]]
    for target in args.targets:
        if target == "/":
            stages.append([])
        else:
            stages[-1].append(target)

    results = []
    for stage in stages:
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(run_target, t, args.log_dir, args.timeout) for t in stage]
            for future in futures:
                target, passed, verdict, seconds, log_path = future.result()
                results.append((target, passed))
                print("%-12s %-32s %6.0f s  %s" % (target, verdict, seconds, log_path), flush=True)
                if not passed:
                    for line in tail(log_path, 15):
                        print("    | " + line)

    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
