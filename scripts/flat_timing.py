#!/usr/bin/env python3
"""Usage: flat_timing.py NETLIST OUT_DIR [--spef CORNER=PATH]... [--threads N] [--sdc-dir DIR]

Times the netlist flat in one openroad session for each mode and corner, and
fails on negative slack, on a session that fails and on any figure that is
missing from its log."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_VIEWS = ROOT / "build" / "flow" / "objects" / "sram_views"
MODES = {"func": ROOT / "flow" / "sdc" / "func.sdc", "shift": ROOT / "flow" / "sdc" / "shift.sdc"}
CORNERS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM}_slow_1p08V_125C.lib"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM}_fast_1p32V_m55C.lib"],
}
FIGURES = [
    ("setup_wns", r"^worst slack max (\S+)$"),
    ("setup_tns", r"^tns max (\S+)$"),
    ("hold_wns", r"^worst slack min (\S+)$"),
    ("hold_tns", r"^tns min (\S+)$"),
]


def session(netlist, mode, corner, spef, out_dir, threads):
    # the sram views are the flow's copies with the output capacitance unit fixed
    libs = [PLATFORM / "lib" / CORNERS[corner][0], SRAM_VIEWS / CORNERS[corner][1]]
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef",
            PLATFORM / "lef" / f"{SRAM}.lef"]
    missing = [str(path) for path in libs + lefs + [Path(netlist), MODES[mode]] + ([Path(spef)] if spef else [])
               if not path.is_file()]
    if missing:
        return None, f"missing {', '.join(missing)}"
    environment = dict(os.environ, NETLIST=str(netlist), MODE=mode, CORNER=corner, SDC=str(MODES[mode]),
                       LIBS=" ".join(map(str, libs)), LEFS=" ".join(map(str, lefs)), SPEF=spef or "")
    log = out_dir / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(threads),
                                 str(ROOT / "scripts" / "flat_timing.tcl")],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3600)
    text = log.read_text()
    if result.returncode != 0:
        return None, f"openroad stopped with exit {result.returncode}, see {log}"
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        return None, errors[0]
    figures = {}
    for name, pattern in FIGURES:
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            return None, f"{name}: {len(found)} lines in {log}"
        try:
            figures[name] = float(found[0])
        except ValueError:
            return None, f"{name}: '{found[0]}' is no number"
        if not math.isfinite(figures[name]):
            return None, f"{name} is {found[0]}, so no path was timed"
    annotation = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    figures["unannotated"] = annotation.group(1) if annotation else "-"
    parasitics = re.search(r"^flat timing: (no parasitics.*|parasitics from .*)$", text, re.M)
    if not parasitics:
        return None, f"no parasitics line in {log}"
    figures["parasitics"] = "none" if parasitics.group(1).startswith("no") else Path(spef).name
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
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
            sys.exit(f"flat timing: --spef {item} is not CORNER=PATH with a corner of {', '.join(CORNERS)}")
        spefs[corner] = os.path.abspath(path)
    out_dir = Path(arguments.out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist).resolve()

    failures = 0
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            figures, problem = session(netlist, mode, corner, spefs.get(corner), out_dir, arguments.threads)
            if problem:
                failures += 1
                rows.append(f"{mode:6} {corner:5} FAIL  {problem}")
                continue
            negative = figures["setup_wns"] < 0 or figures["hold_wns"] < 0
            failures += int(negative)
            rows.append(f"{mode:6} {corner:5} {'FAIL' if negative else 'PASS'}  "
                        f"{figures['setup_wns']:9.3f} {figures['setup_tns']:9.3f} "
                        f"{figures['hold_wns']:9.3f} {figures['hold_tns']:9.3f}  "
                        f"{figures['parasitics']}" + (f" ({figures['unannotated']} drivers unannotated)"
                                                       if figures['parasitics'] != "none" else ""))

    print(f"flat timing of {netlist}")
    print("mode   corner       setup WNS setup TNS  hold WNS  hold TNS  parasitics")
    print("\n".join(rows))
    ideal = [corner for corner in CORNERS if corner not in spefs]
    if ideal:
        corners = f"{' and '.join(ideal)} corner{'s' if len(ideal) > 1 else ''}"
        print(f"flat timing: no parasitics at the {corners}, so every net there was timed as ideal")
    print(f"flat timing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
