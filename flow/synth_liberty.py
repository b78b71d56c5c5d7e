#!/usr/bin/env python3
"""Copies of the kit's Liberty files for ABC, with the faster flavours made dearer."""

import argparse
import gzip
import re
from pathlib import Path

# ABC sees the same area for all three flavours of a cell and would take the fastest
# wherever nothing stops it. Dearer LVT and SLVT let area recovery move paths with slack
# back to RVT. Only ABC reads these copies, and the netlist names the kit's cells.
PENALTY = {"RVT": 1.0, "LVT": 1.15, "SLVT": 1.6}


def scaled(text, factor):
    return re.sub(r"(\n\s*area\s*:\s*)([0-9.eE+-]+)", lambda match: f"{match[1]}{float(match[2]) * factor:.6g}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for lib in map(Path, arguments.libs):
        opener = gzip.open if lib.suffix == ".gz" else open
        with opener(lib, "rt") as handle:
            text = handle.read()
        flavour = re.search(r"_(RVT|LVT|SLVT)_", lib.name)[1]
        (out / lib.name.removesuffix(".gz")).write_text(scaled(text, PENALTY[flavour]))


if __name__ == "__main__":
    main()
