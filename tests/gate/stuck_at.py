#!/usr/bin/env python3
# Stuck-at faults in the link loops for the capture check

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
SAMPLES = 4096

# Macros and test registers of each loop, and the registers that select the
# link entry in the read word
LOOPS = {
    "walk": {"wrappers": ["u_ram_walk0", "u_ram_walk1"],
             "bank": ["u_walk_path.sent_cell_q[9]"],
             "entry": ["u_walk_path.sent_cell_q[0]", "u_walk_path.sent_cell_q[1]"]},
    "alloc": {"wrappers": ["u_ram_alloc0", "u_ram_alloc1"],
              "bank": ["u_free_cells.current_cell_q[9]"],
              "entry": ["u_free_cells.current_cell_q[0]", "u_free_cells.current_cell_q[1]"]},
    "packet": {"wrappers": ["u_ram_pkt0", "u_ram_pkt1", "u_ram_pkt2", "u_ram_pkt3"],
               "bank": ["u_queue_state.reading_bank_q[0]", "u_queue_state.reading_bank_q[1]"],
               "entry": ["u_queue_state.reading_half_q"]},
}

# Hamming positions of the data bits, as the interface's link formats give
CELL_POSITIONS = [3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15]
PACKET_POSITIONS = [3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29]


def fail(message):
    sys.exit(f"stuck at: {message}")


# Read the output functions of the kit's cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"inputs": set(), "functions": {}}
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin and match.group(1) == "input":
                    cells[cell]["inputs"].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


# Turn a cell function into Python on bit vectors
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"\b1\b", "-1", expression)
    return eval(f"lambda pins: {expression}")


