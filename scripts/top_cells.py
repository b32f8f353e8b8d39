# ==============================================================================
# top_cells.py
# Top-level cells by origin, with area and storm power
# ==============================================================================

import argparse
import collections
import csv
import json
import re
import sys

import odb

# Stage databases in flow order, and what each one adds
STAGES = [
    ("2_1_floorplan",  "synthesis"),
    ("2_3_taps",       "taps"),
    ("2_5_scan",       "scan swap"),
    ("3_1_global",     "global placement"),
    ("3_2_stitch",     "scan stitch"),
    ("3_3_repair",     "placement repair"),
    ("3_4_detail",     "detailed placement"),
    ("4_1_cts",        "clock tree"),
    ("4_2_cts_repair", "repair after the tree"),
    ("5_1_grt",        "repair at global route"),
    ("5_2_route",      "detailed route"),
    ("5_3_eco",        "repair round"),
    ("5_4_electrical", "touch-up"),
    ("5_5_swap",       "flavour swap"),
    ("final",          "fill"),
]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def origin_class(name, master, stage):
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("TIE"):
        return "tie cells"
    if master == "isq_slice":
        return "slices"
    if stage == "synthesis":
        return "synthesized registers" if REGISTER.match(master) else "synthesized logic"
    if name.startswith("hold"):
        return f"hold buffers, {stage}"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("input") or name.startswith("output") or name.startswith("scan_out_buffer"):
        return "port buffers"
    if name.startswith("eco_scan"):
        return "scan path buffers, repair round"
    return f"long-wire and repair buffers, {stage}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_build")
    parser.add_argument("signoff_run", help="the top's sign-off folder, with report.json and power/instances.tsv")
    args = parser.parse_args()

    # First stage that holds each cell, and the cells that each stage removed
    first_stage = {}
    removed = collections.OrderedDict()
    previous = set()
    for stage, label in STAGES:
        db, block = read_block(f"{args.top_build}/{stage}.odb")
        names = {inst.getName() for inst in block.getInsts()}
        for name in names:
            first_stage.setdefault(name, label)
        removed[label] = len(previous - names)
        previous = names
        if stage == "5_2_route":
            routed = {inst.getName(): inst.getLocation() for inst in block.getInsts()}
        if stage != "final":
            odb.dbDatabase.destroy(db)
    dbu = block.getDbUnitsPerMicron()

    # Storm power of each top-level cell. Each slice counts with the power of
    # its own run, which the report gives for all eight together.
    with open(f"{args.signoff_run}/report.json") as report:
        figures = report.read()
    figures = json.loads(figures)["checks"]["power"]["figures"]
    total_power = figures["power_mw"]["value"] / 1e3
    slice_power = figures["macro_power_mw"]["value"] / 1e3 / 8
    power = {}
    with open(f"{args.signoff_run}/power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])

    rows = collections.OrderedDict()
    missing = []
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        kind = origin_class(name, master.getName(), first_stage[name])
        area = master.getWidth() * master.getHeight() / dbu / dbu
        watts = slice_power if kind == "slices" else power.get(name.replace("\\", ""))
        if watts is None:
            missing.append(name)
            watts = 0.0
        count, class_area, class_power = rows.get(kind, (0, 0.0, 0.0))
        rows[kind] = (count + 1, class_area + area, class_power + watts)
    if missing:
        print(f"top_cells: FAIL: {len(missing)} cells without a power figure, e.g. {missing[:3]}")
        sys.exit(1)

    order = ["synthesized logic", "synthesized registers", "tie cells", "port buffers", "clock tree"]
    order += sorted(kind for kind in rows if kind.startswith("long-wire"))
    order += sorted(kind for kind in rows if kind.startswith("hold"))
    order += ["scan path buffers, repair round", "slices", "taps", "fill"]
    stage_rank = {label: index for index, (_, label) in enumerate(STAGES)}
    def rank(kind):
        return stage_rank.get(kind.split(", ")[-1], -1)
    order = sorted(set(order) & set(rows), key=lambda kind: (order.index(kind) if not "," in kind else
                                                          order.index(kind) + rank(kind) / 100.0))
    unlisted = set(rows) - set(order)
    if unlisted:
        print(f"top_cells: FAIL: classes without a place in the table: {sorted(unlisted)}")
        sys.exit(1)

    print(f"{'Class':50s} {'Cells':>8s} {'Area um2':>10s} {'Power mW':>9s}")
    logic = [0, 0.0, 0.0]
    for kind in order:
        count, area, watts = rows[kind]
        print(f"{kind:50s} {count:8d} {area:10.1f} {watts * 1e3:9.3f}")
        if kind not in ("slices", "taps", "fill"):
            logic = [logic[0] + count, logic[1] + area, logic[2] + watts]
    print(f"{'top cells without slices, taps and fill':50s} {logic[0]:8d} {logic[1]:10.1f} {logic[2] * 1e3:9.3f}")
    listed = sum(watts for _, _, watts in rows.values())
    if abs(listed - total_power) > 1e-5:
        print(f"top_cells: FAIL: the classes add up to {listed * 1e3:.3f} mW, and the power check gives {total_power * 1e3:.3f} mW")
        sys.exit(1)
    print(f"total {total_power * 1e3:.3f} mW, as the power check gives")

    print("cells removed: " + ", ".join(f"{count} by {label}" for label, count in removed.items() if count))

    # Port buffers that the round moved. The round reports the change in the
    # cell count as cells added, and these stand where long-wire buffers of
    # the routed top stood, moved rather than added.
    moved = []
    for bterm in block.getBTerms():
        loads = [iterm for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
        if len(loads) != 1:
            continue
        inst = loads[0].getInst()
        before = routed.get(inst.getName())
        if before is None or before == inst.getLocation():
            continue
        box = bterm.getBBox()
        port_x = (box.xMin() + box.xMax()) / 2 / dbu
        port_y = (box.yMin() + box.yMax()) / 2 / dbu
        x, y = inst.getLocation()
        moved.append((bterm.getName(), inst, port_x, port_y, x / dbu, y / dbu,
                      ((x - before[0]) ** 2 + (y - before[1]) ** 2) ** 0.5 / dbu))
    print(f"port buffers moved by the repair round: {len(moved)}")
    if moved:
        kinds = collections.Counter(origin_class(inst.getName(), inst.getMaster().getName(), first_stage[inst.getName()])
                                    for _, inst, *_ in moved)
        print("  added by: " + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common()))
        masters = collections.Counter(inst.getMaster().getName() for _, inst, *_ in moved)
        print("  cells: " + ", ".join(f"{count} {master}" for master, count in masters.most_common()))
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for _, inst, *_ in moved) / dbu / dbu
        watts = sum(power[inst.getName().replace("\\", "")] for _, inst, *_ in moved)
        print(f"  area {area:.1f} um2, storm power {watts * 1e3:.3f} mW")
        gaps = [abs(y - port_y) for _, _, _, port_y, _, y, _ in moved]
        xs = [x for _, _, _, _, x, _, _ in moved]
        ys = sorted({round(y, 3) for _, _, _, _, _, y, _ in moved})
        shifts = [shift for *_, shift in moved]
        print(f"  x {min(xs):.1f} to {max(xs):.1f} um, y {', '.join(f'{y:.3f}' for y in ys)} um, "
              f"{min(gaps):.2f} to {max(gaps):.2f} um from the port's centre in y, "
              f"moved {min(shifts):.1f} to {max(shifts):.1f} um")
        for port, inst, port_x, port_y, x, y, shift in sorted(moved, key=lambda item: item[4])[:3]:
            print(f"  {port} at ({port_x:.3f}, {port_y:.3f}): {inst.getName()} {inst.getMaster().getName()} "
                  f"at ({x:.3f}, {y:.3f}), moved {shift:.1f} um")

main()
