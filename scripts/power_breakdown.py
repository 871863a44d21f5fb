#!/usr/bin/env python3
"""Usage: power_breakdown.py DATABASE SIGNOFF_DIR [--before NETLIST] [--out DIR] [--rst] [--reuse]"""

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CLOCK_GATE = "sg13g2_slgcp_1"
HOLD = "sg13g2_dlygate4sd3_1"
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
# supply of the typical corner, checked against the switching power of the clock buffers
VOLTAGE = 1.2

UNITS = [
    (r"g_lane\[\d+\]\.", "corr_lane, eight lanes"),
    (r"u_backend\.u_engine\.u_cmac\.", "cmac"),
    (r"u_backend\.u_engine\.u_cordic\.", "cordic"),
    (r"u_backend\.u_engine\.", "jacobi_engine"),
    (r"u_backend\.u_projection\.", "projection_seq"),
    (r"u_backend\.u_output\.", "cov_output"),
    (r"u_backend\.", "cov_backend"),
    (r"u_cov_bank\.", "cov_bank"),
    (r"u_operand_xbar\.", "operand_xbar"),
    (r"u_corner_turn\.", "corner_turn"),
    (r"u_snap_stage\.", "snap_stage"),
    (r"u_cfg_sync\.", "cfg_sync"),
    (r"u_ahb_regs\.", "ahb_regs"),
    (r"port:", "output ports"),
]
UNIT_ORDER = [unit for _, unit in UNITS] + ["top", "not placed"]

# clock tree buffers by the step that named them
CLOCK_ROLES = [
    (r"clkbuf_channel_", "channel leaf (flow script)"),
    (r"clkbuf_split_", "split (flow script)"),
    (r"gate_buffer", "gate buffer (repair rounds)"),
    (r"sram_clock_buffer_", "SRAM clock buffer (flow script)"),
    (r"sram_clock_delay_", "SRAM clock delay (flow script)"),
    (r"clkbuf_leaf_", "tree leaf"),
    (r"delaybuf_", "tree delay buffer"),
    (r"clkbuf_", "tree buffer"),
    (r"", "repair buffer on a clock net"),
]

# other inserted cells by name
INSERTED = [
    (r"place\d", "timing-driven placement repair (place*)"),
    (r"fanout\d", "repair_design fanout*"),
    (r"(wire|max_length)\d", "repair_design wire*"),
    (r"(load_slew|max_cap)\d", "repair_design load_slew*, max_cap*"),
    (r"(rebuffer|split|clone)\d", "repair_timing rebuffer*"),
    (r"eco_limit", "limit buffers of the repair rounds (eco_limit*)"),
    (r"(input|output)\d", "port buffers (input*, output*)"),
    (r"scan_(port|out_buffer)", "scan port and scan-out buffers"),
]


class BreakdownError(Exception):
    pass


def read_table(path, columns, numbers=()):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise BreakdownError(f"{path} is empty")
        missing = [column for column in columns if column not in header]
        if missing:
            raise BreakdownError(f"{path} has no column {', '.join(missing)}")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            for column in numbers:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise BreakdownError(f"{path}:{number}: {column} is not a number: {row[column]!r}")
            rows.append(row)
    return rows


def unit_of(owner):
    for pattern, unit in UNITS:
        if re.match(pattern, owner):
            return unit
    return "not placed" if owner == "-" else "top"


def role_of(name, patterns):
    for pattern, role in patterns:
        if re.match(pattern, name):
            return role
    return None


