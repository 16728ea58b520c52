#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
from liberty import LibertyError, read_cells
from patch import CONSTANTS, IGNORED, Models, Netlist, PatchError, describe, prove_patch, simulate, sink_values
from prove import ProofError


class Patch:
    # a patch as the finder writes it, with what the proof reads of the finder's plan
    def __init__(self, path, base, revision):
        self.nets = []
        self.cells = {}
        self.connections = []
        self.new_flops = {}
        self.removed = []
        path = Path(path)
        if not path.is_file():
            raise PatchError(f"{path} is missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if kind == "net" and len(fields) == 2:
                self.nets.append(fields[1])
            elif kind in ("cell", "flop") and len(fields) == 6:
                _, name, master, x, y, source = fields
                if source not in revision.insts:
                    raise PatchError(f"{where}: {source} is no cell of the revision")
                self.cells[name] = {"master": master, "from": source, "pins": {}, "place": (float(x), float(y))}
                if kind == "flop":
                    self.cells[name]["flop"] = True
                    self.new_flops[name] = None
            elif kind == "connect" and len(fields) == 4 and fields[1] in self.cells:
                _, name, pin, net = fields
                if pin not in revision.pins[self.cells[name]["from"]]:
                    raise PatchError(f"{where}: {pin} is no pin of {self.cells[name]['from']}")
                self.cells[name]["pins"][pin] = net
            elif kind == "move" and len(fields) == 3:
                self.connections.append(("drive", fields[1], fields[2]))
            elif kind == "reconnect" and len(fields) == 4:
                if fields[2] not in base.pins.get(fields[1], {}):
                    raise PatchError(f"{where}: {fields[1]}/{fields[2]} is no pin of the base")
                self.connections.append(("load", (fields[1], fields[2]), fields[3]))
            elif kind == "port" and len(fields) == 3 and fields[1] in base.ports:
                self.connections.append(("load", ("", fields[1]), fields[2]))
            elif kind == "clock" and len(fields) == 3 and fields[1] in self.new_flops:
                self.new_flops[fields[1]] = fields[2]
            elif kind == "remove" and len(fields) == 2 and fields[1] in base.insts:
                self.removed.append(fields[1])
            else:
                raise PatchError(f"{where}: unreadable line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--solver", default="z3")
    args = parser.parse_args()

    base = Netlist(args.base)
    revision = Netlist(args.revision)
    patch = Patch(args.patch, base, revision)
    masters = {master for netlist in (base, revision) for master, *_ in netlist.insts.values()}
    masters |= {cell["master"] for cell in patch.cells.values()}
    models = Models(read_cells(args.liberty.split(), masters))
    constants = {name: int(value) for name, value in (item.split("=") for item in CONSTANTS)}

    def ignored(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in IGNORED)

    # the finder's simulation and one round of its proof, without the mends that would follow
    _, revision_simulation, _ = simulate(base, revision, models, constants)
    revision_sinks = sink_values(revision, models, revision_simulation, ignored)
    prover, changed, failing, extra, total = prove_patch(base, revision, patch, patch.removed, models, constants,
                                                         revision_simulation, revision_sinks, ignored,
                                                         solver=args.solver)
    unchanged = prover.unchanged
    proved = total - len(failing) - len(unchanged)
    print(f"proof: {proved} of {total} sinks proved ({len(changed)} behind the patch), {len(unchanged)} taken as "
          f"the base's, {prover.exhaustive_calls} cones evaluated in full, {prover.solver_calls} SAT miters, "
          f"{prover.undecided} undecided")
    if extra:
        print(f"FAIL proof: {len(extra)} sinks of the patched netlist are not in the revision: "
              + ", ".join(describe(key) for key in extra))
        return 1
    if failing:
        print(f"FAIL proof: {len(failing)} sinks not proved, {prover.undecided} undecided: "
              + ", ".join(describe(key) for key in failing))
        return 1
    print(f"PASS proof: {proved} of {total} sinks proved, {len(unchanged)} taken as the base's")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, LibertyError, ProofError, ValueError) as error:
        print(f"FAIL proof: {error}")
        sys.exit(1)
