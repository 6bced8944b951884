# ---------------------------------------------------------------------------
# sat_atpg.py   Test generation by satisfiability for hard faults
# ---------------------------------------------------------------------------

import collections
import multiprocessing

from pysat.solvers import Solver

import netlist_model as nm

CONE_LIMIT = 8000


class Cnf:
    """Three-valued circuit as clauses: each signal a pair (is one, is zero)."""

    def __init__(self):
        self.count = 0
        self.clauses = []
        self.true = self.new()
        self.clauses.append([self.true])

    def new(self):
        self.count += 1
        return self.count

    def constant(self, value):
        return (self.true, -self.true) if value else (-self.true, self.true)

    def unknown(self):
        return (-self.true, -self.true)

    def free(self):
        """An input that the solver may leave unknown, so that a test needs
        only the values that it names."""
        one, zero = self.new(), self.new()
        self.clauses.append([-one, -zero])
        return one, zero

    def conjunction(self, literals):
        """Variable equal to the AND of the literals."""
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for literal in literals:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in literals])
        return out

    def disjunction(self, literals):
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for literal in literals:
            self.clauses.append([out, -literal])
        self.clauses.append([-out] + list(literals))
        return out

    def gate(self, kind, pairs):
        if kind == nm.BUF:
            return pairs[0]
        if kind == nm.NOT:
            return (pairs[0][1], pairs[0][0])
        if kind in (nm.AND, nm.NAND):
            one = self.conjunction([pair[0] for pair in pairs])
            zero = self.disjunction([pair[1] for pair in pairs])
            return (one, zero) if kind == nm.AND else (zero, one)
        if kind in (nm.OR, nm.NOR):
            one = self.disjunction([pair[0] for pair in pairs])
            zero = self.conjunction([pair[1] for pair in pairs])
            return (one, zero) if kind == nm.OR else (zero, one)
        if kind in (nm.XOR, nm.XNOR):
            result = pairs[0]
            for pair in pairs[1:]:
                one = self.disjunction([self.conjunction([result[0], pair[1]]), self.conjunction([result[1], pair[0]])])
                zero = self.disjunction([self.conjunction([result[0], pair[0]]), self.conjunction([result[1], pair[1]])])
                result = (one, zero)
            return result if kind == nm.XOR else (result[1], result[0])
        if kind == nm.MUX:
            select, low, high = pairs
            one = self.disjunction([self.conjunction([select[1], low[0]]), self.conjunction([select[0], high[0]]),
                                    self.conjunction([low[0], high[0]])])
            zero = self.disjunction([self.conjunction([select[1], low[1]]), self.conjunction([select[0], high[1]]),
                                     self.conjunction([low[1], high[1]])])
            return (one, zero)
        raise nm.ModelError("no clauses for node type %d" % kind)


