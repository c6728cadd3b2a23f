import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import pspg_model as model  # noqa: E402
import shot_check  # noqa: E402
from pspg_model import LaneState, Record, Settings, Trapezoid  # noqa: E402


def shot_fields(shot):
    def value(low, width):
        return (shot >> low) & ((1 << width) - 1)
    return (value(0, 19), value(19, 19), value(38, 19), value(57, 19), value(76, 24), value(100, 13),
            value(113, 8), value(121, 1), value(122, 1))


def vertical_line(x, top, bottom, direction, tag=1):
    third = (bottom - top) // 3
    return Record(x, top, x, top + third, x, bottom - third, x, bottom, dir=direction, tag=tag)


def side_edges(settings, points, direction=1):
    record = Record(*[value for point in points for value in point], dir=direction, tag=1)
    partner = Record(*[value for point in points for value in ((point[0] + 200, point[1]))],
                     dir=1 - direction, tag=1)
    result = model.run_stripe(settings, [record, partner, model.last_record()])
    return result.sides[0].edges


# rectangle

def test_rectangle_gives_one_shot():
    settings = Settings(tolerance=16, band=4, max_width=1024, max_height=16, origin_x=1000)
    records = [vertical_line(1100, 1024, 1792, 1), vertical_line(1200, 1024, 1792, 0),
               model.last_record()]
    result = model.run_stripe(settings, records)
    assert [shot_fields(shot) for shot in result.shots] == [
        (400, 800, 400, 800, 64, 48, 1, 0, 0),
        (0, 0, 0, 0, 0, 0, 0, 1, 0),
    ]
    assert (result.records, result.edges, result.strips, result.errors) == (3, 4, 3, 0)


def test_rectangle_taller_than_max_shot():
    settings = Settings(tolerance=16, band=4, max_width=1024, max_height=2, origin_x=1000)
    records = [vertical_line(1100, 1024, 1792, 1), vertical_line(1200, 1024, 1792, 0),
               model.last_record()]
    result = model.run_stripe(settings, records)
    assert [shot_fields(shot)[:6] for shot in result.shots[:-1]] == [
        (400, 800, 400, 800, 64, 32),
        (400, 800, 400, 800, 96, 16),
    ]


# straight lines

def test_straight_line_run():
    settings = Settings(tolerance=16, band=0, origin_x=1000)
    edges = side_edges(settings, [(1100, 8), (1120, 56), (1140, 104), (1160, 152)])
    assert [(e.band, e.x, e.step, e.count, e.more) for e in edges] == [(1, 413, 26, 8, 1), (9, 621, 19, 1, 0)]


def test_straight_line_runs_aim_at_their_end_sample():
    settings = Settings(tolerance=16, band=0, origin_x=1000)
    edges = side_edges(settings, [(1100, 0), (1111, 528), (1122, 1056), (1133, 1584)])
    assert [(e.band, e.x, e.step, e.count, e.more) for e in edges] == [
        (0, 400, 1, 16, 1),
        (16, 416, 1, 16, 1),
        (32, 432, 2, 16, 1),
        (48, 464, 1, 16, 1),
        (64, 480, 1, 16, 1),
        (80, 496, 2, 16, 1),
        (96, 528, 1, 2, 1),
        (98, 530, 2, 1, 0),
    ]


def test_joint_inside_band_gives_chord():
    settings = Settings(tolerance=16, band=0, origin_x=0)
    upper = Record(100, 0, 100, 10, 100, 20, 100, 30, dir=1, tag=1, chain=1)
    lower = Record(100, 30, 104, 36, 108, 42, 112, 48, dir=1, tag=1)
    partner = Record(400, 0, 400, 16, 400, 32, 400, 48, dir=0, tag=1)
    result = model.run_stripe(settings, [upper, lower, partner, model.last_record()])
    edges = [(e.band, e.x, e.step, e.count, e.more) for e in result.sides[0].edges]
    assert edges == [(0, 400, 0, 1, 1), (1, 400, 5, 1, 1), (2, 405, 43, 1, 0)]
    assert result.sides[0].load_bands == [None, 1]


# lane step rule

