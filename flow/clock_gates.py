"""Clock gates that synthesis adds, in the written netlist.

Yosys' clockgate pass puts an ICG in place of the hold multiplexers of each group of registers that share a clock
and an enable. It leaves the gate's test enable (SE) open and gives the gate a number for a name, which changes
whenever the netlist does. This step, run by flow/synth.tcl on the netlist it has just written, names each such
gate after the first register it clocks, with the suffix _cg, so that a gate keeps its name in the netlists of the
engineering changes, and connects its SE pin to the net that the RTL's own clock gates take as their test enable
(test_mode or scan_en), so that scan shift clocks every register. It rewrites the netlist in place and fails on any
gate it cannot name or connect.

    python3 flow/clock_gates.py NETLIST
"""
import re
import sys

GATE = "ICGx1_ASAP7_75t_R"
HEADER = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main(path):
    with open(path) as handle:
        lines = handle.read().split("\n")

    # instances: master, name, header line, pins and the line of the last pin
    instances = []
    current = None
    for number, line in enumerate(lines):
        match = HEADER.match(line)
        if match and not line.startswith("  module"):
            current = {"master": match.group(1), "name": match.group(2), "line": number, "pins": {}, "last": None}
            instances.append(current)
            continue
        if current is not None:
            pin = PIN.match(line)
            if pin:
                current["pins"][pin.group(1)] = pin.group(2)
                current["last"] = number
            elif line == "  );":
                current = None

    gates = [inst for inst in instances if inst["master"] == GATE]
    own = [inst for inst in gates if "SE" in inst["pins"]]
    added = [inst for inst in gates if "SE" not in inst["pins"]]
    if not own:
        sys.exit("clock_gates: the netlist has no clock gate of the RTL to take the test enable from")
    test_enables = {inst["pins"]["SE"] for inst in own}
    if len(test_enables) != 1:
        sys.exit("clock_gates: the RTL's clock gates take %d test enable nets, not one" % len(test_enables))
    test_enable = test_enables.pop()

    clocked = {}
    for inst in instances:
        if inst["master"].startswith("DFF") and "CLK" in inst["pins"]:
            clocked.setdefault(inst["pins"]["CLK"], []).append(plain(inst["name"]))

    names = {plain(inst["name"]) for inst in instances}
    inserts = {}
    for inst in added:
        registers = sorted(clocked.get(inst["pins"].get("GCLK"), []))
        if not registers:
            sys.exit("clock_gates: gate %s clocks no register" % plain(inst["name"]))
        name = registers[0] + "_cg"
        if name in names:
            sys.exit("clock_gates: the name %s is taken" % name)
        names.add(name)
        header = lines[inst["line"]]
        lines[inst["line"]] = header.replace(" " + inst["name"] + " (", " \\" + name + "  (", 1)
        last = inst["last"]
        if last is None:
            sys.exit("clock_gates: gate %s has no pins" % name)
        lines[last] = lines[last].rstrip(",") + ","
        inserts[last] = "    .SE(%s)" % test_enable

    out = []
    for number, line in enumerate(lines):
        out.append(line)
        if number in inserts:
            out.append(inserts[number])
    lines = out

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("clock_gates: %d gates added by synthesis named and joined to the test enable %s, %d of the RTL"
          % (len(added), test_enable.strip(), len(own)))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
