#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from typed-in figures.

Run `python3 model/gen_cases.py` to write the files and
`python3 model/gen_cases.py --check` to compare them with the committed ones.
"""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pspg_model as model  # noqa: E402
import shot_check  # noqa: E402
from pspg_model import Record, Settings  # noqa: E402

LANES = model.LANES

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
DEPTH_IN = 4096
DEPTH_OUT = 16384
DEPTH_STRIPES = 64
KAPPA = 0.5522847498


# figures

def line(start, end):
    """Straight cubic with control points on the line, at thirds where the grid allows."""
    (xa, ya), (xb, yb) = start, end
    dx, dy = xb - xa, yb - ya
    g = math.gcd(dx, dy) or 1
    ux, uy = dx // g, dy // g
    first = round(g / 3)
    second = round(2 * g / 3)
    return [(xa, ya), (xa + first * ux, ya + first * uy), (xa + second * ux, ya + second * uy), (xb, yb)]


def polygon(points):
    return [line(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]


def rectangle(left, top, right, bottom):
    return polygon([(left, top), (right, top), (right, bottom), (left, bottom)])


def ellipse(cx, cy, rx, ry):
    kx = round(KAPPA * rx)
    ky = round(KAPPA * ry)
    return [
        [(cx, cy - ry), (cx + kx, cy - ry), (cx + rx, cy - ky), (cx + rx, cy)],
        [(cx + rx, cy), (cx + rx, cy + ky), (cx + kx, cy + ry), (cx, cy + ry)],
        [(cx, cy + ry), (cx - kx, cy + ry), (cx - rx, cy + ky), (cx - rx, cy)],
        [(cx - rx, cy), (cx - rx, cy - ky), (cx - kx, cy - ry), (cx, cy - ry)],
    ]


def s_band(left, top, width, height, swing):
    """Band whose left and right sides are one S-shaped cubic each."""
    bottom = top + height
    right = left + width
    third = height // 3
    return [
        line((left, top), (right, top)),
        [(right, top), (right + swing, top + third), (right - swing, bottom - third), (right, bottom)],
        line((right, bottom), (left, bottom)),
        [(left, bottom), (left - swing, bottom - third), (left + swing, top + third), (left, top)],
    ]


def signed_area(contour):
    area = 0
    for piece in contour:
        for (xa, ya), (xb, yb) in zip(piece, piece[1:]):
            area += xa * yb - xb * ya
    return area


def oriented(contour, positive):
    if (signed_area(contour) > 0) == positive:
        return contour
    return [list(reversed(piece)) for piece in reversed(contour)]


class Figure:
    def __init__(self, outer, holes=(), tag=1, order=0):
        self.contours = [oriented(outer, True)] + [oriented(hole, False) for hole in holes]
        self.tag = tag
        self.order = order

    def sides(self):
        sides = []
        for contour in self.contours:
            sides.extend(contour_sides(contour, self.tag, self.order))
        return sides


def piece_class(piece):
    ys = [y for _, y in piece]
    if ys[0] == ys[3]:
        if len(set(ys)) != 1:
            raise ValueError("piece returns to its start row")
        return 0
    if ys[3] > ys[0]:
        if not ys[0] <= ys[1] <= ys[2] <= ys[3]:
            raise ValueError(f"piece not monotonic in y: {piece}")
        return 1
    if not ys[0] >= ys[1] >= ys[2] >= ys[3]:
        raise ValueError(f"piece not monotonic in y: {piece}")
    return -1


def contour_sides(contour, tag, order):
    classes = [piece_class(piece) for piece in contour]
    count = len(contour)
    start = next(i for i in range(count) if classes[i] != classes[i - 1])
    runs = []
    for offset in range(count):
        i = (start + offset) % count
        if classes[i] == 0:
            runs.append(None)
            continue
        if runs and runs[-1] is not None and runs[-1][0] == classes[i]:
            runs[-1][1].append(contour[i])
        else:
            runs.append((classes[i], [contour[i]]))
    sides = []
    for run in runs:
        if run is None:
            continue
        direction, pieces = run
        if direction < 0:
            pieces = [list(reversed(piece)) for piece in reversed(pieces)]
        sides.append({"pieces": pieces, "dir": 1 if direction > 0 else 0, "tag": tag, "order": order})
    return sides


def side_key(side):
    xs = [x for piece in side["pieces"] for x, _ in piece]
    return side["pieces"][0][0][1], side["order"], min(xs), max(xs)


def records_from_sides(sides, settings):
    records = []
    for side in sorted(sides, key=side_key):
        for index, piece in enumerate(side["pieces"]):
            (x0, y0), (x1, y1), (x2, y2), (x3, y3) = piece
            records.append(Record(x0 + settings.origin_x, y0, x1 + settings.origin_x, y1,
                                  x2 + settings.origin_x, y2, x3 + settings.origin_x, y3,
                                  dir=side["dir"], tag=side["tag"],
                                  chain=int(index + 1 < len(side["pieces"]))))
    records.append(model.last_record())
    return records


def stripe_records(figures, settings):
    return records_from_sides([side for figure in figures for side in figure.sides()], settings)


# cases

class Case:
    def __init__(self, name):
        self.name = name
        self.stripes = []
        self.misses = []

    def add(self, settings, figures=None, records=None, expect=0):
        if records is None:
            records = stripe_records(figures, settings)
        result = model.run_stripe(settings, records)
        if result.error_choices != {expect}:
            raise ValueError(f"{self.name} stripe {len(self.stripes)}: errors {result.error_choices} "
                             f"conditions {result.conditions}, expected {expect}")
        for miss in shot_check.check_stripe(settings, records, result.shots):
            self.misses.append(f"{self.name} stripe {len(self.stripes)}: {miss}")
        self.stripes.append((settings, records, result))
        return result

    def files(self):
        stimulus = []
        shots = []
        counts = []
        status = []
        totals = [0, 0, 0, 0]
        broken = False
        for settings, records, result in self.stripes:
            stimulus.append(f"1{settings.pack():064x}")
            stimulus.extend(f"0{record.pack():064x}" for record in records)
            shots.extend(f"{shot:032x}" for shot in result.shots)
            totals[0] += result.records
            totals[1] += result.edges
            totals[2] += result.strips
            totals[3] += len(result.shots) - 1
            broken = broken or result.errors != 0
            if broken:
                counts.append("f" * 64)
            else:
                counts.append("".join(f"{value:016x}" for value in totals))
            status.append(f"{result.errors:04x}")
        stimulus.append("2" + "0" * 64)
        if len(stimulus) > DEPTH_IN or len(shots) > DEPTH_OUT or len(self.stripes) > DEPTH_STRIPES:
            raise ValueError(f"{self.name} exceeds the bench depths: {len(stimulus)} items, "
                             f"{len(shots)} shots, {len(self.stripes)} stripes")
        return {
            "in": stimulus,
            "out": shots,
            "count": counts,
            "status": status,
        }


def stripe_settings(tolerance=16, band=4, width=1024, height=16, origin=0):
    return Settings(tolerance=tolerance, band=band, max_width=width, max_height=height, origin_x=origin)


def case_basic():
    case = Case("basic")

    settings = stripe_settings(tolerance=16, band=0, width=1024, height=16, origin=0)
    case.add(settings, [
        Figure(rectangle(100, 40, 300, 400), tag=1),
        Figure(ellipse(700, 300, 150, 150), tag=2),
        Figure(polygon([(1200, 100), (1400, 150), (1350, 420), (1150, 380)]), tag=3),
    ])

    settings = stripe_settings(tolerance=4, band=4, width=64, height=2, origin=5000)
    case.add(settings, [
        Figure(polygon([(200, 300), (500, 300), (700, 1500), (400, 1500)]), tag=4),
        Figure(ellipse(1500, 1200, 400, 700), tag=5),
        Figure(polygon([(2400, 100), (2800, 900), (2600, 1800), (2200, 1000)]), tag=6),
    ])

    settings = stripe_settings(tolerance=40, band=6, width=1024, height=4, origin=100000)
    case.add(settings, [
        Figure(rectangle(300, 500, 3000, 9000), holes=[rectangle(900, 2600, 2100, 6100)], tag=7),
        Figure(s_band(5000, 1000, 600, 9000, 900), tag=8),
    ])

    settings = stripe_settings(tolerance=0, band=7, width=0, height=0, origin=77)
    case.add(settings, [
        Figure(polygon([(100, 2000), (112, 2000), (118, 6200), (106, 6200)]), tag=9),
        Figure(ellipse(400, 4000, 10, 1500), tag=10),
    ])
    return case


def case_geometry():
    case = Case("geometry")

    # figure inside one band, shallow segments, chains joining inside a band at y = 84 rows
    settings = stripe_settings(tolerance=16, band=6, width=1024, height=16, origin=1000)
    row = 16
    case.add(settings, [
        Figure(rectangle(200, 1100, 700, 1500), tag=1),
        Figure(polygon([(1000, 900), (1250, 900), (1300, 1020), (9250, 1040), (9300, 2100),
                        (9050, 2100), (9000, 1040), (1050, 1020)]), tag=2),
        Figure(polygon([(12000, 700), (12300, 700), (32300, 3100), (32000, 3100)]), tag=3),
        Figure(polygon([(40000, 500), (70000, 1090), (70000, 3130), (40000, 2540)]), tag=4),
        Figure(polygon([(80900, 40 * row), (81000, 40 * row), (81040, 84 * row), (80980, 190 * row),
                        (80880, 190 * row), (80860, 84 * row)]), tag=13),
    ])

    # S-bend with its inflection, then circles of several sizes
    settings = stripe_settings(tolerance=16, band=1, width=256, height=8, origin=0)
    case.add(settings, [
        Figure(s_band(800, 100, 300, 1600, 500), tag=5),
        Figure(s_band(3000, 300, 120, 1200, -700), tag=6),
        Figure(ellipse(5000, 800, 30, 30), tag=7),
        Figure(ellipse(6000, 1000, 600, 600), tag=8),
    ])

    # long straight edges at the largest step, cut into runs of 16 bands
    settings = stripe_settings(tolerance=16, band=0, width=65535, height=127, origin=0)
    case.add(settings, [
        Figure(polygon([(18, 48), (48, 48), (131034, 1113), (131004, 1113)]), tag=9),
        Figure(polygon([(129700, 1700), (130000, 1700), (400, 3200), (100, 3200)]), tag=10),
    ])

    # a side 10 cu from the top corner of a rectangle whose top rounds down into the next band
    settings = stripe_settings(tolerance=16, band=6, width=1024, height=16, origin=0)
    case.add(settings, inward_rounding_figures())

    # a stripe with no figure, then one whose figures all lie inside one band
    settings = stripe_settings(tolerance=16, band=0, width=1024, height=16, origin=300)
    case.add(settings, records=[model.last_record()])
    case.add(settings, inside_band_figures(40))

    # figures inside one band among tall ones, and tall rectangles beside shorter ones
    settings = stripe_settings(tolerance=16, band=0, width=64, height=16, origin=0)
    figures = inside_band_figures(40)
    figures += [Figure(rectangle(5000 + i * 100, 163, 5050 + i * 100, 480), tag=40 + i) for i in range(8)]
    case.add(settings, figures)
    case.add(settings, [Figure(rectangle(100 + i * 300, 160, 200 + i * 300, 16 * (30 if i % 3 else 13 + i)), tag=i)
                        for i in range(10)])

    # figures that open one band apart while the ones above them continue in every band
    case.add(settings, staircase_figures(24))
    return case


def inside_band_figures(count):
    return [Figure(rectangle(100 + i * 100, 163, 150 + i * 100, 172), tag=i) for i in range(count)]


def stepped_polygon(x, top, steps):
    """Right side that starts with steps records 2 cu tall, and a left side of two records."""
    right = [(x + 100 + 3 * (k % 2), top + 2 * k) for k in range(1, steps + 1)]
    return polygon([(x, top), (x + 100, top)] + right
                   + [(x + 160, top + 300), (x + 120, top + 500), (x + 20, top + 500), (x - 10, top + 250),
                      (x + 2, top + 5)])


def staircase_figures(count):
    figures = []
    for index in range(count):
        top = 16 * (4 + index) + 5
        x = 200 + index * 400
        if index % 3 == 0:
            figures.append(Figure(s_band(x, top, 120, 520, 40), tag=index))
        else:
            figures.append(Figure(stepped_polygon(x, top, 24 if index % 3 == 2 else 3), tag=index))
    return figures


def inward_rounding_figures():
    row = 16
    return [
        Figure(polygon([(290, 64 * row), (350, 64 * row), (158, 128 * row), (98, 128 * row)]), tag=11),
        Figure(rectangle(300, 84 * row, 400, 300 * row), tag=12),
    ]


def case_long_records():
    case = Case("long_records")
    settings = stripe_settings(tolerance=16, band=0, width=1024, height=16, origin=2000)
    figures = []
    for index in range(24):
        left = 200 + index * 900
        top = 100 + (index % 3) * 2
        if index % 2:
            figures.append(Figure(ellipse(left + 200, top + 700, 180, 700), tag=index))
        else:
            figures.append(Figure(polygon([(left, top), (left + 300, top), (left + 500, top + 1300),
                                           (left + 150, top + 1400)]), tag=index))
    case.add(settings, figures)
    return case


def one_band_rectangles(count, band, pitch=480, width=100, start=100):
    top = 16 * band
    return [Figure(rectangle(start + i * pitch, top, start + i * pitch + width, top + 16), tag=i % 256)
            for i in range(count)]


def list_stripe_final(opening=2):
    """254 rectangles across band 10 and more opening in it: the final pass writes 508 + 2 * opening."""
    figures = [Figure(rectangle(100 + i * 480, 140, 200 + i * 480, 272), tag=i % 256) for i in range(254)]
    figures += [Figure(rectangle(100 + i * 480, 160, 200 + i * 480, 200), tag=i % 256)
                for i in range(254, 254 + opening)]
    return figures


def list_stripe_merge(carried):
    """Rectangles across band 10 and nine more opening in it: the merge pass writes carried + 16."""
    figures = [Figure(rectangle(100 + i * 480, 140, 200 + i * 480, 272), tag=i % 256)
               for i in range(carried // 2)]
    figures += [Figure(rectangle(100 + i * 480, 160, 200 + i * 480, 176), tag=i % 256)
                for i in range(carried // 2, carried // 2 + 9)]
    return figures


def lane_stripe(tall_on_lane):
    """Tall sides at every LANES-th position of band 10 so that lane 0 holds them all."""
    band = 10
    top = 16 * band
    tall_sides = tall_on_lane + (tall_on_lane % 2)
    positions = list(range(0, LANES * tall_on_lane, LANES))
    if tall_sides > tall_on_lane:
        positions.append(LANES * (tall_on_lane - 1) + 1)
    short_positions = [n for n in range(LANES * tall_on_lane) if n % LANES and n not in positions]
    if len(short_positions) % 2:
        short_positions.append(short_positions[-1] + 1)
    figures = []
    x = 100
    for i in range(tall_sides // 2):
        figures.append(Figure(rectangle(x, top, x + 60, top + 16 * 99), tag=1))
        x += 300
    for i in range(len(short_positions) // 2):
        figures.append(Figure(rectangle(x, top, x + 60, top + 16), tag=2))
        x += 300
    sides = []
    for figure in figures:
        sides.extend(figure.sides())
    tall = [side for side in sides if side["tag"] == 1]
    short = [side for side in sides if side["tag"] == 2]
    for side, position in zip(tall, positions):
        side["order"] = position
    for side, position in zip(short, short_positions):
        side["order"] = position
    return sides


def lane_stripe_chained(joints):
    """Lane 0 at 31 sides, the last of which opens with a chain of records that end joints cu below its top."""
    sides = lane_stripe(31)
    last_tall = max((side for side in sides if side["tag"] == 1 and side["order"] % LANES == 0),
                    key=lambda side: side["order"])
    (x, top), _, _, (_, bottom) = last_tall["pieces"][0]
    rows = [top] + [top + joint for joint in joints] + [bottom]
    last_tall["pieces"] = [line((x, upper), (x, lower)) for upper, lower in zip(rows, rows[1:])]
    return sides


def continuing_stripe(count=40, bands=48):
    """Tall rectangles side by side: every side continues twice, at list positions up to 2 * count."""
    top = 16 * 10
    return [Figure(rectangle(100 + i * 300, top, 160 + i * 300, top + 16 * bands), tag=i % 256)
            for i in range(count)]


def small_stripe(case, seed):
    generator = random.Random(seed)
    settings = stripe_settings(tolerance=generator.choice([8, 16, 32]), band=generator.choice([1, 2, 3]),
                               width=generator.choice([40, 100, 400]), height=generator.choice([2, 8]),
                               origin=generator.randrange(0, 1 << 20))
    figures = []
    x = 200
    for index in range(3):
        top = generator.randrange(0, 200)
        if index == 1:
            figures.append(Figure(ellipse(x + 150, top + 300, 150, 300), tag=index + 1))
        else:
            width = generator.randrange(60, 300)
            height = generator.randrange(200, 700)
            figures.append(Figure(polygon([(x, top), (x + width, top), (x + width + 50, top + height),
                                           (x + 20, top + height)]), tag=index + 1))
        x += 700
    case.add(settings, figures)


def case_capacity():
    case = Case("capacity")

    settings = stripe_settings(tolerance=16, band=0, width=1024, height=16, origin=0)
    case.add(settings, list_stripe_final())
    case.add(settings, records=records_from_sides(lane_stripe(31), settings))
    case.add(settings, records=records_from_sides(lane_stripe_chained([2, 4, 6, 8, 10, 20]), settings))
    case.add(settings, one_band_rectangles(256, 10))
    case.add(settings, continuing_stripe())
    case.add(settings, list_stripe_merge(498), expect=model.ERR_LIST)
    small_stripe(case, 11)
    case.add(settings, records=records_from_sides(lane_stripe(32), settings), expect=model.ERR_LANE)
    small_stripe(case, 12)
    case.add(settings, one_band_rectangles(257, 10), expect=model.ERR_MERGE)
    small_stripe(case, 13)

    # the merger overflows while the shots of a wide rectangle above are still being sent
    settings = stripe_settings(tolerance=16, band=0, width=4, height=16, origin=0)
    figures = [Figure(rectangle(100, 0, 2100, 160), tag=1)]
    figures += one_band_rectangles(257, 10, pitch=300, width=20, start=2500)
    case.add(settings, figures, expect=model.ERR_MERGE)
    small_stripe(case, 14)
    return case


def chained_rectangle(left, top, left_records, right_records, tag):
    """Rectangle 40 bands tall whose sides are chains of the given numbers of records, all but the last 2 cu tall."""
    right = left + 100
    bottom = top + 16 * 40
    right_joints = [(right, top + 2 * k) for k in range(1, right_records)]
    left_joints = [(left, top + 2 * k) for k in range(left_records - 1, 0, -1)]
    return Figure(polygon([(left, top), (right, top)] + right_joints + [(right, bottom), (left, bottom)] + left_joints),
                  tag=tag)


def case_bursts():
    case = Case("bursts")
    settings = stripe_settings(tolerance=16, band=0, width=1024, height=16, origin=0)

    # a lane opens a straight side while its next side, a chain of 26 records, arrives back to back and holds
    # the lane's SRAM port. the records of the other lanes between the two sides move the burst against the opening
    for lane in range(LANES):
        between = lane + 2
        records = [1] * lane + [1] + [between] * (LANES - 1) + [26]
        if len(records) % 2:
            records.append(1)
        case.add(settings, [chained_rectangle(100 + 300 * i, 160, records[2 * i], records[2 * i + 1], i + 1)
                            for i in range(len(records) // 2)])
    return case


def case_workload():
    case = Case("workload")
    settings = stripe_settings(tolerance=16, band=0, width=2, height=1, origin=4000)
    figures = []
    for index in range(32):
        figures.append(Figure(s_band(100 + index * 46, 16, 8, 2000, 6 + index % 5), tag=index))
    case.add(settings, figures)
    return case


def case_resets():
    case = Case("resets")
    for seed in (21, 22, 23, 24):
        small_stripe(case, seed)
    return case

def side(pieces, direction, tag, order=0):
    return {"pieces": pieces, "dir": direction, "tag": tag, "order": order}


def vertical(x, top, bottom):
    return line((x, top), (x, bottom))


def prong_pair_sides():
    """U-shaped figure whose notch closes inside a band, beside a rectangle of another tag."""
    return [side([vertical(1000, 6400, 7400)], 1, 1), side([vertical(1100, 6400, 6520)], 0, 1),
            side([vertical(2000, 6400, 7400)], 0, 2), side([vertical(2200, 6400, 7400)], 1, 2),
            side([vertical(1300, 6500, 6520)], 1, 1), side([vertical(1400, 6500, 7400)], 0, 1)]


def comb_tip_sides():
    """Comb whose middle prong ends in the band where the two outer prongs start."""
    return [side([vertical(1300, 12200, 12840)], 1, 1), side([vertical(1500, 12200, 12840)], 0, 1),
            side([vertical(1000, 12830, 13480)], 1, 1), side([vertical(1100, 12830, 12840)], 0, 1),
            side([vertical(1700, 12830, 12840)], 1, 1), side([vertical(1800, 12830, 13480)], 0, 1)]


def jog_sides(left, upper_x, lower_x, bottom, tag):
    """Figure whose left side jogs from upper_x to lower_x at y 16000, a boundary of bands of 1 and 2 rows."""
    right = left + 2000
    offset = left - 1000
    chain = [vertical(upper_x + offset, 15834, 16000), vertical(lower_x + offset, 16000, bottom)]
    return [side(chain, 1, tag), side([vertical(right, 15834, bottom)], 0, tag)]


def report_settings(band):
    return stripe_settings(tolerance=16, band=band, width=4096, height=127, origin=0)


# generated figures

def legal(sides, settings):
    try:
        records = records_from_sides(sides, settings)
        model.check_geometry(model.split_stripe(records, settings), settings)
    except model.ModelError:
        return False
    return True


def comb_sides(generator, left, top, band, gap, tag, upward):
    """Comb of two to four prongs whose tips and notch bottoms fall at random rows, often in one band."""
    prongs = generator.randrange(2, 5)
    widths = [generator.randrange(gap, 4 * gap) for _ in range(prongs)]
    gaps = [generator.randrange(gap, 3 * gap) for _ in range(prongs - 1)]
    notches = [top + generator.randrange(2 * band, 5 * band) for _ in range(prongs - 1)]
    tips = []
    for index in range(prongs):
        below = min(notches[max(index - 1, 0):index + 1])
        if generator.random() < 0.6:
            tips.append(below - generator.randrange(1, band))
        else:
            tips.append(top + generator.randrange(0, below - top - 1))
    bottom = max(notches) + generator.randrange(1, 3 * band)
    spread = generator.choice([0, 0, gap // 2, -gap // 2])
    points = []
    x = left
    for index in range(prongs):
        points += [(x, tips[index]), (x + widths[index], tips[index])]
        x += widths[index]
        if index < prongs - 1:
            points += [(x, notches[index]), (x + gaps[index], notches[index])]
            x += gaps[index]
    points += [(x + spread, bottom), (left - spread, bottom)]
    if not upward:
        points = [(px, top + bottom - py) for px, py in points]
    return Figure(polygon(points), tag=tag).sides(), x + abs(spread)


def frame_sides(generator, left, top, band, gap, tag):
    """Rectangle with holes whose tops and bottoms fall at random rows, rectangles or ellipses."""
    holes = []
    x = left + gap
    bottom = top + generator.randrange(4 * band, 9 * band)
    for _ in range(generator.randrange(1, 4)):
        width = generator.randrange(gap, 4 * gap)
        upper = top + generator.randrange(gap, 2 * band + gap)
        lower = bottom - generator.randrange(gap, 2 * band + gap)
        if abs(lower - upper) < 2:
            continue
        if generator.random() < 0.5:
            holes.append(rectangle(x, upper, x + width, lower))
        else:
            holes.append(ellipse(x + width // 2, (upper + lower) // 2, width // 2, (lower - upper) // 2))
        x += width + gap
    outer = rectangle(left, top, x, bottom)
    return Figure(outer, holes, tag=tag).sides(), x


def jogged_chain(generator, x, rows, gap, slant):
    pieces = []
    for upper, lower in zip(rows, rows[1:]):
        drift = generator.randrange(-slant, slant + 1) if slant else 0
        pieces.append(line((x, upper), (x + drift, lower)))
        x += drift + generator.choice([-1, 1]) * generator.randrange(gap, 3 * gap)
    return pieces


def jog_figure_sides(generator, left, top, band, gap, tag):
    """Sides that are chains of records joined by horizontal pieces on band boundaries."""
    first = -(-top // band) + 1
    joints = sorted(generator.sample(range(first, first + 12), generator.randrange(1, 4)))
    bands_below = generator.randrange(1, 6)
    bottom = (joints[-1] + bands_below) * band + generator.choice([0, band // 2, generator.randrange(band)])
    rows = [top] + [j * band for j in joints] + [bottom]
    slant = generator.choice([0, gap // 2, 3 * gap])
    start = left + 4 * gap + slant
    left_pieces = jogged_chain(generator, start, rows, gap, slant)
    xs = [x for piece in left_pieces for x, _ in piece]
    right_start = max(xs) + generator.randrange(4 * gap, 10 * gap) + slant
    if generator.random() < 0.5:
        right_rows = [top] + [j * band for j in sorted(generator.sample(range(first, first + 12), 2))] + [bottom]
        right_pieces = jogged_chain(generator, right_start + 4 * gap, right_rows, gap, slant)
    else:
        right_pieces = [line((right_start, top), (right_start, bottom))]
    right_xs = [x for piece in right_pieces for x, _ in piece]
    if min(right_xs) - max(xs) < 3 * gap or min(xs) < left:
        return [], left
    return [side(left_pieces, 1, tag), side(right_pieces, 0, tag)], max(right_xs)


def topology_stripe(case, seed, band_code, tolerance):
    generator = random.Random(seed)
    settings = stripe_settings(tolerance=tolerance, band=band_code, width=generator.choice([64, 512, 4096]),
                               height=generator.choice([8, 127]), origin=generator.randrange(0, 1 << 20))
    band = settings.band_cu
    gap = 2 * tolerance // 16 + 16
    sides = []
    previous = []
    x = 200
    tag = 1
    for _ in range(60):
        top = generator.randrange(0, 3 * band) + generator.choice([0, band // 2, 0])
        kind = generator.choice(["comb", "comb", "frame", "jog", "jog"])
        if kind == "comb":
            candidate, right = comb_sides(generator, x, top, band, gap, tag, generator.random() < 0.5)
        elif kind == "frame":
            candidate, right = frame_sides(generator, x, top, band, gap, tag)
        else:
            candidate, right = jog_figure_sides(generator, x, top, band, gap, tag)
        # figures are laid out from left to right, so only the one before can come too near
        if candidate and right < 100000 and legal(previous + candidate, settings):
            sides += candidate
            previous = candidate
            x = right + generator.randrange(gap, 3 * gap)
            tag += 1
        if tag > 12:
            break
    case.add(settings, records=records_from_sides(sides, settings))


def case_topology():
    case = Case("topology")

    # a notch that closes in the band where a prong starts, a comb tip in the band of the prong tips,
    # and jogs on a band boundary both ways, after segments short and long
    case.add(report_settings(2), records=records_from_sides(prong_pair_sides(), report_settings(2)))
    case.add(report_settings(2), records=records_from_sides(comb_tip_sides(), report_settings(2)))
    for bottom in (16643, 16642):
        settings = report_settings(1)
        sides = jog_sides(1000, 1000, 1200, bottom, 3) + jog_sides(5000, 1200, 1000, bottom, 4)
        case.add(settings, records=records_from_sides(sides, settings))

    # combs, frames with holes and jogged chains from fixed seeds
    seed = 300
    for band_code in (0, 1, 2, 4, 6):
        for tolerance in (0, 16, 40):
            topology_stripe(case, seed, band_code, tolerance)
            seed += 1
    return case


BUILDERS = [case_basic, case_geometry, case_long_records, case_capacity, case_bursts, case_workload, case_resets,
            case_topology]


def build_all():
    files = {}
    summary = []
    misses = []
    for builder in BUILDERS:
        case = builder()
        misses.extend(case.misses)
        for kind, lines in case.files().items():
            files[f"{case.name}.{kind}.hex"] = "\n".join(lines) + "\n"
        shots = sum(len(result.shots) for _, _, result in case.stripes)
        cycles = sum(model.estimate_cycles(result) for _, _, result in case.stripes)
        summary.append((case.name, len(case.stripes), shots, cycles))
    return files, summary, misses


def main():
    parser = argparse.ArgumentParser(description="write or check tests/cases")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk")
    arguments = parser.parse_args()

    files, summary, misses = build_all()
    if misses:
        for miss in misses:
            print(miss)
        print(f"{len(misses)} shot misses against the figures")
        return 1
    if arguments.check:
        stale = []
        for name, text in sorted(files.items()):
            path = CASES / name
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        if stale:
            print("stale case files: " + " ".join(stale))
            return 1
        print(f"{len(files)} case files up to date")
        return 0

    CASES.mkdir(parents=True, exist_ok=True)
    for name, text in sorted(files.items()):
        (CASES / name).write_text(text)
    for name, stripes, shots, cycles in summary:
        print(f"{name}: {stripes} stripes, {shots} shot records, about {cycles} cycles at least")
    return 0


if __name__ == "__main__":
    sys.exit(main())