def test_halving_is_not_undone_by_doubling():
    tolerance = 16
    state = LaneState.from_differences(d1=(0, 0), d2=(8 << 20, 0), d3=(16 << 20, 0), tolerance=tolerance)
    actions = []
    for _ in range(2):
        action = state.action()
        actions.append(action)
        state.apply(action)
    assert actions == ["halve", "step"]
    assert state.d2[0] == 2 << 20 and state.d3[0] == 2 << 20


def test_doubling_when_the_doubled_bound_fits():
    state = LaneState.from_differences(d1=(0, 0), d2=(1 << 20, 0), d3=(0, 0), tolerance=16, level=1, k=0)
    assert state.action() == "double"
    state = LaneState.from_differences(d1=(0, 0), d2=(1 << 20, 0), d3=(0, 0), tolerance=16, level=1, k=1)
    assert state.action() == "step"


def test_s_bend_flattens_exactly():
    settings = Settings(tolerance=16, band=1, origin_x=0)
    record = Record(1000, 100, 1500, 633, 500, 1167, 1000, 1700, dir=1, tag=1)
    points = model.flatten(record, settings)
    assert points[0] == (4000, 400) and points[-1] == (4000, 6800)
    assert 8 < len(points) < 200
    assert all(b[1] >= a[1] for a, b in zip(points, points[1:]))


def test_points_lie_on_the_cubic():
    from fractions import Fraction
    xs, ys = [0, 900, -400, 300], [0, 200, 700, 1000]
    state = LaneState(xs, ys, tolerance=4)
    seen = 0
    for _ in range(100000):
        action = state.action()
        if action == "finish":
            break
        state.apply(action)
        t = Fraction(state.k, 1 << state.level)
        for axis, values in enumerate((xs, ys)):
            exact = sum(value * weight for value, weight in zip(
                values, ((1 - t) ** 3, 3 * t * (1 - t) ** 2, 3 * t * t * (1 - t), t ** 3)))
            assert state.p[axis] == exact * (1 << 24)
        seen += action == "step"
    assert seen > 16 and state.k == 1 << state.level


# band sampling

def test_inward_rounding_keeps_figures_apart():
    settings = Settings(tolerance=16, band=6, origin_x=0)
    result = model.run_stripe(settings, gen_cases.stripe_records(gen_cases.inward_rounding_figures(), settings))
    assert result.strip_log[0] == (1, [(1160, 392, 1400, 632, 11)])
    assert result.strip_log[1] == (2, [(1200, 1200, 1600, 1600, 12)])
    assert [shot_fields(shot)[:7] for shot in result.shots[:-1]] == [
        (1160, 1400, 392, 632, 64, 64, 11),
        (1200, 1600, 1200, 1600, 128, 192, 12),
    ]


def test_separation_of_the_inward_rounding_case():
    figures = gen_cases.inward_rounding_figures()
    model.run_stripe(Settings(tolerance=16, band=6), gen_cases.stripe_records(figures, Settings(tolerance=16)))
    try:
        model.run_stripe(Settings(tolerance=17, band=6), gen_cases.stripe_records(figures, Settings(tolerance=17)))
    except model.ModelError as error:
        assert "10.000 cu apart" in str(error) and "10.125" in str(error), str(error)
    else:
        raise AssertionError("accepted figures 10 cu apart at a tolerance of 17 sixteenths")


def test_slope_term_of_shallow_segments():
    # the shallow side runs 8 cu across a row, so it needs 2 cu beyond the 10 cu
    settings = Settings(tolerance=16, band=0)
    shallow = gen_cases.Figure(gen_cases.polygon([(100, 100), (200, 100), (1000, 200), (900, 200)]), tag=1)
    for right, legal in ((1012, True), (1011, False)):
        block = gen_cases.Figure(gen_cases.rectangle(right, 100, right + 100, 300), tag=2)
        try:
            model.run_stripe(settings, gen_cases.stripe_records([shallow, block], settings))
        except model.ModelError as error:
            assert not legal and "12.000" in str(error), str(error)
        else:
            assert legal, f"accepted a block at x {right}"


