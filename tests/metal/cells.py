#!/usr/bin/env python3
"""Usage: cells.py NETLIST OUT_FILE LIBERTY..."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
import prepare


def main():
    if len(sys.argv) < 4:
        prepare.fail(__doc__.strip())
    netlist, out_file = sys.argv[1], Path(sys.argv[2])
    cells = prepare.liberty_cells(sys.argv[3:])
    instances, _, _ = prepare.read_netlist(netlist)
    used = sorted({cell_name for cell_name, _ in instances.values()})

    # cells without a Liberty entry (the SRAM) take the kit's models
    modelled = [name for name in used if name in cells]
    others = [name for name in used if name not in cells]
    out_file.parent.mkdir(parents=True, exist_ok=True)
    out_file.write_text("\n".join(prepare.cell_model(name, cells[name], {}) for name in modelled))
    print(f"cells: {len(instances)} instances, {len(modelled)} cell types from Liberty, "
          f"others: {' '.join(others) or 'none'}")


if __name__ == "__main__":
    main()
