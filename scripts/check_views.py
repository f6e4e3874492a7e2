#!/usr/bin/env python3
"""Hand-off views against the routed design."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

# Supply taps of the grid note: VDD spine 20 um west and VSS 20 um east of each tap, north and south
TAP_FRACTIONS = (1 / 6, 1 / 2, 5 / 6)
SPINE_OFFSET = {"VDD": -20.0, "VSS": 20.0}
TAP_LAYER = "TopMetal1"
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
FREE = ("TopMetal2",)
GRID = 0.0005
ANTENNA_KINDS = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")
AREA_GRID = 1e-6

READ_KIT = """
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
proc um {value} { format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc box {shape} { join [lmap v [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {um $v}] "\\t" }
"""

LAYOUT_SESSION = READ_KIT + """
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
puts "@die\\t[box [$block getDieArea]]"
foreach bterm [$block getBTerms] {
  puts "@term\\t[$bterm getName]\\t[$bterm getSigType]\\t[$bterm getIoType]"
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts "@pin\\t[$bterm getName]\\t[[$shape getTechLayer] getName]\\t[box $shape]"
    }
  }
  if {[$bterm getSigType] eq "SIGNAL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set mterm [$iterm getMTerm]
      set master [[$mterm getMaster] getName]
      puts "@cellpin\\t[$bterm getName]\\t$master\\t[$mterm getName]\\t[$mterm getIoType]\\t[[$iterm getInst] getName]"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1"} {
        puts "@strap\\t[$net getName]\\t[box $shape]"
      }
    }
  }
}

# Count what the netlist must hold: every cell but the fill, every net but the supplies
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr spacers }
}
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr nets }
}
puts "@count\\t[llength [$block getInsts]]\\t$spacers\\t$nets"

read_lef $::env(VIEWS_ABSTRACT)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  error "the LEF view has no macro [$block getName]"
}
puts "@abstract\\t[um [$master getWidth]]\\t[um [$master getHeight]]"
foreach mterm [$master getMTerms] {
  puts "@lefterm\\t[$mterm getName]\\t[$mterm getSigType]\\t[$mterm getIoType]"
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      puts "@lefpin\\t[$mterm getName]\\t[[$shape getTechLayer] getName]\\t[box $shape]"
    }
  }
}
foreach shape [$master getObstructions] {
  puts "@obs\\t[[$shape getTechLayer] getName]\\t[box $shape]"
}
puts "@done"
"""

NETLIST_SESSION = READ_KIT + """
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
set block [ord::get_db_block]
puts "@netlist\\t[llength [$block getInsts]]\\t[llength [$block getNets]]"
foreach bterm [$block getBTerms] {
  puts "@port\\t[$bterm getName]\\t[$bterm getIoType]"
}
foreach net [$block getNets] {
  puts "@net\\t[$net getName]\\t[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
}
puts "@sdc\\tstart"
if {[catch {read_sdc $::env(VIEWS_VIEW_SDC)} error]} {
  puts "@sdc_error\\t$error"
}
puts "@sdc\\tend"
puts "@done"
"""

MEASURE = """
proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }
proc data_delay {end} { expr {[$end data_arrival_time] - [[sta::Path_start_path [$end path]] arrival]} }

# Time each input from zero delay at its pin to every check that it reaches. A setup or hold value counts
# from the clock pin, as in a Liberty check: data delay and the register's own margin against the clock's delay.
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach {kind delay} {setup max hold min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1000000] {
        if {[$end is_output_delay] || [$end is_unconstrained] || [$end target_clk] eq "NULL"} { continue }
        if {$kind eq "setup"} {
          set value [expr {[data_delay $end] + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end target_clk_delay] + [$end margin] - [data_delay $end]}]
        }
        puts "@time\\t$name\\t$kind\\t$rf\\t[get_name [$end target_clk]]\\t[ns $value]"
      }
    }
  }
}

# Time each output from the clock edge at the pin, over register paths alone
set_false_path -from [all_inputs -no_clocks]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach rf {rise fall} {
      foreach {kind delay} {output_max max output_min min} {
        foreach end [find_timing_paths -from $clock -${rf}_to $port -path_delay $delay] {
          if {![$end is_unconstrained]} {
            puts "@time\\t$name\\t$kind\\t$rf\\t[get_name $clock]\\t[ns [$end data_arrival_time]]"
          }
        }
      }
    }
  }
}
puts "@done"
"""

BLOCK_SESSION = READ_KIT + """
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_def $::env(VIEWS_DEF)
set ::constraint_mode func
set ::clock_tree_built 1

# Hold back the ports' driving cell, as the timing views leave it to the chip
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

