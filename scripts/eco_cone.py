#!/usr/bin/env python3
# Fan-in cones of changed registers

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", re.M | re.S)
CONSTANT = re.compile(r"1'b([01])")
RANGE = re.compile(r"(.*)\[(\d+):(\d+)\]")

# Cells whose outputs end a cone: registers, clock gates and macros
BOUNDARY = re.compile(r"sg13g2_(s?df\w*|lgcp_\d+)|RM_IHPSG13_\w+")
BUFFER = re.compile(r"sg13g2_buf_\d+")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}


def say(text):
    print(f"eco_cone: {text}", flush=True)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def liberty_pins(paths):
    """Return {cell: {pin: direction}} from Liberty files."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cells = list(LIBERTY_CELL.finditer(text))
        for number, cell in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            directions = pins.setdefault(cell.group(1), {})
            for pin in LIBERTY_PIN.finditer(text, cell.end(), end):
                directions[pin.group(1)] = pin.group(3)
    return pins


def read_netlist(path, pins):
    """Return the instances with their cells and connections, the driver of each net, aliases and inputs."""
    with open(path) as handle:
        text = handle.read()
    module_end = text.find(");")
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text, module_end):
        cell, instance, body = match.groups()
        if cell in ("module", "assign", "input", "output", "wire"):
            continue
        if cell not in pins:
            raise SystemExit(f"eco_cone: {path}: cell {cell} of {net_name(instance)} is in no Liberty file")
        instance = net_name(instance)
        connections = {}
        for pin, net in CONNECTION.findall(body):
            net = net_name(net)
            if not net or net.startswith("{"):
                continue
            connections[pin] = net
            if pins[cell].get(pin) == "output":
                drivers[net] = (instance, pin)
        instances[instance] = (cell, connections)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    inputs = set()
    for high, low, name in PORT.findall(text):
        name = net_name(name)
        if high:
            inputs.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            inputs.add(name)
    return instances, drivers, aliases, inputs


def expand(names):
    """Expand NAME[HIGH:LOW] into single bits."""
    for name in names:
        match = RANGE.fullmatch(name)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            for bit in range(min(first, last), max(first, last) + 1):
                yield f"{base}[{bit}]"
        else:
            yield name


class Cone:
    """The copied gates of every cone, and the signals at their pins."""

    def __init__(self, instances, drivers, aliases, inputs, prefix):
        self.instances = instances
        self.drivers = drivers
        self.aliases = aliases
        self.inputs = inputs
        self.prefix = prefix
        self.signals = {}
        self.gates = []
        self.collapsed = 0

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def source(self, net):
        """Return the net that a chain of buffers ahead of this net starts from."""
        net = self.resolve(net)
        while net in self.drivers and BUFFER.fullmatch(self.instances[self.drivers[net][0]][0]):
            net = self.resolve(self.instances[self.drivers[net][0]][1]["A"])
        return net

    def signal(self, net):
        """Return the signal of a net, copying its driving gate and that gate's own fan-in."""
        net = self.resolve(net)
        if net in self.signals:
            return self.signals[net]
        constant = CONSTANT.fullmatch(net)
        if constant:
            return self.signals.setdefault(net, ("constant", constant.group(1)))
        if net in self.inputs:
            return self.signals.setdefault(net, ("port", net))
        if net not in self.drivers:
            raise SystemExit(f"eco_cone: net {net} has no driver")
        instance, pin = self.drivers[net]
        cell, connections = self.instances[instance]
        if cell in TIE:
            return self.signals.setdefault(net, ("constant", TIE[cell]))
        if BOUNDARY.fullmatch(cell):
            return self.signals.setdefault(net, ("pin", instance, pin))

        # Skip buffers, which the repair after the edit sizes again
        if BUFFER.fullmatch(cell):
            self.collapsed += 1
            result = self.signal(connections["A"])
            self.signals[net] = result
            return result

        # Copy the gate
        result = ("net", f"{self.prefix}net_{len(self.signals)}")
        self.signals[net] = result
        inputs = {}
        for input_pin, input_net in connections.items():
            if input_pin != pin:
                inputs[input_pin] = self.signal(input_net)
        self.gates.append((f"{self.prefix}{len(self.gates)}", cell, inputs, pin, result))
        return result


