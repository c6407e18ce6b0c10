#!/usr/bin/env python3
# Clock gate enables in scan capture

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"

# The kit's cells as black boxes. The gate's enable is read at its pin, and
# the macro's read data counts as a value that scan does not set.
KIT_CELLS = """\
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input wen_in,
  input [6:0] raddr_in, input [6:0] waddr_in, input [63:0] wdata_in,
  input [63:0] wmask_in, output [63:0] rdata_out);
endmodule
"""

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}

# The kit has no scan flop with an asynchronous reset, so these stay out of
# the chains whatever their name.
UNSCANNED_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch",
                   "$dlatchsr", "$sr"}

# far above any bit number of the netlist, for the second copy of a cone
COPY_OFFSET = 1 << 30


def parse_arguments():
    parser = argparse.ArgumentParser(description="Decide the test enable of every clock gate from its enable in capture.")
    parser.add_argument("design", help="design description (JSON) of one level")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--exclude", default="", help="registers left out of the scan chains by name (glob patterns)")
    parser.add_argument("--capture", default="scan_mode=1,scan_en=0", help="pins that capture holds")
    parser.add_argument("--check", action="store_true",
                        help="fail where a gate's test enable differs from the one that its enable calls for")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one query")
    parser.add_argument("--batch", type=int, default=50, help="cones per yosys run")
    return parser.parse_args()


def run_yosys(script, log):
    with open(log, "a") as handle:
        result = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"yosys failed on {script}, see {log}")


def group_pattern(path):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"u_slice\d+", "u_slice*", path))