def signoff_inputs(signoff):
    script = signoff / "power" / "power.tcl"
    if not script.is_file():
        raise BreakdownError(f"{script} is missing")
    text = script.read_text()
    here = re.search(r'^set ::so::here "([^"]+)"', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    spef = re.search(r'^set ::so::spef "([^"]+)"', text, re.M)
    if not (here and libs and spef):
        raise BreakdownError(f"{script} does not name its folder, Liberty files and parasitics")
    # files that the run wrote are taken from the folder given, wherever it ran
    recorded = str(Path(here.group(1)).parent)

    def moved(path):
        return Path(str(signoff) + path[len(recorded):]) if path.startswith(recorded + "/") else Path(path)

    inputs = {
        "libs": [moved(path) for path in re.findall(r'"([^"]+)"', libs.group(1))],
        "spef": moved(spef.group(1)),
        "ports": signoff / "power" / "ports.sdc",
        "activity": signoff / "activity" / "activity.tcl",
        "instances": signoff / "power" / "instances.tsv",
        "report": signoff / "report.json",
    }
    for value in inputs.values():
        for path in value if isinstance(value, list) else [value]:
            if not path.is_file():
                raise BreakdownError(f"{path} is missing")
    return inputs


def run_openroad(database, inputs, out):
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ,
               BREAKDOWN_OUT=str(out),
               BREAKDOWN_DATABASE=str(database),
               BREAKDOWN_LIBS=" ".join(str(path) for path in inputs["libs"]),
               BREAKDOWN_SPEF=str(inputs["spef"]),
               BREAKDOWN_PORTS=str(inputs["ports"]),
               BREAKDOWN_ACTIVITY=str(inputs["activity"]))
    for name in ("cells.tsv", "clock_cells.tsv", "clock_nets.tsv", "buffer_roots.tsv", "register_power.tsv"):
        (out / name).unlink(missing_ok=True)
    log = out / "openroad.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "2",
                                 str(ROOT / "scripts" / "power_breakdown.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or "BREAKDOWN FINISHED" not in log.read_text():
        raise BreakdownError(f"openroad failed, see {log}")


def read_report(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: no figures ({error})")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "cell_area_um2"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise BreakdownError(f"{path} has no figure {', '.join(missing)}")
    return figures


def instance_names(netlist):
    if not netlist.is_file():
        raise BreakdownError(f"{netlist} is missing")
    names = {}
    for master, name in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", netlist.read_text(), re.M):
        names[name.lstrip("\\")] = master
    if not names:
        raise BreakdownError(f"{netlist} holds no instances")
    return names


def mw(watts):
    return f"{watts * 1e3:,.2f}"


def count(value):
    return f"{value:,.0f}"


class Printer:
    def __init__(self, rst):
        self.rst = rst

    def table(self, title, header, rows):
        print()
        print(title)
        if self.rst:
            print()
            print(".. list-table::")
            print("   :header-rows: 1")
            print()
            for row in [header] + rows:
                for index, cell in enumerate(row):
                    print(f"   {'*' if index == 0 else ' '} - {cell}" if str(cell) else f"   {'*' if index == 0 else ' '} -")
            return
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        for row in [header] + rows:
            print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                            for index, (cell, width) in enumerate(zip(row, widths))))


