#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def verilog_name(def_name):
    name = re.sub(r"\\(.)", r"\1", def_name)
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Layout:
    def __init__(self, def_path, netlist_path):
        self.layout = Path(def_path).read_text()
        self.netlist = Path(netlist_path).read_text()
        nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", self.layout, re.M | re.S)
        if not nets:
            sys.exit(f"break_spares: no NETS section in {def_path}")
        self.net_count = int(nets.group(1))
        self.nets_span = nets.span(2)
        self.statements = nets.group(2).split(";")

    def net_of(self, instance, pin):
        """Index of the DEF net statement that holds the pin."""
        pattern = re.compile(rf"\(\s*{re.escape(instance)}\s+{pin}\s*\)")
        found = [index for index, text in enumerate(self.statements) if pattern.search(text.split(" + ")[0])]
        if len(found) != 1:
            sys.exit(f"break_spares: {instance} {pin} is on {len(found)} nets in the DEF")
        return found[0]

    def net_name(self, index):
        return self.statements[index].split()[1]

    def move_pin(self, instance, pin, target):
        """Takes the pin off its DEF net and, unless target is None, puts it on net statement target."""
        source = self.net_of(instance, pin)
        self.statements[source] = re.sub(rf"\s*\(\s*{re.escape(instance)}\s+{pin}\s*\)", "",
                                         self.statements[source], count=1)
        if target is not None:
            self.statements[target] = re.sub(r"^(\s*-\s+\S+)", rf"\1 ( {instance} {pin} )", self.statements[target])

    def add_net(self, name, connections):
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        self.statements.insert(-1, f"\n    - {name} {pins} + USE SIGNAL ")
        self.net_count += 1

    def cell(self, instance):
        """Span of the netlist statement of an instance, given by its DEF name."""
        match = re.search(rf"^\s*\S+\s+{re.escape(verilog_name(instance))}\s*\([^;]*;", self.netlist, re.M)
        if not match:
            sys.exit(f"break_spares: no instance {instance} in the netlist")
        return match.span()

    def pin_net(self, instance, pin):
        start, end = self.cell(instance)
        match = re.search(rf"\.{pin}\s*\(([^()]*)\)", self.netlist[start:end])
        if not match:
            sys.exit(f"break_spares: {instance} has no pin {pin} in the netlist")
        return match.group(1)

    def set_pin(self, instance, pin, net):
        start, end = self.cell(instance)
        text = self.netlist[start:end]
        connection = f".{pin}({net})"
        if re.search(rf"\.{pin}\s*\(", text):
            text = re.sub(rf"\.{pin}\s*\([^()]*\)", lambda match: connection, text, count=1)
        else:
            text = re.sub(r"\)\s*;$", f",\n    {connection});", text)
        self.netlist = self.netlist[:start] + text + self.netlist[end:]

    def add_wire(self, name):
        self.netlist = re.sub(r"^(\s*wire\s)", rf" wire {name};\n\1", self.netlist, count=1, flags=re.M)

    def write(self, def_path, netlist_path):
        start, end = self.nets_span
        layout = self.layout[:start] + ";".join(self.statements) + self.layout[end:]
        layout = re.sub(r"^NETS \d+ ;", f"NETS {self.net_count} ;", layout, count=1, flags=re.M)
        Path(def_path).write_text(layout)
        Path(netlist_path).write_text(self.netlist)


def chain_link(chains_path):
    """The first two members of the first chain, the second's scan input fed by the first."""
    text = Path(chains_path).read_text()
    members = re.findall(r"^\s*(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s*\(\s*OUT\s+(\S+)\s*\)", text, re.M)
    if len(members) < 2:
        sys.exit(f"break_spares: no chain of two members in {chains_path}")
    return members[0], members[1], text


def main():
    parser = argparse.ArgumentParser(description="Copy a layout with one spare cell disconnected or put on a scan chain.")
    parser.add_argument("fault", choices=["floating", "chain"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="the spare cell")
    parser.add_argument("--pin", default="D", help="its input pin that is disconnected or moved")
    parser.add_argument("--chains", help="scan chains in DEF, for the chain fault")
    parser.add_argument("--output", required=True, help="folder of the copies")
    args = parser.parse_args()

    layout = Layout(args.def_file, args.netlist)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    if args.fault == "floating":
        layout.move_pin(args.instance, args.pin, None)
        layout.set_pin(args.instance, args.pin, "")
        print(f"{args.instance} {args.pin} disconnected")
    else:
        if not args.chains:
            sys.exit("break_spares: the chain fault needs --chains")
        (first, _, first_out), (second, second_in, _), chains = chain_link(args.chains)

        # the spare flop between the first two members: their link net to its
        # data input, its output to the second member's scan input
        link = layout.net_of(first, first_out)
        if layout.net_of(second, second_in) != link:
            sys.exit(f"break_spares: {first} {first_out} does not feed {second} {second_in}")
        link_net = layout.pin_net(second, second_in)
        layout.move_pin(args.instance, args.pin, link)
        layout.move_pin(second, second_in, None)
        scan_net = f"{args.instance}_scan"
        layout.add_net(scan_net, [(args.instance, "Q"), (second, second_in)])
        layout.set_pin(args.instance, args.pin, link_net)
        layout.set_pin(args.instance, "Q", scan_net)
        layout.set_pin(second, second_in, scan_net)
        layout.add_wire(scan_net)

        member = re.compile(rf"^(\s*){re.escape(first)}\s+\(.*$", re.M)
        chains = member.sub(lambda match: f"{match.group(0)}\n{match.group(1)}{args.instance} ( IN {args.pin} ) "
                            "( OUT Q )", chains, count=1)
        (output / Path(args.chains).name).write_text(chains)
        print(f"{args.instance} between {first} and {second} on net {layout.net_name(link)} and {scan_net}")

    layout.write(output / Path(args.def_file).name, output / Path(args.netlist).name)


if __name__ == "__main__":
    main()
