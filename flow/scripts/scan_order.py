import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan import open_block, setting  # noqa: E402


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                chains.append({"header": line, "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(line.strip())
    return chains


def feeds(source_net, net):
    """Whether net is source_net or hangs on it through buffers."""
    for _ in range(16):
        if net is None:
            return False
        if net.getName() == source_net.getName():
            return True
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        net = next((iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal()), None)
    return False


def reorder(flops, leaf_of):
    """Visit each clock leaf once, in the order the chain first reaches it, and keep the last flop last."""
    last = flops[-1]
    order = []
    groups = {}
    for name in flops[:-1]:
        leaf = leaf_of[name]
        if leaf not in groups:
            groups[leaf] = []
            order.append(leaf)
        groups[leaf].append(name)
    return [name for leaf in order for name in groups[leaf]] + [last]


def main():
    source, target = sys.argv[1:3]
    db, block = open_block(source)
    path = os.path.join(setting("STAGE_DIR"), "scan_chains.txt")
    chains = read_chains(path)

    # CHAIN ORDER
    # Neighbours on a chain were chosen by place alone, so a scan input often sits on another leaf, or
    # behind another clock gate, than the flop that feeds it. Its hold check then carries the whole
    # skew between the two. Visiting each leaf once keeps almost every link inside one leaf.
    changed_links = 0
    boundaries = 0
    released = []
    for chain in chains:
        insts = {}
        leaf_of = {}
        for name in chain["flops"]:
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f"scan_order: no flop {name}")
            insts[name] = inst
            net = inst.findITerm("CLK").getNet()
            leaf_of[name] = net.getName() if net is not None else ""
        # A link that keeps its flops keeps its wire, buffers included. The first flop stays first.
        original = dict(zip(chain["flops"][1:], chain["flops"][:-1]))
        for name, before in original.items():
            if not feeds(insts[before].findITerm("QN").getNet(), insts[name].findITerm("SI").getNet()):
                sys.exit(f"scan_order: {name} is not fed by {before} as scan_chains.txt says")
        flops = reorder(chain["flops"], leaf_of)
        for index, name in enumerate(flops[1:], start=1):
            before = flops[index - 1]
            if leaf_of[name] != leaf_of[before]:
                boundaries += 1
            if original[name] == before:
                continue
            scan_input = insts[name].findITerm("SI")
            if scan_input.getNet() is not None:
                released.append(scan_input.getNet().getName())
            scan_input.disconnect()
            scan_input.connect(insts[before].findITerm("QN").getNet())
            changed_links += 1
        chain["flops"] = flops

    # A buffer that fed only a scan input is left without a load. Nets go by name, since one net can
    # be released twice and is gone after the first time.
    removed = 0
    pending = list(released)
    while pending:
        net = block.findNet(pending.pop())
        if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            if iterm.isOutputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                upstream = [other.getNet().getName() for other in inst.getITerms()
                            if other.isInputSignal() and other.getNet() is not None]
                odb.dbInst_destroy(inst)
                removed += 1
                pending.extend(upstream)
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)

    print(f"{len(chains)} chains, {changed_links} scan inputs moved, {boundaries} links between leaves, "
          f"{removed} buffers without load removed")
    # The stitched order stays in scan_chains.txt, which every run of this step starts from.
    with open(os.path.join(setting("STAGE_DIR"), "scan_chains_ordered.txt"), "w") as handle:
        for chain in chains:
            handle.write(chain["header"])
            for name in chain["flops"]:
                handle.write(f"  {name}\n")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
