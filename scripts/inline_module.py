#!/usr/bin/env python3
import argparse
import re


def escape(name):
    return "\\" + name + " "


def read_module(text, name):
    match = re.search(r"module\s+" + re.escape(name) + r"\s*\(([^;]*)\)\s*;(.*?)endmodule", text, re.S)
    ports = [port.strip() for port in match.group(1).split(",")]
    body = match.group(2)
    wires = re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", body, re.M)
    cells = re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M)
    return ports, wires, cells


def main():
    parser = argparse.ArgumentParser(description="Put the cells of a module in place of its instances in a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--module-netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, wires, cells = read_module(open(args.module_netlist).read(), args.module)
    text = open(args.netlist).read()
    instance = re.compile(r"^(\s*)" + re.escape(args.module) + r"\s+(\S+)\s*\((.*?)\);\n", re.S | re.M)
    found = instance.findall(text)
    if not found:
        raise SystemExit(f"inline_module: no instance of {args.module}")
    declarations = []

    def replace(match):
        indent, name, connections = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        nets = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", connections, re.S))
        if sorted(nets) != sorted(ports):
            raise SystemExit(f"inline_module: {name} connects {sorted(nets)}, the module has {sorted(ports)}")

        def net(local):
            if local in nets:
                return nets[local]
            return escape(f"{name}.{local.lstrip(chr(92)).strip()}")

        for wire in wires:
            declarations.append(f"  wire {net(wire)};\n")
        lines = []
        for cell, cell_name, pins in cells:
            cell_name = cell_name.lstrip("\\")
            pin_list = re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", pins, re.S)
            body = ",\n".join(f"{indent}  .{pin}({net(local)})" for pin, local in pin_list)
            lines.append(f"{indent}{cell} {escape(name + '.' + cell_name)} (\n{body}\n{indent});\n")
        return "".join(lines)

    text = instance.sub(replace, text)
    top_body = text.rfind(";", 0, text.index("wire")) + 1
    text = text[:top_body] + "\n" + "".join(declarations) + text[top_body:]
    open(args.output, "w").write(text)


main()