def main():
    arguments = parse_arguments()
    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    work = os.path.abspath(arguments.out)
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if name.endswith((".log", ".json", ".ys", ".enables")):
            os.remove(os.path.join(work, name))

    # read the RTL of the level, the kit's models left out
    cells_file = os.path.join(work, "kit_cells.v")
    with open(cells_file, "w") as handle:
        handle.write(KIT_CELLS)
    kit_modules = re.findall(r"^module (\w+)", KIT_CELLS, re.M)
    files = []
    for name in design["files"]:
        with open(name) as handle:
            text = handle.read()
        if not any(re.search(rf"^\s*module\s+{module}\b", text, re.M) for module in kit_modules):
            files.append(os.path.abspath(name))
    print(f"{top}: reading {len(files)} files", flush=True)

    netlist = os.path.join(work, "netlist.json")
    read_script = os.path.join(work, "read.ys")
    with open(read_script, "w") as handle:
        handle.write(f"read_verilog -lib {cells_file}\n")
        handle.write(f"read_slang -j {arguments.threads} --keep-hierarchy --top {top} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {top}\nproc\nflatten\nmemory\nopt_clean\nwrite_json {netlist}\n")
    run_yosys(read_script, os.path.join(work, "read.log"))
    with open(netlist) as handle:
        module = json.load(handle)["modules"][top]

    # index the flattened level
    port_of_bit = {}
    for port, entry in module["ports"].items():
        if entry["direction"] != "input":
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                port_of_bit[bit] = port if len(entry["bits"]) == 1 else f"{port}[{index}]"
    names_of_bit = collections.defaultdict(list)
    for name, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                names_of_bit[bit].append(name if len(entry["bits"]) == 1 else f"{name}[{index}]")
    driver = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name
    scopes = {name: cell["attributes"] for name, cell in module["cells"].items() if cell["type"] == "$scopeinfo"}
    excluded = [pattern for pattern in arguments.exclude.split() if pattern]

    def bit_name(bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        if bit in port_of_bit:
            return port_of_bit[bit]
        return min(names_of_bit.get(bit, [f"net {bit}"]), key=len)

    # Walk back from an enable to registers, pins and black boxes. Scanned
    # registers and pins are set by the tester; the rest only holds a value.
    def cone(bit):
        cells, pins, scanned, unset, seen, work_list = set(), set(), set(), {}, set(), [bit]
        while work_list:
            current = work_list.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current in port_of_bit:
                pins.add(port_of_bit[current].split("[")[0])
                continue
            name = driver.get(current)
            if name is None:
                unset[current] = f"undriven {bit_name(current)}"
                continue
            cell = module["cells"][name]
            if cell["type"] in FLOP_TYPES:
                register = bit_name(current)
                if cell["type"] in UNSCANNED_TYPES or any(fnmatch.fnmatch(register, pattern) for pattern in excluded):
                    unset[current] = register
                else:
                    scanned.add(register)
            elif not cell["type"].startswith("$"):
                unset[current] = f"{cell['type']} {name}"
            else:
                cells.add(name)
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        work_list.extend(cell["connections"][port])
        return cells, pins, scanned, unset

    gates = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != GATE_CELL:
            continue
        wrapper = name.rsplit(".", 1)[0]
        instance_source = scopes.get(wrapper, {}).get("cell_src", "")
        parent = os.path.basename(instance_source.split(":")[0]).removesuffix(".sv")
        line = instance_source.split(":")[1].split(".")[0] if ":" in instance_source else ""
        enable_bit = cell["connections"]["ENA"][0]
        scope = wrapper.rsplit(".", 1)[0] + "." if "." in wrapper else ""
        aliases = [alias for alias in names_of_bit.get(enable_bit, []) if not alias.startswith(wrapper + ".")]
        local = [alias for alias in aliases if alias.startswith(scope)] or aliases
        cells, pins, scanned, unset = cone(enable_bit)
        gates.append({
            "instance": wrapper,
            "module": parent,
            "line": line,
            "group": group_pattern(wrapper),
            "clock": bit_name(cell["connections"]["CLK"][0]),
            "test_enable": bit_name(cell["connections"]["SE"][0]),
            "enable": min(local, key=len).rsplit(".", 1)[-1] if local else bit_name(enable_bit),
            "enable_bit": enable_bit,
            "cells": cells,
            "pins": sorted(pins),
            "scanned": len(scanned),
            "unset": unset,
        })
    print(f"{top}: {len(gates)} clock gates", flush=True)
    if not gates:
        sys.exit(f"{top}: no {GATE_CELL} found")

    held = {}
    for pair in arguments.capture.split(","):
        pin, value = pair.split("=")
        if pin not in module["ports"]:
            sys.exit(f"{top}: capture pin {pin} is not a port")
        held[pin] = value
    inactive = {entry["port"]: "1" if entry["active"] == "low" else "0"
                for entry in [design.get("reset", {})] + design.get("more_resets", []) if entry}
    cases = {"free": held,
             "resets_inactive": dict(held, **{reset: value for reset, value in inactive.items() if reset in module["ports"]})}

    # Give each cone a module of its own. Where a cone reads values that scan
    # does not set, a second copy of it with those values apart must give the
    # same enable, so that the answer holds whatever they are.
    def cone_module(gate):
        netnames = {"capture_enable": {"hide_name": 0, "bits": [gate["enable_bit"]], "attributes": {}}}
        for pin in gate["pins"]:
            netnames[pin] = {"hide_name": 0, "bits": module["ports"][pin]["bits"], "attributes": {}}
        cells = {name: module["cells"][name] for name in gate["cells"]}
        if gate["unset"]:
            copied = set(gate["unset"]) | {bit for name in gate["cells"] for port, direction in
                                           module["cells"][name]["port_directions"].items() if direction == "output"
                                           for bit in module["cells"][name]["connections"][port] if isinstance(bit, int)}

            def moved(bits):
                return [bit + COPY_OFFSET if isinstance(bit, int) and bit in copied else bit for bit in bits]
            for name in gate["cells"]:
                original = module["cells"][name]
                cells[name + "_copy"] = dict(original, connections={port: moved(bits) for port, bits in
                                                                    original["connections"].items()})
            netnames["capture_enable_copy"] = {"hide_name": 0, "bits": moved([gate["enable_bit"]]), "attributes": {}}
        return {"attributes": {}, "ports": {}, "netnames": netnames, "cells": cells}

    # The solver's time per query grows with the design that yosys holds, so
    # the cones go to yosys in small batches.
    batches = []
    queries = 0
    for index, gate in enumerate(gates):
        if not isinstance(gate["enable_bit"], int):
            continue
        if not batches or len(batches[-1]) == arguments.batch:
            batches.append({})
        batches[-1][index] = cone_module(gate)
        queries += len(cases) + (1 if gate["unset"] else 0)
    print(f"{top}: {queries} queries in {len(batches)} batches", flush=True)

    query_log = os.path.join(work, "query.log")
    for number, batch in enumerate(batches):
        cones = os.path.join(work, f"cones_{number}.json")
        with open(cones, "w") as handle:
            json.dump({"modules": {f"cone_{index}": entry for index, entry in batch.items()}}, handle)
        query_script = os.path.join(work, f"query_{number}.ys")
        with open(query_script, "w") as handle:
            handle.write(f"read_json {cones}\n")
            for index, entry in batch.items():
                for case, settings in cases.items():
                    sets = " ".join(f"-set {pin} {value}" for pin, value in settings.items() if pin in entry["netnames"])
                    handle.write(f"log query {index} {case}\n")
                    handle.write(f"sat -timeout {arguments.timeout} {sets} -set capture_enable 1 cone_{index}\n")
                if "capture_enable_copy" in entry["netnames"]:
                    sets = " ".join(f"-set {pin} {value}" for pin, value in held.items() if pin in entry["netnames"])
                    handle.write(f"log query {index} independent\n")
                    handle.write(f"sat -timeout {arguments.timeout} {sets} -prove capture_enable capture_enable_copy "
                                 f"cone_{index}\n")
        run_yosys(query_script, query_log)

    # read the answers
    answers = {}
    current = None
    with open(query_log) as handle:
        for line in handle:
            match = re.match(r"query (\d+) (\w+)$", line.strip())
            if match:
                current = (int(match.group(1)), match.group(2))
            elif current and "SAT solving finished - model found" in line:
                answers[current] = True
                current = None
            elif current and "SAT solving finished - no model found" in line:
                answers[current] = False
                current = None
            elif current and "SAT proof finished - no model found" in line:
                answers[current] = True
                current = None
            elif current and "SAT proof finished - model found" in line:
                answers[current] = False
                current = None
            elif current and "TIMEOUT" in line:
                answers[current] = None
                current = None

    unanswered = 0
    undecided = 0
    for index, gate in enumerate(gates):
        bit = gate["enable_bit"]
        for case in list(cases) + ["independent"]:
            if case == "independent" and not gate["unset"]:
                answer = True
            elif isinstance(bit, int):
                answer = answers.get((index, case))
            else:
                answer = bit == "1"
            if answer is None:
                print(f"{top}: no answer for {gate['instance']} ({case})")
                unanswered += 1
            gate[case] = answer
        if gate["free"] and not gate["independent"]:
            gate["decided"] = "undecided"
            undecided += 1
            print(f"{top}: {gate['instance']}: its enable depends on {', '.join(sorted(gate['unset'].values()))}")
        else:
            gate["decided"] = "scan_en" if gate["free"] else "scan_mode"
    if unanswered:
        sys.exit(f"{top}: FAILED, {unanswered} queries without an answer")

    # report each gate and each group
    report = os.path.join(work, f"{top}.enables")
    with open(report, "w") as handle:
        handle.write("# generated by eco/capture_enables.py\n")
        handle.write("instance\tmodule\tline\tclock\tenable\ttest_enable\tcapture_sets\tresets_inactive_sets\t"
                     "decided\tscanned_registers\tunset_values\tpins\n")
        for gate in gates:
            handle.write("\t".join([gate["instance"], gate["module"], gate["line"], gate["clock"], gate["enable"],
                                    gate["test_enable"], str(gate["free"]), str(gate["resets_inactive"]),
                                    gate["decided"], str(gate["scanned"]), " ".join(sorted(gate["unset"].values())),
                                    " ".join(gate["pins"])]) + "\n")

    groups = collections.OrderedDict()
    for gate in gates:
        groups.setdefault((gate["module"], gate["group"]), []).append(gate)
    print(f"{top}: module, instances, gates, clock, enable, test enable, set in capture, "
          f"set with the resets inactive, decided")
    for (parent, pattern), members in groups.items():
        def summary(key):
            return "/".join(sorted({str(member[key]) for member in members}))
        print(f"{top}: {parent} {pattern} {len(members)} {summary('clock')} {summary('enable')} "
              f"{summary('test_enable')} {summary('free')} {summary('resets_inactive')} {summary('decided')}")

    unset_read = sorted({value for gate in gates for value in gate["unset"].values()})
    print(f"{top}: {sum(1 for gate in gates if gate['unset'])} enables read values that scan does not set "
          f"({', '.join(unset_read) or 'none'}), and none of them changes the enable in capture"
          if not undecided else f"{top}: {undecided} enables depend on values that scan does not set")
    mismatched = [gate for gate in gates if gate["test_enable"] != gate["decided"]]
    counts = collections.Counter(gate["decided"] for gate in gates)
    print(f"{top}: {counts['scan_en']} gates take scan_en, {counts['scan_mode']} keep scan_mode, "
          f"{counts['undecided']} undecided; {len(mismatched)} differ from the RTL; report {report}")
    if undecided:
        sys.exit(f"{top}: FAILED, {undecided} gates undecided")
    if arguments.check and mismatched:
        for gate in mismatched[:20]:
            print(f"{top}: {gate['instance']} has {gate['test_enable']}, its enable calls for {gate['decided']}")
        sys.exit(f"{top}: FAILED, {len(mismatched)} gates with the wrong test enable")
    if arguments.check:
        print(f"{top}: passed, every gate has the test enable that its enable calls for")


if __name__ == "__main__":
    main()