foreach clock [all_clocks] {
  puts "@clock\\t[get_name $clock]\\t[get_full_name [get_property $clock sources]]\\t[get_property $clock period]"
}
foreach port [all_outputs] {
  puts "@load\\t[get_full_name $port]\\t[sta::port_ext_pin_cap $port max]"
}
""" + MEASURE

# Read the LEF and Liberty views as the chip would, around an instance of the block
READBACK_SESSION = """
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
read_liberty $::env(VIEWS_VIEW_LIB)
read_verilog $::env(VIEWS_WRAPPER)
link_design views_wrapper
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[catch {
    set pin [get_pins u_block/$name]
    set net [get_full_name [get_nets -of_objects $pin]]
    set direction [get_property $pin direction]
  }]} {
    puts "@missing\\t$name"
  } elseif {$net ne $name} {
    puts "@misconnected\\t$name"
  } else {
    puts "@libpin\\t$name\\t$direction"
  }
}
source $::env(VIEWS_SETUP)
set_propagated_clock [all_clocks]
""" + MEASURE


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder with final.def, final.v, the SPEF and final.gds")
    parser.add_argument("--views", help="folder of the views, by default FLOW/views")
    parser.add_argument("--top", default="channel_estimator")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--slow-lib", action="append", default=[])
    parser.add_argument("--fast-lib", action="append", default=[])
    parser.add_argument("--constraints", help="the block's SDC, read in func mode")
    parser.add_argument("--interface", help="document with the Pin order table")
    parser.add_argument("--def", dest="def_file", help="layout, by default FLOW/final.def")
    parser.add_argument("--abstract", help="LEF view, by default VIEWS/TOP.lef")
    parser.add_argument("--only", action="append", choices=["lef", "liberty", "netlist", "spef", "sdc", "gds"])

    # The view and the block come from the same parasitics, slews and loads, and agree within 1 ps wherever the view
    # is right, so the view may promise 5 ps more than the block, a tenth of the hold uncertainty. It is up to 40 ps
    # tighter at inputs that fan out to many registers, which costs the chip margin but hides no violation.
    parser.add_argument("--optimism", type=float, default=0.005, help="ns the view may promise beyond the block")
    parser.add_argument("--pessimism", type=float, default=0.050, help="ns the view may give away")
    parser.add_argument("--chip-derate", type=float, nargs=2, metavar=("EARLY", "LATE"),
                        help="cell derate that the chip applies to the block's arcs, none by default")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Sessions in OpenROAD

def run_session(args, name, script, env):
    out = Path(args.out)
    (out / f"{name}.tcl").write_text(script)
    log = out / f"{name}.log"
    environment = dict(os.environ, **env)
    start = time.monotonic()
    with open(log, "wb") as handle:
        command = [*args.openroad.split(), "-no_init", "-exit", "-threads", "1", str(out / f"{name}.tcl")]
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment)
        written = 0
        for chunk in iter(lambda: process.stdout.read(1 << 16), b""):
            if written < 200_000_000:
                handle.write(chunk)
                written += len(chunk)
        status = process.wait()
    text = log.read_text(errors="replace")
    records = defaultdict(list)
    for line in text.splitlines():
        if line.startswith("@"):
            fields = line[1:].split("\t")
            records[fields[0]].append(fields[1:])
    if status != 0 or "done" not in records:
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        reason = " ".join(errors[-2:]) or f"see {log}"
        records["failed"] = [[f"{name} session failed (exit {status}): {reason}"]]
    print(f"check_views: {name} session ended after {time.monotonic() - start:.0f} s", flush=True)
    return records, text


def require(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return str(path)


# Document and file parsers

def expand_pins(entry):
    match = re.fullmatch(r"([A-Za-z_][\w]*)\[(\d+):(\d+)\]", entry)
    if not match:
        if not re.fullmatch(r"[A-Za-z_][\w]*(\[\d+\])?", entry):
            raise CheckError(f"pin entry {entry!r} cannot be read")
        return [entry]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    text = require(path, "interface document") and Path(path).read_text()
    lines = text.splitlines()
    start = next((i for i, line in enumerate(lines[:-1])
                  if line.strip() == "Pin order" and re.fullmatch(r"-{3,}", lines[i + 1].strip())), None)
    if start is None:
        raise CheckError(f"{path} has no Pin order section")
    end = next((i for i in range(start + 2, len(lines) - 1)
                if lines[i].strip() and re.fullmatch(r"([-=~^])\1{2,}", lines[i + 1].strip())), len(lines))
    table = next((i for i in range(start, end) if lines[i].strip().startswith(".. list-table::")), None)
    if table is None:
        raise CheckError(f"{path}: the Pin order section has no list-table")
    rows = []
    for line in lines[table + 1:]:
        stripped = line.strip()
        if not stripped or stripped.startswith(":"):
            continue
        if not line.startswith(" "):
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif rows:
            rows[-1][-1] += " " + stripped
        else:
            raise CheckError(f"{path}: cannot read the Pin order line {stripped!r}")
    if not rows or [cell.lower() for cell in rows[0]] != ["edge", "layer", "order", "pins"]:
        raise CheckError(f"{path}: the Pin order table has no header Edge | Layer | Order | Pins")
    orders = {"south to north": (1, +1), "north to south": (1, -1), "west to east": (0, +1), "east to west": (0, -1)}
    edges = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise CheckError(f"{path}: Pin order row {row[0]!r} has {len(row)} cells, not 4")
        edge, layers, order, pins = (cell.strip() for cell in row)
        if edge.lower() not in ("west", "east", "south", "north") or order.lower() not in orders:
            raise CheckError(f"{path}: cannot read the Pin order row {edge!r}, {order!r}")
        layer_list = [layer for layer in re.split(r",\s*|\s+or\s+|\s+and\s+", layers) if layer]
        entries = [entry.strip() for entry in pins.split(",")]
        if not all(re.fullmatch(r"``[^`]+``", entry) for entry in entries):
            raise CheckError(f"{path}: the {edge} pins are not all in double backquotes")
        names = [name for entry in entries for name in expand_pins(entry[2:-2])]
        edges[edge.lower()] = (layer_list, orders[order.lower()], names)
    return edges


def cell_antennas(paths):
    # Take a pin's largest figure where its LEF repeats it for each layer
    figures = defaultdict(dict)
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] and words[0] in ANTENNA_KINDS:
                figures[macro, pin][words[0]] = max(figures[macro, pin].get(words[0], 0.0), float(words[1]))
    return figures


def abstract_antennas(path):
    found = defaultdict(list)
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", Path(path).read_text(), re.M | re.S):
        for kind, value, layer in re.findall(r"^\s*(ANTENNA(?:GATE|DIFF)AREA)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;",
                                             match.group(2), re.M):
            found[match.group(1)].append((kind, float(value), layer or "no layer"))
    return found


def spef_nets(path):
    names, nets, in_map = {}, set(), False
    with open(require(path, "SPEF")) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
    return nets


# Checks, each printing one line

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        self.failed += not passed

    def run(self, name, function, *arguments):
        try:
            function(self, name, *arguments)
        except CheckError as error:
            self.item(name, False, str(error))
        except (KeyError, IndexError, ValueError, OSError) as error:
            self.item(name, False, f"cannot be read ({type(error).__name__}: {error})")


def near(a, b):
    return abs(a - b) <= GRID


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touches = {"west": near(x0, die[0]), "east": near(x1, die[2]), "south": near(y0, die[1]), "north": near(y1, die[3])}
    found = [edge for edge, touching in touches.items() if touching]
    return found[0] if len(found) == 1 else None


def shapes(records, key):
    found = defaultdict(list)
    for fields in records.get(key, []):
        found[fields[0]].append((fields[1], tuple(float(value) for value in fields[2:6])))
    return found


def check_lef_size(report, name, layout):
    die = layout["die"]
    width, height = (float(value) for value in layout["abstract"][0])
    passed = near(width, die[2] - die[0]) and near(height, die[3] - die[1])
    report.item(name, passed,
                f"macro {width:.2f} x {height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")


def check_lef_pins(report, name, layout):
    def_pins, lef_pins = shapes(layout, "pin"), shapes(layout, "lefpin")
    signal = {fields[0]: fields[2] for fields in layout["term"] if fields[1] == "SIGNAL"}
    lef_terms = {fields[0]: (fields[1], fields[2]) for fields in layout["lefterm"]}
    missing = sorted(set(signal) - {pin for pin, (use, _) in lef_terms.items() if use == "SIGNAL"})
    extra = sorted(pin for pin, (use, _) in lef_terms.items() if use == "SIGNAL" and pin not in signal)
    wrong = sorted(pin for pin in signal if pin in lef_terms and
                   (lef_terms[pin][1] != signal[pin] or sorted(lef_pins[pin]) != sorted(def_pins[pin])))
    problems = [f"{label} {', '.join(pins[:4])}" for label, pins in
                (("missing", missing), ("not in the layout", extra), ("differ from the layout", wrong)) if pins]
    report.item(name, not problems, f"{len(signal)} signal pins in the layout, {len(lef_terms)} pins in the LEF"
                + ("; " + "; ".join(problems) if problems else ", each with the layout's direction and shapes"))


def expected_antennas(layout, cells):
    def_pins = shapes(layout, "pin")
    behind = defaultdict(list)
    for port, master, mterm, direction, inst in layout.get("cellpin", []):
        behind[port].append((master, mterm, direction, inst))
    expected, unconnected = {}, []
    for fields in layout["term"]:
        port, use, direction = fields
        if use != "SIGNAL":
            continue
        if not behind[port] and direction == "INPUT":
            unconnected.append(port)
            expected[port] = {}
            continue
        if direction not in ("INPUT", "OUTPUT"):
            raise CheckError(f"{port} is neither an input nor an output")
        sums = dict.fromkeys(ANTENNA_KINDS, 0.0)
        gates = drivers = 0
        for master, mterm, cell_direction, inst in behind[port]:
            figures = cells.get((master, mterm))
            if not figures:
                raise CheckError(f"{port} reaches {master}/{mterm} ({inst}), whose LEF has no antenna figure")
            for kind, value in figures.items():
                sums[kind] += value
            gates += cell_direction == "INPUT" and "ANTENNAGATEAREA" in figures
            drivers += cell_direction == "OUTPUT"
        if direction == "INPUT" and not gates:
            raise CheckError(f"input {port} reaches no gate")
        if direction == "OUTPUT" and not drivers:
            raise CheckError(f"output {port} has no driver")
        layers = sorted({layer for layer, _ in def_pins[port]})
        if len(layers) != 1:
            raise CheckError(f"{port} has shapes on {len(layers)} layers in the layout")
        expected[port] = {kind: (value, layers[0]) for kind, value in sums.items() if value > 0}
    return expected, unconnected


def check_lef_antennas(report, name, layout, cell_lefs, abstract):
    expected, unconnected = expected_antennas(layout, cell_antennas(cell_lefs))
    found = abstract_antennas(abstract)
    faults = []
    for port, figures in sorted(expected.items()):
        for kind in ANTENNA_KINDS:
            statements = [(value, layer) for other, value, layer in found[port] if other == kind]
            want = figures.get(kind)
            if len(statements) > 1:
                faults.append(f"{port} has {len(statements)} {kind} statements")
            elif want and not statements:
                faults.append(f"{port} has no {kind} where the cells give {want[0]:.6f} on {want[1]}")
            elif statements and not want:
                faults.append(f"{port} has {kind} {statements[0][0]:.6f} on {statements[0][1]} where the cells "
                              "give none")
            elif want and (abs(statements[0][0] - want[0]) > AREA_GRID or statements[0][1] != want[1]):
                faults.append(f"{port} has {kind} {statements[0][0]:.6f} on {statements[0][1]} where the cells "
                              f"give {want[0]:.6f} on {want[1]}")
    if faults:
        report.item(name, False, f"{len(faults)} wrong or missing: {'; '.join(faults[:3])}"
                    + ("; ..." if len(faults) > 3 else ""))
        return

    def summary(kind, label):
        values = [figures[kind][0] for figures in expected.values() if kind in figures]
        return f"{label} on {len(values)} pins" + (f" ({min(values):.4f} to {max(values):.4f} um2)" if values else "")

    carried = sum(1 for figures in expected.values() if figures)
    report.item(name, True, f"{carried} pins carry the figures of the cells on their nets, on the pin's layer: "
                f"{summary('ANTENNAGATEAREA', 'gate area')}, {summary('ANTENNADIFFAREA', 'diffusion area')}; "
                f"inputs that reach no cell carry none ({len(unconnected)}"
                + (f": {', '.join(unconnected[:4])}{', ...' if len(unconnected) > 4 else ''})" if unconnected else ")"))


def check_lef_placement(report, name, layout, order):
    die = layout["die"]
    lef_pins = shapes(layout, "lefpin")
    signal = {fields[0] for fields in layout["lefterm"] if fields[1] == "SIGNAL"}
    listed = {pin: edge for edge, (_, _, pins) in order.items() for pin in pins}
    misplaced = []
    for pin in sorted(signal & set(listed)):
        layers, _, _ = order[listed[pin]]
        for layer, box in lef_pins[pin] or [("no layer", (0, 0, 0, 0))]:
            edge = edge_of(box, die)
            if edge != listed[pin] or layer not in layers:
                misplaced.append(f"{pin} on the {edge or 'no'} edge on {layer}, not {listed[pin]} on "
                                 f"{' or '.join(layers)}")
    groups = [(misplaced, "off their edge or layer"), (sorted(signal - set(listed)), "in no row of the table"),
              (sorted(set(listed) - signal), "in the table but not in the LEF")]
    faults = [f"{len(pins)} {label} ({'; '.join(pins[:2])}{'; ...' if len(pins) > 2 else ''})"
              for pins, label in groups if pins]
    report.item(name, not faults, f"{len(signal & set(listed))} pins on the edges and layers of the table"
                if not faults else "; ".join(faults))


def check_lef_order(report, name, layout, order):
    lef_pins = shapes(layout, "lefpin")
    details, faults = [], 0
    for edge, (_, (axis, sign), pins) in order.items():
        placed = [pin for pin in pins if lef_pins.get(pin)]
        position = {pin: sign * (lef_pins[pin][0][1][axis] + lef_pins[pin][0][1][axis + 2]) / 2 for pin in placed}
        wrong = [(a, b) for a, b in zip(placed, placed[1:]) if position[b] <= position[a]]
        faults += len(wrong) + len(pins) - len(placed)
        if wrong:
            pairs = f"{len(wrong)} pair{'s' if len(wrong) != 1 else ''}"
            details.append(f"{edge}: {pairs} out of order, first {wrong[0][1]} not after {wrong[0][0]}")
        elif len(placed) < len(pins):
            details.append(f"{edge}: {len(pins) - len(placed)} listed pins not in the LEF")
        else:
            details.append(f"{edge}: {len(pins)} in order")
    report.item(name, faults == 0, "; ".join(details))


def check_lef_taps(report, name, layout):
    die = layout["die"]
    width = die[2] - die[0]
    lef_pins = shapes(layout, "lefpin")
    straps = defaultdict(list)
    for fields in layout.get("strap", []):
        straps[fields[0]].append(tuple(float(value) for value in fields[1:5]))
    uses = {fields[0]: fields[1] for fields in layout["lefterm"]}
    details, passed = [], True
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        taps = lef_pins.get(net, [])
        expected = sorted((die[0] + fraction * width + SPINE_OFFSET[net], edge)
                          for fraction in TAP_FRACTIONS for edge in ("north", "south"))
        found = sorted(((box[0] + box[2]) / 2, edge_of(box, die)) for layer, box in taps if layer == TAP_LAYER)
        off_layer = [layer for layer, _ in taps if layer != TAP_LAYER]
        matched = len(found) == len(expected) and all(
            abs(f[0] - e[0]) <= GRID * 2 and f[1] == e[1] for f, e in zip(found, expected))

        # Each tap sits on the end of a routed spine of its net, as wide as the spine
        on_spine = sum(1 for layer, box in taps if layer == TAP_LAYER and any(
            near(box[0], strap[0]) and near(box[2], strap[2])
            and strap[1] <= box[1] + GRID and strap[3] >= box[3] - GRID
            for strap in straps[net]))
        good = uses.get(net) == use and matched and not off_layer and on_spine == len(expected)
        passed &= good
        centers = ", ".join(f"{x:.2f}{edge[0].upper()}" for x, edge in found)
        details.append(f"{net} {uses.get(net, 'absent')}, {len(found)} of {len(expected)} {TAP_LAYER} taps"
                       f" at x = {centers or 'none'}, {on_spine} on spine ends"
                       + (f", shapes on {', '.join(off_layer)}" if off_layer else ""))
    report.item(name, passed, "; ".join(details))


def check_lef_obstructions(report, name, layout):
    die = layout["die"]
    boxes = [(fields[0], tuple(float(value) for value in fields[1:5])) for fields in layout.get("obs", [])]
    layers = {layer for layer, _ in boxes}
    covered = [layer for layer in OBSTRUCTED if any(
        other == layer and all(near(a, b) for a, b in zip(box, die)) for other, box in boxes)]
    blocked = [layer for layer in FREE if layer in layers]
    report.item(name, len(covered) == len(OBSTRUCTED) and not blocked,
                f"over the whole die on {', '.join(covered) or 'no layer'}"
                + (f", not on {', '.join(layer for layer in OBSTRUCTED if layer not in covered)}"
                   if len(covered) < len(OBSTRUCTED) else "")
                + (f"; obstructions on {', '.join(blocked)}" if blocked else f"; none on {', '.join(FREE)}"))


def check_liberty_ports(report, name, readback, text, layout):
    directions = {fields[0]: fields[2].lower() for fields in layout["term"] if fields[1] == "SIGNAL"}
    found = {pin: direction for pin, direction in readback.get("libpin", [])}
    missing = [fields[0] for fields in readback.get("missing", [])]
    misconnected = [fields[0] for fields in readback.get("misconnected", [])]
    wrong = sorted(pin for pin in found if found[pin] != directions.get(pin))
    warnings = [line.strip() for line in text.splitlines() if re.search(r"\[(WARNING|ERROR) ", line)]
    problems = [f"{label} {', '.join(pins[:3])}" for label, pins in
                (("missing", missing), ("bus bits out of place", misconnected), ("wrong direction", wrong),
                 (f"{len(warnings)} warnings in the read:", warnings)) if pins]
    report.item(name, not problems and len(found) == len(directions),
                f"{len(found)} of {len(directions)} ports found on the instance, read with the LEF view"
                + ("; " + "; ".join(problems) if problems else ", each with the layout's direction"))


def describe(arcs):
    return ", ".join(f"{kind.replace('_', ' ')} on {clock}" for kind, clock in sorted(arcs)) or "no arc"


def check_liberty_clocks(report, name, view, block):
    found = {source: defaultdict(set) for source in ("view", "block")}
    for source, keys in (("view", view), ("block", block)):
        for port, kind, rf, clock in keys:
            found[source][port].add((kind, clock))
    ports = set(found["view"]) | set(found["block"])
    wrong = sorted(port for port in ports if found["view"][port] != found["block"][port])
    related = defaultdict(int)
    for port, arcs in found["block"].items():
        related[", ".join(sorted({clock for _, clock in arcs}))] += 1
    summary = "; ".join(f"{count} on {clocks}" for clocks, count in sorted(related.items()))
    report.item(name, not wrong, f"{len(found['block'])} timed ports, the same arcs and clocks ({summary})"
                if not wrong else f"{len(wrong)} ports whose arcs or clocks differ, such as " + "; ".join(
                    f"{port}: view {describe(found['view'][port])}, layout {describe(found['block'][port])}"
                    for port in wrong[:3]))


def check_liberty_values(report, name, view, block, limits):
    shared = sorted(set(view) & set(block))
    if not shared:
        raise CheckError("no arc of the view matches the layout's timing")

    # Count a difference as optimistic where the chip would see more margin than the block has
    optimism = {key: (view[key] - block[key]) * (1 if key[1] == "output_min" else -1) for key in shared}
    largest = max(shared, key=lambda key: abs(view[key] - block[key]))
    optimistic = max(shared, key=lambda key: optimism[key])
    pessimistic = min(shared, key=lambda key: optimism[key])
    over = sorted((key for key in shared if optimism[key] > limits[0] or -optimism[key] > limits[1]),
                  key=lambda key: -abs(optimism[key]))

    def label(key):
        return f"{key[0]} {key[1].replace('_', ' ')} {key[2]} (view {view[key]:.4f} ns, layout {block[key]:.4f} ns)"

    difference = abs(view[largest] - block[largest]) * 1000
    report.item(name, not over, f"{len(shared)} values, largest difference {difference:.1f} ps at {label(largest)};"
                f" optimistic by up to {max(0, optimism[optimistic]) * 1000:.1f} ps"
                f" (limit {limits[0] * 1000:.0f}), pessimistic by up to {max(0, -optimism[pessimistic]) * 1000:.1f} ps"
                f" (limit {limits[1] * 1000:.0f}); {len(over)} over"
                + (f", such as {label(over[0])}" if over else ""))


def measured_timing(records):
    measured = {}
    for port, kind, rf, clock, value in records.get("time", []):
        key = (port, kind, rf, clock)
        value = float(value)
        better = min if kind == "output_min" else max
        measured[key] = better(measured.get(key, value), value)
    return measured


def write_readback(out, corner, layout, block, derate):
    # Wrap the block in a top of its own, with its clocks and loads and zero delay at every other pin
    buses = {}
    for fields in layout["term"]:
        if fields[1] != "SIGNAL":
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", fields[0])
        base, bit = (match.group(1), int(match.group(2))) if match else (fields[0], None)
        buses.setdefault(base, (fields[2].lower(), []))[1].append(bit)
    ports = [f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits[0] is not None else ''}{base}"
             for base, (direction, bits) in sorted(buses.items())]
    wrapper = Path(out) / f"wrapper_{corner}.v"
    wrapper.write_text("module views_wrapper (\n" + ",\n".join(ports) + "\n);\n  " + layout["top"] + " u_block (\n"
                       + ",\n".join(f"    .{base}({base})" for base in sorted(buses)) + "\n  );\nendmodule\n")

    clocks = {name: port for name, port, _ in block["clock"]}
    related = defaultdict(set)
    for port, kind, _, clock, _ in block.get("time", []):
        related[port].add(clock)
    lines = [f"create_clock -name {name} -period {period} [get_ports {{{port}}}]"
             for name, port, period in block["clock"]]
    lines += [f"set_load -pin_load {float(value) * 1e12:.6f} [get_ports {{{port}}}]" for port, value in block["load"]]
    for fields in layout["term"]:
        port, direction = fields[0], fields[2]
        if fields[1] != "SIGNAL" or port in clocks.values():
            continue
        command = "set_input_delay" if direction == "INPUT" else "set_output_delay"
        for clock in sorted(related[port] or clocks):
            lines.append(f"{command} 0 -clock {clock} -add_delay [get_ports {{{port}}}]")
    if derate:
        lines += [f"set_timing_derate -{edge} {value} -cell_delay [get_cells u_block]"
                  for edge, value in zip(("early", "late"), derate)]
    setup = Path(out) / f"wrapper_{corner}.tcl"
    setup.write_text("\n".join(lines) + "\n")
    return str(wrapper), str(setup)


def check_netlist(report, name, netlist, layout):
    insts, nets = (int(value) for value in netlist["netlist"][0])
    total, spacers, layout_nets = (int(value) for value in layout["count"][0])
    passed = insts == total - spacers and nets == layout_nets
    report.item(name, passed, f"{insts} instances against {total} in the layout less {spacers} fill, "
                f"{nets} nets against {layout_nets}")


def check_netlist_ports(report, name, netlist, layout):
    ports = {fields[0]: fields[1] for fields in netlist["port"]}
    signal = {fields[0]: fields[2] for fields in layout["term"] if fields[1] == "SIGNAL"}
    differ = sorted(set(ports) ^ set(signal)) + sorted(p for p in set(ports) & set(signal) if ports[p] != signal[p])
    scan = defaultdict(int)
    for port in ports:
        if port.startswith("scan_"):
            scan[port.split("[")[0]] += 1
    needed = ("scan_en", "scan_in", "scan_out")
    passed = not differ and all(scan[port] for port in needed)
    report.item(name, passed, f"{len(ports)} ports, {'equal to' if not differ else 'unlike'} the layout's"
                + (f" ({', '.join(differ[:4])})" if differ else "")
                + "; scan " + ", ".join(f"{count} {port}" for port, count in sorted(scan.items())))


def check_spef(report, name, netlist, spef, corners):
    nets = {fields[0].replace("\\", ""): int(fields[1]) for fields in netlist["net"]}
    missing = sorted(set(nets) - spef)
    loaded = [net for net in missing if nets[net] > 1]
    unknown = len(spef - set(nets))
    report.item(name, not loaded and not unknown,
                f"{len(spef)} nets in {corners}; netlist {len(nets)} nets, {len(missing)} absent"
                + (f", of which {len(loaded)} with a load, such as {', '.join(loaded[:3])}" if loaded else
                   " (each with one pin or none, so without wire)" if missing else "")
                + (f"; {unknown} nets not in the netlist" if unknown else ""))


def check_sdc(report, name, netlist, text, sdc_path):
    inside = text.split("@sdc\tstart", 1)[-1].split("@sdc\tend", 1)[0]
    if netlist.get("sdc_error"):
        raise CheckError(f"the constraints did not read back: {netlist['sdc_error'][0][0]}")
    warnings = [line for line in inside.splitlines() if re.search(r"\[(WARNING|ERROR) ", line)]
    named = set()
    for match in re.finditer(r"get_ports\s+(\{[^}]*\}|[^\]\s]+)", Path(sdc_path).read_text()):
        named.update(match.group(1).strip("{}").split())
    ports = {fields[0] for fields in netlist["port"]}
    unnamed = sorted(ports - named)
    report.item(name, not warnings and not unnamed,
                f"read with the netlist, {len(warnings)} warnings" + (f" ({warnings[0].strip()})" if warnings else "")
                + f"; {len(ports) - len(unnamed)} of {len(ports)} ports named"
                + (f", not {', '.join(unnamed[:4])}" if unnamed else ""))


def check_gds(report, name, path, top, die):
    import klayout.db as db
    layout = db.Layout()
    layout.read(require(path, "GDS"))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.cell(top).dbbox() if top in tops else None
    passed = tops == [top] and box is not None and all(
        near(a, b) for a, b in zip((box.left, box.bottom, box.right, box.top), die))
    report.item(name, passed, f"top cells {', '.join(tops)}; "
                + (f"box ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um"
                   if box else "no box") + f", die ({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f}) um")


def main():
    args = parse_args()
    only = set(args.only or ["lef", "liberty", "netlist", "spef", "sdc", "gds"])
    flow = Path(args.flow)
    views = Path(args.views or flow / "views")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    report = Report()
    corners = {"slow": args.slow_lib, "fast": args.fast_lib}

    # Use a SPEF for each corner where the flow wrote one, else the one for both
    spefs = {corner: flow / f"final_{corner}.spef" for corner in corners}
    if not all(path.is_file() for path in spefs.values()):
        spefs = {corner: flow / "final.spef" for corner in corners}
    spef_text = "final.spef for both corners" if spefs["slow"] == spefs["fast"] else "a SPEF for each corner"

    # Start the sessions, layout and netlist first
    sessions = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))
    abstract = args.abstract or views / f"{args.top}.lef"
    def_file = args.def_file or flow / "final.def"
    print(f"check_views: reading {def_file}, {abstract} and the other views", flush=True)
    try:
        lefs = [require(lef, "LEF") for lef in args.lef]
        base = {"VIEWS_LEFS": " ".join(lefs), "VIEWS_TOP": args.top}
        sessions["layout"] = pool.submit(run_session, args, "layout", LAYOUT_SESSION, dict(
            base, VIEWS_DEF=require(def_file, "layout"), VIEWS_ABSTRACT=require(abstract, "LEF view")))
        if only & {"netlist", "spef", "sdc"}:
            sessions["netlist"] = pool.submit(run_session, args, "netlist", NETLIST_SESSION, dict(
                base, VIEWS_LIBS=" ".join(args.slow_lib), VIEWS_NETLIST=require(flow / "final.v", "netlist"),
                VIEWS_VIEW_SDC=require(views / f"{args.top}.sdc", "SDC view")))
        if "liberty" in only:
            view_libs = {corner: require(views / f"{args.top}_{corner}.lib", "Liberty view") for corner in corners}
            for corner, libs in corners.items():
                if not libs:
                    raise CheckError(f"no libraries for the {corner} corner")
                sessions[corner] = pool.submit(run_session, args, f"block_{corner}", BLOCK_SESSION, dict(
                    base, VIEWS_LIBS=" ".join(require(lib, "Liberty") for lib in libs),
                    VIEWS_DEF=require(def_file, "layout"), VIEWS_SDC=require(args.constraints, "constraints"),
                    VIEWS_SPEF=require(spefs[corner], "SPEF")))
    except CheckError as error:
        report.item("inputs", False, str(error))
        pool.shutdown(cancel_futures=True)
        return 1

    def result(key):
        records, text = sessions[key].result()
        if "failed" in records:
            raise CheckError(records["failed"][0][0])
        return records, text

    layout = None
    try:
        layout, _ = result("layout")
        layout["die"] = tuple(float(value) for value in layout["die"][0])
        layout["top"] = args.top
    except CheckError as error:
        report.item("Layout and LEF view", False, str(error))

    if "lef" in only and layout:
        report.run("LEF size", check_lef_size, layout)
        report.run("LEF signal pins", check_lef_pins, layout)
        report.run("LEF antenna figures", check_lef_antennas, layout, lefs, abstract)
        try:
            order = read_pin_order(args.interface)
            report.run("LEF pin edges and layers", check_lef_placement, layout, order)
            report.run("LEF pin order", check_lef_order, layout, order)
        except CheckError as error:
            report.item("LEF pin edges, layers and order", False, str(error))
        report.run("LEF supply taps", check_lef_taps, layout)
        report.run("LEF obstructions", check_lef_obstructions, layout)

    if "liberty" in only:
        blocks = {}
        for corner in corners:
            try:
                blocks[corner], _ = result(corner)
                if not layout:
                    raise CheckError("the layout could not be read")
                wrapper, setup = write_readback(args.out, corner, layout, blocks[corner], args.chip_derate)
                sessions[f"readback_{corner}"] = pool.submit(
                    run_session, args, f"readback_{corner}", READBACK_SESSION,
                    {"VIEWS_LEFS": f"{lefs[0]} {abstract}", "VIEWS_VIEW_LIB": view_libs[corner],
                     "VIEWS_WRAPPER": wrapper, "VIEWS_SETUP": setup})
            except CheckError as error:
                report.item(f"Liberty {corner}", False, str(error))
        for corner in blocks:
            readback, text = sessions[f"readback_{corner}"].result()
            report.run(f"Liberty {corner} ports", check_liberty_ports, readback, text, layout)
            if "failed" in readback:
                report.item(f"Liberty {corner} timing", False, readback["failed"][0][0])
                continue
            view, block = measured_timing(readback), measured_timing(blocks[corner])
            report.run(f"Liberty {corner} arcs and clocks", check_liberty_clocks, view, block)
            report.run(f"Liberty {corner} setup, hold and clock to output", check_liberty_values, view, block,
                       (args.optimism, args.pessimism))

    if only & {"netlist", "spef", "sdc"}:
        try:
            netlist, text = result("netlist")
            if not layout:
                raise CheckError("the layout could not be read")
            if "netlist" in only:
                report.run("Netlist instances and nets", check_netlist, netlist, layout)
                report.run("Netlist ports", check_netlist_ports, netlist, layout)
            if "spef" in only:
                for path in sorted(set(spefs.values())):
                    report.run(f"SPEF {path.name}", check_spef, netlist, spef_nets(path), spef_text)
            if "sdc" in only:
                report.run("SDC", check_sdc, netlist, text, views / f"{args.top}.sdc")
        except CheckError as error:
            report.item("Netlist, SPEF and SDC", False, str(error))

    if "gds" in only and layout:
        report.run("GDS", check_gds, flow / "final.gds", args.top, layout["die"])

    pool.shutdown()
    print(f"check_views: {report.failed} items failed" if report.failed else "check_views: every item passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