def tcl_word(text):
    return "{" + text + "}"


def tcl_signal(signal):
    return "{" + " ".join(tcl_word(part) for part in signal) + "}"


def main():
    parser = argparse.ArgumentParser(description="Copy the fan-in cones of changed registers from a netlist.")
    parser.add_argument("netlist", help="the synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="a changed or new register of the RTL, such as u_file.data[9:0]")
    parser.add_argument("--prefix", required=True, help="start of the new cells' and nets' names")
    parser.add_argument("--out", required=True, help="Tcl lists of the registers, gates and signals")
    args = parser.parse_args()

    # read the cells and the netlist
    pins = liberty_pins(args.liberty)
    say(f"{len(pins)} cells in {len(args.liberty)} Liberty files")
    instances, drivers, aliases, inputs = read_netlist(args.netlist, pins)
    say(f"{args.netlist}: {len(instances)} instances, {len(inputs)} input bits")

    # find the registers by the RTL names that synthesis keeps
    registers = []
    for name in expand(args.register):
        found = [instance for instance in instances if instance.startswith(name + "$")]
        if len(found) != 1:
            raise SystemExit(f"eco_cone: register {name} matches {len(found)} instances")
        registers.append(found[0])

    # group the other registers by the source of their clock and reset, through buffers
    cone = Cone(instances, drivers, aliases, inputs, args.prefix)
    peers = {}
    for instance, (cell, connections) in instances.items():
        if BOUNDARY.fullmatch(cell) and cell.startswith("sg13g2_") and "lgcp" not in cell and instance not in registers:
            for pin in ("CLK", "RESET_B"):
                if pin in connections:
                    peers.setdefault((pin, cone.source(connections[pin])), []).append(instance)

    # copy each register's data cone, and name registers that share its clock and reset
    lines = []
    groups = {}
    for register in registers:
        cell, connections = instances[register]
        data = {pin: cone.signal(net) for pin, net in connections.items()
                if pins[cell].get(pin) == "input" and pin not in ("CLK", "RESET_B")}
        shared = []
        for pin in ("CLK", "RESET_B"):
            key = (pin, cone.source(connections[pin])) if pin in connections else None
            if key is not None and not peers.get(key):
                raise SystemExit(f"eco_cone: no other register shares the {pin} of {register}")
            groups.setdefault(key, len(groups))
            shared.append(str(groups[key]))
        lines.append(f"  {{{tcl_word(register)} {cell} "
                     f"{{{' '.join(f'{pin} {tcl_signal(signal)}' for pin, signal in data.items())}}} "
                     f"{' '.join(shared)}}}")
        say(f"{register}: {cell}, data from {len(data)} pins")

    # write the lists
    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/eco_cone.py from {args.netlist}\n")
        handle.write("set cone_registers {\n" + "\n".join(lines) + "\n}\n")
        handle.write("set cone_peers {\n")
        for key, number in groups.items():
            names = sorted(peers.get(key, [])) if key is not None else []
            handle.write(f"  {number} {{{' '.join(tcl_word(name) for name in names)}}}\n")
        handle.write("}\n")
        handle.write("set cone_gates {\n")
        for name, cell, inputs, output_pin, output in cone.gates:
            connections = " ".join(f"{pin} {tcl_signal(signal)}" for pin, signal in inputs.items())
            handle.write(f"  {{{name} {cell} {{{connections}}} {output_pin} {tcl_signal(output)}}}\n")
        handle.write("}\n")
    boundary = {signal for signal in cone.signals.values() if signal[0] != "net"}
    kinds = {}
    for signal in boundary:
        kinds[signal[0]] = kinds.get(signal[0], 0) + 1
    say(f"{len(registers)} registers, {len(cone.gates)} gates, {cone.collapsed} buffers skipped, "
        f"boundary {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")


if __name__ == "__main__":
    sys.exit(main())
