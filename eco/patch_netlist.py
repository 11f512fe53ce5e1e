# =============================================================================
# patch_netlist.py    Changed register cones into the base netlist
# =============================================================================
"""Write the equivalence reference of a functional change.

The fan-in cones of the changed registers are copied from the synthesized
netlist of the patched RTL into the base's synthesized netlist, the old
cones that drive nothing any more are removed, and the result is written.
Every cone input must be a register output, a port, a constant or a macro
pin that the base has too, found by its instance and pin name.

    python3 eco/patch_netlist.py --base BASE.v --patched PATCHED.v \
        --registers eco/CHANGE/registers.txt --out OUT.v
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
PREFIX = "eco_"


def fail(message):
    print(f"patch_netlist: FAIL {message}")
    sys.exit(1)


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG"))


def is_cell(master):
    return master.endswith("_ASAP7_75t_R") or master.endswith("_ASAP7_75t_L") or master.endswith("_ASAP7_75t_SL")


class Netlist:
    """The top module of a Yosys netlist, as text with its instances."""

    def __init__(self, path, top):
        self.text = open(path).read()
        start = re.search(rf"^module {re.escape(top)}\(", self.text, re.M)
        if not start:
            fail(f"{path}: no module {top}")
        end = self.text.index("\nendmodule", start.start())
        self.head = self.text[:start.start()]
        self.body = self.text[start.start():end + 1]
        self.tail = self.text[end + 1:]
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.body):
            master, name, pins_text = match.group(2), match.group(3), match.group(4)
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = dict(PIN.findall(pins_text))
            self.instances[name] = (master, pins, match.span())
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or not is_cell(master) and pin.endswith(("read_data", "mismatch")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def cone(netlist, net, cells, leaves):
    """Collect the combinational cells behind net, and the nets where the cone stops."""
    driver = netlist.drivers.get(net)
    if driver is None:
        leaves.add(net)
        return
    name, _ = driver
    master = netlist.instances[name][0]
    if is_register(master) or not is_cell(master):
        leaves.add(net)
        return
    if name in cells:
        return
    cells.add(name)
    for pin, input_net in netlist.instances[name][1].items():
        if pin not in OUTPUT_PINS and input_net:
            cone(netlist, input_net, cells, leaves)


def leaf_in_base(patched, base, net, new_registers):
    """The base's net for a cone input of the patched netlist."""
    if net.startswith(("1'b", "1'h")) or net in ("clk", "rst_n", "tck", "trst_n", "scan_en", "test_mode"):
        return net
    driver = patched.drivers.get(net)
    if driver is None:
        if net in base.loads or net in base.drivers:
            return net
        fail(f"cone input {net} has no driver and is not in the base")
    name, pin = driver
    if name in new_registers:
        return "\\" + PREFIX + net.lstrip("\\").replace(" ", "") + " "
    if name not in base.instances:
        fail(f"cone input {net} comes from {name}, which the base lacks")
    base_net = base.instances[name][1].get(pin)
    if not base_net:
        fail(f"{name} has no {pin} connection in the base")
    return base_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--top", default="mre")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = []
    for line in open(args.registers):
        line = line.strip()
        if line and not line.startswith("#"):
            registers.append(line)
    if not registers:
        fail(f"{args.registers} names no register")

    base = Netlist(args.base, args.top)
    patched = Netlist(args.patched, args.top)

    # Changed registers and their cones in the patched netlist
    new_registers = [name for name in registers if name not in base.instances]
    cells = set()
    leaves = set()
    for name in registers:
        if name not in patched.instances:
            fail(f"no register {name} in {args.patched}")
        cone(patched, patched.instances[name][1]["D"], cells, leaves)
    mapping = {net: leaf_in_base(patched, base, net, new_registers) for net in leaves}

    def renamed(net):
        if net in mapping:
            return mapping[net]
        return "\\" + PREFIX + net.lstrip("\\").replace(" ", "") + " "

    # Copied cells, the new registers, and the changed registers' data pins
    added = []
    new_nets = set()
    for name in sorted(cells) + new_registers:
        master, pins, _ = patched.instances[name]
        connections = []
        for pin, net in pins.items():
            if not net:
                connections.append(f"    .{pin}()")
                continue
            if name in new_registers and pin != "D" and pin not in OUTPUT_PINS:
                target = leaf_in_base(patched, base, net, new_registers)
            else:
                target = renamed(net)
            if target.startswith("\\" + PREFIX):
                new_nets.add(target)
            connections.append(f"    .{pin}({target})")
        instance = name if name in new_registers else "\\" + PREFIX + name.lstrip("\\") + " "
        added.append(f"  {master} {instance} (\n" + ",\n".join(connections) + "\n  );\n")

    edits = []
    old_drivers = []
    for name in registers:
        if name in new_registers:
            continue
        master, pins, span = base.instances[name]
        old_drivers.append(pins["D"])
        new_d = renamed(patched.instances[name][1]["D"])
        block = base.body[span[0]:span[1]]
        block = re.sub(r"\.D\(\s*[^()]*?\s*\)", lambda _: f".D({new_d})", block, count=1)
        edits.append((span, block))

    # Old cones that drive nothing any more
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    for net in old_drivers:
        load_count[net] = load_count.get(net, 1) - 1
    removed = set()
    pending = list(old_drivers)
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0 or net not in base.drivers:
            continue
        name, _ = base.drivers[net]
        master, pins, span = base.instances[name]
        if is_register(master) or not is_cell(master) or name in removed:
            continue
        outputs = [pins[pin] for pin in pins if pin in OUTPUT_PINS and pins[pin]]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        removed.add(name)
        edits.append((span, ""))
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS and input_net:
                load_count[input_net] = load_count.get(input_net, 0) - 1
                pending.append(input_net)

    # Write
    body = base.body
    for span, text in sorted(edits, key=lambda edit: edit[0][0], reverse=True):
        body = body[:span[0]] + text + body[span[1]:]
    declarations = "".join(f"  wire {net};\n" for net in sorted(new_nets))
    body = body + declarations + "".join(added)
    with open(args.out, "w") as handle:
        handle.write(base.head + body + base.tail)

    print(f"patch_netlist: {len(cells)} cells copied from {args.patched}, "
          f"{len(new_registers)} registers added ({', '.join(new_registers) or 'none'}), "
          f"{len(registers) - len(new_registers)} reconnected, {len(removed)} old cells removed, "
          f"{len(leaves)} cone inputs taken from the base")
    print(f"patch_netlist: wrote {args.out}")


if __name__ == "__main__":
    main()
