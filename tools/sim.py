#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ERROR_LINE = re.compile(r"\berror\b", re.IGNORECASE)
KIT_CELL = re.compile(r"^\s*(?:\(\*.*?\*\)\s*)?(\w+_ASAP7_75t_[RLS]L?)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", re.MULTILINE)


def kit_models(rtl_files, kit_dir):
    cells = set()
    for name in rtl_files:
        cells.update(KIT_CELL.findall(Path(name).read_text()))

    models = []
    for cell in sorted(cells):
        defining = [path for path in sorted(Path(kit_dir).glob("*.v"))
                    if re.search(rf"^\s*module\s+{cell}\b", path.read_text(errors="replace"), re.MULTILINE)]
        if not defining:
            sys.exit(f"no model of {cell} in {kit_dir}")
        if defining[0] not in models:
            models.append(defining[0])
    return cells, models


def run_name(plusargs, index):
    match = re.search(r"\+(?:test|exp)=(\w+)", plusargs)
    return match.group(1) if match else f"run{index}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/sim")
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--period-ns", default="0.680")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--top", help="another bench top, in place of design.json's")
    parser.add_argument("--bench-files", nargs="*", default=[], help="files of that bench after the bench's own")
    parser.add_argument("--runs", nargs="*", default=[], help="plusargs of each run of that bench")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    # A measurement bench prints its figures and no verdict, so its runs pass
    # on a clean exit alone.
    measurement = args.top is not None
    if measurement:
        shared = [name for name in bench["files"] if not name.endswith("suhl_sde_tb.sv")]
        bench = dict(bench, top=args.top, files=shared + args.bench_files, plusargs=args.runs)
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # FILE LIST
    cells, models = kit_models(design["files"], args.kit_dir)
    lines = [f"+incdir+{folder}" for folder in design["inc"] + bench["inc"]]
    lines += design["files"] + bench["files"]
    lines += [f"-v {model}" for model in models]
    file_list = build / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    print(f"kit cells {' '.join(sorted(cells))} from {' '.join(model.name for model in models)}")

    # RUNS
    # The zero-limit timing checks of the kit models mean nothing in RTL, and
    # coincident edges could set their notifiers, so specify blocks are off.
    failed = []
    start = time.monotonic()
    for index, plusargs in enumerate(bench["plusargs"]):
        name = run_name(plusargs, index)
        log = build / f"{name}.log"
        command = [args.simulator, "sim", "-f", str(file_list), "--top", bench["top"],
                   "--threads", args.threads, "-nospecify",
                   *shlex.split(plusargs), f"+period_ns={args.period_ns}"]

        run_start = time.monotonic()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.monotonic() - run_start
        log.write_text(result.stdout)

        output = result.stdout.splitlines()
        if measurement:
            passed = result.returncode == 0
        else:
            passed = "BENCH PASS" in output and "BENCH FAIL" not in output and result.returncode == 0
        if measurement:
            verdict = "ran" if passed else "failed"
        else:
            verdict = "BENCH PASS" if passed else "BENCH FAIL"
        first_error = next((line for line in output if ERROR_LINE.search(line)), "")
        if not passed:
            failed.append(name)
            if not first_error:
                first_error = f"exit {result.returncode}, no BENCH PASS"
        print(f"{name:<12} {verdict:<10} {seconds:6.1f} s  {first_error if not passed else ''}".rstrip())

    total = time.monotonic() - start
    print(f"{len(bench['plusargs']) - len(failed)} of {len(bench['plusargs'])} runs passed in {total:.1f} s, logs in {build}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