class Generator:
    def __init__(self, design, fixed, conflicts):
        self.design = design
        self.model = design.model
        self.conflicts = conflicts
        self.fixed = {}
        for node, index in self.model.input_of.items():
            name = self.model.input_names[index]
            if name in fixed:
                self.fixed[node] = fixed[name]
        count = len(self.model.types)
        self.fanouts = [[] for _ in range(count)]
        for node in range(count):
            for source in self.model.fanins[node]:
                self.fanouts[source].append(node)
        self.observed = set(design.observe)
        self.memory = set()
        for net, loads in design.loads.items():
            if any(design.by_name[name].cell.startswith("RM_IHPSG13") for name, _ in loads):
                node = design.placeholders.get(net)
                if node is not None:
                    self.memory.add(node)

    # -----------------------------------------------------------------------
    # One fault
    # -----------------------------------------------------------------------

    def cone(self, site):
        forward = {site}
        pending = [site]
        while pending:
            node = pending.pop()
            for target in self.fanouts[node]:
                if target not in forward:
                    forward.add(target)
                    pending.append(target)
            if len(forward) > CONE_LIMIT:
                return None, None
        backward = set(forward)
        pending = list(forward)
        while pending:
            node = pending.pop()
            for source in self.model.fanins[node]:
                if source not in backward:
                    backward.add(source)
                    pending.append(source)
            if len(backward) > 5 * CONE_LIMIT:
                return forward, None
        return forward, backward

    def solve(self, site, stuck, cube):
        """'SAT' with the input values of a test, 'UNSAT', 'ABORT' or 'NOPATH'."""
        model = self.model
        forward, backward = self.cone(site)
        if forward is None or backward is None:
            return "ABORT", None
        outputs = [node for node in forward if node in self.observed]
        if not outputs:
            return ("MEMORY" if forward & self.memory else "NOPATH"), None
        position = self.design.position
        cnf = Cnf()
        good = {}
        inputs = {}
        for node in sorted(backward, key=position.__getitem__):
            kind = model.types[node]
            if kind == nm.CONST0 or kind == nm.CONST1:
                good[node] = cnf.constant(kind == nm.CONST1)
            elif kind == nm.XSRC:
                good[node] = cnf.unknown()
            elif kind == nm.INPUT:
                if node in self.fixed:
                    good[node] = cnf.constant(self.fixed[node])
                else:
                    good[node] = cnf.free()
                    inputs[node] = good[node]
            else:
                good[node] = cnf.gate(kind, [good[source] for source in model.fanins[node]])
        faulty = {site: cnf.constant(stuck)}
        for node in sorted(forward, key=position.__getitem__):
            if node == site:
                continue
            faulty[node] = cnf.gate(model.types[node],
                                    [faulty.get(source, good[source]) for source in model.fanins[node]])
        differences = []
        for node in outputs:
            g, f = good[node], faulty[node]
            differences.append(cnf.disjunction([cnf.conjunction([g[0], f[1]]), cnf.conjunction([g[1], f[0]])]))
        cnf.clauses.append(differences)
        assumptions = []
        for node, value in cube.items():
            if node in inputs:
                assumptions.append(inputs[node][0] if value else inputs[node][1])
        with Solver(name="g4", bootstrap_with=cnf.clauses) as solver:
            solver.set_phases([-literal for pair in inputs.values() for literal in pair])
            solver.conf_budget(self.conflicts)
            answer = solver.solve_limited(assumptions=assumptions)
            if answer is None:
                return "ABORT", None
            if not answer:
                if assumptions:
                    return "CONFLICT", None
                return ("UNSAT_MEMORY" if forward & self.memory else "UNSAT"), None
            model_values = set(literal for literal in solver.get_model() if literal > 0)
        values = {}
        for node, (one, zero) in inputs.items():
            if one in model_values:
                values[node] = 1
            elif zero in model_values:
                values[node] = 0
        return "SAT", values

    # -----------------------------------------------------------------------
    # All faults
    # -----------------------------------------------------------------------

    def run(self, items, make_pattern, generator, engine, status, workers, batch_size, log):
        """Tests of a batch of faults are solved side by side, each on its
        own, and merged where their values agree; the patterns then drop
        every fault that they detect before the next batch."""
        global _generator
        _generator = self
        outcome = {}
        patterns = []
        model = self.model
        input_count = len(model.input_names)
        queue = list(items)
        solved = 0
        context = multiprocessing.get_context("fork")
        with context.Pool(workers) as pool:
            while True:
                batch = [item for item in queue if status[item[0]] is None and item[0] not in outcome][:batch_size]
                if not batch:
                    break
                answers = pool.map(_solve_one, [(site, stuck) for _, site, stuck in batch], chunksize=4)
                solved += len(batch)
                cubes = []
                for (index, _, _), (answer, values) in zip(batch, answers):
                    if answer == "SAT":
                        cubes.append(values)
                    elif answer == "UNSAT":
                        outcome[index] = ("AU", "AU no test under the test set-up")
                    elif answer == "UNSAT_MEMORY":
                        outcome[index] = ("AU", "AU no test under the test set-up, reaches SRAM inputs")
                    elif answer == "NOPATH":
                        outcome[index] = ("AU", "AU no path to a scan flop or an output")
                    elif answer == "MEMORY":
                        outcome[index] = ("AU", "AU reaches only SRAM inputs")
                    else:
                        outcome[index] = ("AB", "AB aborted")
                merged = []
                for cube in cubes:
                    for target in merged:
                        if all(target.get(node, value) == value for node, value in cube.items()):
                            target.update(cube)
                            break
                    else:
                        merged.append(dict(cube))
                new_patterns = [self.fill(cube, make_pattern, generator, input_count) for cube in merged]
                open_items = [item for item in queue if status[item[0]] is None and item[0] not in outcome]
                if new_patterns and open_items:
                    results, _ = engine.run("capture", [(site, stuck) for _, site, stuck in open_items],
                                            new_patterns, "sat")
                    for (index, _, _), (detected, _) in zip(open_items, results):
                        if detected >= 0:
                            status[index] = "DT"
                missed = [index for (index, _, _), (answer, _) in zip(batch, answers)
                          if answer == "SAT" and status[index] is None]
                for index in missed:
                    outcome[index] = ("AB", "AB test not confirmed by simulation")
                patterns.extend(new_patterns)
                counts = collections.Counter(value[0] for value in outcome.values())
                log("deterministic: %d solved, %d tests merged into %d patterns, %d AU, %d AB"
                    % (solved, len(cubes), len(patterns), counts["AU"], counts["AB"]))
        return outcome, patterns

    def fill(self, cube, make_pattern, generator, input_count):
        model = self.model
        states = ["0"] * input_count
        ports = {}
        for node, index in sorted(model.input_of.items(), key=lambda item: item[1]):
            name = model.input_names[index]
            bit = cube.get(node)
            value = str(bit) if bit is not None else str(generator.getrandbits(1))
            if name.startswith("state:"):
                states[index] = value
            else:
                ports[name] = value
        return make_pattern(states, ports)


_generator = None


def _solve_one(item):
    site, stuck = item
    return _generator.solve(site, stuck, {})
