#!/usr/bin/env python3
"""Expected saving of the partition's inferred clock gates, from release 1.2's enable duty."""

import argparse
import collections
import re
import sys

SUPPLY_V = 1.2
CLOCK_HZ = 115.2e6
MAX_INPUTS = 20
MAX_DEPTH = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


class InputError(Exception):
    pass


def fail(message):
    print("enable_duty: " + message, file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))


# derivative's registers and gates

def read_registers(path):
    gates = collections.defaultdict(list)
    free = []
    rows = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError("%s:%d: expected 6 fields, found %d" % (path, number, len(fields)))
        rows += 1
        instance, detail = fields[2], fields[5]
        match = re.fullmatch(r"behind the clock gate (clockgate\$_\d+)", detail)
        if match:
            gates[match.group(1)].append(instance)
        elif detail == "-":
            free.append(instance)
        elif not detail.startswith("behind the clock gate "):
            raise InputError("%s:%d: unknown detail '%s'" % (path, number, detail))
    if not rows:
        raise InputError("%s: no register rows" % path)
    return gates, free


# release 1.2 netlist

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S)
    if not header:
        raise InputError("%s: no module header" % path)
    body = text[header.end():text.rindex("endmodule")]
    instances = {}
    ports = set()
    statement_pattern = re.compile(r"(\\\S+\s|[^;\\])+;", re.S)
    position = 0
    for match in statement_pattern.finditer(body):
        if body[position:match.start()].strip():
            raise InputError("%s: unparsed text near '%s'" % (path, body[position:match.start()].strip()[:60]))
        position = match.end()
        statement = match.group(0).strip()
        if re.match(r"(wire|input|output|inout)\b", statement):
            if not statement.startswith("wire"):
                for name in re.split(r"[,\s]+", re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement.rstrip(";"))):
                    if name:
                        ports.add(unescape(name))
            continue
        if statement.startswith("assign"):
            raise InputError("%s: assign statements are not handled: %s" % (path, statement[:60]))
        cell_match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$", statement, re.S)
        if not cell_match:
            raise InputError("%s: unparsed statement '%s'" % (path, statement[:60]))
        cell, name, connections = cell_match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    if body[position:].strip():
        raise InputError("%s: unparsed text at the end of the module" % path)
    return instances, ports


# Liberty: functions and clock-pin energy

def liberty_cells(text, wanted):
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        cells[name] = text[match.end():index]
    return cells


def liberty_pins(cell_text):
    pins = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell_text):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(cell_text, index)
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        # A scan cell's test_cell group repeats its pins without timing or power, so keep the fuller one.
        text = cell_text[match.end():index]
        if len(text) > len(pins.get(match.group(1), "")):
            pins[match.group(1)] = text
    return pins


def interpolate(axis, values, point):
    if len(values) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def clock_pin_energy(cell_text, transition, when_filter):
    """Mean rise plus fall internal energy (pJ) of pin CLK over the 'when' states kept by when_filter."""
    pin = liberty_pins(cell_text)["CLK"]
    energies = []
    for block in re.finditer(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\}", pin, re.S):
        text = block.group(1) + "\n}"
        when = re.search(r'when\s*:\s*"([^"]*)"', text)
        if not when_filter(when.group(1) if when else ""):
            continue
        total = 0.0
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\((\w+)\)\s*\{(.*?)\}", text, re.S)
            if not table:
                raise InputError("Liberty: no %s in a CLK internal_power group" % kind)
            axis = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(2))
            values = [float(v) for v in re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', table.group(2)).group(1).split(",")]
            axis = [float(v) for v in axis.group(1).split(",")] if axis else [0.0]
            total += interpolate(axis, values, transition)
        energies.append(total)
    if not energies:
        raise InputError("Liberty: no CLK internal power matched")
    capacitance = float(re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", pin).group(1))
    return sum(energies) / len(energies), capacitance


def compile_function(expression):
    """Turn a Liberty function into a Python expression over a dict v, with mask m for negation."""
    python = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v['%s']" % m.group(1), python)
    return compile(python.strip(), expression, "eval")


def read_functions(cells_text):
    functions = {}
    for cell, text in cells_text.items():
        outputs = {}
        for pin, pin_text in liberty_pins(text).items():
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_text)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_text)
            if function and direction and direction.group(1) == "output" and "IQ" not in function.group(1) \
                    and re.search(r"[A-Za-z]", function.group(1)):
                outputs[pin] = compile_function(function.group(1))
        if outputs:
            functions[cell] = outputs
    return functions


# window activity and power

def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("foreach "):
            break
        match = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            raise InputError("%s:%d: unparsed line" % (path, number))
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError("%s: no activity" % path)
    return activity


