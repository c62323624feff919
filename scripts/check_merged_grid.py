# Merged supply grid EM and IR

import os
import re
import resource
import sys
import time
import tomllib

import numpy
import odb
from scipy import sparse
from scipy.sparse import csgraph
from scipy.sparse import linalg

FACTOR = 1.25
LIMIT = 0.6
IR_PCT = 2.0
SUPPLY_V = 1.2
NETS = ("VDD", "VSS")
TAPS_PER_NET = 6
PIECE_UM = 5.0
BIN_UM = 20.0
RESIDUAL_LIMIT = 1e-9
LISTED = 5
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
SIMPLIFICATIONS = (
    "straps are modelled along their centre lines, each segment at the narrow side of its shape",
    f"a via array is cut into pieces no longer than {PIECE_UM:.0f} um or its width, and a piece's cuts share its current evenly",
    "an SRAM's current is split evenly over the grid vias on its supply pins, and the pins themselves carry no current here",
    "each tap is a point at the centre that sign-off's ir check is given",
    "every partition draws the partition run's workload power, cell by cell",
)
START = time.time()


def say(message):
    print(f"check_merged_grid: {message}", flush=True)


def stop(message):
    say(f"FAIL, {message}")
    sys.stdout.flush()
    os._exit(1)


def need(path):
    if not os.path.exists(path):
        stop(f"{path} does not exist")
    return path


def read_tech(path):
    """Layer name to (type, resistance, DC limit) from the technology LEF."""
    layers = {}
    layer = None
    for line in open(need(path)):
        line = line.split("#", 1)[0]
        match = re.match(r"LAYER\s+(\S+)\s*$", line)
        if match and layer is None:
            layer = match.group(1)
            layers[layer] = {"type": None, "ohms": None, "limit": None}
            continue
        if layer is None:
            continue
        if re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
            continue
        match = re.match(r"\s*TYPE\s+(\S+)\s*;", line)
        if match:
            layers[layer]["type"] = match.group(1)
        match = re.match(r"\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;", line)
        if match:
            layers[layer]["ohms"] = float(match.group(1))
        match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
        if match:
            layers[layer]["limit"] = float(match.group(1))
    if not any(entry["limit"] for entry in layers.values()):
        stop(f"no DCCURRENTDENSITY in {path}")
    return layers


