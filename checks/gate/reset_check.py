# Four-state reset simulation
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

HERE = os.path.dirname(os.path.abspath(__file__))
OUTPUTS = ["l2_req_ready", "l2_ret_valid", "l2_ret_fault", "dram_req_valid", "dram_req_write", "fault_irq",
           "reg_ack", "l2_ret_tag", "dram_req_tag", "dram_req_addr", "reg_rdata"]

ORDERS = [("rst_n released first", []), ("reg_rst_n released first", ["+bridge_first"])]
SIMULATE_LINES = [r"progress: ", r"PASS \w+: ", r"FAIL \w+: ", r"NOTE \w+: ", r"result: ",
                  r"\S*reset_tb\.sv:\d+: \$finish called at \d+"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="combinational cell models")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()
    os.makedirs(options.work, exist_ok=True)

    # Read the netlist and write a copy that Icarus accepts
    for path in (options.netlist, options.cells):
        if not os.path.isfile(path):
            nl.fail_exit("check-reset-x: %s is missing" % path)
    try:
        netlist = nl.Netlist(options.netlist)
    except nl.NetlistError as error:
        nl.fail_exit("check-reset-x: %s" % error)
    if netlist.top != "parakeet":
        nl.fail_exit("check-reset-x: top module is %s, not parakeet" % netlist.top)
    clashes = netlist.clashing_instances()
    if clashes:
        print("NOTE %d instance names equal a net name (first %s), renamed with suffix _instance in the "
              "simulation copy" % (len(clashes), clashes[0].name))
    copy = os.path.join(options.work, "parakeet_sim.v")
    netlist.write_copy(copy, renames=clashes)
    physical = os.path.join(options.work, "physical_cells.v")
    nl.physical_models(netlist, physical)
    del netlist

    # Compile
    binary = os.path.join(options.work, "reset_tb.vvp")
    sources = [os.path.join(HERE, "reset_tb.sv"), copy, options.cells, physical, os.path.join(HERE, "seq_cells.v")]
    sources += nl.MACRO_MODELS
    command = ["iverilog", "-g2012", "-o", binary, "-s", "reset_tb"] + sources
    status, _lines, unparsed = nl.run_tool(command, os.path.join(options.work, "compile.log"), [],
                                           "compile")
    if status or unparsed:
        nl.fail_exit("check-reset-x: Icarus compile failed, see %s" % os.path.join(options.work, "compile.log"))

    # Simulate both release orders, because the specification leaves the order free
    faults = []
    for order, arguments in ORDERS:
        status, lines, unparsed = nl.run_tool(["vvp", "-n", binary] + arguments,
                                              os.path.join(options.work, "simulate_%s.log" % order.split()[0]),
                                              SIMULATE_LINES, "simulate, %s" % order)
        seen = set()
        for line in lines:
            match = re.match(r"(PASS|FAIL|NOTE) (\w+): (.*)", line)
            if match:
                verdict, name, detail = match.groups()
                print("%s %s, %s: %s" % (verdict, name, order, detail))
                seen.add(name)
                if verdict == "FAIL":
                    faults.append("%s (%s)" % (name, order))
            elif line.startswith("result: "):
                print("%s, %s" % (line, order))
        missing = [name for name in OUTPUTS if name not in seen]
        if missing:
            faults.append("no result for %s (%s)" % (", ".join(missing), order))
        if status:
            faults.append("simulator exit %d (%s)" % (status, order))
        if unparsed:
            faults.append("%d unparsed simulator lines (%s)" % (len(unparsed), order))

    if faults:
        print("FAIL check-reset-x: %s, after %.0f s" % ("; ".join(faults), time.time() - started))
        sys.exit(1)
    print("PASS check-reset-x: every control output known after reset in both release orders, in %.0f s" % (
        time.time() - started))


if __name__ == "__main__":
    main()
