import bisect
from dataclasses import dataclass

OUTLINE_ERROR = 1 / 64
SLACK = 1e-6


def shot_fields(shot):
    def value(low, width):
        return (shot >> low) & ((1 << width) - 1)
    return {"xl_top": value(0, 19), "xr_top": value(19, 19), "xl_bot": value(38, 19), "xr_bot": value(57, 19),
            "y": value(76, 24), "rows": value(100, 13), "tag": value(113, 8), "end": value(121, 1)}


# figure outline from the true curves

def split_cubic(points):
    (x0, y0), (x1, y1), (x2, y2), (x3, y3) = points
    ax, ay = (x0 + x1) / 2, (y0 + y1) / 2
    bx, by = (x1 + x2) / 2, (y1 + y2) / 2
    cx, cy = (x2 + x3) / 2, (y2 + y3) / 2
    dx, dy = (ax + bx) / 2, (ay + by) / 2
    ex, ey = (bx + cx) / 2, (by + cy) / 2
    fx, fy = (dx + ex) / 2, (dy + ey) / 2
    return [(x0, y0), (ax, ay), (dx, dy), (fx, fy)], [(fx, fy), (ex, ey), (cx, cy), (x3, y3)]


def flat_enough(points):
    (xa, ya), (xb, yb) = points[0], points[3]
    length = ((xb - xa) ** 2 + (yb - ya) ** 2) ** 0.5
    if length == 0:
        return all(abs(x - xa) + abs(y - ya) <= OUTLINE_ERROR for x, y in points)
    return all(abs((xb - xa) * (y - ya) - (yb - ya) * (x - xa)) / length <= OUTLINE_ERROR for x, y in points[1:3])


def curve_pieces(points, out, depth=0):
    # the curve lies in the hull of its control points, so a chord close to both inner points is close to the curve
    if depth >= 30 or flat_enough(points):
        (xa, ya), (xb, yb) = points[0], points[3]
        if yb > ya:
            out.append((ya, xa, yb, xb))
        return
    first, second = split_cubic(points)
    curve_pieces(first, out, depth + 1)
    curve_pieces(second, out, depth + 1)


@dataclass
class Curve:
    direction: int
    tag: int
    pieces: list

    @property
    def y0(self):
        return self.pieces[0][0]

    @property
    def y3(self):
        return self.pieces[-1][2]


def record_curve(record, origin):
    control = [(x - origin, y) for x, y in zip(record.xs(), record.ys())]
    pieces = []
    curve_pieces(control, pieces)
    return Curve(1 if record.dir else -1, record.tag & 0xFF, pieces)


def stripe_sides(records):
    """Records of the stripe grouped into sides by their chain bits."""
    sides = []
    current = None
    for record in records:
        if record.last:
            break
        if current is None:
            current = []
            sides.append(current)
        current.append(record)
        if not record.chain:
            current = None
    return sides


def horizontal_features(sides, origin):
    """Vertices and horizontal pieces at the ends of the sides of every tag, as (y, x_left, x_right) in cu."""
    ends = {}
    features = {}
    for side in sides:
        tag = side[0].tag & 0xFF
        ends.setdefault((tag, side[0].y0), []).append(side[0].x0 - origin)
        ends.setdefault((tag, side[-1].y3), []).append(side[-1].x3 - origin)
        for upper, lower in zip(side, side[1:]):
            features.setdefault(tag, []).append((upper.y3, min(upper.x3, lower.x0) - origin,
                                                 max(upper.x3, lower.x0) - origin))
    for (tag, y), xs in ends.items():
        xs.sort()
        for left, right in zip(xs[0::2], xs[1::2]):
            features.setdefault(tag, []).append((y, left, right))
        if len(xs) % 2:
            features.setdefault(tag, []).append((y, xs[-1], xs[-1]))
    return features


# figure regions by tag