def read_instance_power(path):
    power = {}
    internal = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise InputError("%s: unexpected header" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError("%s:%d: expected 6 fields" % (path, number))
        power[fields[0]] = float(fields[5])
        internal[fields[0]] = (fields[1], float(fields[2]))
    return power, internal


def idle_clock_charge(power_rows, activity, cell):
    """Median window internal power (W) that the power run gives a register of this cell whose D, Q, SCD and SCE never toggle."""
    idle = [internal for name, (row_cell, internal) in power_rows.items()
            if row_cell == cell and all(activity.get("%s.%s" % (name, pin), (1, 0))[0] == 0 for pin in ("D", "Q", "SCD", "SCE"))
            and activity.get(name + ".CLK", (0, 0))[0] > 0]
    if not idle:
        return None, 0
    idle.sort()
    return idle[len(idle) // 2], len(idle)


def read_clock_wire_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise InputError("%s: unparsed line '%s'" % (path, line.strip()))
                name = names.get(fields[1], fields[1])
                if name.startswith("clknet") or name == "clk":
                    caps[name] = float(fields[2])
    if not caps:
        raise InputError("%s: no clock nets" % path)
    return caps


# enable of one register

def find_enable(register, instances, drivers, activity, functions):
    """Net whose inactive value makes D equal Q for every value of the cone's inputs.

    Every such net's active states cover the register's load states, so the one with the lowest
    measured duty is the closest bound on the load enable."""
    cell, pins = instances[register]
    q_net, d_net = pins.get("Q"), pins.get("D")
    if q_net is None or d_net is None:
        return None, "no D or Q pin"
    for depth in range(1, MAX_DEPTH + 1):
        cone = []
        inputs = []
        seen = {}
        stack = [(d_net, 0)]
        order = []

        def visit(net, level):
            if net in seen:
                return
            seen[net] = True
            driver = drivers.get(net)
            driver_cell = instances[driver[0]][0] if driver else None
            if net == q_net or driver is None or level >= depth or driver_cell not in functions:
                inputs.append(net)
                return
            name, pin = driver
            for input_pin, input_net in instances[name][1].items():
                if input_pin not in OUTPUT_PINS:
                    visit(input_net, level + 1)
            order.append(net)

        visit(d_net, 0)
        if q_net not in inputs:
            continue
        if len(inputs) > MAX_INPUTS:
            return None, "cone of D has more than %d inputs before Q's recirculation resolves" % MAX_INPUTS
        size = 1 << len(inputs)
        mask = (1 << size) - 1
        values = {}
        for index, net in enumerate(inputs):
            block = 1 << index
            pattern = 0
            for start in range(0, size, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            values[net] = pattern
        for net in order:
            name, pin = drivers[net]
            driver_cell, driver_pins = instances[name]
            local = {p: values[n] for p, n in driver_pins.items() if p not in OUTPUT_PINS}
            values[net] = eval(functions[driver_cell][pin], {}, {"v": local}) & mask
        differs = (values[d_net] ^ values[q_net]) & mask
        if not differs:
            return None, "D always equals Q"
        candidates = []
        for net, value in values.items():
            if net == q_net or net == d_net:
                continue
            driver = drivers.get(net)
            pin_name = "%s.%s" % driver if driver else net
            if pin_name not in activity:
                continue
            high = activity[pin_name][1]
            candidates.append((high, pin_name, value))
            candidates.append((1.0 - high, "!" + pin_name, ~value & mask))
        best = None
        for duty, name, active_set in candidates:
            if not differs & ~active_set & mask and (best is None or duty < best[0]):
                best = (duty, name)
        if best:
            return best, None

        # A synchronous clear or set beside the enable needs two nets, and their duties are summed.
        partial = [c for c in candidates if c[2] & differs]
        for first in range(len(partial)):
            for second in range(first + 1, len(partial)):
                duty = partial[first][0] + partial[second][0]
                if best is not None and duty >= best[0]:
                    continue
                if not differs & ~(partial[first][2] | partial[second][2]) & mask:
                    best = (min(duty, 1.0), partial[first][1] + " | " + partial[second][1])
        if best:
            return best, None
    return None, "no net or pair of nets in the cone of D (depth %d) holds Q" % MAX_DEPTH


def unit_of(register):
    return register.split(".")[0] if "." in register else "mud_part"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="derivative's synthesis register table")
    parser.add_argument("--netlist", required=True, help="release 1.2 final partition netlist")
    parser.add_argument("--activity", required=True, help="release 1.2 window activity (activity.tcl)")
    parser.add_argument("--instances", required=True, help="release 1.2 window power per instance")
    parser.add_argument("--spef", required=True, help="release 1.2 typical parasitics")
    parser.add_argument("--liberty", required=True, help="typical standard-cell Liberty")
    parser.add_argument("--transition", type=float, default=0.15, help="clock transition at the pins, ns")
    parser.add_argument("--gates", help="write one row per gate to this file")
    arguments = parser.parse_args()

    try:
        gates, free = read_registers(arguments.registers)
        instances, ports = read_netlist(arguments.netlist)
        activity = read_activity(arguments.activity)
        power, internal_power = read_instance_power(arguments.instances)
        wire_caps = read_clock_wire_caps(arguments.spef)
        used = {cell for cell, pins in instances.values()}
        register_cells = {instances[r][0] for members in gates.values() for r in members if r in instances}
        liberty = liberty_cells(read_text(arguments.liberty), used | {"sg13g2_slgcp_1"})
        functions = read_functions(liberty)

        # energies a cycle, pJ
        hold_state = lambda when: "!SCE" in when and "RESET_B" in when and "!RESET_B" not in when
        register_energy = {}
        for cell in sorted(register_cells):
            register_energy[cell] = clock_pin_energy(liberty[cell], arguments.transition, hold_state)
        gate_energy, gate_cap = clock_pin_energy(liberty["sg13g2_slgcp_1"], arguments.transition, lambda when: True)
    except InputError as error:
        fail(str(error))

    drivers = {}
    sinks = collections.Counter()
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            elif pin == "CLK":
                sinks[net] += 1

    # The power run charges an idle register more at its clock pin than the Liberty's rise and fall
    # energy gives, so the saving is also given on that charge, scaled cell by cell.
    charge_ratio = {}
    for cell, (energy, capacitance) in register_energy.items():
        charge, count = idle_clock_charge(internal_power, activity, cell)
        charge_ratio[cell] = (charge / (energy * 1e-12 * CLOCK_HZ), count) if charge else None
    known = [ratio for ratio in charge_ratio.values() if ratio]
    if not known:
        fail("no idle register in %s to measure the clock charge" % arguments.instances)
    for cell in charge_ratio:
        charge_ratio[cell] = charge_ratio[cell] or known[0]

    rows = []
    unresolved = []
    pairs = 0
    for gate in sorted(gates, key=lambda g: int(g.split("_")[-1])):
        members = []
        for register in gates[gate]:
            if register not in instances:
                unresolved.append((gate, register, "not in release 1.2 netlist"))
                continue
            found, reason = find_enable(register, instances, drivers, activity, functions)
            if not found:
                unresolved.append((gate, register, reason))
            members.append((register, found))
        # Every register of a gate shares one enable. A counter's upper bits resolve to a rarer carry,
        # so the gate takes the highest duty, and a two-net bound only where no single net was found.
        single = [found[0] for register, found in members if found and " | " not in found[1]]
        duties = single or [found[0] for register, found in members if found]
        duty = max(duties) if duties else 1.0
        pairs += sum(1 for register, found in members if found and " | " in found[1])
        clock_pin = wire = charged = 0.0
        for register, found in members:
            cell, pins = instances[register]
            energy, pin_cap = register_energy[cell]
            net = pins["CLK"]
            if net not in wire_caps:
                fail("clock net %s of %s has no parasitics" % (net, register))
            wire_share = wire_caps[net] / sinks[net]
            clock_pin += energy * CLOCK_HZ * (1.0 - duty) * 1e-9
            charged += energy * charge_ratio[cell][0] * CLOCK_HZ * (1.0 - duty) * 1e-9
            wire += (pin_cap + wire_share) * SUPPLY_V ** 2 * CLOCK_HZ * (1.0 - duty) * 1e-9
        cost = (gate_energy + gate_cap * SUPPLY_V ** 2) * CLOCK_HZ * 1e-9
        gate_ratio = charge_ratio.get("sg13g2_sdfrbpq_1", known[0])[0]
        charged_cost = (gate_energy * gate_ratio + gate_cap * SUPPLY_V ** 2) * CLOCK_HZ * 1e-9
        measured = sum(power.get(register, 0.0) for register, found in members) * 1e3
        enables = sorted({found[1] for register, found in members if found})
        rows.append({
            "gate": gate, "unit": collections.Counter(map(unit_of, gates[gate])).most_common(1)[0][0], "registers": len(gates[gate]),
            "duty": duty, "spread": (max(duties) - min(duties)) if duties else 0.0,
            "clock_pin": clock_pin, "wire": wire, "cost": cost, "measured": measured,
            "charged": charged + wire - charged_cost,
            "enables": enables,
        })

    if arguments.gates:
        with open(arguments.gates, "w") as handle:
            handle.write("gate\tunit\tregisters\tduty\tduty_spread\tclock_pin_mw\tleaf_mw\tgate_mw\tsaving_mw\twindow_mw\tenables\n")
            for row in rows:
                handle.write("%s\t%s\t%d\t%.4f\t%.4f\t%.5f\t%.5f\t%.5f\t%.5f\t%.5f\t%s\n" % (
                    row["gate"], row["unit"], row["registers"], row["duty"], row["spread"], row["clock_pin"],
                    row["wire"], row["cost"], row["clock_pin"] + row["wire"] - row["cost"], row["measured"],
                    " ".join(row["enables"])))

    # per unit table
    units = collections.OrderedDict()
    for row in sorted(rows, key=lambda r: r["unit"]):
        units.setdefault(row["unit"], []).append(row)
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 13 8 10 15 11 11 10 10 12")
    print()
    header = ["Unit", "Gates", "Registers", "Enable duty", "Clock pins (mW)", "Leaf nets (mW)", "Gates (mW)", "Saving (mW)",
              "On the run's charge (mW)"]
    print("   * - " + "\n     - ".join(header))
    totals = collections.Counter()

    def line(name, group):
        registers = sum(r["registers"] for r in group)
        weighted = sum(r["duty"] * r["registers"] for r in group) / registers
        low, high = min(r["duty"] for r in group), max(r["duty"] for r in group)
        clock_pin = sum(r["clock_pin"] for r in group)
        wire = sum(r["wire"] for r in group)
        cost = sum(r["cost"] for r in group)
        duty_text = "%.2f (%.2f to %.2f)" % (weighted, low, high) if high - low >= 0.005 else "%.2f" % weighted
        cells = [name, str(len(group)), str(registers), duty_text, "%.3f" % clock_pin, "%.3f" % wire,
                 "%.3f" % cost, "%.3f" % (clock_pin + wire - cost), "%.3f" % sum(r["charged"] for r in group)]
        print("   * - " + "\n     - ".join(cells))
        return registers, clock_pin, wire, cost

    for unit, group in units.items():
        name = "``%s``" % unit if unit != "mud_part" else "partition top"
        line(name, group)
    registers, clock_pin, wire, cost = line("all", rows)

    # cross-checks
    gated = [r for members in gates.values() for r in members]
    enable_free = [r for r in free if r in instances and "DFFE" not in r]
    small_sets = [r for r in free if r in instances and "DFFE" in r]
    quiet = [(r, power[r]) for row in rows if row["duty"] < 0.02 for r in gates[row["gate"]] if r in power]
    clock_uw = {cell: energy * CLOCK_HZ * 1e-6 for cell, (energy, cap) in register_energy.items()}
    print()
    print("Gated registers: %d in %d gates, %d resolved by a pair of nets, %d unresolved" % (
        len(gated), len(gates), pairs, len(unresolved)), file=sys.stderr)
    print("Total: %.3f mW = %.3f clock pins + %.3f leaf nets - %.3f gates" % (
        clock_pin + wire - cost, clock_pin, wire, cost), file=sys.stderr)
    print("On the power run's clock charge: %.3f mW (%s)" % (sum(r["charged"] for r in rows), ", ".join(
        "%s %.2f times the Liberty figure from %d idle registers" % (c, v[0], v[1]) for c, v in sorted(charge_ratio.items()))),
        file=sys.stderr)
    print("Window power of the gated registers: %.3f mW" % (sum(power.get(r, 0.0) for r in gated) * 1e3), file=sys.stderr)
    print("Window power of the %d free registers: %.3f mW (%d with no enable, %.3f mW; %d in small sets, %.3f mW)" % (
        len(free), sum(power.get(r, 0.0) for r in free) * 1e3,
        len(enable_free), sum(power[r] for r in enable_free) * 1e3,
        len(small_sets), sum(power[r] for r in small_sets) * 1e3), file=sys.stderr)
    if quiet:
        print("Registers with duty below 0.02: %d, %.2f uW each in the window, clock pin alone %s uW" % (
            len(quiet), sum(p for r, p in quiet) / len(quiet) * 1e6,
            ", ".join("%.2f (%s)" % (v, c) for c, v in sorted(clock_uw.items()))), file=sys.stderr)
    print("Clock-pin energy: %s; gate %.4f pJ and %.4f pF, transition %.3f ns" % (
        ", ".join("%s %.4f pJ and %.5f pF" % (c, e, p) for c, (e, p) in sorted(register_energy.items())),
        gate_energy, gate_cap, arguments.transition), file=sys.stderr)
    for gate, register, reason in unresolved:
        print("Unresolved: %s %s: %s" % (gate, register, reason), file=sys.stderr)


if __name__ == "__main__":
    main()