def power_sum(rows, power):
    parts = [0.0, 0.0, 0.0, 0.0]
    for name in rows:
        for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
            parts[index] += power[name][column]
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("signoff")
    parser.add_argument("--before", type=Path, help="netlist of the database before repair")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "breakdown")
    parser.add_argument("--rst", action="store_true")
    parser.add_argument("--reuse", action="store_true", help="read the OpenROAD tables of an earlier run in --out")
    args = parser.parse_args()
    database = Path(args.database)
    signoff = Path(args.signoff)
    if not database.is_file():
        raise BreakdownError(f"{database} is missing")
    inputs = signoff_inputs(signoff)
    figures = read_report(inputs["report"])
    before = instance_names(args.before) if args.before else None
    power = {row["instance"]: row for row in read_table(
        inputs["instances"], ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
        ["internal_w", "switching_w", "leakage_w", "total_w"])}
    if not args.reuse:
        run_openroad(database, inputs, args.out)
    show = Printer(args.rst)

    # tables of the openroad run
    cells = {row["instance"]: row for row in read_table(
        args.out / "cells.tsv", ["instance", "master", "area_um2", "owner", "buffer_root", "root_driver",
                                 "root_pin", "loads"], ["area_um2"])}
    clock = {row["instance"]: row for row in read_table(
        args.out / "clock_cells.tsv", ["instance", "master", "clock", "role", "level", "gate", "driver",
                                       "pin_cap_f", "pin_density"], ["level", "pin_cap_f", "pin_density"])}
    nets = read_table(args.out / "clock_nets.tsv",
                      ["net", "driver", "driver_master", "clock", "level", "gate", "sinks", "pin_cap_f",
                       "wire_cap_f", "wire_um", "density"], ["level", "sinks", "pin_cap_f", "wire_cap_f",
                                                             "wire_um", "density"])
    registers = {row["instance"]: row for row in read_table(
        args.out / "register_power.tsv", ["instance", "master", "clock_density", "internal_w", "switching_w",
                                          "leakage_w", "clock_pin_internal_w"],
        ["clock_density", "internal_w", "switching_w", "leakage_w", "clock_pin_internal_w"])}
    leaves = {row["net"]: row["leaves"] for row in read_table(args.out / "buffer_roots.tsv", ["net", "leaves"])}

    # the power table and the layout must name the same cells
    unknown = [name for name in cells if name not in power]
    if unknown:
        raise BreakdownError(f"{len(unknown)} cells of the database have no power, first {unknown[0]}")
    left = [name for name, row in power.items() if name not in cells and not re.match(r"sg13g2_(fill|decap)", row["cell"])]
    if left:
        raise BreakdownError(f"{len(left)} instances of the power table are not in the database, first {left[0]}")
    for table, rows in (("clock_cells.tsv", clock), ("register_power.tsv", registers)):
        stray = [name for name in rows if name not in cells]
        if stray:
            raise BreakdownError(f"{table} names {len(stray)} cells that cells.tsv does not, first {stray[0]}")
    for name, row in registers.items():
        if abs(row["internal_w"] - power[name]["internal_w"]) > 1e-6 * abs(power[name]["internal_w"]) + 1e-15:
            raise BreakdownError(f"{name}: internal power {row['internal_w']} here, {power[name]['internal_w']} in sign-off")

    # groups
    groups = collections.defaultdict(list)
    for name, row in cells.items():
        master = row["master"]
        role = clock[name]["role"] if name in clock else None
        if role in ("buffer", "dummy", "gate"):
            groups["clock network"].append(name)
        elif re.match(r"sg13g2_s?dfrbpq?_\d+$", master):
            groups["registers"].append(name)
        elif master == SRAM:
            groups["SRAMs"].append(name)
        else:
            groups["combinational"].append(name)
    total_leakage = sum(row["leakage_w"] for row in power.values())
    signoff_groups = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                      "SRAMs": "macro_power_mw", "combinational": "combinational_power_mw"}
    rows = []
    totals = [0.0, 0.0, 0.0, 0.0]
    for group in ("clock network", "registers", "SRAMs", "combinational"):
        parts = power_sum(groups[group], power)
        totals = [a + b for a, b in zip(totals, parts)]
        rows.append([group, count(len(groups[group])), mw(parts[0]), mw(parts[1]), mw(parts[0] + parts[1]),
                     mw(parts[2]), mw(parts[3]), f"{figures[signoff_groups[group]]:,.2f}"])
    rows.append(["leakage, all groups", "", "", "", "", mw(total_leakage), mw(total_leakage),
                 f"{figures['leakage_power_mw']:,.2f}"])
    rows.append(["total", count(sum(len(names) for names in groups.values())), mw(totals[0]), mw(totals[1]),
                 mw(totals[0] + totals[1]), mw(totals[2]), mw(totals[3]), f"{figures['power_mw']:,.2f}"])
    show.table("power by group, typical corner, bench workload",
               ["group", "cells", "internal mW", "switching mW", "dynamic mW", "leakage mW", "total mW",
                "sign-off mW"], rows)
    print(f"sign-off internal {figures['internal_power_mw']:,.2f} mW, switching {figures['switching_power_mw']:,.2f} mW")

    # clock network parts
    core_clock = {name: row for name, row in clock.items() if row["clock"] == "core_clk"}
    parts = collections.defaultdict(list)
    for name, row in clock.items():
        if row["role"] not in ("buffer", "dummy", "gate"):
            continue
        if row["clock"] != "core_clk":
            part = "hclk tree, all cells"
        elif row["role"] == "gate":
            part = "clock gates"
        elif row["role"] == "dummy":
            part = "dummy loads"
        elif row["gate"] == "-":
            part = "buffers ahead of the gates"
        else:
            part = "buffers behind the gates"
        parts[part].append(name)
    rows = []
    for part in ("buffers ahead of the gates", "clock gates", "buffers behind the gates", "dummy loads",
                 "hclk tree, all cells"):
        values = power_sum(parts[part], power)
        rows.append([part, count(len(parts[part])), mw(values[0]), mw(values[1]), mw(values[3])])
    show.table("clock network by part", ["part", "cells", "internal mW", "switching mW", "total mW"], rows)

    # clock tree by level
    for net in nets:
        if net["driver"] in clock and clock[net["driver"]]["role"] == "buffer":
            expected = 0.5 * (net["pin_cap_f"] + net["wire_cap_f"]) * VOLTAGE ** 2 * net["density"]
            found = power[net["driver"]]["switching_w"]
            if abs(expected - found) > 1e-3 * found + 1e-12:
                raise BreakdownError(f"{net['net']}: switching {found} W in sign-off, {expected} W from its load")
    net_by_driver = collections.defaultdict(list)
    for net in nets:
        net_by_driver[net["driver"]].append(net)
    levels = sorted({int(row["level"]) for row in core_clock.values()})
    rows = []
    for level in levels:
        buffers = [name for name, row in core_clock.items() if row["role"] == "buffer" and row["level"] == level]
        masters = collections.Counter(clock[name]["master"].replace("sg13g2_", "") for name in buffers)
        behind = sum(1 for name in buffers if clock[name]["gate"] != "-")
        values = power_sum(buffers, power)
        driven = [net for name in buffers for net in net_by_driver[name]]
        sinks = collections.Counter(row["role"] for row in core_clock.values() if row["level"] == level)
        rows.append([str(level),
                     ", ".join(f"{number} {master}" for master, number in masters.most_common()) or "-",
                     count(behind), mw(values[0]), mw(values[1]),
                     f"{sum(net['pin_cap_f'] for net in driven) * 1e12:,.2f}",
                     f"{sum(net['wire_cap_f'] for net in driven) * 1e12:,.2f}",
                     f"{sum(net['wire_um'] for net in driven) / 1e3:,.2f}",
                     count(sinks["register"]), count(sinks["gate"]), count(sinks["sram"]), count(sinks["dummy"])])
    buffers = [name for name, row in core_clock.items() if row["role"] == "buffer"]
    values = power_sum(buffers, power)
    driven = [net for net in nets if net["clock"] == "core_clk" and net["driver"] != "core_clk"]
    rows.append(["total", count(len(buffers)), count(sum(1 for name in buffers if clock[name]["gate"] != "-")),
                 mw(values[0]), mw(values[1]), f"{sum(net['pin_cap_f'] for net in driven) * 1e12:,.2f}",
                 f"{sum(net['wire_cap_f'] for net in driven) * 1e12:,.2f}",
                 f"{sum(net['wire_um'] for net in driven) / 1e3:,.2f}",
                 *[count(sum(1 for row in core_clock.values() if row["role"] == role))
                   for role in ("register", "gate", "sram", "dummy")]])
    root = [net for net in nets if net["driver"] == "core_clk"]
    rows.insert(0, ["0 (port)", "-", "-", "-", "-", f"{root[0]['pin_cap_f'] * 1e12:,.2f}",
                    f"{root[0]['wire_cap_f'] * 1e12:,.2f}", f"{root[0]['wire_um'] / 1e3:,.2f}", "0", "0", "0", "0"])
    show.table("core_clk tree by level: buffers of the level, the nets that they drive, and the cells clocked"
               " from it (a register at level n has n buffers on its clock path)",
               ["level", "buffers", "behind a gate", "internal mW", "switching mW", "pin load pF", "wire pF",
                "wire mm", "registers", "gates", "SRAMs", "dummy loads"], rows)
    rows = []
    sinks = collections.defaultdict(list)
    for row in core_clock.values():
        sinks[row["role"]].append(row["pin_cap_f"])
    wire = sum(net["wire_cap_f"] for net in nets if net["clock"] == "core_clk")
    load = sum(sum(values) for values in sinks.values()) + wire
    for role in ("register", "buffer", "gate", "sram", "dummy", "other"):
        rows.append([role, count(len(sinks[role])), f"{sum(sinks[role]) * 1e12:,.2f}",
                     f"{100 * sum(sinks[role]) / load:.1f}%"])
    rows.append(["wire", "", f"{wire * 1e12:,.2f}", f"{100 * wire / load:.1f}%"])
    rows.append(["total", "", f"{load * 1e12:,.2f}", "100.0%"])
    show.table("core_clk net load by kind of pin", ["load", "pins", "pF", "share"], rows)
    registers_core = [row for row in core_clock.values() if row["role"] == "register"]
    mean = sum(row["level"] for row in registers_core) / len(registers_core)
    print(f"core_clk registers at levels {min(row['level'] for row in registers_core):.0f} to "
          f"{max(row['level'] for row in registers_core):.0f}, mean {mean:.2f}")

    # leaf buffers, those that clock registers
    fanout = collections.defaultdict(collections.Counter)
    for row in core_clock.values():
        fanout[row["driver"]][row["role"]] += 1
    leaves_of_tree = [name for name, roles in fanout.items() if roles["register"] and name in core_clock]
    loads = [fanout[name]["register"] for name in leaves_of_tree]
    values = power_sum(leaves_of_tree, power)
    masters = collections.Counter(core_clock[name]["master"].replace("sg13g2_", "") for name in leaves_of_tree)
    # the switching power of a leaf's input falls on the buffer above it
    above = sum(0.5 * core_clock[name]["pin_cap_f"] * VOLTAGE ** 2 * core_clock[name]["pin_density"] for name in leaves_of_tree)
    print(f"core_clk leaf cells: {count(len(leaves_of_tree))} ({', '.join(f'{n} {m}' for m, n in masters.most_common())}), "
          f"{sum(loads) / len(loads):.2f} registers each on average, at most {max(loads)}; internal {mw(values[0])} mW, "
          f"switching {mw(values[1])} mW, their inputs {sum(core_clock[name]['pin_cap_f'] for name in leaves_of_tree) * 1e12:,.2f} pF "
          f"and {mw(above)} mW on the buffers above")
    single = [name for name, roles in fanout.items() if name in core_clock and sum(roles.values()) == 1 and roles["buffer"] == 1]
    print(f"core_clk buffers that drive one buffer and nothing else: {len(single)}")

    # branches below the first fork of core_clk
    children = collections.defaultdict(list)
    for name, row in core_clock.items():
        children[row["driver"]].append(name)
    fork = "core_clk"
    while len(children[fork]) == 1 and core_clock[children[fork][0]]["role"] == "buffer":
        fork = children[fork][0]
    branch_of = {}
    for name in core_clock:
        above = name
        while above in core_clock and core_clock[above]["driver"] != fork:
            above = core_clock[above]["driver"]
        branch_of[name] = above if above in core_clock else "root to the fork"
    rows = []
    for branch in ["root to the fork"] + children[fork]:
        names = [name for name, top in branch_of.items() if top == branch]
        roles = collections.Counter(core_clock[name]["role"] for name in names)
        network = [name for name in names if core_clock[name]["role"] in ("buffer", "dummy", "gate")]
        values = power_sum(network, power)
        clocked = [core_clock[name] for name in names if core_clock[name]["role"] == "register"]
        gated = sum(1 for row in clocked if row["gate"] != "-")
        depth = f"{min(row['level'] for row in clocked):.0f} to {max(row['level'] for row in clocked):.0f}" if clocked else "-"
        rows.append([branch, count(roles["buffer"]), count(roles["gate"]), count(roles["dummy"]),
                     count(len(clocked) - gated), count(gated), count(roles["sram"]), depth,
                     mw(values[0]), mw(values[1]), mw(values[3])])
    show.table(f"core_clk branches below {fork}, each with every cell of its subtree",
               ["branch", "buffers", "gates", "dummy loads", "ungated registers", "gated registers", "SRAMs",
                "register levels", "internal mW", "switching mW", "total mW"], rows)

    # buffers by role
    rows = []
    roles = collections.defaultdict(list)
    for name, row in clock.items():
        if row["role"] == "buffer":
            roles[role_of(name, CLOCK_ROLES)].append(name)
    for role, names in sorted(roles.items(), key=lambda item: -len(item[1])):
        masters = collections.Counter(clock[name]["master"].replace("sg13g2_", "") for name in names)
        levels_of = sorted({int(clock[name]["level"]) for name in names})
        values = power_sum(names, power)
        driven = [net for name in names for net in net_by_driver[name]]
        rows.append([role, ", ".join(f"{number} {master}" for master, number in masters.most_common()),
                     f"{levels_of[0]} to {levels_of[-1]}" if len(levels_of) > 1 else str(levels_of[0]),
                     mw(values[0]), mw(values[1]),
                     f"{sum(net['pin_cap_f'] + net['wire_cap_f'] for net in driven) * 1e12:,.2f}",
                     f"{sum(net['wire_um'] for net in driven) / 1e3:,.2f}"])
    show.table("clock buffers by role, both clocks", ["role", "buffers", "levels", "internal mW", "switching mW",
                                                      "load pF", "wire mm"], rows)

    # dummy loads and gates
    rows = []
    dummies = [name for name, row in clock.items() if row["role"] == "dummy"]
    for master in sorted({clock[name]["master"] for name in dummies}):
        names = [name for name in dummies if clock[name]["master"] == master]
        values = power_sum(names, power)
        load = sum(clock[name]["pin_cap_f"] for name in names)
        # the switching power of the input pin falls on the driving buffer
        driven = sum(0.5 * clock[name]["pin_cap_f"] * VOLTAGE ** 2 * clock[name]["pin_density"] for name in names)
        named = sum(1 for name in names if name.startswith("clkload"))
        rows.append([master.replace("sg13g2_", ""), count(len(names)), count(named), f"{load * 1e12:,.3f}",
                     mw(values[0]), mw(values[2]), mw(driven), f"{sum(c['area_um2'] for c in (cells[n] for n in names)):,.0f}"])
    values = power_sum(dummies, power)
    rows.append(["total", count(len(dummies)), count(sum(1 for name in dummies if name.startswith("clkload"))),
                 f"{sum(clock[name]['pin_cap_f'] for name in dummies) * 1e12:,.3f}", mw(values[0]), mw(values[2]),
                 mw(sum(0.5 * clock[name]["pin_cap_f"] * VOLTAGE ** 2 * clock[name]["pin_density"] for name in dummies)),
                 f"{sum(cells[name]['area_um2'] for name in dummies):,.0f}"])
    show.table("dummy loads (clock cells whose output drives nothing)",
               ["master", "cells", "named clkload", "input load pF", "own internal mW", "leakage mW",
                "switching on their drivers mW", "area um2"], rows)
    gates = [name for name, row in clock.items() if row["role"] == "gate"]
    values = power_sum(gates, power)
    gate_levels = collections.Counter(int(clock[name]["level"]) for name in gates if clock[name]["clock"] == "core_clk")
    print(f"clock gates: {len(gates)}, internal {mw(values[0])} mW, switching {mw(values[1])} mW; core_clk gates by level: "
          + ", ".join(f"{level}: {number}" for level, number in sorted(gate_levels.items())))

    # registers, gated and ungated
    rows = []
    for clock_name in ("core_clk", "hclk"):
        for gated in (True, False):
            names = [name for name, row in clock.items() if row["role"] == "register" and row["clock"] == clock_name
                     and (row["gate"] != "-") == gated]
            values = power_sum(names, power)
            clock_pin = sum(registers[name]["clock_pin_internal_w"] for name in names)
            density = sum(registers[name]["clock_density"] for name in names) / len(names) if names else 0
            rows.append([f"{clock_name}, {'gated' if gated else 'ungated'}", count(len(names)),
                         f"{density / 1e6:,.1f}", mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
                         mw(clock_pin), f"{100 * clock_pin / values[3]:.1f}%" if values[3] else "-"])
    names = groups["registers"]
    values = power_sum(names, power)
    clock_pin = sum(registers[name]["clock_pin_internal_w"] for name in names)
    rows.append(["total", count(len(names)), "", mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
                 mw(clock_pin), f"{100 * clock_pin / values[3]:.1f}%"])
    show.table("registers", ["registers", "cells", "clock toggles M/s", "internal mW", "switching mW", "leakage mW",
                             "total mW", "clock pin internal mW", "share of total"], rows)
    clocked = {name for name, row in clock.items() if row["role"] == "register"}
    if clocked != set(groups["registers"]):
        raise BreakdownError(f"{len(set(groups['registers']) ^ clocked)} registers are not clocked from a port")

    # SRAMs
    rows = []
    for name in sorted(groups["SRAMs"]):
        values = power_sum([name], power)
        rows.append([name.replace(".u_macro", ""), mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
                     str(int(clock[name]["level"])) if name in clock else "-"])
    values = power_sum(groups["SRAMs"], power)
    rows.append(["total", mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]), ""])
    show.table("SRAMs", ["SRAM", "internal mW", "switching mW", "leakage mW", "total mW", "clock level"], rows)

    # combinational cells and registers by unit
    by_unit = collections.defaultdict(list)
    inserted_by_unit = collections.Counter()
    for name in groups["combinational"]:
        unit = unit_of(cells[name]["owner"])
        by_unit[unit].append(name)
        if not name.startswith("_"):
            inserted_by_unit[unit] += 1
    registers_by_unit = collections.defaultdict(list)
    for name in groups["registers"]:
        registers_by_unit[unit_of(name)].append(name)
    rows = []
    for unit in UNIT_ORDER:
        if not by_unit[unit] and not registers_by_unit[unit]:
            continue
        values = power_sum(by_unit[unit], power)
        register_values = power_sum(registers_by_unit[unit], power)
        rows.append([unit, count(len(by_unit[unit])), count(inserted_by_unit[unit]), mw(values[0]), mw(values[1]),
                     mw(values[2]), mw(values[3]), count(len(registers_by_unit[unit])), mw(register_values[3])])
    values = power_sum(groups["combinational"], power)
    rows.append(["total", count(len(groups["combinational"])), count(sum(inserted_by_unit.values())), mw(values[0]),
                 mw(values[1]), mw(values[2]), mw(values[3]), count(len(groups["registers"])),
                 mw(power_sum(groups["registers"], power)[3])])
    show.table("combinational cells by the unit of the register, SRAM, clock gate or output port that their output"
               " reaches first (breadth first, backward from every such input at once)",
               ["unit", "cells", "inserted cells", "internal mW", "switching mW", "leakage mW", "total mW",
                "registers", "registers mW"], rows)
    unplaced = collections.Counter(cells[name]["master"] for name in by_unit["not placed"])
    print("not placed: " + (", ".join(f"{number} {master}" for master, number in unplaced.most_common()) or "none"))

    # area by cause
    causes = collections.defaultdict(list)
    tie_pins = collections.Counter()
    for name, row in cells.items():
        master = row["master"]
        if master == SRAM:
            cause = "SRAMs (not in the standard-cell area)"
        elif name in clock and clock[name]["role"] == "buffer":
            cause = f"clock tree: {role_of(name, CLOCK_ROLES)}, {master.replace('sg13g2_', '')}"
        elif name in clock and clock[name]["role"] == "dummy":
            cause = f"clock tree dummy loads, {master.replace('sg13g2_', '')}"
        elif master == CLOCK_GATE:
            cause = "clock gates"
        elif re.match(r"sg13g2_s?dfrbpq?_\d+$", master):
            cause = "registers"
        elif master in TIES:
            cause = f"tie cells, {master.replace('sg13g2_', '')}"
            for load in row["loads"].split(","):
                cell, _, pin = load.partition("/")
                pin = re.sub(r"\[\d+\]$", "", pin)
                if re.match(r"sg13g2_s?dfrbpq?_", cell):
                    held = "RESET_B of registers without reset" if pin == "RESET_B" else f"register {pin}"
                elif cell == SRAM:
                    held = "SRAM BIST inputs" if pin.startswith("A_BIST") else f"SRAM {pin}"
                elif cell == "port":
                    held = "output ports"
                elif cell == "none":
                    held = "nothing"
                else:
                    held = "logic inputs"
                tie_pins[(held, master.replace("sg13g2_", ""))] += 1
        elif master == HOLD:
            cause = "hold delay cells"
        elif master == "sg13g2_antennanp":
            cause = "antenna diodes"
        elif name.startswith("_"):
            cause = "synthesized logic"
        else:
            cause = role_of(name, INSERTED) or "other inserted cells"
        causes[cause].append(name)
    cell_area = sum(row["area_um2"] for row in cells.values() if row["master"] != SRAM)
    rows = []
    for cause, names in sorted(causes.items(), key=lambda item: -sum(cells[name]["area_um2"] for name in item[1])):
        area = sum(cells[name]["area_um2"] for name in names)
        # netlists leave out the antenna diodes, so a diode cannot be matched by name
        physical = cells[names[0]]["master"] == "sg13g2_antennanp"
        added = "-" if before is None or physical else count(sum(1 for name in names if name not in before))
        share = "" if cells[names[0]]["master"] == SRAM else f"{100 * area / cell_area:.1f}%"
        rows.append([cause, count(len(names)), f"{area:,.0f}", share, added])
    rows.append(["standard cells", count(sum(1 for row in cells.values() if row["master"] != SRAM)),
                 f"{cell_area:,.0f}", "100.0%", ""])
    rows.append(["sign-off cell area", "", f"{figures['cell_area_um2']:,.0f}", "", ""])
    show.table("standard-cell area by cause", ["cause", "cells", "area um2", "share", "not in the netlist before"],
               rows)
    rows = [[held, master, count(number)] for (held, master), number in sorted(tie_pins.items(), key=lambda item: -item[1])]
    show.table("pins held by the tie cells", ["pin", "tie", "pins"], rows)
    if before is not None:
        resized = sum(1 for name, row in cells.items() if name in before and before[name] != row["master"])
        print(f"cells kept from the netlist before with another master: {resized}")

    # buf_1 by the root of their buffer tree
    ones = [name for name, row in cells.items() if row["master"] == "sg13g2_buf_1" and name not in clock]
    trees = collections.defaultdict(list)
    for name, row in cells.items():
        if re.match(r"sg13g2_buf_\d+$", row["master"]) and name not in clock:
            trees[row["buffer_root"]].append(name)

    def root_group(name):
        row = cells[name]
        net, driver, pin = row["buffer_root"], row["root_driver"], row["root_pin"]
        counts = dict((key, float(value)) for key, _, value in
                      (item.partition("=") for item in leaves.get(net, "").split(",") if item))
        total = sum(counts.values()) or 1
        if pin == "port":
            port = driver[len("port:"):]
            if port == "scan_en":
                return "scan_en", "port"
            if port in ("core_rst_n", "hresetn"):
                return "reset ports", port
            return "other input ports", re.sub(r"\[\d+\]$", "", port)
        if driver == "-":
            return "no driver", "-"
        if counts.get("register/RESET_B", 0) > total / 2:
            return "resets after their synchronizers", driver
        if counts.get("register/SCE", 0) + counts.get("gate/SCE", 0) > total / 2:
            return "scan enable after a gate", driver
        if re.match(r"sg13g2_s?dfrbpq?_", pin):
            return f"data nets, {unit_of(driver)}", "register outputs"
        return f"data nets, {unit_of(cells[driver]['owner'] if driver in cells else '-')}", "combinational outputs"

    grouped = collections.defaultdict(list)
    detail = collections.defaultdict(collections.Counter)
    for name in ones:
        group, kind = root_group(name)
        grouped[group].append(name)
        detail[group][kind] += 1
    rows = []
    for group, names in sorted(grouped.items(), key=lambda item: -len(item[1])):
        roots = {cells[name]["buffer_root"] for name in names}
        steps = collections.Counter(re.sub(r"_?\d+$", "", name) for name in names)
        values = power_sum(names, power)
        wider = sum(1 for root in roots for name in trees[root] if cells[name]["master"] != "sg13g2_buf_1")
        rows.append([group, count(len(roots)), count(len(names)), count(wider),
                     f"{sum(cells[name]['area_um2'] for name in names):,.0f}", mw(values[3]),
                     ", ".join(f"{kind} {number:,}" for kind, number in detail[group].most_common()),
                     ", ".join(f"{step} {number:,}" for step, number in steps.most_common())])
    values = power_sum(ones, power)
    rows.append(["total", count(len({cells[name]["buffer_root"] for name in ones})), count(len(ones)), "",
                 f"{sum(cells[name]['area_um2'] for name in ones):,.0f}", mw(values[3]), "", ""])
    show.table("sg13g2_buf_1 by the root net of their buffer tree",
               ["root", "root nets", "buf_1", "larger buffers in the same trees", "buf_1 area um2", "buf_1 mW",
                "roots", "inserted as"], rows)
    largest = collections.Counter(cells[name]["buffer_root"] for name in ones)
    rows = []
    for net, number in largest.most_common(12):
        sample = next(name for name in ones if cells[name]["buffer_root"] == net)
        rows.append([net, cells[sample]["root_driver"], count(number), leaves.get(net, "")])
    show.table("largest buf_1 trees", ["root net", "driver", "buf_1", "leaves"], rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        sys.exit(1)
