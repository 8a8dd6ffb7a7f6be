#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

REGISTER = "sg13g2_dfrbp_1"


def fail(message):
    sys.exit(f"make_top: {message}")


def block_ports(netlist, top):
    """Bit names and directions of the block's ports, from its netlist."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports, buses = {}, {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        if direction == "inout":
            fail(f"inout ports are not handled: {names}")
        for name in (word.strip() for word in names.split(",")):
            buses[name] = (int(msb), int(lsb)) if msb else None
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"no ports found in module {top}")
    return ports, buses


def sdc_commands(sdc):
    """Commands of a written SDC, with continued lines joined."""
    text = re.sub(r"\\\n\s*", " ", Path(sdc).read_text())
    return [line for line in text.splitlines() if line and not line.startswith("#")]


def sdc_facts(sdc):
    """Clocks with periods, each port's clock, and the ports held constant with their values."""
    clocks, port_clock, constant = {}, {}, {}
    for line in sdc_commands(sdc):
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line)[1]
            period = float(re.search(r"-period (\S+)", line)[1])
            source = re.search(r"get_ports \{?([^}\]]+)\}?\]", line)[1].strip()
            clocks[name] = {"period": period, "port": source}
        elif line.startswith(("set_input_delay", "set_output_delay")):
            clock = re.search(r"-clock \[get_clocks \{?([^}\]]+)\}?\]", line)[1].strip()
            names = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)[1].split()
            for name in names:
                port_clock.setdefault(name, set()).add(clock)
        elif line.startswith("set_case_analysis"):
            value = line.split()[1]
            names = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)[1].split()
            constant.update((name, value) for name in names)
    return clocks, port_clock, constant


def sdc_exception_ports(sdc):
    """{port: maximum delay} of the ports that a maximum delay starts from, such as the asynchronous reset."""
    found = {}
    for line in sdc_commands(sdc):
        if not line.startswith("set_max_delay"):
            continue
        match = re.search(r"-from \[get_ports \{([^}]+)\}\]", line)
        if not match:
            continue
        words = line.split()
        value = words[-1] if re.fullmatch(r"[0-9.]+", words[-1]) else words[1]
        for port in match[1].split():
            found[port] = float(value)
    return found


def budgets(toml_files, mode):
    """Port entries of the configuration in the given mode, in their order."""
    entries = []
    for file in toml_files:
        for entry in tomllib.loads(Path(file).read_text()).get("timing", {}).get("port", []):
            if "modes" in entry and mode not in entry["modes"]:
                continue
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            entries.append((names, entry))
    return entries


def budget_of(port, direction, entries, period):
    """[min, max] external delay of a port: the first entry with a budget binds."""
    key = "input" if direction == "input" else "output"
    for names, entry in entries:
        if not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if f"{key}_ns" in entry:
            return [float(value) for value in entry[f"{key}_ns"]]
        if f"{key}_pct" in entry:
            return [float(value) * period / 100 for value in entry[f"{key}_pct"]]
    return None


