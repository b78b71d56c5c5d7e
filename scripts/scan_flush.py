#!/usr/bin/env python3
"""Scan flush of one level's stitched netlist in Icarus, with the kit's cell models."""

import argparse
import os
import re
import subprocess
import sys

LEVELS = ("rcu_bank", "rcu_sample", "rcu_top")
PARTITIONS = ("rcu_bank", "rcu_sample")
STITCHED_STAGES = ("close/final", "final", "route", "cts", "scan")
KIT_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOURS = ("R", "L", "SL")
MACRO_MODELS = ("tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v")
SCRATCH = "build/scratch_checks"


class CheckError(Exception):
    pass


def say(check, message):
    print(f"{check}: {message}", flush=True)


# close/final is the last closing round at 1,040 ps, where a level has them
FLOW_STAGES = ("floorplan", "pdn", "place", "scan", "cts", "route", "final", "close/final")


def latest_database(level, stages=STITCHED_STAGES, check="scan-flush"):
    """The most advanced database of a level that no earlier stage has overtaken.

    The back end may rerun an early stage while later databases stand. Those are
    passed over, and only when none is current is the most advanced one taken,
    with a note.
    """
    found = [stage for stage in stages if os.path.isfile(f"build/{level}/{stage}.odb")]
    for stage in found:
        path = f"build/{level}/{stage}.odb"
        earlier = FLOW_STAGES[:FLOW_STAGES.index(stage)]
        newer = [s for s in earlier if os.path.isfile(f"build/{level}/{s}.odb")
                 and os.path.getmtime(f"build/{level}/{s}.odb") > os.path.getmtime(path)]
        if not newer:
            skipped = found[:found.index(stage)]
            if skipped:
                say(check, f"NOTE {', '.join(skipped)} of {level} left out, as an earlier stage has been rerun since")
            return stage, path
    if found:
        path = f"build/{level}/{found[0]}.odb"
        say(check, f"NOTE every database of {level} from {found[-1]} on is older than an earlier stage's, "
                   f"so {path} does not show the latest placement")
        return found[0], path
    return None, None


def run(command, log, timeout, env=None):
    """Runs a tool into a log. A missing tool, a crash or a time-out raises."""
    full_env = dict(os.environ)
    full_env.update(env or {})
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    env=full_env, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, log in {log}\n{tail}")
    return text


def kit_models(out_dir):
    """Run-time copy of the kit's cell models for all three Vt flavours.

    The kit ships RVT models only. The L and SL cells behave the same, so each
    module is copied under their names. Flop outputs, the SDFH and SDFL scan
    flops among them, get 20 ps of delay, because a zero-delay clock tree of
    buffers would otherwise let a flop see its neighbour's new value at the
    same edge.
    """
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/asap7/verilog/stdcell")
    out_path = os.path.join(out_dir, "asap7_cells.v")
    primitives = {}
    modules = []
    sources = [os.path.join(kit, f) for f in os.listdir(kit)
               if any(f.startswith(f"asap7sc7p5t_{group}_RVT") for group in KIT_GROUPS)]
    if len(sources) != len(KIT_GROUPS):
        raise CheckError(f"expected {len(KIT_GROUPS)} kit model files in {kit}, found {len(sources)}")
    sources.append(os.path.join(kit, "empty.v"))
    for source in sorted(sources):
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            body = match.group(0)
            if re.match(r"DFF|SDF", match.group(1)):
                body, count = re.subn(r"^(\s*)buf \((QN?),", r"\1buf #0.02 (\2,", body, flags=re.M)
                if count != 1:
                    raise CheckError(f"no single output buffer in the model of {match.group(1)}")
            modules.append(body)
    if not modules or "altos_dff" not in primitives:
        raise CheckError(f"no cell models read from {kit}")
    os.makedirs(out_dir, exist_ok=True)
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for flavour in FLAVOURS:
            for body in modules:
                out.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n\n")
    return out_path


def write_netlist(level, database, work):
    """Writes the netlist of a database and traces its chains in OpenROAD."""
    netlist = os.path.join(work, f"{level}.v")
    chains = os.path.join(work, f"{level}.chains")
    log = os.path.join(work, f"{level}.openroad.log")
    text = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/scan_flush.tcl"],
               log, 600, {"LEVEL": level, "DB": database, "NETLIST_OUT": netlist, "CHAINS_OUT": chains})
    if "scan-flush: FAIL" in text:
        raise CheckError("\n".join(l for l in text.splitlines() if "FAIL" in l))
    if not os.path.isfile(netlist) or not os.path.isfile(chains):
        raise CheckError(f"OpenROAD wrote no netlist or chain list for {level}, log in {log}")
    return netlist, chains


def read_chain_report(level):
    """Chain lengths from the scan stage's report, by port bit."""
    path = f"build/{level}/reports/scan_chains.txt"
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    lengths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "length"]:
        raise CheckError(f"{path} has no header line 'chain clock length'")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}: unparsed line '{line}'")
        lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        raise CheckError(f"{path} lists no chains")
    return lengths