def read_power(path):
    """Instance name to total watts, from a sign-off power/instances.tsv."""
    power = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            stop(f"{path} has no instance and total_w columns: {header}")
        name_at, total_at = header.index("instance"), header.index("total_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                power[fields[name_at]] = float(fields[total_at])
            except ValueError:
                stop(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not power:
        stop(f"{path} lists no instance")
    return power


def read_sources(path, net):
    """The taps of one net, as sign-off's ir check is given them."""
    with open(need(path), "rb") as stream:
        config = tomllib.load(stream)
    taps = config.get("power", {}).get("sources", {}).get(net)
    if not taps:
        stop(f"{path} gives no power.sources.{net}")
    return taps


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, need(path))
    block = db.getChip().getBlock()
    if block is None:
        stop(f"{path} holds no block")
    return db, block


# Orientations as (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
           "MX": (1, 0, 0, -1), "MY": (-1, 0, 0, 1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}


class Place:
    """An instance's orientation and origin in the top."""

    def __init__(self, orient="R0", origin=(0, 0)):
        if orient not in ORIENTS:
            stop(f"unknown orientation {orient}")
        self.matrix = ORIENTS[orient]
        self.origin = origin

    def point(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y + self.origin[0], c * x + d * y + self.origin[1]

    def rect(self, x0, y0, x1, y1):
        xa, ya = self.point(x0, y0)
        xb, yb = self.point(x1, y1)
        return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


class Grid:
    """One net's merged resistive network."""

    def __init__(self, net, tech, dbu):
        self.net = net
        self.tech = tech
        self.dbu = dbu
        self.layers = []
        self.layer_ids = {}
        self.owners = []
        self.owner_ids = {}
        self.raw_shapes = []
        self.raw_vias = []
        self.pieces = {}
        self.node_keys = {}
        self.node_x = []
        self.node_y = []
        self.node_layer = []
        self.node_owner = []
        self.free = {}
        self.joins = []
        self.parallel = []
        self.injection = {}
        self.sources = []

    def layer_id(self, name):
        if name not in self.layer_ids:
            entry = self.tech.get(name)
            if entry is None or entry["ohms"] is None or entry["limit"] is None:
                stop(f"layer {name} has no resistance or DC limit in the technology LEF")
            self.layer_ids[name] = len(self.layers)
            self.layers.append(name)
        return self.layer_ids[name]

    def owner_id(self, name):
        if name not in self.owner_ids:
            self.owner_ids[name] = len(self.owners)
            self.owners.append(name)
        return self.owner_ids[name]

    # Gather shapes and via pieces
    def collect(self, block, place, owner):
        net = block.findNet(self.net)
        if net is None:
            stop(f"net {self.net} is not in {block.getName()}")
        owner = self.owner_id(owner)
        count = 0
        for swire in net.getSWires():
            for box in swire.getWires():
                count += 1
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via is None:
                        stop(f"a via of {self.net} in {block.getName()} has no definition")
                    origin = box.getViaXY()
                    for cut, lower, upper, dx, dy, cuts in self.via_pieces(block, via):
                        x, y = place.point(origin[0] + dx, origin[1] + dy)
                        self.raw_vias.append((cut, lower, upper, round(x), round(y), cuts, owner))
                else:
                    rect = place.rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    self.raw_shapes.append((self.layer_id(box.getTechLayer().getName()), *rect, owner))
        if not count:
            stop(f"net {self.net} of {block.getName()} has no grid shapes")

    def via_pieces(self, block, via):
        key = (block.getName(), via.getName())
        if key in self.pieces:
            return self.pieces[key]
        cuts = []
        metals = {}
        cut_layer = None
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is None:
                continue
            if layer.getType() == "CUT":
                cut_layer = layer.getName()
                cuts.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            else:
                metals[layer.getName()] = layer.getRoutingLevel()
        if cut_layer is None or len(metals) != 2:
            stop(f"via {via.getName()} is not one cut layer between two metals")
        lower, upper = sorted(metals, key=metals.get)
        centres = numpy.array(cuts)
        spans = numpy.ptp(centres, axis=0)
        along = centres[:, 0] if spans[0] >= spans[1] else centres[:, 1]
        length = max(PIECE_UM * self.dbu, min(spans))
        index = numpy.floor((along - along.min()) / length).astype(int)
        pieces = []
        for piece in numpy.unique(index):
            members = centres[index == piece]
            pieces.append((self.layer_id(cut_layer), self.layer_id(lower), self.layer_id(upper),
                           members[:, 0].mean(), members[:, 1].mean(), len(members)))
        self.pieces[key] = pieces
        return pieces

    # Join collinear shapes of one width into one
    def merge_shapes(self):
        groups = {}
        for layer, x0, y0, x1, y1, owner in self.raw_shapes:
            horizontal = (x1 - x0) >= (y1 - y0)
            if horizontal:
                key = (layer, True, y0, y1)
                groups.setdefault(key, []).append((x0, x1, owner))
            else:
                key = (layer, False, x0, x1)
                groups.setdefault(key, []).append((y0, y1, owner))
        shapes = []
        for (layer, horizontal, low, high), spans in groups.items():
            spans.sort()
            start, end, owner = spans[0]
            for span_start, span_end, span_owner in spans[1:]:
                if span_start <= end:
                    end = max(end, span_end)
                    continue
                shapes.append((layer, horizontal, low, high, start, end, owner))
                start, end, owner = span_start, span_end, span_owner
            shapes.append((layer, horizontal, low, high, start, end, owner))
        self.index_shapes(shapes)

        # Drop shapes that lie inside another, which add no metal
        inside = set()
        step = BIN_UM * self.dbu
        for index, (x0, y0, x1, y1) in enumerate(self.shape_box):
            for other in self.bins[(self.shape_layer[index], int(x0 // step), int(y0 // step))]:
                u0, v0, u1, v1 = self.shape_box[other]
                if other != index and other not in inside and u0 <= x0 and v0 <= y0 and x1 <= u1 and y1 <= v1:
                    inside.add(index)
                    break
        self.index_shapes([shape for index, shape in enumerate(shapes) if index not in inside])
        say(f"{self.net}: {len(self.raw_shapes)} shapes joined into {len(shapes)} straps and rails, "
            f"{len(inside)} inside others dropped, {len(self.raw_vias)} via pieces")

    def index_shapes(self, shapes):
        self.shape_layer = numpy.array([shape[0] for shape in shapes])
        self.shape_horizontal = numpy.array([shape[1] for shape in shapes])
        self.shape_owner = numpy.array([shape[6] for shape in shapes])
        self.shape_box = numpy.array([(shape[4], shape[2], shape[5], shape[3]) if shape[1] else
                                      (shape[2], shape[4], shape[3], shape[5]) for shape in shapes], dtype=float)
        self.shape_positions = [[] for _ in shapes]
        self.bins = {}
        step = BIN_UM * self.dbu
        for index, (x0, y0, x1, y1) in enumerate(self.shape_box):
            layer = self.shape_layer[index]
            for i in range(int(x0 // step), int(x1 // step) + 1):
                for j in range(int(y0 // step), int(y1 // step) + 1):
                    self.bins.setdefault((layer, i, j), []).append(index)

    def rail_node(self, layer, x0, y0, x1, y1):
        """A node on every shape of the layer that a cell's pin box overlaps, joined."""
        step = BIN_UM * self.dbu
        x = (x0 + x1) / 2
        nodes = []
        seen = set()
        for i in range(int(x0 // step), int(x1 // step) + 1):
            for j in range(int(y0 // step), int(y1 // step) + 1):
                for index in self.bins.get((layer, i, j), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    u0, v0, u1, v1 = self.shape_box[index]
                    if u0 <= x <= u1 and v0 <= y1 and y0 <= v1:
                        nodes.append(self.shape_node(index, x, (max(v0, y0) + min(v1, y1)) / 2))
        for other in nodes[1:]:
            self.joins.append((nodes[0], other))
        return nodes[0] if nodes else None

    def holding(self, layer, x, y):
        step = BIN_UM * self.dbu
        found = []
        for index in self.bins.get((layer, int(x // step), int(y // step)), ()):
            x0, y0, x1, y1 = self.shape_box[index]
            if x0 <= x <= x1 and y0 <= y <= y1:
                found.append(index)
        return found

    def new_node(self, key, x, y, layer, owner):
        node = len(self.node_x)
        self.node_keys[key] = node
        self.node_x.append(x)
        self.node_y.append(y)
        self.node_layer.append(layer)
        self.node_owner.append(owner)
        return node

    def shape_node(self, index, x, y):
        horizontal = self.shape_horizontal[index]
        position = int(round(x if horizontal else y))
        key = (index, position)
        node = self.node_keys.get(key)
        if node is None:
            x0, y0, x1, y1 = self.shape_box[index]
            if horizontal:
                place = (position, (y0 + y1) / 2)
            else:
                place = ((x0 + x1) / 2, position)
            node = self.new_node(key, *place, self.shape_layer[index], self.shape_owner[index])
            self.shape_positions[index].append((position, node))
        return node

    def node_at(self, layer, x, y, owner=None, free=True):
        """The node of every shape on the layer that holds the point, joined;
        a free node where none does, as between the cuts of a via stack."""
        nodes = [self.shape_node(index, x, y) for index in self.holding(layer, x, y)]
        for other in nodes[1:]:
            self.joins.append((nodes[0], other))
        if nodes:
            return nodes[0]
        if not free:
            return None
        key = (-1 - layer, int(x), int(y))
        node = self.node_keys.get(key)
        if node is None:
            node = self.new_node(key, x, y, layer, owner)
            self.free[node] = layer
        return node

    # Place the nodes of vias and same-layer overlaps
    def connect(self):
        self.via_edges = []
        for cut, lower, upper, x, y, cuts, owner in self.raw_vias:
            bottom = self.node_at(lower, x, y, owner)
            top = self.node_at(upper, x, y, owner)
            self.via_edges.append((bottom, top, cut, cuts, x, y, owner))
        overlaps = 0
        step = BIN_UM * self.dbu
        for index, (x0, y0, x1, y1) in enumerate(self.shape_box):
            layer = self.shape_layer[index]
            seen = set()
            for i in range(int(x0 // step), int(x1 // step) + 1):
                for j in range(int(y0 // step), int(y1 // step) + 1):
                    for other in self.bins.get((layer, i, j), ()):
                        if other <= index or other in seen:
                            continue
                        seen.add(other)
                        u0, v0, u1, v1 = self.shape_box[other]
                        left, right = max(x0, u0), min(x1, u1)
                        bottom, top = max(y0, v0), min(y1, v1)
                        if left <= right and bottom <= top:
                            overlaps += 1
                            self.node_at(layer, (left + right) / 2, (bottom + top) / 2)
                            horizontal = self.shape_horizontal[index]
                            length = (right - left) if horizontal else (top - bottom)
                            widths = (y1 - y0, v1 - v0) if horizontal else (x1 - x0, u1 - u0)
                            if horizontal == self.shape_horizontal[other] and length > max(widths):
                                self.parallel.append(f"{self.layers[layer]} at ({left / self.dbu:.2f}, {bottom / self.dbu:.2f})")
        say(f"{self.net}: {overlaps} overlaps of shapes on one layer joined")

    def inject(self, node, amps):
        self.injection[node] = self.injection.get(node, 0.0) + amps

    # Build, reduce and solve the network
    def solve(self):
        count = len(self.node_x)
        first, second, conductance, kind, layer, size, owner = [], [], [], [], [], [], []
        for index, positions in enumerate(self.shape_positions):
            if len(positions) < 2:
                continue
            positions.sort()
            x0, y0, x1, y1 = self.shape_box[index]
            width = (y1 - y0) if self.shape_horizontal[index] else (x1 - x0)
            ohms = self.tech[self.layers[self.shape_layer[index]]]["ohms"]
            for (start, node_a), (end, node_b) in zip(positions, positions[1:]):
                if end == start:
                    self.joins.append((node_a, node_b))
                    continue
                first.append(node_a)
                second.append(node_b)
                conductance.append(width / (ohms * (end - start)))
                kind.append(0)
                layer.append(self.shape_layer[index])
                size.append(width / self.dbu)
                owner.append(self.shape_owner[index])
        for bottom, top, cut, cuts, x, y, via_owner in self.via_edges:
            first.append(bottom)
            second.append(top)
            conductance.append(cuts / self.tech[self.layers[cut]]["ohms"])
            kind.append(1)
            layer.append(cut)
            size.append(cuts)
            owner.append(via_owner)

        # Join nodes that are one point of touching shapes
        if self.joins:
            pairs = numpy.array(self.joins)
            links = sparse.coo_matrix((numpy.ones(len(pairs)), (pairs[:, 0], pairs[:, 1])), shape=(count, count))
            _, label = csgraph.connected_components(links, directed=False)
        else:
            label = numpy.arange(count)
        joined = int(label.max()) + 1
        chosen = numpy.full(joined, count)
        numpy.minimum.at(chosen, label, numpy.arange(count))
        self.x = numpy.array(self.node_x)[chosen]
        self.y = numpy.array(self.node_y)[chosen]
        self.where_layer = numpy.array(self.node_layer)[chosen]
        self.where_owner = numpy.array(self.node_owner)[chosen]
        count = joined
        first = label[numpy.array(first)]
        second = label[numpy.array(second)]
        conductance = numpy.array(conductance)
        keep = first != second
        if not keep.all():
            say(f"{self.net}: {int((~keep).sum())} elements of zero length dropped")
        self.first, self.second = first[keep], second[keep]
        self.conductance = conductance[keep]
        self.kind = numpy.array(kind)[keep]
        self.layer = numpy.array(layer)[keep]
        self.size = numpy.array(size)[keep]
        self.owner = numpy.array(owner)[keep]

        # Sum injections and sources onto the joined nodes
        load = numpy.zeros(count)
        for node, amps in self.injection.items():
            load[label[node]] += amps
        sources = numpy.unique(label[numpy.array(self.sources)])

        # Find islands that carry current
        graph = sparse.coo_matrix((numpy.ones(len(self.first)), (self.first, self.second)), shape=(count, count))
        parts, part = csgraph.connected_components(graph, directed=False)
        fed = numpy.zeros(parts, dtype=bool)
        fed[part[sources]] = True
        island_load = numpy.bincount(part, weights=load, minlength=parts)
        islands = numpy.flatnonzero(~fed & (island_load > 0))
        self.islands = []
        for island in islands:
            members = numpy.flatnonzero(part == island)
            heaviest = members[numpy.argmax(load[members])]
            self.islands.append((island_load[island], len(members), heaviest))

        # Solve the fed parts with the taps held at zero drop
        active = fed[part] & (numpy.bincount(numpy.concatenate([self.first, self.second]), minlength=count) > 0)
        active[sources] = False
        unknown = numpy.flatnonzero(active)
        matrix = sparse.coo_matrix((numpy.concatenate([self.conductance, self.conductance, -self.conductance, -self.conductance]),
                                    (numpy.concatenate([self.first, self.second, self.first, self.second]),
                                     numpy.concatenate([self.first, self.second, self.second, self.first]))),
                                   shape=(count, count)).tocsr()
        reduced = matrix[unknown][:, unknown].tocsc()
        say(f"{self.net}: solving {len(unknown)} nodes, {len(self.first)} elements, {len(sources)} taps")
        drop = numpy.zeros(count)
        try:
            drop[unknown] = linalg.spsolve(reduced, load[unknown])
        except (RuntimeError, ValueError) as error:
            stop(f"{self.net}: the solver stopped: {error}")
        residual = numpy.linalg.norm(reduced @ drop[unknown] - load[unknown]) / max(numpy.linalg.norm(load[unknown]), 1e-30)
        drawn = -(matrix @ drop)[sources].sum()
        total = load[fed[part]].sum()
        self.residual = residual
        self.balance = abs(drawn - total) / max(total, 1e-30)
        self.drop = drop
        self.total = total
        self.current = (drop[self.first] - drop[self.second]) * self.conductance


def sram_pins(inst, net_name):
    """Supply pin boxes of a placed macro, by layer, in the top."""
    boxes = []
    place = Place(inst.getOrient(), inst.getOrigin())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getName() != net_name:
            continue
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                boxes.append((layer.getName(), place.rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


def power_of(power, name):
    for key in (name, name.replace("\\", ""), name.replace("/", ".")):
        if key in power:
            return power[key]
    return None


def attach_cells(grid, block, net_name, place, owner, power, missing, unplaced):
    """Each cell's current at the centre of its supply pin on its rail."""
    amps = 0.0
    cells = 0
    layer = grid.layer_ids.get("Metal1")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        watts = power_of(power, inst.getName())
        if watts is None:
            missing.append(f"{owner}/{inst.getName()}")
            continue
        if watts <= 0.0:
            continue
        nodes = []
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            box = iterm.getBBox()
            box = place.rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            nodes.append(grid.rail_node(layer, *box) if layer is not None else None)
        if not nodes or None in nodes:
            origin = place.point(*inst.getOrigin())
            unplaced.append(f"{owner}/{inst.getName()} at ({origin[0] / grid.dbu:.2f}, {origin[1] / grid.dbu:.2f})")
            continue
        for node in nodes:
            grid.inject(node, watts * FACTOR / SUPPLY_V / len(nodes))
        amps += watts * FACTOR / SUPPLY_V
        cells += 1
    return cells, amps


def check_net(net_name, top, part, partitions, top_power, part_power, sources_path, tech):
    dbu = top.getDbUnitsPerMicron()
    grid = Grid(net_name, tech, dbu)

    # Top and partitions at their places
    grid.collect(top, Place(), "top")
    for inst in partitions:
        grid.collect(part, Place(inst.getOrient(), inst.getOrigin()), inst.getName())
    grid.merge_shapes()
    grid.connect()
    say(f"{net_name}: {len(grid.node_x)} nodes after vias and overlaps ({time.time() - START:.0f} s)")

    # Joints from the top down to each partition
    top_owner = grid.owner_ids["top"]
    for inst in partitions:
        owner = grid.owner_ids[inst.getName()]
        landed = sum(1 for bottom, _, _, _, _, _, via_owner in grid.via_edges
                     if via_owner == top_owner and grid.node_owner[bottom] == owner)
        say(f"{net_name}: {landed} via pieces of the top land on {inst.getName()}'s straps")

    # Cell currents
    missing, unplaced, idle = [], [], []
    cells, amps = attach_cells(grid, top, net_name, Place(), "top", top_power, missing, unplaced)
    say(f"{net_name}: top, {cells} cells draw {1e3 * amps:.2f} mA")
    if amps <= 0.0:
        idle.append("top")
    for inst in partitions:
        place = Place(inst.getOrient(), inst.getOrigin())
        cells, amps = attach_cells(grid, part, net_name, place, inst.getName(), part_power, missing, unplaced)
        say(f"{net_name}: {inst.getName()} ({inst.getOrient()}), {cells} cells draw {1e3 * amps:.2f} mA")
        if amps <= 0.0:
            idle.append(inst.getName())

    # SRAM currents over the vias that land on their supply pins
    free_nodes = numpy.array(list(grid.free.keys()), dtype=int)
    free_layer = numpy.array([grid.free[node] for node in free_nodes], dtype=int)
    free_x = numpy.array([grid.node_x[node] for node in free_nodes])
    free_y = numpy.array([grid.node_y[node] for node in free_nodes])
    fed_free = set()
    unfed_macros = []
    partition_names = {inst.getName() for inst in partitions}
    for inst in top.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or inst.getName() in partition_names:
            continue
        watts = power_of(top_power, inst.getName())
        if watts is None:
            missing.append(f"top/{inst.getName()}")
            continue
        landing = numpy.zeros(len(free_nodes), dtype=bool)
        for layer_name, (x0, y0, x1, y1) in sram_pins(inst, net_name):
            layer = grid.layer_ids.get(layer_name)
            if layer is None:
                continue
            landing |= (free_layer == layer) & (free_x >= x0) & (free_x <= x1) & (free_y >= y0) & (free_y <= y1)
        feeds = free_nodes[landing]
        if not len(feeds):
            unfed_macros.append(inst.getName())
            continue
        share = watts * FACTOR / SUPPLY_V / len(feeds)
        for node in feeds:
            grid.inject(int(node), share)
            fed_free.add(int(node))
        say(f"{net_name}: {inst.getName()} draws {1e3 * watts * FACTOR / SUPPLY_V:.2f} mA over {len(feeds)} vias")

    # Taps from the sign-off configuration, each on a pin of the net
    pins = []
    for port in top.findNet(net_name).getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                pins.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    taps = read_sources(sources_path, net_name)
    for layer_name, x_um, y_um in taps:
        x, y = x_um * dbu, y_um * dbu
        if not any(name == layer_name and x0 <= x <= x1 and y0 <= y <= y1 for name, x0, y0, x1, y1 in pins):
            stop(f"{net_name} tap at ({x_um}, {y_um}) on {layer_name} is on no pin of the net")
        layer = grid.layer_ids.get(layer_name)
        node = grid.node_at(layer, x, y, free=False) if layer is not None else None
        if node is None:
            stop(f"{net_name} tap at ({x_um}, {y_um}) on {layer_name} meets no grid shape")
        grid.sources.append(node)
    say(f"{net_name}: {len(taps)} taps on {', '.join(sorted({tap[0] for tap in taps}))}")

    findings = []
    if missing:
        findings.append(f"{len(missing)} cells have no workload power, as {', '.join(missing[:LISTED])}")
    if unplaced:
        findings.append(f"{len(unplaced)} cells meet no Metal1 rail of {net_name}, as {', '.join(unplaced[:LISTED])}")
    # Side-by-side overlaps would count their common metal twice
    if grid.parallel:
        findings.append(f"{len(grid.parallel)} {net_name} shapes overlap side by side, which the model "
                        f"cannot judge, as {', '.join(grid.parallel[:LISTED])}")
    if idle:
        findings.append(f"no cell current on {net_name} in {', '.join(idle)}")
    if unfed_macros:
        findings.append(f"{len(unfed_macros)} macros have no grid via on their {net_name} pins: {', '.join(unfed_macros)}")
    if len(taps) != TAPS_PER_NET:
        findings.append(f"{len(taps)} taps on {net_name}, where the supply plan has {TAPS_PER_NET}")

    # Dangling via ends, reported only
    ends = numpy.bincount(numpy.array([edge[0] for edge in grid.via_edges] + [edge[1] for edge in grid.via_edges]),
                          minlength=len(grid.node_x))
    dangling = {}
    for node, layer in grid.free.items():
        if ends[node] == 1 and node not in fed_free:
            dangling[grid.layers[layer]] = dangling.get(grid.layers[layer], 0) + 1
    for layer_name, number in sorted(dangling.items()):
        say(f"{net_name}: {number} via ends on {layer_name} meet no shape and carry no current")

    grid.solve()
    return grid, findings


def report(grid, order):
    """EM per layer, drop per rail; returns the findings."""
    findings = []
    dbu = grid.dbu
    net = grid.net
    say(f"{net}: {1e3 * grid.total:.2f} mA drawn, taps deliver it within {100 * grid.balance:.1e}%, "
        f"relative residual {grid.residual:.1e}")
    if not numpy.isfinite(grid.residual) or grid.residual > RESIDUAL_LIMIT or grid.balance > 1e-6:
        findings.append(f"{net}: the solver did not converge (residual {grid.residual:.1e}, balance {grid.balance:.1e})")
    for island_amps, members, node in grid.islands:
        findings.append(f"{net}: an island of {members} nodes without a tap draws {1e3 * island_amps:.3f} mA, "
                        f"as at ({grid.x[node] / dbu:.2f}, {grid.y[node] / dbu:.2f}) on "
                        f"{grid.layers[grid.where_layer[node]]} of {grid.owners[grid.where_owner[node]]}")

    # EM of every strap segment and via piece
    milliamps = numpy.abs(grid.current) * 1e3
    capacity = numpy.array([grid.tech[grid.layers[layer]]["limit"] for layer in grid.layer]) * grid.size
    ratio = milliamps / capacity
    middle_x = (grid.x[grid.first] + grid.x[grid.second]) / 2 / dbu
    middle_y = (grid.y[grid.first] + grid.y[grid.second]) / 2 / dbu
    for layer in sorted(set(grid.layer.tolist()), key=lambda layer: order[grid.layers[layer]]):
        chosen = numpy.flatnonzero(grid.layer == layer)
        worst = chosen[numpy.argmax(ratio[chosen])]
        over = chosen[ratio[chosen] > LIMIT]
        name = grid.layers[layer]
        unit = "um" if grid.kind[worst] == 0 else "cuts"
        size = f"{grid.size[worst]:.2f} um" if grid.kind[worst] == 0 else f"{int(grid.size[worst])} cuts"
        what = "segment" if grid.kind[worst] == 0 else "via"
        say(f"{net} {name}: worst {what} {100 * ratio[worst]:.1f}% of the DC limit ({milliamps[worst]:.3f} mA, {size}, "
            f"at ({middle_x[worst]:.2f}, {middle_y[worst]:.2f}) in {grid.owners[grid.owner[worst]]}), "
            f"{len(chosen)} {what}s, {len(over)} over {100 * LIMIT:.0f}%")
        for element in over[numpy.argsort(-ratio[over])][:LISTED]:
            say(f"{net} {name}: over, {100 * ratio[element]:.1f}% at ({middle_x[element]:.2f}, {middle_y[element]:.2f}) "
                f"in {grid.owners[grid.owner[element]]}, {milliamps[element]:.3f} mA on {grid.size[element]:.2f} {unit}")
        if len(over):
            findings.append(f"{net} {name}: {len(over)} {what}s over {100 * LIMIT:.0f}% of the DC limit, worst {100 * ratio[worst]:.1f}%")

    # Worst static drop of the rail
    worst = int(numpy.argmax(grid.drop))
    drop = grid.drop[worst]
    percent = 100 * drop / SUPPLY_V
    node_layer = grid.layers[grid.where_layer[worst]]
    owner = grid.owners[grid.where_owner[worst]]
    say(f"{net}: worst drop {1e3 * drop:.2f} mV, {percent:.2f}% of {SUPPLY_V} V (limit {IR_PCT}%), "
        f"at ({grid.x[worst] / dbu:.2f}, {grid.y[worst] / dbu:.2f}) on {node_layer} in {owner}")
    if percent > IR_PCT:
        findings.append(f"{net}: drop {percent:.2f}% over {IR_PCT}%")
    return findings


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    options = dict(arg[2:].split("=", 1) for arg in sys.argv[1:] if arg.startswith("--") and "=" in arg)
    if len(args) != 2 or set(options) - {"sources"}:
        print("usage: openroad -python scripts/check_merged_grid.py PART_OUT TOP_OUT [--sources=TOML]")
        return 2
    part_out, top_out = args
    sources_path = options.get("sources", "signoff/fpe_top.toml")
    tech = read_tech(os.environ.get("TECH_LEF", TECH_LEF))
    order = {name: index for index, name in enumerate(tech)}

    # Layouts and workload power of both levels
    _, top = load(os.path.join(top_out, "layout", "final.odb"))
    _, part = load(os.path.join(part_out, "layout", "final.odb"))
    top_power = read_power(os.path.join(top_out, "power", "instances.tsv"))
    part_power = read_power(os.path.join(part_out, "power", "instances.tsv"))
    if top.getDbUnitsPerMicron() != part.getDbUnitsPerMicron():
        stop("the two levels have different database units")
    partitions = [inst for inst in top.getInsts() if inst.getMaster().getName() == part.getName()]
    if not partitions:
        stop(f"the top places no {part.getName()}")
    die = part.getDieArea()
    for inst in partitions:
        master = inst.getMaster()
        if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()) or (die.xMin(), die.yMin()) != (0, 0):
            stop(f"{inst.getName()} is {master.getWidth()} x {master.getHeight()}, the partition's die {die.dx()} x {die.dy()}")
    say(f"top {top.getName()} with {len(partitions)} partitions, "
        f"{sum(1 for _ in top.getInsts())} and {sum(1 for _ in part.getInsts())} instances")
    for line in SIMPLIFICATIONS:
        say(f"model: {line}")

    findings = []
    for net in NETS:
        grid, net_findings = check_net(net, top, part, partitions, top_power, part_power, sources_path, tech)
        findings += net_findings
        findings += report(grid, order)
        del grid
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    say(f"{time.time() - START:.0f} s, {memory:.0f} MB peak")
    findings = list(dict.fromkeys(findings))
    for finding in findings:
        say(f"finding: {finding}")
    if findings:
        say(f"FAIL, {len(findings)} findings")
        return 1
    say(f"PASS, every strap and via within {100 * LIMIT:.0f}% of the DC limit and each rail within {IR_PCT}% "
        f"at {FACTOR} times the workload")
    return 0


# Leave through os._exit, since OpenROAD's Python reports any SystemExit as
# a failure; an unexpected error is a failure too
try:
    status = main()
except Exception as error:
    say(f"FAIL, {type(error).__name__}: {error}")
    status = 1
sys.stdout.flush()
os._exit(status)
