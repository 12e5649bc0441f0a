#!/usr/bin/env python3
# ============================================================================
# run_proof.py
# Runs formal proofs and bad cases and judges each
# ============================================================================
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
# Each job names its harness, the RTL file that its patch mutates and the
# copy that the patch writes.
JOBS = {
    "credit": ("credit_miter.sv", "rtl/swc_axi_rd.sv", "swc_axi_rd_mutant.sv"),
    "strip": ("strip_miter.sv", "rtl/swc_agu.sv", "swc_agu_mutant.sv"),
    "xbar_gating": ("xbar_gating_miter.sv", "rtl/swc_xbar.sv", "swc_xbar_mutant.sv"),
    "scoreboard_gating": ("scoreboard_gating_miter.sv", "rtl/swc_scoreboard.sv",
                          "swc_scoreboard_mutant.sv"),
    "reg_bank_gating": ("reg_bank_gating_miter.sv", "rtl/swc_reg_bank.sv",
                        "swc_reg_bank_mutant.sv"),
    "unreached": ("unreached_miter.sv", "rtl/swc_scoreboard.sv", "swc_scoreboard_unreached.sv"),
}


def make_mutant(job, mutants):
    _, source, copy = JOBS[job]
    patch = os.path.join(HERE, f"{job}_mutant.patch")
    target = os.path.join(mutants, copy)
    os.makedirs(mutants, exist_ok=True)
    for stale in (target, target + ".rej", target + ".orig"):
        if os.path.exists(stale):
            os.remove(stale)
    with open(patch, "rb") as handle:
        result = subprocess.run(
            ["patch", "--quiet", "--fuzz=0", "--no-backup-if-mismatch",
             "-o", target, os.path.join(ROOT, source)],
            stdin=handle, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(target):
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit(f"proof: patch {patch} does not apply to {source}")


def summary_lines(log):
    """Lines of the run's log that tell what it decided."""
    wanted = re.compile(r"successful proof|Temporal induction|failed assertion|"
                        r"reached cover statement|DONE \(")
    with open(log, encoding="utf-8", errors="replace") as handle:
        return [line.rstrip() for line in handle if wanted.search(line)]


def run(job, task, expect, work, timeout):
    """Runs one task of a job and returns its report lines and verdict."""
    harness = JOBS[job][0]
    run_dir = os.path.join(work, f"{job}_{task}")
    name = f"{job} {task}"
    env = dict(os.environ, PROJECT_ROOT=ROOT, FORMAL_SOURCE=HERE,
               FORMAL_MUTANTS=os.path.join(work, "mutants"), TMPDIR="/tmp")

    # On a time-out sby is sent SIGTERM, on which it ends the solvers that
    # it started in process groups of their own.
    start = time.time()
    process = subprocess.Popen(
        ["sby", "-f", "-d", run_dir, os.path.join(HERE, f"{job}.sby"), task],
        env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    try:
        returncode = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.send_signal(signal.SIGTERM)
        try:
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
        returncode = None
    seconds = time.time() - start

    status = "MISSING"
    status_file = os.path.join(run_dir, "status")
    if os.path.isfile(status_file):
        with open(status_file, encoding="utf-8") as handle:
            words = handle.read().split()
        status = words[0] if words else "EMPTY"
    log = os.path.join(run_dir, "logfile.txt")
    lines = summary_lines(log) if os.path.isfile(log) else []

    problems = []
    if returncode is None:
        problems.append(f"no answer within {timeout} s")
    if expect == "pass":
        if status != "PASS" or returncode != 0:
            problems.append(f"status {status}, exit {returncode}, where a proof is needed")
    else:
        failed = [line for line in lines if "summary:" in line and "failed assertion" in line]
        if status != "FAIL" or returncode != 2:
            problems.append(f"status {status}, exit {returncode}, where a counterexample is needed")
        elif not failed:
            problems.append("no failed assertion named")
        elif any(harness not in line for line in failed):
            problems.append("an assertion outside the claim failed")

    report = ["  " + line for line in lines]
    if problems:
        report.append(f"FAIL  {name}: " + "; ".join(problems) + f" ({seconds:.0f} s, {run_dir})")
        return report, False
    if expect == "fail":
        verdict = "counterexample as expected"
    elif any("reached cover statement" in line for line in lines):
        verdict = "every cover reached"
    else:
        verdict = "proved"
    report.append(f"PASS  {name}: {verdict} in {seconds:.0f} s")
    return report, True


def main():
    parser = argparse.ArgumentParser(description="Runs formal proofs and bad cases side by side.")
    parser.add_argument("runs", nargs="+", metavar="JOB:TASK:EXPECT",
                        help="for example credit:prove:pass or strip:reset_kept:fail")
    parser.add_argument("--dir", required=True, help="folder for the runs")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--parallel", type=int, default=2, help="runs at a time")
    args = parser.parse_args()

    work = os.path.abspath(args.dir)
    specs = []
    for text in args.runs:
        fields = text.split(":")
        if len(fields) != 3 or fields[0] not in JOBS or fields[2] not in ("pass", "fail"):
            sys.exit(f"proof: cannot read {text}")
        specs.append(tuple(fields))

    for job in sorted({spec[0] for spec in specs}):
        make_mutant(job, os.path.join(work, "mutants"))

    with ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        results = list(pool.map(lambda spec: run(*spec, work, args.timeout), specs))

    for report, _ in results:
        print("\n".join(report))
    passed = sum(1 for _, good in results if good)
    print(f"proof: {passed} of {len(results)} as expected")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
