#!/usr/bin/env python3
"""SRAM power of a run from its access counts and the typical Liberty's energy for each access."""
import argparse
import collections
import re
import sys


def clock_energies(liberty, port):
    """Rising-edge energy (pJ) of the port's clock pin for each (MEN, WEN, REN), and leakage (mW)."""
    text = open(liberty).read()
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", text, re.M)
    unit = re.search(r'leakage_power_unit\s*:\s*"1(nW|uW|mW)"', text)
    if not leakage or not unit:
        sys.exit(f"sram estimate: FAIL, no leakage in {liberty}")
    scale = {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit.group(1)]
    start = re.search(r"pin\s*\(\s*%s_CLK\s*\)" % port, text)
    if not start:
        sys.exit(f"sram estimate: FAIL, no pin {port}_CLK in {liberty}")
    end = text.find("pin(", start.end())
    block = text[start.end():end if end > 0 else len(text)]
    groups = re.findall(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)',
                        block)
    if len(groups) < 4:
        sys.exit(f"sram estimate: FAIL, {len(groups)} clock power groups in {liberty}")
    energies = {}
    for men in (0, 1):
        for wen in (0, 1):
            for ren in (0, 1):
                names = {f"{port}_MEN": men, f"{port}_WEN": wen, f"{port}_REN": ren}
                matched = []
                for when, value in groups:
                    expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
                    if eval(expression, {}, names):
                        matched.append(float(value))
                if len(matched) > 1:
                    sys.exit(f"sram estimate: FAIL, {len(matched)} groups match {names} in {liberty}")
                energies[(men, wen, ren)] = matched[0] if matched else 0.0
    return energies, float(leakage.group(1)) * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--liberty", action="append", default=[], help="MACRO=FILE")
    arguments = parser.parse_args()
    libraries = dict(item.split("=", 1) for item in arguments.liberty)

    line = re.compile(r"^sram_port (\S+)\.u_macro\.port_([ab]) edges (\d+) men_wen_ren((?: \d+){8})$")
    rows = []
    for text in open(arguments.log):
        match = line.match(text.strip())
        if match:
            rows.append((match.group(1), match.group(2).upper(), int(match.group(3)),
                         [int(n) for n in match.group(4).split()]))
    if not rows:
        sys.exit("sram estimate: FAIL, no access counts in " + arguments.log)

    # Each macro's name is found from its wrapper's place in the design
    kinds = {"u_bank": "RM_IHPSG13_2P_512x32_c2_bm_bist", "u_est_ram": "RM_IHPSG13_1P_512x64_c2_bm_bist",
             "u_plan_ram": "RM_IHPSG13_1P_256x32_c2_bm_bist"}
    levels = collections.defaultdict(float)
    print(f"{'instance':44s} {'port':4s} {'reads':>7s} {'writes':>7s} {'idle':>7s} {'mW':>7s}")
    for instance, port, edges, states in rows:
        macro = next((m for key, m in kinds.items() if "." + key in instance), None)
        if macro is None or macro not in libraries:
            sys.exit(f"sram estimate: FAIL, no Liberty for {instance}")
        energies, leakage = clock_energies(libraries[macro], port)
        energy = sum(states[(men << 2) | (wen << 1) | ren] * energies[(men, wen, ren)]
                     for men in (0, 1) for wen in (0, 1) for ren in (0, 1))
        power = energy / (edges * arguments.period_ns) if edges else 0.0
        if port == "A":
            power += leakage
        reads = states[0b101]
        writes = states[0b110] + states[0b111]
        name = instance.split(".", 1)[1]
        print(f"{name:44s} {port:4s} {reads:7d} {writes:7d} {edges - reads - writes:7d} {power:7.3f}")
        part = re.search(r"\.(u_part\d)\.", instance)
        levels[part.group(1) if part else "top"] += power
    for level in sorted(levels):
        print(f"sram estimate {level}: {levels[level]:.2f} mW")


if __name__ == "__main__":
    main()