def read_chains(path):
    """Per chain bit: own flops, inversions, partition hops and the end port."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or not fields[0].isdigit():
                raise CheckError(f"{path}: unparsed line '{line.strip()}'")
            chain = chains.setdefault(int(fields[0]), {"flops": 0, "inversions": 0, "hops": [], "end": None})
            kind, name, inversions = fields[1], fields[2], int(fields[3])
            chain["inversions"] += inversions
            if kind == "flop":
                chain["flops"] += 1
                chain["inversions"] += 1
            elif kind == "partition" and len(fields) == 6:
                chain["hops"].append((name, fields[4], int(fields[5])))
            elif kind == "port":
                chain["end"] = name
            else:
                raise CheckError(f"{path}: unparsed line '{line.strip()}'")
    return chains


def port_bit(name):
    match = re.search(r"\[(\d+)\]$", name.replace("\\", ""))
    return int(match.group(1)) if match else None


def prepare_level(level, work, netlist_override=None):
    """Netlist, chain lengths and inversions of a level, partitions included at the top."""
    stage, database = latest_database(level)
    if database is None:
        raise CheckError(f"{level} has no stitched database ({', '.join(s + '.odb' for s in STITCHED_STAGES)})")
    say("scan-flush", f"{level} from {database}")
    netlist, chain_file = write_netlist(level, database, work)
    if netlist_override:
        netlist = netlist_override
    chains = read_chains(chain_file)
    report = read_chain_report(level)
    netlists = [netlist]
    partitions = {}
    for hop_master in sorted({hop[1] for chain in chains.values() for hop in chain["hops"]}):
        if hop_master not in PARTITIONS:
            raise CheckError(f"{level} chains run through an unknown block {hop_master}")
        partitions[hop_master] = prepare_level(hop_master, work)
        netlists += partitions[hop_master]["netlists"]
    result = {}
    for bit, chain in sorted(chains.items()):
        if chain["end"] is None or port_bit(chain["end"]) != bit:
            raise CheckError(f"{level} chain {bit} ends on {chain['end']}, not scan_out[{bit}]")
        length = chain["flops"]
        inversions = chain["inversions"]
        expected = report.get(bit, 0) if chain["flops"] else 0
        for instance, master, index in chain["hops"]:
            inner = partitions[master]["chains"].get(index)
            if inner is None:
                raise CheckError(f"{level} chain {bit}: {instance} has no chain {index}")
            length += inner["length"]
            inversions += inner["inversions"]
            expected += inner["length"]
        if chain["flops"] and bit not in report:
            raise CheckError(f"{level} chain {bit} holds flops but is missing from the chain report")
        if length != expected:
            raise CheckError(f"{level} chain {bit} traces {length} flops, the chain report gives {expected}")
        result[bit] = {"length": length, "inversions": inversions}
    missing = sorted(set(report) - set(result))
    if missing:
        raise CheckError(f"{level}: chains {missing} of the chain report have no scan_in port")
    return {"stage": stage, "database": database, "netlists": netlists, "chains": result}


def simulate(level, prepared, work, cells):
    chains = prepared["chains"]
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        raise CheckError(f"{level} chain bits are not 0 to {count - 1}")
    base = os.path.join(work, f"{level}_flush")
    with open(base + ".length", "w") as lengths, open(base + ".inversions", "w") as inversions:
        for bit in range(count):
            lengths.write(f"{chains[bit]['length']:x}\n")
            inversions.write(f"{chains[bit]['inversions']:x}\n")
    longest = max(chain["length"] for chain in chains.values())
    binary = base + ".vvp"
    defines = [f"-DFLUSH_LEVEL={level}"] + (["-DFLUSH_TOP"] if level == "rcu_top" else [])
    netlists = list(dict.fromkeys(prepared["netlists"]))
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb",
         f"-Pscan_flush_tb.CHAINS={count}", f"-Pscan_flush_tb.MAX_LENGTH={longest}", *defines,
         "tb/scan_flush_tb.v", cells, *MACRO_MODELS, *netlists],
        base + ".compile.log", 1800)
    text = run(["vvp", "-n", binary, f"+chains={base}"], base + ".sim.log", 3600)
    for line in text.splitlines():
        if line.startswith("SCAN FLUSH"):
            say("scan-flush", f"{level} {line}")
    if f"SCAN FLUSH PASS: {count} chains" not in text:
        raise CheckError(f"{level} flush failed, log in {base}.sim.log")
    return count, longest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", help="simulate this netlist instead of the one written from the database")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()
    work = args.work or os.path.join(SCRATCH, f"scan_flush_{args.level}")
    os.makedirs(work, exist_ok=True)
    try:
        cells = kit_models(work)
        prepared = prepare_level(args.level, work, args.netlist)
        count, longest = simulate(args.level, prepared, work, cells)
    except CheckError as error:
        say("scan-flush", f"FAIL {args.level}: {error}")
        return 1
    say("scan-flush", f"PASS {args.level} on {prepared['database']}: {count} chains, longest {longest} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
