#!/usr/bin/env python3
# Layer compare of two GDS files

import argparse
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIAS = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
CONTACT = "Cont"
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
TEXT_PROPERTY = 1

# Layouts shared with the worker processes, which are forked after reading
BASE = {}
NEW = {}

# A new shape store spends about half a minute of this block on its first boolean between the
# two layouts, so each worker keeps one store for all the layers it compares
STORE = []


def say(message):
    print(f"compare_gds: {message}", flush=True)


def stop(message):
    say(f"ERROR {message}")
    sys.exit(2)


def parse_args():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", help="top cell, by default the only top cell of each file")
    parser.add_argument("--report")
    parser.add_argument("--layer-properties", help="KLayout layer properties with the layer names")
    parser.add_argument("--jobs", type=int, default=min(4, os.cpu_count() or 1))
    return parser.parse_args()


# Read the layer names from the kit
def read_layer_names(path):
    if not path:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            stop("PDK_ROOT is not set, so the layer names cannot be found (or give --layer-properties)")
        path = os.path.join(pdk_root, LAYER_PROPERTIES)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer names from {path}: {error}")
    names = {}
    for node in tree.iter():
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        stop(f"no layer names in {path}")
    return path, names


# Group each layer number by the kit's name stem, Metal1 for 8/0, 8/2 and 8/25
def layer_groups(names):
    stems = {}
    for (layer, _), name in names.items():
        stems.setdefault(layer, set()).add(name.split(".")[0])
    return {layer: stem.pop() for layer, stem in stems.items() if len(stem) == 1}


# Sort a layer into metal, via, contact or front end
# Every layer that is neither metal, via nor contact counts as front end, text, boundary and
# marker layers included: they come with the cells and change only when a cell does.
def layer_class(key, names, groups):
    stem = names[key].split(".")[0] if key in names else groups.get(key[0])
    if stem in METALS:
        return "metal"
    if stem in VIAS:
        return "via"
    if stem == CONTACT:
        return "contact"
    return "front end"


