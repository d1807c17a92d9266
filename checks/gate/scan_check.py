# Scan chain trace and shift simulation
import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

CHAINS = 16
SLOW_CHAIN = 15
SLOW_CLOCK = "reg_clk"
CORE_CLOCK = "clk"
HERE = os.path.dirname(os.path.abspath(__file__))


def scan_targets(netlist, net):
    # Follow a scan net through buffers and inverters to the SI pins and ports it reaches
    targets = []
    seen = set()
    frontier = [(net, 0)]
    while frontier:
        net, parity = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load in netlist.loads.get(net, []):
            if load[0] == "port":
                if load[1].startswith("scan_out["):
                    targets.append(("port", load[1], parity))
                continue
            instance, pin, _position = load
            if pin == "SI" and nl.SCAN_FLOP_CELL.match(instance.cell):
                targets.append(("flop", instance, parity))
            elif pin == "A" and nl.BUFFER_CELL.match(instance.cell):
                frontier.append((netlist.net_of(instance, "Y"), parity))
            elif pin == "A" and nl.INVERTER_CELL.match(instance.cell):
                frontier.append((netlist.net_of(instance, "Y"), parity ^ 1))
    return targets


def clock_root(netlist, instance, pin="CLK"):
    # Follow a clock pin back through the tree and the gates to its port
    net = netlist.net_of(instance, pin)
    for _ in range(64):
        if net is None:
            return None
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        if driver[0] == "port":
            return driver[1]
        cell = driver[0].cell
        if nl.CLOCK_GATE_CELL.match(cell):
            net = netlist.net_of(driver[0], "CLK")
        elif nl.BUFFER_CELL.match(cell) or nl.INVERTER_CELL.match(cell):
            net = netlist.net_of(driver[0], "A")
        else:
            return None
    return None


def trace_chain(netlist, chain):
    # Walk one chain from scan_in to scan_out
    flops = []
    parity = 0
    member = set()
    net = netlist.find("scan_in[%d]" % chain)
    while True:
        targets = scan_targets(netlist, net)
        if not targets:
            return flops, parity, "stops after %d flops, net %s reaches no SI and no scan_out" % (len(flops), net)
        if len(targets) > 1:
            names = ", ".join(t[1] if t[0] == "port" else t[1].name for t in targets[:3])
            return flops, parity, "forks after %d flops into %s" % (len(flops), names)
        kind, target, inversion = targets[0]
        parity ^= inversion
        if kind == "port":
            if target != "scan_out[%d]" % chain:
                return flops, parity, "ends on %s" % target
            return flops, parity, None
        if target.name in member:
            return flops, parity, "loops back to %s" % target.name
        member.add(target.name)
        flops.append(target)
        parity ^= 1
        net = netlist.net_of(target, "QN")
        if net is None:
            return flops, parity, "stops at %s, whose QN is open" % target.name


def read_synchronizers(path):
    if not path or not os.path.isfile(path):
        nl.fail_exit("check-scan: synchronizer list %r is missing" % path)
    with open(path) as listing:
        paths = [line.strip() for line in listing if line.strip()]
    if not paths:
        nl.fail_exit("check-scan: synchronizer list %s is empty" % path)
    return paths


