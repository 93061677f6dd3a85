"""Wire, track and area budgets of the floorplan's hub parts, and the figures that they use."""

import copy
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/floorplan_budget"
sys.path.insert(0, str(ROOT / "flow/floorplan"))

import budget  # noqa: E402
import floorplan  # noqa: E402
import path_figures  # noqa: E402

# Round figures in place of path_budget.tsv, so that the cases do not move
# with each measurement.
FIGURES = {f"{kind}.{name}": value
           for name in ("lane_request", "lane_grant", "hub_grant", "hub_arbiter", "bank_request", "bank_return",
                        "lane_return")
           for kind, value in (("cells", 3.0), ("setup", 0.35))}
FIGURES.update({"cells.lane_request": 5.0, "wire.delay": 0.9, "area.repeater": 23.6, "area.hold": 16.3,
                "repair.fraction": 0.036, "area.used": 4.0e6, "area.own": 50000.0})

# extraction less global-route slack on the correlated paths of this layout
SPREAD = 1.314 - 0.332


def lane_abstract():
    """A lane of the built block's size, with its pin groups on its west edge where the block has them."""
    pins = {}

    def edge(names, low, high):
        for index, name in enumerate(names):
            y = low + (high - low) * index / max(len(names) - 1, 1)
            pins[name] = {"use": "SIGNAL", "rects": [("Metal3", 0.0, y - 0.1, 0.72, y + 0.1)]}

    request = ["mem_req_valid", "mem_req_write"] + [f"mem_req_bank[{i}]" for i in range(3)]
    request += [f"mem_req_addr[{i}]" for i in range(10)] + [f"mem_req_wdata[{i}]" for i in range(64)]
    request += [f"mem_req_tag[{i}]" for i in range(2)] + [f"mem_req_time[{i}]" for i in range(4)]
    answer = ["mem_rsp_valid", "mem_rsp_first"] + [f"mem_rsp_bank[{i}]" for i in range(3)]
    answer += [f"mem_rsp_data[{i}]" for i in range(64)] + [f"mem_rsp_tag[{i}]" for i in range(2)]
    answer += [f"mem_rsp_time[{i}]" for i in range(4)]
    edge(request, 53.34, 124.74)
    edge(["mem_req_grant"], 64.26, 64.26)
    edge(answer, 167.58, 229.74)
    edge([f"frm_magnitude[{i}]" for i in range(198)], 270.06, 515.34)
    pins["VDD"] = {"use": "POWER", "rects": [("TopMetal1", 10.0, 0.0, 14.0, 525.42)]}
    return {"width": 528.0, "height": 525.42, "pins": pins}


@pytest.fixture(scope="module")
def base():
    plan = floorplan.Floorplan(lanes=4, with_lanes=False)
    plan.lane = lane_abstract()
    plan.lane_lef = "the test's lane abstract"
    plan.place_lanes()
    plan.place_hub()
    plan.check_overlaps()
    return plan


@pytest.fixture
def plan(base):
    return copy.deepcopy(base)


def region(plan, name):
    return next(region for region in plan.regions if region["name"] == name)


def move(plan, name, x, y):
    """Moves a box so that its centre is at (x, y)."""
    box = region(plan, name)["box"]
    width, height = box[2] - box[0], box[3] - box[1]
    region(plan, name)["box"] = [x - width / 2, y - height / 2, x + width / 2, y + height / 2]


# wires against the cycle

def test_wires_meet_the_cycle(plan):
    check = budget.Budget(plan, FIGURES, room=1e6)
    rows = check.wires()
    assert check.failures == []
    assert len(rows) == 16 + 4 + 4 + 4 + 8 + 8 + 4
    label, length, wire, cells, total, slack = rows[0]
    assert label == "lane 0 to hub_request_01"
    assert wire == pytest.approx(0.9 * length)
    assert total == pytest.approx((5.0 + wire) * 1.05 + 0.35)
    assert slack == pytest.approx(9.765625 - 0.29296875 - SPREAD - total)


def test_far_request_box_fails(plan):
    move(plan, "hub_request_23", 1270.0, 3160.0)
    check = budget.Budget(plan, FIGURES, room=1e6)
    check.wires()
    assert any(failure.startswith("lane 3 to hub_request_23: ") for failure in check.failures), check.failures
    assert not any(failure.startswith("lane 1 to hub_request_45") for failure in check.failures)