class Region:
    """Cross-sections of the figures of one tag, cut into slabs inside which every side is straight."""

    def __init__(self, curves):
        breaks = sorted({y for curve in curves for piece in curve.pieces for y in (piece[0], piece[2])})
        self.ys = breaks
        self.slabs = []
        order = sorted(curves, key=lambda curve: curve.y0)
        following = 0
        active = []
        positions = {}
        for top, bottom in zip(breaks, breaks[1:]):
            while following < len(order) and order[following].y0 <= top:
                active.append(order[following])
                positions[id(order[following])] = 0
                following += 1
            active = [curve for curve in active if curve.y3 > top]
            crossings = []
            for curve in active:
                if curve.y3 < bottom:
                    continue
                position = positions[id(curve)]
                while curve.pieces[position][2] <= top:
                    position += 1
                positions[id(curve)] = position
                ya, xa, yb, xb = curve.pieces[position]
                x_top = xa + (xb - xa) * (top - ya) / (yb - ya)
                x_bottom = xa + (xb - xa) * (bottom - ya) / (yb - ya)
                crossings.append((x_top + x_bottom, x_top, x_bottom, curve.direction))
            crossings.sort()
            intervals = []
            winding = 0
            left = None
            for crossing in crossings:
                before = winding
                winding += crossing[3]
                if before == 0:
                    left = crossing
                elif winding == 0:
                    intervals.append((left[1], left[2], crossing[1], crossing[2]))
            self.slabs.append(intervals)

    def slab_range(self, low, high):
        first = max(bisect.bisect_right(self.ys, low) - 1, 0)
        last = min(bisect.bisect_left(self.ys, high), len(self.slabs))
        for index in range(first, last):
            top, bottom = self.ys[index], self.ys[index + 1]
            if bottom <= low or top >= high:
                continue
            yield top, bottom, self.slabs[index]

    def at(self, y):
        """Intervals of the cross-section at y."""
        index = bisect.bisect_right(self.ys, y) - 1
        if index < 0 or index >= len(self.slabs):
            return []
        top, bottom = self.ys[index], self.ys[index + 1]
        f = (y - top) / (bottom - top)
        return [(xl_top + (xl_bot - xl_top) * f, xr_top + (xr_bot - xr_top) * f)
                for xl_top, xl_bot, xr_top, xr_bot in self.slabs[index]]

    def swept(self, low, high):
        """Intervals of x that the region reaches at some y in [low, high]."""
        result = []
        for top, bottom, intervals in self.slab_range(low, high):
            a = (max(top, low) - top) / (bottom - top)
            b = (min(bottom, high) - top) / (bottom - top)
            for xl_top, xl_bot, xr_top, xr_bot in intervals:
                left = min(xl_top + (xl_bot - xl_top) * a, xl_top + (xl_bot - xl_top) * b)
                right = max(xr_top + (xr_bot - xr_top) * a, xr_top + (xr_bot - xr_top) * b)
                result.append((left, right))
        return merge(result)

    def kept(self, low, high):
        """Intervals of x that lie inside the region at every y in [low, high]."""
        if not self.ys or low < self.ys[0] or high > self.ys[-1]:
            return []
        result = None
        for top, bottom, intervals in self.slab_range(low, high):
            a = (max(top, low) - top) / (bottom - top)
            b = (min(bottom, high) - top) / (bottom - top)
            inner = []
            for xl_top, xl_bot, xr_top, xr_bot in intervals:
                left = max(xl_top + (xl_bot - xl_top) * a, xl_top + (xl_bot - xl_top) * b)
                right = min(xr_top + (xr_bot - xr_top) * a, xr_top + (xr_bot - xr_top) * b)
                if left < right:
                    inner.append((left, right))
            result = inner if result is None else intersect(result, inner)
            if not result:
                return []
        return result or []


def merge(intervals):
    merged = []
    for left, right in sorted(intervals):
        if merged and left <= merged[-1][1] + SLACK:
            merged[-1] = (merged[-1][0], max(merged[-1][1], right))
        else:
            merged.append((left, right))
    return merged


def intersect(first, second):
    result = []
    i = j = 0
    while i < len(first) and j < len(second):
        left = max(first[i][0], second[j][0])
        right = min(first[i][1], second[j][1])
        if left < right:
            result.append((left, right))
        if first[i][1] < second[j][1]:
            i += 1
        else:
            j += 1
    return result


def inside(intervals, left, right):
    index = bisect.bisect_right(intervals, (left + SLACK, float("inf"))) - 1
    return index >= 0 and intervals[index][0] <= left + SLACK and right <= intervals[index][1] + SLACK


# shots

@dataclass
class Shot:
    number: int
    tag: int
    top: float
    bottom: float
    xl_top: float
    xr_top: float
    xl_bot: float
    xr_bot: float
    text: str

    def at(self, y):
        f = (y - self.top) / (self.bottom - self.top)
        return self.xl_top + (self.xl_bot - self.xl_top) * f, self.xr_top + (self.xr_bot - self.xr_top) * f


def decode_shots(shots):
    decoded = []
    for number, shot in enumerate(shots):
        fields = shot_fields(shot)
        if fields["end"]:
            continue
        text = (f"shot {number} (y {fields['y']} rows {fields['rows']} tag {fields['tag']}, x {fields['xl_top']}.."
                f"{fields['xr_top']} to {fields['xl_bot']}..{fields['xr_bot']} qu)")
        decoded.append(Shot(number, fields["tag"], 16 * fields["y"], 16 * (fields["y"] + fields["rows"]),
                            fields["xl_top"] / 4, fields["xr_top"] / 4, fields["xl_bot"] / 4, fields["xr_bot"] / 4,
                            text))
    return decoded


class Miss(Exception):
    pass


