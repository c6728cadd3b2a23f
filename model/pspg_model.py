"""Reference model of Pegmatite-SPG.

Computes the shot stream, the counters and the capacity errors of a stripe
from its settings and its edge records, with the widths and the rounding of
the Pegmatite-SPG specification.
"""

import itertools
import math
from dataclasses import dataclass, field

LANES = 4
LANE_SLOTS = 32
OPENING_SLOTS = 2
LIST_ENTRIES = 512
SORTER_ENTRIES = 16
MERGER_ENTRIES = 512 // 2
COUNT_MAX = 16

ERR_LIST = 1
ERR_LANE = 2
ERR_MERGE = 4


class ModelError(Exception):
    pass


def field_value(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def check_signed48(*values):
    for value in values:
        if not -(1 << 47) <= value < (1 << 47):
            raise ModelError(f"lane value {value} leaves the 48-bit range")


@dataclass
class Settings:
    tolerance: int = 16
    band: int = 4
    max_width: int = 1024
    max_height: int = 16
    origin_x: int = 0

    @property
    def h(self):
        return min(self.band & 7, 6)

    @property
    def rows(self):
        return 1 << self.h

    @property
    def band_cu(self):
        return 1 << (self.h + 4)

    @property
    def band_qu(self):
        return 1 << (self.h + 6)

    @property
    def width_qu(self):
        return 4 * max(self.max_width & 0xFFFF, 1)

    @property
    def height_bands(self):
        return max(self.max_height & 0x7F, 1)

    def pack(self):
        return ((self.tolerance & 0xFFFF)
                | (self.band & 7) << 16
                | (self.max_width & 0xFFFF) << 32
                | (self.max_height & 0x7F) << 48
                | (self.origin_x & 0xFFFFFFF) << 64)


@dataclass
class Record:
    x0: int = 0
    y0: int = 0
    x1: int = 0
    y1: int = 0
    x2: int = 0
    y2: int = 0
    x3: int = 0
    y3: int = 0
    dir: int = 0
    tag: int = 0
    chain: int = 0
    last: int = 0
    spare: int = 0

    @classmethod
    def unpack(cls, value):
        coordinates = [field_value(value, 28 * i, 28) for i in range(8)]
        return cls(*coordinates,
                   dir=field_value(value, 224, 1),
                   tag=field_value(value, 225, 8),
                   chain=field_value(value, 233, 1),
                   last=field_value(value, 234, 1),
                   spare=field_value(value, 235, 21))

    def pack(self):
        value = 0
        for i, coordinate in enumerate(self.points_flat()):
            if not 0 <= coordinate < (1 << 28):
                raise ModelError(f"coordinate {coordinate} does not fit 28 bits")
            value |= coordinate << (28 * i)
        value |= (self.dir & 1) << 224
        value |= (self.tag & 0xFF) << 225
        value |= (self.chain & 1) << 233
        value |= (self.last & 1) << 234
        return value

    def points_flat(self):
        return [self.x0, self.y0, self.x1, self.y1, self.x2, self.y2, self.x3, self.y3]

    def xs(self):
        return [self.x0, self.x1, self.x2, self.x3]

    def ys(self):
        return [self.y0, self.y1, self.y2, self.y3]


def last_record():
    return Record(last=1)


@dataclass
class Edge:
    band: int
    x: int
    step: int
    count: int
    more: int


@dataclass
class Side:
    index: int
    lane: int
    records: list
    first_record: int
    dir: int = 0
    tag: int = 0
    j0: int = 0
    j1: int = 0
    edges: list = field(default_factory=list)
    release_band: int = 0
    load_bands: list = field(default_factory=list)
    dead: bool = False
    contour: int = 0


# lane step rule

def lane_bound(d2x, d3x, d2y, d3y):
    return max(abs(d2x) + abs(d3x), abs(d2y) + abs(d3y))


def lane_doubled_bound(d2x, d3x, d2y, d3y):
    return max(abs(4 * d2x + 4 * d3x) + abs(8 * d3x), abs(4 * d2y + 4 * d3y) + abs(8 * d3y))


class LaneState:
    def __init__(self, xs, ys, tolerance):
        self.threshold = (tolerance & 0xFFFF) << 20
        self.level = 0
        self.k = 0
        self.p = [xs[0] << 24, ys[0] << 24]
        self.d1 = [0, 0]
        self.d2 = [0, 0]
        self.d3 = [0, 0]
        for axis, values in enumerate((xs, ys)):
            v0, v1, v2, v3 = values
            a = -v0 + 3 * v1 - 3 * v2 + v3
            b = 3 * v0 - 6 * v1 + 3 * v2
            c = -3 * v0 + 3 * v1
            self.d1[axis] = (a + b + c) << 24
            self.d2[axis] = (6 * a + 2 * b) << 24
            self.d3[axis] = (6 * a) << 24
        check_signed48(*self.p, *self.d1, *self.d2, *self.d3)

    @classmethod
    def from_differences(cls, d1, d2, d3, tolerance, level=0, k=0):
        state = cls([0, 0, 0, 0], [0, 0, 0, 0], tolerance)
        state.d1 = list(d1)
        state.d2 = list(d2)
        state.d3 = list(d3)
        state.level = level
        state.k = k
        return state

    def action(self):
        if self.k == 1 << self.level:
            return "finish"
        if lane_bound(self.d2[0], self.d3[0], self.d2[1], self.d3[1]) > self.threshold and self.level < 8:
            return "halve"
        if (self.level > 0 and self.k % 2 == 0
                and lane_doubled_bound(self.d2[0], self.d3[0], self.d2[1], self.d3[1]) <= self.threshold):
            return "double"
        return "step"

    def apply(self, action):
        if action == "halve":
            for axis in range(2):
                d1, d2, d3 = self.d1[axis], self.d2[axis], self.d3[axis]
                if d1 % 2 or d2 % 8 or d3 % 16:
                    raise ModelError("inexact halving")
                new_d3 = d3 >> 3
                self.d3[axis] = new_d3
                self.d2[axis] = (d2 >> 2) - new_d3
                self.d1[axis] = (d1 >> 1) - (d2 >> 3) + (d3 >> 4)
            self.level += 1
            self.k *= 2
        elif action == "double":
            for axis in range(2):
                d1, d2, d3 = self.d1[axis], self.d2[axis], self.d3[axis]
                self.d1[axis] = 2 * d1 + d2
                self.d2[axis] = 4 * d2 + 4 * d3
                self.d3[axis] = 8 * d3
            self.level -= 1
            self.k //= 2
        elif action == "step":
            for axis in range(2):
                self.p[axis] += self.d1[axis]
                self.d1[axis] += self.d2[axis]
                self.d2[axis] += self.d3[axis]
            self.k += 1
        check_signed48(*self.p, *self.d1, *self.d2, *self.d3)

    @property
    def parameter(self):
        return self.k / (1 << self.level)

    def run(self):
        """Yield the rounded points after every step of one record."""
        actions = []
        while True:
            action = self.action()
            if action == "finish":
                return
            if actions and action in ("halve", "double") and actions[-1] in ("halve", "double") \
                    and actions[-1] != action:
                raise ModelError("halving and doubling alternate")
            actions = [action]
            self.apply(action)
            if action == "step":
                yield self.p[0] >> 22, self.p[1] >> 22


def flatten(record, settings):
    """Rounded points (qu, y absolute) of one record, P0 first."""
    return flatten_with_parameters(record, settings)[0]


def flatten_with_parameters(record, settings):
    xs = [x - settings.origin_x for x in record.xs()]
    ys = [y - record.y0 for y in record.ys()]
    state = LaneState(xs, ys, settings.tolerance)
    points = [(4 * xs[0], 4 * record.y0)]
    parameters = [0.0]
    for xq, yq in state.run():
        points.append((xq, 4 * record.y0 + yq))
        parameters.append(state.parameter)
    if points[-1] != (4 * xs[3], 4 * record.y3):
        raise ModelError("flattening does not end at P3")
    return points, parameters


# side walker

class SideWalker:
    def __init__(self, side, settings):
        self.side = side
        self.settings = settings
        self.hq = settings.band_qu
        self.record = 0
        self.points = flatten(side.records[0], settings)
        self.point = 0
        first = self.points[0]
        self.segment = (first[0], first[1], first[0], first[1])
        side.load_bands = [None] * len(side.records)

    def boundary(self, j):
        return j * self.hq

    def step(self, band):
        # the next record of a chain is loaded only when a further step is needed, which sets
        # the band at which its slot is freed
        while self.point + 1 >= len(self.points):
            if self.record + 1 >= len(self.side.records):
                return False
            self.record += 1
            self.side.load_bands[self.record] = band
            self.points = flatten(self.side.records[self.record], self.settings)
            self.point = 0
        xp, yp = self.points[self.point]
        xc, yc = self.points[self.point + 1]
        self.point += 1
        self.segment = (xp, yp, xc, yc)
        return True

    def reach(self, j, band):
        while self.segment[3] < self.boundary(j):
            if not self.step(band):
                return False
        return True

    def sample(self, j):
        xp, yp, xc, yc = self.segment
        y = self.boundary(j)
        if y <= yp:
            return xp
        return xp + ((y - yp) * (xc - xp)) // (yc - yp)

    def first_edge(self, j0):
        if not self.reach(j0, j0):
            return None
        return self.edge(j0, self.sample(j0))

    def edge(self, j, xs):
        if not self.reach(j + 1, j):
            # a side that ends inside the band keeps the x of its end down to the band's bottom
            if self.segment[3] <= self.boundary(j):
                return None
            return Edge(j, xs, self.segment[2] - xs, 1, 0)
        xp, yp, xc, yc = self.segment
        # a segment that starts a later record of a chain on the boundary follows a joint there
        joint = self.record > 0 and yp == 4 * self.side.records[self.record].y0
        if yp < self.boundary(j) or (yp == self.boundary(j) and not joint):
            bands = min(COUNT_MAX, (yc - self.boundary(j)) // self.hq)
            shift = bands.bit_length() - 1
            count = 1 << shift
            step = (self.sample(j + count) - xs) >> shift
        else:
            count = 1
            step = self.sample(j + 1) - xs
        record = self.side.records[self.record]
        more = int(4 * record.y3 > self.boundary(j + count) or record.chain == 1)
        return Edge(j, xs, step, count, more)


def walk_side(side, settings):
    walker = SideWalker(side, settings)
    side.edges = []
    edge = walker.first_edge(side.j0)
    if edge is None:
        side.release_band = side.j0
        for index in range(1, len(side.records)):
            if side.load_bands[index] is None:
                raise ModelError("dropped side left a record unloaded")
        return
    while True:
        check_entry(edge)
        side.edges.append(edge)
        end = edge.band + edge.count
        if not edge.more:
            if end < side.j1:
                raise ModelError("an edge with more = 0 ends before the side")
            side.release_band = edge.band
            break
        edge = walker.edge(end, edge.x + edge.count * edge.step)
        if edge is None:
            side.dead = True
            side.release_band = end
            break
    if side.edges[-1].band + side.edges[-1].count != side.j1:
        raise ModelError("the edges of a side do not reach its last boundary")


def check_entry(edge):
    if not 0 <= edge.x < (1 << 19):
        raise ModelError(f"edge x {edge.x} does not fit 19 bits")
    if not -(1 << 19) <= edge.step < (1 << 19):
        raise ModelError(f"edge step {edge.step} does not fit 20 bits")
    if not 1 <= edge.count <= COUNT_MAX:
        raise ModelError("edge count out of range")
    end = edge.x + edge.count * edge.step
    if not 0 <= end < (1 << 19):
        raise ModelError(f"edge end x {end} does not fit 19 bits")


# stream checks and sides

def split_stripe(records, settings, lanes=LANES):
    if not records or not records[-1].last:
        raise ModelError("stripe does not end with a last record")
    if any(record.last for record in records[:-1]):
        raise ModelError("last record before the end of the stripe")
    sides = []
    current = None
    for position, record in enumerate(records[:-1]):
        check_record(record, settings)
        if current is not None:
            previous = current.records[-1]
            # a horizontal piece of the boundary may join two records of one chain
            if record.y0 != previous.y3:
                raise ModelError(f"record {position} does not continue its chain")
            if (record.dir, record.tag) != (current.dir, current.tag):
                raise ModelError(f"record {position} changes dir or tag within a chain")
            current.records.append(record)
        else:
            current = Side(index=len(sides), lane=len(sides) % lanes, records=[record],
                           first_record=position, dir=record.dir, tag=record.tag)
            sides.append(current)
        if not record.chain:
            current = None
    if current is not None:
        raise ModelError("chain runs into the last record")
    if records[-1].spare:
        raise ModelError("spare bits set in the last record")
    band_cu = settings.band_cu
    previous_y = -1
    for side in sides:
        y0 = side.records[0].y0
        if y0 < previous_y:
            raise ModelError(f"side {side.index} is out of order of first rows")
        previous_y = y0
        side.j0 = -(-y0 // band_cu)
        side.j1 = -(-side.records[-1].y3 // band_cu)
    return sides


def check_record(record, settings):
    if record.spare:
        raise ModelError("spare bits set")
    ys = record.ys()
    if not ys[0] <= ys[1] <= ys[2] <= ys[3]:
        raise ModelError("control polygon not monotonic in y")
    if ys[3] - ys[0] >= 1 << 17:
        raise ModelError("record taller than 2**17")
    if ys[3] == ys[0]:
        raise ModelError("horizontal record")
    for x in record.xs():
        if not 16 <= x - settings.origin_x < (1 << 17) - 16:
            raise ModelError(f"control point x {x} outside the stripe margin")


# figure geometry

OUTLINE_ERROR = 1 / 256


def find_root(parents, item):
    while parents[item] != item:
        parents[item] = parents[parents[item]]
        item = parents[item]
    return item


def assign_contours(sides):
    """Join the sides into closed contours through shared vertices and horizontal pieces."""
    parents = list(range(len(sides)))

    def join(a, b):
        parents[find_root(parents, a)] = find_root(parents, b)

    ends = {}
    for side in sides:
        first, last = side.records[0], side.records[-1]
        ends.setdefault((first.x0, first.y0), []).append(side.index)
        ends.setdefault((last.x3, last.y3), []).append(side.index)
    singles = {}
    vertices = {}
    for (x, y), members in ends.items():
        if len(members) > 2:
            raise ModelError(f"{len(members)} sides meet at ({x}, {y}): the boundary touches itself")
        if len(members) == 2:
            join(*members)
            vertices.setdefault(y, []).append(x)
        else:
            singles.setdefault(y, []).append((x, members[0]))
    for y, row in singles.items():
        if len(row) % 2:
            raise ModelError(f"a horizontal piece at y {y} has no far end")
        row.sort()
        for (left, a), (right, b) in zip(row[0::2], row[1::2]):
            join(a, b)
            if any(left < x < right for x in vertices.get(y, [])):
                raise ModelError(f"a vertex touches the horizontal piece at y {y}")
    for side in sides:
        side.contour = find_root(parents, side.index)


def bezier_split(points, t):
    (x0, y0), (x1, y1), (x2, y2), (x3, y3) = points
    ax, ay = x0 + (x1 - x0) * t, y0 + (y1 - y0) * t
    bx, by = x1 + (x2 - x1) * t, y1 + (y2 - y1) * t
    cx, cy = x2 + (x3 - x2) * t, y2 + (y3 - y2) * t
    dx, dy = ax + (bx - ax) * t, ay + (by - ay) * t
    ex, ey = bx + (cx - bx) * t, by + (cy - by) * t
    fx, fy = dx + (ex - dx) * t, dy + (ey - dy) * t
    return [(x0, y0), (ax, ay), (dx, dy), (fx, fy)], [(fx, fy), (ex, ey), (cx, cy), (x3, y3)]


def bezier_piece(points, t0, t1):
    if t1 < 1:
        points = bezier_split(points, t1)[0]
    if t0 > 0:
        points = bezier_split(points, t0 / t1)[1]
    return points


def chord_distance(points):
    (xa, ya), (xb, yb) = points[0], points[3]
    length = math.hypot(xb - xa, yb - ya)
    if length == 0:
        return max(math.hypot(x - xa, y - ya) for x, y in points)
    return max(abs((xb - xa) * (y - ya) - (yb - ya) * (x - xa)) / length for x, y in points[1:3])


def fine_chords(points, out, depth=0):
    # the curve lies in the hull of its control points, so a chord within OUTLINE_ERROR of
    # both inner points is within OUTLINE_ERROR of the curve
    if chord_distance(points) <= OUTLINE_ERROR or depth > 24:
        out.append((points[0], points[3]))
        return
    left, right = bezier_split(points, 0.5)
    fine_chords(left, out, depth + 1)
    fine_chords(right, out, depth + 1)


def side_outline(side, settings):
    """Pieces (ya, xa, yb, xb, margin, error) in cu that follow the curve of a side.

    The margin is the slope term of the lane segment that the piece lies on.
    """
    outline = []
    for record in side.records:
        control = [(x - settings.origin_x, y) for x, y in zip(record.xs(), record.ys())]
        parameters = flatten_with_parameters(record, settings)[1]
        for t0, t1 in zip(parameters, parameters[1:]):
            piece = bezier_piece(control, t0, t1)
            (xa, ya), (xb, yb) = piece[0], piece[3]
            slope = abs(xb - xa) / (yb - ya) if yb > ya else math.inf
            margin = slope / 4 if slope > 1 else 0.0
            chords = []
            fine_chords(piece, chords)
            for (x0, y0), (x1, y1) in chords:
                if y1 < y0:
                    raise ModelError("side not monotonic in y")
                steepness = abs(x1 - x0) / (y1 - y0) if y1 > y0 else 0.0
                outline.append((y0, x0, y1, x1, margin, OUTLINE_ERROR * (1 + steepness)))
    return outline


def outline_at(outline, position, y):
    """x, margin and error of an outline at y, moving position forward."""
    while outline[position][2] < y:
        position += 1
    ya, xa, yb, xb, margin, error = outline[position]
    x = xa if yb == ya else xa + (xb - xa) * (y - ya) / (yb - ya)
    if y == yb and position + 1 < len(outline):
        margin = max(margin, outline[position + 1][4])
        error = max(error, outline[position + 1][5])
    return x, margin, error, position


def check_geometry(sides, settings):
    assign_contours(sides)
    outlines = [side_outline(side, settings) for side in sides]
    check_top_vertices(sides, outlines, settings)
    check_separation(sides, outlines, settings)


def check_top_vertices(sides, outlines, settings):
    starts = {}
    for side in sides:
        starts.setdefault((side.records[0].x0, side.records[0].y0), []).append(side)
    band = settings.band_cu
    for (x, y), members in starts.items():
        if len(members) != 2:
            continue
        first_boundary = -(-y // band) * band
        if any(side.records[-1].y3 <= first_boundary for side in members):
            continue
        # the first edges must differ in x_top or in x_bot, and a side that ends above the second
        # boundary is taken at its end point there
        gaps = []
        for row in (first_boundary, first_boundary + band):
            first = outline_at(outlines[members[0].index], 0, min(row, members[0].records[-1].y3))
            second = outline_at(outlines[members[1].index], 0, min(row, members[1].records[-1].y3))
            gaps.append(abs(first[0] - second[0]) + first[2] + second[2])
        if max(gaps) < 1 - 1e-9:
            raise ModelError(f"the sides that leave the top vertex ({x}, {y}) are under 1 cu apart at "
                             f"y {first_boundary} and at y {first_boundary + band}")


def check_separation(sides, outlines, settings):
    """Horizontal gap between figures at every row where a piece of a side begins or ends.

    Two crossings of a row that face each other across the outside and belong to different
    contours belong to different figures, because a hole and the outline around it face each
    other only across the inside.
    """
    separation = 2 * (settings.tolerance & 0xFFFF) / 16 + 8
    rows = sorted({y for outline in outlines for piece in outline for y in (piece[0], piece[2])})
    order = sorted(range(len(sides)), key=lambda index: outlines[index][0][0])
    positions = [0] * len(sides)
    active = []
    following = 0
    for y in rows:
        while following < len(order) and outlines[order[following]][0][0] <= y:
            active.append(order[following])
            following += 1
        active = [index for index in active if outlines[index][-1][2] >= y]
        crossings = []
        for index in active:
            x, margin, error, positions[index] = outline_at(outlines[index], positions[index], y)
            crossings.append((x, sides[index], margin, error))
        crossings.sort(key=lambda crossing: crossing[0])
        crossings = winding_order(crossings)
        winding = 0
        for left, right in zip(crossings, crossings[1:]):
            winding += 1 if left[1].dir else -1
            if abs(winding) > 1:
                raise ModelError(f"figures overlap at y {y}")
            if winding or left[1].contour == right[1].contour:
                continue
            needed = separation + left[2] + right[2]
            gap = right[0] - left[0]
            if gap + left[3] + right[3] < needed - 1e-9:
                raise ModelError(f"figures {gap:.3f} cu apart at y {y}, under the separation of "
                                 f"{needed:.3f} cu")


def winding_order(crossings):
    """Crossings at one x taken so that the winding count stays nearest zero."""
    ordered = []
    winding = 0
    position = 0
    while position < len(crossings):
        end = position
        while end < len(crossings) and crossings[end][0] == crossings[position][0]:
            end += 1
        group = crossings[position:end]
        while group:
            wanted = -1 if winding > 0 else 1
            pick = next((c for c in group if (1 if c[1].dir else -1) == wanted), group[0])
            group.remove(pick)
            ordered.append(pick)
            winding += 1 if pick[1].dir else -1
        position = end
    return ordered


# shot merger

@dataclass
class Trapezoid:
    band: int
    height: int
    xl_top: int
    xr_top: int
    dl: int
    dr: int
    tag: int

    @property
    def xl_bot(self):
        return self.xl_top + self.height * self.dl

    @property
    def xr_bot(self):
        return self.xr_top + self.height * self.dr


def pack_shot(xl_top, xr_top, xl_bot, xr_bot, y, rows, tag):
    for x in (xl_top, xr_top, xl_bot, xr_bot):
        if not 0 <= x < (1 << 19):
            raise ModelError(f"shot x {x} does not fit 19 bits")
    if not 0 <= y < (1 << 24) or not 0 < rows < (1 << 13):
        raise ModelError("shot y or rows out of range")
    return (xl_top | xr_top << 19 | xl_bot << 38 | xr_bot << 57
            | y << 76 | rows << 100 | (tag & 0xFF) << 113)


def end_shot(error):
    return 1 << 121 | (1 << 122 if error else 0)


def cut_trapezoid(trapezoid, settings):
    width = settings.width_qu
    xl_top, xr_top = trapezoid.xl_top, trapezoid.xr_top
    xl_bot, xr_bot = trapezoid.xl_bot, trapezoid.xr_bot
    top_width = xr_top - xl_top
    bottom_width = xr_bot - xl_bot
    if top_width < 0 or bottom_width < 0:
        raise ModelError("trapezoid of negative width")
    pieces = -(-max(top_width, bottom_width) // width)
    top_cuts = [min(xl_top + i * width, xr_top) for i in range(pieces + 1)]
    bottom_cuts = [min(xl_bot + i * width, xr_bot) for i in range(pieces + 1)]
    y = trapezoid.band * settings.rows
    rows = trapezoid.height * settings.rows
    return [pack_shot(top_cuts[i], top_cuts[i + 1], bottom_cuts[i], bottom_cuts[i + 1],
                      y, rows, trapezoid.tag)
            for i in range(pieces)]


def merge_band(band, strips, open_trapezoids, settings, shots):
    current = []
    position = 0
    taken = 0
    while position < len(open_trapezoids) or taken < len(strips):
        trapezoid = open_trapezoids[position] if position < len(open_trapezoids) else None
        strip = strips[taken] if taken < len(strips) else None
        if trapezoid is not None and strip is not None:
            xl_top, xl_bot, xr_top, xr_bot, tag = strip
            if (trapezoid.band + trapezoid.height == band
                    and trapezoid.xl_bot == xl_top and trapezoid.xr_bot == xr_top
                    and trapezoid.dl == xl_bot - xl_top and trapezoid.dr == xr_bot - xr_top
                    and trapezoid.tag == tag and trapezoid.height < settings.height_bands):
                trapezoid.height += 1
                current.append(trapezoid)
                position += 1
                taken += 1
                continue
        if trapezoid is not None and (strip is None or trapezoid.xl_bot <= strip[0]):
            shots.extend(cut_trapezoid(trapezoid, settings))
            position += 1
            continue
        xl_top, xl_bot, xr_top, xr_bot, tag = strip
        current.append(Trapezoid(band, 1, xl_top, xr_top, xl_bot - xl_top, xr_bot - xr_top, tag))
        taken += 1
    return current


# strip generator

def plain_strips(band_edges):
    strips = []
    winding = 0
    left = None
    for edge in band_edges:
        before = winding
        winding += 1 if edge["dir"] else -1
        if before == 0:
            left = edge
        elif winding == 0:
            strip = make_strip(left, edge)
            if strip[2] != strip[0] or strip[3] != strip[1]:
                strips.append(strip)
    return strips


def make_strip(left, right):
    # an edge that ends inside the band keeps its end x down to the band's bottom, where a
    # shallow partner may pass it, so a crossed bottom closes to a point at the right edge
    xl_bot = min(left["x_bot"], right["x_bot"])
    return (left["x_top"], xl_bot, right["x_top"], right["x_bot"], left["tag"])


def form_strips(band_edges):
    strips = []
    winding = 0
    left = None
    for edge in band_edges:
        before = winding
        winding += 1 if edge["dir"] else -1
        if abs(winding) > 1:
            raise ModelError("winding count beyond one: figures overlap")
        if before == 0:
            left = edge
        elif winding == 0:
            if left["tag"] != edge["tag"]:
                raise ModelError("strip between edges of different figures")
            strip = make_strip(left, edge)
            if strip[2] < strip[0] or strip[3] < strip[1]:
                raise ModelError("strip of negative width")
            if strip[2] != strip[0] or strip[3] != strip[1]:
                strips.append(strip)
    if winding != 0:
        raise ModelError("winding count does not return to zero")
    return strips


# stripe

@dataclass
class StripeResult:
    shots: list
    records: int
    edges: int
    strips: int
    errors: int
    conditions: list
    error_choices: set
    bands: int
    band_log: list
    sides: list
    strip_log: list
    lane_peaks: list


def lane_occupancy(sides, lanes):
    """Slots held in each lane when each record asks for its own, at the band where it must enter.

    An opening record needs two free slots and a chain record one. Returns the peak occupancy
    of every lane after its records entered, and the band and the record position where a
    record cannot enter, or None.
    """
    holders = [[] for _ in range(lanes)]
    peaks = [0] * lanes
    for side in sides:
        band = side.j0
        lane_holders = holders[side.lane]
        for index in range(len(side.records)):
            occupied = sum(1 for release in lane_holders if release > band)
            if index and side.release_band <= band:
                occupied += 1
            needed = 1 if index else OPENING_SLOTS
            if occupied + needed > LANE_SLOTS:
                return peaks, (band, side.first_record + index)
            peaks[side.lane] = max(peaks[side.lane], occupied + 1)
            lane_holders.append(side.release_band if index == 0 else side.load_bands[index])
    return peaks, None


def run_stripe(settings, records, lanes=LANES):
    sides = split_stripe(records, settings, lanes)
    check_geometry(sides, settings)
    for side in sides:
        walk_side(side, settings)

    conditions = []
    lane_peaks, lane_stop = lane_occupancy(sides, lanes)
    if lane_stop is not None:
        conditions.append((lane_stop[0], 0, ERR_LANE))

    openings = {}
    for side in sides:
        if side.edges:
            openings.setdefault(side.j0, []).append(side)
    bands_with_openings = sorted(openings)

    shots = []
    strip_log = []
    band_log = []
    entries = []
    open_trapezoids = []
    strip_total = 0
    edge_total = sum(len(side.edges) for side in sides)
    swept = 0
    band = bands_with_openings[0] if bands_with_openings else None
    next_opening = 0
    while band is not None:
        # placeholders resolved by continuations
        live = []
        for entry in entries:
            if entry["count"] == 0:
                side = entry["side"]
                position = entry["edge"] + 1
                if position >= len(side.edges):
                    continue
                edge = side.edges[position]
                if edge.band != band or edge.x != entry["x"]:
                    raise ModelError("continuation does not start where its edge ended")
                entry = make_entry(side, position)
            live.append(entry)

        # openings of the band, merge passes first
        band_openings = []
        if next_opening < len(bands_with_openings) and bands_with_openings[next_opening] == band:
            band_openings = [make_entry(side, 0) for side in openings[band]]
            next_opening += 1
        band_openings.sort(key=lambda e: (e["x_top"], e["x_bot"]))
        merge_passes = max(0, -(-len(band_openings) // SORTER_ENTRIES) - 1)
        for merge_pass in range(1, merge_passes + 1):
            if len(live) + SORTER_ENTRIES * merge_pass > LIST_ENTRIES:
                conditions.append((band, 1, ERR_LIST))
                break

        merged = []
        i = j = 0
        while i < len(live) or j < len(band_openings):
            if j < len(band_openings) and (
                    i == len(live) or (band_openings[j]["x_top"], band_openings[j]["x_bot"])
                    < (live[i]["x_top"], live[i]["x_bot"])):
                merged.append(band_openings[j])
                j += 1
            else:
                merged.append(live[i])
                i += 1
        check_band_order(band, merged)
        check_free_order(band, merged)

        strips = form_strips(merged)
        strip_total += len(strips)
        strip_log.append((band, strips))

        written = []
        for entry in merged:
            if entry["count"] > 1:
                advanced = dict(entry)
                advanced["x_top"] = entry["x_bot"]
                advanced["x_bot"] = entry["x_bot"] + entry["step"]
                advanced["x"] = entry["x_bot"]
                advanced["count"] = entry["count"] - 1
                advanced["opening"] = False
                written.append(advanced)
            elif entry["more"]:
                written.append({"count": 0, "side": entry["side"], "edge": entry["edge"],
                                "x": entry["x_bot"], "x_top": entry["x_bot"], "x_bot": entry["x_bot"]})
        if len(written) > LIST_ENTRIES:
            conditions.append((band, 2, ERR_LIST))
        entries = written
        band_log.append((band, len(live), len(band_openings), merge_passes, len(merged), len(written)))

        open_trapezoids = merge_band(band, strips, open_trapezoids, settings, shots)
        if len(open_trapezoids) > MERGER_ENTRIES:
            conditions.append((band, 3, ERR_MERGE))
        swept += 1

        if entries or (next_opening < len(bands_with_openings)
                       and bands_with_openings[next_opening] == band + 1):
            band = band + 1
        elif next_opening < len(bands_with_openings):
            band = bands_with_openings[next_opening]
        else:
            band = None

    for trapezoid in open_trapezoids:
        shots.extend(cut_trapezoid(trapezoid, settings))

    conditions.sort()
    errors = conditions[0][2] if conditions else 0
    shots.append(end_shot(errors))
    return StripeResult(shots=shots, records=len(records), edges=edge_total, strips=strip_total,
                        errors=errors, conditions=conditions, error_choices=error_choices(conditions),
                        bands=swept, band_log=band_log, sides=sides, strip_log=strip_log,
                        lane_peaks=lane_peaks)


def error_choices(conditions):
    """Error bits that the block may report for the first capacity that a stripe exceeds.

    Conditions are (band, phase, bit) with phase 0 for the lanes before the band's passes,
    1 for a merge pass, 2 for the final pass and 3 for the merger.
    """
    if not conditions:
        return {0}
    band, phase, bit = conditions[0]
    choices = {bit}
    for other_band, other_phase, other_bit in conditions[1:]:
        if other_bit == bit:
            continue
        if phase == 1 and other_band == band:
            continue
        if phase == 2 and other_phase == 3 and other_band == band:
            choices |= {other_bit, bit | other_bit}
        elif other_band <= band + 1:
            choices.add(other_bit)
    return choices


def make_entry(side, position):
    edge = side.edges[position]
    return {"count": edge.count, "more": edge.more, "step": edge.step, "x": edge.x,
            "x_top": edge.x, "x_bot": edge.x + edge.step, "dir": side.dir, "tag": side.tag,
            "side": side, "edge": position, "opening": position == 0}


def check_band_order(band, merged):
    # only the edges that go on into the next band take their bottom x from their side
    winding = 0
    for a, b in zip(merged, merged[1:]):
        if a["x_top"] > b["x_top"]:
            raise ModelError(f"edges cross in band {band}")
        winding += 1 if a["dir"] else -1
        if (winding == 0 and a["side"].contour != b["side"].contour and a["x_top"] == b["x_top"]):
            raise ModelError(f"edges of two figures touch in band {band}")
    going_on = [entry for entry in merged if entry["count"] > 1 or entry["more"]]
    for a, b in zip(going_on, going_on[1:]):
        if a["x_bot"] > b["x_bot"]:
            raise ModelError(f"edges cross in band {band}")
        if a["side"].contour != b["side"].contour and a["x_bot"] == b["x_bot"]:
            raise ModelError(f"edges of two figures touch in band {band}")


def check_free_order(band, merged):
    """Stop where the free merge order of equal keys would change the strips of the band."""
    position = 0
    while position < len(merged):
        end = position + 1
        key = (merged[position]["x_top"], merged[position]["x_bot"])
        while end < len(merged) and (merged[end]["x_top"], merged[end]["x_bot"]) == key:
            end += 1
        group = merged[position:end]
        if len(group) > 1 and any(entry["opening"] for entry in group):
            expected = plain_strips(merged)
            listed = [id(entry) for entry in group if not entry["opening"]]
            for order in itertools.permutations(group):
                if [id(entry) for entry in order if not entry["opening"]] != listed:
                    continue
                if plain_strips(merged[:position] + list(order) + merged[end:]) != expected:
                    raise ModelError(f"the merge order of equal keys at x {key[0]} changes the "
                                     f"strips of band {band}")
        position = end


def estimate_cycles(result, start=8):
    """Lower bound of core cycles for a stripe.

    A pass moves two entries a cycle and sends one continuation request a cycle, and the
    formatter sends one shot a cycle.
    """
    requests = {}
    for side in result.sides:
        for edge in side.edges[1:]:
            requests[edge.band - 1] = requests.get(edge.band - 1, 0) + 1
        if side.dead:
            requests[side.release_band - 1] = requests.get(side.release_band - 1, 0) + 1
    sweep = 0
    for band, live, opened, merge_passes, merged, written in result.band_log:
        sweep += start + max((merged + 1) // 2, requests.get(band, 0))
        for merge_pass in range(1, merge_passes + 1):
            sweep += start + (live + SORTER_ENTRIES * merge_pass + 1) // 2
    return max(sweep, len(result.shots))
