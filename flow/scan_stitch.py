# Parakeet scan chain stitching
import os
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chain_count = int(os.environ["SCAN_CHAINS"])
slow_chain = int(os.environ["SCAN_CHAIN_SLOW"])
band_height = 5.4


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def clock_root(inst):
    # Follow the clock back through gates, buffers and inverters to its port
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


# Read the synchronizer paths that synthesis listed
with open(os.environ["SYNCHRONIZERS"]) as listing:
    synchronizers = [line.strip() for line in listing if line.strip()]


def first_stage(inst):
    name = plain(inst.getName())
    return any(name.startswith(path + ".stage1") for path in synchronizers)


# Sort the scan flops by clock domain
domains = {"clk": [], "reg_clk": []}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    root = clock_root(inst)
    if root not in domains:
        raise SystemExit("scan stitch: %s is clocked from %s" % (inst.getName(), root))
    domains[root].append(inst)
print("scan stitch: %d flops on clk, %d on reg_clk" % (len(domains["clk"]), len(domains["reg_clk"])))


def snake_key(inst):
    # Order along horizontal bands, alternating direction
    x, y = inst.getLocation()
    band = int(y / (band_height * dbu))
    return (band, x if band % 2 == 0 else -x)


def snake(flops):
    return sorted(flops, key=snake_key)


def end_clear(chain):
    # Keep a synchronizer's first stage off the end of the chain
    for position in range(len(chain) - 1, -1, -1):
        if not first_stage(chain[position]):
            chain.append(chain.pop(position))
            return chain
    raise SystemExit("scan stitch: every flop of a chain is a synchronizer first stage")


# Split the core flops into equal runs along the snake, the reg_clk flops into their own chain
core = snake(domains["clk"])
chains = {}
core_chains = [c for c in range(chain_count) if c != slow_chain]
start = 0
for number, chain in enumerate(core_chains):
    end = start + (len(core) - start) // (len(core_chains) - number)
    chains[chain] = end_clear(core[start:end])
    start = end
chains[slow_chain] = end_clear(snake(domains["reg_clk"]))


def output_net(inst):
    qn = inst.findITerm("QN")
    net = qn.getNet()
    if net is None:
        net = odb.dbNet_create(block, plain(inst.getName()) + "_scan")
        qn.connect(net)
    return net


# Wire each chain from scan_in through SI and QN to scan_out
for chain, flops in sorted(chains.items()):
    scan_in = block.findBTerm("scan_in[%d]" % chain)
    scan_out = block.findBTerm("scan_out[%d]" % chain)
    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet_create(block, "scan_in[%d]" % chain)
        scan_in.connect(previous)
    for inst in flops:
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst)

    # Free scan_out from its tie cell and drive it from the last flop
    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    if old is not None and not old.getBTerms():
        loads = [i for i in old.getITerms() if i.isInputSignal()]
        if not loads:
            for driver in list(old.getITerms()):
                odb.dbInst_destroy(driver.getInst())
            odb.dbNet_destroy(old)
    print("scan stitch: chain %2d, %5d flops, ends on %s" % (chain, len(flops), flops[-1].getName()))


# Buffer scan_en by location, level by level, so that repair_design never sees its 20,000 loads at once
enable = block.findNet("scan_en")
buffer_master = block.getDb().findMaster(os.environ["SCAN_ENABLE_BUFFER"])
fanout = int(os.environ["MAX_FANOUT"])
loads = [i for i in enable.getITerms() if i.isInputSignal()]
level = 0
while len(loads) > fanout:
    loads.sort(key=lambda iterm: snake_key(iterm.getInst()))
    inputs = []
    for group_number, start in enumerate(range(0, len(loads), fanout)):
        group = loads[start:start + fanout]
        name = "scan_en_buffer_%d_%d" % (level, group_number)
        buffer = odb.dbInst_create(block, buffer_master, name)
        output = odb.dbNet_create(block, name + "_net")
        buffer.findITerm("Y").connect(output)
        for iterm in group:
            iterm.disconnect()
            iterm.connect(output)
        x = sum(i.getInst().getLocation()[0] for i in group) // len(group)
        y = sum(i.getInst().getLocation()[1] for i in group) // len(group)
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        inputs.append(buffer.findITerm("A"))
    for iterm in inputs:
        iterm.connect(enable)
    print("scan stitch: scan_en level %d, %d buffers" % (level, len(inputs)))
    loads = inputs
    level += 1

design.writeDb(os.environ["OUT_ODB"])