def check_stripe(settings, records, shots, limit=12):
    """Misses of the shot stream of one stripe against its figures, as text.

    Every figure is rebuilt from the true Bezier curves of its records, with the dir bits giving the winding, and
    the shots are held to it by tag. E is the flattening tolerance plus 4 cu for the rounding of a run and 1 cu.

    1. Every point of a shot lies within E in x of the region of its tag at some y within one band of its own y.
       The shot is cut at five rows of every band that it spans and each cut is checked over its whole width.
    2. A quarter cu below the top boundary of every band, every interval of a tag's region that is wider than 2E
       is overlapped by a shot of that tag in that band. A quarter cu above the middle of every band, every point
       that stays inside the region from one band above to one band below and lies more than E in x from its
       edges is covered by the shots of that tag.
    3. Shots of different tags never overlap at those five rows of a band, except where the overlap lies less
       than one band below a bottom or a horizontal piece of either figure and within E in x of it.
    """
    band = settings.band_cu
    error = (settings.tolerance & 0xFFFF) / 16 + 4 + 1
    sides = stripe_sides(records)
    curves = {}
    for side in sides:
        for record in side:
            curves.setdefault(record.tag & 0xFF, []).append(record_curve(record, settings.origin_x))
    regions = {tag: Region(members) for tag, members in curves.items()}
    features = horizontal_features(sides, settings.origin_x)
    decoded = decode_shots(shots)
    misses = []
    counts = {}

    def miss(text):
        kind = text.split(":")[0]
        counts[kind] = counts.get(kind, 0) + 1
        misses.append(text)
        if counts[kind] >= limit:
            raise Miss(kind)

    by_band = {}
    for shot in decoded:
        if shot.bottom <= shot.top or shot.top % band or shot.bottom % band:
            misses.append(f"{shot.text} does not start and end on band boundaries")
            continue
        for j in range(int(shot.top // band), int(shot.bottom // band)):
            by_band.setdefault(j, []).append(shot)

    def cut_rows(j):
        top = j * band
        return [top + 0.25, top + band / 4, top + band / 2, top + 3 * band / 4, top + band - 0.25]

    # exposure outside the figure
    allowed = {}
    try:
        for j, members in sorted(by_band.items()):
            for y in cut_rows(j):
                for shot in members:
                    key = (shot.tag, y)
                    if key not in allowed:
                        region = regions.get(shot.tag)
                        reach = region.swept(y - band, y + band) if region else []
                        allowed[key] = merge([(left - error, right + error) for left, right in reach])
                    left, right = shot.at(y)
                    if not inside(allowed[key], left, right):
                        miss(f"exposure: {shot.text} spans x {left:.2f}..{right:.2f} cu at y {y:.2f}, beyond "
                             f"{error:.2f} cu of figure {shot.tag} within one band")
    except Miss as stop:
        misses.append(f"{stop}: stopped after {limit} misses")

    # lost bands
    try:
        for tag, region in sorted(regions.items()):
            if not region.ys:
                continue
            for j in range(int(region.ys[0] // band), int(region.ys[-1] // band) + 1):
                shots = [shot for shot in by_band.get(j, []) if shot.tag == tag]
                y = j * band + 0.25
                covered = merge([shot.at(y) for shot in shots])
                for left, right in region.at(y):
                    if right - left > 2 * error and not any(min(right, b) - max(left, a) > 0 for a, b in covered):
                        miss(f"lost band: figure {tag} spans x {left:.2f}..{right:.2f} cu at y {y:.2f} in band {j}, "
                             f"and no shot of its tag is there")
                y = j * band + band / 2 - 0.25
                covered = merge([shot.at(y) for shot in shots])
                for left, right in region.kept(y - band, y + band):
                    if right - left > 2 * error and not inside(covered, left + error, right - error):
                        miss(f"lost area: figure {tag} holds x {left + error:.2f}..{right - error:.2f} cu at y "
                             f"{y:.2f} in band {j} with a band above and below, and its shots cover only "
                             + (", ".join(f"{a:.2f}..{b:.2f}" for a, b in covered) or "nothing"))
    except Miss as stop:
        misses.append(f"{stop}: stopped after {limit} misses")

    # separate figures
    try:
        for j, members in sorted(by_band.items()):
            tags = {shot.tag for shot in members}
            if len(tags) < 2:
                continue
            for y in cut_rows(j):
                spans = sorted(((*shot.at(y), shot) for shot in members), key=lambda span: span[:2])
                open_spans = []
                for left, right, shot in spans:
                    open_spans = [span for span in open_spans if span[1] > left + SLACK]
                    for other_left, other_right, other in open_spans:
                        if other.tag == shot.tag:
                            continue
                        low, high = left, min(right, other_right)
                        if high <= low + SLACK:
                            continue
                        near = any(0 <= y - feature_y < band and left_x - error <= high and low <= right_x + error
                                   for tag in (shot.tag, other.tag) for feature_y, left_x, right_x
                                   in features.get(tag, []))
                        if not near:
                            miss(f"figures overlap: {other.text} and {shot.text} both cover x {low:.2f}..{high:.2f} "
                                 f"cu at y {y:.2f}")
                    open_spans.append((left, right, shot))
    except Miss as stop:
        misses.append(f"{stop}: stopped after {limit} misses")
    return misses
