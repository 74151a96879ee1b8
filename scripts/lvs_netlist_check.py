"""Holds a level's LVS netlist to its GDS: every cell placed in the GDS is an instance of the netlist,
and every instance has its supply pins on the level's supply nets."""

import argparse
import collections
import re
import sys

import klayout.db as kdb


def fail(label, text):
    print("%s: FAIL (%s)" % (label, text))
    sys.exit(1)


def read_lef_pins(paths, label):
    """Supply pins of every macro in the LEF files, by use."""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(label, "cannot read %s: %s" % (path, error))
        macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                macros[macro] = {}
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
            elif macro and len(words) == 2 and words[0] == "PIN":
                pin = words[1]
                macros[macro][pin] = "SIGNAL"
            elif macro and pin and len(words) >= 2 and words[0] == "USE":
                macros[macro][pin] = words[1].rstrip(";")
            elif macro and pin and len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return macros


def read_netlist(path, top, label):
    """Instances of the top module: master and pin-to-net map."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(label, "cannot read %s: %s" % (path, error))
    module = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not module:
        fail(label, "no module %s in %s" % (top, path))
    instances = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    for master, name, body in statement.findall(module.group(1)):
        if master in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\\\S+ |\w+)\s*\(([^()]*)\)", body):
            pins[pin.strip().lstrip("\\")] = net.strip().lstrip("\\").strip()
        instances[name.strip()] = (master, pins)
    if not instances:
        fail(label, "no instances in module %s of %s" % (top, path))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()
    label = "LVS netlist %s" % args.top

    macros = read_lef_pins(args.lef, label)
    instances = read_netlist(args.netlist, args.top, label)

    # Supplies of every instance
    in_netlist = collections.Counter()
    for name, (master, pins) in instances.items():
        if master not in macros:
            fail(label, "instance %s of %s, a cell that no LEF holds" % (name, master))
        in_netlist[master] += 1
        for pin, use in macros[master].items():
            wanted = {"POWER": args.power, "GROUND": args.ground}.get(use)
            if wanted and pins.get(pin) != wanted:
                fail(label, "instance %s (%s): supply pin %s on %s, not %s"
                     % (name, master, pin, pins.get(pin, "nothing"), wanted))

    # Cells placed in the GDS
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(label, "cannot read %s: %s" % (args.gds, error))
    top_cell = layout.cell(args.top)
    if top_cell is None:
        fail(label, "no cell %s in %s" % (args.top, args.gds))
    in_gds = collections.Counter()
    for instance in top_cell.each_inst():
        cell_name = layout.cell(instance.cell_index).name
        if cell_name in macros:
            in_gds[cell_name] += instance.size()

    missing = {m: in_gds[m] - in_netlist[m] for m in set(in_gds) | set(in_netlist) if in_gds[m] != in_netlist[m]}
    if missing:
        listed = ", ".join("%s %d in GDS, %d in netlist" % (m, in_gds[m], in_netlist[m]) for m in sorted(missing)[:6])
        fail(label, "placements differ: %s" % listed)
    print("%s: PASS (%d instances of %d cells, as placed in the GDS, supplies on %s and %s)"
          % (label, sum(in_netlist.values()), len(in_netlist), args.power, args.ground))


if __name__ == "__main__":
    main()
