# ============================================================================
# spares.py : the final layout's spare cell groups held to their plan
# ============================================================================
#
# Used by check_floorplan on the final layout, with the repaired layout that
# the spares stage read as the base. The plan is flow/spare_settings.tcl.

import re

import numpy as np

SPARE_NAME = re.compile(r"^(?P<prefix>[a-z]+)_(?P<column>\d+)_(?P<row>\d+)_(?P<tag>[a-z]+)(?P<index>\d+)$")
REPEATER = re.compile(r"^(BUF|INV|CKINV|CLKBUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"(DFF|^SDF)")
SUPPLY_PINS = {"VDD", "VSS"}


def group_plan(settings):
    """Tag, master and count of each member of a group, in plan order."""
    words = settings["spare_group"].split()
    if len(words) % 3:
        raise ValueError("spare_group is not a list of tag, master and count")
    return [(words[k], words[k + 1], int(words[k + 2])) for k in range(0, len(words), 3)]


def pairs(text):
    words = text.split()
    return {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)}


def keep_out_boxes(design, masters, halo):
    boxes = []
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            width, height = master["width"], master["height"]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((component["x"] - halo, component["y"] - halo,
                          component["x"] + width + halo, component["y"] + height + halo))
    return boxes


def inside(boxes, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def centre(component, masters):
    master = masters[component["master"]]
    return component["x"] + master["width"] / 2.0, component["y"] + master["height"] / 2.0


def check_spares(report, design, base, masters, directions, core, settings):
    plan = group_plan(settings)
    prefix = settings["spare_prefix"]
    tie_tag = settings["spare_tie_tag"]
    flop_tag = settings["spare_flop_tag"]
    halo = float(settings["macro_halo"])
    pitch = float(settings["spare_pitch"])
    reach = float(settings["spare_reach"])
    clock_reach = float(settings["spare_clock_reach"])
    capacity = pairs(settings["spare_capacity"])
    members = {tag: (master, count) for tag, master, count in plan}
    llx, lly, urx, ury = core
    columns = max(1, round((urx - llx) / pitch))
    rows = max(1, round((ury - lly) / pitch))
    pitch_x = (urx - llx) / columns
    pitch_y = (ury - lly) / rows
    # Groups are named by the node of a lattice at the pitch over this even
    # number of divisions; the grid's points are the middle nodes
    divisions = int(float(settings.get("spare_node_divisions", "2")))
    middle = divisions // 2

    # The design's registers: a group holds flops only where one lies within
    # the clock reach of its lattice node
    registers = np.array([centre(c, masters) for c in design["components"]
                          if FLOP.search(c["master"]) and not c["name"].startswith(prefix + "_")]).reshape(-1, 2)

    def register_within(x, y, distance):
        return bool(registers.size) and bool(((np.abs(registers[:, 0] - x) + np.abs(registers[:, 1] - y)) <= distance).any())

    # Pins of each instance, and the pins on each net
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    # -- names and groups ---------------------------------------------------
    groups = {}
    bad_names = []
    for component in design["components"]:
        if not component["name"].startswith(prefix + "_"):
            continue
        match = SPARE_NAME.match(component["name"])
        if not match or match.group("prefix") != prefix or match.group("tag") not in members:
            bad_names.append(component["name"])
            continue
        key = (int(match.group("column")), int(match.group("row")))
        groups.setdefault(key, []).append((match.group("tag"), int(match.group("index")), component))
    problems = []
    for name in bad_names:
        problems.append("%s does not follow %s_<column>_<row>_<cell><n>" % (name, prefix))
    for key, cells in sorted(groups.items()):
        found = {}
        for tag, index, component in cells:
            master, count = members[tag]
            if component["master"] != master:
                problems.append("%s is %s, not %s" % (component["name"], component["master"], master))
            if index >= count:
                problems.append("%s is beyond the group's %d %s cells" % (component["name"], count, tag))
            found.setdefault(tag, set()).add(index)
        node_x = llx + key[0] * pitch_x / divisions
        node_y = lly + key[1] * pitch_y / divisions
        with_flops = register_within(node_x, node_y, clock_reach)
        for tag, (master, count) in members.items():
            if tag == flop_tag and not with_flops:
                if found.get(tag):
                    problems.append("group %d_%d holds flops with no register within %.0f um of its node" % (key[0], key[1], clock_reach))
                continue
            if found.get(tag, set()) != set(range(count)):
                problems.append("group %d_%d holds %d of its %d %s cells" % (key[0], key[1], len(found.get(tag, ())), count, tag))
    if problems:
        report.fail("spare groups", "%d problems, such as %s" % (len(problems), problems[0]))
    else:
        flopless = sum(1 for cells in groups.values() if not any(tag == flop_tag for tag, _, _ in cells))
        report.passed("spare groups", "%d groups of %d cells (%s), %d of them without flops, as no register lies "
                      "within %.0f um of their node; all named by column and row"
                      % (len(groups), sum(count for _, _, count in plan),
                         ", ".join("%d %s" % (count, master) for _, master, count in plan), flopless, clock_reach))

    # -- the grid's points ----------------------------------------------------
    keep_outs = keep_out_boxes(design, masters, halo)
    missing = []
    points = 0
    for i in range(columns):
        for j in range(rows):
            x = llx + (i + 0.5) * pitch_x
            y = lly + (j + 0.5) * pitch_y
            if inside(keep_outs, x, y):
                continue
            points += 1
            node = (divisions * i + middle, divisions * j + middle)
            if node not in groups:
                missing.append("(%.2f, %.2f), column %d row %d" % (x, y, node[0], node[1]))
    if missing:
        report.fail("spare grid", "%d of %d grid points have no group, such as %s" % (len(missing), points, missing[0]))
    else:
        report.passed("spare grid", "a group at each of the %d points of the %d x %d grid (%.2f x %.2f um) outside the keep-outs; "
                      "%d groups added for capacity" % (points, columns, rows, pitch_x, pitch_y, len(groups) - points))

    # -- capacity at every point of the standard-cell area ------------------
    xs = np.arange(llx + 0.5, urx, 1.0)
    ys = np.arange(lly + 0.5, ury, 1.0)
    gx, gy = np.meshgrid(xs, ys)
    gx = gx.ravel()
    gy = gy.ravel()
    on_rows = np.zeros(gx.shape, dtype=bool)
    height = float(settings["row_height"])
    for row in design["rows"]:
        on_rows |= (gx >= row["x"]) & (gx <= row["x"] + row["width"]) & (gy >= row["y"]) & (gy <= row["y"] + height)
    for box in keep_outs:
        on_rows &= ~((gx >= box[0]) & (gx <= box[2]) & (gy >= box[1]) & (gy <= box[3]))
    gx = gx[on_rows]
    gy = gy[on_rows]
    short = []
    least = {}
    near_registers = np.zeros(gx.shape, dtype=bool)
    for px, py in registers:
        near_registers |= (np.abs(gx - px) + np.abs(gy - py)) <= clock_reach
    for tag, wanted in capacity.items():
        places = np.array([centre(component, masters) for cells in groups.values()
                           for cell_tag, _, component in cells if cell_tag == tag]).reshape(-1, 2)
        counts = np.zeros(gx.shape, dtype=int)
        for px, py in places:
            counts += (np.abs(gx - px) + np.abs(gy - py)) <= reach
        judged = near_registers if tag == flop_tag else np.ones(gx.shape, dtype=bool)
        least[tag] = int(counts[judged].min()) if judged.any() else 0
        where = np.nonzero((counts < wanted) & judged)[0]
        if where.size:
            k = where[0]
            short.append("%d points have fewer than %d %s within %.0f um, such as (%.1f, %.1f) with %d"
                         % (where.size, wanted, tag, reach, gx[k], gy[k], counts[k]))
    if not gx.size:
        report.fail("spare capacity", "no point of the standard-cell area was found on the rows")
    elif short:
        for text in short:
            report.fail("spare capacity", text)
    else:
        report.passed("spare capacity", "at each of %d points (1 um apart) of the standard-cell area, within %.0f um: %s; "
                      "flops judged at the %d points with a register within %.0f um"
                      % (gx.size, reach, ", ".join("%d %s (at least %d)" % (least[tag], tag, wanted) for tag, wanted in capacity.items()),
                         int(near_registers.sum()), clock_reach))

    # -- ties, open outputs ----------------------------------------------------
    floating = []
    untied = []
    loaded = []
    for key, cells in sorted(groups.items()):
        tie = [component for tag, _, component in cells if tag == tie_tag]
        tie_net = None
        if tie:
            tie_pins = [pin for pin, direction in directions[tie[0]["master"]].items() if direction == "OUTPUT"]
            tie_net = net_of.get((tie[0]["name"], tie_pins[0])) if tie_pins else None
        for tag, _, component in cells:
            name = component["name"]
            for pin, direction in directions[component["master"]].items():
                if pin in SUPPLY_PINS:
                    continue
                net = net_of.get((name, pin))
                if direction == "INPUT":
                    if net is None:
                        floating.append("%s/%s" % (name, pin))
                    elif tag != flop_tag or pin == "D":
                        if net != tie_net:
                            untied.append("%s/%s on %s" % (name, pin, net))
                elif direction == "OUTPUT" and tag not in (tie_tag, flop_tag) and net is not None:
                    others = [p for p in design["nets"][net] if p != (name, pin)]
                    if others:
                        loaded.append("%s/%s drives %s/%s" % (name, pin, others[0][0], others[0][1]))
        if tie_net is not None:
            for inst, pin in design["nets"][tie_net]:
                group_names = {component["name"] for _, _, component in cells}
                if inst not in group_names:
                    loaded.append("tie %s drives %s/%s outside its group" % (tie[0]["name"], inst, pin))
    if floating:
        report.fail("spare inputs", "%d floating inputs, such as %s" % (len(floating), floating[0]))
    elif untied:
        report.fail("spare inputs", "%d inputs not on their group's tie cell, such as %s" % (len(untied), untied[0]))
    else:
        report.passed("spare inputs", "every gate input and flop D on its group's tie-low cell; flop clock, scan enable and scan input connected")
    if loaded:
        report.fail("spare outputs", "%d loaded, such as %s" % (len(loaded), loaded[0]))
    else:
        report.passed("spare outputs", "no spare gate or tie cell drives anything outside its group")
    return groups, net_of


def clock_source(design, masters_of, net_of, drivers, net, clock_net):
    """Whether a net is reached from the clock port through repeaters and
    clock gates, and whether a clock gate stands on the way."""
    gated = False
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net == clock_net:
            return True, gated
        driver = drivers.get(net)
        if driver is None:
            return False, gated
        inst, _ = driver
        master = masters_of.get(inst, "")
        if CLOCK_GATE.match(master):
            gated = True
            net = net_of.get((inst, "CLK"))
        elif REPEATER.match(master):
            net = net_of.get((inst, "A"))
        else:
            return False, gated
    return False, gated


def next_flops(name, net_of, loads_on, masters_of):
    """The flops that a flop's scan output (QN) reaches through repeaters."""
    reached = []
    todo = [net_of.get((name, "QN"))]
    seen = set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in loads_on.get(net, []):
            master = masters_of.get(inst, "")
            if REPEATER.match(master):
                todo.append(net_of.get((inst, "Y")))
            else:
                reached.append(inst)
    return reached


def check_spare_flops(report, design, groups, net_of, directions, settings, chains):
    flop_tag = settings["spare_flop_tag"]
    clock_port = settings["clock_port"]
    scan_enable = settings["scan_enable_port"]
    masters_of = {c["name"]: c["master"] for c in design["components"]}
    port_net = {pin["name"]: pin["net"] for pin in design["pins"]}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst != "PIN" and directions.get(masters_of.get(inst, ""), {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    flops = [component["name"] for cells in groups.values() for tag, _, component in cells if tag == flop_tag]
    flop_set = set(flops)
    off_tree = []
    gated = 0
    off_enable = []
    to_design = []
    loads_on = {}
    for (inst, pin), net in net_of.items():
        if directions.get(masters_of.get(inst, ""), {}).get(pin) == "INPUT":
            loads_on.setdefault(net, []).append((inst, pin))
    for name in flops:
        on_tree, behind_gate = clock_source(design, masters_of, net_of, drivers, net_of.get((name, "CLK")), port_net.get(clock_port))
        if not on_tree:
            off_tree.append(name)
        gated += behind_gate
        if behind_gate:
            # The flop that its scan output reaches, through repeaters: in
            # functional mode a spare behind a clock gate may feed only
            # spares, so that its held value reaches no design register
            reached = next_flops(name, net_of, loads_on, masters_of)
            if any(other not in flop_set for other in reached):
                to_design.append(name)
        on_enable, _ = clock_source(design, masters_of, net_of, drivers, net_of.get((name, "SE")), port_net.get(scan_enable))
        if not on_enable:
            off_enable.append(name)
    if off_tree:
        report.fail("spare clocks", "%d spare flops are not clocked from the tree, such as %s" % (len(off_tree), off_tree[0]))
    else:
        report.passed("spare clocks", "%d spare flops on leaf nets of the clock tree, %d of them behind a clock gate"
                      % (len(flops), gated))
    if to_design:
        report.fail("spare runs", "%d spare flops behind a clock gate feed a design register's scan input, such as %s"
                    % (len(to_design), to_design[0]))
    else:
        report.passed("spare runs", "%d spare flops behind a clock gate, each feeding only spare flops; every spare "
                      "flop that feeds a design register is on the ungated branch" % gated)
    if off_enable:
        report.fail("spare scan enable", "%d spare flops are not on the scan enable, such as %s" % (len(off_enable), off_enable[0]))
    else:
        report.passed("spare scan enable", "every spare flop's SE is on the scan enable")

    if isinstance(chains, str):
        report.fail("spare chains", chains)
        return
    in_chain = {}
    for index, (_, _, members) in enumerate(chains):
        for name in members:
            in_chain[name] = index
    outside = [name for name in flops if name not in in_chain]
    if outside:
        report.fail("spare chains", "%d spare flops are in no scan chain, such as %s" % (len(outside), outside[0]))
    else:
        per_chain = [sum(1 for name in flops if in_chain[name] == index) for index in range(len(chains))]
        report.passed("spare chains", "every spare flop is in a chain: %d to %d a chain" % (min(per_chain), max(per_chain)))


def check_unmoved(report, design, base, masters):
    spacer = {name for name, master in masters.items() if master["class"] == "CORE SPACER"}
    now = {c["name"]: c for c in design["components"] if c["master"] not in spacer}
    moved = []
    missing = []
    kept = 0
    for component in base["components"]:
        if component["master"] in spacer:
            continue
        other = now.get(component["name"])
        if other is None:
            missing.append(component["name"])
            continue
        kept += 1
        for key in ("master", "x", "y", "orient"):
            if other[key] != component[key]:
                moved.append("%s %s %s -> %s" % (component["name"], key, component[key], other[key]))
                break
    if missing:
        report.fail("unmoved", "%d instances of the base layout are gone, such as %s" % (len(missing), missing[0]))
    if moved:
        report.fail("unmoved", "%d instances of the base layout changed, such as %s" % (len(moved), moved[0]))
    if not missing and not moved:
        report.passed("unmoved", "all %d instances of the base layout (fill aside) keep master, place and orientation" % kept)
