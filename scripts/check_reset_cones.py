#!/usr/bin/env python3
"""Find flops without a reset that load from an asynchronously cleared reset stage.

usage: check_reset_cones.py [--rtl DIR] [--build DIR] [LEVEL ...]
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["pimc_top", "pimc_slice", "pimc_fbank"]
PARTITIONS = ["pimc_slice", "pimc_fbank"]

# each entry must be one flop that takes the decision alone, so that a reset asserted
# within its setup window cannot leave two flops disagreeing
ALLOWED = {
    "pimc_top": ["u_regs.ack"],
    "pimc_slice": ["reset_n_q"],
    "pimc_fbank": ["reset_n"],
}

# partition inputs that the top drives from a reset stage, with their asserted level
RESET_PORTS = {
    "pimc_slice": {"rst_n": 0},
    "pimc_fbank": {"rst_n": 0},
}

ASYNC_TYPES = {"$adff", "$adffe", "$adlatch", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatchsr", "$sr"}
SYNC_TYPES = {"$sdff", "$sdffe", "$sdffce"}
PLAIN_TYPES = {"$dff", "$dffe", "$dlatch", "$ff"}
MEMORY_TYPES = {"$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$mem", "$mem_v2"}
IGNORED_TYPES = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}
BITWISE_TYPES = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
LOADING_PORTS = ("D", "EN", "SRST", "CLK")
EVAL_DEPTH = 400


class CheckError(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    raise CheckError(f"unexpected parameter value {value!r}")


def bit_values(value, width):
    text = value if isinstance(value, str) else format(value, f"0{width}b")
    text = text.rjust(width, "0")
    return [{"0": 0, "1": 1}.get(char) for char in reversed(text[-width:])]


def source_line(cell):
    match = re.match(r"([^|]*?):(\d+)", cell["attributes"].get("src", ""))
    if not match:
        return "?"
    path = Path(os.path.normpath(Path.cwd() / match.group(1)))
    if path.is_relative_to(ROOT):
        path = path.relative_to(ROOT)
    return f"{path}:{match.group(2)}"


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode:
        tail = Path(log).read_text()[-2000:]
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log}\n{tail}")


def rtl_files(level, rtl):
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow" / "rtl_files.py"), level, str(rtl), str(rtl / "macros")],
        capture_output=True, text=True,
    )
    if result.returncode:
        raise CheckError("rtl_files.py failed: " + (result.stderr or result.stdout).strip())
    files = [Path(name) for name in result.stdout.split()]
    if not files:
        raise CheckError(f"no RTL found for {level} in {rtl}")
    return files


def elaborate(level, rtl, folder, timeout):
    if not shutil.which("yosys"):
        raise CheckError("yosys is not on PATH")
    files = rtl_files(level, rtl)
    blackboxes = sorted(path.stem for path in (rtl / "macros").glob("*.sv"))
    if level == "pimc_top":
        blackboxes += PARTITIONS
    cells = sorted(set(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\b", "".join(p.read_text() for p in files))))
    stub = folder / f"{level}_cells.v"
    stub.write_text("".join(
        f"module {cell} (output GCLK, input ENA, input SE, input CLK);\nendmodule\n" for cell in cells
    ))

    # the flops are listed before opt_dff, which splits them into cells that no longer
    # carry their register's name
    netlist = folder / f"{level}.json"
    flops = folder / f"{level}_flops.txt"
    for path in (netlist, flops):
        path.unlink(missing_ok=True)
    storage = " ".join(f"t:{kind}" for kind in sorted(ASYNC_TYPES | SYNC_TYPES | PLAIN_TYPES))
    script = (
        f"read_verilog -lib {stub}; "
        f"read_slang --threads 1 -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top {level} "
        + " ".join(f"--blackboxed-module {name}" for name in blackboxes) + " "
        + " ".join(str(path) for path in files)
        + f"; hierarchy -top {level}; proc; flatten; tee -q -o {flops} select -list {storage}"
        + f"; opt_clean; opt_dff; opt_clean; write_json {netlist}"
    )
    run(["yosys", "-p", script], folder / f"{level}.log", timeout)
    try:
        design = json.loads(netlist.read_text())
        declared = set()
        for line in flops.read_text().split():
            match = re.fullmatch(rf"{level}/(?:\$flatten\\(.*?)\.)?\$driver\$(.*)", line)
            if match:
                declared.add(".".join(part for part in match.groups() if part))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the netlist: {error}")
    module = design.get("modules", {}).get(level)
    if not module or not module.get("cells"):
        raise CheckError(f"{netlist} holds no cells for {level}")
    if not declared:
        raise CheckError(f"{flops} names no register")
    return module, declared


class Netlist:
    def __init__(self, level, module, declared):
        self.level = level
        self.declared = declared
        self.cells = module["cells"]
        self.driver = {}
        self.fanout = defaultdict(list)
        self.outputs = {}
        self.inputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    if port["direction"] == "input":
                        self.inputs[bit] = (name, index)
                    else:
                        self.outputs[bit] = (name, index)

        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED_TYPES:
                continue
            if kind.startswith("$_"):
                raise CheckError(f"unexpected gate-level cell {name} ({kind})")
            directions = cell.get("port_directions")
            if directions is None or set(directions) != set(cell["connections"]):
                raise CheckError(f"no port directions for cell {name} ({kind})")
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "input":
                        self.fanout[bit].append((name, port, index))
                    else:
                        self.driver[bit] = (name, port, index)

        self.top_file = module.get("attributes", {}).get("src", "").split(":")[0]
        scopes = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo" and cell["parameters"].get("TYPE") == "module":
                scopes[name] = cell["attributes"].get("module_src", "").split(":")[0]
        self.scopes = scopes
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if upto else position)
                    self.names[bit].append((name, index, width))

    def scope_file(self, name):
        owner, file = "", self.top_file
        for scope, scope_file in self.scopes.items():
            if name.startswith(scope + ".") and len(scope) > len(owner):
                owner, file = scope, scope_file
        return file

    def register_bit(self, cell_name, bit):
        # the name declared in the flop's own module, rather than a port that passes it on
        src_file = self.cells[cell_name]["attributes"].get("src", "").split(":")[0]
        names = self.names.get(bit, [])
        declared = [entry for entry in names if entry[0] in self.declared]
        own = [entry for entry in names if self.scope_file(entry[0]) == src_file]
        for name, index, width in sorted(declared or own or names, key=lambda entry: (len(entry[0]), entry[0])):
            return name, (index if width > 1 else None)
        return cell_name, None

    def forward(self, cell_name, port, index):
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        result = connections.get("Y", [])
        if kind in BITWISE_TYPES and len(connections[port]) == len(result):
            return [result[index]]
        if kind in ("$mux", "$bwmux") and port in ("A", "B"):
            return [result[index]]
        if kind == "$bwmux" and port == "S":
            return [result[index]]
        if kind in ("$pmux", "$bmux") and port in ("A", "B"):
            return [result[index % len(result)]]
        return [bit for name, bits in connections.items() if directions[name] == "output" for bit in bits]

    def walk(self, start):
        seen = set(start)
        pending = list(start)
        loads = []
        while pending:
            bit = pending.pop()
            if bit in self.outputs:
                loads.append(("port", self.outputs[bit], None))
            for cell_name, port, index in self.fanout.get(bit, []):
                cell = self.cells[cell_name]
                kind = cell["type"]
                synchronous_read = kind in ("$memrd", "$memrd_v2") and number(cell["parameters"]["CLK_ENABLE"])
                if kind in ASYNC_TYPES:
                    continue
                if kind in SYNC_TYPES or kind in PLAIN_TYPES:
                    loads.append(("flop", cell_name, (port, index)))
                elif kind in MEMORY_TYPES or synchronous_read:
                    loads.append(("memory", cell_name, port))
                elif not kind.startswith("$"):
                    loads.append(("blackbox", cell_name, port))
                else:
                    for out in self.forward(cell_name, port, index):
                        if isinstance(out, int) and out not in seen:
                            seen.add(out)
                            pending.append(out)
        return loads

    def value(self, bit, assigned, memo, depth=0):
        if not isinstance(bit, int):
            return {"0": 0, "1": 1}.get(bit)
        if bit in assigned:
            return assigned[bit]
        if bit in memo:
            return memo[bit]
        if depth > EVAL_DEPTH or bit not in self.driver:
            return None
        memo[bit] = None
        cell_name, port, index = self.driver[bit]
        result = self.compute(self.cells[cell_name], index, assigned, memo, depth + 1) if port == "Y" else None
        memo[bit] = result
        return result

    def compute(self, cell, index, assigned, memo, depth):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]

        def get(port, position):
            bits = connections[port]
            if position < len(bits):
                return self.value(bits[position], assigned, memo, depth)
            if bits and number(parameters.get(port + "_SIGNED", 0)):
                return self.value(bits[-1], assigned, memo, depth)
            return 0

        def any_one(port):
            unknown = False
            for bit in connections[port]:
                level = self.value(bit, assigned, memo, depth)
                if level == 1:
                    return 1
                unknown |= level is None
            return None if unknown else 0

        def invert(level):
            return None if level is None else 1 - level

        if kind in ("$pos", "$buf"):
            return get("A", index)
        if kind == "$not":
            return invert(get("A", index))
        if kind in ("$and", "$or"):
            dominant = 0 if kind == "$and" else 1
            first = get("A", index)
            if first == dominant:
                return dominant
            second = get("B", index)
            if second == dominant:
                return dominant
            return None if first is None or second is None else 1 - dominant
        if kind in ("$xor", "$xnor"):
            first, second = get("A", index), get("B", index)
            if first is None or second is None:
                return None
            return (first ^ second) ^ (kind == "$xnor")
        if index > 0 and kind in ("$logic_not", "$logic_and", "$logic_or", "$reduce_or", "$reduce_bool",
                                  "$reduce_and", "$eq", "$ne"):
            return 0
        if kind == "$logic_not":
            return invert(any_one("A"))
        if kind in ("$reduce_or", "$reduce_bool"):
            return any_one("A")
        if kind == "$reduce_and":
            levels = [self.value(bit, assigned, memo, depth) for bit in connections["A"]]
            return 0 if 0 in levels else (None if None in levels else 1)
        if kind in ("$logic_and", "$logic_or"):
            dominant = 0 if kind == "$logic_and" else 1
            first = any_one("A")
            if first == dominant:
                return dominant
            second = any_one("B")
            if second == dominant:
                return dominant
            return None if first is None or second is None else 1 - dominant
        if kind in ("$eq", "$ne"):
            width = max(len(connections["A"]), len(connections["B"]))
            pairs = [(get("A", position), get("B", position)) for position in range(width)]
            if any(a is not None and b is not None and a != b for a, b in pairs):
                equal = 0
            elif any(a is None or b is None for a, b in pairs):
                return None
            else:
                equal = 1
            return equal if kind == "$eq" else 1 - equal
        if kind == "$mux":
            select = self.value(connections["S"][0], assigned, memo, depth)
            if select is not None:
                return get("B" if select else "A", index)
            first, second = get("A", index), get("B", index)
            return first if first == second else None
        if kind == "$pmux":
            width = len(connections["Y"])
            selects = [self.value(bit, assigned, memo, depth) for bit in connections["S"]]
            if None in selects or sum(selects) > 1:
                return None
            if 1 in selects:
                return get("B", selects.index(1) * width + index)
            return get("A", index)
        return None

    # a synchronous reset counts only when the stage in reset asserts it: ack, for one,
    # is reset by the request and so counts as a flop without reset
    def reset_holds(self, cell_name, assigned, memo):
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind not in SYNC_TYPES:
            return False
        parameters = cell["parameters"]
        connections = cell["connections"]
        if self.value(connections["SRST"][0], assigned, memo) != number(parameters["SRST_POLARITY"]):
            return False
        if kind == "$sdffce":
            return self.value(connections["EN"][0], assigned, memo) == number(parameters["EN_POLARITY"])
        return True


# a source is a name, its bits with their levels in reset, and a key shared by the
# sources that one reset clears together
def sources_of(netlist):
    sources = []
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if kind not in ASYNC_TYPES:
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        q = connections["Q"]
        if kind in ("$adff", "$adffe", "$adlatch"):
            control, polarity = connections["ARST"][0], number(parameters["ARST_POLARITY"])
            levels = bit_values(parameters["ARST_VALUE"], len(q))
            key = ("reset", control, polarity)
        elif kind in ("$aldff", "$aldffe"):
            control, polarity = connections["ALOAD"][0], number(parameters["ALOAD_POLARITY"])
            levels = [None] * len(q)
            key = ("load", control, polarity)
        else:
            control, polarity, levels, key = None, None, [None] * len(q), ("cell", name)
        label = netlist.register_bit(name, q[0])[0] if isinstance(q[0], int) else name
        sources.append((label, key, dict((bit, level) for bit, level in zip(q, levels) if isinstance(bit, int))))
        if isinstance(control, int):
            control_name = netlist.names[control][0][0] if netlist.names.get(control) else f"net {control}"
            sources.append((control_name, key, {control: polarity}))

    for port, level in RESET_PORTS.get(netlist.level, {}).items():
        bits = [bit for bit, (name, index) in netlist.inputs.items() if name == port]
        if not bits:
            raise CheckError(f"{netlist.level} has no input {port}")
        sources.append((port, ("port", port), {bit: level for bit in bits}))

    merged = {}
    for label, key, bits in sources:
        if label in merged:
            merged[label][1].update(bits)
        else:
            merged[label] = (key, dict(bits))
    return [(label, key, bits) for label, (key, bits) in merged.items()]


def check_level(level, module, declared):
    netlist = Netlist(level, module, declared)
    problems = []
    lines = []

    sources = sources_of(netlist)
    flop_sources = [label for label, key, bits in sources if key[0] != "port"]
    port_sources = [label for label, key, bits in sources if key[0] == "port"]
    if not sources:
        problems.append("no asynchronously cleared flop or reset port found")
    lines.append(f"  sources: {len(sources)} ({', '.join(label for label, key, bits in sources)})")

    # every source's cone, with its reset's other sources held at their asserted levels
    assignments = defaultdict(dict)
    for label, key, bits in sources:
        assignments[key].update(bits)
    memos = defaultdict(dict)
    registers = {}
    pins = defaultdict(set)
    outputs = defaultdict(set)
    memories = defaultdict(set)
    for label, key, bits in sources:
        for kind, where, detail in netlist.walk(list(bits)):
            if kind == "port":
                outputs[where[0]].add(label)
            elif kind == "memory":
                memory = netlist.cells[where]["parameters"].get("MEMID", where)
                memories[(memory.lstrip("\\"), detail)].add(label)
            elif kind == "blackbox":
                pins[(netlist.cells[where]["type"], where, detail)].add(label)
            else:
                port, index = detail
                if port not in LOADING_PORTS:
                    continue
                if netlist.reset_holds(where, assignments[key], memos[key]):
                    continue
                q = netlist.cells[where]["connections"]["Q"]
                for bit in ([q[index]] if port == "D" else q):
                    if not isinstance(bit, int):
                        continue
                    name, bit_index = netlist.register_bit(where, bit)
                    entry = registers.setdefault(name, {"bits": set(), "ports": set(), "src": set(), "from": set()})
                    if bit_index is not None:
                        entry["bits"].add(bit_index)
                    entry["ports"].add(port)
                    entry["src"].add(source_line(netlist.cells[where]))
                    entry["from"].add(label)

    # full width of every register, for the allow list
    widths = defaultdict(set)
    for name, cell in netlist.cells.items():
        if cell["type"] in SYNC_TYPES | PLAIN_TYPES | ASYNC_TYPES:
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    widths[netlist.register_bit(name, bit)[0]].add(bit)

    allowed = ALLOWED.get(level, [])
    for name in sorted(registers):
        entry = registers[name]
        width = len(widths.get(name, ())) or 1
        bits = sorted(entry["bits"])
        label = name + (f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]" if bits else "")
        if name in allowed:
            verdict = "allowed" if width == 1 else f"allowed but {width} bits wide"
            if width != 1:
                problems.append(f"allowed register {name} is {width} bits wide")
        else:
            verdict = "NOT ALLOWED"
            problems.append(f"{name} loads from a reset stage")
        lines.append(f"  {verdict}: {label} ({len(entry['bits']) or 1} of {width} bits, through "
                     f"{','.join(sorted(entry['ports']))}) at {', '.join(sorted(entry['src']))} "
                     f"from {', '.join(sorted(entry['from']))}")
    for name in allowed:
        if name not in registers:
            problems.append(f"allowed register {name} matches nothing that a reset stage reaches")

    for (kind, cell_name, port), labels in sorted(pins.items()):
        lines.append(f"  note: {kind} pin {cell_name}.{port} from {', '.join(sorted(labels))}")
    for (memory, port), labels in sorted(memories.items()):
        lines.append(f"  note: memory {memory} port {port} from {', '.join(sorted(labels))}")
    for port, labels in sorted(outputs.items()):
        lines.append(f"  note: output {port} from {', '.join(sorted(labels))}")

    # the top sees a partition as a black box, so the partition's own run must take every
    # pin that a stage reaches as a source, and no output may follow its reset unregistered
    if level == "pimc_top":
        reached = {(kind, port) for kind, cell_name, port in pins if kind in PARTITIONS}
        declared = {(kind, port) for kind in PARTITIONS for port in RESET_PORTS.get(kind, {})}
        for kind, port in sorted(reached - declared):
            problems.append(f"{kind} input {port} follows a reset stage but is no source of its own run")
        for kind, port in sorted(declared - reached):
            problems.append(f"{kind} input {port} is listed as a reset port but no reset stage drives it")
        if sources and not flop_sources:
            problems.append("no asynchronously cleared flop found")
    if level in PARTITIONS:
        if not port_sources:
            problems.append("no reset port found")
        for port in sorted(outputs):
            problems.append(f"output {port} follows the reset port without a register")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("levels", nargs="*", default=LEVELS, help="levels to check")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder, with the SRAM models in macros/")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "reset_cones"),
                        help="folder for the netlists and logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each Yosys run")
    args = parser.parse_args()

    folder = Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl)
    failed = []
    for level in args.levels:
        started = time.time()
        try:
            if level not in LEVELS:
                raise CheckError(f"unknown level {level}")
            module, declared = elaborate(level, rtl, folder, args.timeout)
            lines, problems = check_level(level, module, declared)
        except CheckError as error:
            lines, problems = [], [str(error)]
        except Exception as error:
            lines, problems = [], [f"crashed: {type(error).__name__}: {error}"]
        print(f"{level}:")
        for line in lines:
            print(line)
        for problem in problems:
            print(f"  FAIL: {problem}")
        verdict = "FAIL" if problems else "PASS"
        print(f"{level}: {verdict} in {time.time() - started:.0f} s")
        if problems:
            failed.append(level)

    if failed or not args.levels:
        print(f"RESET CONES FAIL: {' '.join(failed) or 'no level checked'}")
        return 1
    print(f"RESET CONES PASS: {' '.join(args.levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