def test_sides_that_leave_one_top_vertex():
    settings = Settings(tolerance=16, band=0)
    for spread, legal in ((1, True), (0, False)):
        wedge = gen_cases.Figure(gen_cases.polygon([(400, 160), (400 + 10 * spread, 480), (390, 480)]), tag=1)
        try:
            result = model.run_stripe(settings, gen_cases.stripe_records([wedge], settings))
        except model.ModelError as error:
            assert not legal and "top vertex" in str(error), str(error)
        else:
            assert legal
            first = [side.edges[0] for side in result.sides]
            assert first[0].x == first[1].x and first[0].x + first[0].step != first[1].x + first[1].step
    # sides that end above the second boundary are taken at their common end point
    for top, legal in ((150, True), (160, False)):
        lens = gen_cases.Figure(gen_cases.polygon([(400, top), (420, 170), (400, 172), (380, 170)]), tag=1)
        try:
            model.run_stripe(settings, gen_cases.stripe_records([lens], settings))
        except model.ModelError as error:
            assert not legal and "top vertex" in str(error), str(error)
        else:
            assert legal


# shot merger

def test_width_cuts_of_a_trapezoid():
    settings = Settings(band=2, max_width=25)
    trapezoid = Trapezoid(band=2, height=3, xl_top=100, xr_top=400, dl=-10, dr=20, tag=5)
    shots = [shot_fields(shot)[:7] for shot in model.cut_trapezoid(trapezoid, settings)]
    assert shots == [
        (100, 200, 70, 170, 8, 12, 5),
        (200, 300, 170, 270, 8, 12, 5),
        (300, 400, 270, 370, 8, 12, 5),
        (400, 400, 370, 460, 8, 12, 5),
    ]


def test_zero_width_setting_is_one():
    settings = Settings(band=0, max_width=0, max_height=0)
    trapezoid = Trapezoid(band=0, height=1, xl_top=0, xr_top=9, dl=0, dr=0, tag=0)
    shots = [shot_fields(shot)[:2] for shot in model.cut_trapezoid(trapezoid, settings)]
    assert shots == [(0, 4), (4, 8), (8, 9)]


# capacity errors

def run_settings():
    return Settings(tolerance=16, band=0, max_width=1024, max_height=16, origin_x=0)


def test_edge_list_limit_in_a_final_pass():
    settings = run_settings()
    at_limit = model.run_stripe(settings, gen_cases.stripe_records(gen_cases.list_stripe_final(), settings))
    assert at_limit.band_log[1] == (10, 508, 4, 0, 512, 512)
    assert at_limit.errors == 0 and at_limit.conditions == []
    over = model.run_stripe(settings, gen_cases.stripe_records(gen_cases.list_stripe_final(3), settings))
    assert over.band_log[1][5] == 514
    assert over.conditions[:2] == [(10, 2, model.ERR_LIST), (10, 3, model.ERR_MERGE)]
    assert over.error_choices == {model.ERR_LIST, model.ERR_MERGE, model.ERR_LIST | model.ERR_MERGE}


def test_edge_list_limit_in_a_merge_pass():
    settings = run_settings()
    at_limit = model.run_stripe(settings, gen_cases.stripe_records(gen_cases.list_stripe_merge(496), settings))
    over = model.run_stripe(settings, gen_cases.stripe_records(gen_cases.list_stripe_merge(498), settings))
    assert at_limit.band_log[1][:4] == (10, 496, 18, 1)
    assert at_limit.conditions == [(10, 3, model.ERR_MERGE)]
    assert over.band_log[1][:4] == (10, 498, 18, 1)
    assert over.conditions == [(10, 1, model.ERR_LIST), (10, 3, model.ERR_MERGE)]
    assert over.errors == model.ERR_LIST and over.error_choices == {model.ERR_LIST}
    assert model.end_shot(True) == over.shots[-1]


def test_chain_that_ends_inside_a_band_closes_with_a_chord():
    settings = run_settings()
    chained = [Record(100, 160, 100, 166, 100, 173, 100, 180, dir=1, tag=1, chain=1),
               Record(100, 180, 100, 181, 100, 183, 100, 184, dir=1, tag=1)]
    records = chained + [vertical_line(200, 160, 184, 0), model.last_record()]
    result = model.run_stripe(settings, records)
    assert not result.sides[0].dead and not result.sides[1].dead
    assert [(e.band, e.count, e.more) for e in result.sides[0].edges] == [(10, 1, 1), (11, 1, 0)]
    assert result.edges == 4
    assert result.band_log[:2] == [(10, 0, 2, 0, 2, 2), (11, 2, 0, 0, 2, 0)]


