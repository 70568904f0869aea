#!/usr/bin/env python3
"""Prepare a structural netlist for a register-by-register comparison with a changed one.

Cut: each register named in LIST is removed, and the net that its output drove is driven by a
new input port of the top module instead, threaded down through the hierarchy. A register
that only the changed netlist holds then becomes a free input: every other register pairs one
to one with the earlier netlist, and a register of the earlier netlist whose next state reads
a cut register differs at its data pin. A clock gate that clocked cut registers alone is
removed with them. Registers given with --ports are not cut: the same input ports are only
added to the top, unread, so that both designs have the same inputs.

Gate names: synthesis numbers the clock gates that it infers (clockgate$_N) in the order it
meets them, so that one new gate shifts the numbers of the gates after it. Each such gate is
named here after the first of the instances that it clocks, in both netlists, so that gates
pair by what they clock.

Usage: cut_registers.py --top TOP [--cut LIST]... [--ports LIST]... < netlist.v > copy.v
Registers in a --cut list are cut; those in a --ports list only get their ports. A LIST holds
one register a line, by its instance path (levels joined by '/'), such as
u_regs/irq_enable[0]$_DFFE_PP_. Lines that start with '#' are skipped.
"""
import argparse
import re
import sys

# The output pins of the registers that may be cut, and of a clock gate.
OUTPUT_PINS = ("Q", "QN")
GATE_OUTPUT = "GCLK"
INFERRED_GATE = re.compile(r"clockgate\$_\d+$")

MODULE_RE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"cut_registers: {message}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def port_name(path):
    return "cut_" + re.sub(r"\W", "_", path.replace("$", "_"))


class Instance:
    def __init__(self, kind, name, first, last, text):
        self.kind, self.name, self.first, self.last = kind, name, first, last
        self.pins = {pin: net.strip() for pin, net in PIN_RE.findall(text)}


