#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# atpg.py   Stuck-at pattern generation for the scan chains
# ---------------------------------------------------------------------------

import argparse
import collections
import hashlib
import itertools
import json
import os
import random
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist_model as nm
import sat_atpg

CHAINS = 4
FRAMES = {
    "shift":   {"test_mode": 1, "scan_en": 1, "rst_n": 1, "core_clk": 1, "echo_clk": 0, "spi_clk": 0},
    "capture": {"test_mode": 1, "scan_en": 0, "rst_n": 1, "core_clk": 1, "echo_clk": 0, "spi_clk": 0},
    "reset":   {"test_mode": 1, "scan_en": 1, "rst_n": 0, "core_clk": 0, "echo_clk": 0, "spi_clk": 0},
    "chain":   {"test_mode": 1, "scan_en": 1, "rst_n": 1, "core_clk": 0, "echo_clk": 0, "spi_clk": 0},
}
SETUP_INPUTS = {"spi_cs_n": "1"}
CLASS_ORDER = ["DT", "DC", "PT", "AU", "AB", "NT", "UR", "UC"]


def log(message):
    print(message, flush=True)


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

class Faults:
    def __init__(self, design):
        self.design = design
        self.entries = []          # instance, pin, stuck
        self.site = []             # model node or None
        self.engine_stuck = []
        self.reason = []           # reason for a class given by construction
        self.parent = []

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def clock_pin(design, instance, pin):
    """True where the pin carries a clock pulse rather than a level."""
    if instance.cell in nm.SCAN_FLOPS and pin == "CLK":
        return True
    if instance.cell == nm.LOCKUP_LATCH and pin == "GATE_N":
        return True
    if instance.cell == nm.HIGH_LATCH and pin == "GATE":
        return True
    if instance.name in design.clock_cells:
        if instance.cell == nm.CLOCK_GATE:
            return pin in ("CLK", "GCLK")
        return pin not in ("S",)
    return False


def make_faults(design):
    faults = Faults(design)
    index_of = {}
    for instance in design.instances:
        if not design.is_standard_cell(instance):
            continue
        cell_pins = design.library.get(instance.cell)
        if cell_pins is None:
            raise nm.ModelError("no library cell " + instance.cell)
        spare = instance.name.startswith(design.spare_prefix)
        for pin, data in sorted(cell_pins.items()):
            if data["direction"] not in ("input", "output"):
                continue
            net = design.net_of(instance, pin)
            node = design.pin_node.get((instance.name, pin))
            for stuck in (0, 1):
                reason = None
                if spare:
                    reason = "UC spare cell"
                elif net is None or node is None:
                    reason = "UC unconnected pin"
                elif data["direction"] == "output" and not design.loads.get(net) and net not in design.ports:
                    reason = "UC output without load"
                elif instance.cell in nm.TIE_CELLS and stuck == nm.TIE_CELLS[instance.cell]:
                    reason = "UC tie at its value"
                elif data["direction"] == "input" and net in design.tie_nets and stuck == design.tie_nets[net]:
                    reason = "UC pin tied to its value"
                elif instance.cell == nm.LOCKUP_LATCH and pin == "GATE_N":
                    reason = "DC lockup latch closed" if stuck == 1 else "PT lockup latch always open"
                index_of[(instance.name, pin, stuck)] = len(faults.entries)
                faults.entries.append((instance.name, pin, stuck))
                faults.site.append(node)
                faults.engine_stuck.append(0 if clock_pin(design, instance, pin) else stuck)
                faults.reason.append(reason)
                faults.parent.append(len(faults.parent))
    collapse(design, faults, index_of)
    return faults


