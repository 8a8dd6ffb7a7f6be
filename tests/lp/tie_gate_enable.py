#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def count_up(text, name, added):
    def raised(match):
        return f"{match.group(1)}{int(match.group(2)) + added}{match.group(3)}"
    return re.sub(rf"^(\s*{name}\s+)(\d+)(\s*;)", raised, text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="copy of a DEF with one clock gate's test enable on a tie-low cell")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True, help="the damaged DEF")
    parser.add_argument("--instance", help="the gate, as in the DEF or without its escapes; the first gate by default")
    parser.add_argument("--record", help="file that receives the gate's name")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--pin", default="SCE")
    parser.add_argument("--tie-cell", default="sg13g2_tielo")
    parser.add_argument("--tie-pin", default="L_LO")
    parser.add_argument("--name", default="gate_enable_fault", help="name of the new tie cell and net")
    args = parser.parse_args()

    if not Path(args.layout).is_file():
        sys.exit(f"tie_gate_enable: no file {args.layout}")
    text = Path(args.layout).read_text()
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"tie_gate_enable: no COMPONENTS or NETS section in {args.layout}")

    gates = re.findall(rf"^\s*-\s+(\S+)\s+{re.escape(args.cell)}\b", components.group(1), re.M)
    if args.instance:
        gates = [gate for gate in gates if args.instance in (gate, plain(gate))]
    if not gates:
        sys.exit(f"tie_gate_enable: no {args.cell} {args.instance or ''} in {args.layout}")
    gate = gates[0]
    if re.search(rf"^\s*-\s+{re.escape(args.name)}\s", components.group(1) + nets.group(1), re.M):
        sys.exit(f"tie_gate_enable: {args.name} exists in {args.layout}")

    # the pin leaves its net, a new tie cell drives it on a net of its own
    pin = re.compile(rf"\(\s*{re.escape(gate)}\s+{re.escape(args.pin)}\s*\)")
    start, end = nets.span(1)
    statements = re.split(r"(?<!\\);", text[start:end])
    found = [index for index, statement in enumerate(statements) if pin.search(re.split(r"\s\+\s", statement)[0])]
    if len(found) != 1:
        sys.exit(f"tie_gate_enable: {plain(gate)} {args.pin} is on {len(found)} nets")
    old_net = statements[found[0]].split()[1]
    statements[found[0]] = pin.sub("", statements[found[0]], count=1)
    statements.insert(-1, f"\n    - {args.name} ( {args.name} {args.tie_pin} ) ( {gate} {args.pin} ) + USE SIGNAL ")
    text = text[:start] + ";".join(statements) + text[end:]
    component = f"    - {args.name} {args.tie_cell} + UNPLACED ;\n"
    text = re.sub(r"^(\s*END\s+COMPONENTS)", lambda match: component + match.group(1), text, count=1, flags=re.M)
    text = count_up(count_up(text, "COMPONENTS", 1), "NETS", 1)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    if args.record:
        Path(args.record).write_text(plain(gate) + "\n")
    print(f"{plain(gate)} {args.pin} moved from {plain(old_net)} to {args.name}, driven by {args.tie_cell} {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
