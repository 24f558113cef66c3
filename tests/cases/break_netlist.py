#!/usr/bin/env python3
# Writes a copy of a routed netlist with one fault that a gate-level check must catch.
#   scan-link: the last flop of a chain shifts from its predecessor's scan input, which drops the
#     predecessor and leaves the chain one flop short.
#   hold-output: the flop behind a control output loads its own value through a new inverter, as a
#     register without reset that is never loaded would, so it stays unknown from an unknown start.
#   gate-test-enable: a clock gate's test enable is tied low, as synthesis leaves an inferred gate,
#     so its flops shift only while its enable happens to be high.
# Run from the project's root, as tools/gate.mk does for scan-shift-broken and reset-xcheck-broken.
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
CHAIN = re.compile(r"^chain (\d+) clock \S+ flops \d+ first \S+ last (\S+)$")


def fail(message):
    print(f"break netlist: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.statements = self.text.split(";")
        self.instances = {}
        self.drivers = {}
        for index, statement in enumerate(self.statements):
            match = STATEMENT.match(statement)
            if not match:
                continue
            master, name, body = match.groups()
            name = name.lstrip("\\")
            pins = dict(PIN.findall(body))
            self.instances[name] = (index, master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = name

    def instance(self, name):
        if name not in self.instances:
            fail(f"no instance {name}")
        return self.instances[name]

    # the flop behind a net, through buffers and inverters
    def flop_behind(self, net):
        for _ in range(64):
            name = self.drivers.get(net)
            if name is None:
                return None
            _, master, pins = self.instances[name]
            if master.startswith("SDFH"):
                return name
            if not re.match(r"(BUF|HB|INV)", master):
                return None
            net = pins["A"]
        return None

    def reconnect(self, name, pin, net):
        index, master, pins = self.instance(name)
        statement, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", self.statements[index])
        if count != 1:
            fail(f"{name} has no single pin {pin}")
        self.statements[index] = statement

    def add(self, wire, cell):
        # the wire goes ahead of every use, the cell after every declaration
        for index, statement in enumerate(self.statements):
            if re.match(r"^\s*wire\s", statement):
                self.statements[index] = f"\n wire {wire};" + statement
                break
        else:
            fail("the netlist declares no wire")
        if "endmodule" not in self.statements[-1]:
            fail("the netlist does not end with endmodule")
        self.statements[-1] = self.statements[-1].replace("endmodule", cell + ";\nendmodule", 1)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(";".join(self.statements))


def scan_link(netlist, chains_path, chain):
    last = None
    with open(chains_path) as handle:
        for line in handle:
            match = CHAIN.match(line.strip())
            if match and int(match.group(1)) == chain:
                last = match.group(2).replace("\\", "")
    if last is None:
        fail(f"chain {chain} is not in {chains_path}")
    _, _, pins = netlist.instance(last)
    previous = netlist.flop_behind(pins["SI"])
    if previous is None:
        fail(f"no scan flop drives the scan input of {last}")
    _, _, previous_pins = netlist.instance(previous)
    netlist.reconnect(last, "SI", previous_pins["SI"])
    return f"chain {chain}: {previous} dropped, {last} now shifts from {previous_pins['SI']}"


def hold_output(netlist, port):
    flop = netlist.flop_behind(port)
    if flop is None:
        fail(f"no flop behind {port}")
    _, _, pins = netlist.instance(flop)
    netlist.add("broken_hold_q", f" INVx1_ASAP7_75t_R broken_hold (.A({pins['QN']}),\n    .Y(broken_hold_q))")
    netlist.reconnect(flop, "D", "broken_hold_q")
    return f"{flop} behind {port} now holds its own value"


def gate_test_enable(netlist, gate):
    if gate is None:
        gates = sorted(name for name, (_, master, _) in netlist.instances.items()
                       if master.startswith("ICG") and name.startswith("clockgate"))
        if not gates:
            fail("no inferred clock gate in the netlist")
        gate = gates[0]
    _, master, _ = netlist.instance(gate)
    if not master.startswith("ICG"):
        fail(f"{gate} is a {master}, not a clock gate")
    netlist.reconnect(gate, "SE", "1'b0")
    return f"{gate} has its test enable tied low"


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one fault")
    parser.add_argument("fault", choices=["scan-link", "hold-output", "gate-test-enable"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain list, for scan-link")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--port", default="cpl_valid")
    parser.add_argument("--gate", help="clock gate, for gate-test-enable; default the first inferred one")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.fault == "scan-link":
        if not args.chains:
            fail("scan-link needs --chains")
        message = scan_link(netlist, args.chains, args.chain)
    elif args.fault == "hold-output":
        message = hold_output(netlist, args.port)
    else:
        message = gate_test_enable(netlist, args.gate)
    netlist.write(args.out)
    print(f"break netlist: {message}")


if __name__ == "__main__":
    main()
