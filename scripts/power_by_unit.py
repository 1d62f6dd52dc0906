#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from scan_shift_sim import CheckError, netlist_cells, write_cell_models

MONITOR_TOP = "power_monitor"
FIGURE = re.compile(r"^FIGURE quads_per_kcycle (\d+)$", re.M)
UNIT = re.compile(r"^(u_\w+)\.")
FLOW_GROUPS = [
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^scan_lockup_"), "scan lockup latches"),
]
SPARES = (re.compile(r"^spare_\d+_"), "spare cells")
CLOCK_TREE = "clock tree"
FILL = "fill and taps"
TOP_LEVEL = "top level"
CATEGORIES = ("sequential", "combinational", "clock", "macros")
# a flop whose output changes in fewer cycles than this share loads on few cycles
QUIET_TOGGLES = 0.05


def plain(name):
    return name.replace("\\", "")


# The monitor counts, at every rising pix_clk edge, the accepted quads and each macro's asserted
# port enables, and dumps the nets of the design's own level for the layout tool.
def write_monitor(path, bench_top, macros, vcd):
    dut = f"{bench_top}.dut"
    lines = [
        f"module {MONITOR_TOP};",
        "  int cycle = 0;",
        "  int accept_cycle[$];",
        "  realtime accept_time[$];",
        f"  int write_count[{len(macros)}];",
        f"  int read_count[{len(macros)}];",
        f"  int write_before[{len(macros)}][$];",
        f"  int read_before[{len(macros)}][$];",
        "",
        "  initial begin",
        f'    $dumpfile("{vcd}");',
        f"    $dumpvars(1, {dut});",
        "  end",
        "",
        f"  always @(posedge {dut}.pix_clk) begin",
        f"    if ({dut}.quad_tvalid === 1'b1 && {dut}.quad_tready === 1'b1) begin",
        "      accept_cycle.push_back(cycle);",
        "      accept_time.push_back($realtime);",
        "    end",
    ]
    for index, macro in enumerate(macros):
        instance = f"{dut}.\\{macro} "
        lines += [
            f"    write_before[{index}].push_back(write_count[{index}]);",
            f"    read_before[{index}].push_back(read_count[{index}]);",
            f"    if ({instance}.wen_in === 1'b1) write_count[{index}]++;",
            f"    if ({instance}.ren_in === 1'b1) read_count[{index}]++;",
        ]
    lines += [
        "    cycle++;",
        "  end",
        "",
        "  final begin",
        "    int half;",
        "    int last;",
        '    $display("POWER run %0d %0.3f", cycle, $realtime);',
        "    if (accept_cycle.size() > 2) begin",
        "      half = accept_cycle.size() / 2;",
        "      last = accept_cycle.size() - 1;",
        '      $display("POWER window %0d %0d %0d %0d %0.3f %0.3f", accept_cycle.size(), half, accept_cycle[half],',
        "               accept_cycle[last], accept_time[half], accept_time[last]);",
    ]
    for index, macro in enumerate(macros):
        lines += [
            f'      $display("POWER macro {macro} %0d %0d %0d %0d", write_count[{index}], read_count[{index}],',
            f"               write_before[{index}][accept_cycle[last]] - write_before[{index}][accept_cycle[half]],",
            f"               read_before[{index}][accept_cycle[last]] - read_before[{index}][accept_cycle[half]]);",
        ]
    lines += ["    end", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def simulate(args, work, macros):
    vcd = work / "activity.vcd"
    monitor = work / "power_monitor.sv"
    write_monitor(monitor, args.top, macros, vcd.resolve())
    models = write_cell_models(args.kit_models, work / "cells.v")
    cells = netlist_cells(args.netlist)
    for path in args.bench:
        models |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    unmodelled = sorted(set(cells.values()) - models)
    if unmodelled:
        raise CheckError(f"no model for {', '.join(unmodelled[:5])}")

    command = shlex.split(args.sim) + [str(work / "cells.v"), args.netlist, *args.bench, str(monitor),
                                       "--top", args.top, "--top", MONITOR_TOP, "--seed", str(args.seed),
                                       *shlex.split(args.plusargs)]
    log = work / "simulation.log"
    (work / "simulation.cmd").write_text(shlex.join(command) + "\n")
    vcd.unlink(missing_ok=True)
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation passed {args.timeout} s, see {log}")
    text = log.read_text()
    lines = text.strip().splitlines()
    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise CheckError(f"the workload run did not pass on the netlist (exit {status}), see {log}")
    if not vcd.is_file():
        raise CheckError(f"the simulation wrote no {vcd}")
    return text, vcd


def read_duty(text, macros, period_ns):
    figures = FIGURE.findall(text)
    run = re.findall(r"^POWER run (\d+) ([\d.]+)$", text, re.M)
    window = re.findall(r"^POWER window (\d+) (\d+) (\d+) (\d+) ([\d.]+) ([\d.]+)$", text, re.M)
    if len(figures) != 1 or len(run) != 1 or len(window) != 1:
        raise CheckError("the simulation log lacks the bench figure or the monitor's run and window lines")
    cycles, end_ns = int(run[0][0]), float(run[0][1])
    accepted, half, first_cycle, last_cycle, first_ns, last_ns = window[0]
    accepted, half, first_cycle, last_cycle = int(accepted), int(half), int(first_cycle), int(last_cycle)
    window_cycles = last_cycle - first_cycle
    rate = (accepted - 1 - half) * 1000 // window_cycles
    if rate != int(figures[0]):
        raise CheckError(f"the monitor's window gives {rate} quads per 1000 cycles, the bench {figures[0]}")

    duty = {}
    for macro in macros:
        found = re.findall(rf"^POWER macro {re.escape(macro)} (\d+) (\d+) (\d+) (\d+)$", text, re.M)
        if len(found) != 1:
            raise CheckError(f"no duty line for {macro}")
        writes, reads, window_writes, window_reads = map(int, found[0])
        duty[macro] = (writes / cycles, reads / cycles, window_writes / window_cycles, window_reads / window_cycles)
    return {
        "cycles": cycles, "end_ns": end_ns, "rate": rate, "accepted": accepted,
        "window": (first_cycle, last_cycle, float(first_ns), float(last_ns)), "window_cycles": window_cycles,
        "duty": duty, "period_ns": period_ns,
    }


def read_tsv(path, columns):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
        rows.append(fields)
    return rows


def read_annotation(path, bound, origin):
    counts = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if not match:
            raise CheckError(f"{path}: unparsed line: {line[:80]}")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise CheckError(f"{path}: no count of unannotated pins")
    counts.setdefault(origin, 0)
    total = sum(counts.values())
    share = counts["unannotated"] / total if total else 1.0
    if share > bound:
        raise CheckError(f"{counts['unannotated']} of {total} pins ({share:.1%}) have no activity, "
                         f"more than {bound:.1%}: the activity does not match the netlist")
    return counts, share


def assign_units(cells, drivers, loads):
    group = {}
    vote_unit = {}
    open_cells = []
    for name, (master, kind, clock_network, _) in cells.items():
        match = UNIT.match(name)
        flow = next((label for pattern, label in FLOW_GROUPS if pattern.match(name)), None)
        if match:
            group[name] = vote_unit[name] = match.group(1)
        elif SPARES[0].match(name):
            group[name] = SPARES[1]
        elif kind == "physical":
            group[name] = FILL
        elif clock_network:
            group[name] = CLOCK_TREE
        else:
            if flow:
                group[name] = flow
            open_cells.append(name)

    # A cell outside every unit takes the unit of the logic it feeds, and where it feeds none, the
    # unit of the logic that feeds it. Hold and port buffers pass a unit on without taking one.
    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            found = {}
            for name in open_cells:
                if name in vote_unit:
                    continue
                votes = Counter(vote_unit[other] for other in neighbours.get(name, ()) if other in vote_unit)
                if votes:
                    found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if found:
                vote_unit.update(found)
                changed = True
    for name in open_cells:
        if name not in group:
            group[name] = vote_unit.get(name, TOP_LEVEL)
    return group


def clock_roots(cells, clock_pins, pin_net, net_driver, cell_inputs):
    roots = {}
    for instance, pin in clock_pins:
        current = f"{instance}/{pin}"
        root = ("other", "no driver")
        for _ in range(200):
            net = pin_net.get(current)
            driver = net_driver.get(net)
            if driver is None:
                root = ("other", f"undriven net {net}")
                break
            if driver.startswith("port:"):
                root = ("free", driver[5:])
                break
            source = driver.rsplit("/", 1)[0]
            kind = cells[source][1]
            if kind == "clock_gate":
                root = ("gated", source)
                break
            if kind not in ("buffer", "inverter") or len(cell_inputs.get(source, ())) != 1:
                root = ("other", f"{source} ({cells[source][0]})")
                break
            current = cell_inputs[source][0]
        roots[(instance, pin)] = root
    return roots


def signoff_figures(path, def_path):
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise CheckError(f"{path} has no power_mw figure")
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    layouts = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
    if digest not in layouts:
        raise CheckError(f"{path} was made on another layout than {def_path}")
    keys = ("sequential", "combinational", "clock", "macro", "internal", "switching", "leakage")
    return {key: figures.get(f"{key}_power_mw") for key in keys} | {"total": figures["power_mw"]}


def mw(watts):
    return f"{watts * 1e3:8.3f}"


def main():
    parser = argparse.ArgumentParser(description="power by unit of a routed netlist on the workload's activity")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout, to match sign-off's")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="macro models and testbench sources")
    parser.add_argument("--top", required=True, help="testbench top")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sim", required=True, help="simulator command with its options")
    parser.add_argument("--layout-tool", required=True, help="layout tool command with its options")
    parser.add_argument("--limits", required=True, help="sign-off limits, for power.macro_mw")
    parser.add_argument("--signoff-report", default="", help="sign-off report.json of the same layout")
    parser.add_argument("--vcd", default="", help="dump of an earlier run of the same netlist, in place of a new one")
    parser.add_argument("--activity", default="",
                        help="Tcl file of pin activities of the same netlist, such as sign-off's, read in place of "
                             "the dump; the run still gives the duty of the macro ports")
    parser.add_argument("--unannotated-max", type=float, default=0.01)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    Path(args.report).unlink(missing_ok=True)
    name = f"power by unit of {args.db}"
    start = time.monotonic()
    try:
        for path in [args.netlist, args.db, args.def_path, args.sdc, args.limits, *args.bench]:
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        if not args.spef or not Path(args.spef).is_file():
            raise CheckError(f"missing parasitics '{args.spef}'")
        if args.activity and not Path(args.activity).is_file():
            raise CheckError(f"missing activity {args.activity}")
        limits = tomllib.loads(Path(args.limits).read_text())
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        if not macro_mw:
            raise CheckError(f"{args.limits} has no power.macro_mw")

        # activity of the workload run
        netlist = netlist_cells(args.netlist)
        macros = sorted(instance for instance, master in netlist.items() if master in macro_mw)
        if not macros:
            raise CheckError(f"{args.netlist} holds no macro of {', '.join(macro_mw)}")
        if args.vcd:
            log = Path(args.vcd).parent / "simulation.log"
            if not Path(args.vcd).is_file() or not log.is_file():
                raise CheckError(f"missing {args.vcd} or the log of its run {log}")
            text, vcd = log.read_text(), Path(args.vcd)
        else:
            text, vcd = simulate(args, work, macros)
        run = read_duty(text, macros, args.period_ns)

        # power session
        session = work / "session"
        session.mkdir(exist_ok=True)
        for path in session.iterdir():
            path.unlink()
        environment = {"DB": args.db, "SDC": args.sdc, "SPEF": args.spef, "CORNER": args.corner,
                       "VCD": str(vcd), "ACTIVITY": args.activity, "SCOPE": f"{args.top}/dut",
                       "WORK": str(session)}
        command = shlex.split(args.layout_tool) + ["scripts/power_by_unit.tcl"]
        session_log = work / "session.log"
        try:
            with open(session_log, "w") as output:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout,
                                        env={**os.environ, **environment}).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the power session passed {args.timeout} s, see {session_log}")
        if status != 0 or "power session done" not in session_log.read_text():
            raise CheckError(f"the power session failed (exit {status}), see {session_log}")
        origin = "user" if args.activity else "vcd"
        annotation, unannotated = read_annotation(session / "annotation.txt", args.unannotated_max, origin)

        tool_groups = json.loads((session / "groups.json").read_text())
        power = {}
        for entry in json.loads((session / "instances.json").read_text()):
            power[plain(entry["name"])] = (entry["total"], entry["leakage"])
        cells = {}
        for instance, master, kind, clock_network, density in read_tsv(session / "cells.tsv", 5)[1:]:
            cells[plain(instance)] = (master, kind, clock_network == "1", None if density == "-" else float(density))
        if set(cells) != set(power):
            raise CheckError(f"the power report names {len(power)} instances, the cell list {len(cells)}")
        missing = sorted(set(netlist) - set(cells))
        if missing:
            raise CheckError(f"{len(missing)} instances of the netlist are not in the layout, such as {missing[0]}")

        # connectivity
        pin_net, net_driver = {}, {}
        drivers, loads = defaultdict(set), defaultdict(set)
        cell_inputs = defaultdict(list)
        for net, driver_pins, load_pins in read_tsv(session / "nets.tsv", 3):
            net = plain(net)
            driver_pins, load_pins = plain(driver_pins).split(), plain(load_pins).split()
            if len(driver_pins) > 1:
                raise CheckError(f"net {net} has {len(driver_pins)} drivers")
            for pin in driver_pins + load_pins:
                pin_net[pin] = net
            for pin in load_pins:
                if not pin.startswith("port:"):
                    cell_inputs[pin.rsplit("/", 1)[0]].append(pin)
            if driver_pins:
                net_driver[net] = driver_pins[0]
                source = driver_pins[0].rsplit("/", 1)[0] if not driver_pins[0].startswith("port:") else None
                sinks = {pin.rsplit("/", 1)[0] for pin in load_pins if not pin.startswith("port:")}
                if source:
                    loads[source] |= sinks
                    for sink in sinks:
                        drivers[sink].add(source)
        group = assign_units(cells, drivers, loads)

        # table
        table = defaultdict(lambda: dict.fromkeys((*CATEGORIES, "leakage", "total", "cells"), 0.0))
        categories = dict.fromkeys(CATEGORIES, 0.0)
        macro_adder = 0.0
        for instance, (master, kind, clock_network, _) in cells.items():
            total, leakage = power[instance]
            if kind == "physical":
                if total != 0.0:
                    raise CheckError(f"{instance} ({master}) has power but no Liberty view")
                category = None
            elif kind == "macro":
                category = "macros"
                added = macro_mw.get(master)
                if added is None:
                    raise CheckError(f"no power.macro_mw for macro {master}")
                total += added * 1e-3
                macro_adder += added * 1e-3
            elif clock_network:
                category = "clock"
            elif kind in ("flop", "latch", "clock_gate"):
                category = "sequential"
            else:
                category = "combinational"
            row = table[group[instance]]
            row["cells"] += 1
            if category:
                row[category] += total
                row["leakage"] += leakage
                row["total"] += total
                categories[category] += total

        script_total = sum(row["total"] for row in table.values())
        instance_total = sum(total for total, _ in power.values()) + macro_adder
        tool_total = tool_groups["Total"]["total"] + macro_adder
        for label, row in table.items():
            if abs(sum(row[category] for category in CATEGORIES) - row["total"]) > 1e-9:
                raise CheckError(f"the columns of {label} do not sum to its total")
        if abs(script_total - instance_total) > 1e-9 or abs(script_total - tool_total) > 0.001 * tool_total:
            raise CheckError(f"the groups sum to {script_total * 1e3:.3f} mW, the instances to "
                             f"{instance_total * 1e3:.3f} mW and the layout tool's total to {tool_total * 1e3:.3f} mW")

        # clock gating of flops and macro clock pins
        clock_pins = sorted({(plain(instance), pin) for instance, pin in read_tsv(session / "clock_pins.tsv", 2)})
        roots = clock_roots(cells, clock_pins, pin_net, net_driver, cell_inputs)
        gating = defaultdict(Counter)
        quiet = defaultdict(lambda: [0, 0.0, 0.0])
        period_s = args.period_ns * 1e-9
        for (instance, pin), (how, source) in roots.items():
            master, kind, _, density = cells[instance]
            if kind != "flop":
                continue
            gating[group[instance]][how] += 1
            if how == "free" and source == "pix_clk" and density is not None:
                toggles = density * period_s
                quiet[group[instance]][2] += 1
                if toggles < QUIET_TOGGLES:
                    quiet[group[instance]][0] += 1
                    quiet[group[instance]][1] += power[instance][0]

        # report
        out = []
        first, last, first_ns, last_ns = run["window"]
        out.append(f"Power by unit at {args.corner} of {args.db}")
        if args.activity:
            out.append(f"activity: {args.activity}, in place of the dump of the workload run ({args.plusargs})")
        else:
            out.append(f"activity: the workload run ({args.plusargs}) of {args.netlist}, "
                       f"{run['cycles']} pix_clk cycles, 0 to {run['end_ns']:.1f} ns, the whole run")
        out.append(f"annotated pins: {annotation[origin]} from the {'file' if args.activity else 'run'}, "
                   f"{annotation['unannotated']} unannotated ({unannotated:.2%})")
        out.append(f"macros: each with {', '.join(f'{m} {v} mW' for m, v in macro_mw.items())} of the limits added")
        out.append("")
        header = f"{'group':<22}{'cells':>7}{'seq':>9}{'comb':>9}{'clock':>9}{'macros':>9}{'leakage':>9}{'total':>9}"
        out.append("power in mW, leakage inside the other columns")
        out.append(header)
        units = sorted((label for label in table if label.startswith("u_")), key=lambda label: -table[label]["total"])
        others = sorted((label for label in table if not label.startswith("u_")), key=lambda label: -table[label]["total"])
        for label in units + others:
            row = table[label]
            out.append(f"{label:<22}{int(row['cells']):>7}" + "".join(
                f"{row[key] * 1e3:9.3f}" for key in (*CATEGORIES, "leakage", "total")))
        sums = {key: sum(row[key] for row in table.values()) for key in (*CATEGORIES, "leakage", "total", "cells")}
        out.append(f"{'total':<22}{int(sums['cells']):>7}" + "".join(
            f"{sums[key] * 1e3:9.3f}" for key in (*CATEGORIES, "leakage", "total")))
        out.append("")
        out.append(f"the layout tool's groups: sequential {tool_groups['Sequential']['total'] * 1e3:.3f}, combinational "
                   f"{tool_groups['Combinational']['total'] * 1e3:.3f}, clock {tool_groups['Clock']['total'] * 1e3:.3f}, "
                   f"macros {(tool_groups['Macro']['total'] + macro_adder) * 1e3:.3f} mW")
        out.append(f"the layout tool's components: internal {tool_groups['Total']['internal'] * 1e3:.3f}, switching "
                   f"{tool_groups['Total']['switching'] * 1e3:.3f}, leakage {tool_groups['Total']['leakage'] * 1e3:.3f}"
                   f" mW, and {macro_adder * 1e3:.3f} mW of the limits")

        if args.signoff_report:
            if not Path(args.signoff_report).is_file():
                raise CheckError(f"missing {args.signoff_report}")
            signoff = signoff_figures(args.signoff_report, args.def_path)
            difference = script_total * 1e3 - signoff["total"]
            out.append(f"sign-off power of the same layout: {signoff['total']:.3f} mW (sequential "
                       f"{signoff['sequential']:.3f}, combinational {signoff['combinational']:.3f}, clock "
                       f"{signoff['clock']:.3f}, macros {signoff['macro']:.3f}; internal {signoff['internal']:.3f}, "
                       f"switching {signoff['switching']:.3f}, leakage {signoff['leakage']:.3f})")
            out.append(f"this script: {script_total * 1e3:.3f} mW, {difference:+.3f} mW "
                       f"({difference / signoff['total']:+.2%}) against sign-off")
        else:
            out.append(f"this script: {script_total * 1e3:.3f} mW; no sign-off report was given to compare")

        out.append("")
        out.append(f"macro port duty: share of pix_clk cycles with the enable asserted at the rising edge")
        out.append(f"whole run: cycles 0 to {run['cycles']}; bench window: the cycles from the acceptance of quad "
                   f"{run['accepted'] // 2} to that of the last quad, {first} to {last} ({run['window_cycles']} cycles,"
                   f" {first_ns:.1f} to {last_ns:.1f} ns), over which the bench measures "
                   f"{run['rate']} quads per 1000 cycles")
        out.append(f"{'macro':<40}{'wen run':>9}{'ren run':>9}{'wen win':>9}{'ren win':>9}  wclk from / rclk from")
        for macro in macros:
            writes, reads, window_writes, window_reads = run["duty"][macro]
            sources = []
            for pin in ("wclk", "rclk"):
                how, source = roots.get((macro, pin), ("other", "not traced"))
                sources.append(f"{how} {source}")
            out.append(f"{macro:<40}{writes:9.3f}{reads:9.3f}{window_writes:9.3f}{window_reads:9.3f}  "
                       + " / ".join(sources))

        out.append("")
        out.append("flip-flops behind a clock gate (clock pin reached from a gate output through clock buffers only)")
        out.append(f"{'group':<22}{'flops':>7}{'gated':>7}{'free':>7}{'other':>7}{'gated share':>12}"
                   f"{'quiet free':>11}{'their power':>12}")
        flop_totals = Counter()
        for label in sorted(gating, key=lambda label: -sum(gating[label].values())):
            counts = gating[label]
            flops = sum(counts.values())
            flop_totals.update(counts)
            quiet_count, quiet_power, _ = quiet[label]
            out.append(f"{label:<22}{flops:>7}{counts['gated']:>7}{counts['free']:>7}{counts['other']:>7}"
                       f"{counts['gated'] / flops:>12.1%}{quiet_count:>11}{quiet_power * 1e3:>12.3f}")
        flops = sum(flop_totals.values())
        out.append(f"{'total':<22}{flops:>7}{flop_totals['gated']:>7}{flop_totals['free']:>7}"
                   f"{flop_totals['other']:>7}{flop_totals['gated'] / flops:>12.1%}"
                   f"{sum(item[0] for item in quiet.values()):>11}"
                   f"{sum(item[1] for item in quiet.values()) * 1e3:>12.3f}")
        out.append(f"quiet free: flops on the free-running pix_clk tree whose output changes in fewer than "
                   f"{QUIET_TOGGLES:.0%} of the cycles of the run, and their own power in mW")
        Path(args.report).write_text("\n".join(out) + "\n")
        print("\n".join(out))
        if flop_totals["other"]:
            raise CheckError(f"{flop_totals['other']} flops have a clock pin that neither a gate nor a clock port "
                             "reaches through buffers")
    except (OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError, CheckError) as error:
        print(f"FAIL  {name}: {error}")
        return 1
    print(f"pass  {name}: {script_total * 1e3:.3f} mW in {len(table)} groups, {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