def test_far_state_box_fails_the_grant_loop(plan):
    # Figures near those of the release 1.1 chip, with the wire taken out of
    # the cells. The loop meets from the state box among the request boxes,
    # and misses from a box west of lane 2, 1 mm north of them.
    figures = dict(FIGURES, **{"cells.lane_grant": 6.0, "setup.lane_grant": 0.33, "wire.delay": 0.45})
    check = budget.Budget(plan, figures, room=1e6)
    check.wires()
    assert not any(" through " in failure for failure in check.failures), check.failures
    move(plan, "hub_state", 1500.0, 2600.0)
    check = budget.Budget(plan, figures, room=1e6)
    check.wires()
    assert any(failure.startswith("lane 3 through hub_state to ") for failure in check.failures), check.failures


def test_lane_three_leaves_through_its_corridor(plan):
    # Lane 3's pins face west into the corridor, so a box west of lane 0 and
    # level with it is reached down the corridor and along the channel under
    # lane 0, not straight through lane 0.
    move(plan, "hub_request_01", 1700.0, 1100.0)
    check = budget.Budget(plan, FIGURES, room=1e6)
    pin = max(check.lane_points[3, "request"], key=lambda point: point[1])
    assert pin[0] == plan.macros["lane 3"]["x"]
    channel = plan.macros["lane 0"]["y"]
    routed = check.route("hub_request_01", pin)
    assert routed == pytest.approx((pin[0] - 1700.0) + (pin[1] - channel) + (1100.0 - channel))
    assert routed > abs(pin[0] - 1700.0) + abs(pin[1] - 1100.0) + 200


def test_box_on_a_lane_cannot_be_judged(plan):
    lane = plan.macros["lane 1"]
    move(plan, "hub_request_45", lane["x"] + 200, lane["y"] + 200)
    with pytest.raises(budget.BudgetError, match="hub_request_45: its centre .* lies inside"):
        budget.Budget(plan, FIGURES, room=1e6)


# tracks out of lane 3's corridor

def test_tracks_hold_lane_three(plan):
    check = budget.Budget(plan, FIGURES, room=1e6)
    gaps, crossing, capacity, nets = check.tracks()
    assert [gap[3] for gap in gaps] == [413, 464]
    assert (nets, capacity) == (359, 877)
    assert check.failures == []


def test_return_part_in_the_corridor_fails(plan):
    hub = region(plan, "hub_return")
    hub["members"].remove("return_3")
    plan.regions.append({"name": "return_3", "members": ["return_3"], "area_um2": 8807.1,
                         "box": [2440.0, 880.0, 2620.0, 1060.0]})
    check = budget.Budget(plan, FIGURES, room=1e6)
    gaps, crossing, capacity, nets = check.tracks()
    assert nets == 198 + 86 + 8 * 75
    assert check.failures == ["884 nets must leave lane 3's corridor through 877 tracks"]


# added cells against the room

def test_added_cells_fit_a_large_room(plan):
    check = budget.Budget(plan, FIGURES, room=1e6)
    rows, added = check.area()
    assert rows[1][1] == 8 * 77
    assert check.failures == []


def test_added_cells_over_a_small_room_fail(plan):
    check = budget.Budget(plan, FIGURES, room=20000.0)
    rows, added = check.area()
    assert added > 20000
    assert check.failures == [f"{added:,.0f} um2 of added cells against 20,000 um2 left below 53% utilization"]


def test_room_counts_from_the_chip_without_its_own_added_cells(plan):
    check = budget.Budget(plan, FIGURES)
    assert plan.utilization_area() == pytest.approx(7.7973e6, rel=1e-4)
    assert check.room == pytest.approx(0.53 * plan.utilization_area() - (4.0e6 - 50000.0))


# inputs

def test_correlation_spread_of_this_layout():
    assert budget.correlation_spread() == pytest.approx((SPREAD, -1.314, -0.332))