def collapse(design, faults, index_of):
    """Equivalent faults: inside each cell by function, and on fanout-free nets."""
    truth_cache = {}
    for instance in design.instances:
        if not design.is_standard_cell(instance) or instance.name.startswith(design.spare_prefix):
            continue
        if instance.cell in nm.SCAN_FLOPS or instance.cell in nm.TIE_CELLS \
                or instance.cell in (nm.CLOCK_GATE, nm.LOCKUP_LATCH, nm.HIGH_LATCH):
            continue
        if instance.name in design.clock_cells:
            continue
        pins = design.library[instance.cell]
        inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        if len(outputs) != 1 or any(design.net_of(instance, pin) is None for pin in inputs + outputs):
            continue
        if instance.cell not in truth_cache:
            tree = nm.parse_function(pins[outputs[0]]["function"])
            tables = {}
            for pin in inputs + outputs:
                for stuck in (0, 1):
                    table = []
                    for values in itertools.product((0, 1), repeat=len(inputs)):
                        assignment = dict(zip(inputs, values))
                        if pin in assignment:
                            assignment[pin] = stuck
                        value = stuck if pin == outputs[0] else nm.evaluate_function(tree, assignment)
                        table.append(value)
                    tables[(pin, stuck)] = tuple(table)
            truth_cache[instance.cell] = tables
        groups = collections.defaultdict(list)
        for key, table in truth_cache[instance.cell].items():
            groups[table].append(key)
        for members in groups.values():
            keys = [index_of.get((instance.name, pin, stuck)) for pin, stuck in members]
            keys = [key for key in keys if key is not None]
            for key in keys[1:]:
                faults.join(keys[0], key)

    for net, loads in design.loads.items():
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port" or net in design.ports or len(loads) != 1:
            continue
        load_name, load_pin = loads[0]
        for stuck in (0, 1):
            first = index_of.get((driver[0], driver[1], stuck))
            second = index_of.get((load_name, load_pin, stuck))
            if first is not None and second is not None:
                faults.join(first, second)


# ---------------------------------------------------------------------------
# Engine runs
# ---------------------------------------------------------------------------

class Engine:
    def __init__(self, design, work, engine, threads):
        self.design = design
        self.work = work
        self.engine = engine
        self.threads = threads
        self.models = {}
        flops = [design.flop_next[name] for name in design.scan_flops]
        scan_outs = [node for node, name in zip(design.observe, design.observe_names)
                     if name in ["port:law_data[%d]" % chain for chain in range(CHAINS)]]
        for frame, observe in (("capture", None), ("chain", flops + scan_outs)):
            path = os.path.join(work, "model_%s.txt" % frame)
            design.write(path, observe)
            self.models[frame] = path

    def run(self, frame, nodes, patterns, tag, good=False):
        """First detecting and first possibly detecting pattern of each fault."""
        design = self.design
        fault_path = os.path.join(self.work, tag + ".faults")
        pattern_path = os.path.join(self.work, tag + ".patterns")
        result_path = os.path.join(self.work, tag + ".result")
        good_path = os.path.join(self.work, tag + ".good")
        with open(fault_path, "w") as handle:
            for node, stuck in nodes:
                handle.write("%d %d\n" % (design.position[node], stuck))
        with open(pattern_path, "w") as handle:
            for pattern in patterns:
                handle.write(pattern + "\n")
        command = [self.engine, self.models["capture" if frame == "capture" else "chain"],
                   fault_path, pattern_path, result_path, str(self.threads)]
        if good:
            command.append(good_path)
        completed = subprocess.run(command, capture_output=True, text=True)
        if completed.returncode != 0:
            raise SystemExit("atpg: fault simulation failed: " + completed.stderr.strip())
        results = []
        with open(result_path) as handle:
            for line in handle:
                detected, possible = line.split()
                results.append((int(detected), int(possible)))
        if len(results) != len(nodes):
            raise SystemExit("atpg: fault simulation result is short")
        goods = None
        if good:
            with open(good_path) as handle:
                goods = [line.rstrip("\n") for line in handle]
            if len(goods) != len(patterns):
                raise SystemExit("atpg: good values are short")
        return results, goods


