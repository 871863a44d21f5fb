#!/usr/bin/env python3
"""Usage: check_targets.py DATABASE OUT_DIR [--spef CORNER=PATH]... [--threads N] [--sdc-dir DIR]"""

import argparse
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LIMITS = ROOT / "signoff" / "callington_cov.limits.toml"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_VIEWS = ROOT / "build" / "flow" / "objects" / "sram_views"
MODES = {"func": ROOT / "flow" / "sdc" / "func.sdc", "shift": ROOT / "flow" / "sdc" / "shift.sdc"}
CORNERS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM}_slow_1p08V_125C.lib"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM}_fast_1p32V_m55C.lib"],
}

# the design plan, section Clocking: SRAM clock pins early by 0.5 to 1.0 ns,
# judged at the slow corner where the read and A_DIN hold budgets are set
SRAM_EARLY_NS = (0.5, 1.0)
SRAM_EARLY_CORNER = "slow"
SRAM_COUNT = 10

# the design plan, section Clock tree: core_clk registers within 0.8 ns of
# each other and a mean insertion delay of at most 3.0 ns, at every corner
CLOCK_SPREAD_NS = {"core_clk": 0.8}
CLOCK_INSERTION_NS = {"core_clk": 3.0}


class Table:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def add(self, target, where, measured, limit, verdict):
        self.failures += int(verdict == "FAIL")
        self.rows.append((target, where, measured, limit, verdict))

    def print(self):
        widths = [max(len(str(row[column])) for row in self.rows + [("target", "where", "measured", "limit", "result")])
                  for column in range(5)]
        for row in [("target", "where", "measured", "limit", "result")] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def clock_path_slew_limit(sdc):
    limits = []
    for line in sdc.read_text().splitlines():
        line = line.split("#")[0]
        if "set_max_transition" in line and "-clock_path" in line:
            values = [token for token in line.split()[1:] if re.fullmatch(r"[0-9]*\.?[0-9]+(e-?[0-9]+)?", token)]
            if not values:
                sys.exit(f"check targets: unreadable clock-path slew limit in {sdc}: {line.strip()}")
            limits.append(float(values[0]))
    return min(limits) if limits else None


