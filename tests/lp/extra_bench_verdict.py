#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

STREAM_GATES = re.compile(r"^census: stream gates (\d+) (\d+) \(link\) and (\d+) (\d+) \(pixel\)")
DECODER_GATES = re.compile(r"^census: .*, (\d+) decoder gates with (\d+) windows checked")
INFERRED = re.compile(r"^census: (\d+) inferred register gates, (\d+) clocked, (\d+) passed a clock edge, "
                      r"(\d+) held off the whole run")
CYCLES = re.compile(r"^census: latched enable checked in (\d+) cycles of inferred gates and (\d+) of the block's")


def inferred_in(netlist, cell):
    names = re.findall(rf"^\s*{re.escape(cell)}\s+(\S+)", Path(netlist).read_text(), re.M)
    return sum(1 for name in names if "clockgate" in name)


def judge(log, status, inferred):
    """The run's figures, or the reason it failed."""
    if not log.is_file():
        return None, f"no log {log}"
    lines = log.read_text(errors="replace").splitlines()
    code = status.read_text().strip() if status.is_file() else "missing"
    if code != "0":
        return None, f"exit status {code}"
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("ERROR"):
            return None, line.strip()
    if "BENCH PASS" not in (line.strip() for line in lines):
        return None, "no BENCH PASS line"

    found = {}
    for line in lines:
        for key, pattern in (("stream", STREAM_GATES), ("decoder", DECODER_GATES), ("inferred", INFERRED),
                             ("cycles", CYCLES)):
            match = pattern.match(line)
            if match:
                found[key] = [int(value) for value in match.groups()]
    missing = [key for key in ("stream", "decoder", "inferred", "cycles") if key not in found]
    if missing:
        return None, f"no census line for {', '.join(missing)}"
    if found["stream"] != [1, 1, 1, 1]:
        return None, "stream gates {} {} (link) and {} {} (pixel), expected one each".format(*found["stream"])
    if found["decoder"][0] != 6:
        return None, f"{found['decoder'][0]} decoder gates, expected 6"
    gates, clocked, passed, held = found["inferred"]
    if gates != inferred:
        return None, f"{gates} inferred gates under the checker, the netlist has {inferred}"
    if clocked != gates:
        return None, f"{gates - clocked} inferred gates saw no clock edge"
    return (f"block gates 1 1 1 1 and {found['decoder'][0]}; {gates} inferred gates, {clocked} clocked, "
            f"{passed} passed a clock edge, {held} held off; latched enable checked in {found['cycles'][0]} and "
            f"{found['cycles'][1]} cycles"), None


def main():
    parser = argparse.ArgumentParser(description="verdict of the extra bench's runs on a gated netlist")
    parser.add_argument("--config", required=True, help="sign-off configuration with the extra bench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--runs", required=True, help="folder of test=NAME.log and test=NAME.status")
    parser.add_argument("--case", action="append", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = 0
    try:
        benches = tomllib.loads(Path(args.config).read_text()).get("extra_bench", [])
        plusargs = [entry.split() for bench in benches for entry in bench.get("plusargs", [])]
        inferred = inferred_in(args.netlist, args.cell)
    except (OSError, tomllib.TOMLDecodeError) as error:
        plusargs = []
        inferred = -1
        lines.append(f"FAIL cannot read the inputs: {error}")
        failed += 1

    for case in args.case if inferred >= 0 else []:
        if [f"+test={case}"] not in plusargs:
            lines.append(f"FAIL test={case}: not a run of the extra bench in {args.config}")
            failed += 1
            continue
        runs = Path(args.runs)
        figures, reason = judge(runs / f"test={case}.log", runs / f"test={case}.status", inferred)
        if reason:
            lines.append(f"FAIL test={case}: {reason}")
            failed += 1
        else:
            lines.append(f"PASS test={case}: {figures}")
    if not failed:
        lines.append(f"all {len(args.case)} runs of the extra bench passed on {args.netlist}")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
