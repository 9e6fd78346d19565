import argparse
import re
import sys

# REGISTERS AND PORTS THAT THE PATCH CHANGES
# next-state logic of the bus state machine and of the registers behind the commit and read decisions
NEXT_STATE = [
    "u_ahb.bus_state[0]", "u_ahb.bus_state[1]", "u_ahb.bus_state[2]",
    "u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.read_req",
    "u_ahb.commit_req", "u_ahb.commit_busy", "u_ahb.commit_load", "u_ahb.stage_slot_load",
    # SLOT_SET reads return the next load bit, which a COMMIT clears
    "u_ahb.hrdata[8]",
]
# the crossing end, now on the counted reset
COUNTED_RESET = [
    "u_ahb.read_req", "u_ahb.commit_req", "u_ahb.commit_busy", "u_ahb.commit_load",
    "u_ahb.u_commit_ack_sync.*", "u_ahb.u_read_ack_sync.*",
]
# the sample side's view of the hclk reset follows the counted reset
OTHER_PINS = [("u_ahb.u_bus_running_sync.meta", "D")]
PORTS = ["hreadyout", "hresp"]
# registers that the start lacks
NEW_REGISTERS = ["u_ahb.early_transfer"]
# the bus side's reset: the start's test-mode mux takes held in place of done
BUS_SIDE_REGISTER = "u_ahb.bus_state[0]"

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
CLOCKS = {"clk_smp", "hclk"}


def parse(path):
    text = open(path).read()
    body = text[text.index("module holyoke_rgm"):]
    inputs = set()
    for high, low, names in re.findall(r"\n\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if high:
                inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                inputs.add(name)
    cells = {}
    for master, name, pins_text in re.findall(r"\n\s+(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", body, re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins_text):
            pins[pin] = net.strip().lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    assigns = {}
    for left, right in re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        assigns[left.lstrip("\\")] = right.lstrip("\\")
    return inputs, cells, assigns


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


def is_register(master):
    return master.startswith("sg13g2_dfrbp") or master.startswith("sg13g2_sdfrbp") or master.startswith("RM_IHPSG13")


def matches(name, patterns):
    for pattern in patterns:
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        if re.match(regex, name):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plan")
    args = parser.parse_args()
    inputs, cells, assigns = parse(args.netlist)

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.endswith("DOUT"):
                drivers[net] = (name, pin)
    registers = {register_name(n): n for n, (m, p) in cells.items() if is_register(m)}

    # CONE COPY
    # each net of a cone becomes a new net; a cone ends at a register output, a macro output or an input port
    new_cells = {}
    new_nets = {}

    def reference(net):
        net = assigns.get(net, net)
        if net in CLOCKS:
            return ["clock", net]
        if net not in drivers:
            if net in inputs:
                return ["port", net]
            sys.exit(f"bus_release_plan: net {net} has no driver and is no input")
        name, pin = drivers[net]
        master, pins = cells[name]
        if is_register(master):
            return ["register", register_name(name), pin]
        if net not in new_nets:
            module = name.rsplit(".", 1)[0] + "." if "." in name else ""
            new_nets[net] = f"{module}bus_eco_net_{len(new_nets)}"
            copy = f"{module}bus_eco_{len(new_cells)}"
            new_cells[name] = [copy, master, {}]
            for input_pin, input_net in pins.items():
                if input_pin in OUTPUT_PINS:
                    continue
                new_cells[name][2][input_pin] = reference(input_net)
            new_cells[name][2][pin] = ["net", new_nets[net]]
        return ["net", new_nets[net]]

    targets = []
    for base in NEXT_STATE:
        if base not in registers:
            sys.exit(f"bus_release_plan: no register {base}")
        targets.append(["register", base, "D", reference(cells[registers[base]][1]["D"])])
    counted = sorted(b for b in registers if matches(b, COUNTED_RESET))
    if len(counted) < 8:
        sys.exit(f"bus_release_plan: only {len(counted)} registers on the counted reset")
    for base in counted:
        targets.append(["register", base, "RESET_B", reference(cells[registers[base]][1]["RESET_B"])])
    for base, pin in OTHER_PINS:
        targets.append(["register", base, pin, reference(cells[registers[base]][1][pin])])
    for port in PORTS:
        targets.append(["port", port, "", reference(port)])
    for base in NEW_REGISTERS:
        if base not in registers:
            sys.exit(f"bus_release_plan: no register {base}")
        master, pins = cells[registers[base]]
        pin_references = {pin: reference(net) for pin, net in pins.items() if pin not in OUTPUT_PINS}
        output = next(pin for pin in pins if pin in OUTPUT_PINS)
        pin_references[output] = ["register", base, output]
        new_cells[registers[base]] = [registers[base], master, pin_references]

    # BUS SIDE RESET
    # through buffers from a bus-side register's reset pin to the test-mode mux, whose A0 must be held
    net = cells[registers[BUS_SIDE_REGISTER]][1]["RESET_B"]
    while True:
        name, pin = drivers[assigns.get(net, net)]
        master, pins = cells[name]
        if master.startswith("sg13g2_buf"):
            net = pins["A"]
            continue
        break
    if not master.startswith("sg13g2_mux2") or reference(pins["A0"]) != ["register", "u_bus_reset_sync.held", "Q"]:
        sys.exit(f"bus_release_plan: the bus side's reset comes from {name} ({master}), not a mux of held")
    new_cells.pop(name, None)

    # PLAN
    # a Tcl list of the cone cells, each with its pins' nets, and of the pins that they drive
    with open(args.plan, "w") as fh:
        fh.write("set plan_cells {\n")
        for original, (copy, master, pins) in sorted(new_cells.items(), key=lambda item: item[1][0]):
            fh.write("  {" + " ".join(["{" + copy + "}", master, "{" + " ".join(
                "{" + pin + " {" + " ".join("{" + part + "}" for part in ref) + "}}" for pin, ref in sorted(pins.items())) + "}",
                "{" + original + "}"]) + "}\n")
        fh.write("}\nset plan_targets {\n")
        for kind, name, pin, ref in targets:
            fh.write("  {" + " ".join(["{" + kind + "}", "{" + name + "}", "{" + pin + "}",
                                       "{" + " ".join("{" + part + "}" for part in ref) + "}"]) + "}\n")
        fh.write("}\n")
    print(f"bus_release_plan: {len(new_cells)} cone cells, {len(targets)} targets, {len(counted)} registers on the counted reset")


if __name__ == "__main__":
    main()
