#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import patch
from liberty import LibertyError, read_cells
from patch import Models, Netlist

BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
GATE = "AND2x2_ASAP7_75t_R"
FLOP = "SDFHx1_ASAP7_75t_R"


class Plan:
    def __init__(self, cells, connections):
        self.cells = cells
        self.connections = connections


def add(netlist, name, master, x, pins):
    netlist.insts[name] = [master, x, 0.0, True]
    for pin, direction, net in pins:
        netlist.pins[name][pin] = (direction, net)


def case(gates, source):
    # a reset's register drives a tree along one row; the new gates stand at x = 42 um
    #   root -> b1 (2) -> trunk -> b2 (40) -> leaf              same value, 2 um from the gates
    #   root -> i1 (42.5) -> inverted                           inverse, 0.5 um from the gates
    #   root -> b4 (1) -> side -> b5 (41) -> side_leaf          side's loads are moved by the patch
    base = Netlist()
    base.ports = {"core_clk": ("input", "core_clk"), "x": ("input", "x")}
    add(base, "r", FLOP, 0.0, [("CLK", "input", "core_clk"), ("D", "input", "x"), ("QN", "output", "root"),
                               ("SE", "input", "x"), ("SI", "input", "x")])
    add(base, "b1", BUFFER, 2.0, [("A", "input", "root"), ("Y", "output", "trunk")])
    add(base, "b2", BUFFER, 40.0, [("A", "input", "trunk"), ("Y", "output", "leaf")])
    add(base, "i1", INVERTER, 42.5, [("A", "input", "root"), ("Y", "output", "inverted")])
    add(base, "b4", BUFFER, 1.0, [("A", "input", "root"), ("Y", "output", "side")])
    add(base, "b5", BUFFER, 41.0, [("A", "input", "side"), ("Y", "output", "side_leaf")])
    for number, net in enumerate(["leaf", "inverted", "side_leaf"]):
        add(base, f"sink{number}", FLOP, 50.0, [("CLK", "input", "core_clk"), ("D", "input", net),
                                               ("QN", "output", f"q{number}"), ("SE", "input", "x"),
                                               ("SI", "input", "x")])
    base.connect()
    revision = Netlist()
    add(revision, "g", GATE, 0.0, [("A", "input", "a"), ("B", "input", "b"), ("Y", "output", "y")])
    revision.connect()
    cells = {f"eco_cell_{number}": {"master": GATE, "from": "g", "pins": {"A": source, "B": "x", "Y": f"eco_net_{number}"}}
             for number in range(1, gates + 1)}
    cells["eco_cell_9"] = {"master": BUFFER, "from": "g", "pins": {"A": "x", "Y": "eco_net_9"}}
    return base, revision, Plan(cells, [("drive", "side", "eco_net_9")])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()
    models = Models(read_cells(args.liberty.split(), {BUFFER, INVERTER, GATE, FLOP}))
    patch.place_cells = lambda plan, base, revision, dead: {name: (42.0, 0.0) for name in plan.cells}
    status = 0
    # four new loads on root take the nearest net of its value that no moved net stands ahead of, three stay, and
    # loads on the inverse keep to its polarity
    for gates, source, want in ((4, "root", "leaf"), (3, "root", "root"), (4, "inverted", "inverted")):
        base, revision, plan = case(gates, source)
        patch.spread_loads(base, revision, plan, models, [])
        taken = plan.cells["eco_cell_1"]["pins"]["A"]
        verdict = "PASS" if taken == want else "FAIL"
        print(f"{verdict} spread: {gates} new loads on {source}, the first takes {taken}"
              + ("" if taken == want else f", not {want}"))
        status |= taken != want
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LibertyError as error:
        print(f"FAIL spread: {error}")
        sys.exit(1)
