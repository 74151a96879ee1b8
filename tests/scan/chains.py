"""Trace the scan chains of a stitched netlist from each scan output back to its scan input."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
SYNCHRONIZER_FIRST = re.compile(r"(^|\.)u_sync\.stage1\b")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def bit(name, index=None):
    return name if index is None else "%s[%d]" % (name, index)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            raise SyntaxError("expected %r, found %r at token %d" % (expected, token, self.at))
        self.at += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def span(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # Bits of an expression, most significant first
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            return ["'" + value] * int(size)
        if self.peek() == "[":
            msb, lsb = self.span()
            step = -1 if msb >= lsb else 1
            return [bit(token, index) for index in range(msb, lsb + step, step)]
        if token in module.widths:
            msb, lsb = module.widths[token]
            step = -1 if msb >= lsb else 1
            return [bit(token, index) for index in range(msb, lsb + step, step)]
        return [token]

    def declaration(self, module, kind):
        width = self.span() if self.peek() == "[" else None
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                break

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.skip_to(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    self.declaration(module, token)
                elif token == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.update(zip(left, right))
                else:
                    self.instance(module, token)
            found[module.name] = module
        return found


# Output pins of the kit's cells, from their Verilog models
def cell_outputs(path):
    outputs = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        names = set()
        for declaration in re.findall(r"\boutput\s+([^;]+);", match.group(2)):
            declaration = re.sub(r"\[[^]]*\]|\b(wire|reg)\b", " ", declaration)
            names.update(name.strip() for name in declaration.split(","))
        outputs[match.group(1)] = names
    return outputs


class Level:
    """One module's nets: what drives each bit and what it feeds."""

    def __init__(self, module, modules, outputs):
        self.module = module
        self.modules = modules
        self.drivers = {}
        self.loads = {}
        self.scan_flops = set()
        for name, (cell, pins) in module.instances.items():
            connections = []
            if cell in modules:
                child = modules[cell]
                for pin, bits in pins.items():
                    if pin in child.widths:
                        msb, lsb = child.widths[pin]
                        step = -1 if msb >= lsb else 1
                        pin_bits = [bit(pin, index) for index in range(msb, lsb + step, step)]
                    else:
                        pin_bits = [pin]
                    kind = child.ports.get(pin)
                    connections += [(pin_bit, net, kind) for pin_bit, net in zip(pin_bits, bits)]
            else:
                if cell not in outputs:
                    raise SystemExit("FAIL no model of cell %s (%s)" % (cell, name))
                for pin, bits in pins.items():
                    kind = "output" if pin in outputs[cell] else "input"
                    connections += [(pin, net, kind) for net in bits]
                if "SCD" in pins:
                    self.scan_flops.add(name)
            for pin, net, kind in connections:
                if kind == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            module.instances[name] = (cell, {pin: net for pin, net, _ in connections})
        for left, right in module.assigns.items():
            self.drivers.setdefault(left, []).append(("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))

    def cell(self, name):
        return self.module.instances[name][0]

    def net(self, name, pin):
        return self.module.instances[name][1].get(pin)

    # Loads of a net behind buffers, inverters and assigns
    def loads_of(self, net, seen=None):
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for name, pin in self.loads.get(net, []):
            if name == "assign":
                found += self.loads_of(pin, seen)
            elif BUFFER.match(self.cell(name)) or INVERTER.match(self.cell(name)):
                found += self.loads_of(self.net(name, "X" if BUFFER.match(self.cell(name)) else "Y"), seen)
            else:
                found.append((name, pin))
        return found

    # The first stage of a synchronizer: every one sits in the synchronizer wrapper (instance u_sync),
    # and its first register feeds the second alone. A pipeline register that happens to feed one
    # register is no synchronizer, so the name decides and the structure confirms.
    def first_of_pair(self, flop):
        if not SYNCHRONIZER_FIRST.search(flop):
            return False
        loads = [load for load in self.loads_of(self.net(flop, "Q")) if load[1] != "SCD"]
        return len(loads) == 1 and loads[0][1] == "D" and loads[0][0] in self.scan_flops

    # Walk back from a net to the scan flip-flop, port or partition pin that drives it
    def source(self, net):
        inverted = 0
        for _ in range(len(self.module.instances) + 1):
            if self.module.ports.get(net.split("[")[0]) == "input":
                return ("port", net, inverted)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("fault", "%s has %d drivers" % (net, len(drivers)), inverted)
            name, pin = drivers[0]
            if name == "assign":
                net = pin
                continue
            cell = self.cell(name)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.net(name, "A")
                continue
            if name in self.scan_flops:
                return ("flop", name, inverted ^ (pin == "Q_N"))
            if cell in self.modules:
                return ("pin", (name, pin), inverted)
            return ("fault", "%s comes from %s.%s (%s)" % (net, name, pin, cell), inverted)
        return ("fault", "%s is driven through a loop" % net, inverted)


def trace(level, chain, lengths_below):
    """Flip-flops of one chain at this level, in shift order, and the chain's entry and length."""
    flops = []
    parts = []
    inverted = 0
    seen = set()
    net = "scan_out[%d]" % chain
    length = 0
    while True:
        kind, what, flip = level.source(net)
        inverted ^= flip
        if kind == "fault":
            return None, "chain %d: %s" % (chain, what)
        if kind == "port":
            if what != "scan_in[%d]" % chain:
                return None, "chain %d starts at %s" % (chain, what)
            break
        if kind == "pin":
            name, pin = what
            match = re.match(r"scan_out\[(\d+)\]$", pin)
            if not match or (name, pin) in seen:
                return None, "chain %d meets %s.%s" % (chain, name, pin)
            seen.add((name, pin))
            below = int(match.group(1))
            parts.append((name, below, lengths_below[below]))
            length += lengths_below[below]
            net = level.net(name, "scan_in[%d]" % below)
            if net is None:
                return None, "chain %d: %s.scan_in[%d] is open" % (chain, name, below)
            continue
        if what in seen:
            return None, "chain %d meets %s twice" % (chain, what)
        seen.add(what)
        flops.append(what)
        length += 1
        net = level.net(what, "SCD")
        if net is None:
            return None, "chain %d: %s has no scan input" % (chain, what)
    if inverted:
        return None, "chain %d inverts" % chain
    return {"flops": flops[::-1], "parts": parts[::-1], "length": length}, None


def chains_of(level, count, lengths_below):
    """Every chain of a level, with the faults found in them."""
    results = []
    faults = []
    covered = {}
    used = {}
    for chain in range(count):
        result, fault = trace(level, chain, lengths_below)
        if fault:
            faults.append(fault)
            results.append(None)
            continue
        for flop in result["flops"]:
            if flop in covered:
                faults.append("%s is in chains %d and %d" % (flop, covered[flop], chain))
            covered[flop] = chain
        for name, below, _ in result["parts"]:
            if (name, below) in used:
                faults.append("chain %d of %s is in chains %d and %d" % (below, name, used[(name, below)], chain))
            used[(name, below)] = chain
        results.append(result)
    if len(covered) != len(level.scan_flops):
        faults.append("the chains hold %d of the %d scan flip-flops of %s" % (
            len(covered), len(level.scan_flops), level.module.name))
    return results, faults


def chain_count(module):
    if "scan_out" not in module.widths:
        return 0
    msb, lsb = module.widths["scan_out"]
    return abs(msb - lsb) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--partition-chains", type=int, default=0)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.netlists:
        modules.update(Parser(tokens_of(open(path).read())).modules())
    if options.level not in modules:
        sys.exit("FAIL no module %s in %s" % (options.level, " ".join(options.netlists)))
    outputs = {}
    for path in options.cells:
        outputs.update(cell_outputs(path))
    top = modules[options.level]

    # Scan flip-flops of the level and its partitions, which bound the shift whatever the trace finds
    level = Level(top, modules, outputs)
    partitions = [name for name, (cell, _) in top.instances.items() if cell in modules]
    partition_cells = sorted({top.instances[name][0] for name in partitions})
    if len(partition_cells) > 1:
        sys.exit("FAIL more than one kind of partition: %s" % ", ".join(partition_cells))
    partition = Level(modules[partition_cells[0]], modules, outputs) if partition_cells else None
    total = len(level.scan_flops) + (len(partition.scan_flops) * len(partitions) if partition else 0)
    lengths_file = open(options.lengths, "w")
    lengths_file.write("flops %d\n" % total)
    lengths_file.flush()

    # Partition chains, each of which counts as one block of flip-flops at this level
    faults = []
    lengths_below = {}
    if partition is not None:
        count = chain_count(partition.module)
        if count != options.partition_chains:
            faults.append("%s has %d chains, not %d" % (partition.module.name, count, options.partition_chains))
        results, below_faults = chains_of(partition, count, {})
        faults += ["%s: %s" % (partition.module.name, fault) for fault in below_faults]
        for chain, result in enumerate(results):
            if result is not None:
                lengths_below[chain] = result["length"]
                print("%s chain %d: %d flip-flops" % (partition.module.name, chain, result["length"]))
    if faults:
        for fault in faults:
            print("FAIL " + fault)
        sys.exit(1)

    # Chains of this level
    count = chain_count(top)
    if count != options.chains:
        faults.append("%s has %d chains, not %d" % (options.level, count, options.chains))
    results, level_faults = chains_of(level, count, lengths_below)
    faults += level_faults
    if partitions and len(partitions) * options.partition_chains != count:
        faults.append("%d chains for %d partitions of %d chains" % (count, len(partitions), options.partition_chains))

    # Partition chain, length and end of each chain
    lengths = []
    for chain, result in enumerate(results):
        if result is None:
            continue
        parts = [(name, below) for name, below, _ in result["parts"]]
        if partitions:
            expected = [("u_part%d" % (chain // options.partition_chains), chain % options.partition_chains)]
            if parts != expected:
                faults.append("chain %d runs through %s, not chain %d of %s" % (
                    chain, ", ".join("chain %d of %s" % (below, name) for name, below in parts) or "no partition",
                    expected[0][1], expected[0][0]))
        if result["length"] > options.max_length:
            faults.append("chain %d has %d flip-flops, over %d" % (chain, result["length"], options.max_length))
        last = result["flops"][-1] if result["flops"] else None
        if last is not None and level.first_of_pair(last):
            faults.append("chain %d ends on %s, the first stage of a synchronizer" % (chain, last))
        through = "".join(", chain %d of %s (%d)" % (below, name, size) for name, below, size in result["parts"])
        print("chain %d: %d flip-flops of %s%s, %d in all, last %s" % (
            chain, len(result["flops"]), options.level, through, result["length"], last or "none"))
        lengths.append(result["length"])
        lengths_file.write("chain %d %d\n" % (chain, result["length"]))
    lengths_file.close()

    if faults:
        for fault in faults:
            print("FAIL " + fault)
        sys.exit(1)
    print("chains of %s: %d, %d flip-flops in all, %d to %d long" % (
        options.level, count, total, min(lengths), max(lengths)))


if __name__ == "__main__":
    main()