def group_body(text, start):
    """Text of the group whose opening brace is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for match in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if match[0] == "{" else -1
        if not depth:
            return text[opening + 1:opening + match.start()]
    fail("unbalanced braces in the model")


def liberty_latency(liberty, clocks):
    """Midpoint of the shortest and longest clock tree path of each clock pin, at the first table point."""
    text = Path(liberty).read_text()
    latency = {}
    for clock, facts in clocks.items():
        pin = re.search(r'pin\("%s"\)' % re.escape(facts["port"]), text)
        if not pin:
            fail(f"the model has no pin {facts['port']}")
        body = group_body(text, pin.end())
        ends = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(r'timing_type : %s;.*?cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"' % kind, body, re.S)
            if not arc:
                fail(f"the model gives no {kind} for {facts['port']}")
            ends[kind] = float(arc[1].split(",")[0])
        latency[clock] = ends
    return latency


def escape(name):
    return name.replace("[", "_").replace("]", "")


def write_verilog(path, top, block, ports, buses, roles):
    clocks = sorted(port for port, role in roles.items() if role["kind"] == "clock")
    held = sorted(port for port, role in roles.items() if role["kind"] == "constant")
    lines = [f"module {top} ({', '.join(clocks + held + ['top_rst_n'])});"]
    for port in clocks + held + ["top_rst_n"]:
        lines.append(f"  input {port};")
    nets = {}
    for port, direction in ports.items():
        role = roles[port]
        if role["kind"] in ("clock", "constant"):
            nets[port] = port
            continue
        net = f"{'to' if direction == 'input' else 'from'}_{escape(port)}"
        nets[port] = net
        lines.append(f"  wire {net};")
        lines.append(f"  wire {net}_n;")
        register = f"{'launch' if direction == 'input' else 'capture'}_{escape(port)}"
        if direction == "input":
            # each register toggles on its own, so that no two inputs of the block carry one signal
            lines.append(f"  {REGISTER} {register} (.CLK({role['clock']}), .D({net}_n), .RESET_B(top_rst_n), "
                         f".Q({net}), .Q_N({net}_n));")
        else:
            lines.append(f"  {REGISTER} {register} (.CLK({role['clock']}), .D({net}), .RESET_B(top_rst_n), "
                         f".Q({net}_n));")
    connections = []
    for name, bits in buses.items():
        if bits is None:
            connections.append(f"    .{name}({nets[name]})")
        else:
            step = -1 if bits[0] >= bits[1] else 1
            joined = ", ".join(nets[f"{name}[{bit}]"] for bit in range(bits[0], bits[1] + step, step))
            connections.append(f"    .{name}({{{joined}}})")
    lines.append(f"  {block} u_block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's final netlist, for its port list")
    parser.add_argument("--sdc", required=True, help="the constraints that the models were made with")
    parser.add_argument("--liberty", required=True, help="the block's model at this corner")
    parser.add_argument("--config", action="append", required=True, help="limits and configuration with port budgets")
    parser.add_argument("--mode", default="func", help="the mode whose port budgets apply")
    parser.add_argument("--compare", action="append", default=[],
                        help="a pattern of the ports to time and compare; every port when none is given")
    parser.add_argument("--block", default="cyllene_des")
    parser.add_argument("--top", default="cyllene_des_top")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--ports", required=True, help="table of the ports' roles, JSON")
    parser.add_argument("--registers", required=True, help="each timed port with its register, for the timer")
    args = parser.parse_args()

    ports, buses = block_ports(args.netlist, args.block)
    clocks, port_clock, constant = sdc_facts(args.sdc)
    excepted = sdc_exception_ports(args.sdc)
    entries = budgets(args.config, args.mode)
    tree = liberty_latency(args.liberty, clocks)
    latency = {clock: (ends["min_clock_tree_path"] + ends["max_clock_tree_path"]) / 2 for clock, ends in tree.items()}
    clock_ports = {facts["port"]: name for name, facts in clocks.items()}

    roles = {}
    for port, direction in ports.items():
        if port in clock_ports:
            roles[port] = {"kind": "clock", "direction": direction}
        elif port in constant:
            roles[port] = {"kind": "constant", "direction": direction, "value": constant[port]}
        elif port in excepted:
            roles[port] = {"kind": "exception", "direction": direction}
        else:
            found = port_clock.get(port)
            if not found or len(found) != 1:
                fail(f"port {port} has {'no clock' if not found else 'several clocks'} in {args.sdc}")
            clock = next(iter(found))
            budget = budget_of(port, direction, entries, clocks[clock]["period"])
            if budget is None:
                fail(f"port {port} has no budget in {', '.join(args.config)}")
            roles[port] = {"kind": "data", "direction": direction, "clock": clock, "budget": budget}
    # the reset is launched on the clock of the shortest period, which bounds it
    fastest = min(clocks, key=lambda name: clocks[name]["period"])
    for port, role in roles.items():
        if role["kind"] == "exception":
            role["clock"] = fastest

    write_verilog(args.verilog, args.top, args.block, ports, buses, roles)

    uncertainty = {}
    for line in sdc_commands(args.sdc):
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
        if match:
            uncertainty[match[1], match[3]] = float(match[2])
    sdc = []
    for name, facts in clocks.items():
        sdc.append(f"create_clock -name {name} -period {facts['period']} [get_ports {facts['port']}]")
        for side in ("setup", "hold"):
            if (side, name) not in uncertainty:
                fail(f"no {side} uncertainty of {name} in {args.sdc}")
            sdc.append(f"set_clock_uncertainty -{side} {uncertainty[side, name]} [get_clocks {name}]")
    sdc.append("set_propagated_clock [all_clocks]")
    for port in sorted(port for port, role in roles.items() if role["kind"] == "constant"):
        sdc.append(f"set_case_analysis {roles[port]['value']} [get_ports {port}]")
    sdc.append("")
    # the block's constraints count port delays from its mean clock arrival; the midpoint of the model's shortest
    # and longest clock latency stands for it
    sdc.append("# external delays")
    for port, role in roles.items():
        if role["kind"] not in ("data", "exception"):
            continue
        name = escape(port)
        shift = latency[role["clock"]] if role["kind"] == "data" else 0.0
        if role["direction"] == "input":
            register = f"launch_{name}"
            low, high = role.get("budget", [0.0, 0.0])
            sdc.append(f"set_assigned_delay -cell -max -from [get_pins {register}/CLK] -to [get_pins {register}/Q] "
                       f"{shift + high:.4f}")
            sdc.append(f"set_assigned_delay -cell -min -from [get_pins {register}/CLK] -to [get_pins {register}/Q] "
                       f"{shift + low:.4f}")
        else:
            register = f"capture_{name}"
            low, high = role["budget"]
            sdc.append(f"set_assigned_check -setup -from [get_pins {register}/CLK] -to [get_pins {register}/D] "
                       f"{high - shift:.4f}")
            sdc.append(f"set_assigned_check -hold -from [get_pins {register}/CLK] -to [get_pins {register}/D] "
                       f"{shift - low:.4f}")

    # asynchronous reset: the block bounds it without clock latency and with no hold check. The models give it
    # setup checks that already take off the clock latency of the registers it reaches, a latency that they do not
    # state, so both views keep the block's bound with clock latency counted.
    sdc.append("")
    sdc.append("# asynchronous reset")
    for port, role in roles.items():
        if role["kind"] != "exception":
            continue
        register = f"launch_{escape(port)}/CLK"
        for name in clocks:
            sdc.append(f"set_max_delay {excepted[port]:.4f} -from [get_pins {register}] -to [get_clocks {name}]")
        sdc.append(f"set_false_path -hold -from [get_pins {register}]")
    Path(args.constraints).write_text("\n".join(sdc) + "\n")

    # the timed ports that this check compares; the others keep their registers, so the top stays whole
    for pattern in args.compare:
        if not any(fnmatch.fnmatchcase(port, pattern) for port in ports):
            fail(f"no port of the block matches {pattern}")
    compared = {port for port, role in roles.items() if role["kind"] in ("data", "exception")
                and (not args.compare or any(fnmatch.fnmatchcase(port, pattern) for pattern in args.compare))}
    left_out = sorted(port for port, role in roles.items() if role["kind"] in ("data", "exception")
                      and port not in compared)

    with open(args.registers, "w") as out:
        for port, role in roles.items():
            if port in compared:
                register = f"{'launch' if role['direction'] == 'input' else 'capture'}_{escape(port)}"
                out.write(f"{port} {role['direction']} {register}\n")

    listed = {port: role for port, role in roles.items() if port in compared or role["kind"] in ("clock", "constant")}
    table = {"latency": latency, "tree": tree, "clocks": clocks, "ports": listed, "left_out": left_out}
    Path(args.ports).write_text(json.dumps(table, indent=1, sort_keys=True) + "\n")


if __name__ == "__main__":
    main()