def test_lane_limit():
    settings = run_settings()
    at_limit = model.run_stripe(settings, gen_cases.records_from_sides(gen_cases.lane_stripe(31), settings))
    over = model.run_stripe(settings, gen_cases.records_from_sides(gen_cases.lane_stripe(32), settings))
    assert at_limit.lane_peaks[0] == 31 and at_limit.errors == 0
    assert over.errors == model.ERR_LANE and over.conditions == [(10, 0, model.ERR_LANE)]


def chained_lane_stripe(rows):
    sides = gen_cases.lane_stripe(31)
    last_tall = max((side for side in sides if side["tag"] == 1 and side["order"] % gen_cases.LANES == 0),
                    key=lambda side: side["order"])
    (x, top), _, _, (_, bottom) = last_tall["pieces"][0]
    joints = [top] + [top + 16 * row for row in rows] + [bottom]
    last_tall["pieces"] = [gen_cases.line((x, a), (x, b)) for a, b in zip(joints, joints[1:])]
    return sides


def test_chain_record_takes_the_kept_slot():
    settings = run_settings()
    result = model.run_stripe(settings, gen_cases.records_from_sides(chained_lane_stripe([51]), settings))
    assert result.errors == 0 and result.lane_peaks[0] == 32
    assert result.sides[gen_cases.LANES * 30].records[0].chain and result.sides[gen_cases.LANES * 30].load_bands[1] == 61
    result = model.run_stripe(settings, gen_cases.records_from_sides(chained_lane_stripe([51, 75]), settings))
    assert result.conditions == [(10, 0, model.ERR_LANE)]


def test_merger_limit():
    settings = run_settings()
    at_limit = model.run_stripe(settings, gen_cases.stripe_records(gen_cases.one_band_rectangles(256, 10), settings))
    over = model.run_stripe(settings, gen_cases.stripe_records(gen_cases.one_band_rectangles(257, 10), settings))
    assert at_limit.errors == 0 and at_limit.strips == 256
    assert over.conditions == [(10, 3, model.ERR_MERGE)]
    assert over.band_log[0][3] == 32


# stream preconditions

def band_entry(x_top, x_bot, direction, contour, opening=False):
    side = model.Side(index=contour, lane=0, records=[], first_record=0, contour=contour)
    return {"x_top": x_top, "x_bot": x_bot, "dir": direction, "tag": 1, "side": side, "opening": opening,
            "count": 1, "more": 1}


def test_band_order_checks():
    model.check_band_order(0, [band_entry(100, 100, 1, 0), band_entry(140, 140, 0, 0),
                               band_entry(141, 150, 1, 1), band_entry(200, 200, 0, 1)])
    for word, entries in (
            ("cross", [band_entry(100, 100, 1, 0), band_entry(140, 160, 0, 0),
                       band_entry(141, 150, 1, 1), band_entry(200, 200, 0, 1)]),
            ("touch", [band_entry(100, 100, 1, 0), band_entry(140, 150, 0, 0),
                       band_entry(141, 150, 1, 1), band_entry(200, 200, 0, 1)])):
        try:
            model.check_band_order(0, entries)
        except model.ModelError as error:
            assert word in str(error)
        else:
            raise AssertionError(f"band order check missed edges that {word}")


def test_entry_fields_are_checked():
    model.check_entry(model.Edge(0, (1 << 19) - 17, 1, 16, 0))
    for edge in (model.Edge(0, 1 << 19, 0, 1, 0), model.Edge(0, 100, -(1 << 19) - 1, 1, 0),
                 model.Edge(0, (1 << 19) - 16, 1, 16, 0), model.Edge(0, 100, 0, 17, 0)):
        try:
            model.check_entry(edge)
        except model.ModelError:
            continue
        raise AssertionError(f"accepted {edge}")


def slit_stripe():
    settings = Settings(tolerance=16, band=0)
    contour = [gen_cases.line((900, 1), (1002, 1)),
               [(1002, 1), (1001, 3), (1001, 4), (1001, 65)],
               [(1001, 65), (1001, 4), (1001, 3), (1003, 1)],
               gen_cases.line((1003, 1), (1100, 1)), gen_cases.line((1100, 1), (1100, 200)),
               gen_cases.line((1100, 200), (900, 200)), gen_cases.line((900, 200), (900, 1))]
    return settings, gen_cases.stripe_records([gen_cases.Figure(contour, tag=1)], settings)


