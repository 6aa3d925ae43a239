import argparse
import re
import sys

from chains import BUFFER, INVERTER, read_netlist, trace


def buffering(cell):
    return BUFFER.match(cell) or INVERTER.match(cell)


def statement(text, name):
    """The span of an instance's connection list."""
    escaped = re.escape(name)
    found = re.search(rf"(?:\\{escaped}\s+|(?<=\s){escaped}\s*)\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"instance {name} not found")
    return found.start(1), found.end(1)


def connection(text, name, pin):
    start, end = statement(text, name)
    found = re.search(rf"\.{pin}\s*\(([^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"{name} has no pin {pin}")
    return found.group(1).strip()


def connect(text, name, pin, net):
    start, end = statement(text, name)
    # An escaped name ends at white space, and it holds backslashes, so the net goes in by a function.
    value = f"{net} " if net.startswith("\\") else net
    body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda match: f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "cut", "gate"],
                        help="swap two flops of a chain, cut a chain, or hold a clock gate's test enable low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--top", default="bromyard_tq")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    netlist = read_netlist(arguments.netlist, arguments.top)
    chains = trace(netlist)
    order = [name for name, _ in chains[arguments.chain]["order"]]
    if len(order) < 8:
        sys.exit(f"chain {arguments.chain} has {len(order)} flops")
    first, second = order[len(order) // 4], order[len(order) // 2]

    if arguments.fault == "swap":
        # the two flops exchange their places in the chain, and their successors follow
        after_first = order[order.index(first) + 1]
        after_second = order[order.index(second) + 1]
        inputs = {name: connection(text, name, "SI") for name in (first, second, after_first, after_second)}
        moves = ((first, second), (second, first), (after_first, after_second), (after_second, after_first))
        for name, source in moves:
            text = connect(text, name, "SI", inputs[source])
        print(f"chain {arguments.chain}: {first} and {second} swapped")
    elif arguments.fault == "cut":
        text = connect(text, first, "SI", "1'b0")
        print(f"chain {arguments.chain}: scan input of {first} tied low")
    else:
        # the first flop of the chain behind a clock gate, through the clock tree's buffers
        drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin in ("Y", "GCLK"):
                if pin in pins:
                    drivers[netlist.find(pins[pin][0])] = name
        # The chains are ordered by clock branch, so a chain may hold no gated flop at all. The
        # search then goes on to the next chains.
        gate = None
        for offset in range(len(chains)):
            chain = (arguments.chain + offset) % len(chains)
            for flop, _ in chains[chain]["order"]:
                driver = drivers.get(netlist.find(netlist.instances[flop][1]["CLK"][0]))
                while driver and buffering(netlist.instances[driver][0]):
                    driver = drivers.get(netlist.find(netlist.instances[driver][1]["A"][0]))
                # the axi_clk gate divides the clock in every mode, so a register group's gate is taken
                if driver and netlist.instances[driver][0].startswith("ICG") and "axi_clock_gate" not in driver:
                    gate = driver
                    break
            if gate is not None:
                break
        if gate is None:
            sys.exit("no flop of any chain is behind a clock gate")
        text = connect(text, gate, "SE", "1'b0")
        print(f"chain {chain}: test enable of clock gate {gate}, which clocks {flop}, tied low")

    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
