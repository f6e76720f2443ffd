#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def set_pin(text, instance, pin, net):
    start, end = instance.span
    statement = text[start:end]
    pattern = re.compile(r"\." + pin + r"\((\\\S+ |[^()]*)\)")
    if not pattern.search(statement):
        raise SystemExit(f"{instance.name} has no pin {pin}")
    statement = pattern.sub(lambda match: f".{pin}({verilog_name(net)})", statement, count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="write a copy of a netlist with one scan fault")
    parser.add_argument("fault", choices=["swap_si", "open_si", "se_low", "end_on_stage1"])
    parser.add_argument("level")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    arguments = parser.parse_args()

    text, modules = scan_shift.read_netlist(arguments.netlist)
    module = modules[arguments.level]
    library = scan_shift.Library()
    connectivity = scan_shift.Connectivity(module, library)
    chains, _, _ = scan_shift.trace(module, connectivity, {})
    instances = {instance.name: instance for instance in module.instances}

    def si_net(name):
        return instances[name].pins["SI"][0]

    edits = []
    if arguments.fault == "swap_si":
        first, second = chains[0].flops[10], chains[0].flops[20]
        edits = [(instances[first], "SI", si_net(second)), (instances[second], "SI", si_net(first))]
        print(f"chain 0: SI of {first} and {second} swapped")
    elif arguments.fault == "open_si":
        flop = chains[1].flops[10]
        edits = [(instances[flop], "SI", "1'b0")]
        print(f"chain 1: SI of {flop} tied low")
    elif arguments.fault == "se_low":
        flop = chains[2].flops[10]
        edits = [(instances[flop], "SE", "1'b0")]
        print(f"chain 2: SE of {flop} tied low")
    else:
        # the first synchronizer stage on a chain moves to that chain's end
        for chain in chains.values():
            stages = [position for position, name in enumerate(chain.flops) if scan_shift.SYNC_FIRST_STAGE.search(name)]
            if stages and 0 < stages[0] < len(chain.flops) - 1:
                break
        else:
            raise SystemExit("no synchronizer stage inside a chain")
        position = stages[0]
        stage = instances[chain.flops[position]]
        following = instances[chain.flops[position + 1]]
        last = instances[chain.flops[-1]]
        driver = connectivity.drivers[connectivity.find(chain.scan_out)][0]
        stage_out = stage.pins["QN"][0]
        edits = [(following, "SI", si_net(stage.name)), (stage, "SI", last.pins["QN"][0]), (driver, "A", stage_out)]
        print(f"chain {chain.index}: {stage.name} moved to the end, after {last.name}")

    # from the end of the file backwards, so that the spans ahead stay valid
    for instance, pin, net in sorted(edits, key=lambda edit: -edit[0].span[0]):
        text = set_pin(text, instance, pin, net)
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(text)


if __name__ == "__main__":
    main()