def test_free_merge_order_that_changes_strips_is_refused():
    # the walls of a slit open in one band with equal keys, and the free order between them
    # decides between one strip and two
    settings, records = slit_stripe()
    try:
        model.run_stripe(settings, records)
    except model.ModelError as error:
        assert "merge order" in str(error) and "band 1" in str(error), str(error)
    else:
        raise AssertionError("accepted equal opening keys whose order changes the strips")
    walls = [band_entry(4004, 4004, 0, 0, True), band_entry(4004, 4004, 1, 0, True)]
    outer = [band_entry(3600, 3600, 1, 0), band_entry(4400, 4400, 0, 0)]
    assert len(model.plain_strips([outer[0]] + walls + [outer[1]])) == 2
    assert len(model.plain_strips([outer[0]] + walls[::-1] + [outer[1]])) == 1

def test_preconditions_are_checked():
    settings = Settings(origin_x=0)
    cases = {
        "margin": [vertical_line(10, 0, 300, 1), vertical_line(200, 0, 300, 0)],
        "order": [vertical_line(100, 300, 600, 1), vertical_line(200, 300, 600, 0),
                  vertical_line(400, 0, 300, 1), vertical_line(500, 0, 300, 0)],
        "monotonic": [Record(100, 0, 100, 200, 100, 100, 100, 300, dir=1), vertical_line(200, 0, 300, 0)],
        "chain": [Record(100, 0, 100, 100, 100, 200, 100, 300, dir=1, chain=1), vertical_line(200, 0, 300, 0)],
        "horizontal": [Record(100, 0, 120, 0, 140, 0, 160, 0, dir=1), vertical_line(200, 0, 300, 0)],
        "apart": [vertical_line(100, 0, 300, 1), vertical_line(200, 0, 300, 0),
                  vertical_line(209, 0, 300, 1), vertical_line(300, 0, 300, 0)],
        "overlap": [vertical_line(100, 0, 300, 1), vertical_line(200, 0, 300, 0),
                    vertical_line(150, 0, 300, 1), vertical_line(300, 0, 300, 0)],
    }
    legal = [vertical_line(100, 0, 300, 1), vertical_line(200, 0, 300, 0), model.last_record()]
    model.run_stripe(settings, legal)
    for word, records in cases.items():
        try:
            model.run_stripe(settings, records + [model.last_record()])
        except model.ModelError as error:
            assert word in str(error), f"{word}: {error}"
            continue
        raise AssertionError(f"accepted an illegal stream ({word})")
    try:
        model.run_stripe(settings, legal[:-1])
    except model.ModelError as error:
        assert "last" in str(error)
    else:
        raise AssertionError("accepted a stripe without its last record")


# shots against the figures

def shot_rows(result):
    return [shot_fields(shot)[:7] for shot in result.shots[:-1]]


def test_notch_closing_in_the_band_of_a_prong_tip():
    settings = gen_cases.report_settings(2)
    records = gen_cases.records_from_sides(gen_cases.prong_pair_sides(), settings)
    result = model.run_stripe(settings, records)
    assert shot_check.check_stripe(settings, records, result.shots) == []
    assert shot_rows(result) == [
        (4000, 4400, 4000, 4400, 400, 8, 1),
        (4000, 5600, 4000, 5600, 408, 56, 1),
        (8000, 8800, 8000, 8800, 400, 64, 2),
    ]


def test_comb_tips_in_one_band():
    settings = gen_cases.report_settings(2)
    records = gen_cases.records_from_sides(gen_cases.comb_tip_sides(), settings)
    result = model.run_stripe(settings, records)
    assert shot_check.check_stripe(settings, records, result.shots) == []
    # the outer prongs start below boundary 200 and the middle one ends above 201, so band 200 holds the
    # middle prong alone and band 201 the base
    assert shot_rows(result) == [
        (5200, 6000, 5200, 6000, 764, 40, 1),
        (4000, 7200, 4000, 7200, 804, 40, 1),
    ]


def jog_result(upper_x, lower_x, bottom):
    settings = gen_cases.report_settings(1)
    records = gen_cases.records_from_sides(gen_cases.jog_sides(1000, upper_x, lower_x, bottom, 3), settings)
    result = model.run_stripe(settings, records)
    assert shot_check.check_stripe(settings, records, result.shots) == []
    return result


