#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

MIN_OVERLAP = 256  # samples that must agree, so that a match cannot be chance
MIN_CHANGES = 8  # input changes within them
UNCHAINED = ("reset_stage1_reg", "reset_stage2_reg", "reset_stage1_port_reg", "reset_stage2_port_reg", "sync_stage1_reg")


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path}: cannot read '{line}'")
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def read_samples(path):
    streams = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[2] not in "01":
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        chain, cycle = int(fields[0]), int(fields[1])
        inputs, outputs = streams.setdefault(chain, ([], []))
        if cycle != len(inputs):
            raise ValueError(f"{path}:{number}: cycle {cycle} out of order")
        inputs.append(fields[2])
        outputs.append(fields[3].lower())
    return streams


def netlist_flops(netlist):
    """Number of scan flops, and the names of the other flops."""
    flop = re.compile(r"^\s*((?:SDF|DFF|ASYNC_DFF)\w*)\s+(\S+)\s*\(", re.MULTILINE)
    scan = 0
    others = []
    for cell, name in flop.findall(Path(netlist).read_text()):
        if cell.startswith("SDF"):
            scan += 1
        else:
            others.append(name.lstrip("\\"))
    return scan, others


def as_bits(values):
    """Bits of a stream as an integer, bit n for cycle n, with a mask of the known samples."""
    bits = known = 0
    for cycle, value in enumerate(values):
        if value in "01":
            known |= 1 << cycle
            bits |= int(value) << cycle
    return bits, known


def find_source(output, streams):
    """Smallest delay, then the input and polarity, that explain every later output sample."""
    out_bits, out_known = as_bits(output)
    cycles = len(output)
    sources = {chain: as_bits(inputs)[0] for chain, (inputs, _) in streams.items()}
    for delay in range(cycles - MIN_OVERLAP + 1):
        span = (1 << (cycles - delay)) - 1
        if (out_known >> delay) != span:
            continue
        shifted = out_bits >> delay
        for chain, in_bits in sources.items():
            window = in_bits & span
            if bin((window ^ (window >> 1)) & (span >> 1)).count("1") < MIN_CHANGES:
                continue
            difference = shifted ^ window
            if difference == 0:
                return delay, chain, False
            if difference == span:
                return delay, chain, True
    return None


def main():
    parser = argparse.ArgumentParser(description="Judge a scan shift simulation against the chain report.")
    parser.add_argument("--samples", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        chains = read_report(args.report)
        streams = read_samples(args.samples)
        flops, others = netlist_flops(args.netlist)
    except (OSError, ValueError) as error:
        print(f"scan shift: {error}")
        print("check-scan-shift: FAIL")
        return 1

    failures = 0
    if sorted(chains) != sorted(streams):
        print(f"scan shift: the report has chains {sorted(chains)}, the simulation {sorted(streams)}")
        failures += 1

    for chain in sorted(chains):
        clock, length = chains[chain]
        inverted = length % 2 == 1
        if chain not in streams:
            continue
        inputs, outputs = streams[chain]
        if len(inputs) < length + MIN_OVERLAP:
            print(f"chain {chain}: {len(inputs)} cycles simulated, too few for {length} flops")
            failures += 1
            continue
        found = find_source(outputs, streams)
        if found is None:
            print(f"chain {chain} ({clock}, {length} flops): scan_out[{chain}] follows no scan input")
            failures += 1
            continue
        delay, source, polarity = found
        verdict = "pass" if (source, delay, polarity) == (chain, length, inverted) else "FAIL"
        if verdict != "pass":
            failures += 1
        print(f"chain {chain} ({clock}, {length} flops): scan_out[{chain}] shows scan_in[{source}] after "
              f"{delay} clocks, {'inverted' if polarity else 'not inverted'}: {verdict}")

    total = sum(length for _, length in chains.values())
    print(f"scan flops in the netlist: {flops}, in the report's chains: {total}")
    if total != flops or flops == 0:
        failures += 1

    # Only the reset synchronizers and the first stages of the clock-domain
    # synchronizers may stay out of the chains.
    strays = [name for name in others if not name.endswith(UNCHAINED)]
    print(f"flops outside the chains: {len(others)}, of which not synchronizer stages: {len(strays)}")
    for name in strays:
        print(f"  {name}")
    failures += len(strays)

    print(f"check-scan-shift: {len(chains)} chains, {total} flops, {failures} failures: "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