def check_structure(netlist, synchronizers):
    faults = []
    chain_lines = {}
    chains = {}

    # Trace every chain
    for chain in range(CHAINS):
        flops, parity, problem = trace_chain(netlist, chain)
        chains[chain] = (flops, parity, problem)
        if problem:
            faults.append("chain %d %s" % (chain, problem))
            chain_lines[chain] = "FAIL chain %2d: %s" % (chain, problem)
        nl.progress("trace: chain %2d, %5d flops, %s%s" % (
            chain, len(flops), "inverting" if parity else "non-inverting", ", " + problem if problem else ""))

    # Put every scan flop on exactly one chain
    scan_flops = [i for i in netlist.instances if nl.SCAN_FLOP_CELL.match(i.cell)]
    plain_flops = [i for i in netlist.instances if nl.FLOP_CELL.match(i.cell) and not nl.SCAN_FLOP_CELL.match(i.cell)]
    owner = {}
    for chain, (flops, _parity, _problem) in chains.items():
        for flop in flops:
            owner.setdefault(flop.name, []).append(chain)
    off_chain = [f for f in scan_flops if f.name not in owner]
    doubled = [name for name, owners in owner.items() if len(owners) > 1]
    if off_chain or doubled or plain_flops:
        for flop in off_chain[:5]:
            nl.progress("trace: %s is on no chain" % flop.name)
        faults.append("coverage: %d scan flops on no chain, %d on two, %d flops without scan" % (
            len(off_chain), len(doubled), len(plain_flops)))
        print("FAIL coverage: %d of %d scan flops on no chain, %d on more than one, %d flops without scan" % (
            len(off_chain), len(scan_flops), len(doubled), len(plain_flops)))
    else:
        print("PASS coverage: all %d scan flops are on exactly one chain" % len(scan_flops))

    # Balance the core chains
    core_lengths = [len(chains[c][0]) for c in range(CHAINS) if c != SLOW_CHAIN]
    spread = max(core_lengths) - min(core_lengths)
    if spread > 1:
        faults.append("balance: core chains hold %d to %d flops" % (min(core_lengths), max(core_lengths)))
        print("FAIL balance: core chains hold %d to %d flops" % (min(core_lengths), max(core_lengths)))
    else:
        print("PASS balance: core chains hold %d to %d flops" % (min(core_lengths), max(core_lengths)))

    # Keep the reg_clk flops, and only those, on the slow chain
    roots = {}
    for flop in scan_flops:
        roots.setdefault(clock_root(netlist, flop), []).append(flop)
    unknown = {root: flops for root, flops in roots.items() if root not in (CORE_CLOCK, SLOW_CLOCK)}
    for root, flops in unknown.items():
        faults.append("clocks: %d flops clocked from %s, first %s" % (len(flops), root, flops[0].name))
        print("FAIL clocks: %d flops clocked from %s, first %s" % (len(flops), root, flops[0].name))
    slow_flops = {f.name for f in roots.get(SLOW_CLOCK, [])}
    slow_chain = {f.name for f in chains[SLOW_CHAIN][0]}
    if not slow_flops:
        faults.append("clocks: no flop is clocked from %s" % SLOW_CLOCK)
        print("FAIL domain: no flop is clocked from %s" % SLOW_CLOCK)
    elif slow_flops != slow_chain:
        faults.append("domain: chain %d holds %d flops, %d of them off %s, and %d %s flops are elsewhere" % (
            SLOW_CHAIN, len(slow_chain), len(slow_chain - slow_flops), SLOW_CLOCK,
            len(slow_flops - slow_chain), SLOW_CLOCK))
        print("FAIL domain: chain %d holds %d flops, %d off %s, and %d %s flops are on other chains" % (
            SLOW_CHAIN, len(slow_chain), len(slow_chain - slow_flops), SLOW_CLOCK,
            len(slow_flops - slow_chain), SLOW_CLOCK))
    else:
        print("PASS domain: chain %d holds exactly the %d %s flops" % (SLOW_CHAIN, len(slow_flops), SLOW_CLOCK))

    # Keep every chain end off a synchronizer's first stage
    first_stages = {}
    for flop in scan_flops + plain_flops:
        for path in synchronizers:
            if flop.name.startswith(path + ".stage1"):
                first_stages[flop.name] = path
    missing = [p for p in synchronizers if p not in first_stages.values()]
    if missing:
        faults.append("synchronizers: no first stage found for %s" % ", ".join(missing))
        print("FAIL synchronizers: no first-stage flop found for %s" % ", ".join(missing))
    bad_ends = []
    for chain, (flops, _parity, problem) in chains.items():
        if flops and not problem and flops[-1].name in first_stages:
            bad_ends.append(chain)
            faults.append("chain %d ends on synchronizer stage %s" % (chain, flops[-1].name))
            chain_lines[chain] = "FAIL chain %2d: ends on synchronizer first stage %s" % (chain, flops[-1].name)
    if not missing and not bad_ends:
        print("PASS synchronizers: %d first stages found, none ends a chain" % len(first_stages))
    return chains, chain_lines, faults


def build_plusargs(chains, chain_lines, path):
    lengths = [len(flops) for flops, _parity, _problem in chains.values()]
    pattern = 2 * max(lengths) + 64
    arguments = ["+pattern=%d" % pattern]
    for chain, (flops, parity, problem) in chains.items():
        # A chain that did not trace is left out of the comparison
        length = 0 if chain in chain_lines else len(flops)
        arguments.append("+length%d=%d" % (chain, length))
        arguments.append("+invert%d=%d" % (chain, parity))
    with open(path, "w") as out:
        out.write("\n".join(arguments) + "\n")
    return arguments