def test_jog_outward_on_a_band_boundary():
    # the jog at y 16000 lies on boundary 500, so band 500 holds a chord from x 1000 to 1200 and no run
    for bottom in (16643, 16642):
        assert shot_rows(jog_result(1000, 1200, bottom)) == [
            (4000, 12000, 4000, 12000, 990, 10, 3),
            (4000, 12000, 4800, 12000, 1000, 2, 3),
            (4800, 12000, 4800, 12000, 1002, 40, 3),
        ]


def test_jog_inward_on_a_band_boundary():
    for bottom in (16643, 16642):
        assert shot_rows(jog_result(1200, 1000, bottom)) == [
            (4800, 12000, 4800, 12000, 990, 10, 3),
            (4800, 12000, 4000, 12000, 1000, 2, 3),
            (4000, 12000, 4000, 12000, 1002, 40, 3),
        ]


def damaged(shots, index, **changes):
    fields = dict(zip(("xl_top", "xr_top", "xl_bot", "xr_bot", "y", "rows", "tag"), shot_fields(shots[index])[:7]))
    fields.update(changes)
    return shots[:index] + [model.pack_shot(**fields)] + shots[index + 1:]


def test_shot_check_reports_damaged_shots():
    # two rectangles whose tops and bottoms lie on band boundaries, and a wide one with MAX_SHOT cuts
    settings = Settings(tolerance=16, band=4, max_width=64, max_height=4, origin_x=1000)
    figures = [gen_cases.Figure(gen_cases.rectangle(100, 1024, 200, 2560), tag=1),
               gen_cases.Figure(gen_cases.rectangle(260, 1024, 500, 2048), tag=2)]
    records = gen_cases.stripe_records(figures, settings)
    shots = model.run_stripe(settings, records).shots
    assert shot_check.check_stripe(settings, records, shots) == []
    first = [i for i, shot in enumerate(shots[:-1]) if shot_fields(shot)[6] == 1]
    left, right = min(first, key=lambda i: shot_fields(shots[i])[0]), max(first, key=lambda i: shot_fields(shots[i])[1])
    tag_two = next(i for i, shot in enumerate(shots) if shot_fields(shot)[6] == 2)
    edge = shot_fields(shots[right])
    cases = {
        "exposure": damaged(shots, right, xr_top=edge[1] + 40, xr_bot=edge[3] + 40),
        "lost band": [shot for i, shot in enumerate(shots) if i not in first or shot_fields(shot)[4] != edge[4]],
        "lost area": damaged(shots, left, xl_top=shot_fields(shots[left])[0] + 40,
                             xl_bot=shot_fields(shots[left])[2] + 40),
        "figures overlap": damaged(shots, tag_two, xl_top=edge[1] - 4, xl_bot=edge[3] - 4),
    }
    for kind, bad in cases.items():
        misses = shot_check.check_stripe(settings, records, bad)
        assert any(miss.startswith(kind + ":") for miss in misses), (kind, misses)
    misses = shot_check.check_stripe(settings, records, damaged(shots, left, tag=2))
    assert any(miss.startswith("exposure:") for miss in misses), misses


def test_overlap_below_a_bottom_is_excused():
    # the rectangle's sides run on below its bottom at y 40 to boundary 2, while the shallow side of the
    # other figure passes under its corner inside band 1
    settings = Settings(tolerance=16, band=1, max_width=1024, max_height=16, origin_x=0)
    corner = gen_cases.Figure(gen_cases.polygon([(250, 20), (400, 20), (400, 100), (130, 100), (130, 64), (250, 32)]),
                              tag=2)
    records = gen_cases.stripe_records([gen_cases.Figure(gen_cases.rectangle(100, 0, 200, 40), tag=1), corner],
                                       settings)
    shots = model.run_stripe(settings, records).shots
    spans = {shot.tag: shot.at(62) for shot in shot_check.decode_shots(shots) if shot.top <= 62 < shot.bottom}
    assert spans[2][0] < spans[1][1] - 40, spans
    assert shot_check.check_stripe(settings, records, shots) == []
    # held to a rectangle that reaches y 120, the same shots overlap with no bottom above them
    taller = gen_cases.stripe_records([gen_cases.Figure(gen_cases.rectangle(100, 0, 200, 120), tag=1), corner],
                                      settings)
    misses = shot_check.check_stripe(settings, taller, shots)
    assert any(miss.startswith("figures overlap:") for miss in misses), misses


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
