import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def level_netlist(folder):
    # the routed netlist once it exists, else the placed one
    for name in ("final.v", "place.v"):
        path = Path(folder) / name
        if path.is_file():
            return path
    raise CheckError(f"no final.v or place.v under {folder}")


def netlists(build, level, override=None, folders=None):
    # the top is simulated with its own netlist and the slice's, which its four copies share; folders maps a
    # level to its build folder where that is not build/LEVEL, as for an ECO revision
    folders = folders or {}

    def folder(name):
        return Path(folders.get(name) or Path(build) / name)

    if override:
        own = Path(override)
    else:
        own = level_netlist(folder(level))
    if not own.is_file():
        raise CheckError(f"{own} is missing")
    if level == "resharder":
        return [own, level_netlist(folder("resharder_slice"))]
    return [own]


def ports(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"module {module} not found in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    found = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction, _, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            found.append((name.strip(), direction, width))
    if not found:
        raise CheckError(f"no ports read from module {module} in {netlist}")
    return found


def macro_models():
    models = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    if not models:
        raise CheckError("no macro models under rtl/macros")
    return models


def declare(port_list):
    lines = []
    for name, direction, width in port_list:
        kind = "logic" if direction == "input" else "wire"
        vector = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  {kind}{vector} {name};")
    return "\n".join(lines)


def instance(module, port_list):
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in port_list)
    return f"  {module} u_dut (\n{connections}\n  );"


def simulate(top, sources, work, log, seconds):
    # the simulator's command line comes from the make include of the tool layer
    template = os.environ.get("CHECK_SIMULATE")
    if not template:
        raise CheckError("CHECK_SIMULATE is not set; run the check through make")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = (work / "files.f").resolve()
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = template.format(top=top, files=shlex.quote(str(file_list)), work=shlex.quote(str(work)))
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, shell=True, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {seconds} s, log in {log}")
    if result.returncode != 0:
        raise CheckError(f"the simulator exited with {result.returncode}, log in {log}")
    return Path(log).read_text(errors="replace")
