"""Compare the design's outputs and kit-cell pins with those of surviving mutants.

The sign-off's mutant folder holds the flat mutated design and the command that
builds the bench on it. The bench is built again with two monitors added, which
write every output at every edge of its clock and the pins of every SRAM macro
and clock gate. Each run of the design's bench then runs once without a mutant
and once for each mutant given, and the traces are compared file by file.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MONITORS = [os.path.join(HERE, "port_trace.sv"), os.path.join(HERE, "pin_trace.sv")]


def build(mutants_dir, out_dir, jobs):
    command_file = os.path.join(mutants_dir, "bench0", "build.log.cmd")
    with open(command_file) as handle:
        command = handle.read().strip()
    if "--Mdir " not in command or "verilator" not in command:
        sys.exit(f"mutant_traces: {command_file} is not a bench build command")
    obj_dir = os.path.join(out_dir, "obj")
    command = re.sub(r"--Mdir \S+", "--Mdir " + shlex.quote(obj_dir), command)
    command = command + " " + " ".join(shlex.quote(path) for path in MONITORS)
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        if subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"mutant_traces: the bench did not build, see {out_dir}/build.log")
        compile_command = ["make", "-s", "-C", obj_dir, "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1",
                           "OPT_GLOBAL=-O1", "OBJCACHE="]
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"mutant_traces: the bench did not compile, see {out_dir}/build.log")
    return os.path.join(obj_dir, "bench")


def bench_runs(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(argument.lstrip("+") for argument in plusargs.split())
        runs.append((name, plusargs.split() + [f"+period_ns={period}"]))
    return runs


def run_one(bench, folder, run_name, plusargs, mutant):
    os.makedirs(folder, exist_ok=True)
    arguments = [bench, "+verilator+seed+1", "+verilator+rand+reset+1"] + plusargs
    arguments += [f"+trace={folder}/{run_name}.ports", f"+pins={folder}/{run_name}"]
    if mutant is not None:
        arguments.append(f"+signoff_mutant={mutant}")
    with open(f"{folder}/{run_name}.log", "w") as log:
        result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    with open(f"{folder}/{run_name}.log") as log:
        lines = [line.strip() for line in log if line.strip()]
    passed = result.returncode == 0 and any(line == "BENCH PASS" for line in lines) \
        and not any("BENCH FAIL" in line for line in lines)
    return passed


def traces(folder, run_name):
    prefix = run_name + "."
    return sorted(name for name in os.listdir(folder) if name.startswith(prefix) and not name.endswith(".log"))


def first_difference(path_a, path_b):
    with open(path_a) as file_a, open(path_b) as file_b:
        for line_a, line_b in zip(file_a, file_b):
            if line_a != line_b:
                return line_a.split()[0] + " " + line_a.split()[1]
    return "length"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutants", required=True, help="the sign-off's mutants folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutant", type=int, action="append", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("--same-ports", action="store_true",
                        help="fail when a mutant's outputs differ from the design's in any run")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    bench = build(options.mutants, options.out, options.jobs)
    runs = bench_runs(options.design)
    labels = [None] + options.mutant
    folders = {label: os.path.join(options.out, "design" if label is None else str(label)) for label in labels}

    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {}
        for label in labels:
            for run_name, plusargs in runs:
                futures[(label, run_name)] = pool.submit(run_one, bench, folders[label], run_name, plusargs, label)
        for key, future in futures.items():
            verdicts[key] = future.result()

    failures = []
    lines = ["mutant  run                  bench  outputs            pins that differ"]
    for run_name, _ in runs:
        if not verdicts[(None, run_name)]:
            failures.append(f"the design fails run {run_name}")
    for mutant in options.mutant:
        for run_name, _ in runs:
            design_files = traces(folders[None], run_name)
            mutant_files = traces(folders[mutant], run_name)
            if f"{run_name}.ports" not in design_files or design_files != mutant_files:
                failures.append(f"mutant {mutant}, run {run_name}: the trace files are missing or differ in name")
                continue
            ports = "same"
            pins = []
            for name in design_files:
                path_a = os.path.join(folders[None], name)
                path_b = os.path.join(folders[mutant], name)
                with open(path_a, "rb") as file_a, open(path_b, "rb") as file_b:
                    if file_a.read() == file_b.read():
                        continue
                if name.endswith(".ports"):
                    ports = "from " + first_difference(path_a, path_b)
                    if options.same_ports:
                        failures.append(f"mutant {mutant}, run {run_name}: outputs differ {ports}")
                else:
                    pins.append(name[len(run_name) + 1:].replace("cyllene_des_tb.dut.", "").replace(".u_pin_trace", ""))
            verdict = "pass" if verdicts[(mutant, run_name)] else "fail"
            lines.append(f"{mutant:<7} {run_name:<20} {verdict:<6} {ports:<18} {', '.join(pins) or '-'}")

    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        if not failures:
            report.write("every trace was written and compared\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
