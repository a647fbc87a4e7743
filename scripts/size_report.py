#!/usr/bin/env python3
"""Cell counts of hsd_lane and hsd: at synthesis, per module, and as placed by kind and unit.

A level is read from its final DEF and netlist, or from any database of the flow (--LEVEL-odb, such as 3_place.odb),
which OpenROAD exports first.
"""

import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import tempfile

LEVELS = ("hsd_lane", "hsd")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK", "clk_core", "clk_half"}
LANE_OUTPUTS = ("res_", "stat_", "edge_out_", "scan_out")
SEQUENTIAL = r"sg13g2_(s?dfr|dll|slgcp)"
REGISTER = r"sg13g2_(s?dfr|dll)"
CLOCK_GATE = r"sg13g2_s?lgcp"

# Instance names that the flow gives the cells it adds
ADDED_KINDS = [
    ("spare", r"^spare_"),
    ("clock tree", r"^(clkbuf_|clkload\d|delaybuf_|clk_(core|half|qtr)_(root|trunk|branch|local|delay|trim|balance|port|u_lane)"
                   r"|calibration_clock_|fifo_entry\d+_(leaf|level))"),
    ("hold delay", r"^(hold\d|eco\d*_hold_|eco\d*_reg_|cts_macro_hold_|eco\d*_listed_|hsd_eco_slew_)"),
    ("port buffer", r"^(input\d|output\d|scan_(in|out)\d_buffer)"),
    ("repair buffer", r"^(place\d|wire\d|max_cap\d|load_slew\d|fanout\d|rebuffer\d|split\d|max_length\d|eco\d*_load_|hsd_eco_drive_)"),
]
UNIT_KINDS = ("tie", "hold delay", "repair buffer")


def unit_label(name, master):
    if master == "hsd_lane":
        return "lane inputs"
    return unit_of(name) or "top level"


def describe(path):
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]
    return f"{path} (sha256 {digest}, {os.path.getsize(path)} bytes)"


def clean(net):
    return net.strip().lstrip("\\").strip()


def is_block(master):
    return master == "hsd_lane" or master.startswith("RM_")


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: [nets]}), and its assign aliases."""
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
    start = re.search(r"^module\s+\w+", text, re.M).start()
    body = text[text.index(";", start) + 1:text.index("endmodule", start)]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\((\{[^{}]*\}|[^()]*)\)", pins):
            if net.startswith("{"):
                connections[pin] = [clean(part) for part in net[1:-1].split(",")]
            elif net.strip():
                connections[pin] = [clean(net)]
        instances[name] = (master, connections)
    aliases = {clean(left): clean(right) for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)}
    return instances, aliases


def read_def_components(path):
    """Instance name -> master of every component, with DEF's escapes taken out of the names."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s+- (\S+) (\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    return components