class Netlist:
    def __init__(self, lines):
        self.lines = lines
        self.modules = {}
        start = None
        for index, line in enumerate(lines):
            found = MODULE_RE.match(line)
            if found:
                if start is not None:
                    fail(f"module {found.group(1)} starts inside another")
                start, name = index, found.group(1)
            elif line.startswith("endmodule"):
                if start is None:
                    fail(f"endmodule without module at line {index + 1}")
                self.modules[name] = (start, index)
                start = None
        if start is not None:
            fail("the last module has no endmodule")
        self.cache = {}

    def body(self, module):
        if module not in self.modules:
            fail(f"no module {module}")
        return self.modules[module]

    def header_end(self, module):
        start, end = self.body(module)
        for index in range(start, end):
            if self.lines[index].rstrip().endswith(");"):
                return index
        fail(f"module {module} has no end of its port list")

    def ports(self, module):
        start, _ = self.body(module)
        header = " ".join(self.lines[start:self.header_end(module) + 1])
        return {name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")}

    def instances(self, module):
        """The module's instances, in their order."""
        if module in self.cache:
            return self.cache[module]
        found_all = []
        _, end = self.body(module)
        index = self.header_end(module) + 1
        while index < end:
            found = INSTANCE_RE.match(self.lines[index])
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                last = index + 1
                while last < end and not self.lines[last].strip().startswith(");"):
                    last += 1
                if last >= end:
                    fail(f"instance {found.group(2)} in {module} has no end")
                name = found.group(2)
                name = name[1:].rstrip() if name.startswith("\\") else name
                found_all.append(Instance(found.group(1), name, index, last,
                                          " ".join(self.lines[index:last + 1])))
                index = last + 1
            else:
                index += 1
        self.cache[module] = found_all
        return found_all


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--cut", action="append", default=[], help="registers to cut")
    parser.add_argument("--ports", action="append", default=[], help="registers that only get their ports")
    arguments = parser.parse_args()

    paths = []
    ports_only = set()
    for lists, only in ((arguments.cut, False), (arguments.ports, True)):
        for path in lists:
            for line in open(path):
                line = line.strip()
                if line and not line.startswith("#"):
                    paths.append(line)
                    if only:
                        ports_only.add(line)
    if len(set(paths)) != len(paths):
        fail("a register is listed twice")
    netlist = Netlist(sys.stdin.read().split("\n"))
    if arguments.top not in netlist.modules:
        fail(f"no module {arguments.top}")

    # How often each module is used: a cut inside a module that stands twice would reach both.
    uses = {}
    for module in netlist.modules:
        for instance in netlist.instances(module):
            uses[instance.kind] = uses.get(instance.kind, 0) + 1

    inserts = {}    # line index -> lines to insert after it
    removed = set()    # line indices
    module_ports = {}    # module -> new input ports
    connections = {}    # an instance's first line -> new ports to connect
    cut = {}    # module -> names of its cut instances

    for path in paths:
        levels = path.split("/")
        module = arguments.top
        chain = []
        for level in levels[:-1]:
            match = [item for item in netlist.instances(module) if item.name == level]
            if len(match) != 1:
                fail(f"{path}: {module} holds {len(match)} instances named {level}")
            kind = match[0].kind
            if kind not in netlist.modules:
                fail(f"{path}: {level} is a {kind}, no module of the netlist")
            if uses.get(kind, 0) != 1:
                fail(f"{path}: module {kind} is used {uses.get(kind, 0)} times")
            chain.append(match[0].first)
            module = kind
        name = port_name(path)
        module_ports.setdefault(arguments.top, []).append(name)
        if path in ports_only:
            continue
        match = [item for item in netlist.instances(module) if item.name == levels[-1]]
        if len(match) != 1:
            fail(f"{path}: {module} holds {len(match)} instances named {levels[-1]}")
        register = match[0]
        nets = [net for pin, net in register.pins.items() if pin in OUTPUT_PINS]
        if len(nets) != 1 or not nets[0]:
            fail(f"{path}: {register.kind} has no single connected output among {', '.join(OUTPUT_PINS)}")
        removed.update(range(register.first, register.last + 1))
        cut.setdefault(module, set()).add(register.name)
        for first in chain:
            connections.setdefault(first, []).append(name)
        # Every module below the top on the way down takes the port as well.
        parent = arguments.top
        for level in levels[:-1]:
            kind = [item for item in netlist.instances(parent) if item.name == level][0].kind
            module_ports.setdefault(kind, []).append(name)
            parent = kind
        # After every declaration: the module's end.
        inserts.setdefault(netlist.body(module)[1] - 1, []).append(f"  assign {nets[0]} = {name};")

    # Clock gates that synthesis inferred, named after what they clock.
    gates_renamed = gates_removed = 0
    for module in netlist.modules:
        instances = netlist.instances(module)
        readers = {}
        for instance in instances:
            for pin, net in instance.pins.items():
                if pin != GATE_OUTPUT and net:
                    readers.setdefault(net, []).append(instance.name)
        names = {instance.name for instance in instances}
        ports = netlist.ports(module)
        taken = set()
        for instance in instances:
            if not INFERRED_GATE.match(instance.name):
                continue
            net = instance.pins.get(GATE_OUTPUT)
            if not net:
                fail(f"{module}: clock gate {instance.name} has no {GATE_OUTPUT}")
            if net in ports:
                fail(f"{module}: clock gate {instance.name} clocks through the port {net}")
            sinks = sorted(readers.get(net, []))
            if not sinks:
                fail(f"{module}: clock gate {instance.name} clocks nothing")
            if all(sink in cut.get(module, ()) for sink in sinks):
                removed.update(range(instance.first, instance.last + 1))
                gates_removed += 1
                continue
            sinks = [sink for sink in sinks if sink not in cut.get(module, ())]
            new_name = "clockgate_of_" + re.sub(r"\W", "_", sinks[0].replace("$", "_"))
            if new_name in names or new_name in taken:
                fail(f"{module}: the name {new_name} for clock gate {instance.name} is taken")
            taken.add(new_name)
            line = netlist.lines[instance.first]
            netlist.lines[instance.first] = line.replace(verilog_name(instance.name).rstrip(), new_name, 1)
            gates_renamed += 1

    for module, names in module_ports.items():
        start, _ = netlist.body(module)
        header = netlist.lines[start]
        position = header.index("(") + 1
        netlist.lines[start] = header[:position] + "".join(f"{name}, " for name in names) + header[position:]
        inserts.setdefault(netlist.header_end(module), [])[:0] = [f"  input {name};" for name in names]
    for first, names in connections.items():
        inserts.setdefault(first, []).extend(f"    .{name}({name})," for name in names)

    out = []
    for index, line in enumerate(netlist.lines):
        if index not in removed:
            out.append(line)
        out.extend(inserts.get(index, []))
    sys.stdout.write("\n".join(out))
    print(f"cut_registers: {len(paths) - len(ports_only)} registers cut, {len(ports_only)} given ports alone, "
          f"{gates_removed} clock gates removed with them, {gates_renamed} clock gates named after what they clock",
          file=sys.stderr)


if __name__ == "__main__":
    main()
