#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

BENCH = {
    "icm_quadrant": ("design.json", "tests/fourstate/icm_fourstate_tb.sv", "icm_fourstate_tb"),
    "icm_slice": ("designs/icm_slice.json", "tests/fourstate/icm_slice_fourstate_tb.sv", "icm_slice_fourstate_tb"),
}
MODELS = ["tests/fourstate/icm_fourstate_pkg.sv", "tests/fourstate/icg_cell_model.sv", "macros/fakeregfile_64x64.v"]


def stop(out, level, text):
    verdict = f"four-state {level}: FAIL {text}"
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        handle.write(verdict + "\n")
    sys.exit(verdict)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(BENCH))
    parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL files named in the design file")
    parser.add_argument("--work", default="build/checks/fourstate")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    # A stale verdict must never outlive a run that stops early.
    out = args.out or os.path.join("build/checks", f"fourstate_{args.level}.txt")
    if os.path.exists(out):
        os.remove(out)

    design_file, bench, top = BENCH[args.level]
    with open(design_file) as handle:
        rtl = [os.path.join(args.rtl, os.path.basename(name)) for name in json.load(handle)["files"]]
    sources = MODELS + rtl + [bench]
    missing = [name for name in sources if not os.path.exists(name)]
    if missing:
        stop(out, args.level, f"missing {' '.join(missing)}")

    work = os.path.join(args.work, args.level)
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "bench.vvp")
    log = os.path.join(work, "run.log")
    start = time.time()

    # COMPILE
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", top] + sources,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(compile_log).read()[-3000:])
        stop(out, args.level, f"iverilog stopped with status {result.returncode}, see {compile_log}")
    compiled = time.time()

    # RUN
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", image],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        stop(out, args.level, "vvp ran past 30 minutes")
    lines = open(log).read().splitlines()
    report = [line for line in lines if line.startswith("FOURSTATE")]
    print("\n".join(report))

    verdicts = [line for line in report if line.startswith(("FOURSTATE PASS", "FOURSTATE FAIL"))]
    summary = f"compile {compiled - start:.0f} s, run {time.time() - compiled:.0f} s"
    passed = result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("FOURSTATE PASS")
    if result.returncode != 0:
        verdict = f"four-state {args.level}: FAIL vvp stopped with status {result.returncode} ({summary})"
    elif not passed:
        verdict = f"four-state {args.level}: FAIL see {log} ({summary})"
    else:
        verdict = f"four-state {args.level}: PASS ({summary})"
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(report + [verdict]) + "\n")
    print(verdict)
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
