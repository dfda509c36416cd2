"""Functional patch of a placed netlist on its spare cells.

The patched RTL's netlist and the layout's netlist are simulated on the same random register states.
Registers that the patched netlist adds take spare flops of their clock domain. Where a changed net of
the patched netlist equals a layout net once the added registers hold zero, that net's loads move to
the changed net, so the patch goes in at the first point of difference. The logic between the nets
that both netlists share and those points is synthesized again from the spare cells' types and placed
on the nearest free spares. Every connection is written as a list of edits, applied to the layout's
netlist here and simulated again against the patched netlist before the edits are written out.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import MASK, Library, Netlist, Simulator, variable  # noqa: E402

CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_positions(def_path):
    """Cell centres and pin places of a DEF, in um."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    positions = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.S | re.M)
    if section:
        for block in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if name and place:
                pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return positions, pins


def clock_root(netlist, bit):
    """The port or clock gate at the root of a clock pin's net."""
    for _ in range(64):
        if bit in netlist.alias:
            bit = netlist.alias[bit]
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            return None
        name, pin, _ = driver
        if name == "port":
            return "port:" + pin
        cell, pins = netlist.instances[name]
        if cell.startswith("ICG"):
            return "gate:" + name
        if not CLOCK_PASS.match(cell):
            return "cell:" + name
        bit = pins["A"][0]
    return None


def cone(netlist, library, bit, stop):
    """Gates behind a net up to nets for which stop() holds."""
    gates = []
    seen = set()
    stack = [bit]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.alias:
            stack.append(netlist.alias[net])
            continue
        if stop(net):
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            raise RuntimeError(f"the patch needs {net}, which has no counterpart in the layout")
        name, pin, _ = driver
        cell, pins = netlist.instances[name]
        if not library.has(cell) or library.sequential(cell):
            raise RuntimeError(f"the patch needs the output {name}/{pin}, which has no counterpart in the layout")
        gates.append(name)
        for input_pin in library.inputs[cell]:
            if input_pin in pins:
                stack.append(pins[input_pin][0])
    return gates


