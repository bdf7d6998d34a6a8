#!/usr/bin/env python3
"""Changes that the metal-only stage must refuse, chosen from a routed layout's DEF.

Each line written is NAME, the change's one line and the text that the stage's error must hold,
separated by tabs. The cells are picked by their role in the layout, so the changes follow the
layout they run on.
"""
import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            text, statement = statement, []
            if text[0] != "-":
                continue
            name = text[1].replace("\\", "")
            if section == "components":
                components[name] = text[2]
                continue
            pins = []
            connections = " ".join(text).split(" + ")[0]
            for match in re.finditer(r"\( (\S+) (\S+) \)", connections):
                pins.append((match.group(1).replace("\\", ""), match.group(2)))
            nets[name] = pins
    if not components or not nets:
        sys.exit(f"metal_eco_faults: {path} has no COMPONENTS or NETS")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--root-gate", required=True)
    parser.add_argument("--fanout", type=int, default=8)
    args = parser.parse_args()
    components, nets = read_def(args.def_path)

    driven = {}
    loads = {}
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in OUTPUTS:
                driven[net] = (inst, pin)
        loads[net] = [(inst, pin) for inst, pin in pins if inst != "PIN" and pin not in OUTPUTS]
    port_nets = {net for net, pins in nets.items() if any(inst == "PIN" for inst, _ in pins)}

    def spare(name):
        return name.startswith("spare_")

    def root_of(inst):
        """The clock root of a clock tree buffer: the gate or port at the top of its buffers."""
        seen = set()
        while components.get(inst, "").startswith("sg13g2_buf_") and inst not in seen:
            seen.add(inst)
            net = net_of.get((inst, "A"))
            if net is None:
                return None
            if net in port_nets:
                return "port"
            if net not in driven:
                return None
            inst = driven[net][0]
        return inst

    def first(candidates, what):
        for candidate in sorted(candidates):
            return candidate
        sys.exit(f"metal_eco_faults: the layout has no {what}")

    flop = first((name for name, master in components.items()
                  if spare(name) and master == "sg13g2_sdfrbp_1"), "spare flop")
    nand = first((name for name, master in components.items()
                  if spare(name) and master == "sg13g2_nand2_1"), "spare nand2")

    leaves = {}
    for name, master in components.items():
        if not name.startswith("clkbuf_leaf_") or not master.startswith("sg13g2_buf_"):
            continue
        net = net_of.get((name, "X"))
        if net is None or not any(pin == "CLK" for _, pin in loads[net]):
            continue
        leaves[name] = (net, root_of(name))
    gated = first((name for name, (_, root) in leaves.items()
                   if root and root != "port" and root != args.root_gate
                   and components.get(root, "").startswith("sg13g2_slgcp")), "leaf behind a register clock gate")
    ungated = [name for name, (_, root) in leaves.items() if root == args.root_gate]
    full_leaf = first((name for name in ungated if len(loads[leaves[name][0]]) == args.fanout),
                      f"ungated core_clk leaf with {args.fanout} loads")
    open_leaf = first(ungated, "ungated core_clk leaf")

    nodes = {name: net_of.get((name, "X")) for name in components if re.fullmatch(r"reset_core_\d+_\d+", name)}
    full_node = first((name for name, net in nodes.items() if net and len(loads[net]) == args.fanout),
                      f"core reset node with {args.fanout} loads")
    other_node = first((name for name in components if re.fullmatch(r"reset_path_\d+_\d+", name)), "path reset node")

    logic = [name for name, master in components.items()
             if re.fullmatch(r"_\d+_", name) and re.fullmatch(r"sg13g2_(nand2|nor2|inv)_1", master)
             and (name, "Y") in net_of and net_of[(name, "Y")] not in port_nets]
    logic_output = first(logic, "logic gate output")
    with_b1 = first((name for name, master in components.items()
                     if re.fullmatch(r"_\d+_", name) and (name, "B1") in net_of), "logic gate with a B1 input")
    port_driver = first((inst for net in port_nets if net in driven and not spare(driven[net][0])
                         for inst in [driven[net][0]] if components.get(inst, "").startswith("sg13g2_buf_")),
                        "buffer driving an output port")

    full_leaf_net = leaves[full_leaf][0]
    full_node_net = nodes[full_node]
    faults = [
        ("gated_leaf", f"clock {flop}/CLK {gated}/X", "is behind the register clock gate"),
        ("full_leaf", f"clock {flop}/CLK {full_leaf}/X",
         f"{full_leaf_net} would drive {args.fanout + 1} loads, over the fanout limit of {args.fanout}"),
        ("full_node", f"clear {flop}/RESET_B {full_node}/X core",
         f"{full_node_net} would drive {args.fanout + 1} loads, over the fanout limit of {args.fanout}"),
        ("logic_reset", f"clear {flop}/RESET_B {logic_output}/Y core",
         f"{logic_output}/Y is not a node of the core reset tree"),
        ("other_domain", f"clear {flop}/RESET_B {other_node}/X core",
         f"{other_node}/X is not a node of the core reset tree"),
        ("port_net", f"tap {nand}/A {port_driver}/X", f"the net of {port_driver}/X reaches a port"),
        ("clock_net", f"tap {nand}/A {open_leaf}/X", "is a clock net"),
        ("design_output", f"drive {with_b1}/B1 {logic_output}/Y",
         f"{with_b1}/B1 may be driven only by a spare or tie output"),
    ]
    for name, edit, refusal in faults:
        print(f"{name}\t{edit}\t{refusal}")


if __name__ == "__main__":
    main()