def test_garbled_correlation_fails(tmp_path):
    text = budget.CORRELATION.read_text()
    excerpt = tmp_path / "rc_corr.txt"
    excerpt.write_text(text.replace("-1.314  -0.332   0.982", "-1.314  -0.332   0.500"))
    with pytest.raises(budget.BudgetError, match="do not agree"):
        budget.correlation_spread(excerpt)
    excerpt.write_text(text.replace("global_route_candidate   all", "global_route_candidate   every"))
    with pytest.raises(budget.BudgetError, match="no match"):
        budget.correlation_spread(excerpt)


def test_garbled_figures_fail():
    with pytest.raises(budget.BudgetError, match="cannot read the line 'wire.delay"):
        budget.read_figures(CASES / "figures_garbled.tsv")


def test_missing_figure_fails(plan):
    figures = dict(FIGURES)
    del figures["area.hold"]
    with pytest.raises(budget.BudgetError, match="no figure area.hold"):
        budget.Budget(plan, figures, room=1e6)


def test_committed_figures_read():
    figures = budget.read_figures()
    assert set(FIGURES) <= set(figures)


# places (um) of the case path's cells: out from the bank, along the hub and back
PLACES = {"u_core/gen_bank[1].u_bank/rsp_valid$_DFF_PN0_": (0.0, 0.0), "u_core/u_hub/_00001_": (100.0, 0.0),
          "wire2": (900.0, 0.0), "wire1": (900.0, 300.0), "u_core/u_hub/rsp_time[14]$_DFF_P_": (200.0, 300.0)}


def test_path_delay_length_and_stages():
    paths = path_figures.read_paths(CASES / "path.rpt")
    assert len(paths) == 1
    assert paths[0].setup == pytest.approx(0.35)
    assert paths[0].slack == pytest.approx(6.648)
    assert path_figures.path_delay(paths[0], 1.05) == pytest.approx(1.575 / 1.05)
    assert [stage[2] for stage in path_figures.stages(paths[0])] == pytest.approx([0.43, 0.65, 0.35, 0.145])
    # farthest cell: wire1, 1,200 um out and 700 um back
    assert path_figures.path_length(paths[0], PLACES) == pytest.approx(1900.0)


def chain(gaps, delay):
    """A path through a row of cells with the given gaps (um), each stage taking delay(gap) ns before derating."""
    places = {}
    rows = []
    x = 0.0
    for index, gap in enumerate(gaps):
        places[f"c{index}"] = (x, 0.0)
        rows += [("out", f"c{index}/Y", "sg13g2_buf_1", delay(gap) * 1.05 - 0.01), ("in", f"c{index + 1}/A",
                                                                                    "sg13g2_buf_1", 0.01)]
        x += gap
    places[f"c{len(gaps)}"] = (x, 0.0)
    return path_figures.Path("c0", f"c{len(gaps)}", rows, 0.3, 1.0), places


def test_wire_slope_of_stages():
    path, places = chain([100.0 * (index + 1) for index in range(24)], lambda gap: 0.2 + 0.5 * gap / 1000)
    slope, count, longest, intercept = path_figures.wire_slope([path], places, 1.05)
    assert (slope, count, longest, intercept) == pytest.approx((0.5, 24, 2.4, 0.2))


def test_wire_slope_bad_inputs_fail():
    path, places = chain([100.0 * (index + 1) for index in range(12)], lambda gap: 0.2 + 0.5 * gap / 1000)
    with pytest.raises(path_figures.FigureError, match="too few"):
        path_figures.wire_slope([path], places, 1.05)
    path, places = chain([100.0 * (index + 1) for index in range(24)], lambda gap: 2.0 - 0.5 * gap / 1000)
    with pytest.raises(path_figures.FigureError, match="falls"):
        path_figures.wire_slope([path], places, 1.05)


def test_garbled_path_fails(tmp_path):
    text = (CASES / "path.rpt").read_text()
    report = tmp_path / "garbled.rpt"
    report.write_text(text.replace("0.090    0.310    6.390", "0.090      n/a    6.390"))
    with pytest.raises(path_figures.FigureError, match="cannot read the line"):
        path_figures.read_paths(report)
    report.write_text(text.replace("6.648   slack (MET)", ""))
    with pytest.raises(path_figures.FigureError, match="no endpoint, setup time, slack"):
        path_figures.read_paths(report)