def session(database, mode, corner, spef, out_dir, threads):
    libs = [PLATFORM / "lib" / CORNERS[corner][0], SRAM_VIEWS / CORNERS[corner][1]]
    needed = libs + [Path(database), MODES[mode]] + ([Path(spef)] if spef else [])
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        return None, f"missing {', '.join(missing)}"
    environment = dict(os.environ, DATABASE=str(database), MODE=mode, CORNER=corner, SDC=str(MODES[mode]),
                       LIBS=" ".join(map(str, libs)), SPEF=spef or "", PLATFORM_DIR=str(PLATFORM))
    log = out_dir / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(threads),
                                 str(ROOT / "scripts" / "check_targets.tcl")],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    if result.returncode != 0 or f"target: done {mode} {corner}" not in text:
        return None, f"openroad stopped (exit {result.returncode}), see {log}"
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        return None, errors[0]
    return [line[len("target: "):] for line in text.splitlines() if line.startswith("target: ")], None


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def judge(mode, corner, lines, clocks, slew_limit, table):
    where = f"{mode} {corner}"
    found = {"area": False, "slew": False, "clocks": set(), "srams": 0}
    for line in lines:
        try:
            if line.startswith("parasitics"):
                table.add("parasitics", where, line.split(" ", 1)[1], "-", "info")
            elif line.startswith("area"):
                fields = line.split()
                core, cells, fill, macros, aspect = (number(fields[index]) for index in (2, 4, 6, 8, 10))
                found["area"] = True
                if (mode, corner) == ("func", "slow"):
                    table.add("utilization, standard cells without fill and SRAMs", "layout",
                              f"{100 * (cells + macros) / core:.1f}%", "none after placement", "info")
                    table.add("utilization, with fill", "layout",
                              f"{100 * (cells + fill + macros) / core:.1f}%", "none", "info")
                    table.add("core outline", "layout", f"{core / 1e6:.3f} mm2, aspect {aspect:.3f}", "-", "info")
            elif line.startswith("clock ") and " registers " in line:
                fields = line.split()
                name, count = fields[1], int(fields[3])
                if name not in clocks:
                    continue
                found["clocks"].add(name)
                if count == 0:
                    table.add(f"{name} registers", where, "0", "at least one", "FAIL")
                    continue
                low, mean, high = number(fields[5]), number(fields[7]), number(fields[9])
                if mode == "func":
                    insertion = CLOCK_INSERTION_NS.get(name)
                    table.add(f"{name} insertion delay (mean, min to max)", corner,
                              f"{mean:.3f} ns ({low:.3f} to {high:.3f})",
                              f"mean at most {insertion} ns" if insertion else "none",
                              ("PASS" if mean <= insertion else "FAIL") if insertion else "info")
                    spread = CLOCK_SPREAD_NS.get(name)
                    table.add(f"{name} arrival spread over all registers", corner,
                              f"{1000 * (high - low):.0f} ps",
                              f"at most {1000 * spread:.0f} ps" if spread else "none",
                              ("PASS" if high - low <= spread else "FAIL") if spread else "info")
            elif line.startswith("sram "):
                fields = line.split()
                pin = fields[1]
                found["srams"] += 1
                if "no capture register found" in line:
                    table.add(f"{pin.split('/')[0]} capture register", where, "none found", "64 flops", "FAIL")
                    continue
                early, capture_count, to_capture = number(fields[7]), int(fields[9]), number(fields[13])
                if mode != "func":
                    continue
                table.add(f"{pin.split('/')[0]} clock early against the block mean", corner, f"{early:.3f} ns", "none", "info")
                if corner == SRAM_EARLY_CORNER:
                    inside = SRAM_EARLY_NS[0] <= to_capture <= SRAM_EARLY_NS[1]
                    table.add(f"{pin.split('/')[0]} clock early against its {capture_count} capture flops", corner,
                              f"{to_capture:.3f} ns", f"{SRAM_EARLY_NS[0]} to {SRAM_EARLY_NS[1]} ns", "PASS" if inside else "FAIL")
                else:
                    table.add(f"{pin.split('/')[0]} clock early against its {capture_count} capture flops", corner,
                              f"{to_capture:.3f} ns", "none", "info")
            elif line.startswith("clock pin not followed"):
                table.add("clock tree walk", where, line, "every pin followed", "FAIL")
            elif line.startswith("clock slew"):
                fields = line.split()
                pins, unfollowed, worst = int(fields[3]), int(fields[5]), number(fields[7])
                found["slew"] = True
                if pins == 0:
                    table.add("clock tree walk", where, "no clock pins found", "-", "FAIL")
                measured = f"{1000 * worst:.0f} ps at {fields[9]}"
                if slew_limit is None:
                    table.add("clock-path slew", where, measured, "none in the SDC", "info")
                else:
                    table.add("clock-path slew", where, measured, f"{1000 * slew_limit:.0f} ps (SDC)",
                              "PASS" if worst <= slew_limit and unfollowed == 0 else "FAIL")
        except (ValueError, IndexError):
            table.add("report line", where, line, "readable", "FAIL")
    if not found["area"] or not found["slew"]:
        table.add("report", where, "area or clock slew line missing", "present", "FAIL")
    for name in clocks - found["clocks"]:
        table.add(f"{name} registers", where, "clock not in report", "present", "FAIL")
    if found["srams"] != SRAM_COUNT:
        table.add("SRAM clock pins", where, str(found["srams"]), str(SRAM_COUNT), "FAIL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("out_dir")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sdc-dir", type=Path, help="read func.sdc and shift.sdc from here")
    arguments = parser.parse_args()

    if arguments.sdc_dir:
        for mode in MODES:
            MODES[mode] = arguments.sdc_dir.resolve() / f"{mode}.sdc"
    spefs = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            sys.exit(f"check targets: --spef {item} is not CORNER=PATH with a corner of {', '.join(CORNERS)}")
        spefs[corner] = os.path.abspath(path)
    out_dir = Path(arguments.out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    # clocks of the functional mode, from the specification's limits
    limits = tomllib.loads(LIMITS.read_text())
    clocks = {name for entry in limits["timing"]["clock"] if "func" in entry.get("modes", ["func"])
              for name in entry["name"]}
    if not clocks:
        sys.exit(f"check targets: no functional clock in {LIMITS}")

    table = Table()
    for mode, sdc in MODES.items():
        slew_limit = clock_path_slew_limit(sdc) if sdc.is_file() else None
        for corner in CORNERS:
            lines, problem = session(Path(arguments.database).resolve(), mode, corner, spefs.get(corner),
                                     out_dir, arguments.threads)
            if problem:
                table.add("session", f"{mode} {corner}", problem, "-", "FAIL")
                continue
            judge(mode, corner, lines, clocks, slew_limit, table)

    print(f"targets of {Path(arguments.database).resolve()}")
    table.print()
    print(f"check targets: {'FAIL' if table.failures else 'PASS'}")
    sys.exit(1 if table.failures else 0)


if __name__ == "__main__":
    main()
