#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_taps.py : nets of the base netlist found by their function
# -----------------------------------------------------------------------------
import argparse
import random
import re
import sys

WIDTH = 1024
ALL = (1 << WIDTH) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Z", "L_HI", "L_LO", "GCLK"}


# =============================================================================
# Liberty functions and the netlist
# =============================================================================
def read_functions(path):
    functions, cell = {}, None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
        if match and cell:
            text = match.group(1)
            if "IQ" in text or "CLK" in text:
                continue
            python = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[(cell, pin)] = compile(python.strip(), f"{cell}/{pin}", "eval")
    return functions


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, top):
    text = open(path).read()
    body = re.search(rf"module\s+{top}\b.*?;(.*?)endmodule", text, re.S)
    if not body:
        raise SystemExit(f"eco_taps.py: no module {top} in {path}")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?(.*?);", body.group(1), re.M):
        for name in match.group(2).split(","):
            name = unescape(name)
            if match.group(1):
                high, low = map(int, re.findall(r"\d+", match.group(1)))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body.group(1), re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = unescape(pin.group(2))
        cells.append((master, unescape(name), connections))
    return inputs, cells


# =============================================================================
# Simulation
# =============================================================================
class Netlist:
    def __init__(self, inputs, cells, functions):
        self.inputs, self.cells, self.functions = inputs, cells, functions
        self.driver, self.registers = {}, {}
        self.gates = []
        for master, name, pins in cells:
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
            if ("dfr" in master or "dll" in master) and "Q" not in pins:
                continue
            if "dfr" in master or "dll" in master:
                self.registers[re.sub(r"\$.*", "", name)] = pins.get("Q")
                self.driver[pins.get("Q")] = ("register", name)
            elif any((master, pin) in functions for pin in outputs):
                self.gates.append((master, name, pins))
                for pin in outputs:
                    self.driver[pins[pin]] = ("gate", name)
            else:
                for pin, net in pins.items():
                    if pin not in ("VDD", "VSS") and net not in self.driver:
                        self.driver.setdefault(net, ("macro", name))
        self.order = self.sort()

    def sort(self):
        done, order, state = set(), [], {}
        by_output = {}
        for gate in self.gates:
            for pin, net in gate[2].items():
                if pin in OUTPUT_PINS:
                    by_output[net] = gate
        for gate in self.gates:
            stack = [(gate, False)]
            while stack:
                item, expanded = stack.pop()
                key = item[1]
                if key in done:
                    continue
                if expanded:
                    done.add(key)
                    order.append(item)
                    continue
                if state.get(key) == "open":
                    continue
                state[key] = "open"
                stack.append((item, True))
                for pin, net in item[2].items():
                    if pin not in OUTPUT_PINS and net in by_output and by_output[net][1] not in done:
                        stack.append((by_output[net], False))
        return order

    def run(self, seed, forced):
        generator = random.Random(seed)
        values = {"1'b0": 0, "1'b1": ALL}
        for net in self.inputs:
            values[net] = generator.getrandbits(WIDTH)
        for register, net in sorted(self.registers.items()):
            values[net] = generator.getrandbits(WIDTH)
        for net, value in forced.items():
            values[net] = value
        for master, name, pins in self.order:
            scope = {}
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if net not in values:
                    values[net] = generator.getrandbits(WIDTH)
                scope[pin] = values[net]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and (master, pin) in self.functions and net not in forced:
                    values[net] = eval(self.functions[(master, pin)], {}, scope) & ALL
        return values


def register_net(netlist, name):
    net = netlist.registers.get(name)
    if net is None:
        raise SystemExit(f"eco_taps.py: no register {name}")
    return net


def d_net(netlist, name):
    for master, cell, pins in netlist.cells:
        if re.sub(r"\$.*", "", cell) == name and "D" in pins:
            return pins["D"]
    raise SystemExit(f"eco_taps.py: no D pin of the register {name}")


def find(values, target, mask, what, exclude=()):
    """Nets equal to TARGET on the MASK bits, driven by a gate or register."""
    found = [net for net, value in values.items()
             if net not in exclude and not net.startswith("1'b") and (value ^ target) & mask == 0]
    if not found:
        raise SystemExit(f"eco_taps.py: no net carries {what}")
    return sorted(found, key=lambda net: (net.startswith("net"), len(net), net))


def main():
    parser = argparse.ArgumentParser(description="Register block taps of ECO 1.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="hist_top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(*read_netlist(arguments.netlist, arguments.top), read_functions(arguments.liberty))
    quiet = {net: 0 for net in ("scan_en", "test_mode") if net in netlist.inputs}

    # Addresses near the two registers, and one bit away from them, so that
    # a decode is true often enough to tell it from a partial one
    address_nets = [register_net(netlist, f"u_regs.access_addr[{bit}]") for bit in range(10)]

    def addresses(seed):
        generator = random.Random(seed)
        words = []
        for _ in range(WIDTH):
            word = generator.choice((0x00B, 0x00C, 0x00D, 0x013, 0x011, 0x003, 0x004))
            if generator.random() < 0.5:
                word ^= 1 << generator.randrange(10)
            words.append(word)
        return {net: sum(((word >> bit) & 1) << index for index, word in enumerate(words))
                for bit, net in enumerate(address_nets)}

    # access_complete: hs_ack's next state with hs_ack held low
    ack = register_net(netlist, "u_regs.hs_ack")
    values = netlist.run(1, {**quiet, **addresses(1), ack: 0})
    complete = values[d_net(netlist, "u_regs.hs_ack")]
    held = netlist.run(1, {**quiet, **addresses(1), ack: ALL})
    candidates = [net for net in find(values, complete, ALL, "access_complete") if held.get(net) == values[net]]
    if not candidates:
        raise SystemExit("eco_taps.py: no net carries access_complete whatever hs_ack holds")
    complete_net = candidates[0]

    # Address decodes of the read mux and the writes
    address = [values[register_net(netlist, f"u_regs.access_addr[{bit}]")] for bit in range(10)]

    def decode(word):
        result = ALL
        for bit in range(10):
            result &= address[bit] if (word >> bit) & 1 else ~address[bit] & ALL
        return result

    write = values[register_net(netlist, "u_regs.access_write")]
    taps = {
        "access_complete": complete_net,
        "read_status": find(values, decode(0x00B), ALL, "the IRQ_STATUS read select")[0],
        "read_enable": find(values, decode(0x00C), ALL, "the IRQ_ENABLE read select")[0],
        "write_status": find(values, complete & write & decode(0x00B), ALL, "the IRQ_STATUS write")[0],
        "write_enable_n": find(values, ~(complete & write & decode(0x00C)) & ALL, ALL,
                               "the IRQ_ENABLE write, inverted")[0],
    }

    # A second run with other values must agree
    check = netlist.run(2, {**quiet, **addresses(2)})
    address = [check[register_net(netlist, f"u_regs.access_addr[{bit}]")] for bit in range(10)]
    write = check[register_net(netlist, "u_regs.access_write")]
    complete = check[complete_net]
    expected = {
        "read_status": decode(0x00B),
        "read_enable": decode(0x00C),
        "write_status": complete & write & decode(0x00B),
        "write_enable_n": ~(complete & write & decode(0x00C)) & ALL,
    }
    for name, value in expected.items():
        if check[taps[name]] != value:
            raise SystemExit(f"eco_taps.py: {taps[name]} is not {name} in a second run")

    with open(arguments.out, "w") as out:
        for name, net in taps.items():
            out.write(f"{name} {net}\n")
            print(f"eco_taps.py: {name} {net}")


if __name__ == "__main__":
    sys.exit(main())