def read_layout(path, top_name):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            stop(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            stop(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    if top.bbox().empty():
        stop(f"{path}: top cell {top.name} is empty")
    say(f"read {path} in {time.time() - started:.1f} s: top cell {top.name}, "
        f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")
    return {"layout": layout, "top": top}


def layers_with_shapes(side):
    layout, top = side["layout"], side["top"]
    keys = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def layers_with_labels(side):
    layout = side["layout"]
    keys = set()
    for index in layout.layer_indexes():
        for cell in layout.each_cell():
            if next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
                break
    return keys


# Compare one layer in deep mode: shapes by region XOR, labels by position and string
def compare_layer(task):
    key, with_labels = task
    started = time.time()
    try:
        if not STORE:
            STORE.append(db.DeepShapeStore())
        store = STORE[0]
        info = db.LayerInfo(*key)
        base_shapes, new_shapes = (db.Region(side["top"].begin_shapes_rec(side["layout"].find_layer(info)), store)
                                   for side in (BASE, NEW))
        difference = base_shapes ^ new_shapes
        shapes = 0
        extent = db.Box()
        if not difference.is_empty():
            difference.flatten()
            merged = difference.merged()
            shapes = merged.count()
            extent = merged.bbox()

        # Turn each label into a small box that carries its string
        labels = 0
        if with_labels:
            base_labels, new_labels = (
                db.Texts(side["top"].begin_shapes_rec(side["layout"].find_layer(info)), store)
                .polygons(1, TEXT_PROPERTY) for side in (BASE, NEW))
            same_string = db.Region.SamePropertiesConstraint
            moved = base_labels.not_(new_labels, same_string) + new_labels.not_(base_labels, same_string)
            if not moved.is_empty():
                moved.flatten()
                labels = moved.count()
                extent += moved.bbox()
        return key, shapes, labels, extent, time.time() - started, None
    except Exception as error:
        return key, 0, 0, db.Box(), time.time() - started, f"{type(error).__name__}: {error}"


def run_layers(keys, labelled, jobs):
    # Start with the layers that carry most routing in the top cell, the slow ones
    def top_shapes(key):
        return sum(side["top"].shapes(side["layout"].find_layer(db.LayerInfo(*key))).size()
                   for side in (BASE, NEW))
    order = sorted(keys, key=top_shapes, reverse=True)

    # Stop at the first error, and on a worker that dies rather than wait for it
    results = {}
    failure = None
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(min(jobs, len(order)), mp_context=context) as pool:
        futures = [pool.submit(compare_layer, (key, key in labelled)) for key in order]
        for future in concurrent.futures.as_completed(futures):
            try:
                key, shapes, labels, extent, seconds, error = future.result()
            except concurrent.futures.process.BrokenProcessPool as broken:
                key, error = None, f"a worker stopped: {broken}"
            if error:
                failure = error if key is None else f"layer {key[0]}/{key[1]} could not be compared: {error}"
                pool.shutdown(wait=False, cancel_futures=True)
                break
            results[key] = (shapes, labels, extent)
            state = "same" if shapes == 0 and labels == 0 else "differs"
            say(f"{key[0]}/{key[1]} {state} in {seconds:.1f} s ({len(results)} of {len(order)})")
    if failure:
        stop(failure)
    return results


def format_table(rows, dbu):
    header = ["layer", "name", "class", "verdict", "shapes", "labels", "extent (um)"]
    lines = []
    for key, name, kind, shapes, labels, extent in rows:
        verdict = "same" if shapes == 0 and labels == 0 else "differs"
        where = ""
        if verdict == "differs":
            box = extent.to_dtype(dbu)
            where = f"{box.left:.2f},{box.bottom:.2f} {box.right:.2f},{box.top:.2f}"
        lines.append([f"{key[0]}/{key[1]}", name, kind, verdict,
                      str(shapes) if verdict == "differs" else "",
                      str(labels) if verdict == "differs" else "", where])
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()
            for line in [header] + lines]


def main():
    args = parse_args()
    started = time.time()

    # Read the names and both layouts
    names_path, names = read_layer_names(args.layer_properties)
    groups = layer_groups(names)
    say(f"{len(names)} layer names from {names_path}")
    BASE.update(read_layout(args.base, args.top))
    NEW.update(read_layout(args.new, args.top))
    if BASE["top"].name != NEW["top"].name:
        say(f"note: the top cells are named {BASE['top'].name} and {NEW['top'].name}")
    dbu = BASE["layout"].dbu
    if abs(dbu - NEW["layout"].dbu) > 1e-9:
        stop(f"the database units differ: {dbu} and {NEW['layout'].dbu} um")

    # List the layers of either file, with an empty layer where a file lacks one
    keys = sorted(layers_with_shapes(BASE) | layers_with_shapes(NEW))
    labelled = layers_with_labels(BASE) | layers_with_labels(NEW)
    for key in keys:
        for side in (BASE, NEW):
            side["layout"].layer(db.LayerInfo(*key))
    read_seconds = time.time() - started

    # Compare every layer
    jobs = max(1, args.jobs)
    say(f"comparing {len(keys)} layers with {jobs} jobs")
    results = run_layers(keys, labelled, jobs)
    compare_seconds = time.time() - started - read_seconds

    # Print the verdict of every layer
    rows = []
    for key in keys:
        shapes, labels, extent = results[key]
        name = names.get(key, f"{key[0]}/{key[1]}")
        rows.append((key, name, layer_class(key, names, groups), shapes, labels, extent))
    for line in format_table(rows, dbu):
        print(line)
    differing = [row for row in rows if row[3] or row[4]]

    # Write the differing layers
    if args.report:
        with open(args.report, "w") as report:
            report.write(f"base {args.base}\nnew  {args.new}\n\n")
            if differing:
                report.write("\n".join(format_table(differing, dbu)) + "\n")
            else:
                report.write("no layer differs\n")
        say(f"wrote {args.report}")

    say(f"{len(keys)} layers compared in {time.time() - started:.1f} s "
        f"(reading {read_seconds:.1f} s, comparing {compare_seconds:.1f} s, {jobs} jobs)")

    listed = ", ".join(f"{row[1]} {row[0][0]}/{row[0][1]}" for row in differing) or "none"
    refused = [row for row in differing if row[2] in ("front end", "contact")]
    if refused:
        layers = ", ".join(f"{row[1]} {row[0][0]}/{row[0][1]} ({row[2]})" for row in refused)
        print(f"compare_gds: FAIL, {len(refused)} front-end or contact layers differ: {layers}", flush=True)
        sys.exit(1)
    masks = dict.fromkeys(row[1].split(".")[0] for row in differing if row[3])
    say(f"masks to change: {', '.join(masks) or 'none'}")
    print(f"compare_gds: PASS, {len(differing)} layers differ: {listed}", flush=True)


if __name__ == "__main__":
    main()
