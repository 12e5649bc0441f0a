#!/usr/bin/env python3
# ============================================================================
# run_models.py
# Build and check every Murphi model run
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# ----------------------------------------------------------------------------
# Runs: name, model, constant overrides, expected outcome
# ----------------------------------------------------------------------------
RUNS = [
    ("wavefront_alias",   "swc_messages", {"SCENARIO": "1", "NOC_RESETS": "0"}, "pass"),
    ("position_queued",   "swc_messages", {"SCENARIO": "2", "NOC_RESETS": "0"}, "pass"),
    ("noc_reset_cleared", "swc_messages", {"SCENARIO": "3"}, "pass"),
    ("noc_reset_kept",    "swc_messages", {"SCENARIO": "3", "KEEP_COUNTS": "true"}, "fail"),
    ("swc_reset_counted", "swc_messages", {"SCENARIO": "3", "NOC_RESETS": "0", "SWC_RESETS": "2"}, "pass"),
    ("swc_reset_one_bit", "swc_messages", {"SCENARIO": "3", "NOC_RESETS": "0", "SWC_RESETS": "2",
                                           "ONE_BIT_EPOCH": "true"}, "fail"),
    ("swc_reset",         "swc_messages", {"SCENARIO": "4", "NOC_RESETS": "0", "SWC_RESETS": "1"}, "pass"),
    ("position_ack",      "swc_messages", {"SCENARIO": "5", "NOC_RESETS": "0"}, "pass"),
    ("position_no_ack",   "swc_messages", {"SCENARIO": "5", "NOC_RESETS": "0", "WAIT_FOR_ACK": "false"}, "fail"),
    ("port_reset_rebase", "swc_messages", {"SCENARIO": "6", "NOC_RESETS": "0", "CORE_RESETS": "1", "REBASES": "1"},
     "pass"),
    ("port_reset_kept",   "swc_messages", {"SCENARIO": "6", "NOC_RESETS": "0", "CORE_RESETS": "1", "REBASES": "1",
                                           "RESET_KEEPS_VALID": "true", "RESET_FINISHES_FILL": "true",
                                           "TAG_CHECK": "false"}, "fail"),
    ("port_reset_fill",   "swc_messages", {"SCENARIO": "6", "NOC_RESETS": "0", "CORE_RESETS": "1", "REBASES": "1",
                                           "RESET_FINISHES_FILL": "true", "TAG_CHECK": "false"}, "fail"),
    ("port_reset_noc",    "swc_messages", {"SCENARIO": "6", "NOC_RESETS": "1", "CORE_RESETS": "1"}, "pass"),
    ("port_reset_swc",    "swc_messages", {"SCENARIO": "6", "NOC_RESETS": "0", "SWC_RESETS": "1", "CORE_RESETS": "1"},
     "pass"),
    ("port_reset_held",   "swc_messages", {"SCENARIO": "6", "NOC_RESETS": "0", "CORE_RESETS": "1",
                                           "RESET_RELEASED": "false"}, "pass"),
    ("port_reset_wait",   "swc_messages", {"SCENARIO": "6", "NOC_RESETS": "0", "CORE_RESETS": "1",
                                           "RESET_RELEASED": "false", "GRANT_WAITS_RESET": "true"}, "fail"),
    ("picture_move",      "swc_messages", {"SCENARIO": "7", "NOC_RESETS": "0", "REBASES": "1"}, "pass"),
    ("picture_move_late", "swc_messages", {"SCENARIO": "7", "NOC_RESETS": "0", "REBASES": "1",
                                           "RETAG_AT_FILL_END": "true", "TAG_CHECK": "false"}, "fail"),
    ("pipeline",          "swc_pipeline", {}, "pass"),
    ("pipeline_stage6",   "swc_pipeline", {"EXTRA_STAGE_BANK1": "true", "DRAIN_CHECK": "false"}, "fail"),
]

# Errors of which a failing run must report one; any other is a wrong result
EXPECTED_ERROR = {
    "noc_reset_kept":    ('liveness property "every accepted descriptor is answered" violated',),
    "swc_reset_one_bit": ("beat of the current epoch with no fetch",
                          "beat of a burst from before the reset stored"),
    "port_reset_kept":   ("block returns a sample of a retired picture",),
    "port_reset_fill":   ("block returns a sample of a retired picture",),
    "port_reset_wait":   ('liveness property "every queued column of a port out of reset is fetched" violated',),
    "picture_move_late": ("block returns a sample of a retired picture",),
    "pipeline_stage6":   ("two responses in one cycle",),
}


def with_constants(text, overrides):
    for name, value in overrides.items():
        text, count = re.subn(rf"^(\s*{name}\s*:\s*)[^;]+;", rf"\g<1>{value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found once")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--rumur", default="rumur")
    parser.add_argument("--cc", default="cc")
    parser.add_argument("--time-limit", type=int, default=300)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--expected", choices=["pass", "fail"], default=None)
    args = parser.parse_args()

    if shutil.which(args.rumur) is None or shutil.which(args.cc) is None:
        print(f"model: {args.rumur} or {args.cc} not found")
        return 1
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    failures = 0
    print(f"{'run':20} {'expected':8} {'result':8} {'states':>10} {'seconds':>8}")
    for name, model, overrides, expected in RUNS:
        if args.only and name not in args.only:
            continue
        if args.expected and expected != args.expected:
            continue
        source = build / f"{name}.m"
        source.write_text(with_constants((HERE / f"{model}.m").read_text(), overrides))
        verifier = build / name
        subprocess.run([args.rumur, "--deadlock-detection", "stuck", "--threads", str(args.threads),
                        str(source), "-o", f"{verifier}.c"], check=True, stdout=subprocess.DEVNULL)
        subprocess.run([args.cc, "-O2", "-mcx16", "-pthread", "-o", str(verifier), f"{verifier}.c"],
                       check=True)

        start = time.monotonic()
        log = build / f"{name}.log"
        try:
            with open(log, "w") as handle:
                code = subprocess.run([str(verifier)], stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=args.time_limit).returncode
        except subprocess.TimeoutExpired:
            code = None
        seconds = time.monotonic() - start
        text = log.read_text()
        states = re.findall(r"^\s*(\d+) states, \d+ rules fired", text, flags=re.M)

        # A time-out or a crash is never a result
        if code is None:
            result = "timeout"
        elif code == 0 and "No error found" in text:
            result = "pass"
        elif code == 1 and "error(s) found" in text:
            wanted = EXPECTED_ERROR.get(name, ("",))
            result = "fail" if any(error in text for error in wanted) else "other"
        else:
            result = f"crash {code}"
        if result != expected:
            failures += 1
        print(f"{name:20} {expected:8} {result:8} {states[-1] if states else '-':>10} {seconds:8.1f}")
        sys.stdout.flush()

    print("model: PASS" if failures == 0 else f"model: FAIL ({failures} runs not as expected)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