def verilog_expression(function, names):
    expression = function
    for pin in sorted(names, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", names[pin], expression)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


class FarSpare(Exception):
    def __init__(self, cell, distance):
        super().__init__(cell)
        self.cell = cell
        self.distance = distance


class Patch:
    def __init__(self, args):
        self.args = args
        self.library = Library(args.liberty)
        self.patched = Netlist(args.patched, self.library)
        self.layout = Netlist(args.layout, self.library)
        self.positions, self.pins = read_positions(args.layout_def)
        self.edits = []
        self.report = []

    def log(self, text):
        self.report.append(text)
        print(text)

    # observation points: register data pins, outputs and macro inputs
    def observed(self, netlist, simulator, registers):
        values = {}
        for register in registers:
            values["register:" + register] = simulator.next_state(register)
        for name, (direction, _) in netlist.ports.items():
            if direction == "output" and name != "scan_out":
                for bit in netlist.port_bits(name):
                    values["port:" + bit] = simulator.value(bit)
        for name, (cell, pins) in netlist.instances.items():
            if netlist.library.has(cell):
                continue
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if netlist.driver.get(bit, (None,))[0] == name:
                        continue
                    if pin.startswith(("scan_in", "scan_en")):
                        continue
                    values[f"macro:{name}/{pin}/{len(bits) - 1 - index}"] = simulator.value(bit)
        return values

    def spares(self):
        found = {"gate": {}, "flop": {}}
        for name, (cell, pins) in self.layout.instances.items():
            if not name.startswith(self.args.spare_prefix):
                continue
            if cell.startswith("TIE"):
                continue
            if cell.startswith("SDF"):
                root = clock_root(self.layout, pins["CLK"][0])
                found["flop"][name] = (cell, root)
            else:
                found["gate"][name] = cell
        return found

    def run(self):
        held = {"scan_en": 0}
        patched_registers = self.patched.registers()
        layout_registers = self.layout.registers()
        added = sorted(patched_registers - layout_registers)
        missing = sorted(set(r for r in patched_registers | layout_registers
                             if not r.startswith(self.args.spare_prefix)) - patched_registers)
        if missing:
            raise RuntimeError(f"registers of the layout missing from the patched netlist: {missing[:5]}")
        self.log(f"registers added by the patch: {len(added)}")
        for register in added:
            self.log(f"  {register}")

        spares = self.spares()
        self.log(f"spares in the layout: {len(spares['gate'])} gates, {len(spares['flop'])} flops")

        # added registers on spare flops of their domain, nearest to the cells they join
        simulator_patched = Simulator(self.patched, held)
        flop_for = {}
        free_flops = dict(spares["flop"])
        for register in added:
            cell, pins = self.patched.instances[register]
            domain = clock_root(self.patched, pins["CLK"][0])
            anchor = self.anchor_of_register(register)
            choices = [(self.distance(name, anchor), name) for name, (_, root) in free_flops.items() if root == domain]
            if not choices:
                raise RuntimeError(f"no spare flop left on {domain} for {register}")
            _, chosen = min(choices)
            del free_flops[chosen]
            flop_for[register] = chosen
            self.log(f"  {register} on {chosen} ({domain})")
        self.flop_for = flop_for

        states = {spare: variable("state:" + register) for register, spare in flop_for.items()}
        simulator_layout = Simulator(self.layout, held, states=states)

        # nets of the layout by their values
        by_value = {}
        for bit in self.layout.driver:
            value = simulator_layout.value(bit)
            if value in (0, MASK):
                continue
            by_value.setdefault(value, bit)
        for register, spare in flop_for.items():
            pins = self.layout.instances[spare][1]
            if not pins.get("QN"):
                pins["QN"] = [f"eco_{spare}_qn"]
                self.edits.append(["connect", spare, "QN", pins["QN"][0]])
                self.layout._index()
            by_value[simulator_patched.value(self.patched.instances[register][1]["QN"][0])] = pins["QN"][0]

        def shared(bit):
            value = simulator_patched.value(bit)
            return value in by_value or value in (0, MASK)

        # first points of difference, forward from the added registers
        simulator_zero = Simulator(self.patched, held, states={register: 0 for register in added})
        fanout = {}
        for name, (cell, pins) in self.patched.instances.items():
            if not self.library.has(cell) or self.library.sequential(cell):
                continue
            for pin in self.library.inputs[cell]:
                if pin in pins:
                    fanout.setdefault(pins[pin][0], []).append(name)
        points = {}
        frontier = [self.patched.instances[register][1]["QN"][0] for register in added]
        seen = set()
        while frontier:
            bit = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for gate in fanout.get(bit, []):
                output = self.output_of(self.patched, gate)
                if shared(output):
                    continue
                zero_value = simulator_zero.value(output)
                if zero_value in by_value:
                    points[output] = by_value[zero_value]
                    continue
                frontier.append(output)

        # registers whose data still differ take their whole new cone
        targets = dict(points)
        for register in added:
            targets[self.patched.instances[register][1]["D"][0]] = ("flop", flop_for[register])
        self.log(f"points of difference: {len(points)}")
        for bit, layout_net in points.items():
            self.log(f"  {bit} replaces {layout_net} ({len(self.layout.loads.get(layout_net, []))} loads)")

        # a point that is its old net with one added register's term needs no copy of the cone
        self.formulas = {}
        options = {}
        register_outputs = {}
        for register, spare in flop_for.items():
            register_outputs[self.layout.instances[spare][1]["QN"][0]] = \
                simulator_patched.value(self.patched.instances[register][1]["QN"][0])
        for bit, layout_net in points.items():
            nearby = {}
            for gate in cone(self.patched, self.library, bit, shared):
                cell, pins = self.patched.instances[gate]
                for pin in self.library.inputs[cell]:
                    source = pins[pin][0]
                    if shared(source):
                        value = simulator_patched.value(source)
                        if value in by_value:
                            nearby[value] = by_value[value]
            formula = self.decompose(simulator_patched.value(bit), layout_net, simulator_layout.value(layout_net),
                                     register_outputs, by_value, nearby)
            if formula:
                self.formulas[bit] = formula
                self.log(f"  {bit} = {formula[0]} with {formula[1]}")
                options[bit] = (layout_net, formula)

        # nets that the new logic reads keep their value, so no point may change them in place
        self.read_by_patch = set()
        for bit, (layout_net, formula) in options.items():
            self.read_by_patch.update(net for role, net in formula[1].items() if role != "old")
        for register in added:
            for gate in cone(self.patched, self.library, self.patched.instances[register][1]["D"][0], shared):
                cell, pins = self.patched.instances[gate]
                for pin in self.library.inputs[cell]:
                    source = pins[pin][0]
                    if shared(source) and simulator_patched.value(source) in by_value:
                        self.read_by_patch.add(by_value[simulator_patched.value(source)])
        for bit in list(options):
            layout_net, formula = options[bit]
            options[bit] = self.options(layout_net, formula, simulator_patched.value(bit), simulator_layout)

        # each point goes where the base paths through it have the most slack
        if options:
            slacks = self.slacks({pin for choices in options.values() for choice in choices for pin, _ in choice[1]})
            for bit, choices in options.items():
                scored = [(min(slacks[pin] for pin, _ in choice[1]), index) for index, choice in enumerate(choices)]
                slack, index = max(scored)
                kind, parts = choices[index]
                self.log(f"  {bit}: {kind} ({', '.join(pin for pin, _ in parts)}), {slack:.1f} ps of slack in the base"
                         f" against {scored[0][0]:.1f} on the net itself")
                if index == 0:
                    continue
                targets.pop(bit)
                formula_roles = self.formulas.pop(bit)[1]
                for number, (pin, (text, old)) in enumerate(parts):
                    key = f"{bit}#{number}"
                    name, pin_name = pin.rsplit("/", 1)
                    targets[key] = ("pin", name, pin_name)
                    roles = {role: net for role, net in formula_roles.items() if role != "old"}
                    roles["old"] = old
                    self.formulas[key] = (text, roles)

        gates = set()
        for bit in targets:
            if bit in self.formulas:
                continue
            gates.update(cone(self.patched, self.library, bit, shared))
        self.log(f"gates of the patched netlist behind the other points: {len(gates)}")

        # the changed logic again, from the spare cells' types alone
        inputs = {}
        for gate in gates:
            cell, pins = self.patched.instances[gate]
            for pin in self.library.inputs[cell]:
                bit = pins[pin][0]
                if bit in self.patched.alias:
                    bit = self.patched.alias[bit]
                if shared(bit):
                    inputs[bit] = self.layout_net(simulator_patched.value(bit), by_value)
        # Place the new cells, create their nets and move the loads. A type whose spares near the
        # patch run out is taken from the synthesis of the changed logic, which is then run again.
        banned = []
        kept = len(self.edits)
        while True:
            remapped = self.remap(gates, inputs, targets, banned)
            try:
                self.apply(remapped, inputs, targets, spares["gate"], flop_for, strict=True)
                break
            except FarSpare as far:
                del self.edits[kept:]
                if far.cell in banned or far.cell.startswith(("INV", "NAND2")):
                    self.log(f"  {far.cell} stays although its nearest free spare is {far.distance:.1f} um away")
                    del self.edits[kept:]
                    self.apply(remapped, inputs, targets, spares["gate"], flop_for, strict=False)
                    break
                banned.append(far.cell)
                self.log(f"  {far.cell}: the nearest free spare is {far.distance:.1f} um away, so synthesis "
                         f"maps the changed logic again without it")

        # the layout with the edits against the patched netlist
        self.check(added, flop_for, held)

    def depth(self, net):
        """Gates between a layout net and the registers, ports or macros behind it."""
        if not hasattr(self, "depths"):
            self.depths = {}
        stack = [net]
        while stack:
            bit = stack[-1]
            if bit in self.depths:
                stack.pop()
                continue
            driver = self.layout.driver.get(bit)
            if driver is None or driver[0] == "port":
                self.depths[bit] = 0
                stack.pop()
                continue
            cell, pins = self.layout.instances[driver[0]]
            if not self.library.has(cell) or self.library.sequential(cell):
                self.depths[bit] = 0
                stack.pop()
                continue
            inputs = [pins[pin][0] for pin in self.library.inputs[cell] if pin in pins]
            missing = [source for source in inputs if source not in self.depths]
            if missing:
                stack.extend(missing)
                continue
            self.depths[bit] = 1 + max([self.depths[source] for source in inputs] or [0])
            stack.pop()
        return self.depths[net]

    def options(self, layout_net, formula, value, simulator):
        """Where a point's term can join the base logic: on the old net itself, or on one or two
        inputs of a gate in its cone, through nets that feed only the gate above them."""
        text, roles = formula
        driver = self.layout.driver.get(layout_net)
        choices = [("on the net", [(f"{driver[0]}/{driver[1]}", (text, layout_net))])] \
            if driver and driver[0] != "port" else []
        term_text = re.sub(r"^old [|&^] ", "", text)
        values = {role: simulator.value(net) for role, net in roles.items() if role != "old"}
        expression = term_text
        for role in sorted(values, key=len, reverse=True):
            expression = re.sub(rf"\b{role}\b", f"values['{role}']", expression)
        term = eval(expression, {"values": values}) & MASK
        forms = [("old | ({})", lambda old, t: old | t), ("old & ~({})", lambda old, t: old & (MASK ^ t)),
                 ("old & ({})", lambda old, t: old & t), ("old | ~({})", lambda old, t: old | (MASK ^ t)),
                 ("old ^ ({})", lambda old, t: old ^ t)]
        frontier = [(layout_net, value, 0, [layout_net])]
        while frontier:
            net, wanted, level, changed = frontier.pop()
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] == "port" or level > 6:
                continue
            if any(path_net in self.read_by_patch for path_net in changed):
                continue
            name = driver[0]
            cell, pins = self.layout.instances[name]
            if not self.library.has(cell) or self.library.sequential(cell):
                continue
            output = next(pin for pin in self.library.outputs[cell] if pin in pins)
            function = self.library.outputs[cell][output]
            if function is None:
                continue
            code = compile(function.replace("!", "~").replace("*", "&").replace("+", "|"), function, "eval")
            inputs = {pin: simulator.value(pins[pin][0]) for pin in self.library.inputs[cell] if pin in pins}
            names = list(inputs)
            for first in range(len(names)):
                for second in [None] + list(range(first + 1, len(names))):
                    group = [names[first]] if second is None else [names[first], names[second]]
                    for form_text, form in forms:
                        trial = dict(inputs)
                        for pin in group:
                            trial[pin] = form(inputs[pin], term)
                        if eval(code, {}, trial) & MASK != wanted:
                            continue
                        parts = [(f"{name}/{pin}", (form_text.format(term_text), pins[pin][0])) for pin in group]
                        choices.append((f"on {len(group)} input{'s' if len(group) > 1 else ''} of {name}", parts))
                        source = pins[names[first]][0]
                        if second is None and len(self.layout.loads.get(source, [])) == 1:
                            frontier.append((source, trial[names[first]], level + 1, changed + [source]))
                        break
        return choices

    def slacks(self, pins):
        """Setup slack at SS through each pin of the base layout, from the timer."""
        pin_file = os.path.join(self.args.out, "timing_pins.txt")
        slack_file = os.path.join(self.args.out, "timing_slacks.txt")
        with open(pin_file, "w") as handle:
            handle.write("\n".join(sorted(pins)) + "\n")
        environment = dict(os.environ, ECO_PINS=pin_file, ECO_SLACKS=slack_file)
        result = subprocess.run(self.args.timer, shell=True, env=environment, capture_output=True, text=True)
        with open(os.path.join(self.args.out, "timing.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(slack_file):
            raise RuntimeError(f"the timer failed, see {self.args.out}/timing.log")
        slacks = {}
        for line in open(slack_file):
            words = line.split()
            if len(words) == 2:
                slacks[words[0]] = float(words[1])
        missing = sorted(set(pins) - set(slacks))
        if missing:
            raise RuntimeError(f"the timer gave no slack through {missing[:3]}")
        return slacks

    def decompose(self, value, old_net, old_value, register_outputs, by_value, nearby):
        """The point as its old net joined with one term of an added register and one layout net."""
        forms = [
            ("old | (q & x)", lambda q, x: old_value | (q & x)),
            ("old & ~(q & x)", lambda q, x: old_value & (MASK ^ (q & x))),
            ("old ^ (q & x)", lambda q, x: old_value ^ (q & x)),
        ]
        for qn_net, qn_value in register_outputs.items():
            for q_text, q_value in (("~qn", MASK ^ qn_value), ("qn", qn_value)):
                for text, form in forms:
                    if form(q_value, MASK) == value:
                        return (text.replace("q", q_text).replace(" & x", ""), {"old": old_net, "qn": qn_net})
                    for x_value, x_net in by_value.items():
                        for x_text, candidate in (("x", x_value), ("~x", MASK ^ x_value)):
                            if form(q_value, candidate) == value:
                                return (text.replace("q", q_text).replace("x", x_text),
                                        {"old": old_net, "qn": qn_net, "x": x_net})
        # two layout nets from the cone's own inputs
        terms = []
        for x_value, x_net in nearby.items():
            terms.append(("x", x_value, x_net))
            terms.append(("~x", MASK ^ x_value, x_net))
        for qn_net, qn_value in register_outputs.items():
            for q_text, q_value in (("~qn", MASK ^ qn_value), ("qn", qn_value)):
                for text, form in forms:
                    for first in range(len(terms)):
                        for second in range(first + 1, len(terms)):
                            a_text, a_value, a_net = terms[first]
                            b_text, b_value, b_net = terms[second]
                            if a_net == b_net:
                                continue
                            if form(q_value, a_value & b_value) == value:
                                expression = text.replace("q", q_text).replace(
                                    "x", a_text.replace("x", "xa") + " & " + b_text.replace("x", "xb"))
                                return (expression, {"old": old_net, "qn": qn_net, "xa": a_net, "xb": b_net})
        # three of them, for a decode of more address bits
        for qn_net, qn_value in register_outputs.items():
            for q_text, q_value in (("~qn", MASK ^ qn_value), ("qn", qn_value)):
                for text, form in forms:
                    for first in range(len(terms)):
                        for second in range(first + 1, len(terms)):
                            pair = terms[first][1] & terms[second][1]
                            if terms[first][2] == terms[second][2]:
                                continue
                            for third in range(second + 1, len(terms)):
                                if terms[third][2] in (terms[first][2], terms[second][2]):
                                    continue
                                if form(q_value, pair & terms[third][1]) == value:
                                    names = {"xa": terms[first], "xb": terms[second], "xc": terms[third]}
                                    product = " & ".join(term[0].replace("x", role) for role, term in names.items())
                                    roles = {"old": old_net, "qn": qn_net}
                                    roles.update({role: term[2] for role, term in names.items()})
                                    return (text.replace("q", q_text).replace("x", product), roles)
        return None

    def layout_net(self, value, by_value):
        if value == 0:
            return "1'b0"
        if value == MASK:
            return "1'b1"
        return by_value[value]

    def output_of(self, netlist, gate):
        cell, pins = netlist.instances[gate]
        for pin in self.library.outputs[cell]:
            if pin in pins:
                return pins[pin][0]
        raise RuntimeError(f"{gate} has no connected output")

    def anchor_of_register(self, register):
        """Where an added register's neighbours sit: the registers of the same name stem."""
        stem = register.split("[")[0]
        places = [self.positions[name] for name in self.layout.instances if name.startswith(stem) and name in self.positions]
        if not places:
            raise RuntimeError(f"no placed register near {register}")
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    def distance(self, name, point):
        x, y = self.positions[name]
        return abs(x - point[0]) + abs(y - point[1])

    def remap(self, gates, inputs, targets, banned):
        names = {}

        def signal(bit):
            if bit in self.patched.alias:
                bit = self.patched.alias[bit]
            if bit in inputs:
                if inputs[bit] in ("1'b0", "1'b1"):
                    return inputs[bit]
                names.setdefault(bit, f"in_{len(names)}")
                return names[bit]
            return "w_" + re.sub(r"\W", "_", bit)

        lines = []
        outputs = {}
        for index, bit in enumerate(targets):
            outputs[bit] = f"out_{index}"
        body = []
        for gate in sorted(gates):
            cell, pins = self.patched.instances[gate]
            for pin, function in self.library.outputs[cell].items():
                if pin not in pins:
                    continue
                pin_names = {input_pin: signal(pins[input_pin][0]) for input_pin in self.library.inputs[cell]}
                body.append(f"  assign {signal(pins[pin][0])} = {verilog_expression(function, pin_names)};")
        for bit, name in outputs.items():
            if bit in self.formulas:
                text, roles = self.formulas[bit]
                for role, net in roles.items():
                    inputs["layout:" + net] = net
                    text = re.sub(rf"\b{role}\b", signal("layout:" + net), text)
                body.append(f"  assign {name} = {text};")
            else:
                body.append(f"  assign {name} = {signal(bit)};")
        wires = sorted(set(re.findall(r"\bw_\w+", "\n".join(body))))
        ports = [name for name in names.values()] + list(outputs.values())
        lines.append(f"module eco_logic ({', '.join(ports)});")
        for name in names.values():
            lines.append(f"  input {name};")
        for name in outputs.values():
            lines.append(f"  output {name};")
        for wire in wires:
            lines.append(f"  wire {wire};")
        lines.extend(body)
        lines.append("endmodule")
        source = os.path.join(self.args.out, "eco_logic.v")
        with open(source, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        allowed = sorted(set(self.spares_types()) - set(banned))
        dont_use = [cell for cell in self.library.outputs if cell not in allowed and not cell.startswith("TIE")]
        netlist_path = os.path.join(self.args.out, "eco_logic_mapped.v")
        words = self.args.remap.split() + ["--top", "eco_logic"]
        for path in self.args.liberty:
            words += ["--lib", path]
        for cell in dont_use:
            words += ["--dont-use", cell]
        words += ["-o", netlist_path, source]
        result = subprocess.run(words, capture_output=True, text=True)
        with open(os.path.join(self.args.out, "eco_logic_synth.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise RuntimeError(f"synthesis of the changed logic failed, see {self.args.out}/eco_logic_synth.log")
        mapped = Netlist(netlist_path, self.library)
        self.port_of = {name: bit for bit, name in names.items()}
        self.output_port = outputs
        return mapped

    def spares_types(self):
        return [cell for name, (cell, _) in self.layout.instances.items()
                if name.startswith(self.args.spare_prefix) and not cell.startswith(("TIE", "SDF"))]

    def place_of_net(self, net):
        """Places of a layout net's driver and loads."""
        places = []
        driver = self.layout.driver.get(net)
        if driver and driver[0] == "port":
            if driver[1] in self.pins:
                places.append(self.pins[driver[1]])
        elif driver and driver[0] in self.positions:
            places.append(self.positions[driver[0]])
        return places

    def apply(self, mapped, inputs, targets, spare_gates, flop_for, strict):
        free = dict(spare_gates)

        def free_cell(name):
            return spare_gates[name]
        used = {}
        net_of = {}
        # mapped netlist nets to layout nets
        for name, (direction, _) in mapped.ports.items():
            if direction == "input":
                net_of[name] = inputs[self.port_of[name]]
        output_source = {}
        for left, right in mapped.assigns:
            output_source[left] = right
        new_nets = 0

        def layout_bit(bit):
            nonlocal new_nets
            if bit in net_of:
                return net_of[bit]
            if bit in output_source and output_source[bit] in net_of:
                return net_of[output_source[bit]]
            new_nets += 1
            net_of[bit] = f"eco_net_{new_nets}"
            return net_of[bit]

        # estimated places: each new cell at the mean of what it connects to, repeated until settled
        order = self.topological(mapped)
        target_places = {}
        for bit, target in targets.items():
            port = self.output_port[bit]
            if isinstance(target, tuple):
                target_places[port] = [self.positions[target[1]]]
            else:
                target_places[port] = [self.positions[name] for name, _, _ in self.layout.loads.get(target, [])
                                       if name in self.positions]
        mapped_driver = {}
        mapped_loads = {}
        for gate in order:
            cell, pins = mapped.instances[gate]
            for pin, bits in pins.items():
                if pin in self.library.outputs[cell]:
                    mapped_driver[bits[0]] = gate
                else:
                    mapped_loads.setdefault(bits[0], []).append(gate)
        for port, source in output_source.items():
            mapped_loads.setdefault(source, [])
        fixed_all = [point for places in target_places.values() for point in places]
        estimate = {gate: self.centroid(fixed_all) for gate in order}
        # Each new cell goes where its loads are, the last cells first, and leans only on inputs near
        # them: a far input comes over repeaters, while a cell placed between it and its loads
        # would send its output back over the same distance.
        for gate in reversed(order):
            cell, pins = mapped.instances[gate]
            loads = []
            inputs_near = []
            for pin, bits in pins.items():
                bit = bits[0]
                if pin in self.library.outputs[cell]:
                    loads.extend(estimate[load] for load in mapped_loads.get(bit, []))
                    for port, source in list(output_source.items()) + [(bit, bit)]:
                        if source == bit and port in target_places:
                            loads.extend(target_places[port])
                elif bit in mapped_driver:
                    continue
                elif bit in net_of:
                    inputs_near.extend(self.place_of_net(net_of[bit]))
            if not loads:
                loads = inputs_near
            centre = self.centroid(loads)
            near = [point for point in inputs_near
                    if abs(point[0] - centre[0]) + abs(point[1] - centre[1]) <= self.args.reach_um]
            estimate[gate] = self.centroid(loads + near)

        # cells that re-drive a net of the base logic sit on its timed paths, so they choose first
        replacing = set()
        for bit, target in targets.items():
            if not isinstance(target, tuple) or target[0] == "pin":
                port = self.output_port[bit]
                source = output_source.get(port, port)
                if source in mapped_driver:
                    replacing.add(mapped_driver[source])
        placed = {}
        for gate in sorted(order, key=lambda gate: 0 if gate in replacing else 1):
            cell, pins = mapped.instances[gate]
            point = estimate[gate]
            out_pin = next(pin for pin in self.library.outputs[cell] if pin in pins)
            choices = [(self.distance(name, point), name) for name, spare_cell in free.items()
                       if self.same_function(spare_cell, cell)]
            if not choices:
                raise RuntimeError(f"no free spare for {cell}")
            distance, chosen = min(choices)
            if strict and distance > self.args.reach_um:
                raise FarSpare(cell, distance)
            del free[chosen]
            used[chosen] = (cell, pins)
            placed[gate] = chosen
            self.edits.append(["free", chosen])
            for pin in self.library.inputs[cell]:
                self.edits.append(["connect", chosen, pin, layout_bit(pins[pin][0])])
            self.edits.append(["connect", chosen, out_pin, layout_bit(pins[out_pin][0])])
            self.log(f"  {chosen} ({free_cell(chosen)}) for {cell}, "
                     f"wanted at ({point[0]:.1f}, {point[1]:.1f}), {self.distance(chosen, point):.1f} um away")

        for bit, target in targets.items():
            port = self.output_port[bit]
            source = output_source.get(port, port)
            net = net_of.get(source) or net_of.get(port)
            if net is None:
                raise RuntimeError(f"no mapped net for {port}")
            if isinstance(target, tuple) and target[0] == "pin":
                self.edits.append(["connect", target[1], target[2], net])
            elif isinstance(target, tuple):
                self.edits.append(["connect", target[1], "D", net])
            else:
                self.edits.append(["move_loads", target, net])
        self.used = used
        self.free_gates = free
        self.repeat(spare_gates)

    def repeat(self, spare_gates):
        """Repeaters from spare buffers where a net of the patch runs further than the limit."""
        limit = self.args.repeat_um
        step = self.args.repeat_step_um
        drivers = {}
        loads = {}
        for index, edit in enumerate(self.edits):
            if edit[0] == "connect":
                _, inst, pin, net = edit
                cell = self.layout.instances[inst][0]
                if pin in self.library.outputs.get(cell, {}):
                    drivers[net] = self.positions[inst]
                else:
                    loads.setdefault(net, []).append((index, self.positions[inst]))
            elif edit[0] == "move_loads":
                _, old, net = edit
                for name, _, _ in self.layout.loads.get(old, []):
                    if name in self.positions:
                        loads.setdefault(net, []).append((index, self.positions[name]))
        count = 0
        longest = 0.0
        for net, sinks in loads.items():
            start = drivers.get(net)
            if start is None:
                places = self.place_of_net(net)
                if not places:
                    continue
                start = places[0]
            far = [(index, point) for index, point in sinks
                   if abs(point[0] - start[0]) + abs(point[1] - start[1]) > limit]
            if not far:
                continue
            goal = self.centroid([point for _, point in far])
            reach = max(abs(point[0] - goal[0]) + abs(point[1] - goal[1]) for _, point in far)
            source = net
            previous = start
            segments = []
            # each repeater is the free spare buffer within a segment's length of the last one that
            # comes nearest the far loads
            while abs(goal[0] - previous[0]) + abs(goal[1] - previous[1]) + reach > limit:
                here = abs(goal[0] - previous[0]) + abs(goal[1] - previous[1])
                buffers = []
                for name, cell in self.free_gates.items():
                    if not cell.startswith("BUF"):
                        continue
                    place = self.positions[name]
                    hop = abs(place[0] - previous[0]) + abs(place[1] - previous[1])
                    left = abs(goal[0] - place[0]) + abs(goal[1] - place[1])
                    if hop <= self.args.segment_um and left < here - 5.0:
                        buffers.append((left + (0 if cell.startswith("BUFx4") else 2), name))
                if not buffers:
                    raise RuntimeError(f"no spare buffer within {self.args.segment_um} um to repeat {net} "
                                       f"from ({previous[0]:.1f}, {previous[1]:.1f})")
                _, chosen = min(buffers)
                del self.free_gates[chosen]
                count += 1
                output = f"eco_repeat_{count}"
                self.edits.append(["free", chosen])
                self.edits.append(["connect", chosen, "A", source])
                self.edits.append(["connect", chosen, "Y", output])
                place = self.positions[chosen]
                segments.append(abs(place[0] - previous[0]) + abs(place[1] - previous[1]))
                previous = place
                self.log(f"  {chosen} ({spare_gates[chosen]}) repeats {net} at ({place[0]:.1f}, {place[1]:.1f})")
                source = output
            segments.append(max(abs(point[0] - previous[0]) + abs(point[1] - previous[1]) for _, point in far))
            self.log(f"  {net}: segments of {', '.join(f'{length:.1f}' for length in segments)} um")
            longest = max(longest, max(segments))
            for index, _ in far:
                edit = self.edits[index]
                if edit[0] == "connect":
                    edit[3] = source
                else:
                    edit[2] = source
        self.log(f"repeaters: {count}, longest segment {longest:.1f} um")
        if longest > self.args.segment_um:
            raise RuntimeError(f"a repeated net keeps a segment of {longest:.1f} um")

    def net_places(self, net, used):
        places = self.place_of_net(net)
        for name, (cell, pins) in used.items():
            pass
        return places

    def centroid(self, places):
        if not places:
            return (0.0, 0.0)
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    def same_function(self, spare_cell, cell):
        return re.sub(r"x[\dp]+_ASAP7_75t_\w+$", "", spare_cell) == re.sub(r"x[\dp]+_ASAP7_75t_\w+$", "", cell) \
            and spare_cell.split("_ASAP7")[0] == cell.split("_ASAP7")[0] or spare_cell == cell

    def topological(self, mapped):
        order = []
        done = set()
        driver = {}
        for name, (cell, pins) in mapped.instances.items():
            for pin in self.library.outputs[cell]:
                if pin in pins:
                    driver[pins[pin][0]] = name

        def visit(name):
            if name in done:
                return
            done.add(name)
            cell, pins = mapped.instances[name]
            for pin in self.library.inputs[cell]:
                source = driver.get(pins[pin][0])
                if source:
                    visit(source)
            order.append(name)

        for name in sorted(mapped.instances):
            visit(name)
        return order

    def check(self, added, flop_for, held):
        """Apply the edits to the layout's netlist and compare it with the patched netlist."""
        instances = {name: (cell, {pin: list(bits) for pin, bits in pins.items()})
                     for name, (cell, pins) in self.layout.instances.items()}
        for edit in self.edits:
            if edit[0] == "connect":
                _, inst, pin, net = edit
                instances[inst][1][pin] = [net]
        moved = 0
        eco_cells = {edit[1] for edit in self.edits if edit[0] == "free"} | set(flop_for.values())
        for edit in self.edits:
            if edit[0] == "move_loads":
                _, old, new = edit
                for name, pin, index in self.layout.loads.get(old, []):
                    if name in eco_cells:
                        continue
                    instances[name][1][pin][index] = new
                    moved += 1
        for edit in self.edits:
            if edit[0] == "free":
                cell, pins = instances[edit[1]]
                for pin in self.library.inputs[cell]:
                    if not any(e[0] == "connect" and e[1] == edit[1] and e[2] == pin for e in self.edits):
                        raise RuntimeError(f"{edit[1]}/{pin} left unconnected")
        self.layout.instances = instances
        self.layout._index()
        states = {spare: variable("state:" + register) for register, spare in flop_for.items()}
        layout_view = self.observed(self.layout, Simulator(self.layout, held, states=states),
                                    [r for r in self.layout.registers() if not r.startswith(self.args.spare_prefix)] + [])
        patched_view = self.observed(self.patched, Simulator(self.patched, held), self.patched.registers() - set(added))
        layout_added = Simulator(self.layout, held, states=states)
        patched_sim = Simulator(self.patched, held)
        for register, spare in flop_for.items():
            layout_view["register:" + register] = layout_added.next_state(spare)
            patched_view["register:" + register] = patched_sim.next_state(register)
        differ = sorted(key for key in patched_view if layout_view.get(key) != patched_view[key])
        extra = sorted(set(layout_view) - set(patched_view))
        self.log(f"check after the edits: {len(patched_view)} points compared, {len(differ)} differ, {moved} loads moved")
        for key in differ[:20]:
            self.log(f"  differs: {key}")
        if extra:
            self.log(f"  points of the layout alone: {extra[:10]}")
        if differ or extra:
            raise RuntimeError("the edited layout netlist differs from the patched netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout to patch")
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--remap", required=True, help="synthesis command for the changed logic")
    parser.add_argument("--timer", required=True, help="command that times the base through the pins in ECO_PINS")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--repeat-um", type=float, default=45.0, help="longest net of the patch without a repeater")
    parser.add_argument("--repeat-step-um", type=float, default=35.0)
    parser.add_argument("--reach-um", type=float, default=36.0, help="farthest spare taken for a gate of the patch")
    parser.add_argument("--segment-um", type=float, default=45.0, help="longest segment left between repeaters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    patch = Patch(args)
    try:
        patch.run()
    except RuntimeError as error:
        patch.log(f"error: {error}")
        with open(os.path.join(args.out, "patch.rpt"), "w") as handle:
            handle.write("\n".join(patch.report) + "\n")
        return 1
    with open(os.path.join(args.out, "edits.json"), "w") as handle:
        json.dump(patch.edits, handle, indent=1)
    taken = [edit[1] for edit in patch.edits if edit[0] == "free"] + list(patch.flop_for.values())
    with open(os.path.join(args.out, "taken_cells.txt"), "w") as handle:
        handle.write("\n".join(taken) + "\n")
    lines = [f"# generated by scripts/eco/patch.py: the patch's connections on the spare cells"]
    lines.append("set eco_cells {" + " ".join("{" + name + "}" for name in taken) + "}")
    for name in patch.flop_for.values():
        lines.append(f"eco_take {{{name}}}")
    for edit in patch.edits:
        if edit[0] == "free":
            lines.append(f"eco_free {{{edit[1]}}}")
    for edit in patch.edits:
        if edit[0] == "connect":
            lines.append(f"eco_connect {{{edit[1]}}} {edit[2]} {{{edit[3]}}}")
    for edit in patch.edits:
        if edit[0] == "move_loads":
            lines.append(f"eco_move_loads {{{edit[1]}}} {{{edit[2]}}}")
    with open(os.path.join(args.out, "edits.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "patch.rpt"), "w") as handle:
        handle.write("\n".join(patch.report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
