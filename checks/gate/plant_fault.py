# Planted netlist faults
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
import scan_check


def chain_flop(netlist, chain, position):
    flops, _parity, problem = scan_check.trace_chain(netlist, chain)
    if problem or position >= len(flops):
        nl.fail_exit("plant: chain %d has no flop %d to break (%s)" % (chain, position, problem or "too short"))
    return flops[position]


def output_flop(netlist, port):
    # Follow the port back through buffers and inverters to its flop
    net = netlist.find(port)
    for _ in range(16):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            break
        instance = drivers[0][0]
        if nl.FLOP_CELL.match(instance.cell):
            return instance
        if not (nl.BUFFER_CELL.match(instance.cell) or nl.INVERTER_CELL.match(instance.cell)):
            break
        net = netlist.net_of(instance, "A")
    nl.fail_exit("plant: %s is not driven from a flop through buffers" % port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=("scan-in-tied", "scan-enable-low", "output-flop-open"))
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=0)
    parser.add_argument("--port", default="l2_req_ready")
    options = parser.parse_args()

    try:
        netlist = nl.Netlist(options.netlist)
    except nl.NetlistError as error:
        nl.fail_exit("plant: %s" % error)

    # Pick the pin to break
    if options.fault == "scan-in-tied":
        instance = chain_flop(netlist, options.chain, options.position)
        pin, text = "SI", "1'b0"
        where = "chain %d, flop %d" % (options.chain, options.position)
    elif options.fault == "scan-enable-low":
        instance = chain_flop(netlist, options.chain, options.position)
        pin, text = "SE", "1'b0"
        where = "chain %d, flop %d" % (options.chain, options.position)
    else:
        instance = output_flop(netlist, options.port)
        pin, text = "D", ""
        where = "the flop driving %s" % options.port
    if pin not in instance.pins:
        nl.fail_exit("plant: %s has no pin %s" % (instance.name, pin))

    # Write the broken copy
    span = instance.pins[pin][1]
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    netlist.write_copy(options.out, edits=[(span, text)])
    print("plant: %s, %s.%s now (%s), written to %s" % (where, instance.name, pin, text, options.out))


if __name__ == "__main__":
    main()
