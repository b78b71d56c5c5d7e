#!/usr/bin/env python3
"""Four-state reset run of rcu_top in Icarus, on the RTL and on each level's netlist."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import (CheckError, LEVELS, MACRO_MODELS, SCRATCH, kit_models, latest_database,  # noqa: E402
                        run, say)

NETLIST_STAGES = ("close/final", "final", "route", "cts", "scan", "place")


def rtl_files():
    with open("designs/rcu_top.json") as handle:
        files = json.load(handle)["files"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"RTL files missing: {' '.join(missing)}")
    return files


def level_netlist(level, work):
    stage, database = latest_database(level, NETLIST_STAGES, "reset-xcheck")
    if database is None:
        return None, None
    netlist = os.path.join(work, f"{level}_{stage.replace('/', '_')}.v")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/reset_xcheck.tcl"],
        os.path.join(work, f"{level}_{stage.replace('/', '_')}.openroad.log"), 600,
        {"DB": database, "NETLIST_OUT": netlist})
    if not os.path.isfile(netlist):
        raise CheckError(f"OpenROAD wrote no netlist for {database}")
    return database, netlist


def simulate(name, netlists, work, cells):
    """One run, with the named levels' RTL replaced by their netlists."""
    replaced = {f"rtl/{level}.v" for level in netlists}
    sources = [path for path in rtl_files() if path not in replaced]
    if len(replaced - set(rtl_files())):
        raise CheckError(f"no RTL file to replace for {sorted(replaced - set(rtl_files()))}")
    binary = os.path.join(work, f"{name}.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "reset_xcheck_tb",
         "tb/reset_xcheck_tb.v", *sources, *netlists.values(), *MACRO_MODELS, cells],
        os.path.join(work, f"{name}.compile.log"), 1800)
    log = os.path.join(work, f"{name}.sim.log")
    text = run(["vvp", "-n", binary], log, 1800)
    for line in text.splitlines():
        if line.startswith("RESET XCHECK"):
            say("reset-xcheck", f"{name}: {line}")
    if "RESET XCHECK PASS" not in text.splitlines():
        raise CheckError(f"{name} run failed, log in {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-only", action="store_true", help="run the RTL alone")
    parser.add_argument("--replace", action="append", default=[], metavar="LEVEL=NETLIST",
                        help="use this netlist for a level in an extra run")
    parser.add_argument("--work", default=os.path.join(SCRATCH, "reset_xcheck"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failed = 0
    try:
        cells = kit_models(args.work)
    except CheckError as error:
        say("reset-xcheck", f"FAIL {error}")
        return 1

    runs = []
    if args.replace:
        given = dict(item.split("=", 1) for item in args.replace)
        runs.append(("given", given))
    else:
        runs.append(("rtl", {}))
    if not args.rtl_only and not args.replace:
        found = {}
        for level in LEVELS:
            try:
                database, netlist = level_netlist(level, args.work)
            except CheckError as error:
                say("reset-xcheck", f"FAIL {level} netlist: {error}")
                failed += 1
                continue
            if netlist is None:
                say("reset-xcheck", f"not run: {level} has no database yet, so its RTL stands in")
                continue
            say("reset-xcheck", f"{level} netlist from {database}")
            found[level] = netlist
            runs.append((f"{level}_netlist", {level: netlist}))
        if len(found) > 1:
            runs.append(("all_netlists", found))

    for name, netlists in runs:
        try:
            simulate(name, netlists, args.work, cells)
            say("reset-xcheck", f"PASS {name}")
        except CheckError as error:
            say("reset-xcheck", f"FAIL {name}: {error}")
            failed += 1
    if failed:
        say("reset-xcheck", f"FAIL {failed} of {len(runs)} runs or netlists")
        return 1
    say("reset-xcheck", f"PASS {len(runs)} runs: {', '.join(name for name, _ in runs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