def compile_icarus(sources, work, top):
    binary = os.path.join(work, "scan_tb.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top] + sources
    status, _lines, unparsed = nl.run_tool(command, os.path.join(work, "compile.log"), [], "compile")
    if status or unparsed:
        nl.fail_exit("check-scan: Icarus compile failed, see %s" % os.path.join(work, "compile.log"))
    return ["vvp", "-n", binary]


def compile_verilator(sources, work, top):
    build = os.path.join(work, "verilator")
    # Compile the C++ without optimization, which builds in a quarter of the time and
    # still shifts the whole pattern in seconds.
    command = ["verilator", "--binary", "--timing", "-O1", "--build-jobs", "4", "--threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", build, "-o", "scan_tb"] + sources
    log = os.path.join(work, "compile.log")
    status, lines, _unparsed = nl.run_tool(command, log, [r".*"], "compile")
    warnings = [line for line in lines if line.startswith(("%Warning", "%Error"))]
    if status or warnings:
        for line in warnings[:10]:
            print(line)
        nl.fail_exit("check-scan: Verilator build failed, see %s" % log)
    return [os.path.join(build, "scan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--cells", required=True, help="combinational cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    options = parser.parse_args()
    started = time.time()
    os.makedirs(options.work, exist_ok=True)

    # Read the inputs
    for path in (options.netlist, options.cells):
        if not os.path.isfile(path):
            nl.fail_exit("check-scan: %s is missing" % path)
    synchronizers = read_synchronizers(options.synchronizers)
    try:
        netlist = nl.Netlist(options.netlist)
    except nl.NetlistError as error:
        nl.fail_exit("check-scan: %s" % error)
    if netlist.top != "parakeet":
        nl.fail_exit("check-scan: top module is %s, not parakeet" % netlist.top)

    # Trace the chains
    chains, chain_lines, faults = check_structure(netlist, synchronizers)
    arguments = build_plusargs(chains, chain_lines, os.path.join(options.work, "chains.args"))
    if len(chain_lines) == CHAINS:
        nl.fail_exit("check-scan: no chain traced, nothing to simulate")

    # Write the simulation copy with legal instance names
    clashes = netlist.clashing_instances()
    if clashes:
        print("NOTE %d instance names equal a net name (first %s), renamed with suffix _instance in the "
              "simulation copy" % (len(clashes), clashes[0].name))
    copy = os.path.join(options.work, "parakeet_sim.v")
    netlist.write_copy(copy, renames=clashes)
    physical = os.path.join(options.work, "physical_cells.v")
    nl.physical_models(netlist, physical)
    sources = [os.path.join(HERE, "scan_tb.sv"), copy, options.cells, physical,
               os.path.join(HERE, "seq_cells.v")]
    sources += nl.MACRO_MODELS
    del netlist

    # Compile and run the shift
    if options.simulator == "icarus":
        command = compile_icarus(sources, options.work, "scan_tb")
    else:
        print("NOTE Verilator has two states and starts every flop at a random value, so an unknown shows "
              "as wrong bits. SCAN_SIM=icarus runs the same shift in four states.")
        command = compile_verilator(sources, options.work, "scan_tb")
    accept = [r"progress: ", r"PASS chain", r"FAIL chain", r"result: ", r"\S+scan_tb.sv:\d+: \$finish",
              r"- \S+scan_tb\.sv:\d+: Verilog \$finish", r"- S i m u l a t i o n", r"- Verilator: "]
    status, lines, unparsed = nl.run_tool(command + arguments, os.path.join(options.work, "simulate.log"),
                                          accept, "simulate")
    if options.simulator == "verilator":
        shutil.rmtree(os.path.join(options.work, "verilator"), ignore_errors=True)

    # Merge the trace and the simulation per chain
    simulated = {}
    for line in lines:
        match = re.match(r"(PASS|FAIL) chain\s+(\d+): (.*)", line)
        if match:
            simulated[int(match.group(2))] = (match.group(1), match.group(3))
    results = []
    for chain in range(CHAINS):
        flops, parity, _problem = chains[chain]
        if chain in chain_lines:
            results.append(chain_lines[chain])
        elif chain not in simulated:
            results.append("FAIL chain %2d: no result from the simulation" % chain)
            faults.append("chain %d not simulated" % chain)
        elif simulated[chain][0] == "FAIL":
            results.append("FAIL chain %2d: %s" % (chain, simulated[chain][1]))
            faults.append("chain %d shift" % chain)
        else:
            results.append("PASS chain %2d: %d flops, %s, %s" % (
                chain, len(flops), "inverting" if parity else "non-inverting", simulated[chain][1]))
    for line in results:
        print(line)
    if status:
        faults.append("simulator exit %d" % status)
    if unparsed:
        faults.append("%d unparsed simulator lines" % len(unparsed))
    if faults:
        print("FAIL check-scan: %s, after %.0f s" % ("; ".join(faults[:6]), time.time() - started))
        sys.exit(1)
    print("PASS check-scan: %d chains, %d flops, shifted with %s in %.0f s" % (
        CHAINS, sum(len(c[0]) for c in chains.values()), options.simulator, time.time() - started))


if __name__ == "__main__":
    main()
