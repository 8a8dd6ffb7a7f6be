#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path


# what the simulator itself prints at $finish, after the bench's last line
SIMULATOR_LINE = re.compile(r"- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def verdict(lines, status):
    """Why a run failed, or None when it passed."""
    if status != 0:
        return f"exit status {status}"
    for line in lines:
        if "BENCH FAIL" in line or "ERROR" in line or line.startswith("%Error"):
            return line.strip()
    printed = [line for line in lines if line.strip() and not SIMULATOR_LINE.match(line)]
    if not printed or printed[-1].strip() != "BENCH PASS":
        return "the last line is not BENCH PASS"
    return None


def build(root, design, models, out, jobs):
    bench = design["bench"]
    defines = design.get("defines") or []
    includes = (design.get("inc") or []) + (bench.get("inc") or [])
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL"]
    command += [f"-D{define}" for define in defines + (bench.get("defines") or [])]
    command += [f"-I{folder}" for folder in includes]
    command += ["--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench"]
    command += models + design["files"] + bench["files"]
    (out / "build.log.cmd").write_text(" ".join(command) + "\n")
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    return status == 0 and (out / "obj" / "bench").exists()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="the folder the bench is built and run from")
    parser.add_argument("--design", required=True, help="design JSON of the RTL, its defines and the bench")
    parser.add_argument("--cases", required=True, help="design JSON whose plusargs and first clock are run")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a kit cell or macro")
    parser.add_argument("--case", action="append", default=[], help="run only this test name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    root = Path(options.root).resolve()
    out = Path(options.out).resolve()
    (out / "runs").mkdir(parents=True, exist_ok=True)
    lines = []
    try:
        design = json.loads((root / options.design).read_text())
        cases = json.loads((root / options.cases).read_text())
        period = cases["clocks"][0]["period_ns"]
        runs = [entry for entry in cases["bench"]["plusargs"]
                if not options.case or any(f"+test={name}" in entry.split() for name in options.case)]
    except (OSError, KeyError, IndexError, ValueError) as error:
        runs = []
        lines.append(f"FAIL the design files cannot be read: {error}")
    if not runs and not lines:
        lines.append("FAIL no case to run")

    failed = 0
    if runs:
        start = time.monotonic()
        models = [str(Path(model).resolve()) for model in options.model]
        built = build(root, design, models, out, options.jobs)
        defines = " ".join(design.get("defines") or []) or "no define"
        lines.append(f"build: {options.design} with {defines}, {time.monotonic() - start:.0f} s")
        if not built:
            lines.append(f"FAIL the bench did not build, see {out / 'build.log'}")
            runs = []
        else:
            lines.append(f"cases of {options.cases} at {period} ns, run from {root}")
            lines.append(f"{'case':<24} {'result':<6} {'seconds':>8}")

    for plusargs in runs:
        name = run_name(plusargs)
        command = [str(out / "obj" / "bench"), "+verilator+seed+1", "+verilator+quiet"] + plusargs.split() \
            + [f"+period_ns={period}"]
        (out / "runs" / f"{name}.log.cmd").write_text(f"cd {root} && {' '.join(command)}\n")
        start = time.monotonic()
        try:
            result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=options.timeout)
            output = result.stdout + result.stderr
            reason = verdict(output.splitlines(), result.returncode)
        except subprocess.TimeoutExpired as error:
            output = error.stdout or ""
            output = output if isinstance(output, str) else output.decode(errors="replace")
            reason = f"time-out after {options.timeout:.0f} s"
        except OSError as error:
            output = ""
            reason = f"cannot run: {error}"
        seconds = time.monotonic() - start
        (out / "runs" / f"{name}.log").write_text(output)
        lines.append(f"{name:<24} {'pass' if reason is None else 'FAIL':<6} {seconds:>8.2f}")
        if reason is not None:
            failed += 1
            lines.append(f"FAIL {name}: {reason}")

    if runs:
        lines.append(f"FAIL {failed} of {len(runs)} cases" if failed else f"all {len(runs)} cases passed")
    Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if any(line.startswith("FAIL") for line in lines) else 0)


if __name__ == "__main__":
    main()
