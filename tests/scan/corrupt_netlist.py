#!/usr/bin/env python3
"""Copy of a stitched agnomen_acu netlist with one scan fault put in"""

import re
import sys

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,|\s*$)", re.S)


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        instances.append({"master": match.group(1), "name": match.group(2).strip(),
                          "pins": pins, "span": match.span(3)})
    return instances


def trace_chains(instances, count):
    """Scan flops of each chain in order, through buffers between flops"""
    loads = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            loads.setdefault(net, []).append((instance, pin))
    chains = []
    for index in range(count):
        chain = []
        net = f"scan_in[{index}]"
        seen = set()
        while net not in seen:
            seen.add(net)
            following = None
            pending = [net]
            while pending and following is None:
                current = pending.pop()
                for instance, pin in loads.get(current, []):
                    master = instance["master"]
                    if pin == "SCD" and master.startswith("sg13g2_sdf"):
                        following = instance
                        break
                    if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                        pending.append(instance["pins"]["X"])
            if following is None:
                break
            chain.append(following)
            net = following["pins"]["Q"]
        chains.append(chain)
    return chains


def replace_pin(text, instance, pin, net):
    # An escaped name ends at white space, so it keeps its trailing blank
    if net.startswith("\\"):
        net += " "
    start, end = instance["span"]
    body = re.sub(r"\.%s\((.*?)\)(?=,|\s*$)" % pin, lambda m: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("drop", "swap"):
        sys.exit("usage: corrupt_netlist.py drop|swap NETLIST OUTPUT")
    fault, source, output = sys.argv[1:]
    text = open(source).read()

    # Drop the middle flop of chain 3: its successor takes its scan data
    if fault == "drop":
        chains = trace_chains(read_instances(text), 8)
        chain = chains[3]
        if len(chain) < 3:
            sys.exit(f"error: chain 3 traces to only {len(chain)} flops")
        position = len(chain) // 2
        dropped = chain[position]
        following = chain[position + 1]
        text = replace_pin(text, following, "SCD", dropped["pins"]["SCD"])
        print(f"dropped {dropped['name']}, flop {position} of {len(chain)} in chain 3")
        print("failing chains: 3")

    # Swap the scan inputs of chains 0 and 1
    if fault == "swap":
        counts = [text.count(f"(scan_in[{index}])") for index in (0, 1)]
        if 0 in counts:
            sys.exit("error: scan_in[0] or scan_in[1] has no load in the netlist")
        text = text.replace("(scan_in[0])", "(scan_in[@])")
        text = text.replace("(scan_in[1])", "(scan_in[0])")
        text = text.replace("(scan_in[@])", "(scan_in[1])")
        print("swapped the loads of scan_in[0] and scan_in[1]")
        print("failing chains: 0 1")

    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
