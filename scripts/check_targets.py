#!/usr/bin/env python3
# ============================================================================
# check_targets.py : targets that the sign-off command does not measure
# ============================================================================
"""Hold the routed levels to the targets that the sign-off command leaves out."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import BUFFER, INVERTER, LEAF_OUTPUTS, SCAN_FLOP, Netlist, NetlistError  # noqa: E402

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")

# Specification targets
UTILIZATION_PCT = 52.0
GRID_X_UM = 1.728
CHANNEL_UM = 12.0
ASPECT = 1.2
SLVT_PCT = 35.0
IR_DROP_PCT = 2.5
PASS_STAGES = 2
PASS_CYCLES = 3
PASS_WIDTH = 512


class Fault(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, name, check, *args):
        try:
            ok, lines = check(*args)
        except (Fault, NetlistError, OSError, ValueError, KeyError, IndexError) as error:
            ok, lines = False, [f"cannot run: {error}"]
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        for line in lines:
            print(f"     {line}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def need(path, what):
    if not path or not os.path.isfile(path):
        raise Fault(f"no {what} ({path})")
    return path


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
                    master = None
    return sizes


def kit_sizes():
    paths = glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_*.lef"))
    paths += glob.glob(os.path.join(LEF_DIR, "fakeram7_64x256.lef"))
    if not paths:
        raise Fault(f"no cell LEF under {LEF_DIR}")
    return lef_sizes(paths)


def read_def(path):
    """Die, rows and components of a DEF, in um."""
    need(path, "DEF")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        raise Fault(f"{path}: no UNITS")
    scale = float(found.group(1))
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not found:
        raise Fault(f"{path}: no rectangular DIEAREA")
    die = [int(value) / scale for value in found.groups()]
    rows = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+",
                text, flags=re.M)]
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise Fault(f"{path}: no COMPONENTS section")
    components = []
    for entry in text[start:end].split(";")[1:]:
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        fields = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            components.append((fields[1].replace("\\", ""), fields[2], int(place.group(2)) / scale,
                               int(place.group(3)) / scale, place.group(4)))
        else:
            components.append((fields[1].replace("\\", ""), fields[2], None, None, None))
    declared = re.search(r"\nCOMPONENTS (\d+) ;", text)
    if declared and int(declared.group(1)) != len(components):
        raise Fault(f"{path}: {len(components)} components read, {declared.group(1)} declared")
    return die, rows, components


def read_report(path):
    need(path, "sign-off report")
    with open(path) as handle:
        return json.load(handle)


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        for check in report.get("checks", {}).values():
            if name in check.get("figures", {}):
                value = check["figures"][name]
                break
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise Fault(f"report of {report.get('name')} has no figure {name}")
    return float(value)


# ----------------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------------

def check_utilization(def_path):
    sizes = kit_sizes()
    die, rows, components = read_def(def_path)
    if not rows:
        raise Fault(f"{def_path}: no rows")
    site_height = sizes.get("asap7sc7p5t", (0.054, 0.27))[1]
    core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    counted = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise Fault(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        elif not FILL.match(master):
            cells += width * height
            counted += 1
    free = core_area - macros
    utilization = 100 * cells / free
    # One grid column of core width is the finest step of the outline, so
    # utilization can be met only to within half the change that it makes.
    tolerance = 100 * cells / (free - GRID_X_UM * (core[3] - core[1])) - utilization
    tolerance /= 2
    ok = abs(utilization - UTILIZATION_PCT) <= tolerance
    return ok, [f"{utilization:.2f}% ({cells:.0f} um2 of {counted} cells over {core_area:.0f} um2 core "
                f"less {macros:.0f} um2 of macros), target {UTILIZATION_PCT:.0f} +/- {tolerance:.2f}%",
                f"tolerance: half the change of one {GRID_X_UM} um column of core width"]


# ----------------------------------------------------------------------------
# Top floorplan: channels between slice rows, aspect
# ----------------------------------------------------------------------------

def check_channels(def_path, slice_lef):
    sizes = lef_sizes([need(slice_lef, "slice LEF")])
    if "age_slice" not in sizes:
        raise Fault(f"{slice_lef}: no MACRO age_slice")
    _, _, components = read_def(def_path)
    slices = [(name, x, y, orient) for name, master, x, y, orient in components if master == "age_slice"]
    if len(slices) != 8 or any(x is None for _, x, _, _ in slices):
        raise Fault(f"{len(slices)} placed slices in {def_path}, expected 8")
    width, height = sizes["age_slice"]
    columns = {}
    for name, x, y, orient in slices:
        if orient in ("E", "W", "FE", "FW"):
            raise Fault(f"{name} is turned ({orient})")
        columns.setdefault(round(x, 3), []).append((y, name))
    lines, ok = [], True
    for x in sorted(columns):
        stack = sorted(columns[x])
        for (low_y, low), (high_y, high) in zip(stack, stack[1:]):
            gap = high_y - (low_y + height)
            good = 0 <= gap <= CHANNEL_UM
            ok &= good
            lines.append(f"{low} to {high}: {gap:.3f} um{'' if good else '  OVER'}")
    if len(columns) != 2:
        ok = False
        lines.append(f"slices stand in {len(columns)} columns, expected 2")
    return ok, lines + [f"limit {CHANNEL_UM:g} um"]


def check_aspect(def_path):
    die, _, _ = read_def(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    return aspect <= ASPECT, [f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}:1 (at most {ASPECT}:1)"]


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def check_slvt(levels):
    ok, lines = True, []
    for level, def_path in levels:
        _, _, components = read_def(def_path)
        cells = [master for _, master, _, _, _ in components
                 if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
        if not cells:
            raise Fault(f"{def_path}: no standard cells")
        slvt = sum(master.endswith("_SL") for master in cells)
        share = 100 * slvt / len(cells)
        ok &= share <= SLVT_PCT
        lines.append(f"{level}: {slvt} of {len(cells)} cells SLVT, {share:.2f}% (at most {SLVT_PCT:g}%)")
    lines.append("taps and fill are not counted")
    return ok, lines


# ----------------------------------------------------------------------------
# Static IR drop over both levels
# ----------------------------------------------------------------------------

def ir_drops(report):
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Fault(f"report of {report.get('name')} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"\s*([-\d.eE+]+) %", item.get("text", ""))
        if not found:
            raise Fault(f"{report.get('name')} {item['name']}: unread text '{item.get('text')}'")
        drops[item["name"][len("drop/"):]] = float(found.group(1))
    if not drops:
        raise Fault(f"report of {report.get('name')} gives no drop per net")
    return drops


def check_ir(slice_report, top_report):
    lower, upper = ir_drops(read_report(slice_report)), ir_drops(read_report(top_report))
    if set(lower) != set(upper):
        raise Fault(f"the levels' rails differ: slice {sorted(lower)}, top {sorted(upper)}")
    ok, lines = True, []
    for net in sorted(lower):
        total = lower[net] + upper[net]
        ok &= total <= IR_DROP_PCT
        lines.append(f"{net}: slice {lower[net]:.3f}% + top {upper[net]:.3f}% = {total:.3f}% (at most {IR_DROP_PCT:g}%)")
    return ok, lines


# ----------------------------------------------------------------------------
# Clock skew and insertion delay, as sign-off measured them
# ----------------------------------------------------------------------------

def check_clocks(reports):
    lines = []
    for level, path in reports:
        report = read_report(path)
        skew, latency = figure(report, "clock_skew_ns"), figure(report, "clock_latency_ns")
        lines.append(f"{level}: skew {1000 * skew:.1f} ps, insertion delay {1000 * latency:.1f} ps (worst over modes and corners)")
        for name, value in sorted(report.get("figures", {}).items()):
            if name.startswith("clock_arrival_"):
                value = value.get("value") if isinstance(value, dict) else value
                lines.append(f"  {name[len('clock_arrival_'):-3]}: {1000 * float(value):.1f} ps")
    lines.append("reported only; the limits are the sign-off command's")
    return True, lines


# ----------------------------------------------------------------------------
# Pass-through register stages
# ----------------------------------------------------------------------------

class PassThrough:
    def __init__(self, netlist, top):
        self.netlist = netlist
        self.module = netlist.modules.get(top)
        if self.module is None:
            raise Fault(f"no module {top}")
        self.loads, aliases = netlist.connections(self.module)
        self.alias = {}
        for target, source in aliases:
            self.alias.setdefault(source, []).append(target)
        self.drivers = {}
        for instance in self.module.instances:
            for pin, net in netlist.pin_bits(self.module, instance):
                if pin in ("Y", "QN", "Q", "GCLK") and net is not None:
                    self.drivers[net] = (instance, pin)

    def forward(self, net):
        """Flop D pins and ports reached over buffers and inverters, and any logic met."""
        reached, logic, frontier, seen = [], [], [(net, 0)], set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            frontier.extend((target, inversions) for target in self.alias.get(net, []))
            # The chain's own scan output is test logic, like an SI pin.
            port = net.split("[")[0]
            if self.module.ports.get(port) == "output" and port != "scan_out":
                reached.append(("port", net, inversions))
            for instance, pin in self.loads.get(net, []):
                master = instance.master
                if pin in LEAF_OUTPUTS and master not in self.netlist.modules:
                    continue
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.netlist.bits(self.module, instance.pins["Y"])[0]
                    frontier.append((output, inversions + bool(INVERTER.match(master))))
                elif SCAN_FLOP.match(master) and pin == "D":
                    reached.append(("flop", instance, inversions))
                elif SCAN_FLOP.match(master) and pin in ("SI", "SE", "CLK"):
                    continue
                else:
                    logic.append(f"{instance.name} ({master}.{pin})")
        return reached, logic

    def clock_source(self, net):
        for _ in range(200):
            if self.module.ports.get(net) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                sources = [source for source, targets in self.alias.items() if net in targets]
                if len(sources) != 1:
                    return None
                net = sources[0]
                continue
            instance, pin = driver
            if pin == "GCLK":
                net = self.netlist.bits(self.module, instance.pins["CLK"])[0]
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = self.netlist.bits(self.module, instance.pins["A"])[0]
            else:
                return None
        return None


def check_passthrough(netlist_path, top):
    pass_through = PassThrough(Netlist([need(netlist_path, "top netlist")]), top)
    faults, stages_seen = [], set()
    for bit in range(PASS_WIDTH):
        net, inversions, stages, where = f"ft_in[{bit}]", 0, [], f"ft_in[{bit}]"
        while True:
            reached, logic = pass_through.forward(net)
            if logic:
                faults.append(f"bit {bit}: logic after {where}: {', '.join(logic[:3])}")
                break
            if len(reached) != 1:
                faults.append(f"bit {bit}: {len(reached)} loads after {where}")
                break
            kind, item, steps = reached[0]
            inversions += steps
            if kind == "port":
                if item != f"ft_out[{bit}]":
                    faults.append(f"bit {bit}: reaches {item}")
                elif len(stages) != PASS_STAGES:
                    faults.append(f"bit {bit}: {len(stages)} register stages")
                elif inversions % 2:
                    faults.append(f"bit {bit}: ft_out is inverted")
                break
            clock = pass_through.clock_source(pass_through.netlist.bits(pass_through.module, item.pins["CLK"])[0])
            if clock != "clk_ft":
                faults.append(f"bit {bit}: {item.name} is clocked from {clock}")
                break
            if item.name in stages_seen or len(stages) > PASS_STAGES:
                faults.append(f"bit {bit}: {item.name} serves two bits or the path has too many stages")
                break
            stages_seen.add(item.name)
            stages.append(item.name)
            inversions += 1
            where = item.name
            net = pass_through.netlist.bits(pass_through.module, item.pins["QN"])[0]
    lines = [f"{PASS_WIDTH - len({f.split(':')[0] for f in faults})} of {PASS_WIDTH} bits: ft_in, "
             f"{PASS_STAGES} clk_ft registers and ft_out joined by buffers alone, "
             f"{PASS_STAGES + 1} cycles edge to edge (at most {PASS_CYCLES})"]
    lines += faults[:10]
    if len(faults) > 10:
        lines.append(f"and {len(faults) - 10} more")
    return not faults and PASS_STAGES + 1 <= PASS_CYCLES, lines


# ----------------------------------------------------------------------------
# Clock-pin slew, where the constraints bound it
# ----------------------------------------------------------------------------

def check_clock_slew(sdc_paths, flat_dir):
    limits = []
    for path in sdc_paths:
        with open(need(path, "SDC")) as handle:
            for number, line in enumerate(handle, 1):
                if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                    value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
                    limits.append((os.path.basename(path), number, float(value.group(1)) if value else None))
    if not limits:
        return True, [f"no constraint file sets set_max_transition -clock_path "
                      f"({', '.join(os.path.basename(path) for path in sdc_paths)}), so nothing is checked"]
    if any(limit is None for _, _, limit in limits):
        raise Fault("a set_max_transition -clock_path line gives no number")
    limit = min(value for _, _, value in limits)
    files = sorted(glob.glob(os.path.join(flat_dir or "", "*", "clock_slew.txt")))
    if len(files) < 4:
        raise Fault(f"clock-pin slew is bounded ({limits[0][0]} line {limits[0][1]}) but {flat_dir} holds "
                    f"{len(files)} of the 4 mode and corner slew reports")
    ok, lines = True, []
    for path in files:
        with open(path) as handle:
            found = re.search(r"clock_pin_slew_ps\s+([\d.]+)", handle.read())
        if not found:
            raise Fault(f"{path}: no clock_pin_slew_ps line")
        slew = float(found.group(1))
        ok &= slew <= limit
        lines.append(f"{os.path.basename(os.path.dirname(path))}: {slew:.1f} ps (at most {limit:g} ps)")
    return ok, lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CHECKS = ("utilization", "channels", "aspect", "slvt", "ir", "clocks", "passthrough", "clock_slew")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--flat-dir", help="the flat timing runs, one folder per mode and corner")
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=list(CHECKS))
    args = parser.parse_args()

    results = Results()
    runs = {
        "utilization": ("slice utilization", check_utilization, args.slice_def),
        "channels": ("channels between slice rows", check_channels, args.top_def, args.slice_lef),
        "aspect": ("top aspect", check_aspect, args.top_def),
        "slvt": ("SLVT share", check_slvt, [("age_slice", args.slice_def), ("age_top", args.top_def)]),
        "ir": ("static IR drop over both levels", check_ir, args.slice_report, args.top_report),
        "clocks": ("clock skew and insertion delay", check_clocks,
                   [("age_slice", args.slice_report), ("age_top", args.top_report)]),
        "passthrough": ("pass-through stages", check_passthrough, args.top_netlist, "age_top"),
        "clock_slew": ("clock-pin slew", check_clock_slew, args.sdc, args.flat_dir),
    }
    for key in CHECKS:
        if key in args.only:
            results.run(*runs[key])
    print(f"targets: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