def frame_pattern(design, frame, state_bits, port_values):
    """Input string of the model for one pattern."""
    names = design.model.input_names
    values = []
    for index, name in enumerate(names):
        if name.startswith("state:"):
            values.append(state_bits[index])
        elif name in FRAMES[frame]:
            values.append(str(FRAMES[frame][name]))
        else:
            values.append(port_values[name])
    return "".join(values)


def random_pattern(design, frame, generator, state_fill=None, ports_unknown=False):
    names = design.model.input_names
    if state_fill is None:
        states = [str(generator.getrandbits(1)) for _ in names]
    else:
        states = [state_fill] * len(names)
    ports = {name: "X" if ports_unknown else str(generator.getrandbits(1))
             for name in names if not name.startswith("state:")}
    return frame_pattern(design, frame, states, ports)


def chain_pattern(design):
    """Flush pattern: 0011 along every chain, no capture."""
    names = design.model.input_names
    states = ["0"] * len(names)
    position = {}
    for chain in design.chains:
        for index, name in enumerate(chain["flops"]):
            position["state:" + name] = index
    for index, name in enumerate(names):
        if name in position:
            states[index] = str((position[name] // 2) % 2)
    ports = {name: SETUP_INPUTS.get(name, "0") for name in names if not name.startswith("state:")}
    return frame_pattern(design, "chain", states, ports)


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

def unit_of_instances(design):
    """Unit of each cell: its own hierarchy, else that of the logic it feeds."""
    units = {}
    pending = collections.deque()
    for instance in design.instances:
        parts = instance.name.split("/")
        if instance.name in design.clock_cells:
            units[instance.name] = "clock tree"
        elif instance.name.startswith(design.spare_prefix):
            units[instance.name] = "spare cells"
        elif len(parts) >= 2 and parts[0] == "u_core":
            units[instance.name] = "/".join(parts[:2])
            pending.append(instance.name)
        elif instance.name.startswith(("g_pad", "u_pad")):
            units[instance.name] = "pads"
            pending.append(instance.name)
        elif instance.name.startswith("scan_lockup"):
            units[instance.name] = "scan chains"
    while pending:
        name = pending.popleft()
        instance = design.by_name[name]
        for pin, nets in instance.pins.items():
            if not nets or design.direction(instance, pin) != "input":
                continue
            for net in nets:
                driver = design.drivers.get(net)
                if driver and driver[0] != "port" and driver[0] not in units:
                    units[driver[0]] = units[name]
                    pending.append(driver[0])
    for instance in design.instances:
        units.setdefault(instance.name, "top")
    return units


# ---------------------------------------------------------------------------
# Pattern file
# ---------------------------------------------------------------------------

def chain_strings(design, pattern, good, observe_index):
    shift = max(len(chain["flops"]) for chain in design.chains)
    input_index = {name: index for index, name in enumerate(design.model.input_names)}
    loads, unloads = [], []
    for chain in design.chains:
        flops = chain["flops"]
        length = len(flops)
        load = []
        unload = []
        for cycle in range(shift):
            position = shift - 1 - cycle
            if position < length:
                bit = int(pattern[input_index["state:" + flops[position]]]) ^ chain["into"][position]
                load.append(str(bit))
            else:
                load.append("0")
            if cycle < length:
                position = length - 1 - cycle
                value = good[observe_index["next:" + flops[position]]]
                unload.append(value if value == "X" else str(int(value) ^ chain["out"][position]))
            else:
                unload.append("X")
        loads.append("".join(load))
        unloads.append("".join(unload))
    return loads, unloads


def write_patterns(path, design, patterns, goods, kinds, input_ports):
    shift = max(len(chain["flops"]) for chain in design.chains)
    observe_capture = {name: index for index, name in enumerate(design.observe_names)}
    input_index = {name: index for index, name in enumerate(design.model.input_names)}
    # The file is written under a temporary name and renamed once complete,
    # so that a reader never sees a cut set.
    partial = path + ".part"
    with open(partial, "w") as handle:
        handle.write("# Stuck-at patterns of BEIGEL-FLP, written by dft/atpg.py\n")
        handle.write("format beigel-stuck-at 1\n")
        handle.write("shift_cycles %d\n" % shift)
        for index, chain in enumerate(design.chains):
            handle.write("chain %d length %d in echo_data[%d] out law_data[%d]\n"
                         % (index, len(chain["flops"]), index, index))
        for name in ("test_mode", "echo_clk", "spi_clk"):
            handle.write("constant %s %d\n" % (name, FRAMES["capture"][name]))
        handle.write("inputs %s\n" % " ".join(input_ports))
        handle.write("outputs %s\n" % " ".join(design.output_ports))
        handle.write("patterns %d\n" % len(patterns))
        for number, (pattern, good, kind) in enumerate(zip(patterns, goods, kinds)):
            handle.write("pattern %d %s\n" % (number, kind))
            observe = observe_capture if kind == "capture" else design.chain_observe_index
            loads, unloads = chain_strings(design, pattern, good, observe)
            for chain, text in enumerate(loads):
                handle.write("load %d %s\n" % (chain, text))
            handle.write("force %s\n" % "".join(pattern[input_index[name]] for name in input_ports))
            if kind == "capture":
                handle.write("measure %s\n" % "".join(good[observe_capture["port:" + name]]
                                                      for name in design.output_ports))
            for chain, text in enumerate(unloads):
                handle.write("unload %d %s\n" % (chain, text))
    os.replace(partial, path)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def check_chain_order(design, path):
    listed = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[2] == "flop":
                listed[int(fields[0])].append((int(fields[1]), nm.clean_name(fields[3].replace("\\", ""))))
    for index, chain in enumerate(design.chains):
        order = [name for _, name in sorted(listed[index])]
        if order != chain["flops"]:
            first = next((k for k, (a, b) in enumerate(zip(order, chain["flops"])) if a != b), min(len(order), len(chain["flops"])))
            raise SystemExit("atpg: chain %d of the netlist differs from the chain list at position %d" % (index, first))


def main():
    parser = argparse.ArgumentParser(description="Stuck-at ATPG of the scan chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the scan stage")
    parser.add_argument("--engine", required=True, help="fault simulator binary")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-batch", type=int, default=256)
    parser.add_argument("--random-limit", type=int, default=8, help="batches at most")
    parser.add_argument("--random-stop", type=float, default=0.001)
    parser.add_argument("--sat-limit", type=int, default=-1, help="faults given to SAT at most (-1 all)")
    parser.add_argument("--sat-conflicts", type=int, default=20000)
    parser.add_argument("--sat-batch", type=int, default=1024, help="faults solved before each simulation")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    work = os.path.join(arguments.out, "work")
    os.makedirs(work, exist_ok=True)
    generator = random.Random(arguments.seed)
    times = collections.OrderedDict()
    start = time.time()

    # Model
    design = nm.Design(arguments.netlist, arguments.liberty)
    design.build(CHAINS)
    check_chain_order(design, arguments.chains)
    flops_and_outs = [("next:" + name) for name in design.scan_flops] + \
                     ["port:law_data[%d]" % chain for chain in range(CHAINS)]
    design.chain_observe_index = {name: index for index, name in enumerate(flops_and_outs)}
    faults = make_faults(design)
    representatives = [index for index in range(len(faults.entries)) if faults.find(index) == index]
    members = collections.Counter(faults.find(index) for index in range(len(faults.entries)))
    for index in range(len(faults.entries)):
        root = faults.find(index)
        if faults.reason[index] and faults.reason[index].startswith("UC") and not faults.reason[root]:
            faults.reason[root] = faults.reason[index]
    log("model: %d nodes, %d inputs, %d observation points, chains %s"
        % (len(design.model.types), len(design.model.input_names), len(design.observe),
           "/".join(str(len(chain["flops"])) for chain in design.chains)))
    log("faults: %d on %d pins, %d after collapsing" % (len(faults.entries), len(faults.entries) // 2, len(representatives)))
    engine = Engine(design, work, arguments.engine, arguments.threads)
    times["model"] = time.time() - start

    status = {index: None for index in representatives}
    detail = {}
    for index in representatives:
        reason = faults.reason[index]
        if reason:
            status[index] = reason.split()[0]
            detail[index] = reason
    open_faults = lambda: [index for index in representatives if status[index] is None]

    # Chain test: faults that change a shift
    step = time.time()
    candidates = open_faults()
    # The other inputs are unknown here, since the tester holds them at
    # the last forced values during the shift.
    patterns = [random_pattern(design, "shift", generator, ports_unknown=True) for _ in range(128)]
    results, _ = engine.run("shift", [(faults.site[index], faults.engine_stuck[index]) for index in candidates],
                            patterns, "chain")
    for index, (detected, possible) in zip(candidates, results):
        if detected >= 0:
            status[index] = "DC"
            detail[index] = "DC changes the shift"
    times["chain test"] = time.time() - step
    log("chain test: %d faults detected by the shift" % sum(1 for value in status.values() if value == "DC"))

    # Reset and random capture patterns
    step = time.time()
    kept = []                       # (kind, pattern)
    reset_patterns = [random_pattern(design, "reset", generator, state_fill="1"),
                      random_pattern(design, "reset", generator)]
    candidates = open_faults()
    results, _ = engine.run("reset", [(faults.site[index], faults.engine_stuck[index]) for index in candidates],
                            reset_patterns, "reset")
    useful = set()
    for index, (detected, possible) in zip(candidates, results):
        if detected >= 0:
            status[index] = "DT"
            useful.add(detected)
    kept.extend(("reset", reset_patterns[number]) for number in sorted(useful))
    log("reset patterns: %d kept, %d faults detected" % (len(useful), sum(1 for value in status.values() if value == "DT")))

    for batch in range(arguments.random_limit):
        candidates = open_faults()
        patterns = [random_pattern(design, "capture", generator) for _ in range(arguments.random_batch)]
        results, _ = engine.run("capture", [(faults.site[index], faults.engine_stuck[index]) for index in candidates],
                                patterns, "random")
        useful = set()
        found = 0
        for index, (detected, possible) in zip(candidates, results):
            if detected >= 0:
                status[index] = "DT"
                useful.add(detected)
                found += 1
        kept.extend(("capture", patterns[number]) for number in sorted(useful))
        log("random batch %d: %d faults detected, %d patterns kept, %d open"
            % (batch, found, len(useful), len(open_faults())))
        if found < arguments.random_stop * len(candidates):
            break
    times["random patterns"] = time.time() - step

    # Deterministic patterns
    step = time.time()
    candidates = open_faults()
    if arguments.sat_limit >= 0:
        candidates = candidates[:arguments.sat_limit]
    generator_sat = sat_atpg.Generator(design, FRAMES["capture"], arguments.sat_conflicts)
    sat_outcome, sat_patterns = generator_sat.run(
        [(index, faults.site[index], faults.engine_stuck[index]) for index in candidates],
        lambda states, ports: frame_pattern(design, "capture", states, ports), generator,
        engine, status, arguments.threads, arguments.sat_batch, log)
    for index, (outcome, cause) in sat_outcome.items():
        if status[index] is None:
            status[index] = outcome
            detail[index] = cause
    kept.extend(("capture", pattern) for pattern in sat_patterns)
    times["deterministic patterns"] = time.time() - step

    # Final set: reverse-order compaction, then the simulation of record
    step = time.time()
    resets = [pattern for kind, pattern in kept if kind == "reset"]
    captures = [pattern for kind, pattern in kept if kind == "capture"]
    targets = [index for index in representatives if status[index] == "DT"]
    site_list = [(faults.site[index], faults.engine_stuck[index]) for index in targets]
    reverse = list(reversed(captures))
    results, _ = engine.run("capture", site_list, reverse, "compact")
    needed = set(detected for detected, _ in results if detected >= 0)
    captures = [pattern for number, pattern in enumerate(reverse) if number in needed]
    captures.reverse()

    final_status = dict(status)
    first_pattern = {}
    for index in targets:
        final_status[index] = None
    chains = [chain_pattern(design)]
    targets_chain = [index for index in representatives if status[index] in ("DT", "DC")]
    chain_results, chain_goods = engine.run("chain", [(faults.site[index], faults.engine_stuck[index])
                                                      for index in targets_chain], chains, "final_chain", good=True)
    for index, (detected, _) in zip(targets_chain, chain_results):
        if detected >= 0:
            first_pattern[index] = 0
    reset_results, reset_goods = engine.run("reset", site_list, resets, "final_reset", good=True)
    capture_results, capture_goods = engine.run("capture", site_list, captures, "final_capture", good=True)
    for index, (detected_reset, _), (detected_capture, possible) in zip(targets, reset_results, capture_results):
        if index in first_pattern:
            final_status[index] = "DT"
        elif detected_reset >= 0:
            final_status[index] = "DT"
            first_pattern[index] = len(chains) + detected_reset
        elif detected_capture >= 0:
            final_status[index] = "DT"
            first_pattern[index] = len(chains) + len(resets) + detected_capture
        else:
            final_status[index] = "NT"
            detail[index] = "NT lost in compaction"
    # Possibly detected among the rest
    others = [index for index in representatives if final_status[index] is None]
    if others:
        results, _ = engine.run("capture", [(faults.site[index], faults.engine_stuck[index]) for index in others],
                                captures, "final_possible")
        for index, (detected, possible) in zip(others, results):
            if final_status[index] is None:
                final_status[index] = "PT" if possible >= 0 else "NT"
    for index in representatives:
        if final_status[index] is None:
            final_status[index] = "NT"
    times["compaction and final simulation"] = time.time() - step

    # Files
    step = time.time()
    input_ports = [name for name in design.model.input_names
                   if not name.startswith("state:") and name not in FRAMES["capture"]]
    patterns = chains + resets + captures
    goods = chain_goods + reset_goods + capture_goods
    kinds = ["chain"] * len(chains) + ["reset"] * len(resets) + ["capture"] * len(captures)
    pattern_path = os.path.join(arguments.out, "patterns.pat")
    write_patterns(pattern_path, design, patterns, goods, kinds, input_ports)
    digest = hashlib.sha256(open(pattern_path, "rb").read()).hexdigest()
    units = unit_of_instances(design)
    with open(os.path.join(arguments.out, "faults.txt"), "w") as handle:
        handle.write("class\tinstance\tpin\tstuck\tunit\tpattern\tmembers\tcause\n")
        for index in representatives:
            name, pin, stuck = faults.entries[index]
            handle.write("%s\t%s\t%s\t%d\t%s\t%s\t%d\t%s\n" % (
                final_status[index], name, pin, stuck, units.get(name, "top"),
                first_pattern.get(index, "-"), members[index], detail.get(index, "")))
    times["files"] = time.time() - step

    summary = report(arguments, design, faults, representatives, members, final_status, detail, units,
                     patterns, kinds, digest, times)
    with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    return 0


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

MEANING = {
    "DT": "detected by a capture or reset pattern",
    "DC": "detected by the shift of every load and unload",
    "PT": "possibly detected (unknown in the faulty unload), counted undetected",
    "AU": "no test under the test set-up, counted undetected",
    "AB": "aborted by the solver, counted undetected",
    "NT": "not detected, not tried by the solver",
    "UR": "proved redundant",
    "UC": "untestable by construction (ties, spares, unconnected pins)",
}


def report(arguments, design, faults, representatives, members, final_status, detail, units,
           patterns, kinds, digest, times):
    collapsed = collections.Counter(final_status[index] for index in representatives)
    full = collections.Counter()
    for index in representatives:
        full[final_status[index]] += members[index]
    total = len(representatives)
    detected = collapsed["DT"] + collapsed["DC"]
    excluded = collapsed["UC"] + collapsed["UR"]
    test_coverage = 100.0 * detected / (total - excluded)
    fault_coverage = 100.0 * detected / total
    shift = max(len(chain["flops"]) for chain in design.chains)
    setup_cycles = 6
    tester_cycles = setup_cycles + len(patterns) * (shift + 1) + shift
    lines = []
    lines.append("Stuck-at coverage of the final netlist")
    lines.append("")
    lines.append("netlist        %s" % arguments.netlist)
    lines.append("seed           %d" % arguments.seed)
    lines.append("threads        %d" % arguments.threads)
    lines.append("faults         %d uncollapsed, %d collapsed" % (len(faults.entries), total))
    lines.append("")
    lines.append("%-6s %10s %12s  %s" % ("class", "collapsed", "uncollapsed", "meaning"))
    for name in CLASS_ORDER:
        lines.append("%-6s %10d %12d  %s" % (name, collapsed[name], full[name], MEANING[name]))
    lines.append("")
    lines.append("test coverage  %.2f%%  (DT + DC) / (all - UC - UR)" % test_coverage)
    lines.append("fault coverage %.2f%%  (DT + DC) / all" % fault_coverage)
    lines.append("")
    lines.append("Undetected faults by unit and cause (collapsed)")
    table = collections.Counter()
    for index in representatives:
        if final_status[index] in ("PT", "AU", "AB", "NT"):
            name = faults.entries[index][0]
            cause = detail.get(index, final_status[index])
            table[(units.get(name, "top"), cause)] += 1
    for (unit, cause), count in sorted(table.items(), key=lambda item: (-item[1], item[0])):
        lines.append("%7d  %-28s %s" % (count, unit, cause))
    lines.append("")
    lines.append("Untestable by construction by cause (collapsed)")
    construction = collections.Counter(detail.get(index, "UC") for index in representatives
                                       if final_status[index] == "UC")
    for cause, count in sorted(construction.items()):
        lines.append("%7d  %s" % (count, cause))
    lines.append("")
    lines.append("Detected by the shift (DC) by pin and stuck value (collapsed)")
    roles = collections.Counter(faults.entries[index][1:] for index in representatives if final_status[index] == "DC")
    for (pin, stuck), count in sorted(roles.items(), key=lambda item: (-item[1], item[0])):
        lines.append("%7d  %-8s stuck at %d" % (count, pin, stuck))
    lines.append("")
    reset_count = kinds.count("reset")
    chain_count = kinds.count("chain")
    lines.append("patterns       %d (%d chain, %d reset, %d capture)"
                 % (len(patterns), chain_count, reset_count, kinds.count("capture")))
    lines.append("shift cycles   %d per pattern, %d tester cycles a pattern with its capture cycle"
                 % (shift, shift + 1))
    lines.append("tester cycles  %d, %.1f ms at 20 MHz" % (tester_cycles, tester_cycles * 50e-9 * 1e3))
    lines.append("sha256         %s  patterns.pat" % digest)
    lines.append("")
    for step, seconds in times.items():
        lines.append("time %-34s %8.1f s" % (step, seconds))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "coverage.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return {
        "faults_uncollapsed": len(faults.entries), "faults_collapsed": total,
        "classes": dict(collapsed), "classes_uncollapsed": dict(full),
        "test_coverage": round(test_coverage, 3), "fault_coverage": round(fault_coverage, 3),
        "patterns": len(patterns), "reset_patterns": reset_count, "shift_cycles": shift,
        "tester_cycles": tester_cycles, "sha256": digest,
        "seconds": {step: round(seconds, 1) for step, seconds in times.items()},
    }


if __name__ == "__main__":
    sys.exit(main())