class Netlist:
    def __init__(self, path, liberty):
        self.text = Path(path).read_text()
        self.ports = {}
        for direction, high, low, name in PORT.findall(self.text):
            for bit in (range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [None]):
                self.ports[name if bit is None else f"{name}[{bit}]"] = direction
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for cell, name, connections in INSTANCE.findall(self.text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = net.lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = pins
            library = liberty.get(cell)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                output = base not in library["inputs"] if library else base.endswith("_out")
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.liberty = liberty

    def sequential(self, name):
        cell = self.cells[name]
        return cell not in self.liberty or not self.liberty[cell]["functions"] or \
            any(function.startswith("I") for function in self.liberty[cell]["functions"].values())

    # Find the flop of a register bit
    def flop(self, register):
        found = [name for name in self.cells if name.split("$")[0] == register and self.cells[name].startswith("SDF")]
        if len(found) != 1:
            fail(f"no single scan flop for register {register} ({len(found)} found)")
        return found[0]

    # Collect the combinational cone behind some pins
    def cone(self, endpoints):
        cells = set()
        inputs = set()
        stack = [self.pins[name][pin] for name, pin in endpoints]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver or self.sequential(self.driver[net][0]):
                inputs.add(net)
                continue
            name = self.driver[net][0]
            cells.add(name)
            for pin, source in self.pins[name].items():
                if pin in self.liberty[self.cells[name]]["inputs"]:
                    stack.append(source)
        return cells, inputs

    # Evaluate a cone on bit vectors, one bit per sample
    def evaluate(self, cells, values):
        mask = (1 << SAMPLES) - 1
        pending = set(cells)
        functions = {}
        while pending:
            progress = False
            for name in list(pending):
                library = self.liberty[self.cells[name]]
                pins = self.pins[name]
                if any(pins[pin] not in values for pin in pins if pin in library["inputs"]):
                    continue
                arguments = {pin: values[pins[pin]] for pin in pins if pin in library["inputs"]}
                for pin, text in library["functions"].items():
                    if pin in pins:
                        key = (self.cells[name], pin)
                        if key not in functions:
                            functions[key] = compile_function(text)
                        values[pins[pin]] = functions[key](arguments) & mask
                pending.discard(name)
                progress = True
            if not progress:
                fail(f"the cone holds a loop through {sorted(pending)[0]}")
        return values


def rotate(word, bits, width=16):
    bits %= width
    return ((word << bits) | (word >> (width - bits))) & ((1 << width) - 1)


# Decode a link codeword: Hamming positions, two check bits stored inverted
# and an overall parity bit on top
def decode(codeword, positions, data_width):
    data = codeword & ((1 << data_width) - 1)
    check_width = len(bin(max(positions))) - 2
    check = ((codeword >> data_width) & ((1 << check_width) - 1)) ^ 0b11
    syndrome = check
    for index, position in enumerate(positions):
        if data >> index & 1:
            syndrome ^= position
    parity = bin(codeword).count("1") & 1
    if parity and syndrome in positions:
        data ^= 1 << positions.index(syndrome)
    return data, parity, syndrome


# Tell whether a codeword has no flipped bit or exactly one
def correctable(codeword, positions, data_width):
    _, parity, syndrome = decode(codeword, positions, data_width)
    check_width = len(bin(max(positions))) - 2
    singles = set(positions) | {1 << index for index in range(check_width)}
    return syndrome == 0 or (parity == 1 and syndrome in singles)


# Read the entry that a test register word puts in front of the decoder
# Lane k of the read word is the register rotated left by 4k, and a packet
# link takes the low 30 bits of a 32-bit half.
def entry_codeword(loop, word, entry):
    if loop == "packet":
        return ((rotate(word, 8 * entry + 4) & 0x3FFF) << 16) | rotate(word, 8 * entry)
    return rotate(word, 4 * entry)


def entry_data(loop, word, entry):
    if loop == "packet":
        return decode(entry_codeword(loop, word, entry), PACKET_POSITIONS, 24)[0]
    return decode(entry_codeword(loop, word, entry), CELL_POSITIONS, 11)[0]


def usable_words(loop, entry):
    positions, width = (PACKET_POSITIONS, 24) if loop == "packet" else (CELL_POSITIONS, 11)
    return [word for word in range(1 << 16) if correctable(entry_codeword(loop, word, entry), positions, width)]


# Find the net that carries one corrected data bit of a loop's decoder
def decoder_site(netlist, loop, bit, cells, inputs):
    settings = LOOPS[loop]
    generator = random.Random(7)
    values = {}

    # Draw random states for every flop and port of the cone
    for net in inputs:
        values[net] = generator.getrandbits(SAMPLES)
    fixed = {"scan_mode": -1, "bist_mode": 0, "scan_en": 0, "core_rst_n": -1}
    for port, value in fixed.items():
        if port in inputs:
            values[port] = value & ((1 << SAMPLES) - 1)

    # Put a usable codeword where the selects point
    entries = 2 ** len(settings["entry"])
    words = {entry: usable_words(loop, entry) for entry in range(entries)}
    expected = 0
    registers = {}
    for sample in range(SAMPLES):
        bank = generator.randrange(len(settings["wrappers"]))
        entry = generator.randrange(entries)
        word = generator.choice(words[entry])
        for index, wrapper in enumerate(settings["wrappers"]):
            value = word if index == bank else generator.getrandbits(16)
            for b in range(16):
                registers.setdefault(f"{wrapper}.test_q[{b}]", 0)
                registers[f"{wrapper}.test_q[{b}]"] |= (value >> b & 1) << sample
        for index, register in enumerate(settings["bank"]):
            registers.setdefault(register, 0)
            registers[register] |= (bank >> index & 1) << sample
        for index, register in enumerate(settings["entry"]):
            registers.setdefault(register, 0)
            registers[register] |= (entry >> index & 1) << sample
        expected |= (entry_data(loop, word, entry) >> bit & 1) << sample

    # Flops drive the complement of what they hold
    mask = (1 << SAMPLES) - 1
    for register, value in registers.items():
        qn = netlist.pins[netlist.flop(register)]["QN"]
        if qn not in inputs:
            fail(f"register {register} does not reach the {loop} loop's read address")
        values[qn] = ~value & mask
    netlist.evaluate(cells, values)

    # Match the reference bit on every sample
    matches = []
    for net, value in values.items():
        if net in inputs:
            continue
        if value == expected:
            matches.append((net, 0))
        elif value == ~expected & mask:
            matches.append((net, 1))
    if not matches:
        fail(f"no net of the {loop} loop carries corrected data bit {bit} of its decoder")
    return matches


# Loads of a flop's output inside the cone, through buffers and inverters
def register_loads(netlist, register, cells, endpoints):
    flop = netlist.flop(register)
    found = []
    stack = [(netlist.pins[flop]["QN"], 1)]
    while stack:
        net, inverted = stack.pop()
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if name in cells and re.match(r"(BUF|HB|INV|CKINV)", cell):
                stack.append((netlist.pins[name]["Y"], inverted ^ int(cell.startswith(("INV", "CKINV")))))
            elif name in cells or (name, pin) in endpoints:
                found.append((name, pin, inverted))
    return flop, found


# Tie one pin of an instance to a constant
def tie_pin(text, instance, pin, value):
    head = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\(", re.M)
    match = head.search(text)
    if not match:
        fail(f"no instance {instance}")
    end = text.index(");", match.end())
    body = text[match.end():end]
    connection = re.compile(r"\." + pin + r"\(([^()]*)\)")
    found = connection.search(body)
    if not found:
        fail(f"{instance} has no pin {pin}")
    body = body[:found.start()] + f".{pin}(1'b{value})" + body[found.end():]
    return text[:match.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one stuck-at fault in a link loop.")
    parser.add_argument("--liberty", action="append", default=[], help="cell library")
    parser.add_argument("--loop", required=True, choices=sorted(LOOPS))
    parser.add_argument("--corrected-bit", type=int, metavar="BIT",
                        help="stick this data bit at the output of the loop's SEC-DED decoder")
    parser.add_argument("--register", metavar="NAME", help="stick a register bit where the loop reads it")
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, liberty)
    endpoints = []
    for wrapper in LOOPS[args.loop]["wrappers"]:
        macro = f"{wrapper}.u_macro"
        if macro not in netlist.pins:
            fail(f"no macro {macro} in {args.netlist}")
        endpoints += [(macro, pin) for pin in netlist.pins[macro] if pin.startswith(("raddr_in", "ren_in"))]
    cells, inputs = netlist.cone(endpoints)
    print(f"stuck at: the {args.loop} loop's read address and enable come from {len(cells)} cells "
          f"and {len(inputs)} flop outputs and pins")

    # Find the fault site
    ties = []
    text = netlist.text
    if args.corrected_bit is not None:
        matches = decoder_site(netlist, args.loop, args.corrected_bit, cells, inputs)
        depth = {}
        for net, _ in matches:
            distance = 0
            source = net
            while source in netlist.driver and re.match(r"(BUF|HB|INV)", netlist.cells[netlist.driver[source][0]]):
                source = netlist.pins[netlist.driver[source][0]]["A"]
                distance += 1
            depth[net] = distance
        net, inverted = min(matches, key=lambda match: (depth[match[0]], match[0]))
        driver = netlist.driver[net]
        print(f"stuck at: corrected bit {args.corrected_bit} of the {args.loop} decoder is net {net}"
              f"{' inverted' if inverted else ''}, driven by {driver[0]} ({netlist.cells[driver[0]]}), "
              f"{len(matches)} nets match in all")
        for name, pin in netlist.loads.get(net, []):
            ties.append((name, pin, args.value ^ inverted))
        what = f"corrected data bit {args.corrected_bit} of the {args.loop} loop's decoder (net {net})"
    elif args.register:
        flop, loads = register_loads(netlist, args.register, cells, set(endpoints))
        if not loads:
            fail(f"register {args.register} has no load in the {args.loop} loop")
        for name, pin, inverted in loads:
            ties.append((name, pin, args.value ^ inverted))
        what = f"register {args.register} ({flop}) where the {args.loop} loop reads it"
    else:
        fail("give --corrected-bit or --register")

    # Plant the fault
    for name, pin, value in ties:
        text = tie_pin(text, name, pin, value)
        print(f"stuck at: {name}/{pin} tied to {value}")
    print(f"stuck at: {what} stuck at {args.value} on {len(ties)} pins")
    Path(args.out).write_text(f"// Generated by tests/gate/stuck_at.py from {args.netlist}: "
                              f"{what} stuck at {args.value}\n" + text)


if __name__ == "__main__":
    main()