def export_database(path, folder):
    """DEF and netlist of an OpenROAD database, for a level read before its final stage."""
    stem = os.path.join(folder, os.path.splitext(os.path.basename(path))[0])
    script = os.path.join(folder, "export.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{path}}}\n"
                     f"write_def {{{stem}.def}}\n"
                     "set spacers {}\n"
                     "foreach lib [[ord::get_db] getLibs] { foreach master [$lib getMasters] {\n"
                     "  if { [$master getType] eq \"CORE_SPACER\" } { lappend spacers [$master getName] } } }\n"
                     f"write_verilog -remove_cells $spacers {{{stem}.v}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(f"{stem}.v"):
        sys.exit(f"size_report: could not export {path}:\n{result.stdout}{result.stderr}")
    return f"{stem}.def", f"{stem}.v"


def read_stat_sections(path):
    """Per module of a Yosys stat report: local cells by type and the submodules that it instantiates."""
    sections = {}
    for header, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", open(path).read(), re.M | re.S):
        if header == "design hierarchy":
            continue
        cells = {name: int(count) for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\w+)$", body, re.M)}
        children = re.findall(r"^\s+1\s+-\s+(\S+\$\S+)$", body, re.M)
        sections[header] = (cells, children)
    return sections


def count_cells(cells):
    """Standard cells and registers of a cell-type table, macros and lanes aside."""
    standard = sum(count for name, count in cells.items() if name.startswith("sg13g2_"))
    registers = sum(count for name, count in cells.items() if re.match(REGISTER, name))
    return standard, registers


def module_table(path, top):
    """Standard cells and registers of each module that the top instantiates, with everything below it."""
    sections = read_stat_sections(path)

    def subtree(module):
        cells, children = sections[module]
        standard, registers = count_cells(cells)
        for child in children:
            child_standard, child_registers = subtree(child)
            standard += child_standard
            registers += child_registers
        return standard, registers

    rows = collections.OrderedDict()
    cells, children = sections[top]
    rows[f"{top} (own)"] = [1, *count_cells(cells)]
    for child in children:
        module = child.split("$")[0]
        standard, registers = subtree(child)
        row = rows.setdefault(module, [0, 0, 0])
        row[0] += 1
        row[1] += standard
        row[2] += registers
    return rows


def read_flat_stat(path):
    cells, _ = next(iter(read_stat_sections(path).values()))
    return count_cells(cells)


def unit_of(name):
    """The unit that an instance name belongs to, with generate indices folded (g_interp[1].u_interp is u_interp)."""
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    for part in parts[:-1]:
        if part.startswith("u_"):
            return part
    return None


def added_kind(name, master, synthesized):
    if name in synthesized:
        return "synthesized"
    for kind, pattern in ADDED_KINDS:
        if re.match(pattern, name):
            return kind
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if master.startswith("sg13g2_dll"):
        return "scan lockup latch"
    return "other"


# Kinds of the placed standard cells, and of the cells that only fill, protect or carry macros
CELL_KINDS = ("flop", "clock gate", "logic", "tie", "repair buffer", "hold delay", "clock buffer", "port buffer",
              "scan enable tree", "spare", "scan lockup latch", "other")
PHYSICAL_KINDS = ("antenna diode", "decap", "fill", "tap", "macro or lane")


def is_physical(master):
    return master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or "tap" in master


def physical_kind(master):
    if master.startswith("sg13g2_antenna"):
        return "antenna diode"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("sg13g2_fill"):
        return "fill"
    if "tap" in master:
        return "tap"
    if is_block(master):
        return "macro or lane"
    return "standard cell"


def cell_kind(added, master):
    if added == "synthesized":
        if re.match(REGISTER, master):
            return "flop"
        if re.match(CLOCK_GATE, master):
            return "clock gate"
        return "logic"
    if added == "clock tree":
        return "clock gate" if re.match(CLOCK_GATE, master) else "clock buffer"
    return added


def scan_enable_tree(instances, aliases):
    """Buffers and delay cells that carry scan_enable to the SCE pins."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin))
    for left, right in aliases.items():
        loads[right].extend(loads.get(left, []))
    tree = set()
    front = ["scan_enable"]
    while front:
        net = front.pop()
        for name, pin in loads[net]:
            master, pins = instances[name]
            if pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and name not in tree:
                tree.add(name)
                front.extend(pins["X"])
    return tree


def consumers(instances, aliases, skip):
    """For every combinational cell, the units of the registers and macros whose inputs it feeds.

    A lane instance counts as one unit (its inputs). A cell that feeds no register, macro or lane (it drives
    output ports only) gets the units of the registers in its own input cone.
    """
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or (master == "hsd_lane" and pin.startswith(LANE_OUTPUTS)):
                for net in nets:
                    driver[net] = name

    def inputs(name):
        master, pins = instances[name]
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS or pin == "SCE" or pin.startswith("A_DOUT"):
                continue
            for net in nets:
                while net in aliases and aliases[net] != net:
                    net = aliases[net]
                cell = driver.get(net)
                if cell is not None and cell not in skip:
                    yield cell

    def sequential(name):
        master = instances[name][0]
        return is_block(master) or re.match(SEQUENTIAL, master) is not None

    labels = collections.defaultdict(set)
    for name in instances:
        if name in skip or not sequential(name):
            continue
        unit = unit_label(name, instances[name][0])
        stack = list(inputs(name))
        while stack:
            cell = stack.pop()
            if sequential(cell) or unit in labels[cell]:
                continue
            labels[cell].add(unit)
            stack.extend(inputs(cell))

    for name in instances:
        if name in skip or sequential(name) or labels[name]:
            continue
        found = set()
        seen = set()
        stack = list(inputs(name))
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            if sequential(cell):
                found.add(unit_label(cell, instances[cell][0]))
            else:
                stack.extend(inputs(cell))
        labels[name] = found or {"output ports"}
    return labels


def level_report(level, files):
    print(f"== {level}")
    for key in ("stat", "hierarchy", "synth", "def", "verilog"):
        if files[key]:
            print(f"read: {describe(files[key])}")

    standard, registers = read_flat_stat(files["stat"])
    print(f"synthesis: {standard} standard cells, {registers} of them registers")

    if files["hierarchy"]:
        rows = module_table(files["hierarchy"], level)
        print("per module, synthesized with the hierarchy kept (instances, standard cells, registers):")
        for module, (count, module_cells, module_registers) in sorted(rows.items(), key=lambda item: -item[1][1]):
            print(f"  {module:24} {count:3} {module_cells:7} {module_registers:6}")
        print(f"  {'total':24} {'':3} {sum(row[1] for row in rows.values()):7} {sum(row[2] for row in rows.values()):6}")

    components = read_def_components(files["def"])
    masters = collections.Counter(components.values())
    fill = sum(count for master, count in masters.items() if master.startswith(("sg13g2_fill", "sg13g2_decap")))
    antenna = sum(count for master, count in masters.items() if master.startswith("sg13g2_antenna"))
    taps = sum(count for master, count in masters.items() if "tap" in master)
    blocks = sum(count for master, count in masters.items() if is_block(master))
    placed = sum(masters.values()) - fill - antenna - taps - blocks
    print(f"placed: {placed} standard cells; besides them {blocks} macros and lanes, {antenna} antenna diodes, "
          f"{fill} fill and decap cells and {taps} tap cells ({sum(masters.values())} components)")

    synth_instances, _ = read_netlist(files["synth"])
    synthesized = {name for name, (master, _) in synth_instances.items() if not is_block(master)}
    instances, aliases = read_netlist(files["verilog"])
    kind_of = {name: added_kind(name, master, synthesized)
               for name, (master, _) in instances.items() if not is_block(master) and not is_physical(master)}
    for name in scan_enable_tree(instances, aliases):
        if kind_of[name] != "synthesized":
            kind_of[name] = "scan enable tree"
    kinds = collections.Counter(kind_of.values())
    removed = len(synthesized - set(kind_of))
    print(f"synthesis to placement: {len(synthesized)} synthesized cells, {removed} removed by the flow, "
          f"{kinds.pop('synthesized', 0)} kept; added by kind:")
    for kind, count in kinds.most_common():
        print(f"  {kind:18} {count:6}")
    print(f"  {'placed':18} {len(kind_of):6}")
    if len(kind_of) != placed:
        sys.exit(f"size_report: the netlist holds {len(kind_of)} standard cells and the DEF {placed}")

    print("cells by kind (placed standard cells above the line; fill, decaps and diodes apart):")
    by_kind = collections.Counter()
    for name, kind in kind_of.items():
        by_kind[cell_kind(kind, instances[name][0])] += 1
    for kind in CELL_KINDS:
        print(f"  {kind:18} {by_kind[kind]:7}")
    print(f"  {'-' * 18} {'-' * 7}")
    print(f"  {'placed':18} {sum(by_kind.values()):7}")
    physical = collections.Counter(physical_kind(master) for master in masters.elements())
    for kind in PHYSICAL_KINDS:
        print(f"  {kind:18} {physical[kind]:7}")

    skip = {name for name, kind in kind_of.items() if kind not in UNIT_KINDS and kind != "synthesized"}
    labels = consumers(instances, aliases, skip)
    shares = collections.defaultdict(collections.Counter)
    for name, kind in kind_of.items():
        if kind in UNIT_KINDS:
            for unit in labels[name]:
                shares[unit][kind] += 1.0 / len(labels[name])
    print("added cells by the unit whose registers or macros they feed (" + ", ".join(UNIT_KINDS) + "):")
    for unit, counts in sorted(shares.items(), key=lambda item: -sum(item[1].values())):
        print(f"  {unit:14} " + " ".join(f"{counts[kind]:7.0f}" for kind in UNIT_KINDS))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", choices=LEVELS,
                        help="report this level only (may be repeated); both by default")
    for level in LEVELS:
        parser.add_argument(f"--{level}-stat", default=f"build/{level}/reports/synth_stat.txt",
                            help="the flow's synthesis report")
        parser.add_argument(f"--{level}-hierarchy", help="stat report of a synthesis with the hierarchy kept")
        parser.add_argument(f"--{level}-synth", default=f"build/{level}/results/1_synth.v")
        parser.add_argument(f"--{level}-def", default=f"build/{level}/results/6_final.def")
        parser.add_argument(f"--{level}-verilog", default=f"build/{level}/results/6_final.v")
        parser.add_argument(f"--{level}-odb", help="a database (such as 3_place.odb) read in place of DEF and netlist")
    arguments = vars(parser.parse_args())
    with tempfile.TemporaryDirectory() as folder:
        for level in arguments["level"] or LEVELS:
            files = {key: arguments[f"{level}_{key}"] for key in ("stat", "hierarchy", "synth", "def", "verilog")}
            if arguments[f"{level}_odb"]:
                if not os.path.isfile(arguments[f"{level}_odb"]):
                    sys.exit(f"size_report: no database {arguments[level + '_odb']}")
                print(f"== {level}: read {describe(arguments[f'{level}_odb'])}")
                files["def"], files["verilog"] = export_database(arguments[f"{level}_odb"], folder)
            level_report(level, files)
    return 0


if __name__ == "__main__":
    sys.exit(main())
